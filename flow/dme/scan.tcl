# Scan insertion for dme by odb: flip-flop swap at the floorplan, chains by location after placement

# Flip-flop swap
# Every DFFHQN becomes the SDFH of the same drive and threshold, under the same name. The pins differ,
# so each flop is made anew rather than swapped in place. SE goes straight to scan_en, which case
# analysis holds. Until the chains are stitched each SI takes the flop's own QN, so that no scan
# input is left open and unconstrained, and placement feels no pull from it.
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_en [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} { error "no scan twin for $name" }
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_en
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "scan_q_$swapped"]
      [$flop findITerm QN] connect $output
    }
    [$flop findITerm SI] connect $output
    incr swapped
  }
  foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
      error "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
  }
  puts "scan: $swapped flip-flops swapped to SDFH"
  return $swapped
}

# Clock tracing
# A flop belongs to the clock port behind its clock pin, through buffers, inverters and clock gates.
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set input [$inst findITerm A]
    } else {
      return ""
    }
    set net [$input getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

# The flop that drives a net, through buffers and inverters
proc scan_flop_behind {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master]} { return $inst }
    if {![regexp {^(BUF|INV)} $master]} { return "" }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

proc scan_location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Units of the chains
# A synchronizer's two stages go into a chain as one unit, first stage ahead of the second, so no
# chain ends on a first stage and the first stage feeds nothing but its second.
proc scan_units {sync_prefixes} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} { lappend flops $inst }
  }

  set units {}
  set paired {}
  foreach prefix $sync_prefixes {
    set members {}
    foreach inst $flops {
      if {[string first "$prefix." [$inst getName]] == 0} { lappend members $inst }
    }
    if {![llength $members]} { error "synchronizer $prefix has no flip-flops" }
    foreach second $members {
      set first [scan_flop_behind [[$second findITerm D] getNet]]
      if {$first eq "" || [lsearch -exact $members $first] < 0} continue
      lappend units [list $first $second]
      dict set paired [$first getName] 1
      dict set paired [$second getName] 1
    }
    foreach inst $members {
      if {![dict exists $paired [$inst getName]]} { error "synchronizer flop [$inst getName] has no pair" }
    }
  }
  foreach inst $flops {
    if {![dict exists $paired [$inst getName]]} { lappend units [list $inst] }
  }

  set result {}
  foreach unit $units {
    set domain ""
    foreach inst $unit {
      set root [scan_clock_root [[$inst findITerm CLK] getNet]]
      if {$root eq ""} { error "no clock port behind [$inst getName]" }
      if {$domain ne "" && $domain ne $root} { error "synchronizer [$inst getName] spans two clocks" }
      set domain $root
    }
    lassign [scan_location [lindex $unit 0]] x y
    lappend result [list $domain $x $y $unit]
  }
  return $result
}

# Split units, sorted along one axis, into groups of the given sizes. A pair that would overfill a
# group waits for the next one, and a later single flop fills the gap.
proc scan_split {units sizes} {
  set groups {}
  set pending $units
  foreach size $sizes {
    set group {}
    set count 0
    set rest {}
    foreach unit $pending {
      set length [llength [lindex $unit 3]]
      if {$count + $length <= $size} {
        lappend group $unit
        incr count $length
      } else {
        lappend rest $unit
      }
    }
    if {$count != $size} { error "scan: cannot fill a group of $size flops ($count)" }
    lappend groups $group
    set pending $rest
  }
  if {[llength $pending]} { error "scan: [llength $pending] units left over" }
  return $groups
}

proc scan_count {units} {
  set count 0
  foreach unit $units { incr count [llength [lindex $unit 3]] }
  return $count
}

# Equal shares of total, as sizes that differ by at most one
proc scan_shares {total parts} {
  set sizes {}
  for {set i 0} {$i < $parts} {incr i} {
    lappend sizes [expr {$total / $parts + ($i < $total % $parts ? 1 : 0)}]
  }
  return $sizes
}

# Snake order: bands across y from north to south, alternating direction in x. Each chain ends at
# the south of its region, nearest the scan_out pins, whose path is timed in functional mode too.
proc scan_snake {units} {
  set count [llength $units]
  set bands [expr {max(1, int(sqrt($count / 4.0)))}]
  set sorted [lsort -integer -decreasing -index 2 $units]
  set ordered {}
  set per_band [expr {int(ceil(double($count) / $bands))}]
  for {set band 0} {$band < $bands} {incr band} {
    set slice [lrange $sorted [expr {$band * $per_band}] [expr {($band + 1) * $per_band - 1}]]
    if {$band % 2} {
      set slice [lsort -integer -decreasing -index 1 $slice]
    } else {
      set slice [lsort -integer -index 1 $slice]
    }
    lappend ordered {*}$slice
  }
  return $ordered
}

# Group units into regions: columns by x, then rows by y within each column
proc scan_regions {units sizes columns} {
  set rows [expr {[llength $sizes] / $columns}]
  if {$rows * $columns != [llength $sizes]} { error "scan: [llength $sizes] chains do not fill $columns columns" }
  set column_sizes {}
  for {set column 0} {$column < $columns} {incr column} {
    lappend column_sizes [tcl::mathop::+ {*}[lrange $sizes [expr {$column * $rows}] [expr {($column + 1) * $rows - 1}]]]
  }
  set regions {}
  set column 0
  foreach group [scan_split [lsort -integer -index 1 $units] $column_sizes] {
    set part [lrange $sizes [expr {$column * $rows}] [expr {($column + 1) * $rows - 1}]]
    lappend regions {*}[scan_split [lsort -integer -index 2 $group] $part]
    incr column
  }
  return $regions
}

proc scan_buffer {name master_name net_in net_out x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $net_in
  [$inst findITerm Y] connect $net_out
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Free an output port's net of the tie cell and buffer that synthesis gave it
proc scan_free_output {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIE|BUF)} $master]} { error "[$net getName] is driven by [$inst getName] ($master)" }
    set upstream "NULL"
    if {[regexp {^BUF} $master]} { set upstream [[$inst findITerm A] getNet] }
    odb::dbInst_destroy $inst
    if {$upstream eq "NULL" || [llength [$upstream getBTerms]]} continue
    set loads 0
    foreach iterm [$upstream getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
    if {$loads} continue
    foreach iterm [$upstream getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $upstream
  }
}

# Buffers that drive nothing, and the buffers behind them
proc scan_drop_idle_buffers {names} {
  set block [ord::get_db_block]
  while {[llength $names]} {
    set upstream {}
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]])} continue
      set in [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} { odb::dbNet_destroy $out }
      if {$in eq "NULL"} continue
      foreach iterm [$in getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
          lappend upstream [[$iterm getInst] getName]
        }
      }
    }
    set names $upstream
  }
}

# scan_en tree: clusters of SE pins by location, a buffer per cluster, levels until the port
proc scan_enable_tree {pins fanout buffer level} {
  set block [ord::get_db_block]
  if {[llength $pins] <= $fanout} { return [list $pins] }
  set clusters [list $pins]
  set done {}
  while {[llength $clusters]} {
    set cluster [lindex $clusters 0]
    set clusters [lrange $clusters 1 end]
    if {[llength $cluster] <= $fanout} { lappend done $cluster; continue }
    set xs [lmap pin $cluster { lindex $pin 1 }]
    set ys [lmap pin $cluster { lindex $pin 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $cluster]
    set half [expr {[llength $sorted] / 2}]
    lappend clusters [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
  # From the third level up a buffer drives the level below across much of the die, so a
  # configuration may give those a stronger cell.
  set master $buffer
  if {$level >= 2 && [info exists ::scan_en_trunk_buffer]} {
    set master $::scan_en_trunk_buffer
  }
  set drivers {}
  set index 0
  foreach cluster $done {
    set net [odb::dbNet_create $block "scan_en_l${level}_$index"]
    set sx 0
    set sy 0
    foreach pin $cluster {
      [lindex $pin 0] connect $net
      incr sx [lindex $pin 1]
      incr sy [lindex $pin 2]
    }
    set x [expr {$sx / [llength $cluster]}]
    set y [expr {$sy / [llength $cluster]}]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "scan_en_buf_l${level}_$index"]
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend drivers [list [$inst findITerm A] $x $y]
    incr index
  }
  return [scan_enable_tree $drivers $fanout $buffer [expr {$level + 1}]]
}

# Stitching
proc scan_stitch {sync_file chains apb_chain fanout buffer report} {
  set block [ord::get_db_block]
  set sync_prefixes {}
  set channel [open $sync_file]
  foreach line [split [read $channel] "\n"] {
    if {[string trim $line] ne ""} { lappend sync_prefixes [string trim $line] }
  }
  close $channel

  set units [scan_units $sync_prefixes]
  set core_units [lsearch -all -inline -index 0 $units clk]
  set apb_units [lsearch -all -inline -index 0 $units apb_pclk]
  if {[llength $core_units] + [llength $apb_units] != [llength $units]} {
    error "scan: flops on clocks other than clk and apb_pclk"
  }
  set core_count [scan_count $core_units]
  set apb_count [scan_count $apb_units]

  # The clk chains share the clk flops within one flop. The pclk chain holds only the pclk flops and
  # stays shorter, so the longest clk chain sets the shift.
  set core_sizes [scan_shares $core_count [expr {$chains - 1}]]
  set length [lindex $core_sizes 0]
  if {$apb_count > $length} { error "scan: $apb_count pclk flops need more than one chain of $length" }

  # Regions for the core chains: three columns of five
  set regions [scan_regions $core_units $core_sizes 3]
  set ordered {}
  foreach region $regions { lappend ordered [scan_snake $region] }
  set apb_order [scan_snake $apb_units]

  set chain_lists {}
  set index 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {$chain == $apb_chain} {
      lappend chain_lists $apb_order
    } else {
      lappend chain_lists [lindex $ordered $index]
      incr index
    }
  }

  # Wire each chain from scan_in to scan_out
  set lengths {}
  set channel [open $report w]
  puts $channel "chain\tclock\tflops\tfirst\tlast"
  for {set chain 0} {$chain < $chains} {incr chain} {
    set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$in_net eq "NULL" || $out_bterm eq "NULL"} { error "scan: port of chain $chain missing" }
    set flops {}
    foreach unit [lindex $chain_lists $chain] { lappend flops {*}[lindex $unit 3] }
    set previous $in_net
    foreach inst $flops {
      [$inst findITerm SI] disconnect
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set out_net [$out_bterm getNet]
    scan_free_output $out_net
    lassign [scan_location [lindex $flops end]] x y
    scan_buffer "scan_out_buf_$chain" $buffer $previous $out_net $x $y
    lappend lengths [llength $flops]
    set domain [expr {$chain == $apb_chain ? "pclk" : "clk"}]
    puts $channel "$chain\t$domain\t[llength $flops]\t[[lindex $flops 0] getName]\t[[lindex $flops end] getName]"
  }
  close $channel

  # scan_en to every SE pin through a tree of buffers. Buffers that repair put on scan_en go once
  # they drive nothing.
  set pins {}
  set tree_buffers {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
          dict set tree_buffers [[$iterm getInst] getName] 1
        }
      }
      $pin disconnect
    }
    lassign [scan_location $inst] x y
    lappend pins [list $pin $x $y]
  }
  scan_drop_idle_buffers [dict keys $tree_buffers]
  set top [scan_enable_tree $pins $fanout $buffer 0]
  set scan_en_net [[$block findBTerm scan_en] getNet]
  foreach pin [lindex $top 0] { [lindex $pin 0] connect $scan_en_net }

  puts "scan: $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops,\
    $core_count on clk and $apb_count on pclk"
  return $lengths
}
