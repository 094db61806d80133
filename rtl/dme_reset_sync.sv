// Reset synchronizer, active-high output
module dme_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  logic meta;
  logic sync;

  // Plain flip-flops sample the reset, because no scan flip-flop of the kit has an
  // asynchronous reset. The reset lasts many cycles, so sampling it is enough.
  always_ff @(posedge clk) begin
    meta <= rst_n_in;
    sync <= meta;
  end

  // bypass in test mode
  always_comb begin
    if (test_mode) begin
      rst = !rst_n_in;
    end else begin
      rst = !sync;
    end
  end

endmodule
