--- a/rtl/grd_top_reg_port.sv
+++ b/rtl/grd_top_reg_port.sv
@@ -45,11 +45,11 @@
     .q     (ack_sync)
   );
 
-  // CORE reads 1 until the first two edges after this reset, because the
-  // synchronizer clears to "not running".
+  // This port's reset leaves the core's state in flight, so that CORE reads it
+  // in the first access after the release. Both clocks run during every reset.
   grd_sync u_running_sync (
     .clk   (reg_clk),
-    .rst_n (rst_n),
+    .rst_n (1'b1),
     .d     (core_running),
     .q     (running_sync)
   );
