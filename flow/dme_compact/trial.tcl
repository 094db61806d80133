# dme_compact placement report: the east strip's cell density by unit, and the realigned-row
# crossing (realigned rows into the absolute differences, and the SRAM read into the realigned rows)
# with its slack at SS and its detour, on a placed database with ideal clocks.
# STAGE_DB, TRIAL_REPORT
set flow_dir [file join [file dirname [info script]] .. dme]
source $flow_dir/setup.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }

set channel [open $::env(TRIAL_REPORT) w]
puts $channel "Placement report of [file tail $::env(STAGE_DB)]: SS, placement estimate, ideal clocks"

# The strip: east of the cache with its halo, below the record SRAMs with theirs, less the keep-out
# of u_above
set cache_east 0
set records_south 1e12
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[string match *u_wcache* [$inst getName]]} {
    set cache_east [expr {max($cache_east, [$box xMax])}]
  } elseif {[string match *u_prior_* [$inst getName]]} {
    set records_south [expr {min($records_south, [$box yMin])}]
  } elseif {[string match *u_above* [$inst getName]]} {
    set above $box
  }
}
set halo [expr {round($macro_halo * $dbu)}]
set core [$block getCoreArea]
set x0 [expr {$cache_east + $halo}]
set x1 [$core xMax]
set y0 [$core yMin]
set y1 [expr {$records_south - $halo}]
set above_area [expr {double(min([$above xMax] + $halo, $x1) - max([$above xMin] - $halo, $x0)) * \
  (min([$above yMax] + $halo, $y1) - max([$above yMin] - $halo, $y0))}]
set free [expr {(double($x1 - $x0) * ($y1 - $y0) - max(0, $above_area)) / $dbu / $dbu}]
set by_unit {}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$cx < $x0 || $cx > $x1 || $cy < $y0 || $cy > $y1} continue
  set cell_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set area [expr {$area + $cell_area}]
  # Flip-flops keep their unit's name in the flat netlist; the gates between them do not.
  set unit [lindex [split [$inst getName] .] 0]
  if {![regexp {^SDFH} [$master getName]] || ![regexp {^u_} $unit]} continue
  dict set by_unit $unit [expr {([dict exists $by_unit $unit] ? [dict get $by_unit $unit] : 0.0) + $cell_area}]
}
puts $channel [format "\nEast strip x %.2f to %.2f um, y %.2f to %.2f um, %.1f um2 free of macros and keep-outs" \
  [microns $x0] [microns $x1] [microns $y0] [microns $y1] $free]
puts $channel [format "cell density %.1f%% (%.1f um2 of cells, taps and spares included)" [expr {100 * $area / $free}] $area]
puts $channel "flip-flops in the strip by unit (the gates between them carry no unit's name):"
foreach {unit unit_area} [lsort -stride 2 -index 1 -real -decreasing $by_unit] {
  puts $channel [format "  %-14s %8.1f um2  %5.1f%% of the strip" $unit $unit_area [expr {100 * $unit_area / $free}]]
}

# The crossing: the worst path of each stage, its slack, the straight distance between its ends
# and the length of its pins' way, pin to pin
proc pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL"} {
    lassign [$iterm getAvgXY] found x y
    if {$found} { return [list $x $y] }
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set bterm [sta::sta_to_db_port [sta::pin_port $pin]]
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

puts $channel "\nRealigned-row crossing"
foreach {name from to} {
  "SRAM read into the realigned rows" {u_wcache.u_bank_*} {u_wcache.pre_rows*}
  "realigned rows into the absolute differences" {u_wcache.pre_rows*} {u_sad.pair_sum* u_sad.penalty*}
} {
  set paths [find_timing_paths -path_delay max -from [get_cells $from] -to [get_cells $to] -group_path_count 1]
  if {![llength $paths]} { error "trial: no path from $from to $to" }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set points [get_property $path points]
  set length 0.0
  set previous ""
  foreach point $points {
    set xy [pin_xy [get_property $point pin]]
    if {$previous ne ""} {
      set length [expr {$length + abs([lindex $xy 0] - [lindex $previous 0]) + abs([lindex $xy 1] - [lindex $previous 1])}]
    } else {
      set start $xy
      set start_pin [get_full_name [get_property $point pin]]
    }
    set previous $xy
  }
  set end_pin [get_full_name [get_property [lindex $points end] pin]]
  set direct [expr {abs([lindex $previous 0] - [lindex $start 0]) + abs([lindex $previous 1] - [lindex $start 1])}]
  puts $channel [format "%-46s slack %7.1f ps, %s (%.1f, %.1f) to %s (%.1f, %.1f)" $name $slack \
    $start_pin [microns [lindex $start 0]] [microns [lindex $start 1]] \
    $end_pin [microns [lindex $previous 0]] [microns [lindex $previous 1]]]
  puts $channel [format "%-46s straight %.1f um, along the pins %.1f um, detour %.1f um" "" \
    [microns $direct] [microns $length] [microns [expr {$length - $direct}]]]
}
close $channel
puts "trial: written to $::env(TRIAL_REPORT)"
