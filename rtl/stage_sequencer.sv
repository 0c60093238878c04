// ----------------------------------------------------------------------------
// stage_sequencer.sv : block sequence, pass schedule and bank addressing
// ----------------------------------------------------------------------------

module stage_sequencer #(
    parameter int BUTTERFLIES = 4
) (
    input  logic                                       clk,
    input  logic                                       reset,
    input  logic                                       test_enable,

    // Newest register snapshot
    input  logic                                       snapshot_fresh,
    input  logic                                       snapshot_enable,
    input  logic [5:0]                                 snapshot_averaging,
    input  logic [11:0]                                snapshot_offset,
    input  logic [11:0]                                snapshot_step_limit,
    input  logic [17:0]                                snapshot_radius,
    input  logic [7:0]                                 snapshot_overlap,
    input  logic [19:0]                                snapshot_initial_setting,
    input  logic [19:0]                                snapshot_committed_setting,
    input  logic                                       snapshot_committed_valid,

    // Working copy
    output logic [6:0]                                 averaging,
    output logic [11:0]                                offset,
    output logic [11:0]                                step_limit,
    output logic [17:0]                                radius,

    // Sample tap
    output logic                                       request,
    input  logic                                       ingest_idle,
    input  logic                                       ingest_settling,
    input  logic                                       block_done,
    input  logic                                       block_failed,
    input  logic                                       stray_beat,
    input  logic                                       last_misplaced,

    // Bank reads, one cycle ahead of the bank address registers
    output logic [7:0]                                 read_enable,
    output logic [7:0][6:0]                            read_address,

    // Network selects
    output logic [BUTTERFLIES-1:0][1:0][3:0]           read_select,
    output logic                                       chirp_select,
    output logic                                       half_select,
    output logic [7:0]                                 pass_write,
    output logic [7:0][6:0]                            pass_address,
    output logic [7:0][1:0][$clog2(2*BUTTERFLIES)-1:0] pass_source,

    // Butterflies, in the cycle of their input data
    output logic                                       butterfly_enable,
    output logic [BUTTERFLIES-1:0]                     bypass_a,
    output logic [BUTTERFLIES-1:0]                     bypass_b,
    output logic                                       scale,

    // Coefficient lookup and chirp accumulator
    output logic                                       generator_enable,
    output logic [7:0][27:0]                           generator_phase,
    input  logic [7:0][27:0]                           chirp_phase,
    output logic                                       chirp_start,
    output logic                                       chirp_table_mode,
    output logic                                       chirp_advance,
    output logic [19:0]                                chirp_value,

    // Coefficient table rows, in the cycle of the lookup result
    output logic                                       row_valid,
    output logic [7:0]                                 row_address,

    // Cost lanes, in the cycle of the butterfly outputs
    output logic                                       cost_clear,
    output logic                                       cost_valid,
    output logic [2*BUTTERFLIES-1:0]                   cost_keep,
    input  logic [2*BUTTERFLIES-1:0][39:0]             cost_total,

    // Loop filter
    input  logic                                       loop_ready,
    output logic                                       history_restart,
    output logic                                       setting_load,
    output logic [19:0]                                setting_load_value,
    output logic                                       loop_update,
    output logic [39:0]                                cost_below,
    output logic [39:0]                                cost_at,
    output logic [39:0]                                cost_above,
    input  logic                                       update_done,
    input  logic [3:0]                                 update_flags,
    input  logic [19:0]                                loop_setting,
    output logic                                       commit,
    input  logic                                       committed,
    input  logic                                       stray_ack,

    // Status transfer
    input  logic                                       status_busy,
    output logic                                       status_launch,
    output logic [19:0]                                status_setting,
    output logic [15:0]                                status_block_count,
    output logic [7:0]                                 status_flags
);

    localparam int LANES       = 2 * BUTTERFLIES;
    localparam int LANE_BITS   = $clog2(LANES);
    localparam int WRITE_DELAY = 7;

    // ------------------------------------------------------------------------
    // Pass descriptor
    // ------------------------------------------------------------------------

    // transform: 0 forward, 1 inverse below, 2 inverse above, 3 inverse at
    typedef struct packed {
        logic       valid;
        logic [1:0] transform;
        logic [3:0] stage;
        logic       polarization;
        logic [5:0] quad;
        logic       second;
    } issue_t;

    typedef struct packed {
        logic            valid;
        logic [1:0]      transform;
        logic [3:0]      stage;
        logic            polarization;
        logic            second;
        logic [3:0][7:0] row;
    } rows_t;

    // Row bits D and E of a stage and the base row of quad t. In the stages
    // with h = 1, E0 is returned as D and E1 as E.
    function automatic logic [23:0] layout(input logic inverse, input logic [3:0] stage,
                                           input logic [5:0] t);
        logic [7:0] base;
        logic [7:0] d_mask;
        logic [7:0] e_mask;
        base   = {t, 2'b00};
        d_mask = 8'h01;
        e_mask = 8'h02;
        if (!inverse) begin
            case (stage)
                4'd0: begin
                    base   = {1'b0, t[5:1], 1'b0, t[0]};
                    d_mask = 8'h80;
                end
                4'd1: begin
                    base   = {t[5], 1'b0, t[4:0], 1'b0};
                    d_mask = 8'h40;
                    e_mask = 8'h01;
                end
                4'd2: begin
                    base   = {t[5:4], 1'b0, t[3:0], 1'b0};
                    d_mask = 8'h20;
                    e_mask = 8'h01;
                end
                4'd3: begin
                    base   = {t[5:3], 1'b0, t[2:0], 1'b0};
                    d_mask = 8'h10;
                    e_mask = 8'h01;
                end
                4'd4: begin
                    base   = {t[5:2], 1'b0, t[1:0], 1'b0};
                    d_mask = 8'h08;
                    e_mask = 8'h01;
                end
                4'd5: begin
                    base   = {t[5:1], 1'b0, t[0], 1'b0};
                    d_mask = 8'h04;
                    e_mask = 8'h01;
                end
                4'd6: begin
                    base   = {t, 2'b00};
                    d_mask = 8'h02;
                    e_mask = 8'h01;
                end
                default: begin
                end
            endcase
        end else begin
            case (stage)
                4'd0: begin
                    base   = {2'b00, t[0], t[1], t[2], t[3], t[4], t[5]};
                    d_mask = 8'h80;
                    e_mask = 8'h40;
                end
                4'd2: begin
                    base   = {t, 2'b00};
                    d_mask = 8'h02;
                    e_mask = 8'h01;
                end
                4'd3: begin
                    base   = {t[5:1], 1'b0, t[0], 1'b0};
                    d_mask = 8'h04;
                    e_mask = 8'h01;
                end
                4'd4: begin
                    base   = {t[5:2], 1'b0, t[1:0], 1'b0};
                    d_mask = 8'h08;
                    e_mask = 8'h01;
                end
                4'd5: begin
                    base   = {t[5:3], 1'b0, t[2:0], 1'b0};
                    d_mask = 8'h10;
                    e_mask = 8'h01;
                end
                4'd6: begin
                    base   = {t[5:4], 1'b0, t[3:0], 1'b0};
                    d_mask = 8'h20;
                    e_mask = 8'h01;
                end
                4'd7: begin
                    base   = {t[5], 1'b0, t[4:0], 1'b0};
                    d_mask = 8'h40;
                    e_mask = 8'h01;
                end
                4'd8: begin
                    base   = {1'b0, t[5:1], 1'b0, t[0]};
                    d_mask = 8'h80;
                end
                default: begin
                end
            endcase
        end
        return {base, d_mask, e_mask};
    endfunction

    function automatic rows_t expand(input issue_t issue);
        logic [23:0] shape;
        logic [7:0]  base;
        logic [7:0]  d_mask;
        logic [7:0]  e_mask;
        rows_t       result;
        shape  = layout(issue.transform != 2'd0, issue.stage, issue.quad);
        base   = shape[23:16];
        d_mask = shape[15:8];
        e_mask = shape[7:0];
        result.valid        = issue.valid;
        result.transform    = issue.transform;
        result.stage        = issue.stage;
        result.polarization = issue.polarization;
        result.second       = issue.second;
        result.row[0]       = base;
        result.row[1]       = base | d_mask;
        result.row[2]       = base | e_mask;
        result.row[3]       = base | d_mask | e_mask;
        return result;
    endfunction

    // Bank of a row
    function automatic logic [2:0] bank_of(input logic polarization, input logic [7:0] r);
        logic [2:0] bank;
        bank[0] = r[0] ^ r[3] ^ r[4] ^ r[6] ^ r[7];
        bank[1] = r[1] ^ r[3] ^ r[5] ^ r[6];
        bank[2] = polarization ^ r[2] ^ r[4] ^ r[5] ^ r[6];
        return bank;
    endfunction

    // Stages whose pairs are the two words of one row
    function automatic logic single_row(input logic [1:0] transform, input logic [3:0] stage);
        return (transform == 2'd0) ? (stage == 4'd8) : (stage == 4'd0);
    endfunction

    // Quad slots of a cycle: all four, or two in each half of a quad
    function automatic logic [3:0] active_slots(input logic second);
        if (BUTTERFLIES == 4) begin
            return 4'b1111;
        end
        return second ? 4'b1100 : 4'b0011;
    endfunction

    // Butterfly j of the quad for lane k
    function automatic int unsigned pair_of(input int unsigned lane, input logic second);
        if (BUTTERFLIES == 4) begin
            return lane;
        end
        return 2 * second + lane;
    endfunction

    // Twiddle exponent of the pair whose upper position is a, in 1/512 turns
    function automatic logic [7:0] exponent(input logic inverse, input logic [3:0] stage,
                                            input logic [8:0] a);
        logic [8:0] source;
        logic [7:0] result;
        for (int b = 0; b < 9; b++) begin
            source[b] = inverse ? a[b] : a[8 - b];
        end
        result = '0;
        for (int s = 1; s < 9; s++) begin
            if (stage == s[3:0]) begin
                for (int b = 0; b < s; b++) begin
                    result[8 - s + b] = source[b];
                end
            end
        end
        return result;
    endfunction

    // ------------------------------------------------------------------------
    // Block sequence states
    // ------------------------------------------------------------------------

    typedef enum logic [3:0] {
        START_READY,
        START_SNAPSHOT,
        START_LOAD,
        START_SETTLE,
        TABLE_RUN,
        COMMIT_WAIT,
        COMMITTED_WAIT,
        STATUS_WAIT,
        BOUNDARY,
        REQUEST,
        INGEST_WAIT,
        TRANSFORM_WAIT,
        UPDATE_WAIT
    } state_t;

    state_t state;
    logic   first_block;
    logic   fresh_q;
    logic   table_start;
    logic   table_done;
    logic   pass_start;
    logic   cost_at_done;
    logic   restart_now;
    logic   working_load;
    logic   block_taken;

    always_ff @(posedge clk) begin
        if (reset) begin
            fresh_q <= 1'b0;
        end else begin
            fresh_q <= snapshot_fresh;
        end
    end

    logic [6:0]  snapshot_length;
    logic [7:0]  working_overlap;
    logic [6:0]  previous_averaging;
    logic [11:0] previous_offset;
    logic [17:0] previous_radius;
    logic [7:0]  previous_overlap;

    assign snapshot_length = {1'b0, snapshot_averaging} + 7'd1;

    // Every request, a repeat after a failed delivery included, takes the
    // newest snapshot, so the history restart compares the taken block's
    // working copy with the previous taken block's
    assign working_load = (state == BOUNDARY) & snapshot_enable & ingest_idle;
    assign block_taken  = (state == INGEST_WAIT) & block_done;

    assign restart_now = first_block
                       | (averaging       != previous_averaging)
                       | (offset          != previous_offset)
                       | (radius          != previous_radius)
                       | (working_overlap != previous_overlap);

    always_ff @(posedge clk) begin
        if (reset) begin
            state           <= START_READY;
            first_block     <= 1'b1;
            request         <= 1'b0;
            setting_load    <= 1'b0;
            table_start     <= 1'b0;
            commit          <= 1'b0;
            status_launch   <= 1'b0;
            history_restart <= 1'b0;
            pass_start      <= 1'b0;
            loop_update     <= 1'b0;
        end else begin
            request         <= 1'b0;
            setting_load    <= 1'b0;
            table_start     <= 1'b0;
            commit          <= 1'b0;
            status_launch   <= 1'b0;
            history_restart <= 1'b0;
            pass_start      <= 1'b0;
            loop_update     <= 1'b0;
            // Every state is listed; the three spare codes are never entered
            /* verilator lint_off CASEINCOMPLETE */
            case (state)
                START_READY: begin
                    if (loop_ready) begin
                        state <= START_SNAPSHOT;
                    end
                end
                START_SNAPSHOT: begin
                    if (fresh_q & snapshot_enable) begin
                        state        <= START_LOAD;
                        setting_load <= 1'b1;
                    end
                end
                START_LOAD: begin
                    state <= START_SETTLE;
                end
                START_SETTLE: begin
                    // A commit made before the reset may still be pending,
                    // so no row is written until its acknowledge has ended
                    if (!ingest_settling) begin
                        state       <= TABLE_RUN;
                        table_start <= 1'b1;
                    end
                end
                TABLE_RUN: begin
                    if (table_done) begin
                        state <= COMMIT_WAIT;
                    end
                end
                COMMIT_WAIT: begin
                    state  <= COMMITTED_WAIT;
                    commit <= 1'b1;
                end
                COMMITTED_WAIT: begin
                    if (committed) begin
                        state <= STATUS_WAIT;
                    end
                end
                STATUS_WAIT: begin
                    if (!status_busy) begin
                        state         <= BOUNDARY;
                        status_launch <= 1'b1;
                    end
                end
                BOUNDARY: begin
                    if (working_load) begin
                        state <= REQUEST;
                    end
                end
                REQUEST: begin
                    state   <= INGEST_WAIT;
                    request <= 1'b1;
                end
                INGEST_WAIT: begin
                    if (block_done) begin
                        state           <= TRANSFORM_WAIT;
                        pass_start      <= 1'b1;
                        first_block     <= 1'b0;
                        history_restart <= restart_now;
                    end else if (block_failed) begin
                        state <= BOUNDARY;
                    end
                end
                TRANSFORM_WAIT: begin
                    if (cost_at_done) begin
                        state       <= UPDATE_WAIT;
                        loop_update <= 1'b1;
                    end
                end
                UPDATE_WAIT: begin
                    if (update_done) begin
                        state       <= TABLE_RUN;
                        table_start <= 1'b1;
                    end
                end
            endcase
            /* verilator lint_on CASEINCOMPLETE */
        end
    end

    // ------------------------------------------------------------------------
    // Working copy and start setting
    // ------------------------------------------------------------------------

    logic working_clk;

    clock_gate u_working_gate (
        .clk         (clk),
        .enable      (working_load),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (working_clk)
    );

    always_ff @(posedge working_clk) begin
        averaging       <= snapshot_length;
        offset          <= snapshot_offset;
        step_limit      <= snapshot_step_limit;
        radius          <= snapshot_radius;
        working_overlap <= snapshot_overlap;
    end

    logic load_value_clk;
    logic load_value_enable;

    assign load_value_enable = (state == START_SNAPSHOT);

    clock_gate u_load_value_gate (
        .clk         (clk),
        .enable      (load_value_enable),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (load_value_clk)
    );

    always_ff @(posedge load_value_clk) begin
        setting_load_value <= snapshot_committed_valid ? snapshot_committed_setting
                                                       : snapshot_initial_setting;
    end

    // ------------------------------------------------------------------------
    // Pass counters
    // ------------------------------------------------------------------------

    issue_t issue;
    logic   issue_last;
    logic   issue_clk;
    logic   issue_step;

    assign issue_last = (issue.transform == 2'd3) & (issue.stage == 4'd8) & issue.polarization
                      & (issue.quad == 6'd63) & (issue.second | (BUTTERFLIES == 4));
    assign issue_step = issue.valid | pass_start;

    clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (issue_step),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (issue_clk)
    );

    always_ff @(posedge issue_clk) begin
        if (reset | pass_start) begin
            issue       <= '0;
            issue.valid <= ~reset;
        end else begin
            if (issue_last) begin
                issue.valid <= 1'b0;
            end
            if (BUTTERFLIES == 2) begin
                issue.second <= ~issue.second;
            end
            if (issue.second | (BUTTERFLIES == 4)) begin
                issue.quad <= issue.quad + 6'd1;
                if (issue.quad == 6'd63) begin
                    issue.polarization <= ~issue.polarization;
                    if (issue.polarization) begin
                        if (issue.stage == 4'd8) begin
                            issue.stage     <= 4'd0;
                            issue.transform <= issue.transform + 2'd1;
                        end else begin
                            issue.stage <= issue.stage + 4'd1;
                        end
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read pipeline, rows (cycle -3)
    // ------------------------------------------------------------------------

    rows_t read_rows;
    logic  read_rows_clk;
    logic  read_pipe_enable;
    logic  read_banks_valid;

    assign read_pipe_enable = issue.valid | read_rows.valid | read_banks_valid;

    clock_gate u_read_pipe_gate (
        .clk         (clk),
        .enable      (read_pipe_enable),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (read_rows_clk)
    );

    always_ff @(posedge read_rows_clk) begin
        if (reset) begin
            read_rows <= '0;
        end else begin
            read_rows <= expand(issue);
        end
    end

    // ------------------------------------------------------------------------
    // Chirp accumulator control
    // ------------------------------------------------------------------------

    // The accumulator shows the phases of quad t one cycle after its start or
    // advance, in the cycle in which the twiddle phases of that quad are sent
    logic chirp_issue;
    logic table_issue_valid;
    logic [7:0] table_issue_row;

    assign chirp_issue = issue.valid & (issue.transform != 2'd0) & (issue.transform != 2'd3)
                       & (issue.stage == 4'd0) & ~issue.second;

    always_ff @(posedge clk) begin
        if (reset) begin
            chirp_start   <= 1'b0;
            chirp_advance <= 1'b0;
        end else begin
            chirp_start   <= (chirp_issue & (issue.quad == 6'd0))
                           | (table_issue_valid & (table_issue_row == 8'd0));
            chirp_advance <= (chirp_issue & (issue.quad != 6'd0))
                           | (table_issue_valid & (table_issue_row != 8'd0));
        end
    end

    logic chirp_value_clk;
    logic chirp_value_load;

    assign chirp_value_load = table_start | (chirp_issue & (issue.quad == 6'd0));

    clock_gate u_chirp_value_gate (
        .clk         (clk),
        .enable      (chirp_value_load),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (chirp_value_clk)
    );

    always_ff @(posedge chirp_value_clk) begin
        if (table_start) begin
            chirp_value <= loop_setting;
        end else if (issue.transform == 2'd1) begin
            chirp_value <= 20'd0 - {8'd0, offset};
        end else begin
            chirp_value <= {8'd0, offset};
        end
    end

    // ------------------------------------------------------------------------
    // Read pipeline, banks and phases (cycle -2)
    // ------------------------------------------------------------------------

    logic                          read_banks_single;
    logic                          read_banks_second;
    logic                          read_banks_chirp;
    logic [3:0]                    read_banks_active;
    logic [3:0][2:0]               read_banks_bank;
    logic [3:0][6:0]               read_banks_address;
    logic [BUTTERFLIES-1:0][8:0]   twiddle;
    logic [BUTTERFLIES-1:0]        banks_bypass_a;
    logic [BUTTERFLIES-1:0]        banks_bypass_b;
    logic                          banks_scale;
    logic                          use_accumulator;

    logic                          rows_inverse;
    logic                          rows_single;
    logic                          rows_read_half;

    assign rows_inverse   = read_rows.transform != 2'd0;
    assign rows_single    = single_row(read_rows.transform, read_rows.stage);
    assign rows_read_half = rows_inverse & (read_rows.stage != 4'd0);

    always_ff @(posedge clk) begin
        if (reset) begin
            read_banks_valid <= 1'b0;
        end else begin
            read_banks_valid <= read_rows.valid;
        end
    end

    always_ff @(posedge read_rows_clk) begin
        read_banks_single <= rows_single;
        read_banks_second <= read_rows.second;
        read_banks_chirp  <= rows_inverse & (read_rows.stage == 4'd0) & (read_rows.transform != 2'd3);
        read_banks_active <= active_slots(read_rows.second);
        banks_scale       <= rows_inverse ? (read_rows.stage < 4'd4) : (read_rows.stage < 4'd5);
        for (int slot = 0; slot < 4; slot++) begin
            read_banks_bank[slot]    <= bank_of(read_rows.polarization, read_rows.row[slot]);
            read_banks_address[slot] <= {rows_read_half, read_rows.polarization, read_rows.row[slot][7:3]};
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            use_accumulator <= 1'b0;
            twiddle         <= '0;
            banks_bypass_a  <= '0;
            banks_bypass_b  <= '0;
        end else begin
            use_accumulator <= read_rows.valid & rows_inverse & (read_rows.stage == 4'd0);
            for (int lane = 0; lane < BUTTERFLIES; lane++) begin
                automatic int unsigned pair = pair_of(lane, read_rows.second);
                automatic logic [7:0]  row  = rows_single ? read_rows.row[pair] : read_rows.row[pair & 2];
                automatic logic        word = rows_single ? 1'b0 : pair[0];
                automatic logic [7:0]  m    = exponent(rows_inverse, read_rows.stage, {row, word});
                if (!read_rows.valid) begin
                    twiddle[lane] <= '0;
                end else if (rows_inverse) begin
                    twiddle[lane] <= 9'd0 - {1'b0, m};
                end else begin
                    twiddle[lane] <= {1'b0, m};
                end
                if (rows_inverse & (read_rows.stage == 4'd0)) begin
                    banks_bypass_a[lane] <= read_rows.transform == 2'd3;
                    banks_bypass_b[lane] <= read_rows.transform == 2'd3;
                end else begin
                    banks_bypass_a[lane] <= 1'b1;
                    banks_bypass_b[lane] <= m == 8'd0;
                end
            end
        end
    end

    // Twiddles fall on table entries, so only phase bits 27:19 are non-zero.
    // Chirps and table coefficients come straight from the accumulator.
    logic table_lookup_valid;

    logic use_chirp;

    assign use_chirp = use_accumulator | table_lookup_valid;

    for (genvar lane = 0; lane < 8; lane++) begin : g_phase
        if (lane < BUTTERFLIES) begin : g_twiddle
            assign generator_phase[lane] = use_chirp ? chirp_phase[lane] : {twiddle[lane], 19'd0};
        end else begin : g_chirp
            assign generator_phase[lane] = use_chirp ? chirp_phase[lane] : 28'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Read pipeline, bank requests and selects (cycle -1)
    // ------------------------------------------------------------------------

    logic [7:0][3:0] read_match;

    always_comb begin
        for (int bank = 0; bank < 8; bank++) begin
            for (int slot = 0; slot < 4; slot++) begin
                read_match[bank][slot] = read_banks_valid & read_banks_active[slot]
                                       & (read_banks_bank[slot] == bank[2:0]);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            read_enable <= '0;
        end else begin
            for (int bank = 0; bank < 8; bank++) begin
                read_enable[bank] <= |read_match[bank];
            end
        end
    end

    logic select_clk;
    logic select_enable;
    logic select_valid;

    assign select_enable = read_banks_valid | select_valid;

    always_ff @(posedge clk) begin
        if (reset) begin
            select_valid <= 1'b0;
        end else begin
            select_valid <= read_banks_valid;
        end
    end

    clock_gate u_select_gate (
        .clk         (clk),
        .enable      (select_enable),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (select_clk)
    );

    always_ff @(posedge select_clk) begin
        for (int bank = 0; bank < 8; bank++) begin
            automatic logic [6:0] address = '0;
            for (int slot = 0; slot < 4; slot++) begin
                address = address | (read_match[bank][slot] ? read_banks_address[slot] : 7'd0);
            end
            read_address[bank] <= address;
        end
        for (int lane = 0; lane < BUTTERFLIES; lane++) begin
            automatic int unsigned pair   = pair_of(lane, read_banks_second);
            automatic int unsigned slot_a = read_banks_single ? pair : (pair & 2);
            automatic int unsigned slot_b = read_banks_single ? pair : ((pair & 2) + 1);
            automatic logic        word_a = read_banks_single ? 1'b0 : pair[0];
            automatic logic        word_b = read_banks_single ? 1'b1 : pair[0];
            read_select[lane][0] <= {read_banks_bank[slot_a], word_a};
            read_select[lane][1] <= {read_banks_bank[slot_b], word_b};
        end
        chirp_select <= read_banks_chirp;
        half_select  <= read_banks_second;
    end

    // ------------------------------------------------------------------------
    // Butterfly controls (cycles -1 to 2)
    // ------------------------------------------------------------------------

    logic [3:0]                       control_valid;
    logic [3:0][BUTTERFLIES-1:0]      bypass_a_delay;
    logic [3:0][BUTTERFLIES-1:0]      bypass_b_delay;
    logic [3:0]                       scale_delay;
    logic [3:0]                       flight;

    always_ff @(posedge clk) begin
        if (reset) begin
            control_valid  <= '0;
            bypass_a_delay <= '0;
            bypass_b_delay <= '0;
            scale_delay    <= '0;
            flight         <= '0;
        end else begin
            control_valid  <= {control_valid[2:0], read_banks_valid};
            bypass_a_delay <= {bypass_a_delay[2:0], banks_bypass_a};
            bypass_b_delay <= {bypass_b_delay[2:0], banks_bypass_b};
            scale_delay    <= {scale_delay[2:0], banks_scale};
            flight         <= {flight[2:0], control_valid[3]};
        end
    end

    assign bypass_a = bypass_a_delay[3];
    assign bypass_b = bypass_b_delay[3];
    assign scale    = scale_delay[3];

    // Data is in a butterfly from its input cycle to its output register load
    assign butterfly_enable = control_valid[3] | (|flight);

    // ------------------------------------------------------------------------
    // Write pipeline, descriptor delay (cycle 3)
    // ------------------------------------------------------------------------

    issue_t [WRITE_DELAY-1:0] issue_delay;
    logic                     issue_delay_clk;
    logic                     issue_delay_enable;

    always_comb begin
        issue_delay_enable = issue.valid;
        for (int stage = 0; stage < WRITE_DELAY; stage++) begin
            issue_delay_enable = issue_delay_enable | issue_delay[stage].valid;
        end
    end

    clock_gate u_issue_delay_gate (
        .clk         (clk),
        .enable      (issue_delay_enable),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (issue_delay_clk)
    );

    always_ff @(posedge issue_delay_clk) begin
        if (reset) begin
            issue_delay <= '0;
        end else begin
            issue_delay <= {issue_delay[WRITE_DELAY-2:0], issue};
        end
    end

    // ------------------------------------------------------------------------
    // Write pipeline, rows (cycle 4)
    // ------------------------------------------------------------------------

    rows_t write_rows;
    logic  write_pipe_clk;
    logic  write_pipe_enable;
    logic  write_banks_valid;

    assign write_pipe_enable = issue_delay[WRITE_DELAY-1].valid | write_rows.valid | write_banks_valid;

    clock_gate u_write_pipe_gate (
        .clk         (clk),
        .enable      (write_pipe_enable),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (write_pipe_clk)
    );

    issue_t write_issue;
    logic   write_first;
    logic   write_final;

    assign write_issue = issue_delay[WRITE_DELAY-1];

    always_ff @(posedge write_pipe_clk) begin
        if (reset) begin
            write_rows  <= '0;
            write_first <= 1'b0;
            write_final <= 1'b0;
        end else begin
            write_rows  <= expand(write_issue);
            write_first <= ~write_issue.polarization & (write_issue.quad == 6'd0) & ~write_issue.second;
            write_final <= write_issue.polarization & (write_issue.quad == 6'd63)
                         & (write_issue.second | (BUTTERFLIES == 4));
        end
    end

    // ------------------------------------------------------------------------
    // Write pipeline, banks and cost lane marks (cycle 5)
    // ------------------------------------------------------------------------

    logic                 rows_write_inverse;
    logic                 rows_cost;
    logic                 write_banks_single;
    logic                 write_banks_store;
    logic [3:0]           write_banks_active;
    logic [3:0][2:0]      write_banks_bank;
    logic [3:0][6:0]      write_banks_address;
    logic                 marks_valid;
    logic                 marks_clear;
    logic                 marks_last;
    logic [1:0]           marks_transform;
    logic [LANES-1:0]     marks_keep;

    assign rows_write_inverse = write_rows.transform != 2'd0;
    assign rows_cost          = write_rows.valid & rows_write_inverse & (write_rows.stage == 4'd8);

    always_ff @(posedge clk) begin
        if (reset) begin
            write_banks_valid <= 1'b0;
            write_banks_store <= 1'b0;
            marks_valid       <= 1'b0;
            marks_clear       <= 1'b0;
            marks_last        <= 1'b0;
        end else begin
            write_banks_valid <= write_rows.valid;
            write_banks_store <= write_rows.valid & ~rows_cost;
            marks_valid       <= rows_cost;
            marks_clear       <= rows_cost & write_first;
            marks_last        <= rows_cost & write_final;
        end
    end

    always_ff @(posedge write_pipe_clk) begin
        write_banks_single <= single_row(write_rows.transform, write_rows.stage);
        write_banks_active <= active_slots(write_rows.second);
        marks_transform    <= write_rows.transform;
        for (int slot = 0; slot < 4; slot++) begin
            write_banks_bank[slot]    <= bank_of(write_rows.polarization, write_rows.row[slot]);
            write_banks_address[slot] <= {rows_write_inverse, write_rows.polarization, write_rows.row[slot][7:3]};
        end
        // Output 2k is the top of lane k, output 2k+1 its bottom, 256 apart
        for (int lane = 0; lane < BUTTERFLIES; lane++) begin
            automatic int unsigned pair = pair_of(lane, write_rows.second);
            automatic logic [8:0]  top  = {write_rows.row[pair & 2], pair[0]};
            automatic logic [8:0]  low  = {write_rows.row[(pair & 2) + 1], pair[0]};
            marks_keep[2 * lane]     <= (top >= {1'b0, working_overlap}) & (~top >= {1'b0, working_overlap});
            marks_keep[2 * lane + 1] <= (low >= {1'b0, working_overlap}) & (~low >= {1'b0, working_overlap});
        end
    end

    // ------------------------------------------------------------------------
    // Write pipeline, bank requests and sources (cycle 6)
    // ------------------------------------------------------------------------

    logic [7:0][3:0] write_match;

    always_comb begin
        for (int bank = 0; bank < 8; bank++) begin
            for (int slot = 0; slot < 4; slot++) begin
                write_match[bank][slot] = write_banks_store & write_banks_active[slot]
                                        & (write_banks_bank[slot] == bank[2:0]);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            pass_write <= '0;
        end else begin
            for (int bank = 0; bank < 8; bank++) begin
                pass_write[bank] <= |write_match[bank];
            end
        end
    end

    logic source_clk;
    logic source_enable;
    logic source_valid;

    assign source_enable = write_banks_store | source_valid;

    always_ff @(posedge clk) begin
        if (reset) begin
            source_valid <= 1'b0;
        end else begin
            source_valid <= write_banks_store;
        end
    end

    clock_gate u_source_gate (
        .clk         (clk),
        .enable      (source_enable),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (source_clk)
    );

    // Pairs across rows put their tops in rows A and B and their bottoms in
    // A + D and B + D; pairs within a row put the top in word 0
    always_ff @(posedge source_clk) begin
        for (int bank = 0; bank < 8; bank++) begin
            automatic logic [6:0] address = '0;
            automatic logic [1:0] slot_index = '0;
            for (int slot = 0; slot < 4; slot++) begin
                address    = address | (write_match[bank][slot] ? write_banks_address[slot] : 7'd0);
                slot_index = slot_index | (write_match[bank][slot] ? slot[1:0] : 2'd0);
            end
            pass_address[bank] <= address;
            for (int word = 0; word < 2; word++) begin
                automatic logic [1:0] lane;
                automatic logic       bottom;
                if (write_banks_single) begin
                    lane   = slot_index;
                    bottom = word[0];
                end else begin
                    lane   = {slot_index[1], word[0]};
                    bottom = slot_index[0];
                end
                // With two butterflies lanes 2 and 3 of a quad run on 0 and 1
                if (BUTTERFLIES == 2) begin
                    lane[1] = 1'b0;
                end
                pass_source[bank][word] <= LANE_BITS'({lane, bottom});
            end
        end
    end

    // ------------------------------------------------------------------------
    // Cost lane controls (cycle 7)
    // ------------------------------------------------------------------------

    logic [1:0]            cost_stage_valid;
    logic [1:0]            cost_stage_clear;
    logic [1:0]            cost_stage_last;
    logic [1:0][1:0]       cost_stage_transform;
    logic [1:0][LANES-1:0] cost_stage_keep;

    always_ff @(posedge clk) begin
        if (reset) begin
            cost_stage_valid <= '0;
            cost_stage_clear <= '0;
            cost_stage_last  <= '0;
        end else begin
            cost_stage_valid <= {cost_stage_valid[0], marks_valid};
            cost_stage_clear <= {cost_stage_clear[0], marks_clear};
            cost_stage_last  <= {cost_stage_last[0], marks_last};
        end
    end

    always_ff @(posedge clk) begin
        cost_stage_transform <= {cost_stage_transform[0], marks_transform};
        cost_stage_keep      <= {cost_stage_keep[0], marks_keep};
    end

    assign cost_clear = cost_stage_clear[1];
    assign cost_valid = cost_stage_valid[1];
    assign cost_keep  = cost_stage_keep[1];

    // ------------------------------------------------------------------------
    // Cost reduction
    // ------------------------------------------------------------------------

    // A lane's total is complete 4 cycles after its last word and holds until
    // the next transform clears it, about a thousand cycles later
    logic [3:0]           settle_delay;
    logic [1:0]           reduce_target;
    logic                 reduce_active;
    logic [LANE_BITS-1:0] reduce_lane;
    logic                 reduce_clk;
    logic                 reduce_enable;
    logic                 picked_valid;
    logic                 picked_last;
    logic [39:0]          picked;
    logic [39:0]          reduce_sum;
    logic [40:0]          reduce_next;
    logic                 reduce_done;

    always_ff @(posedge clk) begin
        if (reset) begin
            settle_delay <= '0;
        end else begin
            settle_delay <= {settle_delay[2:0], cost_stage_last[1]};
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            reduce_active <= 1'b0;
            picked_valid  <= 1'b0;
            picked_last   <= 1'b0;
            reduce_done   <= 1'b0;
        end else begin
            if (settle_delay[3]) begin
                reduce_active <= 1'b1;
            end else if (reduce_lane == LANE_BITS'(LANES - 1)) begin
                reduce_active <= 1'b0;
            end
            picked_valid <= reduce_active;
            picked_last  <= reduce_active & (reduce_lane == LANE_BITS'(LANES - 1));
            reduce_done  <= picked_valid & picked_last;
        end
    end

    assign reduce_enable = settle_delay[3] | reduce_active | picked_valid;

    clock_gate u_reduce_gate (
        .clk         (clk),
        .enable      (reduce_enable),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (reduce_clk)
    );

    assign reduce_next = {1'b0, reduce_sum} + {1'b0, picked};

    always_ff @(posedge reduce_clk) begin
        if (reset | settle_delay[3]) begin
            reduce_lane <= '0;
        end else begin
            reduce_lane <= reduce_lane + 1'b1;
        end
        // The sum and the picked total start from zero, so the add needs no
        // first-lane select
        if (settle_delay[3]) begin
            picked     <= '0;
            reduce_sum <= '0;
        end else begin
            picked     <= cost_total[reduce_lane];
            reduce_sum <= reduce_next[40] ? {40{1'b1}} : reduce_next[39:0];
        end
    end

    logic target_clk;

    clock_gate u_target_gate (
        .clk         (clk),
        .enable      (cost_stage_last[1]),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (target_clk)
    );

    always_ff @(posedge target_clk) begin
        reduce_target <= cost_stage_transform[1];
    end

    logic below_clk;
    logic above_clk;
    logic at_clk;

    clock_gate u_below_gate (
        .clk         (clk),
        .enable      (reduce_done & (reduce_target == 2'd1)),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (below_clk)
    );

    clock_gate u_above_gate (
        .clk         (clk),
        .enable      (reduce_done & (reduce_target == 2'd2)),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (above_clk)
    );

    clock_gate u_at_gate (
        .clk         (clk),
        .enable      (reduce_done & (reduce_target == 2'd3)),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (at_clk)
    );

    always_ff @(posedge below_clk) begin
        if (reset) begin
            cost_below <= '0;
        end else begin
            cost_below <= reduce_sum;
        end
    end

    always_ff @(posedge above_clk) begin
        if (reset) begin
            cost_above <= '0;
        end else begin
            cost_above <= reduce_sum;
        end
    end

    always_ff @(posedge at_clk) begin
        if (reset) begin
            cost_at <= '0;
        end else begin
            cost_at <= reduce_sum;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            cost_at_done <= 1'b0;
        end else begin
            cost_at_done <= reduce_done & (reduce_target == 2'd3);
        end
    end

    // ------------------------------------------------------------------------
    // Coefficient table rows
    // ------------------------------------------------------------------------

    // Row r is issued two cycles before its phase reaches the lookup and six
    // before its coefficients reach the port register
    logic       table_clk;
    logic       table_enable;
    logic [5:0] row_delay_valid;
    logic [5:0][7:0] row_delay;

    assign table_enable = table_start | table_issue_valid;

    clock_gate u_table_gate (
        .clk         (clk),
        .enable      (table_enable),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (table_clk)
    );

    always_ff @(posedge table_clk) begin
        if (reset | table_start) begin
            table_issue_valid <= ~reset;
            table_issue_row   <= '0;
        end else begin
            if (table_issue_row == 8'd255) begin
                table_issue_valid <= 1'b0;
            end
            table_issue_row <= table_issue_row + 8'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            row_delay_valid  <= '0;
            chirp_table_mode <= 1'b0;
            table_done       <= 1'b0;
        end else begin
            row_delay_valid <= {row_delay_valid[4:0], table_issue_valid};
            if (table_start) begin
                chirp_table_mode <= 1'b1;
            end else if (table_done) begin
                chirp_table_mode <= 1'b0;
            end
            table_done <= row_valid & (row_address == 8'd255);
        end
    end

    always_ff @(posedge clk) begin
        row_delay <= {row_delay[4:0], table_issue_row};
    end

    assign table_lookup_valid = row_delay_valid[1];
    assign row_valid          = row_delay_valid[5];
    assign row_address        = row_delay[5];

    // ------------------------------------------------------------------------
    // Lookup pipeline enable
    // ------------------------------------------------------------------------

    logic       lookup_input;
    logic [3:0] lookup_flight;

    assign lookup_input = read_banks_valid | table_lookup_valid;

    always_ff @(posedge clk) begin
        if (reset) begin
            lookup_flight <= '0;
        end else begin
            lookup_flight <= {lookup_flight[2:0], lookup_input};
        end
    end

    assign generator_enable = lookup_input | (|lookup_flight);

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    logic       events_clk;
    logic [2:0] event_pulse;
    logic [2:0] events;
    logic       events_enable;

    assign event_pulse   = {stray_ack & ~ingest_settling, last_misplaced, stray_beat};
    assign events_enable = status_launch | (|event_pulse);

    clock_gate u_events_gate (
        .clk         (clk),
        .enable      (events_enable),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (events_clk)
    );

    // Events of the launch cycle itself go to the next status
    always_ff @(posedge events_clk) begin
        if (reset) begin
            events <= '0;
        end else if (status_launch) begin
            events <= event_pulse;
        end else begin
            events <= events | event_pulse;
        end
    end

    logic count_clk;
    logic restart_clk;
    logic restarted;
    logic [3:0] loop_flags;

    clock_gate u_count_gate (
        .clk         (clk),
        .enable      (update_done),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
        if (reset) begin
            status_block_count <= '0;
            loop_flags         <= '0;
        end else begin
            status_block_count <= status_block_count + 16'd1;
            loop_flags         <= update_flags;
        end
    end

    clock_gate u_restart_gate (
        .clk         (clk),
        .enable      (block_taken),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (restart_clk)
    );

    always_ff @(posedge restart_clk) begin
        if (reset) begin
            restarted <= 1'b0;
        end else begin
            restarted <= restart_now;
        end
    end

    always_ff @(posedge restart_clk) begin
        previous_averaging <= averaging;
        previous_offset    <= offset;
        previous_radius    <= radius;
        previous_overlap   <= working_overlap;
    end

    assign status_setting = loop_setting;
    assign status_flags   = {events, restarted, loop_flags};

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // Every bank port takes at most one row of a quad in a cycle
    for (genvar bank = 0; bank < 8; bank++) begin : g_check
        single_read: assert property (@(posedge clk) disable iff (reset !== 1'b0)
                                      (read_match[bank] & (read_match[bank] - 4'd1)) == 4'd0);
        single_write: assert property (@(posedge clk) disable iff (reset !== 1'b0)
                                       (write_match[bank] & (write_match[bank] - 4'd1)) == 4'd0);
    end

endmodule
