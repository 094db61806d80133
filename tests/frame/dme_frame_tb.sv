`timescale 1ns / 1ps

// Full-frame cycle count of dme at 3840 x 2160, with sources that never wait and sinks always ready
module dme_frame_tb;

  localparam int WIDTH      = 960;
  localparam int MAX_HEIGHT = 540;
  localparam int MAX_FRAMES = 4;
  localparam int MAX_ERRORS = 20;

  // A frame that has not given its last depth beat this many cycles after its start fails.
  localparam longint FRAME_LIMIT = 7_500_000;

  // cycles after the last depth beat in which no further output beat may come
  localparam int QUIET_CYCLES = 2000;

  localparam int APB_WAIT_LIMIT = 200;

  // clk of the 950.4 MHz grade. A constant period keeps the simulator on its fast schedule.
  localparam real PERIOD_NS = 1.0522;

  // streams
  localparam int CW = 0;
  localparam int WF = 1;
  localparam int PR = 2;
  localparam int NR = 3;
  localparam int DP = 4;

  // registers
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_COMMIT      = 12'h008;
  localparam logic [11:0] REG_FRAME_SIZE  = 12'h00C;
  localparam logic [11:0] REG_ACTIVE_X    = 12'h010;
  localparam logic [11:0] REG_ACTIVE_Y    = 12'h014;
  localparam logic [11:0] REG_STATUS      = 12'h028;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h030;
  localparam logic [11:0] REG_ERROR       = 12'h034;

  // CTRL: enable and prior_valid
  localparam logic [31:0] CTRL_VALUE = 32'h3;

  localparam logic [3:0] FIRST_NUMBER = 4'd14;

  // Run settings. The height, the frame count and the expected depth beats can be changed only
  // for short trial runs and for the self-test of the checks.
  int  height = MAX_HEIGHT;
  int  frames = 2;
  int  extra_dp = 0;
  longint dp_hold_from = -1;
  longint dp_hold_cycles = 0;

  int strips;
  int cw_beats;
  int wf_beats;
  int rec_beats;
  int dp_beats;

  // clocks and resets
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;

  logic         wf_valid = 1'b0;
  logic         wf_sof = 1'b0;
  logic [255:0] wf_data = '0;
  logic [3:0]   wf_frame = '0;
  wire          wf_ready;
  logic         cw_valid = 1'b0;
  logic         cw_sof = 1'b0;
  logic [127:0] cw_data = '0;
  logic [3:0]   cw_frame = '0;
  wire          cw_ready;
  logic         pr_valid = 1'b0;
  logic         pr_sof = 1'b0;
  logic [63:0]  pr_data = '0;
  logic [3:0]   pr_frame = '0;
  wire          pr_ready;
  wire          nr_valid;
  wire          nr_sof;
  wire  [63:0]  nr_data;
  wire  [3:0]   nr_frame;
  logic         nr_ready = 1'b0;
  wire          dp_valid;
  wire          dp_sof;
  wire  [31:0]  dp_data;
  wire  [3:0]   dp_frame;
  logic         dp_ready = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          apb_irq;
  wire  [15:0]  scan_out;

  dme dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .wf_valid    (wf_valid),
    .wf_ready    (wf_ready),
    .wf_sof      (wf_sof),
    .wf_data     (wf_data),
    .wf_frame    (wf_frame),
    .cw_valid    (cw_valid),
    .cw_ready    (cw_ready),
    .cw_sof      (cw_sof),
    .cw_data     (cw_data),
    .cw_frame    (cw_frame),
    .pr_valid    (pr_valid),
    .pr_ready    (pr_ready),
    .pr_sof      (pr_sof),
    .pr_data     (pr_data),
    .pr_frame    (pr_frame),
    .nr_valid    (nr_valid),
    .nr_ready    (nr_ready),
    .nr_sof      (nr_sof),
    .nr_data     (nr_data),
    .nr_frame    (nr_frame),
    .dp_valid    (dp_valid),
    .dp_ready    (dp_ready),
    .dp_sof      (dp_sof),
    .dp_data     (dp_data),
    .dp_frame    (dp_frame),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'h0),
    .scan_out    (scan_out)
  );

  int     errors = 0;
  longint cycle = 0;
  bit     core_live = 1'b0;
  bit     all_out = 1'b0;
  bit     finished = 1'b0;

  task automatic report_error(input string message);
    errors++;
    $error("%s (cycle %0d)", message, cycle);
    if (errors >= MAX_ERRORS) begin
      $display("FRAME FAIL after %0d errors", errors);
      $finish;
    end
  endtask

  function automatic logic [3:0] number_of(input int f);
    return FIRST_NUMBER + 4'(f);
  endfunction

  // picture p, edges repeated
  function automatic logic [7:0] pixel(input int x, input int y, input int p);
    int xc;
    int yc;
    int u;
    xc = (x < 0) ? 0 : (x > 4 * WIDTH - 1) ? 4 * WIDTH - 1 : x;
    yc = (y < 0) ? 0 : (y > 4 * height - 1) ? 4 * height - 1 : y;
    u = xc - 3 * p;
    return 8'(u * 5 + yc * 3 + ((u >> 3) ^ (yc >> 2)) * 29);
  endfunction

  function automatic logic [255:0] fill_beat(input int f, input int k);
    logic [255:0] word;
    int r;
    int s;
    int j;
    r = k / (32 * strips);
    s = (k / 32) % strips;
    j = k % 32;
    for (int i = 0; i < 32; i++) word[8 * i +: 8] = pixel(32 * s + i, 4 * r - 14 + j, f - 1);
    return word;
  endfunction

  function automatic logic [127:0] window_beat(input int f, input int k);
    logic [127:0] word;
    int b;
    int r;
    int c;
    int q;
    b = k / 4;
    q = k % 4;
    r = b / WIDTH;
    c = b % WIDTH;
    for (int i = 0; i < 8; i++) begin
      word[8 * i +: 8] = pixel(4 * c - 2 + i, 4 * r - 2 + 2 * q, f);
      word[64 + 8 * i +: 8] = pixel(4 * c - 2 + i, 4 * r - 1 + 2 * q, f);
    end
    return word;
  endfunction

  // Records of the frame before, two slots
  logic [63:0] records [2][MAX_HEIGHT * WIDTH / 2];
  int          records_out [MAX_FRAMES];

  // Milestones of each frame, in clk cycles counted from the first edge after time 0. A cycle
  // is named by the edge that ends it, so a beat offered in cycle n can move at edge n at
  // the earliest.
  longint offered [3][MAX_FRAMES];
  longint first_taken [5][MAX_FRAMES];
  longint last_taken [5][MAX_FRAMES];
  longint row_start [MAX_FRAMES][MAX_HEIGHT];
  longint frame_start [MAX_FRAMES];
  int     taken [5][MAX_FRAMES];

  always @(posedge clk) cycle <= cycle + 1;

  // Sources

  // Every source offers the next beat as soon as the last one has moved, from the first cycle
  // after the core reset, and holds it until it moves. The window sources run frame after
  // frame. The fabric sends frame f's prior records (frame f-1's new records, numbered f) as
  // soon as it has received them.
  int wf_f = 0;
  int wf_k = 0;
  int cw_f = 0;
  int cw_k = 0;
  int pr_f = 1;
  int pr_k = 0;

  always @(posedge clk) begin
    if (wf_valid && wf_ready) begin
      wf_k++;
      if (wf_k == wf_beats) begin
        wf_k = 0;
        wf_f++;
      end
    end
    if (core_live && wf_f < frames && (!wf_valid || wf_ready)) begin
      if (wf_k == 0) offered[WF][wf_f] = cycle + 1;
      wf_valid <= 1'b1;
      wf_sof <= (wf_k == 0);
      wf_frame <= number_of(wf_f);
      wf_data <= fill_beat(wf_f, wf_k);
    end else if (wf_f >= frames) begin
      wf_valid <= 1'b0;
      wf_sof <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (cw_valid && cw_ready) begin
      cw_k++;
      if (cw_k == cw_beats) begin
        cw_k = 0;
        cw_f++;
      end
    end
    if (core_live && cw_f < frames && (!cw_valid || cw_ready)) begin
      if (cw_k == 0) offered[CW][cw_f] = cycle + 1;
      cw_valid <= 1'b1;
      cw_sof <= (cw_k == 0);
      cw_frame <= number_of(cw_f);
      cw_data <= window_beat(cw_f, cw_k);
    end else if (cw_f >= frames) begin
      cw_valid <= 1'b0;
      cw_sof <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (pr_valid && pr_ready) begin
      pr_k++;
      if (pr_k == rec_beats) begin
        pr_k = 0;
        pr_f++;
      end
    end
    if (!pr_valid || pr_ready) begin
      if (core_live && pr_f < frames && records_out[pr_f - 1] > pr_k) begin
        if (pr_k == 0) offered[PR][pr_f] = cycle + 1;
        pr_valid <= 1'b1;
        pr_sof <= (pr_k == 0);
        pr_frame <= number_of(pr_f);
        pr_data <= records[(pr_f - 1) % 2][pr_k];
      end else begin
        pr_valid <= 1'b0;
        pr_sof <= 1'b0;
      end
    end
  end

  // Sinks, ready from the first cycle after the core reset
  always @(posedge clk) begin
    nr_ready <= core_live;
    dp_ready <= core_live && !(dp_hold_from >= 0 && cycle + 1 >= dp_hold_from &&
                               cycle + 1 < dp_hold_from + dp_hold_cycles);
  end

  // Input monitor

  // Each input stream must hold a stalled beat, give sof on exactly the first beat of each
  // frame with that frame's number, and carry the frame's count of beats.
  logic         stalled [3];
  logic [255:0] held_word [3];
  logic         held_sof [3];
  logic [3:0]   held_number [3];
  int           in_frame [3];
  int           in_beat [3];

  function automatic int input_count(input int s);
    return (s == CW) ? cw_beats : (s == WF) ? wf_beats : rec_beats;
  endfunction

  function automatic string stream_name(input int s);
    case (s)
      CW:      return "cw";
      WF:      return "wf";
      PR:      return "pr";
      NR:      return "nr";
      default: return "dp";
    endcase
  endfunction

  task automatic watch_input(input int s, input logic valid, input logic ready, input logic sof,
                             input logic [255:0] word, input logic [3:0] number);
    int f;
    if (valid && rst_n !== 1'b1)
      report_error($sformatf("%s offers a beat before the core reset is released", stream_name(s)));
    if (stalled[s] && (!valid || word !== held_word[s] || sof !== held_sof[s] ||
                       (sof && number !== held_number[s])))
      report_error($sformatf("%s changed a beat that had not moved", stream_name(s)));
    stalled[s] = valid && !ready;
    held_word[s] = word;
    held_sof[s] = sof;
    held_number[s] = number;
    if (!(valid && ready)) return;

    if (sof) begin
      if (in_frame[s] >= 0 && in_beat[s] != input_count(s))
        report_error($sformatf("%s frame %0d ended after %0d beats, expected %0d", stream_name(s), in_frame[s],
                               in_beat[s], input_count(s)));
      in_frame[s]++;
      in_beat[s] = 0;
      // the fabric starts with the records for frame 1
      if (s == PR && in_frame[s] == 0) in_frame[s] = 1;
      if (number !== number_of(in_frame[s]))
        report_error($sformatf("%s frame %0d starts with number %0d, expected %0d", stream_name(s), in_frame[s],
                               number, number_of(in_frame[s])));
    end else if (in_frame[s] < 0 || in_beat[s] >= input_count(s)) begin
      report_error($sformatf("%s beat without sof outside a frame", stream_name(s)));
      return;
    end
    f = in_frame[s];
    if (f >= frames) begin
      report_error($sformatf("%s beat of frame %0d, beyond the run", stream_name(s), f));
      return;
    end
    if (in_beat[s] == 0) first_taken[s][f] = cycle;
    in_beat[s]++;
    taken[s][f] = in_beat[s];
    if (in_beat[s] == input_count(s)) last_taken[s][f] = cycle;
  endtask

  always @(posedge clk) begin
    watch_input(CW, cw_valid, cw_ready, cw_sof, {128'b0, cw_data}, cw_frame);
    watch_input(WF, wf_valid, wf_ready, wf_sof, wf_data, wf_frame);
    watch_input(PR, pr_valid, pr_ready, pr_sof, {192'b0, pr_data}, pr_frame);
  end

  // Output monitor

  int     out_frame [2];
  int     out_beat [2];
  logic   out_stalled [2];
  logic [68:0] out_held [2];

  function automatic int output_count(input int o);
    return (o == 0) ? rec_beats : dp_beats + extra_dp;
  endfunction

  task automatic watch_output(input int o, input logic valid, input logic ready, input logic sof,
                              input logic [63:0] data, input logic [3:0] number);
    int    s;
    int    f;
    int    k;
    s = (o == 0) ? NR : DP;
    if (core_live && $isunknown(valid))
      report_error($sformatf("%s_valid is unknown", stream_name(s)));
    if (ready && rst_n !== 1'b1)
      report_error($sformatf("%s_ready is high before the core reset is released", stream_name(s)));
    if (out_stalled[o] && (valid !== 1'b1 || {data, sof, number} !== out_held[o]))
      report_error($sformatf("%s changed a beat that had not moved", stream_name(s)));
    out_stalled[o] = valid === 1'b1 && !ready;
    out_held[o] = {data, sof, number};
    if (!(valid === 1'b1 && ready)) return;

    f = out_frame[o];
    k = out_beat[o];
    if (f >= frames) begin
      report_error($sformatf("%s beat after the last frame of the run (sof %b, number %0d)", stream_name(s), sof,
                             number));
      return;
    end
    if ($isunknown({data, sof, number}))
      report_error($sformatf("%s beat %0d of frame %0d has unknown bits", stream_name(s), k, f));
    if (sof !== (k == 0))
      report_error($sformatf("%s beat %0d of frame %0d has sof %b", stream_name(s), k, f, sof));
    if (number !== number_of(f))
      report_error($sformatf("%s beat %0d of frame %0d has number %0d, expected %0d", stream_name(s), k, f,
                             number, number_of(f)));
    if (k == 0) first_taken[s][f] = cycle;
    // Records reach the fabric's source at the next edge, whichever process runs first.
    if (o == 0) begin
      records[f % 2][k] <= data;
      records_out[f] <= k + 1;
    end
    if (o == 1 && (4 * k) % WIDTH == 0 && 4 * k / WIDTH < height) row_start[f][4 * k / WIDTH] = cycle;
    k++;
    taken[s][f] = k;
    if (k == output_count(o)) begin
      last_taken[s][f] = cycle;
      f++;
      k = 0;
    end
    out_frame[o] = f;
    out_beat[o] = k;
    all_out = out_frame[0] >= frames && out_frame[1] >= frames;
  endtask

  always @(posedge clk) begin
    watch_output(0, nr_valid, nr_ready, nr_sof, nr_data, nr_frame);
    watch_output(1, dp_valid, dp_ready, dp_sof, {32'b0, dp_data}, dp_frame);
  end

  // Frame start and watchdog

  // We count a frame from the first cycle in which both window sources offer its sof beat to
  // the cycle in which its last depth beat moves, both included. For the first frame that is
  // the first cycle after the core reset's release, so the count includes the synchronizer,
  // the core's wait before its initial transfer and the transfer. For a later frame it is the
  // cycle after the last window beat of the frame before has moved, a block or two before
  // that frame ends, so the count includes the whole register transfer between the frames
  // and slightly overlaps the frame before.
  always @(posedge clk) begin
    for (int f = 0; f < frames; f++) begin
      if (frame_start[f] < 0 && offered[CW][f] >= 0 && offered[WF][f] >= 0 && offered[CW][f] <= cycle + 1 &&
          offered[WF][f] <= cycle + 1)
        frame_start[f] = (offered[CW][f] > offered[WF][f]) ? offered[CW][f] : offered[WF][f];
      if (frame_start[f] >= 0 && last_taken[DP][f] < 0 && cycle - frame_start[f] + 1 > FRAME_LIMIT && !finished) begin
        summary();
        report_error($sformatf("watchdog: frame %0d has no last depth beat %0d cycles after its start (%0d of %0d dp beats, %0d of %0d nr beats)",
                               f, FRAME_LIMIT, taken[DP][f], dp_beats + extra_dp, taken[NR][f], rec_beats));
        $display("FRAME FAIL watchdog");
        $finish;
      end
    end
  end

  // APB master
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waits;
    @(posedge apb_pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : 32'h0;
    @(posedge apb_pclk);
    #1.0;
    apb_penable = 1'b1;
    waits = 0;
    @(posedge apb_pclk);
    while (apb_pready !== 1'b1) begin
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        report_error($sformatf("APB access to %h waits for more than %0d pclk cycles", addr, APB_WAIT_LIMIT));
        break;
      end
      @(posedge apb_pclk);
    end
    rdata = apb_prdata;
    if (apb_pslverr !== 1'b0) report_error($sformatf("APB access to %h answered with pslverr", addr));
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value, input string name);
    logic [31:0] data;
    apb_access(1'b0, addr, 32'h0, data);
    if (data !== value) report_error($sformatf("%s reads %h, expected %h", name, data, value));
  endtask

  // APB rule: the address, direction and data hold from the setup phase to the end of the access
  logic [44:0] apb_held;
  always @(posedge apb_pclk) begin
    if (apb_psel && apb_penable && {apb_pwrite, apb_paddr, apb_pwdata} !== apb_held)
      report_error("APB address, direction or data changed inside an access");
    if (apb_penable && !apb_psel) report_error("penable without psel");
    apb_held <= {apb_pwrite, apb_paddr, apb_pwdata};
  end

  // Results
  task automatic summary();
    longint span;
    longint slowest;
    longint fastest;
    longint row_cycles;
    for (int f = 0; f < frames; f++) begin
      if (last_taken[DP][f] < 0) continue;
      $display("frame %0d (number %0d): start %0d, first beat taken cw %0d wf %0d pr %0d, first dp %0d, last wf %0d, last cw %0d, last pr %0d, last nr %0d, last dp %0d",
               f, number_of(f), frame_start[f], first_taken[CW][f], first_taken[WF][f], first_taken[PR][f],
               first_taken[DP][f], last_taken[WF][f], last_taken[CW][f], last_taken[PR][f], last_taken[NR][f],
               last_taken[DP][f]);
      slowest = 0;
      fastest = -1;
      for (int r = 0; r + 1 < height; r++) begin
        span = row_start[f][r + 1] - row_start[f][r];
        if (span > slowest) slowest = span;
        if (fastest < 0 || span < fastest) fastest = span;
      end
      row_cycles = 12 * WIDTH;
      $display("frame %0d: start to first dp beat %0d cycles, rows %0d to %0d cycles apart (%0d at 12 a block), %0d cycles over the schedule in rows 0 to %0d, last row to last dp beat %0d cycles",
               f, first_taken[DP][f] - frame_start[f] + 1, fastest, slowest, row_cycles,
               row_start[f][height - 1] - row_start[f][0] - longint'(height - 1) * row_cycles, height - 2,
               last_taken[DP][f] - row_start[f][height - 1]);
      $display("FIGURE frame_cycles %0d frame %0d", last_taken[DP][f] - frame_start[f] + 1, f + 1);
      if (f > 0 && last_taken[DP][f - 1] >= 0)
        $display("FIGURE frame_period %0d frame %0d", last_taken[DP][f] - last_taken[DP][f - 1], f + 1);
    end
  endtask

  initial begin
    void'($value$plusargs("height=%d", height));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("extra_dp=%d", extra_dp));
    void'($value$plusargs("dp_hold_from=%d", dp_hold_from));
    void'($value$plusargs("dp_hold_cycles=%d", dp_hold_cycles));
    if (height < 1 || height > MAX_HEIGHT || frames < 1 || frames > MAX_FRAMES) begin
      $error("height %0d or frames %0d out of range", height, frames);
      $finish;
    end
    strips = (4 * WIDTH + 31) / 32;
    cw_beats = 4 * WIDTH * height;
    wf_beats = 32 * strips * height;
    rec_beats = WIDTH * height / 2;
    dp_beats = WIDTH * height / 4;
    for (int f = 0; f < MAX_FRAMES; f++) begin
      frame_start[f] = -1;
      records_out[f] = 0;
      for (int s = 0; s < 5; s++) begin
        first_taken[s][f] = -1;
        last_taken[s][f] = -1;
        taken[s][f] = 0;
        if (s < 3) offered[s][f] = -1;
      end
    end
    for (int s = 0; s < 3; s++) begin
      stalled[s] = 1'b0;
      in_frame[s] = -1;
      in_beat[s] = 0;
    end
    out_frame = '{0, 0};
    out_beat = '{0, 0};
    out_stalled = '{1'b0, 1'b0};
    $display("frames of %0d x %0d blocks, %0d of them, clk period %0.4f ns", WIDTH, height, frames, PERIOD_NS);

    fork
      forever #(PERIOD_NS / 2.0) clk = ~clk;
      begin
        #3.3;
        forever #5.0 apb_pclk = ~apb_pclk;
      end
    join_none

    // The values are committed while the core is still in reset, so its initial transfer
    // brings them and the first frame starts without a frame transfer in between.
    repeat (4) @(posedge apb_pclk);
    #2.3;
    apb_presetn = 1'b1;
    repeat (8) @(posedge apb_pclk);
    reg_write(REG_FRAME_SIZE, {6'b0, 10'(height), 6'b0, 10'(WIDTH)});
    reg_write(REG_ACTIVE_X, {6'b0, 10'(WIDTH), 16'b0});
    reg_write(REG_ACTIVE_Y, {6'b0, 10'(height), 16'b0});
    reg_write(REG_CTRL, CTRL_VALUE);
    reg_write(REG_COMMIT, 32'h1);

    @(posedge clk);
    #(0.37 * PERIOD_NS);
    rst_n = 1'b1;
    @(posedge clk);
    core_live = 1'b1;

    wait (all_out);
    repeat (QUIET_CYCLES) @(posedge clk);
    finished = 1'b1;

    // end of run
    for (int s = CW; s <= PR; s++)
      for (int f = (s == PR) ? 1 : 0; f < frames; f++)
        if (taken[s][f] != input_count(s))
          report_error($sformatf("%s frame %0d: %0d beats taken, expected %0d", stream_name(s), f, taken[s][f],
                                 input_count(s)));
    reg_expect(REG_ERROR, 32'h0, "ERROR");
    reg_expect(REG_FRAME_COUNT, 32'(frames), "FRAME_COUNT");
    reg_expect(REG_STATUS, 32'h2, "STATUS");

    summary();
    if (errors == 0) $display("FRAME PASS");
    else $display("FRAME FAIL after %0d errors", errors);
    $finish;
  end

endmodule
