// ============================================================================
// epc_xcheck_tb.sv: four-state check of control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module epc_xcheck_tb;

  // ===========================================================================
  // Clocks and stimulus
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
  logic         res_tready = 1'b1;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [287:0] pt_in = '0;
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
    .res_tready  (res_tready),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .pt_in       (pt_in),
    .pt_out      (pt_out),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (32'd0),
    .scan_out    (scan_out)
  );

  // ===========================================================================
  // Checks from the point where the synchronous resets have acted
  // ===========================================================================
  bit judging;
  int checks;
  int unknowns;

  task automatic judge(string clock);
    logic [4:0] controls;

    controls = {pix_tready, edge_tready, res_tvalid, res_tlast, cfg_ack};
    checks++;
    if ($isunknown(controls)) begin
      unknowns++;
      if (unknowns <= 10) begin
        $error("%0.3f ns (%s): pix_tready %b edge_tready %b res_tvalid %b res_tlast %b cfg_ack %b",
               $realtime, clock, pix_tready, edge_tready, res_tvalid, res_tlast, cfg_ack);
      end
    end
  endtask

  always @(posedge clk_core) begin
    if (judging) begin
      judge("clk_core");
    end
  end

  always @(posedge clk_cfg) begin
    if (judging) begin
      judge("clk_cfg");
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================
  initial begin
    // resets held for eight clk_cfg cycles with both clocks running
    repeat (8) @(posedge clk_cfg);
    judging = 1'b1;
    repeat (2) @(posedge clk_cfg);
    #0.3 rst_cfg_n = 1'b1;
    repeat (4) @(posedge clk_core);
    #0.1 rst_core_n = 1'b1;

    // idle, then a register read and a few beats on each input stream
    repeat (100) @(posedge clk_core);
    @(posedge clk_cfg);
    #0.1;
    cfg_req = 1'b1;
    cfg_addr = 8'h04;
    for (int wait_cycles = 0; wait_cycles < 50 && cfg_ack !== 1'b1; wait_cycles++) begin
      @(posedge clk_cfg);
    end
    if (cfg_ack !== 1'b1) begin
      $error("no cfg_ack for a STATUS read within 50 clk_cfg cycles");
    end
    #0.1 cfg_req = 1'b0;

    @(posedge clk_core);
    for (int n = 0; n < 16; n++) begin
      #0.1;
      pix_tvalid = 1'b1;
      pix_tdata = {8{8'(n)}};
      edge_tvalid = (n < 2);
      edge_tdata = {1'b0, 6'd0, 16'(n), 4'd0, 12'd0, 3'(n), 11'd200, 11'd200};
      @(posedge clk_core);
    end
    #0.1;
    pix_tvalid = 1'b0;
    edge_tvalid = 1'b0;
    repeat (200) @(posedge clk_core);

    if (unknowns == 0 && checks > 0) begin
      $display("XCHECK PASS: %0d samples of the control outputs, none unknown", checks);
    end else begin
      $error("XCHECK FAIL: %0d of %0d samples had an unknown control output", unknowns, checks);
    end
    $finish;
  end

endmodule
