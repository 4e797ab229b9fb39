// ============================================================================
// epc_sram_256x64.sv: 256x64 SRAM macro with gated clock
// ============================================================================

module epc_sram_256x64 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata
);

  logic macro_clk;

  // Held open in reset, as every clock gate of the domain is.
  epc_clock_gate u_gate (
    .clk          (clk),
    .enable       (ce | ~rst_n),
    .test_enable  (scan_en),
    .gclk         (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk      (macro_clk),
    .ce_in    (ce),
    .we_in    (we),
    .addr_in  (addr),
    .wd_in    (wdata),
    .rd_out   (rdata)
  );

endmodule
