// ============================================================================
// epc_engine.sv: edge placement checker engine top level
// ============================================================================

module epc_engine #(
  parameter int LANES = 10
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

  import epc_pkg::*;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic core_rst_n;
  logic cfg_rst_n;
  logic core_rst_cfg_n;

  epc_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .rst_n_in   (rst_core_n),
    .test_mode  (test_mode),
    .rst_n_out  (core_rst_n)
  );

  epc_reset_sync u_cfg_reset_sync (
    .clk        (clk_cfg),
    .rst_n_in   (rst_cfg_n),
    .test_mode  (test_mode),
    .rst_n_out  (cfg_rst_n)
  );

  // Core reset as seen by the register side, asserted at once by the pin.
  epc_reset_sync u_core_reset_cfg_sync (
    .clk        (clk_cfg),
    .rst_n_in   (rst_core_n),
    .test_mode  (test_mode),
    .rst_n_out  (core_rst_cfg_n)
  );

  // ---------------------------------------------------------------------------
  // Tile loader
  // ---------------------------------------------------------------------------
  logic              half_ready;
  logic              half_activate;
  logic              half_release;
  logic              active_half;
  logic [1:0]        half_state_a;
  logic [1:0]        half_state_b;
  logic              frame_error;
  logic              wr_en;
  logic              wr_half;
  logic [2:0]        wr_bank;
  logic [7:0]        wr_addr;
  logic [63:0]       wr_data;

  epc_tile_loader u_tile_loader (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .rst_async_n    (rst_core_n),
    .pix_tdata      (pix_tdata),
    .pix_tvalid     (pix_tvalid),
    .pix_tlast      (pix_tlast),
    .pix_tready     (pix_tready),
    .half_activate  (half_activate),
    .half_release   (half_release),
    .half_ready     (half_ready),
    .active_half    (active_half),
    .half_state_a   (half_state_a),
    .half_state_b   (half_state_b),
    .frame_error    (frame_error),
    .wr_en          (wr_en),
    .wr_half        (wr_half),
    .wr_bank        (wr_bank),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data)
  );

  // ---------------------------------------------------------------------------
  // Edge queue
  // ---------------------------------------------------------------------------
  logic              desc_valid;
  logic [63:0]       desc_data;
  logic              desc_pop;

  epc_edge_queue u_edge_queue (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .rst_async_n  (rst_core_n),
    .scan_en      (scan_en),
    .edge_tdata   (edge_tdata),
    .edge_tvalid  (edge_tvalid),
    .edge_tlast   (edge_tlast),
    .edge_tready  (edge_tready),
    .desc_valid   (desc_valid),
    .desc_data    (desc_data),
    .desc_pop     (desc_pop)
  );

  // ---------------------------------------------------------------------------
  // Site generator
  // ---------------------------------------------------------------------------
  cfg_image_t                    shadow;
  logic                          tile_start;
  logic                          tile_done;
  logic                          credit_return;
  logic                          deal_valid;
  logic                          deal_ready;
  logic [LANES-1:0]              deal_sample;
  logic [LANES-1:0][13:0]        deal_x;
  logic [LANES-1:0][13:0]        deal_y;
  logic [LANES-1:0][2:0]         deal_dir;
  logic [LANES-1:0][3:0]         deal_k;
  logic [LANES-1:0]              lane_idle;
  logic                          site_valid;
  site_info_t                    site_info;
  logic                          site_pop;
  logic                          busy;

  epc_site_generator #(
    .LANES  (LANES)
  ) u_site_generator (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .desc_pop       (desc_pop),
    .half_ready     (half_ready),
    .half_activate  (half_activate),
    .half_release   (half_release),
    .tile_start     (tile_start),
    .tile_done      (tile_done),
    .cfg_pitch      (shadow.pitch),
    .cfg_min_grad   (shadow.min_grad),
    .cfg_tol        (shadow.tol),
    .credit_return  (credit_return),
    .deal_valid     (deal_valid),
    .deal_ready     (deal_ready),
    .deal_sample    (deal_sample),
    .deal_x         (deal_x),
    .deal_y         (deal_y),
    .deal_dir       (deal_dir),
    .deal_k         (deal_k),
    .lane_idle      (lane_idle),
    .site_valid     (site_valid),
    .site_info      (site_info),
    .site_pop       (site_pop),
    .busy           (busy)
  );

  // ---------------------------------------------------------------------------
  // Sampling lanes
  // ---------------------------------------------------------------------------
  logic [LANES-1:0]              lane_ready;
  logic                          deal_take;
  logic [LANES-1:0]              req;
  logic [LANES-1:0][7:0]         req_banks;
  logic [LANES-1:0][7:0][7:0]    req_addr;
  logic [LANES-1:0]              grant;
  logic [LANES-1:0][3:0][2:0]    sel_bank;
  logic [LANES-1:0][3:0][2:0]    sel_byte;
  logic [LANES-1:0][3:0][7:0]    lane_pix;
  logic [LANES-1:0]              out_valid;
  logic [LANES-1:0]              out_null;
  logic [LANES-1:0][15:0]        out_sample;
  logic                          out_pop;

  assign deal_ready = &lane_ready;
  assign deal_take  = deal_valid & deal_ready;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    epc_sample_lane u_lane (
      .clk          (clk_core),
      .rst_n        (core_rst_n),
      .item_push    (deal_take),
      .item_sample  (deal_sample[lane]),
      .item_x       (deal_x[lane]),
      .item_y       (deal_y[lane]),
      .item_dir     (deal_dir[lane]),
      .item_k       (deal_k[lane]),
      .item_ready   (lane_ready[lane]),
      .req          (req[lane]),
      .req_banks    (req_banks[lane]),
      .req_addr     (req_addr[lane]),
      .grant        (grant[lane]),
      .sel_bank     (sel_bank[lane]),
      .sel_byte     (sel_byte[lane]),
      .pix          (lane_pix[lane]),
      .out_valid    (out_valid[lane]),
      .out_null     (out_null[lane]),
      .out_sample   (out_sample[lane]),
      .out_pop      (out_pop),
      .idle         (lane_idle[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Bank arbiter
  // ---------------------------------------------------------------------------
  logic [7:0]                    rd_en;
  logic [7:0][7:0]               rd_addr;
  logic [3:0]                    stalls;

  epc_bank_arbiter #(
    .LANES  (LANES)
  ) u_bank_arbiter (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .req        (req),
    .req_banks  (req_banks),
    .req_addr   (req_addr),
    .grant      (grant),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .stalls     (stalls)
  );

  // ---------------------------------------------------------------------------
  // Tile banks, two halves of eight
  // ---------------------------------------------------------------------------
  logic [7:0][63:0]              rd_a;
  logic [7:0][63:0]              rd_b;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic write_a;
    logic write_b;

    assign write_a = wr_en & ~wr_half & (wr_bank == bank);
    assign write_b = wr_en &  wr_half & (wr_bank == bank);

    epc_sram_256x64 u_sram_a (
      .clk      (clk_core),
      .rst_n    (core_rst_n),
      .scan_en  (scan_en),
      .ce       (write_a | (rd_en[bank] & ~active_half)),
      .we       (write_a),
      .addr     (write_a ? wr_addr : rd_addr[bank]),
      .wdata    (wr_data),
      .rdata    (rd_a[bank])
    );

    epc_sram_256x64 u_sram_b (
      .clk      (clk_core),
      .rst_n    (core_rst_n),
      .scan_en  (scan_en),
      .ce       (write_b | (rd_en[bank] & active_half)),
      .we       (write_b),
      .addr     (write_b ? wr_addr : rd_addr[bank]),
      .wdata    (wr_data),
      .rdata    (rd_b[bank])
    );
  end

  // ---------------------------------------------------------------------------
  // Read crossbar
  // ---------------------------------------------------------------------------
  epc_read_crossbar #(
    .LANES  (LANES)
  ) u_read_crossbar (
    .clk          (clk_core),
    .active_half  (active_half),
    .rd_a         (rd_a),
    .rd_b         (rd_b),
    .sel_bank     (sel_bank),
    .sel_byte     (sel_byte),
    .pix          (lane_pix)
  );

  // ---------------------------------------------------------------------------
  // Edge fit
  // ---------------------------------------------------------------------------
  logic                          rec_valid;
  logic [63:0]                   rec_data;
  logic                          rec_last;

  epc_edge_fit #(
    .LANES  (LANES)
  ) u_edge_fit (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .out_valid    (out_valid),
    .out_null     (out_null),
    .out_sample   (out_sample),
    .out_pop      (out_pop),
    .site_valid   (site_valid),
    .site_info    (site_info),
    .site_pop     (site_pop),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .rec_last     (rec_last)
  );

  // ---------------------------------------------------------------------------
  // Result packer
  // ---------------------------------------------------------------------------
  logic                          rec_inc;

  epc_result_packer u_result_packer (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .rst_async_n    (rst_core_n),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_last       (rec_last),
    .res_tdata      (res_tdata),
    .res_tvalid     (res_tvalid),
    .res_tlast      (res_tlast),
    .res_tready     (res_tready),
    .credit_return  (credit_return),
    .rec_inc        (rec_inc)
  );

  // ---------------------------------------------------------------------------
  // Register port and crossings
  // ---------------------------------------------------------------------------
  cfg_image_t                    reg_image;
  logic                          commit;
  logic                          update_pending;
  logic                          status_valid;
  logic [5:0]                    status_flags;
  logic [31:0]                   status_records;
  logic [31:0]                   status_tiles;
  logic [31:0]                   status_stalls;

  epc_regs u_regs (
    .clk             (clk_cfg),
    .rst_n           (cfg_rst_n),
    .rst_async_n     (rst_cfg_n),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .reg_image       (reg_image),
    .commit          (commit),
    .update_pending  (update_pending),
    .core_in_reset   (~core_rst_cfg_n),
    .status_valid    (status_valid),
    .status_flags    (status_flags),
    .status_records  (status_records),
    .status_tiles    (status_tiles),
    .status_stalls   (status_stalls)
  );

  epc_cfg_bridge u_cfg_bridge (
    .clk_cfg         (clk_cfg),
    .cfg_rst_n       (cfg_rst_n),
    .core_rst_cfg_n  (core_rst_cfg_n),
    .reg_image       (reg_image),
    .commit          (commit),
    .update_pending  (update_pending),
    .status_valid    (status_valid),
    .status_flags    (status_flags),
    .status_records  (status_records),
    .status_tiles    (status_tiles),
    .status_stalls   (status_stalls),
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .tile_start      (tile_start),
    .tile_done       (tile_done),
    .rec_inc         (rec_inc),
    .stalls          (stalls),
    .busy            (busy),
    .frame_error     (frame_error),
    .half_state_a    (half_state_a),
    .half_state_b    (half_state_b),
    .shadow          (shadow)
  );

  // ---------------------------------------------------------------------------
  // Pass-through bus
  // ---------------------------------------------------------------------------
  epc_pass_through u_pass_through (
    .clk     (clk_core),
    .pt_in   (pt_in),
    .pt_out  (pt_out)
  );

  // Scan chains are stitched after placement, which rewires these outputs.
  assign scan_out = '0;

endmodule
