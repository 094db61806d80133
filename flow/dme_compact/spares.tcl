# dme_compact spare cells, sourced by the placement after global placement: clusters of the
# revision 1 cell list on a grid with a 20 um reach and by the register unit and the depth packing,
# tied, their flip-flops on the clock ports' nets so that the clock tree gives them leaves and the
# scan stitch takes them into the chains, and the other cells dont_touch so that no repair takes them.
source [file join [file dirname [info script]] spare_cells.tcl]
set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]
proc spare_um {value} { format %.3f [expr {double($value) / $::spare_dbu}] }

# Geometry for the plan: core, macros with their halos, and the centres of the register unit's
# flip-flops on each clock and of the depth unit's packing, as placed globally
set geometry $results/spare_geometry.txt
set channel [open $geometry w]
set core [$spare_block getCoreArea]
puts $channel "core [spare_um [$core xMin]] [spare_um [$core yMin]] [spare_um [$core xMax]] [spare_um [$core yMax]]"
puts $channel "halo $macro_halo"
foreach inst [$spare_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $channel "macro [$inst getName] [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]"
}
foreach {group pattern} {regs_pclk {u_regs.written_* u_regs.ctrl_* u_regs.apb_prdata*} regs_clk {u_regs.cfg_* u_regs.core_*}
                         depth_pack {u_depth.pack_* u_depth.queue*}} {
  set count 0
  set sx 0.0
  set sy 0.0
  foreach inst [$spare_block getInsts] {
    set name [$inst getName]
    set hit 0
    foreach glob $pattern { if {[string match $glob $name]} { set hit 1 } }
    if {!$hit} continue
    set box [$inst getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {!$count} { error "spares: no cells match $pattern" }
  puts $channel "centre $group [spare_um [expr {$sx / $count}]] [spare_um [expr {$sy / $count}]] $count"
}
close $channel

set plan $results/spare_plan.txt
exec python3 [file join [file dirname [info script]] .. spare plan.py] $geometry {*}$spare_plan_args --out $plan \
  > $reports/spare_plan.txt
puts [string trim [read [set channel [open $reports/spare_plan.txt]]]]
close $channel
set clusters {}
set channel [open $plan]
foreach line [split [read $channel] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend clusters $line
}
close $channel
if {![llength $clusters]} { error "spares: the plan $plan lists no cluster" }

# Cells of a cluster in two rows around its centre; detailed placement legalizes them there.
set row_height [[lindex [$spare_block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set spares {}
set flops {clk {} pclk {}}
foreach cluster $clusters {
  lassign $cluster name x y kind clock
  set vt [expr {$kind in {grid fill} ? "R" : "L"}]
  set entries {}
  set total 0
  foreach {role cell} $spare_cluster_cells {
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$vt]
    if {$master eq "NULL"} { error "spares: no cell ${cell}_ASAP7_75t_$vt in the kit" }
    lappend entries [list $role $master]
    incr total [$master getWidth]
  }
  set half [expr {$total / 2}]
  set offset 0
  set row 0
  foreach entry $entries {
    lassign $entry role master
    if {$row == 0 && $offset >= $half} {
      set row 1
      set offset 0
    }
    set inst [odb::dbInst_create $spare_block $master ${name}_$role]
    set px [expr {round($x * $spare_dbu) - $half / 2 + $offset}]
    set py [expr {round($y * $spare_dbu) + ($row - 1) * $row_height}]
    $inst setLocation $px $py
    $inst setPlacementStatus PLACED
    incr offset [$master getWidth]
    lappend spares $inst
    if {$role in {ff0 ff1}} { dict lappend flops $clock $inst }
  }

  # Ties, on nets that no repair may buffer
  set high [odb::dbNet_create $spare_block ${name}_high]
  set low [odb::dbNet_create $spare_block ${name}_low]
  [[$spare_block findInst ${name}_tiehi] findITerm H] connect $high
  [[$spare_block findInst ${name}_tielo] findITerm L] connect $low
  foreach {net ties} [list $high $spare_tied_high $low $spare_tied_low] {
    dict for {role pins} $ties {
      foreach pin $pins {
        set iterm [[$spare_block findInst ${name}_$role] findITerm $pin]
        if {$iterm eq "NULL"} { error "spares: ${name}_$role has no pin $pin" }
        $iterm connect $net
      }
    }
    $net setDoNotTouch 1
  }
}

# Flip-flops on the nets of their clock ports: the tree gives them leaves.
foreach {clock port} {clk clk pclk apb_pclk} {
  set net [[$spare_block findBTerm $port] getNet]
  if {$net eq "NULL"} { error "spares: the port $port has no net" }
  foreach inst [dict get $flops $clock] {
    [$inst findITerm CLK] connect $net
    # An output net for the scan stitch to carry on from
    [$inst findITerm QN] connect [odb::dbNet_create $spare_block [$inst getName]_qn]
  }
}
global_connect

# No repair may take a spare. The flip-flops follow once the clock tree has joined them
# (spares_clocked.tcl), since the tree and the scan stitch must connect their pins.
foreach inst $spares {
  if {![string match *_ff? [$inst getName]]} { $inst setDoNotTouch 1 }
}
puts "spares: [llength $spares] cells in [llength $clusters] clusters,\
  [llength [dict get $flops clk]] flip-flops on clk and [llength [dict get $flops pclk]] on pclk"
