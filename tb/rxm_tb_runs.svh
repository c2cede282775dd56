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
            "reset_core":    return 3500.0;
            "reset_smp":     return 2000.0;
            "reset_apb":     return 1500.0;
            "stall":         return 1000.0;
            "lazy_sink":     return 1000.0;
            "pretrigger":    return 1500.0;
            "no_packet":     return 1500.0;
            "apb_collide":   return 1500.0;
            "short_symbols": return 6000.0;
            "impairments":   return 1000.0;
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
            default:         abort_run($sformatf("no run named %s", name));
        endcase
    endtask

    task automatic finish_run();
        if (worst_detect >= 0) $display("FIGURE detect_latency_cycles %0d", worst_detect);
        if (worst_analysis >= 0) $display("FIGURE analysis_cycles %0d", worst_analysis);
        $display("RUN %s: %0d captures, %0d core cycles, %0d errors", test_name, captures_done, core_edges, error_count);
        if (captures_done == 0) fail("the run finished no capture");
        if (error_count == 0) $display("BENCH PASS");
        else $display("BENCH FAIL %s (%0d errors)", test_name, error_count);
        $finish(0);
    endtask

    // ------------------------------------------------------------------------
    // Sustained workload and nominal capture
    // ------------------------------------------------------------------------
    task automatic run_workload();
        string names [3] = '{"workload_a", "workload_b", "workload_c"};
        irq_enable(IRQ_DONE | IRQ_ABORT);
        foreach (names[index]) begin
            capture_setup(names[index], 0);

            // SYMBOLS above 48 is clamped when copied
            if (index == 2) begin
                cfg_symbols = 63;
                reg_write(REG_SYMBOLS, 32'd63);
                reg_expect(REG_SYMBOLS, 32'h3F, 32'd63, "workload: SYMBOLS read back");
            end
            capture_start(names[index]);
            capture_finish(names[index], 1'b1);
        end
    endtask

    task automatic run_nominal();
        irq_enable(0);
        capture_setup("nominal", 0);
        capture_start("nominal");
        capture_finish("nominal", 1'b1);
        store_check("nominal", expected_symbols);
    endtask

    // ------------------------------------------------------------------------
    // Sink behaviour
    // ------------------------------------------------------------------------
    task automatic run_stall();
        irq_enable(IRQ_DONE | IRQ_ABORT);
        capture_setup("nominal", 0);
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
        capture_setup("nominal", 0);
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
            capture_setup(names[index], 0);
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
        capture_setup("noise_only", 0);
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
        capture_setup("stf_only", 0);
        capture_start("stf_only");
        capture_finish("stf_only", 1'b0);

        capture_setup("one_symbol", 0);
        capture_start("one_symbol");
        capture_finish("one_symbol", 1'b0);
    endtask

    // ------------------------------------------------------------------------
    // Symbol counts 2 to 16 on one packet
    // ------------------------------------------------------------------------
    task automatic run_short_symbols();
        irq_enable(IRQ_DONE | IRQ_ABORT);
        for (int symbols = 2; symbols <= 16; symbols++) begin
            capture_setup("short_symbols", symbols);
            capture_start(capture_name);
            capture_finish(capture_name, 1'b1);
        end
    endtask

    // ------------------------------------------------------------------------
    // Residual CFO and a selective channel, clk_smp with jitter
    // ------------------------------------------------------------------------
    task automatic run_impairments();
        irq_enable(IRQ_DONE | IRQ_ABORT);
        capture_setup("residual_cfo", 0);
        capture_start("residual_cfo");
        capture_finish("residual_cfo", 1'b1);
        capture_setup("selective", 0);
        capture_start("selective");
        capture_finish("selective", 1'b1);

        note($sformatf("impairments: clk_smp edges 3, 4 and 5 core cycles apart: %0d, %0d, %0d",
                       smp_spacing[3], smp_spacing[4], smp_spacing[5]));
        if (smp_spacing[3] == 0 || smp_spacing[5] == 0) fail("impairments: the jitter never moved a sample edge across a core edge");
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
        capture_setup("workload_b", 0);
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
        capture_setup("nominal", 0);
        capture_start("apb_collide restart");
        wait_state(STATE_CAPTURING, 400.0, "apb_collide restart");
        player_halt();
        capture_setup("workload_c", 0);
        irq_clear();
        capture_open();
        play_to_arm();
        capture_arm(error);
        if (error) fail("apb_collide: arm during capture ended with SLVERR");
        capture_armed("apb_collide restart");
        capture_finish("apb_collide restarted", 1'b1);
    endtask

    // ------------------------------------------------------------------------
    // Reset of one domain alone
    // ------------------------------------------------------------------------
    task automatic run_reset_core();
        logic [31:0] data;
        logic [31:0] words_kept [64];
        bit          error;
        int          last_sample;
        int          reads;
        longint      reset_edge;

        irq_enable(IRQ_DONE | IRQ_ABORT);

        // results to keep
        capture_setup("nominal", 0);
        capture_start("reset_core first");
        capture_finish("reset_core first", 1'b1);
        results_save();

        // core reset in mid-capture, hitting a waiting store read
        irq_enable(IRQ_ABORT);
        capture_setup("workload_a", 0);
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
        capture_setup("workload_b", 0);
        capture_start("reset_core analysis");
        wait_state(STATE_ANALYZING, 400.0, "reset_core analysis");
        poll_points(300, 200.0, "reset_core analysis");
        @(posedge pclk);
        #7.7;
        rst_core_n = 1'b0;
        state_restart(state_now, $realtime + 8.0 * pclk_ns);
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

        // Core reset amid the LTF 2 bins of pass 1. The latency budget of the
        // specification, section 6.1, puts them 172 to 236 core cycles after
        // the capture's last sample, so the reset aims at cycle 204.
        irq_enable(IRQ_DONE | IRQ_ABORT);
        capture_setup("nominal", 0);
        capture_start("reset_core pass 1");
        last_sample = expected_trigger + 4095 - capture_depth;
        poll_samples(last_sample + 2, "reset_core pass 1");
        reset_edge = play_edge[last_sample] + 1 + 8 + 64 + 100 + 32;
        while (core_edges < reset_edge - 16) status_read();
        if (state_now != STATE_ANALYZING) fail($sformatf("reset_core: STATE %0d before the reset in pass 1", state_now));
        while (core_edges < reset_edge) @(posedge clk_core);
        #3.1;
        rst_core_n = 1'b0;
        state_restart(state_now, $realtime + 8.0 * pclk_ns);
        capture_close();
        player_halt();
        core_reset_checks("reset_core in pass 1");
        repeat (20) @(posedge pclk);
        #5.3;
        rst_core_n = 1'b1;
        reads = 0;
        do begin
            status_read();
            reads++;
        end while (core_in_reset_now && reads < 40);
        if (core_in_reset_now) fail("reset_core: CORE_IN_RESET still set long after the release in pass 1");

        // An analysis without LTF timing ends at once and replays nothing,
        // so it writes no store word.
        for (int word = 0; word < 64; word++) begin
            store_read(word, words_kept[word], error);
            if (error || $isunknown(words_kept[word])) begin
                fail($sformatf("reset_core: store word %0d after the reset in pass 1 gave 0x%08h, SLVERR %0b",
                               word, words_kept[word], error));
            end
        end
        capture_setup("stf_only", 0);
        capture_start("reset_core no LTF");
        capture_finish("reset_core no LTF", 1'b0);
        for (int word = 0; word < 64; word++) begin
            store_read(word, data, error);
            if (error || data !== words_kept[word]) begin
                fail($sformatf("reset_core: store word %0d changed from 0x%08h to 0x%08h in an analysis with END_CODE 1",
                               word, words_kept[word], data));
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
        capture_setup("nominal", 0);
        capture_start("reset_smp capture");
        wait_state(STATE_CAPTURING, 400.0, "reset_smp capture");
        poll_samples(expected_trigger + 800, "reset_smp capture");
        points_expected = 0;
        @(posedge clk_smp);
        #7.3;
        rst_smp_n = 1'b0;
        reads = 0;
        do begin
            status_read();
            reads++;
        end while (!sample_reset_now && reads < 8);
        if (!sample_reset_now) fail("reset_smp: SAMPLE_IN_RESET never set");
        wait_state(STATE_DONE, 50.0, "reset_smp abort");
        reg_expect(REG_RESULT, 32'h00003F0F, 32'd3, "reset_smp: END_CODE 3 and no symbols of the aborted capture");
        reg_expect(REG_POSITION, 32'h0FFF0000, 32'd0, "reset_smp: LTF start of the aborted capture");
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
        player_halt();
        captures_done++;

        // an arm in the first pclk cycle after the release
        capture_setup("workload_c", 0);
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
        capture_setup("workload_a", 0);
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
    endtask

    task automatic run_reset_apb();
        logic [31:0] data;

        irq_enable(IRQ_DONE | IRQ_ABORT);

        // APB reset in mid-capture
        capture_setup("nominal", 0);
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
        capture_setup("workload_c", 0);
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
    endtask
