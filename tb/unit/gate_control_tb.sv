// ----------------------------------------------------------------------------
// gate_control_tb.sv : unit testbench of the clock gate enables
// ----------------------------------------------------------------------------
module gate_control_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real CORE_PERIOD = 12.5;
    localparam int  CYCLES      = 60000;

    // ------------------------------------------------------------------------
    // Clock, device and gates
    // ------------------------------------------------------------------------
    logic       clk_core           = 1'b0;
    logic       rst_n              = 1'b1;
    logic       sample_request     = 1'b0;
    logic [1:0] detect_count       = '0;
    logic [1:0] matched_count      = '0;
    logic [1:0] ltf_done_count     = '0;
    logic       write_active       = 1'b0;
    logic [2:0] write_bank         = '0;
    logic [1:0] capture_count      = '0;
    logic [1:0] analysis_count     = '0;
    logic       stall              = 1'b0;
    logic       store_read_request = 1'b0;
    logic       store_read_ack     = 1'b0;
    logic       sample_enable;
    logic       detector_enable;
    logic       detector_second;
    logic       mf_enable;
    logic [7:0] bank_enable;
    logic       analysis_enable;
    logic       store_enable;
    logic       analysis_active;
    logic       rx_detect;

    always #(CORE_PERIOD / 2.0) clk_core = !clk_core;

    gate_control dut (
        .clk_free             (clk_core),
        .rst_n                (rst_n),
        .sample_request       (sample_request),
        .detect_count         (detect_count),
        .matched_detect_count (matched_count),
        .ltf_done_count       (ltf_done_count),
        .write_active         (write_active),
        .write_bank           (write_bank),
        .capture_count        (capture_count),
        .analysis_count       (analysis_count),
        .stall                (stall),
        .store_read_request   (store_read_request),
        .store_read_ack       (store_read_ack),
        .sample_enable        (sample_enable),
        .detector_enable      (detector_enable),
        .detector_second      (detector_second),
        .mf_enable            (mf_enable),
        .bank_enable          (bank_enable),
        .analysis_enable      (analysis_enable),
        .store_enable         (store_enable),
        .analysis_active      (analysis_active),
        .rx_detect            (rx_detect)
    );

    logic       clk_sample;
    logic       clk_detector;
    logic       clk_mf;
    logic [7:0] clk_bank;
    logic       clk_analysis;
    logic       clk_store;

    clock_gate u_sample_gate (
        .clk         (clk_core),
        .enable      (sample_enable),
        .test_enable (1'b0),
        .gated_clk   (clk_sample)
    );

    clock_gate u_detector_gate (
        .clk         (clk_core),
        .enable      (detector_enable),
        .test_enable (1'b0),
        .gated_clk   (clk_detector)
    );

    clock_gate u_mf_gate (
        .clk         (clk_core),
        .enable      (mf_enable),
        .test_enable (1'b0),
        .gated_clk   (clk_mf)
    );

    clock_gate u_analysis_gate (
        .clk         (clk_core),
        .enable      (analysis_enable),
        .test_enable (1'b0),
        .gated_clk   (clk_analysis)
    );

    clock_gate u_store_gate (
        .clk         (clk_core),
        .enable      (store_enable),
        .test_enable (1'b0),
        .gated_clk   (clk_store)
    );

    for (genvar bank = 0; bank < 8; bank++) begin : g_bank_gate
        clock_gate u_gate (
            .clk         (clk_core),
            .enable      (bank_enable[bank]),
            .test_enable (1'b0),
            .gated_clk   (clk_bank[bank])
        );
    end

    // ------------------------------------------------------------------------
    // Edge bookkeeping, edge k is the k-th rising edge of clk_core
    // ------------------------------------------------------------------------
    int edge_index = 0;
    int sample_edge_at    = -100;
    bit sample_edge_write = 1'b0;
    int sample_edge_bank  = 0;

    // inputs as they stood before each edge
    bit         request_before [$];
    bit         running_before [$];
    bit         pending_before [$];
    bit         store_before   [$];
    bit         detect_before  [$];
    logic [1:0] count_before   [$];
    logic [1:0] detect_seen_before [$];
    logic [1:0] done_before    [$];

    int  error_count   = 0;
    int  bank_edges    = 0;
    int  sample_edges  = 0;
    int  detector_edges = 0;
    int  analysis_edges = 0;
    int  strobes       = 0;
    bit  seen_sample, seen_detector, seen_mf, seen_analysis, seen_store;
    logic [7:0] seen_bank;

    task automatic error(input string message);
        error_count++;
        if (error_count < 20) begin
            $display("ERROR edge %0d %s", edge_index, message);
        end
    endtask

    always @(posedge clk_sample)   seen_sample   = 1'b1;
    always @(posedge clk_detector) seen_detector = 1'b1;
    always @(posedge clk_mf)       seen_mf       = 1'b1;
    always @(posedge clk_analysis) seen_analysis = 1'b1;
    always @(posedge clk_store)    seen_store    = 1'b1;
    for (genvar bank = 0; bank < 8; bank++) begin : g_seen
        always @(posedge clk_bank[bank]) seen_bank[bank] = 1'b1;
    end

    // An enable registered on edge k passes edge k+1, so the edges that pass
    // at edge k follow the inputs that stood before edge k-1.
    always @(posedge clk_core) begin
        bit   expect_sample;
        bit   expect_detector;
        bit   expect_second;
        bit   expect_mf;
        bit   expect_analysis;
        bit   expect_store;
        bit   expect_strobe;
        logic [7:0] expect_bank;

        edge_index++;
        seen_sample   = 1'b0;
        seen_detector = 1'b0;
        seen_mf       = 1'b0;
        seen_analysis = 1'b0;
        seen_store    = 1'b0;
        seen_bank     = '0;
        expect_strobe = (detect_before.size() > 1) && detect_before[$ - 1];
        if (rx_detect !== expect_strobe && edge_index > 8) begin
            error("rx_detect strobe");
        end
        if (rx_detect) begin
            strobes++;
        end
        #1;
        if (edge_index > 8) begin
            expect_sample   = request_before[$ - 1];
            expect_detector = (edge_index - sample_edge_at == 2) || (edge_index - sample_edge_at == 3);
            expect_second   = edge_index - sample_edge_at == 2;
            expect_mf       = count_before[$ - 1] != done_before[$ - 1];
            expect_analysis = running_before[$ - 1];
            expect_store    = running_before[$ - 1] | store_before[$ - 1];
            expect_bank     = {8{running_before[$ - 1]}};
            if (sample_edge_write && (edge_index - sample_edge_at == 2 || edge_index - sample_edge_at == 3)) begin
                expect_bank[sample_edge_bank] = 1'b1;
            end
            if (seen_sample !== expect_sample)     error("sample edge");
            if (seen_detector !== expect_detector) error("detector edge");
            if (detector_second !== expect_second) error("detector_second");
            if (seen_mf !== expect_mf)             error("matched filter edge");
            if (seen_analysis !== expect_analysis) error("analysis edge");
            if (seen_store !== expect_store)       error("store edge");
            if (seen_bank !== expect_bank)         error($sformatf("bank edges %b, expected %b", seen_bank, expect_bank));
            if (analysis_active !== pending_before[$]) error("analysis_active");
        end
        if (seen_sample && edge_index > 8) begin
            sample_edges++;
        end
        if (seen_detector && edge_index > 8) begin
            detector_edges++;
        end
        if (seen_analysis) begin
            analysis_edges++;
        end
        bank_edges += $countones(seen_bank);
    end

    // ------------------------------------------------------------------------
    // Random stimulus, changed between edges
    // ------------------------------------------------------------------------
    // Each input changes only where its source unit would change it, so the
    // protocols around the gates hold. The detect count changes after the
    // detector's second edge, and its copy for the matched filter follows it
    // on sample edges.
    always @(negedge clk_core) begin
        if (seen_detector && edge_index - sample_edge_at == 3 && $urandom_range(20) == 0) begin
            detect_count = detect_count + 2'd1;
        end

        // the writer's outputs change on sample edges only
        if (seen_sample) begin
            sample_edge_at    = edge_index;
            write_active      = $urandom_range(3) != 0;
            write_bank        = 3'($urandom);
            sample_edge_write = write_active;
            sample_edge_bank  = int'(write_bank);
            if ($urandom_range(1) == 0) begin
                matched_count = detect_count;
            end
            if ($urandom_range(300) == 0 && capture_count == analysis_count) begin
                capture_count = capture_count + 2'd1;
            end
        end
        sample_request = !sample_enable && (edge_index - sample_edge_at >= 2) && ($urandom_range(3) != 0);
        if (seen_mf && $urandom_range(30) == 0) begin
            ltf_done_count = matched_count;
        end
        if (seen_analysis && capture_count != analysis_count && $urandom_range(200) == 0) begin
            analysis_count = capture_count;
        end
        stall = (capture_count != analysis_count) && ($urandom_range(5) == 0);
        if ($urandom_range(50) == 0) begin
            store_read_request = !store_read_request;
        end
        if (seen_store && $urandom_range(3) == 0) begin
            store_read_ack = store_read_request;
        end

        request_before.push_back(sample_request);
        running_before.push_back((capture_count != analysis_count) && !stall);
        pending_before.push_back(capture_count != analysis_count);
        store_before.push_back(store_read_request != store_read_ack);
        detect_before.push_back((detect_seen_before.size() > 0) && (detect_count != detect_seen_before[$]));
        detect_seen_before.push_back(detect_count);
        count_before.push_back(matched_count);
        done_before.push_back(ltf_done_count);
    end

    initial begin
        repeat (3) @(posedge clk_core);
        rst_n = 1'b0;
        repeat (3) @(posedge clk_core);
        if (sample_enable || detector_enable || detector_second || mf_enable || bank_enable != 0
                || analysis_enable || store_enable || analysis_active || rx_detect) begin
            error("enables not low in reset");
        end
        rst_n = 1'b1;
        repeat (CYCLES) @(posedge clk_core);
        $display("INFO %0d sample edges, %0d detector edges, %0d bank edges, %0d analysis edges, %0d detect strobes",
                 sample_edges, detector_edges, bank_edges, analysis_edges, strobes);
        // the last sample edge can still be short of its detector edges
        if (detector_edges > 2 * sample_edges || detector_edges < 2 * sample_edges - 2) begin
            error("detector edges are not two a sample edge");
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
