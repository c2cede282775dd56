// ----------------------------------------------------------------------------
// sequencer_solve_check.sv : LTF 1 body well ahead of solve_request
// ----------------------------------------------------------------------------
// Replay bodies are 64 valid samples in a row from index 0, and after a
// reset solve_request rises, on the way into SOLVE, only once two more
// bodies have started after the first sample of a pass 1 LTF 1 body.
// replay_solve_check.sv assumes the first and proves that the joint
// estimator's restart comes before those two body starts.
module sequencer_solve_check (
    input  logic        clk_analysis,
    input  logic        rst_n,
    input  logic [1:0]  capture_count,
    input  logic        capture_aborted,
    input  logic [11:0] capture_start,
    input  logic [11:0] cfg_pretrigger,
    input  logic [5:0]  cfg_symbols,
    input  logic        ltf_valid,
    input  logic [8:0]  ltf_peak_offset,
    input  logic        solve_done,
    input  logic [191:0] bank_words
);

    logic [23:0] bank_read_data [8];

    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
        assign bank_read_data[bank] = bank_words[24*bank +: 24];
    end


    logic [1:0]  analysis_count;
    logic        read_enable;
    logic [11:0] read_address;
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

    replay_sequencer u_sequencer (
        .clk_analysis (clk_analysis), .rst_n (rst_n), .capture_count (capture_count),
        .capture_aborted (capture_aborted), .capture_start (capture_start), .cfg_pretrigger (cfg_pretrigger),
        .cfg_symbols (cfg_symbols), .ltf_valid (ltf_valid), .ltf_peak_offset (ltf_peak_offset),
        .solve_done (solve_done), .analysis_count (analysis_count), .read_enable (read_enable),
        .read_address (read_address), .bank_read_data (bank_read_data), .data_symbols (data_symbols),
        .ltf_start (ltf_start), .solve_request (solve_request), .end_code (end_code),
        .replay_valid (replay_valid), .replay_i (replay_i), .replay_q (replay_q),
        .replay_position (replay_position), .replay_index (replay_index), .replay_kind (replay_kind),
        .replay_symbol (replay_symbol), .replay_pass (replay_pass)
    );

    // body runs
    logic [5:0] body_left;

    always_ff @(posedge clk_analysis or negedge rst_n) begin
        if (!rst_n) begin
            body_left <= '0;
        end else if (replay_valid && replay_index == 6'd0) begin
            body_left <= 6'd63;
        end else if (body_left != 6'd0) begin
            body_left <= body_left - 6'd1;
        end
    end

    // body starts since the first LTF 1 sample of pass 1, held at 2
    logic       ltf1_seen;
    logic [1:0] later_starts;

    always_ff @(posedge clk_analysis or negedge rst_n) begin
        if (!rst_n) begin
            ltf1_seen    <= 1'b0;
            later_starts <= '0;
        end else if (!ltf1_seen) begin
            ltf1_seen <= replay_valid && replay_index == 6'd0 && replay_kind == 2'd0 && !replay_pass;
        end else if (replay_valid && replay_index == 6'd0 && later_starts != 2'd2) begin
            later_starts <= later_starts + 2'd1;
        end
    end

    always_comb begin
        assert (body_left == 6'd0 || (replay_valid && replay_index != 6'd0));
        assert (!replay_valid || body_left != 6'd0 || replay_index == 6'd0);
        assert (!solve_request || (ltf1_seen && later_starts == 2'd2));
    end

endmodule
