diff --git a/design.json b/design.json
index d2fa425..dabc08d 100644
--- a/design.json
+++ b/design.json
@@ -88,7 +88,7 @@
       "+test=reset_tap",
       "+test=reset_core",
       "+test=reset_ring",
-      "+test=backpressure",
+      "+test=backpressure +carry",
       "+test=lanes_and_ring"
     ]
   },
diff --git a/rtl/control_regs.sv b/rtl/control_regs.sv
index fb2b9e0..761e63d 100644
--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -52,10 +52,12 @@ module control_regs
   input  logic         ev_install,
   input  logic         ev_refused,
   input  logic         ev_rep_unmatched,
-  input  logic         ev_cm_other
+  input  logic         ev_cm_other,
+  input  logic         ev_gap,
+  input  logic         ev_behind
 );
 
-  localparam int COUNTERS = 14;
+  localparam int COUNTERS = 16;
 
   // RING HANDSHAKE
   logic        req_sync;
@@ -197,7 +199,7 @@ module control_regs
   logic [COUNTERS-1:0][31:0] counters;
   logic [COUNTERS-1:0]       low_full;
 
-  assign events = {ev_cm_other, ev_rep_unmatched, ev_refused, ev_install, ev_cm_retry, ev_cm_req, ev_miss,
+  assign events = {ev_behind, ev_gap, ev_cm_other, ev_rep_unmatched, ev_refused, ev_install, ev_cm_retry, ev_cm_req, ev_miss,
                    ev_record, ev_seqerr_b, ev_seqerr_a, ev_drop_b, ev_drop_a, ev_desc_b, ev_desc_a};
 
   for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
@@ -303,6 +305,12 @@ module control_regs
       REG_CM_OTHER: begin
         read_value = counters[13];
       end
+      REG_GAPS: begin
+        read_value = counters[14];
+      end
+      REG_BEHIND: begin
+        read_value = counters[15];
+      end
       default: begin
         read_value = '0;
       end
diff --git a/rtl/flow_stitcher.sv b/rtl/flow_stitcher.sv
index a40897a..8873125 100644
--- a/rtl/flow_stitcher.sv
+++ b/rtl/flow_stitcher.sv
@@ -320,6 +320,8 @@ module flow_stitcher #(
   logic         record_valid;
   logic [127:0] record_data;
   logic         record_taken;
+  logic         gap_taken;
+  logic         behind_taken;
 
   conn_update u_conn_update (
     .clk           (core_clk),
@@ -348,7 +350,9 @@ module flow_stitcher #(
     .rec_valid    (rec_valid),
     .rec_data     (rec_data),
     .rec_ready    (rec_ready),
-    .record_taken (record_taken)
+    .record_taken (record_taken),
+    .gap_taken    (gap_taken),
+    .behind_taken (behind_taken)
   );
 
   // RING AND REGISTERS
@@ -416,7 +420,9 @@ module flow_stitcher #(
     .ev_install       (ev_install),
     .ev_refused       (ev_refused),
     .ev_rep_unmatched (ev_rep_unmatched),
-    .ev_cm_other      (ev_cm_other)
+    .ev_cm_other      (ev_cm_other),
+    .ev_gap           (gap_taken),
+    .ev_behind        (behind_taken)
   );
 
   // PASS-THROUGH
diff --git a/rtl/fs_pkg.sv b/rtl/fs_pkg.sv
index ab9b4e3..daaa8ef 100644
--- a/rtl/fs_pkg.sv
+++ b/rtl/fs_pkg.sv
@@ -222,9 +222,11 @@ package fs_pkg;
   localparam logic [5:0] REG_REFUSED       = 6'h1B;
   localparam logic [5:0] REG_REP_UNMATCHED = 6'h1C;
   localparam logic [5:0] REG_CM_OTHER      = 6'h1D;
+  localparam logic [5:0] REG_GAPS          = 6'h1E;
+  localparam logic [5:0] REG_BEHIND        = 6'h1F;
 
   // register reset values
-  localparam logic [31:0] RESET_ID           = 32'h4653_0001;
+  localparam logic [31:0] RESET_ID           = 32'h4653_0002;
   localparam logic [31:0] RESET_HASH_SEED    = 32'h9E37_79B9;
   localparam logic [7:0]  RESET_IDLE_TIMEOUT = 8'd108;
   localparam logic [7:0]  RESET_REQ_TIMEOUT  = 8'h80;
diff --git a/rtl/record_out.sv b/rtl/record_out.sv
index 50a86a0..4b4ce84 100644
--- a/rtl/record_out.sv
+++ b/rtl/record_out.sv
@@ -10,7 +10,9 @@ module record_out
   output logic         rec_valid,
   output logic [127:0] rec_data,
   input  logic         rec_ready,
-  output logic         record_taken   // one cycle after each transfer
+  output logic         record_taken,  // one cycle after each transfer
+  output logic         gap_taken,     // the same, for a record with PSN status GAP
+  output logic         behind_taken   // the same, for a record with PSN status BEHIND
 );
 
   localparam int STORE_DEPTH = QUEUE_DEPTH - 1;
@@ -100,12 +102,16 @@ module record_out
       store_count <= '0;
       queue_count <= '0;
       record_taken <= 1'b0;
+      gap_taken <= 1'b0;
+      behind_taken <= 1'b0;
     end else begin
       read_index <= rec_ready ? advance_read_index : stall_read_index;
       write_index <= rec_ready ? advance_write_index : stall_write_index;
       store_count <= rec_ready ? advance_store_count : stall_store_count;
       queue_count <= rec_ready ? ready_queue_count : stall_queue_count;
       record_taken <= rec_valid && rec_ready;
+      gap_taken <= rec_valid && rec_ready && (rec_data[FLOW_STATUS_LSB +: 2] == STATUS_GAP);
+      behind_taken <= rec_valid && rec_ready && (rec_data[FLOW_STATUS_LSB +: 2] == STATUS_BEHIND);
     end
   end
 
diff --git a/tb/flow_stitcher_tb.sv b/tb/flow_stitcher_tb.sv
index 024cc4d..d8b2160 100644
--- a/tb/flow_stitcher_tb.sv
+++ b/tb/flow_stitcher_tb.sv
@@ -113,6 +113,8 @@ module flow_stitcher_tb;
   lane_queue     lane_b_queue;
   rng            chooser;
   realtime       watchdog_ns = 200000.0;
+  realtime       watchdog_more = 0.0;  // time of a further test in the same run
+  bit            carry_after = $test$plusargs("carry");
   bit            started = 0;
   bit            ts_base_set = 0;
 
@@ -133,11 +135,12 @@ module flow_stitcher_tb;
   );
 
   ring_master u_ring (
-    .ring_clk  (ring_clk),
-    .in_data   (ring_in_data),
-    .in_valid  (ring_in_valid),
-    .out_data  (ring_out_data),
-    .out_valid (ring_out_valid)
+    .ring_clk   (ring_clk),
+    .core_cycle (core_cycle),
+    .in_data    (ring_in_data),
+    .in_valid   (ring_in_valid),
+    .out_data   (ring_out_data),
+    .out_valid  (ring_out_valid)
   );
 
   // REPORTING
@@ -147,6 +150,8 @@ module flow_stitcher_tb;
       fail($sformatf("%0d frames on ring_out were cut short", u_ring.broken));
     $display("test %s: %0d records checked, %0d descriptors sent on lane A and %0d on lane B", test_name,
              scoreboard.records_total, u_lane_a.completed, u_lane_b.completed);
+    $display("test %s: %0d records with status GAP and %0d with status BEHIND taken", test_name,
+             scoreboard.gaps_total, scoreboard.behind_total);
     $display("FIGURE cycles %0d", core_cycle);
     if (errors + scoreboard.errors == 0) begin
       $display("test %s: no errors", test_name);
@@ -171,8 +176,8 @@ module flow_stitcher_tb;
 
   initial begin
     wait (started);
-    #(watchdog_ns);
-    fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
+    #(watchdog_ns + watchdog_more);
+    fail($sformatf("watchdog after %0.0f ns", watchdog_ns + watchdog_more));
     finish_bench();
   end
 
@@ -389,6 +394,8 @@ module flow_stitcher_tb;
   int            ring_asked = 0;
   int            ring_answered = 0;
   bit [31:0]     ring_value;
+  longint        ring_handover_cycle;  // core cycle count when the last access was handed over
+  longint        ring_answer_cycle;    // the same when its answer was launched
 
   // One process makes every register access, so that its code stands once
   initial begin
@@ -399,7 +406,11 @@ module flow_stitcher_tb;
       wait (ring_requests.size() > 0);
       r = ring_requests.pop_front();
       u_ring.send_frame(1'b0, 7'd0, r.write, 1'b0, r.address, r.data);
+      // the node hands the request over one ring cycle after its sixth byte
+      @(posedge ring_clk);
+      ring_handover_cycle = core_cycle;
       u_ring.receive(f, 4000);
+      ring_answer_cycle = f.core_cycle;
       value = 0;
       if (f.cycle < 0) begin
         fail($sformatf("no ring answer to %s of address %h", r.write ? "write" : "read", r.address));
@@ -445,8 +456,9 @@ module flow_stitcher_tb;
   endtask
 
   task automatic check_counters(string what = "");
-    for (int a = REG_DESC_A; a <= REG_CM_OTHER; a++)
+    for (int a = REG_DESC_A; a <= REG_BEHIND; a++)
       reg_check(6'(a), what);
+    $display("counters %s: GAPS and BEHIND read against %0d and %0d", what, scoreboard.gaps_taken, scoreboard.behind_taken);
   endtask
 
   task automatic set_idle_timeout(bit [7:0] steps);
@@ -649,8 +661,8 @@ module flow_stitcher_tb;
   `include "stitch_tests.sv"
 
   // Each run is a process of its own, which keeps the compiled code of each one small
-  string test_names[13] = '{"basic", "workload", "forwarding", "cm", "psn", "skew", "flush", "reset_tap",
-                            "reset_core", "reset_ring", "backpressure", "lanes_and_ring", "retry_carry"};
+  string test_names[14] = '{"basic", "workload", "forwarding", "cm", "psn", "skew", "flush", "reset_tap",
+                            "reset_core", "reset_ring", "backpressure", "lanes_and_ring", "retry_carry", "carry"};
   int    selected = -2;
 
   initial begin
@@ -715,7 +727,12 @@ module flow_stitcher_tb;
 
   initial begin
     wait (selected == 10);
+    // The sign-off bench has twelve runs at most, so its backpressure run goes on with the carry
+    if (carry_after)
+      watchdog_more = 400000;
     test_backpressure();
+    if (carry_after)
+      test_carry();
     finish_bench();
   end
 
@@ -731,6 +748,12 @@ module flow_stitcher_tb;
     finish_bench();
   end
 
+  initial begin
+    wait (selected == 13);
+    test_carry();
+    finish_bench();
+  end
+
   // MAIN
 
   initial begin
diff --git a/tb/ring_master.sv b/tb/ring_master.sv
index c252dfb..d6cb3e4 100644
--- a/tb/ring_master.sv
+++ b/tb/ring_master.sv
@@ -1,5 +1,6 @@
 module ring_master (
   input  logic       ring_clk,
+  input  longint     core_cycle,
   output logic [7:0] in_data,
   output logic       in_valid,
   input  logic [7:0] out_data,
@@ -10,6 +11,8 @@ module ring_master (
   ring_frame_t frames[$];        // frames seen on ring_out
   bit [7:0]    partial[$];
   longint      partial_cycle;
+  longint      partial_core_cycle;
+  longint      edge_core_cycle;  // core cycle count at the previous rising edge
   longint      cycle;
   int          broken;           // output frames cut short
   bit          in_reset;         // bench view of the ring reset, set by the top
@@ -21,6 +24,7 @@ module ring_master (
     in_data = 0;
     in_valid = 0;
     cycle = 0;
+    edge_core_cycle = 0;
     broken = 0;
     in_reset = 1;
     trace = $test$plusargs("ring_trace");
@@ -33,14 +37,17 @@ module ring_master (
     if (trace && (in_valid || out_valid))
       $display("ring cycle %0d: in %b %h out %b %h", cycle, in_valid, in_data, out_valid, out_data);
     if (out_valid === 1'b1) begin
-      if (partial.size() == 0)
+      if (partial.size() == 0) begin
         partial_cycle = cycle;
+        partial_core_cycle = edge_core_cycle;
+      end
       partial.push_back(out_data);
       if (partial.size() == 6) begin
         ring_frame_t f;
         foreach (f.bytes[i])
           f.bytes[i] = partial[i];
         f.cycle = partial_cycle;
+        f.core_cycle = partial_core_cycle;
         frames.push_back(f);
         partial.delete();
       end
@@ -51,6 +58,7 @@ module ring_master (
       end
       partial.delete();
     end
+    edge_core_cycle = core_cycle;
   end
 
   // SENDING
@@ -126,6 +134,7 @@ module ring_master (
     #0.1;
     if (frames.size() == 0) begin
       f.cycle = -1;
+      f.core_cycle = -1;
       return;
     end
     f = frames.pop_front();
diff --git a/tb/stitch_model.sv b/tb/stitch_model.sv
index e68be15..2fb517e 100644
--- a/tb/stitch_model.sv
+++ b/tb/stitch_model.sv
@@ -90,14 +90,16 @@ package stitch_model_pkg;
   localparam bit [5:0] REG_REFUSED       = 6'h1B;
   localparam bit [5:0] REG_REP_UNMATCHED = 6'h1C;
   localparam bit [5:0] REG_CM_OTHER      = 6'h1D;
+  localparam bit [5:0] REG_GAPS          = 6'h1E;
+  localparam bit [5:0] REG_BEHIND        = 6'h1F;
 
-  localparam bit [31:0] ID_VALUE          = 32'h4653_0001;
+  localparam bit [31:0] ID_VALUE          = 32'h4653_0002;
   localparam bit [31:0] SEED_RESET        = 32'h9E37_79B9;
   localparam bit [7:0]  IDLE_RESET        = 8'd108;
   localparam bit [31:0] REQ_TIMEOUT_RESET = 32'h0014_0080;
 
   // counter index is the address less 0x10
-  localparam int COUNTERS = 14;
+  localparam int COUNTERS = 16;
 
   typedef enum int {
     CLASS_FIRST, CLASS_MIDDLE, CLASS_LAST, CLASS_ONLY, CLASS_RESPONSE, CLASS_OTHER
@@ -302,7 +304,7 @@ package stitch_model_pkg;
           mask = 32'h00FF_FFFF;
         end
         default: begin
-          if (address >= REG_DESC_A && address <= REG_CM_OTHER)
+          if (address >= REG_DESC_A && address <= REG_BEHIND)
             value = counter[address - REG_DESC_A];
         end
       endcase
@@ -649,6 +651,7 @@ package stitch_model_pkg;
   typedef struct {
     bit [7:0] bytes[6];
     longint   cycle;         // ring cycle of the first byte
+    longint   core_cycle;    // core cycle count at the ring edge that launched the first byte
   } ring_frame_t;
 
   function automatic string describe(desc_t d);
@@ -957,6 +960,14 @@ package stitch_model_pkg;
     desc_t        desc;
   } kept_record_t;
 
+  // Taken counts as the counters show them from a core cycle on
+  typedef struct {
+    longint cycle;
+    longint records;
+    longint gaps;
+    longint behind;
+  } count_step_t;
+
   // Puts sent descriptors in merge order, runs them through the model and compares the records
   class stitch_checker;
     stitch_model  model;
@@ -967,6 +978,11 @@ package stitch_model_pkg;
     int           slack_down[COUNTERS];
     longint       records_taken;         // since the last core reset
     longint       records_total;
+    longint       gaps_taken;            // records taken with status GAP, since the last core reset
+    longint       behind_taken;          // the same with status BEHIND
+    longint       gaps_total;
+    longint       behind_total;
+    count_step_t  count_steps[$];
     longint       last_record_cycle;
     longint       last_sent_cycle;
     int           unexpected_records;
@@ -997,6 +1013,11 @@ package stitch_model_pkg;
       model = m;
       records_taken = 0;
       records_total = 0;
+      gaps_taken = 0;
+      behind_taken = 0;
+      gaps_total = 0;
+      behind_total = 0;
+      count_steps.push_back('{cycle: 0, records: 0, gaps: 0, behind: 0});
       last_record_cycle = 0;
       last_sent_cycle = 0;
       unexpected_records = 0;
@@ -1089,6 +1110,10 @@ package stitch_model_pkg;
       model.reset();
       clear_slack();
       records_taken = 0;
+      gaps_taken = 0;
+      behind_taken = 0;
+      count_steps.delete();
+      count_steps.push_back('{cycle: now_cycle, records: 0, gaps: 0, behind: 0});
       have_last = 0;
       // descriptors that had just reached a lane may still be counted after the reset
       slack_up[0] += recent;
@@ -1228,6 +1253,19 @@ package stitch_model_pkg;
       entry_t held[$];
       records_taken++;
       records_total++;
+      if (seen.status == ST_GAP) begin
+        gaps_taken++;
+        gaps_total++;
+      end
+      if (seen.status == ST_BEHIND) begin
+        behind_taken++;
+        behind_total++;
+      end
+      // A record taken at edge n shows in the counters from the bench's cycle n + 2 on, one edge for
+      // the event flag and one for the counter
+      count_steps.push_back('{cycle: cycle + 2, records: records_taken, gaps: gaps_taken, behind: behind_taken});
+      if (count_steps.size() > 4096)
+        void'(count_steps.pop_front());
       last_record_cycle = cycle;
       match = -1;
       foreach (order[i]) begin
@@ -1270,10 +1308,14 @@ package stitch_model_pkg;
       longint    hi;
       int        index;
       model.read_register(address, expected, mask);
-      if (address >= REG_DESC_A && address <= REG_CM_OTHER) begin
+      if (address >= REG_DESC_A && address <= REG_BEHIND) begin
         index = address - REG_DESC_A;
         if (address == REG_RECORDS)
           expected = 32'(records_taken);
+        if (address == REG_GAPS)
+          expected = 32'(gaps_taken);
+        if (address == REG_BEHIND)
+          expected = 32'(behind_taken);
         lo = longint'(expected) - slack_down[index];
         hi = longint'(expected) + slack_up[index];
         if (longint'(value) < lo || longint'(value) > hi)
@@ -1285,6 +1327,45 @@ package stitch_model_pkg;
       return "";
     endfunction
 
+    function longint step_count(count_step_t step, bit [5:0] address);
+      case (address)
+        REG_RECORDS: return step.records;
+        REG_GAPS:    return step.gaps;
+        default:     return step.behind;
+      endcase
+    endfunction
+
+    // Checks a read of RECORDS, GAPS or BEHIND made while records are taken. The value must be the
+    // count shown in some core cycle from the hand-over to the launch of the answer. Sets moved when
+    // the count changed in that span.
+    function string check_in_flight(bit [5:0] address, bit [31:0] value, longint from_cycle, longint to_cycle,
+                                    string what, output bit moved);
+      longint first;
+      longint last;
+      int     start;
+      bit     found;
+      moved = 0;
+      start = -1;
+      foreach (count_steps[i])
+        if (count_steps[i].cycle <= from_cycle)
+          start = i;
+      if (start < 0)
+        return $sformatf("bench: no taken count is kept for core cycle %0d", from_cycle);
+      first = step_count(count_steps[start], address);
+      last = first;
+      found = 32'(first) == value;
+      for (int i = start + 1; i < count_steps.size() && count_steps[i].cycle <= to_cycle; i++) begin
+        last = step_count(count_steps[i], address);
+        if (32'(last) == value)
+          found = 1;
+      end
+      moved = last != first;
+      if (!found)
+        return $sformatf("register %h %s reads %0d (%h), but the count from core cycle %0d to %0d ran from %0d to %0d",
+                         address, what, value, value, from_cycle, to_cycle, first, last);
+      return "";
+    endfunction
+
     // Compares a kept record with fields that a run states; a negative value is not compared
     function string expect_record(int tag, bit [1:0] status, int latency_valid, longint latency, int gap);
       foreach (kept[i]) begin
diff --git a/tb/stitch_tests.sv b/tb/stitch_tests.sv
index efd3586..1373549 100644
--- a/tb/stitch_tests.sv
+++ b/tb/stitch_tests.sv
@@ -194,6 +194,71 @@
       @(posedge core_clk);
   endtask
 
+  // PSN STATUS COUNTERS
+
+  int moving_reads[64];   // per address, in-flight reads whose count changed between hand-over and answer
+
+  task automatic read_in_flight(bit [5:0] address, string what);
+    bit [31:0] value;
+    bit        moved;
+    string     message;
+    reg_read(address, value);
+    message = scoreboard.check_in_flight(address, value, ring_handover_cycle, ring_answer_cycle, what, moved);
+    if (message != "")
+      fail(message);
+    if (moved)
+      moving_reads[address]++;
+  endtask
+
+  // Reads GAPS, BEHIND and RECORDS in turn while traffic runs, with a write to GAPS or BEHIND now and
+  // then, and returns at cycle end_cycle. Every read must give a count that existed while it was made.
+  // With need_moves the traffic must step GAPS and BEHIND during some of these reads.
+  task automatic counters_in_traffic(longint end_cycle, string what, bit need_moves = 0);
+    bit [5:0]  addresses[5] = '{REG_GAPS, REG_BEHIND, REG_RECORDS, REG_GAPS, REG_BEHIND};
+    bit [31:0] patterns[4] = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'h8001_0000};
+    int        reads;
+    int        writes;
+    int        k;
+    int        moved_before[64];
+    reads = 0;
+    writes = 0;
+    k = 0;
+    moved_before = moving_reads;
+    while (core_cycle + 400 < end_cycle) begin
+      if (k % 7 == 6) begin
+        reg_write(writes % 2 ? REG_BEHIND : REG_GAPS, patterns[(writes / 2) % 4]);
+        writes++;
+      end else begin
+        read_in_flight(addresses[k % 5], what);
+        reads++;
+      end
+      k++;
+    end
+    while (core_cycle < end_cycle)
+      @(posedge core_clk);
+    $display("counter reads %s: %0d reads and %0d writes, the count moved during %0d reads of GAPS, %0d of BEHIND and %0d of RECORDS",
+             what, reads, writes, moving_reads[REG_GAPS] - moved_before[REG_GAPS], moving_reads[REG_BEHIND] - moved_before[REG_BEHIND],
+             moving_reads[REG_RECORDS] - moved_before[REG_RECORDS]);
+    if (need_moves && (moving_reads[REG_GAPS] == moved_before[REG_GAPS] || moving_reads[REG_BEHIND] == moved_before[REG_BEHIND]))
+      fail($sformatf("bench: no read of GAPS or of BEHIND %s met a record of its status in flight", what));
+  endtask
+
+  // Reads ID, then waits until cycles have passed since the call
+  task automatic check_id_within(int cycles, string what);
+    longint from;
+    from = core_cycle;
+    reg_check(REG_ID, what);
+    while (core_cycle < from + cycles)
+      @(posedge core_clk);
+  endtask
+
+  // A run that counts on GAP and BEHIND records stops when it has taken none
+  function automatic void expect_status_records(string what);
+    if (scoreboard.gaps_taken == 0 || scoreboard.behind_taken == 0)
+      fail($sformatf("bench: %0d GAP and %0d BEHIND records taken %s, both must be above 0",
+                     scoreboard.gaps_taken, scoreboard.behind_taken, what));
+  endfunction
+
   // BASIC
 
   task automatic test_basic();
@@ -319,7 +384,7 @@
     scoreboard.latency_tracking = 1;
     traffic_start(1'b0, 9000, 0, 71);
     traffic_start(1'b1, 9000, 0, 71);
-    wait_cycles(2500);
+    counters_in_traffic(core_cycle + 2500, "in the workload");
 
     // backlog in both reorder buffers
     scoreboard.latency_tracking = 0;
@@ -349,6 +414,7 @@
     reg_read(REG_DROP_A, drop_a);
     reg_read(REG_DROP_B, drop_b);
     check_counters("after the workload");
+    expect_status_records("in the workload");
 
     drain_rate = drained_records * 1000 / (drain_end - release_cycle);
     $display("drain: %0d records in %0d cycles after rec_ready rose", drained_records, drain_end - release_cycle);
@@ -1378,7 +1444,35 @@
     send(source.lane_of(ci, endpoint), source.data_desc(ci, endpoint, opcode, psn), 0, 0, tag);
   endtask
 
+  // Both lanes send requests at full rate that are by turns GAP and BEHIND, while GAPS, BEHIND and
+  // RECORDS are read
+  task automatic tc_status_counters_in_flight();
+    int        tag;
+    int        conn_of[2] = '{0, 1};
+    case_begin("tc_status_counters_in_flight");
+    settle();
+    for (int lane = 0; lane < 2; lane++) begin
+      int        ci;
+      bit        endpoint;
+      bit [23:0] next;
+      ci = conn_of[lane];
+      endpoint = source.endpoint_on(ci, lane[0]);
+      next = model.halves[model_id(ci)][endpoint].expected;
+      for (int k = 0; k < 300; k++) begin
+        send_psn(ci, endpoint, OP_WRITE_ONLY, next + 24'd1, tag);
+        send_psn(ci, endpoint, OP_SEND_ONLY, next, tag);
+        next += 24'd2;
+      end
+      source.conns[ci].next_psn[endpoint] = next;
+    end
+    counters_in_traffic(core_cycle + 1800, "in GAP and BEHIND streams", 1);
+    settle();
+    check_counters("after GAP and BEHIND streams");
+    case_end();
+  endtask
+
   task automatic test_psn();
+    bit [31:0] patterns[4] = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_0001, 32'h0001_0000};
     int        tag;
     int        tags[16];
     bit [23:0] p;
@@ -1547,6 +1641,108 @@
     expect_kept(tag, ST_GAP, 0, 0, 255, "gap count after 261 gaps");
 
     check_counters("after the PSN cases");
+    expect_status_records("in the PSN cases");
+
+    // writes to GAPS and BEHIND are answered with their data and change nothing
+    foreach (patterns[i]) begin
+      reg_write(REG_GAPS, patterns[i]);
+      reg_write(REG_BEHIND, ~patterns[i]);
+    end
+    check_counters("after writes to GAPS and BEHIND");
+
+    tc_status_counters_in_flight();
+  endtask
+
+  // COUNTER CARRY
+
+  // Queues GAP and BEHIND requests on connections first and first + 1, one lane each, with the counts
+  // split between the lanes. Each request is a GAP or a BEHIND against the model's expected PSN.
+  task automatic status_stream(int first, longint gaps, longint behind);
+    int tag;
+    for (int lane = 0; lane < 2; lane++) begin
+      int        ci;
+      bit        endpoint;
+      bit [23:0] next;
+      longint    lane_gaps;
+      longint    lane_behind;
+      ci = first + lane;
+      endpoint = source.endpoint_on(ci, lane[0]);
+      next = model.halves[model_id(ci)][endpoint].expected;
+      lane_gaps = lane ? gaps / 2 : gaps - gaps / 2;
+      lane_behind = lane ? behind / 2 : behind - behind / 2;
+      while (lane_gaps > 0 || lane_behind > 0) begin
+        if (lane_gaps > 0) begin
+          send_psn(ci, endpoint, OP_WRITE_ONLY, next + 24'd1, tag);
+          next += 24'd2;
+          lane_gaps--;
+        end
+        if (lane_behind > 0) begin
+          send_psn(ci, endpoint, OP_SEND_ONLY, next - 24'd2, tag);
+          lane_behind--;
+        end
+      end
+      source.conns[ci].next_psn[endpoint] = next;
+    end
+  endtask
+
+  // Reads GAPS and BEHIND while the lanes are busy, each against the counts shown during the read
+  task automatic read_while_streaming(string what);
+    int reads;
+    reads = 0;
+    while (!u_lane_a.idle() || !u_lane_b.idle()) begin
+      read_in_flight(reads % 2 ? REG_BEHIND : REG_GAPS, what);
+      reads++;
+    end
+    $display("counter reads %s: %0d reads", what, reads);
+  endtask
+
+  // Takes GAPS and BEHIND to the given counts and checks every counter with the lanes quiet
+  task automatic status_counts_to(int first, longint gaps, longint behind, string what, bit read_in_traffic = 0);
+    if (scoreboard.gaps_taken > gaps || scoreboard.behind_taken > behind)
+      fail($sformatf("bench: GAPS and BEHIND are %0d and %0d, past %0d and %0d", scoreboard.gaps_taken,
+                     scoreboard.behind_taken, gaps, behind));
+    status_stream(first, gaps - scoreboard.gaps_taken, behind - scoreboard.behind_taken);
+    if (read_in_traffic)
+      read_while_streaming(what);
+    settle();
+    if (scoreboard.gaps_taken != gaps || scoreboard.behind_taken != behind)
+      fail($sformatf("bench: %0d GAP and %0d BEHIND records taken %s, expected %0d and %0d", scoreboard.gaps_taken,
+                     scoreboard.behind_taken, what, gaps, behind));
+    check_counters(what);
+  endtask
+
+  // Both counters pass 65,535, one at a time, so that each upper half must take its own carry. The
+  // run takes about 140,000 records. After another test it goes on from that test's counts, with two
+  // new connections.
+  task automatic test_carry();
+    int tag;
+    int first;
+    if (!started) begin
+      watchdog_ns = 400000;
+      start_up();
+    end
+    set_idle_timeout(16);
+    first = source.new_conn(1'b0);
+    void'(source.new_conn(1'b1));
+    set_idle_timeout(4);
+    install_by_cm(first, first + 1);
+    set_idle_timeout(16);
+
+    // first request of each endpoint
+    for (int lane = 0; lane < 2; lane++)
+      send_request(first + lane, source.endpoint_on(first + lane, lane[0]), OP_WRITE_ONLY, tag);
+    settle();
+
+    case_begin("tc_counters_below_carry");
+    status_counts_to(first, 65000, 64000, "below the carry", 1);
+    status_counts_to(first, 65535, 65535, "with both lower halves at FFFF");
+    case_end();
+
+    case_begin("tc_counters_carry");
+    status_counts_to(first, 65536, 65535, "after the carry of GAPS");
+    status_counts_to(first, 65536, 65536, "after the carry of BEHIND");
+    status_counts_to(first, 68000, 67000, "past the carry", 1);
+    case_end();
   endtask
 
   // SKEW
@@ -2047,13 +2243,13 @@
     traffic_start(1'b1, 7000, 0, 15);
     wait_cycles(800);
     pulse_tap_reset(1'b0, 1);
-    wait_cycles(700);
+    check_id_within(700, "after a lane A reset in traffic");
     pulse_tap_reset(1'b1, 1);
-    wait_cycles(700);
+    check_id_within(700, "after a lane B reset in traffic");
     pulse_tap_reset(1'b0, 200);
-    wait_cycles(700);
+    check_id_within(700, "after a long lane A reset in traffic");
     pulse_tap_reset(1'b1, 200);
-    wait_cycles(700);
+    check_id_within(700, "after a long lane B reset in traffic");
     pulse_tap_reset(1'b0, 1);
     pulse_tap_reset(1'b1, 1);
     wait_cycles(700);
@@ -2061,6 +2257,7 @@
     traffic_wait();
     settle();
     check_counters("after resets in traffic");
+    expect_status_records("with lane resets in traffic");
 
     // a first beat, then a second beat alone, in the first cycle after the reset
     for (int lane = 0; lane < 2; lane++) begin
@@ -2144,6 +2341,41 @@
       fail("wrong answer to an install handed over across a core reset");
   endtask
 
+  // Register read handed over while the core is in reset. The core takes it in its first cycle out
+  // of reset and answers with the reset value.
+  task automatic read_across_core_reset(bit [5:0] address, int reset_cycles, string what);
+    bit [31:0]   value;
+    ring_frame_t f;
+    string       message;
+    longint      released;
+    u_ring.post_frame(1'b0, 7'd0, 1'b0, 1'b0, address, 32'h5A5A_5A5A);
+    repeat (3)
+      @(posedge ring_clk);
+    pulse_core_reset(reset_cycles, 1);
+    released = core_cycle;
+    if (u_ring.outgoing.size() != 0)
+      fail($sformatf("bench: the read of %h was still being sent when the core reset ended", address));
+    u_ring.wait_sent();
+    u_ring.receive(f, 4000);
+    if (f.cycle < 0) begin
+      fail($sformatf("no answer to a read of %h handed over across a core reset", address));
+      return;
+    end
+    $display("read of %h across a core reset answered %0d core cycles after the release", address, f.core_cycle - released);
+    value = {f.bytes[2], f.bytes[3], f.bytes[4], f.bytes[5]};
+    if (f.bytes[0] !== 8'h80 || f.bytes[1] !== {2'b00, address})
+      fail($sformatf("answer to a read of %h across a core reset has header %h %h", address, f.bytes[0], f.bytes[1]));
+    message = scoreboard.check_register(address, value, what);
+    if (message != "")
+      fail(message);
+    repeat (40)
+      @(posedge ring_clk);
+    if (u_ring.frames.size() != 0)
+      fail($sformatf("%0d extra ring frames after a read across a core reset", u_ring.frames.size()));
+    u_ring.frames.delete();
+    wait_cycles(300);
+  endtask
+
   task automatic test_reset_core();
     int tag;
     watchdog_ns = 150000;
@@ -2203,6 +2435,19 @@
     traffic_both(1500, 0, 7);
     settle();
     check_counters("after traffic");
+    expect_status_records("after the core resets");
+
+    // reads made in the first cycles after a core reset see the counters cleared
+    read_across_core_reset(REG_GAPS, 120, "read in the first cycle after a core reset");
+    set_idle_timeout(4);
+    install_by_cm(0, 7);
+    set_idle_timeout(16);
+    traffic_both(1500, 0, 7);
+    settle();
+    expect_status_records("before the last core resets");
+    read_across_core_reset(REG_BEHIND, 1500, "read in the first cycle after a long core reset");
+    read_across_core_reset(REG_ID, 120, "read in the first cycle after a core reset");
+    check_counters("after reads across core resets");
   endtask
 
   // RESET OF THE RING
@@ -2405,13 +2650,30 @@
     tc_core_reset_behind_next_request();
     tc_command_withdrawn_after_capture();
 
-    // lane traffic and registers after the ring resets
+    // ring reset in lane traffic, with a GAPS read handed over before it
     set_idle_timeout(4);
     install_by_cm(0, 3);
     set_idle_timeout(16);
-    traffic_both(1500, 0, 3);
+    source.gap_percent = 25;
+    source.behind_percent = 20;
+    traffic_start(1'b0, 4000, 0, 3);
+    traffic_start(1'b1, 4000, 0, 3);
+    wait_cycles(600);
+    u_ring.send_frame(1'b0, 7'd0, 1'b0, 1'b0, REG_GAPS, 32'h0, 1);
+    @(posedge ring_clk);
+    pulse_ring_reset(2);
+    u_ring.frames.delete();
+    wait_ring_live();
+    reg_check(REG_ID, "first request after a ring reset in traffic");
+    counters_in_traffic(core_cycle + 2800, "after a ring reset in traffic", 1);
+    traffic_wait();
+    source.gap_percent = 3;
+    source.behind_percent = 2;
     settle();
+    if (u_ring.frames.size() != 0)
+      fail("an answer came after a ring reset in traffic");
     check_counters("after ring resets");
+    expect_status_records("with a ring reset in traffic");
   endtask
 
   // BACKPRESSURE
@@ -2429,7 +2691,7 @@
     traffic_start(1'b1, 9000, 0, 23);
     ready_mode = READY_RANDOM;
     ready_percent = 85;
-    wait_cycles(2000);
+    counters_in_traffic(core_cycle + 2000, "under backpressure");
     ready_mode = READY_TOGGLE;
     wait_cycles(1000);
     ready_mode = READY_RANDOM;
@@ -2453,6 +2715,7 @@
     source.idle_percent = 0;
     settle();
     check_counters("after backpressure");
+    expect_status_records("under backpressure");
   endtask
 
   // LANES AND RING
