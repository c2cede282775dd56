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
                                 input int index, input logic pass, input logic [8:0] tags);
        logic [19:0] increment;
        logic [19:0] phase;
        real         angle;
        sample_t     entry;
        increment      = pass ? cfo_coarse + cfo_residual : cfo_coarse;
        phase          = 20'(increment * 20'(position)) + 20'(index << 19);
        angle          = -2.0 * PI * real'(phase) / 1048576.0;
        entry.expect_i = sample_i * $cos(angle) - sample_q * $sin(angle);
        entry.expect_q = sample_i * $sin(angle) + sample_q * $cos(angle);
        entry.tags     = tags;
        entry.cycle    = cycle;
        expected.push_back(entry);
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

    task automatic send_body(input int first, input logic [8:0] tags, input int style);
        for (int n = 0; n < 64; n++) begin
            int index;
            int sample_i;
            int sample_q;
            index = bit_reverse(n);
            case (style)
                // corners of the input range
                0: begin
                    sample_i = ($urandom_range(1) == 1) ? 2047 : -2048;
                    sample_q = ($urandom_range(1) == 1) ? 2047 : -2048;
                end
                // small values, where truncation shows most
                1: begin
                    sample_i = $urandom_range(16) - 8;
                    sample_q = $urandom_range(16) - 8;
                end
                default: begin
                    sample_i = $urandom_range(4095) - 2048;
                    sample_q = $urandom_range(4095) - 2048;
                end
            endcase
            @(negedge clk_analysis);
            replay_valid    = 1'b1;
            replay_i        = 12'(sample_i);
            replay_q        = 12'(sample_q);
            replay_position = 12'(first + index);
            replay_index    = 6'(index);
            {replay_kind, replay_symbol, replay_pass} = tags;
            push_expected(sample_i, sample_q, first + index, index, tags[0], tags);
        end
    endtask

    int sent = 0;

    initial begin
        cfo_coarse   = '0;
        cfo_residual = '0;
        idle_cycle();
        repeat (3) @(negedge clk_analysis);
        rst_n = 1'b1;
        repeat (2) idle_cycle();

        while (sent < BODIES) begin
            int run;
            // increments change only in gaps, as between analyses and passes
            idle_cycle();
            case (sent % 5)
                0:       cfo_coarse = 20'h00000;
                1:       cfo_coarse = 20'h7ffff;
                2:       cfo_coarse = 20'h80000;
                default: cfo_coarse = 20'($urandom);
            endcase
            cfo_residual = 20'($urandom);
            if (sent % 7 == 3) cfo_residual = 20'(-cfo_coarse);
            repeat (1 + $urandom_range(40)) idle_cycle();
            run = 1 + $urandom_range(5);
            for (int count = 0; count < run && sent < BODIES; count++) begin
                logic [8:0] tags;
                tags = 9'($urandom);
                send_body($urandom_range(4032), tags, sent % 4);
                sent++;
            end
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
        if (received != BODIES * 64 || expected.size() != 0) begin
            errors++;
            $display("ERROR %0d samples out of %0d", received, BODIES * 64);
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
