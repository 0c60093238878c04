# ----------------------------------------------------------------------------
# cd_tracker_common.sdc : margins, port environment, ring and resets
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock uncertainty
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 27  [get_clocks clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold  8   [get_clocks {clk_core clk_ring}]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the derate
set typical_only_macros [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $typical_only_macros
set_timing_derate -late  1.10 -cell_delay $typical_only_macros

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set port_driver       BUFx2_ASAP7_75t_R
set port_load_ff      4

set tap_input_ps      355
set tap_output_ps     400
set coef_output_ps    400
set setting_input_ps  355
set setting_output_ps 310
set ring_ps           4500
set shift_port_ps     4500

set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load $port_load_ff [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set ring_edge [at_mean_arrival clk_ring]

# ----------------------------------------------------------------------------
# Register ring (clk_ring)
# ----------------------------------------------------------------------------

set ring_inputs  [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]

set_input_delay  {*}$ring_edge -max $ring_ps $ring_inputs
set_input_delay  {*}$ring_edge -min 0        $ring_inputs
set_output_delay {*}$ring_edge -max $ring_ps $ring_outputs
set_output_delay {*}$ring_edge -min 0        $ring_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The reset pins are asynchronous and feed only the first stage of their
# two-flop synchronizers. Each pin takes its domain's clock only so that its
# synchronizer's first stage counts as timed; one period of that clock bounds
# the wire, in place of the period check.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_ring [get_ports rst_ring_n]
set_max_delay $core_period_ps -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay $ring_period_ps -ignore_clock_latency -from [get_ports rst_ring_n]

# An asynchronous pin has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]
