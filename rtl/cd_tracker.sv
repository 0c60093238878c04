// ----------------------------------------------------------------------------
// cd_tracker.sv : residual-dispersion tracking estimator, top level
// ----------------------------------------------------------------------------

// Butterflies of the array, 2 unless the build of the four-butterfly
// derivative defines CD_TRACKER_BUTTERFLIES. The testbench sets no
// parameter, so the size comes in by this define.
`ifndef CD_TRACKER_BUTTERFLIES
`define CD_TRACKER_BUTTERFLIES 2
`endif

module cd_tracker #(
    parameter int BUTTERFLIES = `CD_TRACKER_BUTTERFLIES
) (
    input  logic         clk_core,
    input  logic         clk_ring,
    input  logic         rst_core_n,
    input  logic         rst_ring_n,

    input  logic [7:0]   ring_in_data,
    input  logic         ring_in_valid,
    output logic [7:0]   ring_out_data,
    output logic         ring_out_valid,

    input  logic         scan_en,
    // Read only by the scan chains that are stitched after placement
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [11:0]  scan_out,

    output logic         tap_req,
    input  logic         tap_valid,
    output logic         tap_ready,
    input  logic         tap_last,
    input  logic [255:0] tap_data,

    output logic         coef_valid,
    output logic [7:0]   coef_addr,
    output logic [95:0]  coef_data,

    output logic         setting_valid,
    output logic [19:0]  setting_value,
    input  logic         setting_ack
);

    localparam int LANES       = 2 * BUTTERFLIES;
    localparam int SOURCE_BITS = $clog2(LANES);

    // Scan chains are stitched into the netlist after placement
    assign scan_out = '0;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic core_reset;
    logic ring_reset;

    reset_sync u_core_reset (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .reset (core_reset)
    );

    // A second synchronizer of the core reset holds the south port controls
    // low in every cycle of a reset, the first included. It drives four gates
    // only, so those outputs do not wait for the core reset's buffer tree. It
    // can differ from the core's by a cycle only when the pin changes inside
    // a capture window, and the transfers that it then lets through are
    // dropped by the restart after the reset either way.
    logic port_reset;

    reset_sync u_port_reset (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .reset (port_reset)
    );

    reset_sync u_ring_reset (
        .clk   (clk_ring),
        .rst_n (rst_ring_n),
        .reset (ring_reset)
    );

    // ------------------------------------------------------------------------
    // Register ring
    // ------------------------------------------------------------------------

    logic        ring_enable;
    logic [5:0]  ring_averaging;
    logic [11:0] ring_offset;
    logic [11:0] ring_step_limit;
    logic [17:0] ring_radius;
    logic [7:0]  ring_overlap;
    logic [19:0] ring_initial_setting;
    logic [19:0] ring_committed_setting;
    logic        ring_committed_valid;

    logic        status_update;
    logic [19:0] ring_status_setting;
    logic [39:0] ring_status_cost_below;
    logic [39:0] ring_status_cost_at;
    logic [39:0] ring_status_cost_above;
    logic [15:0] ring_status_block_count;
    logic [7:0]  ring_status_flags;

    ring_node u_ring_node (
        .clk                (clk_ring),
        .reset              (ring_reset),
        .test_enable        (scan_en),
        .ring_in_data       (ring_in_data),
        .ring_in_valid      (ring_in_valid),
        .ring_out_data      (ring_out_data),
        .ring_out_valid     (ring_out_valid),
        .control_enable     (ring_enable),
        .averaging_code     (ring_averaging),
        .offset             (ring_offset),
        .step_limit         (ring_step_limit),
        .radius             (ring_radius),
        .overlap            (ring_overlap),
        .initial_setting    (ring_initial_setting),
        .committed_setting  (ring_committed_setting),
        .committed_valid    (ring_committed_valid),
        .status_update      (status_update),
        .status_setting     (ring_status_setting),
        .status_cost_below  (ring_status_cost_below),
        .status_cost_at     (ring_status_cost_at),
        .status_cost_above  (ring_status_cost_above),
        .status_block_count (ring_status_block_count),
        .status_flags       (ring_status_flags)
    );

    // ------------------------------------------------------------------------
    // Register snapshot, ring to core
    // ------------------------------------------------------------------------

    localparam int SNAPSHOT_WIDTH = 98;

    logic [SNAPSHOT_WIDTH-1:0] ring_snapshot;
    logic [SNAPSHOT_WIDTH-1:0] core_snapshot;
    logic                      snapshot_fresh;

    assign ring_snapshot = {ring_committed_valid,
                            ring_committed_setting,
                            ring_initial_setting,
                            ring_overlap,
                            ring_radius,
                            ring_step_limit,
                            ring_offset,
                            ring_averaging,
                            ring_enable};

    config_sync #(
        .WIDTH (SNAPSHOT_WIDTH)
    ) u_config_sync (
        .clk_ring    (clk_ring),
        .ring_reset  (ring_reset),
        .clk_core    (clk_core),
        .core_reset  (core_reset),
        .test_enable (scan_en),
        .ring_data   (ring_snapshot),
        .core_data   (core_snapshot),
        .core_fresh  (snapshot_fresh)
    );

    logic        snapshot_enable;
    logic [5:0]  snapshot_averaging;
    logic [11:0] snapshot_offset;
    logic [11:0] snapshot_step_limit;
    logic [17:0] snapshot_radius;
    logic [7:0]  snapshot_overlap;
    logic [19:0] snapshot_initial_setting;
    logic [19:0] snapshot_committed_setting;
    logic        snapshot_committed_valid;

    assign {snapshot_committed_valid,
            snapshot_committed_setting,
            snapshot_initial_setting,
            snapshot_overlap,
            snapshot_radius,
            snapshot_step_limit,
            snapshot_offset,
            snapshot_averaging,
            snapshot_enable} = core_snapshot;

    // ------------------------------------------------------------------------
    // Status, core to ring
    // ------------------------------------------------------------------------

    localparam int STATUS_WIDTH = 164;

    logic                    status_busy;
    logic                    status_launch;
    logic [19:0]             status_setting;
    logic [39:0]             cost_below;
    logic [39:0]             cost_at;
    logic [39:0]             cost_above;
    logic [15:0]             status_block_count;
    logic [7:0]              status_flags;
    logic [STATUS_WIDTH-1:0] core_status;
    logic [STATUS_WIDTH-1:0] ring_status;

    assign core_status = {status_flags,
                          status_block_count,
                          cost_above,
                          cost_at,
                          cost_below,
                          status_setting};

    status_sync #(
        .WIDTH (STATUS_WIDTH)
    ) u_status_sync (
        .clk_core    (clk_core),
        .core_reset  (core_reset),
        .clk_ring    (clk_ring),
        .ring_reset  (ring_reset),
        .test_enable (scan_en),
        .launch      (status_launch),
        .core_data   (core_status),
        .core_busy   (status_busy),
        .ring_data   (ring_status),
        .ring_update (status_update)
    );

    assign {ring_status_flags,
            ring_status_block_count,
            ring_status_cost_above,
            ring_status_cost_at,
            ring_status_cost_below,
            ring_status_setting} = ring_status;

    // ------------------------------------------------------------------------
    // Sample tap
    // ------------------------------------------------------------------------

    logic             request;
    logic             ingest_idle;
    logic             ingest_settling;
    logic             block_done;
    logic             block_failed;
    logic             stray_beat;
    logic             last_misplaced;
    logic [7:0]       ingest_write;
    logic [7:0][6:0]  ingest_address;
    logic [7:0][55:0] ingest_data;

    tap_ingest u_tap_ingest (
        .clk            (clk_core),
        .reset          (core_reset),
        .port_reset     (port_reset),
        .test_enable    (scan_en),
        .tap_req        (tap_req),
        .tap_valid      (tap_valid),
        .tap_ready      (tap_ready),
        .tap_last       (tap_last),
        .tap_data       (tap_data),
        .request        (request),
        .idle           (ingest_idle),
        .settling       (ingest_settling),
        .block_done     (block_done),
        .block_failed   (block_failed),
        .stray_beat     (stray_beat),
        .last_misplaced (last_misplaced),
        .write_enable   (ingest_write),
        .write_address  (ingest_address),
        .write_data     (ingest_data)
    );

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    logic [6:0]                             averaging;
    logic [11:0]                            offset;
    logic [11:0]                            step_limit;
    logic [17:0]                            radius;

    logic [7:0]                             read_enable;
    logic [7:0][6:0]                        read_address;
    logic [BUTTERFLIES-1:0][1:0][3:0]       read_select;
    logic                                   chirp_select;
    logic                                   half_select;
    logic [7:0]                             pass_write;
    logic [7:0][6:0]                        pass_address;
    logic [7:0][1:0][SOURCE_BITS-1:0]       pass_source;

    logic                                   butterfly_enable;
    logic [BUTTERFLIES-1:0]                 bypass_a;
    logic [BUTTERFLIES-1:0]                 bypass_b;
    logic                                   scale;

    logic                                   generator_enable;
    logic [7:0][27:0]                       generator_phase;
    logic [7:0][23:0]                       coefficient;
    logic [7:0][27:0]                       chirp_phase;
    logic                                   chirp_start;
    logic                                   chirp_table_mode;
    logic                                   chirp_advance;
    logic [19:0]                            chirp_value;

    logic                                   row_valid;
    logic [7:0]                             row_address;

    logic                                   cost_clear;
    logic                                   cost_valid;
    logic [LANES-1:0]                       cost_keep;
    logic [LANES-1:0][39:0]                 cost_total;

    logic                                   loop_ready;
    logic                                   history_restart;
    logic                                   setting_load;
    logic [19:0]                            setting_load_value;
    logic                                   loop_update;
    logic                                   update_done;
    logic [3:0]                             update_flags;
    logic [19:0]                            loop_setting;
    logic                                   commit;
    logic                                   committed;
    logic                                   stray_ack;

    stage_sequencer #(
        .BUTTERFLIES (BUTTERFLIES)
    ) u_stage_sequencer (
        .clk                        (clk_core),
        .reset                      (core_reset),
        .test_enable                (scan_en),
        .snapshot_fresh             (snapshot_fresh),
        .snapshot_enable            (snapshot_enable),
        .snapshot_averaging         (snapshot_averaging),
        .snapshot_offset            (snapshot_offset),
        .snapshot_step_limit        (snapshot_step_limit),
        .snapshot_radius            (snapshot_radius),
        .snapshot_overlap           (snapshot_overlap),
        .snapshot_initial_setting   (snapshot_initial_setting),
        .snapshot_committed_setting (snapshot_committed_setting),
        .snapshot_committed_valid   (snapshot_committed_valid),
        .averaging                  (averaging),
        .offset                     (offset),
        .step_limit                 (step_limit),
        .radius                     (radius),
        .request                    (request),
        .ingest_idle                (ingest_idle),
        .ingest_settling            (ingest_settling),
        .block_done                 (block_done),
        .block_failed               (block_failed),
        .stray_beat                 (stray_beat),
        .last_misplaced             (last_misplaced),
        .read_enable                (read_enable),
        .read_address               (read_address),
        .read_select                (read_select),
        .chirp_select               (chirp_select),
        .half_select                (half_select),
        .pass_write                 (pass_write),
        .pass_address               (pass_address),
        .pass_source                (pass_source),
        .butterfly_enable           (butterfly_enable),
        .bypass_a                   (bypass_a),
        .bypass_b                   (bypass_b),
        .scale                      (scale),
        .generator_enable           (generator_enable),
        .generator_phase            (generator_phase),
        .chirp_phase                (chirp_phase),
        .chirp_start                (chirp_start),
        .chirp_table_mode           (chirp_table_mode),
        .chirp_advance              (chirp_advance),
        .chirp_value                (chirp_value),
        .row_valid                  (row_valid),
        .row_address                (row_address),
        .cost_clear                 (cost_clear),
        .cost_valid                 (cost_valid),
        .cost_keep                  (cost_keep),
        .cost_total                 (cost_total),
        .loop_ready                 (loop_ready),
        .history_restart            (history_restart),
        .setting_load               (setting_load),
        .setting_load_value         (setting_load_value),
        .loop_update                (loop_update),
        .cost_below                 (cost_below),
        .cost_at                    (cost_at),
        .cost_above                 (cost_above),
        .update_done                (update_done),
        .update_flags               (update_flags),
        .loop_setting               (loop_setting),
        .commit                     (commit),
        .committed                  (committed),
        .stray_ack                  (stray_ack),
        .status_busy                (status_busy),
        .status_launch              (status_launch),
        .status_setting             (status_setting),
        .status_block_count         (status_block_count),
        .status_flags               (status_flags)
    );

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    logic [7:0][55:0] read_data;
    logic [7:0]       write_enable;
    logic [7:0][6:0]  write_address;
    logic [7:0][55:0] write_data;

    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
        bank_memory u_bank (
            .clk           (clk_core),
            .reset         (core_reset),
            .test_enable   (scan_en),
            .read_enable   (read_enable[bank]),
            .read_address  (read_address[bank]),
            .read_data     (read_data[bank]),
            .write_enable  (write_enable[bank]),
            .write_address (write_address[bank]),
            .write_data    (write_data[bank])
        );
    end

    // ------------------------------------------------------------------------
    // Network
    // ------------------------------------------------------------------------

    logic [BUTTERFLIES-1:0][27:0] in_a;
    logic [BUTTERFLIES-1:0][27:0] in_b;
    logic [BUTTERFLIES-1:0][23:0] coef_a;
    logic [BUTTERFLIES-1:0][23:0] coef_b;
    logic [BUTTERFLIES-1:0][27:0] out_top;
    logic [BUTTERFLIES-1:0][27:0] out_bottom;

    permutation_network #(
        .BUTTERFLIES (BUTTERFLIES)
    ) u_permutation_network (
        .clk            (clk_core),
        .reset          (core_reset),
        .read_select    (read_select),
        .chirp_select   (chirp_select),
        .half_select    (half_select),
        .read_data      (read_data),
        .coefficient    (coefficient),
        .in_a           (in_a),
        .in_b           (in_b),
        .coef_a         (coef_a),
        .coef_b         (coef_b),
        .pass_write     (pass_write),
        .pass_address   (pass_address),
        .pass_source    (pass_source),
        .out_top        (out_top),
        .out_bottom     (out_bottom),
        .ingest_write   (ingest_write),
        .ingest_address (ingest_address),
        .ingest_data    (ingest_data),
        .write_enable   (write_enable),
        .write_address  (write_address),
        .write_data     (write_data)
    );

    // ------------------------------------------------------------------------
    // Butterflies and cost lanes
    // ------------------------------------------------------------------------

    for (genvar lane = 0; lane < BUTTERFLIES; lane++) begin : g_butterfly
        butterfly u_butterfly (
            .clk         (clk_core),
            .reset       (core_reset),
            .test_enable (scan_en),
            .enable      (butterfly_enable),
            .in_a        (in_a[lane]),
            .in_b        (in_b[lane]),
            .coef_a      (coef_a[lane]),
            .coef_b      (coef_b[lane]),
            .bypass_a    (bypass_a[lane]),
            .bypass_b    (bypass_b[lane]),
            .scale       (scale),
            .out_top     (out_top[lane]),
            .out_bottom  (out_bottom[lane])
        );
    end

    // Lane 2k takes the top output of butterfly k and lane 2k+1 its bottom
    logic [LANES-1:0][27:0] cost_word;

    for (genvar lane = 0; lane < BUTTERFLIES; lane++) begin : g_cost_word
        assign cost_word[2 * lane]     = out_top[lane];
        assign cost_word[2 * lane + 1] = out_bottom[lane];
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_cost
        cost_lane u_cost_lane (
            .clk         (clk_core),
            .reset       (core_reset),
            .test_enable (scan_en),
            .clear       (cost_clear),
            .valid       (cost_valid),
            .keep        (cost_keep[lane]),
            .word        (cost_word[lane]),
            .radius      (radius),
            .total       (cost_total[lane])
        );
    end

    // ------------------------------------------------------------------------
    // Coefficients
    // ------------------------------------------------------------------------

    chirp_accumulator u_chirp_accumulator (
        .clk         (clk_core),
        .reset       (core_reset),
        .test_enable (scan_en),
        .start       (chirp_start),
        .table_mode  (chirp_table_mode),
        .advance     (chirp_advance),
        .value       (chirp_value),
        .phase       (chirp_phase)
    );

    coefficient_generator u_coefficient_generator (
        .clk         (clk_core),
        .reset       (core_reset),
        .test_enable (scan_en),
        .enable      (generator_enable),
        .phase       (generator_phase),
        .coef        (coefficient)
    );

    coefficient_port u_coefficient_port (
        .clk             (clk_core),
        .reset           (core_reset),
        .port_reset      (port_reset),
        .test_enable     (scan_en),
        .row_valid       (row_valid),
        .row_address     (row_address),
        .row_coefficient (coefficient[3:0]),
        .coef_valid      (coef_valid),
        .coef_addr       (coef_addr),
        .coef_data       (coef_data)
    );

    // ------------------------------------------------------------------------
    // Loop filter
    // ------------------------------------------------------------------------

    logic [19:0] setting;
    logic        loop_setting_valid;

    loop_filter u_loop_filter (
        .clk           (clk_core),
        .reset         (core_reset),
        .test_enable   (scan_en),
        .averaging     (averaging),
        .offset        (offset),
        .step_limit    (step_limit),
        .restart       (history_restart),
        .load          (setting_load),
        .load_value    (setting_load_value),
        .update        (loop_update),
        .cost_below    (cost_below),
        .cost_at       (cost_at),
        .cost_above    (cost_above),
        .update_done   (update_done),
        .update_flags  (update_flags),
        .setting       (setting),
        .ready         (loop_ready),
        .commit        (commit),
        .setting_valid (loop_setting_valid),
        .setting_value (setting_value),
        .setting_ack   (setting_ack),
        .committed     (committed),
        .stray_ack     (stray_ack)
    );

    assign loop_setting = setting;

    // setting_valid is low in the first cycle of a reset as well
    assign setting_valid = loop_setting_valid & ~port_reset;

endmodule
