# dme_compact floorplan: scan swap, die and core at about 70%, macros found by query, taps, the
# release's pins in their order spread over the new edges, and the power grid
set flow_dir [file join [file dirname [info script]] .. dme]
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl

scan_swap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }
proc master_area {master} { expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu} }

# Areas of the scan netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

# Planned spares: the clusters' cells (spares.tcl), RVT
source [file join [file dirname [info script]] spare_cells.tcl]
set cluster_area 0.0
foreach {role cell} $spare_cluster_cells {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_R]
  if {$master eq "NULL"} { error "floorplan: no spare cell ${cell}_ASAP7_75t_R" }
  set cluster_area [expr {$cluster_area + [master_area $master]}]
}
set spare_area [expr {$spare_clusters_planned * $cluster_area}]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
# Macros sit on rows and on M4 tracks (0.048 um), which meet every 2.16 um.
set macro_y_grid 2.16

proc snap {value grid} { expr {round($value / $grid) * $grid} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }

proc macro_by_query {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] != 1} { error "floorplan: [llength $cells] macros match $pattern" }
  return [get_full_name $cells]
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

# Macros
# The cache keeps the release's four columns of two stacked banks against the west edge, l0 and l2
# mirrored with their pins east, l1 and l3 with their pins west, on the release's south band.
# The record pair stands back to back with the last bank column in the north-east and faces across
# its own channel; u_above stands below u_prior_1 with its pins east, facing the strip.
proc place_compact_macros {} {
  global site_width macro_y_grid pin_channel back_gap east_strip record_gap macro_halo south_band
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_x0 [microns [$core xMin]]
  set core_y0 [microns [$core yMin]]
  set core_x1 [microns [$core xMax]]
  set core_y1 [microns [$core yMax]]

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus UNPLACED }
  }
  lassign [macro_size [macro_by_query *u_bank_l0_c0*u_ram]] width height
  set bank_y [expr {$core_y0 + [snap $south_band $macro_y_grid]}]
  set x $core_x0
  foreach line {0 1 2 3} orient {MY R0 MY R0} gap [list $pin_channel $back_gap $pin_channel 0] {
    foreach column {1 0} {
      set name [macro_by_query *u_bank_l${line}_c${column}*u_ram]
      set y [expr {$bank_y + (1 - $column) * [snap_up $height $macro_y_grid]}]
      place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    }
    set x [expr {$core_x0 + [snap [expr {$x - $core_x0 + $width + $gap}] $site_width]}]
  }
  set bank_east [expr {$x - 0}]

  set prior_0 [macro_by_query *u_prior_0*u_ram]
  set prior_1 [macro_by_query *u_prior_1*u_ram]
  set above [macro_by_query *u_above*u_ram]
  lassign [macro_size $prior_0] prior_width prior_height
  set y [snap_down [expr {$core_y1 - $prior_height}] $macro_y_grid]
  set x [expr {$core_x0 + [snap [expr {$bank_east + $back_gap - $core_x0}] $site_width]}]
  place_macro -macro_name $prior_0 -location [list $x $y] -orientation MY -exact
  set x [expr {$core_x0 + [snap [expr {$x + $prior_width + $pin_channel - $core_x0}] $site_width]}]
  place_macro -macro_name $prior_1 -location [list $x $y] -orientation R0 -exact

  lassign [macro_size $above] above_width above_height
  set above_y [snap_down [expr {$y - $record_gap - $above_height}] $macro_y_grid]
  place_macro -macro_name $above -location [list $x $above_y] -orientation MY -exact

  set strip [expr {$core_x1 - $x - $above_width}]
  if {$strip < $east_strip} {
    error [format "floorplan: %.2f um east of u_above, less than the %.2f um its pins need" $strip $east_strip]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
  }
}

proc count_taps {} {
  set taps 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::tap_master} { incr taps }
  }
  return $taps
}

# Die and core
# The core holds the cells, the planned spares, the taps and the macros at the target utilization,
# and the die around it is 1.4 times as tall as it is wide. The tap area comes from the previous round.
set tap_master_area [expr {[microns [[[ord::get_db] findMaster $tap_master] getWidth]] * $row_height}]
set tap_area 0.0
for {set round 0} {$round < 4} {incr round} {
  set core_area [expr {($cell_area + $spare_area + $tap_area + $macro_area) / $target_utilization}]
  set slope [expr {2 * $core_margin * ($die_aspect - 1)}]
  set core_width [expr {(-$slope + sqrt($slope * $slope + 4 * $die_aspect * $core_area)) / (2 * $die_aspect)}]
  set core_width [snap $core_width $site_width]
  # The largest outline of that shape within the die area limit
  while 1 {
    set core_height [snap [expr {$die_aspect * ($core_width + 2 * $core_margin) - 2 * $core_margin}] $row_height]
    set die_width [expr {$core_width + 2 * $core_margin}]
    set die_height [expr {$core_height + 2 * $core_margin}]
    if {$die_width * $die_height <= $die_area_max} break
    set core_width [expr {$core_width - $site_width}]
  }

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} { odb::dbInst_destroy $inst }
  }
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
  place_compact_macros

  tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
  set taps [count_taps]
  set tap_area [expr {$taps * $tap_master_area}]
  set utilization [expr {($cell_area + $spare_area + $tap_area + $macro_area) / ($core_width * $core_height)}]
  puts [format "floorplan round %d: core %.3f x %.3f um, %d taps, utilization %.4f" \
    $round $core_width $core_height $taps $utilization]
  if {abs($utilization - $target_utilization) < 0.0005} break
}

# Tracks and layers
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Pins: the release's, each on its edge and layer and in its order along the edge, with its
# position along the edge scaled to the new edge. Pins on M4 and M6, or M5 and M7, stand a few nm
# apart in the release, so every pin moves by whole steps of 0.192 um, a multiple of both layers'
# pitches, and a pin whose step would pass its predecessor's takes the predecessor's shift. The
# order along each edge then stays the release's, and every pin stays on its own track grid.
source $::env(OUTLINE)
if {$outline_dbu != $dbu} {
  error "floorplan: the release's outline is in $outline_dbu units a micron, the design in $dbu"
}
set pin_step [expr {round(0.192 * $dbu)}]
lassign $outline_die old_x0 old_y0 old_x1 old_y1
set die_box [$block getDieArea]
set new_x1 [$die_box xMax]
set new_y1 [$die_box yMax]
set scale_x [expr {double($new_x1) / ($old_x1 - $old_x0)}]
set scale_y [expr {double($new_y1) / ($old_y1 - $old_y0)}]
set tech [[ord::get_db] getTech]
set pin_sides {}
set by_side {}
foreach shape $outline_pins {
  lassign $shape name layer x0 y0 x1 y1
  if {$x0 == $old_x0} {
    set side west
  } elseif {$x1 == $old_x1} {
    set side east
  } elseif {$y0 == $old_y0} {
    set side south
  } elseif {$y1 == $old_y1} {
    set side north
  } else {
    error "floorplan: the release's pin $name is on no edge"
  }
  dict set pin_sides $name $side
  set along [expr {$side in {west east} ? ($y0 + $y1) / 2.0 : ($x0 + $x1) / 2.0}]
  dict lappend by_side $side [list $along $shape]
}

dict for {side shapes} $by_side {
  set scale [expr {$side in {west east} ? $scale_y : $scale_x}]
  set previous_along ""
  foreach entry [lsort -real -index 0 $shapes] {
    lassign $entry along shape
    lassign $shape name layer x0 y0 x1 y1
    set shift [expr {round(($along * $scale - $along) / $pin_step) * $pin_step}]
    if {$previous_along ne "" && $along + $shift <= $previous_along + $previous_shift && $along > $previous_along} {
      set shift $previous_shift
    }
    set previous_along $along
    set previous_shift $shift
    if {$side in {west east}} {
      set y0 [expr {$y0 + $shift}]
      set y1 [expr {$y1 + $shift}]
      if {$side eq "east"} {
        set x0 [expr {$x0 - $old_x1 + $new_x1}]
        set x1 [expr {$x1 - $old_x1 + $new_x1}]
      }
    } else {
      set x0 [expr {$x0 + $shift}]
      set x1 [expr {$x1 + $shift}]
      if {$side eq "north"} {
        set y0 [expr {$y0 - $old_y1 + $new_y1}]
        set y1 [expr {$y1 - $old_y1 + $new_y1}]
      }
    }
    set bpin [odb::dbBPin_create [$block findBTerm $name]]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus PLACED
  }
}

# No two pins on one layer may overlap or touch.
set by_layer {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend by_layer [[$box getTechLayer] getName] [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
dict for {layer shapes} $by_layer {
  set shapes [lsort -integer -index 2 [lsort -integer -index 1 $shapes]]
  for {set i 0} {$i < [llength $shapes]} {incr i} {
    lassign [lindex $shapes $i] a ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < [llength $shapes] && $j < $i + 4} {incr j} {
      lassign [lindex $shapes $j] b bx0 by0 bx1 by1
      if {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
        error "floorplan: pins $a and $b touch on $layer"
      }
    }
  }
}

# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $grid_width_m5 -spacing 0.072 -pitch $grid_pitch_m5 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $grid_width_m6 -spacing 0.096 -pitch $grid_pitch_m6 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $grid_pitch_m7 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $grid_pitch_m8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $grid_pitch_m9 -offset $grid_offset_m9 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's default cuts between M6 and M7 and between M8 and M9 stand too close for its rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# The SRAMs' supplies are horizontal M4 stripes, which only the M5 straps reach.
define_pdn_grid -name sram -macro -cells $macro_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# Results
file mkdir $::env(REPORTS)
set channel [open $::env(REPORTS)/floorplan.txt w]
puts $channel [format "core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um (%.1f um2), aspect %.4f" \
  $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height \
  [expr {$die_width * $die_height}] [expr {$die_height / $die_width}]]
puts $channel [format "cells %.1f um2, planned spares %.1f um2 (%d clusters of %.2f um2), taps %.1f um2 (%d), macros %.1f um2, utilization %.2f%%" \
  $cell_area $spare_area $spare_clusters_planned $cluster_area $tap_area $taps $macro_area [expr {100 * $utilization}]]
puts $channel [format "pins scaled by %.4f along the north and south edges and %.4f along the west and east edges" \
  $scale_x $scale_y]
foreach side {west north east south} {
  puts $channel "pins on the $side edge: [llength [lsearch -all [dict values $pin_sides] $side]] shapes"
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $channel [format "%-32s %-16s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $channel

write_db $::env(RESULTS)/2_floorplan.odb
write_def $::env(RESULTS)/2_floorplan.def
