// ----------------------------------------------------------------------------
// equalizer_evm.sv : nearest constellation point and squared-error sums
// ----------------------------------------------------------------------------
module equalizer_evm (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic [1:0]  modulation,
    input  logic        point_valid,
    input  logic [15:0] point_i,
    input  logic [15:0] point_q,
    output logic [31:0] evm_sum,
    output logic [15:0] evm_count
);

    // ------------------------------------------------------------------------
    // Stage 1: magnitudes
    // ------------------------------------------------------------------------
    logic        valid_1;
    logic [16:0] magnitude_i;
    logic [16:0] magnitude_q;

    always_ff @(posedge clk) begin
        magnitude_i <= point_i[15] ? 17'(-$signed(point_i)) : 17'(point_i);
        magnitude_q <= point_q[15] ? 17'(-$signed(point_q)) : 17'(point_q);
    end

    // ------------------------------------------------------------------------
    // Stages 2 and 3: nearest level of each axis and the distance to it
    // ------------------------------------------------------------------------
    // Levels in Q3.13: BPSK 8192 (I only), QPSK 5793, 16-QAM 2591 and 7772,
    // 64-QAM 1264, 3792, 6320 and 8848. A magnitude above a decision
    // threshold takes the outer level.
    function automatic logic [13:0] level(input logic [16:0] magnitude, input logic [1:0] scheme,
                                          input logic quadrature);
        case (scheme)
            2'd0:    level = quadrature ? 14'd0 : 14'd8192;
            2'd1:    level = 14'd5793;
            2'd2:    level = (magnitude > 17'd5181) ? 14'd7772 : 14'd2591;
            default: begin
                if (magnitude > 17'd7584) begin
                    level = 14'd8848;
                end else if (magnitude > 17'd5056) begin
                    level = 14'd6320;
                end else if (magnitude > 17'd2528) begin
                    level = 14'd3792;
                end else begin
                    level = 14'd1264;
                end
            end
        endcase
    endfunction

    function automatic logic [15:0] distance(input logic [16:0] magnitude, input logic [13:0] target);
        if (magnitude >= 17'(target)) begin
            distance = 16'(magnitude - 17'(target));
        end else begin
            distance = 16'(17'(target) - magnitude);
        end
    endfunction

    logic        valid_2;
    logic [16:0] held_i;
    logic [16:0] held_q;
    logic [13:0] level_i;
    logic [13:0] level_q;

    always_ff @(posedge clk) begin
        held_i  <= magnitude_i;
        held_q  <= magnitude_q;
        level_i <= level(magnitude_i, modulation, 1'b0);
        level_q <= level(magnitude_q, modulation, 1'b1);
    end

    logic        valid_3;
    logic [15:0] error_i;
    logic [15:0] error_q;

    always_ff @(posedge clk) begin
        error_i <= distance(held_i, level_i);
        error_q <= distance(held_q, level_q);
    end

    // ------------------------------------------------------------------------
    // Stage 4: squares
    // ------------------------------------------------------------------------
    // A 16-bit square has 136 partial products, fewer than a 12 x 12 multiply.
    logic        valid_4;
    logic [31:0] square_i;
    logic [31:0] square_q;

    always_ff @(posedge clk) begin
        square_i <= error_i * error_i;
        square_q <= error_q * error_q;
    end

    // ------------------------------------------------------------------------
    // Stage 5: sum of squares in 2^-18 units
    // ------------------------------------------------------------------------
    logic        valid_5;
    logic [23:0] term;

    always_ff @(posedge clk) begin
        term <= 24'((square_i + square_q) >> 8);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            valid_4 <= 1'b0;
            valid_5 <= 1'b0;
        end else begin
            valid_1 <= point_valid;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
            valid_4 <= valid_3;
            valid_5 <= valid_4;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 6: saturating sums, result registers without reset
    // ------------------------------------------------------------------------
    logic [32:0] accumulated;

    assign accumulated = {1'b0, evm_sum} + {9'd0, term};

    always_ff @(posedge clk) begin
        if (clear) begin
            evm_sum   <= '0;
            evm_count <= '0;
        end else if (valid_5) begin
            evm_sum   <= accumulated[32] ? 32'hFFFF_FFFF : accumulated[31:0];
            evm_count <= evm_count + 16'd1;
        end
    end

endmodule
