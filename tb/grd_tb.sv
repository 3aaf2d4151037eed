module grd_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import grd_tb_pkg::*;

  // CLOCKS
  localparam real REG_HALF_NS = 2.5;    // 200 MHz register clock
  localparam real REG_PHASE_NS = 1.371; // walks against clk because 5.0 is no multiple of the core period

  real period_ns = 0.943;
  real clk_high_ns = 0.471;
  real clk_low_ns = 0.472;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  longint cycle = 0;
  longint reg_cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    clk_high_ns = real'($rtoi(period_ns * 500.0)) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    #(REG_PHASE_NS);
    forever begin
      reg_clk = 1'b1;
      #(REG_HALF_NS) reg_clk = 1'b0;
      #(REG_HALF_NS);
    end
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge reg_clk) reg_cycle <= reg_cycle + 1;

  // DESIGN
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic [63:0] smp_data = '0;
  logic smp_ready;
  logic iss_valid;
  logic [15:0] iss_tag;
  logic fill_tvalid = 1'b0;
  logic [127:0] fill_tdata = '0;
  logic fill_tlast = 1'b0;
  logic fill_tready;
  logic res_valid;
  logic [63:0] res_data;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [6:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [28:0] scan_out;
  logic test_mode = 1'b0;

  grd_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
    .smp_ready   (smp_ready),
    .iss_valid   (iss_valid),
    .iss_tag     (iss_tag),
    .fill_tvalid (fill_tvalid),
    .fill_tdata  (fill_tdata),
    .fill_tlast  (fill_tlast),
    .fill_tready (fill_tready),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .test_mode   (test_mode),
    .scan_in     (29'd0),
    .scan_out    (scan_out)
  );

  // ERRORS AND WATCHDOG
  localparam longint WATCHDOG_CYCLES = 30000;
  localparam int ERROR_LIMIT = 20;

  int error_count = 0;
  longint progress_cycle = 0;
  longint cycle_limit = 3000000;
  string test_name = "workload";

  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void progress();
    progress_cycle = cycle;
  endfunction

  always @(negedge clk) begin
    if (cycle - progress_cycle > WATCHDOG_CYCLES || cycle > cycle_limit) begin
      $display("ERROR cycle %0d: watchdog, no progress since cycle %0d", cycle, progress_cycle);
      $display("BENCH FAIL %s: watchdog", test_name);
      $finish(0);
    end
    if (error_count > ERROR_LIMIT) begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
      $finish(0);
    end
  end

  // RANDOM NUMBERS
  random_source generator = new();
  stimulus_builder stimulus = new(generator);

  function automatic logic [31:0] random32();
    return generator.next32();
  endfunction

  function automatic int random_below(int limit);
    return generator.below(limit);
  endfunction

  function automatic bit chance(int percent);
    return generator.chance(percent);
  endfunction

  function automatic logic [127:0] random128();
    return generator.next128();
  endfunction

  // TABLE MODEL
  // The last few table writes are kept so that a sample can be checked against the row that
  // stood when it was issued, and against both rows while the write was in flight.
  typedef struct {
    bit table_sel;
    int row;
    logic [255:0] old_value;
    longint cycle_req;
    longint cycle_ack;
  } table_write_t;

  logic [255:0] table_rows [2][64];
  bit table_known [2][64];
  table_write_t table_history [$];

  function automatic logic [255:0] table_row(bit table_sel, int row, longint issue_cycle,
                                             bit take_old, output bit known);
    logic [255:0] value;
    value = table_rows[table_sel][row];
    known = table_known[table_sel][row];
    for (int n = table_history.size() - 1; n >= 0; n--) begin
      if (table_history[n].table_sel == table_sel && table_history[n].row == row) begin
        if (issue_cycle < table_history[n].cycle_req ||
            (take_old && issue_cycle <= table_history[n].cycle_ack)) begin
          value = table_history[n].old_value;
        end
      end
    end
    return value;
  endfunction

  function automatic bit table_write_open(longint issue_cycle);
    foreach (table_history[n]) begin
      if (issue_cycle >= table_history[n].cycle_req && issue_cycle <= table_history[n].cycle_ack) return 1'b1;
    end
    return 1'b0;
  endfunction

  // GRID MODEL
  // Contents of both buffers by beat, kept across resets like the banks themselves.
  logic [127:0] buffer_beats [2][TILE_BEATS];
  bit buffer_known [2][TILE_BEATS];

  function automatic logic [31:0] grid_point(int buffer, bit mode_3d, int x, int y, int z,
                                             inout bit stale);
    int size;
    int beat;
    int lane;
    size = tile_size(mode_3d);
    x = wrap(x, size);
    y = wrap(y, size);
    z = wrap(z, size);
    beat = point_beat(mode_3d, x, y, z);
    lane = y % 4;
    if (!buffer_known[buffer][beat]) stale = 1'b1;
    return buffer_beats[buffer][beat][32 * lane +: 32];
  endfunction

  // EXPECTED RESULT
  function automatic void axis_weights(logic [15:0] coord, bit mode_3d, logic [255:0] row,
                                       output int start, output longint weights [4]);
    int last;
    int index;
    start = window_start(coord, mode_3d);
    last = tile_size(mode_3d) - 1;
    for (int t = 0; t < 4; t++) begin
      index = start + t;
      if (index < 0 || index > last) weights[t] = 0;
      else weights[t] = tap_weight(row[64 * t +: 64], residual_of(coord));
    end
  endfunction

  function automatic logic [63:0] model_result(logic [63:0] word, bit mode_3d, int buffer,
                                               longint issue_cycle, bit take_old,
                                               output bit stale);
    logic [15:0] x;
    logic [15:0] y;
    logic [15:0] z;
    logic [255:0] x_row;
    logic [255:0] y_row;
    logic [255:0] z_row;
    bit x_known;
    bit y_known;
    bit z_known;
    int wx;
    int wy;
    int wz;
    longint x_weight [4];
    longint y_weight [4];
    longint z_weight [4];
    longint total [2];
    longint plane_sum [2];
    longint column;
    longint partial;
    logic [31:0] point;
    int planes;

    x = word[15:0];
    y = word[31:16];
    z = word[47:32];
    stale = 1'b0;
    x_row = table_row(1'b0, fraction_bin(x), issue_cycle, take_old, x_known);
    y_row = table_row(1'b1, fraction_bin(y), issue_cycle, take_old, y_known);
    z_row = table_row(1'b1, fraction_bin(z), issue_cycle, take_old, z_known);
    if (!x_known || !y_known || (mode_3d && !z_known)) stale = 1'b1;
    axis_weights(x, mode_3d, x_row, wx, x_weight);
    axis_weights(y, mode_3d, y_row, wy, y_weight);
    axis_weights(z, mode_3d, z_row, wz, z_weight);
    planes = mode_3d ? PLANES : 1;
    total[0] = 0;
    total[1] = 0;

    for (int p = 0; p < planes; p++) begin
      plane_sum[0] = 0;
      plane_sum[1] = 0;
      for (int ty = 0; ty < 4; ty++) begin
        longint column_sum [2];
        column_sum[0] = 0;
        column_sum[1] = 0;
        for (int tx = 0; tx < 4; tx++) begin
          point = grid_point(buffer, mode_3d, wx + tx, wy + ty, wz + p, stale);
          column_sum[0] += longint'($signed(point[15:0])) * x_weight[tx];
          column_sum[1] += longint'($signed(point[31:16])) * x_weight[tx];
        end
        for (int part = 0; part < 2; part++) begin
          column = saturate(round_shift(column_sum[part], 8), 24);
          partial = saturate(round_shift(column * y_weight[ty], 15), 24);
          plane_sum[part] += partial;
        end
      end
      for (int part = 0; part < 2; part++) begin
        plane_sum[part] = saturate(plane_sum[part], 24);
        if (mode_3d) total[part] += saturate(round_shift(plane_sum[part] * z_weight[p], 15), 24);
        else total[part] = plane_sum[part];
      end
    end

    for (int part = 0; part < 2; part++) total[part] = saturate(total[part], 24);
    return result_word(total[0], total[1], word[63:48]);
  endfunction

  `include "grd_tb_flow.svh"
  `include "grd_tb_regs.svh"
  `include "grd_tb_tests.svh"
`ifdef GRD_B1
  `include "grd_tb_b1.svh"
`endif

endmodule
