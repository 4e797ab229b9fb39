// ============================================================================
// epc_edge_fit.sv: profile gradient, peak and parabolic edge fit
// ============================================================================

module epc_edge_fit
  import epc_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // lane outputs
  input  logic [LANES-1:0]        out_valid,
  input  logic [LANES-1:0]        out_null,
  input  logic [LANES-1:0][15:0]  out_sample,
  output logic                    out_pop,

  // site information
  input  logic                    site_valid,
  input  site_info_t              site_info,
  output logic                    site_pop,

  // records
  output logic                    rec_valid,
  output logic [63:0]             rec_data,
  output logic                    rec_last
);

  // ---------------------------------------------------------------------------
  // Stage bookkeeping
  // ---------------------------------------------------------------------------
  // Stage 0 holds the profile, 1 the magnitudes, 2 the weights, 3 the group
  // winners, 4 the peak, 5 the fit terms and 6 to 10 the divide steps.
  localparam int STAGES = 11;

  typedef struct packed {
    logic [15:0]  edge_id;
    logic [11:0]  site;
    logic [3:0]   tol_class;
    logic         clipped;
    logic         empty;
    logic         last;
  } tag_t;

  typedef struct packed {
    logic [3:0]   index;
    logic [15:0]  magnitude;
    logic         negative;
    logic         no_fit;
    logic         no_edge;
  } peak_t;

  logic [STAGES-1:0]  stage_valid_q;
  tag_t               stage_tag_q [STAGES];
  logic [15:0]        min_grad_q [5];
  logic [9:0]         tol_limit_q [10];
  logic [1:0]         diagonal_q;

  // ---------------------------------------------------------------------------
  // Profile assembly
  // ---------------------------------------------------------------------------
  logic [3:0]          fill_q;
  logic [14:0][15:0]   assembly_q;
  logic [15:0][15:0]   profile_q;
  logic [15:0]         fill_select;
  logic [15:0][15:0]   placed_sample;
  logic [15:0]         placed_write;
  logic [3:0]          round_count;
  logic                head_empty;
  logic                profile_done;

  // Lane j lands on slot fill + j. Nulls only pad the top lanes of a list's
  // last round, so skipping them leaves no hole in the profile.
  always_comb begin
    fill_select = '0;
    fill_select[fill_q] = 1'b1;
  end

  always_comb begin
    placed_sample = '0;
    placed_write = '0;
    for (int slot = 0; slot < 16; slot++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (fill_select[(slot - lane + 16) % 16] && !out_null[lane]) begin
          placed_sample[slot] = placed_sample[slot] | out_sample[lane];
          placed_write[slot] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    round_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      round_count = round_count + 4'(!out_null[lane]);
    end
  end

  // Rounds wait while an empty site heads the queue, so a completed profile
  // always meets its own site.
  assign head_empty   = site_valid & site_info.empty;
  assign out_pop      = (&out_valid) & site_valid & !site_info.empty;
  assign profile_done = out_pop & placed_write[15];
  assign site_pop     = head_empty | profile_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q <= '0;
    end else if (out_pop) begin
      fill_q <= fill_q + round_count;
    end
  end

  for (genvar slot = 0; slot < 15; slot++) begin : g_assembly
    always_ff @(posedge clk) begin
      if (out_pop && placed_write[slot]) begin
        assembly_q[slot] <= placed_sample[slot];
      end
    end
  end

  for (genvar slot = 0; slot < 15; slot++) begin : g_profile
    always_ff @(posedge clk) begin
      if (profile_done) begin
        profile_q[slot] <= (fill_q > 4'(slot)) ? assembly_q[slot] : placed_sample[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (profile_done) begin
      profile_q[15] <= placed_sample[15];
    end
  end

  // ---------------------------------------------------------------------------
  // Site tags
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[STAGES-2:0], site_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (site_pop) begin
      stage_tag_q[0].edge_id <= site_info.edge_id;
      stage_tag_q[0].site <= site_info.site;
      stage_tag_q[0].tol_class <= site_info.tol_class;
      stage_tag_q[0].clipped <= site_info.clipped;
      stage_tag_q[0].empty <= site_info.empty;
      stage_tag_q[0].last <= site_info.last;
      min_grad_q[0] <= site_info.min_grad;
      tol_limit_q[0] <= site_info.tol_limit;
      diagonal_q[0] <= site_info.dir[0];
    end
  end

  for (genvar stage = 1; stage < STAGES; stage++) begin : g_tag
    always_ff @(posedge clk) begin
      if (stage_valid_q[stage-1]) begin
        stage_tag_q[stage] <= stage_tag_q[stage-1];
      end
    end
  end

  for (genvar stage = 1; stage < 5; stage++) begin : g_min_grad
    always_ff @(posedge clk) begin
      if (stage_valid_q[stage-1]) begin
        min_grad_q[stage] <= min_grad_q[stage-1];
      end
    end
  end

  for (genvar stage = 1; stage < 10; stage++) begin : g_tol_limit
    always_ff @(posedge clk) begin
      if (stage_valid_q[stage-1]) begin
        tol_limit_q[stage] <= tol_limit_q[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid_q[0]) begin
      diagonal_q[1] <= diagonal_q[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Central differences
  // ---------------------------------------------------------------------------
  logic [14:1][15:0]  magnitude_q;

  for (genvar k = 1; k <= 14; k++) begin : g_difference
    logic [16:0] rising;
    logic [15:0] falling;

    assign rising  = {1'b0, profile_q[k+1]} - {1'b0, profile_q[k-1]};
    assign falling = profile_q[k-1] - profile_q[k+1];

    always_ff @(posedge clk) begin
      if (stage_valid_q[0]) begin
        magnitude_q[k] <= rising[16] ? falling : rising[15:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Weights
  // ---------------------------------------------------------------------------
  logic [14:1][19:0]  weight_q;
  logic [14:1][15:0]  weight_magnitude_q;

  // A diagonal difference spans 11 or 12 sixteenths per axis and is scaled
  // by the other span.
  for (genvar k = 1; k <= 14; k++) begin : g_weight
    localparam int SCALE = (k == 2 || k == 5 || k == 10 || k == 13) ? 11 : 12;

    logic [19:0] scaled;

    assign scaled = 20'(magnitude_q[k]) * 20'(SCALE);

    always_ff @(posedge clk) begin
      if (stage_valid_q[1]) begin
        weight_q[k] <= diagonal_q[1] ? scaled : 20'(magnitude_q[k]);
        weight_magnitude_q[k] <= magnitude_q[k];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Peak search, four groups
  // ---------------------------------------------------------------------------
  // Groups hold m1 to m4, m5 to m8, m9 to m11 and m12 to m14. A winner is
  // kept as its offset in the group, so no register bit is constant.
  function automatic int group_first(int group);
    return (group < 2) ? 4 * group + 1 : 3 * group + 3;
  endfunction

  logic [15:0][19:0]  weight_padded;
  logic [3:0][1:0]    group_offset_q;
  logic [3:0][19:0]   group_left_q;
  logic [3:0][19:0]   group_centre_q;
  logic [3:0][19:0]   group_right_q;
  logic [3:0][15:0]   group_magnitude_q;

  assign weight_padded = {20'd0, weight_q, 20'd0};

  // Every member of a group is compared with every other in parallel. The
  // lower index wins a tie.
  for (genvar group = 0; group < 4; group++) begin : g_group
    localparam int FIRST = group_first(group);
    localparam int LAST  = group_first(group + 1) - 1;

    logic [LAST:FIRST][LAST:FIRST]  ahead;
    logic [LAST:FIRST]              wins;
    logic [1:0]                     offset;
    logic [19:0]                    left;
    logic [19:0]                    centre;
    logic [19:0]                    right;
    logic [15:0]                    magnitude;

    always_comb begin
      ahead = '0;
      for (int member = FIRST; member <= LAST; member++) begin
        for (int other = member + 1; other <= LAST; other++) begin
          ahead[member][other] = weight_padded[member] >= weight_padded[other];
        end
      end
    end

    always_comb begin
      wins = '1;
      for (int member = FIRST; member <= LAST; member++) begin
        for (int other = FIRST; other <= LAST; other++) begin
          if (other < member) begin
            wins[member] = wins[member] & !ahead[other][member];
          end else if (other > member) begin
            wins[member] = wins[member] & ahead[member][other];
          end
        end
      end
    end

    always_comb begin
      offset = '0;
      left = '0;
      centre = '0;
      right = '0;
      magnitude = '0;
      for (int member = FIRST; member <= LAST; member++) begin
        offset = offset | ({2{wins[member]}} & 2'(member - FIRST));
        left = left | ({20{wins[member]}} & weight_padded[member-1]);
        centre = centre | ({20{wins[member]}} & weight_padded[member]);
        right = right | ({20{wins[member]}} & weight_padded[member+1]);
        magnitude = magnitude | ({16{wins[member]}} & weight_magnitude_q[member]);
      end
    end

    always_ff @(posedge clk) begin
      if (stage_valid_q[2]) begin
        group_offset_q[group] <= offset;
        group_left_q[group] <= left;
        group_centre_q[group] <= centre;
        group_right_q[group] <= right;
        group_magnitude_q[group] <= magnitude;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Peak search, final
  // ---------------------------------------------------------------------------
  logic [3:0]   peak_index_q;
  logic [19:0]  peak_left_q;
  logic [19:0]  peak_centre_q;
  logic [19:0]  peak_right_q;
  logic [15:0]  peak_magnitude_q;

  logic [3:0][3:0]  peak_ahead;
  logic [3:0]       peak_wins;
  logic [3:0]       peak_index;
  logic [19:0]      peak_left;
  logic [19:0]      peak_centre;
  logic [19:0]      peak_right;
  logic [15:0]      peak_magnitude;

  always_comb begin
    peak_ahead = '0;
    for (int group = 0; group < 4; group++) begin
      for (int other = group + 1; other < 4; other++) begin
        peak_ahead[group][other] = group_centre_q[group] >= group_centre_q[other];
      end
    end
  end

  always_comb begin
    peak_wins = '1;
    for (int group = 0; group < 4; group++) begin
      for (int other = 0; other < 4; other++) begin
        if (other < group) begin
          peak_wins[group] = peak_wins[group] & !peak_ahead[other][group];
        end else if (other > group) begin
          peak_wins[group] = peak_wins[group] & peak_ahead[group][other];
        end
      end
    end
  end

  always_comb begin
    peak_index = '0;
    peak_left = '0;
    peak_centre = '0;
    peak_right = '0;
    peak_magnitude = '0;
    for (int group = 0; group < 4; group++) begin
      peak_index = peak_index | ({4{peak_wins[group]}} & (4'(group_first(group)) + 4'(group_offset_q[group])));
      peak_left = peak_left | ({20{peak_wins[group]}} & group_left_q[group]);
      peak_centre = peak_centre | ({20{peak_wins[group]}} & group_centre_q[group]);
      peak_right = peak_right | ({20{peak_wins[group]}} & group_right_q[group]);
      peak_magnitude = peak_magnitude | ({16{peak_wins[group]}} & group_magnitude_q[group]);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid_q[3]) begin
      peak_index_q <= peak_index;
      peak_left_q <= peak_left;
      peak_centre_q <= peak_centre;
      peak_right_q <= peak_right;
      peak_magnitude_q <= peak_magnitude;
    end
  end

  // ---------------------------------------------------------------------------
  // Parabola numerator and denominator
  // ---------------------------------------------------------------------------
  logic [20:0]  numerator_rising;
  logic [19:0]  numerator_falling;
  logic [20:0]  denominator;
  peak_t        fit_peak;

  assign numerator_rising  = {1'b0, peak_right_q} - {1'b0, peak_left_q};
  assign numerator_falling = peak_left_q - peak_right_q;
  assign denominator       = {peak_centre_q, 1'b0} - {1'b0, peak_left_q} - {1'b0, peak_right_q};

  assign fit_peak.index     = peak_index_q;
  assign fit_peak.magnitude = peak_magnitude_q;
  assign fit_peak.negative  = numerator_rising[20];
  assign fit_peak.no_fit    = (peak_index_q == 4'd1) || (peak_index_q == 4'd14);
  assign fit_peak.no_edge   = peak_magnitude_q < min_grad_q[4];

  // ---------------------------------------------------------------------------
  // Divide, one quotient bit a step
  // ---------------------------------------------------------------------------
  // Entry 0 holds the fit terms and entry n the state after step n. The
  // quotient of 16 * abs(num) / den lies in 0 to 16, so five restoring steps
  // starting from abs(num) are enough. Because abs(num) <= den, the first
  // remainder still fits 20 bits.
  logic [19:0]  numerator_q;
  logic [20:0]  denominator_q [5];
  peak_t        divide_peak_q [5];
  logic         first_bit;
  logic         first_quotient_q;
  logic [19:0]  first_remainder_q;
  logic [20:0]  remainder_q [2:4];

  always_ff @(posedge clk) begin
    if (stage_valid_q[4]) begin
      numerator_q <= fit_peak.negative ? numerator_falling : numerator_rising[19:0];
      denominator_q[0] <= denominator;
      divide_peak_q[0] <= fit_peak;
    end
  end

  assign first_bit = {1'b0, numerator_q} >= denominator_q[0];

  always_ff @(posedge clk) begin
    if (stage_valid_q[5]) begin
      first_quotient_q <= first_bit;
      first_remainder_q <= first_bit ? numerator_q - denominator_q[0][19:0] : numerator_q;
      denominator_q[1] <= denominator_q[0];
      divide_peak_q[1] <= divide_peak_q[0];
    end
  end

  for (genvar step = 2; step <= 5; step++) begin : g_divide
    logic [21:0]      shifted;
    logic [21:0]      trial;
    logic             bit_set;
    logic [20:0]      remainder;
    logic [step-1:0]  quotient_q;

    if (step == 2) begin : g_second
      assign shifted = {1'b0, first_remainder_q, 1'b0};

      always_ff @(posedge clk) begin
        if (stage_valid_q[6]) begin
          quotient_q <= {first_quotient_q, bit_set};
        end
      end
    end else begin : g_next
      assign shifted = {remainder_q[step-1], 1'b0};

      always_ff @(posedge clk) begin
        if (stage_valid_q[step+4]) begin
          quotient_q <= {g_divide[step-1].quotient_q, bit_set};
        end
      end
    end

    // The subtraction borrows only when the top bit of shifted is clear and
    // that of the difference is set, so 22 bits are enough.
    assign trial     = shifted - {1'b0, denominator_q[step-1]};
    assign bit_set   = shifted[21] | !trial[21];
    assign remainder = bit_set ? trial[20:0] : shifted[20:0];

    if (step < 5) begin : g_carry
      always_ff @(posedge clk) begin
        if (stage_valid_q[step+4]) begin
          remainder_q[step] <= remainder;
          denominator_q[step] <= denominator_q[step-1];
          divide_peak_q[step] <= divide_peak_q[step-1];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Offset bounds
  // ---------------------------------------------------------------------------
  // Prepared beside the last divide step. The vertex lies within 16 units of
  // b_p, so the offset keeps the sign of b_p and abs(offset) is abs(b_p) plus
  // or minus the term. The tolerance check then compares the quotient alone
  // with a bound taken from the tolerance limit and abs(b_p).
  peak_t        last_peak;
  logic [5:0]   base_steps;
  logic [9:0]   base;
  logic [9:0]   base_magnitude;
  logic         toward_zero;
  logic [10:0]  bound;

  logic         remainder_nonzero_q;
  logic [3:0]   position_q;
  logic         toward_zero_q;
  logic [10:0]  bound_q;
  logic         negative_q;
  logic         no_fit_q;
  logic         no_edge_q;
  logic [15:0]  peak_q;

  assign last_peak      = divide_peak_q[4];
  assign base_steps     = {1'b0, last_peak.index, 1'b0} - 6'd15;
  assign base           = {base_steps, 4'b0000};
  assign base_magnitude = base_steps[5] ? -base : base;
  assign toward_zero    = last_peak.negative != base_steps[5];

  // Toward zero the check is term >= abs(b_p) - limit, else q <= limit - abs(b_p).
  assign bound = toward_zero ? {1'b0, base_magnitude} - {1'b0, tol_limit_q[9]}
                             : {1'b0, tol_limit_q[9]} - {1'b0, base_magnitude};

  always_ff @(posedge clk) begin
    if (stage_valid_q[9]) begin
      remainder_nonzero_q <= |g_divide[5].remainder;
      position_q <= last_peak.index;
      toward_zero_q <= toward_zero;
      bound_q <= bound;
      negative_q <= last_peak.negative;
      no_fit_q <= last_peak.no_fit;
      no_edge_q <= last_peak.no_edge;
      peak_q <= last_peak.magnitude;
    end
  end

  // ---------------------------------------------------------------------------
  // Offset, rounding and tolerance
  // ---------------------------------------------------------------------------
  // Rounding toward zero takes one more unit off a term that points toward
  // zero when the division was inexact.
  tag_t         final_tag;
  logic [5:0]   final_steps;
  logic [9:0]   final_base;
  logic [4:0]   quotient;
  logic [4:0]   term;
  logic [9:0]   fitted;
  logic [9:0]   offset;
  logic         in_tolerance;
  logic         pass;
  logic [62:0]  record;

  assign final_tag   = stage_tag_q[STAGES-1];
  assign final_steps = {1'b0, position_q, 1'b0} - 6'd15;
  assign final_base  = {final_steps, 4'b0000};
  assign quotient    = g_divide[5].quotient_q;
  assign term        = quotient + 5'(toward_zero_q && remainder_nonzero_q);
  assign fitted      = negative_q ? final_base - 10'(term) : final_base + 10'(term);
  assign offset      = no_fit_q ? final_base : fitted;

  assign in_tolerance = toward_zero_q ? $signed({6'd0, term}) >= $signed(bound_q)
                                      : $signed({6'd0, quotient}) <= $signed(bound_q);
  assign pass         = !no_fit_q && !no_edge_q && in_tolerance;

  always_comb begin
    record = '0;
    record[REC_ID_LSB +: 16] = final_tag.edge_id;
    if (final_tag.empty) begin
      record[REC_EMPTY_BIT] = 1'b1;
    end else begin
      record[REC_SITE_LSB +: 12] = final_tag.site;
      record[REC_OFFSET_LSB +: 10] = offset;
      record[REC_CLASS_LSB +: 4] = final_tag.tol_class;
      record[REC_PEAK_LSB +: 16] = peak_q;
      record[REC_PASS_BIT] = pass;
      record[REC_NO_EDGE_BIT] = no_edge_q;
      record[REC_NO_FIT_BIT] = no_fit_q;
      record[REC_CLIPPED_BIT] = final_tag.clipped;
    end
  end

  // ---------------------------------------------------------------------------
  // Record register
  // ---------------------------------------------------------------------------
  logic         record_valid_q;
  logic [62:0]  record_q;
  logic         record_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid_q <= 1'b0;
    end else begin
      record_valid_q <= stage_valid_q[STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid_q[STAGES-1]) begin
      record_q <= record;
      record_last_q <= final_tag.last;
    end
  end

  assign rec_valid = record_valid_q;
  assign rec_data  = {1'b0, record_q};
  assign rec_last  = record_last_q;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  // Nulls only pad the top lanes of a round
  for (genvar lane = 1; lane < LANES; lane++) begin : g_null_order
    assert property (@(posedge clk) disable iff (!rst_n)
      out_pop |-> !(out_null[lane-1] && !out_null[lane]));
  end

  // A fitted peak is above its left neighbour
  assert property (@(posedge clk) disable iff (!rst_n)
    stage_valid_q[4] && !stage_tag_q[4].empty && !fit_peak.no_fit |-> denominator != '0);

endmodule
