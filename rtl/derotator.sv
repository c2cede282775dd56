// ----------------------------------------------------------------------------
// derotator.sv : NCO and pipelined CORDIC rotation
// ----------------------------------------------------------------------------
module derotator (
    input  logic               clk_analysis,
    input  logic               rst_n,
    input  logic [19:0]        cfo_coarse,
    input  logic [19:0]        cfo_residual,
    input  logic               replay_valid,
    input  logic signed [11:0] replay_i,
    input  logic signed [11:0] replay_q,
    input  logic [11:0]        replay_position,
    input  logic [5:0]         replay_index,
    input  logic [1:0]         replay_kind,
    input  logic [5:0]         replay_symbol,
    input  logic               replay_pass,
    output logic               rotated_valid,
    output logic signed [12:0] rotated_i,
    output logic signed [12:0] rotated_q,
    output logic [1:0]         rotated_kind,
    output logic [5:0]         rotated_symbol,
    output logic               rotated_pass
);

    localparam int ITERATIONS = 14;
    localparam int FRACTION   = 5;
    localparam int DATA_WIDTH = 13 + FRACTION;
    localparam int ANGLE_MAX  = 18;
    localparam int LATENCY    = ITERATIONS + 4;

    // CORDIC angles atan(2^-i) in 2^-20 turn
    function automatic logic [17:0] angle(input int iteration);
        case (iteration)
            0:       angle = 18'd131072;
            1:       angle = 18'd77376;
            2:       angle = 18'd40884;
            3:       angle = 18'd20753;
            4:       angle = 18'd10417;
            5:       angle = 18'd5213;
            6:       angle = 18'd2607;
            7:       angle = 18'd1304;
            8:       angle = 18'd652;
            9:       angle = 18'd326;
            10:      angle = 18'd163;
            11:      angle = 18'd81;
            12:      angle = 18'd41;
            13:      angle = 18'd20;
            default: angle = 18'd0;
        endcase
    endfunction

    // bits that the remaining angle needs ahead of each iteration
    function automatic int angle_width(input int iteration);
        angle_width = (iteration < 2) ? ANGLE_MAX : 20 - iteration;
    endfunction

    // ------------------------------------------------------------------------
    // NCO phase
    // ------------------------------------------------------------------------
    // The phase is increment * position + index * 2^19, and the 12 x 20 bit
    // product modulo 2^20 is split over two edges by the halves of the position.
    logic [19:0]        corrected_increment;
    logic [19:0]        increment;
    logic [19:0]        phase_low;
    logic [13:0]        phase_high;
    logic               phase_half;
    logic [19:0]        phase_offset;
    logic [1:0]         quarter;
    logic signed [17:0] residual;

    assign increment = replay_pass ? corrected_increment : cfo_coarse;

    always_ff @(posedge clk_analysis) begin
        corrected_increment <= cfo_coarse + cfo_residual;
        phase_low           <= 20'(increment * replay_position[5:0]);
        phase_high          <= 14'(increment * replay_position[11:6]);
        phase_half          <= replay_index[0];
    end

    // An eighth of a turn is added, so that the top two bits give the nearest
    // quarter turn and the rest is a signed residual within an eighth.
    assign phase_offset = phase_low + {phase_high, 6'd0} + {phase_half, 19'd0} + 20'h20000;

    always_ff @(posedge clk_analysis) begin
        quarter  <= phase_offset[19:18];
        residual <= {~phase_offset[17], phase_offset[16:0]};
    end

    // ------------------------------------------------------------------------
    // Gain compensation
    // ------------------------------------------------------------------------
    // The sample is scaled by the inverse CORDIC gain, 39797 / 2^16, with
    // FRACTION extra bits. 39797 is split as 311 * 128 - 11.
    logic signed [20:0]            upper_i;
    logic signed [20:0]            upper_q;
    logic signed [16:0]            lower_i;
    logic signed [16:0]            lower_q;
    logic signed [28:0]            scaled_i;
    logic signed [28:0]            scaled_q;
    logic signed [DATA_WIDTH-1:0]  compensated_i;
    logic signed [DATA_WIDTH-1:0]  compensated_q;

    always_ff @(posedge clk_analysis) begin
        upper_i <= replay_i * 21'sd311;
        upper_q <= replay_q * 21'sd311;
        lower_i <= replay_i * -17'sd11;
        lower_q <= replay_q * -17'sd11;
    end

    localparam int                 SCALE_SHIFT = 16 - FRACTION;
    localparam logic signed [28:0] SCALE_HALF  = 29'(1 << (SCALE_SHIFT - 1));

    assign scaled_i = (29'(upper_i) <<< 7) + 29'(lower_i) + SCALE_HALF;
    assign scaled_q = (29'(upper_q) <<< 7) + 29'(lower_q) + SCALE_HALF;

    always_ff @(posedge clk_analysis) begin
        compensated_i <= DATA_WIDTH'(scaled_i >>> SCALE_SHIFT);
        compensated_q <= DATA_WIDTH'(scaled_q >>> SCALE_SHIFT);
    end

    // ------------------------------------------------------------------------
    // Quarter-turn rotation
    // ------------------------------------------------------------------------
    logic signed [DATA_WIDTH-1:0] cordic_i     [ITERATIONS+1];
    logic signed [DATA_WIDTH-1:0] cordic_q     [ITERATIONS+1];
    logic signed [ANGLE_MAX-1:0]  cordic_angle [ITERATIONS];
    logic signed [ANGLE_MAX-1:0]  first_angle;

    always_ff @(posedge clk_analysis) begin
        case (quarter)
            2'd0: begin
                cordic_i[0] <= compensated_i;
                cordic_q[0] <= compensated_q;
            end
            2'd1: begin
                cordic_i[0] <= compensated_q;
                cordic_q[0] <= -compensated_i;
            end
            2'd2: begin
                cordic_i[0] <= -compensated_i;
                cordic_q[0] <= -compensated_q;
            end
            default: begin
                cordic_i[0] <= -compensated_q;
                cordic_q[0] <= compensated_i;
            end
        endcase
        first_angle <= residual;
    end

    assign cordic_angle[0] = first_angle;

    // ------------------------------------------------------------------------
    // CORDIC iterations
    // ------------------------------------------------------------------------
    // Each iteration turns the vector by -atan(2^-i) while the remaining angle
    // is not negative, else by +atan(2^-i), which rotates it by -residual.
    for (genvar iteration = 0; iteration < ITERATIONS; iteration++) begin : g_iteration
        logic turn_back;

        assign turn_back = ~cordic_angle[iteration][ANGLE_MAX-1];

        always_ff @(posedge clk_analysis) begin
            if (turn_back) begin
                cordic_i[iteration+1] <= cordic_i[iteration] + (cordic_q[iteration] >>> iteration);
                cordic_q[iteration+1] <= cordic_q[iteration] - (cordic_i[iteration] >>> iteration);
            end else begin
                cordic_i[iteration+1] <= cordic_i[iteration] - (cordic_q[iteration] >>> iteration);
                cordic_q[iteration+1] <= cordic_q[iteration] + (cordic_i[iteration] >>> iteration);
            end
        end

        // the last iteration needs only the sign of its angle
        if (iteration + 1 < ITERATIONS) begin : g_angle
            localparam int NEXT_WIDTH = angle_width(iteration + 1);

            logic signed [ANGLE_MAX:0]    step;
            logic signed [NEXT_WIDTH-1:0] next_angle;

            assign step = turn_back ? -$signed({1'b0, angle(iteration)}) : $signed({1'b0, angle(iteration)});

            always_ff @(posedge clk_analysis) begin
                next_angle <= NEXT_WIDTH'(cordic_angle[iteration] + step);
            end

            assign cordic_angle[iteration+1] = ANGLE_MAX'(next_angle);
        end
    end

    // ------------------------------------------------------------------------
    // Output rounding
    // ------------------------------------------------------------------------
    localparam logic signed [DATA_WIDTH-1:0] HALF = DATA_WIDTH'(1 << (FRACTION - 1));

    always_ff @(posedge clk_analysis) begin
        rotated_i <= 13'((cordic_i[ITERATIONS] + HALF) >>> FRACTION);
        rotated_q <= 13'((cordic_q[ITERATIONS] + HALF) >>> FRACTION);
    end

    // ------------------------------------------------------------------------
    // Valid and tags
    // ------------------------------------------------------------------------
    // Tags are constant over a body, so they are caught at the body's first
    // sample (index 0) and handed to the output when that sample leaves,
    // fewer than 64 edges later.
    logic [LATENCY-2:0] valid_line;
    logic [LATENCY-2:0] start_line;
    logic [8:0]         entry_tags;

    always_ff @(posedge clk_analysis or negedge rst_n) begin
        if (!rst_n) begin
            valid_line     <= '0;
            start_line     <= '0;
            entry_tags     <= '0;
            rotated_valid  <= 1'b0;
            rotated_kind   <= '0;
            rotated_symbol <= '0;
            rotated_pass   <= 1'b0;
        end else begin
            valid_line    <= {valid_line[LATENCY-3:0], replay_valid};
            start_line    <= {start_line[LATENCY-3:0], replay_valid && replay_index == 6'd0};
            rotated_valid <= valid_line[LATENCY-2];
            if (replay_valid && replay_index == 6'd0) begin
                entry_tags <= {replay_kind, replay_symbol, replay_pass};
            end
            if (start_line[LATENCY-2]) begin
                {rotated_kind, rotated_symbol, rotated_pass} <= entry_tags;
            end
        end
    end

endmodule
