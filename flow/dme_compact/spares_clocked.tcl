# dme_compact spare flip-flops, sourced by the clock tree step once the tree stands: each must hang
# on a leaf of the tree and be the cluster's cell, and then becomes dont_touch like the rest of its
# cluster.
source [file join [file dirname [info script]] spare_cells.tcl]
set spare_block [ord::get_db_block]
set flop_cell [dict get $spare_cluster_cells ff0]
set count 0
set restored 0
foreach inst [$spare_block getInsts] {
  if {![regexp {^spare_\d+_ff[01]$} [$inst getName]]} continue
  # The placement's repair may have resized a spare or changed its threshold for its scan link;
  # it goes back to the cluster's cell, in the threshold of the cluster's gates, which have been
  # dont_touch from the start, and the repair after the tree buffers the link instead.
  set master [[$inst getMaster] getName]
  if {![regexp {^SDFHx\d+_ASAP7_75t_\w+$} $master]} {
    error "spares: [$inst getName] is $master, not a scan flip-flop"
  }
  regexp {^(spare_\d+)_} [$inst getName] -> cluster
  set gate [$spare_block findInst ${cluster}_nand]
  if {$gate eq "NULL" || ![regexp {_ASAP7_75t_(\w+)$} [[$gate getMaster] getName] -> vt]} {
    error "spares: the cluster of [$inst getName] has no gate to take the threshold from"
  }
  if {$master ne "${flop_cell}_ASAP7_75t_$vt"} {
    $inst swapMaster [[ord::get_db] findMaster ${flop_cell}_ASAP7_75t_$vt]
    incr restored
  }
  set net [[$inst findITerm CLK] getNet]
  set driver ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getMaster] }
    }
  }
  if {$driver eq "" || ![regexp {^BUF} [$driver getName]]} {
    error "spares: [$inst getName] hangs on no leaf of the clock tree"
  }
  $inst setDoNotTouch 1
  incr count
}
if {!$count} { error "spares: no spare flip-flop in the design" }
puts "spares: $count flip-flops on tree leaves, now dont_touch; $restored changed by the placement's repair, set back to the cluster's cell"
