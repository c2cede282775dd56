// ----------------------------------------------------------------------------
// fft_stage.sv : radix-2 delay-feedback butterfly stage
// ----------------------------------------------------------------------------
module fft_stage #(
    parameter int DELAY   = 1,
    parameter int WIDTH   = 13,
    parameter bit MINUS_J = 1'b0
) (
    input  logic                    clk_analysis,
    input  logic                    rst_n,
    input  logic                    in_valid,
    input  logic signed [WIDTH-1:0] in_i,
    input  logic signed [WIDTH-1:0] in_q,
    output logic                    out_valid,
    output logic signed [WIDTH:0]   out_i,
    output logic signed [WIDTH:0]   out_q
);

    localparam int HALF_BIT = $clog2(DELAY);

    logic [HALF_BIT:0]      position;
    logic                   butterfly;
    logic                   swap;

    logic signed [WIDTH:0]  line_i [DELAY];
    logic signed [WIDTH:0]  line_q [DELAY];
    logic signed [WIDTH:0]  first_i;
    logic signed [WIDTH:0]  first_q;
    logic signed [WIDTH:0]  second_i;
    logic signed [WIDTH:0]  second_q;
    logic signed [WIDTH:0]  wide_i;
    logic signed [WIDTH:0]  wide_q;
    logic signed [WIDTH:0]  sum_i;
    logic signed [WIDTH:0]  sum_q;
    logic signed [WIDTH:0]  difference_i;
    logic signed [WIDTH:0]  difference_q;
    logic signed [WIDTH:0]  plus_q;
    logic signed [WIDTH:0]  minus_q;
    logic [DELAY:0]         valid_line;

    // ------------------------------------------------------------------------
    // Position in the body
    // ------------------------------------------------------------------------
    // Bodies arrive whole, so a count of consecutive valid samples, cleared
    // in every gap, is the stream position. It is also 0 in every gap, so its
    // bit alone selects the butterfly and in_valid stays off that fanout.
    always_ff @(posedge clk_analysis or negedge rst_n) begin
        if (!rst_n) begin
            position <= '0;
        end else if (in_valid) begin
            position <= position + 1'b1;
        end else begin
            position <= '0;
        end
    end

    assign butterfly = position[HALF_BIT];

    // last quarter of each group enters the butterfly times -j
    if (MINUS_J) begin : g_minus_j
        assign swap = position[HALF_BIT-1];
    end else begin : g_plain
        assign swap = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Butterfly
    // ------------------------------------------------------------------------
    assign first_i  = line_i[DELAY-1];
    assign first_q  = line_q[DELAY-1];
    assign wide_i   = (WIDTH+1)'(in_i);
    assign wide_q   = (WIDTH+1)'(in_q);
    assign second_i = swap ? wide_q : wide_i;
    assign second_q = swap ? wide_i : wide_q;

    assign sum_i        = first_i + second_i;
    assign difference_i = first_i - second_i;
    assign plus_q       = first_q + second_q;
    assign minus_q      = first_q - second_q;
    assign sum_q        = swap ? minus_q : plus_q;
    assign difference_q = swap ? plus_q : minus_q;

    // ------------------------------------------------------------------------
    // Feedback line and output
    // ------------------------------------------------------------------------
    always_ff @(posedge clk_analysis) begin
        line_i[0] <= butterfly ? difference_i : wide_i;
        line_q[0] <= butterfly ? difference_q : wide_q;
        for (int index = 1; index < DELAY; index++) begin
            line_i[index] <= line_i[index-1];
            line_q[index] <= line_q[index-1];
        end

        out_i <= butterfly ? sum_i : first_i;
        out_q <= butterfly ? sum_q : first_q;
    end

    // output sample lags its input by DELAY + 1 edges
    always_ff @(posedge clk_analysis or negedge rst_n) begin
        if (!rst_n) begin
            valid_line <= '0;
        end else begin
            valid_line <= {valid_line[DELAY-1:0], in_valid};
        end
    end

    assign out_valid = valid_line[DELAY];

endmodule
