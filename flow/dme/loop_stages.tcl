# The left-predictor loop's eleven register stages and the path classes for the loop table
# (loop_table.tcl), shared by the configurations built from synthesis on the updated kit

# The eleven register stages of the left-predictor loop, in the order the winner passes them, with
# the work of each. Rows 4 to 7 repeat stages 2 to 5 one cycle later on the same registers.
set loop_table_stages {
  {u_sad.win_*} {u_cand.addr_*}
  "left vector clamped, window column, shift and edge tests, first ring line"
  {u_cand.addr_*} {u_wcache.bank_address* u_wcache.shift_address* u_wcache.edge_address* u_cwin.tag_phase_address*}
  "bank addresses, shared with the fill write"
  {u_wcache.bank_address* u_wcache.shift_address* u_wcache.edge_address* u_cwin.tag_phase_address*}
  {u_wcache.u_bank_* u_wcache.g_line*shift_read* u_wcache.g_line*edge_read* u_cwin.tag_phase_read*}
  "SRAM address of rows 0 to 3"
  {u_wcache.u_bank_* u_wcache.g_line*shift_read* u_wcache.g_line*edge_read* u_cwin.tag_phase_read*}
  {u_wcache.pre_rows* u_cwin.cur_rows*}
  "SRAM read and realignment"
  {u_wcache.pre_rows* u_cwin.cur_rows* u_sad.tag_rows*} {u_sad.pair_sum* u_sad.penalty*}
  "absolute differences, first adder level, penalties"
  {u_sad.pair_sum* u_sad.penalty*} {u_sad.group_sum*}
  "adder tree with the penalty operand"
  {u_sad.group_sum*} {u_sad.group_hold*}
  "row group 0 to 3 held while rows 4 to 7 pass stage 5"
  {u_sad.group_hold* u_sad.group_sum*} {u_sad.cost*}
  "sum of the two row groups"
  {u_sad.cost*} {u_sad.triple_cost* u_sad.triple_index*}
  "minimum within groups of three offsets"
  {u_sad.triple_cost* u_sad.triple_index*} {u_sad.offset_cost* u_sad.offset_index*}
  "minimum over the three groups"
  {u_sad.offset_cost* u_sad.offset_index* u_sad.tag_offset* u_sad.best_*} {u_sad.win_* u_sad.best_*}
  "minimum with the best earlier predictor, the block's winner"
}

# Path classes for the same report: name, from, to (port:PATTERN for ports)
set path_classes {
  "west inputs (wf, cw)" {port:wf_* port:cw_*} {}
  "north inputs (pr, nr_ready)" {port:pr_* port:nr_ready} {}
  "dp_ready" {port:dp_ready} {}
  "outputs" {} {port:wf_ready port:cw_ready port:pr_ready port:nr_* port:dp_*}
  "realignment into u_wcache.pre_rows" {} {u_wcache.pre_rows*}
  "adder tree into u_sad.group_sum" {} {u_sad.group_sum*}
  "SRAM inputs" {} {u_wcache.u_bank_* u_rec.u_prior_* u_rec.u_above*}
  "SRAM outputs" {u_wcache.u_bank_* u_rec.u_prior_* u_rec.u_above*} {}
}
