// ----------------------------------------------------------------------------
// recip_sign_miter.sv : estimator_recip against a copy, with the store
// ----------------------------------------------------------------------------
// Both copies read H through estimator_store, whose macro read data is free.
// Port 0 is shared as in joint_estimator: a channel or record write
// (other_write) takes it first, and only the reciprocal unit reads it.
module recip_sign_miter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        analysis_active,
    input  logic        restart,
    input  logic        exponent_valid,
    input  logic [4:0]  exponent,
    input  logic        other_write,
    input  logic [7:0]  other_address,
    input  logic [31:0] other_data,
    input  logic        divider_busy,
    input  logic [32:0] quotient_i,
    input  logic [32:0] quotient_q,
    input  logic        port1_valid,
    input  logic [7:0]  port1_address,
    input  logic        store_read_request,
    input  logic [7:0]  store_read_address
);

    logic [176:0] outputs_clean;
    logic [176:0] outputs_copy;
    logic         grant;
    logic [31:0]  port0_read_data;
    logic [31:0]  port1_read_data;
    logic         store_read_ack;

    assign grant = outputs_clean[0] && !other_write;

    estimator_recip u_clean (
        .clk (clk), .rst_n (rst_n), .restart (restart), .exponent_valid (exponent_valid), .exponent (exponent),
        .port_request (outputs_clean[0]), .port_write (outputs_clean[1]), .port_address (outputs_clean[9:2]),
        .port_data (outputs_clean[41:10]), .port_grant (grant), .port_read_data (port0_read_data),
        .divider_load (outputs_clean[42]), .divider_remainder_i (outputs_clean[74:43]),
        .divider_remainder_q (outputs_clean[106:75]), .divider_divisor (outputs_clean[138:107]),
        .divider_steps (outputs_clean[144:139]), .divider_busy (divider_busy),
        .quotient_i (quotient_i), .quotient_q (quotient_q), .recip_done (outputs_clean[145])
    );

    estimator_recip_copy u_copy (
        .clk (clk), .rst_n (rst_n), .restart (restart), .exponent_valid (exponent_valid), .exponent (exponent),
        .port_request (outputs_copy[0]), .port_write (outputs_copy[1]), .port_address (outputs_copy[9:2]),
        .port_data (outputs_copy[41:10]), .port_grant (grant), .port_read_data (port0_read_data),
        .divider_load (outputs_copy[42]), .divider_remainder_i (outputs_copy[74:43]),
        .divider_remainder_q (outputs_copy[106:75]), .divider_divisor (outputs_copy[138:107]),
        .divider_steps (outputs_copy[144:139]), .divider_busy (divider_busy),
        .quotient_i (quotient_i), .quotient_q (quotient_q), .recip_done (outputs_copy[145])
    );

    assign outputs_clean[176:146] = '0;
    assign outputs_copy[176:146]  = '0;

    estimator_store u_store (
        .clk_store (clk), .rst_n (rst_n), .analysis_active (analysis_active),
        .port0_valid (other_write || outputs_clean[0]), .port0_write (other_write || outputs_clean[1]),
        .port0_address (other_write ? other_address : outputs_clean[9:2]),
        .port0_data (other_write ? other_data : outputs_clean[41:10]), .port0_read_data (port0_read_data),
        .port1_valid (port1_valid), .port1_address (port1_address), .port1_read_data (port1_read_data),
        .store_read_request (store_read_request), .store_read_address (store_read_address),
        .store_read_ack (store_read_ack)
    );

    always_comb begin
        assert (outputs_clean == outputs_copy);
    end

endmodule
