// ----------------------------------------------------------------------------
// status_sync.sv : status crossing from clk_core to clk_ring
// ----------------------------------------------------------------------------

module status_sync #(
    parameter int WIDTH = 164
) (
    input  logic             clk_core,
    input  logic             core_reset,
    input  logic             clk_ring,
    input  logic             ring_reset,
    input  logic             test_enable,
    input  logic             launch,
    input  logic [WIDTH-1:0] core_data,
    output logic             core_busy,
    output logic [WIDTH-1:0] ring_data,
    output logic             ring_update
);

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------

    logic             request;
    logic             acknowledge;
    logic             acknowledge_synchronized;
    logic             accepted;
    logic             guard_clock;
    logic [7:0]       guard_count;
    logic             guard_active;
    logic             holding_clock;
    logic [WIDTH-1:0] holding;

    sync_cell u_acknowledge_sync (
        .clk (clk_core),
        .d   (acknowledge),
        .q   (acknowledge_synchronized)
    );

    // A core reset can cut a request short before the ring has seen it. The
    // ring may still answer that request up to three ring cycles later, so
    // launches wait 255 core cycles (227 ns, over 20 ring cycles) after the
    // reset and then for the synchronized acknowledge to be low.
    assign guard_active = |guard_count;

    clock_gate u_guard_gate (
        .clk         (clk_core),
        .enable      (guard_active),
        .reset       (core_reset),
        .test_enable (test_enable),
        .gated_clk   (guard_clock)
    );

    always_ff @(posedge guard_clock) begin
        if (core_reset) begin
            guard_count <= 8'd255;
        end else begin
            guard_count <= guard_count - 8'd1;
        end
    end

    assign core_busy = request | acknowledge_synchronized | guard_active;
    assign accepted  = launch & ~core_busy & ~core_reset;

    always_ff @(posedge clk_core) begin
        if (core_reset) begin
            request <= 1'b0;
        end else begin
            request <= accepted | (request & ~acknowledge_synchronized);
        end
    end

    // Loaded only at a launch and never reset, so that a core reset cannot
    // move data that the ring may be capturing
    clock_gate u_holding_gate (
        .clk         (clk_core),
        .enable      (accepted),
        .reset       (1'b0),
        .test_enable (test_enable),
        .gated_clk   (holding_clock)
    );

    always_ff @(posedge holding_clock) begin
        holding <= core_data;
    end

    // ------------------------------------------------------------------------
    // Ring side
    // ------------------------------------------------------------------------

    logic       request_synchronized;
    logic [1:0] settle;
    logic       settled;

    sync_cell u_request_sync (
        .clk (clk_ring),
        .d   (request),
        .q   (request_synchronized)
    );

    // A ring reset drops the acknowledge while the synchronizer may still
    // hold a request that the core has already withdrawn. Taking that stale
    // request would put the ring one phase behind the core and capture a later
    // launch as its holding registers change, so the request is ignored until
    // two samples taken after the reset have passed the synchronizer.
    always_ff @(posedge clk_ring) begin
        if (ring_reset) begin
            settle <= 2'b00;
        end else begin
            settle <= {settle[0], 1'b1};
        end
    end

    assign settled     = settle[1];
    assign ring_update = request_synchronized & ~acknowledge & settled & ~ring_reset;
    assign ring_data   = holding;

    always_ff @(posedge clk_ring) begin
        if (ring_reset) begin
            acknowledge <= 1'b0;
        end else begin
            acknowledge <= request_synchronized & settled;
        end
    end

endmodule
