// ----------------------------------------------------------------------------
// permutation_network.sv : crossbars between the banks and the butterflies
// ----------------------------------------------------------------------------

module permutation_network #(
    parameter int BUTTERFLIES = 4
) (
    input  logic                                  clk,
    input  logic                                  reset,

    // Read side: selects one cycle before the bank address register
    input  logic [BUTTERFLIES-1:0][1:0][3:0]      read_select,
    input  logic                                  chirp_select,
    input  logic                                  half_select,
    input  logic [7:0][55:0]                      read_data,
    input  logic [7:0][23:0]                      coefficient,
    output logic [BUTTERFLIES-1:0][27:0]          in_a,
    output logic [BUTTERFLIES-1:0][27:0]          in_b,
    output logic [BUTTERFLIES-1:0][23:0]          coef_a,
    output logic [BUTTERFLIES-1:0][23:0]          coef_b,

    // Write side: selects one cycle before the bank write register
    input  logic [7:0]                            pass_write,
    input  logic [7:0][6:0]                       pass_address,
    input  logic [7:0][1:0][$clog2(2*BUTTERFLIES)-1:0] pass_source,
    input  logic [BUTTERFLIES-1:0][27:0]          out_top,
    input  logic [BUTTERFLIES-1:0][27:0]          out_bottom,
    input  logic [7:0]                            ingest_write,
    input  logic [7:0][6:0]                       ingest_address,
    input  logic [7:0][55:0]                      ingest_data,
    output logic [7:0]                            write_enable,
    output logic [7:0][6:0]                       write_address,
    output logic [7:0][55:0]                      write_data
);

    localparam int OUTPUTS = 2 * BUTTERFLIES;
    localparam int SOURCE_BITS = $clog2(OUTPUTS);

    // ------------------------------------------------------------------------
    // Read select delay
    // ------------------------------------------------------------------------

    // A read select is {bank[2:0], word}. The last stage holds the select
    // for the cycle in which the bank read registers hold the data.
    logic [2:0][BUTTERFLIES-1:0][1:0][3:0] select_delay;
    logic [2:0]                            chirp_delay;
    // The second half of a quad exists only with two butterflies
    /* verilator lint_off UNUSEDSIGNAL */
    logic [2:0]                            half_delay;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk) begin
        select_delay[0] <= read_select;
        select_delay[1] <= select_delay[0];
        select_delay[2] <= select_delay[1];
        chirp_delay     <= {chirp_delay[1:0], chirp_select};
        half_delay      <= {half_delay[1:0], half_select};
    end

    // ------------------------------------------------------------------------
    // Read crossbar
    // ------------------------------------------------------------------------

    logic [15:0][27:0] read_word;

    always_comb begin
        for (int bank = 0; bank < 8; bank++) begin
            read_word[2 * bank]     = read_data[bank][27:0];
            read_word[2 * bank + 1] = read_data[bank][55:28];
        end
    end

    always_comb begin
        for (int lane = 0; lane < BUTTERFLIES; lane++) begin
            in_a[lane] = read_word[select_delay[2][lane][0]];
            in_b[lane] = read_word[select_delay[2][lane][1]];
        end
    end

    // ------------------------------------------------------------------------
    // Coefficient select
    // ------------------------------------------------------------------------

    // Twiddles sit on lanes 0 to BUTTERFLIES-1. Chirps of butterfly j sit on
    // lane j (input a) and lane 4+j (input b); with two butterflies the second
    // cycle of a quad takes j = 2 and 3.
    for (genvar lane = 0; lane < BUTTERFLIES; lane++) begin : g_coefficient
        if (BUTTERFLIES == 2) begin : g_halves
            logic [23:0] chirp_a;
            logic [23:0] chirp_b;

            assign chirp_a      = half_delay[2] ? coefficient[lane + 2] : coefficient[lane];
            assign chirp_b      = half_delay[2] ? coefficient[lane + 6] : coefficient[lane + 4];
            assign coef_a[lane] = chirp_a;
            assign coef_b[lane] = chirp_delay[2] ? chirp_b : coefficient[lane];
        end else begin : g_whole
            assign coef_a[lane] = coefficient[lane];
            assign coef_b[lane] = chirp_delay[2] ? coefficient[lane + 4] : coefficient[lane];
        end
    end

    // ------------------------------------------------------------------------
    // Write select register
    // ------------------------------------------------------------------------

    logic [7:0]                            pass_write_q;
    logic [7:0][6:0]                       pass_address_q;
    logic [7:0][1:0][SOURCE_BITS-1:0]      pass_source_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            pass_write_q <= '0;
        end else begin
            pass_write_q <= pass_write;
        end
    end

    always_ff @(posedge clk) begin
        pass_address_q <= pass_address;
        pass_source_q  <= pass_source;
    end

    // ------------------------------------------------------------------------
    // Write crossbar
    // ------------------------------------------------------------------------

    // Source code 2k is the top output of butterfly k and 2k+1 its bottom. The
    // local pass request picks between passes and ingest, because the ingest
    // request comes from the far side of the block.
    logic [OUTPUTS-1:0][27:0] result;

    always_comb begin
        for (int lane = 0; lane < BUTTERFLIES; lane++) begin
            result[2 * lane]     = out_top[lane];
            result[2 * lane + 1] = out_bottom[lane];
        end
    end

    always_comb begin
        for (int bank = 0; bank < 8; bank++) begin
            write_enable[bank] = pass_write_q[bank] | ingest_write[bank];
            if (pass_write_q[bank]) begin
                write_address[bank] = pass_address_q[bank];
                write_data[bank]    = {result[pass_source_q[bank][1]], result[pass_source_q[bank][0]]};
            end else begin
                write_address[bank] = ingest_address[bank];
                write_data[bank]    = ingest_data[bank];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // Ingest and butterfly passes never overlap, so a bank write port takes at
    // most one request a cycle
    for (genvar bank = 0; bank < 8; bank++) begin : g_check
        single_write: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(pass_write_q[bank] && ingest_write[bank]));
    end

endmodule
