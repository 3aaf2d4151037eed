--- a/tb/grd_tb_e1.svh
+++ b/tb/grd_tb_e1.svh
@@ -860,6 +860,8 @@
     endtask
   endclass
 
+  `include "grd_tb_ready.svh"
+
   // TEST SELECTION
   // A run may name several tests, separated by commas, which run one after another.
   task automatic e1_run_one(string name);
@@ -880,6 +882,7 @@
       "drain_write": steps.test_drain_write();
       "saturation": steps.test_saturation();
       "e1_resets": steps.test_e1_resets();
+      "queue_room", "core_port_reset", "reset_ready": ready_run(name);
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
--- a/tb/grd_tb_ready.svh
+++ b/tb/grd_tb_ready.svh
@@ -0,0 +1,374 @@
+  // READY AND CORE AT THE RESETS
+  localparam int ROOM_HOLD = 16;          // cycles of each hold at a queue level
+  localparam int RESET_TRIALS = 16;
+`ifdef GRD_F0
+  // F0's buffer init holds fill_tready low until this edge after the release.
+  localparam longint FILL_READY_EDGE = INIT_READY_EDGE;
+`else
+  localparam longint FILL_READY_EDGE = READY_RISE_LIMIT;
+`endif
+
+  typedef struct {
+    logic smp_valid;
+    logic smp_ready;
+    logic fill_tvalid;
+    logic fill_tready;
+  } port_sample_t;
+
+  class ready_runner extends test_runner;
+    int room_checks = 0;
+    port_sample_t port_samples [longint];   // by cycle, as the falling clk edge sees them
+    int smp_falls [$];
+    int fill_falls [$];
+
+    // QUEUE ROOM
+    // Nothing is read while no buffer is full, so every word taken is still held.
+    function automatic longint taken_in(logic [63:0] word);
+      foreach (taken_queue[n]) if (taken_queue[n].word === word) return taken_queue[n].take_cycle;
+      return -1;
+    endfunction
+
+    function automatic int words_held(logic [63:0] words [$]);
+      int count;
+      longint taken;
+      count = 0;
+      foreach (words[n]) begin
+        taken = taken_in(words[n]);
+        if (taken >= 0 && taken < cycle) count++;
+      end
+      return count;
+    endfunction
+
+    task automatic room_step(logic [63:0] words [$], string what);
+      int held;
+      @(negedge clk);
+      held = words_held(words);
+      room_checks++;
+      if (held < QUEUE_WORDS && smp_ready !== 1'b1) begin
+        fail($sformatf("smp_ready %b with %0d words held (%s), expected 1 while the queue has room", smp_ready, held, what));
+      end
+      if (held >= QUEUE_WORDS && smp_ready !== 1'b0) begin
+        fail($sformatf("smp_ready %b with %0d words held (%s), expected 0", smp_ready, held, what));
+      end
+    endtask
+
+    // The driver offers the first word on the falling edge of this cycle.
+    task automatic offer_words(logic [63:0] words [$], int first, int count, output longint offered);
+      @(posedge clk);
+      #0.1;
+      offered = cycle;
+      for (int n = first; n < first + count; n++) stimulus.sample_queue.push_back(words[n]);
+    endtask
+
+    task automatic wait_taken(logic [63:0] words [$], int index, string what);
+      longint limit;
+      limit = cycle + 400;
+      while (taken_in(words[index]) < 0) begin
+        if (cycle > limit) begin
+          fail($sformatf("word %0d not taken within 400 cycles (%s)", index + 1, what));
+          return;
+        end
+        room_step(words, what);
+      end
+    endtask
+
+    task automatic offer_one(logic [63:0] words [$], int index, string what);
+      longint offered;
+      longint taken;
+      offer_words(words, index, 1, offered);
+      wait_taken(words, index, what);
+      taken = taken_in(words[index]);
+      if (taken != offered) begin
+        fail($sformatf("%s offered in cycle %0d was taken in cycle %0d, expected in the cycle it was offered", what,
+                       offered, taken));
+      end
+    endtask
+
+    task automatic queue_room_round(bit back_to_back);
+      logic [63:0] words [$];
+      longint offered;
+      longint taken;
+      int burst;
+      string what;
+
+      if (!tile_released(fill_tile - 1)) fail("bench: a tile buffer is full at the start of the queue room test");
+      for (int n = 0; n <= QUEUE_WORDS; n++) words.push_back(stimulus.random_sample(cfg_mode));
+      words[QUEUE_WORDS] = stimulus.with_tile_end(words[QUEUE_WORDS]);
+
+      // up to 63 words held
+      burst = back_to_back ? QUEUE_WORDS - 1 : QUEUE_WORDS - 2;
+      what = back_to_back ? "63 words offered back to back" : "62 words offered with gaps";
+      if (!back_to_back) sample_gap = 50;
+      offer_words(words, 0, burst, offered);
+      wait_taken(words, burst - 1, what);
+      sample_gap = 0;
+      if (back_to_back) begin
+        for (int n = 0; n < burst; n++) begin
+          taken = taken_in(words[n]);
+          if (taken != offered + n) begin
+            fail($sformatf("word %0d of 63 offered back to back from cycle %0d was taken in cycle %0d, expected %0d", n + 1,
+                           offered, taken, offered + n));
+          end
+        end
+      end else begin
+        repeat (ROOM_HOLD) room_step(words, "62 words held and smp_valid low");
+        offer_one(words, burst, "the 63rd word");
+      end
+      repeat (ROOM_HOLD) room_step(words, "63 words held and smp_valid low");
+
+      // the 64th word fills the queue, and a 65th waits
+      offer_one(words, QUEUE_WORDS - 1, "the 64th word");
+      repeat (ROOM_HOLD) room_step(words, "64 words held and smp_valid low");
+      offer_words(words, QUEUE_WORDS, 1, offered);
+      repeat (ROOM_HOLD) room_step(words, "64 words held and a 65th offered");
+      if (taken_in(words[QUEUE_WORDS]) >= 0) fail("a word offered with 64 words held was taken");
+
+      // a full buffer lets the queue drain
+      stimulus.push_fill(TILE_BEATS, 0, random_below(3));
+      wait_idle();
+    endtask
+
+    task automatic test_queue_room();
+      if (stimulus.x_bins.size() == 0) load_tables(3, 3, 0);
+      wait_idle();
+      queue_room_round(1'b1);
+      queue_room_round(1'b0);
+      $display("INFO queue room: smp_ready judged in %0d cycles with 1 to 64 words held", room_checks);
+    endtask
+
+    // CORE AFTER A REGISTER PORT RESET
+    // Sixteenths of the clk period from the last rising clk edge to the time given.
+    function automatic int clk_phase(real time_ns);
+      real since;
+      since = time_ns - clk_low_ns;
+      since = since - period_ns * $rtoi(since / period_ns);
+      return $rtoi(since / period_ns * 16.0) % 16;
+    endfunction
+
+    function automatic real reg_edge_before(real time_ns);
+      real period;
+      period = 2.0 * REG_HALF_NS;
+      return REG_PHASE_NS + period * $rtoi((time_ns - REG_PHASE_NS) / period);
+    endfunction
+
+    task automatic test_core_port_reset();
+      logic [31:0] rdata;
+      realtime core_assert;
+      longint limit;
+      int id;
+      int phase;
+      int phases;
+      bit seen [RESET_TRIALS];
+
+      if (stimulus.x_bins.size() == 0) load_tables(3, 3, 0);
+      wait_idle();
+      if (cfg_mode || !cfg_known) stimulus.push_mode(1'b0);
+      stimulus.push_traffic(1'b0, 200);
+      while (fill_mode_busy || stimulus.fill_queue[0].is_mode) @(posedge clk);
+      wait_cycles(40);
+      core_assert = reset_assert_time;
+      foreach (seen[n]) seen[n] = 1'b0;
+
+      for (int trial = 0; trial < RESET_TRIALS; trial++) begin
+        if (stimulus.fill_queue.size() < 300) stimulus.push_traffic(1'b0, 200);
+        reg_read(ADDR_CORE, rdata);
+        if (rdata !== 32'h0000_0000) fail($sformatf("CORE %h before register port reset %0d, expected 00000000", rdata, trial + 1));
+
+        // reg_reset releases on the fifth rising reg_clk edge after it starts, which is placed in
+        // the trial's own sixteenth of a clk period.
+        limit = reg_cycle + 100;
+        do @(posedge reg_clk); while (clk_phase($realtime + 10.0 * REG_HALF_NS) != trial && reg_cycle < limit);
+        fork
+          reg_reset(4);
+          begin
+            #1.0;
+            id = reg_post(1'b0, ADDR_CORE, 32'd0);
+          end
+        join
+        reg_wait(id);
+        phase = clk_phase(reg_edge_before(reg_reset_release_time));
+        seen[phase] = 1'b1;
+        if (reg_accesses[id].time_req > reg_reset_release_time + 2 * REG_HALF_NS) begin
+          fail($sformatf("CORE read after register port reset %0d was not started in the first reg_clk cycle after the release",
+                         trial + 1));
+        end
+        if (reg_accesses[id].rdata !== 32'h0000_0000) begin
+          fail($sformatf("CORE %h in the first access after register port reset %0d alone (released %0d/16 of a clk period after a rising clk edge), expected 00000000",
+                         reg_accesses[id].rdata, trial + 1, phase));
+        end
+      end
+
+      if (!rst_n || reset_assert_time != core_assert) fail("bench: rst_n fell during the register port resets");
+      phases = 0;
+      foreach (seen[n]) if (seen[n]) phases++;
+      if (phases < RESET_TRIALS) fail($sformatf("bench: register port resets released in %0d of 16 clk phases", phases));
+      $display("INFO core port reset: CORE read in the first access after %0d register port resets, released in %0d of 16 clk phases",
+               RESET_TRIALS, phases);
+      wait_idle();
+    endtask
+
+    // READY AT A CORE RESET
+    task automatic record_ports();
+      bit was_low;
+      port_sample_t sample;
+      was_low = 1'b0;
+      while (1) begin
+        @(negedge clk);
+        sample.smp_valid = smp_valid;
+        sample.smp_ready = smp_ready;
+        sample.fill_tvalid = fill_tvalid;
+        sample.fill_tready = fill_tready;
+        port_samples[cycle] = sample;
+        if (!rst_n) was_low = 1'b1;
+        if (was_low && rst_n && cycle >= reset_release_cycle + FILL_READY_EDGE) break;
+      end
+    endtask
+
+    // Both streams moving into a free buffer and a queue with room.
+    task automatic offer_for_reset();
+      longint limit;
+      if (stimulus.fill_queue.size() == 0 && !fill_held) stimulus.push_fill(TILE_BEATS, 0, random_below(3));
+      limit = cycle + FILL_READY_EDGE + 100;
+      while (fill_beat < 2) begin
+        if (cycle > limit) begin
+          fail("bench: no beat taken before a core reset");
+          break;
+        end
+        @(posedge clk);
+      end
+      for (int n = 0; n < 40; n++) stimulus.sample_queue.push_back(stimulus.random_sample(cfg_mode));
+      wait_cycles(4 + random_below(24));
+    endtask
+
+    // A port's value on edge d after rst_n falls is seen on the falling clk edge d cycles after
+    // the one in whose cycle rst_n fell, and a transfer offered then is taken on edge d + 1. The
+    // edges after the release are counted in the same way.
+    task automatic reset_trial(int trial);
+      port_sample_t sample;
+      longint assert_cycle;
+      longint release_cycle;
+      int smp_fall;
+      int fill_fall;
+      bit smp_wrong;
+      bit fill_wrong;
+
+      port_samples.delete();
+      @(posedge clk);
+      fork
+        begin
+          #(period_ns * trial / 16.0);
+          core_reset(8);
+        end
+        record_ports();
+        begin
+          @(negedge rst_n);
+          wait_cycles(4);
+          drop_traffic();
+          stimulus.push_fill(TILE_BEATS, 0, random_below(3));
+          for (int n = 0; n < 8; n++) stimulus.sample_queue.push_back(stimulus.random_sample(1'b0));
+        end
+      join
+      assert_cycle = reset_assert_cycle;
+      release_cycle = reset_release_cycle;
+
+      // offered and taken up to edge 1
+      if (!port_samples.exists(assert_cycle)) begin
+        fail($sformatf("bench: ports not seen on edge 0 of core reset %0d", trial + 1));
+        return;
+      end
+      sample = port_samples[assert_cycle];
+      if (sample.smp_valid !== 1'b1 || sample.smp_ready !== 1'b1 || sample.fill_tvalid !== 1'b1 || sample.fill_tready !== 1'b1) begin
+        fail($sformatf("bench: core reset %0d asserted with smp_valid %b smp_ready %b fill_tvalid %b fill_tready %b", trial + 1,
+                       sample.smp_valid, sample.smp_ready, sample.fill_tvalid, sample.fill_tready));
+      end
+
+      // low from edge 2 until the release
+      smp_fall = -1;
+      fill_fall = -1;
+      smp_wrong = 1'b0;
+      fill_wrong = 1'b0;
+      for (longint at = assert_cycle; at < release_cycle; at++) begin
+        sample = port_samples[at];
+        if (smp_fall < 0 && sample.smp_ready === 1'b0) smp_fall = int'(at - assert_cycle);
+        if (fill_fall < 0 && sample.fill_tready === 1'b0) fill_fall = int'(at - assert_cycle);
+        if (at < assert_cycle + 2) continue;
+        if (!smp_wrong && sample.smp_ready !== 1'b0) begin
+          fail($sformatf("smp_ready %b on edge %0d after rst_n fell (core reset %0d), expected 0 from edge 2 until the release%s",
+                         sample.smp_ready, at - assert_cycle, trial + 1,
+                         sample.smp_valid === 1'b1 ? $sformatf(", so a word is taken on edge %0d in reset", at - assert_cycle + 1) : ""));
+          smp_wrong = 1'b1;
+        end
+        if (!fill_wrong && sample.fill_tready !== 1'b0) begin
+          fail($sformatf("fill_tready %b on edge %0d after rst_n fell (core reset %0d), expected 0 from edge 2 until the release%s",
+                         sample.fill_tready, at - assert_cycle, trial + 1,
+                         sample.fill_tvalid === 1'b1 ? $sformatf(", so a beat is taken on edge %0d in reset", at - assert_cycle + 1) : ""));
+          fill_wrong = 1'b1;
+        end
+      end
+      smp_falls.push_back(smp_fall);
+      fill_falls.push_back(fill_fall);
+
+      // the rise after the release, with the first word and beat offered
+      smp_wrong = 1'b0;
+      fill_wrong = 1'b0;
+      for (longint edge_number = 0; edge_number <= FILL_READY_EDGE; edge_number++) begin
+        sample = port_samples[release_cycle + edge_number];
+        if (!smp_wrong && edge_number <= READY_RISE_LIMIT && sample.smp_ready !== (edge_number >= READY_RISE_LIMIT)) begin
+          fail($sformatf("smp_ready %b on edge %0d after rst_n rose (core reset %0d), expected to rise on edge %0d",
+                         sample.smp_ready, edge_number, trial + 1, READY_RISE_LIMIT));
+          smp_wrong = 1'b1;
+        end
+        if (!fill_wrong && sample.fill_tready !== (edge_number >= FILL_READY_EDGE)) begin
+          fail($sformatf("fill_tready %b on edge %0d after rst_n rose (core reset %0d), expected to rise on edge %0d",
+                         sample.fill_tready, edge_number, trial + 1, FILL_READY_EDGE));
+          fill_wrong = 1'b1;
+        end
+      end
+      if (port_samples[release_cycle + READY_RISE_LIMIT].smp_valid !== 1'b1 ||
+          port_samples[release_cycle + FILL_READY_EDGE].fill_tvalid !== 1'b1) begin
+        fail($sformatf("bench: no word or beat offered as the ready outputs rose after core reset %0d", trial + 1));
+      end
+    endtask
+
+    function automatic string fall_figures(int falls [$]);
+      int count [int];
+      string text;
+      foreach (falls[n]) count[falls[n]] = count.exists(falls[n]) ? count[falls[n]] + 1 : 1;
+      text = "";
+      foreach (count[edge_number]) text = {text, $sformatf(" edge %0d: %0d", edge_number, count[edge_number])};
+      return text;
+    endfunction
+
+    task automatic test_reset_ready();
+      longint checked;
+      if (stimulus.x_bins.size() == 0) load_tables(3, 3, 0);
+      wait_idle();
+      for (int trial = 0; trial < RESET_TRIALS; trial++) begin
+        offer_for_reset();
+        reset_trial(trial);
+      end
+
+      // traffic resumes on the tile begun in the last reset
+      checked = checked_results;
+      stimulus.push_random_samples(1'b0, 40, 1'b1, 0);
+      stimulus.push_fill(TILE_BEATS, 0, 1);
+      stimulus.push_random_samples(1'b0, 40, 1'b1, 5);
+      wait_idle();
+      if (checked_results - checked != 88) begin
+        fail($sformatf("%0d results after the last core reset, 88 samples offered", checked_results - checked));
+      end
+      $display("INFO reset ready: %0d core resets, smp_ready fell on%s, fill_tready fell on%s", RESET_TRIALS,
+               fall_figures(smp_falls), fall_figures(fill_falls));
+    endtask
+  endclass
+
+  task automatic ready_run(string name);
+    ready_runner steps;
+    steps = new();
+    case (name)
+      "queue_room": steps.test_queue_room();
+      "core_port_reset": steps.test_core_port_reset();
+      "reset_ready": steps.test_reset_ready();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
