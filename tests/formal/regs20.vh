// The reset value of core_width only reaches cfg_width, and only until the first transfer
// of values. Every other output is equal in every cycle.
//
// settled: cfg_width was equal in the last clk cycle and no reset came since. The
// core scope proof assumes exactly the two properties of it that are asserted here.
wire same_width = (gold_cfg_width == gate_cfg_width);

reg settled = 1'b0;
always @(posedge clk)
  settled <= !rst && (settled || same_width);

// take_values seen since the last reset
reg taken = 1'b0;
always @(posedge clk)
  taken <= !rst && (taken || gold_probe_take_values);

always @* begin
  assert (state_equal);
end

always @* if (reset_done) begin
  if (settled)
    assert (same_width);
  if (gold_probe_frame_go)
    assert (settled);
  if (taken)
    assert (same_width);
  if (gold_probe_core_enable)
    assert (gold_probe_core_width == gate_probe_core_width);
end

// The self-test's counterexample needs about 70 clk cycles, for the 64-cycle wait after
// reset and the handshake. We let both clocks toggle in every step and keep the APB bus
// idle there, which only narrows the search.
`ifdef PACED
reg phase = 1'b0;
always @($global_clock)
  phase <= !phase;

always @* begin
  assume (clk == phase);
  assume (pclk == phase);
  assume (!apb_psel);
end
`endif
