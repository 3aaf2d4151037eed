--- a/rtl/grd_kernel_regs.sv
+++ b/rtl/grd_kernel_regs.sv
@@ -19,6 +19,7 @@
   input  logic [1:0]            buffer_full,
   input  logic                  tile_busy,
   input  logic                  sample_issued,
+  input  logic                  halo_set,         // an issued sample's window leaves its tile
 
   // CONFIGURATION AND TABLE WRITE
   output logic                  cfg_mode,
@@ -50,6 +51,7 @@
   logic                  len_error;
 
   logic        fill_len_err;
+  logic        halo;
   logic [31:0] table_ctrl;
   logic [31:0] count;
   logic [31:0] table_word [8];
@@ -100,16 +102,18 @@
   end
 
   // CFG AND STATUS
-  // A set and a clear of the sticky bit in the same cycle leave it set.
+  // A set and a clear of a sticky bit in the same cycle leave it set.
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       cfg_mode <= 1'b0;
       fill_len_err <= 1'b0;
+      halo <= 1'b0;
     end else begin
       if (write & (request_addr == ADDR_CFG)) begin
         cfg_mode <= request_data[0];
       end
       fill_len_err <= len_error | (fill_len_err & ~(write & (request_addr == ADDR_STATUS) & request_data[0]));
+      halo <= halo_set | (halo & ~(write & (request_addr == ADDR_STATUS) & request_data[1]));
     end
   end
 
@@ -172,6 +176,7 @@
       ADDR_CFG: read_value[0] = cfg_mode;
       ADDR_STATUS: begin
         read_value[0] = fill_len_err;
+        read_value[1] = halo;
         read_value[4] = queue_empty;
         read_value[6:5] = buffer_full;
         read_value[7] = tile_busy;
--- a/rtl/grd_kernel.sv
+++ b/rtl/grd_kernel.sv
@@ -102,6 +102,7 @@
   logic [2:0]            below_c2;
   logic [2:0]            above_2_c2;
   logic [2:0]            above_3_c2;
+  logic                  halo_set;
   logic [BIN_W-1:0]      z_bin_c2;
   logic [3*WEIGHT_W-1:0] x_lane_coef [4];
   logic [3*WEIGHT_W-1:0] y_lane_coef [4];
@@ -212,6 +213,7 @@
     .buffer_full    (buffer_full),
     .tile_busy      (current_full),
     .sample_issued  (iss_valid),
+    .halo_set       (halo_set),
     .cfg_mode       (cfg_mode),
     .table_pending  (table_pending),
     .table_yz       (table_yz),
@@ -256,6 +258,12 @@
     assign outside_c2[a] = {above_3_c2[a], above_2_c2[a], 1'b0, below_c2[a]};
   end
 
+  // HALO FLAG
+  // The flags hold the last sample read, so they count only beside iss_valid. A 2D
+  // sample's z window starts at -1 and sets below, so z counts only in 3D.
+  assign halo_set = iss_valid & (below_c2[0] | above_3_c2[0] | below_c2[1] | above_3_c2[1]
+                                 | (mode_c2 & (below_c2[2] | above_3_c2[2])));
+
   // ISSUE STROBE
   grd_clock_gate u_gate_tag (
     .clk     (clk),
