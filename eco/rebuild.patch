--- a/rtl/snapshot.v
+++ b/rtl/snapshot.v
@@ -46,6 +46,7 @@
     output reg         rebuild_busy,
     output reg         rebuild_pending,
     output             clear_busy,
+    output             factor_rebuild,
     output             qr_offer,
     output             window_busy
 );
@@ -72,6 +73,7 @@
     assign transfer = snap_valid && snap_ready;
     assign window_full = written[8];
     assign clear_busy = mode == MODE_DRAIN || mode == MODE_CLEAR;
+    assign factor_rebuild = rebuild_busy && (mode == MODE_CLEAR || mode == MODE_REPLAY);
 
     // beat position
     reg  [1:0] beat_count;
--- a/rtl/combiner.v
+++ b/rtl/combiner.v
@@ -295,6 +295,7 @@
     wire         rebuild_busy;
     wire         rebuild_pending;
     wire         clear_busy;
+    wire         factor_rebuild;
     wire         bist_done;
 
     snapshot u_snapshot (
@@ -340,6 +341,7 @@
         .rebuild_busy    (rebuild_busy),
         .rebuild_pending (rebuild_pending),
         .clear_busy      (clear_busy),
+        .factor_rebuild  (factor_rebuild),
         .qr_offer        (qr_offer),
         .window_busy     (window_busy)
     );
@@ -366,6 +368,7 @@
         .snap_has_old (snap_has_old),
         .clear_req    (qr_clear_req),
         .clear_done   (qr_clear_done),
+        .rebuild      (factor_rebuild),
         .empty        (qr_empty),
         .clamp        (qr_clamp),
         .copy_req     (copy_req),
--- a/rtl/qr_array.v
+++ b/rtl/qr_array.v
@@ -14,6 +14,7 @@
 
     input              clear_req,
     output reg         clear_done,
+    input              rebuild,
     output             empty,
     output             clamp,
 
@@ -507,11 +508,18 @@
     end
 
     // copy of the factor for the solver
+    // While a rebuild clears and replays the factor, a request is answered
+    // without a copy, so the solver keeps its last copy and sequence.
     reg         copy_wait;
     reg  [15:0] copy_target;
     wire        copy_allowed = !copy_active && !init_busy && !init_pending && !init_start;
+    wire        copy_kept = (copy_req || copy_wait) && rebuild && !copy_active;
 
-    assign copy_now = (copy_req || copy_wait) && copy_allowed;
+    // kept as nets for the ECO on the released layout
+    (* keep *) wire copy_asked = (copy_req || copy_wait) && copy_allowed;
+    (* keep *) wire copy_taken = copy_asked && !rebuild;
+
+    assign copy_now = copy_taken;
 
     wire copy_left = |(occupied & occupied_copy) || |(tail & tail_copy) ||
                      |copy_pending_cell || boundary_copy;
@@ -525,8 +533,10 @@
             copy_target <= 16'd0;
         end else begin
             copy_done <= 1'b0;
-            copy_wait <= (copy_req || copy_wait) && !copy_now;
-            if (copy_now) begin
+            copy_wait <= (copy_req || copy_wait) && !copy_now && !copy_kept;
+            if (copy_kept) begin
+                copy_done <= 1'b1;
+            end else if (copy_now) begin
                 copy_active <= 1'b1;
                 copy_target <= snap_seq;
             end else if (copy_active && !copy_left) begin
