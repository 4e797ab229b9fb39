// ============================================================================
// epc_engine.sv: edge placement checker engine top level
// ============================================================================

module epc_engine #(
  parameter int LANES = 8
) (
  // clocks and resets
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          clk_cfg,
  input  logic          rst_cfg_n,

  // pixel stream
  input  logic [63:0]   pix_tdata,
  input  logic          pix_tvalid,
  input  logic          pix_tlast,
  output logic          pix_tready,

  // edge stream
  input  logic [63:0]   edge_tdata,
  input  logic          edge_tvalid,
  input  logic          edge_tlast,
  output logic          edge_tready,

  // result stream
  output logic [63:0]   res_tdata,
  output logic          res_tvalid,
  output logic          res_tlast,
  input  logic          res_tready,

  // register port
  input  logic          cfg_req,
  input  logic          cfg_we,
  input  logic [7:0]    cfg_addr,
  input  logic [31:0]   cfg_wdata,
  output logic          cfg_ack,
  output logic [31:0]   cfg_rdata,

  // pass-through bus
  input  logic [287:0]  pt_in,
  output logic [287:0]  pt_out,

  // test
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [31:0]   scan_in,
  output logic [31:0]   scan_out
);

endmodule
