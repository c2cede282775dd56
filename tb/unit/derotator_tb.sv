// ----------------------------------------------------------------------------
// derotator_tb.sv : unit testbench of the NCO and CORDIC derotator
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module derotator_tb;

    localparam int  LATENCY   = 18;
    localparam int  BODIES    = 600;
    localparam real TOLERANCE = 1.25;
    localparam real RMS_LIMIT = 0.5;
    localparam real PI        = 3.14159265358979323846;
    localparam string BODIES_FILE   = "tests/units/derotator/bodies.hex";
    localparam string SAMPLES_FILE  = "tests/units/derotator/samples.hex";
    localparam string EXPECTED_FILE = "tests/units/derotator/expected.hex";

    logic               clk_analysis = 1'b0;
    logic               rst_n        = 1'b0;
    logic [19:0]        cfo_coarse;
    logic [19:0]        cfo_residual;
    logic               replay_valid;
    logic signed [11:0] replay_i;
    logic signed [11:0] replay_q;
    logic [11:0]        replay_position;
    logic [5:0]         replay_index;
    logic [1:0]         replay_kind;
    logic [5:0]         replay_symbol;
    logic               replay_pass;
    logic               rotated_valid;
    logic signed [12:0] rotated_i;
    logic signed [12:0] rotated_q;
    logic [1:0]         rotated_kind;
    logic [5:0]         rotated_symbol;
    logic               rotated_pass;

    derotator dut (.*);

    always #6.25 clk_analysis = ~clk_analysis;

    int cycle  = 0;
    int errors = 0;

    always @(posedge clk_analysis) cycle++;

    // ------------------------------------------------------------------------
    // Expected samples
    // ------------------------------------------------------------------------
    typedef struct {
        real        expect_i;
        real        expect_q;
        int         exact_i;
        int         exact_q;
        int         sample_i;
        int         sample_q;
        int         position;
        int         index;
        logic [19:0] increment;
        logic [8:0] tags;
        int         cycle;
    } sample_t;

    sample_t expected [$];

    function automatic int bit_reverse(input int value);
        bit_reverse = 0;
        for (int bit_index = 0; bit_index < 6; bit_index++) begin
            if (value[bit_index]) bit_reverse |= 1 << (5 - bit_index);
        end
    endfunction

    // x exp(-j 2 pi phase / 2^20), phase = increment * position + index * 2^19
    task automatic push_expected(input int sample_i, input int sample_q, input int position,
                                 input int index, input logic pass, input logic [8:0] tags,
                                 input logic [31:0] exact);
        logic [19:0] increment;
        logic [19:0] phase;
        real         angle;
        sample_t     entry;
        increment      = pass ? cfo_coarse + cfo_residual : cfo_coarse;
        phase          = 20'(increment * 20'(position)) + 20'(index << 19);
        angle          = -2.0 * PI * real'(phase) / 1048576.0;
        entry.expect_i = sample_i * $cos(angle) - sample_q * $sin(angle);
        entry.expect_q = sample_i * $sin(angle) + sample_q * $cos(angle);
        entry.exact_i   = int'(signed'(exact[31:16]));
        entry.exact_q   = int'(signed'(exact[15:0]));
        entry.sample_i  = sample_i;
        entry.sample_q  = sample_q;
        entry.position  = position;
        entry.index     = index;
        entry.increment = increment;
        entry.tags      = tags;
        entry.cycle     = cycle;
        expected.push_back(entry);
    endtask

    // ------------------------------------------------------------------------
    // Vector files
    // ------------------------------------------------------------------------
    // Hex files of the bit-exact model: '//' comment lines, one word a line.
    // A body word is {coarse[19:0], residual[19:0], pass[3:0], first[11:0]}.
    // Samples {I[11:0], Q[11:0]} and expected words {I[15:0], Q[15:0]} are
    // in read order, sample bitrev6(n) at read step n of each body.
    logic [55:0] file_words [$];
    logic [55:0] body_words [BODIES];
    logic [23:0] sample_words [BODIES * 64];
    logic [31:0] exact_words [BODIES * 64];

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
        logic [55:0] word;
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

    task automatic load_vectors();
        if (read_words(BODIES_FILE, 14) != BODIES) begin
            errors++;
            $display("ERROR %s holds %0d words, expected %0d", BODIES_FILE, file_words.size(), BODIES);
            return;
        end
        foreach (body_words[index]) begin
            body_words[index] = file_words[index];
            if (body_words[index][15:12] > 1 || body_words[index][11:0] > 4032) begin
                errors++;
                $display("ERROR %s word %0d %h: pass or first out of range", BODIES_FILE, index, body_words[index]);
            end
        end

        if (read_words(SAMPLES_FILE, 6) != BODIES * 64) begin
            errors++;
            $display("ERROR %s holds %0d words, expected %0d", SAMPLES_FILE, file_words.size(), BODIES * 64);
            return;
        end
        foreach (sample_words[index]) sample_words[index] = file_words[index][23:0];

        if (read_words(EXPECTED_FILE, 8) != BODIES * 64) begin
            errors++;
            $display("ERROR %s holds %0d words, expected %0d", EXPECTED_FILE, file_words.size(), BODIES * 64);
            return;
        end
        foreach (exact_words[index]) exact_words[index] = file_words[index][31:0];
    endtask

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    task automatic idle_cycle();
        @(negedge clk_analysis);
        replay_valid    = 1'b0;
        replay_i        = 12'($urandom);
        replay_q        = 12'($urandom);
        replay_position = 12'($urandom);
        replay_index    = 6'($urandom);
        {replay_kind, replay_symbol, replay_pass} = 9'($urandom);
    endtask

    task automatic send_body(input int number, input logic [8:0] tags);
        int first;
        first = int'(body_words[number][11:0]);
        for (int n = 0; n < 64; n++) begin
            int index;
            int sample_i;
            int sample_q;
            index    = bit_reverse(n);
            sample_i = int'(signed'(sample_words[number * 64 + n][23:12]));
            sample_q = int'(signed'(sample_words[number * 64 + n][11:0]));
            @(negedge clk_analysis);
            replay_valid    = 1'b1;
            replay_i        = 12'(sample_i);
            replay_q        = 12'(sample_q);
            replay_position = 12'(first + index);
            replay_index    = 6'(index);
            {replay_kind, replay_symbol, replay_pass} = tags;
            push_expected(sample_i, sample_q, first + index, index, tags[0], tags,
                          exact_words[number * 64 + n]);
        end
    endtask

    int sent = 0;

    initial begin
        load_vectors();
        if (errors != 0) finish_bench();

        cfo_coarse   = '0;
        cfo_residual = '0;
        idle_cycle();
        repeat (3) @(negedge clk_analysis);
        rst_n = 1'b1;
        repeat (2) idle_cycle();

        // The files hold runs of one to six bodies with the same increments.
        // Increments change only in gaps, as between analyses and passes, and
        // a run may have gaps of its own.
        while (sent < BODIES) begin
            logic [8:0] tags;
            if (sent == 0 || body_words[sent][55:16] != {cfo_coarse, cfo_residual}) begin
                idle_cycle();
                {cfo_coarse, cfo_residual} = body_words[sent][55:16];
                repeat (1 + $urandom_range(40)) idle_cycle();
            end else if ($urandom_range(3) == 0) begin
                repeat (1 + $urandom_range(40)) idle_cycle();
            end
            tags = {8'($urandom), body_words[sent][12]};
            send_body(sent, tags);
            sent++;
        end

        repeat (LATENCY + 20) idle_cycle();
        finish_bench();
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    real error_sum   = 0.0;
    real error_max   = 0.0;
    int  error_count = 0;
    int  received    = 0;
    int  exact_compared   = 0;
    int  exact_mismatches = 0;

    // every output word against the bit-exact model
    task automatic check_exact(input sample_t entry);
        exact_compared++;
        if (int'(rotated_i) != entry.exact_i || int'(rotated_q) != entry.exact_q) begin
            errors++;
            exact_mismatches++;
            if (exact_mismatches <= 10) begin
                $display("ERROR sample %0d = (%0d, %0d), bit-exact model (%0d, %0d) for input (%0d, %0d) position %0d index %0d increment %05h",
                         received, rotated_i, rotated_q, entry.exact_i, entry.exact_q,
                         entry.sample_i, entry.sample_q, entry.position, entry.index, entry.increment);
            end
        end
    endtask

    task automatic check_component(input real expected_value, input int actual, input string name);
        real difference;
        difference = real'(actual) - expected_value;
        error_sum += difference * difference;
        error_count++;
        if (difference < 0.0) difference = -difference;
        if (difference > error_max) error_max = difference;
        if (difference > TOLERANCE) begin
            errors++;
            $display("ERROR sample %0d %s = %0d, reference %0.3f", received, name, actual, expected_value);
        end
    endtask

    always @(negedge clk_analysis) begin
        if (rst_n && rotated_valid) begin
            if (expected.size() == 0) begin
                errors++;
                $display("ERROR output with no sample in flight");
            end else begin
                sample_t entry;
                entry = expected.pop_front();
                if (cycle - entry.cycle != LATENCY) begin
                    errors++;
                    $display("ERROR sample %0d latency %0d, expected %0d", received, cycle - entry.cycle, LATENCY);
                end
                if ({rotated_kind, rotated_symbol, rotated_pass} != entry.tags) begin
                    errors++;
                    $display("ERROR sample %0d tags %h, expected %h",
                             received, {rotated_kind, rotated_symbol, rotated_pass}, entry.tags);
                end
                check_component(entry.expect_i, int'(rotated_i), "I");
                check_component(entry.expect_q, int'(rotated_q), "Q");
                check_exact(entry);
                received++;
            end
        end
    end

    task automatic finish_bench();
        real rms;
        rms = $sqrt(error_sum / real'(error_count));
        $display("FIGURE derotator_latency_edges %0d", LATENCY);
        $display("FIGURE derotator_error_rms_lsb %0.3f", rms);
        $display("FIGURE derotator_error_max_lsb %0.3f", error_max);
        $display("FIGURE derotator_exact_compared_samples %0d", exact_compared);
        $display("FIGURE derotator_exact_mismatched_samples %0d", exact_mismatches);
        if (received != BODIES * 64 || expected.size() != 0) begin
            errors++;
            $display("ERROR %0d samples out of %0d", received, BODIES * 64);
        end
        if (exact_compared != BODIES * 64) begin
            errors++;
            $display("ERROR %0d samples compared exactly, expected %0d", exact_compared, BODIES * 64);
        end
        if (rms > RMS_LIMIT) begin
            errors++;
            $display("ERROR rms error %0.3f above %0.3f", rms, RMS_LIMIT);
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
