# Slack at SS of every stage of the left-predictor loop and of each path class, from a placed or a
# routed database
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

# Ports are named port:PATTERN, anything else is a cell pattern.
proc endpoints {patterns} {
  set found {}
  foreach pattern $patterns {
    if {[string match port:* $pattern]} {
      lappend found {*}[get_ports [string range $pattern 5 end]]
    } else {
      lappend found {*}[get_cells $pattern]
    }
  }
  return $found
}

proc worst_slack {from to} {
  set options {}
  if {[llength $from]} { lappend options -from [endpoints $from] }
  if {[llength $to]} { lappend options -to [endpoints $to] }
  set paths [find_timing_paths -path_delay max {*}$options -group_path_count 1]
  if {[llength $paths] == 0} {
    error "loop table: no timed path from {$from} to {$to}"
  }
  get_property [lindex $paths 0] slack
}

set channel [open $::env(LOOP_TABLE) w]
puts $channel "Left-predictor loop at SS, [file tail $::env(STAGE_DB)], $wires"
puts $channel [format "%-5s  %9s  %s" stage "slack ps" work]
set stage -1
set worst 1e9
foreach {from to note} $loop_table_stages {
  incr stage
  set slack [worst_slack $from $to]
  set worst [expr {min($worst, $slack)}]
  puts $channel [format "%-5d  %9.1f  %s (%s to %s)" $stage $slack $note [join $from " "] [join $to " "]]
}
puts $channel [format "worst stage %.1f ps" $worst]

puts $channel "\nPath classes at SS"
puts $channel [format "%-36s  %9s" class "slack ps"]
foreach {name from to} $path_classes {
  puts $channel [format "%-36s  %9.1f" $name [worst_slack $from $to]]
}
close $channel
puts "loop table: [expr {$stage + 1}] stages, worst slack [format %.1f $worst] ps"
