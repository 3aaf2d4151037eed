--- a/rtl/grd_top_fill.sv
+++ b/rtl/grd_top_fill.sv
@@ -2,6 +2,7 @@
 module grd_top_fill (
   input  logic       clk,
   input  logic       rst_n,          // synchronous, core
+  input  logic       early_rst_n,    // rst_n one cycle ahead
 
   // STREAM HANDSHAKE
   input  logic       fill_tvalid,
@@ -100,7 +101,9 @@
       write_buf <= write_buf_next;
       buffer_free <= free_next;
       dropping <= dropping_next;
-      fill_tready <= dropping_next | free_next[write_buf_next];
+      // Cleared a cycle ahead of the controller, so that no beat is taken on the edge
+      // at which the controller clears.
+      fill_tready <= early_rst_n & (dropping_next | free_next[write_buf_next]);
       release_valid <= tile_release;
       release_buf <= tile_release_buf;
     end
--- a/rtl/grd_top.sv
+++ b/rtl/grd_top.sv
@@ -285,6 +285,7 @@
   grd_top_fill u_fill (
     .clk              (clk),
     .rst_n            (core_rst_n),
+    .early_rst_n      (partition_rst_n),
     .fill_tvalid      (fill_tvalid),
     .fill_tlast       (fill_tlast),
     .fill_tready      (fill_tready),
