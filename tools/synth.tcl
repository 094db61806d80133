# gatesyn script for dme: "flat" for the layout netlist, "units" for the count of cells by unit
set mode [lindex $argv 0]
set out $env(SYNTH_OUT)
set_thread_count $env(SYNTH_THREADS)

# Libraries: slow corner, standard cells first for the units, macros last
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $env(SYNTH_DONT_USE)

# Registers as the RTL writes them, so that equivalence and the RTL check pair them by name.
# Flops keep the stored polarity, since the scan swap and the checks rely on it.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$mode eq "units"} {
  set_keep_hierarchy -all
}

read_rtl -top dme {*}$env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

if {$mode eq "units"} {
  synthesize
  write_netlist $out/dme_units.v
  report_cell_usage > $out/dme_units.stat
} else {
  synthesize -stages $out/stages
  report_results > $out/dme.results
  report_estimate > $out/dme.estimate
  report_cell_usage -flat > $out/dme.stat
  report_checks -path_count 10 > $out/dme.paths
  write_register_record $out/dme.registers
  write_netlist $out/dme.v
}
