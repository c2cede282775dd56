// ----------------------------------------------------------------------------
// replay_sequencer_tb.sv : unit testbench of the replay sequencer
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module replay_sequencer_tb;

    localparam int EQUALIZER_LATENCY = 8;
    localparam int DRAIN_CYCLES      = 4 + 18 + 74 + EQUALIZER_LATENCY + 8;
    localparam int TIMEOUT           = 20000;

    logic        clk_core     = 1'b0;
    logic        run_analysis = 1'b1;
    logic        clk_analysis;
    logic        rst_n        = 1'b0;
    logic [1:0]  capture_count;
    logic        capture_aborted;
    logic [11:0] capture_start;
    logic [11:0] cfg_pretrigger;
    logic [5:0]  cfg_symbols;
    logic        ltf_valid;
    logic [8:0]  ltf_peak_offset;
    logic        solve_done;
    logic [1:0]  analysis_count;
    logic        read_enable;
    logic [11:0] read_address;
    logic [23:0] bank_read_data [8];
    logic [5:0]  data_symbols;
    logic [11:0] ltf_start;
    logic        solve_request;
    logic [3:0]  end_code;
    logic        replay_valid;
    logic [11:0] replay_i;
    logic [11:0] replay_q;
    logic [11:0] replay_position;
    logic [5:0]  replay_index;
    logic [1:0]  replay_kind;
    logic [5:0]  replay_symbol;
    logic        replay_pass;

    replay_sequencer #(
        .EQUALIZER_LATENCY (EQUALIZER_LATENCY)
    ) dut (.*);

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    // The analysis branch is the core clock gated by run_analysis, which
    // changes only while the core clock is low. A stall stops it.
    always #6.25 clk_core = ~clk_core;

    assign clk_analysis = clk_core & run_analysis;

    int edge_count = 0;
    int errors     = 0;

    always @(posedge clk_analysis) edge_count++;

    // ------------------------------------------------------------------------
    // Capture banks
    // ------------------------------------------------------------------------
    // A read registered on edge t is in the bank's read capture register from
    // edge t + 3 to edge t + 4. Banks that are not read show random words.
    logic [23:0] ring [4096];
    logic        read_1_enable;
    logic        read_2_enable;
    logic [11:0] read_1_address;
    logic [11:0] read_2_address;

    always @(posedge clk_analysis) begin
        read_1_enable  <= read_enable;
        read_1_address <= read_address;
        read_2_enable  <= read_1_enable;
        read_2_address <= read_1_address;
        for (int bank = 0; bank < 8; bank++) begin
            if (read_2_enable && read_2_address[11:9] == 3'(bank)) begin
                bank_read_data[bank] <= ring[read_2_address];
            end else begin
                bank_read_data[bank] <= 24'($urandom);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Estimator
    // ------------------------------------------------------------------------
    // solve_done rises after a random time, and the edge that first sees it
    // is recorded
    int solve_wait      = 0;
    int solve_seen_edge = 0;

    always @(negedge clk_analysis) begin
        if (!solve_request) begin
            solve_done = 1'b0;
            solve_wait = 5 + $urandom_range(300);
        end else if (solve_wait > 0) begin
            solve_wait--;
        end else if (!solve_done) begin
            solve_done      = 1'b1;
            solve_seen_edge = edge_count + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Expected replay
    // ------------------------------------------------------------------------
    typedef struct {
        logic [11:0] position;
        logic [5:0]  index;
        logic [1:0]  kind;
        logic [5:0]  symbol;
        logic        pass;
    } read_t;

    read_t expected [$];
    int    expect_code;
    int    expect_symbols;
    int    expect_start;

    function automatic int bit_reverse(input int value);
        bit_reverse = 0;
        for (int bit_index = 0; bit_index < 6; bit_index++) begin
            if (value[bit_index]) bit_reverse |= 1 << (5 - bit_index);
        end
    endfunction

    task automatic push_body(input int first, input int kind, input int symbol, input int pass);
        for (int n = 0; n < 64; n++) begin
            read_t entry;
            entry.index    = 6'(bit_reverse(n));
            entry.position = 12'(first + bit_reverse(n));
            entry.kind     = 2'(kind);
            entry.symbol   = 6'(symbol);
            entry.pass     = 1'(pass);
            expected.push_back(entry);
        end
    endtask

    // outcome of an analysis, from the replay positions of the specification
    task automatic plan_analysis();
        int offset;
        int held;
        expected.delete();
        offset         = int'(cfg_pretrigger) + int'(ltf_peak_offset);
        expect_symbols = 0;
        expect_start   = 0;
        if (capture_aborted) begin
            expect_code = 3;
        end else if (!ltf_valid || offset - 127 - 4 < 0) begin
            expect_code = 1;
        end else begin
            expect_start = offset - 127;
            held = 0;
            while (held < 63 && expect_start + 128 + 16 + 80 * held - 4 + 63 <= 4095) held++;
            expect_symbols = (int'(cfg_symbols) < held) ? int'(cfg_symbols) : held;
            if (expect_symbols < 2) begin
                expect_code    = 2;
                expect_symbols = 0;
            end else begin
                expect_code = 0;
                push_body(expect_start - 4, 0, 0, 0);
                push_body(expect_start + 60, 1, 0, 0);
                for (int symbol = 0; symbol < expect_symbols; symbol++) begin
                    push_body(expect_start + 128 + 16 + 80 * symbol - 4, 2, symbol, 0);
                end
                for (int symbol = 0; symbol < expect_symbols; symbol++) begin
                    push_body(expect_start + 128 + 16 + 80 * symbol - 4, 2, symbol, 1);
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Replay checks
    // ------------------------------------------------------------------------
    int  received        = 0;
    int  last_valid_edge = 0;
    int  last_pass       = 0;
    int  request_edge    = 0;
    bit  checking        = 1'b0;
    int  pass_changes    = 0;
    int  pass_1_end_edge = 0;

    logic request_before = 1'b0;

    // a rising edge only, as the request is still high from the last analysis
    always @(negedge clk_analysis) begin
        if (checking && solve_request && !request_before) request_edge = edge_count;
        request_before = solve_request;
        if (checking && replay_valid) begin
            if (expected.size() == 0) begin
                errors++;
                $display("ERROR replay sample beyond the plan");
            end else begin
                read_t       entry;
                logic [23:0] word;
                entry = expected.pop_front();
                word  = ring[12'(capture_start + entry.position)];
                if (replay_position != entry.position || replay_index != entry.index ||
                    replay_kind != entry.kind || replay_symbol != entry.symbol ||
                    replay_pass != entry.pass) begin
                    errors++;
                    $display("ERROR read %0d tags p %0d i %0d k %0d s %0d pass %0d, expected p %0d i %0d k %0d s %0d pass %0d",
                             received, replay_position, replay_index, replay_kind, replay_symbol,
                             replay_pass, entry.position, entry.index, entry.kind, entry.symbol, entry.pass);
                end
                if ({replay_i, replay_q} != word) begin
                    errors++;
                    $display("ERROR read %0d word %h, expected %h", received, {replay_i, replay_q}, word);
                end
                // reads of one pass are contiguous
                if (received > 0 && int'(entry.pass) == last_pass && edge_count != last_valid_edge + 1) begin
                    errors++;
                    $display("ERROR read %0d gap of %0d edges inside a pass", received, edge_count - last_valid_edge - 1);
                end
                // solve_request rises with the last read of pass 1, and the
                // first read of pass 2 is one edge after solve_done is seen
                if (int'(entry.pass) != last_pass) begin
                    pass_changes++;
                    if (request_edge != pass_1_end_edge - 4) begin
                        errors++;
                        $display("ERROR solve_request at edge %0d, last pass 1 sample at %0d",
                                 request_edge, pass_1_end_edge);
                    end
                    if (solve_seen_edge == 0 || edge_count != solve_seen_edge + 5) begin
                        errors++;
                        $display("ERROR pass 2 starts at edge %0d, solve_done seen at %0d",
                                 edge_count, solve_seen_edge);
                    end
                end
                if (entry.pass == 1'b0) pass_1_end_edge = edge_count;
                last_pass       = int'(entry.pass);
                last_valid_edge = edge_count;
                received++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // One analysis
    // ------------------------------------------------------------------------
    int analyses   = 0;
    int max_cycles = 0;

    task automatic run_analysis_case(input string name, input logic aborted, input logic timing_valid,
                                     input int pretrigger, input int peak_offset, input int symbols,
                                     input bit stalls);
        int start_edge;
        int done_edge;
        int cycles;

        @(negedge clk_core);
        capture_aborted = aborted;
        ltf_valid       = timing_valid;
        cfg_pretrigger  = 12'(pretrigger);
        ltf_peak_offset = 9'(peak_offset);
        cfg_symbols     = 6'(symbols);
        capture_start   = 12'($urandom);
        plan_analysis();

        received        = 0;
        last_pass       = 0;
        solve_seen_edge = 0;
        request_edge    = 0;
        pass_changes    = 0;
        pass_1_end_edge = 0;
        checking        = 1'b1;
        start_edge      = edge_count;
        capture_count   = capture_count + 1'b1;
        rst_n           = 1'b1;

        cycles = 0;
        while (analysis_count != capture_count && cycles < TIMEOUT) begin
            @(negedge clk_core);
            cycles++;
            if (stalls && $urandom_range(99) < 3) begin
                run_analysis = 1'b0;
                repeat (1 + $urandom_range(40)) @(negedge clk_core);
                run_analysis = 1'b1;
            end
        end
        done_edge = edge_count;
        checking  = 1'b0;
        analyses++;

        if (analysis_count != capture_count) begin
            errors++;
            $display("ERROR %s: no done after %0d cycles", name, TIMEOUT);
        end
        if (int'(end_code) != expect_code) begin
            errors++;
            $display("ERROR %s: end_code %0d, expected %0d", name, end_code, expect_code);
        end
        if (int'(data_symbols) != expect_symbols) begin
            errors++;
            $display("ERROR %s: data_symbols %0d, expected %0d", name, data_symbols, expect_symbols);
        end
        if (int'(ltf_start) != expect_start) begin
            errors++;
            $display("ERROR %s: ltf_start %0d, expected %0d", name, ltf_start, expect_start);
        end
        if (expected.size() != 0) begin
            errors++;
            $display("ERROR %s: %0d planned reads not replayed", name, expected.size());
        end
        if (expect_code == 0) begin
            if (pass_changes != 1) begin
                errors++;
                $display("ERROR %s: %0d pass changes", name, pass_changes);
            end
            if (done_edge - last_valid_edge != DRAIN_CYCLES - 4) begin
                errors++;
                $display("ERROR %s: done %0d edges after the last replay sample, expected %0d",
                         name, done_edge - last_valid_edge, DRAIN_CYCLES - 4);
            end
            if (!solve_request || request_edge == 0) begin
                errors++;
                $display("ERROR %s: solve_request not raised", name);
            end
        end else if (received != 0 || solve_request) begin
            errors++;
            $display("ERROR %s: replay or solve_request without an analysis", name);
        end
        // the figure leaves out the time that the estimator takes
        if (expect_code == 0 && symbols == 48 && !stalls) begin
            cycles = done_edge - start_edge - (solve_seen_edge - request_edge - 1);
            if (cycles > max_cycles) max_cycles = cycles;
        end
        $display("code %0d symbols %2d ltf_start %4d edges %5d case %s",
                 end_code, data_symbols, ltf_start, done_edge - start_edge, name);

        // nothing happens while the counts are equal
        repeat (20) @(negedge clk_core);
        if (replay_valid || read_enable) begin
            errors++;
            $display("ERROR %s: reads after done", name);
        end
    endtask

    // ------------------------------------------------------------------------
    // Core reset in mid-replay
    // ------------------------------------------------------------------------
    // The capture writer's count returns to 0 with the same reset, so the
    // sequencer must come out idle, and the next analysis may start on the
    // first edge after the release.
    task automatic reset_in_pass_1();
        @(negedge clk_core);
        capture_aborted = 1'b0;
        ltf_valid       = 1'b1;
        cfg_pretrigger  = 12'd0;
        ltf_peak_offset = 9'd250;
        cfg_symbols     = 6'd48;
        capture_count   = capture_count + 1'b1;
        repeat (700) @(negedge clk_core);
        if (!replay_valid) begin
            errors++;
            $display("ERROR reset case: no replay under way");
        end
        rst_n         = 1'b0;
        capture_count = '0;
        @(negedge clk_core);
        if (replay_valid || read_enable || solve_request || analysis_count != 2'd0) begin
            errors++;
            $display("ERROR reset case: outputs active during reset");
        end
    endtask

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------
    initial begin
        for (int address = 0; address < 4096; address++) begin
            ring[address] = 24'($urandom);
        end
        capture_count   = '0;
        capture_aborted = 1'b0;
        capture_start   = '0;
        cfg_pretrigger  = '0;
        cfg_symbols     = '0;
        ltf_valid       = 1'b0;
        ltf_peak_offset = '0;

        repeat (3) @(negedge clk_core);
        rst_n = 1'b1;
        repeat (3) @(negedge clk_core);

        //                 name                        abort valid  D     p    symbols stalls
        run_analysis_case("48 symbols",                1'b0, 1'b1,    0,  250, 48, 1'b0);
        run_analysis_case("48 symbols with stalls",    1'b0, 1'b1,    0,  250, 48, 1'b1);
        run_analysis_case("pretrigger 256",            1'b0, 1'b1,  256,  280, 48, 1'b1);
        run_analysis_case("symbols limited by SYMBOLS", 1'b0, 1'b1, 1000, 270,  5, 1'b0);
        run_analysis_case("symbols limited by capture", 1'b0, 1'b1, 3000, 280, 48, 1'b1);
        run_analysis_case("two symbols held",          1'b0, 1'b1, 3615,  320, 48, 1'b0);
        run_analysis_case("last body ends at 4095",    1'b0, 1'b1, 3500,  419, 48, 1'b0);
        run_analysis_case("one symbol held",           1'b0, 1'b1, 3615,  330, 48, 1'b0);
        run_analysis_case("no symbol held",            1'b0, 1'b1, 3615,  511, 48, 1'b0);
        run_analysis_case("SYMBOLS is 1",              1'b0, 1'b1,  256,  280,  1, 1'b0);
        run_analysis_case("SYMBOLS is 0",              1'b0, 1'b1,  256,  280,  0, 1'b0);
        run_analysis_case("SYMBOLS is 2",              1'b0, 1'b1,  256,  280,  2, 1'b1);
        run_analysis_case("no LTF timing",             1'b0, 1'b0,  256,  280, 48, 1'b0);
        run_analysis_case("LTF before the capture",    1'b0, 1'b1,    0,  130, 48, 1'b0);
        run_analysis_case("LTF at capture index 0",    1'b0, 1'b1,    0,  131, 48, 1'b0);
        run_analysis_case("capture aborted",           1'b1, 1'b1,  256,  280, 48, 1'b0);
        reset_in_pass_1();
        run_analysis_case("first edges after reset",   1'b0, 1'b1,  100,  280, 48, 1'b0);
        for (int trial = 0; trial < 12; trial++) begin
            run_analysis_case("random", 1'($urandom_range(9) == 0), 1'($urandom_range(9) != 0),
                              $urandom_range(3615), $urandom_range(511), $urandom_range(48),
                              1'($urandom_range(1)));
        end

        $display("FIGURE replay_analysis_edges_48_symbols_without_solve %0d", max_cycles);
        if (errors == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL %0d errors", errors);
            $fatal(1);
        end
    end

endmodule
