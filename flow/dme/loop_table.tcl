# Slack of every stage of the left-predictor loop at SS, from a placed or a routed database
set flow_dir [file dirname [info script]]
set ::clock_tree_built [info exists ::env(STAGE_SPEF)]
source $flow_dir/setup.tcl
if {[info exists ::env(STAGE_SPEF)]} {
  read_spef $::env(STAGE_SPEF)
  read_sdc $func_sdc
  set wires "extracted wires, propagated clocks"
} else {
  estimate_parasitics -placement
  set wires "placement estimate, ideal clocks"
}

set channel [open $::env(LOOP_TABLE) w]
puts $channel "Left-predictor loop at SS, [file tail $::env(STAGE_DB)], $wires"
puts $channel [format "%-5s  %9s  %-44s  %s" stage "slack ps" from to]
set stage -1
set worst 1e9
foreach {from to note} $loop_table_stages {
  incr stage
  set paths [find_timing_paths -path_delay max -from [get_cells $from] -to [get_cells $to] -group_path_count 1]
  if {[llength $paths] == 0} {
    error "loop table: stage $stage has no timed path from $from to $to"
  }
  set slack [get_property [lindex $paths 0] slack]
  set worst [expr {min($worst, $slack)}]
  puts $channel [format "%-5d  %9.1f  %-44s  %s" $stage $slack [join $from " "] [join $to " "]]
  puts $channel [format "%-5s  %9s  %s" "" "" $note]
}
puts $channel [format "worst stage slack %.1f ps" $worst]
close $channel
puts "loop table: [expr {$stage + 1}] stages, worst slack [format %.1f $worst] ps"
