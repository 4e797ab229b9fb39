// ============================================================================
// epc_sample_lane.sv: sample queue, bank request and bilinear interpolation
// ============================================================================

module epc_sample_lane (
  input  logic                clk,
  input  logic                rst_n,

  // items from the site generator
  input  logic                item_push,
  input  logic                item_sample,
  input  logic [13:0]         item_x,
  input  logic [13:0]         item_y,
  input  logic [2:0]          item_dir,
  input  logic [3:0]          item_k,
  output logic                item_ready,

  // bank request
  output logic                req,
  output logic [7:0]          req_banks,
  output logic [7:0][7:0]     req_addr,
  input  logic                grant,

  // read crossbar
  output logic [3:0][2:0]     sel_bank,
  output logic [3:0][2:0]     sel_byte,
  input  logic [3:0][7:0]     pix,

  // samples to the fit
  output logic                out_valid,
  output logic                out_null,
  output logic [15:0]         out_sample,
  input  logic                out_pop,

  output logic                idle
);

  localparam int QUEUE_DEPTH = 4;
  localparam int OUT_DEPTH   = 9;

  // ---------------------------------------------------------------------------
  // Sample offset
  // ---------------------------------------------------------------------------
  // The offset is looked up ahead of the input register, so the point adder
  // behind it starts from flops. Diagonal steps are round((2k - 15) * 2.828)
  // for k = 8 to 15, which keeps half a pixel along the normal.
  localparam logic [7:0][5:0] DIAGONAL_STEP = {6'd42, 6'd37, 6'd31, 6'd25, 6'd20, 6'd14, 6'd8, 6'd3};

  function automatic logic [6:0] axis_offset(input logic zero, input logic negative, input logic [5:0] magnitude);
    logic [6:0] offset;
    if (zero) begin
      offset = '0;
    end else if (negative) begin
      offset = 7'd0 - {1'b0, magnitude};
    end else begin
      offset = {1'b0, magnitude};
    end
    return offset;
  endfunction

  logic [2:0] step;
  logic [5:0] magnitude;
  logic       inward;
  logic       x_zero;
  logic       x_negative;
  logic       y_zero;
  logic       y_negative;

  assign inward     = ~item_k[3];
  assign step       = item_k[3] ? item_k[2:0] : ~item_k[2:0];
  assign magnitude  = item_dir[0] ? DIAGONAL_STEP[step] : {step, 3'b100};
  assign x_zero     = item_dir[1:0] == 2'b10;
  assign x_negative = item_dir inside {3'd3, 3'd4, 3'd5};
  assign y_zero     = item_dir[1:0] == 2'b00;
  assign y_negative = item_dir inside {3'd5, 3'd6, 3'd7};

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic        sample;
    logic [13:0] x;
    logic [13:0] y;
    logic [6:0]  offset_x;
    logic [6:0]  offset_y;
  } item_t;

  item_t item_in;
  item_t item_q;
  logic  item_valid_q;

  assign item_in.sample   = item_sample;
  assign item_in.x        = item_x;
  assign item_in.y        = item_y;
  assign item_in.offset_x = axis_offset(x_zero, x_negative ^ inward, magnitude);
  assign item_in.offset_y = axis_offset(y_zero, y_negative ^ inward, magnitude);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid_q <= 1'b0;
    end else begin
      item_valid_q <= item_push;
    end
  end

  always_ff @(posedge clk) begin
    if (item_push) begin
      item_q <= item_in;
    end
  end

  // ---------------------------------------------------------------------------
  // Sample point
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic        sample;
    logic [10:0] x;
    logic [10:0] y;
  } point_t;

  function automatic logic [10:0] clamp_coordinate(input logic [14:0] position);
    logic [10:0] clamped;
    if (position[14]) begin
      clamped = '0;
    end else if (position[13:0] > 14'd2031) begin
      clamped = 11'd2031;
    end else begin
      clamped = position[10:0];
    end
    return clamped;
  endfunction

  logic [14:0] point_x;
  logic [14:0] point_y;
  point_t      point_in;

  assign point_x         = {item_q.x[13], item_q.x} + {{8{item_q.offset_x[6]}}, item_q.offset_x};
  assign point_y         = {item_q.y[13], item_q.y} + {{8{item_q.offset_y[6]}}, item_q.offset_y};
  assign point_in.sample = item_q.sample;
  assign point_in.x      = clamp_coordinate(point_x);
  assign point_in.y      = clamp_coordinate(point_y);

  // ---------------------------------------------------------------------------
  // Point queue
  // ---------------------------------------------------------------------------
  // The input register counts against the queue, so an item taken while
  // item_ready is high always finds an entry one cycle later.
  point_t [QUEUE_DEPTH-1:0] queue_q;
  point_t [QUEUE_DEPTH-1:0] queue_shift;
  logic [2:0]               queue_count_q;
  logic [2:0]               queue_slot;
  logic                     queue_pop;

  assign queue_shift = {queue_q[QUEUE_DEPTH-1], queue_q[QUEUE_DEPTH-1:1]};
  assign queue_slot  = queue_count_q - 3'(queue_pop);
  assign item_ready  = queue_count_q + 3'(item_valid_q) < 3'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (item_valid_q && queue_slot == 3'(entry)) begin
        queue_q[entry] <= point_in;
      end else if (queue_pop) begin
        queue_q[entry] <= queue_shift[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count_q <= '0;
    end else if (item_valid_q || queue_pop) begin
      queue_count_q <= queue_count_q + 3'(item_valid_q) - 3'(queue_pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Request decode
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic            sample;
    logic [7:0]      banks;
    logic [7:0][7:0] addr;
    logic [2:0]      bank;
    logic [2:0]      first_byte;
    logic [3:0]      fx;
    logic [3:0]      fy;
  } request_t;

  point_t     parked_q;
  logic       parked_valid_q;
  point_t     next_point;
  request_t   decoded;
  logic [6:0] row;
  logic [6:0] next_row;
  logic [3:0] column;
  logic       far_column_msb;
  logic       crossing;
  logic [2:0] base_bank;
  logic [7:0] banks_p00;
  logic [7:0] banks_p10;
  logic [7:0] banks_p01;
  logic [7:0] banks_p11;

  assign next_point     = parked_valid_q ? parked_q : queue_q[0];
  assign row            = next_point.y[10:4];
  assign next_row       = row + 7'd1;
  assign column         = next_point.x[10:7];
  assign crossing       = &next_point.x[6:4];
  assign far_column_msb = column[3] ^ (crossing & (&column[2:0]));
  assign base_bank      = row[2:0] + {column[1:0], 1'b0} + column[2:0];

  // P01 and P11 sit one bank above P00 and P10, and a word boundary between
  // P00 and P10 moves P10 three banks on.
  assign banks_p00 = 8'd1 << base_bank;
  assign banks_p01 = {banks_p00[6:0], banks_p00[7]};
  assign banks_p10 = crossing ? {banks_p00[4:0], banks_p00[7:5]} : banks_p00;
  assign banks_p11 = {banks_p10[6:0], banks_p10[7]};

  always_comb begin
    decoded.sample     = next_point.sample;
    decoded.banks      = banks_p00 | banks_p10 | banks_p01 | banks_p11;
    decoded.bank       = base_bank;
    decoded.first_byte = next_point.x[6:4];
    decoded.fx         = next_point.x[3:0];
    decoded.fy         = next_point.y[3:0];
    for (int bank = 0; bank < 8; bank++) begin
      decoded.addr[bank][7:1] = (banks_p01[bank] | banks_p11[bank]) ? next_row : row;
      decoded.addr[bank][0]   = (banks_p10[bank] | banks_p11[bank]) ? far_column_msb : column[3];
    end
  end

  // ---------------------------------------------------------------------------
  // Request head
  // ---------------------------------------------------------------------------
  // The head is loaded through the decoder in the cycle it is granted, and a
  // point is parked beside it when it stalls. The queue pop looks at
  // registered state only, so the grant reaches no further than the head's
  // own enable.
  request_t head_request_q;
  logic     head_valid_q;
  logic     room_q;
  logic     request_push;
  logic     null_go;
  logic     head_go;
  logic     head_load;

  assign request_push = (queue_count_q != '0) & ~(head_valid_q & parked_valid_q);
  assign queue_pop    = request_push;
  assign null_go      = head_valid_q & ~head_request_q.sample & room_q;
  assign head_go      = grant | null_go;
  assign head_load    = head_go | (~head_valid_q & (queue_count_q != '0));

  always_ff @(posedge clk) begin
    if (request_push) begin
      parked_q <= queue_q[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parked_valid_q <= 1'b0;
    end else begin
      parked_valid_q <= head_valid_q & ~head_go & (parked_valid_q | request_push);
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_request_q <= decoded;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else if (head_load) begin
      head_valid_q <= parked_valid_q | request_push;
    end
  end

  assign req       = head_valid_q & head_request_q.sample & room_q;
  assign req_banks = head_request_q.banks;
  assign req_addr  = head_request_q.addr;

  // ---------------------------------------------------------------------------
  // Output credits
  // ---------------------------------------------------------------------------
  // Every item that leaves the head holds an output FIFO entry until it is
  // popped. Nine entries cover the round trip from grant to the first pop
  // that the head can see, so one item a cycle flows.
  logic [3:0] in_flight_q;
  logic [3:0] in_flight_kept;

  assign in_flight_kept = in_flight_q - 4'(out_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight_q <= '0;
      room_q      <= 1'b1;
    end else if (head_go || out_pop) begin
      in_flight_q <= head_go ? in_flight_kept + 4'd1 : in_flight_kept;
      room_q      <= head_go ? in_flight_kept < 4'(OUT_DEPTH - 1) : in_flight_kept < 4'(OUT_DEPTH);
    end
  end

  // ---------------------------------------------------------------------------
  // Read pipeline
  // ---------------------------------------------------------------------------
  // Bit n of the valid and null vectors marks the item registered at the end
  // of cycle n after its grant. Data stages load only for samples.
  logic [6:0]      pipe_valid_q;
  logic [6:0]      pipe_null_q;
  logic [6:0]      stage_load;
  logic [1:0][2:0] pipe_bank_q;
  logic [1:0][2:0] pipe_byte_q;
  logic [3:0][3:0] pipe_fx_q;
  logic [4:0][3:0] pipe_fy_q;

  assign stage_load = {pipe_valid_q[5:0] & ~pipe_null_q[5:0], head_valid_q & head_request_q.sample};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid_q <= '0;
    end else begin
      pipe_valid_q <= {pipe_valid_q[5:0], head_go};
    end
  end

  always_ff @(posedge clk) begin
    pipe_null_q <= {pipe_null_q[5:0], ~head_request_q.sample};
  end

  always_ff @(posedge clk) begin
    if (stage_load[0]) begin
      pipe_bank_q[0] <= head_request_q.bank;
      pipe_byte_q[0] <= head_request_q.first_byte;
      pipe_fx_q[0]   <= head_request_q.fx;
      pipe_fy_q[0]   <= head_request_q.fy;
    end
    if (stage_load[1]) begin
      pipe_bank_q[1] <= pipe_bank_q[0];
      pipe_byte_q[1] <= pipe_byte_q[0];
      pipe_fx_q[1]   <= pipe_fx_q[0];
      pipe_fy_q[1]   <= pipe_fy_q[0];
    end
    if (stage_load[2]) begin
      pipe_fx_q[2] <= pipe_fx_q[1];
      pipe_fy_q[2] <= pipe_fy_q[1];
    end
    if (stage_load[3]) begin
      pipe_fx_q[3] <= pipe_fx_q[2];
      pipe_fy_q[3] <= pipe_fy_q[2];
    end
    if (stage_load[4]) begin
      pipe_fy_q[4] <= pipe_fy_q[3];
    end
  end

  // Crossbar selects
  logic [2:0]      sel_base_bank;
  logic [2:0]      sel_far_bank;
  logic [2:0]      sel_first_byte;
  logic [3:0][2:0] sel_bank_q;
  logic [3:0][2:0] sel_byte_q;

  assign sel_base_bank  = pipe_bank_q[1];
  assign sel_first_byte = pipe_byte_q[1];
  assign sel_far_bank   = (&sel_first_byte) ? sel_base_bank + 3'd3 : sel_base_bank;

  always_ff @(posedge clk) begin
    if (stage_load[2]) begin
      sel_bank_q[0] <= sel_base_bank;
      sel_bank_q[1] <= sel_far_bank;
      sel_bank_q[2] <= sel_base_bank + 3'd1;
      sel_bank_q[3] <= sel_far_bank + 3'd1;
      sel_byte_q[0] <= sel_first_byte;
      sel_byte_q[1] <= sel_first_byte + 3'd1;
      sel_byte_q[2] <= sel_first_byte;
      sel_byte_q[3] <= sel_first_byte + 3'd1;
    end
  end

  assign sel_bank = sel_bank_q;
  assign sel_byte = sel_byte_q;

  // Pixels from the crossbar
  logic [3:0][7:0] pix_q;

  always_ff @(posedge clk) begin
    if (stage_load[3]) begin
      pix_q <= pix;
    end
  end

  // ---------------------------------------------------------------------------
  // Interpolation
  // ---------------------------------------------------------------------------
  // a * (16 - w) + b * w is a + sum of (w[i] ? b : a) << i, because 16 - w is
  // the complement of w plus one. Both passes use this form.
  function automatic logic [11:0] blend(input logic [7:0] near, input logic [7:0] far, input logic [3:0] weight);
    logic [11:0] row0;
    logic [11:0] row1;
    logic [11:0] row2;
    logic [11:0] row3;
    row0 = 12'(weight[0] ? far : near);
    row1 = 12'(weight[1] ? far : near);
    row2 = 12'(weight[2] ? far : near);
    row3 = 12'(weight[3] ? far : near);
    return 12'(near) + row0 + (row1 << 1) + (row2 << 2) + (row3 << 3);
  endfunction

  logic [11:0]       interp_h0_q;
  logic [11:0]       interp_h1_q;
  logic [3:0][11:0]  interp_rows;
  logic [13:0]       interp_low_q;
  logic [13:0]       interp_high_q;
  logic [15:0]       interp_sample_q;

  // First pass along x
  always_ff @(posedge clk) begin
    if (stage_load[4]) begin
      interp_h0_q <= blend(pix_q[0], pix_q[1], pipe_fx_q[3]);
      interp_h1_q <= blend(pix_q[2], pix_q[3], pipe_fx_q[3]);
    end
  end

  // Second pass along y, in two partial sums
  always_comb begin
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      interp_rows[bit_index] = pipe_fy_q[4][bit_index] ? interp_h1_q : interp_h0_q;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load[5]) begin
      interp_low_q  <= 14'(interp_h0_q) + 14'(interp_rows[0]) + (14'(interp_rows[1]) << 1);
      interp_high_q <= 14'(interp_rows[2]) + (14'(interp_rows[3]) << 1);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load[6]) begin
      interp_sample_q <= 16'(interp_low_q) + {interp_high_q, 2'b00};
    end
  end

  // ---------------------------------------------------------------------------
  // Output FIFO
  // ---------------------------------------------------------------------------
  // One-hot pointers, because nine entries would leave a binary read index
  // with seven values that select nothing.
  logic [OUT_DEPTH-1:0][16:0] out_fifo_q;
  logic [OUT_DEPTH-1:0]       out_write_q;
  logic [OUT_DEPTH-1:0]       out_read_q;
  logic [3:0]                 out_count_q;
  logic                       out_write;
  logic [16:0]                out_head;

  assign out_write = pipe_valid_q[6];

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < OUT_DEPTH; entry++) begin
      if (out_write && out_write_q[entry]) begin
        out_fifo_q[entry] <= {pipe_null_q[6], interp_sample_q};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_write_q <= OUT_DEPTH'(1);
    end else if (out_write) begin
      out_write_q <= {out_write_q[OUT_DEPTH-2:0], out_write_q[OUT_DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_read_q <= OUT_DEPTH'(1);
    end else if (out_pop) begin
      out_read_q <= {out_read_q[OUT_DEPTH-2:0], out_read_q[OUT_DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count_q <= '0;
    end else if (out_write || out_pop) begin
      out_count_q <= out_count_q + 4'(out_write) - 4'(out_pop);
    end
  end

  always_comb begin
    out_head = '0;
    for (int entry = 0; entry < OUT_DEPTH; entry++) begin
      out_head = out_head | ({17{out_read_q[entry]}} & out_fifo_q[entry]);
    end
  end

  assign out_valid              = out_count_q != '0;
  assign {out_null, out_sample} = out_head;

  // ---------------------------------------------------------------------------
  // Idle
  // ---------------------------------------------------------------------------
  // A parked point implies a valid head, so parked_valid_q is not needed.
  assign idle = ~item_valid_q & (queue_count_q == '0) & ~head_valid_q & ~|pipe_valid_q[2:0];

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  push_with_room : assert property (@(posedge clk) disable iff (!rst_n)
    item_push |-> item_ready);

  pop_with_sample : assert property (@(posedge clk) disable iff (!rst_n)
    out_pop |-> out_valid);

  grant_with_request : assert property (@(posedge clk) disable iff (!rst_n)
    grant |-> req);

endmodule
