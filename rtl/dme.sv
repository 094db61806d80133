// dme top level: motion-parallax depth estimator
module dme #(
  parameter int N_OFFSETS = 9
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         wf_valid,
  output logic         wf_ready,
  input  logic         wf_sof,
  input  logic [255:0] wf_data,
  input  logic [3:0]   wf_frame,
  input  logic         cw_valid,
  output logic         cw_ready,
  input  logic         cw_sof,
  input  logic [127:0] cw_data,
  input  logic [3:0]   cw_frame,
  input  logic         pr_valid,
  output logic         pr_ready,
  input  logic         pr_sof,
  input  logic [63:0]  pr_data,
  input  logic [3:0]   pr_frame,
  output logic         nr_valid,
  input  logic         nr_ready,
  output logic         nr_sof,
  output logic [63:0]  nr_data,
  output logic [3:0]   nr_frame,
  output logic         dp_valid,
  input  logic         dp_ready,
  output logic         dp_sof,
  output logic [31:0]  dp_data,
  output logic [3:0]   dp_frame,
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched after placement.
  assign scan_out = '0;

  // resets
  logic rst;
  logic prst;

  dme_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  dme_reset_sync u_apb_reset (
    .clk       (apb_pclk),
    .rst_n_in  (apb_presetn),
    .test_mode (test_mode),
    .rst       (prst)
  );

  // frame values
  logic       frame_req;
  logic       frame_go;
  logic       frame_done;
  logic       prior_use;
  logic [2:0] update_phase;
  logic [6:0] err_pulse;
  logic [9:0] cfg_width;
  logic [9:0] cfg_height;
  logic [9:0] cfg_act_x0;
  logic [9:0] cfg_act_x1;
  logic [9:0] cfg_act_y0;
  logic [9:0] cfg_act_y1;
  logic [7:0] cfg_pen_spatial;
  logic [7:0] cfg_pen_update;
  logic [7:0] cfg_pen_temporal;
  logic [7:0] cfg_pen_pan;
  logic [7:0] cfg_step;
  logic [7:0] cfg_gain;
  logic [3:0] cfg_shift;
  logic [7:0] cfg_alpha;
  logic [7:0] cfg_background;
  logic       cfg_pan_force;
  logic [6:0] cfg_pan_set_x;
  logic [4:0] cfg_pan_set_y;

  // pan
  logic [6:0] pan_x;
  logic [4:0] pan_y;
  logic [6:0] meas_pan_x;
  logic [4:0] meas_pan_y;
  logic       pan_idle;

  // block flow
  logic        next_valid;
  logic [9:0]  next_row;
  logic [9:0]  next_col;
  logic        blk_start;
  logic        pred_ready;
  logic [6:0]  pred_above_x;
  logic [4:0]  pred_above_y;
  logic [6:0]  pred_below_x;
  logic [4:0]  pred_below_y;
  logic        win_valid;
  logic [6:0]  win_x;
  logic [4:0]  win_y;
  logic [14:0] win_cost;
  logic [9:0]  win_row;
  logic [9:0]  win_col;
  logic        win_active;
  logic        win_last;
  logic [7:0]  prev_depth;
  logic        dep_valid;
  logic [31:0] dep_record;
  logic        dp_room;

  // stream alignment
  logic       wf_held;
  logic [3:0] wf_number;
  logic       wf_skip;
  logic       cw_held;
  logic [3:0] cw_number;
  logic       cw_skip;
  logic       pr_held;
  logic [3:0] pr_number;
  logic       pr_skip;
  logic       frame_aligned;
  logic [3:0] frame_number;

  // stream errors
  logic err_cw_missing;
  logic err_cw_extra;
  logic err_wf_missing;
  logic err_wf_extra;
  logic err_pr_missing;
  logic err_pr_extra;
  logic err_frame_skip;

  assign err_pulse = {err_frame_skip, err_pr_extra, err_pr_missing, err_wf_extra, err_wf_missing, err_cw_extra,
                      err_cw_missing};
  assign frame_done = win_valid && win_last;

  // search internals
  logic                strips_ok;
  logic                window_ok;
  logic [9:0]          guard_row;
  logic [9:0]          guard_col;
  logic                sched_valid;
  logic [1:0]          sched_pred;
  logic                sched_group;
  logic                addr_valid;
  logic [1:0]          addr_pred;
  logic                addr_group;
  logic [6:0]          addr_vx;
  logic [4:0]          addr_vy;
  logic [5:0]          addr_column;
  logic [4:0]          addr_shift;
  logic                addr_left;
  logic                addr_right;
  logic [4:0]          addr_line;
  logic [3:0][127:0]   pre_rows;
  logic [3:0][63:0]    cur_rows;

  dme_regs u_regs (
    .clk              (clk),
    .rst              (rst),
    .pclk             (apb_pclk),
    .prst             (prst),
    .scan_en          (scan_en),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .apb_irq          (apb_irq),
    .frame_req        (frame_req),
    .frame_go         (frame_go),
    .prior_use        (prior_use),
    .update_phase     (update_phase),
    .frame_done       (frame_done),
    .err_pulse        (err_pulse),
    .meas_pan_x       (meas_pan_x),
    .meas_pan_y       (meas_pan_y),
    .pan_idle         (pan_idle),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_act_x0       (cfg_act_x0),
    .cfg_act_x1       (cfg_act_x1),
    .cfg_act_y0       (cfg_act_y0),
    .cfg_act_y1       (cfg_act_y1),
    .cfg_pen_spatial  (cfg_pen_spatial),
    .cfg_pen_update   (cfg_pen_update),
    .cfg_pen_temporal (cfg_pen_temporal),
    .cfg_pen_pan      (cfg_pen_pan),
    .cfg_step         (cfg_step),
    .cfg_gain         (cfg_gain),
    .cfg_shift        (cfg_shift),
    .cfg_alpha        (cfg_alpha),
    .cfg_background   (cfg_background),
    .cfg_pan_force    (cfg_pan_force),
    .cfg_pan_set_x    (cfg_pan_set_x),
    .cfg_pan_set_y    (cfg_pan_set_y)
  );

  dme_pan u_pan (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .frame_go      (frame_go),
    .cfg_pan_force (cfg_pan_force),
    .cfg_pan_set_x (cfg_pan_set_x),
    .cfg_pan_set_y (cfg_pan_set_y),
    .win_valid     (win_valid),
    .win_active    (win_active),
    .win_last      (win_last),
    .win_x         (win_x),
    .win_y         (win_y),
    .pan_x         (pan_x),
    .pan_y         (pan_y),
    .meas_pan_x    (meas_pan_x),
    .meas_pan_y    (meas_pan_y),
    .pan_idle      (pan_idle)
  );

  dme_depth u_depth (
    .clk            (clk),
    .rst            (rst),
    .frame_go       (frame_go),
    .frame_number   (frame_number),
    .prior_use      (prior_use),
    .blk_start      (blk_start),
    .cfg_gain       (cfg_gain),
    .cfg_shift      (cfg_shift),
    .cfg_alpha      (cfg_alpha),
    .cfg_background (cfg_background),
    .pan_x          (pan_x),
    .pan_y          (pan_y),
    .win_valid      (win_valid),
    .win_active     (win_active),
    .win_x          (win_x),
    .win_y          (win_y),
    .win_cost       (win_cost),
    .prev_depth     (prev_depth),
    .dep_valid      (dep_valid),
    .dep_record     (dep_record),
    .dp_valid       (dp_valid),
    .dp_ready       (dp_ready),
    .dp_sof         (dp_sof),
    .dp_data        (dp_data),
    .dp_frame       (dp_frame),
    .dp_room        (dp_room)
  );

  dme_rec u_rec (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .frame_go       (frame_go),
    .prior_use      (prior_use),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .pr_valid       (pr_valid),
    .pr_ready       (pr_ready),
    .pr_sof         (pr_sof),
    .pr_data        (pr_data),
    .pr_frame       (pr_frame),
    .pr_held        (pr_held),
    .pr_number      (pr_number),
    .pr_skip        (pr_skip),
    .frame_aligned  (frame_aligned),
    .frame_number   (frame_number),
    .nr_valid       (nr_valid),
    .nr_ready       (nr_ready),
    .nr_sof         (nr_sof),
    .nr_data        (nr_data),
    .nr_frame       (nr_frame),
    .next_valid     (next_valid),
    .next_row       (next_row),
    .next_col       (next_col),
    .blk_start      (blk_start),
    .pred_ready     (pred_ready),
    .pred_above_x   (pred_above_x),
    .pred_above_y   (pred_above_y),
    .pred_below_x   (pred_below_x),
    .pred_below_y   (pred_below_y),
    .win_valid      (win_valid),
    .win_active     (win_active),
    .win_last       (win_last),
    .win_x          (win_x),
    .win_y          (win_y),
    .win_row        (win_row),
    .win_col        (win_col),
    .prev_depth     (prev_depth),
    .dep_valid      (dep_valid),
    .dep_record     (dep_record),
    .dp_room        (dp_room),
    .err_pr_missing (err_pr_missing),
    .err_pr_extra   (err_pr_extra)
  );

  dme_ctrl u_ctrl (
    .clk            (clk),
    .rst            (rst),
    .frame_go       (frame_go),
    .frame_req      (frame_req),
    .prior_use      (prior_use),
    .wf_held        (wf_held),
    .wf_number      (wf_number),
    .cw_held        (cw_held),
    .cw_number      (cw_number),
    .pr_held        (pr_held),
    .pr_number      (pr_number),
    .wf_skip        (wf_skip),
    .cw_skip        (cw_skip),
    .pr_skip        (pr_skip),
    .frame_aligned  (frame_aligned),
    .frame_number   (frame_number),
    .err_frame_skip (err_frame_skip),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .strips_ok      (strips_ok),
    .window_ok      (window_ok),
    .pred_ready     (pred_ready),
    .win_valid      (win_valid),
    .win_last       (win_last),
    .next_valid     (next_valid),
    .next_row       (next_row),
    .next_col       (next_col),
    .blk_start      (blk_start),
    .guard_row      (guard_row),
    .guard_col      (guard_col),
    .sched_valid    (sched_valid),
    .sched_pred     (sched_pred),
    .sched_group    (sched_group)
  );

  dme_wcache u_wcache (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .frame_go       (frame_go),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .wf_valid       (wf_valid),
    .wf_ready       (wf_ready),
    .wf_sof         (wf_sof),
    .wf_data        (wf_data),
    .wf_frame       (wf_frame),
    .wf_held        (wf_held),
    .wf_number      (wf_number),
    .wf_skip        (wf_skip),
    .frame_aligned  (frame_aligned),
    .err_wf_missing (err_wf_missing),
    .err_wf_extra   (err_wf_extra),
    .next_row       (next_row),
    .next_col       (next_col),
    .strips_ok      (strips_ok),
    .guard_row      (guard_row),
    .guard_col      (guard_col),
    .addr_valid     (addr_valid),
    .addr_column    (addr_column),
    .addr_shift     (addr_shift),
    .addr_left      (addr_left),
    .addr_right     (addr_right),
    .addr_line      (addr_line),
    .pre_rows       (pre_rows)
  );

  dme_cwin u_cwin (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .frame_go       (frame_go),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .cw_valid       (cw_valid),
    .cw_ready       (cw_ready),
    .cw_sof         (cw_sof),
    .cw_data        (cw_data),
    .cw_frame       (cw_frame),
    .cw_held        (cw_held),
    .cw_number      (cw_number),
    .cw_skip        (cw_skip),
    .frame_aligned  (frame_aligned),
    .err_cw_missing (err_cw_missing),
    .err_cw_extra   (err_cw_extra),
    .window_ok      (window_ok),
    .blk_start      (blk_start),
    .addr_valid     (addr_valid),
    .addr_pred      (addr_pred),
    .addr_group     (addr_group),
    .addr_phase     (addr_line[1:0]),
    .cur_rows       (cur_rows)
  );

  dme_cand #(
    .N_OFFSETS (N_OFFSETS)
  ) u_cand (
    .clk          (clk),
    .rst          (rst),
    .cfg_width    (cfg_width),
    .blk_start    (blk_start),
    .next_row     (next_row),
    .next_col     (next_col),
    .update_phase (update_phase),
    .pred_above_x (pred_above_x),
    .pred_above_y (pred_above_y),
    .pred_below_x (pred_below_x),
    .pred_below_y (pred_below_y),
    .pan_x        (pan_x),
    .pan_y        (pan_y),
    .left_x       (win_x),
    .left_y       (win_y),
    .sched_valid  (sched_valid),
    .sched_pred   (sched_pred),
    .sched_group  (sched_group),
    .addr_valid   (addr_valid),
    .addr_pred    (addr_pred),
    .addr_group   (addr_group),
    .addr_vx      (addr_vx),
    .addr_vy      (addr_vy),
    .addr_column  (addr_column),
    .addr_shift   (addr_shift),
    .addr_left    (addr_left),
    .addr_right   (addr_right),
    .addr_line    (addr_line)
  );

  dme_sad #(
    .N_OFFSETS (N_OFFSETS)
  ) u_sad (
    .clk              (clk),
    .rst              (rst),
    .frame_go         (frame_go),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_act_x0       (cfg_act_x0),
    .cfg_act_x1       (cfg_act_x1),
    .cfg_act_y0       (cfg_act_y0),
    .cfg_act_y1       (cfg_act_y1),
    .cfg_pen_spatial  (cfg_pen_spatial),
    .cfg_pen_update   (cfg_pen_update),
    .cfg_pen_temporal (cfg_pen_temporal),
    .cfg_pen_pan      (cfg_pen_pan),
    .cfg_step         (cfg_step),
    .addr_valid       (addr_valid),
    .addr_pred        (addr_pred),
    .addr_group       (addr_group),
    .addr_vx          (addr_vx),
    .addr_vy          (addr_vy),
    .pre_rows         (pre_rows),
    .cur_rows         (cur_rows),
    .win_valid        (win_valid),
    .win_x            (win_x),
    .win_y            (win_y),
    .win_cost         (win_cost),
    .win_row          (win_row),
    .win_col          (win_col),
    .win_active       (win_active),
    .win_last         (win_last)
  );

endmodule
