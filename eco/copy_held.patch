--- a/rtl/qr_array.v
+++ b/rtl/qr_array.v
@@ -509,11 +509,15 @@
 
     // copy of the factor for the solver
     // While a rebuild clears and replays the factor, a request is answered
-    // without a copy, so the solver keeps its last copy and sequence.
+    // without a copy, so the solver keeps its last copy and sequence. With
+    // no copy completed since the core reset, the copy registers hold no
+    // factor of this reset, so the request waits for the rebuild's end and
+    // copies the rebuilt factor.
     reg         copy_wait;
+    reg         copy_held;
     reg  [15:0] copy_target;
     wire        copy_allowed = !copy_active && !init_busy && !init_pending && !init_start;
-    wire        copy_kept = (copy_req || copy_wait) && rebuild && !copy_active;
+    wire        copy_kept = (copy_req || copy_wait) && rebuild && copy_held && !copy_active;
 
     // kept as nets for the ECO on the released layout
     (* keep *) wire copy_asked = (copy_req || copy_wait) && copy_allowed;
@@ -527,6 +531,7 @@
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             copy_wait <= 1'b0;
+            copy_held <= 1'b0;
             copy_active <= 1'b0;
             copy_done <= 1'b0;
             copy_seq <= 16'd0;
@@ -542,6 +547,7 @@
             end else if (copy_active && !copy_left) begin
                 copy_active <= 1'b0;
                 copy_done <= 1'b1;
+                copy_held <= 1'b1;
                 copy_seq <= copy_target;
             end
         end
