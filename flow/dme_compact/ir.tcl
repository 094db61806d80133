# Static IR drop of a placed or routed dme database at TT, for sizing the compact's grid below M9:
# each net fed ideally over its M9 straps, the standard cells' power from their Liberty views at
# a fixed activity, each SRAM at the specification's estimate. The figure is the flow's own; the
# same run on the released spare database, whose sign-off drop is known, calibrates it.
# IR_DB, IR_REPORT, IR_ACTIVITY (toggles a cycle at the inputs), IR_LABEL
set timing_corners {tt}
set flow_dir [file join [file dirname [info script]] .. dme]
set ::env(STAGE_DB) $::env(IR_DB)
source $flow_dir/setup.tcl
set block [ord::get_db_block]

# The kit's wires on the stage's layers; placed databases have no routes, so the grid alone counts.
estimate_parasitics -placement
set_power_activity -input -activity $::env(IR_ACTIVITY) -duty 0.5

# SRAMs at the specification's estimate, in watts
set sram_mw {fakeram_256x128 3.0 fakeram_256x64 2.0}
set sram_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $sram_mw $master]} continue
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $sram_mw $master] * 1e-3}]
  set sram_total [expr {$sram_total + [dict get $sram_mw $master]}]
}

set channel [open $::env(IR_REPORT) w]
puts $channel "Static IR drop at TT, [file tail $::env(IR_DB)] ($::env(IR_LABEL)), activity $::env(IR_ACTIVITY),\
  SRAMs at $sram_total mW, fed over the M9 straps"
close $channel
report_power >> $::env(IR_REPORT)

set supply 0.7
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL -voltage_file $::env(IR_REPORT).$net.csv
  set worst 0.0
  set channel [open $::env(IR_REPORT).$net.csv]
  gets $channel
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6} { error "ir: unread line in the voltage file: $line" }
    set voltage [lindex $fields 5]
    if {![string is double -strict $voltage]} { error "ir: unread line in the voltage file: $line" }
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop > $worst} { set worst $drop }
  }
  close $channel
  set channel [open $::env(IR_REPORT) a]
  puts $channel [format "worst drop %s %.2f mV, %.3f%% of %.2f V" $net [expr {$worst * 1e3}] [expr {100 * $worst / $supply}] $supply]
  close $channel
}
