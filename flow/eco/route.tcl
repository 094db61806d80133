# dme kit-update ECO: detailed route of the changed nets, and timing on wires extracted with the updated rules
source [file join [file dirname [info script]] eco.tcl]

# Wires that stand are loaded as they are, and only the nets without wires are routed.
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
puts "eco: [count_violations $reports/eco_route_drc_check.rpt] violations after detailed routing"
write_db $results/7_3_route.odb

extract_parasitics -ext_model_file $extraction_rules
write_spef $results/7_3_route.spef
read_wires $results/7_3_route.spef
set report $reports/eco_route.txt
file delete $report
write_stage_timing $report "routed, extracted with the updated rules"
