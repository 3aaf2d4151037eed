Mutant of the E1 RTL (not a fault): AND in place of OR in the valid of the slice sum's Q saturation tap.
--- a/rtl/grd_top_slice_sum.sv
+++ b/rtl/grd_top_slice_sum.sv
@@ -44,7 +44,7 @@
   );
 
   assign saturated_i = (a_valid | b_valid) & overflow_i;
-  assign saturated_q = (a_valid | b_valid) & overflow_q;
+  assign saturated_q = (a_valid & b_valid) & overflow_q;
 
   // SUM REGISTER
   grd_clock_gate u_sum_gate (
