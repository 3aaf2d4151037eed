Control mutant of the E1 RTL, which the proof must refute: XOR in place of OR in the valid of the slice sum's I saturation tap, so that the tap never sets.
--- a/rtl/grd_top_slice_sum.sv
+++ b/rtl/grd_top_slice_sum.sv
@@ -43,7 +43,7 @@
     .overflow (overflow_q)
   );
 
-  assign saturated_i = (a_valid | b_valid) & overflow_i;
+  assign saturated_i = (a_valid ^ b_valid) & overflow_i;
   assign saturated_q = (a_valid | b_valid) & overflow_q;
 
   // SUM REGISTER
