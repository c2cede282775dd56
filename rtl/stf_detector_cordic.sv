// ----------------------------------------------------------------------------
// stf_detector_cordic.sv : sequential CORDIC for the coarse CFO angle
// ----------------------------------------------------------------------------
module stf_detector_cordic (
    input  logic               clk_sample,
    input  logic               rst_n,
    input  logic               start,
    input  logic signed [29:0] corr_re,
    input  logic signed [29:0] corr_im,
    output logic        [19:0] cfo_coarse
);

    // atan(2^-i) in 2^-24 turn, steps 20 to 31 unused
    localparam logic [21:0] ARCTANGENT [32] = '{
        22'd2097152, 22'd1238021, 22'd654136, 22'd332050, 22'd166669,
        22'd83416,   22'd41718,   22'd20860,  22'd10430,  22'd5215,
        22'd2608,    22'd1304,    22'd652,    22'd326,    22'd163,
        22'd81,      22'd41,      22'd20,     22'd10,     22'd5,
        22'd0,       22'd0,       22'd0,      22'd0,      22'd0,
        22'd0,       22'd0,       22'd0,      22'd0,      22'd0,
        22'd0,       22'd0
    };

    localparam logic [1:0] IDLE      = 2'd0;
    localparam logic [1:0] NORMALIZE = 2'd1;
    localparam logic [1:0] ROTATE    = 2'd2;
    localparam logic [1:0] FINISH    = 2'd3;

    logic [1:0]         phase;
    logic [4:0]         step;
    logic signed [31:0] vector_x;
    logic signed [31:0] vector_y;
    logic signed [24:0] angle;

    // ------------------------------------------------------------------------
    // Load with a half-turn pre-rotation into the right half plane
    // ------------------------------------------------------------------------
    logic               load_negative;
    logic               load_zero;
    logic signed [31:0] load_x;
    logic signed [31:0] load_y;
    logic signed [24:0] load_angle;

    assign load_negative = corr_re[29];
    assign load_zero     = (corr_re == 30'sd0) && (corr_im == 30'sd0);
    assign load_x        = load_negative ? -32'(corr_re) : 32'(corr_re);
    assign load_y        = load_negative ? -32'(corr_im) : 32'(corr_im);

    always_comb begin
        if (!load_negative) begin
            load_angle = 25'sd0;
        end else if (corr_im[29]) begin
            load_angle = -25'sd8388608;
        end else begin
            load_angle = 25'sd8388608;
        end
    end

    // ------------------------------------------------------------------------
    // Normalization and rotation steps
    // ------------------------------------------------------------------------
    // Both words are shifted up until one of them reaches 2^27, so the angle
    // keeps its precision for small C and the CORDIC gain still fits 32 bits.
    logic               x_small;
    logic               y_small;
    logic signed [31:0] x_shifted;
    logic signed [31:0] y_shifted;
    logic signed [24:0] step_angle;

    assign x_small    = (vector_x[31:27] == 5'b00000) || (vector_x[31:27] == 5'b11111);
    assign y_small    = (vector_y[31:27] == 5'b00000) || (vector_y[31:27] == 5'b11111);
    assign x_shifted  = vector_x >>> step;
    assign y_shifted  = vector_y >>> step;
    assign step_angle = 25'(ARCTANGENT[step]);

    always_ff @(posedge clk_sample or negedge rst_n) begin
        if (!rst_n) begin
            phase <= IDLE;
            step  <= '0;
        end else if (start) begin
            phase <= load_zero ? FINISH : NORMALIZE;
            step  <= '0;
        end else begin
            case (phase)
                NORMALIZE: begin
                    if (!(x_small && y_small)) begin
                        phase <= ROTATE;
                    end
                end
                ROTATE: begin
                    step <= step + 5'd1;
                    if (step == 5'd19) begin
                        phase <= FINISH;
                    end
                end
                FINISH: begin
                    phase <= IDLE;
                end
                default: begin
                    phase <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk_sample) begin
        if (start) begin
            vector_x <= load_x;
            vector_y <= load_y;
            angle    <= load_angle;
        end else if (phase == NORMALIZE && x_small && y_small) begin
            vector_x <= vector_x <<< 1;
            vector_y <= vector_y <<< 1;
        end else if (phase == ROTATE) begin
            if (!vector_y[31]) begin
                vector_x <= vector_x + y_shifted;
                vector_y <= vector_y - x_shifted;
                angle    <= angle + step_angle;
            end else begin
                vector_x <= vector_x - y_shifted;
                vector_y <= vector_y + x_shifted;
                angle    <= angle - step_angle;
            end
        end
    end

    // ------------------------------------------------------------------------
    // CFO_COARSE = round(angle / 16) in 2^-20 turn, held until the next detect
    // ------------------------------------------------------------------------
    // The measured offset is kept with its own sign, because the derotator
    // rotates by minus its phase.
    logic signed [19:0] angle_rounded;

    assign angle_rounded = 20'((angle + 25'sd128) >>> 8);

    always_ff @(posedge clk_sample) begin
        if (phase == FINISH && !start) begin
            cfo_coarse <= angle_rounded;
        end
    end

endmodule
