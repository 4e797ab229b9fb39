// ============================================================================
// epc_stim_pkg.sv: test images and edge lists for the testbench
// ============================================================================

package epc_stim_pkg;

  import epc_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Shapes, coordinates in sixteenths of a pixel
  // ---------------------------------------------------------------------------
  localparam int SHAPE_RECT    = 0;
  localparam int SHAPE_DIAMOND = 1;

  typedef struct {
    int kind;
    int x0;
    int y0;
    int x1;
    int y1;
    int cx;
    int cy;
    int radius;
  } shape_t;

  function automatic int random_range(int low, int high);
    return low + int'($urandom_range(high - low, 0));
  endfunction

  function automatic int abs_int(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int clip_pixel(int value);
    return (value < 0) ? 0 : (value > 255) ? 255 : value;
  endfunction

  function automatic bit shape_covers(shape_t shape, int px, int py);
    if (shape.kind == SHAPE_RECT) begin
      return px >= shape.x0 && px < shape.x1 && py >= shape.y0 && py < shape.y1;
    end
    return abs_int(px - shape.cx) + abs_int(py - shape.cy) <= shape.radius;
  endfunction

  // ---------------------------------------------------------------------------
  // Rendering: 4 x 4 coverage around each pixel point, then a 1-2-1 blur
  // ---------------------------------------------------------------------------
  function automatic void render_shapes(epc_tile tile, shape_t shapes [$], int background,
                                        int foreground);
    /* verilator no_inline_task */
    int coverage;
    int level [TILE_SIZE][TILE_SIZE];
    int row_pass [TILE_SIZE][TILE_SIZE];
    int left;
    int right;
    int up;
    int down;

    for (int y = 0; y < TILE_SIZE; y++) begin
      for (int x = 0; x < TILE_SIZE; x++) begin
        coverage = 0;
        for (int j = 0; j < 4; j++) begin
          for (int i = 0; i < 4; i++) begin
            foreach (shapes[s]) begin
              if (shape_covers(shapes[s], 16 * x - 6 + 4 * i, 16 * y - 6 + 4 * j)) begin
                coverage++;
                break;
              end
            end
          end
        end
        level[y][x] = background * 16 + (foreground - background) * coverage;
      end
    end

    for (int y = 0; y < TILE_SIZE; y++) begin
      for (int x = 0; x < TILE_SIZE; x++) begin
        left = level[y][(x > 0) ? x - 1 : x];
        right = level[y][(x < TILE_SIZE - 1) ? x + 1 : x];
        row_pass[y][x] = left + 2 * level[y][x] + right;
      end
    end
    for (int y = 0; y < TILE_SIZE; y++) begin
      for (int x = 0; x < TILE_SIZE; x++) begin
        up = row_pass[(y > 0) ? y - 1 : y][x];
        down = row_pass[(y < TILE_SIZE - 1) ? y + 1 : y][x];
        tile.pixel[y][x] = 8'(clip_pixel((up + 2 * row_pass[y][x] + down + 128) / 256));
      end
    end
  endfunction

  function automatic void add_noise(epc_tile tile, int amplitude);
    /* verilator no_inline_task */
    foreach (tile.pixel[y, x]) begin
      tile.pixel[y][x] = 8'(clip_pixel(int'(tile.pixel[y][x]) + random_range(-amplitude, amplitude)));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Shape layouts
  // ---------------------------------------------------------------------------
  // One shape a grid cell, at sub-pixel vertices. Rectangles are drawn as lines
  // of either orientation or as pads; diamonds give the diagonal edges.
  function automatic void layout_shapes(ref shape_t shapes [$], input int cells, input int border);
    /* verilator no_inline_task */
    int pitch;
    int ox;
    int oy;
    int width;
    int height;
    int span;
    shape_t shape;

    shapes.delete();
    pitch = (TILE_SIZE - 2 * border) * 16 / cells;
    for (int row = 0; row < cells; row++) begin
      for (int col = 0; col < cells; col++) begin
        ox = border * 16 + col * pitch;
        oy = border * 16 + row * pitch;
        shape = '{default: 0};
        if ($urandom_range(2, 0) == 0) begin
          shape.kind = SHAPE_DIAMOND;
          shape.radius = random_range(pitch * 3 / 10, pitch * 2 / 5);
          shape.cx = ox + pitch / 2 + random_range(-8, 8);
          shape.cy = oy + pitch / 2 + random_range(-8, 8);
        end else begin
          shape.kind = SHAPE_RECT;
          span = pitch - 96;
          if ($urandom_range(1, 0) == 1) begin
            width = random_range(56, 120);
            height = random_range(span / 2, span);
          end else begin
            width = random_range(span / 2, span);
            height = random_range(56, 120);
          end
          shape.x0 = ox + 48 + random_range(0, span - width);
          shape.y0 = oy + 48 + random_range(0, span - height);
          shape.x1 = shape.x0 + width;
          shape.y1 = shape.y0 + height;
        end
        shapes.push_back(shape);
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Edge descriptors along shape sides
  // ---------------------------------------------------------------------------
  // Side s of a shape runs from (ax, ay) to (bx, by). Rectangle sides are left,
  // right, top and bottom; diamond sides are east-south, south-west,
  // west-north and north-east.
  function automatic void shape_side(shape_t shape, int side, output int ax, output int ay,
                                     output int bx, output int by);
    /* verilator no_inline_task */
    if (shape.kind == SHAPE_RECT) begin
      case (side)
        0: begin ax = shape.x0; ay = shape.y0; bx = shape.x0; by = shape.y1; end
        1: begin ax = shape.x1; ay = shape.y0; bx = shape.x1; by = shape.y1; end
        2: begin ax = shape.x0; ay = shape.y0; bx = shape.x1; by = shape.y0; end
        default: begin ax = shape.x0; ay = shape.y1; bx = shape.x1; by = shape.y1; end
      endcase
    end else begin
      case (side)
        0: begin ax = shape.cx + shape.radius; ay = shape.cy; bx = shape.cx; by = shape.cy + shape.radius; end
        1: begin ax = shape.cx; ay = shape.cy + shape.radius; bx = shape.cx - shape.radius; by = shape.cy; end
        2: begin ax = shape.cx - shape.radius; ay = shape.cy; bx = shape.cx; by = shape.cy - shape.radius; end
        default: begin ax = shape.cx; ay = shape.cy - shape.radius; bx = shape.cx + shape.radius; by = shape.cy; end
      endcase
    end
  endfunction

  // Either normal of a side, as a direction code
  function automatic int side_direction(shape_t shape, int side, bit flip);
    int dir;

    if (shape.kind == SHAPE_RECT) begin
      dir = (side < 2) ? 0 : 2;
    end else begin
      dir = (side % 2 == 0) ? 1 : 3;
    end
    return flip ? (dir + 4) % 8 : dir;
  endfunction

  // Descriptor for part of a side: a walk of 'length' sixteenths per axis that
  // starts 'start' sixteenths in from the end the tangent leaves, and a site 0
  // moved by 'error' sixteenths along the normal on each axis.
  function automatic logic [63:0] side_descriptor(shape_t shape, int side, bit flip, int start,
                                                  int length, int error, int tol_class,
                                                  int edge_id);
    /* verilator no_inline_task */
    int ax;
    int ay;
    int bx;
    int by;
    int dir;
    int x;
    int y;
    int step_x;
    int step_y;

    shape_side(shape, side, ax, ay, bx, by);
    dir = side_direction(shape, side, flip);
    step_x = (bx > ax) ? 1 : (bx < ax) ? -1 : 0;
    step_y = (by > ay) ? 1 : (by < ay) ? -1 : 0;
    if (step_x == tangent_x(dir) && step_y == tangent_y(dir)) begin
      x = ax + start * step_x;
      y = ay + start * step_y;
    end else begin
      x = bx - start * step_x;
      y = by - start * step_y;
    end
    x += error * normal_x(dir);
    y += error * normal_y(dir);
    return make_descriptor(x, y, dir, length, tol_class, edge_id, 1'b0);
  endfunction

  function automatic int side_extent(shape_t shape, int side);
    /* verilator no_inline_task */
    int ax;
    int ay;
    int bx;
    int by;

    shape_side(shape, side, ax, ay, bx, by);
    return (abs_int(bx - ax) > abs_int(by - ay)) ? abs_int(bx - ax) : abs_int(by - ay);
  endfunction

  // A short random piece of a side whose normal is along 'dir'
  function automatic logic [63:0] edge_for_direction(shape_t shapes [$], int dir, int max_length,
                                                     int max_error, int edge_id);
    /* verilator no_inline_task */
    int pick;
    int side;
    int extent;
    int length;
    int start;
    bit diagonal;

    diagonal = is_diagonal(dir);
    do begin
      pick = random_range(0, shapes.size() - 1);
    end while ((shapes[pick].kind == SHAPE_DIAMOND) != diagonal);
    if (!diagonal) begin
      side = (dir % 4 == 0) ? random_range(0, 1) : random_range(2, 3);
    end else begin
      side = (dir % 4 == 1) ? 2 * random_range(0, 1) : 2 * random_range(0, 1) + 1;
    end
    extent = side_extent(shapes[pick], side);
    length = random_range(0, (max_length < extent - 32) ? max_length : extent - 32);
    start = random_range(16, extent - 16 - length);
    return side_descriptor(shapes[pick], side, side_direction(shapes[pick], side, 1'b0) != dir,
                           start, length, random_range(-max_error, max_error),
                           random_range(0, 15), edge_id);
  endfunction

  // ---------------------------------------------------------------------------
  // Layout clip: every side of every shape, in shape order
  // ---------------------------------------------------------------------------
  function automatic void clip_edges(shape_t shapes [$], ref logic [63:0] list [$], input int margin,
                                     input int max_error);
    /* verilator no_inline_task */
    int extent;
    int edge_id;

    list.delete();
    edge_id = 'h100;
    foreach (shapes[s]) begin
      for (int side = 0; side < 4; side++) begin
        extent = side_extent(shapes[s], side);
        list.push_back(side_descriptor(shapes[s], side, 1'($urandom_range(1, 0)), margin,
                                       extent - 2 * margin, random_range(-max_error, max_error),
                                       random_range(0, 15), edge_id));
        edge_id++;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Blurred straight edges at a known position
  // ---------------------------------------------------------------------------
  // Pixel (x, y) is taken at the point (x, y), which is where the bilinear
  // interpolation puts it. The step is a logistic curve of scale 'sigma' pixels.
  function automatic int logistic_level(real distance, real sigma, int low, int high);
    /* verilator no_inline_task */
    real value;

    value = real'(low) + real'(high - low) / (1.0 + $exp(-distance / sigma));
    return $rtoi(value + 0.5);
  endfunction

  function automatic real unit_normal_x(int dir);
    return is_diagonal(dir) ? real'(normal_x(dir)) / $sqrt(2.0) : real'(normal_x(dir));
  endfunction

  function automatic real unit_normal_y(int dir);
    return is_diagonal(dir) ? real'(normal_y(dir)) / $sqrt(2.0) : real'(normal_y(dir));
  endfunction

  // Fills a square cell with a step that rises along 'dir' and is centred at
  // 'position' pixels along the unit normal.
  function automatic void draw_step_cell(epc_tile tile, int cell_x, int cell_y, int cell_size,
                                         int dir, real position, real sigma);
    /* verilator no_inline_task */
    real distance;

    for (int y = cell_y; y < cell_y + cell_size; y++) begin
      for (int x = cell_x; x < cell_x + cell_size; x++) begin
        distance = real'(x) * unit_normal_x(dir) + real'(y) * unit_normal_y(dir) - position;
        tile.pixel[y][x] = 8'(logistic_level(distance, sigma, 16, 240));
      end
    end
  endfunction

endpackage
