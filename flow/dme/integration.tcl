# dme figures for the integration notes: clock insertion at the registers, SRAM clock advance, the
# port budgets' reference and the worst slack of each port group, on the routed database with its
# extracted wires. One corner and one mode a session: with several corners loaded, a view or a
# latency can take another corner's delays.
set flow_dir [file dirname [info script]]
set corner $::env(FIGURES_CORNER)
set mode $::env(FIGURES_MODE)
set timing_corners [list $corner]
set mode_sdc [dict get {func constraints/dme_func.sdc shift constraints/dme_shift.sdc} $mode]
set ::clock_tree_built 1
source $flow_dir/setup.tcl
source $flow_dir/timing.tcl
# With one corner loaded the timer has a single scene of its own name, which the figures name.
if {[llength [sta::scenes]] != 1} {
  error "integration: [llength [sta::scenes]] scenes loaded, one expected"
}
set timing_corners [list [[lindex [sta::scenes] 0] name]]
set report $::env(FIGURES_REPORT)
file delete $report

# Extracted wires, then the constraints again so that the port budgets follow the clock tree
read_spef $::env(FIGURES_SPEF)
read_sdc $mode_sdc

set channel [open $report w]
puts $channel "dme integration figures: [file tail $::env(STAGE_DB)], corner $corner, mode $mode"
close $channel

# Insertion delay from each clock port to the registers' clock pins, and each SRAM's clock ahead of
# the clk registers' mean (the SRAM lines are for clk only)
write_report_title $report "clock insertion at the registers (ps from the clock port)"
write_clock_figures $report
# The tables name the timer's scene; the report names the corner.
set channel [open $report]
set text [read $channel]
close $channel
set channel [open $report w]
set scene [lindex $timing_corners 0]
set text [regsub -all -line "^(clk|pclk)( +)$scene " $text "\\1\\2[format %-7s $corner] "]
set text [regsub -line "^(sram +)[format %8s $scene]\$" $text "\\1[format %8s $corner]"]
puts -nonewline $channel $text
close $channel

# The port budgets count from a reference register: the one whose arrival lies nearest the mean at
# every corner. Its arrival here, beside the mean of all the clock's registers.
write_report_title $report "port budget reference"
set channel [open $report a]
foreach clock {clk pclk} {
  set options [at_mean_arrival $clock]
  set reference [lindex $options [expr {[lsearch $options -reference_pin] + 1}]]
  if {$reference eq ""} {
    error "integration: no reference register for $clock"
  }
  set name [get_full_name $reference]
  set arrival [pin_arrival $reference [lindex $timing_corners 0] $clock]
  set times [dict values [register_arrivals $clock [lindex $timing_corners 0]]]
  puts $channel [format "%-5s reference %s, arrival %.1f ps, register mean %.1f ps" \
    $clock $name $arrival [mean $times]]
}
close $channel

# Worst slack of each port group. Inputs are timed to the registers that take them, outputs from
# the registers that drive them, against the budgets of the mode's SDC.
proc group_slack {ports side delay} {
  set option [expr {$side eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $option $ports -path_delay $delay -group_path_count 1]
  if {![llength $paths]} { return "none" }
  # The property is in the SDC's unit, ps.
  format "%.1f" [get_property [lindex $paths 0] slack]
}

set groups {
  west_in   input  {wf_valid wf_sof wf_frame[*] wf_data[*] cw_valid cw_sof cw_frame[*] cw_data[*]}
  west_out  output {wf_ready cw_ready}
  north_in  input  {pr_valid pr_sof pr_frame[*] pr_data[*] nr_ready}
  north_out output {pr_ready nr_valid nr_sof nr_frame[*] nr_data[*]}
  east_in   input  {dp_ready}
  east_out  output {dp_valid dp_sof dp_frame[*] dp_data[*]}
  apb_in    input  {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
  apb_out   output {apb_prdata[*] apb_pready apb_pslverr apb_irq}
  test_in   input  {scan_en test_mode scan_in[*]}
  test_out  output {scan_out[*]}
  resets    input  {rst_n apb_presetn}
}
write_report_title $report "worst slack by port group (ps)"
set channel [open $report a]
puts $channel [format "%-10s %-7s %8s %8s" group side setup hold]
foreach {group side patterns} $groups {
  set ports [get_ports $patterns]
  puts $channel [format "%-10s %-7s %8s %8s" $group $side \
    [group_slack $ports $side max] [group_slack $ports $side min]]
}
close $channel

# The worst path into and out of the east ready input, in full
write_report_title $report "dp_ready, worst setup path"
report_checks -from [get_ports dp_ready] -path_delay max -format full_clock_expanded -digits 1 >> $report

# The worst hold and setup paths into an SRAM data or control input. Their library check times
# carry the SRAMs' 10% derate.
set sram_inputs {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram_*"] -filter "direction == input"] {
  if {![string match */clk [get_full_name $pin]]} {
    lappend sram_inputs $pin
  }
}
if {![llength $sram_inputs]} {
  error "integration: no SRAM input pins"
}
write_report_title $report "SRAM inputs, worst hold path"
report_checks -to $sram_inputs -path_delay min -format full_clock_expanded -digits 1 >> $report
write_report_title $report "SRAM inputs, worst setup path"
report_checks -to $sram_inputs -path_delay max -format full_clock_expanded -digits 1 >> $report
