// ============================================================================
// epc_scan_tb.sv: scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns / 1ps

module epc_scan_tb;

  localparam int    CHAINS    = 32;
  localparam int    PATTERN   = 112;
  localparam real   PERIOD_NS = 10.0;

  // ===========================================================================
  // Chain lengths from the stitching report
  // ===========================================================================
  int chain_length [CHAINS];
  int longest = 0;
  int errors = 0;
  int compared = 0;

  initial begin
    foreach (chain_length[chain]) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), chain_length[chain])) begin
        $error("no length given for chain %0d", chain);
        chain_length[chain] = 0;
      end
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
  end

  // ===========================================================================
  // Netlist, held in shift
  // ===========================================================================
  logic         clk_core = 1'b0;
  logic         clk_cfg = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;
  logic [63:0]  res_tdata;
  logic         res_tvalid;
  logic         res_tlast;
  logic         pix_tready;
  logic         edge_tready;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [287:0] pt_out;

  epc_engine dut (
    .clk_core    (clk_core),
    .rst_core_n  (1'b1),
    .clk_cfg     (clk_cfg),
    .rst_cfg_n   (1'b1),
    .pix_tdata   (64'd0),
    .pix_tvalid  (1'b0),
    .pix_tlast   (1'b0),
    .pix_tready  (pix_tready),
    .edge_tdata  (64'd0),
    .edge_tvalid (1'b0),
    .edge_tlast  (1'b0),
    .edge_tready (edge_tready),
    .res_tdata   (res_tdata),
    .res_tvalid  (res_tvalid),
    .res_tlast   (res_tlast),
    .res_tready  (1'b0),
    .cfg_req     (1'b0),
    .cfg_we      (1'b0),
    .cfg_addr    (8'd0),
    .cfg_wdata   (32'd0),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .pt_in       (288'd0),
    .pt_out      (pt_out),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ===========================================================================
  // Patterns
  // ===========================================================================
  // Each chain gets its own walking one, an alternating run of its own phase
  // and a walking zero, so a link to the wrong chain, a lost flop or an extra
  // inversion all move or flip bits at the chain's output.
  function automatic logic pattern_bit(int chain, int position);
    if (position < 0 || position >= PATTERN) begin
      return 1'b0;
    end
    if (position < 40) begin
      return position == 4 + chain;
    end
    if (position < 72) begin
      return 1'((position + chain) % 2);
    end
    return position != 76 + chain;
  endfunction

  // ===========================================================================
  // Shift
  // ===========================================================================
  // Inputs change at the falling edge and outputs are read just before the
  // rising edge. After rising edge n, flop j of a chain holds bit n - j + 1 of
  // its pattern, inverted once for every flop it passed, since the scan flops
  // have only QN.
  initial begin
    int   cycles;
    logic expected;

    #0.001;
    wait (longest > 0);
    cycles = longest + PATTERN;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      #(PERIOD_NS / 2.0);
      clk_core = 1'b1;
      clk_cfg = 1'b1;
      #(PERIOD_NS / 2.0);
      clk_core = 1'b0;
      clk_cfg = 1'b0;
      #0.001;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_length[chain] == 0 || cycle < chain_length[chain] - 1
            || cycle >= chain_length[chain] - 1 + PATTERN) begin
          continue;
        end
        expected = pattern_bit(chain, cycle - chain_length[chain] + 1) ^ 1'(chain_length[chain] % 2);
        compared++;
        if (scan_out[chain] !== expected) begin
          errors++;
          if (errors <= 20) begin
            $display("ERROR chain %0d, bit %0d of its pattern: scan_out %b, expected %b", chain,
                     cycle - chain_length[chain] + 1, scan_out[chain], expected);
          end
        end
      end
    end

    if (errors == 0 && compared == CHAINS * PATTERN) begin
      $display("SCAN PASS: %0d chains, %0d bits compared over %0d shift cycles", CHAINS, compared, cycles);
    end else begin
      $error("SCAN FAIL: %0d of %0d compared bits wrong", errors, compared);
    end
    $finish;
  end

endmodule
