--- a/rtl/grd_top.sv
+++ b/rtl/grd_top.sv
@@ -41,6 +41,10 @@
 
   logic                  partition_rst_n;
   logic                  core_rst_n;
+  logic                  plane_saturated_i;
+  logic                  plane_saturated_q;
+  logic                  weighted_saturated;
+  logic                  result_saturated;
   logic                  bridge_rst_n;
   logic                  port_rst_n;
   logic                  port_sync_n;
@@ -322,6 +326,7 @@
   grd_top_reg_core u_reg_core (
     .clk         (clk),
     .rst_n       (bridge_rst_n),
+    .core_rst_n  (core_rst_n),
     .test_mode   (test_mode),
     .cross_req   (cross_req),
     .cross_we    (cross_we),
@@ -334,7 +339,8 @@
     .csr_addr    (csr_addr),
     .csr_wdata   (csr_wdata),
     .csr_ack     (csr_ack),
-    .csr_rdata   (csr_rdata)
+    .csr_rdata   (csr_rdata),
+    .saturated   (result_saturated)
   );
 
   // SPINE SUMS
@@ -379,7 +385,9 @@
     .b_i       (east_pair_i),
     .b_q       (east_pair_q),
     .sum_i     (plane_i),
-    .sum_q     (plane_q)
+    .sum_q       (plane_q),
+    .saturated_i (plane_saturated_i),
+    .saturated_q (plane_saturated_q)
   );
 
   // TAG AND Z WEIGHT RETIMING
@@ -428,7 +436,8 @@
     .plane_i   (plane_i),
     .plane_q   (plane_q),
     .sum_i     (volume_i),
-    .sum_q     (volume_q)
+    .sum_q     (volume_q),
+    .saturated (weighted_saturated)
   );
 
   grd_top_result u_result (
@@ -442,8 +451,12 @@
     .plane_q   (plane_q),
     .volume_i  (volume_i),
     .volume_q  (volume_q),
-    .res_valid (res_valid),
-    .res_data  (res_data)
+    .res_valid          (res_valid),
+    .res_data           (res_data),
+    .plane_saturated_i  (plane_saturated_i),
+    .plane_saturated_q  (plane_saturated_q),
+    .weighted_saturated (weighted_saturated),
+    .saturated          (result_saturated)
   );
 
   // TOP SCAN CHAINS
--- a/rtl/grd_top_reg_core.sv
+++ b/rtl/grd_top_reg_core.sv
@@ -4,6 +4,7 @@
 (
   input  logic                  clk,
   input  logic                  rst_n,          // reg_rst_n synchronized into clk
+  input  logic                  core_rst_n,     // core reset, for STATUS.SAT
   input  logic                  test_mode,
 
   // CROSSING FROM THE REGISTER PORT
@@ -20,14 +21,23 @@
   output logic [CSR_ADDR_W-1:0] csr_addr,
   output logic [31:0]           csr_wdata,
   input  logic                  csr_ack,
-  input  logic [31:0]           csr_rdata
+  input  logic [31:0]           csr_rdata,
+
+  // SATURATION FLAG
+  input  logic                  saturated       // registered OR of the top's clamps
 );
 
+  localparam logic [CSR_ADDR_W-1:0] ADDR_STATUS = 6'h01;
+  localparam int SAT_BIT = 2;
+
   logic req_sync;
   logic start;
   logic answer;
   logic command_clk;
   logic rdata_clk;
+  logic sat;
+  logic sat_clear;
+  logic sat_read;
 
   // SYNCHRONIZER
   grd_sync u_req_sync (
@@ -89,8 +99,26 @@
     .gclk    (rdata_clk)
   );
 
+  // STATUS.SAT is taken as the kernel's read data is, one cycle after the kernel takes
+  // its own bits. The port drops the read data of a write, so the write is not decoded.
+  assign sat_read = (csr_addr == ADDR_STATUS) & sat;
+
   always_ff @(posedge rdata_clk) begin
-    cross_rdata <= csr_rdata;
+    cross_rdata <= csr_rdata | (32'(sat_read) << SAT_BIT);
+  end
+
+  // SATURATION FLAG
+  // Set by the clamps, cleared by the core reset and by writing 1 when the kernel
+  // answers the STATUS write; a set and a clear in one cycle leave it set. The
+  // register port reset keeps it.
+  assign sat_clear = answer & csr_we & (csr_addr == ADDR_STATUS) & csr_wdata[SAT_BIT];
+
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      sat <= 1'b0;
+    end else begin
+      sat <= saturated | (sat & ~sat_clear);
+    end
   end
 
 endmodule
--- a/rtl/grd_top_result.sv
+++ b/rtl/grd_top_result.sv
@@ -13,25 +13,46 @@
   input  logic signed [SUM_W-1:0] plane_q,
   input  logic signed [SUM_W+1:0] volume_i,
   input  logic signed [SUM_W+1:0] volume_q,
+  input  logic                    plane_saturated_i,   // slice sum clamped in this cycle
+  input  logic                    plane_saturated_q,
+  input  logic                    weighted_saturated,  // weighted plane clamped in this cycle
 
   output logic                    res_valid,
-  output logic [63:0]             res_data
+  output logic [63:0]             res_data,
+  output logic                    saturated            // some clamp changed a valid value
 );
 
   logic                    result_clk;
   logic signed [SUM_W-1:0] clamped_i;
   logic signed [SUM_W-1:0] clamped_q;
+  logic                    overflow_i;
+  logic                    overflow_q;
+  logic                    saturated_east;
 
   grd_top_saturate #(.IN_W(SUM_W+2)) u_clamp_i (
-    .value   (volume_i),
-    .clamped (clamped_i)
+    .value    (volume_i),
+    .clamped  (clamped_i),
+    .overflow (overflow_i)
   );
 
   grd_top_saturate #(.IN_W(SUM_W+2)) u_clamp_q (
-    .value   (volume_q),
-    .clamped (clamped_q)
+    .value    (volume_q),
+    .clamped  (clamped_q),
+    .overflow (overflow_q)
   );
 
+  // SATURATION TAPS
+  // The slice sum's I and Q adders lie 120 um apart along the spine, and both clamp late
+  // in the cycle, so each is registered next to its adder: the Q sum's with the z
+  // stage's taps, then the I sum's with that register. The z stage's sum register holds
+  // partial and stale sums between results, so the volume counts only with a 3D result's
+  // tag, and with the core reset as the weighted plane's tap. Neither register needs a
+  // reset, because every tap is qualified by a valid that the core reset clears.
+  always_ff @(posedge clk) begin
+    saturated_east <= plane_saturated_q | weighted_saturated | (tag_valid & tag_mode & rst_n & (overflow_i | overflow_q));
+    saturated <= plane_saturated_i | saturated_east;
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       res_valid <= 1'b0;
--- a/rtl/grd_top_saturate.sv
+++ b/rtl/grd_top_saturate.sv
@@ -5,11 +5,10 @@
   parameter int IN_W = 26
 ) (
   input  logic signed [IN_W-1:0]  value,
-  output logic signed [SUM_W-1:0] clamped
+  output logic signed [SUM_W-1:0] clamped,
+  output logic                    overflow       // the value does not fit and is clamped
 );
 
-  logic overflow;
-
   // The value fits when every bit above the result's sign equals that sign.
   assign overflow = (value[IN_W-1:SUM_W-1] != {(IN_W-SUM_W+1){value[IN_W-1]}});
 
--- a/rtl/grd_top_slice_sum.sv
+++ b/rtl/grd_top_slice_sum.sv
@@ -14,7 +14,9 @@
   input  logic signed [SUM_W:0]   b_q,
 
   output logic signed [SUM_W-1:0] sum_i,
-  output logic signed [SUM_W-1:0] sum_q
+  output logic signed [SUM_W-1:0] sum_q,
+  output logic                    saturated_i,  // a valid plane's I sum is clamped in this cycle
+  output logic                    saturated_q
 );
 
   logic                    sum_clk;
@@ -22,21 +24,28 @@
   logic signed [SUM_W+1:0] exact_q;
   logic signed [SUM_W-1:0] clamped_i;
   logic signed [SUM_W-1:0] clamped_q;
+  logic                    overflow_i;
+  logic                    overflow_q;
 
   // EXACT SUM AND CLAMP
   assign exact_i = (SUM_W+2)'(a_i) + (SUM_W+2)'(b_i);
   assign exact_q = (SUM_W+2)'(a_q) + (SUM_W+2)'(b_q);
 
   grd_top_saturate #(.IN_W(SUM_W+2)) u_clamp_i (
-    .value   (exact_i),
-    .clamped (clamped_i)
+    .value    (exact_i),
+    .clamped  (clamped_i),
+    .overflow (overflow_i)
   );
 
   grd_top_saturate #(.IN_W(SUM_W+2)) u_clamp_q (
-    .value   (exact_q),
-    .clamped (clamped_q)
+    .value    (exact_q),
+    .clamped  (clamped_q),
+    .overflow (overflow_q)
   );
 
+  assign saturated_i = (a_valid | b_valid) & overflow_i;
+  assign saturated_q = (a_valid | b_valid) & overflow_q;
+
   // SUM REGISTER
   grd_clock_gate u_sum_gate (
     .clk     (clk),
--- a/rtl/grd_top_z_stage.sv
+++ b/rtl/grd_top_z_stage.sv
@@ -13,7 +13,8 @@
   input  logic signed [SUM_W-1:0] plane_q,
 
   output logic signed [SUM_W+1:0] sum_i,
-  output logic signed [SUM_W+1:0] sum_q
+  output logic signed [SUM_W+1:0] sum_q,
+  output logic                    saturated     // a valid weighted plane is clamped in this cycle
 );
 
   localparam int DIGIT_W = 4;                     // weight bits per partial product
@@ -40,6 +41,8 @@
   logic signed [PRODUCT_W-1:0] product_q;
   logic signed [SUM_W-1:0]    clamped_i;
   logic signed [SUM_W-1:0]    clamped_q;
+  logic                       overflow_i;
+  logic                       overflow_q;
 
   // VALID PIPELINE
   // Each stage's clock gate follows the plane valid of the stage before it, so
@@ -106,15 +109,20 @@
   // The clamp of each weighted plane is done here, ahead of the add, to keep it
   // out of the product stage.
   grd_top_saturate #(.IN_W(ROUNDED_W)) u_clamp_i (
-    .value   (weighted_i),
-    .clamped (clamped_i)
+    .value    (weighted_i),
+    .clamped  (clamped_i),
+    .overflow (overflow_i)
   );
 
   grd_top_saturate #(.IN_W(ROUNDED_W)) u_clamp_q (
-    .value   (weighted_q),
-    .clamped (clamped_q)
+    .value    (weighted_q),
+    .clamped  (clamped_q),
+    .overflow (overflow_q)
   );
 
+  // The core reset qualifies the tap too, because its first cycle still finds the valid set.
+  assign saturated = weighted_valid & rst_n & (overflow_i | overflow_q);
+
   grd_clock_gate u_sum_gate (
     .clk     (clk),
     .en      (weighted_valid | ~rst_n),
