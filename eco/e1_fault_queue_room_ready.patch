deliberate test bug: the queue's room counts a word in every cycle in which smp_ready is high,
taken or not, so smp_ready toggles while 63 words are held.

--- a/rtl/grd_kernel_queue.sv
+++ b/rtl/grd_kernel_queue.sv
@@ -44,7 +44,7 @@
   assign held = 8'(stored) + 8'(input_valid);
 
   always_comb begin
-    case ({taken, issue})
+    case ({smp_ready, issue})
       2'b01:   room = held <= 8'd64;
       2'b10:   room = held <= 8'd62;
       default: room = held <= 8'd63;
