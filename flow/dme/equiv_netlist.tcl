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
# Their buffers, which feed nothing else, go with them.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
foreach inst [$block getInsts] {
  if {[string match {scan_out_buf_*} [$inst getName]]} { odb::dbInst_destroy $inst }
}
write_verilog -remove_cells $tap_master $::env(NETLIST_OUT)
