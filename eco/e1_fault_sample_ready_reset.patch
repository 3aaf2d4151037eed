deliberate test bug: smp_ready is cleared with the queue, one edge after the queue enters reset,
so a word can be taken on the edge at which the queue clears.

--- a/rtl/grd_kernel.sv
+++ b/rtl/grd_kernel.sv
@@ -165,7 +165,7 @@
     .clk         (clk),
     .test_mode   (test_mode),
     .reset_n     (reset_n),
-    .early_rst_n (rst_n),
+    .early_rst_n (1'b1),
     .smp_valid   (smp_valid),
     .smp_data    (smp_data),
     .smp_ready   (smp_ready),
