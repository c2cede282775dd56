// ----------------------------------------------------------------------------
// fft64.sv : pipelined 64-point FFT, one sample a cycle
// ----------------------------------------------------------------------------
module fft64 (
    input  logic               clk_analysis,
    input  logic               rst_n,
    input  logic               rotated_valid,
    input  logic signed [12:0] rotated_i,
    input  logic signed [12:0] rotated_q,
    input  logic [1:0]         rotated_kind,
    input  logic [5:0]         rotated_symbol,
    input  logic               rotated_pass,
    output logic               bin_valid,
    output logic signed [15:0] bin_i,
    output logic signed [15:0] bin_q,
    output logic [5:0]         bin_index,
    output logic [1:0]         bin_kind,
    output logic [5:0]         bin_symbol,
    output logic               bin_pass
);

    // ------------------------------------------------------------------------
    // Datapath
    // ------------------------------------------------------------------------
    // Decimation in time with bit-reversed input. Each stage pair is one
    // radix-2^2 step, so only two general twiddle multipliers are needed.
    logic               valid_1;
    logic               valid_2;
    logic               valid_3;
    logic               valid_4;
    logic               valid_5;
    logic               valid_6;
    logic               valid_7;
    logic               valid_8;
    logic signed [13:0] data_1_i;
    logic signed [13:0] data_1_q;
    logic signed [14:0] data_2_i;
    logic signed [14:0] data_2_q;
    logic signed [15:0] data_3_i;
    logic signed [15:0] data_3_q;
    logic signed [16:0] data_4_i;
    logic signed [16:0] data_4_q;
    logic signed [17:0] data_5_i;
    logic signed [17:0] data_5_q;
    logic signed [17:0] data_6_i;
    logic signed [17:0] data_6_q;
    logic signed [18:0] data_7_i;
    logic signed [18:0] data_7_q;
    logic signed [19:0] data_8_i;
    logic signed [19:0] data_8_q;

    // stage pair 1
    fft_stage #(
        .DELAY     (1),
        .WIDTH     (13),
        .MINUS_J   (1'b0)
    ) u_stage_1 (
        .clk_analysis (clk_analysis),
        .rst_n        (rst_n),
        .in_valid     (rotated_valid),
        .in_i         (rotated_i),
        .in_q         (rotated_q),
        .out_valid    (valid_1),
        .out_i        (data_1_i),
        .out_q        (data_1_q)
    );

    fft_stage #(
        .DELAY     (2),
        .WIDTH     (14),
        .MINUS_J   (1'b1)
    ) u_stage_2 (
        .clk_analysis (clk_analysis),
        .rst_n        (rst_n),
        .in_valid     (valid_1),
        .in_i         (data_1_i),
        .in_q         (data_1_q),
        .out_valid    (valid_2),
        .out_i        (data_2_i),
        .out_q        (data_2_q)
    );

    fft_twiddle #(
        .GROUP     (16),
        .WIDTH     (15),
        .OUT_WIDTH (16)
    ) u_twiddle_1 (
        .clk_analysis (clk_analysis),
        .rst_n        (rst_n),
        .in_valid     (valid_2),
        .in_i         (data_2_i),
        .in_q         (data_2_q),
        .out_valid    (valid_3),
        .out_i        (data_3_i),
        .out_q        (data_3_q)
    );

    // stage pair 2
    fft_stage #(
        .DELAY     (4),
        .WIDTH     (16),
        .MINUS_J   (1'b0)
    ) u_stage_3 (
        .clk_analysis (clk_analysis),
        .rst_n        (rst_n),
        .in_valid     (valid_3),
        .in_i         (data_3_i),
        .in_q         (data_3_q),
        .out_valid    (valid_4),
        .out_i        (data_4_i),
        .out_q        (data_4_q)
    );

    fft_stage #(
        .DELAY     (8),
        .WIDTH     (17),
        .MINUS_J   (1'b1)
    ) u_stage_4 (
        .clk_analysis (clk_analysis),
        .rst_n        (rst_n),
        .in_valid     (valid_4),
        .in_i         (data_4_i),
        .in_q         (data_4_q),
        .out_valid    (valid_5),
        .out_i        (data_5_i),
        .out_q        (data_5_q)
    );

    fft_twiddle #(
        .GROUP     (64),
        .WIDTH     (18),
        .OUT_WIDTH (18)
    ) u_twiddle_2 (
        .clk_analysis (clk_analysis),
        .rst_n        (rst_n),
        .in_valid     (valid_5),
        .in_i         (data_5_i),
        .in_q         (data_5_q),
        .out_valid    (valid_6),
        .out_i        (data_6_i),
        .out_q        (data_6_q)
    );

    // stage pair 3
    fft_stage #(
        .DELAY     (16),
        .WIDTH     (18),
        .MINUS_J   (1'b0)
    ) u_stage_5 (
        .clk_analysis (clk_analysis),
        .rst_n        (rst_n),
        .in_valid     (valid_6),
        .in_i         (data_6_i),
        .in_q         (data_6_q),
        .out_valid    (valid_7),
        .out_i        (data_7_i),
        .out_q        (data_7_q)
    );

    fft_stage #(
        .DELAY     (32),
        .WIDTH     (19),
        .MINUS_J   (1'b1)
    ) u_stage_6 (
        .clk_analysis (clk_analysis),
        .rst_n        (rst_n),
        .in_valid     (valid_7),
        .in_i         (data_7_i),
        .in_q         (data_7_q),
        .out_valid    (valid_8),
        .out_i        (data_8_i),
        .out_q        (data_8_q)
    );

    // ------------------------------------------------------------------------
    // Output scaling
    // ------------------------------------------------------------------------
    logic signed [16:0] scaled_i;
    logic signed [16:0] scaled_q;

    assign scaled_i = 17'((data_8_i + 20'sd4) >>> 3);
    assign scaled_q = 17'((data_8_q + 20'sd4) >>> 3);

    always_ff @(posedge clk_analysis) begin
        bin_i <= (scaled_i > 17'sd32767) ? 16'sh7fff :
                 (scaled_i < -17'sd32768) ? 16'sh8000 : scaled_i[15:0];
        bin_q <= (scaled_q > 17'sd32767) ? 16'sh7fff :
                 (scaled_q < -17'sd32768) ? 16'sh8000 : scaled_q[15:0];
    end

    // ------------------------------------------------------------------------
    // Tags
    // ------------------------------------------------------------------------
    // A body's tags are caught when its first sample enters, handed on when
    // it reaches the middle of the pipeline and again at the output. Each
    // hand-over spans fewer than 64 edges, so the next body cannot overwrite
    // a tag register before it has been passed on.
    logic [5:0] entry_position;
    logic [5:0] middle_position;
    logic [5:0] output_position;
    logic [8:0] entry_tags;
    logic [8:0] middle_tags;

    always_ff @(posedge clk_analysis or negedge rst_n) begin
        if (!rst_n) begin
            entry_position  <= '0;
            middle_position <= '0;
            output_position <= '0;
        end else begin
            entry_position  <= rotated_valid ? entry_position + 1'b1 : '0;
            middle_position <= valid_6 ? middle_position + 1'b1 : '0;
            output_position <= valid_8 ? output_position + 1'b1 : '0;
        end
    end

    always_ff @(posedge clk_analysis or negedge rst_n) begin
        if (!rst_n) begin
            entry_tags  <= '0;
            middle_tags <= '0;
            bin_kind    <= '0;
            bin_symbol  <= '0;
            bin_pass    <= 1'b0;
            bin_valid   <= 1'b0;
            bin_index   <= '0;
        end else begin
            if (rotated_valid && entry_position == 6'd0) begin
                entry_tags <= {rotated_kind, rotated_symbol, rotated_pass};
            end
            if (valid_6 && middle_position == 6'd0) begin
                middle_tags <= entry_tags;
            end
            if (valid_8 && output_position == 6'd0) begin
                {bin_kind, bin_symbol, bin_pass} <= middle_tags;
            end
            bin_valid <= valid_8;
            bin_index <= output_position;
        end
    end

endmodule
