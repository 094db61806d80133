# dme detailed route, fill and the final layout, with timing at both corners on extracted wires
set flow_dir [file dirname [info script]]
set timing_corners {ss ff}
set timing_modes {func shift}
set ::clock_tree_built 1
source $flow_dir/setup.tcl
source $flow_dir/timing.tcl
set reports $::env(REPORTS)
set results $::env(RESULTS)
file mkdir $reports

detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# Violations, counted afresh by the router's checker
proc count_violations {report} {
  drt::check_drc -output_file $report
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}
puts "route: [count_violations $reports/route_drc_check.rpt] violations after detailed routing"

# ASAP7 has no antenna rules, so check_antennas finds nothing to repair.
check_antennas -report_file $reports/route_antennas.rpt

# Fill every gap in the rows
# The decap cells have M1 inside them, so the wires are checked again once they stand.
filler_placement $filler_cells
global_connect
check_placement -verbose
puts "route: [count_violations $reports/route_drc_filled.rpt] violations with the fill"

# The DEF goes out before extraction, which drops the router's patches.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells [concat $tap_master $filler_cells] $results/6_final.v

# Timing on extracted wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
read_constraints
set report $reports/route_timing.txt
file delete $report
write_report_title $report "routed, extracted"
write_clock_figures $report
write_slack_figures $report
foreach corner $timing_corners {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
  report_checks -scenes $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
}
report_checks -scenes ss -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -scenes ff -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report
