// ----------------------------------------------------------------------------
// stf_detector_tb.sv : unit testbench of packet detect and coarse CFO
// ----------------------------------------------------------------------------
module stf_detector_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real CORE_PERIOD  = 12.5;
    localparam int  LATENCY_MAX  = 16;
    localparam int  CFO_TOLERANCE = 1;
    localparam int  WATCHDOG_CYCLES = 2000000;

    // ------------------------------------------------------------------------
    // Clocks, resets and devices
    // ------------------------------------------------------------------------
    logic clk_core   = 1'b0;
    logic clk_smp    = 1'b0;
    logic rst_core_n = 1'b1;
    logic rst_smp_n  = 1'b1;
    real  smp_period = 50.0;
    int   core_edges = 0;

    always #(CORE_PERIOD / 2.0) clk_core = !clk_core;

    initial begin
        #7.9;
        forever begin
            #(smp_period / 2.0) clk_smp = !clk_smp;
        end
    end

    logic        rst_n;
    logic        clk_sample;
    logic        clk_detector;
    logic        detector_enable;
    logic        detector_second;
    logic [11:0] smp_i     = '0;
    logic [11:0] smp_q     = '0;
    logic        smp_valid = 1'b0;
    logic        sample_request;
    logic        sample_enable;
    logic [11:0] sample_i;
    logic [11:0] sample_q;
    logic        sample_parity;
    logic        sample_reset_active;
    logic        detect_enable  = 1'b0;
    logic [7:0]  cfg_threshold  = 8'h80;
    logic [7:0]  cfg_hold       = 8'h10;
    logic [19:0] cfg_power_min  = 20'h100;
    logic [1:0]  detect_count;
    logic [1:0]  matched_detect_count;
    logic [19:0] cfo_coarse;
    logic        rx_detect;

    // The detector runs behind the sample FIFO and the gate enables, so that
    // the detect latency is measured from the clk_smp edge at the port.
    reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .scan_mode (1'b0),
        .rst_out_n (rst_n)
    );

    gate_control u_gate_control (
        .clk_free             (clk_core),
        .rst_n                (rst_n),
        .sample_request       (sample_request),
        .detect_count         (detect_count),
        .matched_detect_count (matched_detect_count),
        .ltf_done_count       (matched_detect_count),
        .write_active         (1'b0),
        .write_bank           (3'd0),
        .capture_count        (2'd0),
        .analysis_count       (2'd0),
        .stall                (1'b0),
        .store_read_request   (1'b0),
        .store_read_ack       (1'b0),
        .sample_enable        (sample_enable),
        .detector_enable      (detector_enable),
        .detector_second      (detector_second),
        .mf_enable            (),
        .bank_enable          (),
        .analysis_enable      (),
        .store_enable         (),
        .analysis_active      (),
        .rx_detect            (rx_detect)
    );

    clock_gate u_sample_gate (
        .clk         (clk_core),
        .enable      (sample_enable),
        .test_enable (1'b0),
        .gated_clk   (clk_sample)
    );

    clock_gate u_detector_gate (
        .clk         (clk_core),
        .enable      (detector_enable),
        .test_enable (1'b0),
        .gated_clk   (clk_detector)
    );

    sample_fifo u_sample_fifo (
        .clk_smp             (clk_smp),
        .rst_smp_n           (rst_smp_n),
        .smp_i               (smp_i),
        .smp_q               (smp_q),
        .smp_valid           (smp_valid),
        .clk_free            (clk_core),
        .clk_sample          (clk_sample),
        .rst_core_n          (rst_core_n),
        .rst_n               (rst_n),
        .scan_mode           (1'b0),
        .sample_enable       (sample_enable),
        .sample_request      (sample_request),
        .sample_i            (sample_i),
        .sample_q            (sample_q),
        .sample_parity       (sample_parity),
        .sample_reset_active (sample_reset_active)
    );

    stf_detector dut (
        .clk_sample           (clk_sample),
        .clk_detector         (clk_detector),
        .rst_n                (rst_n),
        .detector_second      (detector_second),
        .sample_i             (sample_i),
        .sample_q             (sample_q),
        .detect_enable        (detect_enable),
        .cfg_threshold        (cfg_threshold),
        .cfg_hold             (cfg_hold),
        .cfg_power_min        (cfg_power_min),
        .detect_count         (detect_count),
        .matched_detect_count (matched_detect_count),
        .cfo_coarse           (cfo_coarse)
    );

    // ------------------------------------------------------------------------
    // 802.11a short and long training fields from their definitions
    // ------------------------------------------------------------------------
    // Subcarriers -26 to 26. The STF uses every fourth one with +-(1+j)
    // times sqrt(13/6), and the LTF every one but DC with +-1.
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
        end
    endfunction

    // ------------------------------------------------------------------------
    // Waveform source
    // ------------------------------------------------------------------------
    // The source plays a queue of samples at 20 Msps, with faint noise when
    // the queue is empty, and notes the clk_smp edge that takes each sample.
    // With pause_length above 0 it holds smp_valid low for that many edges
    // after every pause_every-th sample.
    bit      source_on = 1'b0;
    int      pause_length = 0;
    int      pause_every  = 1;
    int      pause_left   = 0;
    int      delivered    = 0;
    int      wave_i [$];
    int      wave_q [$];
    realtime taken_time [$];
    int      taken_edge [$];

    function automatic int clip(input real value);
        int rounded;
        rounded = int'(value);
        if (rounded > 2047) begin
            return 2047;
        end
        if (rounded < -2048) begin
            return -2048;
        end
        return rounded;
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

    // STF, GI2 and two LTF bodies, then random data, at a CFO in cycles a sample
    task automatic add_packet(input real amplitude, input real cfo, input real sigma, input int stf_repeats);
        real wave_re [$];
        real wave_im [$];
        for (int n = 0; n < 16 * stf_repeats; n++) begin
            wave_re.push_back(stf_re[n % 64] * amplitude / 16.0);
            wave_im.push_back(stf_im[n % 64] * amplitude / 16.0);
        end
        for (int n = 0; n < 160; n++) begin
            wave_re.push_back(ltf_re[(n + 32) % 64] * amplitude / 16.0);
            wave_im.push_back(ltf_im[(n + 32) % 64] * amplitude / 16.0);
        end
        for (int n = 0; n < 240; n++) begin
            wave_re.push_back(noise(amplitude / 2.0));
            wave_im.push_back(noise(amplitude / 2.0));
        end
        foreach (wave_re[n]) begin
            real angle;
            angle = 2.0 * PI * cfo * real'(n);
            wave_i.push_back(clip(wave_re[n] * $cos(angle) - wave_im[n] * $sin(angle) + noise(sigma)));
            wave_q.push_back(clip(wave_re[n] * $sin(angle) + wave_im[n] * $cos(angle) + noise(sigma)));
        end
    endtask

    always @(posedge clk_smp) begin
        if (smp_valid) begin
            taken_time.push_back($realtime);
            taken_edge.push_back(core_edges);
        end
        if (pause_left > 0) begin
            pause_left--;
            smp_valid <= 1'b0;
        end else begin
            smp_valid <= source_on;
            if (wave_i.size() > 0) begin
                smp_i <= 12'(wave_i.pop_front());
                smp_q <= 12'(wave_q.pop_front());
            end else begin
                smp_i <= 12'(clip(noise(4.0)));
                smp_q <= 12'(clip(noise(4.0)));
            end
            if (source_on) begin
                delivered++;
                if (delivered % pause_every == 0) begin
                    pause_left = pause_length;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Detection enable, as the capture writer drives it on sample edges
    // ------------------------------------------------------------------------
    bit enable_wanted = 1'b0;
    bit detect_seen   = 1'b0;

    always @(posedge clk_sample) begin
        detect_enable <= enable_wanted & ~detect_seen;
    end

    // ------------------------------------------------------------------------
    // Reference model, one step per sample edge
    // ------------------------------------------------------------------------
    // Sample n is decided after the edge that loads it, with the detection
    // enable of that edge. The decision reaches detect_count three cycles
    // later, so the count is checked at the next sample edge.
    longint history_i [$];
    longint history_q [$];
    int     sample_number  = 0;
    int     model_count    = 0;
    int     model_run      = 0;
    int     error_count    = 0;
    int     detects        = 0;
    int     worst_latency  = 0;
    int     latency_total  = 0;
    longint trigger_re     = 0;
    longint trigger_im     = 0;
    int     trigger_sample = -1;
    int     pending_edges [$];
    int     pending_sample [$];
    bit     model_on       = 1'b0;

    task automatic error(input string message);
        error_count++;
        if (error_count < 20) begin
            $display("ERROR %0t %s", $realtime, message);
        end
    endtask

    function automatic longint window_term(input int back, input bit imaginary, input bit power);
        longint ri;
        longint rq;
        longint li;
        longint lq;
        int     last;
        last = history_i.size() - 1;
        if (last - back < 0) begin
            return 0;
        end
        ri = history_i[last - back];
        rq = history_q[last - back];
        if (power) begin
            return ri * ri + rq * rq;
        end
        if (last - back - 16 < 0) begin
            return 0;
        end
        li = history_i[last - back - 16];
        lq = history_q[last - back - 16];
        return imaginary ? (rq * li - ri * lq) : (ri * li + rq * lq);
    endfunction

    always @(posedge clk_sample) begin
        if (model_on && detect_count !== 2'(model_count)) begin
            error($sformatf("detect_count %0d after sample %0d, model %0d", detect_count,
                            sample_number - 1, model_count % 4));
        end
        #1;
        if (model_on) begin
            longint corr_re;
            longint corr_im;
            longint power;
            longint magnitude_max;
            longint magnitude_min;
            bit     met;
            int     hold;

            // windows of the sample just loaded
            history_i.push_back(longint'(signed'(sample_i)));
            history_q.push_back(longint'(signed'(sample_q)));
            corr_re = 0;
            corr_im = 0;
            power   = 0;
            for (int back = 0; back < 32; back++) begin
                corr_re += window_term(back, 1'b0, 1'b0);
                corr_im += window_term(back, 1'b1, 1'b0);
                power   += window_term(back, 1'b0, 1'b1);
            end
            magnitude_max = (corr_re < 0 ? -corr_re : corr_re);
            magnitude_min = (corr_im < 0 ? -corr_im : corr_im);
            if (magnitude_min > magnitude_max) begin
                longint swap;
                swap          = magnitude_max;
                magnitude_max = magnitude_min;
                magnitude_min = swap;
            end
            met = (256 * (magnitude_max + magnitude_min / 2) >= longint'(cfg_threshold) * power)
                && (power / 256 >= longint'(cfg_power_min));
            if (history_i.size() > 64) begin
                void'(history_i.pop_front());
                void'(history_q.pop_front());
            end

            // decision on the sample just loaded
            begin
                bit detect_now;
                hold       = (cfg_hold == 0) ? 1 : int'(cfg_hold);
                detect_now = detect_enable && met && (model_run + 1 >= hold);
                model_run  = met ? ((model_run == 255) ? 255 : model_run + 1) : 0;
                if (detect_now) begin
                    model_count++;
                    detects++;
                    detect_seen    = 1'b1;
                    trigger_re     = corr_re;
                    trigger_im     = corr_im;
                    trigger_sample = sample_number;
                    pending_edges.push_back(taken_edge[trigger_sample]);
                    pending_sample.push_back(trigger_sample);
                end
            end
            sample_number++;
        end
    end

    // ------------------------------------------------------------------------
    // Detect strobe and latency
    // ------------------------------------------------------------------------
    // The latency counts from the first core edge after the clk_smp edge of
    // the completing sample (E0) to the first edge at which a register
    // clocked by clk_core sees rx_detect high.
    int strobes = 0;

    always @(posedge clk_core) begin
        core_edges++;
        if (core_edges > WATCHDOG_CYCLES) begin
            $display("ERROR watchdog");
            $display("BENCH FAIL");
            $finish;
        end
        if (model_on && rx_detect === 1'b1) begin
            int latency;
            strobes++;
            if (pending_edges.size() == 0) begin
                error("rx_detect without a detect");
            end else begin
                latency = core_edges - (pending_edges[0] + 1);
                $display("INFO detect on sample %0d, latency %0d core cycles", pending_sample[0], latency);
                if (latency > worst_latency) begin
                    worst_latency = latency;
                end
                latency_total += latency;
                if (latency > LATENCY_MAX) begin
                    error($sformatf("detect latency %0d", latency));
                end
                void'(pending_edges.pop_front());
                void'(pending_sample.pop_front());
            end
        end
    end

    always @(posedge clk_core) begin
        if (model_on && rx_detect === 1'b1) begin
            @(posedge clk_core);
            if (rx_detect !== 1'b0) begin
                error("rx_detect longer than one cycle");
            end
        end
    end

    // ------------------------------------------------------------------------
    // Detector edges against sample edges
    // ------------------------------------------------------------------------
    // Stage 1 is timed as a two-cycle path from the sample branch, so every
    // detector edge that loads it must come exactly two core edges after the
    // last sample edge, and each sample edge must have its two detector edges.
    bit sample_pulse    = 1'b0;
    bit detector_pulse  = 1'b0;
    bit second_at_edge  = 1'b0;
    int sample_edge_at  = -100;
    int detector_loads  = 0;
    int detector_clears = 0;

    always @(posedge clk_sample) begin
        sample_pulse = 1'b1;
    end

    always @(posedge clk_detector) begin
        detector_pulse = 1'b1;
        second_at_edge = detector_second;
    end

    always @(posedge clk_core) begin
        #1;
        if (model_on && detector_pulse) begin
            if (!second_at_edge) begin
                detector_loads++;
                if (sample_pulse || core_edges - sample_edge_at != 2) begin
                    error($sformatf("stage 1 load %0d core edges after the sample edge",
                                    sample_pulse ? 0 : core_edges - sample_edge_at));
                end
            end else begin
                detector_clears++;
                if (sample_pulse || core_edges - sample_edge_at != 3) begin
                    error("stage 1 clear is not the third edge after the sample edge");
                end
            end
        end
        if (model_on && sample_pulse && sample_edge_at > 0 && core_edges - sample_edge_at < 4) begin
            error($sformatf("sample edges %0d core edges apart", core_edges - sample_edge_at));
        end
        if (sample_pulse) begin
            sample_edge_at = core_edges;
        end
        sample_pulse   = 1'b0;
        detector_pulse = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Decision held from one D3 edge to the next
    // ------------------------------------------------------------------------
    // The writer, the CORDIC and gate_control take detect_count on different
    // edges, so it may change only on the third detector edge of a sample.
    // With change_mask set, the core edge after a D3 edge that decides a
    // detect raises THRESHOLD (bit 0) or POWER_MIN (bit 1) out of reach, as
    // the copy of a re-arm would.
    logic [1:0] decided_count = '0;
    bit         decided_known = 1'b0;
    int         change_mask   = 0;
    int         changes_made  = 0;

    always @(posedge clk_detector) begin
        bit detect_decided;
        if (detector_second) begin
            #0.5;
            detect_decided = decided_known && detect_count != decided_count;
            decided_count  = detect_count;
            decided_known  = 1'b1;
            if (detect_decided && change_mask != 0) begin
                @(posedge clk_core);
                if (change_mask[0]) cfg_threshold <= 8'hFF;
                if (change_mask[1]) cfg_power_min <= 20'hFFFFF;
                changes_made++;
            end
        end
    end

    always @(posedge clk_core) begin
        #2;
        if (model_on && decided_known && detect_count !== decided_count) begin
            error($sformatf("detect_count %0d between D3 edges, decided %0d", detect_count, decided_count));
        end
    end

    // ------------------------------------------------------------------------
    // Coarse CFO against the angle of C at the trigger sample
    // ------------------------------------------------------------------------
    task automatic check_cfo();
        real    turns;
        longint expected;
        longint got;
        turns    = $atan2(real'(trigger_im), real'(trigger_re)) / (2.0 * PI);
        expected = longint'($floor(turns * 65536.0 + 0.5));
        got      = longint'(signed'(cfo_coarse));
        if (got - expected > CFO_TOLERANCE || expected - got > CFO_TOLERANCE) begin
            error($sformatf("cfo_coarse %0d, expected %0d", got, expected));
        end else begin
            $display("INFO cfo_coarse %0d, expected %0d", got, expected);
        end
    endtask

    // ------------------------------------------------------------------------
    // Scenarios
    // ------------------------------------------------------------------------
    task automatic wait_samples(input int count);
        repeat (count) @(posedge clk_sample);
    endtask

    task automatic wait_played();
        while (wave_i.size() != 0) begin
            @(posedge clk_smp);
        end
        wait_samples(8);
    endtask

    // A packet at a random CFO, detection raised in the noise before it.
    task automatic packet_case(input real amplitude, input real sigma, input int stf_repeats,
                               input bit expect_detect);
        int  detects_before;
        real cfo;
        detects_before = detects;
        cfo    = (real'($urandom_range(4000)) - 2000.0) / 100000.0;
        add_noise(120, sigma);
        add_packet(amplitude, cfo, sigma, stf_repeats);
        wait_samples(60);
        detect_seen   = 1'b0;
        enable_wanted = 1'b1;
        wait_played();
        enable_wanted = 1'b0;
        if (expect_detect && detects == detects_before) begin
            error("packet not detected");
        end
        if (!expect_detect && detects != detects_before) begin
            error("detect where none was expected");
        end
        if (detects != detects_before) begin
            check_cfo();
        end
    endtask

    initial begin
        build_fields();

        // Resets fall only after the reset synchronizer has run out of its
        // power-up state, so that every register sees the falling edge.
        repeat (3) @(posedge clk_core);
        rst_core_n = 1'b0;
        rst_smp_n  = 1'b0;
        #100;
        rst_core_n = 1'b1;
        rst_smp_n  = 1'b1;
        model_on   = 1'b1;
        #200;
        source_on = 1'b1;

        // nominal packets, the sample clock drifting against the core clock
        smp_period = 50.013;
        for (int packet = 0; packet < 24; packet++) begin
            packet_case(1000.0, 20.0, 10, 1'b1);
        end
        smp_period = 50.0;
        for (int packet = 0; packet < 4; packet++) begin
            packet_case(300.0 + 400.0 * packet, 10.0, 10, 1'b1);
        end

        // a source that pauses for 1 to 6 edges after every sample, so also
        // after the completing one, then after every third sample
        for (int pause = 1; pause <= 6; pause++) begin
            pause_length = pause;
            packet_case(1000.0, 20.0, 10, 1'b1);
        end
        pause_every = 3;
        for (int pause = 1; pause <= 6; pause++) begin
            pause_length = pause;
            packet_case(1000.0, 20.0, 10, 1'b1);
        end
        pause_length = 0;
        pause_every  = 1;

        // noise alone, and a weak packet below the power floor
        cfg_power_min = 20'hFFFFF;
        packet_case(1000.0, 20.0, 10, 1'b0);
        cfg_power_min = 20'h100;
        add_noise(800, 200.0);
        wait_samples(40);
        enable_wanted = 1'b1;
        wait_played();
        enable_wanted = 1'b0;

        // a single sample completes the run, and a long STF with the enable
        // dropped and raised again after the first detect
        cfg_hold      = 8'd0;
        cfg_threshold = 8'hF0;
        packet_case(1500.0, 5.0, 10, 1'b1);
        cfg_hold      = 8'd40;
        cfg_threshold = 8'h60;
        add_noise(100, 5.0);
        add_packet(1500.0, 0.013, 5.0, 60);
        wait_samples(40);
        detect_seen   = 1'b0;
        enable_wanted = 1'b1;
        wait (detect_seen);
        wait_samples(30);
        if (detects == 0) begin
            error("no detect on the long STF");
        end
        detect_seen = 1'b0;
        wait (detect_seen);
        wait_played();
        enable_wanted = 1'b0;

        // full-scale samples and random thresholds, checked against the model
        cfg_hold = 8'd1;
        for (int trial = 0; trial < 6; trial++) begin
            cfg_threshold = 8'($urandom);
            cfg_power_min = 20'($urandom_range(300000));
            wait_samples(4);
            add_noise(200, 3000.0);
            for (int n = 0; n < 64; n++) begin
                wave_i.push_back(-2048);
                wave_q.push_back((n % 2 == 0) ? -2048 : 2047);
            end
            add_packet(2500.0, 0.004, 0.0, 10);
            detect_seen   = 1'b0;
            enable_wanted = 1'b1;
            wait_played();
            enable_wanted = 1'b0;
        end

        // THRESHOLD, then POWER_MIN, changed right after the trigger's D3 edge
        cfg_hold = 8'd8;
        for (int mask = 1; mask <= 2; mask++) begin
            cfg_threshold = 8'h50;
            cfg_power_min = 20'h100;
            change_mask   = mask;
            packet_case(1000.0, 20.0, 10, 1'b1);
            change_mask   = 0;
        end
        if (changes_made != 2) begin
            error($sformatf("%0d changes after a detect, expected 2", changes_made));
        end

        wait_samples(100);
        $display("INFO %0d detects, %0d strobes, worst latency %0d core cycles, mean %0.1f",
                 detects, strobes, worst_latency, real'(latency_total) / real'(detects > 0 ? detects : 1));
        $display("INFO %0d stage 1 loads and %0d clears on the detector branch", detector_loads,
                 detector_clears);
        if (strobes != detects) begin
            error("rx_detect strobes do not match the detects");
        end
        if (detector_loads < sample_number - 1 || detector_loads != detector_clears) begin
            error("stage 1 loads and clears do not match the samples");
        end
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("ERROR %0d errors", error_count);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
