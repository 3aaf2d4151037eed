--- a/rtl/grd_kernel_queue.sv
+++ b/rtl/grd_kernel_queue.sv
@@ -18,14 +18,17 @@
   logic [5:0]  write_pointer;
   logic [5:0]  read_pointer;
   logic [6:0]  stored;               // words written and not yet read
-  logic [7:0]  claimed;
+  logic        room;                 // fewer than 64 words held
+  logic        taken;
+  logic [7:0]  held;                 // words stored or in the input register
+  logic        room_next;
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
+  assign taken = smp_valid & room;
+  assign held = 8'(stored) + 8'(input_valid);
+
+  always_comb begin
+    case ({taken, issue})
+      2'b01:   room_next = held <= 8'd64;
+      2'b10:   room_next = held <= 8'd62;
+      default: room_next = held <= 8'd63;
+    endcase
+  end
+
   assign stored_one = stored == 7'd1;
   assign stored_many = stored > 7'd1;
 
@@ -47,10 +60,10 @@
       write_pointer <= '0;
       read_pointer <= '0;
       stored <= '0;
-      smp_ready <= 1'b0;
+      room <= 1'b0;
       nonempty <= 1'b0;
     end else begin
-      input_valid <= smp_valid & smp_ready;
+      input_valid <= taken;
       if (input_valid) begin
         write_pointer <= write_pointer + 6'd1;
       end
@@ -58,13 +71,16 @@
         read_pointer <= read_pointer + 6'd1;
       end
       stored <= stored + 7'(input_valid) - 7'(issue);
-      smp_ready <= issue ? (claimed <= 8'd64) : (claimed <= 8'd63);
+      room <= room_next;
       nonempty <= input_valid | stored_many | (stored_one & ~issue);
     end
   end
 
   assign empty = ~nonempty & ~input_valid;
 
+  // The port drops with the reset flop, on the edge at which the queue enters reset.
+  assign smp_ready = room & reset_n;
+
   // STORE
   // A word is written into a free entry and only written entries are read, so one entry
   // never sees a write and a read in the same cycle.
