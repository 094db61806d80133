# dme kit-update ECO: banned cells replaced by allowed ones and placed with every other cell locked
source [file join [file dirname [info script]] eco.tcl]
source $::env(RECIPES)
set report $reports/eco_replace.txt
file delete $report

proc note {text} {
  puts "eco: $text"
  set channel [open $::report a]
  puts $channel $text
  close $channel
}

set before_banned [banned_count_by_master]
note "banned instances in the start database: [tcl::mathop::+ 0 {*}[dict values $before_banned]]"
dict for {master count} $before_banned {
  note "  $master $count"
}
foreach master [dict keys $before_banned] {
  if {![dict exists $replacements $master]} {
    error "eco: no replacement for the banned cell $master"
  }
}

global_route_all
global_route -start_incremental
set signatures [net_signatures]
set places [instance_places]

# Fill goes back after routing
remove_fillers
set channel [open $results/base_cells.txt w]
foreach inst [$block getInsts] {
  puts $channel [$inst getName]
}
close $channel
note [format "utilization at the start %.2f%%" [utilization_pct]]

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
}

# Each banned cell gives its name and place to the second-level cell, which is never wider than it where
# the kit allows. The place is the lower left corner, as DEF has it: the origin of a mirrored cell lies
# on its right edge and would move the narrower cell. The first-level cells start on the same spot and
# are legalized around it.
set free {}
set added 0
set wider 0
foreach inst [banned_instances] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  lassign [dict get $replacements $master] final connections parts
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set old_width [[$inst getMaster] getWidth]
  odb::dbInst_destroy $inst

  set number 0
  foreach part $parts {
    lassign $part part_master part_pins
    dict set nets n$number [odb::dbNet_create $block ${name}_split${number}_y]
    set part_inst [odb::dbInst_create $block [[ord::get_db] findMaster $part_master] ${name}_split$number]
    $part_inst setOrient $orient
    $part_inst setLocation $x $y
    $part_inst setPlacementStatus PLACED
    dict for {pin source} $part_pins {
      if {[dict exists $nets $source]} { connect $part_inst $pin [dict get $nets $source] }
    }
    dict set free [$part_inst getName] 1
    incr number
    incr added
  }

  set final_inst [odb::dbInst_create $block [[ord::get_db] findMaster $final] $name]
  $final_inst setOrient $orient
  $final_inst setLocation $x $y
  $final_inst setPlacementStatus PLACED
  dict for {pin source} $connections {
    if {[dict exists $nets $source]} { connect $final_inst $pin [dict get $nets $source] }
  }
  if {[[$final_inst getMaster] getWidth] > $old_width} {
    dict set free $name 1
    incr wider
  }
}
global_connect

set replaced [tcl::mathop::+ 0 {*}[dict values $before_banned]]
note "replaced $replaced instances, added $added first-level cells; $wider replacements are wider than the old cell"

set locked [legalize_only $free]
note "legalized [dict size $free] cells with $locked others locked"
check_placement -verbose
lassign [moved_or_removed $places] moved removed
set removed [lsearch -all -inline -not -regexp $removed {^FILLER_}]
if {[llength $moved] || [llength $removed]} {
  error "eco: [llength $moved] cells of the base moved (such as [lindex $moved 0])\
    and [llength $removed] are gone (such as [lindex $removed 0])"
}

set destroyed [destroy_changed_wires $signatures]
note "wires removed from $destroyed nets whose pins changed"
global_route -end_incremental

set after_banned [banned_count_by_master]
note "banned instances after the replacement: [tcl::mathop::+ 0 {*}[dict values $after_banned]]"
note [format "utilization %.2f%%" [utilization_pct]]
if {[dict size $after_banned]} {
  error "eco: banned cells remain: $after_banned"
}

write_db $results/7_1_replace.odb
