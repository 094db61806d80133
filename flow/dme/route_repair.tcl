# dme repair on extracted wires, fill and the final layout
# Hold at FF read up to 30 ps worse on extracted wires than on the global routes at the
# current-window inputs, because the detailed clock routes moved those flops' clocks later. We
# therefore repair once more on the routed database: new buffers go into the gaps with every
# other cell locked, and only the nets that they split are routed again.
set flow_dir [file dirname [info script]]
set timing_corners {ss ff}
set timing_modes {func shift}
set ::clock_tree_built 1
source $flow_dir/setup.tcl
source $flow_dir/timing.tcl
set reports $::env(REPORTS)
set results $::env(RESULTS)
file mkdir $reports
set block [ord::get_db_block]

proc extract_and_read {spef} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $spef
  # Each scene, the scan shift's too, needs the wires of its own.
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
  read_constraints
}

proc write_routed_timing {report title} {
  write_report_title $report $title
  write_clock_figures $report
  write_slack_figures $report
  foreach corner $::timing_corners {
    report_checks -scenes $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
    report_checks -scenes $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
  }
}

# Timing on the routed wires
set report $reports/route_timing.txt
file delete $report
extract_and_read $results/6_1_route.spef
write_routed_timing $report "routed, extracted, before repair"

# Repair with every placed cell locked
set placed {}
foreach inst [$block getInsts] {
  set existing([$inst getName]) 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed lose their wires and are routed again
set added {}
foreach inst [$block getInsts] {
  if {![info exists existing([$inst getName])]} { lappend added $inst }
}
set rerouted 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "route repair: [llength $added] cells added, $rerouted nets rerouted"
global_route -end_incremental
detailed_route -output_drc $reports/route_repair_drc.rpt -verbose 1
puts "route repair: [count_violations $reports/route_drc_check.rpt] violations after detailed routing"
check_antennas -report_file $reports/route_antennas.rpt

# Fill every gap in the rows
# The decap cells have M1 inside them, so the wires are checked again once they stand.
filler_placement $filler_cells
global_connect
check_placement -verbose
puts "route repair: [count_violations $reports/route_drc_filled.rpt] violations with the fill"

# The DEF goes out before extraction, which drops the router's patches.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells [concat $tap_master $filler_cells] $results/6_final.v

# Timing on extracted wires
extract_and_read $results/6_final.spef
write_routed_timing $report "routed, extracted, after repair"
report_checks -scenes ss -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -scenes ff -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report
