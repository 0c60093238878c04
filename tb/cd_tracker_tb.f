// ----------------------------------------------------------------------------
// cd_tracker_tb.f : sources of the top-level testbench, from the project root
// ----------------------------------------------------------------------------

// Design
rtl/lookup_table_pkg.sv
rtl/clock_gate.sv
rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/bank_memory.sv
rtl/history_memory.sv
rtl/tap_ingest.sv
rtl/stage_sequencer.sv
rtl/permutation_network.sv
rtl/butterfly.sv
rtl/cost_lane.sv
rtl/chirp_accumulator.sv
rtl/coefficient_generator.sv
rtl/coefficient_port.sv
rtl/loop_filter.sv
rtl/ring_node.sv
rtl/config_sync.sv
rtl/status_sync.sv
rtl/cd_tracker.sv

// Macro and cell models
models/fakeregfile_128x64.sv
models/fakeram7_64x28.sv
tb/cells/ICGx1_ASAP7_75t_L.sv

// Testbench
tb/bulk_filter_model.sv
tb/ring_driver.sv
tb/cd_tracker_tb.sv
