# dme constraints shared by every mode (ps, fF)

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they take a 10% derate instead of 5%, on their delays and
# on their setup and hold times. The release's base, ECO and spare databases were laid out without
# the derate on the checks, and rebuild that way with SRAM_CHECK_DERATE set to 0.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
if {![info exists ::env(SRAM_CHECK_DERATE)] || $::env(SRAM_CHECK_DERATE) != 0} {
  set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
  set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
}

# Crossings between clk and pclk
set crossing_bound 1122.3
# A speed grade bounds them by its own period.
if {[info exists ::env(CROSSING_BOUND_PS)]} {
  set crossing_bound $::env(CROSSING_BOUND_PS)
}

# clk and pclk are unrelated. Every crossing is a two-flop synchronizer or data held stable by the
# handshake, so it keeps a bound of one core period and has no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# The same for the answer and the APB values going the other way.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
