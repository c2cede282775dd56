// ----------------------------------------------------------------------------
// apb_saved_miter.sv : apb_regs_core against a copy, same inputs
// ----------------------------------------------------------------------------
module apb_saved_miter (
    input  logic        clk_free,
    input  logic        rst_n,
    input  logic        request,
    input  logic        request_store,
    input  logic [7:0]  held_store_address,
    input  logic [7:0]  held_threshold,
    input  logic [7:0]  held_hold,
    input  logic [19:0] held_power_min,
    input  logic [11:0] held_pretrigger,
    input  logic [5:0]  held_symbols,
    input  logic [1:0]  held_modulation,
    input  logic [15:0] held_ltf_min,
    input  logic        done_seen,
    input  logic        alive_seen,
    input  logic [1:0]  writer_state,
    input  logic        capture_pending,
    input  logic        analysis_active,
    input  logic        sample_reset_active,
    input  logic        store_read_ack
);

    logic [105:0] outputs_clean;
    logic [105:0] outputs_copy;

    apb_regs_core u_clean (
        .clk_free (clk_free), .rst_n (rst_n), .request (request), .request_store (request_store),
        .held_store_address (held_store_address), .held_threshold (held_threshold), .held_hold (held_hold),
        .held_power_min (held_power_min), .held_pretrigger (held_pretrigger), .held_symbols (held_symbols),
        .held_modulation (held_modulation), .held_ltf_min (held_ltf_min), .done_seen (done_seen), .alive_seen (alive_seen),
        .answer (outputs_clean[0]), .answer_refused (outputs_clean[1]), .core_alive (outputs_clean[2]),
        .state_code (outputs_clean[5:3]), .arm_waiting (outputs_clean[6]), .done_level (outputs_clean[7]),
        .cfg_threshold (outputs_clean[15:8]), .cfg_hold (outputs_clean[23:16]),
        .cfg_power_min (outputs_clean[43:24]), .cfg_pretrigger (outputs_clean[55:44]),
        .cfg_symbols (outputs_clean[61:56]), .cfg_modulation (outputs_clean[63:62]),
        .cfg_ltf_min (outputs_clean[79:64]), .arm_count (outputs_clean[81:80]),
        .writer_state (writer_state), .capture_pending (capture_pending), .analysis_active (analysis_active),
        .sample_reset_active (sample_reset_active), .sample_reset_flag (outputs_clean[82]),
        .store_read_request (outputs_clean[83]), .store_read_address (outputs_clean[91:84]),
        .store_read_ack (store_read_ack)
    );

    apb_regs_core_copy u_copy (
        .clk_free (clk_free), .rst_n (rst_n), .request (request), .request_store (request_store),
        .held_store_address (held_store_address), .held_threshold (held_threshold), .held_hold (held_hold),
        .held_power_min (held_power_min), .held_pretrigger (held_pretrigger), .held_symbols (held_symbols),
        .held_modulation (held_modulation), .held_ltf_min (held_ltf_min), .done_seen (done_seen), .alive_seen (alive_seen),
        .answer (outputs_copy[0]), .answer_refused (outputs_copy[1]), .core_alive (outputs_copy[2]),
        .state_code (outputs_copy[5:3]), .arm_waiting (outputs_copy[6]), .done_level (outputs_copy[7]),
        .cfg_threshold (outputs_copy[15:8]), .cfg_hold (outputs_copy[23:16]),
        .cfg_power_min (outputs_copy[43:24]), .cfg_pretrigger (outputs_copy[55:44]),
        .cfg_symbols (outputs_copy[61:56]), .cfg_modulation (outputs_copy[63:62]),
        .cfg_ltf_min (outputs_copy[79:64]), .arm_count (outputs_copy[81:80]),
        .writer_state (writer_state), .capture_pending (capture_pending), .analysis_active (analysis_active),
        .sample_reset_active (sample_reset_active), .sample_reset_flag (outputs_copy[82]),
        .store_read_request (outputs_copy[83]), .store_read_address (outputs_copy[91:84]),
        .store_read_ack (store_read_ack)
    );

    assign outputs_clean[105:92] = '0;
    assign outputs_copy[105:92]  = '0;

    always_comb begin
        assert (outputs_clean == outputs_copy);
    end

endmodule
