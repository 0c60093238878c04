// ----------------------------------------------------------------------------
// butterfly.sv : radix-2 butterfly with two complex multipliers
// ----------------------------------------------------------------------------

module butterfly (
    input  logic        clk,
    input  logic        reset,
    input  logic        test_enable,
    input  logic        enable,
    input  logic [27:0] in_a,
    input  logic [27:0] in_b,
    input  logic [23:0] coef_a,
    input  logic [23:0] coef_b,
    input  logic        bypass_a,
    input  logic        bypass_b,
    input  logic        scale,
    output logic [27:0] out_top,
    output logic [27:0] out_bottom
);

    // ------------------------------------------------------------------------
    // Arithmetic helpers
    // ------------------------------------------------------------------------

    // Radix-4 Booth partial product of a 14-bit multiplicand as 15 bits,
    // inverted when the digit is negative (the +1 is added apart), with the
    // sign bit inverted in place of a sign extension
    function automatic logic [14:0] booth_row(
        input logic [13:0] multiplicand,
        input logic [2:0]  digit_bits,
        input logic        negative
    );
        logic [14:0] extended;
        logic        one;
        logic        two;
        logic [14:0] magnitude;

        extended = {multiplicand[13], multiplicand};
        one = digit_bits[1] ^ digit_bits[0];
        two = (digit_bits[2] & ~digit_bits[1] & ~digit_bits[0]) | (~digit_bits[2] & digit_bits[1] & digit_bits[0]);
        magnitude = ({15{one}} & extended) | ({15{two}} & {multiplicand, 1'b0});
        booth_row = (magnitude ^ {15{negative}}) ^ 15'h4000;
    endfunction

    // Each row holds its value plus 2^14 at its own weight, which the extra
    // row takes back (-2 (2^14 + 2^16 + ... + 2^24)). The bypass row holds
    // its value plus 2^24 in place of 2^14.
    localparam logic [26:0] ROW_OFFSETS = 27'h555_8000;
    localparam logic [26:0] BYPASS_OFFSETS = 27'h455_C000;

    // Rows of first * first_coefficient +/- other * other_coefficient + 2^10.
    // The +1 of each negative row sits in the empty low bits of the next row,
    // and the last two with the constants in an extra row. A bypass comes
    // with zero coefficients and leaves only first * 2^11.
    function automatic logic [12:0][26:0] product_rows(
        input logic [13:0] first,
        input logic [11:0] first_coefficient,
        input logic [13:0] other,
        input logic [11:0] other_coefficient,
        input logic        subtract_other,
        input logic        bypass
    );
        logic [12:0] first_bits;
        logic [12:0] other_bits;
        logic [2:0]  first_digit;
        logic [2:0]  other_digit;
        logic        first_negative;
        logic        other_negative;
        logic        first_carry;
        logic        other_carry;

        first_bits = {first_coefficient, 1'b0};
        other_bits = {other_coefficient, 1'b0};
        first_carry = 1'b0;
        other_carry = 1'b0;
        for (int j = 0; j < 6; j++) begin
            first_digit = first_bits[2 * j +: 3];
            other_digit = other_bits[2 * j +: 3];
            first_negative = first_digit[2];
            other_negative = other_digit[2] ^ subtract_other;
            product_rows[j] = {12'b0, booth_row(first, first_digit, first_negative)} << (2 * j);
            product_rows[6 + j] = {12'b0, booth_row(other, other_digit, other_negative)} << (2 * j);
            if (j > 0) begin
                product_rows[j][2 * j - 2] = first_carry;
                product_rows[6 + j][2 * j - 2] = other_carry;
            end
            first_carry = first_negative;
            other_carry = other_negative;
        end
        if (bypass) begin
            product_rows[0] = {2'b0, ~first[13], first[12:0], 11'b0};
            product_rows[12] = BYPASS_OFFSETS;
        end
        else begin
            product_rows[12] = ROW_OFFSETS;
        end
        product_rows[12][11:10] = {first_carry | other_carry, ~(first_carry ^ other_carry)};
    endfunction

    // One row of full adders, three rows in, two out
    function automatic logic [1:0][26:0] carry_save(
        input logic [26:0] x,
        input logic [26:0] y,
        input logic [26:0] z
    );
        carry_save[0] = x ^ y ^ z;
        carry_save[1] = {((x[25:0] & y[25:0]) | (x[25:0] & z[25:0]) | (y[25:0] & z[25:0])), 1'b0};
    endfunction

    // Thirteen rows to a sum and a carry row in five levels
    function automatic logic [1:0][26:0] reduce_rows(
        input logic [12:0][26:0] rows
    );
        logic [8:0][26:0] level_1;
        logic [5:0][26:0] level_2;
        logic [3:0][26:0] level_3;
        logic [2:0][26:0] level_4;

        level_1[1:0] = carry_save(rows[0], rows[1], rows[2]);
        level_1[3:2] = carry_save(rows[3], rows[4], rows[5]);
        level_1[5:4] = carry_save(rows[6], rows[7], rows[8]);
        level_1[7:6] = carry_save(rows[9], rows[10], rows[11]);
        level_1[8] = rows[12];
        level_2[1:0] = carry_save(level_1[0], level_1[1], level_1[2]);
        level_2[3:2] = carry_save(level_1[3], level_1[4], level_1[5]);
        level_2[5:4] = carry_save(level_1[6], level_1[7], level_1[8]);
        level_3[1:0] = carry_save(level_2[0], level_2[1], level_2[2]);
        level_3[3:2] = carry_save(level_2[3], level_2[4], level_2[5]);
        level_4[1:0] = carry_save(level_3[0], level_3[1], level_3[2]);
        level_4[2] = level_3[3];
        reduce_rows = carry_save(level_4[0], level_4[1], level_4[2]);
    endfunction

    // Saturation of a 16-bit value to 14 bits
    function automatic logic [13:0] saturate_14(
        input logic [15:0] value
    );
        if (value[15] & ~(value[14] & value[13])) begin
            saturate_14 = 14'h2000;
        end
        else if (~value[15] & (value[14] | value[13])) begin
            saturate_14 = 14'h1FFF;
        end
        else begin
            saturate_14 = value[13:0];
        end
    endfunction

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
    // Input registers
    // ------------------------------------------------------------------------

    // Index 0 is input a, index 1 input b. A bypassed coefficient is
    // registered as zero, to keep the bypass off the Booth selects.
    logic [1:0][27:0] word_0;
    logic [1:0][23:0] coefficient_0;
    logic [1:0]       bypass_0;
    logic             scale_0;

    always_ff @(posedge gated_clk) begin
        word_0[0] <= in_a;
        word_0[1] <= in_b;
        coefficient_0[0] <= coef_a & {24{~bypass_a}};
        coefficient_0[1] <= coef_b & {24{~bypass_b}};
        bypass_0[0] <= bypass_a;
        bypass_0[1] <= bypass_b;
        scale_0 <= scale;
    end

    // ------------------------------------------------------------------------
    // Multiply, partial products to carry-save pairs
    // ------------------------------------------------------------------------

    // Index [input][part][row], part 0 real and 1 imaginary, row 0 sum and 1 carry
    logic [1:0][1:0][1:0][26:0] pair_1;
    logic [1:0][1:0][1:0][26:0] pair_next;
    logic                       scale_1;

    always_comb begin
        for (int side = 0; side < 2; side++) begin
            pair_next[side][0] = reduce_rows(product_rows(word_0[side][13:0], coefficient_0[side][11:0],
                                                          word_0[side][27:14], coefficient_0[side][23:12],
                                                          1'b1, bypass_0[side]));
            pair_next[side][1] = reduce_rows(product_rows(word_0[side][27:14], coefficient_0[side][11:0],
                                                          word_0[side][13:0], coefficient_0[side][23:12],
                                                          1'b0, bypass_0[side]));
        end
    end

    always_ff @(posedge gated_clk) begin
        pair_1 <= pair_next;
        scale_1 <= scale_0;
    end

    // ------------------------------------------------------------------------
    // Multiply, final addition
    // ------------------------------------------------------------------------

    // The rounding constant 2^10 is already in the sum, so rounding half to
    // even only clears the lowest kept bit when the dropped bits are all zero
    logic [1:0][1:0][15:0] kept_2;
    logic [1:0][1:0]       tie_2;
    logic [1:0][1:0][15:0] kept_next;
    logic [1:0][1:0]       tie_next;
    logic [26:0]           product_sum;
    logic                  scale_2;

    always_comb begin
        for (int side = 0; side < 2; side++) begin
            for (int part = 0; part < 2; part++) begin
                product_sum = pair_1[side][part][0] + pair_1[side][part][1];
                kept_next[side][part] = product_sum[26:11];
                tie_next[side][part] = ~|product_sum[10:0];
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        kept_2 <= kept_next;
        tie_2 <= tie_next;
        scale_2 <= scale_1;
    end

    // ------------------------------------------------------------------------
    // Product rounding, sum and difference
    // ------------------------------------------------------------------------

    logic [1:0][13:0] product_a;
    logic [1:0][13:0] product_b;
    logic [1:0][14:0] sum_3;
    logic [1:0][14:0] difference_3;
    logic [1:0][14:0] sum_next;
    logic [1:0][14:0] difference_next;
    logic             scale_3;

    always_comb begin
        for (int part = 0; part < 2; part++) begin
            product_a[part] = saturate_14({kept_2[0][part][15:1], kept_2[0][part][0] & ~tie_2[0][part]});
            product_b[part] = saturate_14({kept_2[1][part][15:1], kept_2[1][part][0] & ~tie_2[1][part]});
            sum_next[part] = {product_a[part][13], product_a[part]} + {product_b[part][13], product_b[part]};
            difference_next[part] = {product_a[part][13], product_a[part]} - {product_b[part][13], product_b[part]};
        end
    end

    always_ff @(posedge gated_clk) begin
        sum_3 <= sum_next;
        difference_3 <= difference_next;
        scale_3 <= scale_2;
    end

    // ------------------------------------------------------------------------
    // Stage scaling and output registers
    // ------------------------------------------------------------------------

    // Halving rounds half to even, up only from an odd half
    function automatic logic [13:0] stage_output(
        input logic [14:0] value,
        input logic        halve
    );
        logic [15:0] halved;

        halved = {{2{value[14]}}, value[14:1]} + {15'b0, value[1] & value[0]};
        if (halve) begin
            stage_output = saturate_14(halved);
        end
        else begin
            stage_output = saturate_14({value[14], value});
        end
    endfunction

    logic [27:0] top_next;
    logic [27:0] bottom_next;

    always_comb begin
        top_next = {stage_output(sum_3[1], scale_3), stage_output(sum_3[0], scale_3)};
        bottom_next = {stage_output(difference_3[1], scale_3), stage_output(difference_3[0], scale_3)};
    end

    always_ff @(posedge gated_clk) begin
        out_top <= top_next;
        out_bottom <= bottom_next;
    end

endmodule
