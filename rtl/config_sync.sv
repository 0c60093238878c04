// ----------------------------------------------------------------------------
// config_sync.sv : register snapshot crossing from clk_ring to clk_core
// ----------------------------------------------------------------------------

module config_sync #(
    parameter int WIDTH = 99
) (
    input  logic             clk_ring,
    input  logic             ring_reset,
    input  logic             clk_core,
    input  logic             core_reset,
    input  logic             test_enable,
    input  logic [WIDTH-1:0] ring_data,
    output logic [WIDTH-1:0] core_data,
    output logic             core_fresh
);

    // ------------------------------------------------------------------------
    // Ring side
    // ------------------------------------------------------------------------

    logic             request;
    logic             acknowledge;
    logic             acknowledge_synchronized;
    logic             launch;
    logic             holding_clock;
    logic [WIDTH-1:0] holding;

    sync_cell u_acknowledge_sync (
        .clk (clk_ring),
        .d   (acknowledge),
        .q   (acknowledge_synchronized)
    );

    // A new snapshot starts as soon as the previous handshake has closed
    assign launch = ~request & ~acknowledge_synchronized & ~ring_reset;

    always_ff @(posedge clk_ring) begin
        if (ring_reset) begin
            request <= 1'b0;
        end else begin
            request <= ~acknowledge_synchronized;
        end
    end

    // The holding registers change only at a launch. Their gate is not opened
    // by the reset, so a ring reset cannot move data that the core may be
    // capturing.
    clock_gate u_holding_gate (
        .clk         (clk_ring),
        .enable      (launch),
        .reset       (1'b0),
        .test_enable (test_enable),
        .gated_clk   (holding_clock)
    );

    always_ff @(posedge holding_clock) begin
        holding <= ring_data;
    end

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------

    logic       request_synchronized;
    logic [1:0] settle;
    logic       settled;
    logic       capture;
    logic       shadow_clock;

    sync_cell u_request_sync (
        .clk (clk_core),
        .d   (request),
        .q   (request_synchronized)
    );

    // After a core reset the synchronizer may still hold a request that the
    // ring has withdrawn, so it is read only from the third edge on
    always_ff @(posedge clk_core) begin
        if (core_reset) begin
            settle <= 2'b00;
        end else begin
            settle <= {settle[0], 1'b1};
        end
    end

    assign settled = settle[1];
    assign capture = request_synchronized & ~acknowledge & settled & ~core_reset;

    always_ff @(posedge clk_core) begin
        if (core_reset) begin
            acknowledge <= 1'b0;
            core_fresh  <= 1'b0;
        end else begin
            acknowledge <= request_synchronized & settled;
            core_fresh  <= capture;
        end
    end

    // The shadow loads only from the synchronized request. Its gate is not
    // opened by the core reset either, because the holding registers may be
    // changing then. The core waits for core_fresh after a reset.
    clock_gate u_shadow_gate (
        .clk         (clk_core),
        .enable      (capture),
        .reset       (1'b0),
        .test_enable (test_enable),
        .gated_clk   (shadow_clock)
    );

    always_ff @(posedge shadow_clock) begin
        core_data <= holding;
    end

endmodule
