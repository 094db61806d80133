# dme revision 1: the spliced DEF read into a database of its own
source [file join [file dirname [info script]] .. dme settings.tcl]
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $design_vts {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $lef_dir/$master.lef
}
read_def $::env(FINAL_DEF)
write_db $::env(FINAL_DB)
