// ----------------------------------------------------------------------------
// ltf_timing_tb.sv : unit testbench of the LTF matched filter
// ----------------------------------------------------------------------------
module ltf_timing_tb #(
    parameter int MF_TAPS_PER_CYCLE = 32
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam real CORE_PERIOD     = 12.5;
    localparam int  DETECT_DEPTH    = 2;
    localparam int  FIRST_Q_OFFSET  = 129;
    localparam int  WINDOW          = 320;
    localparam int  WATCHDOG_CYCLES = 1000000;
    localparam int  VECTOR_PACKETS  = 5;

    localparam string PACKETS_FILE = "tests/units/ltf_timing/packets.txt";
    localparam string SAMPLES_FILE = "tests/units/ltf_timing/samples.hex";

    // ------------------------------------------------------------------------
    // Clocks, gates and device
    // ------------------------------------------------------------------------
    logic clk_core      = 1'b0;
    logic rst_n         = 1'b1;
    logic sample_enable = 1'b0;
    logic clk_sample;
    logic clk_mf;

    always #(CORE_PERIOD / 2.0) clk_core = !clk_core;

    logic [11:0] sample_i      = '0;
    logic [11:0] sample_q      = '0;
    logic        sample_parity = 1'b0;
    logic [1:0]  detect_count  = '0;
    logic [15:0] cfg_ltf_min   = 16'h0100;
    logic [1:0]  ltf_done_count;
    logic        ltf_valid;
    logic [8:0]  ltf_peak_offset;
    logic        mf_enable;

    // The bench's detect count stands for the copy that the matched filter
    // takes from the sample branch.
    gate_control u_gate_control (
        .clk_free             (clk_core),
        .rst_n                (rst_n),
        .sample_request       (1'b0),
        .detect_count         (detect_count),
        .matched_detect_count (detect_count),
        .ltf_done_count       (ltf_done_count),
        .write_active         (1'b0),
        .write_bank           (3'd0),
        .capture_count        (2'd0),
        .analysis_count       (2'd0),
        .stall                (1'b0),
        .store_read_request   (1'b0),
        .store_read_ack       (1'b0),
        .sample_enable        (),
        .detector_enable      (),
        .detector_second      (),
        .mf_enable            (mf_enable),
        .bank_enable          (),
        .analysis_enable      (),
        .store_enable         (),
        .analysis_active      (),
        .rx_detect            ()
    );

    clock_gate u_sample_gate (
        .clk         (clk_core),
        .enable      (sample_enable),
        .test_enable (1'b0),
        .gated_clk   (clk_sample)
    );

    clock_gate u_mf_gate (
        .clk         (clk_core),
        .enable      (mf_enable),
        .test_enable (1'b0),
        .gated_clk   (clk_mf)
    );

    ltf_timing #(
        .MF_TAPS_PER_CYCLE (MF_TAPS_PER_CYCLE)
    ) dut (
        .clk_mf          (clk_mf),
        .rst_n           (rst_n),
        .sample_i        (sample_i),
        .sample_q        (sample_q),
        .sample_parity   (sample_parity),
        .detect_count    (detect_count),
        .cfg_ltf_min     (cfg_ltf_min),
        .ltf_done_count  (ltf_done_count),
        .ltf_valid       (ltf_valid),
        .ltf_peak_offset (ltf_peak_offset)
    );

    // ------------------------------------------------------------------------
    // 802.11a training fields and the sign-quantized reference
    // ------------------------------------------------------------------------
    localparam int STF_SIGNS [53] = '{
        0, 0, 1, 0, 0, 0, -1, 0, 0, 0, 1, 0, 0, 0, -1, 0, 0, 0, -1, 0, 0, 0, 1, 0, 0, 0,
        0,
        0, 0, 0, -1, 0, 0, 0, -1, 0, 0, 0, 1, 0, 0, 0, 1, 0, 0, 0, 1, 0, 0, 0, 1, 0, 0
    };
    localparam int LTF_SIGNS [53] = '{
        1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1, 1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1,
        0,
        1, -1, -1, 1, 1, -1, 1, -1, 1, -1, -1, -1, -1, -1, 1, 1, -1, -1, 1, -1, 1, -1, 1, 1, 1, 1
    };
    localparam real PI = 3.14159265358979323846;

    real stf_re [64];
    real stf_im [64];
    real ltf_re [64];
    real ltf_im [64];
    int  reference_re [64];
    int  reference_im [64];

    // The reference is +-1 +-j by the signs of the LTF body, 0 taken as +.
    function automatic void build_fields();
        for (int n = 0; n < 64; n++) begin
            stf_re[n] = 0.0;
            stf_im[n] = 0.0;
            ltf_re[n] = 0.0;
            ltf_im[n] = 0.0;
            for (int index = 0; index < 53; index++) begin
                real angle;
                angle = 2.0 * PI * real'(index - 26) * real'(n) / 64.0;
                stf_re[n] += $sqrt(13.0 / 6.0) * real'(STF_SIGNS[index]) * ($cos(angle) - $sin(angle));
                stf_im[n] += $sqrt(13.0 / 6.0) * real'(STF_SIGNS[index]) * ($cos(angle) + $sin(angle));
                ltf_re[n] += real'(LTF_SIGNS[index]) * $cos(angle);
                ltf_im[n] += real'(LTF_SIGNS[index]) * $sin(angle);
            end
            reference_re[n] = (ltf_re[n] < -1.0e-6) ? -1 : 1;
            reference_im[n] = (ltf_im[n] < -1.0e-6) ? -1 : 1;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Waveform and sample branch
    // ------------------------------------------------------------------------
    int wave_i [$];
    int wave_q [$];
    int played_i [$];
    int played_q [$];
    int ltf_end [$];

    function automatic int clip(input real value);
        int rounded;
        rounded = int'(value);
        return (rounded > 2047) ? 2047 : ((rounded < -2048) ? -2048 : rounded);
    endfunction

    function automatic real noise(input real sigma);
        real sum;
        sum = 0.0;
        for (int index = 0; index < 4; index++) begin
            sum += real'($urandom_range(10000)) / 10000.0 - 0.5;
        end
        return sum * sigma * 1.732;
    endfunction

    task automatic add_noise(input int count, input real sigma);
        for (int n = 0; n < count; n++) begin
            wave_i.push_back(clip(noise(sigma)));
            wave_q.push_back(clip(noise(sigma)));
        end
    endtask

    // STF, GI2, two LTF bodies and data; notes the sample index of the
    // last sample of the second LTF body
    task automatic add_packet(input real amplitude, input real cfo, input real sigma);
        real wave_re [$];
        real wave_im [$];
        int  start;
        start = played_i.size() + wave_i.size();
        for (int n = 0; n < 160; n++) begin
            wave_re.push_back(stf_re[n % 64] * amplitude / 16.0);
            wave_im.push_back(stf_im[n % 64] * amplitude / 16.0);
        end
        for (int n = 0; n < 160; n++) begin
            wave_re.push_back(ltf_re[(n + 32) % 64] * amplitude / 16.0);
            wave_im.push_back(ltf_im[(n + 32) % 64] * amplitude / 16.0);
        end
        for (int n = 0; n < 400; n++) begin
            wave_re.push_back(noise(amplitude / 2.0));
            wave_im.push_back(noise(amplitude / 2.0));
        end
        foreach (wave_re[n]) begin
            real angle;
            angle = 2.0 * PI * cfo * real'(n);
            wave_i.push_back(clip(wave_re[n] * $cos(angle) - wave_im[n] * $sin(angle) + noise(sigma)));
            wave_q.push_back(clip(wave_re[n] * $sin(angle) + wave_im[n] * $cos(angle) + noise(sigma)));
        end
        ltf_end.push_back(start + 319);
    endtask

    // one sample edge every four or five core cycles
    initial begin
        forever begin
            @(negedge clk_core);
            sample_enable = 1'b1;
            @(negedge clk_core);
            sample_enable = 1'b0;
            repeat (2 + $urandom_range(1)) @(negedge clk_core);
        end
    end

    always @(posedge clk_sample) begin
        int value_i;
        int value_q;
        if (wave_i.size() > 0) begin
            value_i = wave_i.pop_front();
            value_q = wave_q.pop_front();
        end else begin
            value_i = clip(noise(4.0));
            value_q = clip(noise(4.0));
        end
        played_i.push_back(value_i);
        played_q.push_back(value_q);
        sample_i      <= 12'(value_i);
        sample_q      <= 12'(value_q);
        sample_parity <= ~sample_parity;
    end

    // ------------------------------------------------------------------------
    // Reference model of the search
    // ------------------------------------------------------------------------
    // m = max + floor(min / 4) + floor(min / 8) of |Re y| and |Im y|
    function automatic longint filter_magnitude(input int last);
        longint sum_re;
        longint sum_im;
        sum_re = 0;
        sum_im = 0;
        for (int tap = 0; tap < 64; tap++) begin
            longint ri;
            longint rq;
            ri = played_i[last - 63 + tap];
            rq = played_q[last - 63 + tap];
            sum_re += ri * reference_re[tap] + rq * reference_im[tap];
            sum_im += rq * reference_re[tap] - ri * reference_im[tap];
        end
        sum_re = (sum_re < 0) ? -sum_re : sum_re;
        sum_im = (sum_im < 0) ? -sum_im : sum_im;
        if (sum_re >= sum_im) begin
            return sum_re + (sum_im >>> 2) + (sum_im >>> 3);
        end
        return sum_im + (sum_re >>> 2) + (sum_re >>> 3);
    endfunction

    task automatic model_search(input int trigger, output bit valid, output int offset, output longint peak);
        peak   = 0;
        offset = 0;
        for (int candidate = FIRST_Q_OFFSET; candidate <= WINDOW; candidate++) begin
            longint pair;
            longint newer;
            longint older;
            newer = filter_magnitude(trigger + candidate);
            older = filter_magnitude(trigger + candidate - 64);
            pair  = 2 * ((newer < older) ? newer : older);
            if (pair > peak) begin
                peak   = pair;
                offset = candidate;
            end
        end
        valid = (peak >= 16 * longint'(cfg_ltf_min)) && (offset <= WINDOW - 8);
    endtask

    // ------------------------------------------------------------------------
    // Detector model and checks
    // ------------------------------------------------------------------------
    // The count changes after the edge that loads sample n+2.
    int error_count = 0;
    int cycle       = 0;
    int mf_edges    = 0;

    always @(posedge clk_core) begin
        cycle <= cycle + 1;
        if (cycle > WATCHDOG_CYCLES) begin
            $display("ERROR watchdog");
            $display("BENCH FAIL");
            $finish;
        end
    end

    always @(posedge clk_mf) begin
        mf_edges++;
    end

    task automatic error(input string message);
        error_count++;
        $display("ERROR %s", message);
    endtask

    task automatic detect_at(input int trigger);
        while (played_i.size() < trigger + DETECT_DEPTH + 1) begin
            @(posedge clk_sample);
            #1;
        end
        if (played_i.size() != trigger + DETECT_DEPTH + 1) begin
            error("detect placed too late");
        end
        detect_count = detect_count + 2'd1;
    endtask

    task automatic check_search(input int trigger, input int expected_end, input string name,
                                output longint model_peak);
        bit     model_valid;
        int     model_offset;
        while (ltf_done_count != detect_count) begin
            @(posedge clk_core);
        end
        while (played_i.size() < trigger + WINDOW + 1) begin
            @(posedge clk_sample);
        end
        model_search(trigger, model_valid, model_offset, model_peak);
        $display("INFO %s: valid %0d offset %0d, model %0d offset %0d peak %0d", name, ltf_valid,
                 ltf_peak_offset, model_valid, model_offset, model_peak);
        if (ltf_valid !== model_valid || (model_valid && ltf_peak_offset !== 9'(model_offset))) begin
            error($sformatf("%s: result differs from the model", name));
        end
        if (expected_end >= 0 && model_valid && model_offset != expected_end - trigger) begin
            error($sformatf("%s: model peak not at the end of the second LTF body", name));
        end
    endtask

    task automatic packet_case(input int trigger_in_stf, input real cfo, input real sigma,
                               input bit expect_end, input string name);
        int     packet_end;
        int     trigger;
        longint peak;
        add_noise(100 + $urandom_range(20), sigma);
        add_packet(1000.0, cfo, sigma);
        packet_end = ltf_end[$];
        trigger    = packet_end - 319 + trigger_in_stf;
        detect_at(trigger);
        check_search(trigger, expect_end ? packet_end : -1, name, peak);
        while (wave_i.size() > 0) begin
            @(posedge clk_sample);
        end
    endtask

    // ------------------------------------------------------------------------
    // Packets of the model with CFO and echoes
    // ------------------------------------------------------------------------
    string       vector_name   [VECTOR_PACKETS];
    int          vector_lead   [VECTOR_PACKETS];
    int          vector_count  [VECTOR_PACKETS];
    int          vector_offset [VECTOR_PACKETS];
    longint      vector_peak   [VECTOR_PACKETS];
    int          vector_first  [VECTOR_PACKETS];
    logic [23:0] vector_words  [$];

    task automatic load_vectors();
        int          handle;
        int          packets;
        string       line;
        logic [23:0] word;
        handle = $fopen(PACKETS_FILE, "r");
        if (handle == 0) begin
            error($sformatf("cannot open %s", PACKETS_FILE));
            return;
        end
        packets = 0;
        while ($fgets(line, handle) > 0) begin
            if (line.len() < 2 || (line[0] == "/" && line[1] == "/")) continue;
            if (packets == VECTOR_PACKETS) begin
                error($sformatf("%s holds more than %0d packets", PACKETS_FILE, VECTOR_PACKETS));
                break;
            end
            if ($sscanf(line, "%s %d %d %d %d", vector_name[packets], vector_lead[packets], vector_count[packets],
                        vector_offset[packets], vector_peak[packets]) != 5) begin
                error($sformatf("%s: unparsed line %s", PACKETS_FILE, line));
                continue;
            end
            packets++;
        end
        $fclose(handle);
        if (packets != VECTOR_PACKETS) error($sformatf("%s holds %0d packets", PACKETS_FILE, packets));

        handle = $fopen(SAMPLES_FILE, "r");
        if (handle == 0) begin
            error($sformatf("cannot open %s", SAMPLES_FILE));
            return;
        end
        while ($fgets(line, handle) > 0) begin
            if (line.len() < 2 || (line[0] == "/" && line[1] == "/")) continue;
            if ($sscanf(line, "%h", word) != 1) begin
                error($sformatf("%s: unparsed line %s", SAMPLES_FILE, line));
                continue;
            end
            vector_words.push_back(word);
        end
        $fclose(handle);

        vector_first[0] = 0;
        for (int index = 1; index < VECTOR_PACKETS; index++) begin
            vector_first[index] = vector_first[index-1] + vector_count[index-1];
        end
        if (vector_words.size() != vector_first[VECTOR_PACKETS-1] + vector_count[VECTOR_PACKETS-1]) begin
            error($sformatf("%s holds %0d samples", SAMPLES_FILE, vector_words.size()));
        end
    endtask

    // The peak must lie on the end of the second LTF body, as the model
    // found, and the bench's model must give the model's q there.
    task automatic vector_case(input int index, input int ltf_min);
        int     base;
        int     trigger;
        longint peak;
        string  name;
        name = $sformatf("%s, LTF_MIN %0d", vector_name[index], ltf_min);
        if (vector_words.size() < vector_first[index] + vector_count[index]) begin
            error($sformatf("%s: no samples", name));
            return;
        end
        add_noise(100, 4.0);
        base = played_i.size() + wave_i.size();
        for (int n = 0; n < vector_count[index]; n++) begin
            logic [23:0] word;
            word = vector_words[vector_first[index] + n];
            wave_i.push_back(int'(signed'(word[23:12])));
            wave_q.push_back(int'(signed'(word[11:0])));
        end
        trigger     = base + vector_lead[index];
        cfg_ltf_min = 16'(ltf_min);
        detect_at(trigger);
        check_search(trigger, trigger + vector_offset[index], name, peak);
        if (peak != vector_peak[index]) begin
            error($sformatf("%s: model q %0d, the model's file gives %0d", name, peak, vector_peak[index]));
        end
        while (wave_i.size() > 0) begin
            @(posedge clk_sample);
        end
        cfg_ltf_min = 16'h0100;
    endtask

    initial begin
        int mf_edges_idle;
        build_fields();
        repeat (3) @(posedge clk_core);
        rst_n = 1'b0;
        repeat (4) @(posedge clk_core);
        rst_n = 1'b1;
        repeat (100) @(posedge clk_core);

        // clean and noisy packets, triggers early and late in the STF
        packet_case(64, 0.0, 0.0, 1'b1, "clean, early trigger");
        packet_case(120, 0.0, 0.0, 1'b1, "clean, mid trigger");
        packet_case(159, 0.0, 0.0, 1'b1, "clean, late trigger");
        packet_case(90, 0.003, 60.0, 1'b1, "noise and residual CFO");
        packet_case(100, -0.002, 120.0, 1'b1, "more noise");

        // peak among the last eight samples of the window
        packet_case(319 - 316, 0.0, 0.0, 1'b0, "peak at offset 316");

        // peak below LTF_MIN
        cfg_ltf_min = 16'hFFFF;
        packet_case(100, 0.0, 0.0, 1'b0, "below LTF_MIN");
        cfg_ltf_min = 16'h0100;

        // model packets, then LTF_MIN at the report packet's q / 16 and one above
        load_vectors();
        for (int index = 0; index < VECTOR_PACKETS; index++) begin
            vector_case(index, 16'h0100);
        end
        vector_case(0, int'(vector_peak[0] / 16));
        vector_case(0, int'(vector_peak[0] / 16) + 1);

        // a second detect during the search restarts it
        begin
            int     packet_end;
            int     first_trigger;
            longint peak;
            add_noise(400, 20.0);
            add_packet(1000.0, 0.0, 20.0);
            packet_end    = ltf_end[$];
            first_trigger = packet_end - 319 - 150;
            detect_at(first_trigger);
            detect_at(packet_end - 319 + 110);
            check_search(packet_end - 319 + 110, packet_end, "restarted search", peak);
            while (wave_i.size() > 0) begin
                @(posedge clk_sample);
            end
        end

        // the branch stays stopped between searches
        mf_edges_idle = mf_edges;
        repeat (2000) @(posedge clk_core);
        if (mf_edges != mf_edges_idle) begin
            error("matched filter branch clocked while idle");
        end

        $display("INFO MF_TAPS_PER_CYCLE %0d, %0d matched filter edges", MF_TAPS_PER_CYCLE, mf_edges);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("ERROR %0d errors", error_count);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
