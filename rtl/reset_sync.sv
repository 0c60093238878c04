// ----------------------------------------------------------------------------
// reset_sync.sv : reset synchronizer, asynchronous pin to synchronous reset
// ----------------------------------------------------------------------------

module reset_sync (
    input  logic clk,
    input  logic rst_n,
    output logic reset
);

    // Both edges of the pin are synchronized, because the scan flops of the
    // library have no asynchronous reset
    logic stage_0;
    logic stage_1;

    always_ff @(posedge clk) begin
        stage_0 <= rst_n;
        stage_1 <= stage_0;
    end

    assign reset = ~stage_1;

endmodule
