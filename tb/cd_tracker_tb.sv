// ----------------------------------------------------------------------------
// cd_tracker_tb.sv : self-checking top-level testbench of cd_tracker
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module cd_tracker_tb;

    localparam int RECORDS     = 8192;
    localparam int WAIT_LIMIT  = 40000;
    localparam int ERROR_LIMIT = 20;

    // Script records, as tests/cases/generate.py describes them
    localparam logic [7:0] KIND_COMMAND = 8'hC0;

    localparam logic [7:0] OP_WAIT_REQUEST = 8'h01;
    localparam logic [7:0] OP_WAIT_COMMIT  = 8'h02;
    localparam logic [7:0] OP_WAIT_ROW     = 8'h03;
    localparam logic [7:0] OP_WAIT_VALID   = 8'h04;
    localparam logic [7:0] OP_WAIT_BEAT    = 8'h05;
    localparam logic [7:0] OP_WAIT_CORE    = 8'h06;
    localparam logic [7:0] OP_WAIT_RING    = 8'h07;
    localparam logic [7:0] OP_RING_WRITE   = 8'h10;
    localparam logic [7:0] OP_RING_READ    = 8'h11;
    localparam logic [7:0] OP_RING_RAW     = 8'h12;
    localparam logic [7:0] OP_RING_RESET   = 8'h13;
    localparam logic [7:0] OP_RING_RELEASE = 8'h14;
    localparam logic [7:0] OP_RING_PAIR    = 8'h15;
    localparam logic [7:0] OP_TAKE_OUTCOME = 8'h16;
    localparam logic [7:0] OP_CORE_RESET   = 8'h20;
    localparam logic [7:0] OP_BOTH_RESET   = 8'h21;
    localparam logic [7:0] OP_STRAY_BEAT   = 8'h30;
    localparam logic [7:0] OP_STRAY_ACK    = 8'h31;
    localparam logic [7:0] OP_QUIET        = 8'h32;
    localparam logic [7:0] OP_FIGURE       = 8'h33;
    localparam logic [7:0] OP_WATCHDOG     = 8'h3E;
    localparam logic [7:0] OP_END          = 8'h3F;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    real core_period_ns;

    logic clk_core;
    logic clk_ring;

    // clk_core takes its period from +period_ns; the ring clock starts at an
    // offset and drifts against it
    initial begin
        if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.8888;
        clk_core = 1'b0;
        forever #(core_period_ns / 2.0) clk_core = ~clk_core;
    end

    initial begin
        clk_ring = 1'b0;
        #3.3;
        forever #5.0 clk_ring = ~clk_ring;
    end

    // ------------------------------------------------------------------------
    // Design and its neighbours
    // ------------------------------------------------------------------------

    logic         rst_core_n;
    logic         rst_ring_n;
    logic [7:0]   ring_in_data;
    logic         ring_in_valid;
    logic [7:0]   ring_out_data;
    logic         ring_out_valid;
    logic [11:0]  scan_out;
    logic         tap_req;
    logic         tap_valid;
    logic         tap_ready;
    logic         tap_last;
    logic [255:0] tap_data;
    logic         coef_valid;
    logic [7:0]   coef_addr;
    logic [95:0]  coef_data;
    logic         setting_valid;
    logic [19:0]  setting_value;
    logic         setting_ack;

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
        .scan_in        (12'h000),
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

    bulk_filter_model u_filter (
        .clk           (clk_core),
        .rst_n         (rst_core_n),
        .tap_req       (tap_req),
        .tap_valid     (tap_valid),
        .tap_ready     (tap_ready),
        .tap_last      (tap_last),
        .tap_data      (tap_data),
        .coef_valid    (coef_valid),
        .coef_addr     (coef_addr),
        .coef_data     (coef_data),
        .setting_valid (setting_valid),
        .setting_value (setting_value),
        .setting_ack   (setting_ack)
    );

    ring_driver u_ring (
        .clk            (clk_ring),
        .rst_n          (rst_ring_n),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid)
    );

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------

    string test_name;
    logic [127:0] records [0:RECORDS-1];
    int errors;
    int watchdog_limit;
    int figure_block_cycles;

    function automatic int total_errors();
        return errors + u_filter.errors + u_ring.errors;
    endfunction

    task automatic fail(input string message);
        errors++;
        $display("BENCH FAIL [sequencer, clk_core cycle %0d] %s", u_filter.cycle, message);
    endtask

    // The verdict is printed once; the calling process then stops, because
    // the simulator goes on running it after $finish until it waits
    logic finished;

    task automatic finish_run();
        if (!finished) begin
            finished = 1'b1;
            if (figure_block_cycles > 0) $display("FIGURE block_cycles %0d", figure_block_cycles);
            $display("run %s: %0d requests, %0d tables, %0d commits, %0d ring frames, %0d clk_core cycles",
                     test_name, u_filter.request_count, u_filter.table_count, u_filter.commit_count,
                     u_ring.frames, u_filter.cycle);
            if (total_errors() == 0) begin
                $display("BENCH PASS");
                $finish;
            end else begin
                $display("BENCH FAIL: %0d errors in run %s", total_errors(), test_name);
                $fatal(1, "run %s failed", test_name);
            end
        end
        forever @(posedge clk_core);
    endtask

    always @(posedge clk_core) begin
        if (total_errors() >= ERROR_LIMIT) begin
            $display("stopped after %0d errors", total_errors());
            finish_run();
        end
        if (u_filter.cycle > watchdog_limit) begin
            fail($sformatf("watchdog: the run passed %0d clk_core cycles", watchdog_limit));
            finish_run();
        end
    end

    // ------------------------------------------------------------------------
    // Waits on design events, each with a time limit
    // ------------------------------------------------------------------------

    task automatic timed_out(input string event_name);
        fail($sformatf("timed out waiting for %s (requests %0d, beats %0d, tables %0d, row %0d, valid %0d, commits %0d)",
                       event_name, u_filter.request_count, u_filter.beats_accepted, u_filter.table_count,
                       u_filter.table_rows, u_filter.valid_count, u_filter.commit_count));
        finish_run();
    endtask

    task automatic wait_core(input int cycles);
        repeat (cycles) @(posedge clk_core);
    endtask

    task automatic wait_request(input int number);
        int start;
        start = u_filter.cycle;
        while (u_filter.request_count < number) begin
            @(posedge clk_core);
            if (u_filter.cycle - start > WAIT_LIMIT) timed_out($sformatf("tap_req %0d", number));
        end
    endtask

    task automatic wait_commit(input int number);
        int start;
        start = u_filter.cycle;
        while (u_filter.commit_count < number) begin
            @(posedge clk_core);
            if (u_filter.cycle - start > WAIT_LIMIT) timed_out($sformatf("commit %0d", number));
        end
    endtask

    task automatic wait_row(input int table_number, input int row);
        int start;
        start = u_filter.cycle;
        while (u_filter.table_count < table_number
               || (u_filter.table_count == table_number && u_filter.table_rows <= row)) begin
            @(posedge clk_core);
            if (u_filter.cycle - start > WAIT_LIMIT) timed_out($sformatf("row %0d of table %0d", row, table_number));
        end
    endtask

    task automatic wait_valid(input int number);
        int start;
        start = u_filter.cycle;
        while (u_filter.valid_count < number) begin
            @(posedge clk_core);
            if (u_filter.cycle - start > WAIT_LIMIT) timed_out($sformatf("setting_valid %0d", number));
        end
    endtask

    task automatic wait_beat(input int delivery, input int beats);
        int start;
        start = u_filter.cycle;
        while (u_filter.delivery_number < delivery
               || (u_filter.delivery_number == delivery && u_filter.beats_accepted < beats)) begin
            @(posedge clk_core);
            if (u_filter.cycle - start > WAIT_LIMIT) timed_out($sformatf("beat %0d of block %0d", beats, delivery));
        end
    endtask

    // Longest spacing of successive requests, in clk_core cycles
    function automatic int request_spacing(input int first, input int last);
        int longest;
        longest = 0;
        for (int i = first + 1; i <= last && i < 1024; i++) begin
            if (u_filter.request_cycle[i] - u_filter.request_cycle[i - 1] > longest) begin
                longest = u_filter.request_cycle[i] - u_filter.request_cycle[i - 1];
            end
        end
        return longest;
    endfunction

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    initial begin : sequencer
        logic [127:0] entry;
        logic [7:0]   op;
        int           a;
        logic [31:0]  b;
        logic [31:0]  c;
        logic [31:0]  d;

        errors              = 0;
        finished            = 1'b0;
        watchdog_limit      = 3000000;
        figure_block_cycles = 0;
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        for (int i = 0; i < RECORDS; i++) records[i] = '0;
        $readmemh({"tests/cases/", test_name, ".hex"}, records);
        if (records[0][127:112] != {KIND_COMMAND, OP_WATCHDOG}) begin
            fail($sformatf("no script for run %s", test_name));
            finish_run();
        end

        // Both resets from time zero
        fork
            u_filter.core_reset(60, 0);
            begin
                repeat (6) @(posedge clk_ring);
                u_ring.reset_release();
                u_ring.drain();
            end
        join

        for (int pointer = 0; pointer < RECORDS; pointer++) begin
            entry = records[pointer];
            if (entry[127:120] != KIND_COMMAND) continue;
            op = entry[119:112];
            a  = int'(entry[111:96]);
            b  = entry[95:64];
            c  = entry[63:32];
            d  = entry[31:0];
            case (op)
                OP_WATCHDOG: watchdog_limit = int'(b);
                OP_WAIT_REQUEST: begin
                    wait_request(a);
                    wait_core(int'(b));
                end
                OP_WAIT_COMMIT: begin
                    wait_commit(a);
                    wait_core(int'(b));
                end
                OP_WAIT_ROW: begin
                    wait_row(a, int'(b));
                    wait_core(int'(c));
                end
                OP_WAIT_VALID: begin
                    wait_valid(a);
                    wait_core(int'(b));
                end
                OP_WAIT_BEAT: begin
                    wait_beat(a, int'(b));
                    wait_core(int'(c));
                end
                OP_WAIT_CORE: wait_core(int'(b));
                OP_WAIT_RING: u_ring.idle(int'(b));
                OP_RING_WRITE: u_ring.write_register(a[6:0], b);
                OP_RING_READ: u_ring.read_register(a[6:0], b, c, int'(d));
                OP_RING_RAW: u_ring.raw_frame(a, {c[15:0], b}, int'(d[7:0]), int'(d[15:8]));
                OP_RING_RESET: u_ring.reset_assert();
                OP_RING_RELEASE: u_ring.reset_release();
                OP_RING_PAIR: u_ring.read_pair(a[6:0], b, c, int'(d[7:0]), d[15:8]);
                OP_TAKE_OUTCOME: begin
                    u_ring.drain();
                    if (u_ring.outcome < 0) begin
                        fail("the status reads did not tell which status the ring kept");
                    end
                    u_filter.status_outcome = u_ring.outcome;
                end
                OP_CORE_RESET: u_filter.core_reset(int'(b), int'(c));
                OP_BOTH_RESET: begin
                    fork
                        u_filter.core_reset(int'(b), 0);
                        begin
                            u_ring.reset_assert();
                            u_ring.idle(int'(b) / 11 + 2);
                            u_ring.reset_release();
                            u_ring.idle(2);
                        end
                    join
                end
                OP_STRAY_BEAT: u_filter.stray_beat(b[0]);
                OP_STRAY_ACK: u_filter.stray_ack();
                OP_QUIET: u_filter.quiet_until = u_filter.cycle + int'(b);
                OP_FIGURE: begin
                    figure_block_cycles = request_spacing(a, int'(b));
                    if (c != 0 && figure_block_cycles > int'(c)) begin
                        fail($sformatf("requests %0d cycles apart, above the budget of %0d", figure_block_cycles,
                                       int'(c)));
                    end
                end
                OP_END: begin
                    u_ring.drain();
                    if (!u_filter.script_consumed()) begin
                        fail($sformatf("the run ended with script entries unused (requests %0d, tables %0d, valid %0d)",
                                       u_filter.request_count, u_filter.table_count, u_filter.valid_count));
                    end
                    finish_run();
                end
                default: begin
                    fail($sformatf("unknown script operation %h at record %0d", op, pointer));
                    finish_run();
                end
            endcase
        end
        fail("the script has no end");
        finish_run();
    end

endmodule
