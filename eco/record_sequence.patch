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
