// APB registers and the register transfer between pclk and clk
// The register file lives on pclk behind one clock gate per register, and a COMMIT
// write copies its frame registers into the committed set through one more gate.
// Values cross only in a four-phase handshake that the core starts between frames:
// the core holds its status while its request is high, and the APB side holds the
// committed set and the new flag while its answer is high. Each side takes the
// other's data only under its synchronized copy of the request or answer, and a
// COMMIT write waits while a transfer is open.
module dme_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        pclk,
  input  logic        prst,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,
  input  logic        frame_req,
  output logic        frame_go,
  output logic        prior_use,
  output logic [2:0]  update_phase,
  input  logic        frame_done,
  input  logic [6:0]  err_pulse,
  input  logic [6:0]  meas_pan_x,
  input  logic [4:0]  meas_pan_y,
  input  logic        pan_idle,
  output logic [9:0]  cfg_width,
  output logic [9:0]  cfg_height,
  output logic [9:0]  cfg_act_x0,
  output logic [9:0]  cfg_act_x1,
  output logic [9:0]  cfg_act_y0,
  output logic [9:0]  cfg_act_y1,
  output logic [7:0]  cfg_pen_spatial,
  output logic [7:0]  cfg_pen_update,
  output logic [7:0]  cfg_pen_temporal,
  output logic [7:0]  cfg_pen_pan,
  output logic [7:0]  cfg_step,
  output logic [7:0]  cfg_gain,
  output logic [3:0]  cfg_shift,
  output logic [7:0]  cfg_alpha,
  output logic [7:0]  cfg_background,
  output logic        cfg_pan_force,
  output logic [6:0]  cfg_pan_set_x,
  output logic [4:0]  cfg_pan_set_y
);

  localparam logic [31:0] ID_VALUE = 32'h444D4501;

  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CTRL        = 10'h001;
  localparam logic [9:0] ADDR_COMMIT      = 10'h002;
  localparam logic [9:0] ADDR_FRAME_SIZE  = 10'h003;
  localparam logic [9:0] ADDR_ACTIVE_X    = 10'h004;
  localparam logic [9:0] ADDR_ACTIVE_Y    = 10'h005;
  localparam logic [9:0] ADDR_PENALTY     = 10'h006;
  localparam logic [9:0] ADDR_STEP        = 10'h007;
  localparam logic [9:0] ADDR_DEPTH       = 10'h008;
  localparam logic [9:0] ADDR_PAN_SET     = 10'h009;
  localparam logic [9:0] ADDR_STATUS      = 10'h00A;
  localparam logic [9:0] ADDR_PAN         = 10'h00B;
  localparam logic [9:0] ADDR_FRAME_COUNT = 10'h00C;
  localparam logic [9:0] ADDR_ERROR       = 10'h00D;
  localparam logic [9:0] ADDR_IRQ_STATUS  = 10'h00E;
  localparam logic [9:0] ADDR_IRQ_ENABLE  = 10'h00F;

  // handshake and crossings

  logic        core_request;
  logic        core_request_sync;
  logic        apb_answer;
  logic        apb_answer_sync;
  logic        core_in_reset;
  logic        core_in_reset_sync;

  // status, held by the core while core_request is high
  logic [15:0] status_frame_count;
  logic [6:0]  status_pan_x;
  logic [4:0]  status_pan_y;
  logic [6:0]  status_error;
  logic        status_enable;
  logic        status_initial;

  // answer, held by the APB side while apb_answer is high
  logic        answer_new;

  // APB reset of the register file, held back under a live answer
  logic        answer_live;
  logic        reset_owed;
  logic        file_reset;

  dme_sync u_request_sync (
    .clk (pclk),
    .d   (core_request),
    .q   (core_request_sync)
  );

  dme_sync u_answer_sync (
    .clk (clk),
    .d   (apb_answer),
    .q   (apb_answer_sync)
  );

  dme_sync u_core_reset_sync (
    .clk (pclk),
    .d   (core_in_reset),
    .q   (core_in_reset_sync)
  );

  // APB access

  logic [9:0] word_address;
  logic       mapped;
  logic       setup_phase;
  logic       waiting;
  logic       access_done;
  logic       write_strobe;
  logic       transfer_open;
  logic       take_status;

  assign word_address = apb_paddr[11:2];
  assign mapped = (word_address[9:4] == '0);
  assign setup_phase = apb_psel && !apb_penable;
  assign waiting = apb_psel && apb_penable && !apb_pready;
  assign access_done = apb_psel && apb_penable && apb_pready;
  assign write_strobe = access_done && apb_pwrite && mapped;
  assign transfer_open = core_request_sync || apb_answer;
  assign take_status = !file_reset && core_request_sync && !apb_answer;

  // While an answer that carries the registers is high, the core may take the committed
  // set at any clk edge. An APB reset in that time is kept owed for both register sets,
  // the commit flag and answer_new until the answer has dropped, and pready stays low
  // until then to keep accesses from seeing the old values. An answer without the
  // registers does not hold the reset back, and an access right after a short reset then
  // completes at once. At power-on an answer left high by the start state drops once the
  // core's reset has cleared the request, and the register file is reset then.
  assign answer_live = apb_answer && answer_new;
  assign file_reset = (prst || reset_owed) && !answer_live;

  always_ff @(posedge pclk) begin
    reset_owed <= (prst || reset_owed) && answer_live;
  end

  // written set and IRQ_ENABLE, one gated clock per register
  logic        written_ctrl_enable;
  logic        written_ctrl_prior_valid;
  logic        written_ctrl_pan_force;
  logic [9:2]  written_size_width;
  logic [9:0]  written_size_height;
  logic [9:0]  written_active_x_first;
  logic [9:0]  written_active_x_end;
  logic [9:0]  written_active_y_first;
  logic [9:0]  written_active_y_end;
  logic [7:0]  written_penalty_spatial;
  logic [7:0]  written_penalty_update;
  logic [7:0]  written_penalty_temporal;
  logic [7:0]  written_penalty_pan;
  logic [7:0]  written_step;
  logic [7:0]  written_depth_gain;
  logic [3:0]  written_depth_shift;
  logic [7:0]  written_depth_alpha;
  logic [7:0]  written_depth_background;
  logic [6:0]  written_pan_set_x;
  logic [4:0]  written_pan_set_y;
  logic [1:0]  irq_enable;

  logic       write_ctrl;
  logic       write_frame_size;
  logic       write_active_x;
  logic       write_active_y;
  logic       write_penalty;
  logic       write_step;
  logic       write_depth;
  logic       write_pan_set;
  logic       write_irq_enable;
  logic       gclk_ctrl;
  logic       gclk_frame_size;
  logic       gclk_active_x;
  logic       gclk_active_y;
  logic       gclk_penalty;
  logic       gclk_step;
  logic       gclk_depth;
  logic       gclk_pan_set;
  logic       gclk_irq_enable;

  assign write_ctrl = write_strobe && (word_address == ADDR_CTRL);
  assign write_frame_size = write_strobe && (word_address == ADDR_FRAME_SIZE);
  assign write_active_x = write_strobe && (word_address == ADDR_ACTIVE_X);
  assign write_active_y = write_strobe && (word_address == ADDR_ACTIVE_Y);
  assign write_penalty = write_strobe && (word_address == ADDR_PENALTY);
  assign write_step = write_strobe && (word_address == ADDR_STEP);
  assign write_depth = write_strobe && (word_address == ADDR_DEPTH);
  assign write_pan_set = write_strobe && (word_address == ADDR_PAN_SET);
  assign write_irq_enable = write_strobe && (word_address == ADDR_IRQ_ENABLE);

  dme_clock_gate u_gate_ctrl (
    .clk (pclk), .en (write_ctrl), .rst (file_reset), .scan_en (scan_en), .gclk (gclk_ctrl)
  );
  dme_clock_gate u_gate_frame_size (
    .clk (pclk), .en (write_frame_size), .rst (file_reset), .scan_en (scan_en), .gclk (gclk_frame_size)
  );
  dme_clock_gate u_gate_active_x (
    .clk (pclk), .en (write_active_x), .rst (file_reset), .scan_en (scan_en), .gclk (gclk_active_x)
  );
  dme_clock_gate u_gate_active_y (
    .clk (pclk), .en (write_active_y), .rst (file_reset), .scan_en (scan_en), .gclk (gclk_active_y)
  );
  dme_clock_gate u_gate_penalty (
    .clk (pclk), .en (write_penalty), .rst (file_reset), .scan_en (scan_en), .gclk (gclk_penalty)
  );
  dme_clock_gate u_gate_step (
    .clk (pclk), .en (write_step), .rst (file_reset), .scan_en (scan_en), .gclk (gclk_step)
  );
  dme_clock_gate u_gate_depth (
    .clk (pclk), .en (write_depth), .rst (file_reset), .scan_en (scan_en), .gclk (gclk_depth)
  );
  dme_clock_gate u_gate_pan_set (
    .clk (pclk), .en (write_pan_set), .rst (file_reset), .scan_en (scan_en), .gclk (gclk_pan_set)
  );
  dme_clock_gate u_gate_irq_enable (
    .clk (pclk), .en (write_irq_enable), .rst (file_reset), .scan_en (scan_en), .gclk (gclk_irq_enable)
  );

  always_ff @(posedge gclk_ctrl) begin
    if (file_reset) begin
      written_ctrl_enable <= 1'b0;
      written_ctrl_prior_valid <= 1'b0;
      written_ctrl_pan_force <= 1'b0;
    end else begin
      written_ctrl_enable <= apb_pwdata[0];
      written_ctrl_prior_valid <= apb_pwdata[1];
      written_ctrl_pan_force <= apb_pwdata[2];
    end
  end

  always_ff @(posedge gclk_frame_size) begin
    if (file_reset) begin
      written_size_width <= 8'd240;
      written_size_height <= 10'd540;
    end else begin
      written_size_width <= apb_pwdata[9:2];
      written_size_height <= apb_pwdata[25:16];
    end
  end

  always_ff @(posedge gclk_active_x) begin
    if (file_reset) begin
      written_active_x_first <= 10'd0;
      written_active_x_end <= 10'd960;
    end else begin
      written_active_x_first <= apb_pwdata[9:0];
      written_active_x_end <= apb_pwdata[25:16];
    end
  end

  always_ff @(posedge gclk_active_y) begin
    if (file_reset) begin
      written_active_y_first <= 10'd0;
      written_active_y_end <= 10'd540;
    end else begin
      written_active_y_first <= apb_pwdata[9:0];
      written_active_y_end <= apb_pwdata[25:16];
    end
  end

  always_ff @(posedge gclk_penalty) begin
    if (file_reset) begin
      written_penalty_spatial <= 8'd0;
      written_penalty_update <= 8'd16;
      written_penalty_temporal <= 8'd8;
      written_penalty_pan <= 8'd12;
    end else begin
      written_penalty_spatial <= apb_pwdata[7:0];
      written_penalty_update <= apb_pwdata[15:8];
      written_penalty_temporal <= apb_pwdata[23:16];
      written_penalty_pan <= apb_pwdata[31:24];
    end
  end

  always_ff @(posedge gclk_step) begin
    if (file_reset) begin
      written_step <= 8'd2;
    end else begin
      written_step <= apb_pwdata[7:0];
    end
  end

  always_ff @(posedge gclk_depth) begin
    if (file_reset) begin
      written_depth_gain <= 8'd16;
      written_depth_shift <= 4'd2;
      written_depth_alpha <= 8'd128;
      written_depth_background <= 8'd0;
    end else begin
      written_depth_gain <= apb_pwdata[7:0];
      written_depth_shift <= apb_pwdata[11:8];
      written_depth_alpha <= apb_pwdata[23:16];
      written_depth_background <= apb_pwdata[31:24];
    end
  end

  always_ff @(posedge gclk_pan_set) begin
    if (file_reset) begin
      written_pan_set_x <= '0;
      written_pan_set_y <= '0;
    end else begin
      written_pan_set_x <= apb_pwdata[6:0];
      written_pan_set_y <= apb_pwdata[12:8];
    end
  end

  always_ff @(posedge gclk_irq_enable) begin
    if (file_reset) begin
      irq_enable <= '0;
    end else begin
      irq_enable <= apb_pwdata[1:0];
    end
  end

  // commit, status and interrupts
  logic        commit_pending;
  logic        running;
  logic [6:0]  measured_pan_x;
  logic [4:0]  measured_pan_y;
  logic [15:0] frame_count;
  logic [6:0]  error_bits;
  logic [1:0]  irq_status;
  logic        transfer_new;
  logic        write_commit;
  logic        write_error;
  logic        write_irq_status;
  logic [6:0]  error_next;
  logic [1:0]  irq_status_next;

  assign transfer_new = commit_pending || status_initial;
  assign write_commit = write_strobe && (word_address == ADDR_COMMIT) && apb_pwdata[0];
  assign write_error = write_strobe && (word_address == ADDR_ERROR);
  assign write_irq_status = write_strobe && (word_address == ADDR_IRQ_STATUS);

  // committed set, the only frame values that cross to the core
  // A COMMIT write waits while a transfer is open, so the set holds still under an
  // answer, apart from a write that completes in the cycle the request is first seen.
  // That copy lands with the rising answer, long before the core can sample it.
  logic        ctrl_enable;
  logic        ctrl_prior_valid;
  logic        ctrl_pan_force;
  logic [9:2]  size_width;
  logic [9:0]  size_height;
  logic [9:0]  active_x_first;
  logic [9:0]  active_x_end;
  logic [9:0]  active_y_first;
  logic [9:0]  active_y_end;
  logic [7:0]  penalty_spatial;
  logic [7:0]  penalty_update;
  logic [7:0]  penalty_temporal;
  logic [7:0]  penalty_pan;
  logic [7:0]  step;
  logic [7:0]  depth_gain;
  logic [3:0]  depth_shift;
  logic [7:0]  depth_alpha;
  logic [7:0]  depth_background;
  logic [6:0]  pan_set_x;
  logic [4:0]  pan_set_y;
  logic        gclk_commit;

  dme_clock_gate u_gate_commit (
    .clk (pclk), .en (write_commit), .rst (file_reset), .scan_en (scan_en), .gclk (gclk_commit)
  );

  always_ff @(posedge gclk_commit) begin
    if (file_reset) begin
      ctrl_enable <= 1'b0;
      ctrl_prior_valid <= 1'b0;
      ctrl_pan_force <= 1'b0;
      size_width <= 8'd240;
      size_height <= 10'd540;
      active_x_first <= 10'd0;
      active_x_end <= 10'd960;
      active_y_first <= 10'd0;
      active_y_end <= 10'd540;
      penalty_spatial <= 8'd0;
      penalty_update <= 8'd16;
      penalty_temporal <= 8'd8;
      penalty_pan <= 8'd12;
      step <= 8'd2;
      depth_gain <= 8'd16;
      depth_shift <= 4'd2;
      depth_alpha <= 8'd128;
      depth_background <= 8'd0;
      pan_set_x <= '0;
      pan_set_y <= '0;
    end else begin
      ctrl_enable <= written_ctrl_enable;
      ctrl_prior_valid <= written_ctrl_prior_valid;
      ctrl_pan_force <= written_ctrl_pan_force;
      size_width <= written_size_width;
      size_height <= written_size_height;
      active_x_first <= written_active_x_first;
      active_x_end <= written_active_x_end;
      active_y_first <= written_active_y_first;
      active_y_end <= written_active_y_end;
      penalty_spatial <= written_penalty_spatial;
      penalty_update <= written_penalty_update;
      penalty_temporal <= written_penalty_temporal;
      penalty_pan <= written_penalty_pan;
      step <= written_step;
      depth_gain <= written_depth_gain;
      depth_shift <= written_depth_shift;
      depth_alpha <= written_depth_alpha;
      depth_background <= written_depth_background;
      pan_set_x <= written_pan_set_x;
      pan_set_y <= written_pan_set_y;
    end
  end

  // The APB reset leaves the answer alone, and the answer falls only after the request,
  // as in any transfer (at power-on the core's reset holds the request low, which clears
  // it). Cleared under a request that was already answered, the answer would rise again
  // after the reset, the core would take the short low as a finished transfer and start
  // another, and from then on request and answer alternate every pclk cycle and every
  // write waits.
  always_ff @(posedge pclk) begin
    if (take_status) begin
      apb_answer <= 1'b1;
    end else if (!core_request_sync) begin
      apb_answer <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (file_reset) begin
      answer_new <= 1'b0;
    end else if (take_status) begin
      answer_new <= transfer_new;
    end
  end

  always_comb begin
    error_next = error_bits;
    irq_status_next = irq_status;
    if (write_error) begin
      error_next = error_next & ~apb_pwdata[6:0];
    end
    if (write_irq_status) begin
      irq_status_next = irq_status_next & ~apb_pwdata[1:0];
    end
    if (take_status) begin
      error_next = error_next | status_error;
      if ((status_frame_count != frame_count) && !status_initial) begin
        irq_status_next[0] = 1'b1;
      end
      if (status_error != '0) begin
        irq_status_next[1] = 1'b1;
      end
    end
  end

  // A write can land in the same cycle as take_status, because pready was given
  // before the request arrived. Setting wins over clearing in that case.
  always_ff @(posedge pclk) begin
    if (file_reset) begin
      commit_pending <= 1'b0;
    end else if (write_commit) begin
      commit_pending <= 1'b1;
    end else if (take_status && transfer_new) begin
      commit_pending <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      running <= 1'b0;
      measured_pan_x <= '0;
      measured_pan_y <= '0;
      frame_count <= '0;
      error_bits <= '0;
      irq_status <= '0;
    end else begin
      error_bits <= error_next;
      irq_status <= irq_status_next;
      if (take_status) begin
        running <= transfer_new ? ctrl_enable : status_enable;
        measured_pan_x <= status_pan_x;
        measured_pan_y <= status_pan_y;
        frame_count <= status_frame_count;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_irq <= 1'b0;
    end else begin
      apb_irq <= |(irq_status & irq_enable);
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (word_address)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_CTRL:        read_value = {29'd0, written_ctrl_pan_force, written_ctrl_prior_valid, written_ctrl_enable};
      ADDR_COMMIT:      read_value = {31'd0, commit_pending};
      ADDR_FRAME_SIZE:  read_value = {6'd0, written_size_height, 6'd0, written_size_width, 2'd0};
      ADDR_ACTIVE_X:    read_value = {6'd0, written_active_x_end, 6'd0, written_active_x_first};
      ADDR_ACTIVE_Y:    read_value = {6'd0, written_active_y_end, 6'd0, written_active_y_first};
      ADDR_PENALTY:     read_value = {written_penalty_pan, written_penalty_temporal, written_penalty_update,
                                      written_penalty_spatial};
      ADDR_STEP:        read_value = {24'd0, written_step};
      ADDR_DEPTH:       read_value = {written_depth_background, written_depth_alpha, 4'd0, written_depth_shift,
                                      written_depth_gain};
      ADDR_PAN_SET:     read_value = {19'd0, written_pan_set_y, 1'b0, written_pan_set_x};
      ADDR_STATUS:      read_value = {29'd0, commit_pending, running, core_in_reset_sync};
      ADDR_PAN:         read_value = {19'd0, measured_pan_y, 1'b0, measured_pan_x};
      ADDR_FRAME_COUNT: read_value = {16'd0, frame_count};
      ADDR_ERROR:       read_value = {25'd0, error_bits};
      ADDR_IRQ_STATUS:  read_value = {30'd0, irq_status};
      ADDR_IRQ_ENABLE:  read_value = {30'd0, irq_enable};
      default:          read_value = '0;
    endcase
  end

  // APB outputs leave flip-flops
  // pready is decided one cycle ahead, in the setup phase or a wait cycle. Only a
  // COMMIT write waits for an open transfer, since other writes reach the written set.
  always_ff @(posedge pclk) begin
    if (prst || reset_owed) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else if (setup_phase || waiting) begin
      apb_pready <= !(apb_pwrite && (word_address == ADDR_COMMIT) && transfer_open);
      apb_pslverr <= !mapped;
      apb_prdata <= apb_pwrite ? 32'd0 : read_value;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end
  end

  // core side

  typedef enum logic [2:0] {
    CORE_START,
    CORE_REQUEST,
    CORE_RELEASE,
    CORE_RUN,
    CORE_END
  } core_state_t;

  core_state_t core_state;
  logic        core_enable;
  logic        core_prior_valid;
  logic        initial_pending;
  logic        frame_completed;
  logic [15:0] core_frame_count;
  logic [6:0]  error_collect;
  logic        frame_finished;
  logic [9:2]  core_width;
  logic [5:0]  restart_count;
  logic        restart_ready;
  logic        start_request;

  assign cfg_width = {core_width, 2'b00};

  always_ff @(posedge clk) begin
    core_in_reset <= rst;
  end

  // A core reset can cut a transfer short. We keep the request low for 64 cycles after
  // the reset (72 ns, about seven pclk periods), so that the APB side surely sees it fall,
  // and until any answer to the old request has gone. Otherwise that answer can complete
  // the new request.
  always_ff @(posedge clk) begin
    if (rst) begin
      restart_count <= '0;
    end else if (!restart_ready) begin
      restart_count <= restart_count + 6'd1;
    end
  end

  assign restart_ready = &restart_count;
  assign start_request = (core_state == CORE_START) && restart_ready && !apb_answer_sync;

  // frame_done comes from gates outside, so it is registered before the counter
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_finished <= 1'b0;
    end else begin
      frame_finished <= frame_done;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      core_state <= CORE_START;
      core_request <= 1'b0;
      frame_go <= 1'b0;
      prior_use <= 1'b0;
      update_phase <= '0;
      initial_pending <= 1'b1;
      status_frame_count <= '0;
      status_pan_x <= '0;
      status_pan_y <= '0;
      status_error <= '0;
      status_enable <= 1'b0;
      status_initial <= 1'b1;
    end else begin
      frame_go <= 1'b0;
      case (core_state)
        CORE_START: begin
          if (start_request) begin
            core_request <= 1'b1;
            status_frame_count <= core_frame_count;
            status_pan_x <= meas_pan_x;
            status_pan_y <= meas_pan_y;
            status_error <= error_collect | err_pulse;
            status_enable <= core_enable;
            status_initial <= initial_pending;
            core_state <= CORE_REQUEST;
          end
        end
        CORE_REQUEST: begin
          if (apb_answer_sync) begin
            core_request <= 1'b0;
            core_state <= CORE_RELEASE;
          end
        end
        CORE_RELEASE: begin
          if (!apb_answer_sync) begin
            initial_pending <= 1'b0;
            if (core_enable) begin
              frame_go <= 1'b1;
              prior_use <= core_prior_valid && frame_completed;
              update_phase <= core_frame_count[2:0];
              core_state <= CORE_RUN;
            end else begin
              core_state <= CORE_START;
            end
          end
        end
        CORE_RUN: begin
          if (frame_finished) begin
            core_state <= CORE_END;
          end
        end
        CORE_END: begin
          if (frame_req && pan_idle) begin
            core_state <= CORE_START;
          end
        end
        default: begin
          core_state <= CORE_START;
        end
      endcase
    end
  end

  // frame count and errors since the last transfer
  always_ff @(posedge clk) begin
    if (rst) begin
      core_frame_count <= '0;
      frame_completed <= 1'b0;
      error_collect <= '0;
    end else begin
      if (frame_finished) begin
        core_frame_count <= core_frame_count + 16'd1;
        frame_completed <= 1'b1;
      end
      if (start_request) begin
        error_collect <= '0;
      end else begin
        error_collect <= error_collect | err_pulse;
      end
    end
  end

  // values taken from the answer
  logic take_values;

  assign take_values = (core_state == CORE_REQUEST) && apb_answer_sync && answer_new;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_enable <= 1'b0;
      core_prior_valid <= 1'b0;
      cfg_pan_force <= 1'b0;
      core_width <= 8'd240;
      cfg_height <= 10'd540;
      cfg_act_x0 <= 10'd0;
      cfg_act_x1 <= 10'd960;
      cfg_act_y0 <= 10'd0;
      cfg_act_y1 <= 10'd540;
      cfg_pen_spatial <= 8'd0;
      cfg_pen_update <= 8'd16;
      cfg_pen_temporal <= 8'd8;
      cfg_pen_pan <= 8'd12;
      cfg_step <= 8'd2;
      cfg_gain <= 8'd16;
      cfg_shift <= 4'd2;
      cfg_alpha <= 8'd128;
      cfg_background <= 8'd0;
      cfg_pan_set_x <= '0;
      cfg_pan_set_y <= '0;
    end else if (take_values) begin
      core_enable <= ctrl_enable;
      core_prior_valid <= ctrl_prior_valid;
      cfg_pan_force <= ctrl_pan_force;
      core_width <= size_width;
      cfg_height <= size_height;
      cfg_act_x0 <= active_x_first;
      cfg_act_x1 <= active_x_end;
      cfg_act_y0 <= active_y_first;
      cfg_act_y1 <= active_y_end;
      cfg_pen_spatial <= penalty_spatial;
      cfg_pen_update <= penalty_update;
      cfg_pen_temporal <= penalty_temporal;
      cfg_pen_pan <= penalty_pan;
      cfg_step <= step;
      cfg_gain <= depth_gain;
      cfg_shift <= depth_shift;
      cfg_alpha <= depth_alpha;
      cfg_background <= depth_background;
      cfg_pan_set_x <= pan_set_x;
      cfg_pan_set_y <= pan_set_y;
    end
  end

endmodule
