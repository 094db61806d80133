# Outline of a dme database as a Tcl file for a later floorplan: die, core, and every pin's shapes
source [file join [file dirname [info script]] settings.tcl]
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $design_vts {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $lef_dir/$master.lef
}
read_db $::env(STAGE_DB)
set block [ord::get_db_block]

proc box_list {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }

set channel [open $::env(OUTLINE_OUT) w]
puts $channel "# Outline of [file tail $::env(STAGE_DB)], in database units, written by flow/dme/outline.tcl"
puts $channel "set outline_dbu [$block getDbUnitsPerMicron]"
puts $channel "set outline_die {[box_list [$block getDieArea]]}"
puts $channel "set outline_core {[box_list [$block getCoreArea]]}"
puts $channel "set outline_pins {"
set count 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $channel "  {[list [$bterm getName] [[$box getTechLayer] getName] {*}[box_list $box]]}"
      incr count
    }
  }
}
puts $channel "}"
close $channel
if {$count == 0} {
  error "outline: [file tail $::env(STAGE_DB)] has no signal pins"
}
puts "outline: die, core and $count pin shapes written to $::env(OUTLINE_OUT)"
