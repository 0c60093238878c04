// ----------------------------------------------------------------------------
// history_memory.sv : loop history memory, one 64x28 macro
// ----------------------------------------------------------------------------

module history_memory (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [5:0]  address,
    input  logic [27:0] write_data,
    output logic [27:0] read_data
);

    fakeram7_64x28 u_memory (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
