// ----------------------------------------------------------------------------
// estimator_exponent.sv : reciprocal exponent from the LTF bin magnitudes
// ----------------------------------------------------------------------------
module estimator_exponent (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        bin_valid,
    input  logic [15:0] bin_i,
    input  logic [15:0] bin_q,
    input  logic [5:0]  bin_index,
    input  logic [1:0]  bin_kind,
    input  logic        bin_pass,
    output logic        exponent_valid,
    output logic [4:0]  exponent
);

    // bit j marks subcarrier j - 32 as one of the 52 used
    localparam logic [63:0] USED = 64'h07FF_FFFE_FFFF_FFC0;

    logic ltf_bin;

    assign ltf_bin = bin_valid && !bin_pass && !bin_kind[1];

    // ------------------------------------------------------------------------
    // Magnitude max(|I|, |Q|) + min(|I|, |Q|) / 2 of each used LTF bin
    // ------------------------------------------------------------------------
    logic        valid_1;
    logic        first_1;
    logic        last_1;
    logic [15:0] absolute_i;
    logic [15:0] absolute_q;
    logic        valid_2;
    logic        first_2;
    logic        last_2;
    logic [16:0] magnitude;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            first_1 <= 1'b0;
            last_1  <= 1'b0;
            valid_2 <= 1'b0;
            first_2 <= 1'b0;
            last_2  <= 1'b0;
        end else begin
            valid_1 <= ltf_bin && USED[bin_index];
            first_1 <= ltf_bin && !bin_kind[0] && (bin_index == 6'd0);
            last_1  <= ltf_bin && bin_kind[0] && (bin_index == 6'd63);
            valid_2 <= valid_1;
            first_2 <= first_1;
            last_2  <= last_1;
        end
    end

    always_ff @(posedge clk) begin
        absolute_i <= bin_i[15] ? 16'(-bin_i) : bin_i;
        absolute_q <= bin_q[15] ? 16'(-bin_q) : bin_q;
        if (absolute_i >= absolute_q) begin
            magnitude <= {1'b0, absolute_i} + {2'b00, absolute_q[15:1]};
        end else begin
            magnitude <= {1'b0, absolute_q} + {2'b00, absolute_i[15:1]};
        end
    end

    // ------------------------------------------------------------------------
    // Sum over both LTF bodies, 104 bins
    // ------------------------------------------------------------------------
    logic [22:0] total;

    always_ff @(posedge clk) begin
        if (first_2) begin
            total <= '0;
        end else if (valid_2) begin
            total <= total + 23'(magnitude);
        end
    end

    // ------------------------------------------------------------------------
    // E = 5 + position of the leading one, from 13 to 27
    // ------------------------------------------------------------------------
    logic [4:0] leading;

    always_comb begin
        leading = 5'd0;
        for (int bit_index = 0; bit_index < 23; bit_index++) begin
            if (total[bit_index]) begin
                leading = 5'(bit_index);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            exponent_valid <= 1'b0;
        end else if (first_2) begin
            exponent_valid <= 1'b0;
        end else if (last_2) begin
            exponent_valid <= 1'b1;
        end
    end

    // result register, no reset
    always_ff @(posedge clk) begin
        if (last_2) begin
            exponent <= (leading < 5'd8) ? 5'd13 : leading + 5'd5;
        end
    end

endmodule
