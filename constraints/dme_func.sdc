# dme functional mode: clk at 891 MHz, pclk at 100 MHz

# Clocks
set core_period 1122.3
# A speed grade gives its own period.
if {[info exists ::env(CLK_PERIOD_PS)]} {
  set core_period $::env(CLK_PERIOD_PS)
}
set apb_period 10000.0
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 34 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps both resets behind their synchronizers.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] dme_common.sdc]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set apb_side [at_mean_arrival pclk]

# Asynchronous resets
# rst_n and apb_presetn are sampled only by their two-flop reset synchronizers, so they get the
# crossing bound and no hold check in place of a port budget. The zero delay only ties each to
# its clock, so that the bound covers a timed path.
set_input_delay {*}$core_side 0 [get_ports rst_n]
set_input_delay {*}$apb_side 0 [get_ports apb_presetn]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# West: window fill and current windows
set west_inputs [get_ports {wf_valid wf_sof wf_frame[*] wf_data[*] cw_valid cw_sof cw_frame[*] cw_data[*]}]
set west_outputs [get_ports {wf_ready cw_ready}]
set_input_delay {*}$core_side -max 450 $west_inputs
set_input_delay {*}$core_side -min 0 $west_inputs
set_output_delay {*}$core_side -max 450 $west_outputs
set_output_delay {*}$core_side -min 0 $west_outputs

# North: prior records in, new records out
set north_inputs [get_ports {pr_valid pr_sof pr_frame[*] pr_data[*] nr_ready}]
set north_outputs [get_ports {pr_ready nr_valid nr_sof nr_frame[*] nr_data[*]}]
set_input_delay {*}$core_side -max 560 $north_inputs
set_input_delay {*}$core_side -min 0 $north_inputs
set_output_delay {*}$core_side -max 560 $north_outputs
set_output_delay {*}$core_side -min 0 $north_outputs

# East: depth
set east_inputs [get_ports dp_ready]
set east_outputs [get_ports {dp_valid dp_sof dp_frame[*] dp_data[*]}]
set_input_delay {*}$core_side -max 730 $east_inputs
set_input_delay {*}$core_side -min 0 $east_inputs
set_output_delay {*}$core_side -max 730 $east_outputs
set_output_delay {*}$core_side -min 0 $east_outputs

# South: APB on pclk
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb_side -max 5000 $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs
set_output_delay {*}$apb_side -max 5000 $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs

# South: test ports at half the period of their chain's clock
# Chain 15 holds the pclk flip-flops, the other fifteen the clk flip-flops.
set test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_side -max [expr {0.5 * $core_period}] $test_inputs
set_input_delay {*}$core_side -min 0 $test_inputs
set_output_delay {*}$core_side -max [expr {0.5 * $core_period}] $test_outputs
set_output_delay {*}$core_side -min 0 $test_outputs
set_input_delay {*}$apb_side -max [expr {0.5 * $apb_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$apb_side -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_side -max [expr {0.5 * $apb_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$apb_side -min 0 [get_ports {scan_out[15]}]
