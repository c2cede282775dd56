// ----------------------------------------------------------------------------
// capture_bank_tb.sv : unit testbench of the capture bank protocol
// ----------------------------------------------------------------------------
module capture_bank_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real CORE_PERIOD     = 12.5;
    localparam int  RING_START      = 2400;
    localparam int  RING_WRITES     = 2000;
    localparam int  READS           = 3000;
    localparam int  WATCHDOG_CYCLES = 200000;

    // banks under test
    localparam int  LOW_BANK  = 0;
    localparam int  HIGH_BANK = 5;

    // ------------------------------------------------------------------------
    // Clocks and gates
    // ------------------------------------------------------------------------
    logic       clk_core = 1'b0;
    logic       rst_n    = 1'b0;
    logic       clk_sample;
    logic       clk_analysis;
    logic [1:0] clk_bank;

    always #(CORE_PERIOD / 2.0) clk_core = !clk_core;

    logic       sample_request = 1'b0;
    logic       sample_enable;
    logic [7:0] bank_enable;
    logic       analysis_enable;
    logic       analysis_active;
    logic       stall          = 1'b0;
    logic [1:0] capture_count  = 2'd0;
    logic [1:0] analysis_count = 2'd0;
    logic       extra_edge     = 1'b0;

    logic        write_active = 1'b0;
    logic [11:0] write_ring   = '0;
    logic [23:0] write_data   = '0;
    logic        read_enable  = 1'b0;
    logic [11:0] read_address = '0;

    gate_control u_gate_control (
        .clk_free           (clk_core),
        .rst_n              (rst_n),
        .sample_request     (sample_request),
        .detect_count       (2'd0),
        .ltf_done_count     (2'd0),
        .write_active       (write_active),
        .write_bank         (write_ring[11:9]),
        .capture_count      (capture_count),
        .analysis_count     (analysis_count),
        .stall              (stall),
        .store_read_request (1'b0),
        .store_read_ack     (1'b0),
        .sample_enable      (sample_enable),
        .mf_enable          (),
        .bank_enable        (bank_enable),
        .analysis_enable    (analysis_enable),
        .store_enable       (),
        .analysis_active    (analysis_active),
        .rx_detect          ()
    );

    // The extra edge stands for any bank edge that the write protocol does
    // not ask for, such as the first replay edges after a capture.
    logic extra_edge_enable;

    always_ff @(posedge clk_core) begin
        extra_edge_enable <= extra_edge;
    end

    clock_gate u_sample_gate (
        .clk         (clk_core),
        .enable      (sample_enable),
        .test_enable (1'b0),
        .gated_clk   (clk_sample)
    );

    clock_gate u_analysis_gate (
        .clk         (clk_core),
        .enable      (analysis_enable),
        .test_enable (1'b0),
        .gated_clk   (clk_analysis)
    );

    clock_gate u_low_gate (
        .clk         (clk_core),
        .enable      (bank_enable[LOW_BANK] | extra_edge_enable),
        .test_enable (1'b0),
        .gated_clk   (clk_bank[0])
    );

    clock_gate u_high_gate (
        .clk         (clk_core),
        .enable      (bank_enable[HIGH_BANK] | extra_edge_enable),
        .test_enable (1'b0),
        .gated_clk   (clk_bank[1])
    );

    // ------------------------------------------------------------------------
    // Devices
    // ------------------------------------------------------------------------
    logic [23:0] read_data [2];

    capture_bank #(
        .BANK (LOW_BANK)
    ) dut_low (
        .clk_bank       (clk_bank[0]),
        .rst_n          (rst_n),
        .write_active   (write_active),
        .write_bank     (write_ring[11:9]),
        .write_addr     (write_ring[8:0]),
        .write_data     (write_data),
        .read_enable    (read_enable),
        .read_address   (read_address),
        .bank_read_data (read_data[0])
    );

    capture_bank #(
        .BANK (HIGH_BANK)
    ) dut_high (
        .clk_bank       (clk_bank[1]),
        .rst_n          (rst_n),
        .write_active   (write_active),
        .write_bank     (write_ring[11:9]),
        .write_addr     (write_ring[8:0]),
        .write_data     (write_data),
        .read_enable    (read_enable),
        .read_address   (read_address),
        .bank_read_data (read_data[1])
    );

    // ------------------------------------------------------------------------
    // Writer model on the sample branch
    // ------------------------------------------------------------------------
    logic [23:0] expected [4096];
    logic        written  [4096];
    int          writes_left = 0;
    int          error_count = 0;

    always @(posedge clk_sample) begin
        logic [11:0] ring;
        logic [23:0] data;
        if (writes_left > 0) begin
            ring = (writes_left == RING_WRITES) ? 12'(RING_START) : write_ring + 12'd1;
            data = 24'($urandom);
            expected[ring] = data;
            written[ring]  = 1'b1;
            write_active <= 1'b1;
            write_ring   <= ring;
            write_data   <= data;
            writes_left  <= writes_left - 1;
        end else begin
            write_active <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Sequencer model on the analysis branch, with the check of each read
    // ------------------------------------------------------------------------
    // A read registered on analysis edge t is checked at bank edge t + 3 and
    // must still hold until bank edge t + 4. The bank branch takes the same
    // edges as the analysis branch during replay.
    int          reads_left = 0;
    int          reads_checked = 0;
    logic [11:0] pipe_address [3];
    logic        pipe_valid   [3];

    always_ff @(posedge clk_analysis) begin
        if (reads_left > 0) begin
            read_enable  <= 1'b1;
            read_address <= 12'(RING_START) + 12'($urandom_range(RING_WRITES - 1));
            reads_left   <= reads_left - 1;
        end else begin
            read_enable <= 1'b0;
        end
        pipe_address[0] <= read_address;
        pipe_valid[0]   <= read_enable;
        for (int stage = 1; stage < 3; stage++) begin
            pipe_address[stage] <= pipe_address[stage-1];
            pipe_valid[stage]   <= pipe_valid[stage-1];
        end
    end

    // Before edge t + 4 and just after edge t + 3, stage 2 holds the read of t.
    always @(posedge clk_analysis) begin
        if (pipe_valid[2]) begin
            check_read(pipe_address[2], "until t+4");
        end
        #1;
        if (pipe_valid[2]) begin
            check_read(pipe_address[2], "at t+3");
        end
    end

    task automatic check_read(input logic [11:0] address, input string when);
        int          slot;
        logic [23:0] got;
        if (address[11:9] == 3'(LOW_BANK)) begin
            slot = 0;
        end else if (address[11:9] == 3'(HIGH_BANK)) begin
            slot = 1;
        end else begin
            return;
        end
        got = read_data[slot];
        if (when == "at t+3") begin
            reads_checked++;
        end
        if (got !== expected[address]) begin
            error_count++;
            if (error_count < 10) begin
                $display("ERROR read %s of %0d gave %h, expected %h", when, address, got, expected[address]);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Stimulus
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

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk_core);
    endtask

    // One sample edge every four or five cycles, as the FIFO asks for them.
    task automatic request_samples(input int count, input bit with_extra_edges);
        for (int index = 0; index < count; index++) begin
            @(negedge clk_core);
            sample_request = 1'b1;
            @(negedge clk_core);
            sample_request = 1'b0;
            if (with_extra_edges && ($urandom_range(3) == 0)) begin
                wait_cycles(3);
                @(negedge clk_core);
                extra_edge = 1'b1;
                @(negedge clk_core);
                extra_edge = 1'b0;
            end else begin
                wait_cycles(2 + $urandom_range(1));
            end
        end
    endtask

    task automatic check_memory();
        int compared = 0;
        for (int address = 0; address < 4096; address++) begin
            logic [31:0] word;
            if (!written[address]) begin
                continue;
            end
            if (address[11:9] == 3'(LOW_BANK)) begin
                word = dut_low.u_sram.u_macro.memory[address[8:0]];
            end else if (address[11:9] == 3'(HIGH_BANK)) begin
                word = dut_high.u_sram.u_macro.memory[address[8:0]];
            end else begin
                continue;
            end
            compared++;
            if (word !== {8'd0, expected[address]}) begin
                error_count++;
                if (error_count < 10) begin
                    $display("ERROR word %0d holds %h, expected %h", address, word, expected[address]);
                end
            end
        end
        $display("INFO %0d words of the two banks compared", compared);
        if (compared < 500) begin
            error_count++;
            $display("ERROR too few words written");
        end
    endtask

    initial begin
        for (int address = 0; address < 4096; address++) begin
            written[address] = 1'b0;
        end
        wait_cycles(4);
        rst_n = 1'b1;
        wait_cycles(4);

        // capture writes, with edges that the protocol does not ask for
        writes_left = RING_WRITES;
        request_samples(RING_WRITES, 1'b1);

        // Replay starts while the last write is in flight and write_active
        // is still high, and runs some edges before its first read.
        @(negedge clk_core);
        capture_count = 2'd1;
        wait_cycles(6);
        reads_left = READS;
        wait_cycles(READS / 2);
        @(negedge clk_core);
        stall = 1'b1;
        wait_cycles(37);
        @(negedge clk_core);
        stall = 1'b0;
        wait(reads_left == 0);
        wait_cycles(10);
        @(negedge clk_core);
        analysis_count = 2'd1;
        wait_cycles(10);
        check_memory();

        $display("INFO %0d reads checked", reads_checked);
        if (reads_checked < READS / 4) begin
            error_count++;
            $display("ERROR too few reads of the two banks");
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
