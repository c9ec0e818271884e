--- a/rtl/timing.v
+++ b/rtl/timing.v
@@ -49,6 +49,9 @@
     // shadow bank flags
     // The flags are taken one cycle late, so a marker can never reach a
     // partition in the same cycle as the last weight word that set them.
+    // The solver clears its flags one cycle after the marker, so the copy
+    // is cleared by the marker itself and by the next cycle. A swap is due
+    // from the strobe that requests a solve.
     reg [3:0] complete;
     reg       swap_due;
     reg       bist_seen;
@@ -66,7 +69,7 @@
             complete <= 4'd0;
             bist_seen <= 1'b0;
         end else begin
-            complete <= shadow_complete;
+            complete <= t1_swap || swap_sent ? 4'd0 : shadow_complete;
             bist_seen <= bist_busy;
         end
     end
@@ -76,7 +79,7 @@
             swap_due <= 1'b0;
         else if (bist_busy)
             swap_due <= 1'b0;
-        else if (solve_req)
+        else if (solve_start)
             swap_due <= 1'b1;
         else if (t1_swap)
             swap_due <= 1'b0;
