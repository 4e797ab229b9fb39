// ============================================================================
// epc_pass_through.sv: two register stages of the pass-through bus
// ============================================================================

module epc_pass_through (
  input  logic            clk,
  input  logic  [287:0]   pt_in,
  output logic  [287:0]   pt_out
);

  logic [287:0] stage1_q;
  logic [287:0] stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= pt_in;
    stage2_q <= stage1_q;
  end

  assign pt_out = stage2_q;

endmodule
