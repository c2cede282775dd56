// ----------------------------------------------------------------------------
// fft_twiddle.sv : pipelined twiddle multiplier between stage pairs
// ----------------------------------------------------------------------------
module fft_twiddle #(
    parameter int GROUP     = 64,
    parameter int WIDTH     = 18,
    parameter int OUT_WIDTH = 18
) (
    input  logic                        clk_analysis,
    input  logic                        rst_n,
    input  logic                        in_valid,
    input  logic signed [WIDTH-1:0]     in_i,
    input  logic signed [WIDTH-1:0]     in_q,
    output logic                        out_valid,
    output logic signed [OUT_WIDTH-1:0] out_i,
    output logic signed [OUT_WIDTH-1:0] out_q
);

    localparam int POSITION_BITS = $clog2(GROUP);
    localparam int STEP          = 64 / GROUP;
    localparam int COEFF_BITS    = 15;
    localparam int FRACTION_BITS = 13;
    localparam int PRODUCT_WIDTH = WIDTH + 8;
    localparam int SUM_WIDTH     = WIDTH + COEFF_BITS + 1;

    // ------------------------------------------------------------------------
    // Twiddle table, W64^e = exp(-j 2 pi e / 64) times 2^13, for e = 0 to 45
    // ------------------------------------------------------------------------
    function automatic logic [2*COEFF_BITS-1:0] twiddle(input logic [5:0] power);
        case (power)
            6'd0 : twiddle = {  15'sd8192,      15'sd0};
            6'd1 : twiddle = {  15'sd8153,   -15'sd803};
            6'd2 : twiddle = {  15'sd8035,  -15'sd1598};
            6'd3 : twiddle = {  15'sd7839,  -15'sd2378};
            6'd4 : twiddle = {  15'sd7568,  -15'sd3135};
            6'd5 : twiddle = {  15'sd7225,  -15'sd3862};
            6'd6 : twiddle = {  15'sd6811,  -15'sd4551};
            6'd7 : twiddle = {  15'sd6333,  -15'sd5197};
            6'd8 : twiddle = {  15'sd5793,  -15'sd5793};
            6'd9 : twiddle = {  15'sd5197,  -15'sd6333};
            6'd10: twiddle = {  15'sd4551,  -15'sd6811};
            6'd11: twiddle = {  15'sd3862,  -15'sd7225};
            6'd12: twiddle = {  15'sd3135,  -15'sd7568};
            6'd13: twiddle = {  15'sd2378,  -15'sd7839};
            6'd14: twiddle = {  15'sd1598,  -15'sd8035};
            6'd15: twiddle = {   15'sd803,  -15'sd8153};
            6'd16: twiddle = {     15'sd0,  -15'sd8192};
            6'd17: twiddle = {  -15'sd803,  -15'sd8153};
            6'd18: twiddle = { -15'sd1598,  -15'sd8035};
            6'd19: twiddle = { -15'sd2378,  -15'sd7839};
            6'd20: twiddle = { -15'sd3135,  -15'sd7568};
            6'd21: twiddle = { -15'sd3862,  -15'sd7225};
            6'd22: twiddle = { -15'sd4551,  -15'sd6811};
            6'd23: twiddle = { -15'sd5197,  -15'sd6333};
            6'd24: twiddle = { -15'sd5793,  -15'sd5793};
            6'd25: twiddle = { -15'sd6333,  -15'sd5197};
            6'd26: twiddle = { -15'sd6811,  -15'sd4551};
            6'd27: twiddle = { -15'sd7225,  -15'sd3862};
            6'd28: twiddle = { -15'sd7568,  -15'sd3135};
            6'd29: twiddle = { -15'sd7839,  -15'sd2378};
            6'd30: twiddle = { -15'sd8035,  -15'sd1598};
            6'd31: twiddle = { -15'sd8153,   -15'sd803};
            6'd32: twiddle = { -15'sd8192,      15'sd0};
            6'd33: twiddle = { -15'sd8153,    15'sd803};
            6'd34: twiddle = { -15'sd8035,   15'sd1598};
            6'd35: twiddle = { -15'sd7839,   15'sd2378};
            6'd36: twiddle = { -15'sd7568,   15'sd3135};
            6'd37: twiddle = { -15'sd7225,   15'sd3862};
            6'd38: twiddle = { -15'sd6811,   15'sd4551};
            6'd39: twiddle = { -15'sd6333,   15'sd5197};
            6'd40: twiddle = { -15'sd5793,   15'sd5793};
            6'd41: twiddle = { -15'sd5197,   15'sd6333};
            6'd42: twiddle = { -15'sd4551,   15'sd6811};
            6'd43: twiddle = { -15'sd3862,   15'sd7225};
            6'd44: twiddle = { -15'sd3135,   15'sd7568};
            6'd45: twiddle = { -15'sd2378,   15'sd7839};
            default: twiddle = '0;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Twiddle by position
    // ------------------------------------------------------------------------
    // Inside each group of GROUP samples, sample k1 of quarter q takes
    // W^(k1 t), with t = 0, 2, 1, 3 for q = 0 to 3.
    typedef logic [2*COEFF_BITS-1:0] table_t [GROUP];

    function automatic table_t build_table();
        for (int position = 0; position < GROUP; position++) begin
            int quarter;
            int offset;
            int reversed;
            quarter  = position / (GROUP / 4);
            offset   = position % (GROUP / 4);
            reversed = ((quarter % 2) * 2) + (quarter / 2);
            build_table[position] = twiddle(6'(offset * reversed * STEP));
        end
    endfunction

    localparam table_t TABLE = build_table();

    // ------------------------------------------------------------------------
    // Twiddle of the next sample
    // ------------------------------------------------------------------------
    // The coefficient register is loaded one edge ahead. The count runs one
    // ahead of the position, and the choice of position 0 after a gap comes
    // behind the table, so that the table is read straight from a register.
    logic [POSITION_BITS-1:0]    upcoming;
    logic [2*COEFF_BITS-1:0]     coefficient;

    always_ff @(posedge clk_analysis or negedge rst_n) begin
        if (!rst_n) begin
            upcoming <= POSITION_BITS'(1);
        end else if (in_valid) begin
            upcoming <= upcoming + 1'b1;
        end else begin
            upcoming <= POSITION_BITS'(1);
        end
    end

    always_ff @(posedge clk_analysis) begin
        coefficient <= in_valid ? TABLE[upcoming] : TABLE[0];
    end

    // ------------------------------------------------------------------------
    // Partial sums
    // ------------------------------------------------------------------------
    // Each coefficient is split into a signed upper byte and an unsigned lower
    // seven bits, so that no product is wider than WIDTH x 8. The first edge
    // sums the products of each half, the second joins the halves.
    logic signed [COEFF_BITS-1:0]    coeff_i;
    logic signed [COEFF_BITS-1:0]    coeff_q;
    logic signed [7:0]               coeff_i_high;
    logic signed [7:0]               coeff_q_high;
    logic signed [7:0]               coeff_i_low;
    logic signed [7:0]               coeff_q_low;

    logic signed [PRODUCT_WIDTH:0]   real_high;
    logic signed [PRODUCT_WIDTH:0]   real_low;
    logic signed [PRODUCT_WIDTH:0]   imag_high;
    logic signed [PRODUCT_WIDTH:0]   imag_low;

    assign coeff_i      = coefficient[2*COEFF_BITS-1:COEFF_BITS];
    assign coeff_q      = coefficient[COEFF_BITS-1:0];
    assign coeff_i_high = coeff_i[COEFF_BITS-1:7];
    assign coeff_q_high = coeff_q[COEFF_BITS-1:7];
    assign coeff_i_low  = {1'b0, coeff_i[6:0]};
    assign coeff_q_low  = {1'b0, coeff_q[6:0]};

    always_ff @(posedge clk_analysis) begin
        real_high <= in_i * coeff_i_high - in_q * coeff_q_high;
        real_low  <= in_i * coeff_i_low - in_q * coeff_q_low;
        imag_high <= in_i * coeff_q_high + in_q * coeff_i_high;
        imag_low  <= in_i * coeff_q_low + in_q * coeff_i_low;
    end

    // ------------------------------------------------------------------------
    // Sums and rounding
    // ------------------------------------------------------------------------
    localparam logic signed [SUM_WIDTH-1:0] HALF = SUM_WIDTH'(1 << (FRACTION_BITS - 1));

    always_ff @(posedge clk_analysis) begin
        out_i <= OUT_WIDTH'(((SUM_WIDTH'(real_high) <<< 7) + SUM_WIDTH'(real_low) + HALF) >>> FRACTION_BITS);
        out_q <= OUT_WIDTH'(((SUM_WIDTH'(imag_high) <<< 7) + SUM_WIDTH'(imag_low) + HALF) >>> FRACTION_BITS);
    end

    // ------------------------------------------------------------------------
    // Valid
    // ------------------------------------------------------------------------
    logic product_valid;

    always_ff @(posedge clk_analysis or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            out_valid     <= 1'b0;
        end else begin
            product_valid <= in_valid;
            out_valid     <= product_valid;
        end
    end

endmodule
