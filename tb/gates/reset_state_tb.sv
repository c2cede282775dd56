// ----------------------------------------------------------------------------
// reset_state_tb.sv : no unknown control output after reset
// ----------------------------------------------------------------------------
module reset_state_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // ------------------------------------------------------------------------
    // Clocks and reset times
    // ------------------------------------------------------------------------
    // The three clocks start at unrelated phases, and each reset is released
    // between edges of its own clock, as an asynchronous release would be.
    localparam real CORE_NS        = 12.5;
    localparam real SMP_NS         = 50.0;
    localparam real PCLK_NS        = 40.0;
    localparam real SMP_PHASE_NS   = 3.1;
    localparam real PCLK_PHASE_NS  = 7.7;
    localparam real CHECK_FROM_NS  = 40.0;
    localparam real CORE_RELEASE   = 301.3;
    localparam real SMP_RELEASE    = 417.9;
    localparam real APB_RELEASE    = 523.3;

    // ------------------------------------------------------------------------
    // Ports at idle values
    // ------------------------------------------------------------------------
    logic        clk_core     = 1'b0;
    logic        clk_smp      = 1'b0;
    logic        pclk         = 1'b0;

    logic        rst_smp_n    = 1'b0;
    logic [11:0] smp_i        = '0;
    logic [11:0] smp_q        = '0;
    logic        smp_valid    = 1'b0;

    logic [31:0] rx_tdata;
    logic        rx_tvalid;
    logic        rx_tlast;
    logic        rx_tready    = 1'b1;
    logic        rx_detect;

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
    // Clock generators
    // ------------------------------------------------------------------------
    initial begin : core_clock
        forever begin
            #(CORE_NS / 2.0) clk_core = ~clk_core;
        end
    end

    initial begin : sample_clock
        #(SMP_PHASE_NS);
        forever begin
            #(SMP_NS / 2.0) clk_smp = ~clk_smp;
        end
    end

    initial begin : apb_clock
        #(PCLK_PHASE_NS);
        forever begin
            #(PCLK_NS / 2.0) pclk = ~pclk;
        end
    end

    // ------------------------------------------------------------------------
    // Control outputs
    // ------------------------------------------------------------------------
    localparam int OUTPUTS = 6;

    string output_name [OUTPUTS] = '{"rx_tvalid", "rx_tlast", "rx_detect", "apb_pready", "apb_pslverr", "apb_irq"};

    int    unknown_before [OUTPUTS];
    int    unknown_after  [OUTPUTS];
    real   first_unknown  [OUTPUTS];
    int    core_cycles    = 400;
    bit    released       = 1'b0;
    bit    checking       = 1'b0;

    function automatic logic [OUTPUTS-1:0] control_outputs();
        return {apb_irq, apb_pslverr, apb_pready, rx_detect, rx_tlast, rx_tvalid};
    endfunction

    // Every output is strobed at both edges of every clock, so a value
    // launched in any domain is seen once it has settled.
    task automatic strobe();
        logic [OUTPUTS-1:0] value;

        #0.5;
        value = control_outputs();
        for (int index = 0; index < OUTPUTS; index++) begin
            if (value[index] !== 1'b0 && value[index] !== 1'b1) begin
                if (released) unknown_after[index]++;
                else unknown_before[index]++;
                if (first_unknown[index] < 0.0) begin
                    first_unknown[index] = $realtime;
                    $display("ERROR %0.1f ns: %s is %b %s", $realtime, output_name[index], value[index],
                             released ? "after the release" : "before the release");
                end
            end
        end
    endtask

    always @(clk_core) if (checking) strobe();
    always @(clk_smp)  if (checking) strobe();
    always @(pclk)     if (checking) strobe();

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------
    initial begin : run
        int failed;

        failed = 0;
        void'($value$plusargs("cycles=%d", core_cycles));
        if (core_cycles < 100) begin
            $display("ERROR +cycles=%0d is below 100 core cycles", core_cycles);
            failed++;
        end
        for (int index = 0; index < OUTPUTS; index++) begin
            unknown_before[index] = 0;
            unknown_after[index]  = 0;
            first_unknown[index]  = -1.0;
        end
        $display("reset state: scan_mode 0, scan_en 0, resets low from 0 ns, checks from %0.1f ns", CHECK_FROM_NS);

        // resets low, then released one domain at a time
        #(CHECK_FROM_NS);
        checking = 1'b1;
        #(CORE_RELEASE - CHECK_FROM_NS);
        rst_core_n = 1'b1;
        #(SMP_RELEASE - CORE_RELEASE);
        rst_smp_n = 1'b1;
        #(APB_RELEASE - SMP_RELEASE);
        presetn  = 1'b1;
        released = 1'b1;
        $display("resets released: rst_core_n %0.1f ns, rst_smp_n %0.1f ns, presetn %0.1f ns",
                 CORE_RELEASE, SMP_RELEASE, APB_RELEASE);

        repeat (core_cycles) @(posedge clk_core);
        #(CORE_NS / 2.0);
        checking = 1'b0;

        // report
        for (int index = 0; index < OUTPUTS; index++) begin
            if (unknown_before[index] == 0 && unknown_after[index] == 0) begin
                $display("%-12s unknown before release %5d  after %5d  PASS",
                         output_name[index], unknown_before[index], unknown_after[index]);
            end else begin
                $display("%-12s unknown before release %5d  after %5d  first at %0.1f ns  FAIL",
                         output_name[index], unknown_before[index], unknown_after[index], first_unknown[index]);
                failed++;
            end
        end

        // data outputs are not control outputs, and are only reported
        $display("note: unknown bits at the end, rx_tdata %0d, apb_prdata %0d, scan_out %0d",
                 count_unknown(rx_tdata), count_unknown(apb_prdata), count_unknown({24'd0, scan_out}));

        if (failed == 0) begin
            $display("RESET STATE PASS: %0d control outputs known for %0d core cycles after release", OUTPUTS, core_cycles);
            $finish;
        end else begin
            $display("RESET STATE FAIL: %0d failed checks", failed);
            $fatal(1, "reset state failed");
        end
    end

    function automatic int count_unknown(logic [31:0] value);
        int count = 0;

        for (int bit_index = 0; bit_index < 32; bit_index++) begin
            if ($isunknown(value[bit_index])) count++;
        end
        return count;
    endfunction

endmodule
