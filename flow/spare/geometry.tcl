# Core, macros with their halos, and where the units that revision changes are likeliest to touch
# sit, in um, for the spare-cell plan
source [file join [file dirname [info script]] .. dme settings.tcl]
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

set channel [open $::env(GEOMETRY) w]
set core [$block getCoreArea]
puts $channel "core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"
puts $channel "halo $macro_halo"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $channel "macro [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# Centres of the register unit's flops on each clock, and of the depth unit's packing
foreach {group pattern} {regs_pclk {u_regs.written_* u_regs.ctrl_* u_regs.apb_prdata*} regs_clk {u_regs.cfg_* u_regs.core_*}
                         depth_pack {u_depth.pack_* u_depth.queue*}} {
  set count 0
  set sx 0.0
  set sy 0.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set hit 0
    foreach glob $pattern { if {[string match $glob $name]} { set hit 1 } }
    if {!$hit} continue
    set box [$inst getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {!$count} { error "spare plan: no cells match $pattern" }
  puts $channel "centre $group [um [expr {$sx / $count}]] [um [expr {$sy / $count}]] $count"
}
close $channel
