// Single-port 256x128 SRAM around the kit macro
module dme_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic chip_enable;

  // Keep the macro idle while scan shifts
  assign chip_enable = ce & !scan_en;

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
