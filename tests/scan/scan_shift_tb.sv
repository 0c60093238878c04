// ----------------------------------------------------------------------------
// scan_shift_tb.sv : shift patterns through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int  CHAINS    = 12;
    localparam real PERIOD_NS = 10.0;
    localparam int  MARGIN    = 16;
    localparam int  WALK      = 32;

    // ------------------------------------------------------------------------
    // Chain lengths
    // ------------------------------------------------------------------------

    int length [CHAINS];
    int longest;
    int pattern_length;

    task automatic read_lengths();
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            string name;
            name = $sformatf("chain_length_%0d=%%d", chain);
            if (!$value$plusargs(name, length[chain]) || length[chain] < 1) begin
                $fatal(1, "SCAN SHIFT FAIL: no length given for chain %0d", chain);
            end
            if (length[chain] > longest) longest = length[chain];
        end
        pattern_length = longest + MARGIN + 2 * WALK;
    endtask

    // Pairs of zeros and ones fill the longest chain, so that a chain one flop
    // too long or too short mismatches, then a walking one and a walking zero.
    function automatic logic pattern_bit(int index);
        int fill;
        fill = longest + MARGIN;
        if (index < fill) return logic'((index >> 1) & 1);
        if (index < fill + WALK) return logic'(index == fill + WALK / 2);
        return logic'(index != fill + WALK + WALK / 2);
    endfunction

    // ------------------------------------------------------------------------
    // Design in shift mode
    // ------------------------------------------------------------------------

    logic              clk_core = 1'b0;
    logic              clk_ring = 1'b0;
    logic [CHAINS-1:0] scan_in  = '0;
    wire  [CHAINS-1:0] scan_out;

    cd_tracker dut (
        .clk_core       (clk_core),
        .clk_ring       (clk_ring),
        .rst_core_n     (1'b1),
        .rst_ring_n     (1'b1),
        .ring_in_data   (8'd0),
        .ring_in_valid  (1'b0),
        .ring_out_data  (),
        .ring_out_valid (),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .tap_req        (),
        .tap_valid      (1'b0),
        .tap_ready      (),
        .tap_last       (1'b0),
        .tap_data       (256'd0),
        .coef_valid     (),
        .coef_addr      (),
        .coef_data      (),
        .setting_valid  (),
        .setting_value  (),
        .setting_ack    (1'b0)
    );

    // Both clocks from one process, in phase, rising 5 ns into each cycle
    initial begin
        #(PERIOD_NS / 2.0);
        forever begin
            clk_core = 1'b1;
            clk_ring = 1'b1;
            #(PERIOD_NS / 2.0);
            clk_core = 1'b0;
            clk_ring = 1'b0;
            #(PERIOD_NS / 2.0);
        end
    end

    // ------------------------------------------------------------------------
    // Shift and compare
    // ------------------------------------------------------------------------

    // Bit b enters at rising edge b. Each SDFH flop inverts and each lockup
    // latch passes its bit within the cycle, so the bit reaches scan_out
    // after as many edges as the chain has flops, inverted once a flop.
    int compared   [CHAINS];
    int mismatches [CHAINS];
    int first_bad  [CHAINS];

    initial begin
        int failed;
        read_lengths();
        for (int chain = 0; chain < CHAINS; chain++) begin
            compared[chain]   = 0;
            mismatches[chain] = 0;
            first_bad[chain]  = -1;
        end

        for (int cycle = 0; cycle < longest + pattern_length; cycle++) begin
            #1.0;
            scan_in = {CHAINS{cycle < pattern_length ? pattern_bit(cycle) : 1'b0}};
            #3.0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                int   index;
                logic expected;
                index = cycle - length[chain];
                if (index >= 0 && index < pattern_length) begin
                    expected = pattern_bit(index) ^ logic'(length[chain] & 1);
                    compared[chain]++;
                    if (scan_out[chain] !== expected) begin
                        if (mismatches[chain] == 0) begin
                            first_bad[chain] = index;
                            $display("chain %0d: bit %0d expected %b, scan_out %b at %0.1f ns",
                                     chain, index, expected, scan_out[chain], $realtime);
                        end
                        mismatches[chain]++;
                    end
                end
            end
            #(PERIOD_NS - 4.0);
        end

        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("CHAIN %0d length %0d compared %0d mismatches %0d first %0d",
                     chain, length[chain], compared[chain], mismatches[chain], first_bad[chain]);
            if (mismatches[chain] != 0 || compared[chain] != pattern_length) failed++;
        end
        if (failed != 0) begin
            $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
        end else begin
            $display("SCAN SHIFT PASS: %0d chains, %0d bits each, longest %0d flops",
                     CHAINS, pattern_length, longest);
        end
        $finish;
    end

endmodule
