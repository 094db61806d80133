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

# Cells and macros over the M9 supply straps, at about 1,000 pixels across
set die [[ord::get_db_block] getDieArea]
set resolution [expr {double([$die dx]) / [[ord::get_db_block] getDbUnitsPerMicron] / 1000}]
save_image -resolution $resolution \
  -display_option {Layers/* false} -display_option {Layers/M9 true} -display_option {Layers/M4 true} \
  -display_option {Nets/Signal false} -display_option {Instances/Physical/* false} $::env(PICTURE)
