  // STEPPING B1
  localparam int STATUS_HALO = 1;
  localparam longint RELEASE_2D = 6;    // tile-end word's queue read to the next tile's first read
  localparam longint RELEASE_3D = 9;

  // RELEASE MODEL
  // The read of a tile-end word with a result is seen on its strobe. A tile that closes on a
  // no-sample word is given the earliest read that its other words allow, so that the checks
  // built on it stay on the safe side.
  longint end_read_cycle [int];

  function automatic longint end_read_earliest(int number);
    longint earliest;
    if (end_read_cycle.exists(number)) return end_read_cycle[number];
    earliest = tiles[number].end_cycle + 2;
    if (tiles[number].close_cycle + 1 > earliest) earliest = tiles[number].close_cycle + 1;
    if (tiles[number].issued > 0) begin
      if (tiles[number].last_issue_cycle - ISSUE_TO_STROBE + (tiles[number].mode_3d ? PLANES : 1) > earliest) begin
        earliest = tiles[number].last_issue_cycle - ISSUE_TO_STROBE + (tiles[number].mode_3d ? PLANES : 1);
      end
    end
    return earliest;
  endfunction

  // The buffer may have been released by at_cycle.
  function automatic bit b1_released(int number, longint at_cycle);
    return at_cycle >= end_read_earliest(number) + (tiles[number].mode_3d ? RELEASE_3D : RELEASE_2D);
  endfunction

  // HALO MODEL
  // 0 and 1 are certain values, 2 is either, as for the fill length error.
  int halo_base = 0;
  longint halo_rise_cycle = -1000;
  longint halo_set_cycle = -1000;
  bit halo_clear_open = 1'b0;
  int halo_sets = 0;

  function automatic bit window_leaves_tile(logic [63:0] word, bit mode_3d);
    int start;
    for (int axis = 0; axis < (mode_3d ? 3 : 2); axis++) begin
      start = window_start(word[16 * axis +: 16], mode_3d);
      if (start < 0 || start + 3 > tile_size(mode_3d) - 1) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void b1_issued(logic [63:0] word, int number, longint issue_cycle);
    if (is_tile_end(word)) end_read_cycle[number] = issue_cycle;
    if (window_leaves_tile(word, tiles[number].mode_3d)) begin
      if (halo_base != 1) halo_rise_cycle = cycle;
      halo_base = 1;
      halo_set_cycle = cycle;
      halo_sets++;
    end
  endfunction

  function automatic void b1_write_started(reg_access_t access);
    if (access.addr == ADDR_STATUS && access.wdata[STATUS_HALO]) halo_clear_open = 1'b1;
  endfunction

  function automatic void b1_write_finished(reg_access_t access, bit uncertain);
    if (access.addr != ADDR_STATUS || !access.wdata[STATUS_HALO]) return;
    halo_clear_open = 1'b0;
    if (uncertain || halo_set_cycle >= access.cycle_req - STATUS_SLACK) halo_base = 2;
    else halo_base = 0;
  endfunction

  function automatic int halo_certain();
    if (halo_clear_open) return 2;
    if (halo_base == 1 && cycle <= halo_rise_cycle + STATUS_SLACK) return 2;
    return halo_base;
  endfunction

  function automatic int b1_status_certain(int bit_index);
    if (bit_index == STATUS_HALO) return halo_certain();
    return 0;
  endfunction

  // The core reset clears the flag with the model's flush. Words issued in test mode are not
  // known, so the flag is left open until then.
  always @(negedge clk) begin
    if (!rst_n) end_read_cycle.delete();
    if (!rst_n && cycle >= reset_assert_cycle + 3) begin
      halo_base = 0;
      halo_set_cycle = -1000;
    end else if (outputs_undefined && iss_valid === 1'b1) begin
      halo_base = 2;
      halo_set_cycle = cycle;
    end
  end

  // B1 TESTS
  class b1_runner extends test_runner;
    longint gap_min [2] = '{1000, 1000};
    longint gap_max [2] = '{0, 0};
    int gaps_measured [2] = '{0, 0};

    function automatic logic [63:0] sample_with(bit mode_3d, int x, int y, int z, logic [15:0] z_coord);
      logic [63:0] word;
      word = stimulus.sample_at(mode_3d, x, y, z);
      if (!mode_3d) word[47:32] = z_coord;
      return word;
    endfunction

    task automatic expect_halo(bit value, string what);
      logic [31:0] rdata;
      wait_cycles(20);
      reg_read(ADDR_STATUS, rdata);
      if (rdata[STATUS_HALO] != value) fail($sformatf("STATUS.HALO %b after %s, expected %b", rdata[STATUS_HALO], what, value));
    endtask

    task automatic clear_halo();
      reg_write(ADDR_STATUS, 32'h0000_0002);
      expect_halo(1'b0, "a clear");
    endtask

    // A short fill over known points, then the words, with the mode written ahead of the fill.
    task automatic run_tile(bit mode_3d, logic [63:0] words [$], bit closing_result);
      if (mode_3d != cfg_mode) stimulus.push_mode(mode_3d);
      stimulus.push_fill(4 + random_below(12), 0, random_below(3));
      stimulus.push_samples(words, closing_result, 0);
      wait_idle();
    endtask

    // One sample in an otherwise quiet tile, and the flag it should leave.
    task automatic halo_case(bit mode_3d, int x, int y, int z, bit expected, string what);
      logic [63:0] words [$];
      logic [63:0] word;
      word = sample_with(mode_3d, x, y, z, 16'(random32()));
      if (window_leaves_tile(word, mode_3d) != expected) fail($sformatf("bench: halo case %s is misbuilt", what));
      clear_halo();
      words.push_back(word);
      run_tile(mode_3d, words, 1'b1);
      expect_halo(expected, what);
    endtask

    task automatic test_halo();
      logic [63:0] words [$];
      logic [63:0] word;
      logic [31:0] rdata;
      int last;
      int whole [3];
      string axis_name;

      load_tables(3, 3, 0);
      stimulus.push_fill(TILE_BEATS, 0, 0);
      stimulus.push_random_samples(1'b0, 4, 1'b1, 0);
      stimulus.push_fill(TILE_BEATS, 0, 1);
      stimulus.push_random_samples(1'b0, 4, 1'b1, 0);
      wait_idle();

      // each axis at each edge, and the last windows inside on either side
      for (int mode = 0; mode < 2; mode++) begin
        last = tile_size(mode == 1) - 1;
        for (int axis = 0; axis < (mode == 1 ? 3 : 2); axis++) begin
          axis_name = axis == 0 ? "x" : (axis == 1 ? "y" : "z");
          for (int n = 0; n < 3; n++) whole[n] = 2 + random_below(last - 4);
          whole[axis] = 0;
          halo_case(mode == 1, whole[0], whole[1], whole[2], 1'b1, $sformatf("%s low in %0dD", axis_name, mode + 2));
          whole[axis] = last - 1;
          halo_case(mode == 1, whole[0], whole[1], whole[2], 1'b1, $sformatf("%s high in %0dD", axis_name, mode + 2));
          whole[axis] = last;
          halo_case(mode == 1, whole[0], whole[1], whole[2], 1'b1, $sformatf("%s at the last index in %0dD", axis_name, mode + 2));
          whole[axis] = 1;
          halo_case(mode == 1, whole[0], whole[1], whole[2], 1'b0, $sformatf("%s inside low in %0dD", axis_name, mode + 2));
          whole[axis] = last - 2;
          halo_case(mode == 1, whole[0], whole[1], whole[2], 1'b0, $sformatf("%s inside high in %0dD", axis_name, mode + 2));
        end
      end

      // A 2D sample at z = 0 has its z window at -1, which must not count.
      clear_halo();
      words.delete();
      for (int n = 0; n < 8; n++) words.push_back(sample_with(1'b0, 1 + random_below(61), 1 + random_below(61), -1,
                                                               n < 4 ? 16'd0 : 16'(random32())));
      run_tile(1'b0, words, 1'b1);
      expect_halo(1'b0, "2D samples inside the tile at z = 0");

      // In 3D, coordinate bits 15:14 are ignored, so an integer part of 49 is 1.
      word = sample_with(1'b1, 1 + random_below(13), 1 + random_below(13), 1 + random_below(13), 16'd0);
      word[15:14] = 2'b11;
      word[31:30] = 2'b10;
      word[47:46] = 2'b01;
      words.delete();
      words.push_back(word);
      run_tile(1'b1, words, 1'b1);
      expect_halo(1'b0, "a 3D sample inside with coordinate bits 15:14 set");

      // No-sample words at zero coordinates, inside a tile and as its tile-end word, in both modes.
      for (int mode = 0; mode < 2; mode++) begin
        words.delete();
        words.push_back(sample_with(mode == 1, 2, 2, 2, 16'd0));
        if (cfg_mode != 1'(mode)) stimulus.push_mode(1'(mode));
        stimulus.push_fill(4 + random_below(12), 0, 0);
        stimulus.sample_queue.push_back(sample_word(16'd0, 16'd0, 16'd0, stimulus.make_tag(1'b0, 1'b1)));
        stimulus.sample_queue.push_back(words[0]);
        stimulus.sample_queue.push_back(sample_word(16'd0, 16'd0, 16'd0, stimulus.make_tag(1'b1, 1'b1)));
        stimulus.push_fill(4 + random_below(12), 0, 0);
        stimulus.sample_queue.push_back(sample_word(16'd0, 16'd0, 16'd0, stimulus.make_tag(1'b1, 1'b1)));
        wait_idle();
        expect_halo(1'b0, $sformatf("no-sample words at zero coordinates in %0dD", mode + 2));
      end

      // Sticky across tiles, and the clear takes bit 1 alone.
      halo_case(1'b0, 0, 10, 0, 1'b1, "x low, before later tiles");
      for (int n = 0; n < 3; n++) begin
        words.delete();
        for (int k = 0; k < 6; k++) words.push_back(sample_with(n == 1, 2, 3, 2, 16'd0));
        run_tile(n == 1, words, n != 2);
      end
      expect_halo(1'b1, "three tiles inside");
      reg_write(ADDR_STATUS, 32'h0000_0000);
      expect_halo(1'b1, "a write of 0");
      reg_write(ADDR_STATUS, 32'h0000_0001);
      expect_halo(1'b1, "a write of 1 to FILL_LEN_ERR");
      reg_write(ADDR_STATUS, 32'hFFFF_FFFD);
      expect_halo(1'b1, "a write of 1 to every bit but HALO");

      // The short fill of a tile inside sets the fill length error again, which must stay.
      words.delete();
      words.push_back(sample_with(1'b0, 5, 5, -1, 16'd0));
      run_tile(1'b0, words, 1'b1);
      reg_read(ADDR_STATUS, rdata);
      if (!rdata[STATUS_FILL_LEN_ERR]) fail("bench: no fill length error to keep");
      reg_write(ADDR_STATUS, 32'h0000_0002);
      expect_halo(1'b0, "a write of 1 to HALO");
      reg_read(ADDR_STATUS, rdata);
      if (!rdata[STATUS_FILL_LEN_ERR]) fail("STATUS.FILL_LEN_ERR cleared by a write of 1 to HALO");
      wait_cycles(200);
      expect_halo(1'b0, "idle cycles after a clear, with the last window outside");

      // A clear in a stream of windows outside the tile, with more such windows after its reg_ack.
      words.delete();
      for (int n = 0; n < 600; n++) words.push_back(sample_with(1'b0, n % 2 == 0 ? 0 : 63, random_below(64), -1, 16'd0));
      clear_in_stream(words);

      // The core reset clears the flag, the register port reset leaves it.
      halo_case(1'b1, 7, 15, 7, 1'b1, "y at the last index, before the register port reset");
      reg_reset(4);
      wait_cycles(10);
      expect_halo(1'b1, "the register port reset");
      core_reset(8);
      while (!core_settled()) @(posedge clk);
      expect_halo(1'b0, "the core reset");
      halo_case(1'b0, 30, 63, 0, 1'b1, "y at the last index after the core reset");

      $display("INFO halo: %0d issued samples with a window outside their tile, HALO judged as 0/1 in %0d/%0d reads",
               halo_sets, status_checked[STATUS_HALO][0], status_checked[STATUS_HALO][1]);
    endtask

    task automatic clear_in_stream(logic [63:0] words [$]);
      int number;
      int id;
      number = fill_tile;
      if (cfg_mode) stimulus.push_mode(1'b0);
      stimulus.push_fill(4, 0, 0);
      stimulus.push_samples(words, 1'b1, 0);
      while (!(tiles.exists(number) && tiles[number].issued >= 100)) @(posedge clk);
      id = reg_post(1'b1, ADDR_STATUS, 32'h0000_0002);
      reg_wait(id);
      if (tiles[number].issued >= tiles[number].words) fail("bench: the HALO clear came after the last sample");
      wait_idle();
      expect_halo(1'b1, "a clear while windows outside the tile issue");
    endtask

    // OVERLAP
    // Tile N + 1 is full and its words wait when tile N's tile-end word is read, so its first
    // read comes exactly at the release. The gap is counted in the mode of the tile that ends.
    task automatic measure_gaps();
      longint gap;
      bit ending_3d;
      for (int number = 1; number < fill_tile; number++) begin
        if (!tiles.exists(number) || !tiles[number].any_issue || !end_read_cycle.exists(number - 1)) continue;
        if (tiles[number].close_cycle + STATUS_SLACK >= end_read_cycle[number - 1]) continue;
        ending_3d = tiles[number - 1].mode_3d;
        gap = tiles[number].first_issue_cycle - ISSUE_TO_STROBE - end_read_cycle[number - 1];
        $display("INFO tile %0d (%0dD) first read %0d cycles after the tile-end read of tile %0d (%0dD)", number,
                 tiles[number].mode_3d ? 3 : 2, gap, number - 1, ending_3d ? 3 : 2);
        if (gap != (ending_3d ? RELEASE_3D : RELEASE_2D)) begin
          fail($sformatf("tile %0d issued %0d cycles after the tile-end read of tile %0d, expected %0d", number, gap,
                         number - 1, ending_3d ? RELEASE_3D : RELEASE_2D));
        end
        if (gap < gap_min[ending_3d]) gap_min[ending_3d] = gap;
        if (gap > gap_max[ending_3d]) gap_max[ending_3d] = gap;
        gaps_measured[ending_3d]++;
      end
    endtask

    task automatic test_overlap();
      bit modes [13];
      bit mode_3d;
      int first;
      int beat_tile;
      longint fill_gap_seen;

      load_tables(4, 4, -1);
      stimulus.push_fill(TILE_BEATS, 0, 1);
      stimulus.push_random_samples(1'b0, 30, 1'b1, 0);
      stimulus.push_fill(TILE_BEATS, 0, 0);
      stimulus.push_random_samples(1'b0, 30, 1'b1, 0);
      wait_idle();

      // every pair of modes, twice, with long tiles over short fills
      modes = '{0, 0, 0, 1, 1, 1, 0, 1, 0, 1, 1, 0, 0};
      first = fill_tile;
      foreach (modes[n]) begin
        mode_3d = modes[n];
        stimulus.push_mode(mode_3d);
        stimulus.push_fill(4 + random_below(28), 0, random_below(3));
        stimulus.push_random_samples(mode_3d, mode_3d ? 60 : 150, 1'b1, 0);
      end

      // The fill of the tile two ahead waits for the release, so its first beat shows the
      // fill port's side of it.
      fill_gap_seen = 1000;
      beat_tile = first + 2;
      while (beat_tile < first + $size(modes)) begin
        @(negedge clk);
        if (fill_tile > beat_tile || (fill_tile == beat_tile && fill_beat > 0)) begin
          if (end_read_cycle.exists(beat_tile - 2) && cycle - end_read_cycle[beat_tile - 2] < fill_gap_seen) begin
            fill_gap_seen = cycle - end_read_cycle[beat_tile - 2];
          end
          beat_tile++;
        end
      end
      wait_idle();
      measure_gaps();
      $display("INFO overlap: first beat for a released buffer seen %0d cycles after the tile-end read at the earliest",
               fill_gap_seen);

      // Tiles that close on a no-sample word, and a 3D tile after a 2D one that is still draining.
      for (int n = 0; n < 6; n++) begin
        mode_3d = n % 3 == 1;
        stimulus.push_mode(mode_3d);
        stimulus.push_fill(4 + random_below(28), 0, random_below(3));
        stimulus.push_random_samples(mode_3d, mode_3d ? 12 : 40, n % 2 == 0, 10);
      end
      wait_idle();

      $display("FIGURE issue_gap_2d_min %0d", gap_min[0]);
      $display("FIGURE issue_gap_2d_max %0d", gap_max[0]);
      $display("FIGURE issue_gap_3d_min %0d", gap_min[1]);
      $display("FIGURE issue_gap_3d_max %0d", gap_max[1]);
      for (int ending = 0; ending < 2; ending++) begin
        if (gaps_measured[ending] < 4) fail($sformatf("bench: %0d gaps measured after %0dD tiles", gaps_measured[ending], ending + 2));
      end
    endtask
  endclass

  task automatic b1_run(string name);
    b1_runner steps = new();
    case (name)
      "halo": steps.test_halo();
      "overlap": steps.test_overlap();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask
