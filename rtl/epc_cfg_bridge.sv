// ============================================================================
// epc_cfg_bridge.sv: configuration and status crossings between clocks
// ============================================================================

module epc_cfg_bridge
  import epc_pkg::*;
(
  // register side
  input  logic         clk_cfg,
  input  logic         cfg_rst_n,
  input  logic         core_rst_cfg_n,
  input  cfg_image_t   reg_image,
  input  logic         commit,
  output logic         update_pending,
  output logic         status_valid,
  output logic [5:0]   status_flags,
  output logic [31:0]  status_records,
  output logic [31:0]  status_tiles,
  output logic [31:0]  status_stalls,

  // core side
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         tile_start,
  input  logic         tile_done,
  input  logic         rec_inc,
  input  logic [3:0]   stalls,
  input  logic         busy,
  input  logic         frame_error,
  input  logic [1:0]   half_state_a,
  input  logic [1:0]   half_state_b,
  output cfg_image_t   shadow
);

  localparam cfg_image_t CFG_DEFAULT = '{
    pitch:    PITCH_DEFAULT,
    min_grad: MIN_GRAD_DEFAULT,
    tol:      {16{TOL_DEFAULT}}
  };

  // ---------------------------------------------------------------------------
  // Toggles that cross
  // ---------------------------------------------------------------------------
  logic request_q;
  logic core_acknowledge_q;
  logic publish_q;
  logic status_acknowledge_q;

  // ===========================================================================
  // Configuration crossing
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Register side: transfer image and request toggle
  // ---------------------------------------------------------------------------
  cfg_image_t  transfer_q;
  logic        update_wanted_q;
  logic        acknowledge_sync;
  logic        acknowledge_match;
  logic        raise;

  epc_sync u_ack_sync (
    .clk    (clk_cfg),
    .d      (core_acknowledge_q),
    .q      (acknowledge_sync)
  );

  assign acknowledge_match = (request_q == acknowledge_sync);
  assign raise = cfg_rst_n & core_rst_cfg_n & acknowledge_match & (update_wanted_q | commit);

  // A register reset wants one update with the defaults, and a core reset one
  // with everything written while it lasted.
  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      update_wanted_q <= 1'b1;
    end else if (!core_rst_cfg_n || commit || raise) begin
      update_wanted_q <= ~core_rst_cfg_n | (commit & ~raise);
    end
  end

  // The toggle pair is reset by the core reset only. A register reset that
  // cleared it mid-transfer would let the core see a toggle step while the
  // transfer image is being reloaded.
  always_ff @(posedge clk_cfg) begin
    if (!core_rst_cfg_n) begin
      request_q <= 1'b0;
    end else if (raise) begin
      request_q <= ~request_q;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (raise) begin
      transfer_q <= reg_image;
    end
  end

  assign update_pending = core_rst_cfg_n & (update_wanted_q | ~acknowledge_match);

  // ---------------------------------------------------------------------------
  // Core side: staging and shadow copies
  // ---------------------------------------------------------------------------
  logic        request_sync;
  logic        take_update;
  cfg_image_t  staging_q;
  cfg_image_t  shadow_q;

  epc_sync u_req_sync (
    .clk    (clk_core),
    .d      (request_q),
    .q      (request_sync)
  );

  assign take_update = (request_sync != core_acknowledge_q);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_acknowledge_q <= 1'b0;
    end else if (take_update) begin
      core_acknowledge_q <= request_sync;
    end
  end

  // The transfer image crosses without a synchronizer. It has been still for
  // two clk_core cycles when take_update copies it, and stays still until the
  // acknowledge returns.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      staging_q <= CFG_DEFAULT;
    end else if (take_update) begin
      staging_q <= transfer_q;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      shadow_q <= CFG_DEFAULT;
    end else if (tile_start) begin
      shadow_q <= staging_q;
    end
  end

  assign shadow = shadow_q;

  // ===========================================================================
  // Status crossing
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Core side: event registers and counters
  // ---------------------------------------------------------------------------
  // Events are registered first because rec_inc follows res_tready from the
  // port and stalls follows the arbiter loop.
  logic         rec_inc_q;
  logic         tile_done_q;
  logic [3:0]   stalls_q;
  logic [31:0]  records_q;
  logic [31:0]  tiles_q;
  logic [31:0]  stall_count_q;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      rec_inc_q   <= 1'b0;
      tile_done_q <= 1'b0;
      stalls_q    <= '0;
    end else begin
      rec_inc_q   <= rec_inc;
      tile_done_q <= tile_done;
      stalls_q    <= stalls;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      records_q <= '0;
    end else if (rec_inc_q) begin
      records_q <= records_q + 32'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      tiles_q <= '0;
    end else if (tile_done_q) begin
      tiles_q <= tiles_q + 32'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      stall_count_q <= '0;
    end else if (stalls_q != 4'd0) begin
      stall_count_q <= stall_count_q + {28'd0, stalls_q};
    end
  end

  // ---------------------------------------------------------------------------
  // Core side: publish toggle and held copy
  // ---------------------------------------------------------------------------
  logic         status_acknowledge_sync;
  logic         publish;
  logic [5:0]   publish_flags_q;
  logic [31:0]  publish_records_q;
  logic [31:0]  publish_tiles_q;
  logic [31:0]  publish_stalls_q;

  epc_sync u_status_ack_sync (
    .clk    (clk_core),
    .d      (status_acknowledge_q),
    .q      (status_acknowledge_sync)
  );

  assign publish = (publish_q == status_acknowledge_sync);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      publish_q <= 1'b0;
    end else if (publish) begin
      publish_q <= ~publish_q;
    end
  end

  always_ff @(posedge clk_core) begin
    if (publish) begin
      publish_flags_q   <= {half_state_b, half_state_a, frame_error, busy};
      publish_records_q <= records_q;
      publish_tiles_q   <= tiles_q;
      publish_stalls_q  <= stall_count_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Register side: status copy
  // ---------------------------------------------------------------------------
  logic         publish_sync;
  logic         fresh;
  logic         status_valid_q;
  logic [5:0]   status_flags_q;
  logic [31:0]  status_records_q;
  logic [31:0]  status_tiles_q;
  logic [31:0]  status_stalls_q;

  epc_sync u_publish_sync (
    .clk    (clk_cfg),
    .d      (publish_q),
    .q      (publish_sync)
  );

  assign fresh = cfg_rst_n & (publish_sync != status_acknowledge_q);

  // Like the request toggle, the acknowledge survives a register reset, so the
  // copy in flight is still taken and no second publish can overtake it.
  always_ff @(posedge clk_cfg) begin
    if (!core_rst_cfg_n) begin
      status_acknowledge_q <= 1'b0;
    end else if (fresh) begin
      status_acknowledge_q <= publish_sync;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n || !core_rst_cfg_n) begin
      status_valid_q   <= 1'b0;
      status_flags_q   <= '0;
      status_records_q <= '0;
      status_tiles_q   <= '0;
      status_stalls_q  <= '0;
    end else if (fresh) begin
      status_valid_q   <= 1'b1;
      status_flags_q   <= publish_flags_q;
      status_records_q <= publish_records_q;
      status_tiles_q   <= publish_tiles_q;
      status_stalls_q  <= publish_stalls_q;
    end
  end

  assign status_valid   = status_valid_q;
  assign status_flags   = status_flags_q;
  assign status_records = status_records_q;
  assign status_tiles   = status_tiles_q;
  assign status_stalls  = status_stalls_q;

endmodule
