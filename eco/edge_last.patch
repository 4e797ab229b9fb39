diff -ruN a/rtl/epc_edge_fit.sv b/rtl/epc_edge_fit.sv
--- a/rtl/epc_edge_fit.sv
+++ b/rtl/epc_edge_fit.sv
@@ -35,6 +35,7 @@
   localparam int STAGES = 11;
 
   typedef struct packed {
+    logic         edge_last;
     logic [15:0]  edge_id;
     logic [11:0]  site;
     logic [3:0]   tol_class;
@@ -153,6 +154,7 @@
       stage_tag_q[0].clipped <= site_info.clipped;
       stage_tag_q[0].empty <= site_info.empty;
       stage_tag_q[0].last <= site_info.last;
+      stage_tag_q[0].edge_last <= site_info.edge_last;
       min_grad_q[0] <= site_info.min_grad;
       tol_limit_q[0] <= site_info.tol_limit;
       diagonal_q[0] <= site_info.dir[0];
@@ -529,7 +531,7 @@
   logic [9:0]   offset;
   logic         in_tolerance;
   logic         pass;
-  logic [62:0]  record;
+  logic [63:0]  record;
 
   assign final_tag   = stage_tag_q[STAGES-1];
   assign final_steps = {1'b0, position_q, 1'b0} - 6'd15;
@@ -546,6 +548,7 @@
   always_comb begin
     record = '0;
     record[REC_ID_LSB +: 16] = final_tag.edge_id;
+    record[REC_EDGE_LAST_BIT] = final_tag.edge_last;
     if (final_tag.empty) begin
       record[REC_EMPTY_BIT] = 1'b1;
     end else begin
@@ -564,7 +567,7 @@
   // Record register
   // ---------------------------------------------------------------------------
   logic         record_valid_q;
-  logic [62:0]  record_q;
+  logic [63:0]  record_q;
   logic         record_last_q;
 
   always_ff @(posedge clk) begin
@@ -583,7 +586,7 @@
   end
 
   assign rec_valid = record_valid_q;
-  assign rec_data  = {1'b0, record_q};
+  assign rec_data  = record_q;
   assign rec_last  = record_last_q;
 
   // ---------------------------------------------------------------------------
diff -ruN a/rtl/epc_pkg.sv b/rtl/epc_pkg.sv
--- a/rtl/epc_pkg.sv
+++ b/rtl/epc_pkg.sv
@@ -17,7 +17,7 @@
   localparam logic [7:0]  REG_STALLS   = 8'h07;
   localparam logic [7:0]  REG_TOL_BASE = 8'h10;
 
-  localparam logic [31:0] ID_VALUE         = 32'h4550_4301;
+  localparam logic [31:0] ID_VALUE         = 32'h4550_4302;
   localparam logic [11:0] PITCH_DEFAULT    = 12'h010;
   localparam logic [15:0] MIN_GRAD_DEFAULT = 16'h0800;
   localparam logic [9:0]  TOL_DEFAULT      = 10'h020;
@@ -54,7 +54,10 @@
   // ---------------------------------------------------------------------------
   // Site information, issue order from site generator to fit
   // ---------------------------------------------------------------------------
+  // New fields stand at the top of a struct, so that the bits below keep
+  // their indices and the registers of release 1.0 their names.
   typedef struct packed {
+    logic         edge_last;
     logic [15:0]  edge_id;
     logic [11:0]  site;
     logic [3:0]   tol_class;
@@ -79,5 +82,6 @@
   localparam int REC_NO_FIT_BIT  = 60;
   localparam int REC_CLIPPED_BIT = 61;
   localparam int REC_EMPTY_BIT   = 62;
+  localparam int REC_EDGE_LAST_BIT = 63;
 
 endpackage
diff -ruN a/rtl/epc_site_generator.sv b/rtl/epc_site_generator.sv
--- a/rtl/epc_site_generator.sv
+++ b/rtl/epc_site_generator.sv
@@ -343,6 +343,8 @@
     site_entry.edge_id = edge_id_q;
     site_entry.empty   = empty_q;
     site_entry.last    = list_last_q && final_q;
+    // The descriptor's last site, by the pitch in use, or its empty record.
+    site_entry.edge_last = final_q;
     if (!empty_q) begin
       site_entry.site      = site_index_q;
       site_entry.tol_class = class_q;
diff -ruN a/tb/epc_model_pkg.sv b/tb/epc_model_pkg.sv
--- a/tb/epc_model_pkg.sv
+++ b/tb/epc_model_pkg.sv
@@ -12,7 +12,7 @@
   localparam int COORD_MAX        = 2031;
   localparam int PROFILE_POINTS   = 16;
 
-  localparam logic [31:0] ID_VALUE         = 32'h4550_4301;
+  localparam logic [31:0] ID_VALUE         = 32'h4550_4302;
   localparam int          PITCH_DEFAULT    = 'h010;
   localparam int          MIN_GRAD_DEFAULT = 'h0800;
   localparam int          TOL_DEFAULT      = 'h020;
@@ -150,6 +150,14 @@
     return int'(desc[36:25]) / effective_pitch(pitch) + 1;
   endfunction
 
+  // The pitch is the one the list was walked with, not the PITCH register's
+  function automatic bit is_edge_last(logic [63:0] desc, int site, int pitch);
+    if (desc[63]) begin
+      return 1'b1;
+    end
+    return (site + 1) * effective_pitch(pitch) > int'(desc[36:25]);
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Bilinear interpolation at a clamped point
   // ---------------------------------------------------------------------------
@@ -313,6 +321,7 @@
     record = '0;
     record[15:0] = desc[56:41];
     record[62] = 1'b1;
+    record[63] = 1'b1;
     return record;
   endfunction
 
@@ -354,12 +363,15 @@
     /* verilator no_inline_task */
     fit_t fit;
     bit clipped;
+    logic [63:0] record;
 
     if (desc[63]) begin
       return empty_record(desc);
     end
     fit = site_fit(tile, desc, site, cfg, clipped);
-    return pack_record(desc, site, fit, clipped);
+    record = pack_record(desc, site, fit, clipped);
+    record[63] = is_edge_last(desc, site, cfg.pitch);
+    return record;
   endfunction
 
   function automatic int record_offset(logic [63:0] record);
diff -ruN a/tb/epc_tb.sv b/tb/epc_tb.sv
--- a/tb/epc_tb.sv
+++ b/tb/epc_tb.sv
@@ -263,6 +263,7 @@
   class list_job;
     logic [63:0] descriptors [$];
     int          list_id;
+    int          pitch;
   endclass
 
   list_job edge_jobs [$];
@@ -270,12 +271,26 @@
   int      edge_index = 0;
   longint  first_descriptor_cycle [int];
 
+  // Descriptors accepted and not yet closed by a record
+  typedef struct {
+    logic [63:0] descriptor;
+    int          pitch;
+    bit          first;
+    bit          last;
+  } walk_t;
+
+  walk_t   walk_queue [$];
+  int      walk_site = 0;
+  bit      edge_list_open = 0;
+
   always @(posedge clk_core) begin
     if (edge_current != null && edge_tvalid && edge_tready) begin
       if (!first_descriptor_cycle.exists(edge_current.list_id)) begin
         first_descriptor_cycle[edge_current.list_id] = core_cycle;
       end
       descriptors_accepted++;
+      walk_queue.push_back('{edge_tdata, edge_current.pitch, !edge_list_open, edge_tlast});
+      edge_list_open = !edge_tlast;
       edge_index++;
       if (edge_index == edge_current.descriptors.size()) begin
         lists_accepted++;
@@ -326,12 +341,14 @@
   int          truth_offset [int];
 
   function automatic string record_text(logic [63:0] record);
-    return $sformatf("%h (id %h site %0d offset %0d class %0d peak %0d pass %b no_edge %b no_fit %b clipped %b empty %b)",
+    return $sformatf("%h (id %h site %0d offset %0d class %0d peak %0d pass %b no_edge %b no_fit %b clipped %b empty %b edge_last %b)",
                      record, record[15:0], record[27:16], record_offset(record), record[41:38],
-                     record[57:42], record[58], record[59], record[60], record[61], record[62]);
+                     record[57:42], record[58], record[59], record[60], record[61], record[62],
+                     record[63]);
   endfunction
 
   always @(posedge clk_core) begin
+    check_edge_end();
     if (res_tvalid && res_tready) begin
       records_accepted++;
       total_records++;
@@ -407,6 +424,86 @@
     end
   end
 
+  // ===========================================================================
+  // Edge ends from the edge stream and the committed pitch
+  // ===========================================================================
+  // Kept apart from the model: the record that closes a descriptor is worked
+  // out from the descriptors accepted at the port and the pitch their list
+  // was sent with.
+  int edge_end_checks = 0;
+  int edge_end_closed = 0;
+  int previous_list_pitch = -1;
+  int pitch_switches = 0;
+  int hit_one_site = 0;
+  int hit_exact_multiple = 0;
+  int hit_pitch_zero = 0;
+  int hit_length_4095 = 0;
+  int hit_wide_pitch = 0;
+  int hit_empty_mid_list = 0;
+  int hit_held_last = 0;
+  int hit_reset_mid_edge = 0;
+
+  function automatic int walk_pitch(walk_t walk);
+    return (walk.pitch == 0) ? 1 : walk.pitch;
+  endfunction
+
+  function automatic bit walk_closes(walk_t walk, int site);
+    return walk.descriptor[63] || (site + 1) * walk_pitch(walk) > int'(walk.descriptor[36:25]);
+  endfunction
+
+  function automatic void check_edge_end();
+    walk_t walk;
+    bit closes;
+    int length;
+
+    if (!res_tvalid || walk_queue.size() == 0) begin
+      return;
+    end
+    walk = walk_queue[0];
+    closes = walk_closes(walk, walk_site);
+    length = int'(walk.descriptor[36:25]);
+    if (!res_tready) begin
+      hit_held_last += closes && !walk.descriptor[63];
+      return;
+    end
+
+    edge_end_checks++;
+    if (res_tdata[15:0] !== walk.descriptor[56:41] || res_tdata[62] !== walk.descriptor[63] ||
+        (!walk.descriptor[63] && res_tdata[27:16] !== 12'(walk_site))) begin
+      fail($sformatf("record %s, expected site %0d of descriptor %h", record_text(res_tdata), walk_site,
+                     walk.descriptor));
+    end
+    if (res_tdata[63] !== closes) begin
+      fail($sformatf("edge_last %b on site %0d of descriptor %h (length %0d, pitch %0d), expected %b",
+                     res_tdata[63], walk_site, walk.descriptor, length, walk.pitch, closes));
+    end
+    if (res_tlast && !res_tdata[63]) begin
+      fail($sformatf("res_tlast on record %s without edge_last", record_text(res_tdata)));
+    end
+
+    // cases reached at the port
+    if (walk.first && walk_site == 0) begin
+      pitch_switches += previous_list_pitch >= 0 && walk.pitch != previous_list_pitch;
+      previous_list_pitch = walk.pitch;
+    end
+    if (closes && !walk.descriptor[63]) begin
+      hit_one_site += walk_site == 0;
+      hit_exact_multiple += length > 0 && length % walk_pitch(walk) == 0;
+      hit_pitch_zero += walk.pitch == 0;
+      hit_length_4095 += length == 4095 && walk.pitch == 1;
+      hit_wide_pitch += walk.pitch >= 2048 && walk_site > 0;
+    end
+    hit_empty_mid_list += walk.descriptor[63] && !walk.first && !walk.last;
+
+    edge_end_closed += closes;
+    if (closes) begin
+      void'(walk_queue.pop_front());
+      walk_site = 0;
+    end else begin
+      walk_site++;
+    end
+  endfunction
+
   // Offset against the true edge position, independent of the model's fit
   function automatic void check_truth(logic [63:0] record);
     int truth;
@@ -758,6 +855,12 @@
     expected_last.delete();
     expected_descriptor_end.delete();
     expected_list.delete();
+    if (walk_queue.size() > 0 && walk_site > 0 && !walk_queue[0].descriptor[63]) begin
+      hit_reset_mid_edge++;
+    end
+    walk_queue.delete();
+    walk_site = 0;
+    edge_list_open = 1'b0;
     beats_accepted = 0;
     tiles_accepted = 0;
     descriptors_accepted = 0;
@@ -960,6 +1063,7 @@
     job = new();
     job.descriptors = descriptors;
     job.list_id = next_list_id++;
+    job.pitch = cfg.pitch;
     foreach (descriptors[d]) begin
       sites = site_count(descriptors[d], cfg.pitch);
       for (int i = 0; i < sites; i++) begin
@@ -2032,6 +2136,144 @@
   endtask
 
   // ===========================================================================
+  // Test: edge_last at the ends of the walk
+  // ===========================================================================
+  function automatic logic [63:0] sized_edge(shape_t shapes [$], int dir, int length);
+    logic [63:0] desc;
+
+    desc = edge_for_direction(shapes, dir, 16, 24, new_edge_id());
+    desc[36:25] = 12'(length);
+    return desc;
+  endfunction
+
+  function automatic logic [63:0] empty_edge();
+    return make_descriptor(int'($urandom_range(2047, 0)), int'($urandom_range(2047, 0)),
+                           int'($urandom_range(7, 0)), int'($urandom_range(4095, 0)),
+                           int'($urandom_range(15, 0)), new_edge_id(), 1'b1);
+  endfunction
+
+  function automatic void sized_list(shape_t shapes [$], int lengths [$], ref logic [63:0] list [$]);
+    list.delete();
+    foreach (lengths[n]) begin
+      list.push_back(sized_edge(shapes, n % 8, lengths[n]));
+    end
+  endfunction
+
+  // Waits for a record of the running list first, so that the new pitch is
+  // taken by the list sent next and by no other.
+  task automatic commit_pitch(int list_id, int pitch);
+    wait_records(list_id, 1);
+    cfg_write(8'h01, 32'(pitch));
+    cfg_commit();
+  endtask
+
+  task automatic test_edge_last();
+    shape_t shapes [$];
+    epc_tile tile;
+    logic [63:0] list [$];
+    logic [63:0] extra [$];
+    logic [63:0] reset_list [$];
+    int list_id;
+    int sites;
+    int sites_after_commit;
+    bit restart_done;
+    int pitch_change;
+    int reset_mid_edge;
+
+    tile = layout_tile(4, 6, shapes);
+    start_up();
+    res_pacing = '{30, 20, 10, 60};
+
+    // pitch 16 from reset, with an empty descriptor inside
+    sized_list(shapes, '{0, 15, 16, 17, 47, 48, 64, 100}, list);
+    list.insert(4, empty_edge());
+    direction_list(shapes, 4, 64, extra);
+    list = {list, extra};
+    sites = list_sites(list, core_config.pitch);
+    send_tile(tile);
+    list_id = send_list(list, tile, core_config);
+
+    // PITCH 24 committed with the list stopped by a full result FIFO
+    wait_records(list_id, 20);
+    res_ready_override = 1'b1;
+    res_ready_value = 1'b0;
+    wait_core_cycles(100);
+    cfg_write(8'h01, 32'd24);
+    cfg_commit();
+
+    // At most 16 sites hold credits, so the rest are issued after the update
+    sites_after_commit = sites - list_records_seen[list_id] - 16;
+    wait_core_cycles(20);
+    res_ready_override = 1'b0;
+
+    // pitch 24, then PITCH 0 committed while that list runs
+    sized_list(shapes, '{0, 23, 24, 40, 48, 72, 25}, list);
+    send_tile(tile);
+    list_id = send_list(list, tile, core_config);
+    commit_pitch(list_id, 0);
+
+    // pitch 0, walked at 1
+    sized_list(shapes, '{0, 1, 2, 7, 16, 31}, list);
+    list.insert(2, empty_edge());
+    list.insert(5, empty_edge());
+    send_tile(tile);
+    list_id = send_list(list, tile, core_config);
+    commit_pitch(list_id, 1);
+
+    // the longest walk at the smallest pitch
+    sized_list(shapes, '{4095, 3}, list);
+    send_tile(tile);
+    list_id = send_list(list, tile, core_config);
+    commit_pitch(list_id, 4095);
+
+    // (i + 1) * P needs 13 bits at the widest pitches
+    sized_list(shapes, '{4095, 4094, 0, 2048}, list);
+    send_tile(tile);
+    list_id = send_list(list, tile, core_config);
+    commit_pitch(list_id, 2048);
+
+    sized_list(shapes, '{4095, 2048, 2047, 4094}, list);
+    send_tile(tile);
+    list_id = send_list(list, tile, core_config);
+    commit_pitch(list_id, 16);
+    wait_drained();
+
+    // core reset with the first edge part walked and the next tile loading
+    res_pacing = PACE_FULL;
+    sized_list(shapes, '{4095, 40, 0}, reset_list);
+    send_tile(tile);
+    send_tile(tile);
+    list_id = send_list(reset_list, tile, core_config);
+    wait_records(list_id, 40);
+    res_ready_override = 1'b1;
+    res_ready_value = 1'b0;
+    wait_core_cycles(30);
+    core_reset_assert(1'b1);
+    wait_core_cycles(10);
+    res_ready_override = 1'b0;
+    core_reset_release();
+
+    // both senders start again from the beginning of the tile and the list
+    send_tile(tile);
+    list_id = send_list(reset_list, tile, core_config);
+    wait_drained();
+    restart_done = list_records_seen[list_id] == list_sites(reset_list, core_config.pitch);
+    check_quiet_status(1'b0);
+
+    pitch_change = (sites_after_commit > 0) ? pitch_switches : 0;
+    reset_mid_edge = restart_done ? hit_reset_mid_edge : 0;
+    $display("edge_last cases: one site %0d, exact multiple %0d, PITCH 0 %0d, length 4095 at pitch 1 %0d, wide pitch %0d",
+             hit_one_site, hit_exact_multiple, hit_pitch_zero, hit_length_4095, hit_wide_pitch);
+    $display("edge_last cases: empty mid-list %0d, pitch change %0d (%0d sites issued after it), last record held %0d, reset mid-edge %0d",
+             hit_empty_mid_list, pitch_change, sites_after_commit, hit_held_last, reset_mid_edge);
+    if (hit_one_site == 0 || hit_exact_multiple == 0 || hit_pitch_zero == 0 || hit_length_4095 == 0 ||
+        hit_wide_pitch == 0 || hit_empty_mid_list == 0 || pitch_change == 0 || hit_held_last == 0 ||
+        reset_mid_edge == 0) begin
+      fail("the edge_last test did not reach every case");
+    end
+  endtask
+
+  // ===========================================================================
   // Run
   // ===========================================================================
   initial begin
@@ -2132,9 +2374,17 @@
   end
 
   initial begin
+    #0.002;
+    if (test_name == "edge_last") begin
+      test_edge_last();
+      test_finished = 1'b1;
+    end
+  end
+
+  initial begin
     string known [$] = '{"directions", "backpressure", "empty_clip", "fit_cases", "true_offset",
                          "registers", "table_change", "core_reset", "cfg_reset", "frame_error",
-                         "workload"};
+                         "workload", "edge_last"};
 
     #0.001;
     if (known.find(name) with (name == test_name).size() == 0) begin
@@ -2148,9 +2398,17 @@
              test_name, seed, total_records, pt_checks, poll_reads);
     $display("%0d SRAM clock edges checked on %0d SRAMs", fakeram_256x64_pkg::clock_checks,
              fakeram_256x64_pkg::checked_instances.num());
+    $display("%0d records checked against the edge stream, %0d closed a descriptor", edge_end_checks,
+             edge_end_closed);
     if (pt_checks == 0) begin
       fail("the pass-through was never checked");
     end
+    if (total_records > 0 && edge_end_closed == 0) begin
+      fail("no record was checked for edge_last");
+    end
+    if (walk_queue.size() > 0) begin
+      fail($sformatf("%0d accepted descriptors were never closed by a record", walk_queue.size()));
+    end
     if (core_releases == 0 || cfg_releases == 0) begin
       fail("the release of a reset was never checked");
     end
