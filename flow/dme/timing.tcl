# Timing and clock figures by corner, for the reports of the clock tree and routing stages

proc ps {seconds} { sta::time_sta_ui $seconds }

# Worst slack and total negative slack of one side (max or min) at one corner, in ps
proc corner_slack {corner side} {
  set scene [sta::find_scene $corner]
  list [ps [sta::worst_slack_scene $scene $side]] [ps [sta::total_negative_slack_scene_cmd $scene $side]]
}

# Rising arrival at a pin, midway between early and late, in ps; empty where the clock does not reach
proc pin_arrival {pin corner clock} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Arrivals at the rising-edge registers of a clock, clock gates and SRAMs left out
proc register_arrivals {clock corner} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst ref_name] in $::macro_masters} continue
    if {[string match ICG* [get_property $inst ref_name]]} continue
    set time [pin_arrival $pin $corner $clock]
    if {$time ne ""} { dict set arrivals [get_full_name $pin] $time }
  }
  return $arrivals
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

proc sram_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Latency and skew of the registers' clocks, and each SRAM's clock ahead of the clk registers' mean
proc write_clock_figures {file} {
  set channel [open $file a]
  puts $channel "clock  corner  mean (ps)  earliest  latest  skew"
  set means {}
  foreach clock {clk pclk} {
    foreach corner $::timing_corners {
      set times [dict values [register_arrivals $clock $corner]]
      set average [mean $times]
      dict set means $clock $corner $average
      puts $channel [format "%-5s  %-6s  %9.1f  %8.1f  %6.1f  %4.1f" $clock $corner $average \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    }
  }
  puts $channel "\nSRAM clock ahead of the clk registers' mean (ps)"
  puts $channel [format "%-36s %s" sram [join [lmap corner $::timing_corners { format "%8s" $corner }] ""]]
  set least {}
  foreach inst [sram_instances] {
    set line [format "%-36s" [$inst getName]]
    foreach corner $::timing_corners {
      set time [pin_arrival [get_pins [$inst getName]/clk] $corner clk]
      if {$time eq ""} {
        append line [format "%8s" none]
        dict set least $corner -1e9
        continue
      }
      set advance [expr {[dict get $means clk $corner] - $time}]
      append line [format "%8.1f" $advance]
      if {![dict exists $least $corner] || $advance < [dict get $least $corner]} { dict set least $corner $advance }
    }
    puts $channel $line
  }
  puts $channel [format "%-36s%s" "least" [join [lmap corner $::timing_corners { format "%8.1f" [dict get $least $corner] }] ""]]
  close $channel
  return $least
}

# Scenes by mode and corner: the corners' own names in the first mode, CORNER_MODE in the others
proc scenes {} {
  set found {}
  foreach mode $::timing_modes {
    foreach corner $::timing_corners {
      lappend found [list $mode $corner [expr {$mode eq [lindex $::timing_modes 0] ? $corner : "${corner}_$mode"}]]
    }
  }
  return $found
}

proc write_slack_figures {file} {
  set channel [open $file a]
  puts $channel "mode   corner  setup WNS  setup TNS  hold WNS  hold TNS (ps)"
  foreach scene [scenes] {
    lassign $scene mode corner name
    lassign [corner_slack $name max] setup_worst setup_total
    lassign [corner_slack $name min] hold_worst hold_total
    puts $channel [format "%-5s  %-6s  %9.1f  %9.1f  %8.1f  %8.1f" $mode $corner $setup_worst $setup_total $hold_worst $hold_total]
  }
  close $channel
}

# Constraints again, once the clocks are propagated, so that the port budgets follow the tree
proc read_constraints {} {
  foreach mode $::timing_modes {
    read_sdc -mode $mode [dict get $::mode_sdcs $mode]
  }
}

proc write_report_title {file title} {
  set channel [open $file a]
  puts $channel "\n=== $title"
  close $channel
}

# Hold buffers, and those of them whose output reaches an SRAM input other than the clock
proc hold_buffer_counts {} {
  set total 0
  set on_srams 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr total
    set queue [list [[$inst findITerm Y] getNet]]
    set reaches 0
    while {[llength $queue] && !$reaches} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock] && [[$iterm getMTerm] getName] ne "clk"} { set reaches 1 }
        if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} { lappend queue [[$load findITerm Y] getNet] }
      }
    }
    incr on_srams $reaches
  }
  list $total $on_srams
}

# Violations, counted afresh by the router's checker
proc count_violations {report} {
  drt::check_drc -output_file $report
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}
