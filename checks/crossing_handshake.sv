// Register crossing of the RTL top under both resets: its levels and their data keep the four-phase handshake.
`timescale 1ps/1ps
module crossing_handshake;

  import grd_pkg::*;

  localparam int CLK_PERIOD = 942;
  localparam int REG_HALF = 2500;
  localparam int REG_PHASE = 1371;          // walks against clk
  localparam int CORE_RESET_CYCLES = 8;     // minimum lengths of the specification
  localparam int PORT_RESET_CYCLES = 4;
  localparam int ACCESSES = 600;
  localparam int RESET_REACH = 40;          // core cycles after the request in which a reset may land
  localparam int ACCESS_LIMIT = 200;        // register cycles

  logic                   clk = 1'b0;
  logic                   reg_clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   reg_rst_n = 1'b0;
  logic                   smp_valid = 1'b0;
  logic [63:0]            smp_data = '0;
  logic                   smp_ready;
  logic                   iss_valid;
  logic [TAG_W-1:0]       iss_tag;
  logic                   fill_tvalid = 1'b0;
  logic [127:0]           fill_tdata = '0;
  logic                   fill_tlast = 1'b0;
  logic                   fill_tready;
  logic                   res_valid;
  logic [63:0]            res_data;
  logic                   reg_req = 1'b0;
  logic                   reg_we = 1'b0;
  logic [REG_ADDR_W-1:0]  reg_addr = '0;
  logic [31:0]            reg_wdata = '0;
  logic                   reg_ack;
  logic [31:0]            reg_rdata;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  grd_top dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(REG_PHASE);
    forever #(REG_HALF) reg_clk = ~reg_clk;
  end

  // ERRORS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) $display("%0t ps: %s", $time, message);
  endfunction

  // HANDSHAKE RULES
  // The crossing's flops change on rising edges alone, so the levels and their data are
  // sampled on every falling edge of either clock and each sample is compared with the one
  // before it. From the assertion of reg_rst_n until both levels are seen low after its
  // release, any level may drop, because both halves are being cleared.
  bit port_clearing = 1'b1;
  logic                  last_req = 1'b0;
  logic                  last_ack = 1'b0;
  logic                  last_we;
  logic [CSR_ADDR_W-1:0] last_addr;
  logic [31:0]           last_wdata;
  logic [31:0]           last_rdata;

  always @(negedge reg_rst_n) port_clearing = 1'b1;

  always @(negedge clk or negedge reg_clk) begin
    if (!port_clearing) begin
      if (last_req === 1'b1 && dut.cross_req !== 1'b1 && last_ack !== 1'b1) fail("cross_req fell before cross_ack rose");
      if (last_ack === 1'b1 && dut.cross_ack !== 1'b1 && last_req !== 1'b0) fail("cross_ack fell while cross_req was high");
      if (last_ack !== 1'b1 && dut.cross_ack === 1'b1 && last_req !== 1'b1) fail("cross_ack rose without cross_req");
      if (last_req === 1'b1 && dut.cross_req === 1'b1 &&
          {last_we, last_addr, last_wdata} !== {dut.cross_we, dut.cross_addr, dut.cross_wdata}) begin
        fail("register command changed while cross_req was high");
      end
      if (last_ack === 1'b1 && dut.cross_ack === 1'b1 && last_rdata !== dut.cross_rdata) begin
        fail("cross_rdata changed while cross_ack was high");
      end
    end
    if (reg_rst_n && dut.cross_req === 1'b0 && dut.cross_ack === 1'b0) port_clearing = 1'b0;
    last_req = dut.cross_req;
    last_ack = dut.cross_ack;
    last_we = dut.cross_we;
    last_addr = dut.cross_addr;
    last_wdata = dut.cross_wdata;
    last_rdata = dut.cross_rdata;
  end

  // RESETS
  int core_resets = 0;
  int port_resets = 0;

  task automatic core_reset(int delay, int length);
    repeat (delay) @(posedge clk);
    #(CLK_PERIOD / 4) rst_n = 1'b0;
    core_resets++;
    repeat (length) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
  endtask

  task automatic port_reset(int delay, int length);
    repeat (delay) @(posedge clk);
    #(CLK_PERIOD / 3) reg_rst_n = 1'b0;
    port_resets++;
    repeat (length) @(posedge reg_clk);
    @(negedge reg_clk) reg_rst_n = 1'b1;
  endtask

  // HOST
  // An access is abandoned when reg_rst_n is asserted, and otherwise must complete.
  task automatic host_access(bit we, logic [REG_ADDR_W-1:0] address, logic [31:0] data);
    int waited;
    @(negedge reg_clk);
    reg_we = we;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && reg_rst_n && waited < ACCESS_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (waited == ACCESS_LIMIT) fail($sformatf("no acknowledge for address 0x%0h", address));
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACCESS_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (waited == ACCESS_LIMIT) fail($sformatf("acknowledge held for address 0x%0h", address));
    while (!reg_rst_n) @(negedge reg_clk);
  endtask

  // Core registers and a local one, with reads of STATUS and COUNT.
  function automatic logic [REG_ADDR_W-1:0] pick_address();
    case ($urandom_range(5))
      0: return REG_ADDR_W'('h40);
      1: return REG_ADDR_W'('h41);
      2: return REG_ADDR_W'('h43);
      3: return REG_ADDR_W'('h01);
      default: return REG_ADDR_W'('h48 + $urandom_range(7));
    endcase
  endfunction

  initial begin
    // START FROM BOTH RESETS
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
      end
      begin
        repeat (PORT_RESET_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk) reg_rst_n = 1'b1;
      end
    join
    repeat (20) @(posedge clk);

    // ACCESSES WITH A RESET AT ANY POINT
    // Half the accesses meet one reset, a core reset or a register port reset, each at the
    // minimum length or a little longer.
    for (int n = 0; n < ACCESSES; n++) begin
      bit we;
      logic [REG_ADDR_W-1:0] address;
      int choice;
      int delay;
      we = $urandom_range(1);
      address = pick_address();
      choice = $urandom_range(3);
      delay = $urandom_range(RESET_REACH);
      fork
        host_access(we, address, $urandom());
        if (choice == 0) core_reset(delay, CORE_RESET_CYCLES + $urandom_range(16));
        if (choice == 1) port_reset(delay, PORT_RESET_CYCLES + $urandom_range(2));
      join
      repeat ($urandom_range(8)) @(posedge reg_clk);
    end

    if (core_resets < ACCESSES / 8 || port_resets < ACCESSES / 8) fail("too few resets were applied");
    if (errors > 0) begin
      $error("crossing check: %0d handshake errors", errors);
    end else begin
      $display("crossing check passed: %0d accesses, %0d core resets, %0d register port resets",
               ACCESSES, core_resets, port_resets);
    end
    $finish;
  end

endmodule
