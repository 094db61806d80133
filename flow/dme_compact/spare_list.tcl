# The spare cells of a dme_compact database: where each stands, and the count by cell, in the form
# that flow/spare/plan.py --placed reads. STAGE_DB, SPARE_LIST, SPARE_STAGE (placed or final)
source [file join [file dirname [info script]] .. dme settings.tcl]
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $design_vts {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $lef_dir/$master.lef
}
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set placed [expr {[info exists ::env(SPARE_STAGE)] && $::env(SPARE_STAGE) eq "placed"}]
set lines {}
set by_cell {}
set touchable 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_[a-z0-9]+$} [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  lappend lines [format "%s %s %.3f %.3f" [$inst getName] $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  dict incr by_cell $master
  # The flip-flops become dont_touch only once the clock tree has joined them.
  if {![$inst isDoNotTouch] && !($placed && [string match *_ff? [$inst getName]])} { incr touchable }
}
if {![llength $lines]} { error "spare list: no spare cell in [file tail $::env(STAGE_DB)]" }
if {$touchable} { error "spare list: $touchable spare cells are not dont_touch" }
set channel [open $::env(SPARE_LIST) w]
puts $channel "# Spare cells of [file tail $::env(STAGE_DB)], written by flow/dme_compact/spare_list.tcl: cell master x y (um)"
foreach line [lsort $lines] { puts $channel $line }
puts $channel "# [llength $lines] spare cells, all dont_touch; by cell:"
foreach master [lsort [dict keys $by_cell]] {
  puts $channel [format "#   %-24s %4d" $master [dict get $by_cell $master]]
}
close $channel
puts "spare list: [llength $lines] spare cells in [file tail $::env(STAGE_DB)]"
