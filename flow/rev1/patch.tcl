# dme revision 1: the connections of the patch made on the spare database, with no cell placed,
# removed, moved or resized. The changed nets lose their wires and are listed for the router.
source [file join [file dirname [info script]] .. eco eco.tcl]
set report $reports/rev1_patch.txt
file delete $report
set signatures [net_signatures]
set masters [instance_masters]
set places [instance_places]
set used {}

proc net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "rev1: no net $name" }
  return $net
}

proc iterm_of {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { error "rev1: no cell $inst_name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "rev1: $inst_name has no pin $pin" }
  return $iterm
}

proc patch_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} { error "rev1: net $name exists already" }
  odb::dbNet_create [ord::get_db_block] $name
}

# A spare pin leaves its tie net or clock leaf for the given net. dont_touch is cleared on each
# spare that the patch takes, since a dont_touch cell cannot be connected.
proc spare_pin {inst_name pin net_name} {
  if {![string match spare_* $inst_name]} { error "rev1: $inst_name is not a spare" }
  set iterm [iterm_of $inst_name $pin]
  set inst [$iterm getInst]
  if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
  dict set ::used $inst_name [[$inst getMaster] getName]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_name [$old getName]
    if {$pin ni {CLK QN} && ![regexp {^spare_\d+_(high|low)$} $old_name]} {
      error "rev1: $inst_name/$pin is on $old_name, not on a tie net"
    }
    $iterm disconnect
  }
  $iterm connect [net_named $net_name]
}

# An existing cell's pin moves from one net to another.
proc move_pin {inst_name pin from to} {
  set iterm [iterm_of $inst_name $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne $from} {
    error "rev1: $inst_name/$pin is not on $from"
  }
  $iterm disconnect
  $iterm connect [net_named $to]
}

# One bit of the depth byte: the gate takes the record's net and depth_invert (an XOR) or its
# inverse (an XNOR), and the packing and queue pins move to its output.
proc depth_bit {bit source gate direct buffered} {
  set control [expr {[string match *_xnor $gate] ? "spare_29_ff0_scan" : "rev1_depth_invert"}]
  set output rev1_send_$bit
  patch_net $output
  spare_pin $gate A $source
  spare_pin $gate B $control
  spare_pin $gate Y $output
  foreach {inst pin} $direct {
    move_pin $inst $pin $source $output
  }
  foreach {inst pin from} $buffered {
    move_pin $inst $pin $from $output
  }
}

source $::env(PATCH)

# Nothing of the base layers may change.
lassign [moved_or_removed $places] moved removed
lassign [cell_changes $masters] added resized
if {[llength $moved] || [llength $removed] || $added || $resized} {
  error "rev1: the patch moved [llength $moved], removed [llength $removed], added $added and resized $resized cells"
}

# Changed nets: every net whose pins differ, new ones too. Their wires go, and the router
# routes them alone.
set changed {}
dict for {name pins} [net_signatures] {
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne $pins} { lappend changed $name }
}
set changed [lsort $changed]
foreach name $changed {
  set wire [[net_named $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

set channel [open $results/rev1_nets.txt w]
puts $channel [join $changed "\n"]
close $channel
set channel [open $report a]
puts $channel "spares used: [dict size $used]"
dict for {name master} $used { puts $channel "  $name $master" }
puts $channel "changed nets: [llength $changed]"
foreach name $changed { puts $channel "  $name" }
close $channel
puts "rev1: [dict size $used] spares used, [llength $changed] nets changed"

write_db $results/9_1_patch.odb
write_def $results/9_1_patch.def
