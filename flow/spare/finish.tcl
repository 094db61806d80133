# dme spare cells: detailed route of the changed nets, a hold round on extracted wires where the new
# scan links need it, fill, and the spare database, DEF, netlist and SPEF
source [file join [file dirname [info script]] .. eco eco.tcl]
set report $reports/spare_final.txt
file delete $report

detailed_route -output_drc $reports/spare_route_drc.rpt -verbose 1
set routed_violations [count_violations $reports/spare_route_drc_check.rpt]

extract_parasitics -ext_model_file $extraction_rules
write_spef $results/8_2_route.spef
read_wires $results/8_2_route.spef
write_clock_figures $report
write_stage_timing $report "spares routed, extracted"

# Repair adds or resizes only cells of its own: the ECO's cells stay locked and the spares are
# dont_touch.
global_route_all
global_route -start_incremental
set signatures [net_signatures]
set masters [instance_masters]
set base [base_cells]
set places [base_places $base]
repair_around_base $base 0 $hold_margin
legalize_around_base $base $places
lassign [cell_changes $masters] added resized
set rerouted [destroy_changed_wires $signatures]
global_route -end_incremental
if {$added || $resized} {
  detailed_route -output_drc $reports/spare_repair_drc.rpt -verbose 1
}

filler_placement $filler_cells
global_connect
check_placement -verbose
set filled_violations [count_violations $reports/spare_final_drc_filled.rpt]

# The DEF goes out before extraction, which drops the router's patches.
write_db $results/spare_final.odb
write_def $results/spare_final.def
write_verilog -remove_cells [concat $tap_master $filler_cells] $results/spare_final.v

extract_parasitics -ext_model_file $extraction_rules
write_spef $results/spare_final.spef
read_wires $results/spare_final.spef
write_report_title $report "spare final, extracted with the updated rules"
write_clock_figures $report
write_stage_timing $report "spare final, extracted"
report_checks -scenes ss -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -scenes ff -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -scenes ff_shift -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report

set spare_count 0
set spare_touch 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  incr spare_count
  if {[$inst isDoNotTouch]} { incr spare_touch }
}
set channel [open $report a]
puts $channel "\nhold round: $added cells added, $resized resized, $rerouted nets rerouted"
puts $channel "router violations: $routed_violations after routing, $filled_violations with the fill"
puts $channel [format "utilization %.2f%%" [utilization_pct]]
puts $channel "spare cells: $spare_count, dont_touch $spare_touch"
puts $channel "banned instances: [llength [banned_instances]]"
close $channel
if {$filled_violations || [llength [banned_instances]] || $spare_count != $spare_touch} {
  error "spare: $filled_violations router violations, [llength [banned_instances]] banned cells and\
    [expr {$spare_count - $spare_touch}] spares without dont_touch in the final layout"
}
