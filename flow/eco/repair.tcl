# dme kit-update ECO: repair at both corners in both modes on the new wire capacitance
source [file join [file dirname [info script]] eco.tcl]
set report $reports/eco_repair.txt
file delete $report

global_route_all
estimate_parasitics -global_routing
read_constraints
write_stage_timing $report "replaced, global route, new wire capacitance"

global_route -start_incremental
set signatures [net_signatures]
set masters [instance_masters]
set base [base_cells]
set places [base_places $base]

repair_around_base $base $setup_margin $route_hold_margin
legalize_around_base $base $places
lassign [cell_changes $masters] added resized

destroy_changed_wires $signatures
global_route -end_incremental

estimate_parasitics -global_routing
write_stage_timing $report "repaired, global route"

set banned [banned_instances]
set channel [open $report a]
puts $channel "\nrepair: $added cells added, $resized resized"
puts $channel [format "utilization %.2f%%" [utilization_pct]]
puts $channel "banned instances: [llength $banned]"
close $channel
if {[llength $banned]} {
  error "eco: repair used banned cells: [lmap inst [lrange $banned 0 9] { [$inst getMaster] getName }]"
}

write_db $results/7_2_repair.odb
