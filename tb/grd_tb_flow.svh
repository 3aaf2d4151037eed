  // TILE AND SAMPLE MODEL
  typedef struct {
    bit closed;
    bit mode_3d;
    int buffer;
    longint close_cycle;
    int words;                          // samples with a result
    int issued;
    int results;
    bit end_taken;
    longint end_cycle;
    bit any_issue;
    longint first_issue_cycle;
    longint last_issue_cycle;
    longint first_result_cycle;
    longint last_result_cycle;
  } tile_t;

  typedef struct {
    logic [63:0] word;
    longint take_cycle;
    int tile;
  } taken_t;

  typedef struct {
    longint due;
    logic [63:0] result [2];
    int choices;
    int tile;
    longint strobe_cycle;
    bit mode_3d;
  } expected_t;

  localparam longint RELEASE_SLACK = 24;   // drain and release after a tile's last word
  // The ready outputs must be high in the fifth cycle after rst_n rises: two cycles for the
  // synchronizer, then the three-cycle path that the reset assertion takes.
  localparam longint READY_RISE_LIMIT = 5;

  tile_t tiles [int];
  taken_t taken_queue [$];
  expected_t expected_queue [$];
  int sample_tile = 0;
  int fill_tile = 0;
  int fill_beat = 0;
  bit fill_dropping = 1'b0;
  longint fill_drop_start = 0;
  int recent_beat_buffer [$];
  int recent_beat_index [$];
  longint recent_beat_cycle [$];
  longint iss_count = 0;
  longint last_take_cycle = -100;
  longint last_iss_cycle = -100;
  bit last_iss_3d = 1'b0;
  logic [15:0] last_iss_tag = '0;
  longint checked_results = 0;
  longint table_race_samples = 0;        // issued while a table write was in flight
  int queue_size_history [3] = '{0, 0, 0};

  // mode of the next tile to close, as CFG.MODE stands
  bit cfg_mode = 1'b0;
  bit cfg_known = 1'b1;
  bit cfg_write_open = 1'b0;

  // latency figures
  longint latency_min [2] = '{1000, 1000};
  longint latency_max [2] = '{0, 0};

  function automatic tile_t blank_tile();
    tile_t tile;
    tile.closed = 1'b0;
    tile.mode_3d = 1'b0;
    tile.buffer = 0;
    tile.close_cycle = 0;
    tile.words = 0;
    tile.issued = 0;
    tile.results = 0;
    tile.end_taken = 1'b0;
    tile.end_cycle = 0;
    tile.any_issue = 1'b0;
    tile.first_issue_cycle = 0;
    tile.last_issue_cycle = 0;
    tile.first_result_cycle = 0;
    tile.last_result_cycle = 0;
    return tile;
  endfunction

  function automatic void ensure_tile(int number);
    if (!tiles.exists(number)) tiles[number] = blank_tile();
  endfunction

  // A tile is surely released once all its words are out and its drain has had time to end.
  function automatic bit tile_released(int number);
    for (int n = number; n >= 0; n--) begin
      if (!tiles.exists(n)) return 1'b0;
      if (!tiles[n].closed || !tiles[n].end_taken) return 1'b0;
      if (tiles[n].results != tiles[n].words) return 1'b0;
      if (cycle <= tiles[n].end_cycle + 4 + RELEASE_SLACK) return 1'b0;
      if (tiles[n].words > 0 && cycle <= tiles[n].last_result_cycle + RELEASE_SLACK) return 1'b0;
    end
    return 1'b1;
  endfunction

  // No word of the tile is left and its last result is on the port or has gone.
  function automatic bit tile_drained(int number, longint at_cycle);
    if (number < 0) return 1'b1;
    if (!tiles.exists(number)) return 1'b0;
    if (!tiles[number].end_taken) return 1'b0;
    if (tiles[number].issued != tiles[number].words) return 1'b0;
`ifdef GRD_B1
    return b1_released(number, at_cycle);
`else
    if (tiles[number].results != tiles[number].words) return 1'b0;
    if (tiles[number].words > 0 && tiles[number].last_result_cycle > at_cycle) return 1'b0;
    return 1'b1;
`endif
  endfunction

  // CORE RESET STATE
  longint reset_assert_cycle = 0;
  longint reset_release_cycle = -1;
  realtime reset_assert_time = 0;
  realtime reset_release_time = -1;
  bit reset_flushed = 1'b0;
  bit ready_rise_pending = 1'b0;
  bit smp_ready_seen = 1'b0;
  bit fill_ready_seen = 1'b0;
  longint ready_rise_max = 0;
  bit res_hold_known = 1'b0;
  logic [63:0] res_hold = '0;
  bit monitors_on = 1'b0;
  bit outputs_undefined = 1'b0;         // from a test mode with traffic until the next core reset

  always @(negedge rst_n) begin
    reset_assert_cycle = cycle;
    reset_assert_time = $realtime;
    reset_flushed = 1'b0;
  end

  always @(posedge rst_n) begin
    reset_release_cycle = cycle;
    reset_release_time = $realtime;
    ready_rise_pending = 1'b1;
    smp_ready_seen = 1'b0;
    fill_ready_seen = 1'b0;
  end

  function automatic bit core_settled();
    return rst_n && reset_release_cycle >= 0 && cycle > reset_release_cycle + 8;
  endfunction

  // Beats taken just before a reset may or may not reach the banks.
  function automatic void flush_core_model();
    for (int n = 0; n < recent_beat_cycle.size(); n++) begin
      if (recent_beat_cycle[n] >= reset_assert_cycle - 4) begin
        buffer_known[recent_beat_buffer[n]][recent_beat_index[n]] = 1'b0;
      end
    end
    recent_beat_buffer.delete();
    recent_beat_index.delete();
    recent_beat_cycle.delete();
    tiles.delete();
    taken_queue.delete();
    expected_queue.delete();
    sample_tile = 0;
    fill_tile = 0;
    fill_beat = 0;
    fill_dropping = 1'b0;
    iss_count = 0;
    last_take_cycle = -100;
    last_iss_cycle = -100;
    last_iss_3d = 1'b0;
    outputs_undefined = 1'b0;
    core_registers_reset();
  endfunction

  // SAMPLE DRIVER
  int sample_gap = 0;                   // percent of cycles without a word
  bit sample_held = 1'b0;

  task automatic sample_driver_step();
    if (!sample_held) begin
      if (stimulus.sample_queue.size() > 0 && !chance(sample_gap)) begin
        smp_data = stimulus.sample_queue.pop_front();
        smp_valid = 1'b1;
        sample_held = 1'b1;
      end else begin
        smp_valid = 1'b0;
        smp_data = {random32(), random32()};
      end
    end
    if (smp_valid && smp_ready) begin
      sample_taken(smp_data);
      sample_held = 1'b0;
    end
  endtask

  function automatic int leading_no_sample();
    int count;
    count = 0;
    while (count < taken_queue.size() && is_no_sample(taken_queue[count].word)) count++;
    return count;
  endfunction

  function automatic void sample_taken(logic [63:0] word);
    taken_t entry;
    progress();
    if (!rst_n || outputs_undefined) return;
    if (taken_queue.size() - leading_no_sample() - int'(ISSUE_TO_STROBE) >= QUEUE_WORDS) begin
      fail($sformatf("sample %h taken with the queue full", word));
    end
    ensure_tile(sample_tile);
    last_take_cycle = cycle;
    entry.word = word;
    entry.take_cycle = cycle;
    entry.tile = sample_tile;
    taken_queue.push_back(entry);
    if (!is_no_sample(word)) tiles[sample_tile].words++;
    if (is_tile_end(word)) begin
      tiles[sample_tile].end_taken = 1'b1;
      tiles[sample_tile].end_cycle = cycle;
      sample_tile++;
    end
  endfunction

  // FILL DRIVER
  int fill_gap = 0;                     // percent of cycles without a beat
  bit fill_held = 1'b0;
  bit fill_mode_busy = 1'b0;
  int fill_mode_request = 0;

  task automatic fill_driver_step();
    if (!fill_held) begin
      if (stimulus.fill_queue.size() > 0 && stimulus.fill_queue[0].is_mode) begin
        if (!fill_mode_busy) begin
          fill_mode_request = reg_post(1'b1, ADDR_CFG, {31'd0, stimulus.fill_queue[0].mode_3d});
          fill_mode_busy = 1'b1;
        end else if (reg_finished(fill_mode_request)) begin
          fill_mode_busy = 1'b0;
          void'(stimulus.fill_queue.pop_front());
        end
      end
      if (stimulus.fill_queue.size() > 0 && !stimulus.fill_queue[0].is_mode && !chance(fill_gap)) begin
        fill_item_t item;
        item = stimulus.fill_queue.pop_front();
        fill_tdata = item.data;
        fill_tlast = item.last;
        fill_tvalid = 1'b1;
        fill_held = 1'b1;
      end else if (!fill_held) begin
        fill_tvalid = 1'b0;
        fill_tdata = random128();
        fill_tlast = random32() % 2 == 0;
      end
    end
    if (fill_tvalid && fill_tready) begin
      beat_taken(fill_tdata, fill_tlast);
      fill_held = 1'b0;
    end
  endtask

  function automatic void beat_taken(logic [127:0] data, bit last);
    int buffer;
    progress();
    if (!rst_n) begin
      if (!fill_dropping) buffer_known[fill_tile % 2][fill_beat] = 1'b0;
      return;
    end
    if (fill_dropping) begin
      if (last) fill_dropping = 1'b0;
      return;
    end

    ensure_tile(fill_tile);
    buffer = fill_tile % 2;
    if (fill_beat == 0 && !tile_drained(fill_tile - 2, cycle)) begin
      fail($sformatf("tile %0d fill started on buffer %0d before tile %0d had drained", fill_tile, buffer,
                     fill_tile - 2));
    end
    if (!test_mode) begin
      buffer_beats[buffer][fill_beat] = data;
      buffer_known[buffer][fill_beat] = 1'b1;
    end
    recent_beat_buffer.push_back(buffer);
    recent_beat_index.push_back(fill_beat);
    recent_beat_cycle.push_back(cycle);
    if (recent_beat_cycle.size() > 8) begin
      void'(recent_beat_buffer.pop_front());
      void'(recent_beat_index.pop_front());
      void'(recent_beat_cycle.pop_front());
    end

    if (last || fill_beat == TILE_BEATS - 1) begin
      if (cfg_write_open || !cfg_known) fail($sformatf("bench closed tile %0d with CFG.MODE unknown", fill_tile));
      tiles[fill_tile].closed = 1'b1;
      tiles[fill_tile].mode_3d = cfg_mode;
      tiles[fill_tile].buffer = buffer;
      tiles[fill_tile].close_cycle = cycle;
      if (last && fill_beat < TILE_BEATS - 1) length_error_event();
      if (!last) begin
        fill_dropping = 1'b1;
        fill_drop_start = cycle + 1;
        length_error_event_at(cycle + 1);
      end
      fill_tile++;
      fill_beat = 0;
    end else begin
      fill_beat++;
    end
  endfunction

  // TEST MODE
  // Test mode holds the banks off, so a beat taken then leaves the point that the buffer held.
  // The bank is written a few cycles after its beat, so beats near a change become unknown.
  localparam longint TEST_MODE_SLACK = 6;

  function automatic void test_mode_changed();
    for (int n = 0; n < recent_beat_cycle.size(); n++) begin
      if (recent_beat_cycle[n] >= cycle - TEST_MODE_SLACK) begin
        buffer_known[recent_beat_buffer[n]][recent_beat_index[n]] = 1'b0;
      end
    end
  endfunction

  // Test mode also holds the queue's register file off, so a word issued then is not read and
  // its strobe repeats the tag of the last word read before.
  longint test_mode_rise_cycle = 0;
  logic [15:0] held_tag = '0;
  int held_strobes = 0;

  task automatic held_tag_monitor();
    longint issue_cycle;
    logic [15:0] own_tag;
    bit own;

    if (test_mode !== 1'b1 || iss_valid !== 1'b1) return;
    progress();
    issue_cycle = cycle - ISSUE_TO_STROBE;
    while (taken_queue.size() > 0 && is_no_sample(taken_queue[0].word)) void'(taken_queue.pop_front());
    own = taken_queue.size() > 0;
    own_tag = own ? taken_queue[0].word[63:48] : 'x;

    // issued before the rise, so read as usual
    if (issue_cycle < test_mode_rise_cycle) begin
      if (!own || iss_tag !== own_tag) fail($sformatf("iss_tag %h in test mode, its word has tag %h", iss_tag, own_tag));
      if (own) void'(taken_queue.pop_front());
      held_tag = iss_tag;
      return;
    end

    // The rise falls inside this issue cycle, so the word may have been read or not.
    if (issue_cycle == test_mode_rise_cycle && own && iss_tag === own_tag) begin
      void'(taken_queue.pop_front());
      held_tag = iss_tag;
      return;
    end

    held_strobes++;
    if (iss_tag !== held_tag) begin
      fail($sformatf("iss_tag %h in test mode, expected %h, the tag of the last word read before", iss_tag, held_tag));
    end
  endtask

  // ISSUE MONITOR
  task automatic issue_monitor();
    taken_t entry;
    expected_t expected;
    longint issue_cycle;
    bit stale;
    int number;
    int position;

    if (outputs_undefined) begin
      held_tag_monitor();
      return;
    end
    if (!monitors_on || iss_valid !== 1'b1) return;
    progress();
    while (taken_queue.size() > 0 && is_no_sample(taken_queue[0].word)) void'(taken_queue.pop_front());
    if (taken_queue.size() == 0) begin
      fail($sformatf("iss_valid with tag %h and no sample waiting", iss_tag));
      return;
    end

    entry = taken_queue.pop_front();
    number = entry.tile;
    issue_cycle = cycle - ISSUE_TO_STROBE;
    iss_count++;
    last_iss_tag = iss_tag;
    if (iss_tag !== entry.word[63:48]) begin
      fail($sformatf("iss_tag %h, expected %h", iss_tag, entry.word[63:48]));
    end
    if (issue_cycle < entry.take_cycle + 2) begin
      fail($sformatf("tag %h issued in cycle %0d, taken in cycle %0d", entry.word[63:48], issue_cycle,
                     entry.take_cycle));
    end
    if (!tiles[number].closed || issue_cycle <= tiles[number].close_cycle) begin
      fail($sformatf("tag %h of tile %0d issued before its tile was full", entry.word[63:48], number));
    end
    if (!tiles[number].any_issue) begin
      if (!tile_drained(number - 1, issue_cycle)) begin
        fail($sformatf("tile %0d issued in cycle %0d, tile %0d's last result in cycle %0d", number,
                       issue_cycle, number - 1, tiles[number - 1].last_result_cycle));
      end
      tiles[number].any_issue = 1'b1;
      tiles[number].first_issue_cycle = cycle;
    end
    if (last_iss_3d && cycle - last_iss_cycle < longint'(PLANES)) begin
      fail($sformatf("iss_valid %0d cycles after a 3D sample", cycle - last_iss_cycle));
    end
    tiles[number].issued++;
`ifdef GRD_B1
    b1_issued(entry.word, number, issue_cycle);
`endif
    tiles[number].last_issue_cycle = cycle;
    last_iss_cycle = cycle;
    last_iss_3d = tiles[number].mode_3d;

    expected.tile = number;
    expected.mode_3d = tiles[number].mode_3d;
    expected.strobe_cycle = cycle;
    expected.due = cycle + (expected.mode_3d ? LATENCY_3D : LATENCY_2D);
    expected.result[0] = model_result(entry.word, expected.mode_3d, tiles[number].buffer, issue_cycle, 1'b0,
                                      stale);
    expected.choices = 1;
    if (table_write_open(issue_cycle)) begin
      expected.result[1] = model_result(entry.word, expected.mode_3d, tiles[number].buffer, issue_cycle, 1'b1,
                                        stale);
      expected.choices = 2;
      if (expected.result[1] != expected.result[0]) table_race_samples++;
    end
    if (stale) fail($sformatf("bench: tag %h reads a point or row that was never written", entry.word[63:48]));
    position = expected_queue.size();
    while (position > 0 && expected_queue[position - 1].due > expected.due) position--;
    expected_queue.insert(position, expected);
  endtask

  // RESULT MONITOR
  task automatic result_monitor();
    expected_t expected;
    bit match;
    longint latency;

    if (!monitors_on || outputs_undefined) return;
    // the open clock gates reload the result word in test mode
    if (!rst_n || test_mode) res_hold_known = 1'b0;
    else if (!res_hold_known) begin
      res_hold_known = 1'b1;
      res_hold = res_data;
    end else if (!res_valid && res_data !== res_hold) begin
      fail($sformatf("res_data changed to %h without res_valid", res_data));
      res_hold = res_data;
    end

    while (expected_queue.size() > 0 && expected_queue[0].due < cycle) void'(expected_queue.pop_front());
    if (res_valid === 1'b1) begin
      progress();
      res_hold = res_data;
      if (expected_queue.size() == 0 || expected_queue[0].due != cycle) begin
        fail($sformatf("unexpected result %h", res_data));
        return;
      end
      expected = expected_queue.pop_front();
      match = res_data === expected.result[0] || (expected.choices > 1 && res_data === expected.result[1]);
      if (!match) begin
        fail($sformatf("result %h, expected %h%s (tile %0d, %s)", res_data, expected.result[0],
                       expected.choices > 1 ? $sformatf(" or %h", expected.result[1]) : "", expected.tile,
                       expected.mode_3d ? "3D" : "2D"));
      end
      checked_results++;
      latency = cycle - expected.strobe_cycle + ISSUE_TO_STROBE;
      if (latency < latency_min[expected.mode_3d]) latency_min[expected.mode_3d] = latency;
      if (latency > latency_max[expected.mode_3d]) latency_max[expected.mode_3d] = latency;
      if (tiles.exists(expected.tile)) begin
        if (tiles[expected.tile].results == 0) tiles[expected.tile].first_result_cycle = cycle;
        tiles[expected.tile].results++;
        tiles[expected.tile].last_result_cycle = cycle;
      end
    end else if (expected_queue.size() > 0 && expected_queue[0].due == cycle) begin
      expected = expected_queue.pop_front();
      fail($sformatf("no result for tag %h (due %0d cycles after iss_valid)", expected.result[0][15:0],
                     expected.due - expected.strobe_cycle));
    end
  endtask

  // RESET AND READY CHECKS
  task automatic ready_monitor();
    int upper;

    if (!rst_n) begin
      if (cycle >= reset_assert_cycle + 3) begin
        if (!reset_flushed) begin
          flush_core_model();
          reset_flushed = 1'b1;
        end
        if (monitors_on && (smp_ready || fill_tready)) begin
          fail($sformatf("smp_ready %b fill_tready %b in core reset", smp_ready, fill_tready));
        end
      end
      return;
    end

    if (ready_rise_pending) begin
      if (smp_ready) smp_ready_seen = 1'b1;
      if (fill_tready) fill_ready_seen = 1'b1;
      if (smp_ready_seen && fill_ready_seen) begin
        ready_rise_pending = 1'b0;
        if (cycle - reset_release_cycle > ready_rise_max) ready_rise_max = cycle - reset_release_cycle;
      end else if (cycle - reset_release_cycle >= READY_RISE_LIMIT) begin
        fail($sformatf("smp_ready %b fill_tready %b %0d cycles after the core reset release", smp_ready,
                       fill_tready, cycle - reset_release_cycle));
        ready_rise_pending = 1'b0;
      end
      return;
    end
    if (!core_settled() || outputs_undefined) return;

    // queue room
    queue_size_history[2] = queue_size_history[1];
    queue_size_history[1] = queue_size_history[0];
    queue_size_history[0] = taken_queue.size();
    upper = queue_size_history[0];
    foreach (queue_size_history[n]) if (queue_size_history[n] > upper) upper = queue_size_history[n];
    if (!smp_ready && upper <= QUEUE_WORDS - 2) begin
      fail($sformatf("smp_ready low with at most %0d words queued", upper));
    end

    // fill readiness
    if (fill_dropping && cycle >= fill_drop_start && !fill_tready) fail("fill_tready low while beats are dropped");
    if (!fill_dropping && fill_beat > 0 && !fill_tready) fail("fill_tready low in the middle of a tile");
    if (!fill_dropping && fill_beat == 0 && tile_released(fill_tile - 2) && !fill_tready) begin
      fail($sformatf("fill_tready low with buffer %0d free", fill_tile % 2));
    end
  endtask

  // No output is judged before the first reset has reached every flop, which from an unknown
  // start takes one more edge than from an assertion.
  task automatic unknown_monitor();
    if (!monitors_on || outputs_undefined) return;
    if ($isunknown({smp_ready, iss_valid, fill_tready, res_valid})) begin
      fail($sformatf("unknown control output: smp_ready %b iss_valid %b fill_tready %b res_valid %b", smp_ready,
                     iss_valid, fill_tready, res_valid));
    end
    if (iss_valid === 1'b1 && $isunknown(iss_tag)) fail("iss_tag unknown with iss_valid");
    if (res_valid === 1'b1 && $isunknown(res_data)) fail("res_data unknown with res_valid");
  endtask

  // CLOCK SIDE
  always @(negedge clk) begin
    if (cycle >= 4) monitors_on = 1'b1;
    unknown_monitor();
    sample_driver_step();
    fill_driver_step();
    ready_monitor();
    issue_monitor();
    result_monitor();
    status_step();
  end
