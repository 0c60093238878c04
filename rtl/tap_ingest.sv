// ----------------------------------------------------------------------------
// tap_ingest.sv : sample tap handshake and bank row writes
// ----------------------------------------------------------------------------

module tap_ingest (
    input  logic               clk,
    input  logic               reset,
    input  logic               port_reset,
    input  logic               test_enable,

    // Sample tap port
    output logic               tap_req,
    input  logic               tap_valid,
    output logic               tap_ready,
    input  logic               tap_last,
    input  logic [255:0]       tap_data,

    // Sequencer
    input  logic               request,
    output logic               idle,
    output logic               settling,
    output logic               block_done,
    output logic               block_failed,
    output logic               stray_beat,
    output logic               last_misplaced,

    // Row writes, one per bank
    output logic [7:0]         write_enable,
    output logic [7:0][6:0]    write_address,
    output logic [7:0][55:0]   write_data
);

    // The port's own copy of the core reset holds both controls low in every
    // cycle of a reset, the first included, without waiting for the reset tree
    logic request_q;

    assign tap_ready = ~port_reset;
    assign tap_req   = request_q & ~port_reset;

    // ------------------------------------------------------------------------
    // Settling window after reset
    // ------------------------------------------------------------------------

    logic       window_clk;
    logic [8:0] window_count;

    assign settling = ~window_count[8];

    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (settling),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
        if (reset) begin
            window_count <= '0;
        end else begin
            window_count <= window_count + 9'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    logic         beat_clk;
    logic         beat_q;
    logic         last_q;
    logic         window_q;
    logic [255:0] data_q;

    clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (tap_valid),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        last_q <= tap_last;
        data_q <= tap_data;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            beat_q    <= 1'b0;
            window_q  <= 1'b1;
            request_q <= 1'b0;
        end else begin
            beat_q    <= tap_valid;
            window_q  <= settling;
            request_q <= request;
        end
    end

    // ------------------------------------------------------------------------
    // Beat states
    // ------------------------------------------------------------------------

    // After a reset every beat is dropped for the settling window and then up
    // to a tap_last, if the last dropped beat was inside a block (open). A
    // block that misses its tap_last is dropped the same way (discarding).
    // Either drop also ends after 64 cycles without a beat, because a filter
    // that has sent its 64 beats sends nothing more until the next request.
    logic       flushing;
    logic       open;
    logic       receiving;
    logic       discarding;
    logic [5:0] beat_count;

    logic       open_next;
    logic       take_beat;
    logic       final_beat;
    logic       quiet_end;

    assign open_next  = beat_q ? ~last_q : open;
    assign take_beat  = beat_q & receiving;
    assign final_beat = beat_count == 6'd63;

    // A drop never overlaps a block, so the beat count, reset by each dropped
    // beat, counts the cycles without a beat while it goes on
    assign quiet_end = ~beat_q & final_beat;

    always_ff @(posedge clk) begin
        if (reset) begin
            flushing   <= 1'b1;
            open       <= 1'b0;
            receiving  <= 1'b0;
            discarding <= 1'b0;
        end else begin
            if (flushing) begin
                open     <= open_next;
                flushing <= window_q | (open_next & ~quiet_end);
            end

            // The request counts from the cycle in which tap_req is seen
            if (request_q) begin
                receiving <= 1'b1;
            end else if (take_beat & (last_q | final_beat)) begin
                receiving <= 1'b0;
            end

            if (take_beat & final_beat & ~last_q) begin
                discarding <= 1'b1;
            end else if ((beat_q & last_q) | quiet_end) begin
                discarding <= 1'b0;
            end
        end
    end

    logic count_clk;
    logic count_load;

    assign count_load = request_q | beat_q | ((flushing | discarding) & ~quiet_end);

    clock_gate u_count_gate (
        .clk         (clk),
        .enable      (count_load),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
        if (reset | request_q | (beat_q & ~receiving)) begin
            beat_count <= '0;
        end else begin
            beat_count <= beat_count + 6'd1;
        end
    end

    assign idle = ~(flushing | receiving | discarding | request_q);

    // ------------------------------------------------------------------------
    // Outcome and events
    // ------------------------------------------------------------------------

    logic stray;
    logic early_last;
    logic missing_last;

    assign stray        = beat_q & ~flushing & ~receiving & ~discarding;
    assign early_last   = take_beat & last_q & ~final_beat;
    assign missing_last = take_beat & final_beat & ~last_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            block_done     <= 1'b0;
            block_failed   <= 1'b0;
            stray_beat     <= 1'b0;
            last_misplaced <= 1'b0;
        end else begin
            block_done     <= take_beat & final_beat & last_q;
            block_failed   <= early_last | (discarding & ((beat_q & last_q) | quiet_end));
            stray_beat     <= stray;
            last_misplaced <= early_last | missing_last;
        end
    end

    // ------------------------------------------------------------------------
    // Row assembly
    // ------------------------------------------------------------------------

    // Beat b carries rows 4b to 4b+3 of both polarizations. Row (p, 4b+i) is
    // lanes 2i and 2i+1 of polarization p and sits in bank base(b) ^ {p, i}.
    logic [7:0][55:0] slot_data;
    logic [2:0]       base_bank;

    always_comb begin
        for (int slot = 0; slot < 8; slot++) begin
            for (int word = 0; word < 2; word++) begin
                automatic int lane  = 2 * (slot % 4) + word;
                automatic int field = 16 * (slot / 4);
                automatic logic [7:0] sample_i = data_q[32 * lane + field +: 8];
                automatic logic [7:0] sample_q = data_q[32 * lane + field + 8 +: 8];
                slot_data[slot][28 * word +: 28] = {sample_q[7], sample_q, 5'b00000,
                                                    sample_i[7], sample_i, 5'b00000};
            end
        end
    end

    assign base_bank[0] = beat_count[1] ^ beat_count[2] ^ beat_count[4] ^ beat_count[5];
    assign base_bank[1] = beat_count[1] ^ beat_count[3] ^ beat_count[4];
    assign base_bank[2] = beat_count[0] ^ beat_count[2] ^ beat_count[3] ^ beat_count[4];

    // Bank k takes slot k ^ base_bank, one swap stage per bit
    logic [7:0][55:0] swap_0;
    logic [7:0][55:0] swap_1;
    logic [7:0][55:0] swap_2;

    always_comb begin
        for (int bank = 0; bank < 8; bank++) begin
            swap_0[bank] = base_bank[0] ? slot_data[bank ^ 1] : slot_data[bank];
        end
        for (int bank = 0; bank < 8; bank++) begin
            swap_1[bank] = base_bank[1] ? swap_0[bank ^ 2] : swap_0[bank];
        end
        for (int bank = 0; bank < 8; bank++) begin
            swap_2[bank] = base_bank[2] ? swap_1[bank ^ 4] : swap_1[bank];
        end
    end

    // ------------------------------------------------------------------------
    // Row write registers
    // ------------------------------------------------------------------------

    logic row_clk;

    clock_gate u_row_gate (
        .clk         (clk),
        .enable      (take_beat),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
        for (int bank = 0; bank < 8; bank++) begin
            write_data[bank]    <= swap_2[bank];
            write_address[bank] <= {1'b0, base_bank[2] ^ bank[2], beat_count[5:1]};
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            write_enable <= '0;
        end else begin
            write_enable <= {8{take_beat}};
        end
    end

endmodule
