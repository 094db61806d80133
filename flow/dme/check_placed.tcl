# Checks on a placed dme: constraints that match, constrained endpoints, legal macros, connected supplies
set flow_dir [file dirname [info script]]
set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}

# Every object query of the SDC must find something. The queries are wrapped while it is read.
set sdc_misses {}
set sdc_reading 1
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::sta::$command ::sta::unchecked_$command
  proc ::sta::$command {args} [format {
    set found [::sta::unchecked_%1$s {*}$args]
    if {$::sdc_reading && ![llength $found]} { lappend ::sdc_misses [list %1$s {*}$args] }
    return $found
  } $command]
  catch {rename ::$command ""}
  proc ::$command {args} [format {::sta::%1$s {*}$args} $command]
}
if {[info exists ::env(MODE_SDC)]} {
  set mode_sdc $::env(MODE_SDC)
}
source $flow_dir/setup.tcl
set sdc_reading 0
foreach miss $sdc_misses {
  fail "$mode_sdc: '$miss' matches nothing"
}

# Endpoints and inputs
with_output_to_variable report {
  check_setup -verbose
}
foreach line [split $report "\n"] {
  if {[regexp {^Warning: (.*)} $line -> text]} { fail "$mode_sdc: $text" }
}

# Macros: placed, inside the core, apart, on the rows' grid
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width 0
set row_height 0
foreach row [$block getRows] {
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  break
}
if {!$site_width} { fail "the design has no rows" }
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus]"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {$site_width && (([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height)} {
    fail "macro $name at ([$box xMin], [$box yMin]) is off the placement grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
if {[llength $macros] != 11} { fail "[llength $macros] macros, not 11" }

# Supplies: every supply pin on its net, and each net's grid whole
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    } elseif {[$net getSigType] ne $type} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not a $type net"
    }
  }
}
# Cells are off their rows until detailed placement, so the grid alone is checked before it.
set grid_options {}
if {[info exists ::env(GRID_ONLY)] && $::env(GRID_ONLY)} { set grid_options -floorplanning }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} { fail "$net grid: $message" }
}

if {[llength $failures]} {
  puts "check_placed: [llength $failures] failures in [file tail $::env(STAGE_DB)] with $mode_sdc"
  exit 1
}
puts "check_placed: [file tail $::env(STAGE_DB)] with $mode_sdc passes"
