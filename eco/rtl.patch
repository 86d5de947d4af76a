--- a/rtl/iqm_config.sv
+++ b/rtl/iqm_config.sv
@@ -38,6 +38,7 @@
   input  logic         retry,
   input  logic         listing_deferred,
   input  logic         parity_error,
+  input  logic         late_grant,
 
   input  logic [3:0]   lane_locked,
   input  logic         deskewed,
@@ -45,7 +46,7 @@
 );
 
   localparam int CLASSES = 8;
-  localparam int COUNTERS = 10;
+  localparam int COUNTERS = 11;
 
   // Addresses
   localparam logic [11:0] STATUS = 12'h000;
@@ -60,7 +61,7 @@
   logic [COUNTERS-1:0] event_pulse;
 
   // Counter order follows the address map from CRC_ERRORS on.
-  assign event_pulse = {parity_error, listing_deferred, retry, saturation, lock_loss,
+  assign event_pulse = {late_grant, parity_error, listing_deferred, retry, saturation, lock_loss,
                         deskew_restart, init_drop, link_drop, bad_cell, crc_error};
 
   logic write_strobe;
--- a/rtl/iqm_credit.sv
+++ b/rtl/iqm_credit.sv
@@ -34,7 +34,8 @@
   output logic        request,
   output logic        retry,
   output logic        saturation,
-  output logic        deferred
+  output logic        deferred,
+  output logic        late_grant
 );
 
   logic [13:0] depth;
@@ -131,6 +132,7 @@
   assign paused_new = pause || (paused && !resume);
   assign listed_kept = listed && !charge && !(dequeue && !send);
   assign outstanding_kept = outstanding && !grant;
+  assign late_grant = grant && !outstanding;
   assign retry = scan && outstanding && aged;
 
   always_comb begin
--- a/rtl/iqm_state_pipe.sv
+++ b/rtl/iqm_state_pipe.sv
@@ -87,7 +87,8 @@
   input  logic [111:0] off_threshold,
   output logic         saturation,
   output logic         retry,
-  output logic         listing_deferred
+  output logic         listing_deferred,
+  output logic         late_grant
 );
 
   localparam int ENTRIES = CACHE_ENTRIES;
@@ -533,6 +534,7 @@
   logic        update_retry;
   logic        update_saturation;
   logic        update_deferred;
+  logic        update_late_grant;
 
   iqm_credit u_update (
     .enqueue       (update_enqueue),
@@ -561,7 +563,8 @@
     .request       (update_request),
     .retry         (update_retry),
     .saturation    (update_saturation),
-    .deferred      (update_deferred)
+    .deferred      (update_deferred),
+    .late_grant    (update_late_grant)
   );
 
   // Charge alone at C
@@ -610,7 +613,8 @@
     .request       (charge_request),
     .retry         (),
     .saturation    (charge_saturation),
-    .deferred      (charge_deferred)
+    .deferred      (charge_deferred),
+    .late_grant    ()
   );
 
   always_ff @(posedge core_clk) begin
@@ -842,16 +846,20 @@
     end
   end
 
+  // The late-grant event is registered once, as the retry is, so that the
+  // outstanding flag's late path through the cache select stops here
   always_ff @(posedge core_clk) begin
     if (!core_reset_n) begin
       saturation <= 1'b0;
       retry <= 1'b0;
+      late_grant <= 1'b0;
       listing_deferred <= 1'b0;
       saturation_owed <= 4'd0;
       deferred_owed <= 4'd0;
     end else begin
       saturation <= saturation_owed != 4'd0 || saturation_update || saturation_charge;
       retry <= update_valid && update_retry;
+      late_grant <= update_valid && update_late_grant;
       listing_deferred <= deferred_owed != 4'd0 || deferred_update || deferred_charge;
       saturation_owed <= saturation_owed_next;
       deferred_owed <= deferred_owed_next;
--- a/rtl/sedge_iqm.sv
+++ b/rtl/sedge_iqm.sv
@@ -143,6 +143,7 @@
   logic         saturation;
   logic         retry;
   logic         listing_deferred;
+  logic         late_grant;
 
   // Fabric control link
   logic [23:0]  lane_write_pointer;
@@ -317,7 +318,8 @@
     .off_threshold     (off_threshold),
     .saturation        (saturation),
     .retry             (retry),
-    .listing_deferred  (listing_deferred)
+    .listing_deferred  (listing_deferred),
+    .late_grant        (late_grant)
   );
 
   iqm_ready_fifo u_ready_fifo (
@@ -448,6 +450,7 @@
     .retry             (retry),
     .listing_deferred  (listing_deferred),
     .parity_error      (parity_error),
+    .late_grant        (late_grant),
     .lane_locked       (lane_locked),
     .deskewed          (deskewed),
     .init_done         (init_done)
