// ============================================================================
// epc_result_packer.sv: result FIFO and result stream master
// ============================================================================

module epc_result_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_async_n,

  // records from the fit
  input  logic         rec_valid,
  input  logic [63:0]  rec_data,
  input  logic         rec_last,

  // result stream
  output logic [63:0]  res_tdata,
  output logic         res_tvalid,
  output logic         res_tlast,
  input  logic         res_tready,

  // credits and counting
  output logic         credit_return,
  output logic         rec_inc
);

  // ---------------------------------------------------------------------------
  // Queue control
  // ---------------------------------------------------------------------------
  // The head register is the sixteenth entry, so the queue behind it holds 15.
  localparam int DEPTH = 15;

  logic [64:0]  queue_q [DEPTH];
  logic [3:0]   write_pointer_q;
  logic [3:0]   read_pointer_q;
  logic [3:0]   queue_count_q;
  logic         head_valid_q;
  logic [63:0]  head_data_q;
  logic         head_last_q;
  logic         leave_q;

  logic         leave;
  logic         head_free;
  logic         queue_empty;
  logic         queue_write;
  logic         queue_read;
  logic         head_load;
  logic [64:0]  queue_head;

  // The stream ready only reaches register enables. The head takes the
  // queue's oldest entry whenever the queue holds one, else the new record.
  assign leave       = head_valid_q & res_tready;
  assign head_free   = !head_valid_q | res_tready;
  assign queue_empty = queue_count_q == '0;
  assign queue_write = rec_valid & !(queue_empty & head_free);
  assign queue_read  = head_free & !queue_empty;
  assign head_load   = head_free & (rec_valid | !queue_empty);

  // ---------------------------------------------------------------------------
  // Queue storage
  // ---------------------------------------------------------------------------
  // Every record is written at the write pointer, which moves only when the
  // record stays in the queue. A record taken straight into the head is
  // overwritten by the next one, and the entry gates never see the stream
  // ready.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (rec_valid && write_pointer_q == 4'(entry)) begin
        queue_q[entry] <= {rec_last, rec_data};
      end
    end
  end

  always_comb begin
    queue_head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_pointer_q == 4'(entry)) begin
        queue_head = queue_q[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
    end else if (queue_write) begin
      write_pointer_q <= (write_pointer_q == 4'(DEPTH - 1)) ? '0 : write_pointer_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer_q <= '0;
    end else if (queue_read) begin
      read_pointer_q <= (read_pointer_q == 4'(DEPTH - 1)) ? '0 : read_pointer_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count_q <= '0;
    end else if (queue_write != queue_read) begin
      queue_count_q <= queue_write ? queue_count_q + 4'd1 : queue_count_q - 4'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Stream head
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else if (head_free) begin
      head_valid_q <= rec_valid | !queue_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_data_q <= '0;
      head_last_q <= 1'b0;
    end else if (head_load) begin
      {head_last_q, head_data_q} <= queue_empty ? {rec_last, rec_data} : queue_head;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leave_q <= 1'b0;
    end else begin
      leave_q <= leave;
    end
  end

  // Valid drops as soon as the core reset pin asserts, ahead of the clock.
  assign res_tvalid    = head_valid_q & rst_async_n;
  assign res_tdata     = head_data_q;
  assign res_tlast     = head_last_q;
  assign credit_return = leave_q;
  assign rec_inc       = leave_q;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  // The site credits keep the queue from overflowing.
  assert property (@(posedge clk) disable iff (!rst_n)
    queue_write |-> (queue_count_q != 4'(DEPTH)) || queue_read);

endmodule
