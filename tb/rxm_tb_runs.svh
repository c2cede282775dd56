// ----------------------------------------------------------------------------
// rxm_tb_runs.svh : the bench runs, one task each
// ----------------------------------------------------------------------------

    // ------------------------------------------------------------------------
    // Common steps
    // ------------------------------------------------------------------------
    task automatic bench_start();
        reset_values_expect("after reset");
        status_read();
        if (state_now != STATE_IDLE) fail($sformatf("STATE %0d after reset", state_now));
        if (result_valid_now || core_in_reset_now || arm_pending_now || sample_reset_now) begin
            fail("STATUS flags set after reset");
        end
        if (apb_irq !== 1'b0) fail("apb_irq high after reset");
    endtask

    function automatic real run_watchdog_us(string name);
        case (name)
            "workload":      return 1500.0;
            "nominal":       return 1000.0;
            "reset_core":    return 6500.0;
            "reset_smp":     return 2000.0;
            "reset_apb":     return 2000.0;
            "stall":         return 1000.0;
            "lazy_sink":     return 1000.0;
            "pretrigger":    return 1500.0;
            "no_packet":     return 1500.0;
            "apb_collide":   return 10000.0;
            "short_symbols": return 6000.0;
            "impairments":   return 2000.0;
            "armed_idle":    return 400.0;
            default:         return 100.0;
        endcase
    endfunction

    task automatic run_test(input string name);
        bench_start();
        case (name)
            "workload":      run_workload();
            "nominal":       run_nominal();
            "reset_core":    run_reset_core();
            "reset_smp":     run_reset_smp();
            "reset_apb":     run_reset_apb();
            "stall":         run_stall();
            "lazy_sink":     run_lazy_sink();
            "pretrigger":    run_pretrigger();
            "no_packet":     run_no_packet();
            "apb_collide":   run_apb_collide();
            "short_symbols": run_short_symbols();
            "impairments":   run_impairments();
            "armed_idle":    run_armed_idle();
            default:         abort_run($sformatf("no run named %s", name));
        endcase
    endtask

    task automatic finish_run();
        if (worst_detect >= 0) $display("FIGURE detect_latency_cycles %0d", worst_detect);
        if (worst_analysis >= 0) $display("FIGURE analysis_cycles %0d", worst_analysis);
        if (position_first + position_second > 0) begin
            note($sformatf("POSITION[11:0] checked in %0d captures: arm sample the first after the arm's core edge in %0d, the second in %0d",
                           position_first + position_second, position_first, position_second));
        end
        if (position_bounds > 0) note($sformatf("POSITION[11:0] held to at least PRETRIGGER in %0d captures", position_bounds));
        note($sformatf("compared with the bit-exact model: %0d points, %0d result registers, %0d store words",
                       exact_point_checks, exact_result_checks, exact_store_checks));
        $display("RUN %s: %0d captures, %0d core cycles, %0d errors", test_name, captures_done, core_edges, error_count);
        if (captures_done == 0) fail("the run finished no capture");
        if (error_count == 0) $display("BENCH PASS");
        else $display("BENCH FAIL %s (%0d errors)", test_name, error_count);
        $finish(0);
    endtask

    // ------------------------------------------------------------------------
    // Power windows
    // ------------------------------------------------------------------------
    // power_window is high over the span whose activity gives a power
    // figure. The bench only marks it and prints its bounds; a gate-level
    // harness traces the design within it.
    bit      power_window = 1'b0;
    string   window_name  = "";
    realtime window_start = 0;

    function automatic void window_open(string name);
        window_name  = name;
        window_start = $realtime;
        power_window = 1'b1;
    endfunction

    function automatic void window_close();
        power_window = 1'b0;
        $display("FIGURE %s_start_ns %0.3f", window_name, window_start);
        $display("FIGURE %s_end_ns %0.3f", window_name, $realtime);
    endfunction

    // Full analysis runs from the first core edge after the capture's last
    // sample to the transfer of its last point, the span that the analysis
    // latency counts.
    task automatic analysis_window_mark();
        int last_sample;
        last_sample = expected_trigger + 4095 - capture_depth;
        wait (play_edge[last_sample] >= 0);
        @(posedge clk_core);
        window_open("analysis");
        wait (points_received >= points_expected);
        window_close();
    endtask

    // ------------------------------------------------------------------------
    // Sustained workload and nominal capture
    // ------------------------------------------------------------------------
    task automatic run_workload();
        string names [3] = '{"workload_a", "workload_b", "workload_c"};
        irq_enable(IRQ_DONE | IRQ_ABORT);
        foreach (names[index]) begin
            capture_setup(names[index]);

            // SYMBOLS above 48 is clamped when copied
            if (index == 2) begin
                cfg_symbols = 63;
                reg_write(REG_SYMBOLS, 32'd63);
                reg_expect(REG_SYMBOLS, 32'h3F, 32'd63, "workload: SYMBOLS read back");
            end
            capture_start(names[index]);
            if (index == 0) begin
                fork
                    analysis_window_mark();
                join_none
            end
            capture_finish(names[index], 1'b1);
        end
    endtask

    // least P(n) / 256 over the run of HOLD samples that ends at the trigger
    function automatic int detect_run_power();
        int     hold;
        int     least;
        longint power;
        int     sample_i;
        int     sample_q;

        hold  = (((cfg_detect >> 8) & 255) == 0) ? 1 : ((cfg_detect >> 8) & 255);
        least = -1;
        for (int n = expected_trigger - hold + 1; n <= expected_trigger; n++) begin
            power = 0;
            for (int m = n - 31; m <= n; m++) begin
                sample_i = (m < 0) ? 0 : int'($signed(case_samples[m][23:12]));
                sample_q = (m < 0) ? 0 : int'($signed(case_samples[m][11:0]));
                power += longint'(sample_i * sample_i + sample_q * sample_q);
            end
            if (least < 0 || int'(power / 256) < least) least = int'(power / 256);
        end
        return least;
    endfunction

    task automatic run_nominal();
        irq_enable(0);
        capture_setup("nominal");

        // POWER_MIN at the bound that the detect run just meets
        cfg_power_min = detect_run_power();
        note($sformatf("nominal: POWER_MIN %0d, the least P(n) / 256 of the detect run", cfg_power_min));
        reg_write(REG_POWER_MIN, 32'(cfg_power_min));
        config_expect("nominal at the power bound");
        capture_start("nominal");
        capture_finish("nominal", 1'b1);
        store_check("nominal", expected_symbols);

        // HOLD 0 is taken as 1
        capture_setup("hold_zero");
        if (((cfg_detect >> 8) & 255) != 0) fail("hold_zero: the case's HOLD is not 0");
        capture_start("hold_zero");
        capture_finish("hold_zero", 1'b1);
    endtask

    // ------------------------------------------------------------------------
    // Sink behaviour
    // ------------------------------------------------------------------------
    task automatic run_stall();
        irq_enable(IRQ_DONE | IRQ_ABORT);
        capture_setup("nominal");
        ready_low_after  = 100;
        ready_low_cycles = 1000;
        capture_start("stall");
        poll_points(100, 600.0, "stall");
        while (ready_low_left == 0 && ready_low_cycles > 0) status_read();
        while (ready_low_left > 0) begin
            status_read();
            if (state_now != STATE_ANALYZING) fail($sformatf("stall: STATE %0d while the sink holds off", state_now));
        end
        // a second hold-off from a symbol boundary
        ready_low_after  = 48 * 30;
        ready_low_cycles = 300;
        capture_finish("stall", 1'b0);
    endtask

    task automatic run_lazy_sink();
        irq_enable(IRQ_DONE | IRQ_ABORT);
        ready_mode = READY_LAZY;
        capture_setup("nominal");
        capture_start("lazy_sink");
        capture_finish("lazy_sink", 1'b0);
    endtask

    // ------------------------------------------------------------------------
    // Pre-trigger depth
    // ------------------------------------------------------------------------
    task automatic run_pretrigger();
        string names [3] = '{"pretrigger_zero", "pretrigger_max", "pretrigger_over"};
        irq_enable(IRQ_DONE | IRQ_ABORT);
        foreach (names[index]) begin
            capture_setup(names[index]);
            capture_start(names[index]);
            capture_finish(names[index], 1'b1);
        end
    endtask

    // ------------------------------------------------------------------------
    // Captures without a full packet
    // ------------------------------------------------------------------------
    task automatic run_no_packet();
        irq_enable(IRQ_DONE | IRQ_ABORT);

        // noise alone leaves the receiver armed
        capture_setup("noise_only");
        capture_start("noise_only");
        while (play_next < case_sample_count) begin
            status_read();
            if (state_now != STATE_ARMED) begin
                fail($sformatf("noise_only: STATE %0d at sample %0d", state_now, play_next));
                break;
            end
        end
        if (apb_irq !== 1'b0) fail("noise_only: apb_irq high");
        player_halt();
        capture_close();
        captures_done++;

        // an arm while armed restarts
        capture_setup("stf_only");
        capture_start("stf_only");
        capture_finish("stf_only", 1'b0);

        capture_setup("one_symbol");
        capture_start("one_symbol");
        capture_finish("one_symbol", 1'b0);

        // an STF alone whose coarse CFO angle lies on a rounding boundary
        capture_setup("cfo_boundary");
        if (expected_end_code != 1 || key_int(tkey("cfo_coarse")) != 0) fail("cfo_boundary: the case is not an exact STF alone");
        capture_start("cfo_boundary");
        capture_finish("cfo_boundary", 1'b0);

        // an STF alone whose correlation lies in the left half plane
        capture_setup("cfo_left");
        if (expected_end_code != 1) fail("cfo_left: the case is not an STF alone");
        capture_start("cfo_left");
        capture_finish("cfo_left", 1'b0);

        arm_amid_stf();
    endtask

    // ------------------------------------------------------------------------
    // Arm amid an STF
    // ------------------------------------------------------------------------
    // A re-arm after a full capture, with D = 32, lands some 16 samples after
    // the STF has completed the detector's run of HOLD samples. The run
    // counts in full, so the decision on sample D of the arm must be the
    // trigger, and none before it. The trigger samples for both arm samples
    // and the coarse CFO come from the detector model of the reset_smp run,
    // which must first give the case's own detect sample and CFO_COARSE.
    // LTF_MIN at its maximum puts 16 x LTF_MIN above any q, which is at most
    // 2 x 360,404, so the capture must end with END_CODE 1.
    // The detect is timed from the first arm sample's trigger, so it reads
    // four cycles long where the core takes the second arm sample.
    localparam int AMID_DEPTH = 32;
    localparam int AMID_LEAD  = 16;

    // within one unit, modulo 2^20
    function automatic bit cfo_within(longint value, longint model);
        longint difference;
        difference = (value - model) & 20'hFFFFF;
        return difference <= 1 || difference >= 20'hFFFFF;
    endfunction

    task automatic arm_amid_stf();
        string       what;
        int          sequence_i [];
        int          sequence_q [];
        int          threshold;
        int          hold;
        int          arm_sample;
        longint      trigger_first;
        longint      trigger_second;
        longint      coarse;
        longint      coarse_late;
        logic [31:0] data;
        bit          error;

        what = "stf_only armed amid the STF";
        capture_setup("stf_only");
        cfg_pretrigger = AMID_DEPTH;
        cfg_ltf_min    = 16'hFFFF;
        capture_depth  = AMID_DEPTH;
        reg_write(REG_PRETRIGGER, 32'(cfg_pretrigger));
        reg_write(REG_LTF_MIN,    32'(cfg_ltf_min));
        config_expect(what);

        // detector model on the case's samples, held to the case first
        sequence_i = new[case_sample_count];
        sequence_q = new[case_sample_count];
        for (int n = 0; n < case_sample_count; n++) begin
            sequence_i[n] = $signed(case_samples[n][23:12]);
            sequence_q[n] = $signed(case_samples[n][11:0]);
        end
        threshold = cfg_detect & 255;
        hold      = (cfg_detect >> 8) & 255;
        trigger_first = model_trigger(sequence_i, sequence_q, int'(key_int("enable_sample")), threshold, hold, cfg_power_min);
        coarse        = model_cfo_coarse(sequence_i, sequence_q, expected_trigger);
        if (trigger_first != expected_trigger || coarse - key_int("cfo_coarse") > 1 || coarse - key_int("cfo_coarse") < -1) begin
            abort_run($sformatf("%s: the detector model gives sample %0d and CFO %0d, the case %0d and %0d", what,
                                trigger_first, coarse, expected_trigger, key_int("cfo_coarse")));
        end

        // re-arm once the run is complete
        irq_clear();
        capture_open();
        detect_open = 1'b0;
        player_start();
        wait (play_next >= expected_trigger + AMID_LEAD);
        capture_arm(error);
        if (error) abort_run($sformatf("%s: arm ended with SLVERR", what));
        wait (arm_first_taken >= 0);
        arm_sample = -1;
        for (int index = 0; index < play_next; index++) begin
            if (play_taken[index] == arm_first_taken) arm_sample = index;
        end
        if (arm_sample < 0) abort_run($sformatf("%s: no case sample is the arm sample", what));
        if (model_trigger(sequence_i, sequence_q, arm_sample, threshold, hold, cfg_power_min) != arm_sample) begin
            abort_run($sformatf("%s: the run of HOLD is not complete on arm sample %0d", what, arm_sample));
        end
        trigger_first  = model_trigger(sequence_i, sequence_q, arm_sample + AMID_DEPTH, threshold, hold, cfg_power_min);
        trigger_second = model_trigger(sequence_i, sequence_q, arm_sample + 1 + AMID_DEPTH, threshold, hold, cfg_power_min);
        if (trigger_first < 0 || trigger_second < 0) abort_run($sformatf("%s: the model sees no trigger after the arm", what));
        expected_trigger = int'(trigger_first);
        detect_sample    = int'(trigger_first);
        detect_open      = 1'b1;
        note($sformatf("%s: arm sample %0d, model trigger sample %0d, %0d for the second arm sample", what,
                       arm_sample, trigger_first, trigger_second));
        capture_armed(what);

        wait_state(STATE_DONE, 600.0, what);
        repeat (40) @(posedge clk_core);
        player_halt();
        if ((states_seen & (1 << STATE_CAPTURING)) == 0) fail($sformatf("%s: STATE never showed capturing", what));
        if (detects_seen != 1) fail($sformatf("%s: %0d packet detects, expected one", what, detects_seen));
        if (detect_latency >= 0) note($sformatf("%s: detect %0d core cycles after sample %0d", what, detect_latency, trigger_first));
        if (points_received != 0) fail($sformatf("%s: %0d points after END_CODE 1", what, points_received));

        // results
        reg_expect(REG_RESULT, 32'h00003F0F, 32'd1, {what, ": END_CODE 1 and no symbols"});
        reg_read(REG_POSITION, data);
        if (data[27:16] != 12'd0) fail($sformatf("%s: LTF start %0d with END_CODE 1", what, data[27:16]));
        trigger_address_check(what, data, int'(trigger_second));

        // Both arm samples give POSITION[11:0] = D, so CFO_COARSE may be that
        // of either trigger sample.
        coarse      = model_cfo_coarse(sequence_i, sequence_q, int'(trigger_first));
        coarse_late = model_cfo_coarse(sequence_i, sequence_q, int'(trigger_second));
        reg_read(REG_CFO_COARSE, data);
        if (!cfo_within(signed_field(data, 20), coarse) && !cfo_within(signed_field(data, 20), coarse_late)) begin
            fail($sformatf("%s: CFO_COARSE is %0d, the angle of C gives %0d on sample %0d and %0d on sample %0d", what,
                           signed_field(data, 20), coarse, trigger_first, coarse_late, trigger_second));
        end
        exact_result_set(0, 1);
        exact_result_set(1, 0);
        exact_result_mask[2] = '0;
        exact_results_step(what);
        capture_interrupt(what, IRQ_DONE);
        capture_close();
        captures_done++;
    endtask

    // ------------------------------------------------------------------------
    // Armed idle
    // ------------------------------------------------------------------------
    // Armed on the noise case, the receiver fills the ring and must see no
    // packet, which the detect monitor fails on. The window holds the last
    // 500 samples of noise floor before the case's noise burst and the whole
    // 1,500-sample burst, 100 us, with STATUS polled as software waiting for
    // a packet would poll it.
    localparam int IDLE_FIRST_SAMPLE = 500;
    localparam int IDLE_LAST_SAMPLE  = 2499;

    task automatic run_armed_idle();
        irq_enable(IRQ_DONE | IRQ_ABORT);
        capture_setup("noise_only");
        if (expected_trigger >= 0) fail("armed_idle: the noise case holds a packet");
        capture_start("armed_idle");

        fork
            begin
                wait (play_next > IDLE_FIRST_SAMPLE);
                window_open("idle");
                wait (play_next > IDLE_LAST_SAMPLE + 1);
                window_close();
            end
        join_none
        while (play_next <= IDLE_LAST_SAMPLE + 1 || power_window) begin
            status_read();
            if (state_now != STATE_ARMED) begin
                fail($sformatf("armed_idle: STATE %0d at sample %0d", state_now, play_next));
                break;
            end
            if (apb_irq !== 1'b0) fail($sformatf("armed_idle: apb_irq %b at sample %0d", apb_irq, play_next));
        end

        status_read();
        if (state_now != STATE_ARMED) fail($sformatf("armed_idle: STATE %0d after the window", state_now));
        reg_expect(REG_IRQ_STATUS, 32'h3, 32'h0, "armed_idle: IRQ_STATUS after the window");
        player_halt();
        capture_close();
        captures_done++;
    endtask

    // ------------------------------------------------------------------------
    // Symbol counts 2 to 16 on one packet
    // ------------------------------------------------------------------------
    // SYMBOLS 0 and 1 come last. They end with END_CODE 2, which must keep
    // CFO_RESIDUAL to RECIP_EXP of the analysis of 16 symbols. In the first
    // six captures the source pauses for 1 to 6 clk_smp edges right after
    // the edge that takes the trigger sample, and the detect latency must
    // still hold.
    task automatic run_short_symbols();
        int symbols;
        irq_enable(IRQ_DONE | IRQ_ABORT);
        for (int index = 0; index <= 16; index++) begin
            symbols = (index + 2) % 17;
            if (symbols < 2) results_save();
            capture_setup("short_symbols", symbols);
            if (index < 6) begin
                pause_sample = expected_trigger;
                pause_edges  = index + 1;
                detect_pause = index + 1;
            end
            capture_start(capture_name);
            capture_finish(capture_name, 1'b1);
            if (symbols < 2) begin
                if (expected_end_code != 2) fail($sformatf("%s: the case gives end code %0d, not 2", capture_name, expected_end_code));
                for (int word = 3; word < RESULT_WORDS; word++) begin
                    reg_expect(REG_RESULT + 12'(4 * word), 32'hFFFFFFFF, results_kept[word],
                               $sformatf("%s: result register 0x%03h kept", capture_name, REG_RESULT + 4 * word));
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Residual CFO and a selective channel, clk_smp with jitter
    // ------------------------------------------------------------------------
    task automatic run_impairments();
        irq_enable(IRQ_DONE | IRQ_ABORT);
        capture_setup("residual_cfo");
        capture_start("residual_cfo");
        capture_finish("residual_cfo", 1'b1);
        capture_setup("selective");
        capture_start("selective");
        capture_finish("selective", 1'b1);
        capture_setup("weak");
        capture_start("weak");
        capture_finish("weak", 1'b1);
        capture_setup("ltf_echoes");
        capture_start("ltf_echoes");
        capture_finish("ltf_echoes", 1'b1);
        ltf_body_check("ltf_echoes");

        note($sformatf("impairments: clk_smp edges 3, 4 and 5 core cycles apart: %0d, %0d, %0d",
                       smp_spacing[3], smp_spacing[4], smp_spacing[5]));
        if (smp_spacing[3] == 0 || smp_spacing[5] == 0) fail("impairments: the jitter never moved a sample edge across a core edge");
    endtask

    // The LTF start against the packet's construction, not the model's peak
    // search. The first LTF body starts between two samples, so the LTF
    // start is the first sample at or after that instant or the one before.
    task automatic ltf_body_check(input string what);
        logic [31:0] data;
        longint      body;
        longint      start;

        body = key_int("ltf_body_start") - key_int("capture_first");
        reg_read(REG_POSITION, data);
        start = longint'(data[27:16]);
        note($sformatf("%s: POSITION LTF start %0d, the first LTF body starts at capture index %0d", what, start, body));
        if (start != body && start != body - 1) begin
            fail($sformatf("%s: POSITION LTF start %0d is %0d samples from the first LTF body's start at capture index %0d",
                           what, start, start - body, body));
        end
    endtask

    // ------------------------------------------------------------------------
    // Requests that meet
    // ------------------------------------------------------------------------
    task automatic run_apb_collide();
        logic [31:0] data;
        bit          error;

        irq_enable(IRQ_DONE | IRQ_ABORT);

        // store reads and arms against a running analysis
        ready_mode     = READY_HOLD;
        ready_hold_low = 1'b0;
        capture_setup("workload_b");
        capture_start("apb_collide");
        wait_state(STATE_CAPTURING, 400.0, "apb_collide");
        store_read(11, data, error);
        if (error) fail("apb_collide: store read while capturing ended with SLVERR");
        wait_state(STATE_ANALYZING, 400.0, "apb_collide");
        store_read(11, data, error);
        if (!error) fail("apb_collide: store read during analysis completed with OKAY");
        arm_request(error);
        if (!error) fail("apb_collide: arm during analysis completed with OKAY");
        status_read();
        if (state_now != STATE_ANALYZING) fail($sformatf("apb_collide: STATE %0d after an arm during analysis", state_now));

        // the same during a stalled pass 2
        poll_points(60, 400.0, "apb_collide");
        ready_hold_low = 1'b1;
        poll_core_cycles(200);
        store_read(12, data, error);
        if (!error) fail("apb_collide: store read during a stalled pass 2 completed with OKAY");
        arm_request(error);
        if (!error) fail("apb_collide: arm during a stalled pass 2 completed with OKAY");
        status_read();
        if (state_now != STATE_ANALYZING) fail($sformatf("apb_collide: STATE %0d in a stalled pass 2", state_now));
        ready_hold_low = 1'b0;
        capture_finish("apb_collide", 1'b0);

        // after done the store is served, and ARM = 0 changes nothing
        store_read(11, data, error);
        if (error || $isunknown(data)) fail("apb_collide: store read after done ended with SLVERR or unknown data");
        else store_exact_expect("apb_collide: store read after done", 11, data);
        if (absolute(real'($signed(data[31:16])) - real'($signed(case_channel[11][31:16]))) > key_real("tol.channel") + 0.5 ||
            absolute(real'($signed(data[15:0])) - real'($signed(case_channel[11][15:0]))) > key_real("tol.channel") + 0.5) begin
            fail($sformatf("apb_collide: store word 11 after done is 0x%08h, model 0x%08h", data, case_channel[11]));
        end
        results_save();
        reg_write(REG_CONTROL, 32'h0);
        status_read();
        if (state_now != STATE_DONE || !result_valid_now) fail("apb_collide: a write of ARM = 0 changed the state");

        // unmapped and read-only addresses
        reg_expect(12'h030, 32'hFFFFFFFF, 32'h0, "apb_collide: unmapped 0x030");
        reg_expect(12'h3FC, 32'hFFFFFFFF, 32'h0, "apb_collide: unmapped 0x3FC");
        reg_write(12'h030, 32'hFFFFFFFF);
        reg_write(REG_ID, 32'h0);
        reg_write(REG_RESULT, 32'hFFFFFFFF);
        reg_write(REG_EVM_SUM, 32'h0);
        reg_write(REG_STATUS, 32'hFFFFFFFF);
        reg_expect(REG_ID, 32'hFFFFFFFF, ID_VALUE, "apb_collide: ID after a write");
        results_expect("apb_collide: after writes to read-only registers");
        status_read();
        if (state_now != STATE_DONE) fail("apb_collide: a write to STATUS changed the state");

        // an arm during capture restarts with the new configuration
        ready_mode = READY_HIGH;
        capture_setup("nominal");
        capture_start("apb_collide restart");
        wait_state(STATE_CAPTURING, 400.0, "apb_collide restart");
        player_halt();
        capture_setup("workload_c");
        irq_clear();
        capture_open();
        play_to_arm();
        capture_arm(error);
        if (error) fail("apb_collide: arm during capture ended with SLVERR");
        capture_armed("apb_collide restart");

        // A DETECT write while armed waits for the next arm, also when a
        // store read follows it. HOLD 255 would miss the packet.
        reg_write(REG_DETECT, 32'(cfg_detect) | 32'h0000FF00);
        store_read(11, data, error);
        if (error) fail("apb_collide: store read while armed ended with SLVERR");
        else store_exact_expect("apb_collide: store read while armed", 11, data);
        reg_write(REG_DETECT, 32'(cfg_detect));
        status_read();
        if (state_now != STATE_ARMED) fail($sformatf("apb_collide: STATE %0d after the DETECT write, the packet came early", state_now));
        capture_finish("apb_collide restarted", 1'b1);

        arm_stop_sweep();
        rearm_sweep();
    endtask

    // Arms swept in steps of 10 ns across the sample edge that takes the
    // capture's last sample. An arm that reaches the core before the capture
    // stops restarts it (OKAY). One that reaches it on the stopping edge or
    // later is refused and the capture is analyzed. The start of the case is
    // chosen among four sample edges (50 ns apart, 10 ns apart modulo the
    // pclk period), so that a pclk edge falls within 5 ns of each target.
    // Every swept arm carries PRETRIGGER 20 lower, SYMBOLS 1 and MODULATION
    // 0, written while the capture runs. A refused arm copies nothing
    // (Lanai-RXM Interface Specification, section 4.3), so its capture must
    // still be analyzed with the case's values. The arm's core edge is the
    // first core edge after its access phase begins, counted from the first
    // core edge after the clk_smp edge of the last sample. Aimed arms follow
    // until refused arms have come on the lowest refused core edge and the
    // one after it, and a restarting arm on the edge before.
    real     pclk_last_ns = 0.0;
    int      sweep_sample = 0;
    realtime sweep_taken  = 0;

    always @(posedge pclk) pclk_last_ns = $realtime;

    localparam int STOP_AIMED_ARMS = 6;

    task automatic arm_stop_sweep();
        bit  refused;
        int  arm_edge;
        int  taken_count;
        int  refused_count;
        int  lowest;
        bit  edge_taken [int];
        bit  edge_refused [int];
        int  wanted;
        real phase;
        real target;

        taken_count   = 0;
        refused_count = 0;
        for (int step = 0; step <= 12; step++) begin
            target = -140.0 + 10.0 * step;
            arm_at_stop(target, refused, arm_edge);
            if (refused) begin
                refused_count++;
                edge_refused[arm_edge] = 1'b1;
            end else begin
                taken_count++;
                edge_taken[arm_edge] = 1'b1;
            end
        end
        note($sformatf("apb_collide: arms at the stop, %0d restarted and %0d refused", taken_count, refused_count));
        if (taken_count == 0 || refused_count == 0) fail("apb_collide: the arms at the stop did not span it");

        // Aimed arms: the setup edge whose first access-phase edge falls
        // mid-cycle before core edge k, which the miss of 5 ns at most keeps
        // in that cycle, for the core edge before the lowest refused one, that
        // edge and the one after, as long as any of them lacks an arm.
        phase = smp_phase_ns - period_ns * $floor(smp_phase_ns / period_ns);
        for (int arm = 0; arm < STOP_AIMED_ARMS; arm++) begin
            lowest = 1000;
            foreach (edge_refused[index]) if (index < lowest) lowest = index;
            if (!edge_taken.exists(lowest - 1)) wanted = lowest - 1;
            else if (!edge_refused.exists(lowest + 1)) wanted = lowest + 1;
            else break;
            target = period_ns - phase + (real'(wanted) - 0.5) * period_ns - 2.0 * pclk_ns;
            arm_at_stop(target, refused, arm_edge);
            if (arm_edge != wanted) note($sformatf("apb_collide: the arm aimed at core edge %0d came on edge %0d", wanted, arm_edge));
            if (refused) edge_refused[arm_edge] = 1'b1;
            else edge_taken[arm_edge] = 1'b1;
        end
        lowest = 1000;
        foreach (edge_refused[index]) if (index < lowest) lowest = index;
        note($sformatf("apb_collide: the lowest core edge of a refused arm is %0d", lowest));
        if (!edge_taken.exists(lowest - 1) || !edge_refused.exists(lowest + 1)) begin
            fail($sformatf("apb_collide: no refused arm on core edge %0d or no restart on edge %0d", lowest + 1, lowest - 1));
        end
        foreach (edge_taken[index]) begin
            if (index >= lowest) fail($sformatf("apb_collide: an arm on core edge %0d restarted the capture, and one on edge %0d was refused", index, lowest));
        end
    endtask

    // One arm at the given setup offset from the clk_smp edge of the last
    // sample, with the changed configuration written while the capture runs.
    task automatic arm_at_stop(input real target, output bit refused, output int arm_edge);
        bit      error;
        int      last_sample;
        int      delay;
        int      edges;
        longint  access_edge;
        real     smp_ns;
        real     edge_time;
        real     last_time;
        real     miss;
        real     best;
        realtime start_time;
        logic [31:0] data;

        smp_ns = 4.0 * period_ns;
        capture_setup("pretrigger_max");
        capture_name = $sformatf("apb_collide stop %0.1f ns", target);
        last_sample  = expected_trigger + 4095 - capture_depth;
        irq_clear();
        capture_open();

        // sample 0 is taken one edge after the start, sample k k edges later
        @(posedge clk_smp);
        start_time = $realtime;
        best  = 1.0e9;
        delay = 0;
        for (int candidate = 0; candidate < 4; candidate++) begin
            last_time = start_time + smp_ns * real'(candidate + 2 + last_sample);
            edges     = int'((last_time + target - pclk_last_ns) / pclk_ns);
            miss      = last_time + target - (pclk_last_ns + pclk_ns * real'(edges));
            if (miss > pclk_ns / 2.0) miss -= pclk_ns;
            if (absolute(miss) < best) begin
                best  = absolute(miss);
                delay = candidate;
            end
        end
        repeat (delay) @(posedge clk_smp);
        #1;
        last_time = start_time + smp_ns * real'(delay + 2 + last_sample);
        play_to_arm();
        capture_arm(error);
        if (error) fail($sformatf("%s: arm ended with SLVERR", capture_name));
        capture_armed(capture_name);

        // the configuration that the arm at the stop carries
        reg_write(REG_PRETRIGGER, 32'(cfg_pretrigger - 20));
        reg_write(REG_SYMBOLS,    32'd1);
        reg_write(REG_MODULATION, 32'd0);

        // no APB access near the arm, so its setup starts on the chosen edge
        poll_samples(last_sample - 40, capture_name);
        edges     = int'((last_time + target - pclk_last_ns) / pclk_ns);
        edge_time = pclk_last_ns + pclk_ns * real'(edges);
        sweep_sample = last_sample;
        sweep_taken  = 0;
        fork
            begin
                wait (play_edge[sweep_sample] >= 0);
                sweep_taken = $realtime;
            end
        join_none
        #(edge_time - pclk_ns / 2.0 - $realtime);
        arm_request(error);
        access_edge = access_core_edge;
        wait (sweep_taken > 0);
        arm_edge = int'(access_edge - play_edge[last_sample]);
        refused  = error;
        note($sformatf("%s: arm setup %0.1f ns from the edge of sample %0d (at %0.1f ns, predicted %0.1f ns), core edge %0d, %s",
                       capture_name, edge_time - last_time, last_sample, sweep_taken, last_time, arm_edge,
                       error ? "refused" : "taken"));
        if (error) begin
            capture_finish(capture_name, 1'b0);
            reg_read(REG_POSITION, data);
            if (longint'(data[27:16]) != exact_int("ltf_start")) begin
                fail($sformatf("%s: the arm refused on core edge %0d changed the analysis: LTF start %0d, where the capture's PRETRIGGER %0d gives %0d and the refused arm carried %0d",
                               capture_name, arm_edge, data[27:16], capture_depth, exact_int("ltf_start"), cfg_pretrigger - 20));
            end
        end else begin
            capture_close();
            player_halt();
            state_restart(STATE_CAPTURING, $realtime + 8.0 * pclk_ns);
            capture_armed(capture_name);
            poll_core_cycles(3000);
            if (state_now != STATE_ARMED) fail($sformatf("%s: STATE %0d after a restart at the stop", capture_name, state_now));
            captures_done++;
        end
    endtask

    // ------------------------------------------------------------------------
    // Re-arm at the replaced arm's decision
    // ------------------------------------------------------------------------
    // The receiver is armed with the case's REPLACED_ settings, the case's
    // own settings are written while it is armed, and a second arm is aimed
    // so that the core copies them on a chosen core edge E around D3(n), the
    // third core edge after the sample edge of the replaced arm's trigger
    // sample n. The request leaves on the first access-phase pclk edge P,
    // crosses a two-stage synchronizer and is taken on the next core edge,
    // so E is the third core edge after the last one at or before P. As for
    // the arms at the stop, the case start is chosen among four sample edges
    // so that a pclk edge falls within 5 ns of the middle of the core cycle
    // wanted for P.
    //
    // The replaced arm may detect once, for sample n. The second arm's
    // capture is checked in full against the case. Every sample whose D3
    // comes after E is decided with the new settings, and the run counts on
    // across the copy. The detector model gives the trigger for E, for E - 1
    // (a late FIFO synchronizer) and for E + 1 (a late request synchronizer),
    // each with the arm sample that the writer then takes, and all three must
    // be the case's trigger sample.
    realtime rearm_sample_time = 0;
    int      rearm_positions   = 0;
    int      rearm_replaced    = 0;

    // A copy on D3(n + 1) or later decides sample n + 1 with the replaced
    // POWER_MIN, which carries the run on and moves rearm_power's trigger.
    // That case is therefore swept to D3(n) + 2 only, so that a late request
    // synchronizer still puts the copy before D3(n + 1).
    task automatic rearm_sweep();
        int offsets [7] = '{-1, 0, 1, 2, 3, 4, 8};

        rearm_positions = 0;
        rearm_replaced  = 0;
        foreach (offsets[index]) begin
            rearm_at_decision("rearm_threshold", offsets[index]);
            if (offsets[index] <= 2) rearm_at_decision("rearm_power", offsets[index]);
        end
        note($sformatf("apb_collide: %0d re-arms around the replaced arm's decision, %0d of them after one rx_detect of the replaced arm",
                       rearm_positions, rearm_replaced));
    endtask

    // The access phase that puts the copy on D3 of a sample plus offset: in
    // the middle of the core cycle that follows edge offset + 3 from the
    // first core edge after the sample's clk_smp edge.
    function automatic real rearm_access_time(real sample_time, int offset);
        real first_edge;
        first_edge = period_ns / 2.0 + period_ns * $ceil((sample_time - period_ns / 2.0) / period_ns);
        return first_edge + (real'(offset) + 3.5) * period_ns;
    endfunction

    function automatic real pclk_edge_near(real moment);
        return pclk_last_ns + pclk_ns * $floor((moment - pclk_last_ns) / pclk_ns + 0.5);
    endfunction

    // sample edge of a case sample the FIFO has taken, three core edges
    // after the first core edge that follows its clk_smp edge
    function automatic longint case_sample_edge(int index);
        return taken_edge[play_taken[index] % TAKEN_RING] + 3;
    endfunction

    task automatic rearm_at_decision(input string name, input int offset);
        string  what;
        int     sequence_i [];
        int     sequence_q [];
        int     replaced_detect;
        int     replaced_power_min;
        int     replaced_depth;
        int     hold;
        int     trigger_replaced;
        int     arm_sample;
        int     delay;
        int     copy_offset;
        int     switch_at;
        longint copy_edge;
        longint trigger_model;
        real    smp_ns;
        real    start_time;
        real    access_time;
        real    setup_time;
        real    miss;
        real    best;
        bit     error;

        smp_ns = 4.0 * period_ns;
        capture_setup(name);
        what = $sformatf("%s, copy on D3(n) %s %0d", name, (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
        capture_name       = what;
        replaced_detect    = int'(key_int("REPLACED_DETECT"));
        replaced_power_min = int'(key_int("REPLACED_POWER_MIN"));
        replaced_depth     = int'(key_int("REPLACED_PRETRIGGER"));
        hold               = (cfg_detect >> 8) & 255;
        if (((replaced_detect >> 8) & 255) != hold) abort_run($sformatf("%s: the two arms differ in HOLD", what));

        // detector model on the case's samples, held to the case first
        sequence_i = new[case_sample_count];
        sequence_q = new[case_sample_count];
        for (int n = 0; n < case_sample_count; n++) begin
            sequence_i[n] = $signed(case_samples[n][23:12]);
            sequence_q[n] = $signed(case_samples[n][11:0]);
        end
        trigger_model = model_trigger(sequence_i, sequence_q, int'(key_int("enable_sample")), cfg_detect & 255, hold,
                                      cfg_power_min);
        if (trigger_model != expected_trigger) begin
            abort_run($sformatf("%s: the detector model gives sample %0d, the case %0d", what, trigger_model, expected_trigger));
        end
        trigger_replaced = int'(model_trigger(sequence_i, sequence_q, cfg_arm_at + replaced_depth, replaced_detect & 255,
                                              hold, replaced_power_min));
        if (trigger_replaced != key_int("replaced_detect_sample")) begin
            abort_run($sformatf("%s: the detector model gives sample %0d for the replaced arm, the case %0d", what,
                                trigger_replaced, key_int("replaced_detect_sample")));
        end

        reg_write(REG_DETECT,     32'(replaced_detect));
        reg_write(REG_POWER_MIN,  32'(replaced_power_min));
        reg_write(REG_PRETRIGGER, 32'(replaced_depth));
        reg_expect(REG_DETECT,     32'h0000FFFF, 32'(replaced_detect),    {what, ": replaced DETECT"});
        reg_expect(REG_POWER_MIN,  32'h000FFFFF, 32'(replaced_power_min), {what, ": replaced POWER_MIN"});
        reg_expect(REG_PRETRIGGER, 32'h00000FFF, 32'(replaced_depth),     {what, ": replaced PRETRIGGER"});

        // case start, sample k taken 2 + k clk_smp edges after the edge below
        irq_clear();
        capture_open();
        replaced_sample = trigger_replaced;
        @(posedge clk_smp);
        start_time = $realtime;
        best  = 1.0e9;
        delay = 0;
        for (int candidate = 0; candidate < 4; candidate++) begin
            access_time = rearm_access_time(start_time + smp_ns * real'(candidate + 2 + trigger_replaced), offset);
            miss        = absolute(access_time - pclk_edge_near(access_time));
            if (miss < best) begin
                best  = miss;
                delay = candidate;
            end
        end
        repeat (delay) @(posedge clk_smp);
        #1;
        access_time = rearm_access_time(start_time + smp_ns * real'(delay + 2 + trigger_replaced), offset);

        // replaced arm
        play_to_arm();
        capture_arm(error);
        if (error) fail($sformatf("%s: the replaced arm ended with SLVERR", what));
        capture_armed(what);
        arm_sample = -1;
        for (int index = 0; index < play_next; index++) begin
            if (play_taken[index] == arm_first_taken) arm_sample = index;
        end
        if (model_trigger(sequence_i, sequence_q, arm_sample + replaced_depth, replaced_detect & 255, hold,
                          replaced_power_min) != trigger_replaced) begin
            abort_run($sformatf("%s: arm sample %0d moves the replaced arm's trigger from sample %0d", what, arm_sample,
                                trigger_replaced));
        end

        // the case's own settings, which the re-arm copies
        reg_write(REG_DETECT,     32'(cfg_detect));
        reg_write(REG_POWER_MIN,  32'(cfg_power_min));
        reg_write(REG_PRETRIGGER, 32'(cfg_pretrigger));
        config_expect(what);

        // no APB access near the re-arm, so its setup starts on the chosen edge
        poll_samples(trigger_replaced - 40, what);
        rearm_sample_time = 0;
        fork
            begin
                wait (play_edge[replaced_sample] >= 0);
                rearm_sample_time = $realtime;
            end
        join_none
        setup_time = pclk_edge_near(access_time) - 2.0 * pclk_ns;
        if (setup_time - pclk_ns / 2.0 <= $realtime) abort_run($sformatf("%s: the polls ran past the re-arm", what));
        #(setup_time - pclk_ns / 2.0 - $realtime);
        arm_request(error);
        if (error) fail($sformatf("%s: the re-arm ended with SLVERR", what));
        state_restart(STATE_CAPTURING, $realtime + 8.0 * pclk_ns);

        // where the copy landed
        wait (play_edge[trigger_replaced + 6] >= 0);
        copy_edge   = access_core_edge + 3;
        copy_offset = int'(copy_edge - (case_sample_edge(trigger_replaced) + 3));
        note($sformatf("%s: access phase %0.2f ns after the clk_smp edge of sample %0d, copy on D3(n) %s %0d", what,
                       access_phase_time - rearm_sample_time, trigger_replaced, (copy_offset < 0) ? "-" : "+",
                       (copy_offset < 0) ? -copy_offset : copy_offset));
        if (copy_offset != offset) begin
            fail($sformatf("%s: the re-arm came %0d core edges from D3(n), aimed at %0d", what, copy_offset, offset));
        end

        // the second arm's trigger for the copy edge and its neighbours
        for (int late = -1; late <= 1; late++) begin
            switch_at = trigger_replaced - 1;
            while (case_sample_edge(switch_at) + 3 <= copy_edge + late) switch_at++;
            arm_sample = trigger_replaced - 1;
            while (case_sample_edge(arm_sample) <= copy_edge + late) arm_sample++;
            trigger_model = model_trigger(sequence_i, sequence_q, arm_sample + cfg_pretrigger, replaced_detect & 255, hold,
                                          replaced_power_min, switch_at, cfg_detect & 255, cfg_power_min);
            if (late == 0) begin
                note($sformatf("%s: arm sample %0d, the new settings decide from sample %0d, model trigger sample %0d", what,
                               arm_sample, switch_at, trigger_model));
            end
            if (trigger_model != expected_trigger) begin
                fail($sformatf("%s: with the copy %0d edges later, the model triggers on sample %0d, the case on %0d", what,
                               late, trigger_model, expected_trigger));
            end
        end

        capture_armed(what);
        capture_finish(what, 1'b1);
        rearm_positions++;
        if (replaced_detects > 0) begin
            rearm_replaced++;
            note($sformatf("%s: rx_detect of the replaced arm %0d core cycles after sample %0d", what, replaced_latency,
                           trigger_replaced));
        end else begin
            note($sformatf("%s: no rx_detect of the replaced arm", what));
        end
    endtask

    // ------------------------------------------------------------------------
    // Reset of one domain alone
    // ------------------------------------------------------------------------
    task automatic run_reset_core();
        logic [31:0] data;
        bit          error;
        int          last_sample;
        int          reads;
        longint      reset_edge;

        irq_enable(IRQ_DONE | IRQ_ABORT);

        // results to keep
        capture_setup("nominal");
        capture_start("reset_core first");
        capture_finish("reset_core first", 1'b1);
        results_save();

        // core reset in mid-capture, hitting a waiting store read
        irq_enable(IRQ_ABORT);
        capture_setup("workload_a");
        capture_start("reset_core capture");
        wait_state(STATE_CAPTURING, 400.0, "reset_core capture");
        poll_samples(expected_trigger + 600, "reset_core capture");
        capture_close();
        fork
            store_read(1, data, error);
            begin
                @(posedge pclk);
                #3.1;
                rst_core_n = 1'b0;
                state_restart(state_now, $realtime + 8.0 * pclk_ns);
            end
        join
        if (!error) fail("reset_core: store read waiting at the core reset completed with OKAY");
        reg_read(REG_IRQ_STATUS, data);
        if (data[1]) fail("reset_core: ABORT set by a store read");
        core_reset_checks("reset_core in capture");
        player_halt();
        repeat (20) @(posedge pclk);
        #5.3;
        rst_core_n = 1'b1;

        // first pclk cycle after the release, then no arm taken as new
        status_read();
        if (state_now != STATE_IDLE) fail($sformatf("reset_core: STATE %0d after the release", state_now));
        repeat (40) begin
            status_read();
            if (state_now != STATE_IDLE) begin
                fail($sformatf("reset_core: STATE %0d after the release, an old arm was taken", state_now));
                break;
            end
        end
        if (core_in_reset_now) fail("reset_core: CORE_IN_RESET still set long after the release");
        results_expect("reset_core after the release");

        // core reset in pass 2, the interrupt on DONE alone
        irq_enable(IRQ_DONE);
        capture_setup("workload_b");
        capture_start("reset_core analysis");
        wait_state(STATE_ANALYZING, 400.0, "reset_core analysis");
        poll_points(300, 200.0, "reset_core analysis");
        @(posedge pclk);
        #7.7;
        rst_core_n = 1'b0;
        state_restart(state_now, $realtime + 8.0 * pclk_ns);
        store_image_forget();
        capture_close();
        player_halt();
        core_reset_checks("reset_core in analysis");

        // an arm in the first pclk cycle after the release
        irq_clear();
        capture_open();
        @(posedge pclk);
        #5.3;
        rst_core_n = 1'b1;
        capture_arm(error);
        if (error) begin
            note("reset_core: the arm in the first cycle after the release ended with SLVERR");
            capture_interrupt("reset_core arm refused at the release", IRQ_ABORT);
            status_read();
            if (state_now != STATE_IDLE) fail($sformatf("reset_core: STATE %0d after a refused arm", state_now));
            capture_start("reset_core rearm");
        end else begin
            note("reset_core: the arm in the first cycle after the release was taken");
            capture_armed("reset_core rearm");
            player_start();
        end
        capture_finish("reset_core rearm", 1'b1);
        results_save();

        // core reset amid the LTF 2 bins of pass 1, bin 45 or 44
        pass1_reset("nominal", 217);

        // A complete capture, then a core reset in pass 1 of the next one after
        // the LTF bins, while the reciprocals are formed, and an analysis with
        // END_CODE 1, which keeps the solve results of the complete capture.
        capture_setup("workload_c");
        capture_start("reset_core before the reciprocals");
        capture_finish("reset_core before the reciprocals", 1'b1);
        results_save();
        capture_setup("nominal");
        capture_start("reset_core reciprocals");
        last_sample = expected_trigger + 4095 - capture_depth;
        poll_samples(last_sample + 2, "reset_core reciprocals");
        reset_edge = play_edge[last_sample] + 1 + 8 + 64 + 64 + 100 + 300;
        while (core_edges < reset_edge - 16) status_read();
        while (core_edges < reset_edge) @(posedge clk_core);
        #3.1;
        rst_core_n = 1'b0;
        state_restart(state_now, $realtime + 8.0 * pclk_ns);
        store_image_forget();
        capture_close();
        player_halt();
        core_reset_checks("reset_core in the reciprocals");
        repeat (20) @(posedge pclk);
        #5.3;
        rst_core_n = 1'b1;
        reads = 0;
        do begin
            status_read();
            reads++;
        end while (core_in_reset_now && reads < 40);
        capture_setup("stf_only");
        capture_start("reset_core no LTF after the reciprocals");
        capture_finish("reset_core no LTF after the reciprocals", 1'b0);
        for (int index = 3; index < RESULT_WORDS; index++) begin
            reg_expect(REG_RESULT + 12'(4 * index), 32'hFFFFFFFF, results_kept[index],
                       $sformatf("reset_core: result register 0x%03h after END_CODE 1", REG_RESULT + 4 * index));
        end

        // the same one core edge earlier, where the first reset lands with a
        // late FIFO synchronizer: bin 44 or 43
        pass1_reset("workload_a", 216);

        refusal_reset_sweep();
        short_reset_sweep();
    endtask

    // ------------------------------------------------------------------------
    // Core reset while a refusal crosses
    // ------------------------------------------------------------------------
    // A store read or an arm during an analysis is refused (Lanai-RXM
    // Interface Specification, section 4.4). A core reset that falls while
    // the refusal crosses to pclk must not turn it into OKAY, and the store
    // read must return zero (section 5). The reset falls 45 to 115 ns after
    // the access phase begins and stays low 300 to 600 ns.
    task automatic refusal_reset_sweep();
        real   delays [3] = '{45.0, 80.0, 115.0};
        real   widths [3] = '{300.0, 450.0, 600.0};
        real   delay;
        real   width;
        bit    arm;
        bit    error;
        int    reads;
        string what;
        string kind;
        string answer;
        logic [31:0] data;

        irq_enable(IRQ_DONE | IRQ_ABORT);
        for (int trial = 0; trial < 6; trial++) begin
            arm   = (trial % 2) == 1;
            delay = delays[trial / 2];
            width = widths[trial % 3];
            kind  = "store read";
            if (arm) kind = "arm";
            what  = $sformatf("reset_core %s in analysis, reset %0.0f ns after its access phase began", kind, delay);
            capture_setup("nominal");
            capture_start(what);
            wait_state(STATE_ANALYZING, 400.0, what);
            irq_quiet = 1'b0;
            access_phase_time = 0;
            fork
                begin
                    if (arm) arm_request(error);
                    else store_read(150, data, error);
                end
                begin
                    wait (access_phase_time > 0);
                    #(delay);
                    rst_core_n = 1'b0;
                    #(width);
                    rst_core_n = 1'b1;
                end
            join
            state_restart(state_now, $realtime + 8.0 * pclk_ns);
            store_image_forget();
            capture_close();
            player_halt();
            captures_done++;
            answer = "OKAY";
            if (error) answer = "SLVERR";
            if (arm) begin
                note($sformatf("%s: %s", what, answer));
                if (!error) fail($sformatf("%s: the arm ended with OKAY", what));
            end else begin
                note($sformatf("%s: %s, data 0x%08h", what, answer, data));
                if (!error || data !== 32'd0) begin
                    fail($sformatf("%s: the store read ended with %s and data 0x%08h, expected SLVERR and zero", what, answer, data));
                end
            end
            reads = 0;
            do begin
                status_read();
                reads++;
            end while (core_in_reset_now && reads < 40);
            if (state_now != STATE_IDLE) fail($sformatf("%s: STATE %0d after the core reset", what, state_now));
            reg_write(REG_IRQ_STATUS, 32'h3);
        end
    endtask

    // ------------------------------------------------------------------------
    // Core reset shorter than a pclk cycle just before an arm
    // ------------------------------------------------------------------------
    // The reset ends 1 to 17 ns after the pclk edge S on which the arm's
    // setup phase begins, that is 63 to 79 ns before its first access-phase
    // edge, and is 2.4 to 12 ns wide. The arm may be refused, which leaves
    // the core idle, or taken, which arms it (Register File, section 6.1).
    // A refused arm after which the core arms fails.
    task automatic short_reset_sweep();
        real   ends [5]   = '{1.0, 5.0, 9.0, 13.0, 17.0};
        real   widths [3] = '{2.4, 6.0, 12.0};
        bit    error;
        int    refused;
        string what;
        string answer;

        irq_enable(IRQ_ABORT);
        irq_quiet = 1'b0;
        refused   = 0;
        foreach (ends[end_index]) begin
            foreach (widths[width_index]) begin
                what = $sformatf("reset_core %0.1f ns reset ending %0.1f ns before the arm's access phase", widths[width_index],
                                 2.0 * pclk_ns - ends[end_index]);
                reg_write(REG_IRQ_STATUS, 32'h3);
                @(posedge pclk);
                fork
                    arm_request(error);
                    begin
                        #(pclk_ns + ends[end_index] - widths[width_index]);
                        rst_core_n = 1'b0;
                        #(widths[width_index]);
                        rst_core_n = 1'b1;
                    end
                join
                state_restart(STATE_IDLE, $realtime + 8.0 * pclk_ns);
                repeat (10) @(posedge pclk);
                repeat (20) status_read();
                answer = "OKAY";
                if (error) answer = "SLVERR";
                note($sformatf("%s: %s, STATE %0d", what, answer, state_now));
                if (error) begin
                    refused++;
                    if (state_now != STATE_IDLE) fail($sformatf("%s: the arm ended with SLVERR, then STATE %0d", what, state_now));
                end else if (state_now != STATE_ARMED) begin
                    fail($sformatf("%s: the arm ended with OKAY, then STATE %0d", what, state_now));
                end
            end
        end
        note($sformatf("reset_core: %0d of 15 arms after a short core reset refused", refused));
    endtask

    // ------------------------------------------------------------------------
    // Core reset amid the LTF 2 bins of pass 1
    // ------------------------------------------------------------------------
    // Edge 0 is the first core edge after the clk_smp edge of the capture's
    // last sample, whose sample edge is edge L, 3 or 4 when the FIFO's
    // synchronizer resolves late (Acquisition Units, section 1). The capture
    // stops on that edge and the analysis starts two edges later (section 5.3).
    // The first read is registered four edges after the start and LTF 2 is
    // read from 64 edges later, its bin j leaving the FFT 96 edges after its
    // read (Replay Units, sections 1 and 2.3). H of bin j enters the store's
    // port 0 register three edges after its bin (Analysis Units, section 3.1),
    // and the macro takes it on the next edge. A reset between edges X and
    // X + 1 therefore leaves words 0 to X - L - 170 written, and word
    // X - L - 169 is the first that keeps its old value. Such a reset leaves
    // the next bin's H pending in the channel estimate, and the analysis with
    // END_CODE 1 that follows must not write it.
    localparam int FIRST_H_EDGE = 169;

    function automatic bit zero_bin(int bin);
        return bin <= 5 || bin == 32 || bin >= 59;
    endfunction

    function automatic bit data_bin(int bin);
        return !zero_bin(bin) && bin != 11 && bin != 25 && bin != 39 && bin != 53;
    endfunction

    task automatic pass1_reset(input string name, input int reset_offset);
        logic [31:0] data;
        logic [31:0] words_before [64];
        logic [31:0] words_after [64];
        logic [31:0] new_h [64];
        bit          exact_ready;
        bit          error;
        int          last_sample;
        int          reads;
        int          landing [2];
        int          exact_before;
        int          low;
        int          high;
        longint      reset_edge;
        string       what;

        what = $sformatf("reset_core pass 1 %s", name);
        irq_enable(IRQ_DONE | IRQ_ABORT);
        results_save();
        exact_before = 0;
        for (int word = 0; word < 64; word++) begin
            store_read(word, words_before[word], error);
            if (error || $isunknown(words_before[word])) begin
                fail($sformatf("%s: store word %0d before the capture gave 0x%08h, SLVERR %0b", what, word, words_before[word], error));
            end else if (store_exact_compare({what, ", word before the capture"}, word, words_before[word])) begin
                exact_before++;
            end
        end
        note($sformatf("%s: %0d of the 64 words before the capture compared with the bit-exact model", what, exact_before));

        // the first old word for a FIFO crossing of 3 and of 4 cycles
        landing[0] = reset_offset - 3 - FIRST_H_EDGE;
        landing[1] = reset_offset - 4 - FIRST_H_EDGE;
        foreach (landing[index]) begin
            for (int bin = landing[index] - 10; bin <= landing[index] + 11; bin++) begin
                if (bin >= 0 && bin < 64 && zero_bin(bin)) begin
                    fail($sformatf("%s: bin %0d lies within ten bins of the zero bin %0d", what, landing[index], bin));
                end
            end
        end
        note($sformatf("%s: core reset after core edge %0d from the last sample, on LTF 2 bin %0d with a FIFO crossing of 3 cycles and on bin %0d with 4",
                       what, reset_offset, landing[0], landing[1]));
        $display("FIGURE pass1_reset_bin_%s_latency3 %0d", name, landing[0]);
        $display("FIGURE pass1_reset_bin_%s_latency4 %0d", name, landing[1]);

        capture_setup(name);
        exact_ready = exact_store_ready(what) && exact_channel_ready(what);
        if (exact_ready) begin
            // the store keeps H in pilot and unused words, so both files must agree there
            for (int word = 0; word < 64; word++) begin
                new_h[word] = exact_channel[word];
                if (!data_bin(word) && (exact_store_known[word] !== '1 || exact_store[word] !== exact_channel[word])) begin
                    fail($sformatf("%s: exact_store.hex word %0d 0x%08h differs from exact_channel.hex 0x%08h", what, word,
                                   exact_store[word], exact_channel[word]));
                end
            end
            // the new and the old words must differ around the landing
            for (int word = landing[1] - 1; word <= landing[0] + 1; word++) begin
                if (new_h[word] === words_before[word]) begin
                    fail($sformatf("%s: word %0d holds the new H 0x%08h already, so the reset there shows nothing", what, word, new_h[word]));
                end
            end
        end

        capture_start(what);
        last_sample = expected_trigger + 4095 - capture_depth;
        poll_samples(last_sample + 2, what);
        reset_edge = play_edge[last_sample] + 1 + reset_offset;
        while (core_edges < reset_edge - 16) status_read();
        if (state_now != STATE_ANALYZING) fail($sformatf("%s: STATE %0d before the reset", what, state_now));

        // from a falling edge, where every rising edge is counted
        while (core_edges < reset_edge) @(negedge clk_core);
        #1.0;
        rst_core_n = 1'b0;
        state_restart(state_now, $realtime + 8.0 * pclk_ns);
        store_image_forget();
        capture_close();
        player_halt();
        core_reset_checks(what);
        repeat (20) @(posedge pclk);
        #5.3;
        rst_core_n = 1'b1;
        reads = 0;
        do begin
            status_read();
            reads++;
        end while (core_in_reset_now && reads < 40);
        if (core_in_reset_now) fail($sformatf("%s: CORE_IN_RESET still set long after the release", what));

        // each word the new H or the old word, with one boundary at the landing
        for (int word = 0; word < 64; word++) begin
            store_read(word, words_after[word], error);
            if (error || $isunknown(words_after[word])) begin
                fail($sformatf("%s: store word %0d after the reset gave 0x%08h, SLVERR %0b", what, word, words_after[word], error));
            end
        end
        if (exact_ready) begin
            low  = 65;
            high = -1;
            for (int boundary = 0; boundary <= 64; boundary++) begin
                bit fits;
                fits = 1'b1;
                for (int word = 0; word < 64; word++) begin
                    if (words_after[word] !== ((word < boundary) ? new_h[word] : words_before[word])) fits = 1'b0;
                end
                if (fits && boundary < low) low = boundary;
                if (fits) high = boundary;
            end
            if (high < 0) begin
                for (int word = 0; word < 64; word++) begin
                    if (words_after[word] !== new_h[word] && words_after[word] !== words_before[word]) begin
                        fail($sformatf("%s: store word %0d is 0x%08h, neither the new H 0x%08h nor the word before 0x%08h",
                                       what, word, words_after[word], new_h[word], words_before[word]));
                    end
                end
                fail($sformatf("%s: store words 0 to 63 are not new H below one boundary and old words from it", what));
            end else if (low != high || (low != landing[0] && low != landing[1])) begin
                fail($sformatf("%s: the first old store word is %0d to %0d, the placement allows %0d or %0d", what, low, high,
                               landing[0], landing[1]));
            end else begin
                note($sformatf("%s: store words 0 to %0d hold the new H and %0d to 63 the words before", what, low - 1, low));
            end
        end

        // An analysis without LTF timing ends at once and replays nothing,
        // so it writes no store word.
        capture_setup("stf_only");
        capture_start({what, ", no LTF"});
        capture_finish({what, ", no LTF"}, 1'b0);
        for (int word = 0; word < 64; word++) begin
            store_read(word, data, error);
            if (error || data !== words_after[word]) begin
                fail($sformatf("%s: store word %0d changed from 0x%08h to 0x%08h in an analysis with END_CODE 1",
                               what, word, words_after[word], data));
            end
        end
    endtask

    task automatic run_reset_smp();
        logic [31:0] data;
        bit          error;
        int          reads;

        // the interrupt on ABORT alone
        irq_enable(IRQ_ABORT);

        // sample reset in mid-capture aborts it
        capture_setup("nominal");
        capture_start("reset_smp capture");
        wait_state(STATE_CAPTURING, 400.0, "reset_smp capture");
        poll_samples(expected_trigger + 800, "reset_smp capture");
        points_expected = 0;
        @(posedge clk_smp);
        #7.3;
        // The reset asserts with clk_smp stopped, since its assertion is
        // asynchronous (specification, section 2.3).
        smp_clock_held = 1'b1;
        rst_smp_n = 1'b0;
        reads = 0;
        do begin
            status_read();
            reads++;
        end while (!sample_reset_now && reads < 8);
        if (!sample_reset_now) fail("reset_smp: SAMPLE_IN_RESET never set with clk_smp stopped");
        wait_state(STATE_DONE, 50.0, "reset_smp abort");
        reg_expect(REG_RESULT, 32'h00003F0F, 32'd3, "reset_smp: END_CODE 3 and no symbols of the aborted capture");
        reg_expect(REG_POSITION, 32'h0FFF0000, 32'd0, "reset_smp: LTF start of the aborted capture");
        reg_read(REG_POSITION, data);
        trigger_address_check("reset_smp abort", data);
        exact_abort_expect("reset_smp abort", 1'b1);
        capture_interrupt("reset_smp abort", IRQ_DONE | IRQ_ABORT);

        // IRQ_STATUS clears bit by bit, and a zero clears nothing
        reg_write(REG_IRQ_STATUS, 32'h0);
        reg_expect(REG_IRQ_STATUS, 32'h3, 32'(IRQ_DONE | IRQ_ABORT), "reset_smp: IRQ_STATUS after a write of 0");
        reg_write(REG_IRQ_STATUS, 32'(IRQ_DONE));
        reg_expect(REG_IRQ_STATUS, 32'h3, 32'(IRQ_ABORT), "reset_smp: IRQ_STATUS after DONE was cleared");
        if (apb_irq !== 1'b1) fail("reset_smp: apb_irq fell with ABORT still set and enabled");
        reg_write(REG_IRQ_STATUS, 32'(IRQ_ABORT));
        reg_expect(REG_IRQ_STATUS, 32'h3, 32'h0, "reset_smp: IRQ_STATUS after ABORT was cleared");
        @(posedge pclk);
        if (apb_irq !== 1'b0) fail("reset_smp: apb_irq high with IRQ_STATUS clear");
        status_read();
        if (!sample_reset_now) fail("reset_smp: SAMPLE_IN_RESET cleared during the reset");
        if (detects_seen != 1) fail($sformatf("reset_smp: %0d detects before the abort", detects_seen));
        capture_close();
        smp_clock_held = 1'b0;
        player_halt();
        captures_done++;

        // an arm in the first pclk cycle after the release
        capture_setup("workload_c");
        irq_clear();
        capture_open();
        @(posedge pclk);
        #5.3;
        rst_smp_n = 1'b1;
        capture_arm(error);
        if (error) fail("reset_smp: arm in the first cycle after the release ended with SLVERR");
        capture_armed("reset_smp rearm");
        player_start();
        reads = 0;
        do begin
            status_read();
            reads++;
        end while (sample_reset_now && reads < 8);
        if (sample_reset_now) fail("reset_smp: SAMPLE_IN_RESET still set after the release");
        capture_finish("reset_smp rearm", 1'b1);

        // sample reset during analysis, which completes
        capture_setup("workload_a");
        capture_start("reset_smp analysis");
        wait_state(STATE_ANALYZING, 400.0, "reset_smp analysis");
        @(posedge clk_smp);
        #11.9;
        rst_smp_n = 1'b0;
        reads = 0;
        do begin
            status_read();
            reads++;
        end while (!sample_reset_now && reads < 8);
        if (!sample_reset_now) fail("reset_smp: SAMPLE_IN_RESET never set during analysis");
        repeat (30) @(posedge pclk);
        #5.3;
        rst_smp_n = 1'b1;
        capture_finish("reset_smp analysis", 1'b1);

        // sample reset while armed, before the packet
        armed_abort();

        // sample resets during the coarse CFO estimate and after it
        cfo_abort("workload_b", 1'b0);
        cfo_abort("nominal", 1'b1);

        // a sample reset followed at once by an arm and a detect
        stale_sample_detect();
    endtask

    // A sample reset while armed, after detection is enabled and before the
    // packet, ends the arm like a capture: END_CODE 3, DONE and ABORT, no
    // detect, and every result but RESULT and the LTF start kept, POSITION[11:0]
    // and CFO_COARSE included. A store read in the first pclk cycle after the
    // release returns the word that the last analysis left.
    task automatic armed_abort();
        logic [31:0] data;
        logic [31:0] word_kept;
        bit          error;
        int          reset_sample;
        int          reads;
        string       what;

        what = "reset_smp armed";
        results_save();
        store_read(11, word_kept, error);
        if (error || $isunknown(word_kept)) fail($sformatf("%s: store read before the arm gave 0x%08h, SLVERR %0b", what, word_kept, error));
        else store_exact_expect({what, ": store read before the arm"}, 11, word_kept);
        capture_setup("nominal");
        capture_start(what);
        detect_open     = 1'b0;
        points_expected = 0;

        reset_sample = int'(key_int("enable_sample")) + 64;
        if (reset_sample + 64 > int'(key_int("packet_start"))) abort_run($sformatf("%s: no room between the enable and the packet", what));
        wait (play_edge[reset_sample] >= 0);
        #7.3;
        status_read();
        if (state_now != STATE_ARMED) fail($sformatf("%s: STATE %0d before the sample reset", what, state_now));
        rst_smp_n = 1'b0;
        reads = 0;
        do begin
            status_read();
            reads++;
        end while (!sample_reset_now && reads < 8);
        if (!sample_reset_now) fail($sformatf("%s: SAMPLE_IN_RESET never set", what));

        wait_state(STATE_DONE, 50.0, what);
        if (!result_valid_now) fail($sformatf("%s: RESULT_VALID clear at done", what));
        reg_expect(REG_RESULT, 32'h00003F0F, 32'd3, {what, ": END_CODE 3 and no symbols"});
        reg_expect(REG_POSITION, 32'h0FFF0FFF, results_kept[1] & 32'h00000FFF,
                   {what, ": LTF start 0 and the last trigger address kept"});
        for (int index = 2; index < RESULT_WORDS; index++) begin
            reg_expect(REG_RESULT + 12'(4 * index), 32'hFFFFFFFF, results_kept[index],
                       $sformatf("%s: result register 0x%03h kept", what, REG_RESULT + 4 * index));
        end
        exact_abort_expect(what, 1'b0);
        capture_interrupt(what, IRQ_DONE | IRQ_ABORT);
        if (detects_seen != 0) fail($sformatf("%s: %0d detects", what, detects_seen));

        // a store read in the first pclk cycle after the release
        @(posedge pclk);
        #5.3;
        rst_smp_n = 1'b1;
        store_read(11, data, error);
        if (error || data !== word_kept) begin
            fail($sformatf("%s: store read in the first cycle after the release gave 0x%08h, SLVERR %0b, word 0x%08h",
                           what, data, error, word_kept));
        end
        reads = 0;
        do begin
            status_read();
            reads++;
        end while (sample_reset_now && reads < 8);
        if (sample_reset_now) fail($sformatf("%s: SAMPLE_IN_RESET still set after the release", what));
        if (state_now != STATE_DONE) fail($sformatf("%s: STATE %0d after the release", what, state_now));
        capture_close();
        player_halt();
        captures_done++;
    endtask

    // A sample reset that aborts a capture soon after its trigger sample.
    // CFO_COARSE then reads the aborted capture's estimate only if the
    // detector's CORDIC had set it, and otherwise keeps the value of the last
    // done (Lanai-RXM Interface Specification, section 4.2). The case gives
    // cfo_coarse_edge, the sample edge after the trigger sample's on which
    // the CORDIC sets it (Lanai-RXM Acquisition Units, section 3.4). The
    // reset falls after the port edge of the trigger sample plus 6, long
    // before that edge, or plus cfo_coarse_edge + 4, which leaves room for
    // the FIFO crossing and the abort edge. CFO_RESIDUAL to RECIP_EXP keep
    // the last done's values.
    task automatic cfo_abort(input string name, input bit finished);
        logic [31:0] data;
        int          reset_sample;
        int          reads;
        string       what;

        what = finished ? {"reset_smp CFO set ", name} : {"reset_smp CFO pending ", name};
        results_save();
        capture_setup(name);
        capture_start(what);
        reset_sample    = expected_trigger + (finished ? int'(key_int("cfo_coarse_edge")) + 4 : 6);
        points_expected = 0;
        wait (play_edge[reset_sample] >= 0);
        #7.3;
        rst_smp_n = 1'b0;
        wait_state(STATE_DONE, 50.0, what);
        if (detects_seen != 1) fail($sformatf("%s: %0d detects before the abort", what, detects_seen));
        reg_expect(REG_RESULT, 32'h00003F0F, 32'd3, {what, ": END_CODE 3 and no symbols"});
        reg_expect(REG_POSITION, 32'h0FFF0000, 32'd0, {what, ": LTF start"});
        reg_read(REG_POSITION, data);
        trigger_address_check(what, data);
        reg_read(REG_CFO_COARSE, data);
        if (finished) begin
            compare(what, "CFO_COARSE of the aborted capture", signed_field(data, 20), key_int("cfo_coarse"),
                    key_int(tkey("cfo_coarse")), 20, 1'b1);
        end else begin
            compare(what, "CFO_COARSE kept from the last done", signed_field(data, 20), signed_field(results_kept[2], 20),
                    0, 20, 1'b1);
        end
        for (int index = 3; index < RESULT_WORDS; index++) begin
            reg_expect(REG_RESULT + 12'(4 * index), 32'hFFFFFFFF, results_kept[index],
                       $sformatf("%s: result register 0x%03h kept", what, REG_RESULT + 4 * index));
        end
        exact_abort_expect(what, finished);
        capture_interrupt(what, IRQ_DONE | IRQ_ABORT);
        capture_close();
        player_halt();
        captures_done++;
        repeat (3) @(posedge clk_smp);
        #7.3;
        rst_smp_n = 1'b1;
        reads = 0;
        do begin
            status_read();
            reads++;
        end while (sample_reset_now && reads < 8);
        if (sample_reset_now) fail($sformatf("%s: SAMPLE_IN_RESET still set after the release", what));
    endtask

    // ------------------------------------------------------------------------
    // Sample reset followed at once by a detect
    // ------------------------------------------------------------------------
    // The player sends Q = +-A on alternate samples, I = 0, which meets any
    // THRESHOLD up to 256 on every sample. A sample reset 45 ns after a
    // clk_smp edge lands after that edge's sample has reached the sample
    // branch. Per the acquisition units' section 2.3 the clearing edge shows
    // the last sample again, so the detector sees one sample out of the
    // alternation, and with THRESHOLD 250 no sample meets the threshold
    // while that sample is within the 48-sample reach of C(n). The arm is
    // made in the first pclk cycle after the release with PRETRIGGER 0, so
    // detection is enabled within a few samples. The expected trigger
    // sample comes from a model of C(n), P(n), the threshold and the run
    // on the sequence that the sample branch sees.
    localparam int STALE_AMPLITUDE = 1024;
    localparam int STALE_THRESHOLD = 250;
    localparam int STALE_HOLD      = 32;
    localparam int STALE_POWER_MIN = 256;

    // first element from which a decision may be the trigger; returns its index or -1
    // From element switch_at on, if given, the second THRESHOLD and
    // POWER_MIN decide, and the run counts on across the change.
    function automatic longint model_trigger(input int sequence_i [], input int sequence_q [], input int first,
                                             input int threshold, input int hold, input int power_min,
                                             input int switch_at = -1, input int threshold_after = 0,
                                             input int power_min_after = 0);
        longint corr_re;
        longint corr_im;
        longint power;
        longint major;
        longint minor;
        int     run;
        run = 255;
        for (int n = 48; n < sequence_i.size(); n++) begin
            bit meets;
            if (n == switch_at) begin
                threshold = threshold_after;
                power_min = power_min_after;
            end
            corr_re = 0;
            corr_im = 0;
            power   = 0;
            for (int m = n - 31; m <= n; m++) begin
                corr_re += longint'(sequence_i[m]) * sequence_i[m-16] + longint'(sequence_q[m]) * sequence_q[m-16];
                corr_im += longint'(sequence_q[m]) * sequence_i[m-16] - longint'(sequence_i[m]) * sequence_q[m-16];
                power   += longint'(sequence_i[m]) * sequence_i[m] + longint'(sequence_q[m]) * sequence_q[m];
            end
            if (corr_re < 0) corr_re = -corr_re;
            if (corr_im < 0) corr_im = -corr_im;
            major = (corr_re > corr_im) ? corr_re : corr_im;
            minor = (corr_re > corr_im) ? corr_im : corr_re;
            meets = ((major + minor / 2) * 256 >= longint'(threshold) * power) && (power >= longint'(power_min) * 256);
            run = meets ? ((run == 255) ? 255 : run + 1) : 0;
            if (n >= first && meets && run >= ((hold == 0) ? 1 : hold)) return n;
        end
        return -1;
    endfunction

    // round(angle(C(n)) / (2 pi 16) x 2^20), the coarse CFO of a trigger on element n
    function automatic longint model_cfo_coarse(input int sequence_i [], input int sequence_q [], input int n);
        real corr_re;
        real corr_im;
        corr_re = 0.0;
        corr_im = 0.0;
        for (int m = n - 31; m <= n; m++) begin
            corr_re += real'(sequence_i[m]) * sequence_i[m-16] + real'(sequence_q[m]) * sequence_q[m-16];
            corr_im += real'(sequence_q[m]) * sequence_i[m-16] - real'(sequence_i[m]) * sequence_q[m-16];
        end
        return longint'($atan2(corr_im, corr_re) / (2.0 * 3.14159265358979 * 16.0) * 1048576.0);
    endfunction

    // shared with the forked branches below
    bit     stale_arm_error   = 1'b0;
    int     stale_first_after = -1;
    longint stale_arm_edge    = -1;

    task automatic stale_sample_detect();
        int     last_before;
        int     sequence_i [];
        int     sequence_q [];
        longint trigger_element;
        int     expected;

        irq_enable(0);
        reg_write(REG_DETECT,     32'((STALE_HOLD << 8) | STALE_THRESHOLD));
        reg_write(REG_POWER_MIN,  32'(STALE_POWER_MIN));
        reg_write(REG_PRETRIGGER, 32'd0);
        reg_write(REG_SYMBOLS,    32'd48);
        reg_write(REG_MODULATION, 32'd0);
        reg_write(REG_LTF_MIN,    32'h800);

        case_sample_count = 8000;
        for (int index = 0; index < case_sample_count; index++) begin
            case_samples[index] = {12'd0, 12'((index % 2 == 0) ? STALE_AMPLITUDE : -STALE_AMPLITUDE)};
        end
        player_start();
        wait (play_next >= 400);

        // reset 45 ns after a sample edge, low for three more edges
        @(posedge clk_smp);
        #1.0;
        last_before = play_on_port - 1;
        #44.0;
        rst_smp_n = 1'b0;
        repeat (3) @(posedge clk_smp);
        #20.0;
        rst_smp_n = 1'b1;

        // arm in the first pclk cycle after the release; the third clk_smp
        // edge after the release takes the first sample again
        fork
            begin
                @(posedge pclk);
                arm_request(stale_arm_error);
                stale_arm_edge = core_edges;
            end
            begin
                repeat (3) @(posedge clk_smp);
                #1.0;
                stale_first_after = play_on_port - 1;
            end
        join_any
        wait (stale_first_after > 0);

        // what the sample branch sees: samples up to last_before, that one
        // again on the clearing edge, then from first_after on
        sequence_i = new[last_before + 2 + 400];
        sequence_q = new[last_before + 2 + 400];
        for (int n = 0; n < sequence_i.size(); n++) begin
            int source;
            source = (n <= last_before) ? n : (n == last_before + 1) ? last_before : stale_first_after + (n - last_before - 2);
            sequence_i[n] = $signed(case_samples[source][23:12]);
            sequence_q[n] = $signed(case_samples[source][11:0]);
        end
        trigger_element = model_trigger(sequence_i, sequence_q, last_before + 1, STALE_THRESHOLD, STALE_HOLD, STALE_POWER_MIN);
        if (trigger_element < 0) abort_run("reset_smp stale sample: the model sees no detect");
        expected = stale_first_after + int'(trigger_element) - (last_before + 2);
        note($sformatf("reset_smp stale sample: last sample before the reset %0d, first after %0d, model trigger sample %0d",
                       last_before, stale_first_after, expected));

        detect_open   = 1'b1;
        detect_sample = expected;
        detects_seen  = 0;

        wait (stale_arm_edge > 0);
        if (stale_arm_error) fail("reset_smp stale sample: arm after the release ended with SLVERR");
        if (play_edge[expected - 20] >= 0 && play_edge[expected - 20] < stale_arm_edge) begin
            abort_run("reset_smp stale sample: the arm landed too late for the check");
        end

        wait (play_next >= expected + 80);
        if (detects_seen != 1) fail($sformatf("reset_smp stale sample: %0d detects, expected one on sample %0d", detects_seen, expected));
        if (detect_latency >= 0) note($sformatf("reset_smp stale sample: detect %0d core cycles after sample %0d", detect_latency, expected));
        capture_close();
        player_halt();
        captures_done++;
    endtask

    task automatic run_reset_apb();
        logic [31:0] data;
        logic [31:0] word_kept;
        bit          error;

        irq_enable(IRQ_DONE | IRQ_ABORT);

        // APB reset in mid-capture
        capture_setup("nominal");
        capture_start("reset_apb capture");
        wait_state(STATE_CAPTURING, 400.0, "reset_apb capture");
        poll_samples(expected_trigger + 400, "reset_apb capture");
        @(posedge pclk);
        #4.1;
        presetn = 1'b0;
        repeat (6) @(posedge pclk);
        #5.3;
        presetn = 1'b1;

        // a write in the first pclk cycle after the release takes effect
        apb_access(1'b1, REG_IRQ_ENABLE, 32'h3);
        if (apb_error) fail("reset_apb: write in the first cycle after the release ended with SLVERR");
        irq_mask = IRQ_DONE | IRQ_ABORT;
        status_read();
        if (state_now != STATE_CAPTURING) fail($sformatf("reset_apb: STATE %0d after the release, core capturing", state_now));
        reg_expect(REG_IRQ_ENABLE, 32'h3, 32'h3, "reset_apb: IRQ_ENABLE written at the release");
        reg_write(REG_IRQ_ENABLE, 32'h0);
        reset_values_expect("reset_apb in capture");
        irq_enable(IRQ_DONE | IRQ_ABORT);
        capture_finish("reset_apb capture", 1'b1);

        // APB reset during analysis
        capture_setup("workload_c");
        capture_start("reset_apb analysis");
        wait_state(STATE_ANALYZING, 400.0, "reset_apb analysis");
        @(posedge pclk);
        #9.7;
        presetn = 1'b0;
        repeat (5) @(posedge pclk);
        #5.3;
        presetn = 1'b1;

        // a read in the first pclk cycle after the release
        apb_access(1'b0, REG_ID, 32'h0);
        if (apb_error || apb_rdata !== ID_VALUE) begin
            fail($sformatf("reset_apb: ID read in the first cycle after the release gave 0x%08h", apb_rdata));
        end
        status_read();
        if (state_now != STATE_ANALYZING) fail($sformatf("reset_apb: STATE %0d after the release, core analyzing", state_now));
        reset_values_expect("reset_apb in analysis");
        irq_mask = 0;
        capture_finish("reset_apb analysis", 1'b1);

        // APB reset in done, then a store read in the first pclk cycle after
        // the release, which the core serves with the word it holds
        store_read(11, word_kept, error);
        if (error) fail("reset_apb: store read in done ended with SLVERR");
        else store_exact_expect("reset_apb: store read in done", 11, word_kept);
        @(posedge pclk);
        #9.7;
        presetn = 1'b0;
        repeat (5) @(posedge pclk);
        #5.3;
        presetn = 1'b1;
        store_read(11, data, error);
        if (error || data !== word_kept) begin
            fail($sformatf("reset_apb: store read in the first cycle after the release gave 0x%08h, SLVERR %0b, word 0x%08h",
                           data, error, word_kept));
        end

        cut_read_sweep();
    endtask

    // ------------------------------------------------------------------------
    // Store read cut by an APB reset
    // ------------------------------------------------------------------------
    // With the core armed, an arm and at once a read of store word w1, which
    // waits behind the arm's answer. presetn falls 16 to 35 ns after the
    // read's first access-phase edge and stays low 13 to 240 ns. The cut
    // read ends without an answer (Register File, section 6.2), so the next
    // store read, of w2, at once, 200 pclk cycles later or after another
    // arm, must return word w2.
    task automatic cut_read_sweep();
        real   cuts [5]   = '{16.0, 21.0, 26.0, 31.0, 35.0};
        real   lows [3]   = '{13.0, 100.0, 240.0};
        int    firsts [3] = '{199, 124, 11};
        int    seconds [3] = '{124, 11, 199};
        int    trial;
        int    waiting;
        int    first;
        int    second;
        bit    error;
        string what;
        string after;
        logic [31:0] data;

        // the words of the last analysis, which must differ pairwise
        foreach (firsts[index]) begin
            if (store_image_known[firsts[index]] != 32'hFFFFFFFF || store_image[firsts[index]] == store_image[seconds[index]]) begin
                fail($sformatf("reset_apb cut read: store words %0d and %0d are not known and distinct", firsts[index], seconds[index]));
            end
        end
        arm_request(error);
        if (error) fail("reset_apb cut read: the first arm ended with SLVERR");
        trial   = 0;
        waiting = 0;
        foreach (cuts[cut_index]) begin
            foreach (lows[low_index]) begin
                first  = firsts[trial % 3];
                second = seconds[trial % 3];
                after  = (trial % 3 == 0) ? "at once" : (trial % 3 == 1) ? "200 pclk cycles later" : "after another arm";
                what   = $sformatf("reset_apb read of word %0d cut %0.0f ns after its access phase began, presetn low %0.0f ns",
                                   first, cuts[cut_index], lows[low_index]);
                arm_request(error);
                if (error) fail($sformatf("%s: the arm before it ended with SLVERR", what));

                // the read, driven here so that the reset can cut it
                @(posedge pclk);
                apb_psel    <= 1'b1;
                apb_penable <= 1'b0;
                apb_pwrite  <= 1'b0;
                apb_paddr   <= REG_STORE + 12'(4 * first);
                @(posedge pclk);
                apb_penable <= 1'b1;
                @(posedge pclk);
                if (apb_pready === 1'b0) waiting++;
                else note($sformatf("%s: the read completed at its first access-phase edge", what));
                #(cuts[cut_index]);
                presetn     = 1'b0;
                apb_psel    <= 1'b0;
                apb_penable <= 1'b0;
                #(lows[low_index]);
                presetn = 1'b1;

                if (trial % 3 == 1) repeat (200) @(posedge pclk);
                if (trial % 3 == 2) begin
                    arm_request(error);
                    if (error) fail($sformatf("%s: the arm after the release ended with SLVERR", what));
                end
                store_read(second, data, error);
                if (error) begin
                    fail($sformatf("%s: the read of word %0d %s ended with SLVERR", what, second, after));
                end else if ((data & store_image_known[second]) !== (store_image[second] & store_image_known[second])) begin
                    fail($sformatf("%s: the read of word %0d %s returned 0x%08h, word %0d is 0x%08h and word %0d 0x%08h",
                                   what, second, after, data, second, store_image[second], first, store_image[first]));
                end
                exact_store_checks++;
                trial++;
            end
        end
        note($sformatf("reset_apb: %0d of %0d cut store reads were still waiting at their first access-phase edge", waiting, trial));
        if (waiting == 0) fail("reset_apb: no cut store read was waiting for the core");
    endtask
