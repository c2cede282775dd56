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
    localparam string INPUT_FILE    = "tests/units/fft64/input.hex";
    localparam string EXPECTED_FILE = "tests/units/fft64/expected.hex";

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
        int        exact_i  [64];
        int        exact_q  [64];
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

    // ------------------------------------------------------------------------
    // Vector files
    // ------------------------------------------------------------------------
    // Hex files of the bit-exact model: '//' comment lines, one word a line.
    // Input words are samples in stream order, expected words bins in bin
    // order, both {I[15:0], Q[15:0]}.
    logic [31:0] file_words [$];

    // Digits of the one hex word on a line, or -1 for anything else. %h
    // would also take x and z digits, which a two-state simulator reads as 0.
    function automatic int hex_digits(input string line);
        int digits;
        bit ended;
        digits = 0;
        ended  = 1'b0;
        for (int position = 0; position < line.len(); position++) begin
            byte character;
            character = line[position];
            if (character inside {["0":"9"], ["a":"f"], ["A":"F"]}) begin
                if (ended) return -1;
                digits++;
            end else if (character inside {" ", "\t", "\r", "\n"}) begin
                ended = digits > 0;
            end else begin
                return -1;
            end
        end
        return digits;
    endfunction

    function automatic int read_words(input string path, input int digits);
        int          handle;
        string       line;
        logic [31:0] word;
        file_words.delete();
        handle = $fopen(path, "r");
        if (handle == 0) begin
            errors++;
            $display("ERROR cannot open %s", path);
            return 0;
        end
        while ($fgets(line, handle) > 0) begin
            if (line.len() >= 2 && line[0] == "/" && line[1] == "/") continue;
            if (line == "\n") continue;
            if (hex_digits(line) != digits || $sscanf(line, "%h", word) != 1) begin
                errors++;
                $display("ERROR %s: unparsed line %s", path, line);
                continue;
            end
            file_words.push_back(word);
        end
        $fclose(handle);
        return file_words.size();
    endfunction

    function automatic int upper(input logic [31:0] word);
        upper = int'(signed'(word[31:16]));
    endfunction

    function automatic int lower(input logic [31:0] word);
        lower = int'(signed'(word[15:0]));
    endfunction

    task automatic load_bodies();
        if (read_words(INPUT_FILE, 8) != BODIES * 64) begin
            errors++;
            $display("ERROR %s holds %0d words, expected %0d", INPUT_FILE, file_words.size(), BODIES * 64);
            return;
        end
        // Each body is built in a copy, because Verilator loses an inout array element.
        for (int index = 0; index < BODIES; index++) begin
            body_t entry;
            for (int n = 0; n < 64; n++) begin
                logic [31:0] word;
                word = file_words[index * 64 + n];
                entry.sample_i[bit_reverse(n)] = upper(word);
                entry.sample_q[bit_reverse(n)] = lower(word);
                if (upper(word) < -4096 || upper(word) > 4095 || lower(word) < -4096 || lower(word) > 4095) begin
                    errors++;
                    $display("ERROR %s word %0d %h outside 13 bits", INPUT_FILE, index * 64 + n, word);
                end
            end
            entry.tags = 9'($urandom);
            reference(entry);
            body[index] = entry;
        end

        if (read_words(EXPECTED_FILE, 8) != BODIES * 64) begin
            errors++;
            $display("ERROR %s holds %0d words, expected %0d", EXPECTED_FILE, file_words.size(), BODIES * 64);
            return;
        end
        for (int index = 0; index < BODIES; index++) begin
            for (int k = 0; k < 64; k++) begin
                body[index].exact_i[k] = upper(file_words[index * 64 + k]);
                body[index].exact_q[k] = lower(file_words[index * 64 + k]);
            end
        end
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

        load_bodies();
        if (errors != 0) finish_bench();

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
    int  exact_compared   = 0;
    int  exact_mismatches = 0;

    // every output word against the bit-exact model
    task automatic check_exact();
        exact_compared++;
        if (int'(bin_i) != body[body_out].exact_i[bin_count] || int'(bin_q) != body[body_out].exact_q[bin_count]) begin
            errors++;
            exact_mismatches++;
            if (exact_mismatches <= 10) begin
                $display("ERROR body %0d bin %0d = (%0d, %0d), bit-exact model (%0d, %0d)",
                         body_out, bin_count, bin_i, bin_q,
                         body[body_out].exact_i[bin_count], body[body_out].exact_q[bin_count]);
            end
        end
    endtask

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
                check_exact();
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
        $display("FIGURE fft_exact_compared_bins %0d", exact_compared);
        $display("FIGURE fft_exact_mismatched_bins %0d", exact_mismatches);
        if (body_out != BODIES) begin
            errors++;
            $display("ERROR %0d bodies out, %0d in", body_out, BODIES);
        end
        if (rms > RMS_LIMIT) begin
            errors++;
            $display("ERROR rms error %0.3f above %0.3f", rms, RMS_LIMIT);
        end
        if (exact_compared != BODIES * 64) begin
            errors++;
            $display("ERROR %0d bins compared exactly, expected %0d", exact_compared, BODIES * 64);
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
