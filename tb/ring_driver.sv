// ----------------------------------------------------------------------------
// ring_driver.sv : register ring frames, ring reset and pass-through check
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module ring_driver (
    input  logic       clk,
    output logic       rst_n,
    output logic [7:0] ring_in_data,
    output logic       ring_in_valid,
    input  logic [7:0] ring_out_data,
    input  logic       ring_out_valid
);

    localparam logic [7:0] NODE_ADDRESS = 8'h2C;

    // Reset actions
    localparam logic [1:0] RESET_KEEP    = 2'd0;
    localparam logic [1:0] RESET_ASSERT  = 2'd1;
    localparam logic [1:0] RESET_RELEASE = 2'd2;

    // Checks of the beat as it leaves the node
    localparam logic [1:0] CHECK_PASS   = 2'd0;
    localparam logic [1:0] CHECK_ANSWER = 2'd1;
    localparam logic [1:0] CHECK_EITHER = 2'd2;
    localparam logic [1:0] CHECK_PAIR   = 2'd3;

    localparam int READ_ANSWERED   = 0;
    localparam int READ_UNANSWERED = 1;

    // Reads across a status update: the value before it, after it, or not yet known
    localparam int PAIR_OUTCOME  = 1;
    localparam int SIDE_UNKNOWN  = -1;
    localparam int SIDE_BEFORE   = 0;
    localparam int SIDE_AFTER    = 1;

    // A beat: reset action, check, valid, data, expected byte, mask, register address
    // and beat number for messages; for a pair check also the byte after the
    // status update, the mode and the group of reads
    typedef struct packed {
        logic [1:0] reset_action;
        logic [1:0] check;
        logic       valid;
        logic [7:0] data;
        logic [7:0] expected;
        logic [7:0] mask;
        logic [7:0] address;
        logic [2:0] beat;
        logic [7:0] alternative;
        logic       shared;
        logic [7:0] group;
    } beat_t;

    beat_t queue [$];
    beat_t stage_1;
    beat_t stage_2;
    logic  stage_1_filled;
    logic  stage_2_filled;

    int errors;
    int cycle;
    int frames;
    logic [7:0] idle_data;

    // Pair checks: the side of the frame being read, the outcome shared by a
    // group, and whether a read of the group has seen the update
    logic [7:0] pair_group;
    int         frame_side;
    int         outcome;
    logic       update_seen;

    logic       next_rst_n;
    logic       next_valid;
    logic [7:0] next_data;

    initial begin
        errors         = 0;
        cycle          = 0;
        frames         = 0;
        idle_data      = 8'h00;
        stage_1_filled = 1'b0;
        stage_2_filled = 1'b0;
        pair_group     = 8'h00;
        frame_side     = SIDE_UNKNOWN;
        outcome        = SIDE_UNKNOWN;
        update_seen    = 1'b0;
        next_rst_n     = 1'b0;
        next_valid     = 1'b0;
        next_data      = 8'h00;
        rst_n          = 1'b0;
        ring_in_valid  = 1'b0;
        ring_in_data   = 8'h00;
    end

    task automatic fail(input string message);
        errors++;
        $display("BENCH FAIL [ring, clk_ring cycle %0d] %s", cycle, message);
    endtask

    // ------------------------------------------------------------------------
    // Beats in and out
    // ------------------------------------------------------------------------

    always @(negedge clk) begin
        rst_n         <= next_rst_n;
        ring_in_valid <= next_valid;
        ring_in_data  <= next_data;
    end

    // A beat chosen at edge n is driven at the falling edge, taken by the
    // node at n + 1, and leaves its pass-through register to be checked here
    // at n + 2
    always @(posedge clk) begin : edge_step
        beat_t beat;
        logic  matches_pass;
        logic  matches_answer;

        cycle = cycle + 1;

        if (stage_2_filled) begin
            matches_pass   = ring_out_valid === stage_2.valid && ring_out_data === stage_2.data;
            matches_answer = ring_out_valid === 1'b1
                          && ((ring_out_data ^ stage_2.expected) & stage_2.mask) === 8'h00;
            case (stage_2.check)
                CHECK_PASS: begin
                    if (!matches_pass) begin
                        fail($sformatf("%s: expected valid %b data %h to pass, got valid %b data %h",
                                       label(stage_2), stage_2.valid, stage_2.data, ring_out_valid,
                                       ring_out_data));
                    end
                end
                CHECK_ANSWER: begin
                    if (!matches_answer) begin
                        fail($sformatf("%s: expected answer %h (mask %h), got valid %b data %h", label(stage_2),
                                       stage_2.expected, stage_2.mask, ring_out_valid, ring_out_data));
                    end
                end
                CHECK_EITHER: begin
                    if (stage_2.beat == 3'd2) begin
                        $display("note: frame for register 0x%02h was %s", stage_2.address,
                                 matches_answer ? "answered" : matches_pass ? "passed unanswered" : "neither");
                    end
                    if (!matches_pass && !matches_answer) begin
                        fail($sformatf("%s: expected %h passed or answer %h, got valid %b data %h",
                                       label(stage_2), stage_2.data, stage_2.expected, ring_out_valid,
                                       ring_out_data));
                    end
                end
                default: pair_step(stage_2);
            endcase
        end

        stage_2        = stage_1;
        stage_2_filled = stage_1_filled;

        if (queue.size() > 0) begin
            beat = queue.pop_front();
        end else begin
            idle_data = idle_data + 8'h3B;
            beat = '{reset_action: RESET_KEEP, check: CHECK_PASS, valid: 1'b0, data: idle_data,
                     expected: 8'h00, mask: 8'h00, address: 8'hFF, beat: 3'd0, alternative: 8'h00,
                     shared: 1'b0, group: 8'h00};
        end
        if (beat.reset_action == RESET_ASSERT) next_rst_n = 1'b0;
        if (beat.reset_action == RESET_RELEASE) next_rst_n = 1'b1;
        next_valid     = beat.valid;
        next_data      = beat.data;
        stage_1        = beat;
        stage_1_filled = 1'b1;
    end

    // One answer byte of a read that may fall before or after a status
    // update. The first byte that tells the two apart fixes the side of the
    // frame (or of the whole group for an outcome); every other byte must
    // agree with it.
    task automatic pair_step(input beat_t beat);
        logic  matches_before;
        logic  matches_after;
        int    side;
        string side_name;
        matches_before = ring_out_valid === 1'b1 && ((ring_out_data ^ beat.expected) & beat.mask) === 8'h00;
        matches_after  = ring_out_valid === 1'b1 && ((ring_out_data ^ beat.alternative) & beat.mask) === 8'h00;
        if (beat.group != pair_group) begin
            pair_group  = beat.group;
            outcome     = SIDE_UNKNOWN;
            update_seen = 1'b0;
        end
        if (beat.beat == 3'd2) frame_side = SIDE_UNKNOWN;
        side = beat.shared ? outcome : frame_side;

        if (!matches_before && !matches_after) begin
            fail($sformatf("%s: expected %h before or %h after the status update, got valid %b data %h",
                           label(beat), beat.expected, beat.alternative, ring_out_valid, ring_out_data));
        end else if ((side == SIDE_BEFORE && !matches_before) || (side == SIDE_AFTER && !matches_after)) begin
            if (beat.shared) begin
                fail($sformatf("%s: byte %h belongs to the other status than the reads before it",
                               label(beat), ring_out_data));
            end else begin
                fail($sformatf("%s: byte %h mixes the values before and after the status update",
                               label(beat), ring_out_data));
            end
        end else if (side == SIDE_UNKNOWN && matches_before != matches_after) begin
            side = matches_after ? SIDE_AFTER : SIDE_BEFORE;
            if (!beat.shared && side == SIDE_BEFORE && update_seen) begin
                fail($sformatf("%s: value before the status update after a read that saw it", label(beat)));
            end
            if (side == SIDE_AFTER) update_seen = 1'b1;
            side_name = side == SIDE_AFTER ? "after" : "before";
            if (beat.shared) begin
                $display("note: the ring holds the status %s the transfer cut by the core reset", side_name);
            end else begin
                $display("note: register 0x%02h read %s the status update", beat.address, side_name);
            end
        end
        if (beat.shared) outcome = side;
        else frame_side = side;
    endtask

    function automatic string label(input beat_t beat);
        if (beat.address == 8'hFF) return beat.valid ? "raw frame beat" : "idle beat";
        return $sformatf("frame for register 0x%02h beat %0d", beat.address, beat.beat);
    endfunction

    // ------------------------------------------------------------------------
    // Frames
    // ------------------------------------------------------------------------

    function automatic beat_t make_beat(input logic [1:0] reset_action, input logic [1:0] check,
                                        input logic valid, input logic [7:0] data, input logic [7:0] expected,
                                        input logic [7:0] mask, input logic [7:0] address, input int number);
        beat_t beat;
        beat.reset_action = reset_action;
        beat.check        = check;
        beat.valid        = valid;
        beat.data         = data;
        beat.expected     = expected;
        beat.mask         = mask;
        beat.address      = address;
        beat.beat         = number[2:0];
        beat.alternative  = 8'h00;
        beat.shared       = 1'b0;
        beat.group        = 8'h00;
        return beat;
    endfunction

    function automatic void push_idle(input logic [1:0] reset_action);
        idle_data = idle_data + 8'h3B;
        queue.push_back(make_beat(reset_action, CHECK_PASS, 1'b0, idle_data, 8'h00, 8'h00, 8'hFF, 0));
    endfunction

    // Frames are queued and the caller goes on; the monitor checks each beat
    // as it leaves the node. drain waits until every queued beat is checked.
    task automatic drain();
        while (queue.size() > 0) @(posedge clk);
        repeat (3) @(posedge clk);
    endtask

    task automatic write_register(input logic [6:0] address, input logic [31:0] value);
        logic [7:0] bytes [0:5];
        bytes = '{NODE_ADDRESS, {1'b1, address}, value[7:0], value[15:8], value[23:16], value[31:24]};
        for (int i = 0; i < 6; i++) begin
            queue.push_back(make_beat(RESET_KEEP, CHECK_PASS, 1'b1, bytes[i], 8'h00, 8'h00, {1'b0, address}, i));
        end
        push_idle(RESET_KEEP);
        frames++;
    endtask

    task automatic read_register(input logic [6:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input int mode);
        logic [7:0] fill [0:3];
        logic [1:0] check;
        fill  = '{8'hA5, 8'h5A, 8'hC3, 8'h3C};
        check = mode == READ_ANSWERED ? CHECK_ANSWER : mode == READ_UNANSWERED ? CHECK_PASS : CHECK_EITHER;
        queue.push_back(make_beat(RESET_KEEP, CHECK_PASS, 1'b1, NODE_ADDRESS, 8'h00, 8'h00, {1'b0, address}, 0));
        queue.push_back(make_beat(RESET_KEEP, CHECK_PASS, 1'b1, {1'b0, address}, 8'h00, 8'h00,
                                  {1'b0, address}, 1));
        for (int i = 0; i < 4; i++) begin
            queue.push_back(make_beat(RESET_KEEP, check, 1'b1, fill[i], expected[8*i +: 8], mask[8*i +: 8],
                                      {1'b0, address}, i + 2));
        end
        push_idle(RESET_KEEP);
        frames++;
    endtask

    // A read whose answer is either of two values, each taken whole
    task automatic read_pair(input logic [6:0] address, input logic [31:0] value_before,
                             input logic [31:0] value_after,
                             input int mode, input logic [7:0] group);
        logic [7:0] fill [0:3];
        beat_t      beat;
        fill = '{8'h96, 8'h69, 8'h0F, 8'hF0};
        queue.push_back(make_beat(RESET_KEEP, CHECK_PASS, 1'b1, NODE_ADDRESS, 8'h00, 8'h00, {1'b0, address}, 0));
        queue.push_back(make_beat(RESET_KEEP, CHECK_PASS, 1'b1, {1'b0, address}, 8'h00, 8'h00,
                                  {1'b0, address}, 1));
        for (int i = 0; i < 4; i++) begin
            beat             = make_beat(RESET_KEEP, CHECK_PAIR, 1'b1, fill[i], value_before[8*i +: 8], 8'hFF,
                                         {1'b0, address}, i + 2);
            beat.alternative = value_after[8*i +: 8];
            beat.shared      = mode == PAIR_OUTCOME;
            beat.group       = group;
            queue.push_back(beat);
        end
        push_idle(RESET_KEEP);
        frames++;
    endtask

    // A frame that the node must pass unchanged; the ring reset may be
    // asserted or released together with one of its beats
    task automatic raw_frame(input int count, input logic [47:0] data, input int assert_at, input int release_at);
        logic [1:0] reset_action;
        for (int i = 0; i < count; i++) begin
            reset_action = i == assert_at ? RESET_ASSERT : i == release_at ? RESET_RELEASE : RESET_KEEP;
            queue.push_back(make_beat(reset_action, CHECK_PASS, 1'b1, data[8*i +: 8], 8'h00, 8'h00, 8'hFF, i));
        end
        push_idle(RESET_KEEP);
        frames++;
    endtask

    // The node is in reset for the beat after these two
    task automatic reset_assert();
        push_idle(RESET_ASSERT);
        push_idle(RESET_KEEP);
    endtask

    // The beat queued next is the first that the node takes out of reset
    task automatic reset_release();
        push_idle(RESET_RELEASE);
        push_idle(RESET_KEEP);
    endtask

    task automatic idle(input int beats);
        for (int i = 0; i < beats; i++) push_idle(RESET_KEEP);
    endtask

endmodule
