deliberate test bug: the drain reads LATE_RELEASE as it stands instead of its copy from the
tile-end read (Smithsonite-GRD architecture, Stepping E1).

--- a/rtl/grd_kernel_sequencer.sv
+++ b/rtl/grd_kernel_sequencer.sv
@@ -101,9 +101,7 @@
   // The drain keeps the value of LATE_RELEASE from the cycle that reads the tile-end word,
   // the last cycle before it starts, so a write during a drain counts from the next one.
   always_ff @(posedge clk) begin
-    if (!draining) begin
-      drain_late <= late_release;
-    end
+    drain_late <= late_release;
   end
 
   always_comb begin
