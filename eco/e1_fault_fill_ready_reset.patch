deliberate test bug: the fill port enters reset with the core, so fill_tready falls one edge
later and a beat can be taken on the edge at which the fill controller clears.

--- a/rtl/grd_top.sv
+++ b/rtl/grd_top.sv
@@ -286,7 +286,7 @@
   // that fill_tready is already low in the cycle whose end clears the core.
   grd_top_fill u_fill (
     .clk              (clk),
-    .rst_n            (core_rst_n & partition_rst_n),
+    .rst_n            (core_rst_n),
     .fill_tvalid      (fill_tvalid),
     .fill_tlast       (fill_tlast),
     .fill_tready      (fill_tready),
