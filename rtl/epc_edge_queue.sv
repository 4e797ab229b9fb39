// ============================================================================
// epc_edge_queue.sv: edge descriptor ring and prefetch buffer
// ============================================================================

module epc_edge_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_async_n,
  input  logic         scan_en,

  input  logic [63:0]  edge_tdata,
  input  logic         edge_tvalid,
  input  logic         edge_tlast,
  output logic         edge_tready,

  output logic         desc_valid,
  output logic [63:0]  desc_data,
  input  logic         desc_pop
);

  import epc_pkg::*;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  logic              ready_q;
  logic [9:0]        count_q;
  logic              wr_en_q;
  logic [8:0]        write_slot_q;
  logic [63:0]       wr_data_q;
  logic              plan_q;
  logic              rd_en_q;
  logic [8:0]        read_slot_q;
  logic              return_q;
  logic [2:0]        reserved_q;
  logic [2:0]        buffer_count_q;
  logic [1:0]        head_q;
  logic [1:0]        tail_q;
  logic [3:0][63:0]  buffer_q;

  // ---------------------------------------------------------------------------
  // Handshakes
  // ---------------------------------------------------------------------------
  logic accept;
  logic pop;

  // The reset pin is left out of accept because rst_n is already low
  // whenever that pin is.
  assign accept = edge_tvalid & ready_q;
  assign pop    = desc_pop & desc_valid;

  // ---------------------------------------------------------------------------
  // Read planning
  // ---------------------------------------------------------------------------
  // A read is planned two cycles before it reaches the SRAM pins, so that the
  // registered ready can already see it. count_q holds the descriptors
  // accepted and not yet planned, and reserved_q the prefetch entries that
  // are filled or on their way.
  logic plan;
  logic plan_parity;
  logic write_parity;
  logic full_next;
  logic clash_next;

  assign plan = (count_q != '0) & ((reserved_q != 3'd4) | pop);

  // Slot parity of the read planned now and of the beat accepted next cycle
  assign plan_parity  = read_slot_q[0] ^ plan_q ^ rd_en_q;
  assign write_parity = write_slot_q[0] ^ wr_en_q ^ accept;

  // count_q never exceeds 512, so bit 9 alone marks a full ring.
  assign full_next  = ~plan & (count_q[9] | ((count_q == 10'd511) & accept));
  assign clash_next = plan & (plan_parity == write_parity);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~full_next & ~clash_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else if (accept ^ plan) begin
      count_q <= accept ? count_q + 10'd1 : count_q - 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_q <= '0;
    end else if (plan ^ pop) begin
      reserved_q <= plan ? reserved_q + 3'd1 : reserved_q - 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Write stage
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en_q <= 1'b0;
    end else begin
      wr_en_q <= accept;
    end
  end

  // The stored word carries edge_tlast in a reserved bit.
  logic [63:0] stored_word;

  always_comb begin
    stored_word                = edge_tdata;
    stored_word[DESC_LAST_BIT] = edge_tlast;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      wr_data_q <= stored_word;
    end
  end

  // Slot of the write on the pins, stepped once it is done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot_q <= '0;
    end else if (wr_en_q) begin
      write_slot_q <= write_slot_q + 9'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Read stages
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_q   <= 1'b0;
      rd_en_q  <= 1'b0;
      return_q <= 1'b0;
    end else begin
      plan_q   <= plan;
      rd_en_q  <= plan_q;
      return_q <= rd_en_q;
    end
  end

  // Slot of the read on the pins, stepped once it is done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot_q <= '0;
    end else if (rd_en_q) begin
      read_slot_q <= read_slot_q + 9'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor SRAMs
  // ---------------------------------------------------------------------------
  logic [1:0]        write_sram;
  logic [1:0]        read_sram;
  logic [1:0][63:0]  rdata;

  assign write_sram = {wr_en_q & write_slot_q[0], wr_en_q & ~write_slot_q[0]};
  assign read_sram  = {rd_en_q & read_slot_q[0], rd_en_q & ~read_slot_q[0]};

  epc_sram_256x64 u_sram0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .ce       (write_sram[0] | read_sram[0]),
    .we       (write_sram[0]),
    .addr     (write_sram[0] ? write_slot_q[8:1] : read_slot_q[8:1]),
    .wdata    (wr_data_q),
    .rdata    (rdata[0])
  );

  epc_sram_256x64 u_sram1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .ce       (write_sram[1] | read_sram[1]),
    .we       (write_sram[1]),
    .addr     (write_sram[1] ? write_slot_q[8:1] : read_slot_q[8:1]),
    .wdata    (wr_data_q),
    .rdata    (rdata[1])
  );

  // ---------------------------------------------------------------------------
  // Prefetch buffer
  // ---------------------------------------------------------------------------
  // The read returning now used the slot just before read_slot_q.
  logic [63:0] return_data;

  assign return_data = read_slot_q[0] ? rdata[0] : rdata[1];

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (return_q & (tail_q == entry)) begin
        buffer_q[entry] <= return_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_q <= '0;
    end else if (return_q) begin
      tail_q <= tail_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
    end else if (pop) begin
      head_q <= head_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count_q <= '0;
    end else if (return_q ^ pop) begin
      buffer_count_q <= return_q ? buffer_count_q + 3'd1 : buffer_count_q - 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  assign edge_tready = ready_q & rst_async_n;
  assign desc_valid  = buffer_count_q != '0;
  assign desc_data   = buffer_q[head_q];

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  sram_read_or_write : assert property (
    @(posedge clk) disable iff (!rst_n)
    (write_sram & read_sram) == 2'b00
  );

  prefetch_in_range : assert property (
    @(posedge clk) disable iff (!rst_n)
    reserved_q <= 3'd4
  );

endmodule
