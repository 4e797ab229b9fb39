// ============================================================================
// epc_reset_sync.sv: reset synchronizer, asynchronous assert
// ============================================================================

module epc_reset_sync (
  input  logic  clk,
  input  logic  rst_n_in,
  input  logic  test_mode,
  output logic  rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Test bypass
  // The reset port drives the domain directly in test mode, so scan shift
  // and capture see a controllable reset. The select is a kit cell because
  // synthesis otherwise adds a consensus term that keeps the raw port in
  // the functional path, where test_mode = 0 must cut it.
  logic functional_mode;

  assign functional_mode = ~test_mode;

  AO22x1_ASAP7_75t_L u_bypass (
    .A1  (stage2_q),
    .A2  (functional_mode),
    .B1  (rst_n_in),
    .B2  (test_mode),
    .Y   (rst_n_out)
  );

endmodule
