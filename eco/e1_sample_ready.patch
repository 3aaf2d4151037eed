--- a/rtl/grd_kernel_queue.sv
+++ b/rtl/grd_kernel_queue.sv
@@ -3,6 +3,7 @@
   input  logic        clk,
   input  logic        test_mode,
   input  logic        reset_n,
+  input  logic        early_rst_n,   // reset_n one cycle ahead
   input  logic        smp_valid,
   input  logic [63:0] smp_data,
   output logic        smp_ready,
@@ -18,14 +19,16 @@
   logic [5:0]  write_pointer;
   logic [5:0]  read_pointer;
   logic [6:0]  stored;               // words written and not yet read
-  logic [7:0]  claimed;
+  logic        taken;
+  logic [7:0]  held;                 // words stored or in the input register
+  logic        room;
   logic        stored_one;
   logic        stored_many;
 
   // INPUT REGISTER
   grd_clock_gate u_gate_input (
     .clk     (clk),
-    .en      ((smp_valid & smp_ready) | ~reset_n),
+    .en      (taken | ~reset_n),
     .test_en (test_mode),
     .gclk    (clk_input)
   );
@@ -35,9 +38,19 @@
   end
 
   // POINTERS AND OCCUPANCY
-  // The ready flop counts the word that may be taken in this cycle, so the queue never
-  // overruns, and issue only selects between two precomputed limits to keep its path short.
-  assign claimed = 8'(stored) + 8'(input_valid) + 8'(smp_ready);
+  // smp_valid arrives late, so the word taken in this cycle and the read only select
+  // between limits on the words already held.
+  assign taken = smp_valid & smp_ready;
+  assign held = 8'(stored) + 8'(input_valid);
+
+  always_comb begin
+    case ({taken, issue})
+      2'b01:   room = held <= 8'd64;
+      2'b10:   room = held <= 8'd62;
+      default: room = held <= 8'd63;
+    endcase
+  end
+
   assign stored_one = stored == 7'd1;
   assign stored_many = stored > 7'd1;
 
@@ -50,7 +63,7 @@
       smp_ready <= 1'b0;
       nonempty <= 1'b0;
     end else begin
-      input_valid <= smp_valid & smp_ready;
+      input_valid <= taken;
       if (input_valid) begin
         write_pointer <= write_pointer + 6'd1;
       end
@@ -58,7 +71,9 @@
         read_pointer <= read_pointer + 6'd1;
       end
       stored <= stored + 7'(input_valid) - 7'(issue);
-      smp_ready <= issue ? (claimed <= 8'd64) : (claimed <= 8'd63);
+      // Cleared a cycle ahead of the queue, so that no word is taken on the edge at
+      // which the queue clears.
+      smp_ready <= room & early_rst_n;
       nonempty <= input_valid | stored_many | (stored_one & ~issue);
     end
   end
--- a/rtl/grd_kernel.sv
+++ b/rtl/grd_kernel.sv
@@ -162,16 +162,17 @@
 
   // QUEUE
   grd_kernel_queue u_queue (
-    .clk       (clk),
-    .test_mode (test_mode),
-    .reset_n   (reset_n),
-    .smp_valid (smp_valid),
-    .smp_data  (smp_data),
-    .smp_ready (smp_ready),
-    .issue     (issue),
-    .nonempty  (nonempty),
-    .empty     (queue_empty),
-    .word      (word)
+    .clk         (clk),
+    .test_mode   (test_mode),
+    .reset_n     (reset_n),
+    .early_rst_n (rst_n),
+    .smp_valid   (smp_valid),
+    .smp_data    (smp_data),
+    .smp_ready   (smp_ready),
+    .issue       (issue),
+    .nonempty    (nonempty),
+    .empty       (queue_empty),
+    .word        (word)
   );
 
   // SEQUENCER
