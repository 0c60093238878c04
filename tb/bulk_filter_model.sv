// ----------------------------------------------------------------------------
// bulk_filter_model.sv : bulk filter at the sample tap and coefficient port
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module bulk_filter_model (
    input  logic         clk,
    output logic         rst_n,
    input  logic         tap_req,
    output logic         tap_valid,
    input  logic         tap_ready,
    output logic         tap_last,
    output logic [255:0] tap_data,
    input  logic         coef_valid,
    input  logic [7:0]   coef_addr,
    input  logic [95:0]  coef_data,
    input  logic         setting_valid,
    input  logic [19:0]  setting_value,
    output logic         setting_ack
);

    // ------------------------------------------------------------------------
    // Script, tap blocks and lookup references
    // ------------------------------------------------------------------------

    localparam int RECORDS            = 8192;
    localparam int POOL_BLOCKS        = 16;
    localparam int TAP_BEATS          = 160 * 64;
    localparam int LOOKUP_CHECKS      = 3072;
    localparam int COEFFICIENT_CHECKS = 128;

    localparam logic [7:0] KIND_DELIVERY = 8'hD0;
    localparam logic [7:0] KIND_ACK      = 8'hA0;
    localparam logic [7:0] KIND_TABLE    = 8'hB0;

    localparam int MODE_NORMAL       = 0;
    localparam int MODE_MISSING_LAST = 3;

    localparam int FIRST_BEAT = 1;
    localparam int FIRST_ACK  = 2;

    logic [127:0] records [0:RECORDS-1];
    logic [255:0] taps [0:TAP_BEATS-1];
    logic [31:0]  lookup_table [0:255];
    logic [63:0]  lookup_checks [0:LOOKUP_CHECKS-1];
    logic [159:0] coefficient_checks [0:COEFFICIENT_CHECKS-1];

    string test_name;
    logic  verbose;

    // ------------------------------------------------------------------------
    // State seen by the sequencer
    // ------------------------------------------------------------------------

    int errors;
    int cycle;
    int request_count;
    int request_cycle [0:1023];
    int delivery_number;
    int beats_accepted;
    int valid_count;
    int commit_count;
    int table_count;
    int table_rows;
    int resets_done;
    int quiet_until;
    int status_outcome;
    logic started;

    // ------------------------------------------------------------------------
    // Internal state
    // ------------------------------------------------------------------------

    int delivery_pointer;
    int ack_pointer;
    int table_pointer;

    logic delivery_active;
    logic delivery_cut;
    int   delivery_block;
    int   delivery_mode;
    int   delivery_last_beat;
    int   wait_left;
    int   beat_index;
    int   gap_left;
    int   pace;
    logic gap_drawn;
    logic [15:0] gap_state;
    logic awaiting_commit;

    logic stray_request;
    logic stray_request_last;
    logic stray_active;
    logic stray_last;
    logic stray_ack_request;
    logic stray_ack_check;
    logic late_ack_pending;
    logic late_ack_check;
    int   late_ack_due;

    logic valid_previous;
    logic request_previous;
    logic handshake_previous;
    logic expect_valid_low;
    logic ack_pending;
    int   ack_due;
    logic [19:0] held_value;

    logic table_open;
    logic reset_since_table;
    logic signed [31:0] table_setting;

    logic reset_request;
    int   reset_low;
    int   reset_options;
    int   reset_phase;
    int   reset_count;
    logic reset_stage_0;
    logic reset_stage_1;
    logic in_reset;
    int   reset_edge;

    logic         next_rst_n;
    logic         next_valid;
    logic         next_last;
    logic [255:0] next_data;
    logic         next_ack;

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    task automatic fail(input string message);
        errors++;
        $display("BENCH FAIL [filter, clk_core cycle %0d] %s", cycle, message);
    endtask

    task automatic trace(input string message);
        if (verbose) $display("%8d  %s", cycle, message);
    endtask

    // ------------------------------------------------------------------------
    // Coefficient lookup of the design specification
    // ------------------------------------------------------------------------

    function automatic longint round_half_even(input longint value, input int shift);
        longint quotient;
        longint remainder;
        longint half;
        quotient  = value >>> shift;
        remainder = value - (quotient <<< shift);
        half      = 64'sd1 <<< (shift - 1);
        if (remainder > half || (remainder == half && quotient[0])) begin
            quotient = quotient + 1;
        end
        return quotient;
    endfunction

    function automatic logic [23:0] lookup(input logic [27:0] phase);
        longint fraction;
        longint delta;
        longint table_cos;
        longint table_sin;
        longint cos16;
        longint sin16;
        longint cos12;
        longint sin12;
        longint c;
        longint s;
        logic [11:0] i_part;
        logic [11:0] q_part;
        fraction  = longint'(phase[17:6]);
        delta     = (fraction * 6434) >>> 16;
        table_cos = longint'(lookup_table[phase[25:18]][31:16]);
        table_sin = longint'(lookup_table[phase[25:18]][15:0]);
        cos16     = table_cos - round_half_even(delta * table_sin, 16);
        sin16     = table_sin + round_half_even(delta * table_cos, 16);
        cos12     = round_half_even(cos16, 4);
        sin12     = round_half_even(sin16, 4);
        if (cos12 > 2047) cos12 = 2047;
        if (sin12 > 2047) sin12 = 2047;
        case (phase[27:26])
            2'd0: begin c = cos12;  s = sin12;  end
            2'd1: begin c = -sin12; s = cos12;  end
            2'd2: begin c = -cos12; s = -sin12; end
            default: begin c = sin12; s = -cos12; end
        endcase
        i_part = c[11:0];
        q_part = s[11:0];
        q_part = -q_part;
        return {q_part, i_part};
    endfunction

    function automatic logic [95:0] coefficient_row(input logic signed [31:0] setting, input int row);
        logic [95:0] result;
        longint bin;
        longint product;
        for (int lane = 0; lane < 4; lane++) begin
            bin = longint'(4 * row) + longint'(lane);
            if (bin >= 512) bin = bin - 1024;
            product = 64'sd4 * longint'(setting) * bin * bin;
            result[24*lane +: 24] = lookup(product[27:0]);
        end
        return result;
    endfunction

    // ------------------------------------------------------------------------
    // Start state, loading and self-test of the lookup
    // ------------------------------------------------------------------------

    initial begin
        errors             = 0;
        cycle              = 0;
        request_count      = 0;
        delivery_number    = 0;
        beats_accepted     = 0;
        valid_count        = 0;
        commit_count       = 0;
        table_count        = 0;
        table_rows         = 0;
        resets_done        = 0;
        quiet_until        = 0;
        status_outcome     = -1;
        started            = 1'b0;
        delivery_pointer   = 0;
        ack_pointer        = 0;
        table_pointer      = 0;
        delivery_active    = 1'b0;
        delivery_cut       = 1'b0;
        awaiting_commit    = 1'b1;
        stray_request      = 1'b0;
        stray_active       = 1'b0;
        stray_ack_request  = 1'b0;
        stray_ack_check    = 1'b0;
        late_ack_pending   = 1'b0;
        late_ack_check     = 1'b0;
        late_ack_due       = 0;
        valid_previous     = 1'b0;
        request_previous   = 1'b0;
        handshake_previous = 1'b0;
        expect_valid_low   = 1'b0;
        ack_pending        = 1'b0;
        table_open         = 1'b0;
        reset_since_table  = 1'b1;
        reset_request      = 1'b0;
        reset_phase        = 0;
        reset_stage_0      = 1'b0;
        reset_stage_1      = 1'b0;
        reset_edge         = 0;
        next_rst_n         = 1'b0;
        next_valid         = 1'b0;
        next_last          = 1'b0;
        next_data          = '0;
        next_ack           = 1'b0;
        rst_n              = 1'b0;
        tap_valid          = 1'b0;
        tap_last           = 1'b0;
        tap_data           = '0;
        setting_ack        = 1'b0;

        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        verbose = $test$plusargs("verbose");
        for (int i = 0; i < RECORDS; i++) records[i] = '0;
        for (int i = 0; i < TAP_BEATS; i++) taps[i] = '0;
        for (int i = 0; i < LOOKUP_CHECKS; i++) lookup_checks[i] = '1;
        for (int i = 0; i < COEFFICIENT_CHECKS; i++) coefficient_checks[i] = '1;
        $readmemh({"tests/cases/", test_name, ".hex"}, records);
        $readmemh({"tests/cases/", test_name, "_taps.hex"}, taps, POOL_BLOCKS * 64);
        $readmemh("tests/cases/pool_taps.hex", taps, 0, POOL_BLOCKS * 64 - 1);
        $readmemh("tests/cases/lookup_table.hex", lookup_table);
        $readmemh("tests/cases/lookup_check.hex", lookup_checks);
        $readmemh("tests/cases/coefficient_check.hex", coefficient_checks);

        for (int i = 0; i < LOOKUP_CHECKS; i++) begin
            if (lookup_checks[i] !== '1) begin
                if (lookup(lookup_checks[i][59:32]) !== lookup_checks[i][23:0]) begin
                    fail($sformatf("bench lookup of phase %h gives %h, model %h", lookup_checks[i][59:32],
                                   lookup(lookup_checks[i][59:32]), lookup_checks[i][23:0]));
                end
            end
        end
        for (int i = 0; i < COEFFICIENT_CHECKS; i++) begin
            if (coefficient_checks[i] !== '1) begin
                if (coefficient_row(coefficient_checks[i][159:128], int'(coefficient_checks[i][127:96]))
                        !== coefficient_checks[i][95:0]) begin
                    fail($sformatf("bench row %0d of setting %0d differs from the model",
                                   coefficient_checks[i][127:96], $signed(coefficient_checks[i][159:128])));
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Records
    // ------------------------------------------------------------------------

    function automatic int find_record(input logic [7:0] kind, input int start);
        for (int i = start; i < RECORDS; i++) begin
            if (records[i][127:120] == kind) return i;
        end
        return -1;
    endfunction

    function automatic logic script_consumed();
        return find_record(KIND_DELIVERY, delivery_pointer) < 0
            && find_record(KIND_ACK, ack_pointer) < 0
            && find_record(KIND_TABLE, table_pointer) < 0
            && !delivery_active && !ack_pending && !late_ack_pending;
    endfunction

    // ------------------------------------------------------------------------
    // Requests from the sequencer
    // ------------------------------------------------------------------------

    task automatic core_reset(input int low, input int options);
        int target;
        target        = resets_done + 1;
        reset_low     = low;
        reset_options = options;
        reset_request = 1'b1;
        while (resets_done < target) @(posedge clk);
    endtask

    task automatic stray_beat(input logic last);
        stray_request_last = last;
        stray_request      = 1'b1;
        while (stray_request || stray_active) @(posedge clk);
    endtask

    task automatic stray_ack();
        stray_ack_request = 1'b1;
        while (stray_ack_request || stray_ack_check) @(posedge clk);
    endtask

    // Inputs change at the falling edge, half a cycle from every sampling edge
    always @(negedge clk) begin
        rst_n       <= next_rst_n;
        tap_valid   <= next_valid;
        tap_last    <= next_last;
        tap_data    <= next_data;
        setting_ack <= next_ack;
    end

    // ------------------------------------------------------------------------
    // One clk_core edge
    // ------------------------------------------------------------------------

    always @(posedge clk) begin : edge_step
        cycle = cycle + 1;

        // Core reset as the design sees it behind its two-flop synchronizer
        in_reset      = !reset_stage_1;
        reset_stage_1 = reset_stage_0;
        reset_stage_0 = rst_n;
        if (!in_reset) started = 1'b1;
        reset_edge = in_reset ? reset_edge + 1 : 0;
        if (in_reset) reset_since_table = 1'b1;
        if (in_reset) delivery_cut = 1'b1;

        // Outputs known once the core has left its first reset
        if (started) begin
            if ($isunknown({tap_req, tap_ready, coef_valid, setting_valid})) begin
                fail($sformatf("unknown control output: tap_req %b tap_ready %b coef_valid %b setting_valid %b",
                               tap_req, tap_ready, coef_valid, setting_valid));
            end
            if (coef_valid === 1'b1 && $isunknown({coef_addr, coef_data})) begin
                fail("unknown coef_addr or coef_data with coef_valid");
            end
            if (setting_valid === 1'b1 && $isunknown(setting_value)) begin
                fail("unknown setting_value with setting_valid");
            end
        end

        // No output is judged before the first reset has acted for two edges
        if (cycle > 4) begin
            ports_step();
        end
        drive_step();
    end

    // ------------------------------------------------------------------------
    // Transfers at one edge
    // ------------------------------------------------------------------------

    task automatic ports_step();
        logic beat_taken;
        logic handshake;
        int   index;

        // No port takes or offers a transfer in reset
        if (in_reset) begin
            if (tap_ready !== 1'b0) fail($sformatf("tap_ready high at edge %0d of the core reset", reset_edge));
            if (tap_req !== 1'b0) fail($sformatf("tap_req at edge %0d of the core reset", reset_edge));
            if (coef_valid !== 1'b0) fail($sformatf("coef_valid at edge %0d of the core reset", reset_edge));
            if (setting_valid !== 1'b0) fail($sformatf("setting_valid at edge %0d of the core reset", reset_edge));
        end else if (tap_ready !== 1'b1) begin
            fail("tap_ready low while the core is out of reset");
        end

        // Beat handshake
        beat_taken = tap_valid && tap_ready === 1'b1;
        if (beat_taken) begin
            if (stray_active) begin
                stray_active = 1'b0;
            end else if (delivery_active) begin
                beats_accepted = beats_accepted + 1;
                beat_index     = beat_index + 1;
                gap_drawn      = 1'b0;
                gap_left       = pace;
                if (tap_last) begin
                    trace($sformatf("block %0d ends after %0d beats", delivery_number, beats_accepted));
                    delivery_active = 1'b0;
                    if (delivery_mode == MODE_NORMAL && !delivery_cut) awaiting_commit = 1'b1;
                end else if (delivery_mode == MODE_MISSING_LAST && beat_index == 64) begin
                    // A block whose 64th beat lacks tap_last, after which the filter is silent
                    trace($sformatf("block %0d ends after 64 beats without tap_last", delivery_number));
                    delivery_active = 1'b0;
                end
            end
        end

        // Block request
        if (tap_req === 1'b1 && !in_reset) begin
            if (request_previous) begin
                fail("tap_req high for more than one cycle");
            end else begin
                if (delivery_active || stray_active) begin
                    fail($sformatf("tap_req while block %0d is outstanding (%0d beats taken)", delivery_number,
                                   beats_accepted));
                end
                if (awaiting_commit) begin
                    fail($sformatf("tap_req %0d before the acknowledge of an update (commits %0d)",
                                   request_count + 1, commit_count));
                end
                if (cycle < quiet_until) fail($sformatf("tap_req %0d in a quiet window", request_count + 1));
                request_count = request_count + 1;
                if (request_count < 1024) request_cycle[request_count] = cycle;
                trace($sformatf("tap_req %0d", request_count));
                index = find_record(KIND_DELIVERY, delivery_pointer);
                if (index < 0) begin
                    fail($sformatf("tap_req %0d with no block left in the script", request_count));
                end else if (!delivery_active) begin
                    delivery_pointer   = index + 1;
                    delivery_active    = 1'b1;
                    delivery_cut       = 1'b0;
                    delivery_number    = request_count;
                    delivery_block     = int'(records[index][111:96]);
                    wait_left          = int'(records[index][95:64]) - 1;
                    delivery_mode      = int'(records[index][39:32]);
                    delivery_last_beat = int'(records[index][47:40]);
                    pace               = int'(records[index][55:48]);
                    gap_state          = records[index][15:0];
                    gap_left           = 0;
                    gap_drawn          = 1'b0;
                    beat_index         = 0;
                    beats_accepted     = 0;
                end
            end
        end
        request_previous = (tap_req === 1'b1);

        // Coefficient rows
        if (coef_valid === 1'b1 && !in_reset) begin
            if (setting_valid === 1'b1) fail($sformatf("row %0d written while setting_valid is high", coef_addr));
            if (late_ack_pending) begin
                fail($sformatf("row %0d written before the acknowledge of the commit cut by the core reset",
                               coef_addr));
            end
            if (cycle < quiet_until) fail("row written in a quiet window");
            if (coef_addr == 8'd0) begin
                if (table_open && !reset_since_table) begin
                    fail($sformatf("table %0d restarted after %0d rows without a commit", table_count,
                                   table_rows));
                end
                index = find_record(KIND_TABLE, table_pointer);
                if (index < 0) begin
                    fail("table write with no table left in the script");
                    table_open = 1'b0;
                end else begin
                    table_pointer     = index + 1;
                    table_setting     = records[index][95:64];
                    // A table of two settings follows the status that the
                    // ring kept through a cut transfer
                    if (records[index][31:0] == 32'd1) begin
                        if (status_outcome < 0) begin
                            fail("script error: a table of two settings before the ring status is known");
                        end else if (status_outcome == 1) begin
                            table_setting = records[index][63:32];
                        end
                    end
                    table_open        = 1'b1;
                    table_rows        = 0;
                    table_count       = table_count + 1;
                    reset_since_table = 1'b0;
                    trace($sformatf("table %0d for setting %0d", table_count, table_setting));
                end
            end
            if (!table_open) begin
                fail($sformatf("row %0d written with no table started at row 0", coef_addr));
            end else if (int'(coef_addr) != table_rows) begin
                fail($sformatf("table %0d: row %0d written where row %0d was due", table_count, coef_addr,
                               table_rows));
                table_open = 1'b0;
            end else begin
                if (coef_data !== coefficient_row(table_setting, table_rows)) begin
                    fail($sformatf("table %0d (setting %0d) row %0d: expected %h, got %h", table_count,
                                   table_setting, table_rows, coefficient_row(table_setting, table_rows),
                                   coef_data));
                end
                table_rows = table_rows + 1;
            end
        end

        // Setting valid and acknowledge
        handshake = setting_valid === 1'b1 && setting_ack && !in_reset;
        if (expect_valid_low) begin
            if (setting_valid === 1'b1) fail("setting_valid high in the cycle after the acknowledge");
            expect_valid_low = 1'b0;
        end else if (setting_valid === 1'b1 && !valid_previous && !in_reset) begin
            valid_count = valid_count + 1;
            if (cycle < quiet_until) fail("setting_valid in a quiet window");
            if (!table_open || table_rows != 256) begin
                fail($sformatf("setting_valid %0d after %0d rows of the table", valid_count,
                               table_open ? table_rows : 0));
            end else if (setting_value !== table_setting[19:0]) begin
                fail($sformatf("setting_valid %0d: setting_value expected %0d, got %0d", valid_count,
                               table_setting, $signed(setting_value)));
            end
            held_value = setting_value;
            trace($sformatf("setting_valid %0d with %0d", valid_count, $signed(setting_value)));
            index = find_record(KIND_ACK, ack_pointer);
            if (index < 0) begin
                fail("setting_valid with no acknowledge left in the script");
            end else begin
                ack_pointer = index + 1;
                ack_due     = cycle + int'(records[index][95:64]);
                ack_pending = 1'b1;
            end
        end else if (setting_valid === 1'b1 && setting_value !== held_value) begin
            fail($sformatf("setting_value changed from %0d to %0d while setting_valid", $signed(held_value),
                           $signed(setting_value)));
        end
        // The filter still acknowledges a commit that a core reset cut short,
        // at the time that the script gave it
        if (setting_valid !== 1'b1 && valid_previous && !handshake_previous) begin
            if (!in_reset) fail("setting_valid fell without an acknowledge");
            if (in_reset && ack_pending) begin
                late_ack_pending = 1'b1;
                late_ack_due     = ack_due;
            end
            ack_pending = 1'b0;
        end
        if (late_ack_check) begin
            if (setting_valid === 1'b1) fail("the acknowledge of a commit cut by the core reset met setting_valid");
            late_ack_check = 1'b0;
        end
        if (stray_ack_check) begin
            if (setting_valid === 1'b1) fail("script error: a stray acknowledge met setting_valid");
            stray_ack_check = 1'b0;
        end
        if (handshake) begin
            trace($sformatf("commit %0d of %0d", commit_count + 1, $signed(held_value)));
            commit_count     = commit_count + 1;
            awaiting_commit  = 1'b0;
            ack_pending      = 1'b0;
            expect_valid_low = 1'b1;
            table_open       = 1'b0;
        end
        handshake_previous = handshake;
        valid_previous     = (setting_valid === 1'b1) && !handshake;
    endtask

    // ------------------------------------------------------------------------
    // Inputs for the next edge
    // ------------------------------------------------------------------------

    task automatic drive_step();
        // Core reset pin
        next_ack = 1'b0;
        case (reset_phase)
            0: begin
                if (reset_request) begin
                    trace($sformatf("core reset for %0d cycles", reset_low));
                    reset_request   = 1'b0;
                    next_rst_n      = 1'b0;
                    reset_count     = reset_low;
                    reset_phase     = 1;
                    awaiting_commit = 1'b1;
                end
            end
            1: begin
                reset_count = reset_count - 1;
                if (reset_count <= 0) begin
                    next_rst_n  = 1'b1;
                    reset_count = 0;
                    reset_phase = 2;
                end
            end
            default: begin
                // Accesses for the first cycle out of reset are driven at the
                // second edge after the release
                reset_count = reset_count + 1;
                if (reset_count == 2) begin
                    if ((reset_options & FIRST_BEAT) != 0) begin
                        if (delivery_active) fail("script error: first-cycle beat during a delivery");
                        stray_active = 1'b1;
                        stray_last   = 1'b1;
                    end
                    if ((reset_options & FIRST_ACK) != 0) next_ack = 1'b1;
                    reset_phase = 0;
                    resets_done = resets_done + 1;
                end
            end
        endcase

        // Stray beat and acknowledge
        if (stray_request && !delivery_active && !stray_active) begin
            stray_request = 1'b0;
            stray_active  = 1'b1;
            stray_last    = stray_request_last;
        end
        if (stray_ack_request) begin
            stray_ack_request = 1'b0;
            stray_ack_check   = 1'b1;
            next_ack          = 1'b1;
        end

        // Scheduled acknowledge
        if (ack_pending && setting_valid === 1'b1 && cycle + 1 == ack_due) next_ack = 1'b1;
        if (late_ack_pending && cycle + 1 >= late_ack_due) begin
            trace("acknowledge of the commit cut by the core reset");
            late_ack_pending = 1'b0;
            late_ack_check   = 1'b1;
            next_ack         = 1'b1;
        end

        // Next beat
        next_valid = 1'b0;
        next_last  = 1'b0;
        if (stray_active) begin
            next_valid = 1'b1;
            next_last  = stray_last;
            next_data  = {8{32'h5A3C_0F81}};
        end else if (delivery_active) begin
            if (wait_left > 0) begin
                wait_left = wait_left - 1;
            end else if (gap_left > 0) begin
                gap_left = gap_left - 1;
            end else begin
                if (gap_state != 16'd0 && !gap_drawn) begin
                    gap_state = {gap_state[14:0], gap_state[15] ^ gap_state[13] ^ gap_state[12] ^ gap_state[10]};
                    gap_drawn = 1'b1;
                    if (gap_state[2:0] == 3'd0) gap_left = 1 + int'(gap_state[4:3]);
                end
                if (gap_left > 0) begin
                    gap_left = gap_left - 1;
                end else begin
                    next_valid = 1'b1;
                    next_last  = (beat_index == delivery_last_beat);
                    next_data  = taps[delivery_block * 64 + beat_index % 64];
                end
            end
        end
    endtask

endmodule
