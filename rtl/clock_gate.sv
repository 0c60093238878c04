// ----------------------------------------------------------------------------
// clock_gate.sv : integrated clock gate wrapper
// ----------------------------------------------------------------------------

module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic reset,
    input  logic test_enable,
    output logic gated_clk
);

    // A synchronous reset must reach every gated register, so it opens the gate
    logic open;

    assign open = enable | reset;

    ICGx1_ASAP7_75t_L u_cell (
        .CLK  (clk),
        .ENA  (open),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
