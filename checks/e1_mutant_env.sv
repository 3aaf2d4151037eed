module e1_mutant_env (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         smp_valid,
  input  logic [63:0]  smp_data,
  input  logic         fill_tvalid,
  input  logic [127:0] fill_tdata,
  input  logic         fill_tlast,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [6:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [28:0]  scan_in
);

  logic         smp_ready;
  logic         iss_valid;
  logic [15:0]  iss_tag;
  logic         fill_tready;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [28:0]  scan_out;

  grd_top dut (.*);

  // RESETS
  // Both resets start asserted and are held for their minimum number of rising edges (8 clk,
  // 4 reg_clk). After that every input is free, the resets and both clocks included.
  logic       clk_last = 1'b0;
  logic       reg_clk_last = 1'b0;
  logic [3:0] clk_edges = '0;
  logic [2:0] reg_clk_edges = '0;

  always @($global_clock) begin
    clk_last <= clk;
    reg_clk_last <= reg_clk;
    if (clk && !clk_last && clk_edges < 4'd8) clk_edges <= clk_edges + 4'd1;
    if (reg_clk && !reg_clk_last && reg_clk_edges < 3'd4) reg_clk_edges <= reg_clk_edges + 3'd1;
  end

  always @* begin
    if (clk_edges < 4'd8) assume (!rst_n);
    if (reg_clk_edges < 3'd4) assume (!reg_rst_n);
  end

endmodule
