// Candidate vectors and reference window addresses
// At blk_start we take the block's position and its above-right and below
// neighbours. In each address stage that the control schedules, one predictor is
// clamped and turned into its reference window: the ring word column and line of the
// row group, the realignment shift and the edge case. The left predictor is the
// previous block's vector, taken as late as the schedule allows.
module dme_cand #(
  parameter int N_OFFSETS = 9
) (
  input  logic       clk,
  input  logic       rst,
  input  logic [9:0] cfg_width,
  input  logic       blk_start,
  input  logic [9:0] next_row,
  input  logic [9:0] next_col,
  input  logic [2:0] update_phase,
  input  logic [6:0] pred_above_x,
  input  logic [4:0] pred_above_y,
  input  logic [6:0] pred_below_x,
  input  logic [4:0] pred_below_y,
  input  logic [6:0] pan_x,
  input  logic [4:0] pan_y,
  input  logic [6:0] left_x,
  input  logic [4:0] left_y,
  input  logic       sched_valid,
  input  logic [1:0] sched_pred,
  input  logic       sched_group,
  output logic       addr_valid,
  output logic [1:0] addr_pred,
  output logic       addr_group,
  output logic [6:0] addr_vx,
  output logic [4:0] addr_vy,
  output logic [5:0] addr_column,
  output logic [4:0] addr_shift,
  output logic       addr_left,
  output logic       addr_right,
  output logic [4:0] addr_line
);

  localparam int REACH = (N_OFFSETS - 1) / 2;
  localparam logic signed [6:0] VX_MAX = 7'(48 - REACH);
  localparam logic signed [6:0] VX_MIN = -VX_MAX;
  localparam logic signed [5:0] VY_MAX = 6'sd12;
  localparam logic signed [5:0] VY_MIN = -6'sd12;

  function automatic logic signed [6:0] clamp_x(input logic signed [6:0] value);
    if (value > VX_MAX) begin
      return VX_MAX;
    end
    if (value < VX_MIN) begin
      return VX_MIN;
    end
    return value;
  endfunction

  function automatic logic signed [5:0] clamp_y(input logic signed [5:0] value);
    if (value > VY_MAX) begin
      return VY_MAX;
    end
    if (value < VY_MIN) begin
      return VY_MIN;
    end
    return value;
  endfunction

  // block values
  // The window starts at xs = x_base + vx. The limits turn the tests on xs into
  // tests on vx, so they run beside the adder instead of after it.
  logic signed [12:0] width_pixels;
  logic signed [12:0] start_base;
  logic signed [5:0]  update;
  logic signed [12:0] x_base;
  logic signed [12:0] left_limit;
  logic signed [12:0] low_limit;
  logic signed [12:0] right_limit;
  logic signed [12:0] high_limit;
  logic [4:0]         line_base;
  logic               first_column;
  logic signed [6:0]  above_x;
  logic signed [5:0]  above_y;
  logic signed [6:0]  below_x;
  logic signed [5:0]  below_y;
  logic signed [6:0]  pan_clamped_x;
  logic signed [5:0]  pan_clamped_y;

  assign width_pixels = {1'b0, cfg_width, 2'b00};
  assign start_base = {1'b0, next_col, 2'b00} - 13'(2 + REACH);

  // vertical update of the above-right predictor
  // Entry (c + r + n) mod 8 of 0, +1, 0, -1, 0, +2, 0, -2. It is registered from
  // next_*, which settle right after blk_start, at least 11 cycles before the next.
  logic [2:0] update_index;

  assign update_index = next_col[2:0] + next_row[2:0] + update_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      update <= '0;
    end else begin
      case (update_index)
        3'd1: update <= 6'sd1;
        3'd3: update <= -6'sd1;
        3'd5: update <= 6'sd2;
        3'd7: update <= -6'sd2;
        default: update <= 6'sd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      x_base <= '0;
      left_limit <= '0;
      low_limit <= '0;
      right_limit <= '0;
      high_limit <= '0;
      line_base <= '0;
      first_column <= 1'b1;
      above_x <= '0;
      above_y <= '0;
      below_x <= '0;
      below_y <= '0;
    end else if (blk_start) begin
      x_base <= start_base;
      left_limit <= -start_base;
      low_limit <= -13'sd16 - start_base;
      right_limit <= width_pixels - 13'sd16 - start_base;
      high_limit <= width_pixels - start_base;
      line_base <= {next_row[2:0], 2'b00} - 5'd2;
      first_column <= (next_col == '0);
      above_x <= clamp_x(pred_above_x);
      above_y <= clamp_y(6'({pred_above_y[4], pred_above_y}) + update);
      below_x <= clamp_x(pred_below_x);
      below_y <= clamp_y({pred_below_y[4], pred_below_y});
    end
  end

  // The pan is valid from the cycle after frame_go, long before the first block.
  always_ff @(posedge clk) begin
    if (rst) begin
      pan_clamped_x <= '0;
      pan_clamped_y <= '0;
    end else begin
      pan_clamped_x <= clamp_x(pan_x);
      pan_clamped_y <= clamp_y({pan_y[4], pan_y});
    end
  end

  // predictor of this stage, all clamped
  logic signed [6:0]  vector_x;
  logic signed [5:0]  vector_y;
  logic signed [12:0] wide_x;

  always_comb begin
    case (sched_pred)
      2'd0: begin
        vector_x = above_x;
        vector_y = above_y;
      end
      2'd1: begin
        vector_x = below_x;
        vector_y = below_y;
      end
      2'd2: begin
        vector_x = pan_clamped_x;
        vector_y = pan_clamped_y;
      end
      default: begin
        vector_x = first_column ? 7'sd0 : clamp_x(left_x);
        vector_y = first_column ? 6'sd0 : clamp_y({left_y[4], left_y});
      end
    endcase
    wide_x = {{6{vector_x[6]}}, vector_x};
  end

  // window start and edges
  // xr = clamp(xs, 0, 4W - 16). The realignment rotates a circle of 32 pixels by
  // clamp(xs, -16, 4W) mod 32, which also covers the edge cases once the half
  // beyond the frame edge is replaced by the edge pixel.
  logic signed [12:0] start_x;
  logic               before_left;
  logic               far_left;
  logic               past_right;
  logic               far_right;
  logic [12:0]        read_x;
  logic [4:0]         shift;

  always_comb begin
    start_x = x_base + wide_x;
    before_left = (wide_x < left_limit);
    far_left = (wide_x < low_limit);
    past_right = (wide_x > right_limit);
    far_right = (wide_x > high_limit);
    if (before_left) begin
      read_x = '0;
    end else if (past_right) begin
      read_x = width_pixels - 13'd16;
    end else begin
      read_x = start_x;
    end
    if (far_left) begin
      shift = 5'd16;
    end else if (far_right) begin
      shift = {cfg_width[2], 4'd0};
    end else begin
      shift = start_x[4:0];
    end
  end

  // address stage register
  always_ff @(posedge clk) begin
    if (rst) begin
      addr_valid <= 1'b0;
      addr_pred <= '0;
      addr_group <= 1'b0;
      addr_vx <= '0;
      addr_vy <= '0;
      addr_column <= '0;
      addr_shift <= '0;
      addr_left <= 1'b0;
      addr_right <= 1'b0;
      addr_line <= '0;
    end else begin
      addr_valid <= sched_valid;
      addr_pred <= sched_pred;
      addr_group <= sched_group;
      addr_vx <= vector_x;
      addr_vy <= vector_y[4:0];
      addr_column <= read_x[9:4];
      addr_shift <= shift;
      addr_left <= before_left;
      addr_right <= past_right;
      addr_line <= line_base + vector_y[4:0] + {2'b00, sched_group, 2'b00};
    end
  end

endmodule
