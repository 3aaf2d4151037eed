deliberate test bug: fill_tready is the fill controller's own flop, which falls one edge after
the controller enters reset, so a beat can be taken on the edge at which the controller clears.

--- a/rtl/grd_top_fill.sv
+++ b/rtl/grd_top_fill.sv
@@ -108,7 +108,7 @@
   end
 
   // The port drops with rst_n, on the edge at which this controller enters reset.
-  assign fill_tready = ready & rst_n;
+  assign fill_tready = ready;
 
   // WRITE COMMAND
   always_ff @(posedge clk) begin
