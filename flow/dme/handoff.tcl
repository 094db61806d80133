# dme hand-off views of the routed block, one corner and one mode a session
# With several corners loaded the fast view would take the slow corner's delays, so every
# timing view is written from a session of its own.
set flow_dir [file dirname [info script]]
set corner $::env(HANDOFF_CORNER)
set timing_corners [list $corner]
set mode_sdc $::env(HANDOFF_SDC)
set ::clock_tree_built 1
source $flow_dir/setup.tcl
set out $::env(HANDOFF_DIR)
file mkdir $out

# Extracted wires, then the constraints again so that the port budgets follow the clock tree
read_spef $::env(HANDOFF_SPEF)
read_sdc $mode_sdc

switch $::env(HANDOFF_VIEW) {
  abstract {
    write_abstract_lef -bloat_occupied_layers $out/dme.lef
  }
  constraints {
    write_sdc -no_timestamp -digits 3 $out/$::env(HANDOFF_NAME)
  }
  timing {
    set library dme_$corner
    if {[info exists ::env(HANDOFF_NAME)]} {
      set library $::env(HANDOFF_NAME)
    }
    write_timing_model -library_name $library -cell_name dme $out/$library.lib
  }
  default {
    error "handoff: no view named $::env(HANDOFF_VIEW)"
  }
}
