# Holds a dme floorplan or placement, and the flow's settings, to the floorplan and scan targets
source [file join [file dirname [info script]] settings.tcl]
set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $design_vts {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $lef_dir/$master.lef
}
read_db $::env(STAGE_DB)
set stage $::env(CHECK_STAGE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }

# Settings
proc top_level {layers} { regsub {.*M(\d+)$} $layers {\1} }
if {[top_level $signal_layers] > 7 || [top_level $clock_layers] > 7} {
  fail "signal routing reaches above M7 ($signal_layers, clocks $clock_layers)"
}
foreach layer [concat $pin_layers_horizontal $pin_layers_vertical] {
  if {![regexp {^M[4-7]$} $layer]} { fail "pin layer $layer is not one of M4 to M7" }
}
if {$scan_chains != 16} { fail "$scan_chains scan chains in the settings, not 16" }
set max_layer [$block getMaxRoutingLayer]
if {$max_layer > 0 && $max_layer > [[[$block getTech] findLayer M7] getRoutingLevel]} {
  fail "the design routes up to routing level $max_layer, above M7"
}

# Die: 1.4 times as tall as wide, long edges west and east
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
if {abs($aspect - 1.4) > 0.02} { fail [format "die aspect %.4f, not 1.4 +- 0.02" $aspect] }
puts [format "die %.3f x %.3f um, aspect %.4f" [microns [$die dx]] [microns [$die dy]] $aspect]

# Utilization at the floorplan: cells of the scan netlist, taps and macros over the core
if {$stage eq "floorplan"} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[regexp {^DFF} [$master getName]]} { fail "[$inst getName] is not a scan flop at the floorplan" }
  }
  set utilization [expr {$area / ([microns [$core dx]] * [microns [$core dy]])}]
  if {abs($utilization - $target_utilization) > 0.02} {
    fail [format "utilization %.4f, not %.2f +- 0.02" $utilization $target_utilization]
  }
  puts [format "utilization %.4f" $utilization]
}

# Macros: orientation by the side their pins face, and keep-outs free of rows and cells
set orientations {
  u_bank_l0_c0 MY u_bank_l0_c1 MY u_bank_l1_c0 R0 u_bank_l1_c1 R0
  u_bank_l2_c0 MY u_bank_l2_c1 MY u_bank_l3_c0 R0 u_bank_l3_c1 R0
  u_prior_0 MY u_prior_1 R0 u_above MY
}
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
set seen {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set matched 0
  dict for {pattern orient} $orientations {
    if {![string match "*${pattern}*" $name]} continue
    set matched 1
    dict set seen $pattern 1
    if {[$inst getOrient] ne $orient} { fail "$name is [$inst getOrient], not $orient" }
  }
  if {!$matched} { fail "macro $name is not in the floorplan" }
  set box [$inst getBBox]
  lappend keepouts [list $name [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach pattern [dict keys $orientations] {
  if {![dict exists $seen $pattern]} { fail "no macro $pattern" }
}
proc overlaps {box keepout} {
  lassign $keepout name x0 y0 x1 y1
  expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    if {[overlaps $box $keepout]} { fail "row [$row getName] enters the keep-out of [lindex $keepout 0]" }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    if {[overlaps $box $keepout]} { fail "[$inst getName] stands in the keep-out of [lindex $keepout 0]" }
  }
}

# Pins: side by interface, layers M4 to M7, supplies as M9 straps
set sides {
  {^(wf|cw)_} west
  {^(pr|nr)_} north
  {^dp_} east
  {^(apb_|scan_|test_mode$|clk$|rst_n$)} south
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} { fail "supply port $name has a pin on [[$box getTechLayer] getName]" }
      }
    }
    continue
  }
  set expected ""
  foreach {pattern side} $sides {
    if {[regexp $pattern $name]} { set expected $side; break }
  }
  if {$expected eq ""} { fail "port $name has no side in the floorplan"; continue }
  set pins [$bterm getBPins]
  if {![llength $pins]} { fail "port $name has no pin"; continue }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {![regexp {^M[4-7]$} $layer]} { fail "port $name is on $layer" }
      set side ""
      if {[$box xMin] <= [$die xMin]} { set side west }
      if {[$box xMax] >= [$die xMax]} { set side east }
      if {[$box yMin] <= [$die yMin]} { set side south }
      if {[$box yMax] >= [$die yMax]} { set side north }
      if {$side ne $expected} { fail "port $name is on the [expr {$side eq {} ? {inside} : $side}] edge, not $expected" }
    }
  }
}

# Scan chains, once stitched
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL"} { return "" }
    set net [$iterm getNet]
  }
  return ""
}
# SI pins and scan outputs that a net reaches through buffers and inverters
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
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV)} $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend nets $next }
      }
    }
  }
  return $found
}
proc flop_behind {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} { return $inst }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

if {$stage eq "placed"} {
  set first_stages {}
  set channel [open $::env(SYNC_LIST)]
  set prefixes [lsearch -all -inline -not [split [read $channel] "\n"] {}]
  close $channel
  foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    foreach prefix $prefixes {
      if {[string first "$prefix." [$inst getName]] != 0} continue
      set source [flop_behind [[$inst findITerm D] getNet]]
      if {$source eq "" || [string first "$prefix." [$source getName]] != 0} {
        dict set first_stages [$inst getName] 1
      }
    }
  }
  if {![dict size $first_stages]} { fail "no synchronizer first stage found" }

  set lengths {}
  set apb_length 0
  set on_chains 0
  for {set chain 0} {$chain < 16} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port "scan_out\[$chain\]"
    if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} { fail "scan_in\[$chain\] is not connected"; continue }
    set net [$in_port getNet]
    set flops {}
    set domains {}
    set ended 0
    while {[llength $flops] < 100000} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        fail "chain $chain forks or stops after [llength $flops] flops ([llength $loads] scan loads)"
        break
      }
      set load [lindex $loads 0]
      if {[$load getTypeName] eq "dbBTerm"} {
        if {[$load getName] ne $out_port} { fail "chain $chain ends at [$load getName]" }
        set ended 1
        break
      }
      set flop [$load getInst]
      lappend flops $flop
      dict set domains [clock_port [[$flop findITerm CLK] getNet]] 1
      set net [[$flop findITerm QN] getNet]
    }
    if {!$ended} continue
    incr on_chains [llength $flops]
    set expected [expr {$chain == $scan_apb_chain ? "apb_pclk" : "clk"}]
    if {$chain == $scan_apb_chain} {
      set apb_length [llength $flops]
    } else {
      lappend lengths [llength $flops]
    }
    if {[dict size $domains] != 1 || [lindex [dict keys $domains] 0] eq ""} {
      fail "chain $chain spans the clocks [dict keys $domains]"
    } elseif {[lindex [dict keys $domains] 0] ne $expected} {
      fail "chain $chain is on [dict keys $domains], not $expected"
    }
    if {[dict exists $first_stages [[lindex $flops end] getName]]} {
      fail "chain $chain ends on the synchronizer first stage [[lindex $flops end] getName]"
    }
    for {set index 0} {$index < [llength $flops] - 1} {incr index} {
      set flop [lindex $flops $index]
      if {![dict exists $first_stages [$flop getName]]} continue
      set next [lindex $flops [expr {$index + 1}]]
      if {[flop_behind [[$next findITerm D] getNet]] ne $flop} {
        fail "chain $chain puts [$next getName] behind the first stage [$flop getName]"
      }
    }
    puts "chain $chain: [llength $flops] flops on [dict keys $domains]"
  }
  # The clk chains are balanced among themselves. The pclk chain holds only the pclk flops, so it
  # is shorter and never sets the shift.
  if {[llength $lengths] == 15} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$longest - $shortest > 1} { fail "clk chains of $shortest to $longest flops differ by more than one" }
    if {$apb_length > $longest} { fail "the pclk chain ($apb_length flops) is longer than the clk chains ($longest)" }
  }
  set flops 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF} $master]} { fail "[$inst getName] is not a scan flop" }
    if {![regexp {^SDFH} $master]} continue
    incr flops
    # A flop whose D and SI share a net copies its chain neighbour and serves only the shift.
    if {[[$inst findITerm D] getNet] eq [[$inst findITerm SI] getNet]} {
      fail "[$inst getName] serves only the shift (D on its scan input)"
    }
  }
  if {$flops != $on_chains} { fail "[expr {$flops - $on_chains}] scan flops are on no chain" }
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures in [file tail $::env(STAGE_DB)]"
  exit 1
}
puts "check_floorplan: [file tail $::env(STAGE_DB)] meets the floorplan targets"
