# dme revision 1: the changed nets routed in a scratch session of the held DEF, where every other
# net is special wiring that the router leaves alone
source [file join [file dirname [info script]] .. dme settings.tcl]
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $design_vts {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $lef_dir/$master.lef
}
read_def $::env(HELD_DEF)
set block [ord::get_db_block]

set held 0
set boxes 0
set routed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
    incr held
    foreach swire [$net getSWires] { incr boxes [llength [$swire getWires]] }
  } elseif {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend routed_nets [$net getName]
  }
}
puts "rev1 route: $held held nets with $boxes special shapes; [llength $routed_nets] nets to route"

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -verbose
detailed_route -output_drc $::env(REPORTS)/rev1_route_drc.rpt -verbose 1
write_def $::env(ROUTED_DEF)
