// ----------------------------------------------------------------------------
// coefficient_generator.sv : eight interpolating quarter-wave lookup lanes
// ----------------------------------------------------------------------------

module coefficient_generator
    import lookup_table_pkg::*;
(
    input  logic             clk,
    input  logic             reset,
    input  logic             test_enable,
    input  logic             enable,
    input  logic [7:0][27:0] phase,
    output logic [7:0][23:0] coef
);

    localparam logic [12:0] SLOPE_CONSTANT = 13'd6434;

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    logic gated_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane

        // Phase registers; the low six phase bits are not used
        logic [1:0]  quadrant_0;
        logic [7:0]  index_0;
        logic [11:0] fraction_0;

        always_ff @(posedge gated_clk) begin
            quadrant_0 <= phase[lane][27:26];
            index_0 <= phase[lane][25:18];
            fraction_0 <= phase[lane][17:6];
        end

        // Table read and slope
        logic [8:0]  slope;
        logic [1:0]  quadrant_1;
        logic [14:0] cosine_1;
        logic [14:0] sine_1;
        logic [8:0]  slope_1;

        assign slope = 9'(({13'b0, fraction_0} * {12'b0, SLOPE_CONSTANT}) >> 16);

        always_ff @(posedge gated_clk) begin
            quadrant_1 <= quadrant_0;
            cosine_1 <= COSINE_TABLE[index_0];
            sine_1 <= SINE_TABLE[index_0];
            slope_1 <= slope;
        end

        // Interpolation products, rounded by 2^16 half up, not to even. The
        // generator script checks that none of the eight ties changes a
        // coefficient.
        logic [7:0]  cosine_step;
        logic [7:0]  sine_step;
        logic [1:0]  quadrant_2;
        logic [14:0] cosine_2;
        logic [14:0] sine_2;
        logic [7:0]  cosine_step_2;
        logic [7:0]  sine_step_2;

        assign cosine_step = 8'(({15'b0, slope_1} * {9'b0, sine_1} + 24'h8000) >> 16);
        assign sine_step = 8'(({15'b0, slope_1} * {9'b0, cosine_1} + 24'h8000) >> 16);

        always_ff @(posedge gated_clk) begin
            quadrant_2 <= quadrant_1;
            cosine_2 <= cosine_1;
            sine_2 <= sine_1;
            cosine_step_2 <= cosine_step;
            sine_step_2 <= sine_step;
        end

        // Rotation and last rounding. Each part is +/-(entry +/- step) + 8 in
        // one sum, because rounding half to even is symmetric, and a tie
        // clears the LSB. The generator script checks that no value rounds
        // above 2047, so there is no clamp and 16 bits are enough.
        logic        real_from_sine;
        logic        real_negative;
        logic        real_step_negative;
        logic        imaginary_from_sine;
        logic        imaginary_negative;
        logic        imaginary_step_negative;
        logic [15:0] real_sum;
        logic [15:0] imaginary_sum;
        logic [11:0] real_next;
        logic [11:0] imaginary_next;

        // The coefficient is {-sin, cos}: quadrant 0 gives (c, -s), 1 gives
        // (-s, -c), 2 gives (-c, s) and 3 gives (s, c)
        assign real_from_sine = quadrant_2[0];
        assign real_negative = quadrant_2[1] ^ quadrant_2[0];
        assign real_step_negative = real_negative ^ ~real_from_sine;
        assign imaginary_from_sine = ~quadrant_2[0];
        assign imaginary_negative = ~quadrant_2[1];
        assign imaginary_step_negative = imaginary_negative ^ ~imaginary_from_sine;

        assign real_sum = ({1'b0, real_from_sine ? sine_2 : cosine_2} ^ {16{real_negative}})
                        + ({8'b0, real_from_sine ? sine_step_2 : cosine_step_2} ^ {16{real_step_negative}})
                        + {15'b0, real_negative}
                        + {15'b0, real_step_negative}
                        + 16'd8;
        assign imaginary_sum = ({1'b0, imaginary_from_sine ? sine_2 : cosine_2} ^ {16{imaginary_negative}})
                             + ({8'b0, imaginary_from_sine ? sine_step_2 : cosine_step_2} ^ {16{imaginary_step_negative}})
                             + {15'b0, imaginary_negative}
                             + {15'b0, imaginary_step_negative}
                             + 16'd8;
        assign real_next = {real_sum[15:5], real_sum[4] & (|real_sum[3:0])};
        assign imaginary_next = {imaginary_sum[15:5], imaginary_sum[4] & (|imaginary_sum[3:0])};

        always_ff @(posedge gated_clk) begin
            coef[lane] <= {imaginary_next, real_next};
        end

    end

endmodule
