// ============================================================================
// epc_site_generator.sv: edge walk, site credits and sample dealing
// ============================================================================

module epc_site_generator
  import epc_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // edge queue head
  input  logic                    desc_valid,
  input  logic [63:0]             desc_data,
  output logic                    desc_pop,

  // half hand-over
  input  logic                    half_ready,
  output logic                    half_activate,
  output logic                    half_release,
  output logic                    tile_start,
  output logic                    tile_done,

  // shadow configuration
  input  logic [11:0]             cfg_pitch,
  input  logic [15:0]             cfg_min_grad,
  input  logic [15:0][9:0]        cfg_tol,

  input  logic                    credit_return,

  // rounds to the lanes
  output logic                    deal_valid,
  input  logic                    deal_ready,
  output logic [LANES-1:0]        deal_sample,
  output logic [LANES-1:0][13:0]  deal_x,
  output logic [LANES-1:0][13:0]  deal_y,
  output logic [LANES-1:0][2:0]   deal_dir,
  output logic [LANES-1:0][3:0]   deal_k,
  input  logic [LANES-1:0]        lane_idle,

  // site information to the fit
  output logic                    site_valid,
  output site_info_t              site_info,
  input  logic                    site_pop,

  output logic                    busy
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam int          SITE_STORE  = 15;
  localparam int          DEAL_DEPTH  = 4;
  localparam logic [4:0]  CREDITS     = 5'd16;

  // Tangent signs and zero normal components, one bit per direction.
  localparam logic [7:0]  TANGENT_X_POS = 8'b1110_0000;
  localparam logic [7:0]  TANGENT_X_NEG = 8'b0000_1110;
  localparam logic [7:0]  TANGENT_Y_POS = 8'b1000_0011;
  localparam logic [7:0]  TANGENT_Y_NEG = 8'b0011_1000;
  localparam logic [7:0]  NORMAL_X_ZERO = 8'b0100_0100;
  localparam logic [7:0]  NORMAL_Y_ZERO = 8'b0001_0001;

  // Reach of samples 0 and 15 from the site, and the last valid coordinate.
  localparam logic signed [13:0] AXIS_REACH     = 14'sd60;
  localparam logic signed [13:0] DIAGONAL_REACH = 14'sd42;
  localparam logic signed [13:0] COORD_MAX      = 14'sd2031;

  // A round starting at this sample offset or later takes sample 15.
  localparam logic [3:0]  LANE_COUNT  = 4'(LANES);
  localparam logic [3:0]  ROUND_ENDS  = 4'(16 - LANES);

  typedef enum logic [2:0] {
    LIST_IDLE,
    LIST_START,
    LIST_SETUP,
    LIST_WALK,
    LIST_DRAIN,
    LIST_RELEASE
  } list_state_t;

  typedef struct packed {
    logic signed [13:0]  x;
    logic signed [13:0]  y;
    logic [2:0]          dir;
  } deal_site_t;

  // ---------------------------------------------------------------------------
  // List control
  // ---------------------------------------------------------------------------
  list_state_t  state_q;
  list_state_t  state_next;
  logic         walk_done_q;
  logic         all_idle_q;
  logic [2:0]   deal_count_q;
  logic         deal_valid_q;

  always_comb begin
    state_next = state_q;
    case (state_q)
      LIST_IDLE: begin
        if (desc_valid && half_ready) begin
          state_next = LIST_START;
        end
      end
      LIST_START: begin
        state_next = LIST_SETUP;
      end
      LIST_SETUP: begin
        state_next = LIST_WALK;
      end
      LIST_WALK: begin
        if (walk_done_q && deal_count_q == '0 && !deal_valid_q) begin
          state_next = LIST_DRAIN;
        end
      end
      LIST_DRAIN: begin
        if (all_idle_q) begin
          state_next = LIST_RELEASE;
        end
      end
      LIST_RELEASE: begin
        state_next = LIST_IDLE;
      end
      default: begin
        state_next = LIST_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= LIST_IDLE;
    end else begin
      state_q <= state_next;
    end
  end

  // The drain state starts two cycles after the last round is taken and reads
  // the idle flags of the cycle before, when the lanes already hold that round.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_idle_q <= 1'b0;
    end else begin
      all_idle_q <= &lane_idle;
    end
  end

  assign half_activate = state_q == LIST_START;
  assign tile_start    = state_q == LIST_START;
  assign half_release  = state_q == LIST_RELEASE;
  assign tile_done     = state_q == LIST_RELEASE;
  assign busy          = state_q != LIST_IDLE;

  // ---------------------------------------------------------------------------
  // Pitch from the new shadow
  // ---------------------------------------------------------------------------
  logic [11:0]         pitch;
  logic [11:0]         pitch_q;
  logic signed [13:0]  pitch_neg_q;

  assign pitch = {cfg_pitch[11:1], cfg_pitch[0] | ~|cfg_pitch[11:1]};

  always_ff @(posedge clk) begin
    if (state_q == LIST_SETUP) begin
      pitch_q     <= pitch;
      pitch_neg_q <= -$signed({2'b00, pitch});
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor fields
  // ---------------------------------------------------------------------------
  logic [10:0]  desc_x;
  logic [10:0]  desc_y;
  logic [2:0]   desc_dir;
  logic [11:0]  desc_length;
  logic [3:0]   desc_class;
  logic [15:0]  desc_id;
  logic         desc_last;
  logic         desc_empty;

  assign desc_x      = desc_data[DESC_X_LSB +: 11];
  assign desc_y      = desc_data[DESC_Y_LSB +: 11];
  assign desc_dir    = desc_data[DESC_DIR_LSB +: 3];
  assign desc_length = desc_data[DESC_LENGTH_LSB +: 12];
  assign desc_class  = desc_data[DESC_CLASS_LSB +: 4];
  assign desc_id     = desc_data[DESC_ID_LSB +: 16];
  assign desc_last   = desc_data[DESC_LAST_BIT];
  assign desc_empty  = desc_data[DESC_EMPTY_BIT];

  // ---------------------------------------------------------------------------
  // Edge walk
  // ---------------------------------------------------------------------------
  logic                loaded_q;
  logic                final_q;
  logic                empty_q;
  logic                list_last_q;
  logic [2:0]          dir_q;
  logic [3:0]          class_q;
  logic [15:0]         edge_id_q;
  logic [11:0]         length_q;
  logic [11:0]         site_index_q;
  logic [12:0]         reach_q;
  logic signed [13:0]  site_x_q;
  logic signed [13:0]  site_y_q;
  logic signed [13:0]  step_x_q;
  logic signed [13:0]  step_y_q;
  logic signed [13:0]  step_x;
  logic signed [13:0]  step_y;
  logic [4:0]          credit_q;
  logic                deal_room;
  logic                issue;
  logic                issue_final;
  logic                advance;
  logic                deal_push;

  assign deal_room   = empty_q || deal_count_q != 3'(DEAL_DEPTH);
  assign issue       = loaded_q && credit_q != '0 && deal_room;
  assign issue_final = issue && final_q;
  assign advance     = issue && !final_q;
  assign deal_push   = issue && !empty_q;

  assign desc_pop = state_q == LIST_WALK && !walk_done_q && desc_valid
                  && (!loaded_q || (issue_final && !list_last_q));

  always_comb begin
    step_x = '0;
    step_y = '0;
    if (TANGENT_X_POS[desc_dir]) begin
      step_x = $signed({2'b00, pitch_q});
    end
    if (TANGENT_X_NEG[desc_dir]) begin
      step_x = pitch_neg_q;
    end
    if (TANGENT_Y_POS[desc_dir]) begin
      step_y = $signed({2'b00, pitch_q});
    end
    if (TANGENT_Y_NEG[desc_dir]) begin
      step_y = pitch_neg_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded_q <= 1'b0;
    end else if (desc_pop || issue_final) begin
      loaded_q <= desc_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_done_q <= 1'b0;
    end else if (tile_start || (issue_final && list_last_q)) begin
      walk_done_q <= !tile_start;
    end
  end

  // descriptor registers
  always_ff @(posedge clk) begin
    if (desc_pop) begin
      empty_q     <= desc_empty;
      list_last_q <= desc_last;
      dir_q       <= desc_dir;
      class_q     <= desc_class;
      edge_id_q   <= desc_id;
      length_q    <= desc_length;
      step_x_q    <= step_x;
      step_y_q    <= step_y;
    end
  end

  // Site i is the last one when (i + 1) * P exceeds the length. reach_q holds
  // (i + 2) * P, so the flag of the next site is a compare of two registers.
  // The sum can wrap only after the last site is flagged, when it is unused.
  always_ff @(posedge clk) begin
    if (desc_pop) begin
      final_q      <= desc_empty || pitch_q > desc_length;
      reach_q      <= {pitch_q, 1'b0};
      site_index_q <= '0;
      site_x_q     <= $signed({3'b000, desc_x});
      site_y_q     <= $signed({3'b000, desc_y});
    end else if (advance) begin
      final_q      <= reach_q > {1'b0, length_q};
      reach_q      <= reach_q + {1'b0, pitch_q};
      site_index_q <= site_index_q + 12'd1;
      site_x_q     <= site_x_q + step_x_q;
      site_y_q     <= site_y_q + step_y_q;
    end
  end

  // site credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= CREDITS;
    end else if (issue != credit_return) begin
      credit_q <= issue ? credit_q - 5'd1 : credit_q + 5'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Clipping of samples 0 and 15
  // ---------------------------------------------------------------------------
  function automatic logic outside(logic signed [13:0] coord, logic signed [13:0] reach);
    return coord < reach || coord > COORD_MAX - reach;
  endfunction

  logic  clip_x;
  logic  clip_y;

  always_comb begin
    if (dir_q[0]) begin
      clip_x = outside(site_x_q, DIAGONAL_REACH);
      clip_y = outside(site_y_q, DIAGONAL_REACH);
    end else begin
      clip_x = outside(site_x_q, NORMAL_X_ZERO[dir_q] ? 14'sd0 : AXIS_REACH);
      clip_y = outside(site_y_q, NORMAL_Y_ZERO[dir_q] ? 14'sd0 : AXIS_REACH);
    end
  end

  // ---------------------------------------------------------------------------
  // Site information FIFO
  // ---------------------------------------------------------------------------
  // The head is a register, so the fit decodes it straight from flops. With
  // fifteen entries behind it the FIFO holds one site per credit.
  site_info_t  site_entry;
  site_info_t  site_memory [SITE_STORE];
  site_info_t  site_head_q;
  logic        site_head_valid_q;
  logic [3:0]  site_write_q;
  logic [3:0]  site_read_q;
  logic [3:0]  site_stored_q;
  logic        head_load;
  logic        head_fetch;
  logic        head_bypass;
  logic        site_store;
  site_info_t  site_stored;

  always_comb begin
    site_entry         = '0;
    site_entry.edge_id = edge_id_q;
    site_entry.empty   = empty_q;
    site_entry.last    = list_last_q && final_q;
    if (!empty_q) begin
      site_entry.site      = site_index_q;
      site_entry.tol_class = class_q;
      site_entry.tol_limit = cfg_tol[class_q];
      site_entry.min_grad  = cfg_min_grad;
      site_entry.dir       = dir_q;
      site_entry.clipped   = clip_x || clip_y;
    end
  end

  assign head_load   = !site_head_valid_q || site_pop;
  assign head_fetch  = head_load && site_stored_q != '0;
  assign head_bypass = head_load && site_stored_q == '0;
  assign site_store  = issue && !head_bypass;

  for (genvar entry = 0; entry < SITE_STORE; entry++) begin : g_site_entry
    always_ff @(posedge clk) begin
      if (site_store && site_write_q == 4'(entry)) begin
        site_memory[entry] <= site_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      site_write_q <= '0;
    end else if (site_store) begin
      site_write_q <= (site_write_q == 4'(SITE_STORE - 1)) ? 4'd0 : site_write_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      site_read_q <= '0;
    end else if (head_fetch) begin
      site_read_q <= (site_read_q == 4'(SITE_STORE - 1)) ? 4'd0 : site_read_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      site_stored_q <= '0;
    end else if (site_store != head_fetch) begin
      site_stored_q <= site_store ? site_stored_q + 4'd1 : site_stored_q - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      site_head_valid_q <= 1'b0;
    end else if (head_load) begin
      site_head_valid_q <= head_fetch || issue;
    end
  end

  always_comb begin
    site_stored = '0;
    for (int entry = 0; entry < SITE_STORE; entry++) begin
      if (site_read_q == 4'(entry)) begin
        site_stored = site_memory[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load && (head_fetch || issue)) begin
      site_head_q <= head_fetch ? site_stored : site_entry;
    end
  end

  assign site_valid = site_head_valid_q;
  assign site_info  = site_head_q;

  // ---------------------------------------------------------------------------
  // Deal FIFO
  // ---------------------------------------------------------------------------
  deal_site_t  deal_memory [DEAL_DEPTH];
  logic [1:0]  deal_write_q;
  logic [1:0]  deal_read_q;
  logic [1:0]  deal_read_next;
  deal_site_t  current_site;
  logic        deal_pop;

  for (genvar entry = 0; entry < DEAL_DEPTH; entry++) begin : g_deal_entry
    always_ff @(posedge clk) begin
      if (deal_push && deal_write_q == 2'(entry)) begin
        deal_memory[entry] <= '{x: site_x_q, y: site_y_q, dir: dir_q};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deal_write_q <= '0;
    end else if (deal_push) begin
      deal_write_q <= deal_write_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deal_read_q <= '0;
    end else if (deal_pop) begin
      deal_read_q <= deal_read_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deal_count_q <= '0;
    end else if (deal_push != deal_pop) begin
      deal_count_q <= deal_push ? deal_count_q + 3'd1 : deal_count_q - 3'd1;
    end
  end

  assign deal_read_next = deal_read_q + 2'd1;
  assign current_site   = deal_memory[deal_read_q];

  // ---------------------------------------------------------------------------
  // Rounds
  // ---------------------------------------------------------------------------
  deal_site_t  following_site;
  logic [3:0]  offset_q;
  logic        last_site;
  logic        round_ends_site;
  logic        round_needs_next;
  logic        round_ready;
  logic        deal_fire;

  // The walk is done and one site is left, so that site closes the list.
  assign last_site        = walk_done_q && deal_count_q == 3'd1;
  assign round_ends_site  = offset_q >= ROUND_ENDS;
  assign round_needs_next = offset_q > ROUND_ENDS;
  assign round_ready      = deal_count_q != '0
                          && (!round_needs_next || last_site || deal_count_q > 3'd1);
  assign deal_fire        = round_ready && (!deal_valid_q || deal_ready);
  assign deal_pop         = deal_fire && round_ends_site;
  assign following_site   = deal_memory[deal_read_next];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_q <= '0;
    end else if (deal_fire) begin
      offset_q <= (last_site && round_ends_site) ? 4'd0 : offset_q + LANE_COUNT;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deal_valid_q <= 1'b0;
    end else if (!deal_valid_q || deal_ready) begin
      deal_valid_q <= round_ready;
    end
  end

  assign deal_valid = deal_valid_q;

  // Lanes past sample 15 take the next site, or a null after the last site.
  // A null carries the current site's fields, which are always written.
  logic [LANES-1:0]        deal_sample_q;
  logic [LANES-1:0][13:0]  deal_x_q;
  logic [LANES-1:0][13:0]  deal_y_q;
  logic [LANES-1:0][2:0]   deal_dir_q;
  logic [LANES-1:0][3:0]   deal_k_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [4:0]  index;
    logic        take_next;

    assign index     = {1'b0, offset_q} + 5'(lane);
    assign take_next = index[4] && !last_site;

    always_ff @(posedge clk) begin
      if (deal_fire) begin
        deal_sample_q[lane] <= !index[4] || !last_site;
        deal_x_q[lane]      <= take_next ? following_site.x : current_site.x;
        deal_y_q[lane]      <= take_next ? following_site.y : current_site.y;
        deal_dir_q[lane]    <= take_next ? following_site.dir : current_site.dir;
        deal_k_q[lane]      <= index[3:0];
      end
    end
  end

  assign deal_sample = deal_sample_q;
  assign deal_x      = deal_x_q;
  assign deal_y      = deal_y_q;
  assign deal_dir    = deal_dir_q;
  assign deal_k      = deal_k_q;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  a_site_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    site_store |-> site_stored_q != 4'(SITE_STORE));

  a_site_underflow: assert property (@(posedge clk) disable iff (!rst_n)
    site_pop |-> site_valid);

  a_credit_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    credit_return |-> credit_q != CREDITS || issue);

endmodule
