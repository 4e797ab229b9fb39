// ============================================================================
// epc_pkg.sv: shared types and constants of the engine
// ============================================================================

package epc_pkg;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [7:0]  REG_ID       = 8'h00;
  localparam logic [7:0]  REG_PITCH    = 8'h01;
  localparam logic [7:0]  REG_MIN_GRAD = 8'h02;
  localparam logic [7:0]  REG_COMMIT   = 8'h03;
  localparam logic [7:0]  REG_STATUS   = 8'h04;
  localparam logic [7:0]  REG_RECORDS  = 8'h05;
  localparam logic [7:0]  REG_TILES    = 8'h06;
  localparam logic [7:0]  REG_STALLS   = 8'h07;
  localparam logic [7:0]  REG_TOL_BASE = 8'h10;

  localparam logic [31:0] ID_VALUE         = 32'h4550_4301;
  localparam logic [11:0] PITCH_DEFAULT    = 12'h010;
  localparam logic [15:0] MIN_GRAD_DEFAULT = 16'h0800;
  localparam logic [9:0]  TOL_DEFAULT      = 10'h020;

  // ---------------------------------------------------------------------------
  // Half states
  // ---------------------------------------------------------------------------
  localparam logic [1:0]  HALF_FREE    = 2'd0;
  localparam logic [1:0]  HALF_FILLING = 2'd1;
  localparam logic [1:0]  HALF_READY   = 2'd2;
  localparam logic [1:0]  HALF_ACTIVE  = 2'd3;

  // ---------------------------------------------------------------------------
  // Edge descriptor fields
  // ---------------------------------------------------------------------------
  localparam int DESC_X_LSB      = 0;
  localparam int DESC_Y_LSB      = 11;
  localparam int DESC_DIR_LSB    = 22;
  localparam int DESC_LENGTH_LSB = 25;
  localparam int DESC_CLASS_LSB  = 37;
  localparam int DESC_ID_LSB     = 41;
  localparam int DESC_LAST_BIT   = 62;
  localparam int DESC_EMPTY_BIT  = 63;

  // ---------------------------------------------------------------------------
  // Configuration image
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [11:0]       pitch;
    logic [15:0]       min_grad;
    logic [15:0][9:0]  tol;
  } cfg_image_t;

  // ---------------------------------------------------------------------------
  // Site information, issue order from site generator to fit
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [15:0]  edge_id;
    logic [11:0]  site;
    logic [3:0]   tol_class;
    logic [9:0]   tol_limit;
    logic [15:0]  min_grad;
    logic [2:0]   dir;
    logic         clipped;
    logic         empty;
    logic         last;
  } site_info_t;

  // ---------------------------------------------------------------------------
  // Result record fields
  // ---------------------------------------------------------------------------
  localparam int REC_ID_LSB      = 0;
  localparam int REC_SITE_LSB    = 16;
  localparam int REC_OFFSET_LSB  = 28;
  localparam int REC_CLASS_LSB   = 38;
  localparam int REC_PEAK_LSB    = 42;
  localparam int REC_PASS_BIT    = 58;
  localparam int REC_NO_EDGE_BIT = 59;
  localparam int REC_NO_FIT_BIT  = 60;
  localparam int REC_CLIPPED_BIT = 61;
  localparam int REC_EMPTY_BIT   = 62;

endpackage
