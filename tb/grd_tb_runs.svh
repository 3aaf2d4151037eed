    // WORKLOAD
    // Two dense 2D tiles, then two dense 3D tiles after a mode change, with the queue kept full.
    task automatic test_workload();
      real rate_2d;
      real rate_3d;
      load_tables(6, 6, -1);
      for (int number = 0; number < 4; number++) begin
        bit mode_3d;
        mode_3d = number >= 2;
        if (number == 2) stimulus.push_mode(1'b1);
        stimulus.push_fill(TILE_BEATS, 0, number % 2);
        stimulus.push_random_samples(mode_3d, mode_3d ? 256 : 1024, 1'b1, 0);
      end
      wait_idle();

      rate_2d = tile_rate(0) < tile_rate(1) ? tile_rate(0) : tile_rate(1);
      rate_3d = tile_rate(2) < tile_rate(3) ? tile_rate(2) : tile_rate(3);
      $display("FIGURE samples_per_cycle_2d %0.4f", rate_2d);
      $display("FIGURE samples_per_cycle_3d %0.4f", rate_3d);
      $display("FIGURE latency_2d_min %0d", latency_min[0]);
      $display("FIGURE latency_2d_max %0d", latency_max[0]);
      $display("FIGURE latency_3d_min %0d", latency_min[1]);
      $display("FIGURE latency_3d_max %0d", latency_max[1]);
      if (rate_2d < 1.0) fail($sformatf("2D rate %0.4f results per cycle", rate_2d));
      if (rate_3d < 0.25) fail($sformatf("3D rate %0.4f results per cycle", rate_3d));
    endtask

    // STALLS
    // Random tiles with gaps on both input ports and status reads in flight.
    bit poll_registers = 1'b0;

    task automatic poll_status();
      logic [31:0] rdata;
      while (poll_registers) begin
        wait_cycles(20 + random_below(200));
        case (random_below(3))
          0: reg_read(ADDR_STATUS, rdata);
          1: reg_read(ADDR_COUNT, rdata);
          default: reg_read(ADDR_CFG, rdata);
        endcase
      end
    endtask

    task automatic test_stalls();
      bit mode_3d;
      int beats;
      int extra;
      load_tables(5, 5, -1);
      poll_registers = 1'b1;
      fork
        poll_status();
      join_none
      mode_3d = 1'b0;
      for (int number = 0; number < 12; number++) begin
        bit next_mode;
        next_mode = number == 0 ? 1'b0 : chance(50);
        if (next_mode != mode_3d) stimulus.push_mode(next_mode);
        mode_3d = next_mode;
        beats = number < 2 || chance(30) ? TILE_BEATS : 1 + random_below(300);
        extra = beats == TILE_BEATS && chance(30) ? 1 + random_below(4) : 0;
        stimulus.push_fill(beats, extra, random_below(3));
        stimulus.push_random_samples(mode_3d, random_below(mode_3d ? 60 : 200), chance(60), 8);
      end
      while (!traffic_idle()) begin
        sample_gap = random_below(4) == 0 ? 0 : random_below(90);
        fill_gap = random_below(4) == 0 ? 0 : random_below(90);
        wait_cycles(50 + random_below(400));
      end
      sample_gap = 0;
      fill_gap = 0;
      wait_idle();
      poll_registers = 1'b0;
      wait_idle();
    endtask

    // SPARSE TILES
    // Few samples a tile, so the fill port sets the pace.
    task automatic test_sparse();
      longint start;
      load_tables(3, 3, 0);
      start = cycle;
      for (int number = 0; number < 8; number++) begin
        if (number == 4) stimulus.push_mode(1'b1);
        stimulus.push_fill(TILE_BEATS, 0, 0);
        stimulus.push_random_samples(number >= 4, random_below(5), chance(50), 20);
      end
      wait_idle();
      $display("INFO sparse: 8 tiles in %0d cycles", cycle - start);
      if (cycle - start > 8 * TILE_BEATS + 400) fail($sformatf("8 sparse tiles took %0d cycles", cycle - start));
    endtask

    // RESETS
    task automatic wait_started(int id);
      while (reg_accesses[id].time_req == 0 && !reg_accesses[id].done) @(posedge clk);
    endtask

    // The core reset lands while samples, beats and results are moving, the drivers keep their
    // words up through it, and fresh traffic is offered in the first cycle after the release.
    task automatic core_reset_in_traffic(int delay, bit mode_3d, int access);
      int id;
      stimulus.push_traffic(mode_3d, mode_3d ? 80 : 300);
      wait_cycles(delay);
      id = 0;
      if (access == 1) id = reg_post(1'b1, ADDR_CFG, 32'd1);
      if (access == 2) id = reg_post(1'b0, ADDR_STATUS, 32'd0);
      if (id != 0) begin
        wait_started(id);
        wait_cycles(random_below(30));
      end
      #(period_ns * random_below(1000) * 0.001);
      $display("INFO core reset at cycle %0d: %0d results in flight, fill beat %0d, %0d words queued, access %s",
               cycle, expected_queue.size(), fill_beat, taken_queue.size(),
               id != 0 && !reg_accesses[id].done ? "open" : "none");
      fork
        core_reset(8);
        begin
          wait_cycles(4);
          drop_traffic();
          stimulus.push_mode(1'b0);
          stimulus.push_fill(TILE_BEATS, 0, 2);
          stimulus.push_random_samples(1'b0, 40, 1'b1, 5);
          stimulus.push_fill(TILE_BEATS, 0, 0);
          stimulus.push_random_samples(1'b0, 40, 1'b1, 5);
        end
      join
      if (id != 0) reg_wait(id);
      reg_check(ADDR_CFG);
      wait_idle();
      if (!cfg_known || cfg_mode) begin
        reg_write(ADDR_CFG, 32'd0);
      end
    endtask

    // Tile N issues while tile N + 1 fills, and the reset lands near the middle of that fill.
    // After the release both sources start again with one tile, which goes to buffer 0.
    bit stale_tags [logic [15:0]];
    bit watch_stale = 1'b0;

    task automatic watch_stale_results();
      // judged from the third cycle after assertion, as the model's flush
      @(negedge rst_n);
      do @(negedge clk); while (cycle < reset_assert_cycle + 3);
      while (watch_stale) begin
        if (res_valid === 1'b1 && stale_tags.exists(res_data[15:0])) begin
          fail($sformatf("result %h for a word issued before the core reset", res_data));
        end
        @(negedge clk);
      end
    endtask

    task automatic core_reset_fill_ahead(bit mode_3d);
      int number;
      int target;
      int samples;
      longint checked;
      bit smp_seen;
      bit fill_seen;

      if (mode_3d) stimulus.push_mode(1'b1);
      number = fill_tile;
      stimulus.push_fill(TILE_BEATS, 0, 0);
      stimulus.push_random_samples(mode_3d, mode_3d ? 300 : 1200, 1'b1, 0);
      stimulus.push_fill(TILE_BEATS, 0, 1);
      stimulus.push_random_samples(mode_3d, 40, 1'b1, 0);
      target = 450 + random_below(100);
      while (!(fill_tile == number + 1 && fill_beat >= target)) @(posedge clk);
      if (!tiles[number].any_issue || tiles[number].issued >= tiles[number].words) begin
        fail($sformatf("bench: tile %0d was not issuing at the core reset", number));
      end

      // no word offered so far may give a result after the reset
      stale_tags.delete();
      foreach (expected_queue[n]) stale_tags[expected_queue[n].result[0][15:0]] = 1'b1;
      foreach (taken_queue[n]) stale_tags[taken_queue[n].word[63:48]] = 1'b1;
      foreach (stimulus.sample_queue[n]) stale_tags[stimulus.sample_queue[n][63:48]] = 1'b1;
      if (sample_held) stale_tags[smp_data[63:48]] = 1'b1;
      watch_stale = 1'b1;
      fork
        watch_stale_results();
      join_none

      #(period_ns * random_below(1000) * 0.001);
      $display("INFO core reset at cycle %0d: tile %0d issued %0d of %0d, tile %0d at beat %0d, %s", cycle, number,
               tiles[number].issued, tiles[number].words, number + 1, fill_beat, mode_3d ? "3D" : "2D");
      samples = 0;
      fork
        core_reset(8);
        begin
          wait_cycles(4);
          drop_traffic();
          if (mode_3d) stimulus.push_mode(1'b1);
          for (int round = 0; round < 2; round++) begin
            stimulus.push_fill(TILE_BEATS, 0, round + 1);
            stimulus.push_random_samples(mode_3d, mode_3d ? 30 : 60, 1'b1, 5);
            samples += mode_3d ? 30 : 60;
          end
        end
      join

      // both ready outputs up within the limit
      checked = checked_results;
      smp_seen = 1'b0;
      fill_seen = 1'b0;
      do begin
        @(negedge clk);
        if (smp_ready) smp_seen = 1'b1;
        if (fill_tready) fill_seen = 1'b1;
      end while (cycle - reset_release_cycle < READY_RISE_LIMIT);
      if (!smp_seen || !fill_seen) begin
        fail($sformatf("smp_ready %b fill_tready %b within %0d cycles of the core reset release", smp_seen, fill_seen,
                       READY_RISE_LIMIT));
      end

      wait_idle();
      watch_stale = 1'b0;
      if (checked_results - checked != samples) begin
        fail($sformatf("%0d results after the core reset, %0d samples offered", checked_results - checked, samples));
      end
      if (!cfg_known || cfg_mode) reg_write(ADDR_CFG, 32'd0);
    endtask

    task automatic test_resets();
      logic [31:0] rdata;
      int id;
      load_tables(3, 3, 0);
      stimulus.push_traffic(1'b0, 60);
      wait_idle();

      // core reset alone in mid traffic
      core_reset_in_traffic(200 + random_below(600), 1'b0, 0);
      core_reset_in_traffic(1100 + random_below(200), 1'b0, 1);
      core_reset_in_traffic(1300 + random_below(400), 1'b0, 2);
      core_reset_in_traffic(1100 + random_below(200), 1'b1, 0);
      core_reset_in_traffic(2000 + random_below(300), 1'b1, 2);

      // core reset with the fill a tile ahead of compute
      core_reset_fill_ahead(1'b0);
      core_reset_fill_ahead(1'b1);

      // core reset in each cycle of a core register access
      for (int offset = 0; offset < 44; offset++) begin
        if (offset % 3 == 2) id = reg_post(1'b0, ADDR_CFG, 32'd0);
        else id = reg_post(1'b1, ADDR_CFG, 32'(offset % 2));
        wait_started(id);
        wait_cycles(offset);
        #0.2 core_reset(8);
        reg_wait(id);
        reg_check(ADDR_CFG);
        reg_check(ADDR_COUNT);
      end
      reg_write(ADDR_CFG, 32'd0);

      // register port reset in each cycle and phase of an access, with traffic going on
      stimulus.push_traffic(1'b0, 400);
      sample_gap = 60;
      for (int offset = 0; offset < 28; offset++) begin
        case (offset % 4)
          0: id = reg_post(1'b1, ADDR_CFG, 32'd0);
          1: id = reg_post(1'b0, ADDR_CFG, 32'd0);
          2: id = reg_post(1'b0, ADDR_ID, 32'd0);
          default: id = reg_post(1'b0, ADDR_STATUS, 32'd0);
        endcase
        while (reg_accesses[id].time_req == 0) @(posedge reg_clk);
        repeat (offset / 2) @(posedge reg_clk);
        if (offset % 2 == 1) @(negedge reg_clk);
        #0.3;
        fork
          reg_reset(4);
          begin
            #1.0;
            id = reg_post(1'b0, ADDR_CFG, 32'd0);
          end
        join
        reg_wait(id);
        if (reg_accesses[id].time_req > reg_reset_release_time + 2 * REG_HALF_NS) begin
          fail("register access after the register port reset was not started in its first cycle");
        end
      end
      sample_gap = 0;
      wait_idle();

      // both resets together at their minimum lengths, with an access in flight
      for (int round = 0; round < 3; round++) begin
        stimulus.push_traffic(1'b0, 200);
        wait_cycles(700 + 300 * round);
        id = reg_post(1'b0, ADDR_STATUS, 32'd0);
        wait_started(id);
        wait_cycles(5 * round);
        fork
          core_reset(8);
          reg_reset(4);
          begin
            wait_cycles(4);
            drop_traffic();
            id = reg_post(1'b0, ADDR_CFG, 32'd0);
            stimulus.push_fill(TILE_BEATS, 0, 0);
            stimulus.push_random_samples(1'b0, 30, 1'b1, 5);
            stimulus.push_fill(TILE_BEATS, 0, 1);
            stimulus.push_random_samples(1'b0, 30, 1'b1, 5);
          end
        join
        reg_wait(id);
        wait_idle();
      end
      reg_read(ADDR_COUNT, rdata);
    endtask

    // FILL LENGTH
    task automatic expect_length_error(bit value);
      logic [31:0] rdata;
      wait_cycles(20);
      reg_read(ADDR_STATUS, rdata);
      if (rdata[STATUS_FILL_LEN_ERR] != value) fail($sformatf("STATUS.FILL_LEN_ERR %b, expected %b", rdata[0], value));
    endtask

    task automatic clear_length_error();
      reg_write(ADDR_STATUS, 32'h0000_0001);
      expect_length_error(1'b0);
    endtask

    task automatic test_tlast();
      logic [63:0] words [$];
      logic [31:0] control;
      int number;
      int rows [2];
      load_tables(3, 3, 0);

      // two whole tiles, with tlast on beat 1,023
      stimulus.push_fill(TILE_BEATS, 0, 1);
      stimulus.push_random_samples(1'b0, 20, 1'b1, 0);
      stimulus.push_fill(TILE_BEATS, 0, 1);
      stimulus.push_random_samples(1'b0, 20, 1'b1, 0);
      wait_idle();
      expect_length_error(1'b0);

      // early tlast keeps the old points above it
      stimulus.push_fill(300, 0, 0);
      words.delete();
      for (int n = 0; n < 40; n++) begin
        words.push_back(stimulus.sample_at(1'b0, -1, n < 20 ? 2 + random_below(16) : 40 + random_below(20), -1));
      end
      stimulus.push_samples(words, 1'b0, 0);
      wait_idle();
      expect_length_error(1'b1);
      reg_write(ADDR_STATUS, 32'h0000_0000);
      expect_length_error(1'b1);
      clear_length_error();

      // Late tlast: the tile closes on beat 1,023 and the extra beats are dropped with buffer 0
      // still busy, because its tile-end word is held back.
      stimulus.push_fill(300, 0, 0);
      stimulus.push_random_samples(1'b0, 30, 1'b0, 0);
      void'(stimulus.sample_queue.pop_back());
      stimulus.push_fill(TILE_BEATS, 6, 2);
      wait_fill_tiles(4);
      wait_cycles(30);
      stimulus.sample_queue.push_back(stimulus.no_sample_word(1'b1));
      stimulus.push_random_samples(1'b0, 30, 1'b1, 0);
      wait_idle();
      expect_length_error(1'b1);
      clear_length_error();

      // full tile without tlast, closed by the count, then a single dropped beat with tlast
      stimulus.push_fill_untagged(0);
      stimulus.push_fill(1, 0, 0);
      wait_fill_tiles(5);
      stimulus.push_random_samples(1'b0, 20, 1'b1, 0);
      wait_idle();
      expect_length_error(1'b1);
      clear_length_error();
      stimulus.push_fill(TILE_BEATS, 0, 1);
      stimulus.push_random_samples(1'b0, 20, 1'b1, 0);
      wait_idle();
      expect_length_error(1'b0);

      // one-beat tile and an early 3D tile over 2D points
      stimulus.push_fill(1, 0, 1);
      stimulus.push_random_samples(1'b0, 20, 1'b1, 0);
      stimulus.push_mode(1'b1);
      stimulus.push_fill(517, 0, 1);
      stimulus.push_random_samples(1'b1, 20, 1'b1, 0);
      stimulus.push_fill(TILE_BEATS, 3, 1);
      stimulus.push_random_samples(1'b1, 20, 1'b1, 0);
      wait_idle();
      expect_length_error(1'b1);

      // Test mode holds the banks off, so each buffer keeps the previous tile's points in the
      // rows whose beats were offered then (y 16 to 31), and samples there read those points.
      stimulus.push_mode(1'b0);
      for (int round = 0; round < 2; round++) begin
        stimulus.push_fill(TILE_BEATS, 0, round);
        stimulus.push_random_samples(1'b0, 10, 1'b1, 0);
      end
      wait_idle();
      for (int round = 0; round < 2; round++) begin
        fill_in_test_mode(256, 256, 2);
        words.delete();
        for (int n = 0; n < 40; n++) begin
          words.push_back(stimulus.sample_at(1'b0, -1, n % 2 == 0 ? 17 + random_below(13) : 33 + random_below(30), -1));
        end
        stimulus.push_samples(words, 1'b1, 0);
        wait_idle();
      end

      // Test mode holds the tables off too, so a row written then keeps its contents. The upper
      // bits of TBL_CTRL are random, because the open gates copy that word into every TBL_DATA
      // register, and a row that took it would differ from the old one.
      rows[0] = stimulus.x_bins[0];
      rows[1] = stimulus.yz_bins[0];
      set_test_mode(1'b1);
      wait_cycles(8);
      for (int table_sel = 0; table_sel < 2; table_sel++) begin
        control = random32();
        control[8] = 1'(table_sel);
        control[5:0] = 6'(rows[table_sel]);
        reg_write(ADDR_TBL_CTRL, control);
      end
      wait_cycles(8);
      set_test_mode(1'b0);

      // The open clock gates have also loaded the core registers, so a core reset brings them
      // back to known values.
      core_reset(8);
      while (!core_settled()) @(posedge clk);
      reg_check(ADDR_COUNT);

      // both rows as they stood before test mode
      number = checked_results;
      stimulus.push_fill(TILE_BEATS, 0, 0);
      push_row_samples(1'b0, 40, rows[0], rows[1]);
      wait_idle();
      if (checked_results - number != 40) begin
        fail($sformatf("%0d results on the rows written in test mode", checked_results - number));
      end

      // Test mode in a dense tile with the queue full: the queue is neither written nor read, so
      // every word issued then repeats the last tag read before. The other outputs are left
      // unjudged up to a core reset, and the tile after it is checked as usual.
      number = fill_tile;
      stimulus.push_fill(TILE_BEATS, 0, 0);
      stimulus.push_random_samples(1'b0, 400, 1'b1, 0);
      while (!(tiles.exists(number) && tiles[number].issued >= 100)) @(posedge clk);
      if (taken_queue.size() < QUEUE_WORDS - 4) fail($sformatf("bench: %0d words queued at test mode", taken_queue.size()));
      held_strobes = 0;
      set_test_mode(1'b1);
      outputs_undefined = 1'b1;
      test_mode_rise_cycle = cycle;
      held_tag = last_iss_tag;
      wait_cycles(30 + random_below(30));
      set_test_mode(1'b0);
      $display("INFO test mode from cycle %0d to %0d: %0d issue strobes repeated tag %h", test_mode_rise_cycle, cycle,
               held_strobes, held_tag);
      if (held_strobes == 0) fail("no iss_valid for a word issued in test mode");
      wait_cycles(10);
      fork
        core_reset(8);
        begin
          wait_cycles(4);
          drop_traffic();
          stimulus.push_fill(TILE_BEATS, 0, 1);
          stimulus.push_random_samples(1'b0, 40, 1'b1, 5);
        end
      join
      while (!core_settled()) @(posedge clk);
      if (outputs_undefined) fail("bench: the core reset did not flush the model");
      reg_check(ADDR_COUNT);
    endtask

    // The middle beats are offered with test_mode high, with quiet cycles on either side.
    task automatic fill_in_test_mode(int first, int count, int style);
      stimulus.push_fill_part(first, 1'b0, style);
      wait_fill_sent();
      wait_cycles(8);
      set_test_mode(1'b1);
      stimulus.push_fill_part(count, 1'b0, style);
      wait_fill_sent();
      wait_cycles(8);
      set_test_mode(1'b0);
      stimulus.push_fill_part(TILE_BEATS - first - count, 1'b1, style);
    endtask

    // EDGES
    task automatic test_edges();
      load_tables(4, 4, -1);
      for (int round = 0; round < 2; round++) begin
        stimulus.push_mode(1'b0);
        stimulus.push_fill(TILE_BEATS, 0, 1);
        stimulus.push_edge_samples(1'b0);
        stimulus.push_mode(1'b1);
        stimulus.push_fill(TILE_BEATS, 0, round);
        stimulus.push_edge_samples(1'b1);
      end
      wait_idle();
    endtask

    // BACK-TO-BACK TILES
    // Tile N issues and tile N + 1 is full when the CFG write to the other mode is acknowledged,
    // so N + 1 keeps the mode of N and N + 2, filled after reg_ack, takes the new one.
    task automatic mode_change_ahead(inout int arranged);
      bit old_mode;
      int number;
      int id;

      old_mode = cfg_mode;
      number = fill_tile;
      stimulus.push_fill(4 + random_below(60), 0, random_below(3));
      stimulus.push_random_samples(old_mode, old_mode ? 150 : 600, 1'b1, 0);
      stimulus.push_fill(4 + random_below(60), 0, random_below(3));
      stimulus.push_random_samples(old_mode, old_mode ? 20 : 60, 1'b1, 0);
      while (!(tiles.exists(number + 1) && tiles[number + 1].closed)) @(posedge clk);
      wait_cycles(int'(STATUS_SLACK));

      id = reg_post(1'b1, ADDR_CFG, {31'd0, !old_mode});
      while (reg_accesses[id].cycle_ack == 0) @(posedge clk);
      if (tiles[number].any_issue && !(tiles[number].end_taken && tiles[number].issued == tiles[number].words) &&
          !tiles[number + 1].any_issue && reg_accesses[id].cycle_ack > tiles[number + 1].close_cycle + STATUS_SLACK) begin
        arranged++;
      end
      reg_wait(id);

      stimulus.push_fill(4 + random_below(60), 0, random_below(3));
      stimulus.push_random_samples(!old_mode, old_mode ? 60 : 20, 1'b1, 0);
      wait_idle();
      if (tiles[number + 1].mode_3d != old_mode || tiles[number + 2].mode_3d == old_mode) begin
        fail($sformatf("bench: tiles %0d and %0d closed in modes %b and %b", number + 1, number + 2,
                       tiles[number + 1].mode_3d, tiles[number + 2].mode_3d));
      end
    endtask

    // Short fills over primed buffers keep compute the bottleneck while the mode alternates.
    task automatic test_backtoback();
      bit mode_3d;
      int arranged;
      load_tables(4, 4, -1);
      stimulus.push_fill(TILE_BEATS, 0, 1);
      stimulus.push_random_samples(1'b0, 30, 1'b1, 0);
      stimulus.push_fill(TILE_BEATS, 0, 0);
      stimulus.push_random_samples(1'b0, 30, 1'b1, 0);
      for (int number = 0; number < 12; number++) begin
        mode_3d = number % 2 == 0;
        stimulus.push_mode(mode_3d);
        stimulus.push_fill(4 + random_below(28), 0, random_below(3));
        stimulus.push_random_samples(mode_3d, mode_3d ? 20 + random_below(20) : 40 + random_below(40),
                                     number % 3 != 2, 0);
      end
      wait_idle();
      for (int number = 3; number < 14; number++) begin
        if (tiles[number].first_issue_cycle - tiles[number - 1].last_result_cycle > 6) begin
          $display("INFO tile %0d waited %0d cycles after the last result of tile %0d", number,
                   tiles[number].first_issue_cycle - tiles[number - 1].last_result_cycle, number - 1);
        end
      end

      // mode change while a tile runs, both ways
      arranged = 0;
      for (int round = 0; round < 4; round++) mode_change_ahead(arranged);
      $display("INFO mode change with the next tile full: %0d of 4 rounds", arranged);
      if (arranged == 0) fail("no CFG write was acknowledged with tile N issuing and tile N + 1 full");
    endtask

    // REGISTERS
    function automatic void push_row_samples(bit mode_3d, int count, int x_row, int yz_row);
      logic [63:0] words [$];
      for (int n = 0; n < count; n++) begin
        logic [63:0] word;
        word = stimulus.random_sample(mode_3d);
        word[9:4] = 6'(x_row);
        word[25:20] = 6'(yz_row);
        if (mode_3d && n % 2 == 0) word[41:36] = 6'(yz_row);
        words.push_back(word);
      end
      stimulus.push_samples(words, 1'b1, 0);
    endfunction

    // Words for one open 2D tile on fixed rows, kept ahead of the sample driver.
    function automatic void top_up_row_samples(int x_row, int yz_row);
      logic [63:0] word;
      while (stimulus.sample_queue.size() < 400) begin
        word = stimulus.random_sample(1'b0);
        word[9:4] = 6'(x_row);
        word[25:20] = 6'(yz_row);
        stimulus.sample_queue.push_back(word);
      end
    endfunction

    // REGISTER PORT RESET IN A TABLE WRITE
    // Each write puts back the contents that the row holds, so the tables are the same whether
    // the abandoned write took effect or not. The access after the release reads a register
    // whose value is not zero, which tells its own answer from a stale write acknowledge.
    task automatic table_write_port_reset(int x_row, int yz_row);
      int number;
      int id;
      int next_id;
      int row;
      int k;
      int writes;
      int edges;
      int shortest;
      int longest;
      longint gaps;
      logic [6:0] addr;
      logic [31:0] expected;
      real span;

      number = fill_tile;
      stimulus.push_fill(64, 0, 0);
      top_up_row_samples(x_row, yz_row);
      while (!(tiles.exists(number) && tiles[number].issued >= 40)) @(posedge clk);

      // an undisturbed rewrite gives the length of the access
      stage_row(table_rows[0][x_row]);
      id = reg_post(1'b1, ADDR_TBL_CTRL, {23'd0, 1'b0, 2'b00, 6'(x_row)});
      reg_wait(id);
      writes = 1;
      span = (reg_accesses[id].time_ack - reg_accesses[id].time_req) / (2 * REG_HALF_NS);
      edges = 2 * $rtoi(span) + 4;
      shortest = 1000;
      longest = 0;

      for (int table_sel = 0; table_sel < 2; table_sel++) begin
        row = table_sel ? yz_row : x_row;
        for (int offset = 0; offset < edges; offset++) begin
          top_up_row_samples(x_row, yz_row);
          if (!table_known[table_sel][row]) fail($sformatf("bench: table %0d row %0d is not known", table_sel, row));
          stage_row(table_rows[table_sel][row]);
          id = reg_post(1'b1, ADDR_TBL_CTRL, {23'd0, 1'(table_sel), 2'b00, 6'(row)});
          writes++;
          while (reg_accesses[id].time_req == 0) @(posedge reg_clk);
          repeat (offset / 2) @(posedge reg_clk);
          if (offset % 2 == 1) @(negedge reg_clk);
          #0.3;
          if (cycle - last_iss_cycle > 4) fail("bench: no dense traffic at the register port reset");

          k = (offset + table_sel) % 8;
          while (core_value[ADDR_TBL_DATA + 7'(k)] == 0) k = (k + 1) % 8;
          addr = offset % 4 == 3 ? ADDR_STATUS : ADDR_TBL_DATA + 7'(k);
          expected = core_value[addr];
          fork
            reg_reset(4);
            begin
              #1.0;
              next_id = reg_post(1'b0, addr, 32'd0);
            end
          join
          reg_wait(next_id);

          // first cycle after the release, not early, and its own answer
          if (reg_accesses[next_id].time_req > reg_reset_release_time + 2 * REG_HALF_NS) begin
            fail("register access after the register port reset was not started in its first cycle");
          end
          // The acknowledge of a core access crosses a synchronizer, so it takes two reg_clk edges at least.
          span = (reg_accesses[next_id].time_ack - reg_accesses[next_id].time_req) / (2 * REG_HALF_NS);
          if ($rtoi(span + 0.5) < shortest) shortest = $rtoi(span + 0.5);
          if ($rtoi(span + 0.5) > longest) longest = $rtoi(span + 0.5);
          if (span < 1.99) begin
            fail($sformatf("reg_ack for %h rose %0.1f reg_clk cycles after reg_req, after a register port reset", addr, span));
          end
          if (addr != ADDR_STATUS && reg_accesses[next_id].rdata !== expected) begin
            fail($sformatf("read %h after a register port reset gave %h, expected %h", addr, reg_accesses[next_id].rdata,
                           expected));
          end
        end
      end

      stimulus.sample_queue.push_back(stimulus.no_sample_word(1'b1));
      wait_idle();
      gaps = tiles[number].last_issue_cycle - tiles[number].first_issue_cycle + 1 - tiles[number].issued;
      $display("INFO table writes and register port resets: %0d offsets, %0d writes, %0d held cycles, read after the release %0d to %0d reg_clk cycles",
               2 * edges, writes, gaps, shortest, longest);
      if (gaps > writes) fail($sformatf("dense 2D tile with %0d table writes issued with %0d held cycles", writes, gaps));
    endtask

    task automatic test_registers();
      logic [31:0] rdata;
      logic [31:0] pattern;
      logic [255:0] row;
      int id;
      int x_row;
      int yz_row;
      int number;
      longint gaps;

      // identity, reset values and read back
      reg_check(ADDR_ID);
      reg_check(ADDR_CORE);
      reg_check(ADDR_CFG);
      reg_check(ADDR_STATUS);
      reg_check(ADDR_TBL_CTRL);
      reg_check(ADDR_COUNT);
      for (int k = 0; k < 8; k++) reg_check(ADDR_TBL_DATA + 7'(k));
      for (int n = 0; n < 4; n++) begin
        pattern = n == 0 ? 32'hFFFF_FFFF : (n == 1 ? 32'hFFFF_FFFE : random32());
        reg_write(ADDR_CFG, pattern);
        reg_check(ADDR_CFG);
      end
      reg_write(ADDR_CFG, 32'd0);
      for (int k = 0; k < 8; k++) reg_write(ADDR_TBL_DATA + 7'(k), k % 2 == 0 ? 32'hA5A5_5A5A ^ 32'(k) : random32());
      for (int k = 0; k < 8; k++) reg_check(ADDR_TBL_DATA + 7'(k));
      reg_write(ADDR_TBL_CTRL, 32'hFFFF_FEFF);
      reg_check(ADDR_TBL_CTRL);
      reg_write(ADDR_TBL_CTRL, random32());
      reg_check(ADDR_TBL_CTRL);

      // unmapped and read-only addresses
      for (int addr = 0; addr < 128; addr++) begin
        if (core_register(7'(addr))) continue;
        if (7'(addr) == ADDR_STATUS) continue;
        reg_write(7'(addr), random32() | 32'h8000_0000);
        reg_check(7'(addr));
      end
      reg_write(ADDR_STATUS, 32'hFFFF_FFFE);
      reg_check(ADDR_STATUS);
      reg_check(ADDR_CFG);
      reg_check(ADDR_TBL_CTRL);
      for (int k = 0; k < 8; k++) reg_check(ADDR_TBL_DATA + 7'(k));

      // Tables: a fixed x row and y/z row are used by every sample below so that a row written
      // while the engine runs reaches them.
      load_tables(3, 3, 0);
      x_row = stimulus.x_bins[0];
      yz_row = stimulus.yz_bins[0];

      // status bits through the tiles, and the sticky bit's clear
      stimulus.push_fill(TILE_BEATS, 0, 1);
      wait_fill_tiles(1);
      wait_cycles(20);
      reg_check(ADDR_STATUS);
      stimulus.push_fill(TILE_BEATS, 0, 1);
      wait_fill_tiles(2);
      wait_cycles(20);
      reg_check(ADDR_STATUS);
      stimulus.push_random_samples(1'b0, 10, 1'b0, 0);
      void'(stimulus.sample_queue.pop_back());
      wait_cycles(60);
      reg_check(ADDR_STATUS);
      reg_check(ADDR_COUNT);
      stimulus.sample_queue.push_back(stimulus.no_sample_word(1'b1));
      stimulus.push_fill(200, 0, 0);
      wait_fill_tiles(3);
      expect_length_error(1'b1);
      reg_write(ADDR_STATUS, 32'h0000_0000);
      expect_length_error(1'b1);
      clear_length_error();
      stimulus.push_random_samples(1'b0, 10, 1'b1, 0);
      wait_idle();
      reg_check(ADDR_STATUS);
      stimulus.push_random_samples(1'b0, 10, 1'b1, 0);
      wait_idle();
      reg_check(ADDR_STATUS);
      reg_check(ADDR_COUNT);

      // table writes and status reads while the engine runs
      for (int round = 0; round < 2; round++) begin
        bit mode_3d;
        mode_3d = round == 1;
        if (mode_3d) stimulus.push_mode(1'b1);
        number = fill_tile;
        stimulus.push_fill(round == 0 ? 64 : TILE_BEATS, 0, 0);
        push_row_samples(mode_3d, mode_3d ? 300 : 900, x_row, yz_row);
        while (!(tiles.exists(number) && tiles[number].any_issue)) @(posedge clk);
        reg_check(ADDR_STATUS);
        write_row(1'b0, x_row, stimulus.random_row(0));
        reg_check(ADDR_STATUS);
        write_row(1'b1, yz_row, stimulus.random_row(0));
        reg_check(ADDR_STATUS);
        reg_check(ADDR_COUNT);
        wait_idle();
      end
      reg_write(ADDR_CFG, 32'd0);

      // A table write in a dense 2D tile takes the table in one held issue cycle, and is
      // acknowledged while the tile still issues.
      stage_row(stimulus.random_row(0));
      number = fill_tile;
      stimulus.push_fill(64, 0, 1);
      push_row_samples(1'b0, 600, x_row, yz_row);
      while (!(tiles.exists(number) && tiles[number].issued >= 40)) @(posedge clk);
      id = reg_post(1'b1, ADDR_TBL_CTRL, {23'd0, 1'b0, 2'b00, 6'(x_row)});
      reg_wait(id);
      if (tiles[number].issued >= tiles[number].words) fail("table write acknowledged only after its tile had issued");
      wait_idle();
      gaps = tiles[number].last_issue_cycle - tiles[number].first_issue_cycle + 1 - tiles[number].issued;
      if (gaps != 1) fail($sformatf("dense 2D tile with one table write issued with %0d held cycles", gaps));

      // A table write that races a dense 2D tile changes its own row alone. The samples read
      // other rows until the write is under way, then the written row as well.
      for (int table_sel = 0; table_sel < 2; table_sel++) begin
        int others [$];
        int fresh;
        logic [63:0] words [$];
        others = table_sel ? stimulus.yz_bins : stimulus.x_bins;
        do fresh = random_below(64); while (stimulus.listed(others, fresh));
        write_row(1'(table_sel), fresh, stimulus.random_row(0));
        stage_row(stimulus.random_row(0));
        for (int n = 0; n < 800; n++) begin
          logic [63:0] word;
          int bin;
          word = stimulus.random_sample(1'b0);
          bin = n >= 400 && chance(50) ? fresh : others[random_below(others.size())];
          if (table_sel == 1) word[25:20] = 6'(bin);
          else word[9:4] = 6'(bin);
          words.push_back(word);
        end
        number = fill_tile;
        stimulus.push_fill(64, 0, 2);
        stimulus.push_samples(words, 1'b1, 0);
        while (!(tiles.exists(number) && tiles[number].issued >= 40)) @(posedge clk);
        id = reg_post(1'b1, ADDR_TBL_CTRL, {23'd0, 1'(table_sel), 2'b00, 6'(fresh)});
        reg_wait(id);
        if (tiles[number].issued >= 400) fail("table write acknowledged only after the samples of other rows");
        wait_idle();
        gaps = tiles[number].last_issue_cycle - tiles[number].first_issue_cycle + 1 - tiles[number].issued;
        if (gaps != 1) fail($sformatf("dense 2D tile with one table write issued with %0d held cycles", gaps));
      end

      table_write_port_reset(x_row, yz_row);

      // Register accesses while the core is in reset wait for the release, except the local ones.
      fork
        core_reset(120);
        begin
          wait_cycles(40);
          reg_check(ADDR_CORE);
          id = reg_post(1'b1, ADDR_CFG, 32'd1);
          reg_wait(id);
          if (reg_accesses[id].time_ack < reset_release_time) fail("CFG write acknowledged in core reset");
          reg_check(ADDR_COUNT);
          reg_check(ADDR_CFG);
        end
      join
      wait_cycles(40);
      reg_check(ADDR_CORE);
      reg_check(ADDR_STATUS);
      stimulus.push_fill(TILE_BEATS, 0, 0);
      stimulus.push_random_samples(1'b1, 20, 1'b1, 0);
      wait_idle();
      reg_check(ADDR_COUNT);
    endtask

    // VECTORS
    task automatic play_vectors(string name);
      int stimulus_file;
      int expected_file;
      string line;
      logic [271:0] record;
      logic [63:0] expected [$];
      logic [63:0] value;
      int records;
      int samples;
      int results;
      bit ended;
      fill_item_t item;
      longint count;

      stimulus_file = $fopen({"tests/cases/", name, ".stim.hex"}, "r");
      expected_file = $fopen({"tests/cases/", name, ".exp.hex"}, "r");
      if (stimulus_file == 0 || expected_file == 0) begin
        fail($sformatf("cannot open the case files of %s", name));
        return;
      end

      // expected results
      count = -1;
      while ($fgets(line, expected_file) > 0) begin
        if (line.len() < 2 || line.substr(0, 1) == "//") continue;
        if ($sscanf(line, "%h", value) != 1) begin
          fail($sformatf("%s: unreadable result line %s", name, line));
          continue;
        end
        if (count < 0) count = longint'(value);
        else expected.push_back(value);
      end
      $fclose(expected_file);
      if (count != longint'(expected.size())) fail($sformatf("%s: %0d results stimulus.listed, %0d given", name, count, expected.size()));

      // stimulus: tables first, then fill and samples in their own order
      core_reset(8);
      while (!core_settled()) @(posedge clk);
      records = 0;
      samples = 0;
      ended = 1'b0;
      while (!ended && $fgets(line, stimulus_file) > 0) begin
        if (line.len() < 2 || line.substr(0, 1) == "//") continue;
        if ($sscanf(line, "%h", record) != 1) begin
          fail($sformatf("%s: unreadable record %s", name, line));
          continue;
        end
        records++;
        case (record[271:264])
          OP_TABLE: write_row(record[262], int'(record[261:256]), record[255:0]);
          OP_MODE: stimulus.push_mode(record[256]);
          OP_FILL: begin
            item.is_mode = 1'b0;
            item.mode_3d = 1'b0;
            item.data = record[127:0];
            item.last = record[256];
            stimulus.fill_queue.push_back(item);
          end
          OP_SAMPLE: begin
            stimulus.sample_queue.push_back(record[63:0]);
            if (!is_no_sample(record[63:0])) samples++;
          end
          OP_END: ended = 1'b1;
          default: fail($sformatf("%s: unknown record %h", name, record[271:256]));
        endcase
      end
      $fclose(stimulus_file);
      if (!ended) fail($sformatf("%s: no end record", name));
      if (samples != expected.size()) fail($sformatf("%s: %0d samples for %0d results", name, samples, expected.size()));

      observed_results.delete();
      capture_results = 1'b1;
      wait_idle();
      capture_results = 1'b0;
      results = 0;
      if (observed_results.size() != expected.size()) begin
        fail($sformatf("%s: %0d results, %0d expected", name, observed_results.size(), expected.size()));
      end
      foreach (expected[n]) begin
        if (n < observed_results.size() && observed_results[n] !== expected[n]) begin
          fail($sformatf("%s: result %0d is %h, the case gives %h", name, n, observed_results[n], expected[n]));
        end else if (n < observed_results.size()) begin
          results++;
        end
      end
      $display("INFO %s: %0d records, %0d results match the case", name, records, results);
    endtask

    task automatic test_vectors();
      play_vectors("model_kb_2d");
      play_vectors("model_kb_3d");
      play_vectors("model_mode_mix");
      play_vectors("model_saturation");
    endtask
