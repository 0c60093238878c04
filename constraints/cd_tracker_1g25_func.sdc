# ----------------------------------------------------------------------------
# cd_tracker_1g25_func.sdc : functional mode constraints, 1.25 GHz grade
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period_ps 800.0
set ring_period_ps 10000

create_clock -name clk_core -period $core_period_ps [get_ports clk_core]
create_clock -name clk_ring -period $ring_period_ps [get_ports clk_ring]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] cd_tracker_common.sdc]

# ----------------------------------------------------------------------------
# Sample tap (clk_core)
# ----------------------------------------------------------------------------

set tap_inputs  [get_ports {tap_valid tap_last tap_data*}]
set tap_outputs [get_ports {tap_req tap_ready}]

set_input_delay  {*}$core_edge -max $tap_input_ps  $tap_inputs
set_input_delay  {*}$core_edge -min 0              $tap_inputs
set_output_delay {*}$core_edge -max $tap_output_ps $tap_outputs
set_output_delay {*}$core_edge -min 0              $tap_outputs

# ----------------------------------------------------------------------------
# Coefficient write (clk_core)
# ----------------------------------------------------------------------------

set coef_outputs [get_ports {coef_valid coef_addr* coef_data*}]

set_output_delay {*}$core_edge -max $coef_output_ps $coef_outputs
set_output_delay {*}$core_edge -min 0               $coef_outputs

# ----------------------------------------------------------------------------
# Setting handover (clk_core)
# ----------------------------------------------------------------------------

set setting_inputs  [get_ports setting_ack]
set setting_outputs [get_ports {setting_valid setting_value*}]

set_input_delay  {*}$core_edge -max $setting_input_ps  $setting_inputs
set_input_delay  {*}$core_edge -min 0                  $setting_inputs
set_output_delay {*}$core_edge -max $setting_output_ps $setting_outputs
set_output_delay {*}$core_edge -min 0                  $setting_outputs

# ----------------------------------------------------------------------------
# Scan ports (clk_core)
# ----------------------------------------------------------------------------

# Nothing outside reads the chain ends in functional mode. They take the
# nearest stated core budgets, those of the sample tap input and the
# coefficient output.
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

set_input_delay  {*}$core_edge -max $tap_input_ps   $scan_inputs
set_input_delay  {*}$core_edge -min 0               $scan_inputs
set_output_delay {*}$core_edge -max $coef_output_ps $scan_outputs
set_output_delay {*}$core_edge -min 0               $scan_outputs

# ----------------------------------------------------------------------------
# Crossings between clk_core and clk_ring
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Every crossing is a request or acknowledge flag
# into a two-flop synchronizer, or snapshot and status data that the handshake
# holds for at least two destination cycles before the capture enable rises.
# One core period, the faster clock's, bounds each such path.
set_max_delay $core_period_ps -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay $core_period_ps -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]

# Hold has no meaning between the two asynchronous clocks
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
