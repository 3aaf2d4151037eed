deliberate test bug: the volume clamp is counted for a 2D result too, after a 3D result whose
volume clamped (Smithsonite-GRD design review, row E29).

--- a/rtl/grd_top_result.sv
+++ b/rtl/grd_top_result.sv
@@ -49,7 +49,7 @@
   // tag, and with the core reset as the weighted plane's tap. Neither register needs a
   // reset, because every tap is qualified by a valid that the core reset clears.
   always_ff @(posedge clk) begin
-    saturated_east <= plane_saturated_q | weighted_saturated | (tag_valid & tag_mode & rst_n & (overflow_i | overflow_q));
+    saturated_east <= plane_saturated_q | weighted_saturated | (tag_valid & rst_n & (overflow_i | overflow_q));
     saturated <= plane_saturated_i | saturated_east;
   end
 
