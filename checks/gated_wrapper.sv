// C0 and D0 memory wrappers side by side on the same inputs, for the gating proof.

// SRAM 256X32
module gated_wrapper_sram_256x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic [41:0] stimulus,    // ce, we, addr, wdata
  output logic [31:0] rdata_c0,
  output logic [31:0] rdata_d0,
  output logic        same_state,  // every word of the arrays and the read register alike
  output logic [0:0]  macro_clk,   // the D0 macro's clock pin
  output logic [0:0]  access       // ce, the access that the pin serves
);

  logic       ce;
  logic       we;
  logic [7:0] addr;
  logic [31:0] wdata;
  logic [255:0] same_word;

  assign {ce, we, addr, wdata} = stimulus;

  grd_sram_256x32 c0 (.clk, .test_mode, .ce, .we, .addr, .wdata, .rdata (rdata_c0));
  grd_sram_256x32 d0 (.clk, .test_mode, .ce, .we, .addr, .wdata, .rdata (rdata_d0));

  for (genvar i = 0; i < 256; i++) begin : g_word
    assign same_word[i] = c0.u_ram.mem[i] == d0.u_ram.mem[i];
  end

  assign same_state = &same_word && rdata_c0 == rdata_d0;
  assign macro_clk = d0.u_ram.clk;
  assign access = ce;

endmodule

// SRAM 256X34
module gated_wrapper_sram_256x34 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic [43:0] stimulus,    // ce, we, addr, wdata
  output logic [33:0] rdata_c0,
  output logic [33:0] rdata_d0,
  output logic        same_state,
  output logic [0:0]  macro_clk,
  output logic [0:0]  access       // ce
);

  logic       ce;
  logic       we;
  logic [7:0] addr;
  logic [33:0] wdata;
  logic [255:0] same_word;

  assign {ce, we, addr, wdata} = stimulus;

  grd_sram_256x34 c0 (.clk, .test_mode, .ce, .we, .addr, .wdata, .rdata (rdata_c0));
  grd_sram_256x34 d0 (.clk, .test_mode, .ce, .we, .addr, .wdata, .rdata (rdata_d0));

  for (genvar i = 0; i < 256; i++) begin : g_word
    assign same_word[i] = c0.u_ram.mem[i] == d0.u_ram.mem[i];
  end

  assign same_state = &same_word && rdata_c0 == rdata_d0;
  assign macro_clk = d0.u_ram.clk;
  assign access = ce;

endmodule

// SRAM 64X256
module gated_wrapper_sram_64x256 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic [263:0] stimulus,   // ce, we, addr, wdata
  output logic [255:0] rdata_c0,
  output logic [255:0] rdata_d0,
  output logic         same_state,
  output logic [0:0]   macro_clk,
  output logic [0:0]   access      // ce
);

  logic         ce;
  logic         we;
  logic [5:0]   addr;
  logic [255:0] wdata;
  logic [63:0]  same_word;

  assign {ce, we, addr, wdata} = stimulus;

  grd_sram_64x256 c0 (.clk, .test_mode, .ce, .we, .addr, .wdata, .rdata (rdata_c0));
  grd_sram_64x256 d0 (.clk, .test_mode, .ce, .we, .addr, .wdata, .rdata (rdata_d0));

  for (genvar i = 0; i < 64; i++) begin : g_word
    assign same_word[i] = c0.u_ram.mem[i] == d0.u_ram.mem[i];
  end

  assign same_state = &same_word && rdata_c0 == rdata_d0;
  assign macro_clk = d0.u_ram.clk;
  assign access = ce;

endmodule

// REGISTER FILE 64X64
module gated_wrapper_rf_64x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic [77:0] stimulus,    // we, waddr, wdata, re, raddr
  output logic [63:0] rdata_c0,
  output logic [63:0] rdata_d0,
  output logic        same_state,
  output logic [1:0]  macro_clk,   // wclk, rclk
  output logic [1:0]  access       // we, re
);

  logic        we;
  logic [5:0]  waddr;
  logic [63:0] wdata;
  logic        re;
  logic [5:0]  raddr;
  logic [63:0] same_word;

  assign {we, waddr, wdata, re, raddr} = stimulus;

  grd_rf_64x64 c0 (.clk, .test_mode, .we, .waddr, .wdata, .re, .raddr, .rdata (rdata_c0));
  grd_rf_64x64 d0 (.clk, .test_mode, .we, .waddr, .wdata, .re, .raddr, .rdata (rdata_d0));

  for (genvar i = 0; i < 64; i++) begin : g_word
    assign same_word[i] = c0.u_rf.mem[i] == d0.u_rf.mem[i];
  end

  assign same_state = &same_word && rdata_c0 == rdata_d0;
  assign macro_clk = {d0.u_rf.wclk, d0.u_rf.rclk};
  assign access = {we, re};

endmodule

// CONFIGURATIONS
config gated_wrapper_sram_256x32_cfg;
  design work.gated_wrapper_sram_256x32;
  default liblist work;
  instance gated_wrapper_sram_256x32.c0 liblist c0 work;
  instance gated_wrapper_sram_256x32.d0 liblist d0 work;
endconfig

config gated_wrapper_sram_64x256_cfg;
  design work.gated_wrapper_sram_64x256;
  default liblist work;
  instance gated_wrapper_sram_64x256.c0 liblist c0 work;
  instance gated_wrapper_sram_64x256.d0 liblist d0 work;
endconfig

config gated_wrapper_rf_64x64_cfg;
  design work.gated_wrapper_rf_64x64;
  default liblist work;
  instance gated_wrapper_rf_64x64.c0 liblist c0 work;
  instance gated_wrapper_rf_64x64.d0 liblist d0 work;
endconfig

config gated_wrapper_sram_256x34_cfg;
  design work.gated_wrapper_sram_256x34;
  default liblist work;
  instance gated_wrapper_sram_256x34.c0 liblist c0 work;
  instance gated_wrapper_sram_256x34.d0 liblist d0 work;
endconfig
