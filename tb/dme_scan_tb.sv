`timescale 1ns / 1ps

// Scan shift test of the placed dme netlist, all sixteen chains at once
module dme_scan_tb;

  localparam int CHAINS = 16;

  // The two clocks run at different periods, so a chain on the wrong clock cannot pass.
  localparam real CLK_PERIOD  = 10.0;
  localparam real PCLK_PERIOD = 16.0;

  // Ports of the design
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         wf_valid = 1'b0;
  wire          wf_ready;
  logic         wf_sof = 1'b0;
  logic [255:0] wf_data = '0;
  logic [3:0]   wf_frame = '0;
  logic         cw_valid = 1'b0;
  wire          cw_ready;
  logic         cw_sof = 1'b0;
  logic [127:0] cw_data = '0;
  logic [3:0]   cw_frame = '0;
  logic         pr_valid = 1'b0;
  wire          pr_ready;
  logic         pr_sof = 1'b0;
  logic [63:0]  pr_data = '0;
  logic [3:0]   pr_frame = '0;
  wire          nr_valid;
  logic         nr_ready = 1'b0;
  wire          nr_sof;
  wire  [63:0]  nr_data;
  wire  [3:0]   nr_frame;
  wire          dp_valid;
  logic         dp_ready = 1'b0;
  wire          dp_sof;
  wire  [31:0]  dp_data;
  wire  [3:0]   dp_frame;
  logic         apb_pclk = 1'b0;
  logic         apb_presetn = 1'b1;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          apb_irq;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  dme dut (.*);

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(PCLK_PERIOD / 4.0);
    forever #(PCLK_PERIOD / 2.0) apb_pclk = ~apb_pclk;
  end

  // Chain table
  int    length [CHAINS];
  string domain [CHAINS];
  int    wrong [CHAINS];
  int    unknown [CHAINS];

  function automatic void split(input string line, ref string fields [$]);
    string field = "";
    fields.delete();
    for (int i = 0; i <= line.len(); i++) begin
      if (i == line.len() || line[i] inside {" ", "\t", "\n"}) begin
        if (field.len() > 0) fields.push_back(field);
        field = "";
      end else begin
        field = {field, string'(line[i])};
      end
    end
  endfunction

  function automatic int column(ref string header [$], input string name);
    foreach (header[i])
      if (header[i] == name) return i;
    $fatal(1, "the chain report has no column %s", name);
    return -1;
  endfunction

  // The report's columns are found by their heading.
  task automatic read_chains(input string path);
    int    fd;
    string line;
    string header [$];
    string fields [$];
    int    chain_column;
    int    clock_column;
    int    flops_column;
    int    chain;

    foreach (length[i]) length[i] = 0;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open the chain report %s", path);
    void'($fgets(line, fd));
    split(line, header);
    chain_column = column(header, "chain");
    clock_column = column(header, "clock");
    flops_column = column(header, "flops");
    while ($fgets(line, fd) > 0) begin
      split(line, fields);
      if (fields.size() == 0) continue;
      if (fields.size() != header.size())
        $fatal(1, "chain report line with %0d fields: %s", fields.size(), line);
      chain = fields[chain_column].atoi();
      if (chain < 0 || chain >= CHAINS || length[chain] != 0)
        $fatal(1, "chain report: bad or repeated chain %s", fields[chain_column]);
      length[chain] = fields[flops_column].atoi();
      domain[chain] = fields[clock_column];
      if (length[chain] < 1) $fatal(1, "chain %0d has no flops", chain);
      if (!(domain[chain] inside {"clk", "pclk"}))
        $fatal(1, "chain %0d is on an unknown clock %s", chain, domain[chain]);
    end
    $fclose(fd);
    foreach (length[i])
      if (length[i] == 0) $fatal(1, "chain %0d is missing from the report", i);
  endtask

  // A bit put on scan_in before the rising edge of cycle k must reach scan_out after the edge of
  // cycle k + length - 1. SDFH has only QN, so each stage inverts and a chain of odd length inverts.
  task automatic shift_chain(input int chain);
    int          bits = length[chain];
    logic        parity = bits[0];
    logic        pattern [];
    logic        observed [];
    logic        expected;
    int unsigned state = (32'h2545_F491 * (chain + 1)) | 32'h1;

    pattern = new[2 * bits];
    observed = new[2 * bits];
    foreach (pattern[k]) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      pattern[k] = state[7];
    end

    for (int cycle = 0; cycle < 2 * bits; cycle++) begin
      if (domain[chain] == "pclk") @(negedge apb_pclk);
      else @(negedge clk);
      observed[cycle] = scan_out[chain];
      if (cycle >= bits) begin
        expected = pattern[cycle - bits] ^ parity;
        if (scan_out[chain] !== expected) begin
          if ($isunknown(scan_out[chain])) unknown[chain]++;
          else wrong[chain]++;
          if (wrong[chain] + unknown[chain] <= 3)
            $display("chain %0d, bit %0d of %0d: scan_out %b, expected %b", chain, cycle - bits, bits,
                     scan_out[chain], expected);
        end
      end
      scan_in[chain] = pattern[cycle];
    end

    if (wrong[chain] + unknown[chain] != 0) shown_length(chain, pattern, observed);
  endtask

  // The length and inversion that a failing chain shows, if any fits every bit seen
  function automatic void shown_length(input int chain, ref logic pattern [], ref logic observed []);
    bit fits;
    for (int shift = 1; shift + 32 <= observed.size(); shift++)
      for (int invert = 0; invert < 2; invert++) begin
        fits = 1'b1;
        for (int cycle = shift; cycle < observed.size() && fits; cycle++)
          fits = observed[cycle] === (pattern[cycle - shift] ^ invert[0]);
        if (fits) begin
          $display("chain %0d shifts as a chain of %0d flops, %s", chain, shift,
                   invert ? "inverting" : "not inverting");
          return;
        end
      end
    $display("chain %0d fits no chain length", chain);
  endfunction

  initial begin
    string path;
    int    failed;
    int    total;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=REPORT given");
    read_chains(path);

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        shift_chain(index);
      join_none
    end
    wait fork;

    failed = 0;
    total = 0;
    $display("chain  clock  flops  inverts  wrong  unknown");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %5s  %5d  %7s  %5d  %7d", chain, domain[chain], length[chain],
               length[chain] % 2 ? "yes" : "no", wrong[chain], unknown[chain]);
      if (wrong[chain] + unknown[chain] != 0) failed++;
      total += length[chain];
    end
    if (failed != 0) $error("scan shift failed on %0d of %0d chains", failed, CHAINS);
    else $display("scan shift passed: %0d chains, %0d flops", CHAINS, total);
    $finish;
  end

endmodule
