// Current window: cw input and the two 8x8 window buffers
// The frame's sof beat waits at the head of the input buffer, with cw_ready low,
// until the control has lined up the frame numbers of the streams. One buffer
// fills from cw while the other is searched, and they trade places when
// the filling one holds a whole window and the searched one has been read for the
// last time. Each buffer is written one row pair at a time through its own clock
// gate. For every reference read we give the four rows of the same row group in
// the order of the line banks, so row j of the window meets the line it matches.
module dme_cwin (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             frame_go,
  input  logic [9:0]       cfg_width,
  input  logic [9:0]       cfg_height,
  input  logic             cw_valid,
  output logic             cw_ready,
  input  logic             cw_sof,
  input  logic [127:0]     cw_data,
  input  logic [3:0]       cw_frame,
  output logic             cw_held,
  output logic [3:0]       cw_number,
  input  logic             cw_skip,
  input  logic             frame_aligned,
  output logic             err_cw_missing,
  output logic             err_cw_extra,
  output logic             window_ok,
  input  logic             blk_start,
  input  logic             addr_valid,
  input  logic [1:0]       addr_pred,
  input  logic             addr_group,
  input  logic [1:0]       addr_phase,
  output logic [3:0][63:0] cur_rows
);

  // cw input buffer
  logic         accept;
  logic         drop;
  logic         push;
  logic         pop;
  logic         hunting;
  logic         skipping;
  logic         held_next;
  logic         taking;
  logic         taking_next;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         write_slot;
  logic         read_slot;
  logic [127:0] entry_0;
  logic [127:0] entry_1;
  logic [127:0] head;
  logic [1:0]   in_beat;
  logic [9:0]   in_col;
  logic [9:0]   in_row;
  logic         in_last;

  assign accept = cw_valid && cw_ready;
  assign drop = accept && hunting && !cw_sof;
  assign push = accept && !drop;
  assign in_last = (in_beat == 2'd3) && (in_col == cfg_width - 10'd1) && (in_row == cfg_height - 10'd1);
  assign head = read_slot ? entry_1 : entry_0;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
    taking_next = taking && !(push && in_last);
    held_next = (cw_held && !frame_aligned && !cw_skip) || (push && hunting);
  end

  always_ff @(posedge clk) begin
    if (push && !write_slot) begin
      entry_0 <= cw_data;
    end
    if (push && write_slot) begin
      entry_1 <= cw_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cw_number <= '0;
    end else if (push && hunting) begin
      cw_number <= cw_frame;
    end
  end

  // A skip empties the buffer and hunts for the next sof beat. The beats dropped on
  // the way belong to the discarded frame, so they are not counted as missing sof.
  always_ff @(posedge clk) begin
    if (rst) begin
      cw_ready <= 1'b0;
      hunting <= 1'b0;
      skipping <= 1'b0;
      cw_held <= 1'b0;
      taking <= 1'b0;
      count <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      in_beat <= '0;
      in_col <= '0;
      in_row <= '0;
      err_cw_missing <= 1'b0;
      err_cw_extra <= 1'b0;
    end else if (frame_go || cw_skip) begin
      cw_ready <= 1'b1;
      hunting <= 1'b1;
      skipping <= cw_skip;
      cw_held <= 1'b0;
      taking <= 1'b1;
      count <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      in_beat <= '0;
      in_col <= '0;
      in_row <= '0;
      err_cw_missing <= 1'b0;
      err_cw_extra <= 1'b0;
    end else begin
      cw_ready <= taking_next && !held_next && (count_next != 2'd2);
      cw_held <= held_next;
      taking <= taking_next;
      count <= count_next;
      err_cw_missing <= drop && !skipping;
      err_cw_extra <= accept && !hunting && cw_sof;
      if (push) begin
        hunting <= 1'b0;
        skipping <= 1'b0;
        write_slot <= !write_slot;
        in_beat <= in_beat + 2'd1;
        if (in_beat == 2'd3) begin
          if (in_col == cfg_width - 10'd1) begin
            in_col <= '0;
            in_row <= in_row + 10'd1;
          end else begin
            in_col <= in_col + 10'd1;
          end
        end
      end
      if (pop) begin
        read_slot <= !read_slot;
      end
    end
  end

  // buffer states
  logic       fill_buffer;
  logic [1:0] fill_beat;
  logic [1:0] full;
  logic       search_next;
  logic       block_buffer;
  logic       release_valid;
  logic       release_buffer;

  assign pop = (count != 2'd0) && !full[fill_buffer] && !cw_held;
  assign window_ok = full[search_next];

  always_ff @(posedge clk) begin
    if (rst || frame_go) begin
      fill_buffer <= 1'b0;
      fill_beat <= '0;
      full <= '0;
      search_next <= 1'b0;
      block_buffer <= 1'b0;
    end else begin
      if (pop) begin
        fill_beat <= fill_beat + 2'd1;
        if (fill_beat == 2'd3) begin
          fill_buffer <= !fill_buffer;
        end
      end
      for (int b = 0; b < 2; b++) begin
        if (pop && (fill_beat == 2'd3) && (fill_buffer == 1'(b))) begin
          full[b] <= 1'b1;
        end else if (release_valid && (release_buffer == 1'(b))) begin
          full[b] <= 1'b0;
        end
      end
      if (blk_start) begin
        search_next <= !search_next;
        block_buffer <= search_next;
      end
    end
  end

  // window buffers, a clock gate per row pair
  logic [1:0][3:0]        pair_enable;
  logic [1:0][3:0]        pair_clock;
  logic [1:0][3:0][127:0] pairs;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar q = 0; q < 4; q++) begin : g_pair
      assign pair_enable[b][q] = pop && (fill_buffer == 1'(b)) && (fill_beat == 2'(q));

      dme_clock_gate u_gate (
        .clk     (clk),
        .en      (pair_enable[b][q]),
        .rst     (rst),
        .scan_en (scan_en),
        .gclk    (pair_clock[b][q])
      );

      logic [127:0] pair;

      always_ff @(posedge pair_clock[b][q]) begin
        pair <= head;
      end

      assign pairs[b][q] = pair;
    end
  end

  // read tags, one stage with the bank addresses and one with the read
  logic       tag_valid_address;
  logic [1:0] tag_pred_address;
  logic       tag_group_address;
  logic [1:0] tag_phase_address;
  logic       tag_buffer_address;
  logic       tag_valid_read;
  logic [1:0] tag_pred_read;
  logic       tag_group_read;
  logic [1:0] tag_phase_read;
  logic       tag_buffer_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid_address <= 1'b0;
      tag_pred_address <= '0;
      tag_group_address <= 1'b0;
      tag_phase_address <= '0;
      tag_buffer_address <= 1'b0;
      tag_valid_read <= 1'b0;
      tag_pred_read <= '0;
      tag_group_read <= 1'b0;
      tag_phase_read <= '0;
      tag_buffer_read <= 1'b0;
    end else begin
      tag_valid_address <= addr_valid;
      tag_pred_address <= addr_pred;
      tag_group_address <= addr_group;
      tag_phase_address <= addr_phase;
      tag_buffer_address <= block_buffer;
      tag_valid_read <= tag_valid_address;
      tag_pred_read <= tag_pred_address;
      tag_group_read <= tag_group_address;
      tag_phase_read <= tag_phase_address;
      tag_buffer_read <= tag_buffer_address;
    end
  end

  // the last read of a block frees its buffer
  assign release_valid = tag_valid_read && (tag_pred_read == 2'd3) && tag_group_read;
  assign release_buffer = tag_buffer_read;

  // rows in line bank order
  // Line bank l holds window row 4g + ((l - phase) mod 4), phase being the group's
  // first ring line mod 4.
  logic [1:0][7:0][63:0] window;
  logic [3:0][63:0]      chosen;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int j = 0; j < 8; j++) begin
        window[b][j] = pairs[b][j / 2][64 * (j % 2) +: 64];
      end
    end
    for (int l = 0; l < 4; l++) begin
      chosen[l] = window[tag_buffer_read][{tag_group_read, 2'(2'(l) - tag_phase_read)}];
    end
  end

  always_ff @(posedge clk) begin
    cur_rows <= chosen;
  end

endmodule
