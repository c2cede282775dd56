// ----------------------------------------------------------------------------
// stream_out_tb.sv : unit testbench of the output stream FIFO
// ----------------------------------------------------------------------------
module stream_out_tb;

    localparam real CORE_PERIOD       = 12.5;
    localparam int  POINTS_PER_SYMBOL = 48;
    localparam int  DEPTH             = 16;
    localparam int  STALL_FREE        = 4;
    localparam int  WATCHDOG_CYCLES   = 200000;

    typedef enum int {
        SINK_ALWAYS,
        SINK_RANDOM,
        SINK_LOW,
        SINK_LAZY
    } sink_t;

    // ------------------------------------------------------------------------
    // Clock, reset and device
    // ------------------------------------------------------------------------
    logic        clk_free        = 1'b0;
    logic        rst_n           = 1'b0;
    logic        analysis_active = 1'b0;
    logic        analysis_enable;
    logic        replay_pass     = 1'b0;
    logic        point_valid;
    logic [31:0] point_data;
    logic        point_last;
    logic        stall;
    logic [31:0] rx_tdata;
    logic        rx_tvalid;
    logic        rx_tlast;
    logic        rx_tready       = 1'b0;

    always #(CORE_PERIOD / 2.0) clk_free = !clk_free;

    // analysis gate: the enable is taken while the clock is low
    logic gate_open = 1'b0;
    logic clk_analysis;

    always_latch begin
        if (!clk_free) begin
            gate_open = analysis_enable;
        end
    end

    assign clk_analysis = clk_free && gate_open;

    stream_out dut (
        .clk_free        (clk_free),
        .clk_analysis    (clk_analysis),
        .rst_n           (rst_n),
        .analysis_active (analysis_active),
        .analysis_enable (analysis_enable),
        .replay_pass     (replay_pass),
        .point_valid     (point_valid),
        .point_data      (point_data),
        .point_last      (point_last),
        .stall           (stall),
        .rx_tdata        (rx_tdata),
        .rx_tvalid       (rx_tvalid),
        .rx_tlast        (rx_tlast),
        .rx_tready       (rx_tready)
    );

    // ------------------------------------------------------------------------
    // Analysis gate and point source
    // ------------------------------------------------------------------------
    // The gate enable follows the stall as gate_control registers it, and
    // the source advances only on edges that the gate passes.
    int  error_count  = 0;
    int  points_left  = 0;
    int  points_sent  = 0;
    bit  dense_source = 1'b1;
    int  bin          = 0;

    function automatic logic [31:0] pattern(int index);
        return {16'(index * 7 + 3) ^ 16'hA5C3, 16'(index)};
    endfunction

    // data bins of a 64-bin symbol, 48 in all
    function automatic bit data_bin(int index);
        return (index >= 6) && (index <= 58) && (index != 11) && (index != 25)
            && (index != 32) && (index != 39) && (index != 53);
    endfunction

    always @(posedge clk_free or negedge rst_n) begin
        if (!rst_n) begin
            analysis_enable <= 1'b0;
        end else begin
            analysis_enable <= analysis_active && !stall;
        end
    end

    always @(posedge clk_free or negedge rst_n) begin
        if (!rst_n) begin
            point_valid <= 1'b0;
            point_data  <= 32'd0;
            point_last  <= 1'b0;
            points_sent <= 0;
            points_left <= 0;
            bin         <= 0;
        end else if (analysis_enable) begin
            bin         <= (bin + 1) % 64;
            point_valid <= 1'b0;
            if ((points_left > 0) && (dense_source || data_bin(bin))) begin
                point_valid <= 1'b1;
                point_data  <= pattern(points_sent);
                point_last  <= (points_sent % POINTS_PER_SYMBOL) == (POINTS_PER_SYMBOL - 1);
                points_sent <= points_sent + 1;
                points_left <= points_left - 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sink
    // ------------------------------------------------------------------------
    sink_t sink_mode  = SINK_ALWAYS;
    int    lazy_delay = 0;

    always @(negedge clk_free) begin
        case (sink_mode)
            SINK_ALWAYS: rx_tready <= 1'b1;
            SINK_RANDOM: rx_tready <= ($urandom_range(0, 99) < 30);
            SINK_LOW:    rx_tready <= 1'b0;
            SINK_LAZY: begin
                // ready only once valid has been seen for a few cycles
                if (!rx_tvalid) begin
                    lazy_delay <= 0;
                    rx_tready  <= 1'b0;
                end else begin
                    lazy_delay <= lazy_delay + 1;
                    rx_tready  <= (lazy_delay >= 2);
                end
            end
            default: rx_tready <= 1'b0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    int          points_received = 0;
    int          most_used       = 0;
    bit          was_waiting     = 1'b0;
    logic [31:0] waiting_data;
    logic        waiting_last;
    logic        stall_allowed   = 1'b0;

    always @(posedge clk_free) begin
        if (!rst_n) begin
            was_waiting   = 1'b0;
            stall_allowed = 1'b0;
        end else begin
            // every point in order, last on every 48th
            if (rx_tvalid && rx_tready) begin
                if (rx_tdata !== pattern(points_received)) begin
                    $display("ERROR point %0d: data %h, expected %h", points_received,
                             rx_tdata, pattern(points_received));
                    error_count++;
                end
                if (rx_tlast !== ((points_received % POINTS_PER_SYMBOL) == (POINTS_PER_SYMBOL - 1))) begin
                    $display("ERROR point %0d: last %b", points_received, rx_tlast);
                    error_count++;
                end
                points_received++;
            end

            // valid, data and last held until the transfer
            if (was_waiting && (!rx_tvalid || (rx_tdata !== waiting_data)
                                || (rx_tlast !== waiting_last))) begin
                $display("ERROR stream changed before its transfer at %0t", $time);
                error_count++;
            end
            was_waiting  = rx_tvalid && !rx_tready;
            waiting_data = rx_tdata;
            waiting_last = rx_tlast;

            // stall only in pass 2 of an analysis
            if (stall && !stall_allowed) begin
                $display("ERROR stall outside pass 2 at %0t", $time);
                error_count++;
            end
            stall_allowed = analysis_active && replay_pass;

            // never a push into a full FIFO
            if (int'(dut.used) > most_used) begin
                most_used = int'(dut.used);
            end
            if (dut.push && (int'(dut.used) == DEPTH)) begin
                $display("ERROR push into a full FIFO at %0t", $time);
                error_count++;
            end
        end
    end

    // valid is low during a core reset
    always @(negedge clk_free) begin
        if (!rst_n && (rx_tvalid !== 1'b0)) begin
            $display("ERROR rx_tvalid not low in reset at %0t", $time);
            error_count++;
        end
    end

    // ------------------------------------------------------------------------
    // Sequences
    // ------------------------------------------------------------------------
    // stimulus changes 1 ns after a clock edge
    task automatic wait_cycles(int cycles);
        repeat (cycles) @(posedge clk_free);
        #1;
    endtask

    // one analysis: pass 1 without points, then pass 2 with its points
    task automatic analysis(int count, bit dense, int pass1_cycles);
        wait_cycles(1);
        analysis_active = 1'b1;
        replay_pass     = 1'b0;
        wait_cycles(pass1_cycles);
        replay_pass  = 1'b1;
        dense_source = dense;
        points_left  = count;
        @(posedge clk_free);
        wait ((points_left == 0) && !point_valid);
        wait_cycles(2);
        analysis_active = 1'b0;
        @(posedge clk_free);
    endtask

    task automatic drain(int expected);
        int cycles = 0;
        while ((points_received < expected) && (cycles < 20000)) begin
            @(posedge clk_free);
            cycles++;
        end
        if (points_received != expected) begin
            $display("ERROR received %0d points, expected %0d", points_received, expected);
            error_count++;
        end
    endtask

    task automatic check_most_used(string name);
        $display("%s: most entries used %0d of %0d", name, most_used, DEPTH);
        if (most_used > DEPTH - STALL_FREE + 1) begin
            $display("ERROR %s: %0d entries used, the stall allows %0d", name, most_used,
                     DEPTH - STALL_FREE + 1);
            error_count++;
        end
        most_used = 0;
    endtask

    initial begin
        wait_cycles(WATCHDOG_CYCLES);
        $display("ERROR watchdog expired");
        $display("BENCH FAIL");
        $finish;
    end

    initial begin
        int expected;

        #(3.3 * CORE_PERIOD);
        @(posedge clk_free);
        #1 rst_n = 1'b1;

        // full rate with ready high
        sink_mode = SINK_ALWAYS;
        analysis(480, 1'b1, 40);
        expected = 480;
        drain(expected);
        check_most_used("ready high");

        // full rate into a slow sink, the stall limits the FIFO
        sink_mode = SINK_RANDOM;
        analysis(960, 1'b1, 20);
        expected += 960;
        drain(expected);
        check_most_used("random ready");

        // symbol pattern, ready low for 1,000 cycles in pass 2
        sink_mode = SINK_ALWAYS;
        fork
            analysis(48 * 12, 1'b0, 30);
            begin
                wait (replay_pass && (points_sent > 100));
                sink_mode = SINK_LOW;
                wait_cycles(1000);
                if (!stall) begin
                    $display("ERROR no stall with ready held low");
                    error_count++;
                end
                sink_mode = SINK_ALWAYS;
            end
        join
        expected += 48 * 12;
        drain(expected);
        check_most_used("ready low 1000");

        // sink that raises ready only after valid
        sink_mode = SINK_LAZY;
        analysis(48 * 6, 1'b0, 10);
        expected += 48 * 6;
        drain(expected);
        check_most_used("lazy sink");

        // points left over from an analysis do not stall the next pass 1
        sink_mode = SINK_LOW;
        analysis(13, 1'b1, 10);
        wait_cycles(1);
        analysis_active = 1'b1;
        replay_pass     = 1'b0;
        wait_cycles(200);
        sink_mode = SINK_ALWAYS;
        analysis_active = 1'b0;
        expected += 13;
        drain(expected);
        sink_mode = SINK_LOW;
        analysis(13, 1'b1, 200);
        expected += 13;
        fork
            analysis(40, 1'b1, 50);
            begin
                wait (replay_pass && stall);
                wait_cycles(300);
                sink_mode = SINK_ALWAYS;
            end
        join
        expected += 40;
        drain(expected);
        check_most_used("left over points");

        // core reset in mid-traffic, then a transfer in the first cycle
        sink_mode = SINK_RANDOM;
        fork
            analysis(48 * 20, 1'b1, 10);
            begin
                wait (points_sent > 200);
                #(0.37 * CORE_PERIOD);
                rst_n = 1'b0;
                #0.1;
                if (rx_tvalid !== 1'b0) begin
                    $display("ERROR rx_tvalid high after the reset asserted");
                    error_count++;
                end
            end
        join_any
        disable fork;
        analysis_active = 1'b0;
        replay_pass     = 1'b0;
        sink_mode = SINK_ALWAYS;
        wait_cycles(5);
        $display("core reset: %0d of %0d points received before it", points_received, expected + 48 * 20);
        if (dut.used != 0) begin
            $display("ERROR FIFO not empty in reset");
            error_count++;
        end
        points_received = 0;
        expected        = 0;
        @(posedge clk_free);
        #1 rst_n = 1'b1;

        // analysis and sink start in the first cycle after the reset
        analysis_active = 1'b1;
        replay_pass     = 1'b1;
        points_left     = 48;
        dense_source    = 1'b1;
        wait ((points_left == 0) && !point_valid);
        wait_cycles(2);
        analysis_active = 1'b0;
        expected = 48;
        drain(expected);
        check_most_used("after core reset");

        if ((error_count == 0) && (points_received == expected)) begin
            $display("BENCH PASS");
        end else begin
            $display("errors %0d", error_count);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
