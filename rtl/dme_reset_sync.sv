// Reset synchronizer, active-high output
module dme_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  logic meta;
  logic sync;

  // Plain flops without reset: the cell library has no asynchronous-reset scan flop.
  // The reset is held for many cycles, so sampling it synchronously is enough.
  always_ff @(posedge clk) begin
    meta <= rst_n_in;
    sync <= meta;
  end

  // Bypass in test mode so that the reset pin controls the flops directly
  always_comb begin
    if (test_mode) begin
      rst = !rst_n_in;
    end else begin
      rst = !sync;
    end
  end

endmodule
