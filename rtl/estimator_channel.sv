// ----------------------------------------------------------------------------
// estimator_channel.sv : LTF averaging and channel estimate by bin
// ----------------------------------------------------------------------------
module estimator_channel (
    input  logic        clk,
    input  logic        rst_n,

    // FFT output
    input  logic        bin_valid,
    input  logic [15:0] bin_i,
    input  logic [15:0] bin_q,
    input  logic [5:0]  bin_index,
    input  logic [1:0]  bin_kind,
    input  logic        bin_pass,

    // store port 0 writes and port 1 reads
    output logic        write_valid,
    output logic [7:0]  write_address,
    output logic [31:0] write_data,
    output logic        read_valid,
    output logic [7:0]  read_address,
    input  logic [31:0] read_data,

    // pilot channel estimates for the CORDIC
    output logic        pilot_valid,
    output logic [15:0] pilot_i,
    output logic [15:0] pilot_q,
    output logic [1:0]  pilot_number
);

    // ------------------------------------------------------------------------
    // LTF values of 802.11a by bin, subcarrier j - 32
    // ------------------------------------------------------------------------
    // Bit j of USED marks subcarriers -26 to 26 except 0, bit j of NEGATIVE
    // marks L = -1.
    localparam logic [63:0] USED     = 64'h07FF_FFFE_FFFF_FFC0;
    localparam logic [63:0] NEGATIVE = 64'h0056_7D4C_0A60_5300;

    logic ltf1_bin;
    logic ltf2_bin;

    assign ltf1_bin = bin_valid && !bin_pass && (bin_kind == 2'd0);
    assign ltf2_bin = bin_valid && !bin_pass && (bin_kind == 2'd1);

    // ------------------------------------------------------------------------
    // LTF 1 parking and read-back
    // ------------------------------------------------------------------------
    // LTF 1 bin j is parked in word 64 + j. Port 1 reads it three bins ahead,
    // which relies on LTF 2 following LTF 1 without a gap, so that it is in
    // the read capture register when LTF 2 bin j arrives.
    logic [5:0]  ahead_index;
    logic [7:0]  park_write_address;
    logic        sum_valid;
    logic [5:0]  sum_index;
    logic [16:0] sum;
    logic [16:0] sum_q;

    assign ahead_index  = bin_index + 6'd3;
    assign read_valid   = (ltf1_bin && bin_index >= 6'd61) || (ltf2_bin && bin_index <= 6'd60);
    assign read_address = {2'b01, ahead_index};

    assign park_write_address = {2'b01, bin_index};

    // ------------------------------------------------------------------------
    // H = (Y1 + Y2) / 2 * L, rounded half up
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= ltf2_bin;
        end
    end

    always_ff @(posedge clk) begin
        sum_index <= bin_index;
        sum       <= 17'($signed(bin_i)) + 17'($signed(read_data[31:16]));
        sum_q     <= 17'($signed(bin_q)) + 17'($signed(read_data[15:0]));
    end

    logic        used;
    logic        negative;
    logic [17:0] scaled_i;
    logic [17:0] scaled_q;
    logic [15:0] channel_i;
    logic [15:0] channel_q;

    assign used     = USED[sum_index];
    assign negative = NEGATIVE[sum_index];

    // (L sum + 1) / 2: with L = -1 this is (~sum + 2) / 2
    assign scaled_i = (negative ? ~{sum[16], sum}   : {sum[16], sum})   + (negative ? 18'd2 : 18'd1);
    assign scaled_q = (negative ? ~{sum_q[16], sum_q} : {sum_q[16], sum_q}) + (negative ? 18'd2 : 18'd1);

    // only +32768 overflows
    function automatic logic [15:0] saturate_half(input logic [17:0] value);
        logic [16:0] half;
        half = 17'(value >> 1);
        saturate_half = (!half[16] && half[15]) ? 16'h7FFF : half[15:0];
    endfunction

    assign channel_i = used ? saturate_half(scaled_i) : 16'd0;
    assign channel_q = used ? saturate_half(scaled_q) : 16'd0;

    logic        h_valid;
    logic [5:0]  h_index;
    logic [15:0] h_i;
    logic [15:0] h_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            h_valid <= 1'b0;
        end else begin
            h_valid <= sum_valid;
        end
    end

    always_ff @(posedge clk) begin
        h_index <= sum_index;
        h_i     <= channel_i;
        h_q     <= channel_q;
    end

    // ------------------------------------------------------------------------
    // Port 0 writes
    // ------------------------------------------------------------------------
    assign write_valid   = ltf1_bin || h_valid;
    assign write_address = ltf1_bin ? park_write_address : {2'b00, h_index};
    assign write_data    = ltf1_bin ? {bin_i, bin_q} : {h_i, h_q};

    // ------------------------------------------------------------------------
    // Pilot estimates
    // ------------------------------------------------------------------------
    always_comb begin
        pilot_valid  = 1'b0;
        pilot_number = 2'd0;
        if (h_valid) begin
            case (h_index)
                6'd11: begin pilot_valid = 1'b1; pilot_number = 2'd0; end
                6'd25: begin pilot_valid = 1'b1; pilot_number = 2'd1; end
                6'd39: begin pilot_valid = 1'b1; pilot_number = 2'd2; end
                6'd53: begin pilot_valid = 1'b1; pilot_number = 2'd3; end
                default: ;
            endcase
        end
    end

    assign pilot_i = h_i;
    assign pilot_q = h_q;

endmodule
