// ----------------------------------------------------------------------------
// xcheck_tb.sv : unknown outputs after each reset, from power-up
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module xcheck_tb;

    localparam real CORE_PERIOD_NS = 0.8888;
    localparam real RING_PERIOD_NS = 10.0;
    localparam int  WAIT_LIMIT     = 30000;
    localparam int  REPORT_LIMIT   = 10;

    localparam logic [7:0] NODE_ADDRESS     = 8'h2C;
    localparam logic [6:0] REGISTER_CONTROL = 7'h00;
    localparam logic [6:0] REGISTER_SETTING = 7'h10;
    localparam logic [6:0] REGISTER_FLAGS   = 7'h11;
    localparam logic [6:0] REGISTER_COUNT   = 7'h12;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    logic clk_core = 1'b0;
    logic clk_ring = 1'b0;

    always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

    initial begin
        #3.3;
        forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
    end

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    logic         rst_core_n    = 1'b0;
    logic         rst_ring_n    = 1'b0;
    logic [7:0]   ring_in_data  = 8'h00;
    logic         ring_in_valid = 1'b0;
    logic         tap_valid     = 1'b0;
    logic         tap_last      = 1'b0;
    logic [255:0] tap_data      = '0;
    logic         setting_ack   = 1'b0;

    wire  [7:0]   ring_out_data;
    wire          ring_out_valid;
    wire  [11:0]  scan_out;
    wire          tap_req;
    wire          tap_ready;
    wire          coef_valid;
    wire  [7:0]   coef_addr;
    wire  [95:0]  coef_data;
    wire          setting_valid;
    wire  [19:0]  setting_value;

    cd_tracker dut (
        .clk_core       (clk_core),
        .clk_ring       (clk_ring),
        .rst_core_n     (rst_core_n),
        .rst_ring_n     (rst_ring_n),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .scan_en        (1'b0),
        .scan_in        (12'd0),
        .scan_out       (scan_out),
        .tap_req        (tap_req),
        .tap_valid      (tap_valid),
        .tap_ready      (tap_ready),
        .tap_last       (tap_last),
        .tap_data       (tap_data),
        .coef_valid     (coef_valid),
        .coef_addr      (coef_addr),
        .coef_data      (coef_data),
        .setting_valid  (setting_valid),
        .setting_value  (setting_value),
        .setting_ack    (setting_ack)
    );

    // ------------------------------------------------------------------------
    // Unknown checks
    // ------------------------------------------------------------------------

    typedef enum int {
        TAP_REQ, TAP_READY, COEF_VALID, SETTING_VALID, SCAN_OUT,
        COEF_ADDR, COEF_DATA, SETTING_VALUE, RING_OUT_VALID, RING_OUT_DATA,
        OUTPUTS
    } output_t;

    string names [OUTPUTS] = '{"tap_req", "tap_ready", "coef_valid", "setting_valid", "scan_out",
                               "coef_addr", "coef_data", "setting_value", "ring_out_valid",
                               "ring_out_data"};
    string rules [OUTPUTS] = '{"always", "always", "always", "always", "always",
                               "with coef_valid", "with coef_valid", "with setting_valid",
                               "always", "with ring_out_valid"};

    int    checked [OUTPUTS] = '{default: 0};
    int    unknown [OUTPUTS] = '{default: 0};
    string first   [OUTPUTS] = '{default: ""};
    int    reports           = 0;
    string phase             = "power-up";

    // The core outputs are judged from the end of the first core reset on,
    // through every later reset, and the ring outputs from the first ring
    // edge, since their register stage is never reset.
    logic  core_armed = 1'b0;
    logic  ring_armed = 1'b0;

    task automatic judge(input output_t which, input logic is_unknown, input string clock);
        checked[which]++;
        if (is_unknown) begin
            unknown[which]++;
            if (first[which] == "") begin
                first[which] = $sformatf("%0.1f ns, %s", $realtime, phase);
            end
            if (reports < REPORT_LIMIT) begin
                reports++;
                $display("unknown %s at %0.1f ns (%s, %s edge)", names[which], $realtime, phase, clock);
            end
        end
    endtask

    // Outputs are sampled at the falling edge, half a cycle from their launch
    always @(negedge clk_core) begin
        if (core_armed) begin
            judge(TAP_REQ,       $isunknown(tap_req),       "clk_core");
            judge(TAP_READY,     $isunknown(tap_ready),     "clk_core");
            judge(COEF_VALID,    $isunknown(coef_valid),    "clk_core");
            judge(SETTING_VALID, $isunknown(setting_valid), "clk_core");
            judge(SCAN_OUT,      $isunknown(scan_out),      "clk_core");
            if (coef_valid === 1'b1) begin
                judge(COEF_ADDR, $isunknown(coef_addr), "clk_core");
                judge(COEF_DATA, $isunknown(coef_data), "clk_core");
            end
            if (setting_valid === 1'b1) begin
                judge(SETTING_VALUE, $isunknown(setting_value), "clk_core");
            end
        end
    end

    always @(negedge clk_ring) begin
        if (ring_armed) begin
            judge(RING_OUT_VALID, $isunknown(ring_out_valid), "clk_ring");
            if (ring_out_valid === 1'b1) begin
                judge(RING_OUT_DATA, $isunknown(ring_out_data), "clk_ring");
            end
        end
    end

    always @(posedge clk_ring) begin
        if (!$isunknown(ring_in_valid)) ring_armed <= 1'b1;
    end

    // ------------------------------------------------------------------------
    // Events seen
    // ------------------------------------------------------------------------

    int rows     = 0;
    int requests = 0;

    always @(posedge clk_core) begin
        if (coef_valid === 1'b1) rows++;
        if (tap_req === 1'b1) requests++;
    end

    // ------------------------------------------------------------------------
    // Ring frames
    // ------------------------------------------------------------------------

    // Inputs change at the falling edge of their clock
    task automatic ring_beat(input logic valid, input logic [7:0] data);
        @(negedge clk_ring);
        ring_in_valid = valid;
        ring_in_data  = data;
    endtask

    task automatic ring_frame(input logic write, input logic [6:0] address, input logic [31:0] value);
        ring_beat(1'b0, 8'h00);
        ring_beat(1'b1, NODE_ADDRESS);
        ring_beat(1'b1, {write, address});
        for (int beat = 0; beat < 4; beat++) begin
            ring_beat(1'b1, value[8 * beat +: 8]);
        end
        ring_beat(1'b0, 8'h00);
        ring_beat(1'b0, 8'h00);
    endtask

    // ------------------------------------------------------------------------
    // Bulk filter side
    // ------------------------------------------------------------------------

    task automatic core_cycles(input int count);
        repeat (count) @(negedge clk_core);
    endtask

    // Known samples, a different sequence for each block
    function automatic logic [255:0] beat_data(input int block, input int beat);
        logic [31:0] seed;
        logic [255:0] data;
        seed = 32'h1234_5678 ^ block;
        for (int word = 0; word < 8 * (beat + 1); word++) begin
            seed = seed * 32'd1664525 + 32'd1013904223;
            data[32 * (word % 8) +: 32] = seed;
        end
        return data;
    endfunction

    // Every request gets a block of 64 beats, three cycles after tap_req
    int blocks = 0;

    initial begin
        forever begin
            @(negedge clk_core);
            if (tap_req === 1'b1) begin
                core_cycles(3);
                for (int beat = 0; beat < 64; beat++) begin
                    tap_data  = beat_data(blocks, beat);
                    tap_valid = 1'b1;
                    tap_last  = beat == 63;
                    core_cycles(1);
                end
                tap_valid = 1'b0;
                tap_last  = 1'b0;
                tap_data  = '0;
                blocks++;
            end
        end
    end

    // Every setting is acknowledged eight cycles after setting_valid rises
    int commits = 0;

    initial begin
        forever begin
            @(negedge clk_core);
            if (setting_valid === 1'b1) begin
                core_cycles(8);
                setting_ack = 1'b1;
                core_cycles(1);
                setting_ack = 1'b0;
                commits++;
                core_cycles(2);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    int problems = 0;

    task automatic wait_commits(input int count);
        int waited;
        waited = 0;
        while (commits < count && waited < WAIT_LIMIT) begin
            @(negedge clk_core);
            waited++;
        end
        if (commits < count) begin
            problems++;
            $display("commit %0d not reached within %0d clk_core cycles (%s)", count, WAIT_LIMIT, phase);
        end
    endtask

    task automatic wait_blocks(input int count);
        int waited;
        waited = 0;
        while (blocks < count && waited < WAIT_LIMIT) begin
            @(negedge clk_core);
            waited++;
        end
        if (blocks < count) begin
            problems++;
            $display("block %0d not sent within %0d clk_core cycles (%s)", count, WAIT_LIMIT, phase);
        end
    endtask

    // Status reads, answered on ring_out_data
    task automatic read_status();
        int judged;
        judged = checked[RING_OUT_DATA];
        ring_frame(1'b0, REGISTER_SETTING, 32'h0);
        ring_frame(1'b0, REGISTER_FLAGS, 32'h0);
        ring_frame(1'b0, REGISTER_COUNT, 32'h0);
        if (checked[RING_OUT_DATA] == judged) begin
            problems++;
            $display("no ring beat came back from the status reads (%s)", phase);
        end
    endtask

    // Both resets are asserted from power-up
    initial begin
        phase      = "both resets";
        rst_core_n = 1'b0;
        rst_ring_n = 1'b0;
        #0.1;
        $display("power-up: tap_req %b tap_ready %b coef_valid %b setting_valid %b ring_out_valid %b",
                 tap_req, tap_ready, coef_valid, setting_valid, ring_out_valid);
        repeat (4) @(negedge clk_ring);
        rst_core_n = 1'b1;
        rst_ring_n = 1'b1;
        core_armed = 1'b1;

        // Table for the initial setting, then one whole block
        phase = "first commit";
        repeat (3) @(negedge clk_ring);
        ring_frame(1'b1, REGISTER_CONTROL, 32'h1);
        wait_commits(1);
        read_status();
        phase = "first block";
        wait_commits(2);
        read_status();

        // Core reset alone, in the middle of a block
        phase = "core reset";
        wait_blocks(3);
        core_cycles(2000);
        rst_core_n = 1'b0;
        core_cycles(20);
        rst_core_n = 1'b1;
        phase = "after core reset";
        wait_commits(3);

        // Ring reset alone, in the middle of a block; ENABLE is written again
        phase = "ring reset";
        wait_blocks(4);
        core_cycles(2000);
        rst_ring_n = 1'b0;
        repeat (4) @(negedge clk_ring);
        rst_ring_n = 1'b1;
        phase = "after ring reset";
        repeat (3) @(negedge clk_ring);
        read_status();
        ring_frame(1'b1, REGISTER_CONTROL, 32'h1);
        wait_commits(4);

        // Both resets again, released apart
        phase      = "both resets again";
        rst_core_n = 1'b0;
        rst_ring_n = 1'b0;
        repeat (4) @(negedge clk_ring);
        rst_ring_n = 1'b1;
        repeat (2) @(negedge clk_ring);
        rst_core_n = 1'b1;
        phase = "after both resets";
        repeat (3) @(negedge clk_ring);
        ring_frame(1'b1, REGISTER_CONTROL, 32'h1);
        wait_commits(5);
        read_status();
        core_cycles(100);

        report();
        $finish;
    end

    // ------------------------------------------------------------------------
    // Report
    // ------------------------------------------------------------------------

    task automatic report();
        int total;
        total = 0;
        $display("%-15s %-20s %9s %8s  %s", "output", "judged", "samples", "unknown", "first unknown");
        for (int index = 0; index < OUTPUTS; index++) begin
            $display("%-15s %-20s %9d %8d  %s", names[index], rules[index], checked[index], unknown[index],
                     first[index] == "" ? "-" : first[index]);
            total += unknown[index];
            if (checked[index] == 0) begin
                problems++;
                $display("%s was never judged", names[index]);
            end
        end
        $display("events: %0d coefficient rows, %0d requests, %0d blocks sent, %0d commits",
                 rows, requests, blocks, commits);
        if (total != 0 || problems != 0) begin
            $error("XCHECK FAIL: %0d unknown samples, %0d other problems", total, problems);
        end else begin
            $display("XCHECK PASS: no unknown output after reset");
        end
    endtask

endmodule
