deliberate test bug: smp_ready is the queue's own flop, which falls one edge after the queue
enters reset, so a word can be taken on the edge at which the queue clears.

--- a/rtl/grd_kernel_queue.sv
+++ b/rtl/grd_kernel_queue.sv
@@ -79,7 +79,7 @@
   assign empty = ~nonempty & ~input_valid;
 
   // The port drops with the reset flop, on the edge at which the queue enters reset.
-  assign smp_ready = room & reset_n;
+  assign smp_ready = room;
 
   // STORE
   // A word is written into a free entry and only written entries are read, so one entry
