// Record rows: prior records in, new records out, predictor fetch
// Prior records arrive on pr two to a beat and are written a word at a time into
// u_prior_0 (even rows) or u_prior_1 (odd rows), each word only after the search has
// read what it replaces. A frame without prior records drains pr instead and keeps
// the first sof beat of a later frame for the next one. Before each block starts we
// read its previous depth and its below vector from these SRAMs and its above-right
// vector from u_above, which holds the current frame's row above. Block records leave
// on nr two to a beat through a queue, an output register and a skid register, like
// the depth output.
module dme_rec (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        frame_go,
  input  logic        prior_use,
  input  logic [9:0]  cfg_width,
  input  logic [9:0]  cfg_height,
  input  logic        pr_valid,
  output logic        pr_ready,
  input  logic        pr_sof,
  input  logic [63:0] pr_data,
  input  logic [3:0]  pr_frame,
  output logic        pr_held,
  output logic [3:0]  pr_number,
  input  logic        pr_skip,
  input  logic        frame_aligned,
  input  logic [3:0]  frame_number,
  output logic        nr_valid,
  input  logic        nr_ready,
  output logic        nr_sof,
  output logic [63:0] nr_data,
  output logic [3:0]  nr_frame,
  input  logic        next_valid,
  input  logic [9:0]  next_row,
  input  logic [9:0]  next_col,
  input  logic        blk_start,
  output logic        pred_ready,
  output logic [6:0]  pred_above_x,
  output logic [4:0]  pred_above_y,
  output logic [6:0]  pred_below_x,
  output logic [4:0]  pred_below_y,
  input  logic        win_valid,
  input  logic        win_active,
  input  logic        win_last,
  input  logic [6:0]  win_x,
  input  logic [4:0]  win_y,
  input  logic [9:0]  win_row,
  input  logic [9:0]  win_col,
  output logic [7:0]  prev_depth,
  input  logic        dep_valid,
  input  logic [31:0] dep_record,
  input  logic        dp_room,
  output logic        err_pr_missing,
  output logic        err_pr_extra
);

  localparam int QUEUE_DEPTH = 4;
  localparam int CREDIT_BITS = 4;

  // frame geometry
  logic [9:0] last_col;
  logic [9:0] last_row;
  logic [7:0] last_word;
  logic [8:0] last_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_col <= '0;
      last_row <= '0;
      last_word <= '0;
      last_beat <= '0;
    end else begin
      last_col <= cfg_width - 10'd1;
      last_row <= cfg_height - 10'd1;
      last_word <= cfg_width[9:2] - 8'd1;
      last_beat <= cfg_width[9:1] - 9'd1;
    end
  end

  // fetch state, declared early for the write arbitration
  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_READ,
    FETCH_DATA,
    FETCH_DONE
  } fetch_state_t;

  fetch_state_t fetch_state;
  logic         fetch_read;
  logic [9:0]   fetch_row;
  logic [9:0]   fetch_col;
  logic [9:0]   fetch_row_ahead;

  assign fetch_read = (fetch_state == FETCH_READ);

  // pr input
  // The two-entry buffer has a fixed slot for the even and the odd beat of a word,
  // so a full buffer is a whole SRAM word. The sof beat of a frame lands in the even
  // slot and is held there, with pr_ready low, until the frame's streams are lined up.
  logic        pr_enabled;
  logic        pr_draining;
  logic        pr_hunting;
  logic        pr_quiet;
  logic [9:0]  port_row;
  logic [8:0]  port_beat;
  logic        port_last;
  logic        even_valid;
  logic        odd_valid;
  logic [63:0] even_data;
  logic [63:0] odd_data;
  logic        take;
  logic        drop;
  logic        store;
  logic        word_write;
  logic        even_valid_next;
  logic        odd_valid_next;
  logic        pr_enabled_next;
  logic        draining_next;
  logic        held_next;
  logic        held_kept;
  logic        ready_idle;
  logic        ready_stored;
  logic        frame_end;
  logic        drain_skip;
  logic        restart;
  logic [3:0]  drain_lead;
  logic        drain_ahead;

  assign port_last = (port_row == last_row) && (port_beat == last_beat);
  assign take = pr_valid && pr_ready;
  assign drop = take && pr_hunting && !pr_sof;
  assign store = take && !drop;
  assign frame_end = win_valid && win_last;
  assign restart = pr_skip || drain_skip;

  always_comb begin
    even_valid_next = even_valid || (store && !port_beat[0]);
    odd_valid_next = odd_valid || (store && port_beat[0]);
    if (word_write) begin
      even_valid_next = 1'b0;
      odd_valid_next = 1'b0;
    end
    pr_enabled_next = pr_enabled && !(store && port_last);
    draining_next = (pr_draining || (frame_aligned && !prior_use)) && !frame_end;
    held_kept = pr_held && !(frame_aligned && prior_use);
    held_next = held_kept || (store && pr_hunting);
  end

  // next pr_ready without and with a stored beat
  // pr_valid and pr_sof only select between the two, so they stay off the slot enables,
  // which fan out to 64 flip-flops.
  always_comb begin
    ready_idle = (pr_enabled || draining_next) && !held_kept && !(even_valid && odd_valid && !word_write);
    ready_stored = ((pr_enabled && !port_last) || draining_next) && !held_kept && !pr_hunting
                   && !((even_valid || !port_beat[0]) && (odd_valid || port_beat[0]) && !word_write);
  end

  always_ff @(posedge clk) begin
    if (store && !port_beat[0]) begin
      even_data <= pr_data;
    end
    if (store && port_beat[0]) begin
      odd_data <= pr_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pr_number <= '0;
    end else if (store && pr_hunting) begin
      pr_number <= pr_frame;
    end
  end

  // drain without prior records
  // A held sof beat whose number is not ahead of the frame's is dropped with the rest
  // of its frame. The compare is registered to keep it off the pr_ready path, so
  // drain_skip comes a cycle after the beat is held.
  assign drain_lead = pr_number - frame_number;
  assign drain_ahead = (drain_lead != 4'd0) && !drain_lead[3];

  always_ff @(posedge clk) begin
    if (rst || frame_go) begin
      drain_skip <= 1'b0;
    end else begin
      drain_skip <= pr_draining && pr_held && !drain_skip && !drain_ahead;
    end
  end

  // A held beat outlives frame_go, because a frame without prior records may hold
  // the next frame's sof beat. The quiet flag marks a frame that is being dropped and
  // stays set across a frame end, so that its beats never count as missing sof.
  always_ff @(posedge clk) begin
    if (rst) begin
      pr_enabled <= 1'b0;
      pr_draining <= 1'b0;
      pr_hunting <= 1'b0;
      pr_quiet <= 1'b0;
      pr_held <= 1'b0;
      pr_ready <= 1'b0;
      port_row <= '0;
      port_beat <= '0;
      even_valid <= 1'b0;
      odd_valid <= 1'b0;
      err_pr_missing <= 1'b0;
      err_pr_extra <= 1'b0;
    end else if (frame_go) begin
      pr_enabled <= prior_use;
      pr_draining <= 1'b0;
      pr_ready <= 1'b0;
      if (!pr_held) begin
        pr_hunting <= 1'b1;
        port_row <= '0;
        port_beat <= '0;
        even_valid <= 1'b0;
        odd_valid <= 1'b0;
      end
      err_pr_missing <= 1'b0;
      err_pr_extra <= 1'b0;
    end else if (restart) begin
      pr_draining <= draining_next;
      pr_hunting <= 1'b1;
      pr_quiet <= 1'b1;
      pr_held <= 1'b0;
      pr_ready <= pr_enabled || draining_next;
      port_row <= '0;
      port_beat <= '0;
      even_valid <= 1'b0;
      odd_valid <= 1'b0;
      err_pr_missing <= 1'b0;
      err_pr_extra <= 1'b0;
    end else begin
      pr_enabled <= pr_enabled_next;
      pr_draining <= draining_next;
      pr_held <= held_next;
      pr_ready <= store ? ready_stored : ready_idle;
      even_valid <= even_valid_next;
      odd_valid <= odd_valid_next;
      err_pr_missing <= drop && !pr_quiet && !pr_draining;
      err_pr_extra <= take && !pr_hunting && pr_sof;
      if (drop && pr_draining) begin
        pr_quiet <= 1'b1;
      end
      if (store && pr_hunting) begin
        pr_hunting <= 1'b0;
        pr_quiet <= 1'b0;
      end
      if (store) begin
        if (port_beat == last_beat) begin
          port_beat <= '0;
          port_row <= port_row + 10'd1;
        end else begin
          port_beat <= port_beat + 9'd1;
        end
      end
    end
  end

  // prior word writes
  // Word w of row R replaces row R-2, which is read for the last time by the fetch
  // of block (R-2, 4w+3). fetch_row_ahead is the last fetched row plus two.
  logic [9:0] write_row;
  logic [7:0] write_word;
  logic       write_allowed;

  assign word_write = even_valid && odd_valid && write_allowed && !fetch_read;

  always_ff @(posedge clk) begin
    if (rst || frame_go) begin
      write_row <= '0;
      write_word <= '0;
      write_allowed <= 1'b0;
    end else begin
      write_allowed <= (fetch_row_ahead > write_row)
                       || ((fetch_row_ahead == write_row) && (fetch_col >= {write_word, 2'b11}));
      if (word_write) begin
        if (write_word == last_word) begin
          write_word <= '0;
          write_row <= write_row + 10'd1;
        end else begin
          write_word <= write_word + 8'd1;
        end
      end
    end
  end

  // above-row collection and write
  logic [47:0] collect;
  logic [63:0] above_wdata;
  logic        above_write;
  logic [7:0]  above_write_address;
  logic [9:0]  above_write_row;
  logic        above_busy;
  logic [9:0]  above_row_ahead;
  logic [7:0]  above_word;

  assign above_busy = win_valid && (win_col[1:0] == 2'd3);
  assign above_wdata = {4'd0, collect[47:36], 4'd0, collect[35:24], 4'd0, collect[23:12], 4'd0, collect[11:0]};

  always_ff @(posedge clk) begin
    if (win_valid) begin
      case (win_col[1:0])
        2'd0: collect[11:0] <= {win_x, win_y};
        2'd1: collect[23:12] <= {win_x, win_y};
        2'd2: collect[35:24] <= {win_x, win_y};
        default: collect[47:36] <= {win_x, win_y};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      above_write <= 1'b0;
      above_write_address <= '0;
      above_write_row <= '0;
    end else begin
      above_write <= above_busy;
      if (above_busy) begin
        above_write_address <= win_col[9:2];
        above_write_row <= win_row;
      end
    end
  end

  // last written word of u_above, as (row + 1, word)
  always_ff @(posedge clk) begin
    if (rst || frame_go) begin
      above_row_ahead <= '0;
      above_word <= 8'hFF;
    end else if (above_write) begin
      above_row_ahead <= above_write_row + 10'd1;
      above_word <= above_write_address;
    end
  end

  // fetch for the next block
  logic [9:0] above_col;
  logic       above_needed;
  logic       above_ready;
  logic       below_needed;
  logic [9:0] need_row;
  logic       prior_ready;
  logic       new_block;
  logic       above_ready_seen;
  logic       prior_ready_seen;
  logic       new_block_seen;
  logic       fetch_issue;
  logic       fetch_above;
  logic       fetch_below;
  logic       fetch_prior;
  logic       fetch_parity;
  logic [1:0] fetch_select;
  logic [1:0] above_select;
  logic [7:0] prior_address;
  logic [7:0] above_address;

  always_comb begin
    above_col = next_col + 10'd1;
    above_needed = (next_row != '0) && (next_col != last_col);
    above_ready = !above_needed
                  || (next_row < above_row_ahead)
                  || ((next_row == above_row_ahead) && (above_col[9:2] <= above_word));
    below_needed = prior_use && (next_row != last_row);
    need_row = below_needed ? (next_row + 10'd1) : next_row;
    prior_ready = !prior_use
                  || (need_row < write_row)
                  || ((need_row == write_row) && (next_col[9:2] < write_word));
    new_block = (next_row != fetch_row) || (next_col != fetch_col);
    fetch_issue = (fetch_state == FETCH_IDLE) && next_valid && !blk_start && !frame_go
                  && new_block_seen && above_ready_seen && prior_ready_seen && !above_busy;
  end

  // The readiness checks are registered to keep them off the issue path, which
  // costs a cycle per fetch. A stale result can only delay a fetch, because write
  // progress only moves forward and next_* changes only after blk_start.
  always_ff @(posedge clk) begin
    if (rst || frame_go || blk_start) begin
      above_ready_seen <= 1'b0;
      prior_ready_seen <= 1'b0;
      new_block_seen <= 1'b0;
    end else begin
      above_ready_seen <= above_ready;
      prior_ready_seen <= prior_ready;
      new_block_seen <= new_block;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_go) begin
      fetch_state <= FETCH_IDLE;
      fetch_row <= 10'h3FF;
      fetch_col <= 10'h3FF;
      fetch_row_ahead <= 10'd1;
      fetch_above <= 1'b0;
      fetch_below <= 1'b0;
      fetch_prior <= 1'b0;
      fetch_parity <= 1'b0;
      fetch_select <= '0;
      above_select <= '0;
      prior_address <= '0;
      above_address <= '0;
    end else begin
      case (fetch_state)
        FETCH_IDLE: begin
          if (fetch_issue) begin
            fetch_state <= FETCH_READ;
            fetch_row <= next_row;
            fetch_col <= next_col;
            fetch_row_ahead <= next_row + 10'd2;
            fetch_above <= above_needed;
            fetch_below <= below_needed;
            fetch_prior <= prior_use;
            fetch_parity <= next_row[0];
            fetch_select <= next_col[1:0];
            above_select <= above_col[1:0];
            prior_address <= next_col[9:2];
            above_address <= above_col[9:2];
          end
        end
        FETCH_READ: begin
          fetch_state <= FETCH_DATA;
        end
        FETCH_DATA: begin
          fetch_state <= FETCH_DONE;
        end
        default: begin
          if (blk_start) begin
            fetch_state <= FETCH_IDLE;
          end
        end
      endcase
    end
  end

  // record SRAMs
  logic         prior_enable_0;
  logic         prior_enable_1;
  logic         prior_write_0;
  logic         prior_write_1;
  logic [7:0]   prior_sram_address;
  logic [127:0] prior_wdata;
  logic [127:0] prior_rdata_0;
  logic [127:0] prior_rdata_1;
  logic         above_enable;
  logic [7:0]   above_sram_address;
  logic [63:0]  above_rdata;

  always_comb begin
    prior_write_0 = word_write && !write_row[0];
    prior_write_1 = word_write && write_row[0];
    prior_enable_0 = (fetch_read && fetch_prior) || prior_write_0;
    prior_enable_1 = (fetch_read && fetch_prior) || prior_write_1;
    prior_sram_address = fetch_read ? prior_address : write_word;
    prior_wdata = {odd_data, even_data};
    above_enable = above_write || (fetch_read && fetch_above);
    above_sram_address = above_write ? above_write_address : above_address;
  end

  dme_sram_256x128 u_prior_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (prior_enable_0),
    .we      (prior_write_0),
    .addr    (prior_sram_address),
    .wdata   (prior_wdata),
    .rdata   (prior_rdata_0)
  );

  dme_sram_256x128 u_prior_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (prior_enable_1),
    .we      (prior_write_1),
    .addr    (prior_sram_address),
    .wdata   (prior_wdata),
    .rdata   (prior_rdata_1)
  );

  dme_sram_256x64 u_above (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (above_enable),
    .we      (above_write),
    .addr    (above_sram_address),
    .wdata   (above_wdata),
    .rdata   (above_rdata)
  );

  // fetched values
  // Read data is valid only in the cycle after the read, so it is taken there.
  logic [127:0] row_word;
  logic [127:0] below_word;
  logic [31:0]  row_record;
  logic [31:0]  below_record;
  logic [15:0]  above_vector;
  logic [7:0]   fetched_depth;

  always_comb begin
    row_word = fetch_parity ? prior_rdata_1 : prior_rdata_0;
    below_word = fetch_parity ? prior_rdata_0 : prior_rdata_1;
    case (fetch_select)
      2'd0: begin
        row_record = row_word[31:0];
        below_record = below_word[31:0];
      end
      2'd1: begin
        row_record = row_word[63:32];
        below_record = below_word[63:32];
      end
      2'd2: begin
        row_record = row_word[95:64];
        below_record = below_word[95:64];
      end
      default: begin
        row_record = row_word[127:96];
        below_record = below_word[127:96];
      end
    endcase
    case (above_select)
      2'd0: above_vector = above_rdata[15:0];
      2'd1: above_vector = above_rdata[31:16];
      2'd2: above_vector = above_rdata[47:32];
      default: above_vector = above_rdata[63:48];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetched_depth <= '0;
      pred_above_x <= '0;
      pred_above_y <= '0;
      pred_below_x <= '0;
      pred_below_y <= '0;
    end else if (fetch_state == FETCH_DATA) begin
      fetched_depth <= fetch_prior ? row_record[31:24] : 8'd0;
      pred_below_x <= fetch_below ? below_record[11:5] : 7'd0;
      pred_below_y <= fetch_below ? below_record[4:0] : 5'd0;
      pred_above_x <= fetch_above ? above_vector[11:5] : 7'd0;
      pred_above_y <= fetch_above ? above_vector[4:0] : 5'd0;
    end
  end

  // previous depths from block start to result
  logic [7:0] depth_queue [QUEUE_DEPTH];
  logic [1:0] depth_write;
  logic [1:0] depth_read;
  logic [2:0] depth_count;

  assign prev_depth = depth_queue[depth_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        depth_queue[entry] <= '0;
      end
      depth_write <= '0;
      depth_read <= '0;
      depth_count <= '0;
    end else begin
      if (blk_start) begin
        depth_queue[depth_write] <= fetched_depth;
        depth_write <= depth_write + 2'd1;
      end
      if (win_valid) begin
        depth_read <= depth_read + 2'd1;
      end
      depth_count <= depth_count + 3'(blk_start) - 3'(win_valid);
    end
  end

  // predictors ready
  logic fetched_next;
  logic nr_room;

  assign fetched_next = (fetch_state == FETCH_DATA) || ((fetch_state == FETCH_DONE) && !blk_start);

  always_ff @(posedge clk) begin
    if (rst || frame_go) begin
      pred_ready <= 1'b0;
    end else begin
      pred_ready <= fetched_next && !blk_start && nr_room && dp_room
                    && (depth_count < 3'(QUEUE_DEPTH));
    end
  end

  // nr packing, two records a beat
  logic        half_valid;
  logic        half_clk;
  logic [31:0] half_record;
  logic        pack_first;
  logic        push;
  logic [68:0] push_beat;

  assign push = dep_valid && half_valid;
  assign push_beat = {frame_number, pack_first, dep_record, half_record};

  dme_clock_gate u_half_gate (
    .clk     (clk),
    .en      (dep_valid && !half_valid),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_record <= dep_record;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half_valid <= 1'b0;
      pack_first <= 1'b0;
    end else begin
      if (dep_valid) begin
        half_valid <= !half_valid;
      end
      if (frame_go) begin
        pack_first <= 1'b1;
      end else if (push) begin
        pack_first <= 1'b0;
      end
    end
  end

  // nr queue, one clock gate per entry
  logic [68:0] queue [QUEUE_DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  queue_count;
  logic        pop;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic        entry_clk;
    logic [68:0] beat;

    dme_clock_gate u_gate (
      .clk     (clk),
      .en      (push && (write_pointer == 2'(entry))),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= push_beat;
    end

    assign queue[entry] = beat;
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
  logic        skid_valid;
  logic [68:0] skid_beat;
  logic        output_load;

  assign pop = (queue_count != 3'd0) && !skid_valid;
  assign output_load = !nr_valid || nr_ready;

  always_ff @(posedge clk) begin
    if (pop) begin
      skid_beat <= queue[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      nr_valid <= 1'b0;
      nr_sof <= 1'b0;
      nr_data <= '0;
      nr_frame <= '0;
      skid_valid <= 1'b0;
    end else begin
      if (output_load) begin
        nr_valid <= skid_valid || pop;
        if (skid_valid) begin
          {nr_frame, nr_sof, nr_data} <= skid_beat;
        end else if (pop) begin
          {nr_frame, nr_sof, nr_data} <= queue[read_pointer];
        end
        skid_valid <= 1'b0;
      end else if (pop) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // room for every started block plus one
  // credit = 2 * free entries - blocks started and not yet queued
  logic [CREDIT_BITS-1:0] credit;
  logic [CREDIT_BITS-1:0] credit_next;

  always_comb begin
    credit_next = credit;
    if (blk_start) begin
      credit_next = credit_next - 1'b1;
    end
    if (pop) begin
      credit_next = credit_next + CREDIT_BITS'(2);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= CREDIT_BITS'(2 * QUEUE_DEPTH);
      nr_room <= 1'b1;
    end else begin
      credit <= credit_next;
      nr_room <= (credit_next != '0);
    end
  end

endmodule
