// ----------------------------------------------------------------------------
// estimator_recip.sv : reciprocals of the data-bin channel estimates
// ----------------------------------------------------------------------------
module estimator_recip (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        restart,
    input  logic        exponent_valid,
    input  logic [4:0]  exponent,

    // store port 0, granted when no other unit uses it
    output logic        port_request,
    output logic        port_write,
    output logic [7:0]  port_address,
    output logic [31:0] port_data,
    input  logic        port_grant,
    input  logic [31:0] port_read_data,

    // the two dividers
    output logic        divider_load,
    output logic [31:0] divider_remainder_i,
    output logic [31:0] divider_remainder_q,
    output logic [31:0] divider_divisor,
    output logic [5:0]  divider_steps,
    input  logic        divider_busy,
    input  logic [32:0] quotient_i,
    input  logic [32:0] quotient_q,

    output logic        recip_done
);

    // ------------------------------------------------------------------------
    // Data bins 6 to 58 without the pilots and DC
    // ------------------------------------------------------------------------
    function automatic logic [5:0] next_data_bin(input logic [5:0] bin);
        case (bin)
            6'd10:   next_data_bin = 6'd12;
            6'd24:   next_data_bin = 6'd26;
            6'd31:   next_data_bin = 6'd33;
            6'd38:   next_data_bin = 6'd40;
            6'd52:   next_data_bin = 6'd54;
            default: next_data_bin = bin + 6'd1;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Fetch side: read H, form |H|^2
    // ------------------------------------------------------------------------
    typedef enum logic [2:0] {
        FETCH_IDLE,
        FETCH_READ,
        FETCH_WAIT,
        FETCH_ABSOLUTE,
        FETCH_SQUARE,
        FETCH_READY,
        FETCH_END
    } fetch_state_t;

    fetch_state_t fetch_state;
    logic [5:0]   fetch_bin;
    logic [1:0]   wait_count;
    logic [4:0]   square_count;
    logic [15:0]  magnitude_i;
    logic [15:0]  magnitude_q;
    logic         negative_i;
    logic         negative_q;
    logic [3:0]   square_bit;
    logic [31:0]  power;
    logic         handoff;

    // divide side
    typedef enum logic [1:0] {
        DIVIDE_IDLE,
        DIVIDE_RUN,
        DIVIDE_ROUND,
        DIVIDE_WRITE
    } divide_state_t;

    divide_state_t divide_state;
    logic          write_pending;
    logic [7:0]    write_address;
    logic [31:0]   write_data;
    logic          read_request;

    assign handoff = (fetch_state == FETCH_READY) && (divide_state == DIVIDE_IDLE) && !write_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_state  <= FETCH_IDLE;
            fetch_bin    <= 6'd6;
            wait_count   <= '0;
            square_count <= '0;
        end else if (restart) begin
            fetch_state <= FETCH_IDLE;
            fetch_bin   <= 6'd6;
        end else begin
            case (fetch_state)
                FETCH_IDLE: begin
                    if (exponent_valid) begin
                        fetch_state <= FETCH_READ;
                    end
                end
                FETCH_READ: begin
                    if (read_request && port_grant) begin
                        fetch_state <= FETCH_WAIT;
                        wait_count  <= 2'd2;
                    end
                end
                FETCH_WAIT: begin
                    wait_count <= wait_count - 2'd1;
                    if (wait_count == 2'd1) begin
                        fetch_state <= FETCH_ABSOLUTE;
                    end
                end
                FETCH_ABSOLUTE: begin
                    fetch_state  <= FETCH_SQUARE;
                    square_count <= 5'd16;
                end
                FETCH_SQUARE: begin
                    square_count <= square_count - 5'd1;
                    if (square_count == 5'd1) begin
                        fetch_state <= FETCH_READY;
                    end
                end
                FETCH_READY: begin
                    if (handoff) begin
                        if (fetch_bin == 6'd58) begin
                            fetch_state <= FETCH_END;
                        end else begin
                            fetch_state <= FETCH_READ;
                            fetch_bin   <= next_data_bin(fetch_bin);
                        end
                    end
                end
                default: ;
            endcase
        end
    end

    // |H_I|^2 + |H_Q|^2 by shift and add, most significant bit first; at
    // most 2^31, so 32 bits hold it
    assign square_bit = 4'(square_count - 5'd1);

    always_ff @(posedge clk) begin
        if (fetch_state == FETCH_ABSOLUTE) begin
            negative_i  <= port_read_data[31];
            negative_q  <= port_read_data[15];
            magnitude_i <= port_read_data[31] ? 16'(-port_read_data[31:16]) : port_read_data[31:16];
            magnitude_q <= port_read_data[15] ? 16'(-port_read_data[15:0]) : port_read_data[15:0];
            power       <= '0;
        end else if (fetch_state == FETCH_SQUARE) begin
            power <= {power[30:0], 1'b0}
                   + (magnitude_i[square_bit] ? {16'd0, magnitude_i} : 32'd0)
                   + (magnitude_q[square_bit] ? {16'd0, magnitude_q} : 32'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Divide side: round(2^E H* / |H|^2), I and Q at once
    // ------------------------------------------------------------------------
    // The dividend 2^(E+1) |H_I| starts as |H_I| in the remainder, which is
    // below |H|^2, and E + 1 zeros are shifted in.
    logic [5:0]  divide_bin;
    logic        divide_negative_i;
    logic        divide_negative_q;
    logic        divide_zero;
    logic [15:0] reciprocal_i;
    logic [15:0] reciprocal_q;

    assign divider_load        = handoff;
    assign divider_remainder_i = {16'd0, magnitude_i};
    assign divider_remainder_q = {16'd0, magnitude_q};
    assign divider_divisor     = power;
    assign divider_steps       = {1'b0, exponent} + 6'd1;

    function automatic logic [15:0] round_saturate(input logic [32:0] quotient, input logic negative);
        logic [15:0] magnitude;
        if (quotient[32:16] != 0 || quotient[15:0] == 16'hFFFF) begin
            magnitude = 16'h7FFF;
        end else begin
            magnitude = 16'((quotient[15:0] + 16'd1) >> 1);
        end
        round_saturate = negative ? 16'(-magnitude) : magnitude;
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            divide_state <= DIVIDE_IDLE;
        end else if (restart) begin
            divide_state <= DIVIDE_IDLE;
        end else begin
            case (divide_state)
                DIVIDE_IDLE: begin
                    if (handoff) begin
                        divide_state <= DIVIDE_RUN;
                    end
                end
                DIVIDE_RUN: begin
                    if (!divider_busy) begin
                        divide_state <= DIVIDE_ROUND;
                    end
                end
                DIVIDE_ROUND: begin
                    divide_state <= DIVIDE_WRITE;
                end
                default: begin
                    if (!write_pending) begin
                        divide_state <= DIVIDE_IDLE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (handoff) begin
            divide_bin        <= fetch_bin;
            divide_negative_i <= negative_i;
            divide_negative_q <= negative_q;
            divide_zero       <= (power == 0);
        end
    end

    // R_Q is -H_Q / |H|^2, so its sign is the opposite of H_Q's
    assign reciprocal_i = divide_zero ? 16'd0 : round_saturate(quotient_i, divide_negative_i);
    assign reciprocal_q = divide_zero ? 16'd0 : round_saturate(quotient_q, !divide_negative_q);

    // ------------------------------------------------------------------------
    // Port 0 requests
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
            recip_done    <= 1'b0;
        end else if (restart) begin
            write_pending <= 1'b0;
            recip_done    <= 1'b0;
        end else begin
            if (divide_state == DIVIDE_ROUND) begin
                write_pending <= 1'b1;
            end else if (write_pending && port_grant) begin
                write_pending <= 1'b0;
                if (write_address == 8'd58) begin
                    recip_done <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (divide_state == DIVIDE_ROUND) begin
            write_address <= {2'b00, divide_bin};
            write_data    <= {reciprocal_i, reciprocal_q};
        end
    end

    assign read_request = (fetch_state == FETCH_READ) && !write_pending;

    assign port_request = write_pending || read_request;
    assign port_write   = write_pending;
    assign port_address = write_pending ? write_address : {2'b00, fetch_bin};
    assign port_data    = write_data;

endmodule
