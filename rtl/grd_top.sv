// Top level: fill port, spine sums, z weighting, result and register ports.
module grd_top
  import grd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,

  // SAMPLES AND ISSUE STROBE
  input  logic                   smp_valid,
  input  logic [63:0]            smp_data,
  output logic                   smp_ready,
  output logic                   iss_valid,
  output logic [TAG_W-1:0]       iss_tag,

  // TILE FILL
  input  logic                   fill_tvalid,
  input  logic [127:0]           fill_tdata,
  input  logic                   fill_tlast,
  output logic                   fill_tready,

  // RESULTS
  output logic                   res_valid,
  output logic [63:0]            res_data,

  // REGISTER PORT
  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [REG_ADDR_W-1:0]  reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  // TEST
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic                  partition_rst_n;
  logic                  core_rst_n;
  logic                  bridge_rst_n;
  logic                  port_rst_n;
  logic                  port_sync_n;
  logic                  port_ack;

  // command from the kernel
  logic                  cmd_valid;
  logic                  cmd_buf;
  logic                  cmd_mode;
  logic [5:0]            cmd_xstart;
  logic [3:0]            cmd_zplane;
  logic [3:0]            cmd_row [SLICES];
  logic [63:0]           cmd_wx;
  logic [15:0]           cmd_wy [SLICES];

  // z weight and tag words
  logic                  zw_valid;
  logic                  zw_first;
  logic [WEIGHT_W-1:0]   zw_weight;
  logic                  tag_valid;
  logic                  tag_mode;
  logic [TAG_W-1:0]      tag_data;
  logic                  mid_tag_valid;
  logic                  mid_tag_mode;
  logic [TAG_W-1:0]      mid_tag_data;
  logic                  mid_zw_valid;
  logic                  mid_zw_first;
  logic [WEIGHT_W-1:0]   mid_zw_weight;
  logic                  east_tag_valid;
  logic                  east_tag_mode;
  logic [TAG_W-1:0]      east_tag_data;
  logic                  east_zw_valid;
  logic                  east_zw_first;
  logic [WEIGHT_W-1:0]   east_zw_weight;

  // tile handshake and fill command
  logic                  tile_full;
  logic                  tile_full_buf;
  logic                  tile_len_error;
  logic                  tile_release;
  logic                  tile_release_buf;
  logic                  fill_we;
  logic                  fill_buf;
  logic [1:0]            fill_bank;
  logic [7:0]            fill_addr;

  // register access
  logic                  cross_req;
  logic                  cross_we;
  logic [CSR_ADDR_W-1:0] cross_addr;
  logic [31:0]           cross_wdata;
  logic                  cross_ack;
  logic [31:0]           cross_rdata;
  logic                  csr_req;
  logic                  csr_we;
  logic [CSR_ADDR_W-1:0] csr_addr;
  logic [31:0]           csr_wdata;
  logic                  csr_ack;
  logic [31:0]           csr_rdata;

  // partial sums
  logic                  psum_valid [SLICES];
  logic [SUM_W-1:0]      psum_i [SLICES];
  logic [SUM_W-1:0]      psum_q [SLICES];
  logic                  west_pair_valid;
  logic [SUM_W:0]        west_pair_i;
  logic [SUM_W:0]        west_pair_q;
  logic                  east_pair_valid;
  logic [SUM_W:0]        east_pair_i;
  logic [SUM_W:0]        east_pair_q;
  logic [SUM_W-1:0]      plane_i;
  logic [SUM_W-1:0]      plane_q;
  logic [SUM_W+1:0]      volume_i;
  logic [SUM_W+1:0]      volume_q;

  // RESETS
  grd_top_reset u_reset (
    .clk             (clk),
    .reg_clk         (reg_clk),
    .rst_n           (rst_n),
    .reg_rst_n       (reg_rst_n),
    .partition_rst_n (partition_rst_n),
    .core_rst_n      (core_rst_n),
    .bridge_rst_n    (bridge_rst_n),
    .port_rst_n      (port_rst_n),
    .port_sync_n     (port_sync_n)
  );

  // KERNEL
  grd_kernel u_kernel (
    .clk              (clk),
    .rst_n            (partition_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[TOP_CHAINS +: KERNEL_CHAINS]),
    .scan_out         (scan_out[TOP_CHAINS +: KERNEL_CHAINS]),
    .smp_valid        (smp_valid),
    .smp_data         (smp_data),
    .smp_ready        (smp_ready),
    .iss_valid        (iss_valid),
    .iss_tag          (iss_tag),
    .cmd_valid        (cmd_valid),
    .cmd_buf          (cmd_buf),
    .cmd_mode         (cmd_mode),
    .cmd_xstart       (cmd_xstart),
    .cmd_zplane       (cmd_zplane),
    .cmd_row0         (cmd_row[0]),
    .cmd_row1         (cmd_row[1]),
    .cmd_row2         (cmd_row[2]),
    .cmd_row3         (cmd_row[3]),
    .cmd_wx           (cmd_wx),
    .cmd_wy0          (cmd_wy[0]),
    .cmd_wy1          (cmd_wy[1]),
    .cmd_wy2          (cmd_wy[2]),
    .cmd_wy3          (cmd_wy[3]),
    .zw_valid         (zw_valid),
    .zw_first         (zw_first),
    .zw_weight        (zw_weight),
    .tag_valid        (tag_valid),
    .tag_mode         (tag_mode),
    .tag_data         (tag_data),
    .tile_full        (tile_full),
    .tile_full_buf    (tile_full_buf),
    .tile_len_error   (tile_len_error),
    .tile_release     (tile_release),
    .tile_release_buf (tile_release_buf),
    .csr_req          (csr_req),
    .csr_we           (csr_we),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata)
  );

  // SLICES
  // Slice s takes fill lane s, its own y weight and row, and its own scan bits.
  grd_slice u_slice0 (
    .clk        (clk),
    .rst_n      (partition_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_CHAINS + KERNEL_CHAINS +: SLICE_CHAINS]),
    .scan_out   (scan_out[TOP_CHAINS + KERNEL_CHAINS +: SLICE_CHAINS]),
    .fill_data  (fill_tdata[31:0]),
    .fill_we    (fill_we),
    .fill_buf   (fill_buf),
    .fill_bank  (fill_bank),
    .fill_addr  (fill_addr),
    .cmd_valid  (cmd_valid),
    .cmd_buf    (cmd_buf),
    .cmd_mode   (cmd_mode),
    .cmd_xstart (cmd_xstart),
    .cmd_zplane (cmd_zplane),
    .cmd_row    (cmd_row[0]),
    .cmd_wx     (cmd_wx),
    .cmd_wy     (cmd_wy[0]),
    .psum_valid (psum_valid[0]),
    .psum_i     (psum_i[0]),
    .psum_q     (psum_q[0])
  );

  grd_slice u_slice1 (
    .clk        (clk),
    .rst_n      (partition_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_CHAINS + KERNEL_CHAINS + SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (scan_out[TOP_CHAINS + KERNEL_CHAINS + SLICE_CHAINS +: SLICE_CHAINS]),
    .fill_data  (fill_tdata[63:32]),
    .fill_we    (fill_we),
    .fill_buf   (fill_buf),
    .fill_bank  (fill_bank),
    .fill_addr  (fill_addr),
    .cmd_valid  (cmd_valid),
    .cmd_buf    (cmd_buf),
    .cmd_mode   (cmd_mode),
    .cmd_xstart (cmd_xstart),
    .cmd_zplane (cmd_zplane),
    .cmd_row    (cmd_row[1]),
    .cmd_wx     (cmd_wx),
    .cmd_wy     (cmd_wy[1]),
    .psum_valid (psum_valid[1]),
    .psum_i     (psum_i[1]),
    .psum_q     (psum_q[1])
  );

  grd_slice u_slice2 (
    .clk        (clk),
    .rst_n      (partition_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_CHAINS + KERNEL_CHAINS + 2 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (scan_out[TOP_CHAINS + KERNEL_CHAINS + 2 * SLICE_CHAINS +: SLICE_CHAINS]),
    .fill_data  (fill_tdata[95:64]),
    .fill_we    (fill_we),
    .fill_buf   (fill_buf),
    .fill_bank  (fill_bank),
    .fill_addr  (fill_addr),
    .cmd_valid  (cmd_valid),
    .cmd_buf    (cmd_buf),
    .cmd_mode   (cmd_mode),
    .cmd_xstart (cmd_xstart),
    .cmd_zplane (cmd_zplane),
    .cmd_row    (cmd_row[2]),
    .cmd_wx     (cmd_wx),
    .cmd_wy     (cmd_wy[2]),
    .psum_valid (psum_valid[2]),
    .psum_i     (psum_i[2]),
    .psum_q     (psum_q[2])
  );

  grd_slice u_slice3 (
    .clk        (clk),
    .rst_n      (partition_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_CHAINS + KERNEL_CHAINS + 3 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (scan_out[TOP_CHAINS + KERNEL_CHAINS + 3 * SLICE_CHAINS +: SLICE_CHAINS]),
    .fill_data  (fill_tdata[127:96]),
    .fill_we    (fill_we),
    .fill_buf   (fill_buf),
    .fill_bank  (fill_bank),
    .fill_addr  (fill_addr),
    .cmd_valid  (cmd_valid),
    .cmd_buf    (cmd_buf),
    .cmd_mode   (cmd_mode),
    .cmd_xstart (cmd_xstart),
    .cmd_zplane (cmd_zplane),
    .cmd_row    (cmd_row[3]),
    .cmd_wx     (cmd_wx),
    .cmd_wy     (cmd_wy[3]),
    .psum_valid (psum_valid[3]),
    .psum_i     (psum_i[3]),
    .psum_q     (psum_q[3])
  );

  // TILE FILL
  grd_top_fill u_fill (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .fill_tvalid      (fill_tvalid),
    .fill_tlast       (fill_tlast),
    .fill_tready      (fill_tready),
    .fill_we          (fill_we),
    .fill_buf         (fill_buf),
    .fill_bank        (fill_bank),
    .fill_addr        (fill_addr),
    .tile_full        (tile_full),
    .tile_full_buf    (tile_full_buf),
    .tile_len_error   (tile_len_error),
    .tile_release     (tile_release),
    .tile_release_buf (tile_release_buf)
  );

  // REGISTER PORT AND CROSSING
  // The port's flops enter reset one edge after reg_rst_n falls, so the
  // acknowledge is also masked by the synchronizer at once.
  assign reg_ack = port_ack & port_sync_n;

  grd_top_reg_port u_reg_port (
    .reg_clk      (reg_clk),
    .rst_n        (port_rst_n),
    .test_mode    (test_mode),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (port_ack),
    .reg_rdata    (reg_rdata),
    .core_running (core_rst_n),
    .cross_req    (cross_req),
    .cross_we     (cross_we),
    .cross_addr   (cross_addr),
    .cross_wdata  (cross_wdata),
    .cross_ack    (cross_ack),
    .cross_rdata  (cross_rdata)
  );

  grd_top_reg_core u_reg_core (
    .clk         (clk),
    .rst_n       (bridge_rst_n),
    .test_mode   (test_mode),
    .cross_req   (cross_req),
    .cross_we    (cross_we),
    .cross_addr  (cross_addr),
    .cross_wdata (cross_wdata),
    .cross_ack   (cross_ack),
    .cross_rdata (cross_rdata),
    .csr_req     (csr_req),
    .csr_we      (csr_we),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack),
    .csr_rdata   (csr_rdata)
  );

  // SPINE SUMS
  grd_top_pair_sum u_west_pair (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .a_valid   (psum_valid[0]),
    .a_i       (psum_i[0]),
    .a_q       (psum_q[0]),
    .b_valid   (psum_valid[1]),
    .b_i       (psum_i[1]),
    .b_q       (psum_q[1]),
    .sum_valid (west_pair_valid),
    .sum_i     (west_pair_i),
    .sum_q     (west_pair_q)
  );

  grd_top_pair_sum u_east_pair (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .a_valid   (psum_valid[2]),
    .a_i       (psum_i[2]),
    .a_q       (psum_q[2]),
    .b_valid   (psum_valid[3]),
    .b_i       (psum_i[3]),
    .b_q       (psum_q[3]),
    .sum_valid (east_pair_valid),
    .sum_i     (east_pair_i),
    .sum_q     (east_pair_q)
  );

  grd_top_slice_sum u_slice_sum (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .a_valid   (west_pair_valid),
    .a_i       (west_pair_i),
    .a_q       (west_pair_q),
    .b_valid   (east_pair_valid),
    .b_i       (east_pair_i),
    .b_q       (east_pair_q),
    .sum_i     (plane_i),
    .sum_q     (plane_q)
  );

  // TAG AND Z WEIGHT RETIMING
  grd_top_retime u_mid_retime (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .tag_valid_in (tag_valid),
    .tag_mode_in  (tag_mode),
    .tag_data_in  (tag_data),
    .zw_valid_in  (zw_valid),
    .zw_first_in  (zw_first),
    .zw_weight_in (zw_weight),
    .tag_valid    (mid_tag_valid),
    .tag_mode     (mid_tag_mode),
    .tag_data     (mid_tag_data),
    .zw_valid     (mid_zw_valid),
    .zw_first     (mid_zw_first),
    .zw_weight    (mid_zw_weight)
  );

  grd_top_retime u_east_retime (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .tag_valid_in (mid_tag_valid),
    .tag_mode_in  (mid_tag_mode),
    .tag_data_in  (mid_tag_data),
    .zw_valid_in  (mid_zw_valid),
    .zw_first_in  (mid_zw_first),
    .zw_weight_in (mid_zw_weight),
    .tag_valid    (east_tag_valid),
    .tag_mode     (east_tag_mode),
    .tag_data     (east_tag_data),
    .zw_valid     (east_zw_valid),
    .zw_first     (east_zw_first),
    .zw_weight    (east_zw_weight)
  );

  // Z WEIGHTING AND RESULT
  grd_top_z_stage u_z_stage (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .zw_valid  (east_zw_valid),
    .zw_first  (east_zw_first),
    .zw_weight (east_zw_weight),
    .plane_i   (plane_i),
    .plane_q   (plane_q),
    .sum_i     (volume_i),
    .sum_q     (volume_q)
  );

  grd_top_result u_result (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .tag_valid (east_tag_valid),
    .tag_mode  (east_tag_mode),
    .tag_data  (east_tag_data),
    .plane_i   (plane_i),
    .plane_q   (plane_q),
    .volume_i  (volume_i),
    .volume_q  (volume_q),
    .res_valid (res_valid),
    .res_data  (res_data)
  );

  // TOP SCAN CHAINS
  // The top's own chains are stitched after placement, so their ports are tied
  // off here.
  assign scan_out[TOP_CHAINS-1:0] = '0;

endmodule
