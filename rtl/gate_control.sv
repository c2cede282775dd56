// ----------------------------------------------------------------------------
// gate_control.sv : clock gate enables and branch activity flags
// ----------------------------------------------------------------------------
module gate_control (
    input  logic       clk_free,
    input  logic       rst_n,
    input  logic       sample_request,
    input  logic [1:0] detect_count,
    input  logic [1:0] matched_detect_count,
    input  logic [1:0] ltf_done_count,
    input  logic       write_active,
    input  logic [2:0] write_bank,
    input  logic [1:0] capture_count,
    input  logic [1:0] analysis_count,
    input  logic       stall,
    input  logic       store_read_request,
    input  logic       store_read_ack,
    output logic       sample_enable,
    output logic       detector_enable,
    output logic       detector_second,
    output logic       mf_enable,
    output logic [7:0] bank_enable,
    output logic       analysis_enable,
    output logic       store_enable,
    output logic       capture_pending,
    output logic       analysis_active,
    output logic       rx_detect
);

    // ------------------------------------------------------------------------
    // Bank write edges
    // ------------------------------------------------------------------------
    // The writer's outputs change on a sample edge. The cycle after it opens
    // the bank's gate for two edges: the first loads the bank's input
    // registers, the second lets the macro take them.
    logic       after_sample_edge;
    logic [7:0] write_first_edge;
    logic [7:0] write_second_edge;

    always_comb begin
        for (int bank = 0; bank < 8; bank++) begin
            write_first_edge[bank] = after_sample_edge & write_active & (write_bank == 3'(bank));
        end
    end

    // ------------------------------------------------------------------------
    // Detector edges
    // ------------------------------------------------------------------------
    // The detector gate passes the second and third core edges after each
    // sample edge. Sample edges are at least four cycles apart, so both come
    // before the next one.
    logic detector_first;

    // ------------------------------------------------------------------------
    // Analysis, store and matched filter activity
    // ------------------------------------------------------------------------
    // The stall is already a register of stream_out, so it enters the gate
    // enables directly and the gates close on the edge after it is set.
    logic analysis_running;
    logic store_read_pending;

    assign capture_pending    = capture_count != analysis_count;
    assign analysis_running   = capture_pending & ~stall;
    assign store_read_pending = store_read_request != store_read_ack;

    // ------------------------------------------------------------------------
    // Enable registers
    // ------------------------------------------------------------------------
    logic [1:0] detect_seen;

    always_ff @(posedge clk_free or negedge rst_n) begin
        if (!rst_n) begin
            sample_enable     <= 1'b0;
            after_sample_edge <= 1'b0;
            detector_first    <= 1'b0;
            detector_second   <= 1'b0;
            detector_enable   <= 1'b0;
            write_second_edge <= '0;
            bank_enable       <= '0;
            mf_enable         <= 1'b0;
            analysis_enable   <= 1'b0;
            store_enable      <= 1'b0;
            analysis_active   <= 1'b0;
            detect_seen       <= '0;
            rx_detect         <= 1'b0;
        end else begin
            sample_enable     <= sample_request;
            after_sample_edge <= sample_enable;
            detector_first    <= after_sample_edge;
            detector_second   <= detector_first;
            detector_enable   <= after_sample_edge | detector_first;
            write_second_edge <= write_first_edge;
            bank_enable       <= write_first_edge | write_second_edge | {8{analysis_running}};
            mf_enable         <= matched_detect_count != ltf_done_count;
            analysis_enable   <= analysis_running;
            store_enable      <= analysis_running | store_read_pending;
            analysis_active   <= capture_pending;
            detect_seen       <= detect_count;
            rx_detect         <= detect_count != detect_seen;
        end
    end

endmodule
