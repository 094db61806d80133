// Idle models of the kit SRAM macros for the scan shift, which must never enable them

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  assign rd_out = 'x;

  always @(posedge clk)
    if (ce_in !== 1'b0) $fatal(1, "%m: ce_in is %b while the chains shift", ce_in);

endmodule

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  assign rd_out = 'x;

  always @(posedge clk)
    if (ce_in !== 1'b0) $fatal(1, "%m: ce_in is %b while the chains shift", ce_in);

endmodule
