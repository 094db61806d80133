// Pan histograms, running mode and the frame's pan
// The vectors of active blocks are counted in 97 vx bins and 25 vy bins. Each count
// passes a read stage and a write stage, where the incremented count is also compared
// with the leading bin's, so the mode is known once the frame's last vector has been
// counted. Every bin sits behind its own clock gate, and the bins share the one
// incremented count as their data input.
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

  // capture, tie-break key and the same-bin flags
  // The key is 2|v| for v >= 0 and 2|v| - 1 for v < 0, so the smaller key wins a tie.
  // A count that follows a count of the same bin in the next cycle takes the
  // written value straight from the write stage, which same_x and same_y select.
  logic       capture_valid;
  logic       capture_count;
  logic       capture_last;
  logic [6:0] capture_x;
  logic [4:0] capture_y;
  logic [6:0] capture_x_key;
  logic [4:0] capture_y_key;
  logic       same_x;
  logic       same_y;

  logic [5:0] magnitude_x;
  logic [3:0] magnitude_y;
  logic       in_range;
  logic       counted;

  always_comb begin
    magnitude_x = win_x[6] ? 6'(-win_x) : win_x[5:0];
    magnitude_y = win_y[4] ? 4'(-win_y) : win_y[3:0];
    in_range = ($signed(win_x) >= -7'sd48) && ($signed(win_x) <= 7'sd48)
               && ($signed(win_y) >= -5'sd12) && ($signed(win_y) <= 5'sd12);
    counted = win_valid && win_active && in_range;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
      capture_count <= 1'b0;
      capture_last <= 1'b0;
      capture_x <= '0;
      capture_y <= '0;
      capture_x_key <= '0;
      capture_y_key <= '0;
      same_x <= 1'b0;
      same_y <= 1'b0;
    end else begin
      capture_valid <= win_valid;
      capture_count <= counted;
      capture_last <= win_valid && win_last;
      same_x <= counted && capture_count && (win_x == capture_x);
      same_y <= counted && capture_count && (win_y == capture_y);
      if (win_valid) begin
        capture_x <= win_x;
        capture_y <= win_y;
        capture_x_key <= {magnitude_x, 1'b0} - 7'(win_x[6]);
        capture_y_key <= {magnitude_y, 1'b0} - 5'(win_y[4]);
      end
    end
  end

  // bins, indexed by the vector's own two's-complement pattern
  logic [COUNT_BITS-1:0] x_counts [X_BINS];
  logic [COUNT_BITS-1:0] y_counts [Y_BINS];
  logic                  update_count;
  logic [6:0]            update_x;
  logic [4:0]            update_y;
  logic [COUNT_BITS-1:0] new_x_count;
  logic [COUNT_BITS-1:0] new_y_count;

  for (genvar bin = 0; bin < X_BINS; bin++) begin : g_x_bin
    localparam logic [6:0] VALUE = 7'(bin - 48);
    logic                  gated_clk;
    logic [COUNT_BITS-1:0] count;

    dme_clock_gate u_gate (
      .clk     (clk),
      .en      (frame_go || (update_count && (update_x == VALUE))),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst || frame_go) begin
        count <= '0;
      end else begin
        count <= new_x_count;
      end
    end

    assign x_counts[bin] = count;
  end

  for (genvar bin = 0; bin < Y_BINS; bin++) begin : g_y_bin
    localparam logic [4:0] VALUE = 5'(bin - 12);
    logic                  gated_clk;
    logic [COUNT_BITS-1:0] count;

    dme_clock_gate u_gate (
      .clk     (clk),
      .en      (frame_go || (update_count && (update_y == VALUE))),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst || frame_go) begin
        count <= '0;
      end else begin
        count <= new_y_count;
      end
    end

    assign y_counts[bin] = count;
  end

  // read
  logic                  update_valid;
  logic                  update_last;
  logic [6:0]            update_x_key;
  logic [4:0]            update_y_key;
  logic [COUNT_BITS-1:0] update_x_count;
  logic [COUNT_BITS-1:0] update_y_count;
  logic [COUNT_BITS-1:0] read_x_count;
  logic [COUNT_BITS-1:0] read_y_count;

  always_comb begin
    read_x_count = '0;
    for (int bin = 0; bin < X_BINS; bin++) begin
      if (capture_x == 7'(bin - 48)) begin
        read_x_count = x_counts[bin];
      end
    end
    read_y_count = '0;
    for (int bin = 0; bin < Y_BINS; bin++) begin
      if (capture_y == 5'(bin - 12)) begin
        read_y_count = y_counts[bin];
      end
    end
    if (same_x) begin
      read_x_count = new_x_count;
    end
    if (same_y) begin
      read_y_count = new_y_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
      update_count <= 1'b0;
      update_last <= 1'b0;
      update_x <= '0;
      update_y <= '0;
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
        update_x_key <= capture_x_key;
        update_y_key <= capture_y_key;
        update_x_count <= read_x_count;
        update_y_count <= read_y_count;
      end
    end
  end

  // write and running mode
  logic [6:0]            lead_x;
  logic [6:0]            lead_x_key;
  logic [COUNT_BITS-1:0] lead_x_count;
  logic [4:0]            lead_y;
  logic [4:0]            lead_y_key;
  logic [COUNT_BITS-1:0] lead_y_count;
  logic                  x_takes_lead;
  logic                  y_takes_lead;

  always_comb begin
    new_x_count = update_x_count + 1'b1;
    new_y_count = update_y_count + 1'b1;
    x_takes_lead = (new_x_count > lead_x_count)
                   || ((new_x_count == lead_x_count) && (update_x_key < lead_x_key));
    y_takes_lead = (new_y_count > lead_y_count)
                   || ((new_y_count == lead_y_count) && (update_y_key < lead_y_key));
  end

  always_ff @(posedge clk) begin
    if (rst || frame_go) begin
      lead_x <= '0;
      lead_x_key <= '0;
      lead_x_count <= '0;
      lead_y <= '0;
      lead_y_key <= '0;
      lead_y_count <= '0;
    end else if (update_count) begin
      if (update_x == lead_x) begin
        lead_x_count <= new_x_count;
      end else if (x_takes_lead) begin
        lead_x <= update_x;
        lead_x_key <= update_x_key;
        lead_x_count <= new_x_count;
      end
      if (update_y == lead_y) begin
        lead_y_count <= new_y_count;
      end else if (y_takes_lead) begin
        lead_y <= update_y;
        lead_y_key <= update_y_key;
        lead_y_count <= new_y_count;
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
