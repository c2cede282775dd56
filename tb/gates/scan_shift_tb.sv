// ----------------------------------------------------------------------------
// scan_shift_tb.sv : shift test of the eight scan chains
// ----------------------------------------------------------------------------
module scan_shift_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int  CHAINS      = 8;
    localparam real PERIOD_NS   = 50.0;
    localparam int  MIN_OVERLAP = 32;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------
    logic        tester_clock = 1'b0;

    logic        rst_smp_n    = 1'b1;
    logic [11:0] smp_i        = '0;
    logic [11:0] smp_q        = '0;
    logic        smp_valid    = 1'b0;

    logic [31:0] rx_tdata;
    logic        rx_tvalid;
    logic        rx_tlast;
    logic        rx_tready    = 1'b0;
    logic        rx_detect;

    logic        presetn      = 1'b1;
    logic        apb_psel     = 1'b0;
    logic        apb_penable  = 1'b0;
    logic        apb_pwrite   = 1'b0;
    logic [11:0] apb_paddr    = '0;
    logic [31:0] apb_pwdata   = '0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic        apb_irq;

    logic        rst_core_n   = 1'b1;
    logic        scan_mode    = 1'b1;
    logic        scan_en      = 1'b1;
    logic [7:0]  scan_in      = '0;
    logic [7:0]  scan_out;

    // one tester clock on all three clock ports
    rxm dut (
        .clk_smp     (tester_clock),
        .rst_smp_n   (rst_smp_n),
        .smp_i       (smp_i),
        .smp_q       (smp_q),
        .smp_valid   (smp_valid),
        .rx_tdata    (rx_tdata),
        .rx_tvalid   (rx_tvalid),
        .rx_tlast    (rx_tlast),
        .rx_tready   (rx_tready),
        .rx_detect   (rx_detect),
        .pclk        (tester_clock),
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
        .clk_core    (tester_clock),
        .rst_core_n  (rst_core_n),
        .scan_mode   (scan_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // ------------------------------------------------------------------------
    // Chain lengths and run length
    // ------------------------------------------------------------------------
    int          chain_length [CHAINS];
    int          margin       = 100;
    int unsigned seed         = 1;
    int          cycles       = 0;
    int          input_errors = 0;

    function automatic void read_options();
        string name;
        int    longest = 0;

        for (int chain = 0; chain < CHAINS; chain++) begin
            name = $sformatf("chain%0d_length=%%d", chain);
            if (!$value$plusargs(name, chain_length[chain])) begin
                $display("ERROR chain %0d: no length given (+chain%0d_length)", chain, chain);
                chain_length[chain] = 0;
                input_errors++;
            end else if (chain_length[chain] < 1) begin
                $display("ERROR chain %0d: length %0d is not positive", chain, chain_length[chain]);
                input_errors++;
            end
            if (chain_length[chain] > longest) longest = chain_length[chain];
        end
        void'($value$plusargs("margin=%d", margin));
        void'($value$plusargs("seed=%d", seed));
        if (margin < MIN_OVERLAP) begin
            $display("ERROR margin %0d is below %0d cycles", margin, MIN_OVERLAP);
            input_errors++;
        end
        cycles = longest + margin;
    endfunction

    // ------------------------------------------------------------------------
    // Pseudo-random scan data
    // ------------------------------------------------------------------------
    // Each chain gets its own xorshift sequence, so a swapped or merged chain
    // shows as a mismatch even between chains of equal length.
    logic [31:0] state [CHAINS];

    function automatic logic [31:0] next_state(logic [31:0] value);
        value ^= value << 13;
        value ^= value >> 17;
        value ^= value << 5;
        return value;
    endfunction

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------
    // Cycle c runs from rising edge c to rising edge c + 1. At each falling
    // edge scan_out is strobed and then scan_in is changed, so a chain of
    // length L gives out[c + L] = in[c].
    logic [7:0] in_history  [];
    logic [7:0] out_history [];

    initial begin : shift
        read_options();
        in_history  = new[cycles];
        out_history = new[cycles];
        for (int chain = 0; chain < CHAINS; chain++) begin
            state[chain] = next_state(32'h9e37_79b9 * (chain + 1) + seed);
        end
        $display("scan shift: %0d cycles of %0.1f ns, margin %0d, seed %0d", cycles, PERIOD_NS, margin, seed);

        fork
            forever begin
                #(PERIOD_NS / 2.0) tester_clock = ~tester_clock;
            end
        join_none

        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(posedge tester_clock);
            @(negedge tester_clock);
            out_history[cycle] = scan_out;
            for (int chain = 0; chain < CHAINS; chain++) begin
                state[chain]             = next_state(state[chain]);
                in_history[cycle][chain] = state[chain][16];
            end
            scan_in = in_history[cycle];
        end

        check_chains();
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    // The measured delay is the one lag at which every later output bit is
    // known and equal to the input bit that many cycles earlier.
    function automatic int measure_delay(int chain);
        int found = -1;
        bit match;

        for (int lag = 1; lag <= cycles - MIN_OVERLAP; lag++) begin
            match = 1'b1;
            for (int cycle = 0; cycle + lag < cycles && match; cycle++) begin
                if (out_history[cycle + lag][chain] !== in_history[cycle][chain]) match = 1'b0;
            end
            if (match) begin
                if (found >= 0) return -2;
                found = lag;
            end
        end
        return found;
    endfunction

    task automatic check_chains();
        int failed_chains = 0;
        int length;
        int measured;
        int mismatches;
        int unknowns;
        int compared;
        string measured_text;

        for (int chain = 0; chain < CHAINS; chain++) begin
            length     = chain_length[chain];
            mismatches = 0;
            unknowns   = 0;
            compared   = 0;

            // output bits after the fill
            if (length > 0) begin
                for (int cycle = length; cycle < cycles; cycle++) begin
                    if ($isunknown(out_history[cycle][chain])) begin
                        unknowns++;
                    end else if (out_history[cycle][chain] !== in_history[cycle - length][chain]) begin
                        mismatches++;
                    end
                    compared++;
                end
            end

            measured = measure_delay(chain);
            if (measured == -1) measured_text = "none";
            else if (measured == -2) measured_text = "ambiguous";
            else measured_text = $sformatf("%0d", measured);

            if (length > 0 && mismatches == 0 && unknowns == 0 && measured == length && compared >= MIN_OVERLAP) begin
                $display("chain %0d  length %5d  measured %5s  compared %5d  mismatches %4d  unknown %4d  PASS",
                         chain, length, measured_text, compared, mismatches, unknowns);
            end else begin
                $display("chain %0d  length %5d  measured %5s  compared %5d  mismatches %4d  unknown %4d  FAIL",
                         chain, length, measured_text, compared, mismatches, unknowns);
                failed_chains++;
            end
        end

        if (failed_chains == 0 && input_errors == 0) begin
            $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
            $finish;
        end else begin
            $display("SCAN SHIFT FAIL: %0d of %0d chains failed, %0d input errors", failed_chains, CHAINS, input_errors);
            $fatal(1, "scan shift failed");
        end
    endtask

endmodule
