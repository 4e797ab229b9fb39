// ============================================================================
// epc_bank_arbiter.sv: per-bank winners, shared reads and lane grants
// ============================================================================

module epc_bank_arbiter #(
  parameter int LANES = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [LANES-1:0]              req,
  input  logic [LANES-1:0][7:0]         req_banks,
  input  logic [LANES-1:0][7:0][7:0]    req_addr,
  output logic [LANES-1:0]              grant,
  output logic [7:0]                    rd_en,
  output logic [7:0][7:0]               rd_addr,
  output logic [3:0]                    stalls
);

  // ---------------------------------------------------------------------------
  // Bank winners
  // ---------------------------------------------------------------------------
  logic [7:0][LANES-1:0] bank_req;
  logic [7:0][LANES-1:0] bank_winner;
  logic [7:0]            bank_busy;
  logic [7:0][7:0]       winner_addr;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        bank_req[bank][lane] = req[lane] & req_banks[lane][bank];
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        bank_winner[bank][lane] = bank_req[bank][lane] & ~|(bank_req[bank] & ((LANES'(1) << lane) - LANES'(1)));
      end
      bank_busy[bank] = |bank_req[bank];
    end
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      winner_addr[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        winner_addr[bank] = winner_addr[bank] | ({8{bank_winner[bank][lane]}} & req_addr[lane][bank]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Grants
  // ---------------------------------------------------------------------------
  // Each lane compares its addresses with those of every lower lane in
  // parallel with the winner search, rather than with the muxed winner
  // address, which keeps the loop near twelve gate levels.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [7:0] mismatch;

    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
      logic [LANES-1:0] differ;

      for (genvar other = 0; other < LANES; other++) begin : g_other
        if (other < lane) begin : g_lower
          assign differ[other] = req_addr[other][bank] != req_addr[lane][bank];
        end else begin : g_upper
          assign differ[other] = 1'b0;
        end
      end

      assign mismatch[bank] = req_banks[lane][bank] & |(bank_winner[bank] & differ);
    end

    assign grant[lane] = req[lane] & ~|mismatch;
  end

  // ---------------------------------------------------------------------------
  // Read enables and addresses
  // ---------------------------------------------------------------------------
  // A bank's winner can lose another bank and go ungranted, so its read is
  // then wasted. It is still issued because the exact test sits behind the
  // grant and would not fit the cycle.
  logic [7:0]      rd_en_q;
  logic [7:0][7:0] rd_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en_q <= '0;
    end else begin
      rd_en_q <= bank_busy;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (bank_busy[bank]) begin
        rd_addr_q[bank] <= winner_addr[bank];
      end
    end
  end

  assign rd_en   = rd_en_q;
  assign rd_addr = rd_addr_q;

  // ---------------------------------------------------------------------------
  // Stall count
  // ---------------------------------------------------------------------------
  // Lane 0 never loses, so it has no flop here.
  logic [LANES-1:1] lost_q;
  logic [3:0]       lost_count;
  logic [3:0]       stalls_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_q <= '0;
    end else begin
      lost_q <= req[LANES-1:1] & ~grant[LANES-1:1];
    end
  end

  always_comb begin
    lost_count = '0;
    for (int lane = 1; lane < LANES; lane++) begin
      lost_count = lost_count + 4'(lost_q[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stalls_q <= '0;
    end else begin
      stalls_q <= lost_count;
    end
  end

  assign stalls = stalls_q;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  lowest_granted : assert property (@(posedge clk) disable iff (!rst_n)
    (grant & req & (~req + LANES'(1))) == (req & (~req + LANES'(1))));

  grant_requested : assert property (@(posedge clk) disable iff (!rst_n)
    (grant & ~req) == '0);

endmodule
