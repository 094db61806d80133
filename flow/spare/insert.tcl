# dme spare cells: clusters of the plan placed in the gaps of the routed ECO database, tied, clocked
# and stitched into the scan chains, with every cell of the ECO kept in its place
source [file join [file dirname [info script]] .. eco eco.tcl]
set report $reports/spare_insert.txt
file delete $report
set dbu [$block getDbUnitsPerMicron]

proc note {text} {
  puts "spare: $text"
  set channel [open $::report a]
  puts $channel $text
  close $channel
}

# Cluster contents: role, cell and drive. Grid clusters are RVT; the local ones by the register
# unit and the depth packing are LVT, since a change there lands on the paths that set the clock.
set cluster_cells {
  ff0 SDFHx1 ff1 SDFHx1 nand NAND2x1 nor NOR2x1 inv INVx1 xor XOR2x1 xnor XNOR2x1
  aoi AOI22x1 oai OAI22x1 ao AO22x1 buf2 BUFx2 buf4 BUFx4 tiehi TIEHIx1 tielo TIELOx1
}
set tied_high {aoi {A1 A2 B1 B2} oai {A1 A2 B1 B2} ao {A1 A2 B1 B2}}
set tied_low {ff0 D ff1 D nand {A B} nor {A B} inv A xor {A B} xnor {A B} buf2 A buf4 A}

set clusters {}
set channel [open $::env(SPARE_PLAN)]
foreach line [split [read $channel] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend clusters $line
}
close $channel
if {![llength $clusters]} { error "spare: the plan $::env(SPARE_PLAN) lists no cluster" }

global_route_all
global_route -start_incremental
set signatures [net_signatures]

# Fill goes back after routing
remove_fillers
set places [instance_places]
set channel [open $results/base_cells.txt w]
foreach inst [$block getInsts] {
  puts $channel [$inst getName]
}
close $channel
note [format "utilization at the start %.2f%%" [utilization_pct]]

# Free row segments: each row less every cell, and the macros with their halos. The legalizer
# alone would carry a cluster that lands in a crowded spot far away, so each spare goes into the
# free segment nearest its cluster's centre first.
# Rows are cut around the macros, so a row line can hold several segments.
set rows {}
set orients {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  dict set orients [$box yMin] [$row getOrient]
  set site_step [$row getSpacing]
  set site_origin [$box xMin]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
set halo_dbu [expr {round($macro_halo * $dbu)}]
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set margin [expr {[[$inst getMaster] isBlock] ? $halo_dbu : 0}]
  set y0 [expr {[$box yMin] - $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  foreach y $row_ys {
    if {$y + $row_height <= $y0 || $y >= $y1} continue
    dict lappend taken $y [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
  }
}
set gaps {}
foreach y $row_ys {
  set spans [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
  set row_gaps {}
  foreach segment [lsort -integer -index 0 [dict get $rows $y]] {
    lassign $segment row_x0 row_x1
    set x $row_x0
    foreach span $spans {
      lassign $span start end
      if {$end <= $x || $start >= $row_x1} continue
      if {$start > $x} { lappend row_gaps [list $x $start] }
      if {$end > $x} { set x $end }
    }
    if {$row_x1 > $x} { lappend row_gaps [list $x $row_x1] }
  }
  dict set gaps $y $row_gaps
}

# The nearest place for a cell of the given width: the row, and x on the site grid
proc free_place {cx cy width} {
  set best ""
  set best_distance 0
  foreach y $::row_ys {
    set dy [expr {abs($y + $::row_height / 2 - $cy)}]
    if {$best ne "" && $dy >= $best_distance} continue
    foreach gap [dict get $::gaps $y] {
      lassign $gap start end
      if {$end - $start < $width} continue
      set x [expr {min(max($cx - $width / 2, $start), $end - $width)}]
      set x [expr {$::site_origin + (($x - $::site_origin + $::site_step - 1) / $::site_step) * $::site_step}]
      if {$x + $width > $end} { set x [expr {$x - $::site_step}] }
      if {$x < $start} continue
      set distance [expr {hypot($x + $width / 2 - $cx, $dy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $x $y]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { error "spare: no free place for a cell $width wide" }
  return $best
}

proc take_place {x y width} {
  set kept {}
  foreach gap [dict get $::gaps $y] {
    lassign $gap start end
    if {$x >= $start && $x + $width <= $end} {
      if {$x > $start} { lappend kept [list $start $x] }
      if {$end > $x + $width} { lappend kept [list [expr {$x + $width}] $end] }
    } else {
      lappend kept $gap
    }
  }
  dict set ::gaps $y $kept
}

# Cells, widest first, each in the free place nearest the cluster's centre
set spares {}
foreach cluster $clusters {
  lassign $cluster name x y kind clock
  set vt [expr {$kind in {grid fill} ? "R" : "L"}]
  set cx [expr {round($x * $dbu)}]
  set cy [expr {round($y * $dbu)}]
  set cells {}
  foreach {role cell} $cluster_cells {
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$vt]
    if {$master eq "NULL"} { error "spare: no cell ${cell}_ASAP7_75t_$vt in the kit" }
    if {"${cell}_ASAP7_75t_$vt" in $banned_cells} { error "spare: ${cell}_ASAP7_75t_$vt is banned" }
    lappend cells [list $role $master [$master getWidth]]
  }
  foreach entry [lsort -integer -decreasing -index 2 $cells] {
    lassign $entry role master width
    lassign [free_place $cx $cy $width] px py
    take_place $px $py $width
    set inst [odb::dbInst_create $block $master ${name}_$role]
    $inst setOrient [dict get $orients $py]
    $inst setLocation $px $py
    $inst setPlacementStatus PLACED
    lappend spares $inst
  }
}
note "spare cells: [llength $spares] in [llength $clusters] clusters"

# Ties
proc tie {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "spare: [[$inst getMaster] getName] has no pin $pin" }
  $iterm connect $net
}
foreach cluster $clusters {
  set name [lindex $cluster 0]
  set high [odb::dbNet_create $block ${name}_high]
  set low [odb::dbNet_create $block ${name}_low]
  [[$block findInst ${name}_tiehi] findITerm H] connect $high
  [[$block findInst ${name}_tielo] findITerm L] connect $low
  foreach {net ties} [list $high $tied_high $low $tied_low] {
    dict for {role pins} $ties {
      foreach pin $pins { tie [$block findInst ${name}_$role] $pin $net }
    }
  }
}

global_connect
set free {}
foreach inst $spares { dict set free [$inst getName] 1 }
legalize_only $free
check_placement -verbose
lassign [moved_or_removed $places] moved removed
if {[llength $moved] || [llength $removed]} {
  error "spare: [llength $moved] cells of the ECO moved and [llength $removed] were removed"
}

# Chains as they stand, from each scan_in through SI pins to its scan_out
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} { lappend found $bterm }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend nets $next }
      }
    }
  }
  return $found
}

proc trace_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while 1 {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} { error "spare: chain $chain forks or stops after [llength $flops] flops" }
      set load [lindex $loads 0]
      if {[$load getTypeName] eq "dbBTerm"} break
      lappend flops [$load getInst]
      set net [[[$load getInst] findITerm QN] getNet]
    }
    lappend chains $flops
  }
  return $chains
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A clock net is a leaf of its port when only buffers and inverters lie between, no clock gate.
proc ungated_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set chains [trace_chains]
set sync_prefixes [lsearch -all -inline -not [split [read [set channel [open $::env(SYNC_LIST)]]] "\n"] {}]
close $channel
proc in_synchronizer {inst} {
  foreach prefix $::sync_prefixes {
    if {[string first "$prefix." [$inst getName]] == 0} { return 1 }
  }
  return 0
}

# Places a spare may go in front of: a chain flop that is no synchronizer stage and has none ahead
set chain_places {}
set leaf_nets {clk {} apb_pclk {}}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lindex $chains $chain]
  set previous ""
  foreach flop $flops {
    if {![in_synchronizer $flop] && ($previous eq "" || ![in_synchronizer $previous])} {
      dict lappend chain_places $chain [list $flop {*}[centre $flop]]
    }
    set previous $flop
    set clock_net [[$flop findITerm CLK] getNet]
    set root [ungated_root $clock_net]
    if {$root ne ""} { dict lappend leaf_nets $root [list [$clock_net getName] {*}[centre $flop]] }
  }
}
foreach root {clk apb_pclk} {
  if {![llength [dict get $leaf_nets $root]]} { error "spare: no ungated leaf of $root" }
}

proc nearest {x y candidates} {
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    lassign $candidate item cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $item
      set best_distance $distance
    }
  }
  list $best $best_distance
}

# Spare flops by clock
set spare_flops {clk {} pclk {}}
foreach cluster $clusters {
  lassign $cluster name x y kind clock
  foreach role {ff0 ff1} {
    set inst [$block findInst ${name}_$role]
    dict lappend spare_flops $clock [list $inst {*}[centre $inst]]
  }
}

# Clock pins on the leaf of the nearest flop that its own clock reaches ungated
foreach {clock root} {clk clk pclk apb_pclk} {
  foreach entry [dict get $spare_flops $clock] {
    lassign $entry inst x y
    lassign [nearest $x $y [dict get $leaf_nets $root]] net distance
    [$inst findITerm CLK] connect [$block findNet $net]
    dict set clock_leaf [$inst getName] [list $net $distance]
  }
}

# Chains: the clk spares shared among the clk chains so that their lengths stay within one flop,
# each spare on the chain of its nearest flop while that chain has room, and the pclk spares on the
# pclk chain
set clk_chains [lsearch -all -inline -not -exact [lsort -integer [dict keys $chain_places]] $scan_apb_chain]
set clk_spares [dict get $spare_flops clk]
set share [expr {[llength $clk_spares] / [llength $clk_chains]}]
set extra [expr {[llength $clk_spares] % [llength $clk_chains]}]
set pairs {}
foreach entry $clk_spares {
  lassign $entry inst x y
  foreach chain $clk_chains {
    lassign [nearest $x $y [dict get $chain_places $chain]] flop distance
    lappend pairs [list [$inst getName] $chain $distance]
    dict set chain_distance [$inst getName] $chain $distance
  }
}
set pairs [lsort -real -index 2 $pairs]
set assigned {}
set counts {}
foreach chain $clk_chains { dict set counts $chain 0 }
foreach room [list $share [expr {$share + 1}]] {
  foreach pair $pairs {
    lassign $pair name chain
    if {[dict exists $assigned $name] || [dict get $counts $chain] >= $room} continue
    if {$room > $share} {
      if {$extra == 0} break
      incr extra -1
    }
    dict set assigned $name $chain
    dict incr counts $chain
  }
}

# The greedy share leaves the last spares far from their chains: swap the chains of two spares
# wherever that shortens the pair's links, until no swap does.
set names [dict keys $assigned]
set swapped 1
while {$swapped} {
  set swapped 0
  foreach first $names {
    foreach second $names {
      set chain_first [dict get $assigned $first]
      set chain_second [dict get $assigned $second]
      if {$chain_first == $chain_second} continue
      set now [expr {[dict get $chain_distance $first $chain_first] + [dict get $chain_distance $second $chain_second]}]
      set then [expr {[dict get $chain_distance $first $chain_second] + [dict get $chain_distance $second $chain_first]}]
      if {$then < $now - 1} {
        dict set assigned $first $chain_second
        dict set assigned $second $chain_first
        set swapped 1
      }
    }
  }
}
foreach entry [dict get $spare_flops pclk] {
  dict set assigned [[lindex $entry 0] getName] $scan_apb_chain
}

# Each spare goes in front of the nearest allowed flop of its chain: the flop's scan input net now
# feeds the spare, whose output feeds the flop. SE takes that flop's scan enable.
set stitched 0
dict for {name chain} $assigned {
  set inst [$block findInst $name]
  lassign [centre $inst] x y
  lassign [nearest $x $y [dict get $chain_places $chain]] flop distance
  set scan_net [[$flop findITerm SI] getNet]
  [$flop findITerm SI] disconnect
  [$inst findITerm SI] connect $scan_net
  set out [odb::dbNet_create $block ${name}_scan]
  [$inst findITerm QN] connect $out
  [$flop findITerm SI] connect $out
  [$inst findITerm SE] connect [[$flop findITerm SE] getNet]
  dict set scan_place $name [list $chain [$flop getName] $distance]
  incr stitched
}
note "spare flops stitched: $stitched"

# No repair may take a spare: dont_touch on each, now that its clock pin is joined
foreach inst $spares {
  $inst setDoNotTouch 1
}

# Chain report in the form of the placement's, for the chain check and the shift simulation
set chains [trace_chains]
set channel [open $reports/scan_chains.txt w]
puts $channel "chain\tclock\tflops\tfirst\tlast"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lindex $chains $chain]
  set domain [expr {$chain == $scan_apb_chain ? "pclk" : "clk"}]
  puts $channel "$chain\t$domain\t[llength $flops]\t[[lindex $flops 0] getName]\t[[lindex $flops end] getName]"
}
close $channel
note "chain lengths: [lmap flops $chains { llength $flops }]"

# Where each spare landed, its clock leaf and its chain place
set channel [open $reports/spare_cells.txt w]
puts $channel "# cell master x y (um) clock_leaf leaf_distance chain in_front_of distance"
foreach inst $spares {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set line [format "%s %s %.3f %.3f" $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  if {[dict exists $clock_leaf $name]} {
    lassign [dict get $clock_leaf $name] net distance
    lassign [dict get $scan_place $name] chain flop flop_distance
    append line [format " %s %.1f %d %s %.1f" $net [expr {$distance / $dbu}] $chain $flop [expr {$flop_distance / $dbu}]]
  }
  puts $channel $line
}
close $channel

destroy_changed_wires $signatures
global_route -end_incremental
note [format "utilization with the spares %.2f%%" [utilization_pct]]

write_db $results/8_1_insert.odb
