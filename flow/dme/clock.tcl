# dme clock trees: register trees, SRAM clocks hung on them, repair at both corners
set flow_dir [file dirname [info script]]
set timing_corners {ss ff}
set timing_modes {func shift}
source $flow_dir/setup.tcl
source $flow_dir/timing.tcl
set reports $::env(REPORTS)
set results $::env(RESULTS)
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_wire_rc -clock -layer $clock_wire_layer

# SRAM clocks off the tree
# The tree builder would balance the SRAMs with the registers. They hang on the register tree
# once it stands, ahead of the registers.
foreach inst [sram_instances] {
  [$inst findITerm clk] disconnect
}

# Register trees
set cts_options {}
if {[info exists ::env(PNR_OPTIONS)]} {
  source $::env(PNR_OPTIONS)
}
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -apply_ndr none {*}$cts_options
estimate_parasitics -placement
set ::clock_tree_built 1

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

proc place_buffer {name master_name x y} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# A net named like an instance loses its parasitics when a timer reads them back, so the
# chain's nets carry a suffix of their own.
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  return $net
}

# SRAM clocks on the register tree
# The register tree runs from the clk pin up the die to its first buffer, and from there through
# six or so levels to the registers. The SRAMs leave it at that first buffer's input, and the
# registers get one buffer more there, which the SRAMs skip. SRAMs whose pins face each other
# across a channel share a chain of buffers from there, which ends in one buffer beside each
# clock pin, since a pin's 25 fF at the end of a long wire would slow its edge. A chain that
# keeps the advance from behind the registers' extra buffer takes that later tap.
set pins {}
foreach inst [sram_instances] {
  lassign [iterm_location [$inst findITerm clk]] x y
  set box [$inst getBBox]
  set reach [expr {round(($macro_halo + 0.6) * $dbu)}]
  set x [expr {[$inst getOrient] eq "MY" ? [$box xMax] + $reach : [$box xMin] - $reach}]
  lappend pins [list $inst $x $y]
}

set channel_width [expr {round(($pin_channel + 2) * $dbu)}]
set groups {}
foreach pin [lsort -integer -index 1 $pins] {
  set found -1
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index 0] inst x y
    if {abs([lindex $pin 1] - $x) <= $channel_width && abs([lindex $pin 2] - $y) <= $channel_width} {
      set found $index
      break
    }
  }
  if {$found < 0} {
    lappend groups [list $pin]
  } else {
    lset groups $found [concat [lindex $groups $found] [list $pin]]
  }
}

# The first buffer: the root buffer's load nearest the SRAMs
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { set root_buffer [$iterm getInst] }
}
set early_net [[$root_buffer findITerm Y] getNet]
set sram_x [expr {round([mean [lmap pin $pins { lindex $pin 1 }]])}]
set sram_y [expr {round([mean [lmap pin $pins { lindex $pin 2 }]])}]
set first ""
set nearest 1e12
foreach iterm [$early_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  lassign [iterm_location $iterm] x y
  set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
  if {$distance < $nearest} {
    set first [$iterm getInst]
    set nearest $distance
  }
}
lassign [iterm_location [$first findITerm A]] hub_x hub_y

# The registers' extra buffer, ahead of each load of the root net
set index 0
foreach iterm [$early_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set load [$iterm getInst]
  lassign [iterm_location $iterm] x y
  set delay [place_buffer clock_trunk_delay_$index $clock_trunk_delay $x $y]
  set net [clock_net clock_trunk_delay_$index]
  $iterm disconnect
  $iterm connect $net
  [$delay findITerm A] connect $early_net
  [$delay findITerm Y] connect $net
  if {$load eq $first} {
    set late_net $net
    set late_buffer $delay
  }
  incr index
}

# Chains, with a repeater where the way is long. They start from the root net at the first
# buffer, or, where that is far from the root buffer, on the port's net beside the root buffer.
if {$sram_clock_tap eq "port"} {
  set tap_net [[$root_buffer findITerm A] getNet]
  lassign [iterm_location [$root_buffer findITerm A]] start_x start_y
} else {
  set tap_net $early_net
  set start_x $hub_x
  set start_y $hub_y
}
set repeat [expr {round($sram_repeater_distance * $dbu)}]
set chains {}
set index 0
foreach group $groups {
  set end_x [expr {round([mean [lmap pin $group { lindex $pin 1 }]])}]
  set end_y [expr {round([mean [lmap pin $group { lindex $pin 2 }]])}]
  set stages [expr {max(1, int(ceil(double(abs($end_x - $start_x) + abs($end_y - $start_y)) / $repeat)))}]
  set previous $tap_net
  set head ""
  for {set stage 0} {$stage < $stages} {incr stage} {
    set share [expr {double($stage) / $stages}]
    set x [expr {$start_x + $share * ($end_x - $start_x)}]
    set y [expr {$start_y + $share * ($end_y - $start_y)}]
    set buffer [place_buffer sram_clock_${index}_$stage $clock_buffer $x $y]
    set net [clock_net sram_clock_${index}_$stage]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    if {$head eq ""} { set head $buffer }
    set previous $net
  }
  foreach pin $group {
    lassign $pin inst x y
    set leaf [place_buffer sram_clock_${index}_[$inst getName] $clock_buffer $x $y]
    set net [clock_net sram_clock_${index}_[$inst getName]]
    [$leaf findITerm A] connect $previous
    [$leaf findITerm Y] connect $net
    [$inst findITerm clk] connect $net
  }
  lappend chains [list $head [lmap pin $group { [lindex $pin 0] getName }]]
  incr index
}

# Least advance of a chain's SRAMs at one corner
proc chain_advance {srams corner} {
  set mean [mean_clock_arrival clk $corner]
  set times [lmap sram $srams { pin_arrival [get_pins $sram/clk] $corner clk }]
  expr {$mean - [tcl::mathfunc::max {*}$times]}
}

estimate_parasitics -placement
# The later tap: behind the registers' extra buffer, or for chains on the port's net, the root
# buffer's output
if {$sram_clock_tap eq "port"} {
  set late_net $early_net
  set tap_step [expr {[pin_arrival [get_pins [$root_buffer getName]/Y] ff clk] - [pin_arrival [get_pins [$root_buffer getName]/A] ff clk]}]
} else {
  set tap_step [expr {[pin_arrival [get_pins [$first getName]/A] ff clk] - [pin_arrival [get_pins [$late_buffer getName]/A] ff clk]}]
}
foreach chain $chains {
  lassign $chain head srams
  if {[chain_advance $srams ff] - $tap_step >= $sram_advance_least + 6} {
    [$head findITerm A] disconnect
    [$head findITerm A] connect $late_net
  }
}
estimate_parasitics -placement
foreach chain $chains {
  lassign $chain head srams
  puts [format "clock: %s from %s, SRAMs at least %.1f ps ahead at FF" [$head getName] \
    [[[$head findITerm A] getNet] getName] [chain_advance $srams ff]]
}

# Port budgets from the tree
read_constraints
estimate_parasitics -placement

proc check_advance {least} {
  if {[dict get $least ff] < $::sram_advance_least} {
    error [format "clock: an SRAM clock is only %.1f ps ahead at FF, not %d" [dict get $least ff] $::sram_advance_least]
  }
}

set tree_report $reports/cts_tree.txt
file delete $tree_report
write_report_title $tree_report "clock trees before repair"
set least [write_clock_figures $tree_report]
write_slack_figures $tree_report
report_clock_skew >> $tree_report
foreach corner $timing_corners {
  report_checks -scenes $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $tree_report
}
check_advance $least

# Trunk rules
# Nets above the leaves get double spacing. ASAP7's width tables allow no double width (M4 goes
# from 0.024 to 0.12 um), and the router writes a wider rule back at the least width without
# its spacing. The leaves keep the default rule, since their many pins need the tracks.
create_ndr -name $clock_trunk_rule -spacing *2
set trunks 0
foreach port {clk apb_pclk} {
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[regexp {^ICG} $master]} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } else {
        set leaf 1
      }
    }
    if {!$leaf} {
      assign_ndr -ndr $clock_trunk_rule -net [$net getName]
      incr trunks
    }
  }
}
puts "clock: $trunks trunk nets on $clock_trunk_rule"

# A configuration that places spare cells in the flow names its script here: their flip-flops
# become dont_touch once the tree has joined them.
if {[info exists clock_tree_script]} {
  source $clock_tree_script
}

# Repair at both corners, in both modes
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

lassign [hold_buffer_counts] hold_buffers sram_hold_buffers

set repaired_report $reports/cts_repaired.txt
file delete $repaired_report
write_report_title $repaired_report "clock trees after repair and detailed placement"
set least [write_clock_figures $repaired_report]
write_slack_figures $repaired_report
set channel [open $repaired_report a]
puts $channel "hold buffers $hold_buffers, $sram_hold_buffers of them on SRAM inputs"
if {$sram_hold_buffers > $sram_hold_buffer_alarm} {
  puts $channel "over the $sram_hold_buffer_alarm hold buffers on SRAM inputs that the SRAM clocks are planned for"
}
close $channel
report_clock_skew >> $repaired_report
foreach corner $timing_corners {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format end >> $repaired_report
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format end >> $repaired_report
}
puts "clock: $hold_buffers hold buffers, $sram_hold_buffers on SRAM inputs"
check_advance $least

write_db $results/4_cts.odb
write_def $results/4_cts.def
