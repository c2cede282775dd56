// ----------------------------------------------------------------------------
// ltf_timing.sv : LTF matched filter and peak search
// ----------------------------------------------------------------------------
module ltf_timing #(
    parameter int MF_TAPS_PER_CYCLE = 32
) (
    input  logic        clk_mf,
    input  logic        rst_n,
    input  logic [11:0] sample_i,
    input  logic [11:0] sample_q,
    input  logic        sample_parity,
    input  logic [1:0]  detect_count,
    input  logic [15:0] cfg_ltf_min,
    output logic [1:0]  ltf_done_count,
    output logic        ltf_valid,
    output logic [8:0]  ltf_peak_offset
);

    localparam int GROUPS = 64 / MF_TAPS_PER_CYCLE;

    // Bit k is set where Re L(k) or Im L(k) of the time-domain LTF body is
    // negative, L(k) = sum over the 52 subcarriers c of L_c exp(j 2 pi c k / 64).
    // Im L(0) and Im L(32) are exactly zero and count as positive.
    localparam logic [63:0] REAL_NEGATIVE = 64'h862467d937cc48c2;
    localparam logic [63:0] IMAG_NEGATIVE = 64'h3084fc1e0f81bde6;

    // The branch starts two samples after the trigger sample. The filter
    // output is taken once 64 new samples are in, and q once m of 64 samples
    // earlier exists, which is well before the earliest LTF peak.
    localparam logic [8:0] FIRST_OFFSET   = 9'd2;
    localparam logic [8:0] Y_VALID_OFFSET = FIRST_OFFSET + 9'd63;
    localparam logic [8:0] Q_VALID_OFFSET = Y_VALID_OFFSET + 9'd64;
    localparam logic [8:0] LAST_OFFSET    = 9'd320;
    localparam logic [8:0] LAST_VALID     = LAST_OFFSET - 9'd8;

    initial begin
        assert (MF_TAPS_PER_CYCLE == 16 || MF_TAPS_PER_CYCLE == 32 || MF_TAPS_PER_CYCLE == 64)
            else $error("MF_TAPS_PER_CYCLE must be 16, 32 or 64");
    end

    // ------------------------------------------------------------------------
    // Reference terms
    // ------------------------------------------------------------------------
    // With a = I + Q and b = I - Q, r(k) conj(s(k)) is +-a or +-b in the real
    // part and the other word in the imaginary part. Negated words enter the
    // tree inverted, and each group adds its count of negations.
    function automatic logic tap_real_uses_sum(input logic [5:0] tap);
        return REAL_NEGATIVE[tap] == IMAG_NEGATIVE[tap];
    endfunction

    function automatic logic tap_real_negated(input logic [5:0] tap);
        return REAL_NEGATIVE[tap];
    endfunction

    function automatic logic tap_imag_negated(input logic [5:0] tap);
        return tap_real_uses_sum(tap) ? ~REAL_NEGATIVE[tap] : REAL_NEGATIVE[tap];
    endfunction

    function automatic logic [6:0] group_negations(input int group, input logic imaginary);
        logic [6:0] count;
        count = '0;
        for (int slot = 0; slot < MF_TAPS_PER_CYCLE; slot++) begin
            if (imaginary ? tap_imag_negated(6'(group * MF_TAPS_PER_CYCLE + slot))
                          : tap_real_negated(6'(group * MF_TAPS_PER_CYCLE + slot))) begin
                count = count + 7'd1;
            end
        end
        return count;
    endfunction

    // ------------------------------------------------------------------------
    // Search control
    // ------------------------------------------------------------------------
    logic       searching;
    logic [1:0] target_count;
    logic       parity_seen;
    logic       start;
    logic       new_sample;
    logic       shift;
    logic [8:0] sample_offset;
    logic       finishing;

    assign start      = (detect_count != ltf_done_count)
                      & (~searching | (detect_count != target_count));
    assign new_sample = sample_parity != parity_seen;
    assign shift      = start | (searching & new_sample);

    // ------------------------------------------------------------------------
    // Window of the last 64 samples as a and b, tap 63 the newest
    // ------------------------------------------------------------------------
    logic signed [12:0] window_sum  [64];
    logic signed [12:0] window_diff [64];

    always_ff @(posedge clk_mf) begin
        if (shift) begin
            for (int tap = 0; tap < 63; tap++) begin
                window_sum[tap]  <= window_sum[tap+1];
                window_diff[tap] <= window_diff[tap+1];
            end
            window_sum[63]  <= 13'(signed'(sample_i)) + 13'(signed'(sample_q));
            window_diff[63] <= 13'(signed'(sample_i)) - 13'(signed'(sample_q));
        end
    end

    // ------------------------------------------------------------------------
    // Stage A: MF_TAPS_PER_CYCLE taps a cycle, 64 / MF_TAPS_PER_CYCLE groups
    // ------------------------------------------------------------------------
    // The groups of a sample are read in the cycles after its shift. Samples
    // are at least four cycles apart, so the last group at 16 taps is read
    // in the cycle that ends with the next shift and no sample is held.
    logic [1:0]          group;
    logic                group_busy;
    logic signed [12:0]  real_term [MF_TAPS_PER_CYCLE];
    logic signed [12:0]  imag_term [MF_TAPS_PER_CYCLE];
    logic        [6:0]   real_negations;
    logic        [6:0]   imag_negations;
    logic signed [19:0]  real_group_sum;
    logic signed [19:0]  imag_group_sum;

    always_comb begin
        real_negations = '0;
        imag_negations = '0;
        for (int slot = 0; slot < MF_TAPS_PER_CYCLE; slot++) begin
            real_term[slot] = '0;
            imag_term[slot] = '0;
        end
        for (int select = 0; select < GROUPS; select++) begin
            if (GROUPS == 1 || group == 2'(select)) begin
                real_negations = group_negations(select, 1'b0);
                imag_negations = group_negations(select, 1'b1);
                for (int slot = 0; slot < MF_TAPS_PER_CYCLE; slot++) begin
                    automatic logic [5:0] tap = 6'(select * MF_TAPS_PER_CYCLE + slot);
                    if (tap_real_uses_sum(tap)) begin
                        real_term[slot] = window_sum[tap]  ^ {13{tap_real_negated(tap)}};
                        imag_term[slot] = window_diff[tap] ^ {13{tap_imag_negated(tap)}};
                    end else begin
                        real_term[slot] = window_diff[tap] ^ {13{tap_real_negated(tap)}};
                        imag_term[slot] = window_sum[tap]  ^ {13{tap_imag_negated(tap)}};
                    end
                end
            end
        end
    end

    always_comb begin
        real_group_sum = 20'(real_negations);
        imag_group_sum = 20'(imag_negations);
        for (int slot = 0; slot < MF_TAPS_PER_CYCLE; slot++) begin
            real_group_sum = real_group_sum + 20'(real_term[slot]);
            imag_group_sum = imag_group_sum + 20'(imag_term[slot]);
        end
    end

    logic signed [19:0] partial_real;
    logic signed [19:0] partial_imag;
    logic               partial_valid;
    logic               partial_first;
    logic               partial_last;
    logic [8:0]         partial_offset;

    always_ff @(posedge clk_mf) begin
        partial_real   <= real_group_sum;
        partial_imag   <= imag_group_sum;
        partial_first  <= group == 2'd0;
        partial_last   <= group == 2'(GROUPS - 1);
        partial_offset <= sample_offset;
    end

    // ------------------------------------------------------------------------
    // Stage B: filter output y
    // ------------------------------------------------------------------------
    logic signed [19:0] filter_real;
    logic signed [19:0] filter_imag;
    logic               filter_valid;
    logic [8:0]         filter_offset;

    always_ff @(posedge clk_mf) begin
        if (partial_valid) begin
            filter_real   <= (partial_first ? 20'sd0 : filter_real) + partial_real;
            filter_imag   <= (partial_first ? 20'sd0 : filter_imag) + partial_imag;
            filter_offset <= partial_offset;
        end
    end

    // ------------------------------------------------------------------------
    // Stages C1 to C3: m = max + floor(min / 4) + floor(min / 8)
    // ------------------------------------------------------------------------
    // |Re y| and |Im y| are at most 262,112, so 18 bits hold them and the
    // 20-bit negation never wraps. y holds for at least four cycles, so the
    // three stages load on every edge and their valid bits mark the sample.
    logic [19:0] negated_real;
    logic [19:0] negated_imag;
    logic [17:0] absolute_real;
    logic [17:0] absolute_imag;
    logic        absolute_valid;
    logic [8:0]  absolute_offset;
    logic [17:0] larger;
    logic [17:0] smaller;
    logic        ordered_valid;
    logic [8:0]  ordered_offset;
    logic [18:0] magnitude;
    logic        magnitude_valid;
    logic [8:0]  magnitude_offset;

    assign negated_real = -filter_real;
    assign negated_imag = -filter_imag;

    always_ff @(posedge clk_mf) begin
        absolute_real   <= filter_real[19] ? negated_real[17:0] : filter_real[17:0];
        absolute_imag   <= filter_imag[19] ? negated_imag[17:0] : filter_imag[17:0];
        absolute_offset <= filter_offset;

        if (absolute_real >= absolute_imag) begin
            larger  <= absolute_real;
            smaller <= absolute_imag;
        end else begin
            larger  <= absolute_imag;
            smaller <= absolute_real;
        end
        ordered_offset <= absolute_offset;

        magnitude        <= 19'(larger) + 19'(smaller[17:2]) + 19'(smaller[17:3]);
        magnitude_offset <= ordered_offset;
    end

    // ------------------------------------------------------------------------
    // Stage D: q = 2 min(m(n), m(n-64)), largest q and its offset
    // ------------------------------------------------------------------------
    logic [18:0] magnitude_history [64];
    logic [18:0] pair_smaller;
    logic [19:0] pair_value;
    logic        pair_in_window;
    logic [19:0] peak_value;
    logic [8:0]  peak_offset;

    assign pair_smaller   = (magnitude < magnitude_history[63]) ? magnitude : magnitude_history[63];
    assign pair_value     = {pair_smaller, 1'b0};
    assign pair_in_window = (magnitude_offset >= Q_VALID_OFFSET) && (magnitude_offset <= LAST_OFFSET);

    always_ff @(posedge clk_mf) begin
        if (magnitude_valid) begin
            magnitude_history[0] <= magnitude;
            for (int index = 1; index < 64; index++) begin
                magnitude_history[index] <= magnitude_history[index-1];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Control registers
    // ------------------------------------------------------------------------
    always_ff @(posedge clk_mf or negedge rst_n) begin
        if (!rst_n) begin
            searching       <= 1'b0;
            target_count    <= '0;
            ltf_done_count  <= '0;
            parity_seen     <= 1'b0;
            sample_offset   <= '0;
            group           <= '0;
            group_busy      <= 1'b0;
            partial_valid   <= 1'b0;
            filter_valid    <= 1'b0;
            absolute_valid  <= 1'b0;
            ordered_valid   <= 1'b0;
            magnitude_valid <= 1'b0;
            peak_value      <= '0;
            peak_offset     <= '0;
            finishing       <= 1'b0;
        end else begin
            parity_seen     <= sample_parity;
            partial_valid   <= group_busy & ~start;
            filter_valid    <= partial_valid & partial_last & ~start;
            absolute_valid  <= filter_valid & ~start
                             & (filter_offset >= Y_VALID_OFFSET) & (filter_offset <= LAST_OFFSET);
            ordered_valid   <= absolute_valid & ~start;
            magnitude_valid <= ordered_valid & ~start;

            if (shift) begin
                group      <= '0;
                group_busy <= 1'b1;
            end else if (group_busy) begin
                group      <= group + 2'd1;
                group_busy <= group != 2'(GROUPS - 1);
            end

            if (start) begin
                searching     <= 1'b1;
                target_count  <= detect_count;
                sample_offset <= FIRST_OFFSET;
                peak_value    <= '0;
                peak_offset   <= '0;
                finishing     <= 1'b0;
            end else begin
                if (shift) begin
                    sample_offset <= sample_offset + 9'd1;
                end
                if (magnitude_valid && pair_in_window && pair_value > peak_value) begin
                    peak_value  <= pair_value;
                    peak_offset <= magnitude_offset;
                end
                finishing <= searching & magnitude_valid & (magnitude_offset == LAST_OFFSET);
                if (finishing) begin
                    searching      <= 1'b0;
                    ltf_done_count <= target_count;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Results, no reset
    // ------------------------------------------------------------------------
    always_ff @(posedge clk_mf) begin
        if (finishing && !start) begin
            ltf_valid       <= (peak_value >= {cfg_ltf_min, 4'd0}) && (peak_offset <= LAST_VALID);
            ltf_peak_offset <= peak_offset;
        end
    end

endmodule
