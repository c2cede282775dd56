// ----------------------------------------------------------------------------
// joint_estimator_tb.sv : unit testbench of the joint estimator and store
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module joint_estimator_tb;

    localparam real PI   = 3.14159265358979323846;
    localparam real TURN = 1048576.0;

    // ------------------------------------------------------------------------
    // Clock branches as gate_control drives them
    // ------------------------------------------------------------------------
    logic clk             = 1'b0;
    logic rst_n           = 1'b0;
    logic analysis_active = 1'b0;
    logic analysis_enable;
    logic store_enable;
    logic clk_analysis;
    logic clk_store;

    always #6.25 clk = ~clk;

    logic        bin_valid;
    logic [15:0] bin_i;
    logic [15:0] bin_q;
    logic [5:0]  bin_index;
    logic [1:0]  bin_kind;
    logic [5:0]  bin_symbol;
    logic        bin_pass;
    logic [5:0]  data_symbols;
    logic [11:0] ltf_start;
    logic        solve_request;
    logic        solve_done;
    logic [19:0] cfo_residual;
    logic [19:0] phase_common;
    logic [19:0] timing_slope;
    logic [31:0] sfo_slope;
    logic [4:0]  recip_exp;
    logic        equalizer_read_enable;
    logic [7:0]  equalizer_read_address;
    logic [31:0] equalizer_read_data;
    logic        store_read_request;
    logic [7:0]  store_read_address;
    logic [31:0] store_read_data;
    logic        store_read_ack;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            analysis_enable <= 1'b0;
            store_enable    <= 1'b0;
        end else begin
            analysis_enable <= analysis_active;
            store_enable    <= analysis_active || (store_read_request != store_read_ack);
        end
    end

    clock_gate u_analysis_gate (
        .clk         (clk),
        .enable      (analysis_enable),
        .test_enable (1'b0),
        .gated_clk   (clk_analysis)
    );

    clock_gate u_store_gate (
        .clk         (clk),
        .enable      (store_enable),
        .test_enable (1'b0),
        .gated_clk   (clk_store)
    );

    joint_estimator dut (.*);

    int cycle  = 0;
    int errors = 0;

    always @(posedge clk) cycle++;

    // ------------------------------------------------------------------------
    // Random numbers, the same in every simulator
    // ------------------------------------------------------------------------
    int unsigned seed = 32'h2468_ace1;

    function automatic int unsigned random_word();
        seed = seed * 32'd1664525 + 32'd1013904223;
        return seed;
    endfunction

    function automatic real random_unit();
        return real'(random_word() >> 8) / 16777216.0;
    endfunction

    function automatic int round_real(input real value);
        return (value >= 0.0) ? int'($floor(value + 0.5)) : -int'($floor(-value + 0.5));
    endfunction

    function automatic int clamp16(input int value);
        return (value > 32767) ? 32767 : ((value < -32768) ? -32768 : value);
    endfunction

    function automatic real absolute(input real value);
        return (value < 0.0) ? -value : value;
    endfunction

    // signed rational p / q, q > 0, rounded half away from zero
    function automatic longint round_ratio(input longint p, input longint q);
        longint magnitude;
        magnitude = (p < 0) ? -p : p;
        magnitude = (2 * magnitude + q) / (2 * q);
        return (p < 0) ? -magnitude : magnitude;
    endfunction

    // ------------------------------------------------------------------------
    // 802.11a: LTF values, pilot subcarriers and pilot polarity
    // ------------------------------------------------------------------------
    int ltf [53] = '{1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1, 1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1,
                     0, 1, -1, -1, 1, 1, -1, 1, -1, 1, -1, -1, -1, -1, -1, 1, 1, -1, -1, 1, -1, 1, -1, 1,
                     1, 1, 1};
    int pilot_bin [4]    = '{11, 25, 39, 53};
    int pilot_weight [4] = '{-21, -7, 7, 21};
    int pilot_value [4]  = '{1, 1, 1, -1};
    int polarity [127];

    // first 16 values of the standard's sequence, to check the generator
    int polarity_start [16] = '{1, 1, 1, 1, -1, -1, -1, 1, -1, -1, -1, -1, 1, 1, -1, 1};

    function automatic int ltf_value(input int bin);
        return (bin >= 6 && bin <= 58) ? ltf[bin - 6] : 0;
    endfunction

    function automatic bit data_bin(input int bin);
        return bin >= 6 && bin <= 58 && bin != 11 && bin != 25 && bin != 32 && bin != 39 && bin != 53;
    endfunction

    task automatic make_polarity();
        logic [7:1] state;
        state = 7'h7F;
        for (int index = 0; index < 127; index++) begin
            logic out;
            out             = state[7] ^ state[4];
            state           = {state[6:1], out};
            polarity[index] = out ? -1 : 1;
        end
        for (int index = 0; index < 16; index++) begin
            if (polarity[index] != polarity_start[index]) begin
                errors++;
                $display("ERROR bench polarity %0d", index);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Capture model
    // ------------------------------------------------------------------------
    real    channel_i [64];
    real    channel_q [64];
    int     ltf1_i [64];
    int     ltf1_q [64];
    int     ltf2_i [64];
    int     ltf2_q [64];
    int     symbol_i [48][64];
    int     symbol_q [48][64];
    logic [31:0] expected_store [256];
    int     expected_exponent;
    real    tolerance_worst;
    real    model_worst;
    real    true_phi;
    real    true_omega;
    real    true_alpha;
    real    true_beta;

    // true unwrapped pilot phase in turns
    function automatic real true_theta(input int symbol, input int pilot);
        return true_phi + true_omega * symbol
             + pilot_weight[pilot] * (true_alpha + true_beta * symbol);
    endfunction

    task automatic make_capture(input int symbols, input real gain_low, input real gain_high,
                                input int noise, input bit edges);
        for (int bin = 0; bin < 64; bin++) begin
            real magnitude;
            real angle;
            magnitude       = gain_low + (gain_high - gain_low) * random_unit();
            angle           = 2.0 * PI * random_unit();
            channel_i[bin]  = magnitude * $cos(angle);
            channel_q[bin]  = magnitude * $sin(angle);
            ltf1_i[bin]     = clamp16(round_real(channel_i[bin] * ltf_value(bin)) + int'(random_word() % (2 * noise + 1)) - noise);
            ltf1_q[bin]     = clamp16(round_real(channel_q[bin] * ltf_value(bin)) + int'(random_word() % (2 * noise + 1)) - noise);
            ltf2_i[bin]     = clamp16(round_real(channel_i[bin] * ltf_value(bin)) + int'(random_word() % (2 * noise + 1)) - noise);
            ltf2_q[bin]     = clamp16(round_real(channel_q[bin] * ltf_value(bin)) + int'(random_word() % (2 * noise + 1)) - noise);
        end
        // H saturating at +32768 (L = -1), H = 0, and H too small to invert
        if (edges) begin
            ltf1_i[8]  = -32768;
            ltf1_q[8]  = -32768;
            ltf2_i[8]  = -32768;
            ltf2_q[8]  = -32768;
            ltf1_i[9]  = 0;
            ltf1_q[9]  = 0;
            ltf2_i[9]  = 0;
            ltf2_q[9]  = 0;
            ltf1_i[10] = 1;
            ltf1_q[10] = 0;
            ltf2_i[10] = 0;
            ltf2_q[10] = -1;
        end
        for (int symbol = 0; symbol < symbols; symbol++) begin
            for (int bin = 0; bin < 64; bin++) begin
                real value_i;
                real value_q;
                value_i = ((random_word() & 1) != 0) ? 0.7071 : -0.7071;
                value_q = ((random_word() & 1) != 0) ? 0.7071 : -0.7071;
                for (int pilot = 0; pilot < 4; pilot++) begin
                    if (bin == pilot_bin[pilot]) begin
                        real angle;
                        angle   = 2.0 * PI * true_theta(symbol, pilot);
                        value_i = pilot_value[pilot] * polarity[symbol] * $cos(angle);
                        value_q = pilot_value[pilot] * polarity[symbol] * $sin(angle);
                    end
                end
                symbol_i[symbol][bin] = clamp16(round_real(channel_i[bin] * value_i - channel_q[bin] * value_q));
                symbol_q[symbol][bin] = clamp16(round_real(channel_i[bin] * value_q + channel_q[bin] * value_i));
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Expected store words from the specification
    // ------------------------------------------------------------------------
    int h_i [64];
    int h_q [64];

    // round(2^E / H), halves away from zero, each part saturated to 32767
    function automatic int reciprocal_part(input int part, input longint power, input int exponent);
        longint magnitude;
        longint quotient;
        magnitude = (part < 0) ? -longint'(part) : longint'(part);
        quotient  = (magnitude <<< (exponent + 1)) / power;
        quotient  = (quotient + 1) >>> 1;
        if (quotient > 32767) quotient = 32767;
        return (part < 0) ? -int'(quotient) : int'(quotient);
    endfunction

    // max(|I|, |Q|) + min(|I|, |Q|) / 2
    function automatic int bin_magnitude(input int value_i, input int value_q);
        int magnitude_i;
        int magnitude_q;
        magnitude_i = (value_i < 0) ? -value_i : value_i;
        magnitude_q = (value_q < 0) ? -value_q : value_q;
        return (magnitude_i > magnitude_q) ? magnitude_i + magnitude_q / 2 : magnitude_q + magnitude_i / 2;
    endfunction

    task automatic make_expected_store();
        longint total;
        int     leading;
        for (int bin = 0; bin < 64; bin++) begin
            int sum_i;
            int sum_q;
            sum_i = ltf1_i[bin] + ltf2_i[bin];
            sum_q = ltf1_q[bin] + ltf2_q[bin];
            // (L (Y1 + Y2) + 1) / 2, floored, saturated
            h_i[bin] = ltf_value(bin) * sum_i + 1;
            h_q[bin] = ltf_value(bin) * sum_q + 1;
            h_i[bin] = (ltf_value(bin) == 0) ? 0 : clamp16(int'($floor(real'(h_i[bin]) / 2.0)));
            h_q[bin] = (ltf_value(bin) == 0) ? 0 : clamp16(int'($floor(real'(h_q[bin]) / 2.0)));
        end
        // E from the magnitudes of both LTF bodies over the used bins
        total = 0;
        for (int bin = 0; bin < 64; bin++) begin
            if (ltf_value(bin) != 0) begin
                total += longint'(bin_magnitude(ltf1_i[bin], ltf1_q[bin]) + bin_magnitude(ltf2_i[bin], ltf2_q[bin]));
            end
        end
        leading = 0;
        for (int bit_index = 0; bit_index < 40; bit_index++) begin
            if (total >= (64'd1 << bit_index)) leading = bit_index;
        end
        expected_exponent = (leading + 5 < 13) ? 13 : leading + 5;
        for (int bin = 0; bin < 64; bin++) begin
            if (data_bin(bin)) begin
                longint power;
                power = longint'(h_i[bin]) * h_i[bin] + longint'(h_q[bin]) * h_q[bin];
                if (power == 0) begin
                    expected_store[bin] = 32'd0;
                end else begin
                    expected_store[bin] = {16'(reciprocal_part(h_i[bin], power, expected_exponent)),
                                           16'(reciprocal_part(-h_q[bin], power, expected_exponent))};
                end
            end else begin
                expected_store[bin] = {16'(h_i[bin]), 16'(h_q[bin])};
            end
        end
        // LTF 1 stays parked where no pilot record lands
        for (int word = 64; word < 128; word++) begin
            expected_store[word] = {16'(ltf1_i[word - 64]), 16'(ltf1_q[word - 64])};
        end
    endtask

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    task automatic drive_bin(input int value_i, input int value_q, input int index, input int kind,
                             input int symbol, input bit pass);
        @(negedge clk);
        bin_valid  = 1'b1;
        bin_i      = 16'(value_i);
        bin_q      = 16'(value_q);
        bin_index  = 6'(index);
        bin_kind   = 2'(kind);
        bin_symbol = 6'(symbol);
        bin_pass   = pass;
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) begin
            @(negedge clk);
            bin_valid = 1'b0;
            bin_i     = 16'(random_word());
            bin_q     = 16'(random_word());
            bin_index = 6'(random_word());
            bin_kind  = 2'(random_word());
        end
    endtask

    int last_bin_cycle;
    int ltf_end_cycle;
    int recip_cycle;
    int worst_recip_cycles;
    bit pass2_traffic = 1'b0;
    int traffic_bin   = 0;

    always @(negedge clk) begin
        if (pass2_traffic) begin
            bin_valid   = 1'b1;
            bin_i       = 16'(random_word());
            bin_q       = 16'(random_word());
            bin_index   = 6'(traffic_bin);
            bin_kind    = 2'd2;
            bin_symbol  = 6'(traffic_bin / 64);
            bin_pass    = 1'b1;
            traffic_bin = (traffic_bin + 1) % 4096;
        end
    end

    task automatic drive_pass1(input int symbols);
        for (int bin = 0; bin < 64; bin++) drive_bin(ltf1_i[bin], ltf1_q[bin], bin, 0, 0, 1'b0);
        recip_cycle = -1;
        for (int bin = 0; bin < 64; bin++) drive_bin(ltf2_i[bin], ltf2_q[bin], bin, 1, 0, 1'b0);
        ltf_end_cycle = cycle;
        for (int symbol = 0; symbol < symbols; symbol++) begin
            for (int bin = 0; bin < 64; bin++) begin
                drive_bin(symbol_i[symbol][bin], symbol_q[symbol][bin], bin, 2, symbol, 1'b0);
            end
        end
        last_bin_cycle = cycle;
    endtask

    // ------------------------------------------------------------------------
    // APB store read, level request and acknowledge
    // ------------------------------------------------------------------------
    task automatic store_read(input int word, output logic [31:0] data);
        int waited;
        @(negedge clk);
        store_read_address = 8'(word);
        store_read_request = 1'b1;
        waited = 0;
        while (!store_read_ack) begin
            @(negedge clk);
            waited++;
            if (waited > 20) begin
                errors++;
                $display("ERROR no acknowledge for store word %0d", word);
                break;
            end
        end
        data = store_read_data;
        store_read_request = 1'b0;
        waited = 0;
        while (store_read_ack) begin
            @(negedge clk);
            waited++;
            if (waited > 20) begin
                errors++;
                $display("ERROR acknowledge of store word %0d stays high", word);
                break;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Solve reference: the normal equations of the least-squares model
    // ------------------------------------------------------------------------
    logic [31:0] read_store [256];

    task automatic check_solve(input int symbols, input int start);
        longint a0;
        longint a1;
        longint b0;
        longint b1;
        longint n;
        longint s1;
        longint s2;
        longint d;
        longint phi2;
        longint cfo;
        longint alpha;
        longint beta;
        longint centre;
        logic [19:0] expected_common;
        real    real_value;
        a0 = 0;
        a1 = 0;
        b0 = 0;
        b1 = 0;
        for (int symbol = 0; symbol < symbols; symbol++) begin
            for (int pilot = 0; pilot < 4; pilot++) begin
                longint theta;
                theta = longint'($signed(read_store[64 + 4 * symbol + pilot][27:0]));
                a0 += theta;
                a1 += symbol * theta;
                b0 += pilot_weight[pilot] * theta;
                b1 += symbol * pilot_weight[pilot] * theta;
            end
        end
        n  = longint'(symbols);
        s1 = n * (n - 1) / 2;
        s2 = (n - 1) * n * (2 * n - 1) / 6;
        d  = n * s2 - s1 * s1;
        // phi in 2^-21 turn, CFO = omega / 80, beta in 2^-28 turn
        phi2   = round_ratio(s2 * a0 - s1 * a1, 2 * d);
        cfo    = round_ratio(n * a1 - s1 * a0, 320 * d);
        alpha  = round_ratio(s2 * b0 - s1 * b1, 980 * d);
        beta   = round_ratio(256 * (n * b1 - s1 * b0), 980 * d);
        centre = 2 * (longint'(start) + 140) + 63;
        expected_common = 20'((phi2 - 64'(20'(cfo)) * centre + 1) >>> 1);
        if (cfo_residual != 20'(cfo)) begin
            errors++;
            $display("ERROR cfo_residual %0d, expected %0d", $signed(cfo_residual), cfo);
        end
        if (timing_slope != 20'(alpha)) begin
            errors++;
            $display("ERROR timing_slope %0d, expected %0d", $signed(timing_slope), alpha);
        end
        if (sfo_slope != 32'(beta)) begin
            errors++;
            $display("ERROR sfo_slope %0d, expected %0d", $signed(sfo_slope), beta);
        end
        if (phase_common != expected_common) begin
            errors++;
            $display("ERROR phase_common %0d, expected %0d", phase_common, expected_common);
        end

        // Against the parameters of the capture: the estimates are weighted
        // sums of the records, each within tolerance_worst of its angle.
        real_value = true_omega / 80.0 * TURN;
        if (absolute(real'($signed(cfo_residual)) - real_value) > 1.0 + tolerance_worst / 40.0) begin
            errors++;
            $display("ERROR cfo_residual %0d, capture %0.1f", $signed(cfo_residual), real_value);
        end
        real_value = true_alpha * TURN;
        if (absolute(real'($signed(timing_slope)) - real_value) > 1.0 + tolerance_worst / 5.0) begin
            errors++;
            $display("ERROR timing_slope %0d, capture %0.1f", $signed(timing_slope), real_value);
        end
        real_value = true_beta * TURN * 256.0;
        if (absolute(real'($signed(sfo_slope)) - real_value) > 1.0 + 30.0 * tolerance_worst) begin
            errors++;
            $display("ERROR sfo_slope %0d, capture %0.1f", $signed(sfo_slope), real_value);
        end
        // phase left after the derotator's correction from the window centre
        real_value = true_phi * TURN - real'($signed(cfo_residual)) * (real'(start + 140) + 31.5);
        real_value = real_value - TURN * $floor(real_value / TURN);
        real_value = real'(phase_common) - real_value;
        real_value = real_value - TURN * $floor(real_value / TURN + 0.5);
        if (absolute(real_value) > 1.0 + 2.0 * tolerance_worst) begin
            errors++;
            $display("ERROR phase_common %0d is %0.1f from the capture", phase_common, real_value);
        end
        $display("solve: cfo_residual %0d, phase_common %0d, timing_slope %0d, sfo_slope %0d",
                 $signed(cfo_residual), phase_common, $signed(timing_slope), $signed(sfo_slope));
    endtask

    // ------------------------------------------------------------------------
    // Pilot records against the angle of Y conj(H) P p(s)
    // ------------------------------------------------------------------------
    real worst_record;

    task automatic check_records(input int symbols);
        real previous [4];
        for (int symbol = 0; symbol < symbols; symbol++) begin
            for (int pilot = 0; pilot < 4; pilot++) begin
                int  bin;
                real product_i;
                real product_q;
                real angle;
                real actual;
                real tolerance;
                real model_step;
                bin = pilot_bin[pilot];
                product_i = real'(symbol_i[symbol][bin]) * h_i[bin] + real'(symbol_q[symbol][bin]) * h_q[bin];
                product_q = real'(symbol_q[symbol][bin]) * h_i[bin] - real'(symbol_i[symbol][bin]) * h_q[bin];
                product_i = product_i * pilot_value[pilot] * polarity[symbol];
                product_q = product_q * pilot_value[pilot] * polarity[symbol];
                angle = $atan2(product_q, product_i) / (2.0 * PI) * TURN;
                // unwrap: symbol 0 across its pilots, later symbols per pilot
                if (symbol > 0 || pilot > 0) begin
                    real step;
                    real reference;
                    reference = (symbol > 0) ? previous[pilot] : previous[pilot - 1];
                    step      = angle - reference;
                    step      = step - TURN * $floor(step / TURN + 0.5);
                    angle     = reference + step;
                end
                previous[pilot] = angle;
                // the integer Y and H stand off the model by their rounding
                model_step = angle - true_theta(symbol, pilot) * TURN;
                model_step = model_step - TURN * $floor(model_step / TURN + 0.5);
                if (absolute(model_step) > model_worst) model_worst = absolute(model_step);
                actual = real'($signed(read_store[64 + 4 * symbol + pilot]));
                // Two CORDIC angles, each within 5 units of the last iteration,
                // 3 of truncation below the guard bits and 0.5 of rounding.
                tolerance   = 17.0;
                if (absolute(actual - angle) / tolerance > worst_record) worst_record = absolute(actual - angle) / tolerance;
                if (absolute(actual - angle) > tolerance) begin
                    errors++;
                    $display("ERROR record %0d pilot %0d: %0.0f, reference %0.1f, tolerance %0.1f",
                             symbol, pilot, actual, angle, tolerance);
                end
                if (read_store[64 + 4 * symbol + pilot][31:28] != {4{read_store[64 + 4 * symbol + pilot][27]}}) begin
                    errors++;
                    $display("ERROR record %0d pilot %0d not sign-extended", symbol, pilot);
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Equalizer reads in pass 2: address on edge t, word from edge t + 3
    // ------------------------------------------------------------------------
    task automatic check_equalizer_reads();
        int          words [8] = '{6, 7, 31, 33, 58, 11, 32, 6};
        logic [31:0] before_read;
        for (int read = 0; read < 8; read++) begin
            // as if registered by the equalizer on edge t
            @(negedge clk);
            before_read            = equalizer_read_data;
            equalizer_read_enable  = 1'b1;
            equalizer_read_address = 8'(words[read]);
            @(negedge clk);
            equalizer_read_enable  = 1'b0;
            equalizer_read_address = 8'(random_word());
            @(negedge clk);
            if (read > 0 && equalizer_read_data != before_read) begin
                errors++;
                $display("ERROR equalizer read of word %0d arrives before edge t + 3", words[read]);
            end
            @(negedge clk);
            if (equalizer_read_data != expected_store[words[read]]) begin
                errors++;
                $display("ERROR equalizer read of word %0d: %h, expected %h",
                         words[read], equalizer_read_data, expected_store[words[read]]);
            end
            @(negedge clk);
            if (equalizer_read_data != expected_store[words[read]]) begin
                errors++;
                $display("ERROR equalizer read of word %0d not held", words[read]);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // One analysis
    // ------------------------------------------------------------------------
    int  worst_solve_cycles;
    int  worst_pilot_cycles;
    int  pilots_cycle;

    // last record summed, counted from the last bin of pass 1, and the 48th
    // reciprocal, counted from the last LTF bin
    always @(posedge clk) begin
        if (rst_n && analysis_active && dut.pilots_done && pilots_cycle < 0) pilots_cycle = cycle;
        if (rst_n && analysis_active && dut.recip_done && recip_cycle < 0) recip_cycle = cycle;
    end

    task automatic run_analysis(input string name, input int symbols, input int request_delay,
                                input real gain_low, input real gain_high, input int noise,
                                input bit edges);
        int  errors_before;
        int  request_cycle;
        int  done_cycle;
        errors_before = errors;
        $display("analysis %s: %0d symbols, omega %0.3f turn, alpha %0.5f, beta %0.6f",
                 name, symbols, true_omega, true_alpha, true_beta);
        make_capture(symbols, gain_low, gain_high, noise, edges);
        make_expected_store();
        data_symbols  = 6'(symbols);
        ltf_start     = 12'(random_word() % 3000);

        @(negedge clk);
        analysis_active = 1'b1;
        idle(5);
        pilots_cycle = 1 << 30;
        drive_pass1(symbols);
        pilots_cycle = -1;
        idle(request_delay);
        @(negedge clk);
        solve_request = 1'b1;
        request_cycle = cycle;
        while (!solve_done) begin
            @(negedge clk);
            if (cycle - request_cycle > 5000) begin
                errors++;
                $display("ERROR no solve_done");
                break;
            end
        end
        done_cycle = cycle;
        $display("solve_done %0d cycles after the last bin, %0d after the request",
                 done_cycle - last_bin_cycle, done_cycle - request_cycle);
        if (done_cycle - last_bin_cycle > worst_solve_cycles) worst_solve_cycles = done_cycle - last_bin_cycle;
        $display("pilot sums complete %0d cycles after the last bin", pilots_cycle - last_bin_cycle);
        $display("E %0d, 48 reciprocals written %0d cycles after the last LTF bin",
                 expected_exponent, recip_cycle - ltf_end_cycle);
        if (recip_cycle - ltf_end_cycle > worst_recip_cycles) worst_recip_cycles = recip_cycle - ltf_end_cycle;
        if (pilots_cycle - last_bin_cycle > worst_pilot_cycles) worst_pilot_cycles = pilots_cycle - last_bin_cycle;
        if (recip_exp != 5'(expected_exponent)) begin
            errors++;
            $display("ERROR recip_exp %0d, expected %0d", recip_exp, expected_exponent);
        end

        // solve_done is a level until the request drops
        idle(7);
        if (!solve_done) begin
            errors++;
            $display("ERROR solve_done dropped while requested");
        end
        // pass 2 bins flow meanwhile and must change nothing
        pass2_traffic = 1'b1;
        check_equalizer_reads();
        pass2_traffic = 1'b0;
        @(negedge clk);
        solve_request = 1'b0;
        idle(3);
        if (solve_done) begin
            errors++;
            $display("ERROR solve_done stays after the request");
        end

        // analysis ends; the store serves APB reads on its own branch
        analysis_active = 1'b0;
        idle(6);
        for (int word = 0; word < 256; word++) store_read(word, read_store[word]);
        for (int word = 0; word < 128; word++) begin
            if (word >= 64 + 4 * symbols || word < 64) begin
                if (read_store[word] != expected_store[word]) begin
                    errors++;
                    $display("ERROR store word %0d: %h, expected %h", word, read_store[word], expected_store[word]);
                end
            end
        end
        model_worst = 0.0;
        check_records(symbols);
        tolerance_worst = model_worst + 17.0;
        $display("records: within %0.1f of the capture's model", model_worst);
        check_solve(symbols, int'(ltf_start));
        $display("analysis %s: %0d errors", name, errors - errors_before);
    endtask

    // the solve starts only when requested and after the last reciprocal
    always @(posedge clk) begin
        if (rst_n && dut.solve_busy && !dut.recip_done) begin
            errors++;
            $display("ERROR solve running before the last reciprocal");
        end
        if (rst_n && dut.solve_busy && !solve_request) begin
            errors++;
            $display("ERROR solve running without a request");
        end
    end

    initial begin
        bin_valid              = 1'b0;
        bin_pass               = 1'b0;
        bin_kind               = 2'd0;
        bin_symbol             = 6'd0;
        solve_request          = 1'b0;
        data_symbols           = 6'd0;
        ltf_start              = 12'd0;
        store_read_request     = 1'b0;
        store_read_address     = 8'd0;
        equalizer_read_enable  = 1'b0;
        equalizer_read_address = 8'd0;
        worst_record           = 0.0;
        worst_solve_cycles     = 0;
        worst_pilot_cycles     = 0;
        worst_recip_cycles     = 0;
        make_polarity();
        idle(3);
        rst_n = 1'b1;
        idle(3);

        // 48 symbols with a drift of 18 turns
        true_phi   = 0.31;
        true_omega = 0.377;
        true_alpha = 0.0041;
        true_beta  = -0.00017;
        run_analysis("full", 48, 20, 300.0, 3000.0, 2, 1'b0);

        // a short capture asks for the solve before the reciprocals are done
        true_phi   = -0.44;
        true_omega = -0.021;
        true_alpha = -0.0123;
        true_beta  = 0.00041;
        run_analysis("short", 2, 0, 500.0, 4000.0, 1, 1'b1);

        // weak signal and a drift close to the unwrap limit
        true_phi   = 0.05;
        true_omega = 0.45;
        true_alpha = 0.0007;
        true_beta  = 0.0;
        run_analysis("weak", 17, 150, 40.0, 200.0, 1, 1'b0);

        $display("FIGURE estimator_pilot_cycles_after_last_bin %0d", worst_pilot_cycles);
        $display("FIGURE estimator_reciprocal_cycles_after_ltf %0d", worst_recip_cycles);
        $display("FIGURE estimator_solve_cycles_after_last_bin %0d", worst_solve_cycles);
        $display("FIGURE estimator_worst_record_error_share %0.3f", worst_record);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
