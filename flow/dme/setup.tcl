# Libraries, LEFs, corners, wires and the design for every stage of the dme layout
source [file join [file dirname [info script]] settings.tcl]

# Physical views
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $design_vts {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $lef_dir/$master.lef
}

# Corners: the slow one alone until the clock tree, then slow and fast. Standard cells come first
# for the ps and fF units. The SRAMs have one view, which serves both corners.
if {![info exists timing_corners]} {
  set timing_corners {ss}
}
set corner_option {}
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
}
set corner_libs {}
foreach corner $timing_corners {
  if {[llength $timing_corners] > 1} {
    set corner_option [list -corner $corner]
  }
  foreach vt $design_vts {
    dict for {group release} $lib_releases {
      dict lappend corner_libs $corner $lib_dir/asap7sc7p5t_${group}_${vt}VT_[string toupper $corner]_nldm_$release
    }
  }
  foreach master $macro_masters {
    dict lappend corner_libs $corner $lib_dir/$master.lib
  }
  foreach lib [dict get $corner_libs $corner] {
    read_liberty {*}$corner_option $lib
  }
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
# Constraints: one mode, or the functional mode and scan shift, whose scenes are named CORNER_shift
if {![info exists timing_modes]} {
  if {![info exists mode_sdc]} {
    set mode_sdc $func_sdc
  }
  read_sdc $mode_sdc
} else {
  foreach mode $timing_modes {
    read_sdc -mode $mode [dict get $mode_sdcs $mode]
  }
  foreach mode [lrange $timing_modes 1 end] {
    foreach corner $timing_corners {
      define_scene ${corner}_$mode -mode $mode -liberty [dict get $corner_libs $corner]
    }
  }
}

# Wires
source $platform_dir/setRC.tcl
# The kit gives M8 and M9 no resistance, which stops the grid's drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if {[info exists ::env(STAGE_DB)]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
