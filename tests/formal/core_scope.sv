// The units that read cfg_width, wired as in the top, with every other unit's outputs as inputs
module core_scope (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic frame_go,
  input  logic prior_use,
  input  logic [9:0] cfg_width,
  input  logic [9:0] cfg_height,
  input  logic pr_valid,
  input  logic pr_sof,
  input  logic [63:0] pr_data,
  input  logic [3:0] pr_frame,
  input  logic nr_ready,
  input  logic dep_valid,
  input  logic [31:0] dep_record,
  input  logic dp_room,
  input  logic wf_valid,
  input  logic wf_sof,
  input  logic [255:0] wf_data,
  input  logic [3:0] wf_frame,
  input  logic cw_valid,
  input  logic cw_sof,
  input  logic [127:0] cw_data,
  input  logic [3:0] cw_frame,
  input  logic [2:0] update_phase,
  input  logic [6:0] pan_x,
  input  logic [4:0] pan_y,
  input  logic [9:0] cfg_act_x0,
  input  logic [9:0] cfg_act_x1,
  input  logic [9:0] cfg_act_y0,
  input  logic [9:0] cfg_act_y1,
  input  logic [7:0] cfg_pen_spatial,
  input  logic [7:0] cfg_pen_update,
  input  logic [7:0] cfg_pen_temporal,
  input  logic [7:0] cfg_pen_pan,
  input  logic [7:0] cfg_step,
  output logic frame_req,
  output logic [3:0] frame_number,
  output logic err_frame_skip,
  output logic win_valid,
  output logic win_last,
  output logic blk_start,
  output logic pr_ready,
  output logic nr_valid,
  output logic nr_sof,
  output logic [63:0] nr_data,
  output logic [3:0] nr_frame,
  output logic win_active,
  output logic [6:0] win_x,
  output logic [4:0] win_y,
  output logic [7:0] prev_depth,
  output logic err_pr_missing,
  output logic err_pr_extra,
  output logic wf_ready,
  output logic err_wf_missing,
  output logic err_wf_extra,
  output logic cw_ready,
  output logic err_cw_missing,
  output logic err_cw_extra,
  output logic [14:0] win_cost
);

  logic wf_held;
  logic [3:0] wf_number;
  logic cw_held;
  logic [3:0] cw_number;
  logic pr_held;
  logic [3:0] pr_number;
  logic wf_skip;
  logic cw_skip;
  logic pr_skip;
  logic frame_aligned;
  logic strips_ok;
  logic window_ok;
  logic pred_ready;
  logic next_valid;
  logic [9:0] next_row;
  logic [9:0] next_col;
  logic [9:0] guard_row;
  logic [9:0] guard_col;
  logic sched_valid;
  logic [1:0] sched_pred;
  logic sched_group;
  logic [6:0] pred_above_x;
  logic [4:0] pred_above_y;
  logic [6:0] pred_below_x;
  logic [4:0] pred_below_y;
  logic [9:0] win_row;
  logic [9:0] win_col;
  logic addr_valid;
  logic [5:0] addr_column;
  logic [4:0] addr_shift;
  logic addr_left;
  logic addr_right;
  logic [4:0] addr_line;
  logic [3:0][127:0] pre_rows;
  logic [1:0] addr_pred;
  logic addr_group;
  logic [3:0][63:0] cur_rows;
  logic [6:0] addr_vx;
  logic [4:0] addr_vy;

  localparam int N_OFFSETS = 9;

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
