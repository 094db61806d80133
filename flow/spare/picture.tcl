# Picture of the spare clusters over the placed cells and macros, drawn from the spare DEF
source [file join [file dirname [info script]] .. dme settings.tcl]
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $design_vts {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $lef_dir/$master.lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { lappend spares $inst }
}
if {![llength $spares]} { error "picture: no spare cell in $::env(PICTURE_DEF)" }
select -type Inst -name spare_* -highlight 0
set die [$block getDieArea]
set resolution [expr {double([$die dx]) / [$block getDbUnitsPerMicron] / 1000}]
save_image -resolution $resolution \
  -display_option {Layers/* false} -display_option {Nets/* false} \
  -display_option {Instances/Physical/* false} $::env(PICTURE)
