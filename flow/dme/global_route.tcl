# dme global route, with timing at both corners on the routes and repair of what they cost
set flow_dir [file dirname [info script]]
set timing_corners {ss ff}
set timing_modes {func shift}
set ::clock_tree_built 1
source $flow_dir/setup.tcl
source $flow_dir/timing.tcl
set reports $::env(REPORTS)
set results $::env(RESULTS)
file mkdir $reports
set block [ord::get_db_block]

foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $reports/grt_congestion.rpt -verbose

proc write_route_timing {report title} {
  write_report_title $report $title
  write_clock_figures $report
  write_slack_figures $report
  foreach corner $::timing_corners {
    report_checks -scenes $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
    report_checks -scenes $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
  }
}

# Timing on the routes
estimate_parasitics -global_routing
read_constraints
set report $reports/grt_timing.txt
file delete $report
write_route_timing $report "global route"

# Port buffers
# A port that switches must meet buffers or inverters alone. Those whose nets still reach logic
# get a buffer. The release buffers them after the last repair, which could take a buffer off
# again. The speed grade buffers them ahead of it and keeps them out of its reach, so that setup
# repair sees their delay, up to 36 ps at SS on the ready and valid inputs. Constant outputs are
# tied, and scan_en and test_mode are held in both modes.
proc buffer_ports {} {
  global constant_ports port_buffer
  set block [ord::get_db_block]
  set buffered_ports {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || $name in [concat {clk apb_pclk} $constant_ports]} continue
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$bterm getIoType] eq "INPUT" && ![$iterm isOutputSignal] && ![regexp {^(BUF|INV)} $master]} { set bare 1 }
      if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && ![regexp {^(BUF|INV|TIE)} $master]} { set bare 1 }
    }
    if {$bare} {
      insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer
      lappend buffered_ports $name
    }
  }
  puts "grt: [llength $buffered_ports] ports buffered: $buffered_ports"
}

# Repair, with the routes of the nets it touches updated. The incremental route stops on
# overflow like the first one.
global_route -start_incremental
if {$port_buffers_ahead_of_repair} {
  buffer_ports
  foreach inst [$block getInsts] {
    if {[string match port_buffer* [$inst getName]]} { set_dont_touch [$inst getName] }
  }
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $setup_margin
if {!$port_buffers_ahead_of_repair} {
  buffer_ports
}

detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
write_route_timing $report "global route after repair"
report_checks -scenes ss -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report

write_db $results/5_1_grt.odb
