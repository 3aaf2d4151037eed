deliberate test bug: the weighted plane's clamp is not tapped (Smithsonite-GRD design review,
row E29).

--- a/rtl/grd_top_z_stage.sv
+++ b/rtl/grd_top_z_stage.sv
@@ -121,7 +121,7 @@
   );
 
   // The core reset qualifies the tap too, because its first cycle still finds the valid set.
-  assign saturated = weighted_valid & rst_n & (overflow_i | overflow_q);
+  assign saturated = 1'b0;
 
   grd_clock_gate u_sum_gate (
     .clk     (clk),
