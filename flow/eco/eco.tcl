# Settings, timing and the procedures that every stage of the dme kit-update ECO shares
set eco_dir [file dirname [info script]]
set flow_dir [file join $eco_dir .. dme]
set timing_corners {ss ff}
set timing_modes {func shift}
set ::clock_tree_built 1
source $flow_dir/setup.tcl
source $flow_dir/timing.tcl
set reports $::env(REPORTS)
set results $::env(RESULTS)
file mkdir $reports $results
set block [ord::get_db_block]

# Banned cells, as the updated kit lists them
set channel [open $platform_dir/banned_cells.txt]
set banned_cells [lsearch -all -inline -not [split [read $channel] "\n"] {}]
close $channel
if {![llength $banned_cells]} {
  error "eco: the kit at $platform_dir lists no banned cells"
}
set_dont_use [lmap name $banned_cells { expr {[[ord::get_db] findMaster $name] ne "NULL" ? $name : [continue]} }]

proc banned_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::banned_cells} { lappend found $inst }
  }
  return $found
}

proc banned_count_by_master {} {
  set counts {}
  foreach inst [banned_instances] {
    dict incr counts [[$inst getMaster] getName]
  }
  return $counts
}

# Each net as its pins, with their cells' masters and places. A net whose text changes between two
# calls has lost its routes.
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc destroy_changed_wires {before} {
  set count 0
  dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [[ord::get_db_block] findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

proc instance_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc instance_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] "[$inst getLocation] [$inst getOrient]"
  }
  return $places
}

# Cells of an earlier state that are gone or stand elsewhere now
proc moved_or_removed {places} {
  set block [ord::get_db_block]
  set moved {}
  set removed {}
  dict for {name place} $places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend removed $name
    } elseif {"[$inst getLocation] [$inst getOrient]" ne $place} {
      lappend moved $name
    }
  }
  list $moved $removed
}

# Legalize with the given cells free and every other cell locked, then give back the old status
proc legalize_only {free} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $free [$inst getName]]} continue
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  return [llength $held]
}

# Violations, counted afresh by the router's checker
proc count_violations {report} {
  drt::check_drc -output_file $report
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

# The cells of the base, by name, as the replacement stage found them
proc base_cells {} {
  set channel [open $::results/base_cells.txt]
  set names {}
  foreach name [split [read $channel] "\n"] {
    if {$name ne ""} { dict set names $name 1 }
  }
  close $channel
  return $names
}

proc base_places {base} {
  dict filter [instance_places] script {name place} { dict exists $base $name }
}

# Repair of the limits and timing with the cells of the base locked, so that only the ECO's own cells
# are resized or moved, and new ones added. Buffer removal and pin swaps (which rebuild logic) could
# take cells of the base out, and the last gasp of setup repair would change the clock tree.
proc repair_around_base {base setup_margin hold_margin} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $base [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set options {-skip_buffer_removal -skip_pin_swap -skip_last_gasp}
  repair_design
  repair_timing -setup -setup_margin $setup_margin {*}$options
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$options
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# The ECO's own cells legalized with those of the base locked, none of which may move or go
proc legalize_around_base {base places} {
  set free {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $base [$inst getName]]} { dict set free [$inst getName] 1 }
  }
  global_connect
  legalize_only $free
  check_placement -verbose
  lassign [moved_or_removed $places] moved removed
  if {[llength $moved] || [llength $removed]} {
    error "eco: [llength $moved] cells of the base moved (such as [lindex $moved 0])\
      and [llength $removed] were removed (such as [lindex $removed 0])"
  }
}

# Cells added and resized since an earlier state
proc cell_changes {masters} {
  set added 0
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  list $added $resized
}

proc global_route_all {} {
  foreach {layers adjustment} $::routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  global_route -congestion_iterations 100 -congestion_report_file $::reports/eco_congestion.rpt
}

proc utilization_pct {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  expr {100.0 * $area / (double([$core dx]) * [$core dy])}
}

proc write_stage_timing {report title} {
  write_report_title $report $title
  write_slack_figures $report
  foreach corner $::timing_corners {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end >> $report
    report_checks -scenes $corner -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end >> $report
  }
  with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  set channel [open $report a]
  puts $channel "limit violations: [regexp -all -line {VIOLATED} $limits]"
  close $channel
}

# Extracted wires into every scene, the scan shift's too, then the constraints again so that the
# port budgets follow the clock tree
proc read_wires {spef} {
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
  read_constraints
}
