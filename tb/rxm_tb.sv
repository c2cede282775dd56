// ----------------------------------------------------------------------------
// rxm_tb.sv : self-checking top-level testbench of the receiver
// ----------------------------------------------------------------------------
module rxm_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // ------------------------------------------------------------------------
    // Run options
    // ------------------------------------------------------------------------
    string       test_name    = "";
    string       case_root    = "tests/cases";
    real         period_ns    = 12.5;
    int unsigned seed         = 0;
    real         smp_phase_ns = 0.0;
    real         pclk_ns      = 40.0;
    real         pclk_phase_ns = 0.0;
    real         jitter_ns    = 0.0;
    real         watchdog_us  = 2000.0;
    bit          clocks_ready = 1'b0;
    bit          smp_clock_held = 1'b0;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------
    logic        clk_smp      = 1'b0;
    logic        rst_smp_n    = 1'b0;
    logic [11:0] smp_i        = '0;
    logic [11:0] smp_q        = '0;
    logic        smp_valid    = 1'b0;

    logic [31:0] rx_tdata;
    logic        rx_tvalid;
    logic        rx_tlast;
    logic        rx_tready    = 1'b0;
    logic        rx_detect;

    logic        pclk         = 1'b0;
    logic        presetn      = 1'b0;
    logic        apb_psel     = 1'b0;
    logic        apb_penable  = 1'b0;
    logic        apb_pwrite   = 1'b0;
    logic [11:0] apb_paddr    = '0;
    logic [31:0] apb_pwdata   = '0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic        apb_irq;

    logic        clk_core     = 1'b0;
    logic        rst_core_n   = 1'b0;
    logic        scan_mode    = 1'b0;
    logic        scan_en      = 1'b0;
    logic [7:0]  scan_in      = '0;
    logic [7:0]  scan_out;

    rxm dut (
        .clk_smp     (clk_smp),
        .rst_smp_n   (rst_smp_n),
        .smp_i       (smp_i),
        .smp_q       (smp_q),
        .smp_valid   (smp_valid),
        .rx_tdata    (rx_tdata),
        .rx_tvalid   (rx_tvalid),
        .rx_tlast    (rx_tlast),
        .rx_tready   (rx_tready),
        .rx_detect   (rx_detect),
        .pclk        (pclk),
        .presetn     (presetn),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .apb_irq     (apb_irq),
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_n),
        .scan_mode   (scan_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // ------------------------------------------------------------------------
    // Error accounting
    // ------------------------------------------------------------------------
    int error_count   = 0;
    int error_printed = 0;
    int message_limit = 60;

    function automatic void fail(string message);
        error_count++;
        error_printed++;
        if (error_printed <= message_limit) begin
            $display("ERROR %0.1f ns: %s", $realtime, message);
        end else if (error_printed == message_limit + 1) begin
            $display("ERROR %0.1f ns: further error messages suppressed", $realtime);
        end
    endfunction

    function automatic void note(string message);
        $display("NOTE  %0.1f ns: %s", $realtime, message);
    endfunction

    // A hung run ends here, so the last line is always a verdict.
    task automatic abort_run(string message);
        fail(message);
        $display("BENCH FAIL %s (%0d errors)", test_name, error_count);
        $finish(0);
    endtask

    function automatic real absolute(real value);
        return (value < 0.0) ? -value : value;
    endfunction

    `include "rxm_tb_apb.svh"
    `include "rxm_tb_case.svh"
    `include "rxm_tb_stream.svh"
    `include "rxm_tb_capture.svh"
    `include "rxm_tb_runs.svh"

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    // clk_core rises at period/2 + n period. clk_smp is locked to four core
    // periods with a seeded phase on a 0.1 ns grid offset by 0.05 ns from the
    // core edges, and its jitter is on the same grid, so the two never share
    // an instant and the latency counts are exact.
    initial begin : core_clock
        wait (clocks_ready);
        forever begin
            #(period_ns / 2.0) clk_core = 1'b1;
            #(period_ns / 2.0) clk_core = 1'b0;
        end
    end

    longint smp_edge_number = 0;

    initial begin : sample_clock
        real edge_time;
        real offset;
        int  steps;
        int  draw;
        wait (clocks_ready);
        steps = int'(jitter_ns * 10.0);
        forever begin
            offset = 0.0;
            if (steps > 0) begin
                draw   = int'($urandom_range(0, 2 * steps));
                offset = 0.1 * real'(draw - steps);
            end
            edge_time = period_ns / 2.0 + smp_phase_ns + 4.0 * period_ns * real'(smp_edge_number) + offset;
            smp_edge_number++;
            if (edge_time > $realtime) #(edge_time - $realtime);
            // a held clock skips its edges and keeps the grid
            if (!smp_clock_held) clk_smp = 1'b1;
            #(2.0 * period_ns);
            clk_smp = 1'b0;
        end
    end

    initial begin : apb_clock
        wait (clocks_ready);
        #(pclk_phase_ns);
        forever begin
            #(pclk_ns / 2.0) pclk = 1'b1;
            #(pclk_ns / 2.0) pclk = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------------
    initial begin : watchdog
        wait (clocks_ready);
        #(watchdog_us * 1000.0);
        abort_run($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
    end

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------
    initial begin : main
        int unsigned phase_step;
        int          ppm_step;

        if (!$value$plusargs("test=%s", test_name)) test_name = "nominal";
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.5;
        if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
        if (!$value$plusargs("seed=%d", seed)) seed = name_hash(test_name);
        void'($urandom(seed));

        // clock plan of this run
        ppm_step      = int'($urandom_range(0, 40)) - 20;
        pclk_ns       = 40.0 * period_ns / 12.5 * (1.0 + 0.0001 * real'(ppm_step));
        // The half period of pclk is an even number of ps, so an odd phase keeps
        // every pclk edge off the clk_core and clk_smp edges, which fall on even
        // ps, and the order of the arm's crossing is known.
        pclk_phase_ns = 0.001 * real'($urandom_range(0, 39999) | 1);
        if (test_name == "impairments") begin
            // sample edges within 2 ns of a core edge, so the jitter moves them across it
            jitter_ns  = 2.0;
            phase_step = $urandom_range(0, 19);
            smp_phase_ns = (phase_step < 10) ? 0.05 + 0.1 * phase_step
                                             : period_ns - 1.95 + 0.1 * (phase_step - 10);
        end else begin
            jitter_ns    = 0.0;
            phase_step   = $urandom_range(0, int'(period_ns * 10.0) - 1);
            smp_phase_ns = 0.05 + 0.1 * phase_step;
        end
        watchdog_us = run_watchdog_us(test_name);
        if ($value$plusargs("watchdog_us=%f", watchdog_us)) note($sformatf("watchdog set to %0.1f us", watchdog_us));
        $display("RUN %s seed %0d: clk_core %0.3f ns, clk_smp %0.3f ns phase %0.2f ns jitter +-%0.1f ns, pclk %0.4f ns phase %0.3f ns",
                 test_name, seed, period_ns, 4.0 * period_ns, smp_phase_ns, jitter_ns, pclk_ns, pclk_phase_ns);
        clocks_ready = 1'b1;

        // resets, released apart and off every clock edge
        #(20.0 * period_ns + 3.3);
        rst_core_n = 1'b1;
        #(31.7);
        rst_smp_n = 1'b1;
        #(27.1);
        presetn = 1'b1;
        repeat (8) @(posedge pclk);
        monitors_on = 1'b1;

        run_test(test_name);
        finish_run();
    end

    function automatic int unsigned name_hash(string name);
        int unsigned hash;
        hash = 2166136261;
        for (int index = 0; index < name.len(); index++) begin
            hash = (hash ^ name[index]) * 16777619;
        end
        return hash % 100000;
    endfunction

endmodule
