// Simulation models of the kit SRAM macros, with a write that replaces the word

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in === 1'b1 && !$isunknown({we_in, addr_in})) begin
      rd_out <= mem[addr_in];
      if (we_in) mem[addr_in] <= wd_in;
    end else begin
      rd_out <= 'x;
      // An unknown enable or address may have written any word, so every word is lost.
      if (ce_in !== 1'b0 && we_in !== 1'b0)
        for (int i = 0; i < 256; i++) mem[i] <= 'x;
    end
  end

endmodule

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in === 1'b1 && !$isunknown({we_in, addr_in})) begin
      rd_out <= mem[addr_in];
      if (we_in) mem[addr_in] <= wd_in;
    end else begin
      rd_out <= 'x;
      // An unknown enable or address may have written any word, so every word is lost.
      if (ce_in !== 1'b0 && we_in !== 1'b0)
        for (int i = 0; i < 256; i++) mem[i] <= 'x;
    end
  end

endmodule
