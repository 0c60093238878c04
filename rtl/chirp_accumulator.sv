// ----------------------------------------------------------------------------
// chirp_accumulator.sv : quadratic phase accumulators for chirps and table
// ----------------------------------------------------------------------------

module chirp_accumulator (
    input  logic                clk,
    input  logic                reset,
    input  logic                test_enable,
    input  logic                start,
    input  logic                table_mode,
    input  logic                advance,
    input  logic signed [19:0]  value,
    output logic [7:0][27:0]    phase
);

    // Lane phases are W f^2 modulo 2^28 with f = 4t + offset and W = 16 value
    // (chirps) or 4 value (table). They are kept exact by adding first
    // differences D = W (8 f + 16), which grow by 32 W a step.

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    logic value_clk;
    logic lower_clk;
    logic upper_clk;
    logic table_held;

    clock_gate u_value_gate (
        .clk         (clk),
        .enable      (start),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (value_clk)
    );

    clock_gate u_lower_gate (
        .clk         (clk),
        .enable      (start | advance),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (lower_clk)
    );

    // The upper lanes stay at the zero loaded by a start in table mode
    clock_gate u_upper_gate (
        .clk         (clk),
        .enable      (start | (advance & ~table_held)),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (upper_clk)
    );

    // ------------------------------------------------------------------------
    // Value and mode, both taken at start
    // ------------------------------------------------------------------------

    logic signed [19:0] value_held;

    always_ff @(posedge value_clk) begin
        value_held <= value;
        table_held <= table_mode;
    end

    // ------------------------------------------------------------------------
    // Weights and second difference
    // ------------------------------------------------------------------------

    logic [27:0] start_weight;
    logic [27:0] weight;
    logic [7:0]  index;
    logic        boundary;
    logic [27:0] second_difference;

    assign start_weight = table_mode ? {{6{value[19]}}, value, 2'b0} : {{4{value[19]}}, value, 4'b0};
    assign weight = table_held ? {{6{value_held[19]}}, value_held, 2'b0} : {{4{value_held[19]}}, value_held, 4'b0};

    // The table offset drops by 1024 from t = 128 on, which takes -2048 W j
    // once in lane j and -8192 W once in every difference
    assign boundary = table_held & (index == 8'd127);
    assign second_difference = (weight << 5) - (boundary ? weight << 13 : 28'd0);

    always_ff @(posedge lower_clk) begin
        if (start) begin
            index <= 8'd0;
        end
        else begin
            index <= index + 8'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    logic [3:0][27:0] lower_phase;
    logic [3:0][27:0] upper_phase;
    logic [3:0][27:0] difference;

    assign phase = {upper_phase, lower_phase};

    for (genvar j = 0; j < 4; j++) begin : g_lane

        // Lower lane j, frequency 4t + j
        logic [27:0] lower_start;
        logic [27:0] difference_start;
        logic [27:0] jump;

        assign lower_start = 28'(start_weight * 28'(j * j));
        assign difference_start = 28'(start_weight * 28'(8 * j + 16));
        assign jump = boundary ? 28'((weight << 11) * 28'(j)) : 28'd0;

        always_ff @(posedge lower_clk) begin
            if (start) begin
                lower_phase[j] <= lower_start;
                difference[j] <= difference_start;
            end
            else begin
                lower_phase[j] <= lower_phase[j] + difference[j] - jump;
                difference[j] <= difference[j] + second_difference;
            end
        end

        // Upper lane 4 + j, frequency 4t + j - 256, chirps only. Its
        // difference is that of lane j less 2048 W.
        logic [27:0] upper_start;

        assign upper_start = table_mode ? 28'd0 : 28'(start_weight * 28'((256 - j) * (256 - j)));

        always_ff @(posedge upper_clk) begin
            if (start) begin
                upper_phase[j] <= upper_start;
            end
            else begin
                upper_phase[j] <= upper_phase[j] + difference[j] - (weight << 11);
            end
        end

    end

endmodule
