// ----------------------------------------------------------------------------
// recip_miter.sv : estimator_recip against a changed copy, same inputs
// ----------------------------------------------------------------------------
module recip_miter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        restart,
    input  logic        exponent_valid,
    input  logic [4:0]  exponent,
    input  logic        port_grant,
    input  logic [31:0] port_read_data,
    input  logic        divider_busy,
    input  logic [32:0] quotient_i,
    input  logic [32:0] quotient_q,
    output logic        mismatch,
    output logic        invariant_broken
);

    logic        request_a, request_b;
    logic        write_a, write_b;
    logic [7:0]  address_a, address_b;
    logic [31:0] data_a, data_b;
    logic        load_a, load_b;
    logic [31:0] remainder_i_a, remainder_i_b;
    logic [31:0] remainder_q_a, remainder_q_b;
    logic [31:0] divisor_a, divisor_b;
    logic [5:0]  steps_a, steps_b;
    logic        done_a, done_b;

    estimator_recip u_clean (
        .clk (clk), .rst_n (rst_n), .restart (restart), .exponent_valid (exponent_valid), .exponent (exponent),
        .port_request (request_a), .port_write (write_a), .port_address (address_a), .port_data (data_a),
        .port_grant (port_grant), .port_read_data (port_read_data),
        .divider_load (load_a), .divider_remainder_i (remainder_i_a), .divider_remainder_q (remainder_q_a),
        .divider_divisor (divisor_a), .divider_steps (steps_a), .divider_busy (divider_busy),
        .quotient_i (quotient_i), .quotient_q (quotient_q), .recip_done (done_a)
    );

    estimator_recip_copy u_copy (
        .clk (clk), .rst_n (rst_n), .restart (restart), .exponent_valid (exponent_valid), .exponent (exponent),
        .port_request (request_b), .port_write (write_b), .port_address (address_b), .port_data (data_b),
        .port_grant (port_grant), .port_read_data (port_read_data),
        .divider_load (load_b), .divider_remainder_i (remainder_i_b), .divider_remainder_q (remainder_q_b),
        .divider_divisor (divisor_b), .divider_steps (steps_b), .divider_busy (divider_busy),
        .quotient_i (quotient_i), .quotient_q (quotient_q), .recip_done (done_b)
    );

    assign mismatch = (request_a != request_b) || (write_a != write_b) || (address_a != address_b)
                   || (data_a != data_b) || (load_a != load_b) || (remainder_i_a != remainder_i_b)
                   || (remainder_q_a != remainder_q_b) || (divisor_a != divisor_b) || (steps_a != steps_b)
                   || (done_a != done_b);

    // ------------------------------------------------------------------------
    // Strengthening for 1-induction
    // ------------------------------------------------------------------------
    // Facts of every state reachable from zero: the copies hold the same
    // state, and a pending write is only held in DIVIDE_WRITE.
    logic same_fetch;
    logic same_divide;
    logic pending_in_write;

    assign same_fetch = (u_clean.fetch_state == u_copy.fetch_state) && (u_clean.fetch_bin == u_copy.fetch_bin)
                     && (u_clean.wait_count == u_copy.wait_count) && (u_clean.square_count == u_copy.square_count)
                     && (u_clean.magnitude_i == u_copy.magnitude_i) && (u_clean.magnitude_q == u_copy.magnitude_q)
                     && (u_clean.negative_i == u_copy.negative_i) && (u_clean.negative_q == u_copy.negative_q)
                     && (u_clean.power == u_copy.power);
    assign same_divide = (u_clean.divide_state == u_copy.divide_state) && (u_clean.write_pending == u_copy.write_pending)
                      && (u_clean.write_address == u_copy.write_address) && (u_clean.write_data == u_copy.write_data)
                      && (u_clean.divide_bin == u_copy.divide_bin) && (u_clean.divide_zero == u_copy.divide_zero)
                      && (u_clean.divide_negative_i == u_copy.divide_negative_i)
                      && (u_clean.divide_negative_q == u_copy.divide_negative_q)
                      && (u_clean.recip_done == u_copy.recip_done);
    assign pending_in_write = !u_clean.write_pending || (u_clean.divide_state == 2'd3);

    assign invariant_broken = !(same_fetch && same_divide && pending_in_write);

endmodule
