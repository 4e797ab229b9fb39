// ============================================================================
// epc_latency_tb.sv: profile latency from last grant to record
// ============================================================================

`timescale 1ns / 1ps

module epc_latency_tb;

  localparam int SITES = 16;

  int limit = 26;

  initial begin
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = 26;
    end
  end

  // ===========================================================================
  // Clocks and design
  // ===========================================================================
  logic         clk_core = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic [63:0]  pix_tdata = '0;
  logic         pix_tvalid = 1'b0;
  logic         pix_tlast = 1'b0;
  logic         pix_tready;
  logic [63:0]  edge_tdata = '0;
  logic         edge_tvalid = 1'b0;
  logic         edge_tlast = 1'b0;
  logic         edge_tready;
  logic [63:0]  res_tdata;
  logic         res_tvalid;
  logic         res_tlast;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [287:0] pt_out;
  logic [31:0]  scan_out;

  always #0.357 clk_core = ~clk_core;
  always #2.0 clk_cfg = ~clk_cfg;

  epc_engine dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_cfg     (clk_cfg),
    .rst_cfg_n   (rst_cfg_n),
    .pix_tdata   (pix_tdata),
    .pix_tvalid  (pix_tvalid),
    .pix_tlast   (pix_tlast),
    .pix_tready  (pix_tready),
    .edge_tdata  (edge_tdata),
    .edge_tvalid (edge_tvalid),
    .edge_tlast  (edge_tlast),
    .edge_tready (edge_tready),
    .res_tdata   (res_tdata),
    .res_tvalid  (res_tvalid),
    .res_tlast   (res_tlast),
    .res_tready  (1'b1),
    .cfg_req     (1'b0),
    .cfg_we      (1'b0),
    .cfg_addr    (8'd0),
    .cfg_wdata   (32'd0),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .pt_in       (288'd0),
    .pt_out      (pt_out),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (32'd0),
    .scan_out    (scan_out)
  );

  // ===========================================================================
  // Latency monitor
  // ===========================================================================
  // Both signals are read at the edge that ends their cycle, so a grant in
  // cycle 0 and a record first valid in cycle 21 give 21.
  longint cycle = 0;
  longint last_grant = -1;
  int     measured = 0;
  int     worst = 0;
  int     errors = 0;

  always @(posedge clk_core) begin
    cycle++;
    if (|dut.u_bank_arbiter.grant) begin
      last_grant = cycle;
    end
    if (res_tvalid) begin
      if (last_grant < 0) begin
        errors++;
        $display("ERROR record %h with no grant before it", res_tdata);
      end else begin
        if (int'(res_tdata[15:0]) != measured) begin
          errors++;
          $display("ERROR record of edge %0d where edge %0d was due", res_tdata[15:0], measured);
        end
        measured++;
        if (cycle - last_grant > worst) begin
          worst = int'(cycle - last_grant);
        end
        $display("site %0d (edge %0d, direction %0d): %0d cycles from last grant to record", measured,
                 res_tdata[15:0], res_tdata[15:0] % 8, cycle - last_grant);
      end
      last_grant = -1;
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================
  // A bright square on a dark field gives every direction a real edge.
  function automatic logic [7:0] pixel(int x, int y);
    return (x >= 40 && x < 88 && y >= 40 && y < 88) ? 8'd210 : 8'd30;
  endfunction

  function automatic logic [63:0] descriptor(int site_x, int site_y, int dir, int edge_id);
    logic [63:0] value;

    value = '0;
    value[10:0] = 11'(site_x);
    value[21:11] = 11'(site_y);
    value[24:22] = 3'(dir);
    value[56:41] = 16'(edge_id);
    return value;
  endfunction

  // Tiles follow one another as fast as the halves are freed.
  initial begin
    wait (rst_core_n);
    forever begin
      for (int beat = 0; beat < 2048; beat++) begin
        #0.1;
        pix_tvalid = 1'b1;
        pix_tlast = (beat == 2047);
        for (int byte_index = 0; byte_index < 8; byte_index++) begin
          pix_tdata[8*byte_index +: 8] = pixel(8 * (beat % 16) + byte_index, beat / 16);
        end
        do begin
          @(posedge clk_core);
        end while (!pix_tready);
      end
    end
  end

  // Every site is a list of its own, sent once the previous record has left,
  // so no other samples share its rounds or compete for its banks.
  initial begin
    int site_x;
    int site_y;
    int direction;
    int waited;

    repeat (4) @(posedge clk_cfg);
    #0.3 rst_cfg_n = 1'b1;
    repeat (4) @(posedge clk_core);
    #0.1 rst_core_n = 1'b1;
    repeat (8) @(posedge clk_core);

    for (int site = 0; site < SITES; site++) begin
      direction = site % 8;
      site_x = 16 * 64 + 3 * site;
      site_y = 16 * 64 + 5 * site;
      if (direction <= 1 || direction == 7) begin
        site_x += 16 * 24;
      end
      if (direction >= 3 && direction <= 5) begin
        site_x -= 16 * 24;
      end
      if (direction >= 1 && direction <= 3) begin
        site_y += 16 * 24;
      end
      if (direction >= 5) begin
        site_y -= 16 * 24;
      end
      #0.1;
      edge_tvalid = 1'b1;
      edge_tlast = 1'b1;
      edge_tdata = descriptor(site_x, site_y, direction, site);
      do begin
        @(posedge clk_core);
      end while (!edge_tready);
      #0.1;
      edge_tvalid = 1'b0;
      edge_tlast = 1'b0;
      waited = 0;
      while (measured + errors <= site && waited < 10000) begin
        @(posedge clk_core);
        waited++;
      end
      repeat (10) @(posedge clk_core);
    end

    $display("FIGURE latency_cycles %0d", worst);
    if (measured != SITES) begin
      $error("LATENCY FAIL: %0d of %0d sites measured", measured, SITES);
    end else if (errors > 0 || worst > limit) begin
      $error("LATENCY FAIL: worst %0d cycles against a limit of %0d", worst, limit);
    end else begin
      $display("LATENCY PASS: %0d sites, worst %0d cycles, limit %0d", measured, worst, limit);
    end
    $finish;
  end

endmodule
