  // REGISTER ACCESSES
  typedef struct {
    bit we;
    logic [6:0] addr;
    logic [31:0] wdata;
    bit done;
    bit aborted;
    logic [31:0] rdata;
    realtime time_req;
    realtime time_ack;
    longint cycle_req;
    longint cycle_ack;
    longint count_req;
    bit reset_at_req;
  } reg_access_t;

  typedef enum int {REG_IDLE, REG_WAIT_ACK, REG_WAIT_LOW} reg_state_t;

  reg_access_t reg_accesses [int];
  int reg_pending [$];
  int reg_next_id = 1;
  int reg_current = 0;
  reg_state_t reg_state = REG_IDLE;
  bit reg_ack_last = 1'b0;
  bit reg_req_last = 1'b0;
  logic [31:0] reg_rdata_last = '0;
  longint reg_reset_assert_cycle = 0;
  realtime reg_reset_release_time = -1;
  longint reg_count = 0;

  always @(negedge reg_rst_n) reg_reset_assert_cycle = reg_cycle;
  always @(posedge reg_rst_n) reg_reset_release_time = $realtime;

  function automatic int reg_post(bit we, logic [6:0] addr, logic [31:0] wdata);
    reg_access_t access;
    int id;
    id = reg_next_id;
    reg_next_id++;
    access.we = we;
    access.addr = addr;
    access.wdata = we ? wdata : 32'd0;
    access.done = 1'b0;
    access.aborted = 1'b0;
    access.rdata = '0;
    access.time_req = 0;
    access.time_ack = 0;
    access.cycle_req = 0;
    access.cycle_ack = 0;
    access.count_req = 0;
    access.reset_at_req = 1'b0;
    reg_accesses[id] = access;
    reg_pending.push_back(id);
    return id;
  endfunction

  function automatic bit reg_finished(int id);
    return reg_accesses[id].done;
  endfunction

  // CORE REGISTER MODEL
  // Each register holds one value, or one of two while a write that met a reset is unresolved.
  logic [31:0] core_value [128];
  logic [31:0] core_other [128];
  bit core_known [128];
  logic [31:0] core_before_reset [128];
  bit core_known_before_reset [128];

  function automatic bit core_register(logic [6:0] addr);
    return addr == ADDR_CFG || addr == ADDR_TBL_CTRL || (addr >= ADDR_TBL_DATA && addr <= ADDR_TBL_DATA + 7);
  endfunction

  function automatic logic [31:0] write_mask(logic [6:0] addr);
    if (addr == ADDR_CFG) return 32'h0000_0001;
    return 32'hFFFF_FFFF;
  endfunction

  function automatic void sync_cfg();
    cfg_mode = core_value[ADDR_CFG][0];
    cfg_known = core_known[ADDR_CFG];
  endfunction

  function automatic void core_registers_reset();
    for (int addr = 0; addr < 128; addr++) begin
      core_before_reset[addr] = core_value[addr];
      core_known_before_reset[addr] = core_known[addr];
      core_value[addr] = '0;
      core_other[addr] = '0;
      core_known[addr] = 1'b1;
    end
    sync_cfg();
    length_error_reset();
  endfunction

  function automatic void core_unknown(logic [6:0] addr, logic [31:0] other);
    if (core_known[addr] && core_value[addr] == other) return;
    core_other[addr] = other;
    core_known[addr] = 1'b0;
  endfunction

  function automatic logic [255:0] staged_row(output bit known);
    logic [255:0] row;
    known = 1'b1;
    for (int k = 0; k < 8; k++) begin
      row[32 * k +: 32] = core_value[ADDR_TBL_DATA + 7'(k)];
      if (!core_known[ADDR_TBL_DATA + 7'(k)]) known = 1'b0;
    end
    return row;
  endfunction

  // FILL LENGTH ERROR MODEL
  // 0 and 1 are certain values, 2 is either, for a clear or a set whose cycle is not known exactly.
  localparam longint STATUS_SLACK = 8;

  int length_error_base = 0;
  longint length_error_cycle = -1000;
  bit length_clear_open = 1'b0;

  function automatic void length_error_event_at(longint at_cycle);
    length_error_cycle = at_cycle;
    length_error_base = 1;
  endfunction

  function automatic void length_error_event();
    length_error_event_at(cycle);
  endfunction

  function automatic void length_error_reset();
    length_error_base = 0;
    length_error_cycle = -1000;
  endfunction

  function automatic int length_error_certain();
    if (length_clear_open) return 2;
    if (cycle <= length_error_cycle + STATUS_SLACK) return 2;
    return length_error_base;
  endfunction

  // STATUS MODEL
  // Each bit is tracked as certain 0, certain 1 or either, cycle by cycle, and a read is checked
  // on the bits that held one certain value through its whole access. The core is in its reset
  // state from the flush on, which is also the state that an access waiting for the release sees.
  bit status_window_open = 1'b0;
  int status_window_cycles = 0;
  bit status_all1 [8];
  bit status_all0 [8];
  int status_checked [8][2];

  function automatic int buffer_full_certain(int buffer);
    int latest;
    latest = (fill_tile - 1) % 2 == buffer ? fill_tile - 1 : fill_tile - 2;
    if (fill_tile % 2 == buffer && (fill_beat > 0 || tile_released(fill_tile - 2))) return 0;
    if (latest < 0) return 0;
    if (!tiles.exists(latest)) return 2;
    if (cycle <= tiles[latest].close_cycle + STATUS_SLACK) return 2;
    if (!tile_drained(latest, cycle)) return 1;
    if (tile_released(latest)) return 0;
    return 2;
  endfunction

  function automatic int busy_certain();
    for (int number = fill_tile - 2; number < fill_tile; number++) begin
      if (number >= 0 && tiles.exists(number) && tiles[number].any_issue &&
          cycle > tiles[number].first_issue_cycle + STATUS_SLACK && !tile_drained(number, cycle)) return 1;
    end
    if (tile_released(fill_tile - 1)) return 0;
    return 2;
  endfunction

  function automatic int queue_empty_certain();
    int unread;
    unread = 0;
    for (int n = leading_no_sample() + 2; n < taken_queue.size(); n++) begin
      if (taken_queue[n].take_cycle < cycle - 2) unread++;
    end
    foreach (taken_queue[n]) begin
      if (taken_queue[n].take_cycle < cycle - 2 && tiles.exists(taken_queue[n].tile) &&
          !tiles[taken_queue[n].tile].closed) unread++;
    end
    if (unread > 0) return 0;
    if (taken_queue.size() == 0 && cycle > last_take_cycle + 4 && cycle > last_iss_cycle + 1) return 1;
    return 2;
  endfunction

  function automatic int status_certain(int bit_index);
    case (bit_index)
      STATUS_FILL_LEN_ERR: return length_error_certain();
      STATUS_QUEUE_EMPTY: return queue_empty_certain();
      STATUS_BUFFER0_FULL: return buffer_full_certain(0);
      STATUS_BUFFER1_FULL: return buffer_full_certain(1);
      STATUS_BUSY: return busy_certain();
`ifdef GRD_B1
      default: return b1_status_certain(bit_index);
`else
      default: return 0;
`endif
    endcase
  endfunction

  task automatic status_step();
    int value;
    // words of a released tile are surely read, even those without a strobe
    while (taken_queue.size() > 0 && is_no_sample(taken_queue[0].word) && tile_released(taken_queue[0].tile)) begin
      void'(taken_queue.pop_front());
    end
    if (!status_window_open) return;
    status_window_cycles++;
    for (int j = 0; j < 8; j++) begin
      value = !rst_n && !reset_flushed ? 2 : status_certain(j);
      if (value != 1) status_all1[j] = 1'b0;
      if (value != 0) status_all0[j] = 1'b0;
    end
  endtask

  // MODEL START
  initial begin
    for (int addr = 0; addr < 128; addr++) begin
      core_value[addr] = '0;
      core_other[addr] = '0;
      core_known[addr] = 1'b1;
      core_before_reset[addr] = '0;
      core_known_before_reset[addr] = 1'b1;
    end
    for (int j = 0; j < 8; j++) begin
      status_checked[j][0] = 0;
      status_checked[j][1] = 0;
    end
    for (int table_sel = 0; table_sel < 2; table_sel++) begin
      for (int row = 0; row < 64; row++) begin
        table_rows[table_sel][row] = '0;
        table_known[table_sel][row] = 1'b0;
      end
    end
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int beat = 0; beat < TILE_BEATS; beat++) begin
        buffer_beats[buffer][beat] = '0;
        buffer_known[buffer][beat] = 1'b0;
      end
    end
  end

  // READ CHECKS
  function automatic bit reset_met(reg_access_t access);
    return reset_assert_time > access.time_req;
  endfunction

  function automatic void check_status(reg_access_t access);
    logic [31:0] rdata;
    rdata = access.rdata;
`ifdef GRD_B1
    if ((rdata & ~32'h0000_00F3) != 0) fail($sformatf("STATUS %h has reserved bits set", rdata));
`else
    if ((rdata & ~32'h0000_00F1) != 0) fail($sformatf("STATUS %h has reserved bits set", rdata));
`endif
    if (status_window_cycles == 0) return;
    for (int j = 0; j < 8; j++) begin
      if (status_all1[j] && !rdata[j]) fail($sformatf("STATUS %h: bit %0d should be 1", rdata, j));
      if (status_all0[j] && rdata[j]) fail($sformatf("STATUS %h: bit %0d should be 0", rdata, j));
      if (status_all1[j]) status_checked[j][1]++;
      if (status_all0[j]) status_checked[j][0]++;
    end
  endfunction

  function automatic void check_core_read(reg_access_t access);
    logic [6:0] addr;
    logic [31:0] rdata;
    bit ok;
    addr = access.addr;
    rdata = access.rdata;
    if (reset_met(access)) begin
      ok = rdata == core_value[addr] || rdata == core_before_reset[addr] ||
           (!core_known[addr] && rdata == core_other[addr]) || !core_known_before_reset[addr];
      if (!ok) fail($sformatf("read %h across a core reset gave %h", addr, rdata));
      return;
    end
    ok = rdata == core_value[addr] || (!core_known[addr] && rdata == core_other[addr]);
    if (!ok) begin
      fail($sformatf("read %h gave %h, expected %h%s", addr, rdata, core_value[addr],
                     core_known[addr] ? "" : $sformatf(" or %h", core_other[addr])));
    end
    core_value[addr] = rdata;
    core_known[addr] = 1'b1;
    if (addr == ADDR_CFG) sync_cfg();
  endfunction

  function automatic void check_read(reg_access_t access);
    logic [31:0] rdata;
    longint upper;
    rdata = access.rdata;
    if (access.addr == ADDR_ID) begin
      if (rdata != ID_WORD) fail($sformatf("ID read %h", rdata));
    end else if (access.addr == ADDR_CORE) begin
      if (rdata[31:1] != 0) fail($sformatf("CORE %h has reserved bits set", rdata));
      if (!rst_n && !reset_met(access) && access.reset_at_req &&
          access.time_req > reset_assert_time + 4 * 2 * REG_HALF_NS && rdata[0] != 1'b1) begin
        fail("CORE bit 0 low while the core is in reset");
      end
      if (rst_n && !reset_met(access) && access.time_req > reset_release_time + 4 * 2 * REG_HALF_NS &&
          rdata[0] != 1'b0) begin
        fail("CORE bit 0 high with the core out of reset");
      end
    end else if (access.addr < ADDR_CFG) begin
      if (rdata != 0) fail($sformatf("unmapped address %h read %h", access.addr, rdata));
    end else if (core_register(access.addr)) begin
      check_core_read(access);
    end else if (access.addr == ADDR_STATUS) begin
      check_status(access);
    end else if (access.addr == ADDR_COUNT) begin
      upper = iss_count;
      if (!reset_met(access) && !access.reset_at_req && (longint'(rdata) < access.count_req || longint'(rdata) > upper)) begin
        fail($sformatf("COUNT read %0d, expected %0d to %0d", rdata, access.count_req, upper));
      end
      if (!reset_met(access) && access.reset_at_req && longint'(rdata) > upper) begin
        fail($sformatf("COUNT read %0d after a core reset, at most %0d", rdata, upper));
      end
    end else begin
      if (rdata != 0) fail($sformatf("unmapped address %h read %h", access.addr, rdata));
    end
  endfunction

  // WRITE EFFECTS
  function automatic void write_started(reg_access_t access);
    table_write_t entry;
    bit known;
    if (!access.we) begin
      if (access.addr == ADDR_STATUS) begin
        status_window_open = 1'b1;
        status_window_cycles = 0;
        for (int j = 0; j < 8; j++) begin
          status_all1[j] = 1'b1;
          status_all0[j] = 1'b1;
        end
      end
      return;
    end
    if (access.addr == ADDR_CFG && access.wdata[0] != cfg_mode) cfg_write_open = 1'b1;
    if (access.addr == ADDR_STATUS && access.wdata[STATUS_FILL_LEN_ERR]) length_clear_open = 1'b1;
`ifdef GRD_B1
    b1_write_started(access);
`endif
    if (access.addr == ADDR_TBL_CTRL) begin
      entry.table_sel = access.wdata[8];
      entry.row = int'(access.wdata[5:0]);
      entry.old_value = table_rows[entry.table_sel][entry.row];
      entry.cycle_req = cycle;
      entry.cycle_ack = cycle_limit;
      if (!table_known[entry.table_sel][entry.row]) entry.old_value = 'x;
      table_history.push_back(entry);
      if (table_history.size() > 4) void'(table_history.pop_front());
      // Test mode holds the tables off, so a row written then keeps its contents.
      if (test_mode !== 1'b1) begin
        table_rows[entry.table_sel][entry.row] = staged_row(known);
        table_known[entry.table_sel][entry.row] = known;
      end
    end
  endfunction

  // A write that met either reset leaves its register, and a table row, with two possible values.
  function automatic void write_finished(reg_access_t access, bit uncertain);
    logic [6:0] addr;
    logic [31:0] value;
    addr = access.addr;
    value = access.wdata & write_mask(addr);
    if (addr == ADDR_CFG) cfg_write_open = 1'b0;
    if (core_register(addr)) begin
      if (uncertain) begin
        core_unknown(addr, value);
      end else begin
        core_value[addr] = value;
        core_known[addr] = 1'b1;
      end
      if (addr == ADDR_CFG) sync_cfg();
    end
    if (addr == ADDR_TBL_CTRL) begin
      table_history[table_history.size() - 1].cycle_ack = cycle;
      // a row rewritten with its own contents is known either way
      if (uncertain && table_history[table_history.size() - 1].old_value !== table_rows[access.wdata[8]][access.wdata[5:0]]) begin
        table_known[access.wdata[8]][access.wdata[5:0]] = 1'b0;
      end
    end
    if (addr == ADDR_STATUS && access.wdata[STATUS_FILL_LEN_ERR]) begin
      length_clear_open = 1'b0;
      if (uncertain || length_error_cycle >= access.cycle_req - STATUS_SLACK) length_error_base = 2;
      else length_error_base = 0;
    end
`ifdef GRD_B1
    b1_write_finished(access, uncertain);
`endif
  endfunction

  // REGISTER PORT DRIVER AND MONITOR
  task automatic reg_start(int id);
    reg_current = id;
    reg_we = reg_accesses[id].we;
    reg_addr = reg_accesses[id].addr;
    reg_wdata = reg_accesses[id].wdata;
    reg_req = 1'b1;
    reg_accesses[id].time_req = $realtime;
    reg_accesses[id].cycle_req = cycle;
    reg_accesses[id].count_req = iss_count;
    reg_accesses[id].reset_at_req = !rst_n;
    write_started(reg_accesses[id]);
    reg_state = REG_WAIT_ACK;
  endtask

  task automatic reg_side_step();
    bit uncertain;

    // handshake rules
    if (reg_cycle > 3 && $isunknown(reg_ack)) fail("reg_ack unknown");
    if (reg_cycle > 3 && reg_ack === 1'b1 && $isunknown(reg_rdata)) fail("reg_rdata unknown with reg_ack");
    if (reg_cycle > 3) begin
      if (reg_ack && !reg_ack_last && !reg_req_last) fail("reg_ack rose without reg_req");
      if (!reg_ack && reg_ack_last && reg_req_last) fail("reg_ack fell while reg_req was high");
      if (reg_ack && reg_ack_last && reg_rdata !== reg_rdata_last) fail("reg_rdata changed while reg_ack was high");
      if (!reg_rst_n && reg_cycle >= reg_reset_assert_cycle + 3 && reg_ack) fail("reg_ack high in register port reset");
    end
    reg_ack_last = reg_ack;
    reg_rdata_last = reg_rdata;

    if (!reg_rst_n) begin
      if (reg_state != REG_IDLE) begin
        reg_accesses[reg_current].aborted = 1'b1;
        reg_accesses[reg_current].done = 1'b1;
        reg_accesses[reg_current].time_ack = $realtime;
        if (reg_accesses[reg_current].we) write_finished(reg_accesses[reg_current], 1'b1);
        if (reg_accesses[reg_current].addr == ADDR_STATUS) status_window_open = 1'b0;
      end
      reg_state = REG_IDLE;
      reg_req = 1'b0;
      reg_req_last = 1'b0;
      return;
    end

    case (reg_state)
      REG_WAIT_ACK: begin
        if (reg_ack) begin
          reg_accesses[reg_current].rdata = reg_rdata;
          reg_accesses[reg_current].time_ack = $realtime;
          reg_accesses[reg_current].cycle_ack = cycle;
          reg_req = 1'b0;
          reg_state = REG_WAIT_LOW;
          reg_count++;
          progress();
          if (reg_accesses[reg_current].we) begin
            if (reg_rdata != 0) fail($sformatf("reg_rdata %h after a write", reg_rdata));
            uncertain = reset_met(reg_accesses[reg_current]) && core_register(reg_accesses[reg_current].addr);
            write_finished(reg_accesses[reg_current], uncertain);
          end else begin
            check_read(reg_accesses[reg_current]);
            if (reg_accesses[reg_current].addr == ADDR_STATUS) status_window_open = 1'b0;
          end
        end
      end
      REG_WAIT_LOW: begin
        if (!reg_ack) begin
          reg_accesses[reg_current].done = 1'b1;
          reg_state = REG_IDLE;
        end
      end
      default: ;
    endcase

    if (reg_state == REG_IDLE) begin
      if (!reg_ack && reg_pending.size() > 0) begin
        reg_start(reg_pending.pop_front());
      end else begin
        reg_we = random32() % 2 == 0;
        reg_addr = 7'(random32());
        reg_wdata = random32();
      end
    end
    reg_req_last = reg_req;
  endtask

  always @(negedge reg_clk) reg_side_step();
