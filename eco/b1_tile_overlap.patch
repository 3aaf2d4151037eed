--- a/rtl/grd_kernel_sequencer.sv
+++ b/rtl/grd_kernel_sequencer.sv
@@ -20,11 +20,11 @@
   output logic tile_release_buf
 );
 
-  // Release once the tile-end word's result has left the block (read in cycle T,
-  // result at T + 14 in 2D and T + 20 in 3D). The counter is T + 2 in the first cycle
+  // Release once the tile-end word's last bank read is registered in the slices (read
+  // in cycle T, T + 6 in 2D and T + 9 in 3D). The counter is T + 2 in the first cycle
   // after the read, and the release flop loads one cycle ahead of the port.
-  localparam logic [4:0] DRAIN_2D = 5'd13;
-  localparam logic [4:0] DRAIN_3D = 5'd19;
+  localparam logic [4:0] DRAIN_2D = 5'd5;
+  localparam logic [4:0] DRAIN_3D = 5'd8;
 
   logic       full_event;
   logic       full_event_buf;
