// ----------------------------------------------------------------------------
// derotator_tags_miter.sv : derotator against a copy, tags held per body
// ----------------------------------------------------------------------------
// The replay tags are assumed held over each body, as sequencer_tags_check.sv
// proves of the replay sequencer.
module derotator_tags_miter (
    input  logic               clk_analysis,
    input  logic               rst_n,
    input  logic [19:0]        cfo_coarse,
    input  logic [19:0]        cfo_residual,
    input  logic               replay_valid,
    input  logic signed [11:0] replay_i,
    input  logic signed [11:0] replay_q,
    input  logic [11:0]        replay_position,
    input  logic [5:0]         replay_index,
    input  logic [1:0]         replay_kind,
    input  logic [5:0]         replay_symbol,
    input  logic               replay_pass
);

    logic [35:0] outputs_clean;
    logic [35:0] outputs_copy;

    derotator u_clean (
        .clk_analysis (clk_analysis), .rst_n (rst_n), .cfo_coarse (cfo_coarse), .cfo_residual (cfo_residual),
        .replay_valid (replay_valid), .replay_i (replay_i), .replay_q (replay_q),
        .replay_position (replay_position), .replay_index (replay_index), .replay_kind (replay_kind),
        .replay_symbol (replay_symbol), .replay_pass (replay_pass),
        .rotated_valid (outputs_clean[0]), .rotated_i (outputs_clean[13:1]), .rotated_q (outputs_clean[26:14]),
        .rotated_kind (outputs_clean[28:27]), .rotated_symbol (outputs_clean[34:29]),
        .rotated_pass (outputs_clean[35])
    );

    derotator_copy u_copy (
        .clk_analysis (clk_analysis), .rst_n (rst_n), .cfo_coarse (cfo_coarse), .cfo_residual (cfo_residual),
        .replay_valid (replay_valid), .replay_i (replay_i), .replay_q (replay_q),
        .replay_position (replay_position), .replay_index (replay_index), .replay_kind (replay_kind),
        .replay_symbol (replay_symbol), .replay_pass (replay_pass),
        .rotated_valid (outputs_copy[0]), .rotated_i (outputs_copy[13:1]), .rotated_q (outputs_copy[26:14]),
        .rotated_kind (outputs_copy[28:27]), .rotated_symbol (outputs_copy[34:29]),
        .rotated_pass (outputs_copy[35])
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
        assume (!(replay_valid && replay_index != 6'd0) || {replay_kind, replay_symbol, replay_pass} == first_tags);
        assert (outputs_clean == outputs_copy);
    end

endmodule
