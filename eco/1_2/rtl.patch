diff -ruN a/rtl/iqm_request_gen.sv b/rtl/iqm_request_gen.sv
--- a/rtl/iqm_request_gen.sv	2026-12-26 05:22:22.128320376 +0000
+++ b/rtl/iqm_request_gen.sv	2026-12-26 05:31:02.614039083 +0000
@@ -4,9 +4,11 @@
 // three stages (input, sizing, balance) and enter a 16-entry FIFO together,
 // lane 0 first. A configuration read answer made at U arrives from the
 // registers two cycles later and joins lane 0 at its balance stage, so every
-// word keeps the order in which it was made. The FIFO keeps its head and the
-// entry behind it in registers, and creq_ready only selects between two
-// prepared next states.
+// word keeps the order in which it was made. A read makes a request of its
+// own only when a charge merges with it, and that cycle has no charge alone,
+// so the request then moves to lane 1 at the balance stage, behind the
+// answer. The FIFO keeps its head and the entry behind it in registers, and
+// creq_ready only selects between two prepared next states.
 module iqm_request_gen (
   input  logic         core_clk,
   input  logic         core_reset_n,
@@ -138,6 +140,11 @@
   logic [7:0]  word_tag;
   logic [31:0] word_data;
 
+  // Request of a read merged with a charge, moved behind the answer
+  logic moved;
+
+  assign moved = rsp_valid & size_valid[0];
+
   always_ff @(posedge core_clk) begin
     if (core_reset_n == 1'b0) begin
       word_valid[0] <= 1'b0;
@@ -145,18 +152,24 @@
       word_response <= 1'b0;
     end else begin
       word_valid[0] <= size_valid[0] | rsp_valid;
-      word_valid[1] <= size_valid[1];
+      word_valid[1] <= size_valid[1] | moved;
       word_response <= rsp_valid;
     end
     word_tag <= rsp_tag;
     word_data <= rsp_data;
-    for (int lane = 0; lane < 2; lane++) begin
-      word_queue[lane] <= size_queue[lane];
-      word_size[lane] <= size[lane];
-      word_balance[lane] <= size_balance[lane];
-      word_backlog[lane] <= size_backlog[lane];
-      word_retry[lane] <= size_retry[lane];
-    end
+    word_queue[0] <= size_queue[0];
+    word_size[0] <= size[0];
+    word_balance[0] <= size_balance[0];
+    word_backlog[0] <= size_backlog[0];
+    word_retry[0] <= size_retry[0];
+    word_queue[1] <= moved ? size_queue[0] : size_queue[1];
+    word_size[1] <= moved ? size[0] : size[1];
+    word_balance[1] <= moved ? size_balance[0] : size_balance[1];
+    word_backlog[1] <= moved ? size_backlog[0] : size_backlog[1];
+
+    // A moved request is never a retry, since only a scan visit repeats a
+    // request and a scan makes no read answer
+    word_retry[1] <= size_retry[1];
   end
 
   logic [46:0] word [2];
