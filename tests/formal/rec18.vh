// fetch_row[7] stuck at 1 only reaches new_block_seen, and never where it is read
localparam [1:0] FETCH_IDLE = 2'd0;
localparam [1:0] FETCH_DONE = 2'd3;

wire [1:0] fetch_state = gold_probe_u_rec_fetch_state;
wire [9:0] fetch_row = gold_probe_u_rec_fetch_row;
wire [9:0] fetch_col = gold_probe_u_rec_fetch_col;
wire [9:0] next_row = gold_probe_next_row;
wire [9:0] next_col = gold_probe_next_col;
wire       next_valid = gold_probe_next_valid;
wire       blk_start = gold_probe_blk_start;
wire       pred_ready = gold_probe_pred_ready;
wire [3:0] age = gold_probe_u_ctrl_age;

always @* begin
  assert (state_equal);
end

always @* if (reset_done) begin
  if (fetch_state == FETCH_IDLE && next_valid)
    assert (gold_probe_u_rec_new_block_seen == gate_probe_u_rec_new_block_seen);
end

// invariants of one copy
// A block starts only from a finished fetch, or right after frame_go has reset the fetch.
always @* if (reset_done) begin
  if (pred_ready)
    assert (fetch_state == FETCH_DONE);
  if (blk_start) begin
    assert (age == 4'd0);
    assert (fetch_state == FETCH_DONE || (fetch_state == FETCH_IDLE && fetch_row == 10'h3FF));
  end
  if (fetch_state != FETCH_IDLE)
    assert (next_row == fetch_row && next_col == fetch_col);
  if (fetch_state == FETCH_IDLE && next_valid && !fetch_row[7])
    assert (next_col != fetch_col || (next_row != fetch_row && next_row != (fetch_row | 10'h080)));
end
