// ----------------------------------------------------------------------------
// capture_read_miter.sv : capture banks and replay against a copy
// ----------------------------------------------------------------------------
// Each side is the replay sequencer with its eight capture banks, connected
// as in rxm on one clock. The macros' read data is free (sram_cut.sv). Both
// sides write the same words, which the proof asserts, so the macros hold the
// same contents, and reads of one address on one edge are assumed to return
// the same data. The replay words are compared on valid samples only: in
// other cycles the copy's bank 5 can show a word of its extra reads.
module capture_read_miter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [1:0]  capture_count,
    input  logic        capture_aborted,
    input  logic [11:0] capture_start,
    input  logic [11:0] cfg_pretrigger,
    input  logic [5:0]  cfg_symbols,
    input  logic        ltf_valid,
    input  logic [8:0]  ltf_peak_offset,
    input  logic        solve_done,
    input  logic        write_active,
    input  logic [2:0]  write_bank,
    input  logic [8:0]  write_addr,
    input  logic [23:0] write_data
);

    // ------------------------------------------------------------------------
    // Sequencers
    // ------------------------------------------------------------------------
    logic        read_enable_clean, read_enable_copy;
    logic [11:0] read_address_clean, read_address_copy;
    logic [23:0] bank_data_clean [8];
    logic [23:0] bank_data_copy [8];
    logic [72:0] outputs_clean, outputs_copy;
    logic [23:0] replay_clean, replay_copy;

    replay_sequencer u_clean (
        .clk_analysis (clk), .rst_n (rst_n), .capture_count (capture_count),
        .capture_aborted (capture_aborted), .capture_start (capture_start), .cfg_pretrigger (cfg_pretrigger),
        .cfg_symbols (cfg_symbols), .ltf_valid (ltf_valid), .ltf_peak_offset (ltf_peak_offset),
        .solve_done (solve_done), .analysis_count (outputs_clean[1:0]), .read_enable (read_enable_clean),
        .read_address (read_address_clean), .bank_read_data (bank_data_clean),
        .data_symbols (outputs_clean[7:2]), .ltf_start (outputs_clean[19:8]),
        .solve_request (outputs_clean[20]), .end_code (outputs_clean[24:21]),
        .replay_valid (outputs_clean[25]), .replay_i (replay_clean[23:12]), .replay_q (replay_clean[11:0]),
        .replay_position (outputs_clean[37:26]), .replay_index (outputs_clean[43:38]),
        .replay_kind (outputs_clean[45:44]), .replay_symbol (outputs_clean[51:46]),
        .replay_pass (outputs_clean[52])
    );

    replay_sequencer u_copy (
        .clk_analysis (clk), .rst_n (rst_n), .capture_count (capture_count),
        .capture_aborted (capture_aborted), .capture_start (capture_start), .cfg_pretrigger (cfg_pretrigger),
        .cfg_symbols (cfg_symbols), .ltf_valid (ltf_valid), .ltf_peak_offset (ltf_peak_offset),
        .solve_done (solve_done), .analysis_count (outputs_copy[1:0]), .read_enable (read_enable_copy),
        .read_address (read_address_copy), .bank_read_data (bank_data_copy),
        .data_symbols (outputs_copy[7:2]), .ltf_start (outputs_copy[19:8]),
        .solve_request (outputs_copy[20]), .end_code (outputs_copy[24:21]),
        .replay_valid (outputs_copy[25]), .replay_i (replay_copy[23:12]), .replay_q (replay_copy[11:0]),
        .replay_position (outputs_copy[37:26]), .replay_index (outputs_copy[43:38]),
        .replay_kind (outputs_copy[45:44]), .replay_symbol (outputs_copy[51:46]),
        .replay_pass (outputs_copy[52])
    );

    assign outputs_clean[72:53] = {read_enable_clean, read_address_clean, 7'd0};
    assign outputs_copy[72:53]  = {read_enable_copy, read_address_copy, 7'd0};

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------
    logic [7:0] writes_match;
    logic [7:0] reads_match;

    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
        capture_bank #(.BANK (bank)) u_clean (
            .clk_bank (clk), .rst_n (rst_n), .write_active (write_active), .write_bank (write_bank),
            .write_addr (write_addr), .write_data (write_data), .read_enable (read_enable_clean),
            .read_address (read_address_clean), .bank_read_data (bank_data_clean[bank])
        );

        capture_bank_copy #(.BANK (bank)) u_copy (
            .clk_bank (clk), .rst_n (rst_n), .write_active (write_active), .write_bank (write_bank),
            .write_addr (write_addr), .write_data (write_data), .read_enable (read_enable_copy),
            .read_address (read_address_copy), .bank_read_data (bank_data_copy[bank])
        );

        // macro address of the last edge
        logic [8:0] taken_clean;
        logic [8:0] taken_copy;
        logic       write_clean;
        logic       write_copy;

        always_ff @(posedge clk) begin
            taken_clean <= u_clean.addr_inv;
            taken_copy  <= u_copy.addr_inv;
        end

        assign write_clean = !u_clean.chip_select_n && !u_clean.write_enable_n;
        assign write_copy  = !u_copy.chip_select_n && !u_copy.write_enable_n;

        assign writes_match[bank] = (write_clean == write_copy)
                                 && (!write_clean || ((u_clean.addr_inv == u_copy.addr_inv)
                                                      && (u_clean.data_in == u_copy.data_in)));
        assign reads_match[bank] = !(u_clean.read_taken && u_copy.read_taken && taken_clean == taken_copy)
                                || (u_clean.macro_read_data == u_copy.macro_read_data);
    end

    always_comb begin
        assume (&reads_match);
        assert (&writes_match);
        assert (outputs_clean == outputs_copy);
        assert (!outputs_clean[25] || replay_clean == replay_copy);
    end

endmodule
