// ----------------------------------------------------------------------------
// sequencer_tags_check.sv : replay tags held over each body
// ----------------------------------------------------------------------------
// Every valid replay sample after a body's first (index 0) carries the tags
// of that first sample, or the reset tags if none came since reset. This is
// the assumption of derotator_tags_miter.sv.
module sequencer_tags_check (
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

    // tags of the last first sample
    logic [8:0] first_tags;

    always_ff @(posedge clk_analysis or negedge rst_n) begin
        if (!rst_n) begin
            first_tags <= '0;
        end else if (replay_valid && replay_index == 6'd0) begin
            first_tags <= {replay_kind, replay_symbol, replay_pass};
        end
    end

    always_comb begin
        assert (!(replay_valid && replay_index != 6'd0) || {replay_kind, replay_symbol, replay_pass} == first_tags);
    end

endmodule
