// ----------------------------------------------------------------------------
// sample_fifo_tb.sv : unit testbench of the asynchronous sample FIFO
// ----------------------------------------------------------------------------
module sample_fifo_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real CORE_PERIOD     = 12.5;
    localparam int  SEGMENT_SAMPLES = 3000;
    localparam int  RESETS          = 12;

    // a sample may be lost if a reset starts this soon after it was written
    localparam realtime LOSS_WINDOW = 150.0;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    logic    clk_core        = 1'b0;
    logic    clk_smp         = 1'b0;
    logic    rst_core_n      = 1'b1;
    logic    rst_smp_n       = 1'b1;
    real     smp_period      = 50.011;
    real     smp_period_list [3] = '{50.011, 49.993, 50.0};
    realtime smp_reset_start = 0.0;
    realtime smp_reset_end   = 0.0;
    realtime core_release    = 0.0;

    always #(CORE_PERIOD / 2.0) clk_core = !clk_core;

    initial begin
        #3.7;
        forever begin
            #(smp_period / 2.0) clk_smp = !clk_smp;
        end
    end

    logic rst_n;
    logic clk_sample;

    reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .scan_mode (1'b0),
        .rst_out_n (rst_n)
    );

    // ------------------------------------------------------------------------
    // Device with its gate
    // ------------------------------------------------------------------------
    logic [11:0] smp_i     = '0;
    logic [11:0] smp_q     = '0;
    logic        smp_valid = 1'b0;
    logic        sample_request;
    logic        sample_enable;
    logic [11:0] sample_i;
    logic [11:0] sample_q;
    logic        sample_parity;
    logic        sample_reset_active;

    gate_control u_gate_control (
        .clk_free           (clk_core),
        .rst_n              (rst_n),
        .sample_request     (sample_request),
        .detect_count       (2'd0),
        .ltf_done_count     (2'd0),
        .write_active       (1'b0),
        .write_bank         (3'd0),
        .capture_count      (2'd0),
        .analysis_count     (2'd0),
        .stall              (1'b0),
        .store_read_request (1'b0),
        .store_read_ack     (1'b0),
        .sample_enable      (sample_enable),
        .mf_enable          (),
        .bank_enable        (),
        .analysis_enable    (),
        .store_enable       (),
        .analysis_active    (),
        .rx_detect          ()
    );

    clock_gate u_sample_gate (
        .clk         (clk_core),
        .enable      (sample_enable),
        .test_enable (1'b0),
        .gated_clk   (clk_sample)
    );

    sample_fifo dut (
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

    // ------------------------------------------------------------------------
    // Source
    // ------------------------------------------------------------------------
    // Every sample carries a 24-bit tag. A sample offered while a reset is
    // low, or on the first two clk_smp edges after both are high, must be
    // dropped. A sample offered later must arrive, unless a reset starts
    // within LOSS_WINDOW after it.
    int      next_tag       = 1;
    int      smp_edges_free = 0;
    realtime offered_time [int];
    bit      must_arrive  [int];
    bit      must_drop    [int];
    bit      source_on    = 1'b0;
    int      dropped_after_release = 0;

    always @(posedge clk_smp) begin
        if (smp_valid) begin
            offered_time[int'({smp_i, smp_q})] = $realtime;
            if (smp_edges_free >= 2 && rst_smp_n && rst_core_n) begin
                must_arrive[int'({smp_i, smp_q})] = 1'b1;
            end else begin
                must_drop[int'({smp_i, smp_q})] = 1'b1;
                if (rst_smp_n && rst_core_n) begin
                    dropped_after_release++;
                end
            end
        end
        smp_edges_free = (rst_smp_n && rst_core_n) ? smp_edges_free + 1 : 0;
        if (source_on && $urandom_range(9) != 0) begin
            {smp_i, smp_q} <= 24'(next_tag);
            smp_valid      <= 1'b1;
            next_tag++;
        end else begin
            smp_valid <= 1'b0;
        end
    end

    always @(negedge rst_smp_n or negedge rst_core_n) begin
        realtime now;
        now            = $realtime;
        smp_edges_free = 0;
        foreach (must_arrive[tag]) begin
            if (now - offered_time[tag] < LOSS_WINDOW) begin
                must_arrive.delete(tag);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sink checks on every sample edge
    // ------------------------------------------------------------------------
    int      error_count    = 0;
    int      last_tag       = 0;
    int      delivered      = 0;
    int      abort_edges    = 0;
    int      worst_latency  = 0;
    realtime last_edge_time = 0.0;
    logic    last_parity    = 1'b0;
    logic [23:0] held_word;
    bit          checking       = 1'b0;

    task automatic error(input string message);
        error_count++;
        if (error_count < 20) begin
            $display("ERROR %0t %s", $realtime, message);
        end
    endtask

    // Values read at the edge itself are those before it. Edges before the
    // first reset are not checked.
    always @(posedge clk_sample) begin
        if (checking) begin
            check_sample_edge();
        end
    end

    task automatic check_sample_edge();
        bit aborting;
        aborting  = sample_reset_active;
        held_word = {sample_i, sample_q};
        if (rst_n && last_edge_time > 0.0 && $realtime - last_edge_time < 4.0 * CORE_PERIOD - 0.1) begin
            error($sformatf("sample edges %0.1f ns apart", $realtime - last_edge_time));
        end
        last_edge_time = $realtime;
        #1;
        if (sample_parity == last_parity) begin
            error("sample_parity did not toggle");
        end
        last_parity = sample_parity;
        if (aborting) begin
            abort_edges++;
            if ({sample_i, sample_q} !== held_word) begin
                error("an edge during a sample reset changed the sample");
            end
        end else begin
            int tag;
            tag = int'({sample_i, sample_q});
            delivered++;
            if (tag <= last_tag) begin
                error($sformatf("sample %0d after %0d", tag, last_tag));
            end
            if (must_drop.exists(tag)) begin
                error($sformatf("sample %0d was offered during a reset", tag));
            end
            if (!offered_time.exists(tag)) begin
                error($sformatf("sample %0d was never offered", tag));
            end else begin
                int edges;
                edges = int'($floor(($realtime - 1.0 - offered_time[tag]) / CORE_PERIOD));
                if (edges > worst_latency) begin
                    worst_latency = edges;
                end
            end
            foreach (must_arrive[missing]) begin
                if (missing < tag) begin
                    error($sformatf("sample %0d lost", missing));
                    must_arrive.delete(missing);
                end
            end
            must_arrive.delete(tag);
            last_tag = tag;
        end
    endtask

    // after a core reset the output restarts, and samples count anew
    always @(negedge rst_n) begin
        last_parity    = 1'b0;
        last_edge_time = 0.0;
    end

    always @(posedge rst_n) begin
        core_release = $realtime;
    end

    // sample_reset_active rises within three core cycles of the sample reset,
    // and falls once the write side's reset synchronizer (two clk_smp edges)
    // and the core's two stages have released it
    always @(posedge clk_core) begin
        if (rst_n) begin
            if (!rst_smp_n && $realtime - smp_reset_start > 3.0 * CORE_PERIOD && !sample_reset_active) begin
                error("sample_reset_active low during a sample reset");
            end
            if (rst_smp_n && $realtime - smp_reset_end > 3.0 * smp_period + 4.0 * CORE_PERIOD
                    && $realtime - core_release > 3.0 * smp_period + 4.0 * CORE_PERIOD && sample_reset_active) begin
                error("sample_reset_active high after a sample reset");
            end
        end
    end

    // ------------------------------------------------------------------------
    // Scenarios
    // ------------------------------------------------------------------------

    task automatic run_samples(input int count);
        int target;
        target = next_tag + count;
        wait (next_tag >= target);
    endtask

    task automatic pulse_smp_reset();
        int edges_before;
        realtime length;
        @(posedge clk_smp);
        #($urandom_range(4900) / 100.0);
        length = 100.0 + $urandom_range(5000) / 100.0;
        smp_reset_start = $realtime;
        edges_before    = abort_edges;
        rst_smp_n       = 1'b0;
        #(length);
        rst_smp_n       = 1'b1;
        smp_reset_end   = $realtime;
        repeat (12) @(posedge clk_core);
        if (abort_edges == edges_before) begin
            error("no sample edge carried sample_reset_active");
        end
    endtask

    task automatic pulse_core_reset();
        @(posedge clk_core);
        #($urandom_range(1200) / 100.0);
        rst_core_n = 1'b0;
        #(30.0 + $urandom_range(10000) / 100.0);
        rst_core_n = 1'b1;
        last_tag   = 0;
    endtask

    // Resets fall only after the reset synchronizer has run out of its
    // power-up state, so that every register sees the falling edge.
    initial begin
        repeat (3) @(posedge clk_core);
        rst_core_n = 1'b0;
        rst_smp_n  = 1'b0;
        #100;
        rst_core_n = 1'b1;
        rst_smp_n  = 1'b1;
        checking   = 1'b1;
        #100;
        source_on = 1'b1;

        // slow, fast and locked sample clocks, with resets of each side
        foreach (smp_period_list[segment]) begin
            smp_period = smp_period_list[segment];
            run_samples(SEGMENT_SAMPLES);
            for (int reset = 0; reset < RESETS; reset++) begin
                run_samples(50 + $urandom_range(200));
                if (reset % 3 == 2) begin
                    pulse_core_reset();
                end else begin
                    pulse_smp_reset();
                end
            end
        end
        run_samples(200);
        source_on = 1'b0;
        #2000;

        foreach (must_arrive[missing]) begin
            error($sformatf("sample %0d never arrived", missing));
        end
        $display("INFO %0d samples delivered, %0d edges during sample resets", delivered, abort_edges);
        $display("INFO %0d samples offered in the two clk_smp cycles after a release", dropped_after_release);
        if (dropped_after_release < RESETS) begin
            error("too few accesses right after a reset");
        end
        $display("INFO latest sample edge is edge E%0d after the clk_smp edge (E0 the first)", worst_latency);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("ERROR %0d errors", error_count);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
