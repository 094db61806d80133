# The placed netlist for equivalence with the RTL: scan outputs and tap cells left out
source [file join [file dirname [info script]] settings.tcl]

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $design_vts {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $lef_dir/$master.lef
}
read_db $::env(STAGE_DB)

# The scan outputs are tied low in the RTL and carry the chains here, so neither side keeps them.
# The buffers that drove only them go with them, stage by stage back from the port. Repair may have
# made a scan-out buffer drive functional loads too, so a buffer goes only once nothing reads it.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
proc unread_buffers {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} continue
    set read 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { set read 1 }
    }
    if {!$read} { lappend found $inst }
  }
  return $found
}
set removed 0
while {[llength [set dangling [unread_buffers $block]]]} {
  foreach inst $dangling {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "equiv netlist: $removed buffers that fed only the scan outputs removed"
write_verilog -remove_cells $tap_master $::env(NETLIST_OUT)
