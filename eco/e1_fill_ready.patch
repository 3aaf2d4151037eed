--- a/rtl/grd_top.sv
+++ b/rtl/grd_top.sv
@@ -282,9 +282,11 @@
   );
 
   // TILE FILL
+  // The fill port enters reset a cycle ahead of the core and leaves it with the core, so
+  // that fill_tready is already low in the cycle whose end clears the core.
   grd_top_fill u_fill (
     .clk              (clk),
-    .rst_n            (core_rst_n),
+    .rst_n            (core_rst_n & partition_rst_n),
     .fill_tvalid      (fill_tvalid),
     .fill_tlast       (fill_tlast),
     .fill_tready      (fill_tready),
