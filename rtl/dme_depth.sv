// Depth of each block and the dp output
// A block result passes three register stages: the distance from the pan, the
// scaled and saturated new depth beside the previous depth's share, then the blend.
// Depths are packed four to a beat into a small queue that feeds an output register
// and a skid register, so dp_ready only enables loads. A credit counter tracks the
// queue room against every block the search has started.
module dme_depth (
  input  logic        clk,
  input  logic        rst,
  input  logic        frame_go,
  input  logic [3:0]  frame_number,
  input  logic        prior_use,
  input  logic        blk_start,
  input  logic [7:0]  cfg_gain,
  input  logic [3:0]  cfg_shift,
  input  logic [7:0]  cfg_alpha,
  input  logic [7:0]  cfg_background,
  input  logic [6:0]  pan_x,
  input  logic [4:0]  pan_y,
  input  logic        win_valid,
  input  logic        win_active,
  input  logic [6:0]  win_x,
  input  logic [4:0]  win_y,
  input  logic [14:0] win_cost,
  input  logic [7:0]  prev_depth,
  output logic        dep_valid,
  output logic [31:0] dep_record,
  output logic        dp_valid,
  input  logic        dp_ready,
  output logic        dp_sof,
  output logic [31:0] dp_data,
  output logic [3:0]  dp_frame,
  output logic        dp_room
);

  localparam int QUEUE_DEPTH = 4;
  localparam int CREDIT_BITS = 5;

  // distance from the pan and cost
  logic        distance_valid;
  logic        distance_active;
  logic [6:0]  distance_sum;
  logic [6:0]  distance_x;
  logic [4:0]  distance_y;
  logic [11:0] distance_cost;
  logic [7:0]  distance_prev;

  logic signed [7:0] delta_x;
  logic signed [5:0] delta_y;
  logic [6:0]        magnitude_x;
  logic [4:0]        magnitude_y;
  logic [12:0]       cost_shifted;

  always_comb begin
    delta_x = $signed({win_x[6], win_x}) - $signed({pan_x[6], pan_x});
    delta_y = $signed({win_y[4], win_y}) - $signed({pan_y[4], pan_y});
    magnitude_x = delta_x[7] ? 7'(-delta_x) : delta_x[6:0];
    magnitude_y = delta_y[5] ? 5'(-delta_y) : delta_y[4:0];
    cost_shifted = win_cost[14:2];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      distance_valid <= 1'b0;
      distance_active <= 1'b0;
      distance_sum <= '0;
      distance_x <= '0;
      distance_y <= '0;
      distance_cost <= '0;
      distance_prev <= '0;
    end else begin
      distance_valid <= win_valid;
      if (win_valid) begin
        distance_active <= win_active;
        distance_sum <= magnitude_x + 7'(magnitude_y);
        distance_x <= win_x;
        distance_y <= win_y;
        distance_cost <= cost_shifted[12] ? 12'hFFF : cost_shifted[11:0];
        distance_prev <= prev_depth;
      end
    end
  end

  // alpha of the frame, zero without prior records
  logic [7:0] alpha;
  logic [8:0] alpha_rest;

  always_ff @(posedge clk) begin
    if (rst) begin
      alpha <= '0;
      alpha_rest <= 9'd256;
    end else begin
      alpha <= prior_use ? cfg_alpha : 8'd0;
      alpha_rest <= 9'd256 - {1'b0, (prior_use ? cfg_alpha : 8'd0)};
    end
  end

  // new depth and the previous depth's share
  logic        fresh_valid;
  logic        fresh_active;
  logic [7:0]  fresh_depth;
  logic [15:0] fresh_prior;
  logic [6:0]  fresh_x;
  logic [4:0]  fresh_y;
  logic [11:0] fresh_cost;

  logic [14:0] scaled;
  logic [14:0] shifted;

  always_comb begin
    scaled = cfg_gain * distance_sum;
    shifted = scaled >> cfg_shift;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh_valid <= 1'b0;
      fresh_active <= 1'b0;
      fresh_depth <= '0;
      fresh_prior <= '0;
      fresh_x <= '0;
      fresh_y <= '0;
      fresh_cost <= '0;
    end else begin
      fresh_valid <= distance_valid;
      if (distance_valid) begin
        fresh_active <= distance_active;
        fresh_depth <= (shifted > 15'd255) ? 8'd255 : shifted[7:0];
        fresh_prior <= alpha * distance_prev + 16'd128;
        fresh_x <= distance_x;
        fresh_y <= distance_y;
        fresh_cost <= distance_cost;
      end
    end
  end

  // blend
  logic [15:0] blend_sum;

  assign blend_sum = fresh_prior + alpha_rest * fresh_depth;

  always_ff @(posedge clk) begin
    if (rst) begin
      dep_valid <= 1'b0;
      dep_record <= '0;
    end else begin
      dep_valid <= fresh_valid;
      if (fresh_valid) begin
        dep_record[31:24] <= fresh_active ? blend_sum[15:8] : cfg_background;
        dep_record[23:12] <= fresh_cost;
        dep_record[11:5] <= fresh_x;
        dep_record[4:0] <= fresh_y;
      end
    end
  end

  // packing, four depths a beat
  logic [1:0]  pack_count;
  logic [23:0] pack_data;
  logic        pack_first;
  logic        push;
  logic [36:0] push_beat;

  assign push = dep_valid && (pack_count == 2'd3);
  assign push_beat = {frame_number, pack_first, dep_record[31:24], pack_data};

  always_ff @(posedge clk) begin
    if (rst) begin
      pack_count <= '0;
      pack_data <= '0;
      pack_first <= 1'b0;
    end else begin
      if (dep_valid) begin
        pack_count <= pack_count + 2'd1;
        case (pack_count)
          2'd0: pack_data[7:0] <= dep_record[31:24];
          2'd1: pack_data[15:8] <= dep_record[31:24];
          2'd2: pack_data[23:16] <= dep_record[31:24];
          default: ;
        endcase
      end
      if (frame_go) begin
        pack_first <= 1'b1;
      end else if (push) begin
        pack_first <= 1'b0;
      end
    end
  end

  // queue
  logic [36:0] queue [QUEUE_DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  queue_count;
  logic        pop;

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= push_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  // output and skid registers
  // The queue moves a beat on whenever the skid register is empty, which does not
  // depend on dp_ready. The skid register catches that beat when the sink stalls.
  logic        skid_valid;
  logic [36:0] skid_beat;
  logic        output_load;

  assign pop = (queue_count != 3'd0) && !skid_valid;
  assign output_load = !dp_valid || dp_ready;

  always_ff @(posedge clk) begin
    if (pop) begin
      skid_beat <= queue[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dp_valid <= 1'b0;
      dp_sof <= 1'b0;
      dp_data <= '0;
      dp_frame <= '0;
      skid_valid <= 1'b0;
    end else begin
      if (output_load) begin
        dp_valid <= skid_valid || pop;
        if (skid_valid) begin
          {dp_frame, dp_sof, dp_data} <= skid_beat;
        end else if (pop) begin
          {dp_frame, dp_sof, dp_data} <= queue[read_pointer];
        end
        skid_valid <= 1'b0;
      end else if (pop) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // room for every started block plus one
  // credit = 4 * free entries - blocks started and not yet queued
  logic [CREDIT_BITS-1:0] credit;
  logic [CREDIT_BITS-1:0] credit_next;

  always_comb begin
    credit_next = credit;
    if (blk_start) begin
      credit_next = credit_next - 1'b1;
    end
    if (pop) begin
      credit_next = credit_next + CREDIT_BITS'(4);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= CREDIT_BITS'(4 * QUEUE_DEPTH);
      dp_room <= 1'b1;
    end else begin
      credit <= credit_next;
      dp_room <= (credit_next != '0);
    end
  end

endmodule
