# dme revision 1: netlist, parasitics and timing of the patched layout, with the spare database's
# figures beside them
source [file join [file dirname [info script]] .. eco eco.tcl]
set report $reports/rev1_final.txt
file delete $report

write_verilog -remove_cells [concat $tap_master $filler_cells] $results/rev1_final.v
extract_parasitics -ext_model_file $extraction_rules
write_spef $results/rev1_final.spef
read_wires $results/rev1_final.spef
write_report_title $report "revision 1, extracted with the updated rules"
write_clock_figures $report
write_stage_timing $report "revision 1, extracted"
report_checks -scenes ss -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -scenes ff -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -scenes ff_shift -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report

# Paths through the patch
foreach {from to} {spare_29_ff0 * * spare_29_ff0 spare_53_ff0 * * spare_53_ff1 * rev1_send_*} {
  set options {}
  if {$from ne "*"} { lappend options -from [get_cells $from] }
  if {$to eq "rev1_send_*"} {
    lappend options -through [get_nets $to]
  } elseif {$to ne "*"} {
    lappend options -to [get_cells $to]
  }
  report_checks -scenes ss -path_delay max {*}$options -format end >> $report
  report_checks -scenes ff -path_delay min {*}$options -format end >> $report
}

set channel [open $report a]
puts $channel "banned instances: [llength [banned_instances]]"
puts $channel [format "utilization %.2f%%" [utilization_pct]]
close $channel
