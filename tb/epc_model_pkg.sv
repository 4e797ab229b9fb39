// ============================================================================
// epc_model_pkg.sv: reference model of the engine's results
// ============================================================================

package epc_model_pkg;

  // ---------------------------------------------------------------------------
  // Sizes and register defaults
  // ---------------------------------------------------------------------------
  localparam int TILE_SIZE        = 128;
  localparam int TILE_BEATS       = 2048;
  localparam int COORD_MAX        = 2031;
  localparam int PROFILE_POINTS   = 16;

  localparam logic [31:0] ID_VALUE         = 32'h4550_4301;
  localparam int          PITCH_DEFAULT    = 'h010;
  localparam int          MIN_GRAD_DEFAULT = 'h0800;
  localparam int          TOL_DEFAULT      = 'h020;

  // ---------------------------------------------------------------------------
  // Tile image
  // ---------------------------------------------------------------------------
  class epc_tile;
    logic [7:0] pixel [TILE_SIZE][TILE_SIZE];

    function new();
      foreach (pixel[y, x]) begin
        pixel[y][x] = 8'd0;
      end
    endfunction

    function logic [63:0] beat(int n);
      int y;
      int c;
      logic [63:0] data;

      y = n / 16;
      c = n % 16;
      for (int j = 0; j < 8; j++) begin
        data[8*j +: 8] = pixel[y][8*c + j];
      end
      return data;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Configuration that a list is processed with
  // ---------------------------------------------------------------------------
  typedef struct {
    int pitch;
    int min_grad;
    int tol [16];
  } config_t;

  function automatic config_t default_config();
    config_t cfg;

    cfg.pitch = PITCH_DEFAULT;
    cfg.min_grad = MIN_GRAD_DEFAULT;
    foreach (cfg.tol[i]) begin
      cfg.tol[i] = TOL_DEFAULT;
    end
    return cfg;
  endfunction

  // ---------------------------------------------------------------------------
  // Bank map
  // ---------------------------------------------------------------------------
  function automatic int bank_of(int x, int y);
    return (y + 3 * (x / 8)) % 8;
  endfunction

  function automatic int address_of(int x, int y);
    return 2 * (y % TILE_SIZE) + ((x / 8) / 8) % 2;
  endfunction

  // ---------------------------------------------------------------------------
  // Directions and sample points
  // ---------------------------------------------------------------------------
  function automatic int normal_x(int dir);
    case (dir % 8)
      0, 1, 7: return 1;
      3, 4, 5: return -1;
      default: return 0;
    endcase
  endfunction

  function automatic int normal_y(int dir);
    case (dir % 8)
      1, 2, 3: return 1;
      5, 6, 7: return -1;
      default: return 0;
    endcase
  endfunction

  function automatic int tangent_x(int dir);
    return -normal_y(dir);
  endfunction

  function automatic int tangent_y(int dir);
    return normal_x(dir);
  endfunction

  function automatic bit is_diagonal(int dir);
    return (dir % 2) == 1;
  endfunction

  // Distance of sample k from the site along each axis, sixteenths
  function automatic int sample_step(int dir, int k);
    int diagonal_step [8] = '{3, 8, 14, 20, 25, 31, 37, 42};

    if (!is_diagonal(dir)) begin
      return (2 * k - 15) * 4;
    end
    if (k >= 8) begin
      return diagonal_step[k - 8];
    end
    return -diagonal_step[7 - k];
  endfunction

  function automatic int clamp_coord(int value, inout bit clamped);
    if (value < 0) begin
      clamped = 1'b1;
      return 0;
    end
    if (value > COORD_MAX) begin
      clamped = 1'b1;
      return COORD_MAX;
    end
    return value;
  endfunction

  function automatic int site_x(logic [63:0] desc, int site, int pitch);
    return int'(desc[10:0]) + site * pitch * tangent_x(int'(desc[24:22]));
  endfunction

  function automatic int site_y(logic [63:0] desc, int site, int pitch);
    return int'(desc[21:11]) + site * pitch * tangent_y(int'(desc[24:22]));
  endfunction

  function automatic int effective_pitch(int pitch);
    return (pitch % 4096 == 0) ? 1 : pitch % 4096;
  endfunction

  function automatic int site_count(logic [63:0] desc, int pitch);
    /* verilator no_inline_task */
    if (desc[63]) begin
      return 1;
    end
    return int'(desc[36:25]) / effective_pitch(pitch) + 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Bilinear interpolation at a clamped point
  // ---------------------------------------------------------------------------
  function automatic int interpolate(epc_tile tile, int sx, int sy);
    /* verilator no_inline_task */
    int x0;
    int y0;
    int fx;
    int fy;
    int p00;
    int p10;
    int p01;
    int p11;

    x0 = sx / 16;
    y0 = sy / 16;
    fx = sx % 16;
    fy = sy % 16;
    p00 = int'(tile.pixel[y0][x0]);
    p10 = int'(tile.pixel[y0][x0 + 1]);
    p01 = int'(tile.pixel[y0 + 1][x0]);
    p11 = int'(tile.pixel[y0 + 1][x0 + 1]);
    return (p00 * (16 - fx) + p10 * fx) * (16 - fy) + (p01 * (16 - fx) + p11 * fx) * fy;
  endfunction

  // ---------------------------------------------------------------------------
  // Profile of one site
  // ---------------------------------------------------------------------------
  typedef struct {
    int samples [16];
    bit clipped;
  } profile_t;

  function automatic profile_t sample_profile(epc_tile tile, int x, int y, int dir);
    /* verilator no_inline_task */
    profile_t profile;
    int sx;
    int sy;

    profile.clipped = 1'b0;
    for (int k = 0; k < PROFILE_POINTS; k++) begin
      sx = clamp_coord(x + sample_step(dir, k) * normal_x(dir), profile.clipped);
      sy = clamp_coord(y + sample_step(dir, k) * normal_y(dir), profile.clipped);
      profile.samples[k] = interpolate(tile, sx, sy);
    end
    return profile;
  endfunction

  // ---------------------------------------------------------------------------
  // Edge fit
  // ---------------------------------------------------------------------------
  typedef struct {
    int offset;
    int peak_index;
    int peak;
    bit no_fit;
    bit no_edge;
    bit pass;
    bit uniform;
    longint numerator;
    longint denominator;
    longint scaled;
  } fit_t;

  function automatic int weighted_magnitude(int magnitude, int k, bit diagonal);
    if (!diagonal) begin
      return magnitude;
    end
    if (k == 2 || k == 5 || k == 10 || k == 13) begin
      return 11 * magnitude;
    end
    return 12 * magnitude;
  endfunction

  function automatic fit_t fit_profile(int samples [16], bit diagonal, int min_grad, int tol_limit);
    /* verilator no_inline_task */
    fit_t fit;
    int magnitude [16];
    longint weight [16];
    int p;
    longint position;
    longint numerator;
    longint denominator;
    longint scaled;

    // gradient
    for (int k = 1; k <= 14; k++) begin
      magnitude[k] = samples[k + 1] - samples[k - 1];
      if (magnitude[k] < 0) begin
        magnitude[k] = -magnitude[k];
      end
      weight[k] = longint'(weighted_magnitude(magnitude[k], k, diagonal));
    end

    // peak, lowest index on a tie
    fit.uniform = 1'b1;
    for (int k = 2; k <= 14; k++) begin
      if (weight[k] != weight[1]) begin
        fit.uniform = 1'b0;
      end
    end
    p = 1;
    for (int k = 2; k <= 14; k++) begin
      if (weight[k] > weight[p]) begin
        p = k;
      end
    end
    fit.peak_index = p;
    fit.peak = magnitude[p];
    fit.no_fit = (p == 1 || p == 14);
    fit.no_edge = (magnitude[p] < min_grad);

    // parabolic fit, whole offset rounded toward zero
    position = longint'((2 * p - 15) * 16);
    fit.numerator = 0;
    fit.denominator = 0;
    fit.scaled = 0;
    if (fit.no_fit) begin
      fit.offset = int'(position);
    end else begin
      numerator = weight[p + 1] - weight[p - 1];
      denominator = 2 * weight[p] - weight[p - 1] - weight[p + 1];
      fit.numerator = numerator;
      fit.denominator = denominator;
      if (denominator == 0) begin
        fit.offset = int'(position);
      end else begin
        scaled = position * denominator + 16 * numerator;
        fit.scaled = scaled;
        fit.offset = int'(scaled / denominator);
      end
    end

    // tolerance check
    fit.pass = !fit.no_fit && !fit.no_edge && (fit.offset <= tol_limit) && (-fit.offset <= tol_limit);
    return fit;
  endfunction

  // ---------------------------------------------------------------------------
  // Descriptor and record formats
  // ---------------------------------------------------------------------------
  function automatic logic [63:0] make_descriptor(int x, int y, int dir, int length, int tol_class,
                                                  int edge_id, bit empty);
    /* verilator no_inline_task */
    logic [63:0] desc;

    desc = '0;
    desc[10:0] = x[10:0];
    desc[21:11] = y[10:0];
    desc[24:22] = dir[2:0];
    desc[36:25] = length[11:0];
    desc[40:37] = tol_class[3:0];
    desc[56:41] = edge_id[15:0];
    desc[63] = empty;
    return desc;
  endfunction

  function automatic logic [63:0] empty_record(logic [63:0] desc);
    logic [63:0] record;

    record = '0;
    record[15:0] = desc[56:41];
    record[62] = 1'b1;
    return record;
  endfunction

  function automatic logic [63:0] pack_record(logic [63:0] desc, int site, fit_t fit, bit clipped);
    /* verilator no_inline_task */
    logic [63:0] record;

    record = '0;
    record[15:0] = desc[56:41];
    record[27:16] = site[11:0];
    record[37:28] = fit.offset[9:0];
    record[41:38] = desc[40:37];
    record[57:42] = fit.peak[15:0];
    record[58] = fit.pass;
    record[59] = fit.no_edge;
    record[60] = fit.no_fit;
    record[61] = clipped;
    return record;
  endfunction

  // ---------------------------------------------------------------------------
  // Expected record of one site
  // ---------------------------------------------------------------------------
  function automatic fit_t site_fit(epc_tile tile, logic [63:0] desc, int site, config_t cfg,
                                    output bit clipped);
    /* verilator no_inline_task */
    int dir;
    int pitch;
    profile_t profile;

    dir = int'(desc[24:22]);
    pitch = effective_pitch(cfg.pitch);
    profile = sample_profile(tile, site_x(desc, site, pitch), site_y(desc, site, pitch), dir);
    clipped = profile.clipped;
    return fit_profile(profile.samples, is_diagonal(dir), cfg.min_grad, cfg.tol[int'(desc[40:37])]);
  endfunction

  function automatic logic [63:0] site_record(epc_tile tile, logic [63:0] desc, int site, config_t cfg);
    /* verilator no_inline_task */
    fit_t fit;
    bit clipped;

    if (desc[63]) begin
      return empty_record(desc);
    end
    fit = site_fit(tile, desc, site, cfg, clipped);
    return pack_record(desc, site, fit, clipped);
  endfunction

  function automatic int record_offset(logic [63:0] record);
    return int'($signed(record[37:28]));
  endfunction

endpackage
