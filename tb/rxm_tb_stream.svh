// ----------------------------------------------------------------------------
// rxm_tb_stream.svh : sample player, stream sink and port monitors
// ----------------------------------------------------------------------------

    // ------------------------------------------------------------------------
    // Sample player
    // ------------------------------------------------------------------------
    // The player sends zeros at 20 Msps until a case is started, then the
    // case's samples and zeros after them. For every case sample it keeps the
    // number of core edges that came before the clk_smp edge taking it, which
    // the latency figures count from.
    localparam int PLAY_MAX = 16384;

    bit          play_request   = 1'b0;
    bit          play_stop      = 1'b0;
    bit          play_active    = 1'b0;
    int          play_next      = 0;
    int          play_on_port   = -1;
    longint      play_edge [PLAY_MAX];
    longint      core_edges     = 0;

    // the capture's last sample and the edge at which done showed, kept by
    // the capture steps
    int          done_sample    = -1;
    longint      done_edge      = -1;
    bit          done_irq_low   = 1'b0;

    task automatic player_start();
        play_stop    = 1'b0;
        play_request = 1'b1;
        wait (!play_request);
        done_sample  = (expected_trigger >= 0) ? expected_trigger + 4095 - capture_depth : -1;
        done_edge    = -1;
        done_irq_low = 1'b0;
    endtask

    task automatic player_halt();
        play_stop = 1'b1;
        wait (!play_stop);
    endtask

    // A source that pauses: smp_valid low on the given number of clk_smp
    // edges after the edge that takes the given case sample, once.
    int          pause_sample   = -1;
    int          pause_edges    = 0;
    int          pause_left     = 0;
    int          detect_pause   = 0;

    // core edges between sample edges, which jitter spreads to 3 and 5
    longint      smp_previous_edges = -1;
    int          smp_spacing [8] = '{default: 0};

    // ------------------------------------------------------------------------
    // Samples taken
    // ------------------------------------------------------------------------
    // Every sample that the FIFO takes is numbered, since the ring counts
    // exactly those. The first two clk_smp edges after both resets are
    // released drop their samples. A sample counts from the first core edge
    // after its clk_smp edge, or four edges after the previous sample's if
    // that is later, because the read side spaces its sample edges so.
    localparam int TAKEN_RING = 16384;

    longint      taken_count      = 0;
    longint      taken_edge [TAKEN_RING];
    longint      play_taken [PLAY_MAX];
    longint      last_taken_edge  = -1000;
    int          write_side_edges = 0;

    always @(negedge rst_smp_n or negedge rst_core_n) write_side_edges = 0;

    // the arm that started the capture under test, kept by the APB master
    bit          arm_known        = 1'b0;
    longint      arm_core_edge    = -1;
    longint      arm_first_taken  = -1;
    bit          arm_in_time      = 1'b0;

    always @(posedge clk_smp) begin
        bit     taken;
        longint count_edge;

        // the sample on the port is taken at this edge
        if (smp_previous_edges >= 0 && core_edges - smp_previous_edges < 8) begin
            smp_spacing[core_edges - smp_previous_edges]++;
        end
        smp_previous_edges = core_edges;
        if (play_on_port >= 0) play_edge[play_on_port] = core_edges;

        if (rst_smp_n !== 1'b1 || rst_core_n !== 1'b1) write_side_edges = 0;
        else if (write_side_edges < 3) write_side_edges++;
        taken = (smp_valid === 1'b1) && (write_side_edges >= 3);
        if (play_on_port >= 0) play_taken[play_on_port] = taken ? taken_count : -1;
        if (taken) begin
            count_edge = core_edges + 1;
            if (count_edge < last_taken_edge + 4) count_edge = last_taken_edge + 4;
            last_taken_edge = count_edge;
            taken_edge[taken_count % TAKEN_RING] = count_edge;
            if (arm_known && arm_first_taken < 0 && count_edge > arm_core_edge) arm_first_taken = taken_count;
            taken_count++;
        end

        if (play_stop) begin
            play_active = 1'b0;
            play_stop   = 1'b0;
        end
        if (play_request) begin
            for (int index = 0; index < PLAY_MAX; index++) begin
                play_edge[index]  = -1;
                play_taken[index] = -1;
            end
            play_active  = 1'b1;
            play_next    = 0;
            play_request = 1'b0;
        end

        if (taken && play_on_port >= 0 && play_on_port == pause_sample) begin
            pause_left   = pause_edges;
            pause_sample = -1;
        end

        smp_valid <= 1'b1;
        if (play_active && pause_left > 0) begin
            smp_valid    <= 1'b0;
            play_on_port = -1;
            pause_left--;
        end else if (play_active && play_next < PLAY_MAX) begin
            if (play_next < case_sample_count) begin
                smp_i <= case_samples[play_next][23:12];
                smp_q <= case_samples[play_next][11:0];
            end else begin
                smp_i <= '0;
                smp_q <= '0;
            end
            play_on_port = play_next;
            play_next++;
        end else begin
            smp_i        <= '0;
            smp_q        <= '0;
            play_on_port = -1;
        end
    end

    // ------------------------------------------------------------------------
    // Sink and monitor state
    // ------------------------------------------------------------------------
    localparam int READY_HIGH  = 0;
    localparam int READY_LAZY  = 1;
    localparam int READY_HOLD  = 2;

    bit          monitors_on     = 1'b0;
    int          ready_mode      = READY_HIGH;
    bit          ready_hold_low  = 1'b0;
    int          ready_low_after = -1;
    int          ready_low_cycles = 0;
    int          ready_low_left  = 0;
    int          lazy_wait       = 0;
    bit          ready_ever_low  = 1'b0;

    // points of the capture under test
    bit          points_open      = 1'b0;
    int          points_expected  = 0;
    int          points_received  = 0;
    longint      last_point_edge  = 0;
    real         rtl_error_power  = 0.0;
    real         tx_power         = 0.0;
    real         model_difference = 0.0;
    longint      evm_sum_bench    = 0;
    real         point_worst      = 0.0;
    int          point_faults     = 0;
    int          point_modulation = 0;
    string       capture_name     = "";
    bit          exact_points_on  = 1'b0;
    int          exact_point_faults = 0;
    int          exact_point_first  = -1;
    int          exact_point_checks = 0;

    // packet detect of the capture under test
    bit          detect_open      = 1'b0;
    int          detect_sample    = -1;
    int          detects_seen     = 0;
    int          detect_latency   = -1;
    int          worst_detect     = -1;
    int          worst_analysis   = -1;

    // An arm that replaces an armed receiver can be followed by one detect
    // of the replaced arm, for that arm's own trigger sample.
    int          replaced_sample  = -1;
    int          replaced_detects = 0;
    int          replaced_latency = -1;

    bit          previous_valid   = 1'b0;
    bit          previous_ready   = 1'b0;
    logic [31:0] previous_data    = '0;
    bit          previous_last    = 1'b0;
    bit          previous_detect  = 1'b0;
    bit          core_reset_seen  = 1'b1;

    // ------------------------------------------------------------------------
    // Point check
    // ------------------------------------------------------------------------
    function automatic real axis_level(real value, int modulation);
        real scale;
        real level;
        int  top;

        case (modulation)
            0: begin scale = 1.0;           top = 1; end
            1: begin scale = $sqrt(2.0);    top = 1; end
            2: begin scale = $sqrt(10.0);   top = 3; end
            default: begin scale = $sqrt(42.0); top = 7; end
        endcase
        level = value * scale;
        // nearest odd level within the constellation
        level = 2.0 * $floor(level / 2.0) + 1.0;
        if (level > top) level = top;
        if (level < -top) level = -top;
        return level / scale;
    endfunction

    function automatic void take_point(logic [31:0] data, logic last);
        int  symbol;
        int  position;
        real rx_i;
        real rx_q;
        real tx_i;
        real tx_q;
        real model_i;
        real model_q;
        real error;
        longint error_i;
        longint error_q;
        bit  model_right;
        bit  rtl_right;

        if (!points_open) begin
            fail($sformatf("point 0x%08h transferred with no analysis running", data));
            return;
        end
        if (points_received >= points_expected) begin
            fail($sformatf("%s: point %0d transferred, only %0d expected", capture_name, points_received, points_expected));
            points_received++;
            return;
        end

        symbol   = points_received / 48;
        position = points_received % 48;
        if (last !== (position == 47)) begin
            fail($sformatf("%s: rx_tlast %0b on point %0d of symbol %0d", capture_name, last, position, symbol));
        end

        // against the bit-exact model's point, in stream order
        if (exact_points_on) exact_point_checks++;
        if (exact_points_on && data !== exact_points[points_received]) begin
            exact_point_faults++;
            if (exact_point_first < 0) exact_point_first = points_received;
            if (exact_point_faults <= 6) begin
                fail($sformatf("%s: symbol %0d point %0d (subcarrier %0d, point index %0d) 0x%08h, bit-exact model 0x%08h",
                               capture_name, symbol, position, data_subcarrier(position), points_received, data,
                               exact_points[points_received]));
            end else begin
                error_count++;
            end
        end

        rx_i    = real'($signed(data[31:16]));
        rx_q    = real'($signed(data[15:0]));
        tx_i    = real'($signed(case_tx[points_received][31:16]));
        tx_q    = real'($signed(case_tx[points_received][15:0]));
        model_i = real'($signed(case_model[points_received][31:16]));
        model_q = real'($signed(case_model[points_received][15:0]));

        // against the model's point, each part alone and the rms of all
        error = (absolute(rx_i - model_i) > absolute(rx_q - model_q)) ? absolute(rx_i - model_i) : absolute(rx_q - model_q);
        model_difference += (rx_i - model_i) * (rx_i - model_i) + (rx_q - model_q) * (rx_q - model_q);
        if (error > point_worst) point_worst = error;
        if (error > tolerance_point) begin
            point_fault($sformatf("%s: symbol %0d point %0d (subcarrier %0d) 0x%08h, model 0x%08h, off by %0.0f, tolerance %0.0f",
                           capture_name, symbol, position, data_subcarrier(position), data,
                           case_model[points_received], error, tolerance_point));
        end

        // against the transmitted point, where the model decides it right
        model_right = decides(model_i, model_q, tx_i, tx_q, tolerance_point);
        rtl_right   = decides(rx_i, rx_q, tx_i, tx_q, 0.0);
        if (model_right && !rtl_right) begin
            point_fault($sformatf("%s: symbol %0d point %0d (subcarrier %0d) 0x%08h decides away from the transmitted 0x%08h",
                           capture_name, symbol, position, data_subcarrier(position), data, case_tx[points_received]));
        end
        rtl_error_power += (rx_i - tx_i) * (rx_i - tx_i) + (rx_q - tx_q) * (rx_q - tx_q);
        tx_power        += tx_i * tx_i + tx_q * tx_q;

        // EVM_SUM term in 2^-18 units, exactly as the register forms it
        error_i = evm_distance(longint'(absolute(rx_i)), point_modulation, 1'b0);
        error_q = evm_distance(longint'(absolute(rx_q)), point_modulation, 1'b1);
        evm_sum_bench += (error_i * error_i + error_q * error_q) >>> 8;

        points_received++;
        last_point_edge = core_edges;
    endfunction

    // Distance of a part's magnitude to the nearest level of the Lanai-RXM
    // Analysis Units, section 4.5, with the inner level on a threshold.
    function automatic longint evm_distance(longint magnitude, int modulation, bit quadrature);
        longint level;
        case (modulation)
            0:       level = quadrature ? 0 : 8192;
            1:       level = 5793;
            2:       level = (magnitude > 5181) ? 7772 : 2591;
            default: level = (magnitude > 7584) ? 8848 : (magnitude > 5056) ? 6320 : (magnitude > 2528) ? 3792 : 1264;
        endcase
        return (magnitude > level) ? magnitude - level : level - magnitude;
    endfunction

    // Only the first faults of a capture are printed, each still counts.
    function automatic void point_fault(string message);
        point_faults++;
        if (point_faults <= 6) begin
            fail(message);
        end else begin
            error_count++;
        end
    endfunction

    // Nearest constellation point equals the transmitted one, with every
    // part at least the margin inside its decision boundaries.
    function automatic bit decides(real value_i, real value_q, real tx_i, real tx_q, real margin);
        if (!decides_part(value_i, tx_i, margin)) return 1'b0;
        if (point_modulation == 0) return 1'b1;
        return decides_part(value_q, tx_q, margin);
    endfunction

    function automatic bit decides_part(real value, real tx, real margin);
        real scale;
        real half;
        real outer;
        real deviation;

        case (point_modulation)
            0:       begin scale = 1.0;         outer = 1.0; end
            1:       begin scale = $sqrt(2.0);  outer = 1.0; end
            2:       begin scale = $sqrt(10.0); outer = 3.0; end
            default: begin scale = $sqrt(42.0); outer = 7.0; end
        endcase
        half      = 8192.0 / scale;
        outer     = outer * half;
        deviation = value - tx;
        if (absolute(axis_level(value / 8192.0, point_modulation) * 8192.0 - tx) >= 2.0) return 1'b0;
        // an outer level has no boundary beyond it
        if (absolute(absolute(tx) - outer) < 2.0 && deviation * tx > 0.0) return 1'b1;
        return absolute(deviation) <= half - margin;
    endfunction

    function automatic int data_subcarrier(int position);
        int subcarrier;
        subcarrier = -26;
        for (int index = 0; index <= position; index++) begin
            if (index > 0) subcarrier++;
            while (subcarrier == -21 || subcarrier == -7 || subcarrier == 0 || subcarrier == 7 || subcarrier == 21) begin
                subcarrier++;
            end
        end
        return subcarrier;
    endfunction

    // ------------------------------------------------------------------------
    // Detect check
    // ------------------------------------------------------------------------
    function automatic void take_detect();
        longint first_edge;

        if (!detect_open || detect_sample < 0) begin
            fail("rx_detect with no packet expected");
            return;
        end
        // before the new arm's trigger sample is on the port, only the
        // replaced arm can detect
        if (replaced_sample >= 0 && (detect_sample >= PLAY_MAX || play_edge[detect_sample] < 0)) begin
            take_replaced_detect();
            return;
        end
        detects_seen++;
        if (detects_seen > 1) begin
            fail("second rx_detect for one packet");
            return;
        end
        if (detect_sample >= PLAY_MAX || play_edge[detect_sample] < 0) begin
            fail($sformatf("rx_detect before the completing sample %0d reached the port", detect_sample));
            return;
        end
        first_edge     = play_edge[detect_sample] + 1;
        detect_latency = int'(core_edges - first_edge);
        if (detect_latency > worst_detect) worst_detect = detect_latency;
        if (detect_latency > 16) begin
            fail($sformatf("rx_detect %0d core cycles after the completing sample, limit 16%s", detect_latency,
                           (detect_pause > 0) ? $sformatf(", smp_valid low on the %0d clk_smp edges after it", detect_pause) : ""));
        end
    endfunction

    function automatic void take_replaced_detect();
        replaced_detects++;
        if (replaced_detects > 1) begin
            fail($sformatf("%s: second rx_detect for the replaced arm", capture_name));
            return;
        end
        if (replaced_sample >= PLAY_MAX || play_edge[replaced_sample] < 0) begin
            fail($sformatf("%s: rx_detect of the replaced arm before its trigger sample %0d reached the port", capture_name,
                           replaced_sample));
            return;
        end
        replaced_latency = int'(core_edges - (play_edge[replaced_sample] + 1));
        if (replaced_latency > worst_detect) worst_detect = replaced_latency;
        if (replaced_latency > 16) begin
            fail($sformatf("%s: rx_detect of the replaced arm %0d core cycles after its trigger sample %0d, limit 16",
                           capture_name, replaced_latency, replaced_sample));
        end
    endfunction

    // ------------------------------------------------------------------------
    // Arm crossing
    // ------------------------------------------------------------------------
    // An arm crosses to the core from the pclk edge that begins its access
    // phase. The APB master reports that edge and the end of the access. For
    // an arm that completes with OKAY the bench keeps the last core edge up to
    // that pclk edge and the first sample counted from a later core edge,
    // which is the first of the two arm samples that the Lanai-RXM Interface
    // Specification, section 4.3, allows. The rule holds for an access phase
    // that begins at least four pclk cycles after the previous arm or store
    // read completed.
    longint  access_core_edge = -1;
    bit      access_in_time   = 1'b0;
    realtime core_access_end  = -1.0e9;

    function automatic bit on_core_edge(realtime moment);
        real phase;
        phase = moment - period_ns / 2.0;
        phase = phase - period_ns * $floor(phase / period_ns);
        return phase < 0.0005 || period_ns - phase < 0.0005;
    endfunction

    function automatic bit arm_write(bit write, logic [11:0] address, logic [31:0] data);
        return write && address[11:2] == REG_CONTROL[11:2] && data[0];
    endfunction

    realtime access_phase_time = 0;

    function automatic void access_phase_begins(bit write, logic [11:0] address, logic [31:0] data);
        access_core_edge  = core_edges;
        access_phase_time = $realtime;
        access_in_time   = ($realtime - core_access_end) > 3.5 * pclk_ns;
        if (arm_write(write, address, data) && on_core_edge($realtime)) begin
            fail("the access phase of an arm begins on a clk_core edge, so its arm sample is undecided");
        end
    endfunction

    function automatic void access_ends(bit write, logic [11:0] address, logic [31:0] data, logic error);
        if (arm_write(write, address, data) || (!write && address >= REG_STORE)) core_access_end = $realtime;
        if (!arm_write(write, address, data) || error !== 1'b0) return;

        arm_known       = 1'b1;
        arm_core_edge   = access_core_edge;
        arm_in_time     = access_in_time;
        arm_first_taken = -1;
        for (longint number = taken_count - 1; number >= 0 && number > taken_count - TAKEN_RING; number--) begin
            if (taken_edge[number % TAKEN_RING] <= arm_core_edge) break;
            arm_first_taken = number;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Core-edge monitor and sink
    // ------------------------------------------------------------------------
    // One block holds every clk_core check, so the edge count is read in
    // order. Outputs are sampled as the block's registers see them.
    realtime     core_edge_time = 0;

    always @(posedge clk_core) begin
        bit next_ready;

        core_edges++;
        core_edge_time = $realtime;
        next_ready = 1'b1;

        if (rst_core_n !== 1'b1) begin
            if (monitors_on && (rx_tvalid !== 1'b0 || rx_detect !== 1'b0)) begin
                fail($sformatf("rx_tvalid %b rx_detect %b during core reset", rx_tvalid, rx_detect));
            end
            core_reset_seen = 1'b1;
        end else if (monitors_on) begin
            if ($isunknown({rx_tvalid, rx_detect})) begin
                fail($sformatf("rx_tvalid %b rx_detect %b unknown", rx_tvalid, rx_detect));
            end

            // stream rules
            if (previous_valid && !previous_ready && !core_reset_seen) begin
                if (rx_tvalid !== 1'b1) begin
                    fail("rx_tvalid fell before the point was transferred");
                end else if (rx_tdata !== previous_data || rx_tlast !== previous_last) begin
                    fail($sformatf("point changed from 0x%08h to 0x%08h before transfer", previous_data, rx_tdata));
                end
            end
            if (rx_tvalid === 1'b1 && $isunknown({rx_tdata, rx_tlast})) begin
                fail($sformatf("rx_tdata 0x%08h rx_tlast %b unknown with rx_tvalid high", rx_tdata, rx_tlast));
            end
            if (rx_tvalid === 1'b1 && rx_tready === 1'b1) take_point(rx_tdata, rx_tlast);

            // detect strobe
            if (rx_detect === 1'b1) begin
                if (previous_detect) fail("rx_detect high for more than one cycle");
                else take_detect();
            end

            previous_valid  = (rx_tvalid === 1'b1);
            previous_ready  = (rx_tready === 1'b1);
            previous_data   = rx_tdata;
            previous_last   = rx_tlast;
            previous_detect = (rx_detect === 1'b1);
            core_reset_seen = 1'b0;
        end

        // sink
        case (ready_mode)
            READY_LAZY: begin
                // ready only after valid, then low again for a few cycles
                if (rx_tready === 1'b1) begin
                    next_ready = !(rx_tvalid === 1'b1);
                    if (rx_tvalid === 1'b1) lazy_wait = $urandom_range(0, 3);
                end else if (lazy_wait > 0) begin
                    next_ready = 1'b0;
                    lazy_wait--;
                end else begin
                    next_ready = (rx_tvalid === 1'b1);
                end
            end
            READY_HOLD: begin
                next_ready = !ready_hold_low;
            end
            default: begin
                next_ready = 1'b1;
            end
        endcase

        // one timed hold-off of the sink
        if (ready_low_after >= 0 && points_received >= ready_low_after && ready_low_left == 0 && ready_low_cycles > 0) begin
            ready_low_left   = ready_low_cycles;
            ready_low_cycles = 0;
            ready_low_after  = -1;
        end
        if (ready_low_left > 0) begin
            next_ready = 1'b0;
            ready_low_left--;
        end

        if (!next_ready) ready_ever_low = 1'b1;
        rx_tready <= next_ready;
    end
