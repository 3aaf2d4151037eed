--- a/tb/grd_tb.sv
+++ b/tb/grd_tb.sv
@@ -285,5 +285,8 @@
 `ifdef GRD_B1
   `include "grd_tb_b1.svh"
 `endif
+`ifdef GRD_E1
+  `include "grd_tb_e1.svh"
+`endif
 
 endmodule
--- a/tb/grd_tb_b1.svh
+++ b/tb/grd_tb_b1.svh
@@ -24,7 +24,11 @@
 
   // The buffer may have been released by at_cycle.
   function automatic bit b1_released(int number, longint at_cycle);
+`ifdef GRD_E1
+    return at_cycle >= end_read_earliest(number) + e1_release_earliest(number);
+`else
     return at_cycle >= end_read_earliest(number) + (tiles[number].mode_3d ? RELEASE_3D : RELEASE_2D);
+`endif
   endfunction
 
   // HALO MODEL
@@ -46,6 +50,9 @@
 
   function automatic void b1_issued(logic [63:0] word, int number, longint issue_cycle);
     if (is_tile_end(word)) end_read_cycle[number] = issue_cycle;
+`ifdef GRD_E1
+    e1_issued(word, number, issue_cycle);
+`endif
     if (window_leaves_tile(word, tiles[number].mode_3d)) begin
       if (halo_base != 1) halo_rise_cycle = cycle;
       halo_base = 1;
@@ -55,10 +62,16 @@
   endfunction
 
   function automatic void b1_write_started(reg_access_t access);
+`ifdef GRD_E1
+    e1_write_started(access);
+`endif
     if (access.addr == ADDR_STATUS && access.wdata[STATUS_HALO]) halo_clear_open = 1'b1;
   endfunction
 
   function automatic void b1_write_finished(reg_access_t access, bit uncertain);
+`ifdef GRD_E1
+    e1_write_finished(access, uncertain);
+`endif
     if (access.addr != ADDR_STATUS || !access.wdata[STATUS_HALO]) return;
     halo_clear_open = 1'b0;
     if (uncertain || halo_set_cycle >= access.cycle_req - STATUS_SLACK) halo_base = 2;
@@ -73,7 +86,11 @@
 
   function automatic int b1_status_certain(int bit_index);
     if (bit_index == STATUS_HALO) return halo_certain();
+`ifdef GRD_E1
+    return e1_status_certain(bit_index);
+`else
     return 0;
+`endif
   endfunction
 
   // The core reset clears the flag with the model's flush. Words issued in test mode are not
--- a/tb/grd_tb_e1.svh
+++ b/tb/grd_tb_e1.svh
@@ -0,0 +1,896 @@
+  // STEPPING E1
+  localparam int CFG_LATE_RELEASE = 1;
+  localparam int STATUS_SAT = 2;
+  localparam longint LATE_RELEASE_2D = 14;   // tile-end word's queue read to the next tile's first read
+  localparam longint LATE_RELEASE_3D = 20;
+
+  function automatic longint release_delay(bit mode_3d, bit late);
+    if (late) return mode_3d ? LATE_RELEASE_3D : LATE_RELEASE_2D;
+    return mode_3d ? RELEASE_3D : RELEASE_2D;
+  endfunction
+
+  function automatic int either(int first, int second);
+    return first == second ? first : 2;
+  endfunction
+
+  // LATE RELEASE MODEL
+  // 0 and 1 are certain values, 2 is either. Each CFG write is kept with the bit before and
+  // after it, so that a tile-end read can be placed against it.
+  typedef struct {
+    longint cycle_req;
+    longint cycle_ack;                  // cycle_limit while the write is open
+    int previous;
+    int written;
+  } late_write_t;
+
+  late_write_t late_writes [$];
+  int tile_late [int];                  // the bit as each tile's tile-end word met it
+  bit late_kept = 1'b0;                 // the bit that the fill driver's mode writes keep
+
+  function automatic bit late_for_mode_writes();
+    return late_kept;
+  endfunction
+
+  function automatic int late_now();
+    if (core_known[ADDR_CFG] || core_other[ADDR_CFG][CFG_LATE_RELEASE] == core_value[ADDR_CFG][CFG_LATE_RELEASE]) begin
+      return int'(core_value[ADDR_CFG][CFG_LATE_RELEASE]);
+    end
+    return 2;
+  endfunction
+
+  // A write is surely in once its reg_ack has risen. It is surely not in before the second cycle
+  // after its reg_req rose, because the request crosses two synchronizer stages into clk.
+  function automatic int late_at(longint at_cycle);
+    int value;
+    if (late_writes.size() == 0) return late_now();
+    value = late_writes[0].previous;
+    foreach (late_writes[n]) begin
+      if (at_cycle >= late_writes[n].cycle_ack) value = late_writes[n].written;
+      else if (at_cycle <= late_writes[n].cycle_req + 1) return value;
+      else return either(value, late_writes[n].written);
+    end
+    return value;
+  endfunction
+
+  // A tile-end word without a strobe may have been read in any cycle from its earliest on.
+  function automatic int late_of_tile(int number);
+    if (tile_late.exists(number)) return tile_late[number];
+    return either(late_at(end_read_earliest(number)), late_at(cycle_limit));
+  endfunction
+
+  function automatic longint e1_release_earliest(int number);
+    return release_delay(tiles[number].mode_3d, late_of_tile(number) == 1);
+  endfunction
+
+  // SATURATION MODEL
+  // 0 and 1 are certain values, 2 is either. A clamp is placed at its sample's result.
+  int sat_base = 0;
+  longint sat_rise_cycle = -1000;
+  longint sat_set_cycle = -1000;        // latest result that may set the flag
+  longint sat_sure_cycle = -1000;       // latest result that surely sets it
+  bit sat_clear_open = 1'b0;
+  int sat_sets = 0;
+
+  // The top's clamps of one sample: the slice sum of each plane, and in 3D each weighted plane
+  // and the volume sum. The slices' own clamps are left out.
+  function automatic bit top_clamped(logic [63:0] word, bit mode_3d, int buffer, longint issue_cycle, bit take_old,
+                                     output bit stale);
+    logic [255:0] rows [3];
+    bit known [3];
+    int start [3];
+    longint weights [3][4];
+    longint plane_sum [2];
+    longint total [2];
+    longint column;
+    longint weighted;
+    logic [31:0] point;
+    bit clamped;
+
+    stale = 1'b0;
+    clamped = 1'b0;
+    for (int axis = 0; axis < 3; axis++) begin
+      rows[axis] = table_row(axis != 0, fraction_bin(word[16 * axis +: 16]), issue_cycle, take_old, known[axis]);
+      axis_weights(word[16 * axis +: 16], mode_3d, rows[axis], start[axis], weights[axis]);
+    end
+    if (!known[0] || !known[1] || (mode_3d && !known[2])) stale = 1'b1;
+    total[0] = 0;
+    total[1] = 0;
+
+    for (int p = 0; p < (mode_3d ? PLANES : 1); p++) begin
+      plane_sum[0] = 0;
+      plane_sum[1] = 0;
+      for (int ty = 0; ty < 4; ty++) begin
+        longint column_sum [2];
+        column_sum[0] = 0;
+        column_sum[1] = 0;
+        for (int tx = 0; tx < 4; tx++) begin
+          point = grid_point(buffer, mode_3d, start[0] + tx, start[1] + ty, start[2] + p, stale);
+          column_sum[0] += longint'($signed(point[15:0])) * weights[0][tx];
+          column_sum[1] += longint'($signed(point[31:16])) * weights[0][tx];
+        end
+        for (int part = 0; part < 2; part++) begin
+          column = saturate(round_shift(column_sum[part], 8), 24);
+          plane_sum[part] += saturate(round_shift(column * weights[1][ty], 15), 24);
+        end
+      end
+      for (int part = 0; part < 2; part++) begin
+        if (saturate(plane_sum[part], 24) != plane_sum[part]) clamped = 1'b1;
+        plane_sum[part] = saturate(plane_sum[part], 24);
+        if (mode_3d) begin
+          weighted = round_shift(plane_sum[part] * weights[2][p], 15);
+          if (saturate(weighted, 24) != weighted) clamped = 1'b1;
+          total[part] += saturate(weighted, 24);
+        end
+      end
+    end
+
+    for (int part = 0; part < 2; part++) begin
+      if (mode_3d && saturate(total[part], 24) != total[part]) clamped = 1'b1;
+    end
+    return clamped;
+  endfunction
+
+  function automatic int sat_certain();
+    if (sat_clear_open) return 2;
+    if (sat_base == 1 && cycle <= sat_rise_cycle + STATUS_SLACK) return 2;
+    return sat_base;
+  endfunction
+
+  function automatic int e1_status_certain(int bit_index);
+    if (bit_index == STATUS_SAT) return sat_certain();
+    return 0;
+  endfunction
+
+  // HOOKS OF THE B1 MODEL
+  function automatic void e1_issued(logic [63:0] word, int number, longint issue_cycle);
+    bit stale;
+    bit stale_old;
+    bit clamped;
+    int value;
+    longint due;
+
+    if (is_tile_end(word)) tile_late[number] = late_at(issue_cycle);
+    clamped = top_clamped(word, tiles[number].mode_3d, tiles[number].buffer, issue_cycle, 1'b0, stale);
+    value = int'(clamped);
+    if (table_write_open(issue_cycle) &&
+        top_clamped(word, tiles[number].mode_3d, tiles[number].buffer, issue_cycle, 1'b1, stale_old) != clamped) begin
+      value = 2;
+    end
+    if (stale) value = 2;
+    if (value == 0) return;
+
+    due = cycle + (tiles[number].mode_3d ? LATENCY_3D : LATENCY_2D);
+    sat_set_cycle = due;
+    if (value == 2) begin
+      if (sat_base == 0) sat_base = 2;
+      return;
+    end
+    if (sat_base != 1) sat_rise_cycle = due;
+    sat_base = 1;
+    sat_sure_cycle = due;
+    sat_sets++;
+  endfunction
+
+  function automatic void e1_write_started(reg_access_t access);
+    late_write_t entry;
+    if (access.addr == ADDR_CFG) begin
+      entry.cycle_req = cycle;
+      entry.cycle_ack = cycle_limit;
+      entry.previous = late_now();
+      entry.written = int'(access.wdata[CFG_LATE_RELEASE]);
+      late_writes.push_back(entry);
+      if (late_writes.size() > 8) void'(late_writes.pop_front());
+    end
+    if (access.addr == ADDR_STATUS && access.wdata[STATUS_SAT]) sat_clear_open = 1'b1;
+  endfunction
+
+  // A write abandoned by a reset may still land a few cycles later.
+  function automatic void e1_write_finished(reg_access_t access, bit uncertain);
+    if (access.addr == ADDR_CFG) begin
+      for (int n = late_writes.size() - 1; n >= 0; n--) begin
+        if (late_writes[n].cycle_ack == cycle_limit) begin
+          late_writes[n].cycle_ack = uncertain ? cycle + STATUS_SLACK : cycle;
+          if (uncertain) late_writes[n].written = either(late_writes[n].previous, late_writes[n].written);
+          break;
+        end
+      end
+    end
+
+    if (access.addr != ADDR_STATUS || !access.wdata[STATUS_SAT]) return;
+    sat_clear_open = 1'b0;
+    if (sat_sure_cycle > cycle + STATUS_SLACK) begin
+      sat_base = 1;
+      sat_rise_cycle = sat_sure_cycle;
+    end else if (uncertain) begin
+      if (sat_base != 0) sat_base = 2;
+    end else if (sat_set_cycle >= access.cycle_req - STATUS_SLACK) begin
+      sat_base = 2;
+    end else begin
+      sat_base = 0;
+    end
+  endfunction
+
+  // The core reset clears both bits with the model's flush, and a write that it meets is
+  // performed before, and overridden, or after the release.
+  always @(negedge clk) begin
+    if (!rst_n && cycle >= reset_assert_cycle + 3) begin
+      sat_base = 0;
+      sat_set_cycle = -1000;
+      sat_sure_cycle = -1000;
+      tile_late.delete();
+      late_kept = 1'b0;
+      for (int n = late_writes.size() - 1; n >= 0; n--) begin
+        if (late_writes[n].cycle_ack == cycle_limit) late_writes[n].previous = 0;
+        else late_writes.delete(n);
+      end
+    end else if (outputs_undefined && (iss_valid === 1'b1 || res_valid === 1'b1)) begin
+      if (sat_base != 1) sat_base = 2;
+      sat_set_cycle = cycle + LATENCY_3D;
+    end
+  end
+
+  // DIRECTED ROWS
+  localparam int X_QUARTER = 50;        // 8,192 on every tap
+  localparam int X_FULL = 51;           // 32,767 on every tap
+  localparam int Y_HALF = 50;           // 16,384 on every tap
+  localparam int Y_FULL = 51;           // 32,767 on every tap
+  localparam int Y_TAP1_HALF = 52;      // 16,384 on tap 1 alone
+  localparam int Y_TAP1_NEG = 53;       // -32,768 on tap 1 alone
+  localparam int Z_FIRST_NEG = 54;      // -32,768 on plane 0 alone
+  localparam int Z_FULL = 55;           // 32,767 on every plane
+  localparam int Z_SWING = 56;          // 32,767, 32,767, -32,768, -32,768
+  localparam int Z_QUARTER = 57;        // 8,192 on every plane
+
+  function automatic logic [255:0] weight_row(int w0, int w1, int w2, int w3);
+    logic [255:0] row;
+    int weights [4];
+    weights = '{w0, w1, w2, w3};
+    row = '0;
+    for (int t = 0; t < 4; t++) row[64 * t +: 16] = 16'(weights[t]);
+    return row;
+  endfunction
+
+  // DIRECTED TILES
+  // A directed sample reads one window of 4 x 4 (x 4) points that starts at a multiple of 4.
+  // 2D, y 0 to 3: I = 32,767 at x 0 to 3, Q = -32,768 at x 4 to 7. 3D, y 0 to 3: I = 32,767 in
+  // plane z = p at x 4p to 4p + 3. 3D, y 4 to 7, z 0 to 3: I = -32,768 in plane 0 at x 0 to 3,
+  // I = 31,250 at x 4 to 7, Q = -31,250 at x 8 to 11. Small values elsewhere.
+  function automatic logic [31:0] directed_point(bit mode_3d, int x, int y, int z);
+    int i_value;
+    int q_value;
+    i_value = 100 + x % 7;
+    q_value = -100 - y % 5;
+    if (!mode_3d && y < 4 && x < 4) begin
+      i_value = 32767;
+      q_value = 0;
+    end else if (!mode_3d && y < 4 && x < 8) begin
+      i_value = 0;
+      q_value = -32768;
+    end else if (mode_3d && y < 4 && z < 4) begin
+      i_value = z == x / 4 ? 32767 : 100;
+      q_value = 0;
+    end else if (mode_3d && y < 8 && z < 4 && x < 12) begin
+      i_value = x < 4 ? (z == 0 ? -32768 : 0) : (x < 8 ? 31250 : 0);
+      q_value = x < 8 ? 0 : -31250;
+    end
+    return {16'(q_value), 16'(i_value)};
+  endfunction
+
+  function automatic void push_directed_fill(bit mode_3d, int beats, int extra);
+    fill_item_t item;
+    int x;
+    int y;
+    int z;
+    item.is_mode = 1'b0;
+    item.mode_3d = 1'b0;
+    for (int k = 0; k < beats + extra; k++) begin
+      for (int lane = 0; lane < 4; lane++) begin
+        x = mode_3d ? k % 16 : k % 64;
+        y = mode_3d ? 4 * ((k / 16) % 4) + lane : 4 * (k / 64) + lane;
+        z = mode_3d ? k / 64 : 0;
+        item.data[32 * lane +: 32] = directed_point(mode_3d, x, y, z);
+      end
+      item.last = k == beats + extra - 1;
+      stimulus.fill_queue.push_back(item);
+    end
+  endfunction
+
+  // Integer parts and table rows, residual 0, so that each weight is the row's a.
+  function automatic logic [63:0] directed_word(int x, int y, int z, int x_row, int y_row, int z_row);
+    return sample_word(coord_of(x, x_row, 0), coord_of(y, y_row, 0), coord_of(z, z_row, 0),
+                       stimulus.make_tag(1'b0, 1'b0));
+  endfunction
+
+  // E1 TESTS
+  class e1_runner extends b1_runner;
+    int late_gaps [2][2];               // by the ending tile's mode and LATE_RELEASE
+    int drain_classes [2][2][3];        // by mode, direction and what the write's timing allows
+    longint drain_lead_min [2][2];      // tile-end read less reg_req cycle, of the trials taken before the write
+    longint drain_lead_max [2][2];
+    longint drain_ack_max = 0;          // reg_req to reg_ack of the CFG writes, in clk cycles
+
+    task automatic write_cfg(bit mode_3d, bit late);
+      late_kept = late;
+      reg_write(ADDR_CFG, {30'd0, late, mode_3d});
+    endtask
+
+    task automatic expect_sat(bit value, string what);
+      logic [31:0] rdata;
+      wait_cycles(24);
+      reg_read(ADDR_STATUS, rdata);
+      if (rdata[STATUS_SAT] != value) fail($sformatf("STATUS.SAT %b after %s, expected %b", rdata[STATUS_SAT], what, value));
+    endtask
+
+    task automatic clear_sat(string what);
+      reg_write(ADDR_STATUS, 32'h0000_0004);
+      expect_sat(1'b0, what);
+    endtask
+
+    task automatic load_directed_rows();
+      write_row(1'b0, X_QUARTER, weight_row(8192, 8192, 8192, 8192));
+      write_row(1'b0, X_FULL, weight_row(32767, 32767, 32767, 32767));
+      write_row(1'b1, Y_HALF, weight_row(16384, 16384, 16384, 16384));
+      write_row(1'b1, Y_FULL, weight_row(32767, 32767, 32767, 32767));
+      write_row(1'b1, Y_TAP1_HALF, weight_row(0, 16384, 0, 0));
+      write_row(1'b1, Y_TAP1_NEG, weight_row(0, -32768, 0, 0));
+      write_row(1'b1, Z_FIRST_NEG, weight_row(-32768, 0, 0, 0));
+      write_row(1'b1, Z_FULL, weight_row(32767, 32767, 32767, 32767));
+      write_row(1'b1, Z_SWING, weight_row(32767, 32767, -32768, -32768));
+      write_row(1'b1, Z_QUARTER, weight_row(8192, 8192, 8192, 8192));
+    endtask
+
+    task automatic wait_results();
+      while (stimulus.sample_queue.size() > 0 || sample_held || expected_queue.size() > 0 || visible_words_left()) begin
+        @(posedge clk);
+      end
+    endtask
+
+    // One directed sample in the open tile, then SAT, cleared again after a set.
+    task automatic sat_case(logic [63:0] word, bit expected, string what);
+      stimulus.sample_queue.push_back(word);
+      wait_results();
+      expect_sat(expected, what);
+      if (expected) clear_sat($sformatf("a clear after %s", what));
+    endtask
+
+    // A short fill of directed points and samples on the clamping windows and others.
+    function automatic void push_clamp_tile(bit mode_3d, int samples);
+      logic [63:0] words [$];
+      int x;
+      push_directed_fill(mode_3d, mode_3d ? 256 : 64, 0);
+      for (int n = 0; n < samples; n++) begin
+        x = 4 * random_below(mode_3d ? 4 : 15) + 1;
+        if (mode_3d) words.push_back(directed_word(x, 1, 1, X_QUARTER, Y_FULL, Z_QUARTER));
+        else words.push_back(directed_word(x, 1, 0, X_QUARTER, Y_FULL, 0));
+      end
+      stimulus.push_samples(words, 1'b1, 0);
+    endfunction
+
+    // Both buffers full once, so that samples anywhere in a tile read known points after
+    // short fills.
+    task automatic fill_both_buffers();
+      for (int n = 0; n < 2; n++) begin
+        stimulus.push_fill(TILE_BEATS, 0, n);
+        stimulus.push_random_samples(cfg_mode, 4, 1'b1, 0);
+      end
+      wait_idle();
+    endtask
+
+    // LATE RELEASE GAPS
+    // As in B1, a gap counts when the next tile was full well before the tile-end read.
+    task automatic measure_late_gaps(int first);
+      longint gap;
+      bit ending_3d;
+      int late;
+      for (int number = first + 1; number < fill_tile; number++) begin
+        if (!tiles.exists(number) || !tiles[number].any_issue || !end_read_cycle.exists(number - 1)) continue;
+        if (tiles[number].close_cycle + STATUS_SLACK >= end_read_cycle[number - 1]) continue;
+        ending_3d = tiles[number - 1].mode_3d;
+        late = late_of_tile(number - 1);
+        gap = tiles[number].first_issue_cycle - ISSUE_TO_STROBE - end_read_cycle[number - 1];
+        if (late == 2) begin
+          if (gap != release_delay(ending_3d, 1'b0) && gap != release_delay(ending_3d, 1'b1)) begin
+            fail($sformatf("tile %0d issued %0d cycles after the tile-end read of tile %0d (%0dD, LATE_RELEASE either)",
+                           number, gap, number - 1, ending_3d ? 3 : 2));
+          end
+          continue;
+        end
+        if (gap != release_delay(ending_3d, late == 1)) begin
+          fail($sformatf("tile %0d issued %0d cycles after the tile-end read of tile %0d (%0dD, LATE_RELEASE %0d), expected %0d",
+                         number, gap, number - 1, ending_3d ? 3 : 2, late, release_delay(ending_3d, late == 1)));
+        end
+        late_gaps[ending_3d][late]++;
+      end
+    endtask
+
+    task automatic test_late_release();
+      logic [31:0] rdata;
+      logic [31:0] pattern;
+      bit modes [7];
+      int first;
+
+      // read back, with MODE beside it and every other bit ignored
+      for (int n = 0; n < 7; n++) begin
+        case (n)
+          0: pattern = 32'h0000_0002;
+          1: pattern = 32'h0000_0003;
+          2: pattern = 32'hFFFF_FFFC;
+          3: pattern = 32'hFFFF_FFFF;
+          4: pattern = 32'h0000_0001;
+          5: pattern = 32'hFFFF_FFFE;
+          default: pattern = random32();
+        endcase
+        reg_write(ADDR_CFG, pattern);
+        reg_read(ADDR_CFG, rdata);
+        if (rdata != (pattern & 32'h0000_0003)) fail($sformatf("CFG read %h after a write of %h", rdata, pattern));
+      end
+      write_cfg(1'b0, 1'b0);
+
+      // Every pair of modes at each value, with long tiles over short fills, so that each
+      // next tile is full and waits at the release.
+      load_tables(4, 4, -1);
+      fill_both_buffers();
+      modes = '{0, 0, 1, 1, 0, 1, 0};
+      for (int late = 0; late < 2; late++) begin
+        write_cfg(cfg_mode, 1'(late));
+        first = fill_tile;
+        foreach (modes[n]) begin
+          stimulus.push_mode(modes[n]);
+          stimulus.push_fill(4 + random_below(28), 0, random_below(3));
+          stimulus.push_random_samples(modes[n], modes[n] ? 30 : 100, 1'b1, 0);
+        end
+        wait_idle();
+        measure_late_gaps(first);
+      end
+
+      // the core reset clears it
+      write_cfg(1'b1, 1'b1);
+      core_reset(8);
+      while (!core_settled()) @(posedge clk);
+      reg_read(ADDR_CFG, rdata);
+      if (rdata[CFG_LATE_RELEASE]) fail("CFG.LATE_RELEASE read 1 after the core reset");
+      first = fill_tile;
+      for (int n = 0; n < 4; n++) begin
+        stimulus.push_mode(n % 2 == 1);
+        stimulus.push_fill(4 + random_below(28), 0, random_below(3));
+        stimulus.push_random_samples(n % 2 == 1, n % 2 == 1 ? 30 : 100, 1'b1, 0);
+      end
+      wait_idle();
+      measure_late_gaps(first);
+
+      $display("INFO late release: gaps of 6/9 measured %0d/%0d times, of 14/20 %0d/%0d times",
+               late_gaps[0][0], late_gaps[1][0], late_gaps[0][1], late_gaps[1][1]);
+      for (int ending = 0; ending < 2; ending++) begin
+        for (int late = 0; late < 2; late++) begin
+          if (late_gaps[ending][late] < 2) begin
+            fail($sformatf("bench: %0d gaps measured after %0dD tiles at LATE_RELEASE %0d", late_gaps[ending][late],
+                           ending + 2, late));
+          end
+        end
+      end
+    endtask
+
+    // LATE RELEASE WRITES IN A DRAIN
+    // Tile n issues with its tile-end word held back while tile n + 1 is full and waits. The
+    // trial's CFG write toggles the bit and sets the mode of tile n + 2, and goes out some cycles
+    // before or after the tile-end word. Tile n's gap must be that of the bit before or after the
+    // write, as the write's timing allows, and never another.
+    function automatic bit drain_mode(int trial);
+      return (trial / 2) % 2 == 1;
+    endfunction
+
+    task automatic drain_trial(int number, bit later_mode, bit previous, bit written, int lead);
+      logic [63:0] end_word;
+      logic [63:0] next_word;
+      int id;
+      int allowed;
+      longint end_read;
+      longint gap;
+      longint cycle_req;
+      longint cycle_ack;
+      longint limit;
+      bit ending_3d;
+
+      ending_3d = tiles[number].mode_3d;
+      end_word = stimulus.with_tile_end(stimulus.random_sample(ending_3d));
+      next_word = stimulus.random_sample(tiles[number + 1].mode_3d);
+
+      // An access posted just after a falling reg_clk edge starts on the next one.
+      @(negedge reg_clk);
+      #0.2;
+      if (lead < 0) begin
+        stimulus.sample_queue.push_back(end_word);
+        stimulus.sample_queue.push_back(next_word);
+        wait_cycles(-lead);
+      end
+      id = reg_post(1'b1, ADDR_CFG, {30'd0, written, later_mode});
+      if (lead >= 0) begin
+        wait_cycles(lead);
+        stimulus.sample_queue.push_back(end_word);
+        stimulus.sample_queue.push_back(next_word);
+      end
+
+      // A skipped release leaves the next tile waiting for good.
+      limit = cycle + 400;
+      while (!(tiles.exists(number + 1) && tiles[number + 1].any_issue)) begin
+        if (cycle > limit) begin
+          fail($sformatf("tile %0d not issued 400 cycles after the tile-end word of tile %0d, with a CFG write of LATE_RELEASE %0d in flight",
+                         number + 1, number, written));
+          $display("BENCH FAIL %s: no release", test_name);
+          $finish(0);
+        end
+        @(posedge clk);
+      end
+      reg_wait(id);
+      if (!end_read_cycle.exists(number)) begin
+        fail($sformatf("bench: no tile-end read seen for tile %0d", number));
+        return;
+      end
+
+      end_read = end_read_cycle[number];
+      gap = tiles[number + 1].first_issue_cycle - ISSUE_TO_STROBE - end_read;
+      cycle_req = reg_accesses[id].cycle_req;
+      cycle_ack = reg_accesses[id].cycle_ack;
+      if (end_read <= cycle_req + 1) allowed = 0;
+      else if (end_read >= cycle_ack) allowed = 1;
+      else allowed = 2;
+      drain_classes[ending_3d][written][allowed]++;
+      if (cycle_ack - cycle_req > drain_ack_max) drain_ack_max = cycle_ack - cycle_req;
+      if (allowed == 0) begin
+        if (end_read - cycle_req < drain_lead_min[ending_3d][written]) drain_lead_min[ending_3d][written] = end_read - cycle_req;
+        if (end_read - cycle_req > drain_lead_max[ending_3d][written]) drain_lead_max[ending_3d][written] = end_read - cycle_req;
+      end
+      if (!((allowed != 1 && gap == release_delay(ending_3d, previous)) || (allowed != 0 && gap == release_delay(ending_3d, written)))) begin
+        fail($sformatf("%0dD tile %0d issued %0d cycles after its tile-end read in cycle %0d, with a CFG write of LATE_RELEASE %0d from cycle %0d to %0d; expected %s",
+                       ending_3d ? 3 : 2, number + 1, gap, end_read, written, cycle_req, cycle_ack,
+                       allowed == 0 ? $sformatf("%0d", release_delay(ending_3d, previous)) :
+                       allowed == 1 ? $sformatf("%0d", release_delay(ending_3d, written)) :
+                       $sformatf("%0d or %0d", release_delay(ending_3d, previous), release_delay(ending_3d, written))));
+      end
+
+      // tile n + 2, in the mode just written
+      stimulus.push_fill(4, 0, random_below(3));
+      wait_fill_tiles(number + 3);
+      wait_cycles(12);
+    endtask
+
+    task automatic test_drain_write();
+      int leads [$];
+      int first;
+      bit late;
+
+      for (int lead = -14; lead < -2; lead += 2) leads.push_back(lead);
+      for (int lead = -2; lead <= 8; lead++) leads.push_back(lead);
+      for (int lead = 12; lead <= 28; lead += 4) leads.push_back(lead);
+      leads.push_back(40);
+      leads.push_back(48);
+      for (int mode = 0; mode < 2; mode++) begin
+        for (int written = 0; written < 2; written++) begin
+          for (int allowed = 0; allowed < 3; allowed++) drain_classes[mode][written][allowed] = 0;
+          drain_lead_min[mode][written] = 1000;
+          drain_lead_max[mode][written] = -1000;
+        end
+      end
+
+      // tile n issuing and tile n + 1 full
+      load_tables(3, 3, 0);
+      fill_both_buffers();
+      first = fill_tile;
+      write_cfg(drain_mode(0), 1'b0);
+      stimulus.push_fill(4, 0, 0);
+      wait_fill_tiles(first + 1);
+      stimulus.sample_queue.push_back(stimulus.random_sample(drain_mode(0)));
+      write_cfg(drain_mode(1), 1'b0);
+      stimulus.push_fill(4, 0, 1);
+      wait_fill_tiles(first + 2);
+      wait_cycles(12);
+      wait_results();
+
+      late = 1'b0;
+      for (int n = 0; n < 4 * leads.size(); n++) begin
+        drain_trial(first + n, drain_mode(n + 2), late, !late, leads[n / 4]);
+        late = !late;
+      end
+      late_kept = late;
+      $display("INFO drain write: CFG writes took up to %0d clk cycles from reg_req to reg_ack", drain_ack_max);
+      stimulus.sample_queue.push_back(stimulus.no_sample_word(1'b1));
+      stimulus.sample_queue.push_back(stimulus.no_sample_word(1'b1));
+      wait_idle();
+      write_cfg(1'b0, 1'b0);
+
+      for (int mode = 0; mode < 2; mode++) begin
+        for (int written = 0; written < 2; written++) begin
+          $display("INFO drain write %0dD, LATE_RELEASE %0d to %0d: %0d trials taken before the write (tile-end read %0d to %0d cycles from reg_req), %0d after it, %0d either",
+                   mode + 2, !written, written, drain_classes[mode][written][0], drain_lead_min[mode][written],
+                   drain_lead_max[mode][written], drain_classes[mode][written][1], drain_classes[mode][written][2]);
+          if (drain_classes[mode][written][0] < 2 || drain_classes[mode][written][1] < 2) begin
+            fail($sformatf("bench: too few drain write trials on either side of the write (%0dD, to %0d)", mode + 2, written));
+          end
+        end
+      end
+    endtask
+
+    // SATURATION FLAG
+    task automatic test_saturation();
+      logic [31:0] rdata;
+      logic [63:0] words [$];
+      int number;
+      int issued;
+      int id;
+
+      load_directed_rows();
+      clear_sat("a write of 1 to SAT");
+
+      // 2D: the slice sum's clamp is seen, the slices' own are not
+      write_cfg(1'b0, 1'b0);
+      number = fill_tile;
+      push_directed_fill(1'b0, TILE_BEATS, 3);
+      wait_fill_tiles(number + 1);
+      sat_case(directed_word(1, 1, 0, X_QUARTER, Y_FULL, 0), 1'b1, "a 2D slice sum above the range");
+      sat_case(directed_word(5, 1, 0, X_QUARTER, Y_FULL, 0), 1'b1, "a 2D slice sum below the range");
+      sat_case(directed_word(1, 1, 0, X_FULL, Y_TAP1_HALF, 0), 1'b0, "a column sum clamp in a slice");
+      sat_case(directed_word(5, 1, 0, X_FULL, Y_TAP1_NEG, 0), 1'b0, "a y weighting clamp in a slice");
+      sat_case(directed_word(13, 9, 0, X_QUARTER, Y_HALF, 0), 1'b0, "a 2D sample without a clamp");
+
+      // Only a 1 in bit 2 clears SAT, and that leaves the kernel's sticky bits.
+      stimulus.sample_queue.push_back(directed_word(0, 9, 0, X_QUARTER, Y_HALF, 0));
+      stimulus.sample_queue.push_back(directed_word(1, 1, 0, X_QUARTER, Y_FULL, 0));
+      wait_results();
+      expect_sat(1'b1, "a 2D slice sum above the range");
+      reg_read(ADDR_STATUS, rdata);
+      if (!rdata[STATUS_FILL_LEN_ERR] || !rdata[STATUS_HALO]) fail($sformatf("bench: STATUS %h, no kernel sticky bits to keep", rdata));
+      reg_write(ADDR_STATUS, 32'h0000_0000);
+      expect_sat(1'b1, "a write of 0");
+      reg_write(ADDR_STATUS, 32'h0000_0004);
+      expect_sat(1'b0, "a write of 1 to SAT");
+      reg_read(ADDR_STATUS, rdata);
+      if (!rdata[STATUS_FILL_LEN_ERR] || !rdata[STATUS_HALO]) fail($sformatf("STATUS %h after a write of 1 to SAT alone", rdata));
+      stimulus.sample_queue.push_back(directed_word(1, 1, 0, X_QUARTER, Y_FULL, 0));
+      wait_results();
+      expect_sat(1'b1, "a 2D slice sum above the range");
+      reg_write(ADDR_STATUS, 32'hFFFF_FFFB);
+      expect_sat(1'b1, "a write of 1 to every bit but SAT");
+      reg_read(ADDR_STATUS, rdata);
+      if (rdata[STATUS_FILL_LEN_ERR] || rdata[STATUS_HALO]) fail($sformatf("STATUS %h after a write of FFFFFFFB", rdata));
+      clear_sat("a write of 1 to SAT");
+
+      // A clear among clamped results, with more of them after its reg_ack, leaves SAT set.
+      words.delete();
+      for (int n = 0; n < 300; n++) words.push_back(directed_word(n % 2 == 0 ? 1 : 5, 1, 0, X_QUARTER, Y_FULL, 0));
+      issued = tiles[number].issued;
+      foreach (words[n]) stimulus.sample_queue.push_back(words[n]);
+      while (tiles[number].issued < issued + 60) @(posedge clk);
+      id = reg_post(1'b1, ADDR_STATUS, 32'h0000_0004);
+      reg_wait(id);
+      if (tiles[number].issued >= issued + words.size()) fail("bench: the SAT clear came after the last clamped sample");
+      wait_results();
+      expect_sat(1'b1, "a clear while clamped results leave");
+      clear_sat("a write of 1 to SAT");
+
+      // 3D: the slice sum of each plane, the weighted plane alone and the volume alone
+      write_cfg(1'b1, 1'b0);
+      number = fill_tile;
+      push_directed_fill(1'b1, TILE_BEATS, 0);
+      stimulus.sample_queue.push_back(stimulus.no_sample_word(1'b1));
+      wait_fill_tiles(number + 1);
+      for (int plane = 0; plane < 4; plane++) begin
+        sat_case(directed_word(4 * plane + 1, 1, 1, X_QUARTER, Y_FULL, Z_QUARTER), 1'b1,
+                 $sformatf("a 3D slice sum above the range in plane %0d alone", plane));
+      end
+      sat_case(directed_word(1, 5, 1, X_QUARTER, Y_HALF, Z_FIRST_NEG), 1'b1,
+               "a weighted plane clamp alone (plane sum -8,388,608 from four of -2,097,152, z weight -32,768)");
+      sat_case(directed_word(5, 5, 1, X_QUARTER, Y_HALF, Z_FULL), 1'b1, "a volume sum above the range alone");
+      sat_case(directed_word(9, 5, 1, X_QUARTER, Y_HALF, Z_FULL), 1'b1, "a volume sum below the range alone");
+      sat_case(directed_word(5, 5, 1, X_QUARTER, Y_HALF, Z_SWING), 1'b0,
+               "a 3D sample whose first two weighted planes overflow and whose volume does not");
+      sat_case(directed_word(1, 1, 1, X_FULL, Y_TAP1_HALF, Z_QUARTER), 1'b0, "a column sum clamp in a 3D sample");
+      sat_case(directed_word(1, 9, 1, X_QUARTER, Y_HALF, Z_QUARTER), 1'b0, "a 3D sample without a clamp");
+
+      // The z stage keeps the last 3D volume, which a clean 2D tile after it must not report.
+      stimulus.sample_queue.push_back(directed_word(5, 5, 1, X_QUARTER, Y_HALF, Z_FULL));
+      wait_results();
+      expect_sat(1'b1, "a volume sum above the range as the last 3D result");
+      clear_sat("a write of 1 to SAT after the last 3D result");
+      write_cfg(1'b0, 1'b0);
+      push_directed_fill(1'b0, 64, 0);
+      stimulus.sample_queue.push_back(stimulus.no_sample_word(1'b1));
+      words.delete();
+      for (int n = 0; n < 12; n++) words.push_back(directed_word(9 + 4 * n, 1, 0, X_QUARTER, Y_HALF, 0));
+      stimulus.push_samples(words, 1'b1, 0);
+      wait_idle();
+      expect_sat(1'b0, "a clean 2D tile after a 3D tile whose last volume clamped");
+
+      $display("INFO saturation: %0d issued samples with a clamp at the top, SAT judged as 0/1 in %0d/%0d reads",
+               sat_sets, status_checked[STATUS_SAT][0], status_checked[STATUS_SAT][1]);
+    endtask
+
+    // RESETS
+    task automatic set_sticky_bits();
+      logic [63:0] words [$];
+      push_directed_fill(1'b0, 64, 0);
+      words.push_back(directed_word(0, 1, 0, X_FULL, Y_FULL, 0));
+      stimulus.push_samples(words, 1'b1, 0);
+      wait_idle();
+    endtask
+
+    task automatic test_e1_resets();
+      logic [31:0] rdata;
+      logic [31:0] value;
+      int id;
+      int status_id;
+      int first;
+      int outcomes [2][2];
+
+      load_directed_rows();
+      fill_both_buffers();
+      reg_read(ADDR_ID, rdata);
+      if (rdata != ID_WORD) fail($sformatf("ID read %h, expected %h", rdata, ID_WORD));
+
+      // Core reset alone in mid traffic, with LATE_RELEASE and SAT set, and both bits read in
+      // accesses that wait for the release.
+      write_cfg(1'b0, 1'b1);
+      first = fill_tile;
+      push_clamp_tile(1'b0, 40);
+      for (int n = 0; n < 5; n++) begin
+        stimulus.push_fill(4 + random_below(28), 0, random_below(3));
+        stimulus.push_random_samples(1'b0, 100, 1'b1, 0);
+      end
+      while (!(tiles.exists(first + 3) && tiles[first + 3].any_issue)) @(posedge clk);
+      reg_read(ADDR_STATUS, rdata);
+      if (!rdata[STATUS_SAT]) fail("STATUS.SAT not set by clamped results ahead of the core reset");
+      measure_late_gaps(first);
+      #(period_ns * random_below(1000) * 0.001);
+      fork
+        core_reset(8);
+        begin
+          wait_cycles(4);
+          drop_traffic();
+          id = reg_post(1'b0, ADDR_CFG, 32'd0);
+          status_id = reg_post(1'b0, ADDR_STATUS, 32'd0);
+          for (int n = 0; n < 5; n++) begin
+            stimulus.push_mode(n % 2 == 1);
+            stimulus.push_fill(n < 2 ? TILE_BEATS : 4 + random_below(28), 0, random_below(3));
+            stimulus.push_random_samples(n % 2 == 1, n % 2 == 1 ? 30 : 100, 1'b1, 0);
+          end
+        end
+      join
+      reg_wait(status_id);
+      if (reg_accesses[id].time_ack < reset_release_time) fail("CFG read acknowledged in the core reset");
+      if (reg_accesses[id].rdata[CFG_LATE_RELEASE]) fail("CFG.LATE_RELEASE read 1 after the core reset");
+      if (reg_accesses[status_id].rdata[STATUS_SAT]) fail("STATUS.SAT read 1 after the core reset");
+      wait_idle();
+      measure_late_gaps(0);
+      $display("INFO core reset: LATE_RELEASE gaps of 6/9 measured %0d/%0d times", late_gaps[0][0], late_gaps[1][0]);
+
+      // Register port reset alone in mid traffic, with both bits set and an access in its first
+      // reg_clk cycle after the release.
+      write_cfg(1'b1, 1'b1);
+      first = fill_tile;
+      push_clamp_tile(1'b1, 12);
+      for (int n = 0; n < 4; n++) begin
+        stimulus.push_fill(4 + random_below(28), 0, random_below(3));
+        stimulus.push_random_samples(1'b1, 30, 1'b1, 0);
+      end
+      while (!(tiles.exists(first + 2) && tiles[first + 2].any_issue)) @(posedge clk);
+      fork
+        reg_reset(4);
+        begin
+          #1.0;
+          id = reg_post(1'b0, ADDR_STATUS, 32'd0);
+        end
+      join
+      reg_wait(id);
+      if (reg_accesses[id].time_req > reg_reset_release_time + 2 * REG_HALF_NS) begin
+        fail("register access after the register port reset was not started in its first cycle");
+      end
+      if (!reg_accesses[id].rdata[STATUS_SAT]) fail("STATUS.SAT cleared by the register port reset");
+      reg_read(ADDR_CFG, rdata);
+      if (!rdata[CFG_LATE_RELEASE]) fail("CFG.LATE_RELEASE cleared by the register port reset");
+      wait_idle();
+      measure_late_gaps(first);
+      $display("INFO register port reset: LATE_RELEASE gaps of 14/20 measured %0d/%0d times", late_gaps[0][1], late_gaps[1][1]);
+
+      // A STATUS write that meets the register port reset in each phase. The kernel's two bits
+      // go together, SAT is cleared only with them, and a write without bit 2 leaves it set.
+      write_cfg(1'b0, 1'b0);
+      for (int kernel = 0; kernel < 2; kernel++) begin
+        for (int sat = 0; sat < 2; sat++) outcomes[kernel][sat] = 0;
+      end
+      for (int offset = 0; offset < 15; offset++) begin
+        value = offset < 12 ? 32'h0000_0007 : 32'h0000_0003;
+        set_sticky_bits();
+        id = reg_post(1'b1, ADDR_STATUS, value);
+        while (reg_accesses[id].time_req == 0) @(posedge reg_clk);
+        repeat ((offset % 12) / 2) @(posedge reg_clk);
+        if (offset % 2 == 1) @(negedge reg_clk);
+        #0.3;
+        fork
+          reg_reset(4);
+          begin
+            #1.0;
+            status_id = reg_post(1'b0, ADDR_STATUS, 32'd0);
+          end
+        join
+        reg_wait(status_id);
+        rdata = reg_accesses[status_id].rdata;
+        if (rdata[STATUS_FILL_LEN_ERR] != rdata[STATUS_HALO]) begin
+          fail($sformatf("a STATUS write of %h met by the register port reset left FILL_LEN_ERR %b and HALO %b", value,
+                         rdata[STATUS_FILL_LEN_ERR], rdata[STATUS_HALO]));
+        end
+        if (value[STATUS_SAT] && !rdata[STATUS_SAT] && rdata[STATUS_FILL_LEN_ERR]) begin
+          fail("STATUS.SAT cleared by a write of 7 met by the register port reset, which left FILL_LEN_ERR and HALO set");
+        end
+        if (!value[STATUS_SAT] && !rdata[STATUS_SAT]) begin
+          fail($sformatf("STATUS.SAT cleared by a write of %h met by the register port reset", value));
+        end
+        if (value[STATUS_SAT]) outcomes[rdata[STATUS_FILL_LEN_ERR]][rdata[STATUS_SAT]]++;
+      end
+      $display("INFO STATUS write of 7 met by the register port reset: all kept %0d, all cleared %0d, kernel bits cleared and SAT kept %0d, SAT cleared alone %0d",
+               outcomes[1][1], outcomes[0][0], outcomes[0][1], outcomes[1][0]);
+
+      // The port takes the write at the reg_clk edge after reg_req rises, the two-stage
+      // synchronizer carries it over the next two clk edges, and the core half raises the core
+      // access on the third. The kernel takes the access on the fourth edge and clears its bits
+      // and answers on the fifth, and the answer clears SAT on the sixth. A register port reset
+      // asserted just after the third edge reaches the core half on the fourth (at once, then one
+      // flop) and clears it on the fifth, so the kernel performs the write and its answer is never
+      // seen. Any assertion between the second and the fourth edge gives this outcome, a window
+      // that the phases above, half a reg_clk period apart, seldom meet.
+      set_sticky_bits();
+      id = reg_post(1'b1, ADDR_STATUS, 32'h0000_0007);
+      while (reg_accesses[id].time_req == 0) @(posedge reg_clk);
+      repeat (3) @(posedge clk);
+      fork
+        reg_reset(4);
+        begin
+          #1.0;
+          status_id = reg_post(1'b0, ADDR_STATUS, 32'd0);
+        end
+      join
+      reg_wait(status_id);
+      rdata = reg_accesses[status_id].rdata;
+      if (rdata[STATUS_FILL_LEN_ERR] || rdata[STATUS_HALO] || !rdata[STATUS_SAT]) begin
+        fail($sformatf("STATUS %h after a write of 7 met by the register port reset just after its core access started, expected FILL_LEN_ERR and HALO cleared and SAT set",
+                       rdata));
+      end
+      $display("INFO STATUS write of 7 met by the register port reset after the third clk edge: kernel bits cleared and SAT kept");
+      reg_write(ADDR_STATUS, 32'h0000_0007);
+      reg_read(ADDR_STATUS, rdata);
+      if (rdata[2:0] != 3'b000) fail($sformatf("STATUS %h after a write of 7", rdata));
+    endtask
+  endclass
+
+  // TEST SELECTION
+  // A run may name several tests, separated by commas, which run one after another.
+  task automatic e1_run_one(string name);
+    e1_runner steps;
+    steps = new();
+    case (name)
+      "workload": runner.test_workload();
+      "stalls": runner.test_stalls();
+      "sparse": runner.test_sparse();
+      "resets": runner.test_resets();
+      "tlast": runner.test_tlast();
+      "edges": runner.test_edges();
+      "backtoback": runner.test_backtoback();
+      "registers": runner.test_registers();
+      "vectors": runner.test_vectors();
+      "overlap", "halo": b1_run(name);
+      "late_release": steps.test_late_release();
+      "drain_write": steps.test_drain_write();
+      "saturation": steps.test_saturation();
+      "e1_resets": steps.test_e1_resets();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
+  task automatic e1_run_list(string names);
+    int start;
+    start = 0;
+    for (int n = 0; n <= names.len(); n++) begin
+      if (n == names.len() || names.getc(n) == ",") begin
+        if (n > start) e1_run_one(names.substr(start, n - 1));
+        start = n + 1;
+      end
+    end
+  endtask
--- a/tb/grd_tb_flow.svh
+++ b/tb/grd_tb_flow.svh
@@ -232,7 +232,11 @@
     if (!fill_held) begin
       if (stimulus.fill_queue.size() > 0 && stimulus.fill_queue[0].is_mode) begin
         if (!fill_mode_busy) begin
+`ifdef GRD_E1
+          fill_mode_request = reg_post(1'b1, ADDR_CFG, {30'd0, late_for_mode_writes(), stimulus.fill_queue[0].mode_3d});
+`else
           fill_mode_request = reg_post(1'b1, ADDR_CFG, {31'd0, stimulus.fill_queue[0].mode_3d});
+`endif
           fill_mode_busy = 1'b1;
         end else if (reg_finished(fill_mode_request)) begin
           fill_mode_busy = 1'b0;
--- a/tb/grd_tb_pkg.sv
+++ b/tb/grd_tb_pkg.sv
@@ -16,7 +16,11 @@
   localparam logic [6:0] ADDR_TBL_CTRL = 7'h42;
   localparam logic [6:0] ADDR_COUNT = 7'h43;
   localparam logic [6:0] ADDR_TBL_DATA = 7'h48;
+`ifdef GRD_E1
+  localparam logic [31:0] ID_WORD = 32'h4752_4402;
+`else
   localparam logic [31:0] ID_WORD = 32'h4752_4401;
+`endif
 
   localparam int STATUS_FILL_LEN_ERR = 0;
   localparam int STATUS_QUEUE_EMPTY = 4;
--- a/tb/grd_tb_regs.svh
+++ b/tb/grd_tb_regs.svh
@@ -70,7 +70,11 @@
   endfunction
 
   function automatic logic [31:0] write_mask(logic [6:0] addr);
+`ifdef GRD_E1
+    if (addr == ADDR_CFG) return 32'h0000_0003;
+`else
     if (addr == ADDR_CFG) return 32'h0000_0001;
+`endif
     return 32'hFFFF_FFFF;
   endfunction
 
@@ -246,7 +250,9 @@
   function automatic void check_status(reg_access_t access);
     logic [31:0] rdata;
     rdata = access.rdata;
-`ifdef GRD_B1
+`ifdef GRD_E1
+    if ((rdata & ~32'h0000_00F7) != 0) fail($sformatf("STATUS %h has reserved bits set", rdata));
+`elsif GRD_B1
     if ((rdata & ~32'h0000_00F3) != 0) fail($sformatf("STATUS %h has reserved bits set", rdata));
 `else
     if ((rdata & ~32'h0000_00F1) != 0) fail($sformatf("STATUS %h has reserved bits set", rdata));
--- a/tb/grd_tb_tests.svh
+++ b/tb/grd_tb_tests.svh
@@ -210,6 +210,9 @@
     generator.seed(seed);
     $display("INFO test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
     runner.start_up();
+`ifdef GRD_E1
+    e1_run_list(test_name);
+`else
     case (test_name)
       "workload": runner.test_workload();
       "stalls": runner.test_stalls();
@@ -226,5 +229,6 @@
       default: fail($sformatf("unknown test %s", test_name));
 `endif
     endcase
+`endif
     runner.finish_test();
   end
