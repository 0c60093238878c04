// ----------------------------------------------------------------------------
// coefficient_port.sv : coefficient table write port registers
// ----------------------------------------------------------------------------

module coefficient_port (
    input  logic             clk,
    input  logic             reset,
    input  logic             port_reset,
    input  logic             test_enable,

    input  logic             row_valid,
    input  logic [7:0]       row_address,
    input  logic [3:0][23:0] row_coefficient,

    output logic             coef_valid,
    output logic [7:0]       coef_addr,
    output logic [95:0]      coef_data
);

    logic row_clk;

    clock_gate u_row_gate (
        .clk         (clk),
        .enable      (row_valid),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
        if (reset) begin
            coef_addr <= '0;
            coef_data <= '0;
        end else begin
            coef_addr <= row_address;
            coef_data <= row_coefficient;
        end
    end

    // The port's own copy of the core reset also clears the first cycle of a
    // reset, before the valid register has seen it
    logic valid_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            valid_q <= 1'b0;
        end else begin
            valid_q <= row_valid;
        end
    end

    assign coef_valid = valid_q & ~port_reset;

endmodule
