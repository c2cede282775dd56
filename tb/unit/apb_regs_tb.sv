// ----------------------------------------------------------------------------
// apb_regs_tb.sv : unit testbench of the register file and its crossings
// ----------------------------------------------------------------------------
module apb_regs_tb;

    // pclk drifts against clk_core, so the crossings see every phase
    localparam real CORE_PERIOD     = 12.5;
    localparam real APB_HALF_PERIOD = 20.007;
    localparam int  WATCHDOG_NS     = 4000000;

    localparam logic [11:0] ADDR_ID           = 12'h000;
    localparam logic [11:0] ADDR_CONTROL      = 12'h004;
    localparam logic [11:0] ADDR_STATUS       = 12'h008;
    localparam logic [11:0] ADDR_IRQ_STATUS   = 12'h00C;
    localparam logic [11:0] ADDR_IRQ_ENABLE   = 12'h010;
    localparam logic [11:0] ADDR_DETECT       = 12'h014;
    localparam logic [11:0] ADDR_POWER_MIN    = 12'h018;
    localparam logic [11:0] ADDR_PRETRIGGER   = 12'h01C;
    localparam logic [11:0] ADDR_SYMBOLS      = 12'h020;
    localparam logic [11:0] ADDR_MODULATION   = 12'h024;
    localparam logic [11:0] ADDR_LTF_MIN      = 12'h028;
    localparam logic [11:0] ADDR_RESULT       = 12'h040;
    localparam logic [11:0] ADDR_POSITION     = 12'h044;
    localparam logic [11:0] ADDR_CFO_COARSE   = 12'h048;
    localparam logic [11:0] ADDR_CFO_RESIDUAL = 12'h04C;
    localparam logic [11:0] ADDR_PHASE_COMMON = 12'h050;
    localparam logic [11:0] ADDR_TIMING_SLOPE = 12'h054;
    localparam logic [11:0] ADDR_SFO_SLOPE    = 12'h058;
    localparam logic [11:0] ADDR_EVM_SUM      = 12'h05C;
    localparam logic [11:0] ADDR_EVM_COUNT    = 12'h060;
    localparam logic [11:0] ADDR_RECIP_EXP    = 12'h064;
    localparam logic [11:0] ADDR_STORE        = 12'h400;

    localparam int STATE_IDLE      = 0;
    localparam int STATE_ARMED     = 1;
    localparam int STATE_CAPTURING = 2;
    localparam int STATE_ANALYZING = 3;
    localparam int STATE_DONE      = 4;

    localparam logic [31:0] BIT_RESULT_VALID    = 32'h10;
    localparam logic [31:0] BIT_CORE_IN_RESET   = 32'h20;
    localparam logic [31:0] BIT_ARM_PENDING     = 32'h40;
    localparam logic [31:0] BIT_SAMPLE_IN_RESET = 32'h80;

    // ------------------------------------------------------------------------
    // Clocks, resets and device
    // ------------------------------------------------------------------------
    logic        pclk        = 1'b0;
    logic        clk_core    = 1'b0;
    logic        presetn     = 1'b0;
    logic        rst_core_n  = 1'b0;
    logic        rst_n;
    logic        apb_psel    = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite  = 1'b0;
    logic [11:0] apb_paddr   = 12'd0;
    logic [31:0] apb_pwdata  = 32'd0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic        apb_irq;

    logic [7:0]  cfg_threshold;
    logic [7:0]  cfg_hold;
    logic [19:0] cfg_power_min;
    logic [11:0] cfg_pretrigger;
    logic [5:0]  cfg_symbols;
    logic [1:0]  cfg_modulation;
    logic [15:0] cfg_ltf_min;
    logic [1:0]  arm_count;
    logic [1:0]  writer_state;
    logic        analysis_active;
    logic        sample_reset_active = 1'b0;

    logic [3:0]  end_code;
    logic [5:0]  data_symbols;
    logic [11:0] trigger_address;
    logic [11:0] capture_start;
    logic [11:0] ltf_start;
    logic [19:0] cfo_coarse;
    logic [19:0] cfo_residual;
    logic [19:0] phase_common;
    logic [19:0] timing_slope;
    logic [31:0] sfo_slope;
    logic [31:0] evm_sum;
    logic [15:0] evm_count;
    logic [4:0]  recip_exp;

    logic        store_read_request;
    logic [7:0]  store_read_address;
    logic [31:0] store_read_data;
    logic        store_read_ack;

    always #(APB_HALF_PERIOD) pclk = !pclk;
    always #(CORE_PERIOD / 2.0) clk_core = !clk_core;

    reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .scan_mode (1'b0),
        .rst_out_n (rst_n)
    );

    apb_regs dut (
        .pclk                (pclk),
        .presetn             (presetn),
        .scan_mode           (1'b0),
        .apb_psel            (apb_psel),
        .apb_penable         (apb_penable),
        .apb_pwrite          (apb_pwrite),
        .apb_paddr           (apb_paddr),
        .apb_pwdata          (apb_pwdata),
        .apb_prdata          (apb_prdata),
        .apb_pready          (apb_pready),
        .apb_pslverr         (apb_pslverr),
        .apb_irq             (apb_irq),
        .clk_free            (clk_core),
        .rst_n               (rst_n),
        .cfg_threshold       (cfg_threshold),
        .cfg_hold            (cfg_hold),
        .cfg_power_min       (cfg_power_min),
        .cfg_pretrigger      (cfg_pretrigger),
        .cfg_symbols         (cfg_symbols),
        .cfg_modulation      (cfg_modulation),
        .cfg_ltf_min         (cfg_ltf_min),
        .arm_count           (arm_count),
        .writer_state        (writer_state),
        .analysis_active     (analysis_active),
        .sample_reset_active (sample_reset_active),
        .end_code            (end_code),
        .data_symbols        (data_symbols),
        .trigger_address     (trigger_address),
        .capture_start       (capture_start),
        .ltf_start           (ltf_start),
        .cfo_coarse          (cfo_coarse),
        .cfo_residual        (cfo_residual),
        .phase_common        (phase_common),
        .timing_slope        (timing_slope),
        .sfo_slope           (sfo_slope),
        .evm_sum             (evm_sum),
        .evm_count           (evm_count),
        .recip_exp           (recip_exp),
        .store_read_request  (store_read_request),
        .store_read_address  (store_read_address),
        .store_read_data     (store_read_data),
        .store_read_ack      (store_read_ack)
    );

    int error_count = 0;

    task automatic fail(string message);
        $display("ERROR %0t: %s", $time, message);
        error_count++;
    endtask

    // ------------------------------------------------------------------------
    // Core model: capture writer, analysis and gate_control
    // ------------------------------------------------------------------------
    // Sample edges come every four core cycles. The writer follows
    // arm_count on sample edges, and the analysis writes the result words
    // just before analysis_active falls.
    typedef struct {
        logic [3:0]  end_code;
        logic [5:0]  data_symbols;
        logic [11:0] trigger_address;
        logic [11:0] ltf_start;
        logic [19:0] cfo_coarse;
        logic [19:0] cfo_residual;
        logic [19:0] phase_common;
        logic [19:0] timing_slope;
        logic [31:0] sfo_slope;
        logic [31:0] evm_sum;
        logic [15:0] evm_count;
        logic [4:0]  recip_exp;
    } results_t;

    bit       samples_on       = 1'b1;
    int       detect_after     = 6;
    int       capture_length   = 100;
    int       analysis_length  = 60;
    int       collide_mode     = 0;
    bit       collided         = 1'b0;
    int       store_delay      = 3;
    int       capture_serial   = 0;
    int       detect_serial    = 0;
    int       analyses_done    = 0;
    results_t expected_results;

    logic [1:0] writer_arm;
    logic [1:0] capture_count;
    logic [1:0] analysis_count;
    logic       capture_aborted;
    int         sample_tick;
    int         samples_counted;
    bit         analysis_running;
    int         analysis_left;
    int         store_wait;
    bit         force_stop;

    assign capture_start = trigger_address - 12'd100;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            writer_state     <= 2'd0;
            writer_arm       <= 2'd0;
            capture_count    <= 2'd0;
            analysis_count   <= 2'd0;
            analysis_active  <= 1'b0;
            sample_tick      <= 0;
            samples_counted  <= 0;
            analysis_running <= 1'b0;
            analysis_left    <= 0;
        end else begin
            analysis_active <= (capture_count != analysis_count);

            // a stop forced onto the edge at which an arm is accepted, or
            // onto the edge before the core takes the request
            force_stop = (writer_state == 2'd2)
                      && (((collide_mode == 1) && dut.u_core.accept)
                       || ((collide_mode == 2) && (dut.u_core.channel == 0)
                           && dut.u_core.u_request_sync.stage1 && !dut.u_core.request_sync));
            if (force_stop) begin
                collide_mode = 0;
                collided     = 1'b1;
            end

            sample_tick <= (sample_tick + 1) % 4;
            if ((samples_on && (sample_tick == 3)) || force_stop) begin
                sample_tick <= 0;
                if (arm_count != writer_arm) begin
                    if ((capture_count != analysis_count) || analysis_active) begin
                        fail("writer took an arm while a capture waits or is analyzed");
                    end
                    writer_arm      <= arm_count;
                    writer_state    <= 2'd1;
                    samples_counted <= 0;
                end else if ((writer_state == 2'd1) || (writer_state == 2'd2)) begin
                    if (sample_reset_active) begin
                        writer_state    <= 2'd3;
                        capture_count   <= capture_count + 2'd1;
                        capture_aborted <= 1'b1;
                    end else if (writer_state == 2'd1) begin
                        samples_counted <= samples_counted + 1;
                        if (samples_counted >= detect_after) begin
                            writer_state    <= 2'd2;
                            samples_counted <= 0;
                            detect_serial    = detect_serial + 1;
                            trigger_address <= 12'(detect_serial * 211 + 5);
                            cfo_coarse      <= 20'(detect_serial * 4321 + 1);
                        end
                    end else begin
                        samples_counted <= samples_counted + 1;
                        if (force_stop || (samples_counted >= capture_length)) begin
                            writer_state    <= 2'd3;
                            capture_count   <= capture_count + 2'd1;
                            capture_aborted <= 1'b0;
                        end
                    end
                end
            end

            // analysis
            if (analysis_active && !analysis_running && (capture_count != analysis_count)) begin
                analysis_running <= 1'b1;
                analysis_left    <= capture_aborted ? 3 : analysis_length;
            end else if (analysis_running) begin
                analysis_left <= analysis_left - 1;
                if (analysis_left == 1) begin
                    capture_serial = capture_serial + 1;
                    end_code     <= capture_aborted ? 4'd3 : 4'(capture_serial % 3);
                    data_symbols <= 6'(capture_serial * 5 + 2);
                    ltf_start    <= 12'(capture_serial * 97 + 11);
                    cfo_residual <= 20'(capture_serial * 12345 + 7);
                    phase_common <= 20'(capture_serial * 54321 + 3);
                    timing_slope <= 20'(capture_serial * 999 + 1);
                    sfo_slope    <= 32'(capture_serial * 32'h01234567 + 5);
                    evm_sum      <= 32'(capture_serial * 32'h00ABCDEF + 9);
                    evm_count    <= 16'(capture_serial * 48);
                    recip_exp    <= 5'(capture_serial + 3);
                end else if (analysis_left == 0) begin
                    analysis_count   <= capture_count;
                    analysis_running <= 1'b0;
                    analyses_done    = analyses_done + 1;
                    expected_results.end_code        = end_code;
                    expected_results.data_symbols    = data_symbols;
                    expected_results.trigger_address = trigger_address;
                    expected_results.ltf_start       = ltf_start;
                    expected_results.cfo_coarse      = cfo_coarse;
                    expected_results.cfo_residual    = cfo_residual;
                    expected_results.phase_common    = phase_common;
                    expected_results.timing_slope    = timing_slope;
                    expected_results.sfo_slope       = sfo_slope;
                    expected_results.evm_sum         = evm_sum;
                    expected_results.evm_count       = evm_count;
                    expected_results.recip_exp       = recip_exp;
                end
            end
        end
    end

    // estimator: serves store reads outside analysis only
    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            store_read_ack <= 1'b0;
            store_wait     <= 0;
        end else if (store_read_request && !store_read_ack) begin
            if (!analysis_active) begin
                store_wait <= store_wait + 1;
                if (store_wait >= store_delay) begin
                    store_read_ack  <= 1'b1;
                    store_read_data <= store_word(store_read_address);
                    store_wait      <= 0;
                end
            end
        end else if (!store_read_request) begin
            store_read_ack <= 1'b0;
            store_wait     <= 0;
        end
    end

    function automatic logic [31:0] store_word(logic [7:0] address);
        return {address ^ 8'h5A, 8'(address * 3), ~address, 8'hC3};
    endfunction

    // ------------------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------------------
    int  done_irq_count = 0;
    int  monitor_quiet  = 0;
    int  last_state     = 0;
    int  monitor_state;
    int  done_seen_waits = 0;

    // cycles in which an arm in done waits for the results copy
    always @(posedge clk_core) begin
        if (rst_n && (dut.u_core.channel == 0) && dut.u_core.request_sync
            && !dut.request_store && (dut.u_core.state_code == 3'b101)
            && !dut.u_core.done_seen_sync) begin
            done_seen_waits++;
        end
    end
    bit  legal;

    // DONE events and legal STATE transitions seen by the pclk side
    always @(posedge pclk) begin
        if (dut.apb_rst_n && dut.done_event) begin
            done_irq_count++;
        end
        if (!dut.apb_rst_n || !rst_n || !dut.core_alive_sync) begin
            monitor_quiet = 6;
        end else if (monitor_quiet > 0) begin
            monitor_quiet--;
        end else begin
            monitor_state = int'(dut.state_value);
            legal = (monitor_state == last_state)
                     || ((last_state == STATE_IDLE)      && (monitor_state == STATE_ARMED))
                     || ((last_state == STATE_ARMED)     && (monitor_state == STATE_CAPTURING))
                     // an abort from armed passes capturing in one core cycle
                     || ((last_state == STATE_ARMED)     && (monitor_state == STATE_ANALYZING))
                     || ((last_state == STATE_CAPTURING) && (monitor_state == STATE_ANALYZING))
                     || ((last_state == STATE_CAPTURING) && (monitor_state == STATE_ARMED))
                     || ((last_state == STATE_ANALYZING) && (monitor_state == STATE_DONE))
                     || ((last_state == STATE_DONE)      && (monitor_state == STATE_ARMED));
            if (!legal) begin
                fail($sformatf("STATE went from %0d to %0d", last_state, monitor_state));
            end
        end
        last_state = int'(dut.state_value);
    end

    // no wrong state code in any synchronized sample outside resets
    always @(posedge pclk) begin
        if (dut.apb_rst_n && rst_n && dut.core_alive_sync && (monitor_quiet == 0)) begin
            if (!(dut.state_sync inside {3'b000, 3'b001, 3'b011, 3'b111, 3'b101})) begin
                fail($sformatf("state code %b synchronized", dut.state_sync));
            end
        end
    end

    // ------------------------------------------------------------------------
    // APB master
    // ------------------------------------------------------------------------
    bit apb_abort = 1'b0;

    task automatic apb(input bit is_write, input logic [11:0] address, input logic [31:0] data,
                       output logic [31:0] read_data, output logic error, output int waits);
        @(posedge pclk);
        #1;
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = is_write;
        apb_paddr   = address;
        apb_pwdata  = data;
        @(posedge pclk);
        #1;
        apb_penable = 1'b1;
        waits       = 0;
        read_data   = 32'hDEAD_BEEF;
        error       = 1'b1;
        forever begin
            @(posedge pclk);
            if (apb_abort) begin
                break;
            end
            if (apb_pready) begin
                read_data = apb_prdata;
                error     = apb_pslverr;
                break;
            end
            waits++;
            if (waits > 5000) begin
                fail($sformatf("access to %h never completed", address));
                break;
            end
        end
        #1;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic read_expect(logic [11:0] address, logic [31:0] expected, string name);
        logic [31:0] data;
        logic        error;
        int          waits;
        apb(1'b0, address, 32'd0, data, error, waits);
        if ((data !== expected) || (error !== 1'b0)) begin
            fail($sformatf("%s read %h error %b, expected %h", name, data, error, expected));
        end
        if (waits != 0) begin
            fail($sformatf("%s read took %0d wait states", name, waits));
        end
    endtask

    // the first access after presetn may wait while the slave leaves reset
    task automatic read_first(logic [11:0] address, logic [31:0] expected, string name);
        logic [31:0] data;
        logic        error;
        int          waits;
        apb(1'b0, address, 32'd0, data, error, waits);
        $display("%s: %0d wait states", name, waits);
        if ((data !== expected) || (error !== 1'b0) || (waits > 1)) begin
            fail($sformatf("%s read %h error %b waits %0d", name, data, error, waits));
        end
    endtask

    task automatic write_ok(logic [11:0] address, logic [31:0] data);
        logic [31:0] read_data;
        logic        error;
        int          waits;
        apb(1'b1, address, data, read_data, error, waits);
        if ((error !== 1'b0) || (waits != 0)) begin
            fail($sformatf("write %h to %h: error %b, %0d wait states", data, address, error, waits));
        end
    endtask

    task automatic read_word(logic [11:0] address, output logic [31:0] data);
        logic error;
        int   waits;
        apb(1'b0, address, 32'd0, data, error, waits);
    endtask

    // an arm: returns the response and checks that the bus waited for it
    task automatic arm(output logic error);
        logic [31:0] data;
        int          waits;
        apb(1'b1, ADDR_CONTROL, 32'd1, data, error, waits);
        if (waits == 0) begin
            fail("arm completed without waiting for the core");
        end
    endtask

    task automatic arm_expect(logic expected_error, string name);
        logic       error;
        logic [1:0] count_before;
        count_before = arm_count;
        arm(error);
        if (error !== expected_error) begin
            fail($sformatf("%s: arm response %b, expected %b", name, error, expected_error));
        end
        if (!expected_error && (arm_count != count_before + 2'd1)) begin
            fail($sformatf("%s: arm_count %0d after an accepted arm from %0d", name, arm_count,
                           count_before));
        end
        if (expected_error && (arm_count != count_before)) begin
            fail($sformatf("%s: arm_count changed by a refused arm", name));
        end
    endtask

    task automatic store_read(logic [7:0] word_index, output logic [31:0] data, output logic error);
        int waits;
        apb(1'b0, ADDR_STORE + 12'(word_index) * 12'd4, 32'd0, data, error, waits);
        if (waits == 0) begin
            fail("store read completed without waiting for the core");
        end
    endtask

    task automatic store_expect(logic [7:0] word_index, bit served, string name);
        logic [31:0] data;
        logic        error;
        store_read(word_index, data, error);
        if (served && ((error !== 1'b0) || (data !== store_word(word_index)))) begin
            fail($sformatf("%s: store word %0d read %h error %b, expected %h", name, word_index,
                           data, error, store_word(word_index)));
        end
        if (!served && ((error !== 1'b1) || (data !== 32'd0))) begin
            fail($sformatf("%s: store read %h error %b, expected refused with zero", name, data,
                           error));
        end
    endtask

    task automatic wait_pclk(int cycles);
        repeat (cycles) @(posedge pclk);
        #1;
    endtask

    task automatic wait_core(int cycles);
        repeat (cycles) @(posedge clk_core);
        #1;
    endtask

    // poll STATUS until STATE reaches a value
    task automatic wait_state(int state, string name);
        logic [31:0] status;
        int          polls = 0;
        do begin
            read_word(ADDR_STATUS, status);
            polls++;
        end while ((int'(status[2:0]) != state) && (polls < 3000));
        if (int'(status[2:0]) != state) begin
            fail($sformatf("%s: STATE stuck at %0d, waiting for %0d", name, status[2:0], state));
        end
    endtask

    task automatic check_results(string name);
        read_expect(ADDR_RESULT, {18'd0, expected_results.data_symbols, 4'd0,
                                  expected_results.end_code}, {name, " RESULT"});
        read_expect(ADDR_POSITION, {4'd0, expected_results.ltf_start, 4'd0,
                                    expected_results.trigger_address}, {name, " POSITION"});
        read_expect(ADDR_CFO_COARSE, {12'd0, expected_results.cfo_coarse}, {name, " CFO_COARSE"});
        read_expect(ADDR_CFO_RESIDUAL, {12'd0, expected_results.cfo_residual},
                    {name, " CFO_RESIDUAL"});
        read_expect(ADDR_PHASE_COMMON, {12'd0, expected_results.phase_common},
                    {name, " PHASE_COMMON"});
        read_expect(ADDR_TIMING_SLOPE, {12'd0, expected_results.timing_slope},
                    {name, " TIMING_SLOPE"});
        read_expect(ADDR_SFO_SLOPE, expected_results.sfo_slope, {name, " SFO_SLOPE"});
        read_expect(ADDR_EVM_SUM, expected_results.evm_sum, {name, " EVM_SUM"});
        read_expect(ADDR_EVM_COUNT, {16'd0, expected_results.evm_count}, {name, " EVM_COUNT"});
        read_expect(ADDR_RECIP_EXP, {27'd0, expected_results.recip_exp}, {name, " RECIP_EXP"});
    endtask

    task automatic check_zero_results(string name);
        logic [11:0] address;
        for (address = ADDR_RESULT; address <= ADDR_RECIP_EXP; address += 12'd4) begin
            read_expect(address, 32'd0, name);
        end
    endtask

    task automatic expect_bits(logic [31:0] mask, logic [31:0] value, string name);
        logic [31:0] status;
        read_word(ADDR_STATUS, status);
        if ((status & mask) !== value) begin
            fail($sformatf("%s: STATUS %h, expected %h under mask %h", name, status, value, mask));
        end
    endtask

    task automatic clear_irq();
        write_ok(ADDR_IRQ_STATUS, 32'h3);
        read_expect(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS cleared");
    endtask

    // one full capture from an accepted arm to done
    task automatic capture_to_done(string name);
        int done_before = done_irq_count;
        arm_expect(1'b0, name);
        wait_state(STATE_DONE, name);
        wait_pclk(2);
        if (done_irq_count != done_before + 1) begin
            fail($sformatf("%s: %0d DONE events for one capture", name, done_irq_count - done_before));
        end
    endtask

    task automatic core_reset(real length_ns);
        rst_core_n = 1'b0;
        #(length_ns);
        rst_core_n = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------
    initial begin
        #(WATCHDOG_NS);
        $display("ERROR watchdog expired");
        $display("BENCH FAIL");
        $finish;
    end

    initial begin
        logic [31:0] data;
        logic        error;
        int          waits;
        int          done_before;
        int          sweep_refused;
        bit          hit;

        #(97.3);
        rst_core_n = 1'b1;
        #(31.1);
        presetn = 1'b1;

        // reset values ------------------------------------------------------
        $display("reset values");
        wait_pclk(8);
        read_expect(ADDR_ID,          32'h52584D01, "ID");
        read_expect(ADDR_CONTROL,     32'd0,        "CONTROL");
        read_expect(ADDR_STATUS,      32'd0,        "STATUS");
        read_expect(ADDR_IRQ_STATUS,  32'd0,        "IRQ_STATUS");
        read_expect(ADDR_IRQ_ENABLE,  32'd0,        "IRQ_ENABLE");
        read_expect(ADDR_DETECT,      32'h00002080, "DETECT");
        read_expect(ADDR_POWER_MIN,   32'h00000100, "POWER_MIN");
        read_expect(ADDR_PRETRIGGER,  32'h00000100, "PRETRIGGER");
        read_expect(ADDR_SYMBOLS,     32'h00000030, "SYMBOLS");
        read_expect(ADDR_MODULATION,  32'd0,        "MODULATION");
        read_expect(ADDR_LTF_MIN,     32'h00000800, "LTF_MIN");
        check_zero_results("result at reset");
        if (apb_irq !== 1'b0) fail("apb_irq high after reset");

        // read-write masks, read-only and unmapped addresses ----------------
        $display("register access");
        write_ok(ADDR_IRQ_ENABLE, 32'hFFFFFFFF);
        write_ok(ADDR_DETECT,     32'hFFFFFFFF);
        write_ok(ADDR_POWER_MIN,  32'hFFFFFFFF);
        write_ok(ADDR_PRETRIGGER, 32'hFFFFFFFF);
        write_ok(ADDR_SYMBOLS,    32'hFFFFFFFF);
        write_ok(ADDR_MODULATION, 32'hFFFFFFFF);
        write_ok(ADDR_LTF_MIN,    32'hFFFFFFFF);
        read_expect(ADDR_IRQ_ENABLE, 32'h00000003, "IRQ_ENABLE mask");
        read_expect(ADDR_DETECT,     32'h0000FFFF, "DETECT mask");
        read_expect(ADDR_POWER_MIN,  32'h000FFFFF, "POWER_MIN mask");
        read_expect(ADDR_PRETRIGGER, 32'h00000FFF, "PRETRIGGER mask");
        read_expect(ADDR_SYMBOLS,    32'h0000003F, "SYMBOLS mask");
        read_expect(ADDR_MODULATION, 32'h00000003, "MODULATION mask");
        read_expect(ADDR_LTF_MIN,    32'h0000FFFF, "LTF_MIN mask");
        write_ok(ADDR_IRQ_ENABLE, 32'h0);
        write_ok(ADDR_DETECT,     32'h00002A55);
        write_ok(ADDR_POWER_MIN,  32'h000A5A5A);
        write_ok(ADDR_PRETRIGGER, 32'h000005A5);
        write_ok(ADDR_SYMBOLS,    32'h0000002A);
        write_ok(ADDR_MODULATION, 32'h00000002);
        write_ok(ADDR_LTF_MIN,    32'h0000C33C);
        read_expect(ADDR_DETECT,     32'h00002A55, "DETECT");
        read_expect(ADDR_POWER_MIN,  32'h000A5A5A, "POWER_MIN");
        read_expect(ADDR_PRETRIGGER, 32'h000005A5, "PRETRIGGER");
        read_expect(ADDR_SYMBOLS,    32'h0000002A, "SYMBOLS");
        read_expect(ADDR_MODULATION, 32'h00000002, "MODULATION");
        read_expect(ADDR_LTF_MIN,    32'h0000C33C, "LTF_MIN");

        write_ok(ADDR_ID,        32'hFFFFFFFF);
        write_ok(ADDR_STATUS,    32'hFFFFFFFF);
        write_ok(ADDR_RESULT,    32'hFFFFFFFF);
        write_ok(ADDR_SFO_SLOPE, 32'hFFFFFFFF);
        write_ok(ADDR_STORE,     32'hFFFFFFFF);
        write_ok(12'h7FC,        32'hFFFFFFFF);
        read_expect(ADDR_ID, 32'h52584D01, "ID after write");
        check_zero_results("results after writes");
        read_expect(ADDR_STATUS, 32'd0, "STATUS after write");

        write_ok(12'h02C, 32'hFFFFFFFF);
        write_ok(12'h068, 32'hFFFFFFFF);
        write_ok(12'h800, 32'hFFFFFFFF);
        write_ok(12'hFFC, 32'hFFFFFFFF);
        read_expect(12'h02C, 32'd0, "unmapped 0x02C");
        read_expect(12'h03C, 32'd0, "unmapped 0x03C");
        read_expect(12'h068, 32'd0, "unmapped 0x068");
        read_expect(12'h100, 32'd0, "unmapped 0x100");
        read_expect(12'h3FC, 32'd0, "unmapped 0x3FC");
        read_expect(12'h800, 32'd0, "unmapped 0x800");
        read_expect(12'hFFC, 32'd0, "unmapped 0xFFC");
        read_expect(ADDR_DETECT, 32'h00002A55, "DETECT after unmapped writes");

        // ARM = 0 has no effect
        write_ok(ADDR_CONTROL, 32'hFFFFFFFE);
        if (arm_count != 2'd0) fail("CONTROL write with ARM = 0 armed the core");
        read_expect(ADDR_STATUS, 32'd0, "STATUS after ARM = 0");

        // arm from idle with clamped configuration --------------------------
        $display("arm from idle");
        write_ok(ADDR_DETECT,     32'h00000077);
        write_ok(ADDR_PRETRIGGER, 32'h00000FA0);
        write_ok(ADDR_SYMBOLS,    32'h0000003C);
        write_ok(ADDR_IRQ_ENABLE, 32'h00000001);
        capture_to_done("arm from idle");
        if ((cfg_threshold != 8'h77) || (cfg_hold != 8'd1) || (cfg_power_min != 20'hA5A5A)
            || (cfg_pretrigger != 12'd3615) || (cfg_symbols != 6'd48) || (cfg_modulation != 2'd2)
            || (cfg_ltf_min != 16'hC33C)) begin
            fail($sformatf("configuration copy %h %h %h %0d %0d %0d %h", cfg_threshold, cfg_hold,
                           cfg_power_min, cfg_pretrigger, cfg_symbols, cfg_modulation, cfg_ltf_min));
        end
        read_expect(ADDR_PRETRIGGER, 32'h00000FA0, "PRETRIGGER keeps the written value");
        check_results("first capture");
        expect_bits(32'h1F, BIT_RESULT_VALID | STATE_DONE, "done");
        read_expect(ADDR_IRQ_STATUS, 32'h1, "DONE set");
        wait_pclk(1);
        if (apb_irq !== 1'b1) fail("apb_irq low with DONE enabled");

        // W1C and the interrupt enable
        $display("interrupts");
        write_ok(ADDR_IRQ_STATUS, 32'h0);
        read_expect(ADDR_IRQ_STATUS, 32'h1, "DONE after writing 0");
        write_ok(ADDR_IRQ_ENABLE, 32'h0);
        wait_pclk(1);
        if (apb_irq !== 1'b0) fail("apb_irq high with DONE disabled");
        write_ok(ADDR_IRQ_ENABLE, 32'h1);
        wait_pclk(1);
        if (apb_irq !== 1'b1) fail("apb_irq low after enabling DONE");
        write_ok(ADDR_IRQ_STATUS, 32'h1);
        read_expect(ADDR_IRQ_STATUS, 32'h0, "DONE after W1C");
        wait_pclk(1);
        if (apb_irq !== 1'b0) fail("apb_irq high after W1C");

        // clamp boundaries: 3615 and 3616, restarting an armed capture ------
        $display("clamp boundaries and restarts");
        samples_on = 1'b0;
        write_ok(ADDR_PRETRIGGER, 32'd3615);
        write_ok(ADDR_DETECT,     32'h00000512);
        arm_expect(1'b0, "arm from done");
        if ((cfg_pretrigger != 12'd3615) || (cfg_hold != 8'h05)) fail("PRETRIGGER 3615 or HOLD 5");
        expect_bits(32'h5F, BIT_ARM_PENDING | STATE_ARMED, "armed, writer not started");
        write_ok(ADDR_PRETRIGGER, 32'd3616);
        arm_expect(1'b0, "restart while armed");
        if (cfg_pretrigger != 12'd3615) fail("PRETRIGGER 3616 not clamped");
        write_ok(ADDR_PRETRIGGER, 32'd0);
        write_ok(ADDR_SYMBOLS,    32'd48);
        arm_expect(1'b0, "restart while armed");
        if ((cfg_pretrigger != 12'd0) || (cfg_symbols != 6'd48)) fail("PRETRIGGER 0 or SYMBOLS 48");
        samples_on = 1'b1;
        wait_state(STATE_CAPTURING, "capture after arm pending");
        expect_bits(BIT_ARM_PENDING | BIT_RESULT_VALID, 32'd0, "arm taken, results cleared");
        check_results("results kept after an arm");

        // restart during a capture
        write_ok(ADDR_SYMBOLS, 32'd7);
        arm_expect(1'b0, "restart while capturing");
        if (cfg_symbols != 6'd7) fail("SYMBOLS 7 not copied at the restart");
        wait_state(STATE_DONE, "restarted capture");
        check_results("restarted capture");
        clear_irq();

        // arm during analysis is refused and copies nothing -----------------
        $display("arm during analysis");
        analysis_length = 400;
        arm_expect(1'b0, "arm");
        wait_state(STATE_ANALYZING, "analysis");
        write_ok(ADDR_SYMBOLS,    32'd9);
        write_ok(ADDR_MODULATION, 32'd1);
        arm_expect(1'b1, "arm during analysis");
        if ((cfg_symbols != 6'd7) || (cfg_modulation != 2'd2)) fail("refused arm copied its words");
        read_expect(ADDR_IRQ_STATUS, 32'h0, "no ABORT for a refused arm");
        store_expect(8'd17, 1'b0, "store read during analysis");
        wait_state(STATE_DONE, "analysis after refused arm");
        check_results("analysis after refused arm");
        read_expect(ADDR_IRQ_STATUS, 32'h1, "DONE after refused arm");
        clear_irq();
        analysis_length = 60;

        // store reads in every state that serves them -----------------------
        $display("store reads");
        store_expect(8'd0, 1'b1, "store read in done");
        store_expect(8'd255, 1'b1, "store read in done");
        samples_on = 1'b0;
        arm_expect(1'b0, "arm");
        store_expect(8'd64, 1'b1, "store read while armed");
        samples_on = 1'b1;
        wait_state(STATE_CAPTURING, "capture");
        store_expect(8'd127, 1'b1, "store read while capturing");
        wait_state(STATE_DONE, "capture");
        clear_irq();

        // a read waiting for its ack when analysis starts is refused
        store_delay    = 40;
        capture_length = 400;
        arm_expect(1'b0, "arm");
        wait_state(STATE_CAPTURING, "long capture");
        fork
            store_expect(8'd99, 1'b0, "store read overtaken by analysis");
            begin
                // the capture stops at the next sample edge
                wait (store_read_request);
                wait_core(5);
                samples_counted = capture_length;
            end
        join
        wait_state(STATE_DONE, "analysis after overtaken store read");
        clear_irq();
        store_delay    = 3;
        capture_length = 100;
        store_expect(8'd99, 1'b1, "store read after done");

        // sample domain reset -----------------------------------------------
        $display("sample domain reset");
        capture_length = 200;
        arm_expect(1'b0, "arm");
        wait_state(STATE_CAPTURING, "capture before sample reset");
        wait_core(17);
        sample_reset_active = 1'b1;
        wait_pclk(4);
        expect_bits(BIT_SAMPLE_IN_RESET, BIT_SAMPLE_IN_RESET, "SAMPLE_IN_RESET");
        wait_state(STATE_DONE, "aborted capture");
        read_expect(ADDR_IRQ_STATUS, 32'h3, "DONE and ABORT after a sample reset");
        check_results("aborted capture");
        if (expected_results.end_code != 4'd3) fail("model did not abort");
        sample_reset_active = 1'b0;
        @(posedge pclk);
        arm_expect(1'b0, "arm in the first cycle after the sample reset");
        expect_bits(BIT_SAMPLE_IN_RESET, 32'd0, "SAMPLE_IN_RESET cleared");
        capture_length = 100;
        wait_state(STATE_DONE, "capture after sample reset");
        clear_irq();

        // arm accepted on the edge at which the capture stops, or after it --
        $display("arm meets the capture stop");
        for (int mode = 1; mode <= 2; mode++) begin
            capture_length = 2000;
            write_ok(ADDR_SYMBOLS,    32'd5);
            write_ok(ADDR_MODULATION, 32'd0);
            arm_expect(1'b0, "arm");
            wait_state(STATE_CAPTURING, "capture");
            write_ok(ADDR_SYMBOLS,    32'd11);
            write_ok(ADDR_MODULATION, 32'd3);
            collided     = 1'b0;
            collide_mode = mode;
            arm_expect(1'b1, $sformatf("arm meeting the stop, mode %0d", mode));
            if (!collided) fail("the stop was not forced");
            if ((cfg_symbols != 6'd5) || (cfg_modulation != 2'd0)) begin
                fail($sformatf("collision left configuration %0d %0d", cfg_symbols, cfg_modulation));
            end
            wait_state(STATE_DONE, "analysis after the collision");
            check_results("analysis after the collision");
            capture_length = 100;
            clear_irq();
            capture_to_done("capture after the collision");
            if ((cfg_symbols != 6'd11) || (cfg_modulation != 2'd3)) fail("arm after the collision");
            clear_irq();
        end

        // arms meeting done, at swept offsets -------------------------------
        $display("arm meets done");
        sweep_refused = 0;
        detect_after    = 0;
        analysis_length = 200;
        for (int offset = 0; offset < 42; offset++) begin
            arm_expect(1'b0, "arm");
            wait_state(STATE_ANALYZING, "sweep analysis");
            done_before = done_irq_count;
            wait (analysis_left == 2 + offset / 3);
            #((offset % 3) * 4.2 + 0.5);
            arm(error);
            if (error) begin
                // refused: the analysis was still running
                wait_state(STATE_DONE, "sweep");
                wait_pclk(3);
                check_results($sformatf("offset %0d refused", offset));
                arm_expect(1'b0, "arm after the refused one");
            end else begin
                // accepted: the done was taken before the accept
                expect_bits(BIT_RESULT_VALID, 32'd0, "RESULT_VALID after an accepted arm");
                check_results($sformatf("offset %0d accepted", offset));
            end
            if (done_irq_count != done_before + 1) begin
                fail($sformatf("offset %0d: %0d DONE events", offset, done_irq_count - done_before));
            end
            read_expect(ADDR_IRQ_STATUS, 32'h1, "DONE of the swept capture");
            wait_state(STATE_DONE, "sweep capture");
            clear_irq();
            sweep_refused += int'(error);
        end
        $display("arm meets done: %0d of 42 arms refused, %0d cycles waited for done_seen",
                 sweep_refused, done_seen_waits);
        detect_after    = 6;
        analysis_length = 60;

        // done and W1C of DONE in one pclk cycle ----------------------------
        $display("done meets W1C");
        begin
            hit = 1'b0;
            for (int attempt = 0; (attempt < 60) && !hit; attempt++) begin
                arm_expect(1'b0, "arm");
                wait_state(STATE_ANALYZING, "analysis");
                wait (dut.u_core.done_level);
                wait_pclk(attempt % 3);
                fork
                    write_ok(ADDR_IRQ_STATUS, 32'h1);
                    begin
                        repeat (6) begin
                            @(posedge pclk);
                            if (dut.done_event && dut.write && (dut.word == 10'h003)) begin
                                hit = 1'b1;
                            end
                        end
                    end
                join
                wait_pclk(1);
                if (hit) begin
                    read_expect(ADDR_IRQ_STATUS, 32'h1, "DONE set after meeting its W1C");
                    $display("done met W1C at attempt %0d", attempt);
                end
                clear_irq();
            end
            if (!hit) fail("done never met a W1C");
        end

        // core reset during a capture ---------------------------------------
        $display("core reset");
        capture_length = 400;
        arm_expect(1'b0, "arm");
        wait_state(STATE_CAPTURING, "capture before core reset");
        fork
            core_reset(1503.7);
            begin
                wait_pclk(4);
                expect_bits(BIT_CORE_IN_RESET | 32'h7, BIT_CORE_IN_RESET | STATE_IDLE,
                            "in core reset");
                arm_expect(1'b1, "arm during core reset");
                read_expect(ADDR_IRQ_STATUS, 32'h2, "ABORT after an arm in core reset");
                store_expect(8'd3, 1'b0, "store read during core reset");
            end
        join
        clear_irq();
        read_expect(ADDR_SYMBOLS, 32'd11, "configuration kept through a core reset");
        check_results("results kept through a core reset");

        // access in the first cycle after the core reset ends
        core_reset(211.0);
        arm(error);
        $display("arm in the first cycle after a core reset: response %b", error);
        if (error) begin
            read_expect(ADDR_IRQ_STATUS, 32'h2, "ABORT for an arm before the core came back");
            clear_irq();
        end else if (arm_count == 2'd0) begin
            fail("arm accepted without arm_count");
        end
        waits = 0;
        do begin
            read_word(ADDR_STATUS, data);
            waits++;
        end while (data[5] && (waits < 20));
        $display("CORE_IN_RESET cleared after %0d STATUS reads", waits);
        if (data[5]) fail("CORE_IN_RESET stuck");
        capture_length = 100;
        capture_to_done("capture after core reset");
        clear_irq();

        // core reset in the middle of an arm and of a store read
        for (int variant = 0; variant < 12; variant++) begin
            fork
                arm(error);
                begin
                    wait (dut.request);
                    #(variant * 2.9 + 0.5);
                    core_reset((variant >= 2) ? 2.0 : 300.0);
                end
            join
            if (error !== 1'b1) fail($sformatf("arm cut by core reset %0d not refused", variant));
            if (arm_count != 2'd0) fail($sformatf("arm cut by core reset %0d was taken", variant));
            read_expect(ADDR_IRQ_STATUS, 32'h2, "ABORT for an arm cut by a core reset");
            clear_irq();
            wait_pclk(10);
        end
        store_delay = 50;
        fork
            store_expect(8'd5, 1'b0, "store read cut by a core reset");
            begin
                wait (store_read_request);
                wait_core(3);
                core_reset(100.0);
            end
        join
        store_delay = 3;
        wait_pclk(10);
        store_expect(8'd5, 1'b1, "store read after a core reset");
        read_expect(ADDR_IRQ_STATUS, 32'h0, "no ABORT for a store read");

        // core reset during an analysis
        analysis_length = 400;
        arm_expect(1'b0, "arm");
        wait_state(STATE_ANALYZING, "analysis before core reset");
        core_reset(150.0);
        wait_state(STATE_IDLE, "idle after core reset");
        wait_pclk(30);
        read_expect(ADDR_IRQ_STATUS, 32'h0, "no DONE after a core reset");
        analysis_length = 60;
        capture_to_done("capture after reset in analysis");
        check_results("capture after reset in analysis");
        clear_irq();

        // APB reset ---------------------------------------------------------
        $display("APB reset");
        // during an arm: the core continues, the channel recovers
        samples_on = 1'b0;
        fork
            arm(error);
            begin
                // the core takes the arm, then presetn cuts the access
                wait (dut.request);
                wait_core(4);
                apb_abort = 1'b1;
                #3.1;
                presetn = 1'b0;
            end
        join
        apb_abort = 1'b0;
        wait_pclk(3);
        #1.7;
        presetn = 1'b1;
        read_first(ADDR_ID, 32'h52584D01, "ID in the first cycle after presetn");
        read_expect(ADDR_SYMBOLS, 32'h30, "SYMBOLS reset by presetn");
        read_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS reset by presetn");
        check_zero_results("results reset by presetn");
        samples_on = 1'b1;
        wait_state(STATE_DONE, "capture armed across presetn");
        read_expect(ADDR_IRQ_STATUS, 32'h1, "DONE of the capture armed across presetn");
        check_results("capture armed across presetn");

        // presetn while done is high: no second DONE
        done_before = done_irq_count;
        presetn = 1'b0;
        wait_pclk(2);
        presetn = 1'b1;
        wait_pclk(3);
        expect_bits(32'h17, 32'h0 | STATE_DONE, "STATUS four cycles after presetn");
        wait_pclk(10);
        read_expect(ADDR_IRQ_STATUS, 32'h0, "no DONE repeated after presetn");
        if (done_irq_count != done_before) fail("done taken again after presetn");
        check_zero_results("no results copied again after presetn");

        // presetn during analysis: the later done copies its results
        analysis_length = 300;
        arm_expect(1'b0, "arm");
        wait_state(STATE_ANALYZING, "analysis before presetn");
        presetn = 1'b0;
        wait_pclk(3);
        presetn = 1'b1;
        arm_expect(1'b1, "arm in the first cycle after presetn, during analysis");
        wait_state(STATE_DONE, "analysis across presetn");
        read_expect(ADDR_IRQ_STATUS, 32'h1, "DONE after presetn");
        check_results("analysis across presetn");
        expect_bits(BIT_RESULT_VALID, BIT_RESULT_VALID, "RESULT_VALID after presetn");
        analysis_length = 60;
        clear_irq();

        // presetn during a store read
        store_delay = 40;
        fork
            begin
                logic [31:0] ignored;
                store_read(8'd33, ignored, error);
            end
            begin
                wait (store_read_request);
                apb_abort = 1'b1;
                #1.3;
                presetn = 1'b0;
            end
        join
        apb_abort = 1'b0;
        @(posedge pclk);
        presetn = 1'b1;
        store_expect(8'd34, 1'b1, "store read in the first cycle after presetn");
        store_delay = 3;
        capture_to_done("capture after presetn");
        check_results("capture after presetn");

        $display("%0d analyses, %0d DONE events", analyses_done, done_irq_count);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("errors %0d", error_count);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
