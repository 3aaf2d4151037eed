deliberate test bug: the core half of the register crossing is reset by the core reset instead
of reg_rst_n (Smithsonite-GRD design review, row 5), on the E1 RTL, whose crossing also takes the
core reset for SAT.

--- a/rtl/grd_top.sv
+++ b/rtl/grd_top.sv
@@ -325,7 +325,7 @@
 
   grd_top_reg_core u_reg_core (
     .clk         (clk),
-    .rst_n       (bridge_rst_n),
+    .rst_n       (core_rst_n),
     .core_rst_n  (core_rst_n),
     .test_mode   (test_mode),
     .cross_req   (cross_req),
