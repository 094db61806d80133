# dme scan shift mode: both clocks at 100 MHz from the tester

# Clocks
set shift_period 10000.0
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports apb_pclk]
set_clock_uncertainty -setup 34 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift mode: every flip-flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode routes rst_n and apb_presetn past their synchronizers, so the resets are controllable.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] dme_common.sdc]

# Port budgets from the mean clock arrival, half the shift period everywhere
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set apb_side [at_mean_arrival pclk]
set budget [expr {0.5 * $shift_period}]

# Core ports, with chains 0 to 14
set core_inputs [get_ports {rst_n wf_valid wf_sof wf_frame[*] wf_data[*] cw_valid cw_sof cw_frame[*] cw_data[*]
  pr_valid pr_sof pr_frame[*] pr_data[*] nr_ready dp_ready scan_en test_mode
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {wf_ready cw_ready pr_ready nr_valid nr_sof nr_frame[*] nr_data[*] dp_valid dp_sof
  dp_frame[*] dp_data[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]
  scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_side -max $budget $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max $budget $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# APB ports, with chain 15
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[15]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq scan_out[15]}]
set_input_delay {*}$apb_side -max $budget $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs
set_output_delay {*}$apb_side -max $budget $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs
