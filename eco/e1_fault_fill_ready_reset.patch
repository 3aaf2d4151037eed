deliberate test bug: fill_tready is cleared with the fill controller, one edge after the
controller enters reset, so a beat can be taken on the edge at which the controller clears.

--- a/rtl/grd_top.sv
+++ b/rtl/grd_top.sv
@@ -285,7 +285,7 @@
   grd_top_fill u_fill (
     .clk              (clk),
     .rst_n            (core_rst_n),
-    .early_rst_n      (partition_rst_n),
+    .early_rst_n      (1'b1),
     .fill_tvalid      (fill_tvalid),
     .fill_tlast       (fill_tlast),
     .fill_tready      (fill_tready),
