// ----------------------------------------------------------------------------
// equalizer.sv : phase ramp, zero-forcing equalizer and EVM sums
// ----------------------------------------------------------------------------
module equalizer (
    input  logic        clk_analysis,
    input  logic        rst_n,

    // FFT output
    input  logic        bin_valid,
    input  logic [15:0] bin_i,
    input  logic [15:0] bin_q,
    input  logic [5:0]  bin_index,
    input  logic [1:0]  bin_kind,
    input  logic [5:0]  bin_symbol,
    input  logic        bin_pass,

    // estimate
    input  logic [19:0] phase_common,
    input  logic [19:0] timing_slope,
    input  logic [31:0] sfo_slope,
    input  logic [4:0]  recip_exp,
    input  logic [1:0]  cfg_modulation,

    // store reads
    output logic        equalizer_read_enable,
    output logic [7:0]  equalizer_read_address,
    input  logic [31:0] equalizer_read_data,

    // points and EVM
    output logic        point_valid,
    output logic [31:0] point_data,
    output logic        point_last,
    output logic [31:0] evm_sum,
    output logic [15:0] evm_count
);

    // The reciprocal and the rotation of bin j are prepared while bins j - 6
    // to j - 1 pass, so that they meet the bin without delaying it.
    localparam logic [5:0] LEAD = 6'd6;

    function automatic logic data_bin(input logic [5:0] bin);
        data_bin = (bin >= 6'd6) && (bin <= 6'd58) && (bin != 6'd11) && (bin != 6'd25)
                && (bin != 6'd32) && (bin != 6'd39) && (bin != 6'd53);
    endfunction

    logic pass1_bin;
    logic pass2_bin;
    logic symbol_start;

    assign pass1_bin    = bin_valid && !bin_pass;
    assign pass2_bin    = bin_valid && bin_pass && (bin_kind == 2'd2);
    assign symbol_start = pass2_bin && (bin_index == 6'd0);

    // ------------------------------------------------------------------------
    // Store reads of the reciprocals, ahead of their bins
    // ------------------------------------------------------------------------
    logic [5:0] ahead_index;

    assign ahead_index = bin_index + LEAD;

    always_ff @(posedge clk_analysis or negedge rst_n) begin
        if (!rst_n) begin
            equalizer_read_enable <= 1'b0;
        end else begin
            equalizer_read_enable <= pass2_bin && bin_index <= 6'd52 && data_bin(ahead_index);
        end
    end

    always_ff @(posedge clk_analysis) begin
        equalizer_read_address <= {2'b00, ahead_index};
    end

    // ------------------------------------------------------------------------
    // Exponent E of the reciprocals
    // ------------------------------------------------------------------------
    // RECIP_EXP is set in pass 1 and holds through pass 2. shift = E - 13.
    logic [3:0] shift;

    always_ff @(posedge clk_analysis) begin
        shift <= 4'(recip_exp - 5'd13);
    end

    // ------------------------------------------------------------------------
    // Slope of each symbol
    // ------------------------------------------------------------------------
    // slope_s = timing_slope + sfo_slope s is kept in 2^-28 turn as a running
    // sum and rounded to 2^-20 turn. Only sfo_slope modulo one turn a
    // subcarrier matters.
    logic        first_symbol;
    logic [27:0] fine_slope;
    logic [19:0] next_slope;
    logic [19:0] next_reload;
    logic [19:0] slope;
    logic [19:0] phase;
    logic        unused_sfo_turns;

    assign unused_sfo_turns = ^sfo_slope[31:28];

    always_ff @(posedge clk_analysis or negedge rst_n) begin
        if (!rst_n) begin
            first_symbol <= 1'b1;
        end else if (pass1_bin) begin
            first_symbol <= 1'b1;
        end else if (symbol_start) begin
            first_symbol <= 1'b0;
        end
    end

    // reload value phase_common - 26 slope_s, the phase of bin 6
    always_ff @(posedge clk_analysis) begin
        if (first_symbol && !symbol_start) begin
            fine_slope <= {timing_slope, 8'd0};
        end else if (symbol_start) begin
            fine_slope <= fine_slope + sfo_slope[27:0];
        end
        next_slope  <= 20'((fine_slope + 28'd128) >> 8);
        next_reload <= phase_common - (next_slope << 4) - (next_slope << 3) - (next_slope << 1);
    end

    // the one-cycle accumulator: a 20-bit add and a reload select at bin 0
    always_ff @(posedge clk_analysis) begin
        if (symbol_start) begin
            slope <= next_slope;
            phase <= next_reload;
        end else if (pass2_bin) begin
            phase <= phase + slope;
        end
    end

    // ------------------------------------------------------------------------
    // Z = R exp(-j phase), ready as its bin arrives
    // ------------------------------------------------------------------------
    logic signed [12:0] rotation_re;
    logic signed [12:0] rotation_im;
    logic signed [15:0] rotated_re;
    logic signed [15:0] rotated_im;

    equalizer_rotator u_rotator (
        .clk         (clk_analysis),
        .phase       (phase),
        .rotation_re (rotation_re),
        .rotation_im (rotation_im)
    );

    equalizer_multiplier #(
        .A_WIDTH   (16),
        .B_WIDTH   (13),
        .LOW_BITS  (7),
        .SHIFT     (11),
        .OUT_WIDTH (16)
    ) u_rotate (
        .clk  (clk_analysis),
        .a_re (equalizer_read_data[31:16]),
        .a_im (equalizer_read_data[15:0]),
        .b_re (rotation_re),
        .b_im (rotation_im),
        .p_re (rotated_re),
        .p_im (rotated_im)
    );

    // ------------------------------------------------------------------------
    // Y Z = X 2^E, then Q3.13 with rounding and saturation
    // ------------------------------------------------------------------------
    logic signed [32:0] product_re;
    logic signed [32:0] product_im;

    equalizer_multiplier #(
        .A_WIDTH   (16),
        .B_WIDTH   (16),
        .LOW_BITS  (8),
        .SHIFT     (0),
        .OUT_WIDTH (33)
    ) u_equalize (
        .clk  (clk_analysis),
        .a_re (bin_i),
        .a_im (bin_q),
        .b_re (rotated_re),
        .b_im (rotated_im),
        .p_re (product_re),
        .p_im (product_im)
    );

    // ------------------------------------------------------------------------
    // Stage 3: shift by E - 13, keeping a half bit
    // ------------------------------------------------------------------------
    // Only 17 bits of the shifted value go on, with two bits that stand for
    // the rest: 00 or 11 where it is the sign, 01 or 10 where it overflows.
    function automatic logic [18:0] shift_window(input logic signed [32:0] value, input logic [3:0] amount);
        logic signed [33:0] shifted;
        logic [16:0]        upper;
        shifted = $signed({value, 1'b0}) >>> amount;
        upper   = shifted[33:17];
        if (upper == '0 || upper == '1) begin
            shift_window = {upper[16], upper[16], shifted[16:0]};
        end else begin
            shift_window = {upper[16], !upper[16], shifted[16:0]};
        end
    endfunction

    logic [18:0] window_re;
    logic [18:0] window_im;

    always_ff @(posedge clk_analysis) begin
        window_re <= shift_window(product_re, shift);
        window_im <= shift_window(product_im, shift);
    end

    // ------------------------------------------------------------------------
    // Stage 4: rounding half up and saturation to Q3.13
    // ------------------------------------------------------------------------
    function automatic logic [15:0] round_saturate(input logic signed [18:0] window);
        logic signed [18:0] rounded;
        rounded = 19'((20'(window) + 20'sd1) >>> 1);
        if (rounded > 19'sd32767) begin
            round_saturate = 16'h7FFF;
        end else if (rounded < -19'sd32768) begin
            round_saturate = 16'h8000;
        end else begin
            round_saturate = 16'(rounded);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Points, four edges after their bins
    // ------------------------------------------------------------------------
    logic [2:0] tag_valid;
    logic [2:0] tag_last;

    always_ff @(posedge clk_analysis or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid   <= '0;
            point_valid <= 1'b0;
        end else begin
            tag_valid   <= {tag_valid[1:0], pass2_bin && data_bin(bin_index)};
            point_valid <= tag_valid[2];
        end
    end

    // point_data and point_last count only with point_valid
    always_ff @(posedge clk_analysis) begin
        tag_last   <= {tag_last[1:0], bin_index == 6'd58};
        point_data <= {round_saturate(window_re), round_saturate(window_im)};
        point_last <= tag_last[2];
    end

    // ------------------------------------------------------------------------
    // EVM, cleared at the first bin of pass 2
    // ------------------------------------------------------------------------
    equalizer_evm u_evm (
        .clk         (clk_analysis),
        .rst_n       (rst_n),
        .clear       (symbol_start && bin_symbol == 6'd0),
        .modulation  (cfg_modulation),
        .point_valid (point_valid),
        .point_i     (point_data[31:16]),
        .point_q     (point_data[15:0]),
        .evm_sum     (evm_sum),
        .evm_count   (evm_count)
    );

endmodule
