// ----------------------------------------------------------------------------
// estimator_cordic.sv : sequential vectoring CORDIC, 16 cycles an angle
// ----------------------------------------------------------------------------
module estimator_cordic #(
    parameter int TAG_WIDTH = 9
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 start,
    input  logic signed [15:0]   in_x,
    input  logic signed [15:0]   in_y,
    input  logic [TAG_WIDTH-1:0] in_tag,
    output logic                 ready,
    output logic                 done,
    output logic [19:0]          angle,
    output logic [TAG_WIDTH-1:0] tag
);

    // ------------------------------------------------------------------------
    // Octant reduction and normalization
    // ------------------------------------------------------------------------
    // Both magnitudes are shifted left until the larger has its top bit at
    // bit 15, so the angle error does not grow for weak pilots.
    logic [15:0] magnitude_x;
    logic [15:0] magnitude_y;
    logic [15:0] either;
    logic [3:0]  leading_zeros;
    logic [15:0] normal_x;
    logic [15:0] normal_y;
    logic        swap;

    assign magnitude_x = in_x[15] ? 16'(-in_x) : 16'(in_x);
    assign magnitude_y = in_y[15] ? 16'(-in_y) : 16'(in_y);
    assign either      = magnitude_x | magnitude_y;
    assign swap        = (magnitude_y > magnitude_x);

    always_comb begin
        leading_zeros = 4'd0;
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
            if (either[bit_index]) begin
                leading_zeros = 4'(15 - bit_index);
            end
        end
    end

    assign normal_x = magnitude_x << leading_zeros;
    assign normal_y = magnitude_y << leading_zeros;

    // ------------------------------------------------------------------------
    // Arc tangents, 2^-22 turn
    // ------------------------------------------------------------------------
    // The arc of the next iteration is looked up a cycle ahead.
    logic [4:0]  step;
    logic [3:0]  next_iteration;
    logic [18:0] next_arc;
    logic [18:0] arc;

    assign next_iteration = start ? 4'd1 : 4'(step + 5'd1);

    always_comb begin
        case (next_iteration)
            4'd1:    next_arc = 19'd309505;
            4'd2:    next_arc = 19'd163534;
            4'd3:    next_arc = 19'd83012;
            4'd4:    next_arc = 19'd41667;
            4'd5:    next_arc = 19'd20854;
            4'd6:    next_arc = 19'd10430;
            4'd7:    next_arc = 19'd5215;
            4'd8:    next_arc = 19'd2608;
            4'd9:    next_arc = 19'd1304;
            4'd10:   next_arc = 19'd652;
            4'd11:   next_arc = 19'd326;
            4'd12:   next_arc = 19'd163;
            4'd13:   next_arc = 19'd81;
            4'd14:   next_arc = 19'd41;
            4'd15:   next_arc = 19'd20;
            default: next_arc = 19'd0;
        endcase
    end

    always_ff @(posedge clk) begin
        arc <= next_arc;
    end

    // ------------------------------------------------------------------------
    // Iterations 1 to 15
    // ------------------------------------------------------------------------
    // x and y carry two guard bits.
    logic signed [19:0] x;
    logic signed [19:0] y;
    logic signed [20:0] z;
    logic               negative_x;
    logic               negative_y;
    logic               swapped;
    logic [TAG_WIDTH-1:0] active_tag;
    logic signed [19:0] x_shifted;
    logic signed [19:0] y_shifted;

    assign x_shifted = x >>> step[3:0];
    assign y_shifted = y >>> step[3:0];

    // step 0 idle, 1 to 15 iterating, 16 finished
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= '0;
        end else if (start) begin
            step <= 5'd1;
        end else if (step == 5'd16) begin
            step <= '0;
        end else if (step != 0) begin
            step <= step + 5'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            x          <= swap ? {2'b00, normal_y, 2'b00} : {2'b00, normal_x, 2'b00};
            y          <= swap ? {2'b00, normal_x, 2'b00} : {2'b00, normal_y, 2'b00};
            z          <= '0;
            negative_x <= in_x[15];
            negative_y <= in_y[15];
            swapped    <= swap;
            active_tag <= in_tag;
        end else if (step != 0 && step != 5'd16) begin
            if (!y[19]) begin
                x <= x + y_shifted;
                y <= y - x_shifted;
                z <= z + 21'(arc);
            end else begin
                x <= x - y_shifted;
                y <= y + x_shifted;
                z <= z - 21'(arc);
            end
        end
    end

    assign ready = (step == 0) || (step == 5'd16);

    // ------------------------------------------------------------------------
    // Quadrant restore and rounding to 2^-20 turn
    // ------------------------------------------------------------------------
    // The angle is base +- z, with the base in quarter turns from the
    // signs of the input and the swap.
    logic [1:0]  base;
    logic        subtract;
    logic [21:0] full_angle;

    assign base       = swapped ? {negative_y, 1'b1} : {negative_x, 1'b0};
    assign subtract   = swapped ^ negative_x ^ negative_y;
    assign full_angle = {base, 20'd0} + (subtract ? 22'(-z) : 22'(z));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
        end else begin
            done <= (step == 5'd16);
        end
    end

    // the tag leaves with its angle, as the next start may load the same edge
    always_ff @(posedge clk) begin
        if (step == 5'd16) begin
            angle <= 20'((full_angle + 22'd2) >> 2);
            tag   <= active_tag;
        end
    end

endmodule
