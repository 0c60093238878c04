// ----------------------------------------------------------------------------
// bank_memory.sv : one data bank with its port registers
// ----------------------------------------------------------------------------

module bank_memory (
    input  logic        clk,
    input  logic        reset,
    input  logic        test_enable,

    // Read request one cycle ahead of the macro
    input  logic        read_enable,
    input  logic [6:0]  read_address,
    output logic [55:0] read_data,

    // Write request one cycle ahead of the macro
    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic [55:0] write_data
);

    // ------------------------------------------------------------------------
    // Read address register
    // ------------------------------------------------------------------------

    logic       address_clk;
    logic [6:0] address_q;
    logic       read_q;
    logic       read_data_load;

    clock_gate u_address_gate (
        .clk         (clk),
        .enable      (read_enable),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
        address_q <= read_address;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            read_q         <= 1'b0;
            read_data_load <= 1'b0;
        end else begin
            read_q         <= read_enable;
            read_data_load <= read_q;
        end
    end

    // ------------------------------------------------------------------------
    // Write register
    // ------------------------------------------------------------------------

    logic        write_clk;
    logic [6:0]  write_address_q;
    logic [55:0] write_data_q;
    logic        write_q;

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_enable),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_address_q <= write_address;
        write_data_q    <= write_data;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            write_q <= 1'b0;
        end else begin
            write_q <= write_enable;
        end
    end

    // ------------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------------

    // Both macro clocks are gated by their own port's request, because a free
    // running macro clock pin costs about as much power as the bank's access
    logic        macro_read_clk;
    logic        macro_write_clk;
    // Bits 63:56 of a row hold no data
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] macro_read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    clock_gate u_read_clock_gate (
        .clk         (clk),
        .enable      (read_q),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (macro_read_clk)
    );

    clock_gate u_write_clock_gate (
        .clk         (clk),
        .enable      (write_q),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (macro_write_clk)
    );

    // Bits 63:56 carry no data and are written as zero
    fakeregfile_128x64 u_memory (
        .rclk      (macro_read_clk),
        .ren_in    (read_q),
        .raddr_in  (address_q),
        .rdata_out (macro_read_data),
        .wclk      (macro_write_clk),
        .wen_in    (write_q),
        .waddr_in  (write_address_q),
        .wdata_in  ({8'h00, write_data_q}),
        .wmask_in  ({64{1'b1}})
    );

    // ------------------------------------------------------------------------
    // Read data register
    // ------------------------------------------------------------------------

    logic read_data_clk;

    clock_gate u_read_data_gate (
        .clk         (clk),
        .enable      (read_data_load),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (read_data_clk)
    );

    always_ff @(posedge read_data_clk) begin
        read_data <= macro_read_data[55:0];
    end

endmodule
