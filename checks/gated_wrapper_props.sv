// Clock, inputs and properties of the gating proof, around one wrapper harness.
module gated_wrapper_props (
  input wire                   test_mode,
  input wire [`STIMULUS_W-1:0] stimulus
);

  wire [`DATA_W-1:0] rdata_c0;
  wire [`DATA_W-1:0] rdata_d0;
  wire               same_state;
  wire [`GATES-1:0]  macro_clk;
  wire [`GATES-1:0]  access;

  // clk starts in either phase and toggles at every step.
  reg                   clk;
  reg                   started = 1'b0;
  reg                   clk_past;
  reg                   test_mode_past;
  reg [`STIMULUS_W-1:0] stimulus_past;
  reg [`GATES-1:0]      macro_clk_past;
  reg [`GATES-1:0]      access_past;

  always @($global_clock) begin
    clk <= !clk;
    started <= 1'b1;
    clk_past <= clk;
    test_mode_past <= test_mode;
    stimulus_past <= stimulus;
    macro_clk_past <= macro_clk;
    access_past <= access;
  end

  `HARNESS harness (
    .clk        (clk),
    .test_mode  (test_mode),
    .stimulus   (stimulus),
    .rdata_c0   (rdata_c0),
    .rdata_d0   (rdata_d0),
    .same_state (same_state),
    .macro_clk  (macro_clk),
    .access     (access)
  );

  // INPUTS
  // They change only at a step with clk high, so they hold through the low phase and the rising
  // edge that samples them. The two wrappers start from the same state of any content.
  always @* begin
    if (started && !clk) begin
      assume (test_mode == test_mode_past && stimulus == stimulus_past);
    end
    if (!started) begin
      assume (same_state);
    end
  end

`ifdef EQUAL
  // RDATA EQUAL
  // The equality of the whole state is proved with rdata: it makes the induction close.
  always @* begin
    assert (rdata_d0 == rdata_c0);
    assert (same_state);
  end
`endif

`ifdef PULSES
  // CLOCK PULSES ONLY WITH AN ACCESS
  // A macro clock rises only where clk rises, with its access or test mode held into that edge.
  for (genvar g = 0; g < `GATES; g = g + 1) begin : g_gate
    always @* begin
      if (started && macro_clk[g] && !macro_clk_past[g]) begin
        assert (clk && !clk_past && (access_past[g] || test_mode_past));
      end
    end
  end
`endif

endmodule
