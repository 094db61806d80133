// Search control: frame state, stream alignment, block order and the block schedule
// At a frame's start every input unit holds its stream's sof beat, and we compare the
// frame numbers until they agree, then release the streams with frame_aligned. A
// block starts once its strips, its current window, its predictors and room for its
// results are all there. blk_start comes three cycles before the block's first
// window-cache read, which leaves one cycle for the window address and one for the
// bank addresses. The age counter then runs the address stages of the four
// predictors, two row groups each, and a new block may start 12 cycles later.
module dme_ctrl (
  input  logic       clk,
  input  logic       rst,
  input  logic       frame_go,
  output logic       frame_req,
  input  logic       prior_use,
  input  logic       wf_held,
  input  logic [3:0] wf_number,
  input  logic       cw_held,
  input  logic [3:0] cw_number,
  input  logic       pr_held,
  input  logic [3:0] pr_number,
  output logic       wf_skip,
  output logic       cw_skip,
  output logic       pr_skip,
  output logic       frame_aligned,
  output logic [3:0] frame_number,
  output logic       err_frame_skip,
  input  logic [9:0] cfg_width,
  input  logic [9:0] cfg_height,
  input  logic       strips_ok,
  input  logic       window_ok,
  input  logic       pred_ready,
  input  logic       win_valid,
  input  logic       win_last,
  output logic       next_valid,
  output logic [9:0] next_row,
  output logic [9:0] next_col,
  output logic       blk_start,
  output logic [9:0] guard_row,
  output logic [9:0] guard_col,
  output logic       sched_valid,
  output logic [1:0] sched_pred,
  output logic       sched_group
);

  logic       running;
  logic       issued_all;
  logic [3:0] age;
  logic [3:0] age_next;
  logic [9:0] block_row;
  logic [9:0] block_col;
  logic       row_end;
  logic       frame_end;
  logic       start;
  logic       reading;

  assign row_end = (next_col == cfg_width - 10'd1);
  assign frame_end = row_end && (next_row == cfg_height - 10'd1);
  assign start = running && !issued_all && (age >= 4'd11) && strips_ok && window_ok && pred_ready;
  assign next_valid = running && !issued_all;

  // frame state
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      frame_req <= 1'b0;
    end else if (!running && frame_go) begin
      running <= 1'b1;
      frame_req <= 1'b0;
    end else if (running && win_valid && win_last) begin
      running <= 1'b0;
      frame_req <= 1'b1;
    end else begin
      frame_req <= !running;
    end
  end

  // stream alignment
  // A number t is behind n when (n - t) mod 16 is 1 to 8 and ahead when (t - n) mod 16
  // is 1 to 7. The held flags fall only in the cycle after a skip pulse, so no compare
  // runs while a pulse is out.
  logic       aligning;
  logic       all_held;
  logic       compare;
  logic       numbers_equal;
  logic [3:0] wf_lead;
  logic [3:0] pr_lead;
  logic       wf_ahead;
  logic       pr_ahead;

  assign all_held = wf_held && cw_held && (pr_held || !prior_use);
  assign compare = aligning && all_held && !(wf_skip || cw_skip || pr_skip);
  assign wf_lead = wf_number - cw_number;
  assign pr_lead = pr_number - cw_number;
  assign wf_ahead = (wf_lead != 4'd0) && !wf_lead[3];
  assign pr_ahead = prior_use && (pr_lead != 4'd0) && !pr_lead[3];
  assign numbers_equal = (wf_lead == 4'd0) && (!prior_use || (pr_lead == 4'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      aligning <= 1'b0;
      frame_aligned <= 1'b0;
      frame_number <= '0;
      wf_skip <= 1'b0;
      cw_skip <= 1'b0;
      pr_skip <= 1'b0;
      err_frame_skip <= 1'b0;
    end else begin
      frame_aligned <= 1'b0;
      wf_skip <= 1'b0;
      cw_skip <= 1'b0;
      pr_skip <= 1'b0;
      err_frame_skip <= 1'b0;
      if (!running && frame_go) begin
        aligning <= 1'b1;
      end else if (compare && numbers_equal) begin
        aligning <= 1'b0;
        frame_aligned <= 1'b1;
        frame_number <= cw_number;
      end else if (compare) begin
        wf_skip <= (wf_lead != 4'd0) && wf_lead[3];
        cw_skip <= wf_ahead || pr_ahead;
        pr_skip <= prior_use && (pr_lead != 4'd0) && pr_lead[3];
        err_frame_skip <= 1'b1;
      end
    end
  end

  // block order
  always_ff @(posedge clk) begin
    if (rst) begin
      blk_start <= 1'b0;
      age <= 4'd15;
      issued_all <= 1'b1;
      next_row <= '0;
      next_col <= '0;
      block_row <= '0;
      block_col <= '0;
    end else begin
      blk_start <= start;
      age <= age_next;
      if (!running && frame_go) begin
        issued_all <= 1'b0;
        next_row <= '0;
        next_col <= '0;
      end else if (blk_start) begin
        block_row <= next_row;
        block_col <= next_col;
        if (frame_end) begin
          issued_all <= 1'b1;
        end else if (row_end) begin
          next_row <= next_row + 10'd1;
          next_col <= '0;
        end else begin
          next_col <= next_col + 10'd1;
        end
      end
    end
  end

  // block whose strips the fill must keep
  // A started block reads the cache until 13 cycles after blk_start, and the cache's
  // retirement test sees the guard two cycles late, so ages 1 to 12 name the started
  // block with room to spare.
  assign reading = (age >= 4'd1) && (age <= 4'd12);
  assign guard_row = reading ? block_row : next_row;
  assign guard_col = reading ? block_col : next_col;

  // address stages: predictor p, row group g at age 3p + g + 1
  logic       stage_valid;
  logic [1:0] stage_pred;
  logic       stage_group;

  always_comb begin
    if (start) begin
      age_next = 4'd0;
    end else if (age != 4'd15) begin
      age_next = age + 4'd1;
    end else begin
      age_next = age;
    end
    stage_valid = 1'b1;
    stage_pred = 2'd0;
    stage_group = 1'b0;
    case (age_next)
      4'd1: begin
        stage_pred = 2'd0;
        stage_group = 1'b0;
      end
      4'd2: begin
        stage_pred = 2'd0;
        stage_group = 1'b1;
      end
      4'd4: begin
        stage_pred = 2'd1;
        stage_group = 1'b0;
      end
      4'd5: begin
        stage_pred = 2'd1;
        stage_group = 1'b1;
      end
      4'd7: begin
        stage_pred = 2'd2;
        stage_group = 1'b0;
      end
      4'd8: begin
        stage_pred = 2'd2;
        stage_group = 1'b1;
      end
      4'd10: begin
        stage_pred = 2'd3;
        stage_group = 1'b0;
      end
      4'd11: begin
        stage_pred = 2'd3;
        stage_group = 1'b1;
      end
      default: begin
        stage_valid = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sched_valid <= 1'b0;
      sched_pred <= '0;
      sched_group <= 1'b0;
    end else begin
      sched_valid <= stage_valid;
      sched_pred <= stage_pred;
      sched_group <= stage_group;
    end
  end

endmodule
