// Reset synchronizers and the core reset pipeline of the top level.
module grd_top_reset (
  input  logic clk,
  input  logic reg_clk,
  input  logic rst_n,
  input  logic reg_rst_n,
  output logic partition_rst_n,    // to every partition's rst_n port
  output logic core_rst_n,         // the top's own core logic
  output logic bridge_rst_n,       // core half of the register crossing
  output logic port_rst_n,         // register port on reg_clk
  output logic port_sync_n         // the same, asserted at once
);

  logic core_sync_n;
  logic bridge_sync_n;

  // SYNCHRONIZERS
  grd_reset_sync u_core_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_sync_n)
  );

  grd_reset_sync u_bridge_sync (
    .clk       (clk),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (bridge_sync_n)
  );

  grd_reset_sync u_port_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (port_sync_n)
  );

  // REGISTER PORT RESETS
  // The synchronizers assert at once, at any moment of the clock period. One
  // more flop makes the assertion synchronous too, so that every flop of the
  // register port and of the crossing's core half enters reset on the same
  // edge, and no request leaves with a partly cleared address or data.
  always_ff @(posedge clk) begin
    bridge_rst_n <= bridge_sync_n;
  end

  always_ff @(posedge reg_clk) begin
    port_rst_n <= port_sync_n;
  end

  // CORE RESET PIPELINE
  // Each partition registers partition_rst_n once at its input, so the top's own
  // logic takes the same reset one flop later and every core flop is released in
  // the same cycle.
  always_ff @(posedge clk) begin
    partition_rst_n <= core_sync_n;
    core_rst_n <= partition_rst_n;
  end

endmodule
