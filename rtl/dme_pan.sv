// Pan histograms, running mode and the frame's pan
// The vectors of active blocks are counted in 97 vx bins and 25 vy bins. Each count
// passes a read-and-increment stage and a write stage, where the new count is also
// compared with the leading bin's, so the mode is known once the frame's last vector
// has been counted. Every bin sits behind its own clock gate, and the bins share the
// one incremented count as their data input.
module dme_pan (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       frame_go,
  input  logic       cfg_pan_force,
  input  logic [6:0] cfg_pan_set_x,
  input  logic [4:0] cfg_pan_set_y,
  input  logic       win_valid,
  input  logic       win_active,
  input  logic       win_last,
  input  logic [6:0] win_x,
  input  logic [4:0] win_y,
  output logic [6:0] pan_x,
  output logic [4:0] pan_y,
  output logic [6:0] meas_pan_x,
  output logic [4:0] meas_pan_y,
  output logic       pan_idle
);

  localparam int X_BINS = 97;
  localparam int Y_BINS = 25;
  localparam int COUNT_BITS = 19;

  // stage 1: bin index and tie-break key
  // The key is 2|v| for v >= 0 and 2|v| - 1 for v < 0, so the smaller key wins a tie.
  logic       capture_valid;
  logic       capture_count;
  logic       capture_last;
  logic [6:0] capture_x;
  logic [4:0] capture_y;
  logic [6:0] capture_x_bin;
  logic [4:0] capture_y_bin;
  logic [6:0] capture_x_key;
  logic [4:0] capture_y_key;

  logic [5:0] magnitude_x;
  logic [3:0] magnitude_y;
  logic       in_range;

  always_comb begin
    magnitude_x = win_x[6] ? 6'(-win_x) : win_x[5:0];
    magnitude_y = win_y[4] ? 4'(-win_y) : win_y[3:0];
    in_range = ($signed(win_x) >= -7'sd48) && ($signed(win_x) <= 7'sd48)
               && ($signed(win_y) >= -5'sd12) && ($signed(win_y) <= 5'sd12);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
      capture_count <= 1'b0;
      capture_last <= 1'b0;
      capture_x <= '0;
      capture_y <= '0;
      capture_x_bin <= '0;
      capture_y_bin <= '0;
      capture_x_key <= '0;
      capture_y_key <= '0;
    end else begin
      capture_valid <= win_valid;
      capture_count <= win_valid && win_active && in_range;
      capture_last <= win_valid && win_last;
      if (win_valid) begin
        capture_x <= win_x;
        capture_y <= win_y;
        capture_x_bin <= win_x + 7'd48;
        capture_y_bin <= win_y + 5'd12;
        capture_x_key <= {magnitude_x, 1'b0} - 7'(win_x[6]);
        capture_y_key <= {magnitude_y, 1'b0} - 5'(win_y[4]);
      end
    end
  end

  // bins
  logic [COUNT_BITS-1:0] x_counts [X_BINS];
  logic [COUNT_BITS-1:0] y_counts [Y_BINS];
  logic                  update_count;
  logic [6:0]            update_x_bin;
  logic [4:0]            update_y_bin;
  logic [COUNT_BITS-1:0] update_x_count;
  logic [COUNT_BITS-1:0] update_y_count;

  for (genvar bin = 0; bin < X_BINS; bin++) begin : g_x_bin
    logic                  gated_clk;
    logic [COUNT_BITS-1:0] count;

    dme_clock_gate u_gate (
      .clk     (clk),
      .en      (frame_go || (update_count && (update_x_bin == 7'(bin)))),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst || frame_go) begin
        count <= '0;
      end else begin
        count <= update_x_count;
      end
    end

    assign x_counts[bin] = count;
  end

  for (genvar bin = 0; bin < Y_BINS; bin++) begin : g_y_bin
    logic                  gated_clk;
    logic [COUNT_BITS-1:0] count;

    dme_clock_gate u_gate (
      .clk     (clk),
      .en      (frame_go || (update_count && (update_y_bin == 5'(bin)))),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst || frame_go) begin
        count <= '0;
      end else begin
        count <= update_y_count;
      end
    end

    assign y_counts[bin] = count;
  end

  // stage 2: read and increment
  // A count still in the write stage for the same bin is forwarded, so back-to-back
  // vectors of one bin count correctly.
  logic                  update_valid;
  logic                  update_last;
  logic [6:0]            update_x;
  logic [4:0]            update_y;
  logic [6:0]            update_x_key;
  logic [4:0]            update_y_key;
  logic [COUNT_BITS-1:0] read_x_count;
  logic [COUNT_BITS-1:0] read_y_count;

  always_comb begin
    read_x_count = (capture_x_bin < 7'(X_BINS)) ? x_counts[capture_x_bin] : '0;
    read_y_count = (capture_y_bin < 5'(Y_BINS)) ? y_counts[capture_y_bin] : '0;
    if (update_count && (update_x_bin == capture_x_bin)) begin
      read_x_count = update_x_count;
    end
    if (update_count && (update_y_bin == capture_y_bin)) begin
      read_y_count = update_y_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
      update_count <= 1'b0;
      update_last <= 1'b0;
      update_x <= '0;
      update_y <= '0;
      update_x_bin <= '0;
      update_y_bin <= '0;
      update_x_key <= '0;
      update_y_key <= '0;
      update_x_count <= '0;
      update_y_count <= '0;
    end else begin
      update_valid <= capture_valid;
      update_count <= capture_count;
      update_last <= capture_last;
      if (capture_count) begin
        update_x <= capture_x;
        update_y <= capture_y;
        update_x_bin <= capture_x_bin;
        update_y_bin <= capture_y_bin;
        update_x_key <= capture_x_key;
        update_y_key <= capture_y_key;
        update_x_count <= read_x_count + 1'b1;
        update_y_count <= read_y_count + 1'b1;
      end
    end
  end

  // stage 3: running mode
  logic [6:0]            lead_x;
  logic [6:0]            lead_x_bin;
  logic [6:0]            lead_x_key;
  logic [COUNT_BITS-1:0] lead_x_count;
  logic [4:0]            lead_y;
  logic [4:0]            lead_y_bin;
  logic [4:0]            lead_y_key;
  logic [COUNT_BITS-1:0] lead_y_count;
  logic                  x_takes_lead;
  logic                  y_takes_lead;

  always_comb begin
    x_takes_lead = (update_x_count > lead_x_count)
                   || ((update_x_count == lead_x_count) && (update_x_key < lead_x_key));
    y_takes_lead = (update_y_count > lead_y_count)
                   || ((update_y_count == lead_y_count) && (update_y_key < lead_y_key));
  end

  always_ff @(posedge clk) begin
    if (rst || frame_go) begin
      lead_x <= '0;
      lead_x_bin <= 7'd48;
      lead_x_key <= '0;
      lead_x_count <= '0;
      lead_y <= '0;
      lead_y_bin <= 5'd12;
      lead_y_key <= '0;
      lead_y_count <= '0;
    end else if (update_count) begin
      if (update_x_bin == lead_x_bin) begin
        lead_x_count <= update_x_count;
      end else if (x_takes_lead) begin
        lead_x <= update_x;
        lead_x_bin <= update_x_bin;
        lead_x_key <= update_x_key;
        lead_x_count <= update_x_count;
      end
      if (update_y_bin == lead_y_bin) begin
        lead_y_count <= update_y_count;
      end else if (y_takes_lead) begin
        lead_y <= update_y;
        lead_y_bin <= update_y_bin;
        lead_y_key <= update_y_key;
        lead_y_count <= update_y_count;
      end
    end
  end

  // measured and frame pan
  logic measure;

  always_ff @(posedge clk) begin
    if (rst) begin
      measure <= 1'b0;
      meas_pan_x <= '0;
      meas_pan_y <= '0;
      pan_x <= '0;
      pan_y <= '0;
    end else begin
      measure <= update_valid && update_last;
      if (measure) begin
        meas_pan_x <= lead_x;
        meas_pan_y <= lead_y;
      end
      if (frame_go) begin
        pan_x <= cfg_pan_force ? cfg_pan_set_x : meas_pan_x;
        pan_y <= cfg_pan_force ? cfg_pan_set_y : meas_pan_y;
      end
    end
  end

  assign pan_idle = !(win_valid || capture_valid || update_valid || measure);

endmodule
