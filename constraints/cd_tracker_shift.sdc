# ----------------------------------------------------------------------------
# cd_tracker_shift.sdc : scan shift mode constraints
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives both clocks at 100 MHz in phase. They are timed together
# because lockup latches join chains across the two domains.
set core_period_ps 10000
set ring_period_ps 10000

create_clock -name clk_core -period $core_period_ps -waveform {0 5000} [get_ports clk_core]
create_clock -name clk_ring -period $ring_period_ps -waveform {0 5000} [get_ports clk_ring]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Every scan flop takes its scan input, and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] cd_tracker_common.sdc]

# ----------------------------------------------------------------------------
# Tester ports (clk_core)
# ----------------------------------------------------------------------------

# The tester drives and samples every core port at 100 MHz in shift, so the
# south ports take the budget of the scan ports
set tester_inputs  [get_ports {scan_in* tap_valid tap_last tap_data* setting_ack}]
set tester_outputs [get_ports {scan_out* tap_req tap_ready coef_* setting_valid setting_value*}]

set_input_delay  {*}$core_edge -max $shift_port_ps $tester_inputs
set_input_delay  {*}$core_edge -min 0              $tester_inputs
set_output_delay {*}$core_edge -max $shift_port_ps $tester_outputs
set_output_delay {*}$core_edge -min 0              $tester_outputs
