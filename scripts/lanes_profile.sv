// ============================================================================
// lanes_profile.sv: workload cycle counts by pipeline stage
// ============================================================================

module lanes_profile #(
  parameter int LANES = 10
) (
  input  logic  clk,
  input  logic  rst_n
);

  // Encoding of LIST_WALK in the site generator's state type
  localparam int LIST_WALK = 3;

  // ---------------------------------------------------------------------------
  // Counter names
  // ---------------------------------------------------------------------------
  typedef enum int {
    CYCLES,
    TILE_BEATS,
    DESCRIPTORS,
    EDGE_HELD,
    SITES_ISSUED,
    ISSUE_NO_DESCRIPTOR,
    ISSUE_NO_CREDIT,
    ISSUE_DEAL_FULL,
    CREDITS_HELD,
    ROUNDS_DEALT,
    DEAL_LANES_FULL,
    DEAL_NONE_OFFERED,
    DEAL_NONE_NO_CREDIT,
    LANE_GRANTED,
    LANE_CONFLICT,
    LANE_NULL,
    LANE_OUTPUT_FULL,
    LANE_EMPTY,
    CONFLICT_CYCLES,
    BANK_READS,
    BANK_READS_WASTED,
    BANKS_ALL_BUSY,
    WORDS_GRANTED,
    ROUNDS_TO_FIT,
    FIT_WAIT_SOME_LANES,
    FIT_WAIT_ALL_LANES,
    FIT_NO_SITE,
    RECORDS_WRITTEN,
    RESULT_HELD,
    RESULT_QUEUED,
    COUNTERS
  } counter_t;

  longint count_q [COUNTERS];
  longint window_q [COUNTERS];
  longint step [COUNTERS];
  longint lane_conflict_q [LANES];
  longint lane_conflict_window_q [LANES];
  longint lane_output_full_q [LANES];
  longint lane_output_full_window_q [LANES];
  longint lane_holds_deal_q [LANES];
  longint lane_holds_deal_window_q [LANES];

  // event cycles within the window
  bit     open_q = 0;
  longint first_issue_q = -1;
  longint last_issue_q = 0;
  longint first_round_q = -1;
  longint last_round_q = 0;
  longint first_record_q = -1;
  longint last_descriptor_q = 0;
  int     result_peak_q = 0;

  // ---------------------------------------------------------------------------
  // Top-level signals
  // ---------------------------------------------------------------------------
  logic                  pix_tvalid;
  logic                  pix_tready;
  logic                  edge_tvalid;
  logic                  edge_tready;
  logic                  res_tvalid;
  logic                  res_tready;
  logic                  deal_valid;
  logic                  deal_ready;
  logic                  deal_take;
  logic [LANES-1:0]      req;
  logic [LANES-1:0][7:0] req_banks;
  logic [LANES-1:0]      grant;
  logic [LANES-1:0]      lane_ready;
  logic [LANES-1:0]      out_valid;
  logic                  out_pop;
  logic                  site_valid;
  logic                  site_empty;
  logic                  rec_valid;

  assign pix_tvalid  = epc_engine.pix_tvalid;
  assign pix_tready  = epc_engine.pix_tready;
  assign edge_tvalid = epc_engine.edge_tvalid;
  assign edge_tready = epc_engine.edge_tready;
  assign res_tvalid  = epc_engine.res_tvalid;
  assign res_tready  = epc_engine.res_tready;
  assign deal_valid  = epc_engine.deal_valid;
  assign deal_ready  = epc_engine.deal_ready;
  assign deal_take   = epc_engine.deal_take;
  assign req         = epc_engine.req;
  assign req_banks   = epc_engine.req_banks;
  assign grant       = epc_engine.grant;
  assign lane_ready  = epc_engine.lane_ready;
  assign out_valid   = epc_engine.out_valid;
  assign out_pop     = epc_engine.out_pop;
  assign site_valid  = epc_engine.site_valid;
  assign site_empty  = epc_engine.site_info.empty;
  assign rec_valid   = epc_engine.rec_valid;

  // ---------------------------------------------------------------------------
  // Lane state
  // ---------------------------------------------------------------------------
  logic [LANES-1:0] head_valid;
  logic [LANES-1:0] room;
  logic [LANES-1:0] null_go;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_state
    assign head_valid[lane] = g_lane[lane].u_lane.head_valid_q;
    assign room[lane]       = g_lane[lane].u_lane.room_q;
    assign null_go[lane]    = g_lane[lane].u_lane.null_go;
  end

  // ---------------------------------------------------------------------------
  // Per-cycle steps
  // ---------------------------------------------------------------------------
  logic [7:0] bank_busy;
  logic [7:0] bank_wasted;
  logic       site_waiting;
  logic [1:0] credit_dry_q = '0;

  always_comb begin
    bank_busy = u_bank_arbiter.bank_busy;
    for (int bank = 0; bank < 8; bank++) begin
      bank_wasted[bank] = |(u_bank_arbiter.bank_winner[bank] & ~grant);
    end
    site_waiting = site_valid & ~site_empty;
  end

  always @(posedge clk) begin
    foreach (step[index]) begin
      step[index] = 0;
    end

    step[CYCLES]      = 1;
    step[TILE_BEATS]  = pix_tvalid && pix_tready;
    step[DESCRIPTORS] = edge_tvalid && edge_tready;
    step[EDGE_HELD]   = edge_tvalid && !edge_tready;

    // site generator
    step[SITES_ISSUED] = u_site_generator.issue;
    if (int'(u_site_generator.state_q) == LIST_WALK && !u_site_generator.walk_done_q) begin
      if (!u_site_generator.loaded_q) begin
        step[ISSUE_NO_DESCRIPTOR] = 1;
      end else if (u_site_generator.credit_q == '0) begin
        step[ISSUE_NO_CREDIT] = 1;
      end else if (!u_site_generator.deal_room) begin
        step[ISSUE_DEAL_FULL] = 1;
      end
    end
    step[CREDITS_HELD] = 16 - int'(u_site_generator.credit_q);

    // rounds
    step[ROUNDS_DEALT]      = deal_take;
    step[DEAL_LANES_FULL]   = deal_valid && !deal_ready;
    // A returned credit reaches the deal register two cycles after the issue
    // it allows, so a gap counts against the credits if they ran out in this
    // cycle or one of the two before.
    if (first_round_q >= 0 && !deal_valid && int'(u_site_generator.state_q) == LIST_WALK) begin
      step[DEAL_NONE_OFFERED]   = 1;
      step[DEAL_NONE_NO_CREDIT] = u_site_generator.credit_q == '0 || credit_dry_q != '0;
    end
    credit_dry_q = {credit_dry_q[0], u_site_generator.credit_q == '0};

    // lanes
    for (int lane = 0; lane < LANES; lane++) begin
      if (!head_valid[lane]) begin
        step[LANE_EMPTY]++;
      end else if (grant[lane]) begin
        step[LANE_GRANTED]++;
        step[WORDS_GRANTED] += $countones(req_banks[lane]);
      end else if (req[lane]) begin
        step[LANE_CONFLICT]++;
      end else if (null_go[lane]) begin
        step[LANE_NULL]++;
      end else if (!room[lane]) begin
        step[LANE_OUTPUT_FULL]++;
      end
    end
    step[CONFLICT_CYCLES]   = (req & ~grant) != '0;
    step[BANK_READS]        = $countones(bank_busy);
    step[BANK_READS_WASTED] = $countones(bank_wasted);
    step[BANKS_ALL_BUSY]    = bank_busy == '1;

    // fit
    step[ROUNDS_TO_FIT]       = out_pop;
    step[FIT_WAIT_SOME_LANES] = site_waiting && out_valid != '1 && out_valid != '0;
    step[FIT_WAIT_ALL_LANES]  = site_waiting && out_valid == '0;
    step[FIT_NO_SITE]         = !site_valid;

    // results
    step[RECORDS_WRITTEN] = rec_valid;
    step[RESULT_HELD]     = res_tvalid && !res_tready;
    step[RESULT_QUEUED]   = int'(u_result_packer.queue_count_q);

    // The window runs from the first descriptor taken to the last record
    // accepted, as the bench counts it, so the totals are copied at every
    // record handshake before the step of that cycle is added.
    if (!rst_n) begin
      open_q = 0;
    end else if (!open_q && edge_tvalid && edge_tready) begin
      open_q = 1;
      foreach (count_q[index]) begin
        count_q[index] = 0;
      end
      foreach (lane_conflict_q[lane]) begin
        lane_conflict_q[lane] = 0;
        lane_output_full_q[lane] = 0;
        lane_holds_deal_q[lane] = 0;
      end
      first_issue_q = -1;
      first_round_q = -1;
      first_record_q = -1;
      result_peak_q = 0;
    end

    if (open_q) begin
      if (res_tvalid && res_tready) begin
        window_q = count_q;
        lane_conflict_window_q = lane_conflict_q;
        lane_output_full_window_q = lane_output_full_q;
        lane_holds_deal_window_q = lane_holds_deal_q;
        if (first_record_q < 0) begin
          first_record_q = count_q[CYCLES];
        end
      end
      if (u_site_generator.issue) begin
        if (first_issue_q < 0) begin
          first_issue_q = count_q[CYCLES];
        end
        last_issue_q = count_q[CYCLES];
      end
      if (deal_take) begin
        if (first_round_q < 0) begin
          first_round_q = count_q[CYCLES];
        end
        last_round_q = count_q[CYCLES];
      end
      if (edge_tvalid && edge_tready) begin
        last_descriptor_q = count_q[CYCLES];
      end
      if (int'(u_result_packer.queue_count_q) > result_peak_q) begin
        result_peak_q = int'(u_result_packer.queue_count_q);
      end
      foreach (count_q[index]) begin
        count_q[index] += step[index];
      end
      for (int lane = 0; lane < LANES; lane++) begin
        lane_conflict_q[lane] += req[lane] && !grant[lane];
        lane_output_full_q[lane] += head_valid[lane] && !room[lane];
        lane_holds_deal_q[lane] += deal_valid && !lane_ready[lane];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Report
  // ---------------------------------------------------------------------------
  final begin
    counter_t index;
    index = index.first();
    for (int number = 0; number < COUNTERS; number++) begin
      $display("COUNT %s %0d", index.name().tolower(), window_q[index]);
      index = index.next();
    end
    for (int lane = 0; lane < LANES; lane++) begin
      $display("COUNT lane%0d_conflict %0d", lane, lane_conflict_window_q[lane]);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      $display("COUNT lane%0d_output_full %0d", lane, lane_output_full_window_q[lane]);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      $display("COUNT lane%0d_holds_deal %0d", lane, lane_holds_deal_window_q[lane]);
    end
    $display("COUNT first_issue %0d", first_issue_q);
    $display("COUNT last_issue %0d", last_issue_q);
    $display("COUNT first_round %0d", first_round_q);
    $display("COUNT last_round %0d", last_round_q);
    $display("COUNT first_record %0d", first_record_q);
    $display("COUNT last_descriptor %0d", last_descriptor_q);
    $display("COUNT result_queue_peak %0d", result_peak_q);
  end

endmodule

bind epc_engine lanes_profile #(
  .LANES  (LANES)
) u_lanes_profile (
  .clk    (clk_core),
  .rst_n  (core_rst_n)
);
