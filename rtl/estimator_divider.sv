// ----------------------------------------------------------------------------
// estimator_divider.sv : sequential restoring divider, one bit a cycle
// ----------------------------------------------------------------------------
module estimator_divider (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        load,
    input  logic [31:0] remainder_init,
    input  logic [32:0] dividend_low,
    input  logic [31:0] divisor,
    input  logic [5:0]  steps,
    output logic        busy,
    output logic [32:0] quotient
);

    logic [5:0]  count;
    logic [31:0] remainder;
    logic [32:0] shifter;
    logic [31:0] divisor_held;
    logic [32:0] shifted;
    logic [32:0] trial;
    logic        take;

    // trial subtraction, certain when the shifted remainder reaches 2^32
    assign shifted = {remainder, shifter[32]};
    assign trial   = {1'b0, shifted[31:0]} - {1'b0, divisor_held};
    assign take    = shifted[32] || !trial[32];

    // step counter
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
        end else if (load) begin
            count <= steps;
        end else if (count != 0) begin
            count <= count - 6'd1;
        end
    end

    assign busy = (count != 0);

    // remainder and quotient
    // The dividend's low bits leave the top of the shifter as the quotient
    // bits enter at its bottom, so after n steps the quotient is its low n bits.
    always_ff @(posedge clk) begin
        if (load) begin
            remainder    <= remainder_init;
            shifter      <= dividend_low;
            divisor_held <= divisor;
        end else if (count != 0) begin
            remainder <= take ? trial[31:0] : shifted[31:0];
            shifter   <= {shifter[31:0], take};
        end
    end

    assign quotient = shifter;

endmodule
