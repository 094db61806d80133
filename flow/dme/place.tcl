# dme placement: global placement, repair, scan stitch, detailed placement and the placement reports
set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl
set reports $::env(REPORTS)
set results $::env(RESULTS)
file mkdir $reports

proc write_slack {file access} {
  set channel [open $file $access]
  puts $channel [format "worst slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $channel [format "total negative slack %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  close $channel
}

# Global placement
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design

# First timing look
write_slack $reports/gpl_timing.txt w
report_checks -path_delay max -group_path_count 5 -format end >> $reports/gpl_timing.txt
report_checks -path_delay max -fields {slew capacitance fanout input_pin} >> $reports/gpl_timing.txt

write_db $results/3_1_gpl.odb
write_def $results/3_1_gpl.def

# A configuration that places spare cells in the flow names its script here: the spares join
# after global placement, so that the scan stitch, the clock tree and detailed placement take them.
if {[info exists spare_script]} {
  source $spare_script
}

# Scan chains by location
scan_stitch $::env(SYNC_LIST) $scan_chains $scan_apb_chain $scan_en_fanout $scan_buffer $reports/scan_chains.txt
global_connect
estimate_parasitics -placement
repair_design

# Setup repair on the few late paths that placement leaves
repair_timing -setup

# Detailed placement
detailed_placement
check_placement -verbose

write_db $results/3_2_place.odb
write_def $results/3_2_place.def
write_verilog -remove_cells $tap_master $results/3_2_place.v

# Timing at the slow corner with ideal clocks
estimate_parasitics -placement
write_slack $reports/place_timing.txt w
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $reports/place_timing.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout input_pin} -digits 1 >> $reports/place_timing.txt

# Left-predictor loop, stage by stage
file delete $reports/place_loop.txt
foreach {from to} $loop_stages {
  set channel [open $reports/place_loop.txt a]
  puts $channel "\n=== from $from to $to"
  close $channel
  report_checks -path_delay max -from [get_cells $from] -to [get_cells $to] \
    -group_path_count 5 -endpoint_path_count 1 -format end >> $reports/place_loop.txt
  report_checks -path_delay max -from [get_cells $from] -to [get_cells $to] \
    -fields {slew capacitance fanout input_pin} -digits 1 >> $reports/place_loop.txt
}

# Routing estimate
tee -file $reports/place_congestion.txt {global_route -allow_congestion -verbose}

# Area, thresholds and the cells the kit update bans
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set counts {cells 0 slvt 0 banned_drive 0 banned_gate 0}
set area 0.0
set banned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] || $name eq $tap_master} continue
  dict incr counts cells
  if {[string match *_ASAP7_75t_SL $name]} { dict incr counts slvt }
  if {[regexp {xp(2|25|33|5|67|75)_ASAP7} $name]} {
    dict incr counts banned_drive
    dict incr banned $name
    continue
  }
  if {[regexp {^(AO|OA|A2O1A1|O2A1O1)} $name]} {
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr inputs }
    }
    if {$inputs >= 5} {
      dict incr counts banned_gate
      dict incr banned $name
    }
  }
}
set channel [open $reports/place_summary.txt w]
puts $channel [format "utilization %.2f%% (%.1f of %.1f um2, taps and macros included)" \
  [expr {100 * $area / $core_area}] $area $core_area]
puts $channel [format "standard cells %d, SLVT %d (%.2f%%)" [dict get $counts cells] [dict get $counts slvt] \
  [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts $channel "cells banned by the kit update [expr {[dict get $counts banned_drive] + [dict get $counts banned_gate]}]\
  (drive below 1: [dict get $counts banned_drive], AND-OR and OR-AND of five inputs or more: [dict get $counts banned_gate])"
dict for {name count} $banned { puts $channel "  $name $count" }
close $channel
write_slack $reports/place_summary.txt a
report_design_area
