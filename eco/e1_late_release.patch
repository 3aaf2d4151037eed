--- a/rtl/grd_kernel.sv
+++ b/rtl/grd_kernel.sv
@@ -76,6 +76,7 @@
 
   // registers
   logic         cfg_mode;
+  logic         cfg_late_release;
   logic         table_pending;
   logic         table_yz;
   logic [5:0]   table_row;
@@ -178,6 +179,7 @@
     .clk              (clk),
     .reset_n          (reset_n),
     .cfg_mode         (cfg_mode),
+    .late_release     (cfg_late_release),
     .nonempty         (nonempty),
     .word_tile_end    (word[48+TAG_TILE_END]),
     .word_no_sample   (word[48+TAG_NO_SAMPLE]),
@@ -215,6 +217,7 @@
     .sample_issued  (iss_valid),
     .halo_set       (halo_set),
     .cfg_mode       (cfg_mode),
+    .cfg_late_release (cfg_late_release),
     .table_pending  (table_pending),
     .table_yz       (table_yz),
     .table_row      (table_row),
--- a/rtl/grd_kernel_regs.sv
+++ b/rtl/grd_kernel_regs.sv
@@ -23,6 +23,7 @@
 
   // CONFIGURATION AND TABLE WRITE
   output logic                  cfg_mode,
+  output logic                  cfg_late_release, // hold each buffer until its last result has left
   output logic                  table_pending,
   output logic                  table_yz,
   output logic [5:0]            table_row,
@@ -106,11 +107,13 @@
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       cfg_mode <= 1'b0;
+      cfg_late_release <= 1'b0;
       fill_len_err <= 1'b0;
       halo <= 1'b0;
     end else begin
       if (write & (request_addr == ADDR_CFG)) begin
         cfg_mode <= request_data[0];
+        cfg_late_release <= request_data[1];
       end
       fill_len_err <= len_error | (fill_len_err & ~(write & (request_addr == ADDR_STATUS) & request_data[0]));
       halo <= halo_set | (halo & ~(write & (request_addr == ADDR_STATUS) & request_data[1]));
@@ -173,7 +176,10 @@
   always_comb begin
     read_value = '0;
     case (request_addr)
-      ADDR_CFG: read_value[0] = cfg_mode;
+      ADDR_CFG: begin
+        read_value[0] = cfg_mode;
+        read_value[1] = cfg_late_release;
+      end
       ADDR_STATUS: begin
         read_value[0] = fill_len_err;
         read_value[1] = halo;
--- a/rtl/grd_kernel_sequencer.sv
+++ b/rtl/grd_kernel_sequencer.sv
@@ -3,6 +3,7 @@
   input  logic clk,
   input  logic reset_n,
   input  logic cfg_mode,
+  input  logic late_release,        // CFG.LATE_RELEASE
   input  logic nonempty,
   input  logic word_tile_end,       // flags of the word read in the previous cycle
   input  logic word_no_sample,
@@ -25,6 +26,10 @@
   // after the read, and the release flop loads one cycle ahead of the port.
   localparam logic [4:0] DRAIN_2D = 5'd5;
   localparam logic [4:0] DRAIN_3D = 5'd8;
+  // With LATE_RELEASE, once the tile-end word's result has left the block (T + 14 in 2D
+  // and T + 20 in 3D).
+  localparam logic [4:0] LATE_DRAIN_2D = 5'd13;
+  localparam logic [4:0] LATE_DRAIN_3D = 5'd19;
 
   logic       full_event;
   logic       full_event_buf;
@@ -37,6 +42,8 @@
   logic       draining;
   logic [4:0] drain_count;
   logic       release_now;
+  logic       drain_late;
+  logic [4:0] drain_end;
   logic [1:0] plane_wait;
   logic       plane_busy;
   logic       tile_end_read;
@@ -91,7 +98,23 @@
   end
 
   // DRAIN
-  assign release_now = draining & (drain_count == (current_mode ? DRAIN_3D : DRAIN_2D));
+  // The drain keeps the value of LATE_RELEASE from the cycle that reads the tile-end word,
+  // the last cycle before it starts, so a write during a drain counts from the next one.
+  always_ff @(posedge clk) begin
+    if (!draining) begin
+      drain_late <= late_release;
+    end
+  end
+
+  always_comb begin
+    if (drain_late) begin
+      drain_end = current_mode ? LATE_DRAIN_3D : LATE_DRAIN_2D;
+    end else begin
+      drain_end = current_mode ? DRAIN_3D : DRAIN_2D;
+    end
+  end
+
+  assign release_now = draining & (drain_count == drain_end);
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
