// ----------------------------------------------------------------------------
// stf_detector.sv : STF autocorrelation packet detector
// ----------------------------------------------------------------------------
module stf_detector (
    input  logic        clk_sample,
    input  logic        clk_detector,
    input  logic        rst_n,
    input  logic        detector_second,
    input  logic [11:0] sample_i,
    input  logic [11:0] sample_q,
    input  logic        detect_enable,
    input  logic [7:0]  cfg_threshold,
    input  logic [7:0]  cfg_hold,
    input  logic [19:0] cfg_power_min,
    output logic [1:0]  detect_count,
    output logic [1:0]  matched_detect_count,
    output logic [19:0] cfo_coarse
);

    // ------------------------------------------------------------------------
    // Sample history, r(n-1) in entry 0 to r(n-47) in entry 46
    // ------------------------------------------------------------------------
    logic signed [11:0] history_i [47];
    logic signed [11:0] history_q [47];

    // Reset keeps the running sums consistent with the window contents.
    always_ff @(posedge clk_sample or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < 47; index++) begin
                history_i[index] <= '0;
                history_q[index] <= '0;
            end
        end else begin
            history_i[0] <= sample_i;
            history_q[0] <= sample_q;
            for (int index = 1; index < 47; index++) begin
                history_i[index] <= history_i[index-1];
                history_q[index] <= history_q[index-1];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Leaving terms, one sample ahead
    // ------------------------------------------------------------------------
    // r(n-32) conj(r(n-48)) and |r(n-32)|^2 leave the windows with sample n.
    // They are formed while sample n-1 is current, from entries 30 and 46.
    logic signed [11:0] old_i;
    logic signed [11:0] old_q;
    logic signed [11:0] old_lag_i;
    logic signed [11:0] old_lag_q;
    logic signed [24:0] old_corr_re;
    logic signed [24:0] old_corr_im;
    logic signed [24:0] old_power;

    assign old_i     = history_i[30];
    assign old_q     = history_q[30];
    assign old_lag_i = history_i[46];
    assign old_lag_q = history_q[46];

    always_ff @(posedge clk_sample or negedge rst_n) begin
        if (!rst_n) begin
            old_corr_re <= '0;
            old_corr_im <= '0;
            old_power   <= '0;
        end else begin
            old_corr_re <= 25'(old_i * old_lag_i) + 25'(old_q * old_lag_q);
            old_corr_im <= 25'(old_q * old_lag_i) - 25'(old_i * old_lag_q);
            old_power   <= 25'(old_i * old_i) + 25'(old_q * old_q);
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1: window updates of sample n
    // ------------------------------------------------------------------------
    logic signed [11:0] lag_i;
    logic signed [11:0] lag_q;
    logic signed [25:0] corr_re_delta;
    logic signed [25:0] corr_im_delta;
    logic signed [24:0] power_delta;

    assign lag_i = history_i[15];
    assign lag_q = history_q[15];

    // Stage 1 loads on the second detector edge after the sample edge, two
    // cycles after its inputs change (a multicycle path in the constraints).
    // The third edge clears it, so that stage 2 adds nothing on the next
    // sample's second edge.
    always_ff @(posedge clk_detector or negedge rst_n) begin
        if (!rst_n) begin
            corr_re_delta <= '0;
            corr_im_delta <= '0;
            power_delta   <= '0;
        end else if (detector_second) begin
            corr_re_delta <= '0;
            corr_im_delta <= '0;
            power_delta   <= '0;
        end else begin
            corr_re_delta <= 26'(signed'(sample_i) * lag_i) + 26'(signed'(sample_q) * lag_q)
                           - 26'(old_corr_re);
            corr_im_delta <= 26'(signed'(sample_q) * lag_i) - 26'(signed'(sample_i) * lag_q)
                           - 26'(old_corr_im);
            power_delta   <= 25'(signed'(sample_i) * signed'(sample_i))
                           + 25'(signed'(sample_q) * signed'(sample_q))
                           - old_power;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: window sums C(n), P(n) and THRESHOLD * P(n)
    // ------------------------------------------------------------------------
    logic signed [29:0] corr_re;
    logic signed [29:0] corr_im;
    logic signed [29:0] power;
    logic signed [29:0] power_next;
    logic        [7:0]  threshold_taken;
    logic        [7:0]  threshold_used;
    logic        [35:0] threshold_power;
    logic               power_met;

    assign power_next = power + 30'(power_delta);

    // THRESHOLD and POWER_MIN are taken on the third edge only, and the
    // second edge multiplies by the copy taken then. A re-arm's copy of the
    // configuration thus cannot change a decision that the writer, the
    // CORDIC and gate_control have already taken.
    assign threshold_used = detector_second ? cfg_threshold : threshold_taken;

    always_ff @(posedge clk_detector or negedge rst_n) begin
        if (!rst_n) begin
            corr_re         <= '0;
            corr_im         <= '0;
            power           <= '0;
            threshold_power <= '0;
            threshold_taken <= '0;
            power_met       <= 1'b0;
        end else begin
            corr_re         <= corr_re + 30'(corr_re_delta);
            corr_im         <= corr_im + 30'(corr_im_delta);
            power           <= power_next;
            threshold_power <= 36'(threshold_used) * 36'(unsigned'(power_next[28:0]));
            if (detector_second) begin
                threshold_taken <= cfg_threshold;
                power_met       <= power_next[28:8] >= {1'b0, cfg_power_min};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Threshold test of sample n, combinational into detect_count
    // ------------------------------------------------------------------------
    // M = max + floor(min / 2) is the larger of |Re C| + floor(|Im C| / 2) and
    // |Im C| + floor(|Re C| / 2), so 256 M >= THRESHOLD P holds when either
    // sum reaches THRESHOLD P, and no compare of the magnitudes is needed.
    logic [28:0] re_magnitude;
    logic [28:0] im_magnitude;
    logic [37:0] re_major;
    logic [37:0] im_major;
    logic        threshold_met;
    logic        sample_met;

    assign re_magnitude = 29'(corr_re[29] ? -corr_re : corr_re);
    assign im_magnitude = 29'(corr_im[29] ? -corr_im : corr_im);

    assign re_major = {1'b0, re_magnitude, 8'd0} + {2'b0, im_magnitude[28:1], 8'd0};
    assign im_major = {1'b0, im_magnitude, 8'd0} + {2'b0, re_magnitude[28:1], 8'd0};

    assign threshold_met = (re_major >= {2'b0, threshold_power})
                         | (im_major >= {2'b0, threshold_power});
    assign sample_met    = threshold_met & power_met;

    // ------------------------------------------------------------------------
    // Run of HOLD samples, detect count
    // ------------------------------------------------------------------------
    // The run and the count load on the third detector edge, with the
    // decision on the previous sample. run_ready says that the run, with
    // sample n, reaches HOLD if sample n meets the threshold. enable_seen
    // keeps the decision steady until detect_total has taken it, although
    // the writer drops detect_enable on the next sample edge.
    logic       enable_seen;
    logic [7:0] run_length;
    logic [7:0] run_next;
    logic       run_ready;
    logic [7:0] hold_samples;
    logic       detect_now;
    logic [1:0] detect_total;

    assign hold_samples = (cfg_hold == 8'd0) ? 8'd1 : cfg_hold;
    assign detect_now   = enable_seen & sample_met & run_ready;
    assign detect_count = detect_total + {1'b0, detect_now};

    always_comb begin
        if (!sample_met) begin
            run_next = 8'd0;
        end else if (run_length == 8'hFF) begin
            run_next = run_length;
        end else begin
            run_next = run_length + 8'd1;
        end
    end

    always_ff @(posedge clk_detector or negedge rst_n) begin
        if (!rst_n) begin
            detect_total <= '0;
            enable_seen  <= 1'b0;
            run_length   <= '0;
            run_ready    <= 1'b0;
        end else if (detector_second) begin
            detect_total <= detect_count;
            enable_seen  <= detect_enable;
            run_length   <= run_next;
            run_ready    <= (9'(run_next) + 9'd1) >= 9'(hold_samples);
        end
    end

    // ------------------------------------------------------------------------
    // Detect count for the matched filter, two sample edges later
    // ------------------------------------------------------------------------
    logic [1:0] detect_copy;

    always_ff @(posedge clk_sample or negedge rst_n) begin
        if (!rst_n) begin
            detect_copy          <= '0;
            matched_detect_count <= '0;
        end else begin
            detect_copy          <= detect_count;
            matched_detect_count <= detect_copy;
        end
    end

    // ------------------------------------------------------------------------
    // Coarse CFO from the angle of C at the trigger sample
    // ------------------------------------------------------------------------
    stf_detector_cordic u_cordic (
        .clk_sample (clk_sample),
        .rst_n      (rst_n),
        .start      (detect_now),
        .corr_re    (corr_re),
        .corr_im    (corr_im),
        .cfo_coarse (cfo_coarse)
    );

endmodule
