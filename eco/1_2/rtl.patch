diff -ruN a/rtl/iqm_config.sv b/rtl/iqm_config.sv
--- a/rtl/iqm_config.sv	2026-12-26 05:22:22.128725847 +0000
+++ b/rtl/iqm_config.sv	2026-12-26 07:42:23.142936992 +0000
@@ -24,6 +24,7 @@
   output logic [159:0] min_request,
   output logic [31:0]  backlog_shift,
 
+  output logic         rsp_next,
   output logic         rsp_valid,
   output logic [7:0]   rsp_tag,
   output logic [31:0]  rsp_data,
@@ -133,6 +134,9 @@
     read_state <= cfg_queue_state;
   end
 
+  // An answer in the next cycle, for the request generator's lanes
+  assign rsp_next = read_valid;
+
   // Read data
   logic [31:0] read_data;
 
diff -ruN a/rtl/iqm_request_gen.sv b/rtl/iqm_request_gen.sv
--- a/rtl/iqm_request_gen.sv	2026-12-26 05:22:22.128320376 +0000
+++ b/rtl/iqm_request_gen.sv	2026-12-26 07:42:23.143548268 +0000
@@ -4,9 +4,11 @@
 // three stages (input, sizing, balance) and enter a 16-entry FIFO together,
 // lane 0 first. A configuration read answer made at U arrives from the
 // registers two cycles later and joins lane 0 at its balance stage, so every
-// word keeps the order in which it was made. The FIFO keeps its head and the
-// entry behind it in registers, and creq_ready only selects between two
-// prepared next states.
+// word keeps the order in which it was made. A read makes a request of its
+// own only when a charge merges with it, and that cycle has no charge alone,
+// so the request then moves to lane 1 at the sizing stage and leaves behind
+// the answer. The FIFO keeps its head and the entry behind it in registers,
+// and creq_ready only selects between two prepared next states.
 module iqm_request_gen (
   input  logic         core_clk,
   input  logic         core_reset_n,
@@ -28,6 +30,7 @@
   input  logic [159:0] min_request,
   input  logic [31:0]  backlog_shift,
 
+  input  logic         rsp_next,
   input  logic         rsp_valid,
   input  logic [7:0]   rsp_tag,
   input  logic [31:0]  rsp_data,
@@ -92,21 +95,37 @@
   logic [19:0] size_minimum [2];
   logic [3:0]  size_shift [2];
 
+  // Request of a read merged with a charge, which the answer will displace
+  // from lane 0 at the balance stage
+  logic moved;
+
+  assign moved = rsp_next & input_valid[0];
+
   always_ff @(posedge core_clk) begin
-    for (int lane = 0; lane < 2; lane++) begin
-      if (core_reset_n == 1'b0) begin
-        size_valid[lane] <= 1'b0;
-      end else begin
-        size_valid[lane] <= input_valid[lane];
-      end
-      size_queue[lane] <= input_queue[lane];
-      size_depth[lane] <= input_depth[lane];
-      size_balance[lane] <= input_balance[lane];
-      size_backlog[lane] <= input_backlog[lane];
-      size_retry[lane] <= input_retry[lane];
-      size_minimum[lane] <= input_minimum[lane];
-      size_shift[lane] <= input_shift[lane];
+    if (core_reset_n == 1'b0) begin
+      size_valid[0] <= 1'b0;
+      size_valid[1] <= 1'b0;
+    end else begin
+      size_valid[0] <= input_valid[0];
+      size_valid[1] <= input_valid[1] | moved;
     end
+    size_queue[0] <= input_queue[0];
+    size_depth[0] <= input_depth[0];
+    size_balance[0] <= input_balance[0];
+    size_backlog[0] <= input_backlog[0];
+    size_retry[0] <= input_retry[0];
+    size_minimum[0] <= input_minimum[0];
+    size_shift[0] <= input_shift[0];
+    size_queue[1] <= moved ? input_queue[0] : input_queue[1];
+    size_depth[1] <= moved ? input_depth[0] : input_depth[1];
+    size_balance[1] <= moved ? input_balance[0] : input_balance[1];
+    size_backlog[1] <= moved ? input_backlog[0] : input_backlog[1];
+    size_minimum[1] <= moved ? input_minimum[0] : input_minimum[1];
+    size_shift[1] <= moved ? input_shift[0] : input_shift[1];
+
+    // A moved request is never a retry, since only a scan visit repeats a
+    // request and a scan makes no read answer
+    size_retry[1] <= input_retry[1];
   end
 
   // Request size, capped at 21 bits. Anything above the cap saturates the
diff -ruN a/rtl/sedge_iqm.sv b/rtl/sedge_iqm.sv
--- a/rtl/sedge_iqm.sv	2026-12-26 05:22:22.128595993 +0000
+++ b/rtl/sedge_iqm.sv	2026-12-26 07:42:23.143318156 +0000
@@ -137,6 +137,7 @@
   logic [111:0] off_threshold;
   logic [159:0] min_request;
   logic [31:0]  backlog_shift;
+  logic         rsp_next;
   logic         rsp_valid;
   logic [7:0]   rsp_tag;
   logic [31:0]  rsp_data;
@@ -413,6 +414,7 @@
     .req1_retry    (req1_retry),
     .min_request   (min_request),
     .backlog_shift (backlog_shift),
+    .rsp_next      (rsp_next),
     .rsp_valid     (rsp_valid),
     .rsp_tag       (rsp_tag),
     .rsp_data      (rsp_data),
@@ -437,6 +439,7 @@
     .off_threshold     (off_threshold),
     .min_request       (min_request),
     .backlog_shift     (backlog_shift),
+    .rsp_next          (rsp_next),
     .rsp_valid         (rsp_valid),
     .rsp_tag           (rsp_tag),
     .rsp_data          (rsp_data),
