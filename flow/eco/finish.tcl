# dme kit-update ECO: last repair on extracted wires, its route, fill, and the ECO's database, DEF, netlist and SPEF
source [file join [file dirname [info script]] eco.tcl]
read_wires $::env(STAGE_SPEF)
set report $reports/eco_final.txt
file delete $report
write_stage_timing $report "routed, before the last repair"

# Hold read on extracted wires can be a few ps short of what the global routes promised.
global_route_all
global_route -start_incremental
set signatures [net_signatures]
set masters [instance_masters]
set base [base_cells]
set places [base_places $base]
repair_around_base $base 0 $hold_margin
legalize_around_base $base $places
lassign [cell_changes $masters] added resized
destroy_changed_wires $signatures
global_route -end_incremental

detailed_route -output_drc $reports/eco_final_drc.rpt -verbose 1
set routed_violations [count_violations $reports/eco_final_drc_check.rpt]

filler_placement $filler_cells
global_connect
check_placement -verbose
set filled_violations [count_violations $reports/eco_final_drc_filled.rpt]

# The DEF goes out before extraction, which drops the router's patches.
write_db $results/eco_final.odb
write_def $results/eco_final.def
write_verilog -remove_cells [concat $tap_master $filler_cells] $results/eco_final.v

extract_parasitics -ext_model_file $extraction_rules
write_spef $results/eco_final.spef
read_wires $results/eco_final.spef
write_report_title $report "ECO final, extracted with the updated rules"
write_clock_figures $report
write_stage_timing $report "ECO final, extracted"
report_checks -scenes ss -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -scenes ff -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report

set channel [open $report a]
puts $channel "\nlast repair: $added cells added, $resized resized"
puts $channel "router violations: $routed_violations after routing, $filled_violations with the fill"
puts $channel [format "utilization %.2f%%" [utilization_pct]]
puts $channel "banned instances: [llength [banned_instances]]"
close $channel
if {$filled_violations || [llength [banned_instances]]} {
  error "eco: $filled_violations router violations and [llength [banned_instances]] banned cells in the final layout"
}
