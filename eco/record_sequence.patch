diff --git a/rtl/flow_stitcher.sv b/rtl/flow_stitcher.sv
index 8873125..4a38877 100644
--- a/rtl/flow_stitcher.sv
+++ b/rtl/flow_stitcher.sv
@@ -348,7 +348,7 @@ module flow_stitcher #(
     .record_data  (record_data),
     .queue_count  (queue_count),
     .rec_valid    (rec_valid),
-    .rec_data     (rec_data),
+    .rec_word     (rec_data),
     .rec_ready    (rec_ready),
     .record_taken (record_taken),
     .gap_taken    (gap_taken),
diff --git a/rtl/fs_pkg.sv b/rtl/fs_pkg.sv
index daaa8ef..bf88713 100644
--- a/rtl/fs_pkg.sv
+++ b/rtl/fs_pkg.sv
@@ -226,7 +226,7 @@ package fs_pkg;
   localparam logic [5:0] REG_BEHIND        = 6'h1F;
 
   // register reset values
-  localparam logic [31:0] RESET_ID           = 32'h4653_0002;
+  localparam logic [31:0] RESET_ID           = 32'h4653_0003;
   localparam logic [31:0] RESET_HASH_SEED    = 32'h9E37_79B9;
   localparam logic [7:0]  RESET_IDLE_TIMEOUT = 8'd108;
   localparam logic [7:0]  RESET_REQ_TIMEOUT  = 8'h80;
diff --git a/rtl/record_out.sv b/rtl/record_out.sv
index 4b4ce84..150ceff 100644
--- a/rtl/record_out.sv
+++ b/rtl/record_out.sv
@@ -8,7 +8,7 @@ module record_out
   input  logic [127:0] record_data,
   output logic [4:0]   queue_count,   // records held, output register included
   output logic         rec_valid,
-  output logic [127:0] rec_data,
+  output logic [127:0] rec_word,      // rec_data with the sequence bit
   input  logic         rec_ready,
   output logic         record_taken,  // one cycle after each transfer
   output logic         gap_taken,     // the same, for a record with PSN status GAP
@@ -17,6 +17,7 @@ module record_out
 
   localparam int STORE_DEPTH = QUEUE_DEPTH - 1;
 
+  logic [127:0]                  rec_data;
   logic [STORE_DEPTH-1:0][127:0] store;
   logic [3:0]                    read_index;
   logic [3:0]                    write_index;
@@ -94,6 +95,24 @@ module record_out
     rec_data <= rec_ready ? advance_data : stall_data;
   end
 
+  // SEQUENCE BIT
+  // Bit 48 of the record counts the records taken since the last core reset, modulo 2. Its flop has
+  // no reset pin, so the clear is synchronous, and it waits for rec_valid to fall: the reset reaches
+  // this flop and rec_valid by different wires, and a record still offered must keep its bit.
+  logic rec_sequence;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      if (!rec_valid) begin
+        rec_sequence <= 1'b0;
+      end
+    end else if (rec_valid && rec_ready) begin
+      rec_sequence <= !rec_sequence;
+    end
+  end
+
+  assign rec_word = {rec_data[127:49], rec_sequence, rec_data[47:0]};
+
   // QUEUE STATE
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -116,6 +135,7 @@ module record_out
   end
 
   // ASSERTIONS
+  assert property (@(posedge clk) (rec_sequence != $past(rec_sequence)) |-> $past(!rec_valid || rec_ready));
   assert property (@(posedge clk) disable iff (!rst_n) queue_count <= 5'(QUEUE_DEPTH));
   assert property (@(posedge clk) disable iff (!rst_n) !(record_valid && rec_valid && !rec_ready && (store_count == 4'(STORE_DEPTH))));
   assert property (@(posedge clk) disable iff (!rst_n) queue_count == {1'b0, store_count} + {4'd0, rec_valid});
diff --git a/tb/flow_stitcher_tb.sv b/tb/flow_stitcher_tb.sv
index d8b2160..ef4a7b0 100644
--- a/tb/flow_stitcher_tb.sv
+++ b/tb/flow_stitcher_tb.sv
@@ -152,6 +152,8 @@ module flow_stitcher_tb;
              scoreboard.records_total, u_lane_a.completed, u_lane_b.completed);
     $display("test %s: %0d records with status GAP and %0d with status BEHIND taken", test_name,
              scoreboard.gaps_total, scoreboard.behind_total);
+    $display("test %s: bit 48 compared in every record, %0d of them first after a core reset; %0d changes of rec_data[48] judged in %0d cycles",
+             test_name, scoreboard.first_records, sequence_changes, sequence_cycles);
     $display("FIGURE cycles %0d", core_cycle);
     if (errors + scoreboard.errors == 0) begin
       $display("test %s: no errors", test_name);
@@ -268,6 +270,25 @@ module flow_stitcher_tb;
   longint       valid_since = 0;
   longint       live_from = 0;       // core cycle count when the core last left reset
 
+  // The sequence bit may change only at a take outside core reset, or at an edge in core reset at
+  // which rec_valid is 0. A take at an edge in core reset is not counted.
+  typedef enum int { EDGE_RESET_TAKE, EDGE_RESET_WAIT, EDGE_WAIT, EDGE_IDLE } sequence_edge_e;
+
+  bit             sequence_last;
+  bit             sequence_hold = 0;   // the edge before left rec_data[48] as it was
+  sequence_edge_e sequence_edge;
+  longint         sequence_changes = 0;
+  longint         sequence_cycles = 0;
+
+  function automatic string edge_name(sequence_edge_e kind);
+    case (kind)
+      EDGE_RESET_TAKE: return "an edge in core reset at which a record was taken";
+      EDGE_RESET_WAIT: return "an edge in core reset at which rec_valid was 1";
+      EDGE_WAIT:       return "an edge at which its record waited with rec_ready 0";
+      default:         return "an edge with rec_valid 0 outside core reset";
+    endcase
+  endfunction
+
   always @(posedge core_clk) begin
     bit live_now;
     live_now = core_sync[1];
@@ -275,6 +296,23 @@ module flow_stitcher_tb;
       live_from = core_cycle;
     scoreboard.now_cycle = core_cycle;
     if (started) begin
+      // sequence bit
+      if (sequence_hold && rec_data[48] !== sequence_last)
+        fail($sformatf("rec_data[48] changed from %b to %b after %s", sequence_last, rec_data[48], edge_name(sequence_edge)));
+      if (live_now && !live_last && rec_data[48] !== 1'b0)
+        fail($sformatf("rec_data[48] is %b in the first cycle out of core reset, expected 0", rec_data[48]));
+      if (rec_data[48] !== sequence_last)
+        sequence_changes++;
+      sequence_cycles++;
+      sequence_last = rec_data[48];
+      if (!live_now) begin
+        sequence_hold = rec_valid === 1'b1;
+        sequence_edge = (rec_ready === 1'b1) ? EDGE_RESET_TAKE : EDGE_RESET_WAIT;
+      end else begin
+        sequence_hold = !(rec_valid === 1'b1 && rec_ready === 1'b1);
+        sequence_edge = (rec_valid === 1'b1) ? EDGE_WAIT : EDGE_IDLE;
+      end
+
       if (!live_last) begin
         if (rec_valid !== 1'b0)
           fail($sformatf("rec_valid is %b after an edge in core reset", rec_valid));
diff --git a/tb/stitch_model.sv b/tb/stitch_model.sv
index 2fb517e..df51ac0 100644
--- a/tb/stitch_model.sv
+++ b/tb/stitch_model.sv
@@ -23,7 +23,8 @@ package stitch_model_pkg;
     logic        latency_valid;
     logic [19:0] latency;
     logic [7:0]  opcode;
-    logic [5:0]  zero;
+    logic [4:0]  zero;
+    logic        sequence_bit;   // records taken since the core reset, modulo 2
     logic [47:0] ts;
   } flow_record_t;
 
@@ -93,7 +94,7 @@ package stitch_model_pkg;
   localparam bit [5:0] REG_GAPS          = 6'h1E;
   localparam bit [5:0] REG_BEHIND        = 6'h1F;
 
-  localparam bit [31:0] ID_VALUE          = 32'h4653_0002;
+  localparam bit [31:0] ID_VALUE          = 32'h4653_0003;
   localparam bit [31:0] SEED_RESET        = 32'h9E37_79B9;
   localparam bit [7:0]  IDLE_RESET        = 8'd108;
   localparam bit [31:0] REQ_TIMEOUT_RESET = 32'h0014_0080;
@@ -620,6 +621,7 @@ package stitch_model_pkg;
       record.latency = latency;
       record.opcode = d.opcode;
       record.zero = 0;
+      record.sequence_bit = 0;
       record.ts = d.ts;
     endfunction
   endclass
@@ -659,9 +661,9 @@ package stitch_model_pkg;
   endfunction
 
   function automatic string describe_record(flow_record_t r);
-    return $sformatf("id=%0d ep=%0d lane=%0d status=%0d psn=%h gap=%0d lat=%0d/%0d op=%h zero=%h ts=%h",
+    return $sformatf("id=%0d ep=%0d lane=%0d status=%0d psn=%h gap=%0d lat=%0d/%0d op=%h zero=%h seq=%b ts=%h",
                      r.id, r.endpoint, r.lane, r.status, r.psn, r.gap, r.latency_valid, r.latency,
-                     r.opcode, r.zero, r.ts);
+                     r.opcode, r.zero, r.sequence_bit, r.ts);
   endfunction
 
   // LANE TRAFFIC
@@ -978,6 +980,7 @@ package stitch_model_pkg;
     int           slack_down[COUNTERS];
     longint       records_taken;         // since the last core reset
     longint       records_total;
+    longint       first_records;         // first records after a core reset, compared with their bit 48
     longint       gaps_taken;            // records taken with status GAP, since the last core reset
     longint       behind_taken;          // the same with status BEHIND
     longint       gaps_total;
@@ -1013,6 +1016,7 @@ package stitch_model_pkg;
       model = m;
       records_taken = 0;
       records_total = 0;
+      first_records = 0;
       gaps_taken = 0;
       behind_taken = 0;
       gaps_total = 0;
@@ -1241,9 +1245,16 @@ package stitch_model_pkg;
       sent_of[e.s.tag] = e.s.sent_cycle;
       if (keep_records)
         kept.push_back('{tag: e.s.tag, record: seen, desc: e.s.desc});
+      // bit 48 of the record being taken: records taken before it since the core reset, modulo 2
+      expected.sequence_bit = !records_taken[0];
+      if (records_taken == 1)
+        first_records++;
       if (seen !== expected)
-        error($sformatf("record mismatch for lane %s descriptor %s\n      seen     %s\n      expected %s",
-                        lane_name, describe(e.s.desc), describe_record(seen), describe_record(expected)));
+        error($sformatf("record mismatch for lane %s descriptor %s%s\n      seen     %s\n      expected %s",
+                        lane_name, describe(e.s.desc),
+                        (seen.sequence_bit !== expected.sequence_bit) ?
+                          $sformatf(", bit 48 is %b in record %0d after the core reset", seen.sequence_bit, records_taken) : "",
+                        describe_record(seen), describe_record(expected)));
       if (latency_tracking)
         merge_bound(e, 1, pins_cycle, taken_at_once);
     endfunction
diff --git a/tb/stitch_tests.sv b/tb/stitch_tests.sv
index 1373549..9cd8724 100644
--- a/tb/stitch_tests.sv
+++ b/tb/stitch_tests.sv
@@ -261,6 +261,8 @@
 
   // BASIC
 
+  bit [5:0] id_neighbours[4] = '{REG_IDLE_TIMEOUT, REG_HASH_SEED, REG_STATUS, REG_RECORDS};
+
   task automatic test_basic();
     longint direct;
     int     tag;
@@ -272,6 +274,12 @@
     for (int a = 0; a < 32; a++)
       reg_check(6'(a), "after reset");
 
+    // ID between reads of other registers, back to back on the ring
+    foreach (id_neighbours[i]) begin
+      reg_check(id_neighbours[i], "read next to other reads");
+      reg_check(REG_ID, "read next to other reads");
+    end
+
     // timestamps cross the 48-bit wrap during the traffic
     source.lanes[0].ts_base = 48'(-(longint'($realtime) + 6000));
     source.lanes[1].ts_base = source.lanes[0].ts_base;
@@ -2376,6 +2384,82 @@
     wait_cycles(300);
   endtask
 
+  // Takes exactly one record: rec_ready is high at one rising edge. Called just after a rising edge
+  // at which a record waited.
+  task automatic take_one_record();
+    #(core_period * 0.1);
+    ready_mode = READY_HIGH;
+    @(posedge core_clk);
+    #(core_period * 0.1);
+    ready_mode = READY_LOW;
+  endtask
+
+  // Waits for a rising edge at which a record waits with rec_ready low; 0 after limit cycles
+  task automatic wait_record_waiting(int limit, output bit found);
+    found = 0;
+    repeat (limit) begin
+      @(posedge core_clk);
+      if (rec_valid === 1'b1 && rec_ready === 1'b0 && core_sync[1]) begin
+        found = 1;
+        break;
+      end
+    end
+  endtask
+
+  // A core reset that starts while a record waits with rec_ready low and bit 48 equal to held_bit.
+  // rec_ready rises for edge raise_edge of the reset, where edge 1 is the first edge at which the
+  // reset is asserted, so with 1 the record is taken in reset and is not counted. The bit must hold
+  // while rec_valid is 1 and be 0 before the reset ends (rules checked by the record monitor), and
+  // the first records after the reset, those of the fence, carry 0 and then 1.
+  task automatic tc_reset_record_waiting(int raise_edge, bit held_bit);
+    int tag;
+    bit found;
+    case_begin($sformatf("tc_reset_record_waiting edge %0d bit %0d", raise_edge, held_bit));
+    settle();
+
+    // records queue behind rec_ready and are let through one at a time until the head carries held_bit
+    ready_mode = READY_LOW;
+    for (int k = 0; k < 4; k++)
+      send_request(0, source.endpoint_on(0, 1'b0), OP_SEND_ONLY, tag);
+    wait_record_waiting(2000, found);
+    while (found && scoreboard.records_taken[0] != held_bit) begin
+      take_one_record();
+      wait_record_waiting(2000, found);
+    end
+    if (!found) begin
+      fail("bench: no record waited with rec_ready low before the core reset");
+      ready_mode = READY_HIGH;
+      settle();
+      return;
+    end
+    if (rec_data[48] !== held_bit)
+      fail($sformatf("the record waiting at the core reset carries bit 48 = %b after %0d records, expected %b",
+                     rec_data[48], scoreboard.records_taken, held_bit));
+
+    // the reset is asserted 0.2 cycles after the next falling edge
+    #(core_period * 0.1);
+    if (raise_edge <= 1)
+      ready_mode = READY_HIGH;
+    fork
+      pulse_core_reset(6);
+      begin
+        @(negedge core_clk);
+        repeat (raise_edge - 1)
+          @(posedge core_clk);
+        #(core_period * 0.1);
+        ready_mode = READY_HIGH;
+      end
+    join
+    wait_cycles(300);
+
+    // connection 0 again; its fence gives the first two records after the reset
+    set_idle_timeout(4);
+    install_by_cm(0, 0);
+    set_idle_timeout(16);
+    settle();
+    case_end();
+  endtask
+
   task automatic test_reset_core();
     int tag;
     watchdog_ns = 150000;
@@ -2437,6 +2521,11 @@
     check_counters("after traffic");
     expect_status_records("after the core resets");
 
+    // core resets that start with a record waiting under backpressure
+    for (int edge_number = 1; edge_number <= 3; edge_number++)
+      tc_reset_record_waiting(edge_number, 1'b1);
+    tc_reset_record_waiting(1, 1'b0);
+
     // reads made in the first cycles after a core reset see the counters cleared
     read_across_core_reset(REG_GAPS, 120, "read in the first cycle after a core reset");
     set_idle_timeout(4);
@@ -2446,6 +2535,8 @@
     settle();
     expect_status_records("before the last core resets");
     read_across_core_reset(REG_BEHIND, 1500, "read in the first cycle after a long core reset");
+    // IDLE_TIMEOUT leaves bit 0 of the read data at 0 before ID is handed over in reset
+    reg_check(REG_IDLE_TIMEOUT, "before ID read across a core reset");
     read_across_core_reset(REG_ID, 120, "read in the first cycle after a core reset");
     check_counters("after reads across core resets");
   endtask
