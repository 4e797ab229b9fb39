// ============================================================================
// epc_read_crossbar.sv: read-data registers and lane pixel selects
// ============================================================================

module epc_read_crossbar #(
  parameter int LANES = 8
) (
  input  logic                          clk,
  input  logic                          active_half,
  input  logic [7:0][63:0]              rd_a,
  input  logic [7:0][63:0]              rd_b,
  input  logic [LANES-1:0][3:0][2:0]    sel_bank,
  input  logic [LANES-1:0][3:0][2:0]    sel_byte,
  output logic [LANES-1:0][3:0][7:0]    pix
);

  // ---------------------------------------------------------------------------
  // Read-data registers
  // ---------------------------------------------------------------------------
  // Loaded every cycle without reset: a lane only takes a word two cycles
  // after its own read, so a stale or unknown word is never used.
  logic [7:0][63:0] rdata_q;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      rdata_q[bank] <= active_half ? rd_b[bank] : rd_a[bank];
    end
  end

  // ---------------------------------------------------------------------------
  // Pixel selects
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int pixel = 0; pixel < 4; pixel++) begin
        pix[lane][pixel] = rdata_q[sel_bank[lane][pixel]][8*sel_byte[lane][pixel] +: 8];
      end
    end
  end

endmodule
