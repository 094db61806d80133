# Libraries, LEFs, slow corner, wires and the design for every stage of the dme layout
source [file join [file dirname [info script]] settings.tcl]

# Physical views
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $design_vts {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $lef_dir/$master.lef
}

# Slow corner, standard cells first for the ps and fF units
foreach vt $design_vts {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
  }
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}

# Cells that repair must not use
set_dont_use $dont_use_cells

# Design, from the previous stage or from synthesis
if {[info exists ::env(STAGE_DB)]} {
  read_db $::env(STAGE_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $design
}
if {![info exists mode_sdc]} {
  set mode_sdc $func_sdc
}
read_sdc $mode_sdc

# Wires
source $platform_dir/setRC.tcl
# The kit gives M8 and M9 no resistance, which stops the grid's drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if {[info exists ::env(STAGE_DB)]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
