// ----------------------------------------------------------------------------
// cost_lane.sv : constant-modulus error square and saturating sum
// ----------------------------------------------------------------------------

module cost_lane (
    input  logic        clk,
    input  logic        reset,
    input  logic        test_enable,
    input  logic        clear,
    input  logic        valid,
    input  logic        keep,
    // Only the top 9 bits of each part are used
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [27:0] word,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [17:0] radius,
    output logic [39:0] total
);

    // ------------------------------------------------------------------------
    // Control pipeline
    // ------------------------------------------------------------------------

    // add_n and clear_n go with the data of stage n
    logic add_0;
    logic add_1;
    logic add_2;
    logic clear_0;
    logic clear_1;
    logic clear_2;

    always_ff @(posedge clk) begin
        if (reset) begin
            add_0 <= 1'b0;
            add_1 <= 1'b0;
            add_2 <= 1'b0;
            clear_0 <= 1'b0;
            clear_1 <= 1'b0;
            clear_2 <= 1'b0;
        end
        else begin
            add_0 <= valid & keep;
            add_1 <= add_0;
            add_2 <= add_1;
            clear_0 <= clear;
            clear_1 <= clear_0;
            clear_2 <= clear_1;
        end
    end

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    logic input_clk;
    logic error_clk;
    logic square_clk;
    logic total_clk;

    clock_gate u_input_gate (
        .clk         (clk),
        .enable      (valid & keep),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (input_clk)
    );

    clock_gate u_error_gate (
        .clk         (clk),
        .enable      (add_0),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (error_clk)
    );

    clock_gate u_square_gate (
        .clk         (clk),
        .enable      (add_1),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (square_clk)
    );

    clock_gate u_total_gate (
        .clk         (clk),
        .enable      (add_2 | clear_2),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (total_clk)
    );

    // ------------------------------------------------------------------------
    // Top 9 bits of I and Q
    // ------------------------------------------------------------------------

    logic signed [8:0] real_0;
    logic signed [8:0] imaginary_0;
    logic [17:0]       radius_0;

    always_ff @(posedge input_clk) begin
        real_0 <= word[13:5];
        imaginary_0 <= word[27:19];
        radius_0 <= radius;
    end

    // ------------------------------------------------------------------------
    // Modulus error
    // ------------------------------------------------------------------------

    // Both squares are at most 2^16, so the error fits 19 bits
    logic [16:0]        real_square;
    logic [16:0]        imaginary_square;
    logic signed [18:0] error_next;
    logic signed [18:0] error_1;

    assign real_square = 17'(real_0 * real_0);
    assign imaginary_square = 17'(imaginary_0 * imaginary_0);
    assign error_next = {2'b0, real_square} + {2'b0, imaginary_square} - {1'b0, radius_0};

    always_ff @(posedge error_clk) begin
        error_1 <= error_next;
    end

    // ------------------------------------------------------------------------
    // Error square
    // ------------------------------------------------------------------------

    // The magnitude of the error is below 2^18, so its square fits 36 bits
    logic [35:0] square_next;
    logic [35:0] square_2;

    assign square_next = 36'(error_1 * error_1);

    always_ff @(posedge square_clk) begin
        square_2 <= square_next;
    end

    // ------------------------------------------------------------------------
    // Saturating sum
    // ------------------------------------------------------------------------

    // The clear drops the old sum, and a clear without a word loads zero.
    // The carry out of 40 bits saturates the sum, since one term is below 2^36.
    logic [39:0] base;
    logic [35:0] term;
    logic [40:0] sum;

    assign base = total & {40{~clear_2}};
    assign term = square_2 & {36{add_2}};
    assign sum = {1'b0, base} + {5'b0, term};

    always_ff @(posedge total_clk) begin
        if (reset) begin
            total <= 40'd0;
        end
        else begin
            total <= sum[39:0] | {40{sum[40]}};
        end
    end

endmodule
