# dme floorplan: scan swap, die and core, macros, taps, pins and power grid
set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl

scan_swap

# Areas of the scan netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
# Macros sit on rows and on M4 tracks (0.048 um), which meet every 2.16 um.
set macro_y_grid 2.16

proc snap {value grid} { expr {round($value / $grid) * $grid} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }

# Macros
# Cache banks in four columns, pins facing across a channel in pairs: l0 and l2 mirrored with
# their pins east, l1 and l3 with their pins west. Record SRAMs in the north-east corner.
proc place_dme_macros {} {
  global site_width macro_y_grid pin_channel back_gap south_band east_strip
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_x0 [expr {double([$core xMin]) / $dbu}]
  set core_y0 [expr {double([$core yMin]) / $dbu}]
  set core_x1 [expr {double([$core xMax]) / $dbu}]
  set core_y1 [expr {double([$core yMax]) / $dbu}]

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus UNPLACED }
  }
  set bank [get_full_name [get_cells *u_bank_l0_c0*u_ram]]
  set master [[$block findInst $bank] getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]

  set bank_y [expr {$core_y0 + [snap $south_band $macro_y_grid]}]
  set x $core_x0
  foreach line {0 1 2 3} orient {MY R0 MY R0} gap [list $pin_channel $back_gap $pin_channel 0] {
    foreach column {1 0} {
      set name [get_full_name [get_cells *u_bank_l${line}_c${column}*u_ram]]
      set y [expr {$bank_y + (1 - $column) * [snap_up $height $macro_y_grid]}]
      place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    }
    set x [expr {$core_x0 + [snap [expr {$x - $core_x0 + $width + $gap}] $site_width]}]
  }
  set bank_east [expr {$x - $gap}]

  # The record pair stands back to back with the last bank column, and u_above back to back with
  # u_prior_1, so that the strip left at the east edge is the widest the core allows.
  set y [snap_down [expr {$core_y1 - $height}] $macro_y_grid]
  set x [expr {$core_x0 + [snap [expr {$bank_east + $back_gap - $core_x0}] $site_width]}]
  place_macro -macro_name [get_full_name [get_cells *u_prior_0*u_ram]] -location [list $x $y] -orientation MY -exact
  set x [expr {$core_x0 + [snap [expr {$x + $width + $pin_channel - $core_x0}] $site_width]}]
  place_macro -macro_name [get_full_name [get_cells *u_prior_1*u_ram]] -location [list $x $y] -orientation R0 -exact

  set above [get_full_name [get_cells *u_above*u_ram]]
  set above_master [[$block findInst $above] getMaster]
  set above_width [expr {double([$above_master getWidth]) / $dbu}]
  set above_height [expr {double([$above_master getHeight]) / $dbu}]
  set x [expr {$core_x0 + [snap [expr {$x + $width + $back_gap - $core_x0}] $site_width]}]
  set y [snap_down [expr {$core_y1 - $above_height}] $macro_y_grid]
  place_macro -macro_name $above -location [list $x $y] -orientation MY -exact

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
# The core holds the cells, taps and macros at the target utilization, and the die around it is 1.4
# times as tall as it is wide. The tap area comes from the previous round. A design that must fit
# an earlier outline, pin for pin, takes die and core from that outline's file instead, and its
# utilization is whatever its cells give there.
set tap_master_area [expr {double([[[ord::get_db] findMaster $tap_master] getWidth]) * $row_height / $dbu}]
set tap_area 0.0
set rounds 4
if {[info exists ::env(OUTLINE)]} {
  source $::env(OUTLINE)
  set rounds 0
  lassign [lmap value $outline_die { expr {double($value) / $outline_dbu} }] die_x0 die_y0 die_x1 die_y1
  lassign [lmap value $outline_core { expr {double($value) / $outline_dbu} }] core_x0 core_y0 core_x1 core_y1
  initialize_floorplan -site asap7sc7p5t -die_area [list $die_x0 $die_y0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
  place_dme_macros
  tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
  set taps [count_taps]
  set tap_area [expr {$taps * $tap_master_area}]
  set core_width [expr {$core_x1 - $core_x0}]
  set core_height [expr {$core_y1 - $core_y0}]
  set die_width [expr {$die_x1 - $die_x0}]
  set die_height [expr {$die_y1 - $die_y0}]
  set utilization [expr {($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]
  puts [format "floorplan: outline of %s, core %.3f x %.3f um, %d taps, utilization %.4f" \
    [file tail $::env(OUTLINE)] $core_width $core_height $taps $utilization]
}
for {set round 0} {$round < $rounds} {incr round} {
  set core_area [expr {($cell_area + $tap_area + $macro_area) / $target_utilization}]
  set slope [expr {2 * $core_margin * ($die_aspect - 1)}]
  set core_width [expr {(-$slope + sqrt($slope * $slope + 4 * $die_aspect * $core_area)) / (2 * $die_aspect)}]
  set core_width [snap $core_width $site_width]
  set core_height [snap [expr {$die_aspect * ($core_width + 2 * $core_margin) - 2 * $core_margin}] $row_height]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} { odb::dbInst_destroy $inst }
  }
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
  place_dme_macros

  tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
  set taps [count_taps]
  set tap_area [expr {$taps * $tap_master_area}]
  set utilization [expr {($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]
  puts [format "floorplan round %d: core %.3f x %.3f um, %d taps, utilization %.4f" \
    $round $core_width $core_height $taps $utilization]
  if {abs($utilization - $target_utilization) < 0.0005} break
}

# Tracks and layers
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Pins by side, or each exactly where the outline has it
if {[info exists outline_pins]} {
  if {$outline_dbu != $dbu} {
    error "floorplan: the outline is in $outline_dbu units a micron, the design in $dbu"
  }
  set tech [[ord::get_db] getTech]
  foreach shape $outline_pins {
    lassign $shape name layer x0 y0 x1 y1
    set bpin [odb::dbBPin_create [$block findBTerm $name]]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus PLACED
  }
} else {
  set_io_pin_constraint -region left:* -pin_names [get_ports {wf_* cw_*}]
  set_io_pin_constraint -region top:* -pin_names [get_ports {pr_* nr_*}]
  set_io_pin_constraint -region right:* -pin_names [get_ports dp_*]
  set_io_pin_constraint -region bottom:* -pin_names [get_ports {apb_* scan_* test_mode clk rst_n}]
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
}

# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $grid_pitch_m5 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $grid_pitch_m6 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $grid_pitch_m7 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $grid_pitch_m8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $grid_pitch_m9 -offset 4.0 -extend_to_boundary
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
puts $channel [format "core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um, aspect %.4f" \
  $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height [expr {$die_height / $die_width}]]
puts $channel [format "cells %.1f um2, taps %.1f um2 (%d), macros %.1f um2, utilization %.2f%%" \
  $cell_area $tap_area $taps $macro_area [expr {100 * $utilization}]]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $channel [format "%-32s %-16s %-3s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $channel

write_db $::env(RESULTS)/2_floorplan.odb
write_def $::env(RESULTS)/2_floorplan.def
