// ----------------------------------------------------------------------------
// ring_node.sv : register ring node and register file
// ----------------------------------------------------------------------------

module ring_node #(
    parameter logic [7:0] NODE_ADDRESS = 8'h2C
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        test_enable,
    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_valid,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_valid,
    output logic        control_enable,
    output logic [5:0]  averaging_code,
    output logic [11:0] offset,
    output logic [11:0] step_limit,
    output logic [17:0] radius,
    output logic [7:0]  overlap,
    output logic [19:0] initial_setting,
    output logic [19:0] committed_setting,
    output logic        committed_valid,
    input  logic        status_update,
    input  logic [19:0] status_setting,
    input  logic [39:0] status_cost_below,
    input  logic [39:0] status_cost_at,
    input  logic [39:0] status_cost_above,
    input  logic [15:0] status_block_count,
    input  logic [7:0]  status_flags
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [6:0] CONTROL_ADDRESS         = 7'h00;
    localparam logic [6:0] AVERAGING_ADDRESS       = 7'h01;
    localparam logic [6:0] OFFSET_ADDRESS          = 7'h02;
    localparam logic [6:0] STEP_LIMIT_ADDRESS      = 7'h03;
    localparam logic [6:0] RADIUS_ADDRESS          = 7'h04;
    localparam logic [6:0] OVERLAP_ADDRESS         = 7'h05;
    localparam logic [6:0] INITIAL_SETTING_ADDRESS = 7'h06;
    localparam logic [6:0] SETTING_ADDRESS         = 7'h10;
    localparam logic [6:0] FLAGS_ADDRESS           = 7'h11;
    localparam logic [6:0] BLOCK_COUNT_ADDRESS     = 7'h12;
    localparam logic [6:0] COST_BELOW_LO_ADDRESS   = 7'h13;
    localparam logic [6:0] COST_BELOW_HI_ADDRESS   = 7'h14;
    localparam logic [6:0] COST_AT_LO_ADDRESS      = 7'h15;
    localparam logic [6:0] COST_AT_HI_ADDRESS      = 7'h16;
    localparam logic [6:0] COST_ABOVE_LO_ADDRESS   = 7'h17;
    localparam logic [6:0] COST_ABOVE_HI_ADDRESS   = 7'h18;

    // Beat positions in a run of valid beats; a run longer than a frame, or
    // one that began before the last reset ended, waits for an idle beat
    localparam logic [2:0] HEADER_BEAT  = 3'd0;
    localparam logic [2:0] COMMAND_BEAT = 3'd1;
    localparam logic [2:0] LAST_BEAT    = 3'd5;
    localparam logic [2:0] NO_FRAME     = 3'd6;

    // ------------------------------------------------------------------------
    // Frame position
    // ------------------------------------------------------------------------

    logic [2:0] position;

    always_ff @(posedge clk) begin
        if (reset) begin
            position <= NO_FRAME;
        end else if (~ring_in_valid) begin
            position <= HEADER_BEAT;
        end else if (position != NO_FRAME) begin
            position <= position + 3'd1;
        end
    end

    logic header_beat;
    logic command_beat;
    logic data_beat;
    logic collect_beat;
    logic last_beat;

    assign header_beat  = ring_in_valid & (position == HEADER_BEAT);
    assign command_beat = ring_in_valid & (position == COMMAND_BEAT);
    assign data_beat    = ring_in_valid & (position >= 3'd2) & (position <= LAST_BEAT) & ~reset;
    assign collect_beat = data_beat & (position != LAST_BEAT);
    assign last_beat    = ring_in_valid & (position == LAST_BEAT);

    // ------------------------------------------------------------------------
    // Header and command
    // ------------------------------------------------------------------------

    logic        header_clock;
    logic        selected;
    logic        command_clock;
    logic        is_write;
    logic [6:0]  register_address;
    logic [31:0] read_value;
    logic [31:0] register_value;

    clock_gate u_header_gate (
        .clk         (clk),
        .enable      (header_beat),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (header_clock)
    );

    always_ff @(posedge header_clock) begin
        if (reset) begin
            selected <= 1'b0;
        end else begin
            selected <= ring_in_data == NODE_ADDRESS;
        end
    end

    clock_gate u_command_gate (
        .clk         (clk),
        .enable      (command_beat & selected),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (command_clock)
    );

    // The read value is taken with the command beat, so a status update in
    // a later beat cannot mix into the answer
    always_ff @(posedge command_clock) begin
        if (reset) begin
            is_write         <= 1'b0;
            register_address <= 7'd0;
            read_value       <= 32'd0;
        end else begin
            is_write         <= ring_in_data[7];
            register_address <= ring_in_data[6:0];
            read_value       <= register_value;
        end
    end

    // ------------------------------------------------------------------------
    // Write data
    // ------------------------------------------------------------------------

    logic        collect_clock;
    logic [23:0] collected;
    logic        write_strobe;
    logic [19:0] write_value;

    clock_gate u_collect_gate (
        .clk         (clk),
        .enable      (collect_beat & selected & is_write),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (collect_clock)
    );

    always_ff @(posedge collect_clock) begin
        if (reset) begin
            collected <= 24'd0;
        end else begin
            collected <= {ring_in_data, collected[23:8]};
        end
    end

    assign write_strobe = last_beat & selected & is_write;

    // No register holds bits above 19, so the byte of beat 5 is not kept
    assign write_value = collected[19:0];

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    logic control_clock;
    logic averaging_clock;
    logic offset_clock;
    logic step_limit_clock;
    logic radius_clock;
    logic overlap_clock;
    logic initial_setting_clock;

    clock_gate u_control_gate (
        .clk         (clk),
        .enable      (write_strobe & (register_address == CONTROL_ADDRESS)),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (control_clock)
    );

    always_ff @(posedge control_clock) begin
        if (reset) begin
            control_enable <= 1'b0;
        end else begin
            control_enable <= write_value[0];
        end
    end

    clock_gate u_averaging_gate (
        .clk         (clk),
        .enable      (write_strobe & (register_address == AVERAGING_ADDRESS)),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (averaging_clock)
    );

    always_ff @(posedge averaging_clock) begin
        if (reset) begin
            averaging_code <= 6'd7;
        end else begin
            averaging_code <= write_value[5:0];
        end
    end

    clock_gate u_offset_gate (
        .clk         (clk),
        .enable      (write_strobe & (register_address == OFFSET_ADDRESS)),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (offset_clock)
    );

    always_ff @(posedge offset_clock) begin
        if (reset) begin
            offset <= 12'd64;
        end else begin
            offset <= write_value[11:0];
        end
    end

    clock_gate u_step_limit_gate (
        .clk         (clk),
        .enable      (write_strobe & (register_address == STEP_LIMIT_ADDRESS)),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (step_limit_clock)
    );

    always_ff @(posedge step_limit_clock) begin
        if (reset) begin
            step_limit <= 12'd256;
        end else begin
            step_limit <= write_value[11:0];
        end
    end

    clock_gate u_radius_gate (
        .clk         (clk),
        .enable      (write_strobe & (register_address == RADIUS_ADDRESS)),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (radius_clock)
    );

    always_ff @(posedge radius_clock) begin
        if (reset) begin
            radius <= 18'd3200;
        end else begin
            radius <= write_value[17:0];
        end
    end

    clock_gate u_overlap_gate (
        .clk         (clk),
        .enable      (write_strobe & (register_address == OVERLAP_ADDRESS)),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (overlap_clock)
    );

    always_ff @(posedge overlap_clock) begin
        if (reset) begin
            overlap <= 8'd64;
        end else begin
            overlap <= write_value[7:0];
        end
    end

    clock_gate u_initial_setting_gate (
        .clk         (clk),
        .enable      (write_strobe & (register_address == INITIAL_SETTING_ADDRESS)),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (initial_setting_clock)
    );

    always_ff @(posedge initial_setting_clock) begin
        if (reset) begin
            initial_setting <= 20'd0;
        end else begin
            initial_setting <= write_value[19:0];
        end
    end

    // ------------------------------------------------------------------------
    // Status registers
    // ------------------------------------------------------------------------

    logic        status_clock;
    logic [7:0]  flags;
    logic [15:0] block_count;
    logic [39:0] cost_below;
    logic [39:0] cost_at;
    logic [39:0] cost_above;

    clock_gate u_status_gate (
        .clk         (clk),
        .enable      (status_update),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (status_clock)
    );

    // Every status transfer follows a commit, so it also marks the setting
    // as committed
    always_ff @(posedge status_clock) begin
        if (reset) begin
            committed_setting <= 20'd0;
            committed_valid   <= 1'b0;
            flags             <= 8'd0;
            block_count       <= 16'd0;
            cost_below        <= 40'd0;
            cost_at           <= 40'd0;
            cost_above        <= 40'd0;
        end else begin
            committed_setting <= status_setting;
            committed_valid   <= 1'b1;
            flags             <= status_flags;
            block_count       <= status_block_count;
            cost_below        <= status_cost_below;
            cost_at           <= status_cost_at;
            cost_above        <= status_cost_above;
        end
    end

    // ------------------------------------------------------------------------
    // Read multiplexer
    // ------------------------------------------------------------------------

    always_comb begin
        case (ring_in_data[6:0])
            CONTROL_ADDRESS:         register_value = {31'd0, control_enable};
            AVERAGING_ADDRESS:       register_value = {26'd0, averaging_code};
            OFFSET_ADDRESS:          register_value = {20'd0, offset};
            STEP_LIMIT_ADDRESS:      register_value = {20'd0, step_limit};
            RADIUS_ADDRESS:          register_value = {14'd0, radius};
            OVERLAP_ADDRESS:         register_value = {24'd0, overlap};
            INITIAL_SETTING_ADDRESS: register_value = {12'd0, initial_setting};
            SETTING_ADDRESS:         register_value = {{12{committed_setting[19]}}, committed_setting};
            FLAGS_ADDRESS:           register_value = {23'd0, committed_valid, flags};
            BLOCK_COUNT_ADDRESS:     register_value = {16'd0, block_count};
            COST_BELOW_LO_ADDRESS:   register_value = cost_below[31:0];
            COST_BELOW_HI_ADDRESS:   register_value = {24'd0, cost_below[39:32]};
            COST_AT_LO_ADDRESS:      register_value = cost_at[31:0];
            COST_AT_HI_ADDRESS:      register_value = {24'd0, cost_at[39:32]};
            COST_ABOVE_LO_ADDRESS:   register_value = cost_above[31:0];
            COST_ABOVE_HI_ADDRESS:   register_value = {24'd0, cost_above[39:32]};
            default:                 register_value = 32'd0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Pass-through stage
    // ------------------------------------------------------------------------

    logic       substitute;
    logic [7:0] read_byte;

    assign substitute = data_beat & selected & ~is_write;

    always_comb begin
        case (position)
            3'd2:    read_byte = read_value[7:0];
            3'd3:    read_byte = read_value[15:8];
            3'd4:    read_byte = read_value[23:16];
            default: read_byte = read_value[31:24];
        endcase
    end

    // Not reset, so that the ring keeps moving while this node is in reset
    always_ff @(posedge clk) begin
        ring_out_valid <= ring_in_valid;
        ring_out_data  <= substitute ? read_byte : ring_in_data;
    end

endmodule
