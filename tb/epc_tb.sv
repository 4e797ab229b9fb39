// ============================================================================
// epc_tb.sv: self-checking testbench of the engine
// ============================================================================

`timescale 1ns / 1ps

module epc_tb;

  import epc_model_pkg::*;
  import epc_stim_pkg::*;

  // ===========================================================================
  // Run options
  // ===========================================================================
  string test_name = "";
  int    seed = 0;
  int    lanes = 0;
  real   core_period = 0.0;
  real   cfg_period = 0.0;
  real   cfg_phase = 0.0;
  int    error_count = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("lanes=%d", lanes)) begin
      lanes = 8;
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.714;
    end
    cfg_period = 4.0;
    void'($urandom(seed));
    cfg_phase = real'($urandom_range(3999, 0)) / 1000.0;
  end

  // ===========================================================================
  // Clocks
  // ===========================================================================
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_cfg_n = 1'b1;

  // Both resets fall before the first clock edge. An initial low level gives
  // the asynchronous clears no edge, so from a random start state the
  // synchronizers would keep their start values until the first clock edge.
  initial begin
    #0.001;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #(cfg_phase);
        forever #(cfg_period / 2.0) clk_cfg = ~clk_cfg;
      end
    join_none
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================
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
  logic         res_tready = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [287:0] pt_in = '0;
  logic [287:0] pt_out;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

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
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ===========================================================================
  // Error reporting
  // ===========================================================================
  function automatic void fail(string message);
    error_count++;
    if (error_count <= 25) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
    if (error_count == 25) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  // ===========================================================================
  // Pass-through
  // ===========================================================================
  logic [287:0] pt_seen [2] = '{default: '0};
  int           pt_edges = 0;
  int           pt_checks = 0;

  function automatic logic [287:0] random_bus();
    logic [287:0] value;

    for (int i = 0; i < 9; i++) begin
      value[32*i +: 32] = $urandom();
    end
    return value;
  endfunction

  always @(posedge clk_core) begin
    if (pt_edges >= 2) begin
      pt_checks++;
      if (pt_out !== pt_seen[1]) begin
        fail($sformatf("pt_out %h differs from pt_in two cycles earlier %h", pt_out, pt_seen[1]));
      end
    end
    pt_seen[1] = pt_seen[0];
    pt_seen[0] = pt_in;
    pt_edges++;
    pt_in <= random_bus();
  end

  // ===========================================================================
  // Stream pacing
  // ===========================================================================
  typedef struct {
    int gap_pct;
    int pause_per_mille;
    int pause_min;
    int pause_max;
  } pacing_t;

  localparam pacing_t PACE_FULL = '{0, 0, 0, 0};

  pacing_t pix_pacing = PACE_FULL;
  pacing_t edge_pacing = PACE_FULL;
  pacing_t res_pacing = PACE_FULL;
  int      pix_pause = 0;
  int      edge_pause = 0;
  int      res_pause = 0;

  function automatic bit pace_step(inout int pause_left, input pacing_t pacing);
    if (pause_left > 0) begin
      pause_left--;
      return 1'b0;
    end
    if (pacing.pause_per_mille > 0 && int'($urandom_range(999, 0)) < pacing.pause_per_mille) begin
      pause_left = int'($urandom_range(pacing.pause_max, pacing.pause_min));
      return 1'b0;
    end
    if (pacing.gap_pct > 0 && int'($urandom_range(99, 0)) < pacing.gap_pct) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // ===========================================================================
  // Core-side counters, cleared by a core reset
  // ===========================================================================
  longint core_cycle = 0;
  int     beats_accepted = 0;
  int     tiles_accepted = 0;
  int     descriptors_accepted = 0;
  int     lists_accepted = 0;
  int     records_accepted = 0;
  int     lists_done = 0;
  int     descriptors_done = 0;
  int     total_records = 0;

  always @(posedge clk_core) begin
    core_cycle++;
  end

  // ===========================================================================
  // Pixel stream driver
  // ===========================================================================
  class tile_job;
    epc_tile tile;
    int      beats;
    int      last_beat;
  endclass

  tile_job pix_jobs [$];
  tile_job pix_current = null;
  int      pix_index = 0;

  always @(posedge clk_core) begin
    if (pix_current != null && pix_tvalid && pix_tready) begin
      beats_accepted++;
      pix_index++;
      if (pix_index == pix_current.beats) begin
        tiles_accepted++;
        pix_current = null;
      end
    end

    if (pix_current != null && pix_tvalid && !pix_tready) begin
      // hold the offered beat
    end else begin
      if (pix_current == null && pix_jobs.size() > 0) begin
        pix_current = pix_jobs.pop_front();
        pix_index = 0;
      end
      if (pix_current != null && pace_step(pix_pause, pix_pacing)) begin
        pix_tvalid <= 1'b1;
        pix_tdata <= pix_current.tile.beat(pix_index);
        pix_tlast <= (pix_index == pix_current.last_beat);
      end else begin
        pix_tvalid <= 1'b0;
        pix_tlast <= 1'b0;
        pix_tdata <= {$urandom(), $urandom()};
      end
    end
  end

  // ===========================================================================
  // Edge stream driver
  // ===========================================================================
  class list_job;
    logic [63:0] descriptors [$];
    int          list_id;
  endclass

  list_job edge_jobs [$];
  list_job edge_current = null;
  int      edge_index = 0;
  longint  first_descriptor_cycle [int];

  always @(posedge clk_core) begin
    if (edge_current != null && edge_tvalid && edge_tready) begin
      if (!first_descriptor_cycle.exists(edge_current.list_id)) begin
        first_descriptor_cycle[edge_current.list_id] = core_cycle;
      end
      descriptors_accepted++;
      edge_index++;
      if (edge_index == edge_current.descriptors.size()) begin
        lists_accepted++;
        edge_current = null;
      end
    end

    if (edge_current != null && edge_tvalid && !edge_tready) begin
      // hold the offered descriptor
    end else begin
      if (edge_current == null && edge_jobs.size() > 0) begin
        edge_current = edge_jobs.pop_front();
        edge_index = 0;
      end
      if (edge_current != null && pace_step(edge_pause, edge_pacing)) begin
        edge_tvalid <= 1'b1;
        edge_tdata <= edge_current.descriptors[edge_index];
        edge_tlast <= (edge_index == edge_current.descriptors.size() - 1);
      end else begin
        edge_tvalid <= 1'b0;
        edge_tlast <= 1'b0;
        edge_tdata <= {$urandom(), $urandom()};
      end
    end
  end

  // ===========================================================================
  // Result monitor and scoreboard
  // ===========================================================================
  logic [63:0] expected_record [$];
  bit          expected_last [$];
  bit          expected_descriptor_end [$];
  int          expected_list [$];
  int          list_records_seen [int];
  longint      first_record_cycle [int];
  longint      last_record_cycle = 0;
  bit          res_ready_override = 0;
  bit          res_ready_value = 0;
  bit          res_holding = 0;
  logic [63:0] res_held_data = '0;
  logic        res_held_last = '0;
  bit          core_reset_seen = 0;
  int          cycles_out_of_reset = 0;
  int          edge_ready_low = 0;
  int          truth_checks = 0;
  int          truth_worst = 0;
  int          truth_limit = 3;
  int          truth_offset [int];

  function automatic string record_text(logic [63:0] record);
    return $sformatf("%h (id %h site %0d offset %0d class %0d peak %0d pass %b no_edge %b no_fit %b clipped %b empty %b)",
                     record, record[15:0], record[27:16], record_offset(record), record[41:38],
                     record[57:42], record[58], record[59], record[60], record[61], record[62]);
  endfunction

  always @(posedge clk_core) begin
    if (res_tvalid && res_tready) begin
      records_accepted++;
      total_records++;
      last_record_cycle = core_cycle;
      if (expected_record.size() == 0) begin
        fail($sformatf("unexpected record %s", record_text(res_tdata)));
      end else begin
        if (res_tdata !== expected_record[0] || res_tlast !== expected_last[0]) begin
          fail($sformatf("list %0d record %0d: expected %s last %b, seen %s last %b",
                         expected_list[0], list_records_seen[expected_list[0]],
                         record_text(expected_record[0]), expected_last[0],
                         record_text(res_tdata), res_tlast));
        end
        if (list_records_seen[expected_list[0]] == 0) begin
          first_record_cycle[expected_list[0]] = core_cycle;
        end
        list_records_seen[expected_list[0]]++;
        if (expected_last[0]) begin
          lists_done++;
        end
        descriptors_done += expected_descriptor_end[0];
        void'(expected_descriptor_end.pop_front());
        void'(expected_record.pop_front());
        void'(expected_last.pop_front());
        void'(expected_list.pop_front());
      end
      if (truth_offset.exists(int'(res_tdata[15:0]))) begin
        check_truth(res_tdata);
      end
    end

    if (res_holding && !core_reset_seen) begin
      if (!res_tvalid || res_tdata !== res_held_data || res_tlast !== res_held_last) begin
        fail("res_tvalid, res_tdata or res_tlast changed before the record was accepted");
      end
    end
    res_holding = res_tvalid && !res_tready;
    res_held_data = res_tdata;
    res_held_last = res_tlast;
    core_reset_seen = 1'b0;

    // Readies while there is room. The bench's counts free a half and a
    // queue entry only when their last record is out, which is later than
    // the engine frees them.
    if (rst_core_n) begin
      cycles_out_of_reset++;
    end else begin
      cycles_out_of_reset = 0;
    end
    if (cycles_out_of_reset > 8 && tiles_accepted - lists_done <= 1 && !pix_tready) begin
      fail($sformatf("pix_tready low with %0d tiles loaded and %0d lists done, so a half is free or filling",
                     tiles_accepted, lists_done));
    end
    if (cycles_out_of_reset > 8 && descriptors_accepted - descriptors_done < 511 && !edge_tready) begin
      edge_ready_low++;
      if (edge_ready_low == 2) begin
        fail($sformatf("edge_tready low two cycles in a row with at most %0d descriptors queued",
                       descriptors_accepted - descriptors_done));
      end
    end else begin
      edge_ready_low = 0;
    end

    if (!rst_core_n && (pix_tready || edge_tready || res_tvalid)) begin
      fail($sformatf("pix_tready %b edge_tready %b res_tvalid %b during core reset",
                     pix_tready, edge_tready, res_tvalid));
    end

    if (res_ready_override) begin
      res_tready <= res_ready_value;
    end else begin
      res_tready <= pace_step(res_pause, res_pacing);
    end
  end

  // Offset against the true edge position, independent of the model's fit
  function automatic void check_truth(logic [63:0] record);
    int truth;
    int deviation;

    truth = truth_offset[int'(record[15:0])];
    deviation = record_offset(record) - truth;
    deviation = (deviation < 0) ? -deviation : deviation;
    truth_checks++;
    if (deviation > truth_worst) begin
      truth_worst = deviation;
    end
    if (deviation > truth_limit || record[59] || record[60]) begin
      fail($sformatf("edge %h site %0d: offset %0d/64 px, true edge at %0d/64 px (limit %0d)",
                     record[15:0], record[27:16], record_offset(record), truth, truth_limit));
    end
  endfunction

  // ===========================================================================
  // Register port
  // ===========================================================================
  realtime cfg_last_ack = -1.0;
  int     cfg_pending = 0;

  // Every access goes through one server process, so the port code exists
  // once. Requests change 0.1 ns after a clk_cfg edge, or at once when a reset
  // has just ended, and never at an edge.
  typedef struct {
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
    bit          immediate;
    int          ticket;
  } cfg_request_t;

  cfg_request_t cfg_requests [$];
  int           cfg_tickets = 0;
  int           cfg_served = 0;
  logic [31:0]  cfg_answer_data [int];
  bit           cfg_answer_done [int];
  int           cfg_answer_wait [int];
  int           access_wait = 0;
  bit           cfg_finished [int];
  event         cfg_answered;
  event         cfg_kick;

  // The test's own requests go ahead of the status poller's, so that a write
  // can follow a COMMIT directly.
  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done, input bit immediate = 1'b0,
                            input bit background = 1'b0);
    int ticket;

    ticket = cfg_tickets++;
    if (background) begin
      cfg_requests.push_back('{write, address, data, immediate, ticket});
    end else begin
      cfg_requests.push_front('{write, address, data, immediate, ticket});
    end
    ->cfg_kick;
    while (!cfg_finished.exists(ticket)) begin
      @(cfg_answered);
    end
    cfg_finished.delete(ticket);
    read_data = cfg_answer_data[ticket];
    done = cfg_answer_done[ticket];
    access_wait = cfg_answer_wait[ticket];
    cfg_answer_data.delete(ticket);
    cfg_answer_done.delete(ticket);
    cfg_answer_wait.delete(ticket);
  endtask

  initial begin
    cfg_request_t request;

    forever begin
      if (cfg_requests.size() == 0) begin
        @(cfg_kick or posedge clk_cfg);
        continue;
      end
      request = cfg_requests.pop_front();
      cfg_answer_data[request.ticket] = '0;
      cfg_answer_done[request.ticket] = 1'b0;
      cfg_answer_wait[request.ticket] = 0;
      if (rst_cfg_n) begin
        if (!request.immediate && cfg_last_ack != $realtime) begin
          @(posedge clk_cfg);
          #0.1;
        end
        cfg_req = 1'b1;
        cfg_we = request.write;
        cfg_addr = request.address;
        cfg_wdata = request.data;
        forever begin
          @(posedge clk_cfg or negedge rst_cfg_n);
          if (!rst_cfg_n) begin
            cfg_req = 1'b0;
            break;
          end
          if (cfg_ack) begin
            cfg_answer_data[request.ticket] = cfg_rdata;
            cfg_answer_done[request.ticket] = 1'b1;
            break;
          end
          cfg_answer_wait[request.ticket]++;
        end
      end
      cfg_finished[request.ticket] = 1'b1;
      cfg_served++;
      ->cfg_answered;

      // the requester may queue its next access before the request drops
      if (cfg_answer_done[request.ticket]) begin
        #0.1;
        if (cfg_requests.size() == 0) begin
          cfg_req = 1'b0;
        end
        cfg_last_ack = $realtime;
      end
    end
  end

  // Request and acknowledge rules, from the third edge of the first register
  // reset on, when its synchronous part has acted
  int cfg_reset_edges = 0;

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n && cfg_reset_edges < 3) begin
      cfg_reset_edges++;
    end
    if (cfg_reset_edges < 3) begin
      // not judged yet
    end else if (!rst_cfg_n) begin
      if (cfg_ack) begin
        fail("cfg_ack high during register reset");
      end
      cfg_pending = 0;
    end else if (cfg_ack) begin
      if (!cfg_req || cfg_pending == 0) begin
        fail("cfg_ack without a request seen in an earlier cycle");
      end
      cfg_pending = 0;
    end else if (cfg_req) begin
      cfg_pending++;
    end
    if (cfg_reset_edges >= 3 && !(cfg_ack && cfg_req && !cfg_we) && cfg_rdata !== '0) begin
      fail($sformatf("cfg_rdata %h outside the acknowledge of a read (cfg_ack %b cfg_req %b cfg_we %b rst_cfg_n %b)",
                     cfg_rdata, cfg_ack, cfg_req, cfg_we, rst_cfg_n));
    end
  end

  // ===========================================================================
  // Configuration as the bench knows it
  // ===========================================================================
  config_t register_file;
  config_t core_config;

  function automatic void note_write(logic [7:0] address, logic [31:0] data);
    if (address == 8'h01) begin
      register_file.pitch = int'(data[11:0]);
    end else if (address == 8'h02) begin
      register_file.min_grad = int'(data[15:0]);
    end else if (address >= 8'h10 && address <= 8'h1F) begin
      register_file.tol[address - 8'h10] = int'(data[9:0]);
    end
  endfunction

  task automatic cfg_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit done;

    cfg_access(1'b1, address, data, unused, done);
    if (done) begin
      note_write(address, data);
    end else begin
      fail($sformatf("write of %h to %h cut by a register reset", data, address));
    end
  endtask

  task automatic cfg_read(logic [7:0] address, output logic [31:0] data, input bit immediate = 1'b0);
    bit done;

    cfg_access(1'b0, address, '0, data, done, immediate);
    if (!done) begin
      fail($sformatf("read of %h cut by a register reset", address));
    end
  endtask

  task automatic cfg_expect(logic [7:0] address, logic [31:0] value, bit immediate = 1'b0);
    logic [31:0] data;

    cfg_read(address, data, immediate);
    if (data !== value) begin
      fail($sformatf("register %h reads %h, expected %h", address, data, value));
    end
  endtask

  // A write is held while an update is pending, so its acknowledge marks the
  // update as taken into the core's staging copy. The round trip passes two
  // synchronizers, so an acknowledge within three clk_cfg edges of the request
  // means the write was not held.
  task automatic cfg_fence(bit after_commit = 1'b1);
    cfg_write(8'h01, 32'(register_file.pitch));
    if (after_commit && rst_core_n && access_wait < 3) begin
      fail($sformatf("write after COMMIT acknowledged after %0d clk_cfg cycles, not held for the update",
                     access_wait));
    end
  endtask

  task automatic cfg_commit();
    config_t image;

    image = register_file;
    cfg_write(8'h03, $urandom());
    cfg_fence();
    core_config = image;
  endtask

  task automatic cfg_load(config_t cfg, bit commit);
    cfg_write(8'h01, 32'(cfg.pitch) | ($urandom() & 32'hFFFF_F000));
    cfg_write(8'h02, 32'(cfg.min_grad) | ($urandom() & 32'hFFFF_0000));
    foreach (cfg.tol[i]) begin
      cfg_write(8'h10 + 8'(i), 32'(cfg.tol[i]) | ($urandom() & 32'hFFFF_FC00));
    end
    if (commit) begin
      cfg_commit();
    end
  endtask

  function automatic config_t random_config(int pitch_low, int pitch_high);
    config_t cfg;

    cfg.pitch = random_range(pitch_low, pitch_high);
    cfg.min_grad = random_range('h200, 'h1000);
    foreach (cfg.tol[i]) begin
      cfg.tol[i] = random_range(4, 96);
    end
    return cfg;
  endfunction

  // ===========================================================================
  // Status reads
  // ===========================================================================
  int  status_epoch = 0;
  bit  poll_enable = 0;
  int  poll_reads = 0;
  int  seen_records = 0;
  int  seen_tiles = 0;
  int  seen_stalls = 0;
  bit  seen_valid = 0;
  int  max_stalls = 0;
  realtime core_reset_edge = 0.0;

  function automatic void new_epoch();
    status_epoch++;
    seen_records = 0;
    seen_tiles = 0;
    seen_stalls = 0;
    seen_valid = 1'b0;
  endfunction

  task automatic status_read(logic [7:0] address, output logic [31:0] data, output bit stable);
    int epoch;
    realtime start;
    bit done;

    epoch = status_epoch;
    start = $realtime;
    cfg_access(1'b0, address, '0, data, done, 1'b0, 1'b1);
    stable = done && (epoch == status_epoch);
    if (!stable) begin
      return;
    end
    if (address == 8'h04) begin
      if (data[31:8] != '0) begin
        fail($sformatf("STATUS reads %h, bits 31:8 set", data));
      end
      if (!rst_core_n && start - core_reset_edge > 3.0 * cfg_period && data != 32'h0000_0002) begin
        fail($sformatf("STATUS reads %h while the core is held in reset", data));
      end
      if (rst_core_n && start - core_reset_edge > 3.0 * cfg_period && data[1]) begin
        fail($sformatf("STATUS reads %h, core in reset, long after the core reset ended", data));
      end
      if (seen_valid && !data[0]) begin
        fail("STATUS copy valid bit fell without a reset");
      end
      seen_valid |= data[0];
    end else begin
      if (!rst_core_n && start - core_reset_edge > 3.0 * cfg_period && data != 0) begin
        fail($sformatf("counter %h reads %0d while the core is held in reset", address, data));
      end
    end
    if (address == 8'h05) begin
      if (data > 32'(records_accepted)) begin
        fail($sformatf("RECORDS reads %0d but only %0d records were accepted", data, records_accepted));
      end
      if (data < 32'(seen_records)) begin
        fail($sformatf("RECORDS reads %0d after %0d", data, seen_records));
      end
      seen_records = int'(data);
    end
    if (address == 8'h06) begin
      if (data > 32'(lists_accepted) || data > 32'(tiles_accepted)) begin
        fail($sformatf("TILES reads %0d with %0d lists and %0d tiles accepted", data,
                       lists_accepted, tiles_accepted));
      end
      if (data < 32'(seen_tiles)) begin
        fail($sformatf("TILES reads %0d after %0d", data, seen_tiles));
      end
      seen_tiles = int'(data);
    end
    if (address == 8'h07) begin
      if (data < 32'(seen_stalls)) begin
        fail($sformatf("STALLS reads %0d after %0d", data, seen_stalls));
      end
      seen_stalls = int'(data);
      if (seen_stalls > max_stalls) begin
        max_stalls = seen_stalls;
      end
    end
  endtask

  initial begin
    logic [31:0] data;
    bit stable;

    forever begin
      if (poll_enable && rst_cfg_n) begin
        for (logic [7:0] address = 8'h04; address <= 8'h07; address++) begin
          status_read(address, data, stable);
          poll_reads++;
        end
        repeat ($urandom_range(2, 0)) @(posedge clk_cfg);
      end else begin
        @(posedge clk_cfg);
      end
    end
  end

  // ===========================================================================
  // Resets
  // ===========================================================================
  function automatic void flush_core_side();
    pix_jobs.delete();
    pix_current = null;
    edge_jobs.delete();
    edge_current = null;
    expected_record.delete();
    expected_last.delete();
    expected_descriptor_end.delete();
    expected_list.delete();
    beats_accepted = 0;
    tiles_accepted = 0;
    descriptors_accepted = 0;
    lists_accepted = 0;
    records_accepted = 0;
    lists_done = 0;
    descriptors_done = 0;
  endfunction

  task automatic check_core_outputs_low(string when);
    #0.010;
    if (pix_tready || edge_tready || res_tvalid) begin
      fail($sformatf("%s: pix_tready %b edge_tready %b res_tvalid %b did not drop at once", when,
                     pix_tready, edge_tready, res_tvalid));
    end
  endtask

  // Asserted part way into a clk_core cycle, so the readies must fall before
  // the next edge. With 'with_beat' it waits for a cycle in which a pixel beat
  // is offered and pix_tready is high.
  task automatic core_reset_assert(bit with_beat = 1'b0);
    for (int tries = 0; tries < 5000; tries++) begin
      @(posedge clk_core);
      #(core_period * (0.2 + 0.6 * real'($urandom_range(100, 0)) / 100.0));
      if (!with_beat || (pix_tvalid && pix_tready)) begin
        break;
      end
    end
    if (with_beat && !(pix_tvalid && pix_tready)) begin
      fail("no pixel beat offered to reset into");
    end
    rst_core_n = 1'b0;
    core_reset_seen = 1'b1;
    core_reset_edge = $realtime;
    flush_core_side();
    new_epoch();
    check_core_outputs_low("core reset");
  endtask

  // The core's synchronizer releases at the second clk_core edge after
  // rst_core_n rises, and the readies of the empty core rise at the third.
  int core_releases = 0;

  initial begin
    forever begin
      @(posedge rst_core_n);
      for (int edge_count = 1; edge_count <= 3 && rst_core_n; edge_count++) begin
        @(posedge clk_core);
        #0.050;
        if (!rst_core_n) begin
          break;
        end
        if (edge_count < 3 && (pix_tready || edge_tready)) begin
          fail($sformatf("pix_tready %b edge_tready %b at clk_core edge %0d after the core reset ended",
                         pix_tready, edge_tready, edge_count));
        end
        if (edge_count == 3) begin
          core_releases++;
          if (!pix_tready || !edge_tready) begin
            fail($sformatf("pix_tready %b edge_tready %b, not both high, at the third clk_core edge after the core reset ended",
                           pix_tready, edge_tready));
          end
        end
      end
    end
  end

  // The register side's synchronizer releases at the second clk_cfg edge
  // after rst_cfg_n rises, so no acknowledge can come before.
  int cfg_releases = 0;

  initial begin
    forever begin
      @(posedge rst_cfg_n);
      for (int edge_count = 1; edge_count <= 2 && rst_cfg_n; edge_count++) begin
        @(posedge clk_cfg);
        #0.050;
        if (!rst_cfg_n) begin
          break;
        end
        if (cfg_ack) begin
          fail($sformatf("cfg_ack at clk_cfg edge %0d after the register reset ended", edge_count));
        end
        cfg_releases += (edge_count == 2);
      end
    end
  end

  task automatic core_reset_release();
    @(posedge clk_core);
    #(core_period * 0.3);
    rst_core_n = 1'b1;
    core_reset_edge = $realtime;
    core_config = register_file;
    new_epoch();
  endtask

  // With 'in_read_ack' the reset falls in the middle of a cycle in which a
  // read is being acknowledged.
  task automatic cfg_reset_assert(bit in_read_ack = 1'b0);
    for (int tries = 0; tries < 1000; tries++) begin
      @(posedge clk_cfg);
      if (in_read_ack) begin
        #(cfg_period / 2.0);
      end else begin
        #(cfg_period * (0.2 + 0.6 * real'($urandom_range(100, 0)) / 100.0));
      end
      if (!in_read_ack || (cfg_ack && cfg_req && !cfg_we)) begin
        break;
      end
    end
    if (in_read_ack && !(cfg_ack && cfg_req && !cfg_we)) begin
      fail("no read acknowledge to reset into");
    end
    rst_cfg_n = 1'b0;
    new_epoch();
    #0.010;
    if (cfg_ack) begin
      fail("cfg_ack did not drop at once with the register reset");
    end
  endtask

  task automatic cfg_reset_release();
    @(posedge clk_cfg);
    #(cfg_period * 0.3);
    rst_cfg_n = 1'b1;
    register_file = default_config();
    core_config = default_config();
    new_epoch();
  endtask

  // When a test raises held_write, a reset of the chosen domain is asserted
  // within about a clk_cfg cycle, while the write that follows a COMMIT is
  // still held, or else in the next read acknowledge.
  bit held_write = 0;
  bit held_reset_core = 0;
  bit held_reset_done = 0;
  bit held_reset_in_read = 0;

  initial begin
    forever begin
      @(posedge held_write);
      held_reset_done = 1'b0;
      @(posedge clk_cfg);
      if (held_reset_core) begin
        core_reset_assert();
      end else begin
        cfg_reset_assert(held_reset_in_read);
      end
      held_reset_done = 1'b1;
    end
  end

  // ===========================================================================
  // SRAM clock gates
  // ===========================================================================
  // The core reset holds every SRAM clock gate open until its synchronizer
  // releases at the second clk_core edge after rst_core_n rises. The macro
  // model takes a clock edge without its chip enable only in that window.
  int gate_release_edges = 0;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fakeram_256x64_pkg::gates_open <= 1'b1;
      gate_release_edges = 0;
    end else if (fakeram_256x64_pkg::gates_open) begin
      gate_release_edges++;
      if (gate_release_edges == 2) begin
        fakeram_256x64_pkg::gates_open <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Traffic helpers
  // ===========================================================================
  int      next_list_id = 0;
  int      next_edge_id = 1;

  task automatic send_tile(epc_tile tile, int beats = TILE_BEATS, int last_beat = TILE_BEATS - 1);
    tile_job job;

    job = new();
    job.tile = tile;
    job.beats = beats;
    job.last_beat = last_beat;
    pix_jobs.push_back(job);
  endtask

  function automatic int new_edge_id();
    next_edge_id = (next_edge_id + 1) % 65536;
    return next_edge_id;
  endfunction

  // Queues a list and the records that 'tile' and 'cfg' give for it
  function automatic int send_list(logic [63:0] descriptors [$], epc_tile tile, config_t cfg);
    list_job job;
    int sites;

    job = new();
    job.descriptors = descriptors;
    job.list_id = next_list_id++;
    foreach (descriptors[d]) begin
      sites = site_count(descriptors[d], cfg.pitch);
      for (int i = 0; i < sites; i++) begin
        expected_record.push_back(site_record(tile, descriptors[d], i, cfg));
        expected_last.push_back(d == descriptors.size() - 1 && i == sites - 1);
        expected_descriptor_end.push_back(i == sites - 1);
        expected_list.push_back(job.list_id);
      end
    end
    list_records_seen[job.list_id] = 0;
    edge_jobs.push_back(job);
    return job.list_id;
  endfunction

  function automatic int list_sites(logic [63:0] descriptors [$], int pitch);
    int sites;

    sites = 0;
    foreach (descriptors[d]) begin
      sites += site_count(descriptors[d], pitch);
    end
    return sites;
  endfunction

  task automatic wait_core_cycles(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_records(int list_id, int count, int limit = 20000);
    int waited;

    waited = 0;
    while (list_records_seen[list_id] < count) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("list %0d: %0d of %0d records after %0d cycles", list_id,
                       list_records_seen[list_id], count, limit));
        return;
      end
    end
  endtask

  task automatic wait_tiles(int count, int limit = 20000);
    int waited;

    waited = 0;
    while (tiles_accepted < count) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d of %0d tiles taken after %0d cycles (pix_tready %b)", tiles_accepted,
                       count, limit, pix_tready));
        return;
      end
    end
  endtask

  task automatic wait_drained(int limit = 40000);
    int waited;

    waited = 0;
    while (expected_record.size() > 0 || pix_jobs.size() > 0 || pix_current != null ||
           edge_jobs.size() > 0 || edge_current != null) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("after %0d cycles: %0d records missing (list %0d), %0d tile and %0d list jobs left",
                       limit, expected_record.size(),
                       (expected_list.size() > 0) ? expected_list[0] : -1,
                       pix_jobs.size() + (pix_current != null), edge_jobs.size() + (edge_current != null)));
        return;
      end
    end
  endtask

  // Counters and flags once traffic has stopped, checked by one process
  event quiet_request;
  bit   quiet_frame_error = 0;
  int   quiet_done = 0;

  task automatic check_quiet_status(bit frame_error);
    int target;

    target = quiet_done + 1;
    quiet_frame_error = frame_error;
    ->quiet_request;
    wait (quiet_done >= target);
  endtask

  initial begin
    forever begin
      @(quiet_request);
      quiet_status_body(quiet_frame_error);
      quiet_done++;
    end
  end

  task automatic quiet_status_body(bit frame_error);
    logic [31:0] data;
    bit stable;
    int tries;

    wait_core_cycles(40);
    tries = 0;
    do begin
      status_read(8'h04, data, stable);
      tries++;
    end while ((!data[0] || data[2] || data[7:4] != 0) && tries < 20);
    if (data[0] !== 1'b1 || data[1] !== 1'b0 || data[2] !== 1'b0 || data[3] !== frame_error ||
        data[7:4] !== 4'h0) begin
      fail($sformatf("STATUS reads %h when idle, expected valid, no list, frame_error %b, halves free",
                     data, frame_error));
    end
    tries = 0;
    do begin
      status_read(8'h05, data, stable);
      tries++;
    end while (data != 32'(records_accepted) && tries < 20);
    if (data != 32'(records_accepted)) begin
      fail($sformatf("RECORDS reads %0d when idle, %0d records were accepted", data, records_accepted));
    end
    tries = 0;
    do begin
      status_read(8'h06, data, stable);
      tries++;
    end while (data != 32'(lists_done) && tries < 20);
    if (data != 32'(lists_done)) begin
      fail($sformatf("TILES reads %0d when idle, %0d lists completed", data, lists_done));
    end
    status_read(8'h07, data, stable);
  endtask

  // ===========================================================================
  // Images
  // ===========================================================================
  function automatic epc_tile layout_tile(int cells, int border, ref shape_t shapes [$]);
    epc_tile tile;

    tile = new();
    layout_shapes(shapes, cells, border);
    render_shapes(tile, shapes, random_range(20, 50), random_range(170, 230));
    add_noise(tile, 2);
    return tile;
  endfunction

  function automatic void shuffle_list(ref logic [63:0] list [$]);
    logic [63:0] swap;
    int pick;

    for (int i = list.size() - 1; i > 0; i--) begin
      pick = int'($urandom_range(i, 0));
      swap = list[i];
      list[i] = list[pick];
      list[pick] = swap;
    end
  endfunction

  function automatic void direction_list(shape_t shapes [$], int per_direction, int max_length,
                                         ref logic [63:0] list [$]);
    list.delete();
    for (int dir = 0; dir < 8; dir++) begin
      for (int n = 0; n < per_direction; n++) begin
        list.push_back(edge_for_direction(shapes, dir, max_length, 24, new_edge_id()));
      end
    end
    shuffle_list(list);
  endfunction

  // Rounds in which two samples need different words of one bank
  function automatic int predicted_conflicts(epc_tile tile, logic [63:0] list [$], int pitch);
    int bank_address [8];
    int sx;
    int sy;
    int x;
    int y;
    int sample;
    int conflicts;
    bit clash;
    bit unused;

    sample = 0;
    conflicts = 0;
    clash = 1'b0;
    foreach (bank_address[b]) begin
      bank_address[b] = -1;
    end
    foreach (list[d]) begin
      for (int i = 0; i < site_count(list[d], pitch); i++) begin
        for (int k = 0; k < PROFILE_POINTS; k++) begin
          unused = 1'b0;
          sx = clamp_coord(site_x(list[d], i, pitch) + sample_step(int'(list[d][24:22]), k)
                           * normal_x(int'(list[d][24:22])), unused);
          sy = clamp_coord(site_y(list[d], i, pitch) + sample_step(int'(list[d][24:22]), k)
                           * normal_y(int'(list[d][24:22])), unused);
          for (int j = 0; j < 4; j++) begin
            x = sx / 16 + j % 2;
            y = sy / 16 + j / 2;
            if (bank_address[bank_of(x, y)] >= 0 && bank_address[bank_of(x, y)] != address_of(x, y)) begin
              clash = 1'b1;
            end
            bank_address[bank_of(x, y)] = address_of(x, y);
          end
          sample++;
          if (sample % lanes == 0) begin
            conflicts += clash;
            clash = 1'b0;
            foreach (bank_address[b]) begin
              bank_address[b] = -1;
            end
          end
        end
      end
    end
    return conflicts;
  endfunction

  // ===========================================================================
  // Start of every run
  // ===========================================================================
  task automatic start_up();
    register_file = default_config();
    core_config = default_config();
    res_pacing = PACE_FULL;
    res_ready_override = 1'b0;
    repeat (4) @(posedge clk_cfg);
    cfg_reset_release();
    wait_core_cycles(4);
    core_reset_release();
    wait_core_cycles(8);
    poll_enable = 1'b1;
  endtask

  // ===========================================================================
  // Test: all eight directions at sub-pixel positions, bank conflicts
  // ===========================================================================
  task automatic test_directions();
    shape_t shapes_a [$];
    shape_t shapes_b [$];
    epc_tile tile_a;
    epc_tile tile_b;
    logic [63:0] list [$];
    config_t cfg;
    int conflict_list;
    int conflicts;

    tile_a = layout_tile(4, 6, shapes_a);
    tile_b = layout_tile(5, 4, shapes_b);
    start_up();
    cfg = random_config(19, 29);
    cfg_load(cfg, 1'b1);

    send_tile(tile_a);
    direction_list(shapes_a, 3, 80, list);
    void'(send_list(list, tile_a, core_config));

    send_tile(tile_b);
    direction_list(shapes_b, 3, 80, list);
    void'(send_list(list, tile_b, core_config));

    // Normals (-1, +1) and (+1, -1) reach rows r and r + 3 in word columns c
    // and c - 1 within one round, which share a bank.
    list.delete();
    for (int n = 0; n < 16; n++) begin
      list.push_back(edge_for_direction(shapes_a, (n % 2 == 0) ? 3 : 7, 96, 24, new_edge_id()));
    end
    conflicts = predicted_conflicts(tile_a, list, core_config.pitch);
    send_tile(tile_a);
    conflict_list = send_list(list, tile_a, core_config);
    wait_drained();
    check_quiet_status(1'b0);
    if (conflicts == 0) begin
      fail("the conflict list gives no bank conflict in the model");
    end
    if (max_stalls == 0) begin
      fail($sformatf("STALLS stayed at zero with %0d conflicting rounds", conflicts));
    end
    $display("directions: %0d records, %0d conflicting rounds predicted, STALLS %0d",
             total_records, conflicts, max_stalls);
  endtask

  // ===========================================================================
  // Test: long holds on all three streams
  // ===========================================================================
  task automatic test_backpressure();
    shape_t shapes_a [$];
    shape_t shapes_b [$];
    epc_tile tile_a;
    epc_tile tile_b;
    logic [63:0] list [$];
    int list_id;

    tile_a = layout_tile(4, 6, shapes_a);
    tile_b = layout_tile(4, 6, shapes_b);
    start_up();
    pix_pacing = '{20, 3, 100, 300};
    edge_pacing = '{30, 30, 50, 200};
    res_pacing = '{30, 10, 100, 400};

    for (int n = 0; n < 3; n++) begin
      send_tile((n % 2 == 0) ? tile_a : tile_b);
      direction_list((n % 2 == 0) ? shapes_a : shapes_b, 3, 48, list);
      list_id = send_list(list, (n % 2 == 0) ? tile_a : tile_b, core_config);
    end

    // Hold the result stream long enough to fill the FIFO and stop the walk
    wait_records(0, 4);
    res_ready_override = 1'b1;
    res_ready_value = 1'b0;
    wait_core_cycles(1500);
    res_ready_override = 1'b0;

    wait_drained(60000);
    pix_pacing = PACE_FULL;
    edge_pacing = PACE_FULL;
    res_pacing = PACE_FULL;
    check_quiet_status(1'b0);
  endtask

  // ===========================================================================
  // Test: empty tile between full ones, clipping at the tile border
  // ===========================================================================
  task automatic test_empty_clip();
    shape_t shapes [$];
    epc_tile tile;
    logic [63:0] list [$];
    logic [63:0] border [$];
    int clipped;
    int rate_list;
    longint rate_cycles;

    tile = layout_tile(4, 2, shapes);
    start_up();

    // Walks that leave the tile, and sites on or beyond its border
    border.push_back(make_descriptor(8, 900, 0, 64, 1, new_edge_id(), 1'b0));
    border.push_back(make_descriptor(2040, 700, 4, 48, 2, new_edge_id(), 1'b0));
    border.push_back(make_descriptor(1000, 5, 2, 40, 3, new_edge_id(), 1'b0));
    border.push_back(make_descriptor(600, 2047, 6, 40, 4, new_edge_id(), 1'b0));
    border.push_back(make_descriptor(20, 20, 5, 32, 5, new_edge_id(), 1'b0));
    border.push_back(make_descriptor(2030, 2030, 1, 48, 6, new_edge_id(), 1'b0));
    border.push_back(make_descriptor(2000, 30, 7, 64, 7, new_edge_id(), 1'b0));
    border.push_back(make_descriptor(25, 2020, 3, 64, 8, new_edge_id(), 1'b0));
    border.push_back(make_descriptor(1990, 1000, 6, 320, 9, new_edge_id(), 1'b0));
    border.push_back(make_descriptor(40, 1000, 0, 200, 10, new_edge_id(), 1'b0));
    border.push_back(make_descriptor(300, 40, 4, 800, 11, new_edge_id(), 1'b0));
    border.push_back(make_descriptor(1500, 1500, 2, 0, 12, new_edge_id(), 1'b0));
    clipped = 0;
    foreach (border[d]) begin
      for (int i = 0; i < site_count(border[d], core_config.pitch); i++) begin
        clipped += site_record(tile, border[d], i, core_config)[61];
      end
    end

    // full, empty, full with an empty descriptor inside
    send_tile(tile);
    list = border;
    void'(send_list(list, tile, core_config));

    send_tile(tile);
    list.delete();
    list.push_back(make_descriptor(0, 0, 0, 0, 0, new_edge_id(), 1'b1));
    void'(send_list(list, tile, core_config));

    send_tile(tile);
    direction_list(shapes, 1, 48, list);
    list.insert(3, make_descriptor(int'($urandom_range(2047, 0)), int'($urandom_range(2047, 0)),
                                   int'($urandom_range(7, 0)), int'($urandom_range(4095, 0)),
                                   int'($urandom_range(15, 0)), new_edge_id(), 1'b1));
    void'(send_list(list, tile, core_config));

    wait_drained();

    // A run of empty descriptors, queued ahead of its tile, is walked and
    // passed through the fit at one a cycle.
    list.delete();
    for (int n = 0; n < 48; n++) begin
      list.push_back(make_descriptor(int'($urandom_range(2047, 0)), int'($urandom_range(2047, 0)),
                                     n % 8, int'($urandom_range(4095, 0)), n % 16, new_edge_id(), 1'b1));
    end
    rate_list = send_list(list, tile, core_config);
    wait_core_cycles(200);
    send_tile(tile);
    wait_drained();
    rate_cycles = last_record_cycle - first_record_cycle[rate_list] + 1;
    $display("empty clip: %0d empty records in %0d cycles", list.size(), rate_cycles);
    if (rate_cycles * 4 > list.size() * 5) begin
      fail($sformatf("%0d empty records took %0d cycles, fewer than 0.8 a cycle", list.size(), rate_cycles));
    end

    check_quiet_status(1'b0);
    if (lists_done != 4) begin
      fail($sformatf("%0d lists completed, expected 4", lists_done));
    end
    if (clipped < 10) begin
      fail($sformatf("only %0d clipped sites in the border list", clipped));
    end
  endtask

  // ===========================================================================
  // Test: edge cases of the fit
  // ===========================================================================
  // Cases that the fit test must reach, counted from the model's own fit
  int case_flat = 0;
  int case_ramp = 0;
  int case_low_end = 0;
  int case_high_end = 0;
  int case_equal_neighbours = 0;
  int case_weak = 0;
  int case_at_threshold = 0;
  int case_at_tolerance = 0;
  int case_over_tolerance = 0;
  int case_negative_rounding = 0;

  function automatic void count_fit_cases(epc_tile tile, logic [63:0] list [$], config_t cfg);
    fit_t fit;
    bit clipped;
    int tol;

    foreach (list[d]) begin
      for (int i = 0; i < site_count(list[d], cfg.pitch); i++) begin
        fit = site_fit(tile, list[d], i, cfg, clipped);
        tol = cfg.tol[int'(list[d][40:37])];
        case_flat += fit.uniform && fit.peak == 0;
        case_ramp += fit.uniform && fit.peak > 0;
        case_low_end += !fit.uniform && fit.peak_index == 1;
        case_high_end += fit.peak_index == 14;
        case_equal_neighbours += !fit.no_fit && fit.numerator == 0;
        case_weak += fit.no_edge && fit.peak > 0;
        case_at_threshold += !fit.no_edge && fit.peak == cfg.min_grad;
        case_at_tolerance += fit.pass && (fit.offset == tol || fit.offset == -tol);
        case_over_tolerance += !fit.no_fit && !fit.no_edge && (fit.offset == tol + 1 || fit.offset == -tol - 1);
        case_negative_rounding += !fit.no_fit && fit.scaled < 0 && fit.scaled % fit.denominator != 0;
      end
    end
  endfunction

  function automatic void fill_rect(epc_tile tile, int x0, int y0, int x1, int y1, int value);
    for (int y = y0; y <= y1; y++) begin
      for (int x = x0; x <= x1; x++) begin
        tile.pixel[y][x] = 8'(value);
      end
    end
  endfunction

  task automatic test_fit_cases();
    epc_tile tile;
    logic [63:0] list [$];
    config_t cfg;

    tile = new();

    // flat field and ramps
    fill_rect(tile, 0, 0, 63, 31, 100);
    for (int y = 0; y < 32; y++) begin
      for (int x = 64; x < 128; x++) begin
        tile.pixel[y][x] = 8'(40 + 2 * (x - 64));
      end
    end
    for (int y = 32; y < 64; y++) begin
      for (int x = 0; x < 64; x++) begin
        tile.pixel[y][x] = 8'(30 + 2 * (x + y - 32));
      end
    end

    // sharp steps between pixels 95 and 96: strong, at the threshold, below it
    fill_rect(tile, 64, 32, 95, 63, 40);
    fill_rect(tile, 96, 32, 127, 63, 200);
    fill_rect(tile, 64, 64, 95, 95, 60);
    fill_rect(tile, 96, 64, 127, 79, 68);
    fill_rect(tile, 96, 80, 127, 95, 67);

    // blurred steps for fits with a remainder
    for (int band = 0; band < 4; band++) begin
      draw_step_cell(tile, 32 * band, 96, 32, (band % 2 == 0) ? 0 : 1,
                     real'(32 * band + 16) * unit_normal_x((band % 2 == 0) ? 0 : 1)
                     + 112.0 * unit_normal_y((band % 2 == 0) ? 0 : 1) + 0.37 * real'(band) - 0.3, 0.9);
    end
    fill_rect(tile, 0, 64, 63, 95, 100);

    start_up();
    cfg = default_config();
    cfg.tol[1] = 48;
    cfg.tol[2] = 47;
    cfg_load(cfg, 1'b1);

    // site 94.75 px puts sample 9 midway between the step's pixels
    list.push_back(make_descriptor(300, 100, 0, 48, 0, new_edge_id(), 1'b0));
    list.push_back(make_descriptor(420, 60, 2, 64, 0, new_edge_id(), 1'b0));
    list.push_back(make_descriptor(1400, 100, 0, 48, 0, new_edge_id(), 1'b0));
    list.push_back(make_descriptor(1400, 100, 4, 48, 0, new_edge_id(), 1'b0));
    list.push_back(make_descriptor(300, 700, 1, 48, 0, new_edge_id(), 1'b0));
    list.push_back(make_descriptor(500, 700, 3, 48, 0, new_edge_id(), 1'b0));
    list.push_back(make_descriptor(1516, 600, 0, 32, 1, new_edge_id(), 1'b0));
    list.push_back(make_descriptor(1516, 600, 0, 32, 2, new_edge_id(), 1'b0));
    list.push_back(make_descriptor(1580, 700, 0, 32, 0, new_edge_id(), 1'b0));
    list.push_back(make_descriptor(1476, 800, 0, 32, 0, new_edge_id(), 1'b0));
    list.push_back(make_descriptor(1580, 900, 4, 0, 0, new_edge_id(), 1'b0));
    list.push_back(make_descriptor(1476, 900, 4, 0, 0, new_edge_id(), 1'b0));
    list.push_back(make_descriptor(1516, 1100, 0, 48, 0, new_edge_id(), 1'b0));
    list.push_back(make_descriptor(1516, 1360, 0, 48, 0, new_edge_id(), 1'b0));
    for (int band = 0; band < 4; band++) begin
      for (int n = 0; n < 3; n++) begin
        list.push_back(make_descriptor(512 * band + 256 + random_range(-20, 20) - ((band % 2) ? 100 : 0),
                                       1790 + random_range(-40, 40) + ((band % 2) ? 120 : 0),
                                       (band % 2 == 0) ? 0 : 1, 48, 0, new_edge_id(), 1'b0));
      end
    end
    count_fit_cases(tile, list, core_config);
    send_tile(tile);
    void'(send_list(list, tile, core_config));
    wait_drained();

    // threshold moved one above the peak of the contrast-8 step
    cfg.min_grad = 2049;
    cfg_load(cfg, 1'b1);
    count_fit_cases(tile, list, core_config);
    send_tile(tile);
    void'(send_list(list, tile, core_config));
    wait_drained();
    check_quiet_status(1'b0);

    $display("fit cases: flat %0d ramp %0d low end %0d high end %0d equal neighbours %0d weak %0d",
             case_flat, case_ramp, case_low_end, case_high_end, case_equal_neighbours, case_weak);
    $display("fit cases: at threshold %0d at tolerance %0d over tolerance %0d negative rounding %0d",
             case_at_threshold, case_at_tolerance, case_over_tolerance, case_negative_rounding);
    if (case_flat == 0 || case_ramp == 0 || case_low_end == 0 || case_high_end == 0 ||
        case_equal_neighbours == 0 || case_weak == 0 || case_at_threshold == 0 ||
        case_at_tolerance == 0 || case_over_tolerance == 0 || case_negative_rounding == 0) begin
      fail("the fit test did not reach every case");
    end
  endtask

  // ===========================================================================
  // Test: offset against the true position of a blurred step
  // ===========================================================================
  // The fit is within 3/64 px of the truth for a logistic step of scale 0.8 px
  // when the site lies on a pixel point along an axis normal, or at fractions
  // (4, 12) or (4, 4) sixteenths for the diagonals, and the edge is within
  // 3/4 px. Other phases carry the fit's own bias of up to 1/4 px.
  task automatic test_true_offset();
    epc_tile tile;
    logic [63:0] list [$];
    int dir;
    int cell_x;
    int cell_y;
    int site_x;
    int site_y;
    int truth;
    real position;
    int edge_id;

    tile = new();
    for (int index = 0; index < 16; index++) begin
      dir = index % 8;
      cell_x = 32 * (index % 4);
      cell_y = 32 * (index / 4);
      site_x = 16 * (cell_x + 16 + random_range(-2, 2));
      site_y = 16 * (cell_y + 16 + random_range(-2, 2));
      if (is_diagonal(dir)) begin
        site_x += 4;
        site_y += (normal_x(dir) == normal_y(dir)) ? 12 : 4;
      end else if (normal_x(dir) != 0) begin
        site_y += random_range(0, 15);
      end else begin
        site_x += random_range(0, 15);
      end
      truth = random_range(7, 48) * (($urandom_range(1, 0) == 1) ? 1 : -1);
      position = (real'(site_x) * unit_normal_x(dir) + real'(site_y) * unit_normal_y(dir)) / 16.0
                 + real'(truth) / 64.0;
      draw_step_cell(tile, cell_x, cell_y, 32, dir, position, 0.8);
      edge_id = new_edge_id();
      truth_offset[edge_id] = truth;
      list.push_back(make_descriptor(site_x - 24 * tangent_x(dir), site_y - 24 * tangent_y(dir), dir,
                                     64, 0, edge_id, 1'b0));
    end

    start_up();
    send_tile(tile);
    void'(send_list(list, tile, core_config));
    wait_drained();
    check_quiet_status(1'b0);
    $display("true offset: %0d sites, worst deviation %0d/64 px", truth_checks, truth_worst);
    if (truth_checks != list_sites(list, core_config.pitch)) begin
      fail($sformatf("%0d of %0d sites checked against the true edge", truth_checks,
                     list_sites(list, core_config.pitch)));
    end
  endtask

  // ===========================================================================
  // Test: register map and port, writes at random phases, status reads
  // ===========================================================================
  function automatic logic [31:0] register_value(logic [7:0] address);
    if (address == 8'h00) begin
      return ID_VALUE;
    end
    if (address == 8'h01) begin
      return 32'(register_file.pitch);
    end
    if (address == 8'h02) begin
      return 32'(register_file.min_grad);
    end
    if (address >= 8'h10 && address <= 8'h1F) begin
      return 32'(register_file.tol[address - 8'h10]);
    end
    return '0;
  endfunction

  task automatic check_register_map();
    logic [7:0] address;
    logic [7:0] unlisted [$] = '{8'h08, 8'h0F, 8'h20, 8'h7F, 8'hFF};

    for (int i = 0; i < 32; i++) begin
      address = 8'(i);
      if (address >= 8'h03 && address <= 8'h07) begin
        continue;
      end
      cfg_expect(address, register_value(address));
    end
    foreach (unlisted[i]) begin
      cfg_expect(unlisted[i], '0);
    end
    for (int i = 0; i < 32; i++) begin
      address = 8'(i);
      if (address == 8'h03) begin
        continue;
      end
      cfg_write(address, 32'hFFFF_FFFF);
    end
    foreach (unlisted[i]) begin
      cfg_write(unlisted[i], 32'hFFFF_FFFF);
    end
    cfg_expect(8'h00, ID_VALUE);
    cfg_expect(8'h01, 32'h0000_0FFF);
    cfg_expect(8'h02, 32'h0000_FFFF);
    for (int i = 8'h10; i <= 8'h1F; i++) begin
      cfg_expect(8'(i), 32'h0000_03FF);
    end
    foreach (unlisted[i]) begin
      cfg_expect(unlisted[i], '0);
    end
    for (int i = 8'h05; i <= 8'h07; i++) begin
      cfg_expect(8'(i), '0);
    end
  endtask

  task automatic random_writes(int count);
    logic [7:0] address;

    for (int n = 0; n < count; n++) begin
      case ($urandom_range(2, 0))
        0: address = 8'h01;
        1: address = 8'h02;
        default: address = 8'h10 + 8'($urandom_range(15, 0));
      endcase
      repeat ($urandom_range(5, 0)) @(posedge clk_cfg);
      cfg_write(address, $urandom());
    end
  endtask

  task automatic test_registers();
    shape_t shapes_a [$];
    shape_t shapes_b [$];
    epc_tile tiles [2];
    shape_t shapes [$];
    logic [63:0] list [$];
    config_t cfg;
    int pitches [6] = '{'h0F0, 'h100, 'h100, 'h100, 'h0FF, 'h010};
    int list_id;
    int sites;

    tiles[0] = layout_tile(4, 6, shapes_a);
    tiles[1] = layout_tile(4, 6, shapes_b);
    start_up();
    check_register_map();

    cfg = random_config(16, 16);
    cfg.pitch = pitches[0];
    cfg_load(cfg, 1'b1);
    list_id = -1;

    for (int n = 0; n < 6; n++) begin
      shapes = (n % 2 == 0) ? shapes_a : shapes_b;

      // Changes are made while the previous list runs, and the list that
      // should take them is sent only after they reached the core.
      if (n > 0) begin
        wait_records(list_id, 1 + int'($urandom_range(sites / 2, 0)));
        repeat ($urandom_range(7, 0)) @(posedge clk_cfg);
        case (n)
          1: begin
            cfg_write(8'h01, pitches[1]);
            for (int i = 0; i < 8; i++) begin
              cfg_write(8'h10 + 8'(i), $urandom_range(100, 1));
            end
            cfg_commit();
          end
          2: begin
            for (int i = 8; i < 16; i++) begin
              cfg_write(8'h10 + 8'(i), $urandom_range(100, 1));
            end
            cfg_write(8'h02, $urandom_range('h1800, 'h400));
          end
          3: cfg_commit();
          4: begin
            random_writes(6);
            cfg_write(8'h01, pitches[4]);
            cfg_commit();
          end
          default: begin
            cfg_write(8'h01, pitches[5]);
            cfg_write(8'h02, $urandom_range('h1800, 'h400));
            cfg_commit();
            random_writes(4);
          end
        endcase
      end

      list.delete();
      for (int d = 0; d < 24; d++) begin
        list.push_back(edge_for_direction(shapes, d % 8, 16, 24, new_edge_id()));
        list[d][36:25] = 12'($urandom_range(4 * core_config.pitch, core_config.pitch));
      end
      sites = list_sites(list, core_config.pitch);
      send_tile(tiles[n % 2]);
      list_id = send_list(list, tiles[n % 2], core_config);
    end

    wait_drained(60000);
    check_quiet_status(1'b0);
    $display("registers: %0d records, %0d status reads", total_records, poll_reads);
    if (total_records < 300) begin
      fail($sformatf("only %0d records, too few to step RECORDS past 0x100", total_records));
    end
  endtask

  // ===========================================================================
  // Test: tolerance table and minimum gradient changed with sites in flight
  // ===========================================================================
  task automatic test_table_change();
    shape_t shapes [$];
    epc_tile tile;
    logic [63:0] list [$];
    config_t loose;
    config_t tight;
    int first;
    int differ;
    int sites;

    tile = layout_tile(4, 6, shapes);
    start_up();
    loose = default_config();
    loose.min_grad = 'h100;
    foreach (loose.tol[i]) begin
      loose.tol[i] = 'h3FF;
    end
    tight = default_config();
    tight.min_grad = 'h3000;
    foreach (tight.tol[i]) begin
      tight.tol[i] = 2 + i;
    end
    cfg_load(loose, 1'b1);

    // list 0 runs into a stopped result stream
    direction_list(shapes, 6, 48, list);
    differ = 0;
    sites = list_sites(list, loose.pitch);
    foreach (list[d]) begin
      for (int i = 0; i < site_count(list[d], loose.pitch); i++) begin
        differ += site_record(tile, list[d], i, loose) != site_record(tile, list[d], i, tight);
      end
    end
    if (differ * 10 < sites * 7) begin
      fail($sformatf("only %0d of %0d sites tell the two tables apart", differ, sites));
    end
    res_ready_override = 1'b1;
    res_ready_value = 1'b0;
    send_tile(tile);
    send_tile(tile);
    first = send_list(list, tile, core_config);
    wait_tiles(2);
    wait_core_cycles(200);

    // new table committed while list 0 holds every credit
    cfg_load(tight, 1'b1);
    direction_list(shapes, 6, 48, list);
    void'(send_list(list, tile, core_config));
    res_ready_override = 1'b0;
    wait_records(first + 1, 1);

    // and back, with the result stream open and list 1 still running
    cfg_load(loose, 1'b1);
    send_tile(tile);
    direction_list(shapes, 6, 48, list);
    void'(send_list(list, tile, core_config));
    wait_drained();
    check_quiet_status(1'b0);
    $display("table change: %0d of %0d sites differ between the tables", differ, sites);
  endtask

  // ===========================================================================
  // Test: core reset alone
  // ===========================================================================
  task automatic status_expect_core_reset();
    logic [31:0] data;
    bit stable;

    repeat (4) @(posedge clk_cfg);
    status_read(8'h04, data, stable);
    if (data !== 32'h0000_0002) begin
      fail($sformatf("STATUS reads %h during a core reset, expected 00000002", data));
    end
    for (int address = 5; address <= 7; address++) begin
      status_read(8'(address), data, stable);
      if (data != 0) begin
        fail($sformatf("counter %0h reads %0d during a core reset", address, data));
      end
    end
  endtask

  task automatic test_core_reset();
    shape_t shapes [$];
    epc_tile tile;
    logic [63:0] list [$];
    config_t cfg;
    int list_id;
    int tiles;

    tile = layout_tile(4, 6, shapes);
    start_up();

    // one update, then a reset in mid-tile with a beat offered
    cfg = random_config(14, 20);
    cfg_load(cfg, 1'b1);
    send_tile(tile);
    direction_list(shapes, 3, 64, list);
    list_id = send_list(list, tile, core_config);
    send_tile(tile);
    wait_records(list_id, 10);
    core_reset_assert(1'b1);

    // register writes must complete while the core is held
    cfg_write(8'h12, $urandom_range(200, 1));
    cfg_write(8'h01, 17);
    status_expect_core_reset();
    cfg_write(8'h03, 0);
    if (rst_core_n) begin
      fail("register writes did not complete while the core was in reset");
    end

    // first cycle after the reset: beats, a descriptor, res_tready and a
    // register read already there
    send_tile(tile);
    direction_list(shapes, 2, 64, list);
    list_id = send_list(list, tile, register_file);
    poll_enable = 1'b0;
    core_reset_release();
    cfg_expect(8'h01, register_file.pitch, 1'b1);
    poll_enable = 1'b1;
    wait_drained();
    check_quiet_status(1'b0);

    // two updates, the second behind the full FIFO, then a reset
    cfg = random_config(14, 20);
    cfg_load(cfg, 1'b1);
    res_ready_override = 1'b1;
    res_ready_value = 1'b0;
    tiles = tiles_accepted;
    send_tile(tile);
    direction_list(shapes, 4, 64, list);
    list_id = send_list(list, tile, core_config);
    wait_tiles(tiles + 1);
    wait_core_cycles(300);
    if (!res_tvalid) begin
      fail("no record offered with res_tready held low");
    end

    // a write held behind a COMMIT is released by the core reset
    held_reset_core = 1'b1;
    cfg_write(8'h03, 0);
    held_write = 1'b1;
    cfg_write(8'h1F, 77);
    wait (held_reset_done);
    held_write = 1'b0;
    wait_core_cycles(20);
    res_ready_override = 1'b0;
    core_reset_release();
    wait_core_cycles(200);
    if (records_accepted != 0) begin
      fail($sformatf("%0d records came out after a reset with nothing sent", records_accepted));
    end

    send_tile(tile);
    direction_list(shapes, 2, 64, list);
    void'(send_list(list, tile, register_file));
    wait_drained();
    check_quiet_status(1'b0);
  endtask

  // ===========================================================================
  // Test: register reset alone
  // ===========================================================================
  task automatic test_cfg_reset();
    shape_t shapes [$];
    epc_tile tile;
    logic [63:0] list [$];
    config_t cfg;
    int list_id;
    logic [31:0] data;
    bit done;

    tile = layout_tile(4, 6, shapes);
    start_up();

    for (int round = 0; round < 2; round++) begin
      // one update before the first reset, two before the second
      cfg = random_config(14, 24);
      cfg_load(cfg, 1'b1);
      send_tile(tile);
      direction_list(shapes, 3, 64, list);
      list_id = send_list(list, tile, core_config);
      wait_records(list_id, 5);

      // reset in a read acknowledge in the first round, and with a write
      // waiting behind a COMMIT in the second
      held_reset_core = 1'b0;
      held_reset_in_read = (round == 0);
      if (round == 1) begin
        cfg_write(8'h03, 0);
      end
      held_write = 1'b1;
      if (round == 1) begin
        cfg_access(1'b1, 8'h11, 32'd5, data, done);
      end
      wait (held_reset_done);
      held_write = 1'b0;
      poll_enable = 1'b0;
      if (cfg_req) begin
        fail("bench left cfg_req high in the register reset");
      end
      repeat (3) @(posedge clk_cfg);

      // the list in flight keeps its configuration; the next takes defaults
      send_tile(tile);
      direction_list(shapes, 2, 64, list);
      void'(send_list(list, tile, default_config()));

      // a request in the first cycle after the release
      cfg_reset_release();
      cfg_expect(8'h00, ID_VALUE, 1'b1);
      poll_enable = 1'b1;
      cfg_expect(8'h01, PITCH_DEFAULT);
      cfg_expect(8'h02, MIN_GRAD_DEFAULT);
      for (int i = 8'h10; i <= 8'h1F; i++) begin
        cfg_expect(8'(i), TOL_DEFAULT);
      end
      wait_drained();
      check_quiet_status(1'b0);
    end

    // both resets overlapping in either order: the core ends with the
    // register file as at the later release, which holds the defaults
    for (int order = 0; order < 2; order++) begin
      cfg = random_config(14, 24);
      cfg_load(cfg, 1'b1);
      poll_enable = 1'b0;
      if (order == 0) begin
        core_reset_assert();
        cfg_reset_assert();
        wait_core_cycles(10);
        core_reset_release();
        cfg_reset_release();
      end else begin
        cfg_reset_assert();
        core_reset_assert();
        wait_core_cycles(10);
        cfg_reset_release();
        core_reset_release();
      end
      poll_enable = 1'b1;
      send_tile(tile);
      direction_list(shapes, 2, 64, list);
      void'(send_list(list, tile, default_config()));
      wait_drained();
      check_quiet_status(1'b0);
    end
  endtask

  // ===========================================================================
  // Test: frame errors
  // ===========================================================================
  task automatic test_frame_error();
    shape_t shapes [$];
    epc_tile tile;
    logic [63:0] list [$];
    logic [63:0] top_rows [$];
    int list_id;

    tile = layout_tile(4, 4, shapes);
    start_up();
    check_quiet_status(1'b0);

    // pix_tlast on beat 700 ends the tile there; only rows 0 to 42 are new
    for (int d = 0; d < 12; d++) begin
      top_rows.push_back(make_descriptor(random_range(100, 1900), random_range(80, 480),
                                         d % 8, random_range(0, 40), d, new_edge_id(), 1'b0));
    end
    send_tile(tile, 701, 700);
    void'(send_list(top_rows, tile, core_config));
    wait_drained();
    check_quiet_status(1'b1);

    // sticky through a good tile
    send_tile(tile);
    direction_list(shapes, 2, 48, list);
    void'(send_list(list, tile, core_config));
    wait_drained();
    check_quiet_status(1'b1);

    // cleared by a core reset
    core_reset_assert();
    wait_core_cycles(10);
    core_reset_release();
    check_quiet_status(1'b0);

    // beat 2047 without pix_tlast still ends the tile
    send_tile(tile, TILE_BEATS, -1);
    direction_list(shapes, 2, 48, list);
    void'(send_list(list, tile, core_config));
    wait_drained();
    check_quiet_status(1'b1);
  endtask

  // ===========================================================================
  // Test: workload on a layout clip
  // ===========================================================================
  task automatic test_workload();
    shape_t shapes [$];
    epc_tile tile;
    logic [63:0] list [$];
    int list_id;
    longint cycles;
    real sustained;
    int directions [8];

    tile = layout_tile(6, 4, shapes);
    start_up();
    clip_edges(shapes, list, 16, 20);
    foreach (list[d]) begin
      directions[int'(list[d][24:22])]++;
    end
    foreach (directions[d]) begin
      if (directions[d] == 0) begin
        fail($sformatf("the clip has no edge of direction %0d", d));
      end
    end

    send_tile(tile);
    wait_tiles(1);
    wait_core_cycles(8);
    list_id = send_list(list, tile, core_config);
    wait_drained();

    cycles = last_record_cycle - first_descriptor_cycle[list_id];
    sustained = 100.0 * 16.0 * real'(list_records_seen[list_id]) / (real'(lanes) * real'(cycles));
    $display("workload: %0d edges, %0d records, lanes %0d", list.size(), list_records_seen[list_id], lanes);
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE sustained_pct %0.2f", sustained);
    check_quiet_status(1'b0);
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================
  initial begin
    #400000.0;
    fail($sformatf("watchdog: test %s still running after 400 us", test_name));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  bit test_finished = 0;

  initial begin
    #0.002;
    if (test_name == "directions") begin
      test_directions();
      test_finished = 1'b1;
    end
  end

  initial begin
    #0.002;
    if (test_name == "backpressure") begin
      test_backpressure();
      test_finished = 1'b1;
    end
  end

  initial begin
    #0.002;
    if (test_name == "empty_clip") begin
      test_empty_clip();
      test_finished = 1'b1;
    end
  end

  initial begin
    #0.002;
    if (test_name == "fit_cases") begin
      test_fit_cases();
      test_finished = 1'b1;
    end
  end

  initial begin
    #0.002;
    if (test_name == "true_offset") begin
      test_true_offset();
      test_finished = 1'b1;
    end
  end

  initial begin
    #0.002;
    if (test_name == "registers") begin
      test_registers();
      test_finished = 1'b1;
    end
  end

  initial begin
    #0.002;
    if (test_name == "table_change") begin
      test_table_change();
      test_finished = 1'b1;
    end
  end

  initial begin
    #0.002;
    if (test_name == "core_reset") begin
      test_core_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    #0.002;
    if (test_name == "cfg_reset") begin
      test_cfg_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    #0.002;
    if (test_name == "frame_error") begin
      test_frame_error();
      test_finished = 1'b1;
    end
  end

  initial begin
    #0.002;
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin
    string known [$] = '{"directions", "backpressure", "empty_clip", "fit_cases", "true_offset",
                         "registers", "table_change", "core_reset", "cfg_reset", "frame_error",
                         "workload"};

    #0.001;
    if (known.find(name) with (name == test_name).size() == 0) begin
      fail($sformatf("unknown test %s", test_name));
      test_finished = 1'b1;
    end
    wait (test_finished);
    poll_enable = 1'b0;
    wait_core_cycles(4);
    $display("%s seed %0d: %0d records checked, %0d pass-through cycles, %0d status reads",
             test_name, seed, total_records, pt_checks, poll_reads);
    $display("%0d SRAM clock edges checked on %0d SRAMs", fakeram_256x64_pkg::clock_checks,
             fakeram_256x64_pkg::checked_instances.num());
    if (pt_checks == 0) begin
      fail("the pass-through was never checked");
    end
    if (core_releases == 0 || cfg_releases == 0) begin
      fail("the release of a reset was never checked");
    end
    if (fakeram_256x64_pkg::clock_checks == 0) begin
      fail("no SRAM clock edge was checked outside the core reset");
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  end

endmodule
