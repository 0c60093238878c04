// ----------------------------------------------------------------------------
// loop_filter.sv : history, step division and setting port
// ----------------------------------------------------------------------------

module loop_filter (
    input  logic               clk,
    input  logic               reset,
    input  logic               test_enable,
    input  logic [6:0]         averaging,
    input  logic [11:0]        offset,
    input  logic [11:0]        step_limit,
    input  logic               restart,
    input  logic               load,
    input  logic signed [19:0] load_value,
    input  logic               update,
    input  logic [39:0]        cost_below,
    input  logic [39:0]        cost_at,
    input  logic [39:0]        cost_above,
    output logic               update_done,
    output logic [3:0]         update_flags,
    output logic signed [19:0] setting,
    output logic               ready,
    input  logic               commit,
    output logic               setting_valid,
    output logic [19:0]        setting_value,
    input  logic               setting_ack,
    output logic               committed,
    output logic               stray_ack
);

    // ------------------------------------------------------------------------
    // Update schedule
    // ------------------------------------------------------------------------

    // Phase 0 is the cycle after the update pulse. The costs feed a pipeline
    // that reloads in every busy cycle, so each of its registers holds a
    // settled value from its depth on while the costs stay still.
    localparam logic [5:0] READ_PHASE       = 6'd0;
    localparam logic [5:0] SUBTRACT_PHASE   = 6'd2;
    localparam logic [5:0] WRITE_PHASE      = 6'd3;
    localparam logic [5:0] MULTIPLY_FIRST   = 6'd4;
    localparam logic [5:0] MULTIPLY_LAST    = 6'd16;
    localparam logic [5:0] DIVIDE_FIRST     = 6'd17;
    localparam logic [5:0] DIVIDE_LAST      = 6'd35;
    localparam logic [5:0] ACCUMULATE_PHASE = 6'd38;
    localparam logic [5:0] SETTING_PHASE    = 6'd39;

    localparam logic signed [26:0] ACCUMULATOR_MIN = -27'sd33554432;
    localparam logic signed [26:0] ACCUMULATOR_MAX = 27'sd33554368;

    logic       busy;
    logic [5:0] phase;
    logic       start;

    assign start = update & ready & ~busy;

    always_ff @(posedge clk) begin
        if (reset) begin
            busy        <= 1'b0;
            phase       <= 6'd0;
            update_done <= 1'b0;
        end else begin
            busy        <= start | (busy & (phase != SETTING_PHASE));
            phase       <= busy ? phase + 6'd1 : 6'd0;
            update_done <= busy & (phase == SETTING_PHASE);
        end
    end

    logic read_step;
    logic subtract_step;
    logic write_step;
    logic multiply_window;
    logic multiply_first;
    logic divide_window;
    logic divide_first;
    logic accumulate_step;
    logic setting_step;

    assign read_step       = busy & (phase == READ_PHASE);
    assign subtract_step   = busy & (phase == SUBTRACT_PHASE);
    assign write_step      = busy & (phase == WRITE_PHASE);
    assign multiply_window = busy & (phase >= MULTIPLY_FIRST) & (phase <= MULTIPLY_LAST);
    assign multiply_first  = phase == MULTIPLY_FIRST;
    assign divide_window   = busy & (phase >= DIVIDE_FIRST) & (phase <= DIVIDE_LAST);
    assign divide_first    = phase == DIVIDE_FIRST;
    assign accumulate_step = busy & (phase == ACCUMULATE_PHASE);
    assign setting_step    = busy & (phase == SETTING_PHASE);

    // ------------------------------------------------------------------------
    // History clearing after reset
    // ------------------------------------------------------------------------

    logic       clear_clock;
    logic [6:0] clear_count;
    logic       clearing;

    clock_gate u_clear_gate (
        .clk         (clk),
        .enable      (~clear_count[6]),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (clear_clock)
    );

    always_ff @(posedge clear_clock) begin
        if (reset) begin
            clear_count <= 7'd0;
        end else begin
            clear_count <= clear_count + 7'd1;
        end
    end

    assign ready    = clear_count[6];
    assign clearing = ~clear_count[6] & ~reset;

    // ------------------------------------------------------------------------
    // History memories
    // ------------------------------------------------------------------------

    logic        pointer_clock;
    logic [5:0]  write_pointer;
    logic [5:0]  read_address;
    logic        memory_enable;
    logic        memory_write;
    logic [5:0]  memory_address;
    logic        memory_clock;
    logic [27:0] gradient;
    logic [27:0] curvature;
    logic [27:0] gradient_write_data;
    logic [27:0] curvature_write_data;
    logic [27:0] gradient_read_data;
    logic [27:0] curvature_read_data;

    clock_gate u_pointer_gate (
        .clk         (clk),
        .enable      (write_step),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (pointer_clock)
    );

    always_ff @(posedge pointer_clock) begin
        if (reset) begin
            write_pointer <= 6'd0;
        end else begin
            write_pointer <= write_pointer + 6'd1;
        end
    end

    // At L = 64 the oldest entry sits at the write pointer itself. It is read
    // in phase 0 and overwritten in the write phase.
    assign read_address = write_pointer - averaging[5:0];

    assign memory_enable        = clearing | read_step | write_step;
    assign memory_write         = clearing | write_step;
    assign memory_address       = clearing ? clear_count[5:0] : (read_step ? read_address : write_pointer);
    assign gradient_write_data  = clearing ? 28'd0 : gradient;
    assign curvature_write_data = clearing ? 28'd0 : curvature;

    // Idle macro clocks are stopped
    clock_gate u_memory_gate (
        .clk         (clk),
        .enable      (memory_enable),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (memory_clock)
    );

    history_memory u_gradient_history (
        .clk        (memory_clock),
        .enable     (memory_enable),
        .write      (memory_write),
        .address    (memory_address),
        .write_data (gradient_write_data),
        .read_data  (gradient_read_data)
    );

    history_memory u_curvature_history (
        .clk        (memory_clock),
        .enable     (memory_enable),
        .write      (memory_write),
        .address    (memory_address),
        .write_data (curvature_write_data),
        .read_data  (curvature_read_data)
    );

    // ------------------------------------------------------------------------
    // Cost pipeline
    // ------------------------------------------------------------------------

    logic               pipe_clock;
    logic signed [40:0] gradient_difference;
    logic        [40:0] outer_sum;
    logic               cost_saturated;
    logic signed [41:0] curvature_difference;
    logic signed [27:0] old_gradient;
    logic signed [27:0] old_curvature;
    logic               window_full;
    logic [6:0]         fill;

    assign window_full = fill >= averaging;

    clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (busy),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (pipe_clock)
    );

    // Round half to even by 2^8, then saturate to 28 bits
    function automatic logic [27:0] scale_41(input logic signed [40:0] value);
        logic signed [33:0] rounded;
        rounded = 34'(value >>> 8) + {33'd0, value[7] & ((|value[6:0]) | value[8])};
        if (rounded > 34'sd134217727) begin
            scale_41 = 28'h7FFFFFF;
        end else if (rounded < -34'sd134217728) begin
            scale_41 = 28'h8000000;
        end else begin
            scale_41 = rounded[27:0];
        end
    endfunction

    function automatic logic [27:0] scale_42(input logic signed [41:0] value);
        logic signed [34:0] rounded;
        rounded = 35'(value >>> 8) + {34'd0, value[7] & ((|value[6:0]) | value[8])};
        if (rounded > 35'sd134217727) begin
            scale_42 = 28'h7FFFFFF;
        end else if (rounded < -35'sd134217728) begin
            scale_42 = 28'h8000000;
        end else begin
            scale_42 = rounded[27:0];
        end
    endfunction

    // Stage 1: differences of the costs
    always_ff @(posedge pipe_clock) begin
        gradient_difference <= $signed({1'b0, cost_above}) - $signed({1'b0, cost_below});
        outer_sum           <= {1'b0, cost_above} + {1'b0, cost_below};
        cost_saturated      <= (&cost_below) | (&cost_at) | (&cost_above);
    end

    // Stage 2: gradient, curvature difference, oldest history entries
    always_ff @(posedge pipe_clock) begin
        gradient             <= scale_41(gradient_difference);
        curvature_difference <= $signed({1'b0, outer_sum}) - $signed({1'b0, cost_at, 1'b0});
        old_gradient         <= window_full ? gradient_read_data : 28'd0;
        old_curvature        <= window_full ? curvature_read_data : 28'd0;
    end

    // Stage 3: curvature
    always_ff @(posedge pipe_clock) begin
        curvature <= scale_42(curvature_difference);
    end

    // ------------------------------------------------------------------------
    // Fill count and running sums
    // ------------------------------------------------------------------------

    // The oldest entry leaves the sums in the subtract phase and the new one
    // joins them in the write phase
    logic               fill_clock;
    logic               sums_clock;
    logic signed [33:0] sum_gradient;
    logic signed [33:0] sum_curvature;

    clock_gate u_fill_gate (
        .clk         (clk),
        .enable      (restart | write_step),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (fill_clock)
    );

    always_ff @(posedge fill_clock) begin
        if (reset | restart) begin
            fill <= 7'd0;
        end else if (window_full) begin
            fill <= averaging;
        end else begin
            fill <= fill + 7'd1;
        end
    end

    clock_gate u_sums_gate (
        .clk         (clk),
        .enable      (restart | subtract_step | write_step),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (sums_clock)
    );

    always_ff @(posedge sums_clock) begin
        if (reset | restart) begin
            sum_gradient  <= 34'sd0;
            sum_curvature <= 34'sd0;
        end else if (subtract_step) begin
            sum_gradient  <= sum_gradient - 34'(old_gradient);
            sum_curvature <= sum_curvature - 34'(old_curvature);
        end else begin
            sum_gradient  <= sum_gradient + 34'(signed'(gradient));
            sum_curvature <= sum_curvature + 34'(signed'(curvature));
        end
    end

    // ------------------------------------------------------------------------
    // Products, one multiplier bit a cycle
    // ------------------------------------------------------------------------

    // offset x SG and L x SK, most significant multiplier bit first
    logic               multiply_clock;
    logic signed [46:0] product;
    logic [38:0]        denominator;
    logic [3:0]         bit_index;
    logic [15:0]        offset_bits;
    logic [15:0]        length_bits;

    assign bit_index   = 4'(MULTIPLY_LAST - phase);
    assign offset_bits = {4'd0, offset};
    assign length_bits = {9'd0, averaging};

    clock_gate u_multiply_gate (
        .clk         (clk),
        .enable      (multiply_window),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (multiply_clock)
    );

    always_ff @(posedge multiply_clock) begin
        if (multiply_first) begin
            product     <= 47'sd0;
            denominator <= 39'd0;
        end else begin
            product     <= {product[45:0], 1'b0} + (offset_bits[bit_index] ? 47'(sum_gradient) : 47'sd0);
            denominator <= {denominator[37:0], 1'b0} + {5'd0, length_bits[bit_index] ? sum_curvature[33:0] : 34'd0};
        end
    end

    // ------------------------------------------------------------------------
    // Restoring division
    // ------------------------------------------------------------------------

    // q = floor((2 num + den) / (2 den)) with num = 32 offset |SG|. Only 18
    // quotient bits are formed, because every clamp limit is below 2^18. A
    // dividend of 2^18 divisors or more is flagged as overflow instead.
    logic        divide_clock;
    logic        product_negative;
    logic [45:0] product_inverted;
    logic [51:0] dividend;
    logic [39:0] divisor;
    logic [39:0] remainder;
    logic [17:0] quotient;
    logic        quotient_overflow;
    logic [40:0] shifted;
    logic        fits;

    // |product| x 64 + den takes one adder. A negative product is inverted
    // and its +1 enters as a carry into bit 6.
    assign product_negative = product[46];
    assign product_inverted = product[45:0] ^ {46{product_negative}};
    assign dividend         = {product_inverted, 6'd0} + {13'd0, denominator} + {45'd0, product_negative, 6'd0};
    assign divisor  = {denominator, 1'b0};
    assign shifted  = {remainder, quotient[17]};
    assign fits     = shifted >= {1'b0, divisor};

    clock_gate u_divide_gate (
        .clk         (clk),
        .enable      (divide_window),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (divide_clock)
    );

    // The low dividend bits shift out of the quotient register as the
    // quotient bits shift in. Once the first remainder reaches the divisor
    // the bits that follow mean nothing, so overflow is a sticky OR of that
    // compare.
    always_ff @(posedge divide_clock) begin
        if (divide_first) begin
            remainder         <= {6'd0, dividend[51:18]};
            quotient          <= dividend[17:0];
            quotient_overflow <= 1'b0;
        end else begin
            remainder         <= fits ? 40'(shifted - {1'b0, divisor}) : shifted[39:0];
            quotient          <= {quotient[16:0], fits};
            quotient_overflow <= quotient_overflow | (remainder >= divisor);
        end
    end

    // ------------------------------------------------------------------------
    // Step and accumulator sum
    // ------------------------------------------------------------------------

    logic [17:0]        step_limit_scaled;
    logic [17:0]        step_magnitude;
    logic               step_negative;
    logic               step_clamped;
    logic               curvature_flag;
    logic               gradient_zero;
    logic               curvature_nonpositive;
    logic signed [26:0] accumulator_sum;
    logic signed [25:0] accumulator;

    assign step_limit_scaled     = {step_limit, 6'd0};
    assign gradient_zero         = sum_gradient == 34'sd0;
    assign curvature_nonpositive = sum_curvature[33] | (sum_curvature == 34'sd0);

    always_ff @(posedge pipe_clock) begin
        step_negative <= ~sum_gradient[33] & ~gradient_zero;
        if (gradient_zero) begin
            step_magnitude <= 18'd0;
            step_clamped   <= 1'b0;
            curvature_flag <= 1'b0;
        end else if (curvature_nonpositive) begin
            step_magnitude <= step_limit_scaled;
            step_clamped   <= 1'b1;
            curvature_flag <= 1'b1;
        end else if (quotient_overflow | (quotient > step_limit_scaled)) begin
            step_magnitude <= step_limit_scaled;
            step_clamped   <= 1'b1;
            curvature_flag <= 1'b0;
        end else begin
            step_magnitude <= quotient;
            step_clamped   <= 1'b0;
            curvature_flag <= 1'b0;
        end
    end

    always_ff @(posedge pipe_clock) begin
        accumulator_sum <= 27'(accumulator)
                           + $signed({9'd0, step_magnitude} ^ {27{step_negative}})
                           + $signed({26'd0, step_negative});
    end

    // ------------------------------------------------------------------------
    // Setting accumulator, flags and setting
    // ------------------------------------------------------------------------

    logic accumulator_clock;
    logic flags_clock;
    logic setting_clock;
    logic setting_saturated;
    logic setting_round_up;

    assign setting_saturated = (accumulator_sum < ACCUMULATOR_MIN) | (accumulator_sum > ACCUMULATOR_MAX);

    clock_gate u_accumulator_gate (
        .clk         (clk),
        .enable      (load | accumulate_step),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (accumulator_clock)
    );

    always_ff @(posedge accumulator_clock) begin
        if (reset) begin
            accumulator <= 26'sd0;
        end else if (load) begin
            accumulator <= {load_value, 6'd0};
        end else if (accumulator_sum < ACCUMULATOR_MIN) begin
            accumulator <= ACCUMULATOR_MIN[25:0];
        end else if (accumulator_sum > ACCUMULATOR_MAX) begin
            accumulator <= ACCUMULATOR_MAX[25:0];
        end else begin
            accumulator <= accumulator_sum[25:0];
        end
    end

    clock_gate u_flags_gate (
        .clk         (clk),
        .enable      (accumulate_step),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (flags_clock)
    );

    always_ff @(posedge flags_clock) begin
        if (reset) begin
            update_flags <= 4'd0;
        end else begin
            update_flags <= {setting_saturated, step_clamped, curvature_flag, cost_saturated};
        end
    end

    // Round half to even by 2^6, which the accumulator range keeps in 20 bits
    assign setting_round_up = accumulator[5] & ((|accumulator[4:0]) | accumulator[6]);

    clock_gate u_setting_gate (
        .clk         (clk),
        .enable      (load | setting_step),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (setting_clock)
    );

    always_ff @(posedge setting_clock) begin
        if (reset) begin
            setting <= 20'sd0;
        end else if (load) begin
            setting <= load_value;
        end else begin
            setting <= accumulator[25:6] + {19'd0, setting_round_up};
        end
    end

    // ------------------------------------------------------------------------
    // Setting port
    // ------------------------------------------------------------------------

    logic value_clock;

    clock_gate u_value_gate (
        .clk         (clk),
        .enable      (commit),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (value_clock)
    );

    always_ff @(posedge value_clock) begin
        if (reset) begin
            setting_value <= 20'd0;
        end else begin
            setting_value <= setting;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            setting_valid <= 1'b0;
            committed     <= 1'b0;
            stray_ack     <= 1'b0;
        end else begin
            setting_valid <= commit | (setting_valid & ~setting_ack);
            committed     <= setting_valid & setting_ack;
            stray_ack     <= setting_ack & ~setting_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Usage checks
    // ------------------------------------------------------------------------

    update_when_idle : assert property (@(posedge clk) disable iff (reset) update |-> ready & ~busy);
    restart_when_idle : assert property (@(posedge clk) disable iff (reset) restart |-> ~busy);
    load_when_idle : assert property (@(posedge clk) disable iff (reset) load |-> ~busy);
    commit_when_free : assert property (@(posedge clk) disable iff (reset) commit |-> ~setting_valid);

endmodule
