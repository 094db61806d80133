// Window cache: fill path, strip table, bank addresses and realignment
// The previous frame arrives on wf strip by strip and is written into a ring of 32
// lines by 1,024 pixels held in eight banks. The frame's sof beat waits at the head
// of the input buffer, with wf_ready low, until the control has lined up the frame
// numbers of the streams. A fill beat takes every cycle that the search leaves free,
// and one that starts a strip waits until its ring position is retired. Each search
// read fetches two word columns of four lines, and the realignment turns them into
// four rows of 16 pixels, one per line bank.
module dme_wcache (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              frame_go,
  input  logic [9:0]        cfg_width,
  input  logic [9:0]        cfg_height,
  input  logic              wf_valid,
  output logic              wf_ready,
  input  logic              wf_sof,
  input  logic [255:0]      wf_data,
  input  logic [3:0]        wf_frame,
  output logic              wf_held,
  output logic [3:0]        wf_number,
  input  logic              wf_skip,
  input  logic              frame_aligned,
  output logic              err_wf_missing,
  output logic              err_wf_extra,
  input  logic [9:0]        next_row,
  input  logic [9:0]        next_col,
  output logic              strips_ok,
  input  logic [9:0]        guard_row,
  input  logic [9:0]        guard_col,
  input  logic              addr_valid,
  input  logic [5:0]        addr_column,
  input  logic [4:0]        addr_shift,
  input  logic              addr_left,
  input  logic              addr_right,
  input  logic [4:0]        addr_line,
  output logic [3:0][127:0] pre_rows
);

  logic [6:0] last_strip;

  assign last_strip = 7'((cfg_width + 10'd7) >> 3) - 7'd1;

  // first and last strip that a block column needs
  function automatic logic [6:0] first_strip(input logic [9:0] column);
    logic [11:0] left_pixel;
    left_pixel = {column, 2'b00};
    if (left_pixel < 12'd50) begin
      return '0;
    end
    return 7'((left_pixel - 12'd50) >> 5);
  endfunction

  function automatic logic [6:0] final_strip(input logic [9:0] column, input logic [6:0] limit);
    logic [12:0] right_pixel;
    right_pixel = {1'b0, column, 2'b00} + 13'd53;
    if (right_pixel[12:5] > {1'b0, limit}) begin
      return limit;
    end
    return right_pixel[11:5];
  endfunction

  // wf input buffer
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
  logic [255:0] entry_0;
  logic [255:0] entry_1;
  logic [255:0] head;
  logic [4:0]   in_line;
  logic [6:0]   in_strip;
  logic [9:0]   in_row;
  logic         in_last;

  assign accept = wf_valid && wf_ready;
  assign drop = accept && hunting && !wf_sof;
  assign push = accept && !drop;
  assign in_last = (in_line == 5'd31) && (in_strip == last_strip) && (in_row == cfg_height - 10'd1);
  assign head = read_slot ? entry_1 : entry_0;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
    taking_next = taking && !(push && in_last);
    held_next = (wf_held && !frame_aligned && !wf_skip) || (push && hunting);
  end

  always_ff @(posedge clk) begin
    if (push && !write_slot) begin
      entry_0 <= wf_data;
    end
    if (push && write_slot) begin
      entry_1 <= wf_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wf_number <= '0;
    end else if (push && hunting) begin
      wf_number <= wf_frame;
    end
  end

  // A skip empties the buffer and hunts for the next sof beat. The beats dropped on
  // the way belong to the discarded frame, so they are not counted as missing sof.
  always_ff @(posedge clk) begin
    if (rst) begin
      wf_ready <= 1'b0;
      hunting <= 1'b0;
      skipping <= 1'b0;
      wf_held <= 1'b0;
      taking <= 1'b0;
      count <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      in_line <= '0;
      in_strip <= '0;
      in_row <= '0;
      err_wf_missing <= 1'b0;
      err_wf_extra <= 1'b0;
    end else if (frame_go || wf_skip) begin
      wf_ready <= 1'b1;
      hunting <= 1'b1;
      skipping <= wf_skip;
      wf_held <= 1'b0;
      taking <= 1'b1;
      count <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      in_line <= '0;
      in_strip <= '0;
      in_row <= '0;
      err_wf_missing <= 1'b0;
      err_wf_extra <= 1'b0;
    end else begin
      wf_ready <= taking_next && !held_next && (count_next != 2'd2);
      wf_held <= held_next;
      taking <= taking_next;
      count <= count_next;
      err_wf_missing <= drop && !skipping;
      err_wf_extra <= accept && !hunting && wf_sof;
      if (push) begin
        hunting <= 1'b0;
        skipping <= 1'b0;
        write_slot <= !write_slot;
        in_line <= in_line + 5'd1;
        if (in_line == 5'd31) begin
          if (in_strip == last_strip) begin
            in_strip <= '0;
            in_row <= in_row + 10'd1;
          end else begin
            in_strip <= in_strip + 7'd1;
          end
        end
      end
      if (pop) begin
        read_slot <= !read_slot;
      end
    end
  end

  // strip table, one entry per ring position
  logic [31:0]      held;
  logic [31:0]      complete;
  logic [31:0][9:0] held_row;
  logic [31:0][1:0] held_upper;

  // fill position
  logic [4:0] fill_line;
  logic [6:0] fill_strip;
  logic [9:0] fill_row;
  logic [4:0] ring_line;
  logic [4:0] position;

  assign position = fill_strip[4:0];
  assign ring_line = {fill_row[2:0], 2'b00} + 5'd18 + fill_line;

  // retirement of the position that the next strip claims
  // The test is registered. It stays true while nothing is filled, because only the
  // fill itself changes the entry and the guard moves forward only.
  logic [9:0] keep_row;
  logic [6:0] keep_strip;
  logic       retired;
  logic       claim_ok;

  always_comb begin
    retired = !held[position]
              || (held_row[position] < keep_row)
              || ((held_row[position] == keep_row) && ({held_upper[position], position} < keep_strip));
  end

  assign pop = !addr_valid && (count != 2'd0) && ((fill_line != 5'd0) || claim_ok) && !wf_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      keep_row <= '0;
      keep_strip <= '0;
      claim_ok <= 1'b0;
    end else begin
      keep_row <= guard_row;
      keep_strip <= first_strip(guard_col);
      claim_ok <= retired && !pop && !frame_go;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_go) begin
      held <= '0;
      complete <= '0;
      fill_line <= '0;
      fill_strip <= '0;
      fill_row <= '0;
    end else if (pop) begin
      fill_line <= fill_line + 5'd1;
      if (fill_line == 5'd0) begin
        held[position] <= 1'b1;
        complete[position] <= 1'b0;
      end
      if (fill_line == 5'd31) begin
        complete[position] <= 1'b1;
        if (fill_strip == last_strip) begin
          fill_strip <= '0;
          fill_row <= fill_row + 10'd1;
        end else begin
          fill_strip <= fill_strip + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop && (fill_line == 5'd0)) begin
      held_row[position] <= fill_row;
      held_upper[position] <= fill_strip[6:5];
    end
  end

  // strips of the next block
  logic [6:0]  need_first;
  logic [6:0]  need_final;
  logic [2:0]  need_span;
  logic [31:0] position_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      need_first <= '0;
      need_final <= '0;
    end else begin
      need_first <= first_strip(next_col);
      need_final <= final_strip(next_col, last_strip);
    end
  end

  assign need_span = 3'(need_final - need_first);

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      logic [4:0] distance;
      logic [1:0] upper;
      distance = 5'(p) - need_first[4:0];
      upper = need_first[6:5] + ((5'(p) < need_first[4:0]) ? 2'd1 : 2'd0);
      position_ok[p] = (distance > {2'b00, need_span})
                       || (held[p] && complete[p] && (held_row[p] == next_row) && (held_upper[p] == upper));
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_go) begin
      strips_ok <= 1'b0;
    end else begin
      strips_ok <= &position_ok;
    end
  end

  // bank addresses and fill data
  // Bank (l, c) holds the lines with line mod 4 = l and the word columns with
  // column mod 2 = c, at address {(line / 4) mod 8, (column / 2) mod 32}.
  logic [3:0][1:0]      bank_enable;
  logic [3:0][1:0]      bank_write;
  logic [3:0][1:0][7:0] bank_address;
  logic [255:0]         fill_data;
  logic [3:0][2:0]      read_upper;
  logic [1:0][4:0]      read_column;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      if (2'(l) >= addr_line[1:0]) begin
        read_upper[l] = addr_line[4:2];
      end else begin
        read_upper[l] = addr_line[4:2] + 3'd1;
      end
    end
    read_column[1] = addr_column[5:1];
    read_column[0] = addr_column[5:1] + {4'd0, addr_column[0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_enable <= '0;
      bank_write <= '0;
      bank_address <= '0;
    end else if (addr_valid) begin
      for (int l = 0; l < 4; l++) begin
        for (int c = 0; c < 2; c++) begin
          bank_enable[l][c] <= 1'b1;
          bank_write[l][c] <= 1'b0;
          bank_address[l][c] <= {read_upper[l], read_column[c]};
        end
      end
    end else if (pop) begin
      for (int l = 0; l < 4; l++) begin
        for (int c = 0; c < 2; c++) begin
          bank_enable[l][c] <= (ring_line[1:0] == 2'(l));
          bank_write[l][c] <= (ring_line[1:0] == 2'(l));
          bank_address[l][c] <= {ring_line[4:2], position};
        end
      end
    end else begin
      bank_enable <= '0;
      bank_write <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      fill_data <= head;
    end
  end

  // banks
  logic [3:0][1:0][127:0] bank_data;

  dme_sram_256x128 u_bank_l0_c0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_enable[0][0]),
    .we      (bank_write[0][0]),
    .addr    (bank_address[0][0]),
    .wdata   (fill_data[127:0]),
    .rdata   (bank_data[0][0])
  );

  dme_sram_256x128 u_bank_l0_c1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_enable[0][1]),
    .we      (bank_write[0][1]),
    .addr    (bank_address[0][1]),
    .wdata   (fill_data[255:128]),
    .rdata   (bank_data[0][1])
  );

  dme_sram_256x128 u_bank_l1_c0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_enable[1][0]),
    .we      (bank_write[1][0]),
    .addr    (bank_address[1][0]),
    .wdata   (fill_data[127:0]),
    .rdata   (bank_data[1][0])
  );

  dme_sram_256x128 u_bank_l1_c1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_enable[1][1]),
    .we      (bank_write[1][1]),
    .addr    (bank_address[1][1]),
    .wdata   (fill_data[255:128]),
    .rdata   (bank_data[1][1])
  );

  dme_sram_256x128 u_bank_l2_c0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_enable[2][0]),
    .we      (bank_write[2][0]),
    .addr    (bank_address[2][0]),
    .wdata   (fill_data[127:0]),
    .rdata   (bank_data[2][0])
  );

  dme_sram_256x128 u_bank_l2_c1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_enable[2][1]),
    .we      (bank_write[2][1]),
    .addr    (bank_address[2][1]),
    .wdata   (fill_data[255:128]),
    .rdata   (bank_data[2][1])
  );

  dme_sram_256x128 u_bank_l3_c0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_enable[3][0]),
    .we      (bank_write[3][0]),
    .addr    (bank_address[3][0]),
    .wdata   (fill_data[127:0]),
    .rdata   (bank_data[3][0])
  );

  dme_sram_256x128 u_bank_l3_c1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_enable[3][1]),
    .we      (bank_write[3][1]),
    .addr    (bank_address[3][1]),
    .wdata   (fill_data[255:128]),
    .rdata   (bank_data[3][1])
  );

  // realignment controls, one stage with the address and one with the read
  // Each line bank has its own copy of the read-stage controls, because every bit
  // selects a few hundred multiplexers.
  logic [4:0] shift_address;
  logic [2:0] edge_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      shift_address <= '0;
      edge_address <= '0;
    end else if (addr_valid) begin
      shift_address <= addr_shift;
      edge_address <= {addr_right && addr_column[0], addr_right && !addr_column[0], addr_left};
    end
  end

  // realignment
  // Pixel q of the circle is pixel x with x mod 32 = q, so the output pixel i is
  // circle[(shift + i) mod 32]. At the left edge the upper half becomes pixel 0, at
  // the right edge the half after the last word column becomes pixel 4W - 1.
  for (genvar l = 0; l < 4; l++) begin : g_line
    logic [4:0]   shift_read;
    logic [2:0]   edge_read;
    logic [127:0] low_half;
    logic [127:0] high_half;
    logic [255:0] circle;
    logic [255:0] by_16;
    logic [255:0] by_8;
    logic [255:0] by_4;
    logic [255:0] by_2;
    logic [255:0] by_1;

    always_comb begin
      if (edge_read[2]) begin
        low_half = {16{bank_data[l][1][127:120]}};
      end else begin
        low_half = bank_data[l][0];
      end
      if (edge_read[0]) begin
        high_half = {16{bank_data[l][0][7:0]}};
      end else if (edge_read[1]) begin
        high_half = {16{bank_data[l][0][127:120]}};
      end else begin
        high_half = bank_data[l][1];
      end
      circle = {high_half, low_half};
      by_16 = shift_read[4] ? {circle[127:0], circle[255:128]} : circle;
      by_8 = shift_read[3] ? {by_16[63:0], by_16[255:64]} : by_16;
      by_4 = shift_read[2] ? {by_8[31:0], by_8[255:32]} : by_8;
      by_2 = shift_read[1] ? {by_4[15:0], by_4[255:16]} : by_4;
      by_1 = shift_read[0] ? {by_2[7:0], by_2[255:8]} : by_2;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        shift_read <= '0;
        edge_read <= '0;
      end else begin
        shift_read <= shift_address;
        edge_read <= edge_address;
      end
    end

    always_ff @(posedge clk) begin
      pre_rows[l] <= by_1[127:0];
    end
  end

endmodule
