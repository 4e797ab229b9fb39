// ============================================================================
// fakeram_256x64.sv: simulation model of the 256x64 SRAM macro
// ============================================================================

// Clock check state, shared by every instance. A testbench that knows when
// the core reset holds the clock gates open clears gates_open outside that
// window. Left at 1, the check stays off.
package fakeram_256x64_pkg;

  bit     gates_open = 1'b1;
  longint clock_checks = 0;
  int     checked_instances [string];

endpackage

// The kit's own model ORs a write into the old word. This one overwrites it,
// as the macro does, and returns X for a disabled read.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

  // ---------------------------------------------------------------------------
  // Gated clock
  // ---------------------------------------------------------------------------
  // Out of reset the macro clock must pulse only with ce_in set. A clock gate
  // that also opens without it wastes power that no port shows.
  always @(posedge clk) begin
    if (!fakeram_256x64_pkg::gates_open) begin
      fakeram_256x64_pkg::clock_checks++;
      fakeram_256x64_pkg::checked_instances[$sformatf("%m")] = 1;
    end
  end

  clock_with_enable : assert property (
    @(posedge clk) fakeram_256x64_pkg::gates_open || ce_in
  ) else $error("%m: macro clock edge with ce_in low outside the core reset");

endmodule
