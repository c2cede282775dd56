// ----------------------------------------------------------------------------
// fft64_tb.sv : unit testbench of the 64-point FFT
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module fft64_tb;

    localparam int    LATENCY   = 74;
    localparam int    BODIES    = 400;
    // Rounding gives up to about one LSB. The 15-bit twiddles add an error
    // in proportion to the largest bin of the body, about 2^-14 of it.
    localparam real   TOLERANCE = 1.25;
    localparam real   PROPORTION = 1.0 / 16384.0;
    localparam real   RMS_LIMIT = 0.5;
    localparam real   PI        = 3.14159265358979323846;

    logic               clk_analysis = 1'b0;
    logic               rst_n        = 1'b0;
    logic               rotated_valid;
    logic signed [12:0] rotated_i;
    logic signed [12:0] rotated_q;
    logic [1:0]         rotated_kind;
    logic [5:0]         rotated_symbol;
    logic               rotated_pass;
    logic               bin_valid;
    logic signed [15:0] bin_i;
    logic signed [15:0] bin_q;
    logic [5:0]         bin_index;
    logic [1:0]         bin_kind;
    logic [5:0]         bin_symbol;
    logic               bin_pass;

    fft64 dut (.*);

    always #6.25 clk_analysis = ~clk_analysis;

    // ------------------------------------------------------------------------
    // Bodies and reference
    // ------------------------------------------------------------------------
    typedef struct {
        int        sample_i [64];
        int        sample_q [64];
        real       expect_i [64];
        real       expect_q [64];
        real       tolerance;
        logic [8:0] tags;
        int        start_cycle;
    } body_t;

    body_t body   [BODIES];
    int    cycle  = 0;
    int    errors = 0;

    function automatic int bit_reverse(input int value);
        bit_reverse = 0;
        for (int bit_index = 0; bit_index < 6; bit_index++) begin
            if (value[bit_index]) bit_reverse |= 1 << (5 - bit_index);
        end
    endfunction

    function automatic real abs_real(input real value);
        abs_real = value < 0.0 ? -value : value;
    endfunction

    function automatic real max_real(input real first, input real second);
        max_real = first > second ? first : second;
    endfunction

    function automatic int clamp13(input real value);
        int rounded;
        rounded = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
        if (rounded > 4095) rounded = 4095;
        if (rounded < -4096) rounded = -4096;
        clamp13 = rounded;
    endfunction

    // DFT(x)[k] / 8 in real arithmetic
    task automatic reference(inout body_t entry);
        entry.tolerance = TOLERANCE;
        for (int k = 0; k < 64; k++) begin
            real sum_i;
            real sum_q;
            sum_i = 0.0;
            sum_q = 0.0;
            for (int n = 0; n < 64; n++) begin
                real angle;
                angle = -2.0 * PI * real'((k * n) % 64) / 64.0;
                sum_i += entry.sample_i[n] * $cos(angle) - entry.sample_q[n] * $sin(angle);
                sum_q += entry.sample_i[n] * $sin(angle) + entry.sample_q[n] * $cos(angle);
            end
            entry.expect_i[k] = sum_i / 8.0;
            entry.expect_q[k] = sum_q / 8.0;
            entry.tolerance   = max_real(entry.tolerance, TOLERANCE + PROPORTION * abs_real(sum_i / 8.0));
            entry.tolerance   = max_real(entry.tolerance, TOLERANCE + PROPORTION * abs_real(sum_q / 8.0));
        end
    endtask

    task automatic make_body(inout body_t entry, input int kind);
        int  tone;
        real phase;
        real amplitude;
        tone      = $urandom_range(63);
        phase     = real'($urandom_range(9999)) / 10000.0 * 2.0 * PI;
        amplitude = 1000.0 + real'($urandom_range(1895));
        for (int n = 0; n < 64; n++) begin
            real angle;
            angle = 2.0 * PI * real'(tone * n % 64) / 64.0 + phase;
            case (kind)
                // full-scale uniform noise
                0: begin
                    entry.sample_i[n] = $urandom_range(8191) - 4096;
                    entry.sample_q[n] = $urandom_range(8191) - 4096;
                end
                // one tone
                1: begin
                    entry.sample_i[n] = clamp13(amplitude * $cos(angle));
                    entry.sample_q[n] = clamp13(amplitude * $sin(angle));
                end
                // square tone past the output range, to saturate
                2: begin
                    entry.sample_i[n] = $cos(angle) >= 0.0 ? 4095 : -4096;
                    entry.sample_q[n] = $sin(angle) >= 0.0 ? 4095 : -4096;
                end
                // OFDM-like level with sparse extremes
                default: begin
                    entry.sample_i[n] = $urandom_range(1399) - 700;
                    entry.sample_q[n] = $urandom_range(1399) - 700;
                    if ($urandom_range(15) == 0) entry.sample_i[n] = -4096;
                    if ($urandom_range(15) == 0) entry.sample_q[n] = 4095;
                end
            endcase
        end
        entry.tags = 9'($urandom);
        reference(entry);
    endtask

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    // Bodies come in runs of 1 to 8 back to back, with gaps of 1 to 150
    // cycles between runs and a long gap at the end, so that the last body
    // must leave the pipeline without further input.
    int body_in = 0;

    always @(posedge clk_analysis) cycle++;

    task automatic idle_cycle();
        @(negedge clk_analysis);
        rotated_valid = 1'b0;
        rotated_i     = 13'($urandom);
        rotated_q     = 13'($urandom);
        {rotated_kind, rotated_symbol, rotated_pass} = 9'($urandom);
    endtask

    initial begin
        rotated_valid  = 1'b0;
        rotated_i      = '0;
        rotated_q      = '0;
        rotated_kind   = '0;
        rotated_symbol = '0;
        rotated_pass   = 1'b0;

        for (int index = 0; index < BODIES; index++) begin
            make_body(body[index], index % 4);
        end

        repeat (3) @(negedge clk_analysis);
        rst_n = 1'b1;
        repeat (2) idle_cycle();

        while (body_in < BODIES) begin
            int run;
            int gap;
            run = 1 + $urandom_range(7);
            gap = 1 + $urandom_range(149);
            for (int count = 0; count < run && body_in < BODIES; count++) begin
                for (int n = 0; n < 64; n++) begin
                    @(negedge clk_analysis);
                    if (n == 0) body[body_in].start_cycle = cycle;
                    rotated_valid = 1'b1;
                    rotated_i     = 13'(body[body_in].sample_i[bit_reverse(n)]);
                    rotated_q     = 13'(body[body_in].sample_q[bit_reverse(n)]);
                    {rotated_kind, rotated_symbol, rotated_pass} = body[body_in].tags;
                end
                body_in++;
            end
            repeat (gap) idle_cycle();
        end

        repeat (LATENCY + 100) idle_cycle();
        finish_bench();
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    int  body_out   = 0;
    int  bin_count  = 0;
    int  saturated  = 0;
    real error_sum  = 0.0;
    real error_max  = 0.0;
    real worst_share = 0.0;
    int  error_bins = 0;

    function automatic real expected_output(input real value);
        if (value >= 32767.5) expected_output = 32767.0;
        else if (value <= -32768.5) expected_output = -32768.0;
        else expected_output = value;
    endfunction

    task automatic check_component(input real expected, input int actual, input string name);
        real target;
        real difference;
        target     = expected_output(expected);
        difference = real'(actual) - target;
        if (target != expected) begin
            saturated++;
            if (actual != $rtoi(target)) begin
                errors++;
                $display("ERROR body %0d bin %0d %s saturated to %0d, expected %0.0f",
                         body_out, bin_count, name, actual, target);
            end
        end else begin
            error_sum += difference * difference;
            error_bins++;
            if (difference < 0.0) difference = -difference;
            if (difference > error_max) error_max = difference;
            worst_share = max_real(worst_share, difference / body[body_out].tolerance);
            if (difference > body[body_out].tolerance) begin
                errors++;
                $display("ERROR body %0d bin %0d %s = %0d, reference %0.3f",
                         body_out, bin_count, name, actual, expected);
            end
        end
    endtask

    always @(negedge clk_analysis) begin
        if (rst_n && bin_valid) begin
            if (body_out >= BODIES) begin
                errors++;
                $display("ERROR bin after the last body");
            end else begin
                if (bin_count == 0 && cycle - body[body_out].start_cycle != LATENCY) begin
                    errors++;
                    $display("ERROR body %0d latency %0d, expected %0d",
                             body_out, cycle - body[body_out].start_cycle, LATENCY);
                end
                if (bin_index != 6'(bin_count)) begin
                    errors++;
                    $display("ERROR body %0d bin_index %0d, expected %0d", body_out, bin_index, bin_count);
                end
                if ({bin_kind, bin_symbol, bin_pass} != body[body_out].tags) begin
                    errors++;
                    $display("ERROR body %0d tags %h, expected %h",
                             body_out, {bin_kind, bin_symbol, bin_pass}, body[body_out].tags);
                end
                check_component(body[body_out].expect_i[bin_count], int'(bin_i), "I");
                check_component(body[body_out].expect_q[bin_count], int'(bin_q), "Q");
                bin_count++;
                if (bin_count == 64) begin
                    bin_count = 0;
                    body_out++;
                end
            end
        end
    end

    task automatic finish_bench();
        real rms;
        rms = $sqrt(error_sum / real'(error_bins));
        $display("FIGURE fft_latency_edges %0d", LATENCY);
        $display("FIGURE fft_error_rms_lsb %0.3f", rms);
        $display("FIGURE fft_error_max_lsb %0.3f", error_max);
        $display("FIGURE fft_error_worst_share_of_tolerance %0.3f", worst_share);
        $display("FIGURE fft_saturated_components %0d", saturated);
        if (body_out != BODIES) begin
            errors++;
            $display("ERROR %0d bodies out, %0d in", body_out, BODIES);
        end
        if (rms > RMS_LIMIT) begin
            errors++;
            $display("ERROR rms error %0.3f above %0.3f", rms, RMS_LIMIT);
        end
        if (saturated == 0) begin
            errors++;
            $display("ERROR no saturated bin was exercised");
        end
        if (errors == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL %0d errors", errors);
            $fatal(1);
        end
    endtask

endmodule
