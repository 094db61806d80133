// Both copies of the units that read cfg_width, each with its own cfg_width. Before the
// first frame of a reset the widths may differ, and nothing that depends on them may
// reach an output.
//
// settled is defined as in regs20.vh, where both assumptions below are asserted on dme_regs.
wire same_width = (gold_cfg_width == gate_cfg_width);

reg settled = 1'b0;
always @(posedge clk)
  settled <= !rst && (settled || same_width);

always @* if (reset_done) begin
`ifndef WIDTH_FREE
  if (settled)
    assume (same_width);
`endif
  if (frame_go)
    assume (settled);
end

// one more cycle, for registers that are two steps from cfg_width
reg settled_twice = 1'b0;
always @(posedge clk)
  settled_twice <= !rst && settled;

// The harness already requires the shared registers to agree. The others are loaded
// from cfg_width in every cycle, and they agree once the widths have.
always @*
  if (settled_twice)
    assert (start_equal);

// Without a frame_go since the reset every unit is idle, so the width is not used.
// The valid bit of each stage of the search is the top bit of its tag.
wire [7:0] search_valid = {gold_probe_u_sad_tag_address[15], gold_probe_u_sad_tag_read[15],
                           gold_probe_u_sad_tag_rows[15], gold_probe_u_sad_tag_columns[15],
                           gold_probe_u_sad_tag_groups[15], gold_probe_u_sad_tag_cost[15],
                           gold_probe_u_sad_tag_triple[15], gold_probe_u_sad_tag_offset[15]};

always @* if (reset_done && !settled) begin
  assert (!gold_probe_u_ctrl_running);
  assert (!gold_probe_u_ctrl_aligning);
  assert (!gold_probe_frame_aligned);
  assert (!gold_probe_blk_start);
  assert (!gold_probe_u_rec_pr_enabled);
  assert (!gold_probe_u_rec_pr_draining);
  assert (!gold_probe_pr_ready);
  assert (!gold_probe_u_rec_even_valid);
  assert (!gold_probe_u_rec_odd_valid);
  assert (!gold_probe_u_wcache_taking);
  assert (!gold_probe_u_cwin_taking);
  assert (!gold_probe_wf_ready);
  assert (!gold_probe_cw_ready);
  assert (gold_probe_u_wcache_count == 2'd0);
  assert (gold_probe_u_cwin_count == 2'd0);
  assert (gold_probe_u_ctrl_age == 4'd15);
  assert (!gold_probe_sched_valid);
  assert (!gold_probe_addr_valid);
  assert (search_valid == 8'd0);
end
