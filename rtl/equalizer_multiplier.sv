// ----------------------------------------------------------------------------
// equalizer_multiplier.sv : two-stage complex multiply, rounded and saturated
// ----------------------------------------------------------------------------
module equalizer_multiplier #(
    parameter int A_WIDTH   = 16,
    parameter int B_WIDTH   = 16,
    parameter int LOW_BITS  = 8,
    parameter int SHIFT     = 0,
    parameter int OUT_WIDTH = 33
) (
    input  logic                        clk,
    input  logic signed [A_WIDTH-1:0]   a_re,
    input  logic signed [A_WIDTH-1:0]   a_im,
    input  logic signed [B_WIDTH-1:0]   b_re,
    input  logic signed [B_WIDTH-1:0]   b_im,
    output logic signed [OUT_WIDTH-1:0] p_re,
    output logic signed [OUT_WIDTH-1:0] p_im
);

    localparam int HIGH_BITS  = B_WIDTH - LOW_BITS;
    localparam int LOW_WIDTH  = A_WIDTH + LOW_BITS + 1;
    localparam int HIGH_WIDTH = A_WIDTH + HIGH_BITS;
    localparam int FULL_WIDTH = A_WIDTH + B_WIDTH + 1;

    // ------------------------------------------------------------------------
    // Stage 1: each product in a low and a high half of b
    // ------------------------------------------------------------------------
    logic signed [LOW_BITS:0]    low_re;
    logic signed [LOW_BITS:0]    low_im;
    logic signed [HIGH_BITS-1:0] high_re;
    logic signed [HIGH_BITS-1:0] high_im;

    assign low_re  = $signed({1'b0, b_re[LOW_BITS-1:0]});
    assign low_im  = $signed({1'b0, b_im[LOW_BITS-1:0]});
    assign high_re = b_re[B_WIDTH-1:LOW_BITS];
    assign high_im = b_im[B_WIDTH-1:LOW_BITS];

    logic signed [LOW_WIDTH-1:0]  re_re_low;
    logic signed [LOW_WIDTH-1:0]  im_im_low;
    logic signed [LOW_WIDTH-1:0]  re_im_low;
    logic signed [LOW_WIDTH-1:0]  im_re_low;
    logic signed [HIGH_WIDTH-1:0] re_re_high;
    logic signed [HIGH_WIDTH-1:0] im_im_high;
    logic signed [HIGH_WIDTH-1:0] re_im_high;
    logic signed [HIGH_WIDTH-1:0] im_re_high;

    always_ff @(posedge clk) begin
        re_re_low  <= a_re * low_re;
        im_im_low  <= a_im * low_im;
        re_im_low  <= a_re * low_im;
        im_re_low  <= a_im * low_re;
        re_re_high <= a_re * high_re;
        im_im_high <= a_im * high_im;
        re_im_high <= a_re * high_im;
        im_re_high <= a_im * high_re;
    end

    // ------------------------------------------------------------------------
    // Stage 2: real and imaginary sums, rounded, shifted and saturated
    // ------------------------------------------------------------------------
    localparam logic signed [FULL_WIDTH-1:0] HALF    = FULL_WIDTH'((64'd1 << SHIFT) >> 1);
    localparam logic signed [FULL_WIDTH-1:0] HIGHEST = FULL_WIDTH'((64'd1 << (OUT_WIDTH - 1)) - 1);
    localparam logic signed [FULL_WIDTH-1:0] LOWEST  = -HIGHEST - 1;

    logic signed [FULL_WIDTH-1:0] full_re;
    logic signed [FULL_WIDTH-1:0] full_im;
    logic signed [FULL_WIDTH-1:0] shifted_re;
    logic signed [FULL_WIDTH-1:0] shifted_im;

    assign full_re = (FULL_WIDTH'(re_re_high) <<< LOW_BITS) - (FULL_WIDTH'(im_im_high) <<< LOW_BITS)
                   + FULL_WIDTH'(re_re_low) - FULL_WIDTH'(im_im_low) + HALF;
    assign full_im = (FULL_WIDTH'(re_im_high) <<< LOW_BITS) + (FULL_WIDTH'(im_re_high) <<< LOW_BITS)
                   + FULL_WIDTH'(re_im_low) + FULL_WIDTH'(im_re_low) + HALF;

    assign shifted_re = full_re >>> SHIFT;
    assign shifted_im = full_im >>> SHIFT;

    function automatic logic signed [OUT_WIDTH-1:0] saturate(input logic signed [FULL_WIDTH-1:0] value);
        if (value > HIGHEST) begin
            saturate = OUT_WIDTH'(HIGHEST);
        end else if (value < LOWEST) begin
            saturate = OUT_WIDTH'(LOWEST);
        end else begin
            saturate = OUT_WIDTH'(value);
        end
    endfunction

    always_ff @(posedge clk) begin
        p_re <= saturate(shifted_re);
        p_im <= saturate(shifted_im);
    end

endmodule
