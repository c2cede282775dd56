// ----------------------------------------------------------------------------
// fft_pass_check.sv : FFT bin tags keep pass 2 to data
// ----------------------------------------------------------------------------
// Assumed of the rotated tags in every cycle, as derotator_pass_check.sv
// proves; proved of the bin tags in every cycle, as equalizer_kind_miter.sv
// assumes of every valid bin.
module fft_pass_check (
    input  logic               clk_analysis,
    input  logic               rst_n,
    input  logic               rotated_valid,
    input  logic signed [12:0] rotated_i,
    input  logic signed [12:0] rotated_q,
    input  logic [1:0]         rotated_kind,
    input  logic [5:0]         rotated_symbol,
    input  logic               rotated_pass
);

    logic               bin_valid;
    logic signed [15:0] bin_i;
    logic signed [15:0] bin_q;
    logic [5:0]         bin_index;
    logic [1:0]         bin_kind;
    logic [5:0]         bin_symbol;
    logic               bin_pass;

    fft64 u_fft64 (
        .clk_analysis (clk_analysis), .rst_n (rst_n), .rotated_valid (rotated_valid),
        .rotated_i (rotated_i), .rotated_q (rotated_q), .rotated_kind (rotated_kind),
        .rotated_symbol (rotated_symbol), .rotated_pass (rotated_pass),
        .bin_valid (bin_valid), .bin_i (bin_i), .bin_q (bin_q), .bin_index (bin_index),
        .bin_kind (bin_kind), .bin_symbol (bin_symbol), .bin_pass (bin_pass)
    );

    always_comb begin
        assume (!rotated_pass || rotated_kind == 2'd2);
        assert (!bin_pass || bin_kind == 2'd2);
    end

endmodule
