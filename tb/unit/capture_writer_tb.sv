// ----------------------------------------------------------------------------
// capture_writer_tb.sv : unit testbench of ring writes and pre-trigger
// ----------------------------------------------------------------------------
module capture_writer_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real CORE_PERIOD     = 12.5;
    localparam int  DETECT_DEPTH    = 0;
    localparam int  WATCHDOG_CYCLES = 400000;

    // ------------------------------------------------------------------------
    // Clocks and device
    // ------------------------------------------------------------------------
    logic clk_core      = 1'b0;
    logic rst_n         = 1'b0;
    logic sample_enable = 1'b0;
    logic clk_sample;

    always #(CORE_PERIOD / 2.0) clk_core = !clk_core;

    clock_gate u_sample_gate (
        .clk         (clk_core),
        .enable      (sample_enable),
        .test_enable (1'b0),
        .gated_clk   (clk_sample)
    );

    logic [11:0] sample_i = '0;
    logic [11:0] sample_q = '0;
    logic [1:0]  arm_count           = '0;
    logic [11:0] cfg_pretrigger      = '0;
    logic [1:0]  detect_count        = '0;
    logic        sample_reset_active = 1'b0;
    logic        detect_enable;
    logic [1:0]  writer_state;
    logic        write_active;
    logic [2:0]  write_bank;
    logic [8:0]  write_addr;
    logic [23:0] write_data;
    logic [1:0]  capture_count;
    logic        capture_aborted;
    logic [11:0] trigger_address;
    logic [11:0] capture_start;

    capture_writer dut (
        .clk_sample          (clk_sample),
        .rst_n               (rst_n),
        .sample_i            (sample_i),
        .sample_q            (sample_q),
        .arm_count           (arm_count),
        .cfg_pretrigger      (cfg_pretrigger),
        .detect_count        (detect_count),
        .sample_reset_active (sample_reset_active),
        .detect_enable       (detect_enable),
        .writer_state        (writer_state),
        .write_active        (write_active),
        .write_bank          (write_bank),
        .write_addr          (write_addr),
        .write_data          (write_data),
        .capture_count       (capture_count),
        .capture_aborted     (capture_aborted),
        .trigger_address     (trigger_address),
        .capture_start       (capture_start)
    );

    // ------------------------------------------------------------------------
    // Sample source and ring model
    // ------------------------------------------------------------------------
    // Each sample carries its own index, so the ring shows which sample each
    // word holds. Sample edges are four or five cycles apart.
    int sample_index = 0;
    int ring [4096];
    int error_count  = 0;
    int writes_seen  = 0;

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
        sample_index <= sample_index + 1;
        {sample_i, sample_q} <= 24'(sample_index + 1);
    end

    // write_data must be the sample of the same edge as write_addr
    always @(posedge clk_sample) begin
        #1;
        if (write_active) begin
            writes_seen++;
            if (write_data !== 24'(sample_index)) begin
                error_count++;
                $display("ERROR write of sample %0d carries %0d", sample_index, write_data);
            end
            ring[{write_bank, write_addr}] = sample_index;
        end
    end

    // ------------------------------------------------------------------------
    // Detector model
    // ------------------------------------------------------------------------
    // The detector decides on sample n after the edge that loads it, with
    // the enable of that edge, and counts the detect before the next edge.
    // It detects on the first sample at or after detect_target that it sees
    // with detection enabled. first_enabled counts from the arm sample on.
    int detect_target   = -1;
    int first_enabled   = -1;
    int trigger_sample  = -1;
    int arm_sample      = -1;

    always @(posedge clk_sample) begin
        #1;
        if (detect_enable && first_enabled < 0 && sample_index >= arm_sample) begin
            first_enabled = sample_index - DETECT_DEPTH;
        end
        if (detect_target >= 0 && detect_enable && sample_index - DETECT_DEPTH >= detect_target) begin
            trigger_sample = sample_index - DETECT_DEPTH;
            detect_target  = -1;
            detect_count   = detect_count + 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Scenarios
    // ------------------------------------------------------------------------
    int cycle = 0;

    always @(posedge clk_core) begin
        cycle <= cycle + 1;
        if (cycle > WATCHDOG_CYCLES) begin
            $display("ERROR watchdog");
            $display("BENCH FAIL");
            $finish;
        end
    end

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            error_count++;
            $display("ERROR %s", message);
        end
    endtask

    task automatic wait_samples(input int count);
        repeat (count) @(posedge clk_sample);
    endtask

    // The arm is seen on the next sample edge, whose sample is written at 0.
    // A trigger delay of 0 or more sets the detect target before that edge,
    // so that the arm sample itself can be detected.
    task automatic arm(input int pretrigger, input int trigger_delay = -1);
        @(negedge clk_core);
        cfg_pretrigger = 12'(pretrigger);
        arm_count      = arm_count + 2'd1;
        arm_sample     = sample_index + 1;
        first_enabled  = -1;
        if (trigger_delay >= 0) begin
            detect_target = arm_sample + trigger_delay;
        end
        @(posedge clk_sample);
        #1;
        check(sample_index == arm_sample, "arm sample mispredicted");
        check(writer_state == 2'd1, "writer not armed");
        check(write_active && {write_bank, write_addr} == 12'd0, "first write not at ring address 0");
    endtask

    task automatic full_capture(input int pretrigger, input int trigger_delay);
        int count_before;
        int start_address;
        count_before = int'(capture_count);
        arm(pretrigger, trigger_delay);
        wait (trigger_sample >= 0);
        #1;
        check(first_enabled == arm_sample + pretrigger,
              $sformatf("detection first enabled for sample %0d, expected %0d",
                        first_enabled, arm_sample + pretrigger));
        check(trigger_sample >= arm_sample + pretrigger, "trigger sample has fewer than D samples before it");
        wait (writer_state == 2'd3);
        #1;
        check(capture_count == 2'(count_before + 1), "capture_count did not count the capture");
        check(!capture_aborted, "capture marked aborted");
        check(ring[trigger_address] == trigger_sample,
              $sformatf("trigger address %0d holds sample %0d, expected %0d",
                        trigger_address, ring[trigger_address], trigger_sample));
        check(capture_start == 12'(trigger_address - 12'(pretrigger)), "capture_start is not trigger - D");
        start_address = int'(capture_start);
        for (int index = 0; index < 4096; index++) begin
            if (ring[(start_address + index) % 4096] != trigger_sample - pretrigger + index) begin
                error_count++;
                if (error_count < 10) begin
                    $display("ERROR capture index %0d holds sample %0d, expected %0d", index,
                             ring[(start_address + index) % 4096], trigger_sample - pretrigger + index);
                end
            end
        end
        @(posedge clk_sample);
        #1;
        check(!write_active, "write_active after the last write");
        check(sample_index - 1 == trigger_sample + 4095 - pretrigger, "last write is not trigger + 4095 - D");
        $display("INFO capture with D %0d, trigger sample %0d at ring address %0d", pretrigger,
                 trigger_sample - arm_sample, trigger_address);
        trigger_sample = -1;
    endtask

    task automatic abort_capture(input bit after_detect);
        int count_before;
        count_before = int'(capture_count);
        arm(40);
        if (after_detect) begin
            detect_target = arm_sample + 100;
            wait (trigger_sample >= 0);
            trigger_sample = -1;
            wait_samples(20);
            check(writer_state == 2'd2, "writer not capturing");
        end else begin
            wait_samples(60);
            check(writer_state == 2'd1, "writer not armed");
        end
        @(negedge clk_core);
        sample_reset_active = 1'b1;
        @(posedge clk_sample);
        #1;
        sample_reset_active = 1'b0;
        check(writer_state == 2'd3, "writer not stopped by the abort");
        check(capture_aborted, "capture_aborted not set");
        check(capture_count == 2'(count_before + 1), "capture_count did not count the abort");
        check(!write_active && !detect_enable, "writes or detection after the abort");
        wait_samples(3);
        check(capture_count == 2'(count_before + 1), "capture_count moved after the abort");
    endtask

    initial begin
        repeat (4) @(posedge clk_core);
        rst_n = 1'b1;
        wait_samples(10);
        check(writer_state == 2'd0 && !write_active && !detect_enable, "writer not idle after reset");

        full_capture(256, 300);
        full_capture(0, 0);
        full_capture(3615, 3700);
        full_capture(17, 5000);

        // a re-arm while capturing restarts the ring
        arm(100);
        detect_target = arm_sample + 150;
        wait (trigger_sample >= 0);
        trigger_sample = -1;
        wait_samples(300);
        full_capture(64, 200);

        // re-arms with D > 0 after a full capture, and while armed past D
        // samples with detection enabled, must not enable on the arm edge
        full_capture(100, 0);
        arm(10);
        wait_samples(30);
        check(detect_enable, "detection not enabled 20 samples past D");
        full_capture(200, 0);

        // an arm seen on the edge that sees a detect restarts the ring, and
        // with D = 0 the arm sample itself can be detected
        arm(40, 60);
        wait (trigger_sample >= 0);
        trigger_sample = -1;
        full_capture(0, 0);
        arm(40, 60);
        wait (trigger_sample >= 0);
        trigger_sample = -1;
        full_capture(30, 0);

        abort_capture(1'b0);
        abort_capture(1'b1);
        full_capture(1000, 1000);

        $display("INFO %0d writes checked", writes_seen);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("ERROR %0d errors", error_count);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
