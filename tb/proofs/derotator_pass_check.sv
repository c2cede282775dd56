// ----------------------------------------------------------------------------
// derotator_pass_check.sv : derotator output tags keep pass 2 to data
// ----------------------------------------------------------------------------
// Assumed of the replay tags in every cycle, as sequencer_pass_check.sv
// proves; proved of the rotated tags in every cycle, as fft_pass_check.sv
// assumes.
module derotator_pass_check (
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

    logic               rotated_valid;
    logic signed [12:0] rotated_i;
    logic signed [12:0] rotated_q;
    logic [1:0]         rotated_kind;
    logic [5:0]         rotated_symbol;
    logic               rotated_pass;

    derotator u_derotator (
        .clk_analysis (clk_analysis), .rst_n (rst_n), .cfo_coarse (cfo_coarse), .cfo_residual (cfo_residual),
        .replay_valid (replay_valid), .replay_i (replay_i), .replay_q (replay_q),
        .replay_position (replay_position), .replay_index (replay_index), .replay_kind (replay_kind),
        .replay_symbol (replay_symbol), .replay_pass (replay_pass),
        .rotated_valid (rotated_valid), .rotated_i (rotated_i), .rotated_q (rotated_q),
        .rotated_kind (rotated_kind), .rotated_symbol (rotated_symbol), .rotated_pass (rotated_pass)
    );

    always_comb begin
        assume (!replay_pass || replay_kind == 2'd2);
        assert (!rotated_pass || rotated_kind == 2'd2);
    end

endmodule
