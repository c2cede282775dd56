// ----------------------------------------------------------------------------
// equalizer_kind_sides.sv : equalizer and its copy, pass 2 bins are data
// ----------------------------------------------------------------------------
// Every valid pass 2 bin is taken to be a data bin, as fft_pass_check.sv
// proves of the FFT's bin tags. The kind is forced to data on those bins,
// which gives exactly the input sequences that meet that property.
module equalizer_kind_clean (
    input  logic        clk_analysis,
    input  logic        rst_n,
    input  logic        bin_valid,
    input  logic [15:0] bin_i,
    input  logic [15:0] bin_q,
    input  logic [5:0]  bin_index,
    input  logic [1:0]  bin_kind,
    input  logic [5:0]  bin_symbol,
    input  logic        bin_pass,
    input  logic [19:0] phase_common,
    input  logic [19:0] timing_slope,
    input  logic [31:0] sfo_slope,
    input  logic [4:0]  recip_exp,
    input  logic [1:0]  cfg_modulation,
    input  logic [31:0] equalizer_read_data,
    output logic [90:0] outputs
);

    logic [1:0] data_kind;

    assign data_kind = (bin_valid && bin_pass) ? 2'd2 : bin_kind;

    equalizer u_equalizer (
        .clk_analysis (clk_analysis), .rst_n (rst_n), .bin_valid (bin_valid), .bin_i (bin_i), .bin_q (bin_q),
        .bin_index (bin_index), .bin_kind (data_kind), .bin_symbol (bin_symbol), .bin_pass (bin_pass),
        .phase_common (phase_common), .timing_slope (timing_slope), .sfo_slope (sfo_slope),
        .recip_exp (recip_exp), .cfg_modulation (cfg_modulation),
        .equalizer_read_enable (outputs[0]), .equalizer_read_address (outputs[8:1]),
        .equalizer_read_data (equalizer_read_data),
        .point_valid (outputs[9]), .point_data (outputs[41:10]), .point_last (outputs[42]),
        .evm_sum (outputs[74:43]), .evm_count (outputs[90:75])
    );

endmodule

module equalizer_kind_copy (
    input  logic        clk_analysis,
    input  logic        rst_n,
    input  logic        bin_valid,
    input  logic [15:0] bin_i,
    input  logic [15:0] bin_q,
    input  logic [5:0]  bin_index,
    input  logic [1:0]  bin_kind,
    input  logic [5:0]  bin_symbol,
    input  logic        bin_pass,
    input  logic [19:0] phase_common,
    input  logic [19:0] timing_slope,
    input  logic [31:0] sfo_slope,
    input  logic [4:0]  recip_exp,
    input  logic [1:0]  cfg_modulation,
    input  logic [31:0] equalizer_read_data,
    output logic [90:0] outputs
);

    logic [1:0] data_kind;

    assign data_kind = (bin_valid && bin_pass) ? 2'd2 : bin_kind;

    equalizer_copy u_equalizer (
        .clk_analysis (clk_analysis), .rst_n (rst_n), .bin_valid (bin_valid), .bin_i (bin_i), .bin_q (bin_q),
        .bin_index (bin_index), .bin_kind (data_kind), .bin_symbol (bin_symbol), .bin_pass (bin_pass),
        .phase_common (phase_common), .timing_slope (timing_slope), .sfo_slope (sfo_slope),
        .recip_exp (recip_exp), .cfg_modulation (cfg_modulation),
        .equalizer_read_enable (outputs[0]), .equalizer_read_address (outputs[8:1]),
        .equalizer_read_data (equalizer_read_data),
        .point_valid (outputs[9]), .point_data (outputs[41:10]), .point_last (outputs[42]),
        .evm_sum (outputs[74:43]), .evm_count (outputs[90:75])
    );

endmodule
