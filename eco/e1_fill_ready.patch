--- a/rtl/grd_top_fill.sv
+++ b/rtl/grd_top_fill.sv
@@ -26,6 +26,7 @@
   logic       write_buf;             // buffer being filled
   logic [1:0] buffer_free;
   logic       dropping;              // past beat 1023, waiting for tlast
+  logic       ready;                 // a beat can be taken unless in reset
   logic       release_valid;
   logic       release_buf;
   logic [9:0] beat_step;             // beat count after a beat without tlast
@@ -42,7 +43,7 @@
   logic       dropping_next;
 
   // BEAT DECODE
-  assign accept = fill_tvalid & fill_tready;
+  assign accept = fill_tvalid & ready;
   assign last_beat = &beat;
   assign close = accept & ~dropping & (fill_tlast | last_beat);
 
@@ -88,7 +89,7 @@
       write_buf <= 1'b0;
       buffer_free <= 2'b11;
       dropping <= 1'b0;
-      fill_tready <= 1'b0;
+      ready <= 1'b0;
       release_valid <= 1'b0;
       release_buf <= 1'b0;
     end else begin
@@ -100,12 +101,15 @@
       write_buf <= write_buf_next;
       buffer_free <= free_next;
       dropping <= dropping_next;
-      fill_tready <= dropping_next | free_next[write_buf_next];
+      ready <= dropping_next | free_next[write_buf_next];
       release_valid <= tile_release;
       release_buf <= tile_release_buf;
     end
   end
 
+  // The port drops with rst_n, on the edge at which this controller enters reset.
+  assign fill_tready = ready & rst_n;
+
   // WRITE COMMAND
   always_ff @(posedge clk) begin
     if (!rst_n) begin
