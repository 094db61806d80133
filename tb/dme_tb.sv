`timescale 1ns / 1ps

// Self-checking top-level testbench of dme, driven by the cases in tests/cases
module dme_tb;

  localparam int MAX_FRAMES = 32;
  localparam int MAX_PARTS  = 4;
  localparam int CW_DEPTH   = 65536;
  localparam int WF_DEPTH   = 65536;
  localparam int REC_DEPTH  = 16384;
  localparam int DP_DEPTH   = 8192;
  localparam int INDEX_DEPTH = 1 + 16 * MAX_FRAMES;

  // stream numbers
  localparam int CW = 0;
  localparam int WF = 1;
  localparam int PR = 2;
  localparam int NR = 3;
  localparam int DP = 4;

  // traffic profiles, BURST and PREFETCH for the fill only
  localparam int FULL     = 0;
  localparam int RANDOM   = 1;
  localparam int BURST    = 2;
  localparam int PREFETCH = 3;

  // DMA bursts of the bursty run. BURST sends a burst back to back and then fetches the next
  // one for BURST_FETCH cycles. PREFETCH has the next burst ready PREFETCH_PERIOD cycles after
  // it started the last one.
  localparam int BURST_BEATS     = 100;
  localparam int BURST_FETCH     = 200;
  localparam int PREFETCH_PERIOD = 300;

  // Sources number case frame f as (FRAME_BASE + f) mod 16, so the numbers wrap at frame 3.
  localparam int FRAME_BASE = 13;

  // ERROR bits
  localparam logic [31:0] ERR_CW_MISSING = 32'h01;
  localparam logic [31:0] ERR_WF_MISSING = 32'h04;
  localparam logic [31:0] ERR_FRAME_SKIP = 32'h40;

  // watchdog
  localparam longint STALL_LIMIT = 20000;

  // Longest wait of one APB access, in pclk cycles, and longest wait for a frame to start
  // after a short core reset or a commit, in clk cycles. A transfer takes about 50 ns each
  // way, so both leave a wide margin.
  localparam int APB_WAIT_LIMIT = 200;
  localparam int START_LIMIT    = 2000;

  // Only a COMMIT write may wait, once the APB reset has been released for APB_SETTLE pclk
  // edges. The internal reset and any answer under it are over by then.
  localparam int APB_SETTLE = 8;

  // Short resets in the resets run. Frames 6 to 29 of the resets case form twelve segments
  // of two frames. A short core reset while the core idles starts each of them, and a short
  // APB reset right after the second frame's COMMIT separates their frames. One more idle
  // core reset starts frame 30, and a core reset in the middle of frame 30 starts frame 31.
  // Before the first segment of each pulse length, SWEEP_STEPS idle core resets of that
  // length step one clk period at a time through the idle transfers. Before segment
  // TAKEN_PULSE the core reset comes only once a transfer has taken the commit, so that the
  // core is reset with no commit written since its last transfer.
  localparam int PULSE_FIRST    = 6;
  localparam int PULSE_SEGMENTS = 12;
  localparam int MID_FRAME      = PULSE_FIRST + 2 * PULSE_SEGMENTS;
  localparam int MID_EDGES      = 2;
  localparam int SWEEP_STEPS    = 54;
  localparam int TAKEN_PULSE    = 7;

  // clk edges of the core resets in the realign run
  localparam int REALIGN_EDGES = 3;

  // Idle core resets: clk edges with rst_n low, whole pclk cycles after the last register
  // write, then tenths of a ns after that pclk edge
  localparam int CORE_PULSE_EDGES  [13] = '{1, 1, 1, 2, 2, 2, 5, 5, 5, 12, 12, 12, 2};
  localparam int CORE_PULSE_CYCLES [13] = '{0, 2, 4, 1, 3, 5, 0, 2, 4, 1, 3, 5, 3};
  localparam int CORE_PULSE_TENTHS [13] = '{6, 41, 77, 23, 59, 91, 32, 68, 14, 86, 5, 49, 37};

  // length of each fill or window hold in the fill_hold run, in clk cycles
  localparam int HOLD_CYCLES = 2000;

  // Blocks before which the fill_hold run holds the current windows. Block 29 is the first
  // that needs no strip below 2 (block 28 still needs strip 1), and block 300 lies near the
  // end of a 320-block row, so the fill has crossed into row 1 when it stops.
  localparam int RING_STOP [2] = '{29, 300};

  // A stopped input still fills its two-entry skid buffer, so the port takes two beats
  // more than the core has used.
  localparam int SKID_ENTRIES = 2;

  // register map
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_COMMIT      = 12'h008;
  localparam logic [11:0] REG_FRAME_SIZE  = 12'h00C;
  localparam logic [11:0] REG_ACTIVE_X    = 12'h010;
  localparam logic [11:0] REG_ACTIVE_Y    = 12'h014;
  localparam logic [11:0] REG_PENALTY     = 12'h018;
  localparam logic [11:0] REG_STEP        = 12'h01C;
  localparam logic [11:0] REG_DEPTH       = 12'h020;
  localparam logic [11:0] REG_PAN_SET     = 12'h024;
  localparam logic [11:0] REG_STATUS      = 12'h028;
  localparam logic [11:0] REG_PAN         = 12'h02C;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h030;
  localparam logic [11:0] REG_ERROR       = 12'h034;
  localparam logic [11:0] REG_IRQ_STATUS  = 12'h038;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h03C;

  localparam logic [31:0] ID_VALUE = 32'h444D_4501;

  // STATUS fields
  localparam logic [31:0] STATUS_RUNNING = 32'h2;
  localparam logic [31:0] STATUS_PENDING = 32'h4;

  // Frame values in the order of the case index (CTRL first)
  localparam logic [11:0] VALUE_REG [8] = '{REG_CTRL, REG_FRAME_SIZE, REG_ACTIVE_X, REG_ACTIVE_Y,
                                            REG_PENALTY, REG_STEP, REG_DEPTH, REG_PAN_SET};

  // Clocks and resets
  real  period_ns = 1.1223;
  real  skew_ns   = 0.14;
  logic clk         = 1'b0;
  logic apb_pclk    = 1'b0;
  logic rst_n       = 1'b0;
  logic apb_presetn = 1'b0;

  // Ports of the design
  logic         wf_valid = 1'b0;
  logic         wf_sof   = 1'b0;
  logic [255:0] wf_data  = '0;
  logic [3:0]   wf_frame = '0;
  wire          wf_ready;
  logic         cw_valid = 1'b0;
  logic         cw_sof   = 1'b0;
  logic [127:0] cw_data  = '0;
  logic [3:0]   cw_frame = '0;
  wire          cw_ready;
  logic         pr_valid = 1'b0;
  logic         pr_sof   = 1'b0;
  logic [63:0]  pr_data  = '0;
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
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          apb_irq;
  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in   = '0;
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
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Case data
  logic [31:0]  index_mem [0:INDEX_DEPTH-1];
  logic [127:0] cw_mem [0:CW_DEPTH-1];
  logic [255:0] wf_mem [0:WF_DEPTH-1];
  logic [63:0]  pr_mem [0:REC_DEPTH-1];
  logic [63:0]  nr_mem [0:REC_DEPTH-1];
  logic [31:0]  dp_mem [0:DP_DEPTH-1];

  int          frames = 0;
  int          total_blocks = 0;
  logic [31:0] frame_flags [MAX_FRAMES];
  logic [31:0] frame_value [MAX_FRAMES][8];
  logic [31:0] exp_pan [MAX_FRAMES];
  logic [31:0] exp_count [MAX_FRAMES];
  logic [31:0] exp_error [MAX_FRAMES];
  int          frame_width [MAX_FRAMES];
  int          frame_height [MAX_FRAMES];
  int          beats [5][MAX_FRAMES];
  int          first [5][MAX_FRAMES];
  int          part_of [MAX_FRAMES];
  int          part_first [MAX_PARTS];

  // Run settings. A run may go through several cases, one after the other, each starting
  // with a core reset like any other segment.
  string       test_name = "workload";
  string       case_names [$];
  int          seed = 1;
  int          source_traffic = FULL;
  int          fill_traffic = FULL;
  int          part_fill [MAX_PARTS];
  int          sink_traffic = FULL;
  bit          early_gate = 1'b0;
  bit          eager_prior = 1'b0;
  bit          resume_abandoned = 1'b0;
  bit          check_pace = 1'b0;
  int          pace_margin = 0;
  logic [31:0] irq_enable = 32'h1;
  int          junk_before [3][MAX_FRAMES];
  int          extra_sof_at [3][MAX_FRAMES];
  bit          stale_before [MAX_FRAMES];
  int unsigned rng [8];

  // State common to the stream processes and the register sequence
  longint cycle = 0;
  longint last_progress = 0;
  string  phase = "power-on reset";
  int     errors = 0;
  bit     seg_open [MAX_FRAMES];
  bit     gate [MAX_FRAMES];
  bit     started [MAX_FRAMES];
  int     taken [3][MAX_FRAMES];
  bit     source_done [3];
  int     in_beats = 0;
  int     seg_base = 0;
  int     jump_frame = 0;
  bit     hold_cw = 1'b0;
  bit     core_released = 1'b0;
  bit     apb_released = 1'b0;
  int     out_frame [2];
  int     out_beat [2];
  longint nr_cycle [0:REC_DEPTH-1];
  int     apb_resets = 0;
  int     commits = 0;
  int     core_pulses = 0;
  int     new_values_kept = 0;
  int     apb_settled = 0;
  int     last_waits = 0;

  // Idle fill cycles and pauses so far, and each frame's counts at its first fill beat and
  // the cycle of its first depth beat
  longint idle_cycles = 0;
  longint pauses = 0;
  logic [2:0] wf_valid_seen = '0;
  bit     was_idle = 1'b0;
  longint pace_idle_from [MAX_FRAMES];
  longint pace_pauses_from [MAX_FRAMES];
  longint dp_first_cycle [MAX_FRAMES];

  // Source holds: stream s offers no beat k >= hold_beat[s] of frame hold_frame[s]
  int     hold_frame [3];
  int     hold_beat [3];
  bit     sink_hold = 1'b0;

  // While the fill holds, no nr or dp beat of bound_frame may pass bound_beats
  int     bound_frame = -1;
  int     bound_beats [2];
  string  bound_what = "";
  int     fill_stop [$];
  int     abandon_list [$];

  function automatic void fail(input string msg);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, msg);
    if (errors >= 10) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  endfunction

  // The simulation stops at the end of the time step, so the caller is parked until then.
  task automatic abort_run(input string msg);
    $display("BENCH FAIL %s", msg);
    $finish;
    forever #1000.0;
  endtask

  function automatic bit new_segment(input int f);
    return frame_flags[f][0];
  endfunction

  function automatic bit uses_prior(input int f);
    return frame_flags[f][1];
  endfunction

  function automatic bit has_commit(input int f);
    return frame_flags[f][2];
  endfunction

  function automatic bit abandoned(input int f);
    return frame_flags[f][3];
  endfunction

  function automatic logic [3:0] frame_number(input int f);
    return 4'((FRAME_BASE + f) % 16);
  endfunction

  // Random numbers, one generator per user so that runs repeat exactly
  task automatic rnd(input int which, output int unsigned value);
    int unsigned x;
    x = rng[which];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    rng[which] = x;
    value = x;
  endtask

  // Case loading
  function automatic int count_lines(input string path);
    int    fd;
    int    n;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) return -1;
    n = 0;
    while ($fgets(line, fd) > 0)
      if (line.len() > 0 && line[0] != "\n" && line[0] != "/" && line[0] != " ") n++;
    $fclose(fd);
    return n;
  endfunction

  task automatic load_file(input string case_name, input string name, input int start, input int needed,
                          input int depth);
    string path;
    int    lines;
    path = {"tests/cases/", case_name, "/", name};
    lines = count_lines(path);
    if (lines < 0) begin
      abort_run($sformatf("cannot open %s", path));
      return;
    end
    if (lines < needed || start + lines > depth) begin
      abort_run($sformatf("%s has %0d lines, the index needs %0d and the bench holds %0d from line %0d",
                          path, lines, needed, depth - start, start));
      return;
    end
    case (name)
      "index.hex": $readmemh(path, index_mem, start);
      "cw.hex":    $readmemh(path, cw_mem, start);
      "wf.hex":    $readmemh(path, wf_mem, start);
      "pr.hex":    $readmemh(path, pr_mem, start);
      "nr.hex":    $readmemh(path, nr_mem, start);
      "dp.hex":    $readmemh(path, dp_mem, start);
      default:     abort_run($sformatf("no memory for %s", name));
    endcase
  endtask

  // The cases of the run, one after the other. The fabric sends frame f's prior records
  // (the records of frame f-1) in every frame that does not start a segment, so their
  // count is that of frame f-1.
  task automatic load_case();
    int          total [5];
    int          part_base [5];
    int          entry;
    int          strips;
    int          count;
    int          f;
    logic [31:0] offset;
    string       name;
    frames = 0;
    total = '{default: 0};
    total_blocks = 0;
    foreach (case_names[p]) begin
      name = case_names[p];
      load_file(name, "index.hex", 0, 1, INDEX_DEPTH);
      count = index_mem[0];
      if (count < 1 || frames + count > MAX_FRAMES) begin
        abort_run($sformatf("case %s has %0d frames, after %0d of the run", name, count, frames));
        return;
      end
      load_file(name, "index.hex", 0, 1 + 16 * count, INDEX_DEPTH);
      part_first[p] = frames;
      part_base = total;
      for (int i = 0; i < count; i++) begin
        f = frames + i;
        entry = 1 + 16 * i;
        part_of[f] = p;
        frame_flags[f] = index_mem[entry];
        for (int v = 0; v < 8; v++) frame_value[f][v] = index_mem[entry + 1 + v];
        exp_pan[f] = index_mem[entry + 14];
        exp_count[f] = index_mem[entry + 15];
        exp_error[f] = '0;
        frame_width[f] = int'(frame_value[f][1][9:0]);
        frame_height[f] = int'(frame_value[f][1][25:16]);
        if (frame_width[f] < 8 || frame_width[f] % 4 != 0 || frame_height[f] < 1)
          abort_run($sformatf("frame %0d of case %s is %0d x %0d blocks", i, name,
                              frame_width[f], frame_height[f]));
        if (i == 0 && !(new_segment(f) && has_commit(f)))
          abort_run($sformatf("the first frame of case %s must start a segment and commit", name));
        if (new_segment(f) && (!has_commit(f) || uses_prior(f)))
          abort_run($sformatf("frame %0d starts a segment without a commit or with prior records", f));
        if (!frame_value[f][0][0])
          abort_run($sformatf("frame %0d has CTRL.enable clear", f));
        if ((index_mem[entry + 9 + PR] == 32'hFFFF_FFFF) != new_segment(f))
          abort_run($sformatf("frame %0d of case %s: prior records are given %s", i, name,
                              new_segment(f) ? "for the first frame of a segment" : "for no frame"));
        strips = (4 * frame_width[f] + 31) / 32;
        beats[CW][f] = 4 * frame_width[f] * frame_height[f];
        beats[WF][f] = 32 * strips * frame_height[f];
        beats[NR][f] = frame_width[f] * frame_height[f] / 2;
        beats[DP][f] = frame_width[f] * frame_height[f] / 4;
        beats[PR][f] = new_segment(f) ? 0 : beats[NR][f - 1];
        if (uses_prior(f) && beats[PR][f] != beats[NR][f])
          abort_run($sformatf("frame %0d uses the prior records of a frame of another size", f));
        total_blocks += frame_width[f] * frame_height[f];
        for (int s = CW; s <= DP; s++) begin
          offset = index_mem[entry + 9 + s];
          first[s][f] = total[s];
          if (beats[s][f] == 0) continue;
          if (offset != total[s] - part_base[s])
            abort_run($sformatf("frame %0d of case %s: stream %0d starts at %0d, expected %0d", i, name, s,
                                offset, total[s] - part_base[s]));
          total[s] += beats[s][f];
        end
      end
      load_file(name, "cw.hex", part_base[CW], total[CW] - part_base[CW], CW_DEPTH);
      load_file(name, "wf.hex", part_base[WF], total[WF] - part_base[WF], WF_DEPTH);
      load_file(name, "pr.hex", part_base[PR], total[PR] - part_base[PR], REC_DEPTH);
      load_file(name, "nr.hex", part_base[NR], total[NR] - part_base[NR], REC_DEPTH);
      load_file(name, "dp.hex", part_base[DP], total[DP] - part_base[DP], DP_DEPTH);
      $display("case %s as frames %0d to %0d: %0d cw, %0d wf, %0d pr, %0d nr and %0d dp beats", name,
               frames, frames + count - 1, total[CW] - part_base[CW], total[WF] - part_base[WF],
               total[PR] - part_base[PR], total[NR] - part_base[NR], total[DP] - part_base[DP]);
      frames += count;
    end
    $display("%0d frames, %0d blocks in all", frames, total_blocks);
  endtask

  // Handshakes seen at the last clock edge
  logic cw_fire = 1'b0;
  logic wf_fire = 1'b0;
  logic pr_fire = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    cw_fire <= cw_valid && cw_ready === 1'b1;
    wf_fire <= wf_valid && wf_ready === 1'b1;
    pr_fire <= pr_valid && pr_ready === 1'b1;
  end

  function automatic logic fired(input int s);
    case (s)
      CW:      return cw_fire;
      WF:      return wf_fire;
      default: return pr_fire;
    endcase
  endfunction

  // A source gives the frame number with a sof beat only. On every other beat it drives
  // another number, which the core must not read.
  task automatic put(input int s, input logic valid, input logic sof, input logic [255:0] word,
                     input logic [3:0] number);
    logic [3:0] shown;
    shown = sof ? number : number + 4'(1 + cycle % 15);
    case (s)
      CW: begin
        cw_valid = valid;
        cw_sof   = sof;
        cw_data  = word[127:0];
        cw_frame = shown;
      end
      WF: begin
        wf_valid = valid;
        wf_sof   = sof;
        wf_data  = word;
        wf_frame = shown;
      end
      default: begin
        pr_valid = valid;
        pr_sof   = sof;
        pr_data  = word[63:0];
        pr_frame = shown;
      end
    endcase
  endtask

  function automatic logic [255:0] beat_word(input int s, input int i);
    case (s)
      CW:      return {128'b0, cw_mem[i]};
      WF:      return wf_mem[i];
      default: return {192'b0, pr_mem[i]};
    endcase
  endfunction

  function automatic int fill_model(input int f);
    return part_fill[part_of[f]];
  endfunction

  // Whether stream s may offer its next item of frame f (beat k, or one of the lead items,
  // junk or a stale set, before beat 0)
  function automatic bit may_offer(input int s, input int f, input int k, input int lead);
    // The core's readies are only defined once the power-on reset has passed its
    // synchronizer, so no beat is offered before the release.
    if (!core_released) return 1'b0;
    if (!seg_open[f]) return 1'b0;
    // Unless it sends eagerly, the memory fabric sends the records of a segment's first frame
    // only once the frame after it has started.
    if (s == PR && k == 0 && lead == 0 && !eager_prior && f > 0 && new_segment(f - 1) && !started[f])
      return 1'b0;
    if (k > 0 && !gate[f]) return 1'b0;
    if (s == CW && k > 0 && hold_cw) return 1'b0;
    if (f == hold_frame[s] && k >= hold_beat[s]) return 1'b0;
    return 1'b1;
  endfunction

  // Fill bursts of the BURST and PREFETCH models, counted over the fill stream
  int     burst_left = BURST_BEATS;
  longint burst_due = 0;

  task automatic next_gap(input int s, input int f, inout int gap, inout int burst);
    int unsigned r;
    gap = 0;
    if (s == WF && fill_model(f) == BURST) begin
      burst_left--;
      if (burst_left == 0) begin
        burst_left = BURST_BEATS;
        gap = BURST_FETCH;
      end
    end else if (s == WF && fill_model(f) == PREFETCH) begin
      burst_left--;
      if (burst_left == 0) burst_left = BURST_BEATS;
    end else if (s == WF && fill_model(f) == RANDOM) begin
      // Bursts of 1 to 16 beats, each followed by a gap of twice its length on average,
      // so the fill averages one beat every three cycles.
      if (burst > 0) burst--;
      else begin
        rnd(s, r);
        burst = int'(r % 16);
        rnd(s, r);
        gap = int'(r % (4 * (burst + 1) + 1));
      end
    end else if (s != WF && source_traffic == RANDOM) begin
      rnd(s, r);
      if (r % 3 == 0) gap = 1 + int'((r >> 8) % 8);
    end
  endtask

  // Stream source: frame by frame, beat by beat, with sof and the frame number on each
  // frame's first beat. Junk beats (no sof) and, on pr, a stale copy of the previous frame's
  // set may come first.
  localparam int ITEM_BEAT  = 0;
  localparam int ITEM_JUNK  = 1;
  localparam int ITEM_STALE = 2;

  task automatic source(input int s);
    int          f;
    int          k;
    int          junk;
    int          stale;
    int          gap;
    int          burst;
    int          model;
    bit          busy;
    int          item;
    int unsigned r;
    logic [255:0] word;
    f = 0;
    k = 0;
    junk = 0;
    stale = 0;
    gap = 0;
    burst = 0;
    model = FULL;
    busy = 1'b0;
    item = ITEM_BEAT;
    put(s, 1'b0, 1'b0, '0, '0);
    forever begin
      @(posedge clk);
      #(skew_ns);

      // beat moved
      if (busy && fired(s)) begin
        busy = 1'b0;
        last_progress = cycle;
        in_beats++;
        // A frame that drains pr may take the next frame's sof beat, so only cw and wf
        // beats show that a frame has started.
        if (s != PR) started[f] = 1'b1;
        case (item)
          ITEM_JUNK:  junk++;
          ITEM_STALE: stale++;
          default: begin
            if (s == WF && k == 0) begin
              pace_idle_from[f] = idle_cycles;
              pace_pauses_from[f] = pauses;
            end
            k++;
            taken[s][f] = k;
          end
        endcase
        if (item == ITEM_BEAT) next_gap(s, f, gap, burst);
      end

      // frame abandoned by a core reset
      if (f < seg_base && !resume_abandoned) begin
        busy = 1'b0;
        f = seg_base;
        k = 0;
        junk = 0;
        stale = 0;
        gap = 0;
      end

      // next beat
      if (!busy) begin
        while (f < frames && k >= beats[s][f]) begin
          f++;
          k = 0;
          junk = 0;
          stale = 0;
        end
        source_done[s] = (f >= frames);
        if (s == WF && f < frames && fill_model(f) != model) begin
          model = fill_model(f);
          burst_left = BURST_BEATS;
          burst_due = 0;
        end
        if (f >= frames || !may_offer(s, f, k, junk + stale)) put(s, 1'b0, 1'b0, '0, '0);
        else if (gap > 0) begin
          gap--;
          put(s, 1'b0, 1'b0, '0, '0);
        end else if (s == WF && model == PREFETCH && burst_left == BURST_BEATS && cycle < burst_due)
          put(s, 1'b0, 1'b0, '0, '0);
        else begin
          busy = 1'b1;
          if (k == 0 && junk < junk_before[s][f]) begin
            item = ITEM_JUNK;
            for (int i = 0; i < 8; i++) begin
              rnd(5, r);
              word[32*i +: 32] = r;
            end
            put(s, 1'b1, 1'b0, word, frame_number(f));
          end else if (s == PR && k == 0 && stale_before[f] && stale < beats[PR][f - 1]) begin
            item = ITEM_STALE;
            put(s, 1'b1, stale == 0, beat_word(s, first[PR][f - 1] + stale), frame_number(f - 1));
          end else begin
            item = ITEM_BEAT;
            if (s == WF && model == PREFETCH && burst_left == BURST_BEATS)
              burst_due = cycle + longint'(PREFETCH_PERIOD);
            put(s, 1'b1, k == 0 || k == extra_sof_at[s][f], beat_word(s, first[s][f] + k), frame_number(f));
          end
        end
      end
    end
  endtask

  // Sink ready patterns
  task automatic sink(input int s);
    int          stall;
    int unsigned r;
    logic        ready;
    stall = 0;
    forever begin
      @(posedge clk);
      #(skew_ns);
      if (!core_released || sink_hold) ready = 1'b0;
      else if (sink_traffic == FULL) ready = 1'b1;
      else if (stall > 0) begin
        stall--;
        ready = 1'b0;
      end else begin
        rnd(s, r);
        // Now and then a stall, and rarely one long enough to fill this output's queue
        // while the other output keeps flowing, so that the search must stop.
        if (r % 1499 == 0) begin
          stall = 400 + int'((r >> 12) % 1000);
          ready = 1'b0;
        end else if (r % 89 == 0) begin
          stall = 20 + int'((r >> 8) % 180);
          ready = 1'b0;
        end else ready = ((r >> 4) % 4) != 0;
      end
      if (s == NR) nr_ready = ready;
      else dp_ready = ready;
    end
  endtask

  // Fill pace: the depth beats of frame f, from the first to the last, may take 48 cycles
  // a beat, one more for each idle fill cycle and two more for each pause, counted from the
  // frame's first fill beat on.
  function automatic void check_fill_pace(input int f, input longint last);
    longint idle;
    longint paused;
    longint span;
    longint bound;
    idle = idle_cycles - pace_idle_from[f];
    paused = pauses - pace_pauses_from[f];
    span = last - dp_first_cycle[f];
    bound = 48 * longint'(beats[DP][f] - 1) + idle + 2 * paused - longint'(pace_margin);
    $display("frame %0d fill pace: %0.2f cycles per block, %0d idle fill cycles in %0d pauses, depth beats over %0d cycles, bound %0d",
             f, real'(span) / real'(4 * (beats[DP][f] - 1)), idle, paused, span, bound);
    if (span > bound)
      fail($sformatf("frame %0d: the depth beats took %0d cycles, the fill pace allows %0d (%0d idle fill cycles, %0d pauses)",
                     f, span, bound, idle, paused));
  endfunction

  // Output checks
  function automatic void take_output(input int o, input logic [63:0] data, input logic sof,
                                      input logic [3:0] number);
    int          s;
    int          f;
    int          k;
    int          blocks;
    int          block;
    string       name;
    logic [63:0] expected;
    s = (o == 0) ? NR : DP;
    name = (o == 0) ? "nr" : "dp";
    f = out_frame[o];
    k = out_beat[o];
    last_progress = cycle;
    if (f >= frames) begin
      fail($sformatf("%s beat after the last frame of the case: %h sof %b", name, data, sof));
      return;
    end
    expected = (o == 0) ? nr_mem[first[NR][f] + k] : {32'b0, dp_mem[first[DP][f] + k]};
    if (data !== expected || sof !== (k == 0) || number !== frame_number(f)) begin
      blocks = (o == 0) ? 2 : 4;
      block = k * blocks;
      fail($sformatf("%s beat %0d of frame %0d (blocks %0d to %0d, row %0d, column %0d): got %h sof %b number %0d, expected %h sof %b number %0d",
                     name, k, f, block, block + blocks - 1, block / frame_width[f], block % frame_width[f],
                     data, sof, number, expected, k == 0, frame_number(f)));
    end
    if (f == bound_frame && k >= bound_beats[o])
      fail($sformatf("%s beat %0d of frame %0d left while %s, which allows only %0d", name, k, f,
                     bound_what, bound_beats[o]));
    if (o == 0) nr_cycle[first[NR][f] + k] = cycle;
    if (o == 1 && k == 0) dp_first_cycle[f] = cycle;
    if (o == 1 && k == beats[DP][f] - 1 && check_pace) check_fill_pace(f, cycle);
    k++;
    if (k == beats[s][f]) begin
      f++;
      k = 0;
    end
    out_frame[o] = f;
    out_beat[o] = k;
  endfunction

  always @(posedge clk) begin
    bit idle;

    // idle fill cycle, with ready high and valid low in this cycle and the two before
    idle = wf_ready === 1'b1 && !wf_valid && wf_valid_seen[1:0] == 2'b00;
    if (idle) begin
      idle_cycles++;
      if (!was_idle) pauses++;
    end
    was_idle = idle;
    wf_valid_seen = {wf_valid_seen[1:0], wf_valid};

    if (core_released) begin
      if (nr_valid === 1'b1 && nr_ready) take_output(0, nr_data, nr_sof, nr_frame);
      if (dp_valid === 1'b1 && dp_ready) take_output(1, {32'b0, dp_data}, dp_sof, dp_frame);
    end
    // After a core reset the abandoned frame's beats so far must have been a prefix
    // of the expected ones, which take_output has checked beat by beat.
    for (int o = 0; o < 2; o++)
      if (out_frame[o] < jump_frame) begin
        $display("frame %0d abandoned by the core reset after %0d of %0d %s beats, all as expected",
                 out_frame[o], out_beat[o], beats[o == 0 ? NR : DP][out_frame[o]], o == 0 ? "nr" : "dp");
        out_frame[o] = jump_frame;
        out_beat[o] = 0;
      end
  end

  // Protocol and reset assertions, core side
  logic [4:0]  rst_history = '1;
  int          core_x_wait = 0;
  bit          core_x_armed = 1'b0;
  logic        nr_stalled = 1'b0;
  logic        dp_stalled = 1'b0;
  logic        nr_sof_q = 1'b0;
  logic        dp_sof_q = 1'b0;
  logic [63:0] nr_data_q = '0;
  logic [31:0] dp_data_q = '0;
  logic [3:0]  nr_frame_q = '0;
  logic [3:0]  dp_frame_q = '0;

  always @(posedge clk) begin
    rst_history <= {rst_history[3:0], rst_n};

    // nothing moves from the internal reset on
    if (rst_history == 5'b0 && !rst_n &&
        (wf_ready !== 1'b0 || cw_ready !== 1'b0 || pr_ready !== 1'b0 || nr_valid !== 1'b0 || dp_valid !== 1'b0))
      $error("a ready or valid is high during the core reset: wf %b cw %b pr %b nr %b dp %b",
             wf_ready, cw_ready, pr_ready, nr_valid, dp_valid);

    // output valid and data hold until the beat moves
    if (rst_history == 5'b11111 && rst_n) begin
      if (nr_stalled) begin
        assert (nr_valid === 1'b1) else $error("nr_valid fell without a handshake");
        assert (nr_data === nr_data_q && nr_sof === nr_sof_q && nr_frame === nr_frame_q)
          else $error("nr data changed while stalled");
      end
      if (dp_stalled) begin
        assert (dp_valid === 1'b1) else $error("dp_valid fell without a handshake");
        assert (dp_data === dp_data_q && dp_sof === dp_sof_q && dp_frame === dp_frame_q)
          else $error("dp data changed while stalled");
      end
    end
    nr_stalled <= nr_valid === 1'b1 && nr_ready !== 1'b1 && rst_n;
    dp_stalled <= dp_valid === 1'b1 && dp_ready !== 1'b1 && rst_n;
    nr_data_q <= nr_data;
    nr_sof_q <= nr_sof;
    dp_data_q <= dp_data;
    dp_sof_q <= dp_sof;
    nr_frame_q <= nr_frame;
    dp_frame_q <= dp_frame;

    // no unknown output once the first reset has been released for 20 cycles
    if (core_released && !core_x_armed) begin
      core_x_wait <= core_x_wait + 1;
      if (core_x_wait >= 20) core_x_armed <= 1'b1;
    end
    if (core_x_armed &&
        $isunknown({wf_ready, cw_ready, pr_ready, nr_valid, nr_sof, nr_data, nr_frame, dp_valid, dp_sof, dp_data,
                    dp_frame, scan_out}))
      $error("unknown value on a core output: ready wf %b cw %b pr %b, nr %b %b %h %h, dp %b %b %h %h, scan %h",
             wf_ready, cw_ready, pr_ready, nr_valid, nr_sof, nr_data, nr_frame, dp_valid, dp_sof, dp_data, dp_frame,
             scan_out);
  end

  // Protocol and reset assertions, APB side
  logic [4:0] presetn_history = '1;
  int         apb_x_wait = 0;
  bit         apb_x_armed = 1'b0;

  always @(posedge apb_pclk) begin
    presetn_history <= {presetn_history[3:0], apb_presetn};
    apb_settled <= !apb_presetn ? 0 : apb_settled < APB_SETTLE ? apb_settled + 1 : apb_settled;
    if (presetn_history == 5'b0 && !apb_presetn && (apb_pready !== 1'b0 || apb_irq !== 1'b0))
      $error("apb_pready or apb_irq high during the APB reset: pready %b irq %b", apb_pready, apb_irq);
    if (apb_released && !apb_x_armed) begin
      apb_x_wait <= apb_x_wait + 1;
      if (apb_x_wait >= 20) apb_x_armed <= 1'b1;
    end
    if (apb_x_armed && $isunknown({apb_prdata, apb_pready, apb_pslverr, apb_irq}))
      $error("unknown value on an APB output: prdata %h pready %b pslverr %b irq %b",
             apb_prdata, apb_pready, apb_pslverr, apb_irq);
    if (apb_x_armed && !(apb_psel && !apb_pwrite) && apb_prdata !== 32'h0)
      $error("apb_prdata is %h outside a read access", apb_prdata);
  end

  // Watchdog
  task automatic watchdog();
    longint limit;
    limit = 300000 + 100 * longint'(total_blocks);
    forever begin
      @(posedge clk);
      if (cycle - last_progress > STALL_LIMIT || cycle > limit) begin
        $display("watchdog at cycle %0d: %0d cycles without a beat or register access, while %s",
                 cycle, cycle - last_progress, phase);
        for (int s = CW; s <= PR; s++)
          $display("  %s source: %s", s == CW ? "cw" : s == WF ? "wf" : "pr",
                   source_done[s] ? "done" : "busy");
        $display("  nr at frame %0d beat %0d, dp at frame %0d beat %0d",
                 out_frame[0], out_beat[0], out_frame[1], out_beat[1]);
        abort_run("watchdog");
      end
    end
  endtask

  // APB master
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr, input bit now = 1'b0);
    int waits;
    bit settled;
    int resets_before;
    if (!now) begin
      @(posedge apb_pclk);
      #1.0;
    end
    settled = apb_presetn && apb_settled >= APB_SETTLE;
    resets_before = apb_resets;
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
      if (waits > APB_WAIT_LIMIT)
        abort_run($sformatf("%s of %s still waits after %0d pclk cycles, while %s",
                            write ? "write" : "read", reg_name(addr), APB_WAIT_LIMIT, phase));
      @(posedge apb_pclk);
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    last_progress = cycle;
    last_waits = waits;
    if (waits > 0 && settled && apb_resets == resets_before && !(write && addr[11:2] == REG_COMMIT[11:2]))
      fail($sformatf("%s of %s took %0d wait states, while %s", write ? "write" : "read", reg_name(addr), waits, phase));
  endtask

  function automatic logic unmapped(input logic [11:0] addr);
    return addr[11:2] > 10'h00F;
  endfunction

  function automatic string reg_name(input logic [11:0] addr);
    case ({addr[11:2], 2'b00})
      REG_ID:          return "ID";
      REG_CTRL:        return "CTRL";
      REG_COMMIT:      return "COMMIT";
      REG_FRAME_SIZE:  return "FRAME_SIZE";
      REG_ACTIVE_X:    return "ACTIVE_X";
      REG_ACTIVE_Y:    return "ACTIVE_Y";
      REG_PENALTY:     return "PENALTY";
      REG_STEP:        return "STEP";
      REG_DEPTH:       return "DEPTH";
      REG_PAN_SET:     return "PAN_SET";
      REG_STATUS:      return "STATUS";
      REG_PAN:         return "PAN";
      REG_FRAME_COUNT: return "FRAME_COUNT";
      REG_ERROR:       return "ERROR";
      REG_IRQ_STATUS:  return "IRQ_STATUS";
      REG_IRQ_ENABLE:  return "IRQ_ENABLE";
      default:         return $sformatf("address %h", addr);
    endcase
  endfunction

  function automatic logic [31:0] reg_mask(input logic [11:0] addr);
    case ({addr[11:2], 2'b00})
      REG_ID:          return 32'hFFFF_FFFF;
      REG_CTRL:        return 32'h0000_0007;
      REG_COMMIT:      return 32'h0000_0001;
      REG_FRAME_SIZE:  return 32'h03FF_03FC;
      REG_ACTIVE_X:    return 32'h03FF_03FF;
      REG_ACTIVE_Y:    return 32'h03FF_03FF;
      REG_PENALTY:     return 32'hFFFF_FFFF;
      REG_STEP:        return 32'h0000_00FF;
      REG_DEPTH:       return 32'hFFFF_0FFF;
      REG_PAN_SET:     return 32'h0000_1F7F;
      REG_STATUS:      return 32'h0000_0007;
      REG_PAN:         return 32'h0000_1F7F;
      REG_FRAME_COUNT: return 32'h0000_FFFF;
      REG_ERROR:       return 32'h0000_007F;
      REG_IRQ_STATUS:  return 32'h0000_0003;
      REG_IRQ_ENABLE:  return 32'h0000_0003;
      default:         return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reg_reset(input logic [11:0] addr);
    case ({addr[11:2], 2'b00})
      REG_ID:          return ID_VALUE;
      REG_FRAME_SIZE:  return 32'h021C_03C0;
      REG_ACTIVE_X:    return 32'h03C0_0000;
      REG_ACTIVE_Y:    return 32'h021C_0000;
      REG_PENALTY:     return 32'h0C08_1000;
      REG_STEP:        return 32'h0000_0002;
      REG_DEPTH:       return 32'h0080_0210;
      default:         return 32'h0;
    endcase
  endfunction

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input bit now = 1'b0);
    logic [31:0] rdata;
    logic        slverr;
    apb_access(1'b1, addr, data, rdata, slverr, now);
    if (slverr !== unmapped(addr))
      fail($sformatf("write of %s: pslverr %b", reg_name(addr), slverr));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, input bit now = 1'b0);
    logic slverr;
    apb_access(1'b0, addr, 32'h0, data, slverr, now);
    if (slverr !== unmapped(addr))
      fail($sformatf("read of %s: pslverr %b", reg_name(addr), slverr));
    else if (unmapped(addr) && data !== 32'h0)
      fail($sformatf("read of unmapped %s returned %h", reg_name(addr), data));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value)
      fail($sformatf("%s: %s reads %h, expected %h", what, reg_name(addr), data, value));
  endtask

  // Register sequences
  task automatic program_frame(input int f, input bit commit);
    for (int v = 1; v < 8; v++) reg_write(VALUE_REG[v], frame_value[f][v]);
    reg_write(REG_IRQ_ENABLE, irq_enable);
    reg_write(REG_CTRL, frame_value[f][0]);
    if (commit) begin
      reg_write(REG_COMMIT, 32'h1);
      commits++;
    end
  endtask

  task automatic verify_program(input int f, input string what);
    for (int v = 0; v < 8; v++)
      reg_expect(VALUE_REG[v], frame_value[f][v] & reg_mask(VALUE_REG[v]), what);
    reg_expect(REG_IRQ_ENABLE, irq_enable, what);
  endtask

  // With the core idle after completed frames, a transfer right after an APB reset may
  // bring a frame count that differs from the cleared FRAME_COUNT, so IRQ_STATUS.frame is
  // not checked then.
  task automatic check_reset_values(input bit power_on, input bit skip_irq_enable, input string what,
                                    input bit frames_done = 1'b0);
    logic [31:0] status;
    reg_expect(REG_ID, ID_VALUE, what);
    for (int v = 0; v < 8; v++) reg_expect(VALUE_REG[v], reg_reset(VALUE_REG[v]), what);
    reg_expect(REG_COMMIT, 32'h0, what);
    if (!skip_irq_enable) reg_expect(REG_IRQ_ENABLE, 32'h0, what);
    reg_expect(REG_ERROR, 32'h0, what);
    reg_read(REG_IRQ_STATUS, status);
    if ((status & (frames_done ? 32'h2 : 32'h3)) !== 32'h0)
      fail($sformatf("%s: IRQ_STATUS reads %h", what, status));
    reg_read(REG_STATUS, status);
    // After an APB reset alone, running, PAN and FRAME_COUNT wait for the next transfer.
    if (power_on ? status !== 32'h0 : (status & ~STATUS_RUNNING) !== 32'h0)
      fail($sformatf("%s: STATUS reads %h", what, status));
    if (power_on) begin
      reg_expect(REG_PAN, 32'h0, what);
      reg_expect(REG_FRAME_COUNT, 32'h0, what);
    end
  endtask

  // STATUS.running is the core's enable at the last transfer. The transfer that starts the
  // first frame of a segment may report the enable from before or after it, so running is
  // compared only from a segment's second frame on.
  task automatic expect_status(input logic [31:0] value, input bit running_known, input string what);
    logic [31:0] data;
    logic [31:0] mask;
    mask = running_known ? 32'h7 : ~STATUS_RUNNING & 32'h7;
    reg_read(REG_STATUS, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: STATUS reads %h, expected %h", what, data, value & mask));
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_irq();
    while (apb_irq !== 1'b1) @(posedge apb_pclk);
  endtask

  task automatic wait_started(input int f);
    phase = $sformatf("waiting for frame %0d to start", f);
    while (!started[f]) @(posedge clk);
  endtask

  task automatic wait_outputs(input int f);
    phase = $sformatf("waiting for the outputs of the frames before frame %0d", f);
    while (out_frame[0] < f || out_frame[1] < f) @(posedge clk);
  endtask

  // A PENALTY write that is not committed. With every penalty 40 higher the winners stay as
  // they are and every record's cost field rises by 10, so a frame that ran on it would show.
  function automatic logic [31:0] stray_penalty(input int f);
    logic [31:0] value;
    for (int i = 0; i < 4; i++)
      value[8*i +: 8] = frame_value[f][4][8*i +: 8] < 8'd216 ? frame_value[f][4][8*i +: 8] + 8'd40
                                                              : frame_value[f][4][8*i +: 8] - 8'd40;
    return value;
  endfunction

  task automatic write_stray(input int f);
    reg_write(REG_PENALTY, stray_penalty(f));
  endtask

  // Core reset: abandon what runs, commit frame f's values during the reset, write a stray
  // value after the commit, and release the reset with frame f's first beats already
  // offered. In mid-frame the sinks are stalled first, so that both output valids are high
  // and show the first edges of the reset.
  task automatic core_reset(input int f, input bit mid_frame = 1'b0, input bit bypass = 1'b0);
    logic [31:0] status;
    int          polls;
    phase = $sformatf("core reset before frame %0d", f);
    if (mid_frame) begin
      sink_hold = 1'b1;
      test_mode = bypass;
      polls = 0;
      while (!(nr_valid === 1'b1 && dp_valid === 1'b1) && polls < 2000) begin
        @(posedge clk);
        polls++;
      end
      if (!(nr_valid === 1'b1 && dp_valid === 1'b1))
        fail("nr_valid and dp_valid are not both high with the sinks stalled before the core reset");
    end
    @(posedge clk);
    #(0.37 * period_ns);
    seg_base = f;
    rst_n = 1'b0;

    // Past the synchronizer every ready and valid falls at the first edge. Through it the
    // reset starts two or three cycles later, so the stalled valids hold for two edges.
    if (mid_frame) begin
      for (int e = 1; e <= 2; e++) begin
        @(posedge clk);
        #(skew_ns);
        if (bypass && e == 1 && {wf_ready, cw_ready, pr_ready, nr_valid, dp_valid} !== 5'b0)
          fail($sformatf("test_mode 1: at the first edge of the core reset ready wf %b cw %b pr %b, valid nr %b dp %b",
                         wf_ready, cw_ready, pr_ready, nr_valid, dp_valid));
        if (!bypass && {nr_valid, dp_valid} !== 2'b11)
          fail($sformatf("test_mode 0: at edge %0d of the core reset nr_valid %b dp_valid %b, expected both still high",
                         e, nr_valid, dp_valid));
      end
      $display("core reset with test_mode %0d at %0.1f ns: first edges as expected", bypass, $realtime);
      wait_cycles(4);
      test_mode = 1'b0;
      sink_hold = 1'b0;
    end
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (!status[0] && polls < 20);
    if (!status[0]) fail("STATUS.core_reset stays 0 during the core reset");
    program_frame(f, 1'b1);
    write_stray(f);
    for (int g = f; g < frames && (g == f || !new_segment(g)); g++) seg_open[g] = 1'b1;
    wait_cycles(3);
    #(0.5 * period_ns);
    rst_n = 1'b1;
    jump_frame = f;
  endtask

  // APB reset in the middle of frame f: registers return to their reset values while the
  // core carries on, then frame f+1's values are written again and committed.
  task automatic apb_reset(input int f, input bit write_first);
    logic [31:0] data;
    phase = $sformatf("APB reset in frame %0d", f);
    while (taken[CW][f] < beats[CW][f] / 4) @(posedge clk);
    @(posedge apb_pclk);
    #3.3;
    apb_presetn = 1'b0;
    apb_resets++;
    $display("APB reset %0d in frame %0d, after %0d commits", apb_resets, f, commits);
    repeat (8) @(posedge apb_pclk);
    // Hold back the current windows so that the frame cannot end before the commit below.
    hold_cw = 1'b1;
    #1.0;
    apb_presetn = 1'b1;
    if (write_first) reg_write(REG_IRQ_ENABLE, irq_enable, 1'b1);
    else begin
      reg_read(REG_ID, data, 1'b1);
      if (data !== ID_VALUE) fail($sformatf("first read after the APB reset: ID reads %h", data));
    end
    check_reset_values(1'b0, write_first, "after the APB reset");
    if (write_first) reg_expect(REG_IRQ_ENABLE, irq_enable, "write in the first cycle after the APB reset");
    if (f + 1 < frames && !new_segment(f + 1)) begin
      program_frame(f + 1, 1'b1);
      verify_program(f + 1, "rewrite after the APB reset");
      reg_expect(REG_COMMIT, 32'h1, "commit pending after the APB reset");
      expect_status(STATUS_PENDING, 1'b0, "commit pending after the APB reset");
    end else reg_write(REG_IRQ_ENABLE, irq_enable);
    hold_cw = 1'b0;
  endtask

  // Frames of the resets run that follow a short reset
  function automatic bit after_core_pulse(input int f);
    return test_name == "resets" && f >= PULSE_FIRST && new_segment(f);
  endfunction

  function automatic bit after_commit_pulse(input int f);
    return test_name == "resets" && f > PULSE_FIRST && f < MID_FRAME && !new_segment(f);
  endfunction

  task automatic wait_started_within(input int f, input string what, input bit last_try = 1'b1);
    longint from;
    from = cycle;
    phase = $sformatf("waiting for frame %0d to start %s", f, what);
    while (!started[f] && cycle - from < START_LIMIT) @(posedge clk);
    if (!started[f] && last_try)
      abort_run($sformatf("frame %0d has not started %0d clk cycles %s", f, START_LIMIT, what));
  endtask

  // rst_n low for the given number of clk edges, from now
  task automatic core_reset_pulse(input int edges);
    rst_n = 1'b0;
    core_pulses++;
    repeat (edges) @(posedge clk);
    #(0.4 * period_ns);
    rst_n = 1'b1;
  endtask

  // Core resets of one length while the core idles, at delays that step one clk period at
  // a time through a transfer period, each followed by a write and a read. The registers
  // hold enable clear, so the core stays idle.
  task automatic idle_core_sweep(input int edges);
    string what;
    for (int j = 0; j < SWEEP_STEPS; j++) begin
      repeat (20) @(posedge apb_pclk);
      #(j * period_ns);
      core_reset_pulse(edges);
      what = $sformatf("after a core reset of %0d edges, step %0d of the idle sweep", edges, j);
      phase = $sformatf("register access %s", what);
      reg_write(REG_STEP, 32'h40 + j);
      reg_expect(REG_STEP, 32'h40 + j, what);
    end
    $display("%0d core resets of %0d edges while idle done at %0.1f ns", SWEEP_STEPS, edges, $realtime);
  endtask

  // Frame f's values with enable clear, so that the core idles after frame f
  task automatic commit_idle(input int f);
    reg_write(REG_CTRL, frame_value[f][0] & ~32'h1);
    reg_write(REG_COMMIT, 32'h1);
    commits++;
  endtask

  // Short core reset before frame f, the first of its segment. Software has committed frame
  // f's values and then written a stray value. A frame transfer before the reset or the
  // initial transfer after it takes the commit, and either way the core must hold the
  // committed values after its initial transfer and start the frame by itself. The sources
  // offer frame f only after the reset, since the core may already have started it.
  task automatic core_pulse(input int f, input int edges, input int cycles, input int tenths);
    string what;
    what = $sformatf("after a core reset of %0d edges", edges);
    repeat (cycles) @(posedge apb_pclk);
    #(0.1 * tenths);
    if (started[f]) fail($sformatf("frame %0d took a beat before the core reset that starts it", f));
    $display("core reset of %0d clk edges before frame %0d at %0.1f ns", edges, f, $realtime);
    core_reset_pulse(edges);

    // The sources leave an abandoned frame only once the internal reset has begun, so
    // that the old frame cannot take the new frame's first beats. The core starts no
    // frame for 64 cycles after the reset.
    repeat (6) @(posedge clk);
    for (int g = f; g < frames && (g == f || !new_segment(g)); g++) seg_open[g] = 1'b1;
    seg_base = f;
    jump_frame = f;

    phase = $sformatf("register access %s", what);
    reg_write(REG_IRQ_ENABLE, irq_enable);
    reg_expect(REG_IRQ_ENABLE, irq_enable, what);

    // A core that missed its initial transfer still takes a commit, so the run goes on.
    wait_started_within(f, what, 1'b0);
    if (!started[f]) begin
      fail($sformatf("frame %0d has not started %0d clk cycles %s, so the core has not fetched its values",
                     f, START_LIMIT, what));
      program_frame(f, 1'b1);
      wait_started_within(f, {what, " and a commit"});
    end
  endtask

  // COMMIT polled until a transfer has taken the commit, while the core idles
  task automatic wait_commit_taken(input string what);
    logic [31:0] data;
    int          polls;
    phase = $sformatf("waiting for a transfer to take the commit %s", what);
    polls = 0;
    do begin
      reg_read(REG_COMMIT, data);
      polls++;
    end while (data !== 32'h0 && polls < 50);
    if (data !== 32'h0) fail($sformatf("no transfer takes the commit %s while the core idles", what));
  endtask

  function automatic string stream_name(input int s);
    return s == CW ? "cw" : s == WF ? "wf" : "pr";
  endfunction

  function automatic logic stream_ready(input int s);
    return s == CW ? cw_ready : s == WF ? wf_ready : pr_ready;
  endfunction

  // Core reset at the start of frame f, after one of cw and wf has delivered its sof beat
  // while the other is held back. The sources then go on where they were: the early stream
  // with the rest of frame f, the held one with all of frame f. The core must drop both
  // and line the streams up on frame f+1, the first of a segment.
  task automatic realign_reset(input int f);
    int    early;
    int    late;
    string what;
    late = hold_frame[CW] == f ? CW : WF;
    early = late == CW ? WF : CW;
    what = $sformatf("%s sof beat of frame %0d taken and %s held back", stream_name(early), f, stream_name(late));
    phase = $sformatf("waiting until the %s", what);
    while (taken[early][f] == 0) @(posedge clk);
    wait_cycles(30);
    if (stream_ready(early) !== 1'b0)
      fail($sformatf("%s_ready is still high 30 cycles after the sof beat of frame %0d", stream_name(early), f));
    for (int s = CW; s <= PR; s++)
      if (taken[s][f] > SKID_ENTRIES)
        fail($sformatf("%s took %0d beats of frame %0d while %s held its sof beat back", stream_name(s),
                       taken[s][f], f, stream_name(late)));
    program_frame(f + 1, 1'b1);
    $display("core reset of %0d clk edges at %0.1f ns, with the %s", REALIGN_EDGES, $realtime, what);
    core_reset_pulse(REALIGN_EDGES);
    repeat (6) @(posedge clk);
    for (int g = f + 1; g < frames && (g == f + 1 || !new_segment(g)); g++) seg_open[g] = 1'b1;
    seg_base = f + 1;
    jump_frame = f + 1;
    hold_frame[late] = -1;
    exp_error[f + 1] = ERR_FRAME_SKIP | (early == CW ? ERR_CW_MISSING : ERR_WF_MISSING);
  endtask

  // Short APB reset right after the COMMIT of frame f's values, while the core idles on
  // frame f-1's values with enable clear. The reset may come before, under or after the
  // answer that carries the new values. The core must then hold either all old values and
  // stay idle, or all new values and start frame f, whose outputs would show a mix.
  task automatic commit_pulse(input int f, input int k);
    logic [31:0] data;
    int          waits;
    int          edges;
    bit          bypass;
    real         delay;
    string       what;
    edges = 1 + k % 2;
    bypass = (k / 2) % 2;
    delay = 0.1 + 2.5 * k;
    what = $sformatf("after an APB reset of %0d edges %0.1f ns after COMMIT with test_mode %0d",
                     edges, delay, bypass);
    phase = $sformatf("APB reset before frame %0d", f);
    test_mode = bypass;
    program_frame(f, 1'b1);
    #(delay);
    apb_presetn = 1'b0;
    apb_resets++;
    repeat (edges) @(posedge apb_pclk);
    #3.3;
    apb_presetn = 1'b1;

    // Under a live answer the registers keep their values for a few cycles, and no access
    // may complete until they have taken their reset values. Through the synchronizer a
    // one-edge pulse may start the internal reset only at the third edge, so that read
    // begins a cycle later and may complete with no wait state.
    if (edges == 1 && !bypass) begin
      @(posedge apb_pclk);
      #1.0;
    end
    counted_read(REG_STEP, data, waits);
    if (data !== reg_reset(REG_STEP) || waits >= 10 || (edges == 2 && !bypass && waits == 0))
      fail($sformatf("first read %s: %0d wait states, STEP %h, expected %s and %h", what, waits, data,
                     edges == 2 && !bypass ? "1 to 9" : "0 to 9", reg_reset(REG_STEP)));
    repeat (6) @(posedge apb_pclk);
    test_mode = 1'b0;
    check_reset_values(1'b0, 1'b0, what, 1'b1);

    // old or new values in the core
    if (started[f]) begin
      new_values_kept++;
      $display("frame %0d started on the committed values %s", f, what);
      program_frame(f, 1'b0);
    end else begin
      $display("frame %0d waits with the old values in the core %s", f, what);
      program_frame(f, 1'b1);
    end
    verify_program(f, what);
    reg_write(REG_IRQ_STATUS, 32'h3);
    wait_started_within(f, what);
  endtask

  // End of frame f: IRQ_STATUS.frame, then FRAME_COUNT, PAN and ERROR as the case gives them
  task automatic check_frame(input int f);
    logic [31:0] status;
    logic [31:0] low;
    phase = $sformatf("waiting for the end of frame %0d", f);
    if (irq_enable[0]) begin
      do begin
        wait_irq();
        reg_read(REG_IRQ_STATUS, status);
      end while (!status[0]);
    end else begin
      do reg_read(REG_IRQ_STATUS, status); while (!status[0]);
      repeat (4) begin
        @(posedge apb_pclk);
        if (apb_irq !== 1'b0) fail("apb_irq is high while IRQ_ENABLE is clear");
      end
      reg_write(REG_IRQ_ENABLE, 32'h1);
      repeat (3) @(posedge apb_pclk);
      if (apb_irq !== 1'b1) fail("apb_irq stays low after IRQ_ENABLE.frame is set");
      reg_write(REG_IRQ_STATUS, 32'h0);
      reg_expect(REG_IRQ_STATUS, status, "IRQ_STATUS after writing 0");
      if (apb_irq !== 1'b1) fail("apb_irq fell after writing 0 to IRQ_STATUS");
      irq_enable = 32'h1;
    end
    phase = $sformatf("checking frame %0d", f);
    if (status !== {30'b0, exp_error[f] != 0, 1'b1})
      fail($sformatf("frame %0d: IRQ_STATUS reads %h", f, status));
    reg_expect(REG_FRAME_COUNT, exp_count[f], $sformatf("frame %0d", f));
    reg_expect(REG_PAN, exp_pan[f], $sformatf("frame %0d", f));
    reg_expect(REG_ERROR, exp_error[f], $sformatf("frame %0d", f));
    if (exp_error[f] != 0) begin
      low = exp_error[f] & -exp_error[f];
      reg_write(REG_ERROR, low);
      reg_expect(REG_ERROR, exp_error[f] & ~low, "ERROR after clearing its lowest bit");
      reg_write(REG_ERROR, 32'h0);
      reg_expect(REG_ERROR, exp_error[f] & ~low, "ERROR after writing 0");
      reg_write(REG_ERROR, exp_error[f] & ~low);
      reg_expect(REG_ERROR, 32'h0, "ERROR after clearing every bit");
    end
    reg_write(REG_IRQ_STATUS, status);
    reg_expect(REG_IRQ_STATUS, 32'h0, $sformatf("frame %0d, after clearing", f));
    repeat (2) @(posedge apb_pclk);
    if (apb_irq !== 1'b0) fail($sformatf("apb_irq stays high after IRQ_STATUS is cleared in frame %0d", f));
    $display("frame %0d complete at %0.1f ns: FRAME_COUNT %0d, PAN %h, ERROR %h", f, $realtime,
             exp_count[f], exp_pan[f], exp_error[f]);
  endtask

  // Window cache of the specification, at R = 4
  function automatic int strip_count(input int f);
    return (4 * frame_width[f] + 31) / 32;
  endfunction

  function automatic int first_strip(input int c);
    return (4 * c - 50 < 0) ? 0 : (4 * c - 50) / 32;
  endfunction

  function automatic int last_strip(input int f, input int c);
    int x;
    x = 4 * c + 53;
    if (x > 4 * frame_width[f] - 1) x = 4 * frame_width[f] - 1;
    return x / 32;
  endfunction

  // Blocks of frame f that can be searched with the first n fill beats
  function automatic int blocks_filled(input int f, input int n);
    int row_beats;
    int row;
    int complete;
    int blocks;
    row_beats = 32 * strip_count(f);
    row = n / row_beats;
    if (row >= frame_height[f]) return frame_width[f] * frame_height[f];
    complete = (n % row_beats) / 32;
    blocks = row * frame_width[f];
    for (int c = 0; c < frame_width[f]; c++)
      if (last_strip(f, c) < complete) blocks++;
    return blocks;
  endfunction

  // Fill beats of frame f that the strip table admits while the search waits to start
  // block n. A strip takes ring position (strip mod 32) only from a strip of an earlier row,
  // or of block n's row left of the first strip that block n needs.
  function automatic int fill_admitted(input int f, input int n);
    int held_row [32];
    int held_strip [32];
    int strips;
    int row;
    int first_needed;
    int g;
    int p;
    strips = strip_count(f);
    row = n / frame_width[f];
    first_needed = first_strip(n % frame_width[f]);
    held_row = '{default: -1};
    held_strip = '{default: -1};
    for (g = 0; g < strips * frame_height[f]; g++) begin
      p = (g % strips) % 32;
      if (!(held_row[p] < row || (held_row[p] == row && held_strip[p] < first_needed))) break;
      held_row[p] = g / strips;
      held_strip[p] = g % strips;
    end
    return 32 * g;
  endfunction

  // Current windows held before a block while the fill is always offered
  task automatic ring_holds(input int f);
    int expected;
    for (int i = 0; i < 2; i++) begin
      hold_frame[CW] = f;
      hold_beat[CW] = 4 * RING_STOP[i];
      phase = $sformatf("current windows held before block %0d of frame %0d", RING_STOP[i], f);
      while (taken[CW][f] < hold_beat[CW]) @(posedge clk);
      wait_cycles(HOLD_CYCLES);
      expected = fill_admitted(f, RING_STOP[i]) + SKID_ENTRIES;
      if (taken[WF][f] != expected)
        fail($sformatf("frame %0d: the fill took %0d beats while the search waited for block %0d, expected %0d",
                       f, taken[WF][f], RING_STOP[i], expected));
      else $display("frame %0d: %0d fill beats taken while the search waited for block %0d",
                    f, taken[WF][f], RING_STOP[i]);
    end
    hold_beat[CW] = beats[CW][f];
  endtask

  // Raise the output bound before the fill hold, so that the two never disagree
  function automatic void set_fill_hold(input int f, input int i);
    int blocks;
    blocks = blocks_filled(f, fill_stop[i]);
    bound_beats = '{blocks / 2, blocks / 4};
    bound_frame = f;
    bound_what = $sformatf("the fill holds after beat %0d (%0d blocks searchable)", fill_stop[i], blocks);
    hold_frame[WF] = f;
    hold_beat[WF] = fill_stop[i];
  endfunction

  // Fill held after each of fill_stop: exactly the searchable blocks' results leave
  task automatic fill_holds(input int f);
    int sent;
    foreach (fill_stop[i]) begin
      set_fill_hold(f, i);
      phase = $sformatf("fill held after beat %0d of frame %0d", fill_stop[i], f);
      while (taken[WF][f] < fill_stop[i]) @(posedge clk);
      wait_cycles(HOLD_CYCLES);
      for (int o = 0; o < 2; o++) begin
        sent = (out_frame[o] == f) ? out_beat[o] : (out_frame[o] < f) ? -1 : beats[o == 0 ? NR : DP][f];
        if (sent != bound_beats[o])
          fail($sformatf("frame %0d: %0d %s beats had left %0d cycles after %s, expected %0d",
                         f, sent, o == 0 ? "nr" : "dp", HOLD_CYCLES, bound_what, bound_beats[o]));
      end
      $display("frame %0d: %s, %0d nr and %0d dp beats left", f, bound_what, bound_beats[0], bound_beats[1]);
    end
    bound_frame = -1;
    hold_beat[WF] = beats[WF][f];
  endtask

  // APB reset pulse over two pclk edges, then a read whose setup phase is the first edge
  // after the pulse; returns the read data and the wait states of its access phase
  task automatic pulse_read(input logic [11:0] addr, output logic [31:0] data, output int waits);
    @(posedge apb_pclk);
    #3.3;
    apb_presetn = 1'b0;
    apb_resets++;
    repeat (2) @(posedge apb_pclk);
    #3.3;
    apb_presetn = 1'b1;
    counted_read(addr, data, waits);
  endtask

  // Read whose setup phase is the next pclk edge; returns the wait states of its access
  // phase, at most 10
  task automatic counted_read(input logic [11:0] addr, output logic [31:0] data, output int waits);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = addr;
    apb_pwdata = 32'h0;
    @(posedge apb_pclk);
    #1.0;
    apb_penable = 1'b1;
    waits = 0;
    @(posedge apb_pclk);
    while (apb_pready !== 1'b1 && waits < 10) begin
      waits++;
      @(posedge apb_pclk);
    end
    data = apb_prdata;
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    last_progress = cycle;
  endtask

  // Short APB reset pulses, through the synchronizer and past it with test_mode
  task automatic check_apb_reset_pulses();
    logic [31:0] data;
    int          waits;
    string       what;
    phase = "APB reset pulses";

    // Through the synchronizer the internal reset outlasts the port by two or three
    // cycles, so the read waits and then returns the reset value.
    reg_write(REG_STEP, 32'h33);
    pulse_read(REG_STEP, data, waits);
    if (waits == 0 || waits >= 10 || data !== reg_reset(REG_STEP))
      fail($sformatf("test_mode 0: read right after a short APB reset pulse: %0d wait states, STEP %h, expected 1 to 9 and %h",
                     waits, data, reg_reset(REG_STEP)));

    // Past the synchronizer the reset acts and ends with the port, so the same read
    // completes at once.
    reg_write(REG_STEP, 32'h33);
    test_mode = 1'b1;
    pulse_read(REG_STEP, data, waits);
    if (waits != 0 || data !== reg_reset(REG_STEP))
      fail($sformatf("test_mode 1: read right after a short APB reset pulse: %0d wait states, STEP %h, expected none and %h",
                     waits, data, reg_reset(REG_STEP)));

    // Leave test mode only once the synchronizer has seen the port high for a while, so
    // that its own copy of the pulse cannot show.
    repeat (6) @(posedge apb_pclk);
    test_mode = 1'b0;

    // One-edge pulses in each mode, at six consecutive pclk cycles after a write, so that
    // they meet the idle transfers in every step of the handshake
    for (int mode = 0; mode < 2; mode++)
      for (int p = 0; p < 6; p++) begin
        reg_write(REG_STEP, 32'h33);
        reg_write(REG_DEPTH, 32'h1234_0567);
        test_mode = mode;
        repeat (p) @(posedge apb_pclk);
        #(0.9 + 1.6 * p);
        apb_presetn = 1'b0;
        apb_resets++;
        @(posedge apb_pclk);
        #3.3;
        apb_presetn = 1'b1;
        repeat (6) @(posedge apb_pclk);
        test_mode = 1'b0;
        what = $sformatf("one-edge APB reset %0d cycles after a write, test_mode %0d", p, mode);
        phase = $sformatf("register access after a %s", what);
        check_reset_values(1'b0, 1'b0, what);
        reg_write(REG_STEP, 32'h5A);
        reg_write(REG_PAN_SET, 32'h0000_0305);
        reg_expect(REG_STEP, 32'h5A, what);
        reg_expect(REG_PAN_SET, 32'h0000_0305, what);
      end
    $display("APB reset pulses done at %0.1f ns", $realtime);
  endtask

  // Register checks with the core idle, before any commit
  task automatic check_registers_idle();
    logic [31:0] patterns [4];
    logic [11:0] writable [9];
    logic [11:0] readonly [4];
    logic [11:0] unmapped_addr [5];
    logic [31:0] data;
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    writable = '{REG_CTRL, REG_FRAME_SIZE, REG_ACTIVE_X, REG_ACTIVE_Y, REG_PENALTY, REG_STEP,
                 REG_DEPTH, REG_PAN_SET, REG_IRQ_ENABLE};
    readonly = '{REG_ID, REG_STATUS, REG_PAN, REG_FRAME_COUNT};
    unmapped_addr = '{12'h040, 12'h07C, 12'h404, 12'h804, 12'hFFC};
    phase = "register checks";

    // reset values, once the initial transfer is over
    repeat (30) @(posedge apb_pclk);
    check_reset_values(1'b1, 1'b0, "after the power-on reset");

    // read/write masks
    foreach (writable[i])
      foreach (patterns[p]) begin
        reg_write(writable[i], patterns[p]);
        reg_expect(writable[i], patterns[p] & reg_mask(writable[i]), $sformatf("mask, pattern %h", patterns[p]));
      end

    // each register its own value, so that aliased addresses show
    foreach (writable[i]) reg_write(writable[i], 32'h1111_1111 * (i + 1));
    foreach (writable[i])
      reg_expect(writable[i], (32'h1111_1111 * (i + 1)) & reg_mask(writable[i]), "distinct values");

    // read-only and write-1-to-clear registers
    foreach (readonly[i]) reg_write(readonly[i], 32'hFFFF_FFFF);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_STATUS, 32'h0, "STATUS after a write");
    reg_expect(REG_PAN, 32'h0, "PAN after a write");
    reg_expect(REG_FRAME_COUNT, 32'h0, "FRAME_COUNT after a write");
    reg_write(REG_ERROR, 32'hFFFF_FFFF);
    reg_expect(REG_ERROR, 32'h0, "ERROR after writing ones");
    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after writing ones");
    reg_write(REG_COMMIT, 32'h0);
    reg_expect(REG_COMMIT, 32'h0, "COMMIT after writing 0");

    // unmapped addresses answer with pslverr, read 0 and change nothing
    foreach (unmapped_addr[i]) begin
      reg_write(unmapped_addr[i], 32'hFFFF_FFFF);
      reg_read(unmapped_addr[i], data);
    end
    foreach (writable[i])
      reg_expect(writable[i], (32'h1111_1111 * (i + 1)) & reg_mask(writable[i]), "after unmapped writes");

    // address bits 1..0 are ignored
    reg_read(REG_ID | 12'h3, data);
    if (data !== ID_VALUE) fail($sformatf("ID at byte offset 3 reads %h", data));
    reg_write(REG_STEP | 12'h2, 32'h0000_0033);
    reg_expect(REG_STEP, 32'h0000_0033, "STEP written at byte offset 2");

    // CTRL.enable is set but nothing was committed, so no frame may start
    reg_write(REG_IRQ_ENABLE, 32'h0);
    repeat (100) @(posedge apb_pclk);
    if (in_beats != 0) fail($sformatf("%0d input beats taken before any commit", in_beats));
    reg_expect(REG_STATUS, 32'h0, "idle before any commit");
    reg_expect(REG_FRAME_COUNT, 32'h0, "idle before any commit");
    reg_expect(REG_IRQ_STATUS, 32'h0, "idle before any commit");
    check_commit_waits();
    $display("register checks with the core idle done at %0.1f ns", $realtime);
  endtask

  // With enable clear the core repeats frame transfers, so accesses meet transfers in
  // progress. Every other write completes with no wait state, which apb_access checks, and
  // a COMMIT write that meets a transfer waits for it.
  task automatic check_commit_waits();
    int commit_waits;
    phase = "COMMIT writes while the core repeats transfers";
    reg_write(REG_CTRL, 32'h0);
    commit_waits = 0;
    for (int j = 0; j < 16; j++) begin
      repeat (j % 5) @(posedge apb_pclk);
      reg_write(REG_STEP, 32'h20 + j);
      reg_write(REG_COMMIT, 32'h1);
      if (last_waits > 0) commit_waits++;
      reg_write(REG_DEPTH, 32'h0102_0300 + j);
    end
    if (commit_waits == 0) fail("none of 16 COMMIT writes waited while the core repeated transfers");
    wait_commit_taken("with enable clear");
    reg_expect(REG_STATUS, 32'h0, "after COMMIT writes with enable clear");
    $display("%0d of 16 COMMIT writes waited for a transfer in progress", commit_waits);
  endtask

  // Values written without COMMIT while frame f runs must not reach the core at the next frame.
  task automatic write_uncommitted(input int f);
    logic [31:0] junk_values [8];
    junk_values = '{32'h0000_0000, 32'h0002_0010, 32'h0003_0001, 32'h0001_0000,
                    32'h0102_0304, 32'h0000_0007, 32'h10FF_0120, 32'h0000_0305};
    phase = $sformatf("uncommitted writes in frame %0d", f);
    for (int v = 0; v < 8; v++) reg_write(VALUE_REG[v], junk_values[v]);
    for (int v = 0; v < 8; v++)
      reg_expect(VALUE_REG[v], junk_values[v] & reg_mask(VALUE_REG[v]), "uncommitted write");
    reg_expect(REG_COMMIT, 32'h0, "uncommitted write");
    expect_status(STATUS_RUNNING, f > 0 && !new_segment(f), "uncommitted write");
    $display("frame %0d: registers rewritten without COMMIT; frame %0d must keep the old values", f, f + 1);
  endtask

  // Frame sequence
  task automatic run_frames();
    bit          aborted;
    bit          uncommitted_done;
    bit          pending_done;
    logic [31:0] data;
    int          k;
    uncommitted_done = 1'b0;
    pending_done = 1'b0;
    for (int f = 0; f < frames; f++) begin
      aborted = 1'b0;

      // values of the frame
      if (f == 0) begin
        phase = "programming frame 0";
        program_frame(0, 1'b1);
      end else if (new_segment(f) && seg_base < f) begin
        wait_outputs(f);
        if (after_core_pulse(f)) begin
          k = (f - PULSE_FIRST) / 2;
          phase = $sformatf("programming frame %0d before a core reset", f);
          if (k % 3 == 0 && k < PULSE_SEGMENTS) idle_core_sweep(CORE_PULSE_EDGES[k]);
          program_frame(f, 1'b1);
          write_stray(f);
          // a core reset with no commit written since the core's last transfer
          if (k == TAKEN_PULSE) begin
            wait_commit_taken($sformatf("of frame %0d", f));
            $display("frame %0d: commit taken by a frame transfer before the core reset", f);
          end
          core_pulse(f, CORE_PULSE_EDGES[k], CORE_PULSE_CYCLES[k], CORE_PULSE_TENTHS[k]);
        end else core_reset(f);
      end else if (after_commit_pulse(f)) commit_pulse(f, (f - PULSE_FIRST) / 2);

      // frame started
      wait_started(f);
      phase = $sformatf("start of frame %0d", f);
      if (f == 0 || new_segment(f)) begin
        reg_expect(REG_FRAME_COUNT, 32'h0, $sformatf("start of segment at frame %0d", f));
        reg_expect(REG_PAN, 32'h0, $sformatf("start of segment at frame %0d", f));
        if (f > 0) reg_expect(REG_IRQ_STATUS, 32'h0, $sformatf("start of segment at frame %0d", f));
        reg_write(REG_IRQ_STATUS, 32'h3);
      end
      expect_status(STATUS_RUNNING, f > 0 && !new_segment(f) && !after_commit_pulse(f),
                    $sformatf("start of frame %0d", f));

      // Values of the next frame. Each stream holds back all but the first beat of this
      // frame until gate[f] opens, so that a short frame cannot end before the commit has
      // been written and the previous frame's registers have been read.
      if (test_name == "resets" && f >= PULSE_FIRST - 1 && f < MID_FRAME) commit_idle(f);
      else if (test_name == "resets" && f == MID_FRAME) begin
        program_frame(f + 1, 1'b1);
        write_stray(f + 1);
      end
      else if (f + 1 < frames && !new_segment(f + 1)) begin
        if (has_commit(f + 1)) begin
          program_frame(f + 1, 1'b1);
          reg_expect(REG_COMMIT, 32'h1, $sformatf("commit for frame %0d", f + 1));
        end else if (test_name == "registers" && !uncommitted_done) begin
          write_uncommitted(f);
          uncommitted_done = 1'b1;
        end else if (test_name == "registers" && !pending_done) begin
          program_frame(f + 1, 1'b1);
          reg_expect(REG_COMMIT, 32'h1, "COMMIT before the transfer");
          expect_status(STATUS_RUNNING | STATUS_PENDING, f > 0 && !new_segment(f), "COMMIT before the transfer");
          // frame f+1 must run on the committed values, not on this later write
          write_stray(f + 1);
          reg_expect(REG_COMMIT, 32'h1, "a write after COMMIT");
          $display("frame %0d: values committed for frame %0d, then PENALTY written without COMMIT", f, f + 1);
          pending_done = 1'b1;
        end
      end
      gate[f] = 1'b1;

      // fill and window holds
      if (test_name == "fill_hold") begin
        if (f == 0) ring_holds(0);
        if (f == 1) fill_holds(1);
      end

      // a core reset after one stream has delivered its sof beat
      if (test_name == "realign" && abandoned(f)) begin
        realign_reset(f);
        aborted = 1'b1;
      end

      // resets in mid-traffic
      if (test_name == "resets") begin
        if (f == 0 || f == 1 || f == 3) apb_reset(f, f != 1);
        else if (f == 2 || f == 4) begin
          phase = $sformatf("waiting for the middle of frame %0d", f);
          while (out_frame[0] == f && out_beat[0] < beats[NR][f] / 2) @(posedge clk);
          if (out_frame[0] != f) fail($sformatf("frame %0d ended before the core reset", f));
          core_reset(f + 1, 1'b1, f == 4);
          aborted = 1'b1;
        end else if (f == MID_FRAME) begin
          phase = $sformatf("waiting for the middle of frame %0d", f);
          while (out_frame[0] == f && out_beat[0] < beats[NR][f] / 2) @(posedge clk);
          if (out_frame[0] != f) fail($sformatf("frame %0d ended before the core reset", f));
          core_pulse(f + 1, MID_EDGES, 0, 0);
          aborted = 1'b1;
        end
      end

      if (!aborted) check_frame(f);
      if (test_name == "registers" && pending_done && f + 1 < frames && !new_segment(f + 1) &&
          !has_commit(f + 1)) begin
        reg_read(REG_COMMIT, data);
        if (data !== 32'h0) fail($sformatf("COMMIT reads %h after the transfer", data));
        reg_expect(REG_PENALTY, stray_penalty(f + 1), "PENALTY written after the COMMIT");
      end
    end
    if (test_name == "registers" && !(uncommitted_done && pending_done))
      fail("the case has fewer than two frames followed by an uncommitted frame of the same segment");
  endtask

  task automatic finish_run();
    real    block_cycles;
    int     f;
    int     row_from;
    int     row_to;
    longint from_cycle;
    longint to_cycle;
    phase = "draining the outputs";
    while (out_frame[0] < frames || out_frame[1] < frames ||
           !source_done[CW] || !source_done[WF] || !source_done[PR])
      @(posedge clk);
    // a duplicated or late beat would show here
    wait_cycles(300);
    reg_expect(REG_ERROR, 32'h0, "end of run");
    reg_expect(REG_STATUS, STATUS_RUNNING, "end of run");

    // Throughput: cycles between the first nr beats of block rows H/4 and 3H/4 of the last
    // frame, divided by the blocks between them. Sources are always valid and sinks always
    // ready, and these rows lie clear of the frame's start and end.
    if (test_name == "workload") begin
      f = frames - 1;
      row_from = frame_height[f] / 4;
      row_to = 3 * frame_height[f] / 4;
      from_cycle = nr_cycle[first[NR][f] + row_from * frame_width[f] / 2];
      to_cycle = nr_cycle[first[NR][f] + row_to * frame_width[f] / 2];
      block_cycles = real'(to_cycle - from_cycle) / real'((row_to - row_from) * frame_width[f]);
      $display("FIGURE block_cycles %0.2f", block_cycles);
    end

    $display("%0d frames, %0d input beats, %0d cycles, %0d APB resets, %0d commits",
             frames, in_beats, cycle, apb_resets, commits);
    if (test_name == "resets")
      $display("%0d short core resets; after %0d of %0d short APB resets the core had taken the committed values",
               core_pulses, new_values_kept, PULSE_SEGMENTS);
    if (errors != 0) $display("BENCH FAIL (%0d errors)", errors);
    else $display("BENCH PASS");
    $finish;
  endtask

  // Run settings of each test. +cases=NAME,NAME,... runs several cases under one test's
  // settings.
  task automatic configure();
    string cases;
    int    from;
    for (int s = 0; s < 3; s++)
      for (int f = 0; f < MAX_FRAMES; f++) begin
        junk_before[s][f] = 0;
        extra_sof_at[s][f] = -1;
      end
    stale_before = '{default: 1'b0};
    case (test_name)
      "workload": begin
        early_gate = 1'b1;
        check_pace = 1'b1;
      end
      "stalls": begin
        source_traffic = RANDOM;
        fill_traffic = RANDOM;
        sink_traffic = RANDOM;
        early_gate = 1'b1;
      end
      "vertical", "pan_limit", "narrow", "resets", "leading_edge": ;
      "still_full": early_gate = 1'b1;
      // The fill never waits, so it runs as far ahead of the search as the strip table lets it.
      "row_end": begin
        sink_traffic = RANDOM;
        early_gate = 1'b1;
      end
      // Prior records come as early as the fabric can send them, so that a frame without
      // them keeps the next frame's sof beat.
      "letterbox": begin
        source_traffic = RANDOM;
        sink_traffic = RANDOM;
        eager_prior = 1'b1;
      end
      "sof_errors": irq_enable = 32'h3;
      "registers":  case_names = '{"narrow"};
      "fill_hold":  ;
      "realign": begin
        eager_prior = 1'b1;
        resume_abandoned = 1'b1;
      end
      "scene_cut": eager_prior = 1'b1;
      // the same frames twice, first from a DMA that fetches each burst after sending the
      // one before, then from one that fetches it while sending the one before
      "bursty": begin
        case_names = '{"bursty", "bursty"};
        early_gate = 1'b1;
        check_pace = 1'b1;
      end
      default: abort_run($sformatf("unknown test %s", test_name));
    endcase
    if (case_names.size() == 0) case_names = '{test_name};
    if ($value$plusargs("cases=%s", cases)) begin
      case_names.delete();
      from = 0;
      for (int i = 0; i <= cases.len(); i++)
        if (i == cases.len() || cases[i] == ",") begin
          if (i > from) case_names.push_back(cases.substr(from, i - 1));
          from = i + 1;
        end
    end
    if (case_names.size() == 0 || case_names.size() > MAX_PARTS)
      abort_run($sformatf("%0d cases in one run, the bench takes 1 to %0d", case_names.size(), MAX_PARTS));
    part_fill = '{default: fill_traffic};
    if (test_name == "bursty") begin
      part_fill[0] = BURST;
      part_fill[1] = PREFETCH;
    end
    void'($value$plusargs("pace_margin=%d", pace_margin));
  endtask

  task automatic configure_frames();
    bit shape_ok;
    int cut;
    for (int f = 0; f < frames; f++) begin
      seg_open[f] = 1'b0;
      gate[f] = 1'b0;
      started[f] = 1'b0;
      for (int s = 0; s < 3; s++) taken[s][f] = 0;
    end
    for (int f = 0; f < frames && (f == 0 || !new_segment(f)); f++) seg_open[f] = 1'b1;
    hold_frame = '{-1, -1, -1};
    // Throughput runs hold only the frames that the next frame's commit must wait for.
    if (early_gate)
      for (int f = 0; f < frames; f++)
        gate[f] = !(f + 1 < frames && !new_segment(f + 1) && has_commit(f + 1));

    // Frames that a core reset abandons. The resets run abandons a few more in mid-frame and
    // checks what they gave out until then.
    abandon_list.delete();
    for (int f = 0; f < frames; f++)
      if (abandoned(f)) abandon_list.push_back(f);
    if (abandon_list.size() > 0 && test_name != "resets" && test_name != "realign")
      abort_run($sformatf("frame %0d is abandoned by a core reset, which only the resets and realign runs give",
                          abandon_list[0]));

    // frames that the reset and register sequences rely on
    if (test_name == "resets") begin
      shape_ok = frames == MID_FRAME + 2 && !new_segment(1) && !new_segment(2) && new_segment(3) &&
                 !new_segment(4) && new_segment(5) && new_segment(MID_FRAME) &&
                 new_segment(MID_FRAME + 1) && beats[NR][MID_FRAME] >= 4 &&
                 abandon_list.size() == 1 && abandoned(MID_FRAME);
      for (int f = PULSE_FIRST; f < MID_FRAME; f += 2)
        shape_ok &= new_segment(f) && !new_segment(f + 1);
      if (!shape_ok)
        abort_run($sformatf("the resets case needs segments of three, two and one frames, %0d of two and two of one",
                            PULSE_SEGMENTS));
    end

    // The fill_hold run needs more than 32 strips a line, a second row and the same frame
    // size twice. Frame 0's fill is held back by the windows, frame 1's from the start.
    if (test_name == "fill_hold") begin
      if (!(frames >= 2 && !new_segment(1) && frame_height[0] >= 2 && frame_height[1] >= 2 &&
            frame_width[0] == frame_width[1] && strip_count(0) >= 35 &&
            RING_STOP[1] < frame_width[0]))
        abort_run("the fill_hold case needs two frames of the same size, two rows and at least 35 strips");
      // Every strip of row 0 held one line short, so that each ring position is once the
      // first incomplete one; strips 0-2 also held whole; then row 1 after its strip 3,
      // while row 0's strips still sit in the positions after it.
      for (int s = 1; s < strip_count(1); s++) begin
        fill_stop.push_back(32 * s + 31);
        if (s == 2) fill_stop.push_back(32 * 3);
      end
      fill_stop.push_back(32 * strip_count(1) + 32 * 4);
      hold_frame[CW] = 0;
      hold_beat[CW] = 4 * RING_STOP[0];
      set_fill_hold(1, 0);
    end
    // In the realign run wf delivers the sof beat of the first abandoned frame with cw held
    // back, and cw that of the second with wf held back.
    if (test_name == "realign") begin
      shape_ok = abandon_list.size() == 2;
      foreach (abandon_list[i])
        shape_ok &= abandon_list[i] + 1 < frames && !new_segment(abandon_list[i]) &&
                    new_segment(abandon_list[i] + 1);
      if (!shape_ok)
        abort_run("the realign case needs two abandoned frames inside segments, each followed by a new segment");
      hold_frame[CW] = abandon_list[0];
      hold_beat[CW] = 0;
      hold_frame[WF] = abandon_list[1];
      hold_beat[WF] = 0;
    end

    // In the scene_cut run the frame after the cut uses the records of the cut frame. In the
    // frame after that, pr first sends a stale copy of the records that the frame before used,
    // which the core must skip.
    if (test_name == "scene_cut") begin
      cut = -1;
      for (int f = 1; f < frames && cut < 0; f++)
        if (!new_segment(f) && !uses_prior(f)) cut = f;
      if (cut < 0 || cut + 2 >= frames || !uses_prior(cut + 1) || !uses_prior(cut + 2) || new_segment(cut + 2))
        abort_run("the scene_cut case needs a frame without prior records followed by two that use them");
      stale_before[cut + 2] = 1'b1;
      exp_error[cut + 2] = ERR_FRAME_SKIP;
    end

    if (test_name == "sof_errors" && !(frames >= 2 && !new_segment(1) && uses_prior(1)))
      abort_run("the sof_errors case needs a second frame that uses prior records");

    // beats without sof before a frame, and an extra sof inside it
    if (test_name == "sof_errors") begin
      junk_before[CW][0] = 3;
      junk_before[WF][0] = 2;
      extra_sof_at[CW][0] = 5;
      extra_sof_at[WF][0] = 33;
      exp_error[0] = 32'h0F;
      if (frames > 1) begin
        extra_sof_at[CW][1] = 9;
        exp_error[1] = 32'h02;
        if (uses_prior(1)) begin
          junk_before[PR][1] = 2;
          extra_sof_at[PR][1] = 3;
          exp_error[1] = 32'h32;
        end
      end
    end
  endtask

  initial begin
    out_frame = '{0, 0};
    out_beat = '{0, 0};
    source_done = '{1'b0, 1'b0, 1'b0};
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns < 0.2 || period_ns > 100.0) abort_run($sformatf("period_ns %f out of range", period_ns));
    skew_ns = period_ns / 8.0;
    for (int i = 0; i < 8; i++) rng[i] = ((32'h9E37_79B9 * (i + 1)) ^ (seed * 32'h85EB_CA6B)) | 32'h1;
    configure();
    load_case();
    configure_frames();
    $display("test %s, seed %0d, clk period %0.4f ns, frames numbered from %0d", test_name, seed, period_ns,
             FRAME_BASE);

    // clocks, streams and watchdog
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #3.3;
        forever #5.0 apb_pclk = ~apb_pclk;
      end
      source(CW);
      source(WF);
      source(PR);
      sink(NR);
      sink(DP);
      watchdog();
    join_none

    // power-on reset, released apart on each side
    repeat (4) @(posedge apb_pclk);
    #2.3;
    apb_presetn = 1'b1;
    apb_released = 1'b1;
    repeat (6) @(posedge clk);
    #(0.37 * period_ns);
    rst_n = 1'b1;
    core_released = 1'b1;
    last_progress = cycle;

    if (test_name == "registers") begin
      irq_enable = 32'h0;
      check_registers_idle();
      check_apb_reset_pulses();
    end
    run_frames();
    finish_run();
  end

endmodule
