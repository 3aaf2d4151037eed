  // STIMULUS HELPERS
  logic [63:0] observed_results [$];
  bit capture_results = 1'b0;

  always @(negedge clk) begin
    if (capture_results && res_valid && monitors_on) observed_results.push_back(res_data);
  end

  // TEST STEPS
  // The tasks that drive the tests are methods of one class, so that Verilator builds each of
  // them once. As module tasks they were inlined at every call site, and the bench took minutes
  // to build.
  class test_runner;
    task automatic reg_wait(int id);
      while (!reg_accesses[id].done) @(posedge reg_clk);
    endtask

    task automatic reg_write(logic [6:0] addr, logic [31:0] wdata);
      int id;
      id = reg_post(1'b1, addr, wdata);
      reg_wait(id);
    endtask

    task automatic reg_read(logic [6:0] addr, output logic [31:0] rdata);
      int id;
      id = reg_post(1'b0, addr, 32'd0);
      reg_wait(id);
      rdata = reg_accesses[id].rdata;
    endtask

    task automatic reg_check(logic [6:0] addr);
      logic [31:0] rdata;
      reg_read(addr, rdata);
    endtask

    task automatic stage_row(logic [255:0] value);
      for (int k = 0; k < 8; k++) begin
        if (!core_known[ADDR_TBL_DATA + 7'(k)] || core_value[ADDR_TBL_DATA + 7'(k)] != value[32 * k +: 32]) begin
          reg_write(ADDR_TBL_DATA + 7'(k), value[32 * k +: 32]);
        end
      end
    endtask

    task automatic write_row(bit table_sel, int row, logic [255:0] value);
      stage_row(value);
      reg_write(ADDR_TBL_CTRL, {23'd0, table_sel, 2'b00, 6'(row)});
      if (table_sel) begin
        if (!stimulus.listed(stimulus.yz_bins, row)) stimulus.yz_bins.push_back(row);
      end else begin
        if (!stimulus.listed(stimulus.x_bins, row)) stimulus.x_bins.push_back(row);
      end
    endtask

    // Rows are drawn at random, so a run loads only the few that its samples use.
    task automatic load_tables(int x_count, int yz_count, int style);
      int row;
      for (int n = 0; n < x_count; n++) begin
        do row = random_below(64); while (stimulus.listed(stimulus.x_bins, row));
        write_row(1'b0, row, stimulus.random_row(style < 0 ? n % 3 : style));
      end
      for (int n = 0; n < yz_count; n++) begin
        do row = random_below(64); while (stimulus.listed(stimulus.yz_bins, row));
        write_row(1'b1, row, stimulus.random_row(style < 0 ? n % 3 : style));
      end
    endtask

    function automatic bit visible_words_left();
      foreach (taken_queue[n]) if (!is_no_sample(taken_queue[n].word)) return 1'b1;
      return 1'b0;
    endfunction

    function automatic bit traffic_idle();
      return stimulus.sample_queue.size() == 0 && !sample_held && stimulus.fill_queue.size() == 0 && !fill_held &&
             !fill_mode_busy && expected_queue.size() == 0 && !visible_words_left();
    endfunction

    task automatic wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task automatic wait_idle();
      while (!traffic_idle() || reg_pending.size() > 0 || reg_state != REG_IDLE) @(posedge clk);
      wait_cycles(40);
    endtask

    task automatic wait_fill_tiles(int count);
      while (fill_tile < count) @(posedge clk);
    endtask

    task automatic wait_fill_sent();
      while (stimulus.fill_queue.size() > 0 || fill_held) @(posedge clk);
    endtask

    // RESETS
    // A reset is asserted at any phase and released just after an edge of its own clock. The
    // bench never moves a reset in the time step of a clock edge, because the simulator can then
    // skip the bench's own process on that edge.
    function automatic bit on_clock_edge();
      longint now_ps;
      longint period_ps;
      longint low_ps;
      longint reg_phase;
      now_ps = longint'($rtoi($realtime * 1000.0 + 0.5));
      period_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
      low_ps = longint'($rtoi(clk_low_ns * 1000.0 + 0.5));
      reg_phase = (now_ps - longint'($rtoi(REG_PHASE_NS * 1000.0 + 0.5))) % longint'($rtoi(REG_HALF_NS * 1000.0 + 0.5));
      if (now_ps % period_ps <= 2 || period_ps - now_ps % period_ps <= 2) return 1'b1;
      if ((now_ps - low_ps) % period_ps <= 2 || period_ps - (now_ps - low_ps) % period_ps <= 2) return 1'b1;
      if (reg_phase <= 2 || longint'($rtoi(REG_HALF_NS * 1000.0 + 0.5)) - reg_phase <= 2) return 1'b1;
      return 1'b0;
    endfunction

    task automatic off_clock_edges();
      while (on_clock_edge()) #0.005;
    endtask

    task automatic core_reset(int clk_cycles);
      realtime start;
      #0.1;
      off_clock_edges();
      start = $realtime;
      rst_n = 1'b0;
      while ($realtime < start + clk_cycles * period_ns) @(posedge clk);
      #0.05;
      off_clock_edges();
      rst_n = 1'b1;
    endtask

    task automatic reg_reset(int reg_cycles);
      realtime start;
      #0.1;
      off_clock_edges();
      start = $realtime;
      reg_rst_n = 1'b0;
      while ($realtime < start + reg_cycles * 2 * REG_HALF_NS) @(posedge reg_clk);
      #0.05;
      off_clock_edges();
      reg_rst_n = 1'b1;
    endtask

    task automatic set_test_mode(bit value);
      #0.1;
      off_clock_edges();
      test_mode = value;
      test_mode_changed();
    endtask

    // Held words are withdrawn so that the traffic after the release starts clean.
    task automatic drop_traffic();
      stimulus.sample_queue.delete();
      stimulus.fill_queue.delete();
      sample_held = 1'b0;
      fill_held = 1'b0;
      fill_mode_busy = 1'b0;
    endtask

    task automatic start_up();
      fork
        begin
          wait_cycles(12);
          #0.05;
          off_clock_edges();
          rst_n = 1'b1;
        end
        begin
          repeat (5) @(posedge reg_clk);
          #0.05;
          off_clock_edges();
          reg_rst_n = 1'b1;
        end
      join
      while (!core_settled()) @(posedge clk);
      reg_check(ADDR_ID);
    endtask

    // FIGURES AND VERDICT
    function automatic real tile_rate(int number);
      if (!tiles.exists(number) || tiles[number].results < 2) return 0.0;
      return real'(tiles[number].results - 1) / real'(tiles[number].last_result_cycle - tiles[number].first_result_cycle);
    endfunction

    task automatic finish_test();
      wait_idle();
      if (visible_words_left()) fail("samples left without a result");
      $display("INFO %s: %0d results checked, %0d issue strobes, %0d register accesses, ready %0d cycles after reset",
               test_name, checked_results, iss_count, reg_count, ready_rise_max);
      $display("INFO STATUS bits judged as 0/1: error %0d/%0d, empty %0d/%0d, buffer 0 %0d/%0d, buffer 1 %0d/%0d, busy %0d/%0d",
               status_checked[0][0], status_checked[0][1], status_checked[4][0], status_checked[4][1],
               status_checked[5][0], status_checked[5][1], status_checked[6][0], status_checked[6][1],
               status_checked[7][0], status_checked[7][1]);
      if (table_race_samples > 0) $display("INFO %0d samples issued during a table write", table_race_samples);
      $display("FIGURE cycles %0d", cycle);
      if (checked_results == 0) fail("no result was checked");
      if (error_count == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %s: %0d errors", test_name, error_count);
      $finish(0);
    endtask

    `include "grd_tb_runs.svh"
  endclass

  test_runner runner = new();

  // TEST SELECTION
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    generator.seed(seed);
    $display("INFO test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    runner.start_up();
    case (test_name)
      "workload": runner.test_workload();
      "stalls": runner.test_stalls();
      "sparse": runner.test_sparse();
      "resets": runner.test_resets();
      "tlast": runner.test_tlast();
      "edges": runner.test_edges();
      "backtoback": runner.test_backtoback();
      "registers": runner.test_registers();
      "vectors": runner.test_vectors();
`ifdef GRD_B1
      default: b1_run(test_name);
`else
      default: fail($sformatf("unknown test %s", test_name));
`endif
    endcase
    runner.finish_test();
  end
