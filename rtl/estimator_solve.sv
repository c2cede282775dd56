// ----------------------------------------------------------------------------
// estimator_solve.sv : closed-form least-squares solve of the pilot sums
// ----------------------------------------------------------------------------
module estimator_solve (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        restart,
    input  logic        start,
    input  logic        solve_request,
    input  logic [5:0]  data_symbols,
    input  logic [11:0] ltf_start,

    // running sums
    input  logic [34:0] common_sum,
    input  logic [39:0] common_prefix_sum,
    input  logic [38:0] slope_sum,
    input  logic [42:0] slope_prefix_sum,

    // the two dividers
    output logic        busy,
    output logic        divider_load,
    output logic [31:0] divider_remainder_common,
    output logic [32:0] divider_low_common,
    output logic [31:0] divider_divisor_common,
    output logic [31:0] divider_remainder_drift,
    output logic [32:0] divider_low_drift,
    output logic [31:0] divider_divisor_drift,
    input  logic        divider_busy,
    input  logic [32:0] quotient_common,
    input  logic [32:0] quotient_drift,

    // results
    output logic        solve_done,
    output logic [19:0] cfo_residual,
    output logic [19:0] phase_common,
    output logic [19:0] timing_slope,
    output logic [31:0] sfo_slope
);

    // ------------------------------------------------------------------------
    // Denominators from N
    // ------------------------------------------------------------------------
    logic [5:0]  symbols_less_one;
    logic [11:0] product_n_n1;
    logic [17:0] product_n3;
    logic [20:0] denominator_alpha;
    logic [24:0] denominator_cfo;
    logic [25:0] denominator_beta;

    assign symbols_less_one = data_symbols - 6'd1;

    // N(N+1), then (N-1)N(N+1), 490 = 512 - 16 - 4 - 2 and 160 = 128 + 32
    always_ff @(posedge clk) begin
        product_n_n1      <= 12'(data_symbols) * 12'(data_symbols + 6'd1);
        product_n3        <= 18'(symbols_less_one) * 18'(product_n_n1);
        denominator_alpha <= (21'(product_n_n1) << 9) - (21'(product_n_n1) << 4)
                           - (21'(product_n_n1) << 2) - (21'(product_n_n1) << 1);
        denominator_cfo   <= (25'(product_n3) << 7) + (25'(product_n3) << 5);
        denominator_beta  <= (26'(product_n3) << 9) - (26'(product_n3) << 4)
                           - (26'(product_n3) << 2) - (26'(product_n3) << 1);
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    // For each pair (common phase, then slope) with sum V and prefix sum G:
    //   X    = (N-1) V                      6 Horner steps
    //   num1 = 3 (X - 2G)                   drift term, to divider 1
    //   num2 = V - X + 3G                   constant term, to divider 0
    typedef enum logic [3:0] {
        SOLVE_IDLE,
        SOLVE_HORNER,
        SOLVE_DRIFT,
        SOLVE_TRIPLE,
        SOLVE_ABSOLUTE_DRIFT,
        SOLVE_CONSTANT,
        SOLVE_ADD_PREFIX,
        SOLVE_ADD_DOUBLE_PREFIX,
        SOLVE_ABSOLUTE_CONSTANT,
        SOLVE_LOAD,
        SOLVE_WAIT,
        SOLVE_PRODUCT,
        SOLVE_DIFFERENCE,
        SOLVE_ROUND,
        SOLVE_FINISH,
        SOLVE_DONE
    } solve_state_t;

    solve_state_t state;
    logic         slope_pair;
    logic [3:0]   count;
    logic [47:0]  accumulator;
    logic [47:0]  product_x;
    logic         negative_drift;
    logic         negative_constant;
    logic [20:0]  common_half;

    // sum and prefix sum of the pair
    logic [47:0] value;
    logic [47:0] prefix;

    assign value  = slope_pair ? 48'($signed(slope_sum)) : 48'($signed(common_sum));
    assign prefix = slope_pair ? 48'($signed(slope_prefix_sum)) : 48'($signed(common_prefix_sum));

    // first capture index of data symbol 0, doubled, plus 63 for the window centre
    logic [13:0] centre;

    assign centre = {1'b0, ltf_start, 1'b0} + 14'd343;

    // ------------------------------------------------------------------------
    // One adder for every step
    // ------------------------------------------------------------------------
    logic [47:0] operand_a;
    logic [47:0] operand_b;
    logic        subtract;
    logic [47:0] sum;
    logic        multiplier_bit;

    // widened so that every count value selects a defined bit
    logic [15:0] centre_bits;
    logic [7:0]  symbols_bits;

    assign centre_bits  = {2'b00, centre};
    assign symbols_bits = {2'b00, symbols_less_one};

    always_comb begin
        multiplier_bit = (state == SOLVE_PRODUCT) ? centre_bits[count] : symbols_bits[count[2:0]];
    end

    always_comb begin
        operand_a = accumulator;
        operand_b = '0;
        subtract  = 1'b0;
        case (state)
            SOLVE_HORNER: begin
                operand_a = accumulator << 1;
                operand_b = multiplier_bit ? value : '0;
            end
            SOLVE_DRIFT: begin
                operand_b = prefix << 1;
                subtract  = 1'b1;
            end
            SOLVE_TRIPLE: begin
                operand_b = accumulator << 1;
            end
            SOLVE_ABSOLUTE_DRIFT, SOLVE_ABSOLUTE_CONSTANT: begin
                operand_a = '0;
                operand_b = accumulator;
                subtract  = accumulator[47];
            end
            SOLVE_CONSTANT: begin
                operand_a = value;
                operand_b = accumulator;
                subtract  = 1'b1;
            end
            SOLVE_ADD_PREFIX: begin
                operand_b = prefix;
            end
            SOLVE_ADD_DOUBLE_PREFIX: begin
                operand_b = prefix << 1;
            end
            SOLVE_PRODUCT: begin
                operand_a = accumulator << 1;
                operand_b = multiplier_bit ? 48'($signed(cfo_residual)) : '0;
            end
            SOLVE_DIFFERENCE: begin
                operand_a = 48'($signed(common_half));
                operand_b = accumulator;
                subtract  = 1'b1;
            end
            SOLVE_ROUND: begin
                operand_b = 48'd1;
            end
            default: ;
        endcase
    end

    assign sum = operand_a + (subtract ? ~operand_b : operand_b) + 48'(subtract);

    // ------------------------------------------------------------------------
    // Rounded signed quotients
    // ------------------------------------------------------------------------
    // Each divider returns floor(2 |n| / d); (q + 1) / 2 rounds halves away
    // from zero once the sign is applied.
    logic [20:0] rounded_common;
    logic [31:0] rounded_drift;
    logic [20:0] signed_common;
    logic [31:0] signed_drift;

    assign rounded_common = 21'((quotient_common + 33'd1) >> 1);
    assign rounded_drift  = 32'((quotient_drift + 33'd1) >> 1);
    assign signed_common  = negative_constant ? 21'(-rounded_common) : rounded_common;
    assign signed_drift   = negative_drift ? 32'(-rounded_drift) : rounded_drift;

    // ------------------------------------------------------------------------
    // Divider operands
    // ------------------------------------------------------------------------
    // Scales: phi in 2^-21 turn (x4 with the rounding bit), CFO x2,
    // alpha x2, beta in 2^-28 turn (x512). The quotients have 33 bits.
    // The dividend n 2^k splits into n 2^k / 2^33 for the remainder and
    // its low 33 bits.
    assign divider_load             = (state == SOLVE_LOAD);
    assign divider_remainder_common = slope_pair ? 32'(accumulator >> 32) : 32'(accumulator >> 31);
    assign divider_low_common       = slope_pair ? {accumulator[31:0], 1'b0} : {accumulator[30:0], 2'b00};
    assign divider_divisor_common   = slope_pair ? {11'd0, denominator_alpha} : {19'd0, product_n_n1, 1'b0};
    assign divider_remainder_drift  = slope_pair ? 32'(product_x >> 24) : 32'(product_x >> 32);
    assign divider_low_drift        = slope_pair ? {product_x[23:0], 9'd0} : {product_x[31:0], 1'b0};
    assign divider_divisor_drift    = slope_pair ? {6'd0, denominator_beta} : {7'd0, denominator_cfo};

    // ------------------------------------------------------------------------
    // State machine
    // ------------------------------------------------------------------------
    assign busy = (state != SOLVE_IDLE) && (state != SOLVE_DONE);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= SOLVE_IDLE;
            slope_pair <= 1'b0;
            count      <= '0;
            solve_done <= 1'b0;
        end else if (restart) begin
            state      <= SOLVE_IDLE;
            solve_done <= 1'b0;
        end else begin
            case (state)
                SOLVE_IDLE: begin
                    if (start) begin
                        state      <= SOLVE_HORNER;
                        slope_pair <= 1'b0;
                        count      <= 4'd5;
                    end
                end
                SOLVE_HORNER: begin
                    count <= count - 4'd1;
                    if (count == 0) begin
                        state <= SOLVE_DRIFT;
                    end
                end
                SOLVE_DRIFT:             state <= SOLVE_TRIPLE;
                SOLVE_TRIPLE:            state <= SOLVE_ABSOLUTE_DRIFT;
                SOLVE_ABSOLUTE_DRIFT:    state <= SOLVE_CONSTANT;
                SOLVE_CONSTANT:          state <= SOLVE_ADD_PREFIX;
                SOLVE_ADD_PREFIX:        state <= SOLVE_ADD_DOUBLE_PREFIX;
                SOLVE_ADD_DOUBLE_PREFIX: state <= SOLVE_ABSOLUTE_CONSTANT;
                SOLVE_ABSOLUTE_CONSTANT: state <= SOLVE_LOAD;
                SOLVE_LOAD: begin
                    state <= SOLVE_WAIT;
                    count <= 4'd13;
                end
                SOLVE_WAIT: begin
                    if (!divider_busy) begin
                        if (slope_pair) begin
                            state <= SOLVE_FINISH;
                        end else begin
                            state      <= SOLVE_HORNER;
                            slope_pair <= 1'b1;
                            count      <= 4'd5;
                        end
                    end
                end
                SOLVE_FINISH: begin
                    state <= SOLVE_PRODUCT;
                end
                SOLVE_PRODUCT: begin
                    count <= count - 4'd1;
                    if (count == 0) begin
                        state <= SOLVE_DIFFERENCE;
                    end
                end
                SOLVE_DIFFERENCE: state <= SOLVE_ROUND;
                SOLVE_ROUND: begin
                    state      <= SOLVE_DONE;
                    solve_done <= 1'b1;
                end
                default: begin
                    if (!solve_request) begin
                        state      <= SOLVE_IDLE;
                        solve_done <= 1'b0;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Datapath registers
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        case (state)
            SOLVE_IDLE: begin
                accumulator <= '0;
            end
            SOLVE_HORNER, SOLVE_CONSTANT, SOLVE_ADD_PREFIX, SOLVE_ADD_DOUBLE_PREFIX,
            SOLVE_TRIPLE, SOLVE_PRODUCT, SOLVE_DIFFERENCE, SOLVE_ROUND: begin
                accumulator <= sum;
            end
            SOLVE_DRIFT: begin
                product_x   <= accumulator;
                accumulator <= sum;
            end
            SOLVE_ABSOLUTE_DRIFT: begin
                negative_drift <= accumulator[47];
                product_x      <= sum;
                accumulator    <= product_x;
            end
            SOLVE_ABSOLUTE_CONSTANT: begin
                negative_constant <= accumulator[47];
                accumulator       <= sum;
            end
            SOLVE_WAIT: begin
                accumulator <= '0;
            end
            default: ;
        endcase
    end

    // ------------------------------------------------------------------------
    // Results, no reset
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (state == SOLVE_WAIT && !divider_busy && !slope_pair) begin
            cfo_residual <= signed_drift[19:0];
            common_half  <= signed_common[20:0];
        end
        if (state == SOLVE_WAIT && !divider_busy && slope_pair) begin
            timing_slope <= signed_common[19:0];
            sfo_slope    <= signed_drift[31:0];
        end
        if (state == SOLVE_ROUND) begin
            phase_common <= sum[20:1];
        end
    end

endmodule
