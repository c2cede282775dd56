// ----------------------------------------------------------------------------
// equalizer_tb.sv : unit testbench of the equalizer and EVM sums
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module equalizer_tb;

    localparam int  LATENCY = 4;
    localparam real PI      = 3.14159265358979323846;
    localparam real TURN    = 1048576.0;

    logic        clk_analysis = 1'b0;
    logic        rst_n        = 1'b0;
    logic        bin_valid;
    logic [15:0] bin_i;
    logic [15:0] bin_q;
    logic [5:0]  bin_index;
    logic [1:0]  bin_kind;
    logic [5:0]  bin_symbol;
    logic        bin_pass;
    logic [19:0] phase_common;
    logic [19:0] timing_slope;
    logic [31:0] sfo_slope;
    logic [4:0]  recip_exp;
    logic [1:0]  cfg_modulation;
    logic        equalizer_read_enable;
    logic [7:0]  equalizer_read_address;
    logic [31:0] equalizer_read_data;
    logic        point_valid;
    logic [31:0] point_data;
    logic        point_last;
    logic [31:0] evm_sum;
    logic [15:0] evm_count;

    equalizer dut (.*);

    always #6.25 clk_analysis = ~clk_analysis;

    int cycle  = 0;
    int errors = 0;

    always @(posedge clk_analysis) cycle++;

    // ------------------------------------------------------------------------
    // Store port 1: the word of an address registered on edge t from t + 3 on
    // ------------------------------------------------------------------------
    logic [31:0] store [256];
    logic        read_1;
    logic        read_2;
    logic [7:0]  address_1;
    logic [7:0]  address_2;

    always @(posedge clk_analysis) begin
        read_1    <= equalizer_read_enable;
        address_1 <= equalizer_read_address;
        read_2    <= read_1;
        address_2 <= address_1;
        if (read_2) equalizer_read_data <= store[address_2];
    end

    // ------------------------------------------------------------------------
    // Random numbers, the same in every simulator
    // ------------------------------------------------------------------------
    int unsigned seed = 32'h1234_5678;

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

    function automatic real absolute(input real value);
        return (value < 0.0) ? -value : value;
    endfunction

    function automatic int clamp16(input int value);
        return (value > 32767) ? 32767 : ((value < -32768) ? -32768 : value);
    endfunction

    function automatic bit data_bin(input int bin);
        return bin >= 6 && bin <= 58 && bin != 11 && bin != 25 && bin != 32 && bin != 39 && bin != 53;
    endfunction

    // ------------------------------------------------------------------------
    // Constellations with the 802.11 normalization, Q3.13
    // ------------------------------------------------------------------------
    function automatic int axis_levels(input int modulation);
        case (modulation)
            0, 1:    return 1;
            2:       return 2;
            default: return 4;
        endcase
    endfunction

    function automatic real axis_scale(input int modulation);
        case (modulation)
            0:       return 1.0;
            1:       return 1.0 / $sqrt(2.0);
            2:       return 1.0 / $sqrt(10.0);
            default: return 1.0 / $sqrt(42.0);
        endcase
    endfunction

    function automatic real random_axis(input int modulation);
        int level;
        level = 2 * int'(random_word() % axis_levels(modulation)) + 1;
        return ((random_word() & 1) != 0 ? -1.0 : 1.0) * real'(level) * axis_scale(modulation);
    endfunction

    // squared distance to the nearest rounded level of one axis
    function automatic longint axis_error(input int value, input int modulation, input bit quadrature);
        longint best;
        int     magnitude;
        magnitude = (value < 0) ? -value : value;
        if (modulation == 0 && quadrature) return longint'(magnitude) * longint'(magnitude);
        best = -1;
        for (int level = 0; level < axis_levels(modulation); level++) begin
            int     target;
            longint distance;
            target   = round_real(8192.0 * real'(2 * level + 1) * axis_scale(modulation));
            distance = longint'(magnitude) - longint'(target);
            distance = distance * distance;
            if (best < 0 || distance < best) best = distance;
        end
        return best;
    endfunction

    // ------------------------------------------------------------------------
    // Expected points
    // ------------------------------------------------------------------------
    typedef struct {
        real reference_i;
        real reference_q;
        real ideal_i;
        real ideal_q;
        real tolerance;
        real ideal_tolerance;
        bit  last;
        int  cycle;
    } point_t;

    point_t expected [$];

    int     case_modulation;
    longint evm_expected;
    int     count_expected;
    real    worst_error;
    real    case_worst;
    int     points_checked;

    task automatic check_point();
        point_t entry;
        int     actual_i;
        int     actual_q;
        real    error_i;
        real    error_q;
        if (expected.size() == 0) begin
            errors++;
            $display("ERROR point with no bin in flight");
            return;
        end
        entry    = expected.pop_front();
        actual_i = int'($signed(point_data[31:16]));
        actual_q = int'($signed(point_data[15:0]));
        if (cycle - entry.cycle != LATENCY) begin
            errors++;
            $display("ERROR point latency %0d, expected %0d", cycle - entry.cycle, LATENCY);
        end
        if (point_last != entry.last) begin
            errors++;
            $display("ERROR point_last %0b, expected %0b", point_last, entry.last);
        end
        error_i = absolute(real'(actual_i) - entry.reference_i);
        error_q = absolute(real'(actual_q) - entry.reference_q);
        if (error_i > case_worst) case_worst = error_i;
        if (error_q > case_worst) case_worst = error_q;
        if (error_i / entry.tolerance > worst_error) worst_error = error_i / entry.tolerance;
        if (error_q / entry.tolerance > worst_error) worst_error = error_q / entry.tolerance;
        if (error_i > entry.tolerance || error_q > entry.tolerance) begin
            errors++;
            $display("ERROR point (%0d, %0d), reference (%0.2f, %0.2f), tolerance %0.2f",
                     actual_i, actual_q, entry.reference_i, entry.reference_q, entry.tolerance);
        end
        if (absolute(real'(actual_i) - entry.ideal_i) > entry.ideal_tolerance ||
            absolute(real'(actual_q) - entry.ideal_q) > entry.ideal_tolerance) begin
            errors++;
            $display("ERROR point (%0d, %0d), transmitted (%0.1f, %0.1f)",
                     actual_i, actual_q, entry.ideal_i, entry.ideal_q);
        end
        evm_expected += (axis_error(actual_i, case_modulation, 1'b0)
                       + axis_error(actual_q, case_modulation, 1'b1)) >>> 8;
        if (evm_expected > 64'hFFFF_FFFF) evm_expected = 64'hFFFF_FFFF;
        count_expected++;
        points_checked++;
    endtask

    always @(negedge clk_analysis) begin
        if (rst_n && point_valid) check_point();
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    task automatic drive_bin(input int value_i, input int value_q, input int index, input int kind,
                             input int symbol, input bit pass);
        @(negedge clk_analysis);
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
            @(negedge clk_analysis);
            bin_valid = 1'b0;
            bin_i     = 16'(random_word());
            bin_q     = 16'(random_word());
            bin_index = 6'(random_word());
        end
    endtask

    // slope of symbol s in 2^-20 turn as the specification rounds it
    function automatic int symbol_slope(input int symbol);
        logic [27:0] fine;
        fine = 28'({timing_slope, 8'd0}) + 28'(sfo_slope) * 28'(symbol);
        return int'(20'((fine + 28'd128) >> 8));
    endfunction

    // max(|I|, |Q|) + min(|I|, |Q|) / 2
    function automatic int bin_magnitude(input int value_i, input int value_q);
        int magnitude_i;
        int magnitude_q;
        magnitude_i = (value_i < 0) ? -value_i : value_i;
        magnitude_q = (value_q < 0) ? -value_q : value_q;
        return (magnitude_i > magnitude_q) ? magnitude_i + magnitude_q / 2 : magnitude_q + magnitude_i / 2;
    endfunction

    function automatic bit used_bin(input int bin);
        return bin >= 6 && bin <= 58 && bin != 32;
    endfunction

    // One capture: the LTF of pass 1 sets E, the store holds round(2^E / H),
    // and pass 2 carries points rotated by the phase the equalizer removes.
    // With aligned set, H lies near the diagonals, where |I| = |Q|.
    task automatic run_case(input string name, input int modulation, input real gain_low,
                            input real gain_high, input bit aligned, input int symbols,
                            input real overdrive);
        real    channel_i [64];
        real    channel_q [64];
        int     ltf_i [64];
        int     ltf_q [64];
        longint total;
        int     leading;
        int     exponent;
        int     errors_before;
        bit     clipped [64];
        errors_before   = errors;
        case_modulation = modulation;

        // channel and LTF bins, both bodies alike
        for (int bin = 0; bin < 64; bin++) begin
            real magnitude;
            real angle;
            magnitude      = gain_low + (gain_high - gain_low) * random_unit();
            angle          = aligned ? PI / 4.0 * real'(2 * (random_word() % 4) + 1) + 0.01 * random_unit()
                                     : 2.0 * PI * random_unit();
            channel_i[bin] = magnitude * $cos(angle);
            channel_q[bin] = magnitude * $sin(angle);
            ltf_i[bin]     = used_bin(bin) ? clamp16(round_real(channel_i[bin])) : int'(16'(random_word()));
            ltf_q[bin]     = used_bin(bin) ? clamp16(round_real(channel_q[bin])) : int'(16'(random_word()));
        end

        // E = 5 + leading one of the magnitude sum over both bodies, 13 to 27
        total = 0;
        for (int bin = 0; bin < 64; bin++) begin
            if (used_bin(bin)) total += 2 * longint'(bin_magnitude(ltf_i[bin], ltf_q[bin]));
        end
        leading = 0;
        for (int bit_index = 0; bit_index < 40; bit_index++) begin
            if (total >= (64'd1 << bit_index)) leading = bit_index;
        end
        exponent = (leading + 5 < 13) ? 13 : leading + 5;
        $display("case %s: modulation %0d, E %0d, %0d symbols", name, modulation, exponent, symbols);

        for (int word = 0; word < 256; word++) store[word] = random_word();
        for (int bin = 0; bin < 64; bin++) begin
            real power;
            int  recip_i;
            int  recip_q;
            power   = channel_i[bin] * channel_i[bin] + channel_q[bin] * channel_q[bin];
            recip_i = clamp16(round_real((2.0 ** exponent) * channel_i[bin] / power));
            recip_q = clamp16(round_real(-(2.0 ** exponent) * channel_q[bin] / power));
            if (data_bin(bin)) store[bin] = {16'(recip_i), 16'(recip_q)};
            clipped[bin] = (recip_i == 32767 || recip_i == -32768 || recip_q == 32767 || recip_q == -32768);
        end

        // pass 1: LTF bodies, which set E, and two data symbols
        for (int kind = 0; kind < 2; kind++) begin
            for (int bin = 0; bin < 64; bin++) drive_bin(ltf_i[bin], ltf_q[bin], bin, kind, 0, 1'b0);
        end
        for (int symbol = 0; symbol < 2; symbol++) begin
            for (int bin = 0; bin < 64; bin++) begin
                drive_bin(int'(16'(random_word())), int'(16'(random_word())), bin, 2, symbol, 1'b0);
            end
        end
        idle(10);
        // the estimator sets RECIP_EXP in pass 1
        recip_exp = 5'(exponent);

        // the solve sets the estimate between the passes
        phase_common = 20'(random_word());
        timing_slope = 20'(random_word());
        sfo_slope    = random_word();
        idle(20 + random_word() % 20);

        evm_expected   = 0;
        count_expected = 0;
        case_worst     = 0.0;
        for (int symbol = 0; symbol < symbols; symbol++) begin
            int slope;
            slope = symbol_slope(symbol);
            for (int bin = 0; bin < 64; bin++) begin
                int     value_i;
                int     value_q;
                real    ideal_i;
                real    ideal_q;
                real    angle;
                real    rotated_i;
                real    rotated_q;
                logic [19:0] phase;
                point_t entry;
                phase   = 20'(phase_common + 20'((bin - 32) * slope));
                angle   = 2.0 * PI * real'(phase) / TURN;
                ideal_i = random_axis(modulation) * overdrive;
                ideal_q = (modulation == 0) ? 0.0 : random_axis(modulation) * overdrive;
                // Y = H X exp(+j phase), so that the equalizer returns X
                rotated_i = ideal_i * $cos(angle) - ideal_q * $sin(angle);
                rotated_q = ideal_i * $sin(angle) + ideal_q * $cos(angle);
                value_i   = clamp16(round_real(channel_i[bin] * rotated_i - channel_q[bin] * rotated_q));
                value_q   = clamp16(round_real(channel_i[bin] * rotated_q + channel_q[bin] * rotated_i));
                if (!data_bin(bin)) begin
                    value_i = int'(16'(random_word()));
                    value_q = int'(16'(random_word()));
                end
                drive_bin(value_i, value_q, bin, 2, symbol, 1'b1);
                if (data_bin(bin)) begin
                    real recip_i;
                    real recip_q;
                    real product_i;
                    real product_q;
                    real size;
                    real divisor;
                    recip_i   = real'($signed(store[bin][31:16]));
                    recip_q   = real'($signed(store[bin][15:0]));
                    divisor   = 2.0 ** (exponent - 13);
                    product_i = (value_i * recip_i - value_q * recip_q) / divisor;
                    product_q = (value_i * recip_q + value_q * recip_i) / divisor;
                    // reference Y R exp(-j phase) / 2^(E-13), saturated
                    entry.reference_i = product_i * $cos(angle) + product_q * $sin(angle);
                    entry.reference_q = product_q * $cos(angle) - product_i * $sin(angle);
                    if (entry.reference_i > 32767.0) entry.reference_i = 32767.0;
                    if (entry.reference_i < -32768.0) entry.reference_i = -32768.0;
                    if (entry.reference_q > 32767.0) entry.reference_q = 32767.0;
                    if (entry.reference_q < -32768.0) entry.reference_q = -32768.0;
                    // Bounds: rotation factor 6e-4 of the point, rounding of
                    // Z (0.71 |Y| / 2^(E-13)) and of the point (0.5).
                    size = $sqrt(product_i * product_i + product_q * product_q);
                    entry.tolerance = 0.5 + 6.0e-4 * size
                                    + 0.71 * $sqrt(real'(value_i * value_i + value_q * value_q)) / divisor;
                    // against the transmitted point: rounding of Y (0.5 / |H|) and of
                    // R (0.5 |H| / 2^E), both relative, with a margin of two
                    entry.ideal_i         = (ideal_i * 8192.0 > 32767.0) ? 32767.0 :
                                            ((ideal_i * 8192.0 < -32768.0) ? -32768.0 : ideal_i * 8192.0);
                    entry.ideal_q         = (ideal_q * 8192.0 > 32767.0) ? 32767.0 :
                                            ((ideal_q * 8192.0 < -32768.0) ? -32768.0 : ideal_q * 8192.0);
                    entry.ideal_tolerance = 16.0 + 8192.0 * overdrive
                                          * (2.0 / gain_low + 2.0 * gain_high / (2.0 ** exponent));
                    // a saturated reciprocal, more than 19 dB below the mean, leaves its direction
                    if (clipped[bin]) entry.ideal_tolerance = 65536.0;
                    entry.last            = (bin == 58);
                    entry.cycle           = cycle;
                    expected.push_back(entry);
                end
            end
        end
        idle(LATENCY + 12);

        if (expected.size() != 0) begin
            errors++;
            $display("ERROR %0d points missing", expected.size());
            expected.delete();
        end
        if (evm_count != 16'(count_expected)) begin
            errors++;
            $display("ERROR evm_count %0d, expected %0d", evm_count, count_expected);
        end
        if (evm_sum != 32'(evm_expected)) begin
            errors++;
            $display("ERROR evm_sum %0d, expected %0d", evm_sum, evm_expected);
        end
        $display("case %s: %0d points, largest error %0.2f LSB, evm_sum %0d, evm_count %0d, %0d errors",
                 name, count_expected, case_worst, evm_sum, evm_count, errors - errors_before);
    endtask

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------
    initial begin
        bin_valid      = 1'b0;
        bin_pass       = 1'b0;
        bin_kind       = 2'd0;
        bin_symbol     = 6'd0;
        phase_common   = '0;
        timing_slope   = '0;
        sfo_slope      = '0;
        cfg_modulation = 2'd0;
        worst_error    = 0.0;
        points_checked = 0;
        idle(3);
        rst_n = 1'b1;
        idle(3);

        cfg_modulation = 2'd1;
        run_case("qpsk", 1, 200.0, 1500.0, 1'b0, 6, 1.0);
        cfg_modulation = 2'd3;
        run_case("64qam-smallest-exponent", 3, 2.0, 6.0, 1'b0, 4, 1.0);
        cfg_modulation = 2'd2;
        run_case("16qam", 2, 8000.0, 20000.0, 1'b0, 4, 1.0);
        cfg_modulation = 2'd1;
        run_case("qpsk-largest-exponent", 1, 38000.0, 38800.0, 1'b1, 3, 0.5);
        cfg_modulation = 2'd0;
        run_case("bpsk", 0, 30.0, 600.0, 1'b0, 5, 1.0);
        cfg_modulation = 2'd3;
        run_case("64qam-deep-fades", 3, 20.0, 2000.0, 1'b0, 8, 1.0);
        // points far outside the constellation saturate, and so does EVM_SUM
        cfg_modulation = 2'd1;
        run_case("saturation", 1, 100.0, 300.0, 1'b0, 16, 6.0);

        $display("FIGURE equalizer_latency_cycles %0d", LATENCY);
        $display("FIGURE equalizer_worst_error_share %0.3f", worst_error);
        $display("%0d points checked", points_checked);
        if (errors == 0 && points_checked > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
