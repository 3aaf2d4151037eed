deliberate test bug: the volume sum is checked for overflow whenever a weighted plane is added
to it, qualified by the plane's valid in place of a 3D result's tag_valid, so a partial sum
beyond the range sets SAT (Smithsonite-GRD design review, row E29).

--- a/rtl/grd_top_result.sv
+++ b/rtl/grd_top_result.sv
@@ -49,7 +49,7 @@
   // tag, and with the core reset as the weighted plane's tap. Neither register needs a
   // reset, because every tap is qualified by a valid that the core reset clears.
   always_ff @(posedge clk) begin
-    saturated_east <= plane_saturated_q | weighted_saturated | (tag_valid & tag_mode & rst_n & (overflow_i | overflow_q));
+    saturated_east <= plane_saturated_q | weighted_saturated;
     saturated <= plane_saturated_i | saturated_east;
   end
 
--- a/rtl/grd_top_z_stage.sv
+++ b/rtl/grd_top_z_stage.sv
@@ -121,7 +121,8 @@
   );
 
   // The core reset qualifies the tap too, because its first cycle still finds the valid set.
-  assign saturated = weighted_valid & rst_n & (overflow_i | overflow_q);
+  assign saturated = weighted_valid & rst_n & (overflow_i | overflow_q | (sum_i[SUM_W+1:SUM_W-1] != {3{sum_i[SUM_W+1]}})
+                     | (sum_q[SUM_W+1:SUM_W-1] != {3{sum_q[SUM_W+1]}}));
 
   grd_clock_gate u_sum_gate (
     .clk     (clk),
