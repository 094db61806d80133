# Picture of a saved stage, drawn from its DEF
source [file join [file dirname [info script]] settings.tcl]

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $design_vts {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $lef_dir/$master.lef
}
read_def $::env(PICTURE_DEF)

# About 1,000 pixels across, or the height asked for
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(PICTURE_HEIGHT)]} {
  set resolution [expr {double([$die dy]) / $dbu / $::env(PICTURE_HEIGHT)}]
} else {
  set resolution [expr {double([$die dx]) / $dbu / 1000}]
}

if {[info exists ::env(PICTURE_ROUTED)]} {
  # Signal wires on M1 to M7 over the cells, supplies left out
  save_image -resolution $resolution \
    -display_option {Layers/* true} -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} $::env(PICTURE)
} else {
  # Cells and macros over the M9 supply straps
  save_image -resolution $resolution \
    -display_option {Layers/* false} -display_option {Layers/M9 true} -display_option {Layers/M4 true} \
    -display_option {Nets/Signal false} -display_option {Instances/Physical/* false} $::env(PICTURE)
}
