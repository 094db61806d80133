// SAD array: costs of N_OFFSETS horizontal offsets per predictor and the winner
// Each cycle one row group (four lines of eight pixels) of one predictor meets the
// 16 realigned reference pixels, and every offset sums its 32 absolute differences.
// The predictor's penalty and the step cost of the offset enter the first group's
// adder tree, the second group is added one cycle later, and the minimum is taken
// in three stages: within groups of three offsets, over the groups, and against the
// best earlier predictor. Ties go to the earlier predictor and the smaller offset.
module dme_sad #(
  parameter int N_OFFSETS = 9
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              frame_go,
  input  logic [9:0]        cfg_width,
  input  logic [9:0]        cfg_height,
  input  logic [9:0]        cfg_act_x0,
  input  logic [9:0]        cfg_act_x1,
  input  logic [9:0]        cfg_act_y0,
  input  logic [9:0]        cfg_act_y1,
  input  logic [7:0]        cfg_pen_spatial,
  input  logic [7:0]        cfg_pen_update,
  input  logic [7:0]        cfg_pen_temporal,
  input  logic [7:0]        cfg_pen_pan,
  input  logic [7:0]        cfg_step,
  input  logic              addr_valid,
  input  logic [1:0]        addr_pred,
  input  logic              addr_group,
  input  logic [6:0]        addr_vx,
  input  logic [4:0]        addr_vy,
  input  logic [3:0][127:0] pre_rows,
  input  logic [3:0][63:0]  cur_rows,
  output logic              win_valid,
  output logic [6:0]        win_x,
  output logic [4:0]        win_y,
  output logic [14:0]       win_cost,
  output logic [9:0]        win_row,
  output logic [9:0]        win_col,
  output logic              win_active,
  output logic              win_last
);

  localparam int REACH = (N_OFFSETS - 1) / 2;
  localparam int GROUPS = (N_OFFSETS + 2) / 3;

  typedef struct packed {
    logic       valid;
    logic [1:0] pred;
    logic       group;
    logic [6:0] vx;
    logic [4:0] vy;
  } tag_t;

  function automatic logic [7:0] difference(input logic [7:0] a, input logic [7:0] b);
    if (a >= b) begin
      return a - b;
    end
    return b - a;
  endfunction

  // tags, aligned with the realigned rows
  tag_t tag_address;
  tag_t tag_read;
  tag_t tag_rows;
  tag_t tag_columns;
  tag_t tag_groups;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_address <= '0;
      tag_read <= '0;
      tag_rows <= '0;
      tag_columns <= '0;
      tag_groups <= '0;
    end else begin
      tag_address <= '{valid: addr_valid, pred: addr_pred, group: addr_group, vx: addr_vx, vy: addr_vy};
      tag_read <= tag_address;
      tag_rows <= tag_read;
      tag_columns <= tag_rows;
      tag_groups <= tag_columns;
    end
  end

  // penalty of each offset for the row group that enters the adder trees next
  logic [7:0] class_penalty;

  always_comb begin
    case (tag_rows.pred)
      2'd0: class_penalty = cfg_pen_update;
      2'd1: class_penalty = cfg_pen_temporal;
      2'd2: class_penalty = cfg_pen_pan;
      default: class_penalty = cfg_pen_spatial;
    endcase
  end

  // absolute differences and pair sums, then group sums with the penalty
  // Stage 2 adds the two rows of each row pair per column, and stage 3 adds the 16
  // pair sums and the penalty.
  logic [N_OFFSETS-1:0][15:0][8:0] pair_sum;
  logic [N_OFFSETS-1:0][10:0]      penalty;
  logic [N_OFFSETS-1:0][13:0]      group_total;
  logic [N_OFFSETS-1:0][13:0]      group_sum;
  logic [N_OFFSETS-1:0][13:0]      group_hold;
  logic [N_OFFSETS-1:0][14:0]      cost;

  for (genvar k = 0; k < N_OFFSETS; k++) begin : g_offset
    localparam int DISTANCE = (k >= REACH) ? (k - REACH) : (REACH - k);

    for (genvar i = 0; i < 8; i++) begin : g_column
      for (genvar h = 0; h < 2; h++) begin : g_pair
        logic [7:0] upper;
        logic [7:0] lower;

        assign upper = difference(cur_rows[2 * h][8 * i +: 8], pre_rows[2 * h][8 * (i + k) +: 8]);
        assign lower = difference(cur_rows[2 * h + 1][8 * i +: 8], pre_rows[2 * h + 1][8 * (i + k) +: 8]);

        always_ff @(posedge clk) begin
          pair_sum[k][2 * i + h] <= 9'(upper) + 9'(lower);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (tag_rows.group) begin
        penalty[k] <= '0;
      end else begin
        penalty[k] <= 11'(class_penalty) + 11'(cfg_step) * 11'(DISTANCE);
      end
    end

    always_comb begin
      logic [13:0] total;
      total = 14'(penalty[k]);
      for (int m = 0; m < 16; m++) begin
        total = total + 14'(pair_sum[k][m]);
      end
      group_total[k] = total;
    end

    always_ff @(posedge clk) begin
      group_sum[k] <= group_total[k];
      group_hold[k] <= group_sum[k];
      cost[k] <= 15'(group_hold[k]) + 15'(group_sum[k]);
    end
  end

  // costs of a predictor, one cycle after its second group
  tag_t tag_cost;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_cost <= '0;
    end else begin
      tag_cost <= tag_groups;
      tag_cost.valid <= tag_groups.valid && tag_groups.group;
    end
  end

  // first least of three costs, from three compares side by side
  function automatic logic [1:0] first_least(input logic [14:0] a, input logic [14:0] b, input logic [14:0] c,
                                             input logic has_b, input logic has_c);
    logic b_less_a;
    logic c_less_a;
    logic c_less_b;
    b_less_a = has_b && (b < a);
    c_less_a = has_c && (c < a);
    c_less_b = has_c && (!has_b || (c < b));
    if (c_less_a && c_less_b) begin
      return 2'd2;
    end
    if (b_less_a) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  // minimum within groups of three offsets
  logic [GROUPS-1:0][14:0] triple_cost;
  logic [GROUPS-1:0][3:0]  triple_index;
  tag_t                    tag_triple;

  for (genvar g = 0; g < GROUPS; g++) begin : g_triple
    localparam int FIRST = 3 * g;
    localparam int SECOND = (FIRST + 1 < N_OFFSETS) ? (FIRST + 1) : FIRST;
    localparam int THIRD = (FIRST + 2 < N_OFFSETS) ? (FIRST + 2) : FIRST;

    logic [1:0] choice;

    assign choice = first_least(cost[FIRST], cost[SECOND], cost[THIRD], FIRST + 1 < N_OFFSETS, FIRST + 2 < N_OFFSETS);

    always_ff @(posedge clk) begin
      case (choice)
        2'd2: begin
          triple_cost[g] <= cost[THIRD];
          triple_index[g] <= 4'(THIRD);
        end
        2'd1: begin
          triple_cost[g] <= cost[SECOND];
          triple_index[g] <= 4'(SECOND);
        end
        default: begin
          triple_cost[g] <= cost[FIRST];
          triple_index[g] <= 4'(FIRST);
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_triple <= '0;
    end else begin
      tag_triple <= tag_cost;
    end
  end

  // minimum over the groups
  localparam int SECOND_GROUP = (GROUPS > 1) ? 1 : 0;
  localparam int THIRD_GROUP = (GROUPS > 2) ? 2 : 0;

  logic [14:0] offset_cost;
  logic [3:0]  offset_index;
  logic [1:0]  group_choice;
  tag_t        tag_offset;

  assign group_choice = first_least(triple_cost[0], triple_cost[SECOND_GROUP], triple_cost[THIRD_GROUP],
                                    GROUPS > 1, GROUPS > 2);

  always_ff @(posedge clk) begin
    case (group_choice)
      2'd2: begin
        offset_cost <= triple_cost[THIRD_GROUP];
        offset_index <= triple_index[THIRD_GROUP];
      end
      2'd1: begin
        offset_cost <= triple_cost[SECOND_GROUP];
        offset_index <= triple_index[SECOND_GROUP];
      end
      default: begin
        offset_cost <= triple_cost[0];
        offset_index <= triple_index[0];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_offset <= '0;
    end else begin
      tag_offset <= tag_triple;
    end
  end

  // result block position
  logic [9:0] result_row;
  logic [9:0] result_col;
  logic       result_active;
  logic       result_last;

  always_ff @(posedge clk) begin
    if (rst || frame_go) begin
      result_row <= '0;
      result_col <= '0;
    end else if (win_valid) begin
      if (result_col == cfg_width - 10'd1) begin
        result_col <= '0;
        result_row <= result_row + 10'd1;
      end else begin
        result_col <= result_col + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_active <= 1'b0;
      result_last <= 1'b0;
    end else begin
      result_active <= (result_col >= cfg_act_x0) && (result_col < cfg_act_x1)
                       && (result_row >= cfg_act_y0) && (result_row < cfg_act_y1);
      result_last <= (result_col == cfg_width - 10'd1) && (result_row == cfg_height - 10'd1);
    end
  end

  // running minimum over the predictors and the block's vector
  logic [14:0] best_cost;
  logic [6:0]  best_x;
  logic [4:0]  best_y;
  logic [6:0]  offset_x;
  logic        better;
  logic [14:0] final_cost;
  logic [6:0]  final_x;
  logic [4:0]  final_y;

  always_comb begin
    offset_x = tag_offset.vx + 7'(offset_index) - 7'(REACH);
    better = (tag_offset.pred == 2'd0) || (offset_cost < best_cost);
    if (better) begin
      final_cost = offset_cost;
      final_x = offset_x;
      final_y = tag_offset.vy;
    end else begin
      final_cost = best_cost;
      final_x = best_x;
      final_y = best_y;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      best_cost <= '0;
      best_x <= '0;
      best_y <= '0;
      win_valid <= 1'b0;
      win_x <= '0;
      win_y <= '0;
      win_cost <= '0;
      win_row <= '0;
      win_col <= '0;
      win_active <= 1'b0;
      win_last <= 1'b0;
    end else begin
      win_valid <= 1'b0;
      if (tag_offset.valid) begin
        best_cost <= final_cost;
        best_x <= final_x;
        best_y <= final_y;
      end
      if (tag_offset.valid && (tag_offset.pred == 2'd3)) begin
        win_valid <= 1'b1;
        win_x <= result_active ? final_x : '0;
        win_y <= result_active ? final_y : '0;
        win_cost <= final_cost;
        win_row <= result_row;
        win_col <= result_col;
        win_active <= result_active;
        win_last <= result_last;
      end
    end
  end

endmodule
