// ----------------------------------------------------------------------------
// rxm_tb_capture.svh : capture steps from configuration to checked results
// ----------------------------------------------------------------------------

    int          capture_depth  = 0;
    int          captures_done  = 0;
    int          irq_mask       = 0;
    int          recip_exp      = 0;

    localparam int RESULT_WORDS = 10;

    logic [31:0] results_kept [RESULT_WORDS];

    // ------------------------------------------------------------------------
    // Bit-exact images of the results and the store
    // ------------------------------------------------------------------------
    // The result registers and store words that the bit-exact model gives
    // after the last done, with a mask of the bits that it fixes. A register
    // or word that keeps an earlier capture's value is compared with that
    // capture's exact value. POSITION[11:0] depends on the arm's crossing and
    // has its own check. An APB reset clears the registers, so the image
    // holds nothing until the next done.
    logic [31:0] exact_result      [RESULT_WORDS];
    logic [31:0] exact_result_mask [RESULT_WORDS] = '{default: '0};
    logic [31:0] store_image       [EXACT_STORE_WORDS];
    logic [31:0] store_image_known [EXACT_STORE_WORDS] = '{default: '0};
    int          exact_result_checks = 0;
    int          exact_store_checks  = 0;

    always @(negedge presetn) begin
        for (int index = 0; index < RESULT_WORDS; index++) exact_result_mask[index] = '0;
    end

    function automatic logic [31:0] result_field(int index);
        case (index)
            0:       return 32'h00003F0F;
            1:       return 32'h0FFF0000;
            6, 7:    return 32'hFFFFFFFF;
            8:       return 32'h0000FFFF;
            9:       return 32'h0000001F;
            default: return 32'h000FFFFF;
        endcase
    endfunction

    function automatic string result_name(int index);
        case (index)
            0:       return "RESULT";
            1:       return "POSITION[27:16]";
            2:       return "CFO_COARSE";
            3:       return "CFO_RESIDUAL";
            4:       return "PHASE_COMMON";
            5:       return "TIMING_SLOPE";
            6:       return "SFO_SLOPE";
            7:       return "EVM_SUM";
            8:       return "EVM_COUNT";
            default: return "RECIP_EXP";
        endcase
    endfunction

    // a field as a number, signed where the register is
    function automatic longint result_value(int index, logic [31:0] data);
        case (index)
            1:       return longint'(data[27:16]);
            2, 3, 5: return signed_field(data, 20);
            6:       return signed_field(data, 32);
            default: return longint'(data & result_field(index));
        endcase
    endfunction

    function automatic void exact_result_set(int index, longint value);
        exact_result[index]      = 32'(value) & result_field(index);
        exact_result_mask[index] = result_field(index);
    endfunction

    // done with END_CODE 0, 1 or 2, from the case's exact.txt
    function automatic void exact_results_done();
        longint end_code;
        end_code = exact_key("end_code");
        exact_result_set(0, end_code | (exact_key("data_symbols") << 8));
        exact_result_set(1, exact_key("ltf_start") << 16);
        exact_result_set(2, exact_key("cfo_coarse"));
        if (end_code != 0) return;
        exact_result_set(3, exact_key("cfo_residual"));
        exact_result_set(4, exact_key("phase_common"));
        exact_result_set(5, exact_key("timing_slope"));
        exact_result_set(6, exact_key("sfo_slope"));
        exact_result_set(7, exact_key("evm_sum"));
        exact_result_set(8, exact_key("evm_count"));
        exact_result_set(9, exact_key("recip_exp"));
    endfunction

    // done with END_CODE 3: CFO_COARSE is the aborted capture's only if set
    function automatic void exact_results_abort(bit coarse_set);
        exact_result_set(0, 3);
        exact_result_set(1, 0);
        if (coarse_set) exact_result_set(2, exact_key("cfo_coarse"));
    endfunction

    function automatic void exact_result_compare(string what, int index, logic [31:0] data);
        if (exact_result_mask[index] == '0) return;
        exact_result_checks++;
        if ((data & exact_result_mask[index]) !== exact_result[index]) begin
            fail($sformatf("%s: %s is %0d (0x%08h), bit-exact model %0d", what, result_name(index),
                           result_value(index, data), data, result_value(index, exact_result[index])));
        end
    endfunction

    task automatic exact_results_step(input string what);
        logic [31:0] data;
        for (int index = 0; index < RESULT_WORDS; index++) begin
            if (exact_result_mask[index] == '0) continue;
            reg_read(REG_RESULT + 12'(4 * index), data);
            exact_result_compare(what, index, data);
        end
    endtask

    function automatic void store_image_done(string what);
        if (!exact_store_ready(what)) begin
            store_image_forget();
            return;
        end
        for (int word = 0; word < EXACT_STORE_WORDS; word++) begin
            store_image[word]       = exact_store[word];
            store_image_known[word] = exact_store_known[word];
        end
    endfunction

    // where the bench knows which capture wrote the word last
    function automatic void store_exact_expect(string what, int word, logic [31:0] data);
        if (!store_exact_compare(what, word, data)) fail($sformatf("%s: no bit-exact value of store word %0d", what, word));
    endfunction

    // after a core reset in an analysis, which leaves the store part written
    function automatic void store_image_forget();
        for (int word = 0; word < EXACT_STORE_WORDS; word++) store_image_known[word] = '0;
    endfunction

    // a store word read with OKAY against the image, where the image knows it
    function automatic bit store_exact_compare(string what, int word, logic [31:0] data);
        if (store_image_known[word] == '0) return 1'b0;
        exact_store_checks++;
        if ((data & store_image_known[word]) !== (store_image[word] & store_image_known[word])) begin
            fail($sformatf("%s: store word %0d is 0x%08h, bit-exact model 0x%08h under mask 0x%08h", what, word, data,
                           store_image[word], store_image_known[word]));
        end
        return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Step server
    // ------------------------------------------------------------------------
    // The runs call the tasks at the end of this file. Each hands its step
    // to one process, so every step's sequence exists once in the bench.
    localparam int STEP_SETUP         = 0;
    localparam int STEP_CONFIG_EXPECT = 1;
    localparam int STEP_IRQ_ENABLE    = 2;
    localparam int STEP_IRQ_CLEAR     = 3;
    localparam int STEP_START         = 4;
    localparam int STEP_PLAY_TO_ARM   = 5;
    localparam int STEP_ARM           = 6;
    localparam int STEP_ARMED         = 7;
    localparam int STEP_FINISH        = 8;
    localparam int STEP_WAIT_STATE    = 9;
    localparam int STEP_STORE_CHECK   = 10;
    localparam int STEP_INTERRUPT     = 11;
    localparam int STEP_RESET_VALUES  = 12;
    localparam int STEP_POLL_POINTS   = 13;
    localparam int STEP_POLL_SAMPLES  = 14;
    localparam int STEP_POLL_CYCLES   = 15;
    localparam int STEP_RESULTS_SAVE  = 16;
    localparam int STEP_RESULTS_KEPT  = 17;
    localparam int STEP_CORE_RESET    = 18;
    localparam int STEP_EXACT_ABORT   = 19;

    bit    step_go     = 1'b0;
    int    step_kind   = 0;
    string step_text   = "";
    int    step_number = 0;
    real   step_value  = 0.0;
    bit    step_result = 1'b0;

    task automatic step(input int kind, input string text, input int number, input real value);
        step_kind   = kind;
        step_text   = text;
        step_number = number;
        step_value  = value;
        step_go     = 1'b1;
        wait (!step_go);
    endtask

    initial begin : step_server
        forever begin
            wait (step_go);
            case (step_kind)
                STEP_SETUP:         setup_step(step_text, step_number);
                STEP_CONFIG_EXPECT: config_expect_step(step_text);
                STEP_IRQ_ENABLE:    irq_enable_step(step_number);
                STEP_IRQ_CLEAR:     irq_clear_step();
                STEP_START:         start_step(step_text);
                STEP_PLAY_TO_ARM:   play_to_arm_step();
                STEP_ARM:           arm_step(step_result);
                STEP_ARMED:         armed_step(step_text);
                STEP_FINISH:        finish_step(step_text, step_number != 0);
                STEP_WAIT_STATE:    wait_state_step(step_number, step_value, step_text);
                STEP_STORE_CHECK:   store_check_step(step_text, step_number);
                STEP_INTERRUPT:     interrupt_step(step_text, step_number);
                STEP_RESET_VALUES:  reset_values_step(step_text);
                STEP_POLL_POINTS:   poll_points_step(step_number, step_value, step_text);
                STEP_POLL_SAMPLES:  poll_samples_step(step_number, step_text);
                STEP_POLL_CYCLES:   poll_cycles_step(step_number);
                STEP_RESULTS_SAVE:  results_save_step();
                STEP_RESULTS_KEPT:  results_kept_step(step_text);
                STEP_CORE_RESET:    core_reset_step(step_text);
                STEP_EXACT_ABORT:   exact_abort_step(step_text, step_number != 0);
                default:            abort_run($sformatf("no bench step %0d", step_kind));
            endcase
            step_go = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------
    // The case's PRETRIGGER is written as it stands, so the clamp case
    // writes 3,616 and the case says that the core must use 3,615.
    task automatic setup_step(input string name, input int symbols);
        load_case(name, symbols);
        capture_name  = (symbols >= 0) ? $sformatf("%s.%0d", name, symbols) : name;
        capture_depth = (cfg_pretrigger > 3615) ? 3615 : cfg_pretrigger;
        if (capture_depth != expected_depth) begin
            fail($sformatf("%s: depth %0d after the clamp, the case uses %0d", name, capture_depth, expected_depth));
        end
        reg_write(REG_DETECT,     32'(cfg_detect));
        reg_write(REG_POWER_MIN,  32'(cfg_power_min));
        reg_write(REG_PRETRIGGER, 32'(cfg_pretrigger));
        reg_write(REG_SYMBOLS,    32'(cfg_symbols));
        reg_write(REG_MODULATION, 32'(cfg_modulation));
        reg_write(REG_LTF_MIN,    32'(cfg_ltf_min));
        config_expect_step(capture_name);
    endtask

    task automatic config_expect_step(input string what);
        reg_expect(REG_DETECT,     32'h0000FFFF, 32'(cfg_detect),     {what, ": DETECT"});
        reg_expect(REG_POWER_MIN,  32'h000FFFFF, 32'(cfg_power_min),  {what, ": POWER_MIN"});
        reg_expect(REG_PRETRIGGER, 32'h00000FFF, 32'(cfg_pretrigger), {what, ": PRETRIGGER"});
        reg_expect(REG_SYMBOLS,    32'h0000003F, 32'(cfg_symbols),    {what, ": SYMBOLS"});
        reg_expect(REG_MODULATION, 32'h00000003, 32'(cfg_modulation), {what, ": MODULATION"});
        reg_expect(REG_LTF_MIN,    32'h0000FFFF, 32'(cfg_ltf_min),    {what, ": LTF_MIN"});
    endtask

    task automatic irq_enable_step(input int mask);
        irq_mask = mask;
        reg_write(REG_IRQ_ENABLE, 32'(mask));
        reg_expect(REG_IRQ_ENABLE, 32'h3, 32'(mask), "IRQ_ENABLE");
    endtask

    task automatic irq_clear_step();
        reg_write(REG_IRQ_STATUS, 32'h3);
        reg_expect(REG_IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS after clear");
        @(posedge pclk);
        if (apb_irq !== 1'b0) fail("apb_irq still high after IRQ_STATUS was cleared");
        irq_quiet = 1'b1;
    endtask

    task automatic reset_values_step(input string what);
        reg_expect(REG_ID,         32'hFFFFFFFF, ID_VALUE,     {what, ": ID"});
        reg_expect(REG_IRQ_STATUS, 32'h00000003, 32'h0,        {what, ": IRQ_STATUS"});
        reg_expect(REG_IRQ_ENABLE, 32'h00000003, 32'h0,        {what, ": IRQ_ENABLE"});
        reg_expect(REG_DETECT,     32'h0000FFFF, 32'h00002080, {what, ": DETECT"});
        reg_expect(REG_POWER_MIN,  32'h000FFFFF, 32'h00000100, {what, ": POWER_MIN"});
        reg_expect(REG_PRETRIGGER, 32'h00000FFF, 32'h00000100, {what, ": PRETRIGGER"});
        reg_expect(REG_SYMBOLS,    32'h0000003F, 32'h00000030, {what, ": SYMBOLS"});
        reg_expect(REG_MODULATION, 32'h00000003, 32'h0,        {what, ": MODULATION"});
        reg_expect(REG_LTF_MIN,    32'h0000FFFF, 32'h00000800, {what, ": LTF_MIN"});
        for (int index = 0; index < RESULT_WORDS; index++) begin
            reg_expect(REG_RESULT + 12'(4 * index), 32'hFFFFFFFF, 32'h0,
                       $sformatf("%s: result register 0x%03h", what, REG_RESULT + 4 * index));
        end
    endtask

    // ------------------------------------------------------------------------
    // Done status at the ports
    // ------------------------------------------------------------------------
    // The analysis latency runs to the edge at which the done status is set
    // inside the design. The ports show it only after it has crossed to pclk:
    // apb_irq rises with DONE enabled, or a STATUS read returns done. The
    // first core edge at which either shows, once the capture's last sample
    // has been taken at the port, ends the figure, which is therefore an
    // upper bound of the latency. The player sets the capture's last sample
    // when it starts the case.
    always @(posedge clk_core) begin
        if (points_open && done_edge < 0 && done_sample >= 0 && done_sample < PLAY_MAX && play_edge[done_sample] >= 0) begin
            if (state_now == STATE_DONE || (done_irq_low && apb_irq === 1'b1 && (irq_mask & IRQ_DONE) != 0)) begin
                done_edge = core_edges;
            end
            if (apb_irq === 1'b0) done_irq_low = 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Expectations of the capture under test
    // ------------------------------------------------------------------------
    function automatic void capture_open();
        detect_open      = (expected_trigger >= 0);
        detect_sample    = expected_trigger;
        detects_seen     = 0;
        detect_latency   = -1;
        replaced_detects = 0;
        replaced_latency = -1;
        points_expected  = (expected_end_code == 0) ? 48 * expected_symbols : 0;
        points_received  = 0;
        rtl_error_power  = 0.0;
        model_difference = 0.0;
        tx_power         = 0.0;
        evm_sum_bench    = 0;
        point_worst      = 0.0;
        point_faults     = 0;
        point_modulation = cfg_modulation;
        ready_ever_low   = 1'b0;
        done_sample      = -1;
        done_edge        = -1;
        done_irq_low     = 1'b0;
        exact_points_on  = (points_expected > 0) && exact_points_ready(capture_name);
        exact_point_faults = 0;
        exact_point_first  = -1;
        points_open      = 1'b1;
    endfunction

    function automatic void capture_close();
        points_open     = 1'b0;
        detect_open     = 1'b0;
        detect_pause    = 0;
        pause_sample    = -1;
        replaced_sample = -1;
    endfunction

    // ------------------------------------------------------------------------
    // Arm and play
    // ------------------------------------------------------------------------
    // The model arms at sample ARM_AT of the case and enables detection D
    // samples later. The bench starts the case and asks for the arm a few
    // samples early, since the request takes two to three samples to land.
    task automatic play_to_arm_step();
        player_start();
        wait (play_next >= cfg_arm_at - 3);
    endtask

    task automatic arm_step(output bit error);
        int previous;
        previous = state_now;
        arm_request(error);
        if (!error) state_restart(previous, $realtime + 8.0 * pclk_ns);
    endtask

    task automatic armed_step(input string what);
        wait_state_step(STATE_ARMED, 20.0, what);
        if (state_now != STATE_ARMED) fail($sformatf("%s: STATE %0d right after the arm", what, state_now));
        if (result_valid_now) fail($sformatf("%s: RESULT_VALID still set after the arm", what));
        if (arm_pending_now) fail($sformatf("%s: ARM_PENDING set after the arm completed", what));
    endtask

    task automatic start_step(input string what);
        bit error;
        irq_clear_step();
        capture_open();
        play_to_arm_step();
        arm_step(error);
        if (error) fail($sformatf("%s: arm ended with SLVERR", what));
        armed_step(what);
    endtask

    // poll STATUS until STATE reaches at least the target
    task automatic wait_state_step(input int target, input real timeout_us, input string what);
        realtime limit;
        limit = $realtime + timeout_us * 1000.0;
        forever begin
            status_read();
            if (state_now >= target) break;
            if ($realtime > limit) begin
                abort_run($sformatf("%s: STATE still %0d after %0.0f us, waiting for %0d", what, state_now, timeout_us, target));
            end
        end
    endtask

    task automatic poll_points_step(input int count, input real timeout_us, input string what);
        realtime limit;
        limit = $realtime + timeout_us * 1000.0;
        while (points_received < count) begin
            status_read();
            if ($realtime > limit) begin
                abort_run($sformatf("%s: %0d points after %0.0f us, waiting for %0d", what, points_received, timeout_us, count));
            end
        end
    endtask

    task automatic poll_samples_step(input int count, input string what);
        while (play_next < count) begin
            status_read();
            if (!play_active) abort_run($sformatf("%s: the player stopped before sample %0d", what, count));
        end
    endtask

    task automatic poll_cycles_step(input int cycles);
        longint last_edge;
        last_edge = core_edges + cycles;
        while (core_edges < last_edge) status_read();
    endtask

    // ------------------------------------------------------------------------
    // Completion
    // ------------------------------------------------------------------------
    task automatic finish_step(input string what, input bit timed);
        realtime limit;
        int      last_sample;
        int      latency;
        real     evm_rtl;
        real     evm_bound;
        real     rms;

        wait_state_step(STATE_DONE, 600.0, what);

        // every point, then a few cycles in which a surplus one would show
        limit = $realtime + 100000.0;
        while (points_received < points_expected && $realtime < limit) @(posedge clk_core);
        repeat (40) @(posedge clk_core);
        player_halt();

        if ((states_seen & (1 << STATE_CAPTURING)) == 0) fail($sformatf("%s: STATE never showed capturing", what));
        if (expected_end_code == 0 && (states_seen & (1 << STATE_ANALYZING)) == 0) begin
            fail($sformatf("%s: STATE never showed analyzing", what));
        end
        results_step(what);
        if (expected_end_code == 0) store_image_done(what);
        interrupt_step(what, IRQ_DONE);

        // detect
        if (expected_trigger >= 0 && detects_seen != 1) begin
            fail($sformatf("%s: %0d packet detects, expected one", what, detects_seen));
        end
        if (detect_latency >= 0) begin
            note($sformatf("%s: detect %0d core cycles after the completing sample%s", what, detect_latency,
                           (detect_pause > 0) ? $sformatf(", source paused for %0d clk_smp edges after it", detect_pause) : ""));
        end

        // points
        if (points_received != points_expected) begin
            fail($sformatf("%s: %0d points received, %0d expected", what, points_received, points_expected));
        end
        if (point_faults > 0) fail($sformatf("%s: %0d point faults in all", what, point_faults));
        if (exact_points_on && points_received > 0) begin
            if (exact_point_faults > 0) begin
                fail($sformatf("%s: %0d of %0d points differ from the bit-exact model's, the first at point %0d", what,
                               exact_point_faults, points_received, exact_point_first));
            end else begin
                note($sformatf("%s: %0d points equal the bit-exact model's", what, points_received));
            end
        end
        if (points_expected > 0 && points_received == points_expected) begin
            evm_rtl   = rtl_error_power / tx_power;
            evm_bound = 2.0 * expected_evm_power;
            rms       = $sqrt(model_difference / real'(points_received));
            note($sformatf("%s: %0d points, largest part off the model %0.0f LSB, rms %0.1f LSB, EVM to the sent points %0.2f dB, model %0.2f dB",
                           what, points_received, point_worst, rms, db(evm_rtl), db(expected_evm_power)));
            if (rms > key_real(tkey("point_rms"))) begin
                fail($sformatf("%s: rms difference to the model's points %0.1f LSB, tolerance %0.0f", what, rms,
                               key_real(tkey("point_rms"))));
            end
            if (evm_rtl > evm_bound) begin
                fail($sformatf("%s: EVM to the sent points %0.2f dB, over the model's %0.2f dB plus 3 dB", what,
                               db(evm_rtl), db(expected_evm_power)));
            end
        end

        // analysis latency, an upper bound taken where the done status shows
        if (timed && expected_end_code == 0 && points_expected > 0 && points_received == points_expected) begin
            if (ready_ever_low) fail($sformatf("%s: rx_tready fell in a timed capture", what));
            last_sample = expected_trigger + 4095 - capture_depth;
            if (last_sample >= PLAY_MAX || play_edge[last_sample] < 0) begin
                fail($sformatf("%s: the capture's last sample %0d never reached the port", what, last_sample));
            end else if (done_edge < 0) begin
                fail($sformatf("%s: the done status never showed at the ports after the capture's last sample", what));
            end else begin
                latency = int'(done_edge - (play_edge[last_sample] + 1));
                note($sformatf("%s: last point %0d and done %0d core cycles after the capture's last sample", what,
                               int'(last_point_edge - (play_edge[last_sample] + 1)), latency));
                if (done_edge < last_point_edge) fail($sformatf("%s: done showed before the last point", what));
                if (latency > worst_analysis) worst_analysis = latency;
                if (latency > 8600) fail($sformatf("%s: analysis took %0d core cycles, limit 8600", what, latency));
            end
        end

        capture_close();
        captures_done++;
    endtask

    function automatic real db(real ratio);
        if (ratio <= 0.0) return -999.0;
        return 10.0 * $log10(ratio);
    endfunction

    // ------------------------------------------------------------------------
    // Result registers
    // ------------------------------------------------------------------------
    function automatic void compare(string what, string name, longint got, longint expected,
                                    longint tolerance, int bits, bit circular);
        longint difference;
        longint half;

        half       = longint'(1) << (bits - 1);
        difference = got - expected;
        if (circular) difference = ((difference + half) % (2 * half) + 2 * half) % (2 * half) - half;
        if (difference > tolerance || difference < -tolerance) begin
            fail($sformatf("%s: %s is %0d, model %0d, tolerance %0d", what, name, got, expected, tolerance));
        end
    endfunction

    function automatic longint signed_field(logic [31:0] data, int bits);
        longint value;
        value = longint'(data) & ((longint'(1) << bits) - 1);
        if (value >= (longint'(1) << (bits - 1))) value -= longint'(1) << bits;
        return value;
    endfunction

    task automatic results_step(input string what);
        logic [31:0] data;
        longint      evm_sum;
        longint      residual_got;
        longint      centre_twice;

        status_read();
        if (state_now != STATE_DONE) fail($sformatf("%s: STATE %0d after done", what, state_now));
        if (!result_valid_now) fail($sformatf("%s: RESULT_VALID clear after done", what));
        exact_results_done();

        reg_read(REG_RESULT, data);
        exact_result_compare(what, 0, data);
        if (int'(data[3:0]) != expected_end_code) begin
            fail($sformatf("%s: END_CODE %0d, model %0d", what, data[3:0], expected_end_code));
        end
        if (has_key(skey("data_symbols")) && int'(data[13:8]) != expected_symbols) begin
            fail($sformatf("%s: SYMBOLS_ANALYZED %0d, model %0d", what, data[13:8], expected_symbols));
        end

        reg_read(REG_POSITION, data);
        exact_result_compare(what, 1, data);
        if (expected_trigger >= 0) trigger_address_check(what, data);
        if (has_key("ltf_start")) begin
            compare(what, "POSITION LTF start", longint'(data[27:16]), key_int("ltf_start"), 0, 12, 1'b0);
        end else if (expected_end_code == 1 || expected_end_code == 3) begin
            // with no LTF timing the LTF start reads zero
            compare(what, "POSITION LTF start without LTF timing", longint'(data[27:16]), 0, 0, 12, 1'b0);
        end
        reg_read(REG_CFO_COARSE, data);
        if (has_key("cfo_coarse")) begin
            compare(what, "CFO_COARSE", signed_field(data, 20), key_int("cfo_coarse"), key_int(tkey("cfo_coarse")), 20, 1'b1);
        end
        exact_result_compare(what, 2, data);
        if (expected_end_code != 0) begin
            // CFO_RESIDUAL to RECIP_EXP keep an earlier capture's exact values
            for (int index = 3; index < RESULT_WORDS; index++) begin
                if (exact_result_mask[index] == '0) continue;
                reg_read(REG_RESULT + 12'(4 * index), data);
                exact_result_compare(what, index, data);
            end
            return;
        end

        reg_read(REG_CFO_RESIDUAL, data);
        exact_result_compare(what, 3, data);
        residual_got = signed_field(data, 20);
        compare(what, "CFO_RESIDUAL", residual_got, key_int(skey("cfo_residual")),
                key_int(tkey("cfo_residual")), 20, 1'b1);

        // PHASE_COMMON = phi - CFO_RESIDUAL (ltf_start + 171.5). A residual that
        // rounds one unit apart moves it by ltf_start + 171.5, so the fitted
        // phi is compared, with the tolerance that the model gives for it.
        reg_read(REG_POSITION, data);
        centre_twice = 2 * longint'(data[27:16]) + 343;
        reg_read(REG_PHASE_COMMON, data);
        exact_result_compare(what, 4, data);
        compare(what, "PHASE_COMMON plus the residual's ramp",
                (2 * longint'(data[19:0]) + residual_got * centre_twice) / 2,
                (2 * key_int(skey("phase_common")) + key_int(skey("cfo_residual")) * centre_twice) / 2,
                key_int(tkey("phase_common")), 20, 1'b1);
        reg_read(REG_TIMING_SLOPE, data);
        exact_result_compare(what, 5, data);
        compare(what, "TIMING_SLOPE", signed_field(data, 20), key_int(skey("timing_slope")),
                key_int(tkey("timing_slope")), 20, 1'b1);
        reg_read(REG_SFO_SLOPE, data);
        exact_result_compare(what, 6, data);
        compare(what, "SFO_SLOPE", signed_field(data, 32), key_int(skey("sfo_slope")),
                key_int(tkey("sfo_slope")), 32, 1'b0);

        reg_read(REG_EVM_SUM, data);
        exact_result_compare(what, 7, data);
        evm_sum = longint'(data);
        compare(what, "EVM_SUM", evm_sum, key_int(skey("evm_sum")), key_int(tkey("evm_sum")), 40, 1'b0);
        // the register saturates at 2^32 - 1
        if (points_received == points_expected) begin
            compare(what, "EVM_SUM against the received points", evm_sum,
                    (evm_sum_bench > 64'd4294967295) ? 64'd4294967295 : evm_sum_bench, 0, 40, 1'b0);
        end
        reg_read(REG_EVM_COUNT, data);
        exact_result_compare(what, 8, data);
        compare(what, "EVM_COUNT", longint'(data[15:0]), key_int(skey("evm_count")), 0, 20, 1'b0);
        compare(what, "EVM_COUNT against the received points", longint'(data[15:0]), points_received, 0, 20, 1'b0);

        reg_read(REG_RECIP_EXP, data);
        exact_result_compare(what, 9, data);
        recip_exp = int'(data[4:0]);
        note($sformatf("%s: RECIP_EXP %0d", what, recip_exp));
        if (recip_exp < 13 || recip_exp > 27) fail($sformatf("%s: RECIP_EXP %0d outside 13 to 27", what, recip_exp));
    endtask

    // POSITION[11:0] is (trigger sample - arm sample) modulo 4096, with the
    // arm sample the first or the second sample counted after the arm's core
    // edge. Samples are numbered as the FIFO takes them, like the ring. A
    // trigger that depends on the arm sample gives its case sample for the
    // second arm sample as late_trigger.
    int position_first  = 0;
    int position_second = 0;
    int position_bounds = 0;

    function automatic void trigger_address_check(string what, logic [31:0] position, int late_trigger = -1);
        longint trigger;
        longint trigger_late;
        int     first;
        int     second;
        int     address;

        if (!arm_known || arm_first_taken < 0) begin
            fail($sformatf("%s: no arm sample known for POSITION[11:0]", what));
            return;
        end
        if (!arm_in_time) begin
            fail($sformatf("%s: the arm began within four pclk cycles of an arm or store read, so POSITION[11:0] has no rule", what));
            return;
        end
        if (expected_trigger >= PLAY_MAX || play_taken[expected_trigger] < 0) begin
            fail($sformatf("%s: the trigger sample %0d was not taken", what, expected_trigger));
            return;
        end
        if (late_trigger < 0) late_trigger = expected_trigger;
        if (late_trigger >= PLAY_MAX || play_taken[late_trigger] < 0) begin
            fail($sformatf("%s: the trigger sample %0d was not taken", what, late_trigger));
            return;
        end
        trigger      = play_taken[expected_trigger];
        trigger_late = play_taken[late_trigger];
        first        = int'((trigger - arm_first_taken) & 4095);
        second       = int'((trigger_late - arm_first_taken - 1) & 4095);
        address      = int'(position[11:0]);

        // Before the ring wraps, the trigger sample must have D samples of
        // this arm before it (Acquisition Units, section 5.2).
        if (trigger - arm_first_taken < 4096) begin
            position_bounds++;
            if (address < capture_depth) begin
                fail($sformatf("%s: POSITION[11:0] is %0d, below PRETRIGGER %0d, so capture indexes 0 to %0d precede the arm sample",
                               what, address, capture_depth, capture_depth - address - 1));
            end
        end

        if (address == first) begin
            position_first++;
            note($sformatf("%s: POSITION[11:0] %0d, the first sample after the arm's core edge is the arm sample", what, address));
        end else if (address == second) begin
            position_second++;
            note($sformatf("%s: POSITION[11:0] %0d, the second sample after the arm's core edge is the arm sample", what, address));
        end else begin
            fail($sformatf("%s: POSITION[11:0] is %0d, the arm's crossing allows %0d or %0d", what, address, first, second));
        end
    endfunction

    task automatic interrupt_step(input string what, input int bits);
        logic [31:0] data;
        reg_read(REG_IRQ_STATUS, data);
        if (int'(data[1:0]) != bits) fail($sformatf("%s: IRQ_STATUS 0x%0h, expected 0x%0h", what, data[1:0], bits));
        @(posedge pclk);
        if (apb_irq !== ((bits & irq_mask) != 0)) begin
            fail($sformatf("%s: apb_irq %b with IRQ_STATUS 0x%0h and IRQ_ENABLE 0x%0h", what, apb_irq, bits, irq_mask));
        end
        irq_quiet = 1'b0;
    endtask

    task automatic results_save_step();
        for (int index = 0; index < RESULT_WORDS; index++) reg_read(REG_RESULT + 12'(4 * index), results_kept[index]);
    endtask

    task automatic results_kept_step(input string what);
        for (int index = 0; index < RESULT_WORDS; index++) begin
            reg_expect(REG_RESULT + 12'(4 * index), 32'hFFFFFFFF, results_kept[index],
                       $sformatf("%s: result register 0x%03h kept", what, REG_RESULT + 4 * index));
        end
        exact_results_step(what);
    endtask

    // A capture ended by a sample reset: RESULT, the LTF start and, where the
    // coarse estimate had finished, CFO_COARSE are the aborted capture's, and
    // every other register keeps the last done's exact value.
    task automatic exact_abort_step(input string what, input bit coarse_set);
        exact_results_abort(coarse_set);
        exact_results_step(what);
    endtask

    // ------------------------------------------------------------------------
    // Store words
    // ------------------------------------------------------------------------
    // H of pilot and unused bins against the model, reciprocals of data bins
    // against round(2^E / H) of the model's H, and the pilot records.
    task automatic store_check_step(input string what, input int symbols);
        logic [31:0] data;
        bit          error;
        real         h_i;
        real         h_q;
        real         magnitude;
        real         scale;
        real         want_i;
        real         want_q;
        real         slack;
        real         tolerance;
        int          subcarrier;
        int          checked;
        int          exact_checked;

        reg_read(REG_RECIP_EXP, data);
        recip_exp = int'(data[4:0]);
        tolerance = key_real(tkey("channel"));
        if (case_channel_count != 64) fail($sformatf("%s: channel.hex holds %0d words", what, case_channel_count));
        checked       = 0;
        exact_checked = 0;

        for (int word = 0; word < 64; word++) begin
            store_read(word, data, error);
            if (error || $isunknown(data)) begin
                fail($sformatf("%s: store read of word %0d after done gave 0x%08h, SLVERR %0b", what, word, data, error));
                continue;
            end
            if (store_exact_compare(what, word, data)) exact_checked++;
            subcarrier = word - 32;
            h_i = real'($signed(case_channel[word][31:16]));
            h_q = real'($signed(case_channel[word][15:0]));
            if (subcarrier < -26 || subcarrier > 26 || subcarrier == 0) begin
                if (data !== 32'd0) fail($sformatf("%s: store word %0d (unused bin) is 0x%08h", what, word, data));
            end else if (subcarrier == -21 || subcarrier == -7 || subcarrier == 7 || subcarrier == 21) begin
                if (absolute(real'($signed(data[31:16])) - h_i) > tolerance + 0.5 ||
                    absolute(real'($signed(data[15:0])) - h_q) > tolerance + 0.5) begin
                    fail($sformatf("%s: store word %0d (pilot H) is 0x%08h, model 0x%08h, tolerance %0.0f",
                                   what, word, data, case_channel[word], tolerance));
                end
            end else begin
                magnitude = h_i * h_i + h_q * h_q;
                scale     = real'(longint'(1) << recip_exp);
                want_i    = scale * h_i / magnitude;
                want_q    = -scale * h_q / magnitude;
                // H within its tolerance moves 1/H by |dH| / |H|^2
                slack     = scale * 1.4143 * (tolerance + 0.5) / magnitude + 1.0;
                if (absolute(real'($signed(data[31:16])) - want_i) > slack ||
                    absolute(real'($signed(data[15:0])) - want_q) > slack) begin
                    fail($sformatf("%s: store word %0d (reciprocal, E %0d) is 0x%08h, model %0.1f, %0.1f, tolerance %0.1f",
                                   what, word, recip_exp, data, want_i, want_q, slack));
                end
            end
            checked++;
        end

        tolerance = key_real(tkey("pilot_phase"));
        for (int record = 0; record < 4 * symbols; record++) begin
            store_read(64 + record, data, error);
            if (error || $isunknown(data)) begin
                fail($sformatf("%s: store read of word %0d after done gave 0x%08h, SLVERR %0b", what, 64 + record, data, error));
                continue;
            end
            if (store_exact_compare(what, 64 + record, data)) exact_checked++;
            if (record >= case_pilot_count) begin
                fail($sformatf("%s: pilot_phases.hex has no record %0d", what, record));
                continue;
            end
            if (absolute(real'(signed_field(data, 28)) - real'(signed_field(32'(case_pilots[record]), 28))) > tolerance) begin
                fail($sformatf("%s: pilot record %0d (symbol %0d pilot %0d) is %0d, model %0d, tolerance %0.0f",
                               what, record, record / 4, record % 4, signed_field(data, 28),
                               signed_field(32'(case_pilots[record]), 28), tolerance));
            end
            checked++;
        end
        note($sformatf("%s: %0d store words read and checked, %0d of them against the bit-exact model, RECIP_EXP %0d", what,
                       checked, exact_checked, recip_exp));
    endtask

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------
    // While rst_core_n is low: the flag shows, requests that need the core
    // end with SLVERR, an arm sets ABORT, and configuration and results stay.
    task automatic core_reset_step(input string what);
        logic [31:0] data;
        bit          error;
        int          reads;

        reads = 0;
        do begin
            status_read();
            reads++;
        end while (!core_in_reset_now && reads < 8);
        if (!core_in_reset_now) fail($sformatf("%s: CORE_IN_RESET never set", what));
        if (state_now != STATE_IDLE) fail($sformatf("%s: STATE %0d during core reset", what, state_now));

        arm_request(error);
        if (!error) fail($sformatf("%s: arm during core reset completed with OKAY", what));
        irq_quiet = 1'b0;
        interrupt_step({what, ", arm refused"}, IRQ_ABORT);
        store_read(2, data, error);
        if (!error) fail($sformatf("%s: store read during core reset completed with OKAY", what));
        config_expect_step({what, ", configuration kept"});
        results_kept_step(what);
    endtask

    // ------------------------------------------------------------------------
    // Steps as the runs call them
    // ------------------------------------------------------------------------
    task automatic capture_setup(input string name, input int symbols = NO_SWEEP);
        step(STEP_SETUP, name, symbols, 0.0);
    endtask

    task automatic config_expect(input string what);
        step(STEP_CONFIG_EXPECT, what, 0, 0.0);
    endtask

    task automatic irq_enable(input int mask);
        step(STEP_IRQ_ENABLE, "", mask, 0.0);
    endtask

    task automatic irq_clear();
        step(STEP_IRQ_CLEAR, "", 0, 0.0);
    endtask

    task automatic capture_start(input string what);
        step(STEP_START, what, 0, 0.0);
    endtask

    task automatic play_to_arm();
        step(STEP_PLAY_TO_ARM, "", 0, 0.0);
    endtask

    task automatic capture_arm(output bit error);
        step(STEP_ARM, "", 0, 0.0);
        error = step_result;
    endtask

    task automatic capture_armed(input string what);
        step(STEP_ARMED, what, 0, 0.0);
    endtask

    task automatic capture_finish(input string what, input bit timed);
        step(STEP_FINISH, what, int'(timed), 0.0);
    endtask

    task automatic wait_state(input int target, input real timeout_us, input string what);
        step(STEP_WAIT_STATE, what, target, timeout_us);
    endtask

    task automatic store_check(input string what, input int symbols);
        step(STEP_STORE_CHECK, what, symbols, 0.0);
    endtask

    task automatic capture_interrupt(input string what, input int bits);
        step(STEP_INTERRUPT, what, bits, 0.0);
    endtask

    task automatic reset_values_expect(input string what);
        step(STEP_RESET_VALUES, what, 0, 0.0);
    endtask

    task automatic poll_points(input int count, input real timeout_us, input string what);
        step(STEP_POLL_POINTS, what, count, timeout_us);
    endtask

    task automatic poll_samples(input int count, input string what);
        step(STEP_POLL_SAMPLES, what, count, 0.0);
    endtask

    task automatic poll_core_cycles(input int cycles);
        step(STEP_POLL_CYCLES, "", cycles, 0.0);
    endtask

    task automatic results_save();
        step(STEP_RESULTS_SAVE, "", 0, 0.0);
    endtask

    task automatic results_expect(input string what);
        step(STEP_RESULTS_KEPT, what, 0, 0.0);
    endtask

    task automatic core_reset_checks(input string what);
        step(STEP_CORE_RESET, what, 0, 0.0);
    endtask

    task automatic exact_abort_expect(input string what, input bit coarse_set);
        step(STEP_EXACT_ABORT, what, int'(coarse_set), 0.0);
    endtask
