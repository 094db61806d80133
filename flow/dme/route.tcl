# dme detailed route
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
puts "route: [count_violations $reports/route_drc_check.rpt] violations after detailed routing"

# ASAP7 has no antenna rules, so check_antennas finds nothing to repair.
check_antennas -report_file $reports/route_antennas.rpt

write_db $results/6_1_route.odb
