deliberate test bug: the register port's reset clears its copy of the core's state to "in
reset", so CORE reads 1 after a reg_rst_n alone.

--- a/rtl/grd_top_reg_port.sv
+++ b/rtl/grd_top_reg_port.sv
@@ -49,7 +49,7 @@
   // in the first access after the release. Both clocks run during every reset.
   grd_sync u_running_sync (
     .clk   (reg_clk),
-    .rst_n (1'b1),
+    .rst_n (rst_n),
     .d     (core_running),
     .q     (running_sync)
   );
