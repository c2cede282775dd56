// ----------------------------------------------------------------------------
// solve_done_miter.sv : estimator_solve against a copy, after a restart
// ----------------------------------------------------------------------------
// solve_done is compared once a restart has come since the last reset. The
// sequencer reads it only in SOLVE, which sequencer_solve_check.sv and
// replay_solve_check.sv show is never reached before that restart. The
// other outputs are compared by the equivalence proof with solve_done left
// out (solve_done.blacklist), so this cone holds only the state machines.
module solve_done_miter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        restart,
    input  logic        start,
    input  logic        solve_request,
    input  logic [5:0]  data_symbols,
    input  logic [11:0] ltf_start,
    input  logic [34:0] common_sum,
    input  logic [39:0] common_prefix_sum,
    input  logic [38:0] slope_sum,
    input  logic [42:0] slope_prefix_sum,
    input  logic        divider_busy,
    input  logic [32:0] quotient_common,
    input  logic [32:0] quotient_drift
);

    logic [288:0] outputs_clean;
    logic [288:0] outputs_copy;
    logic         done_clean;
    logic         done_copy;

    estimator_solve u_clean (
        .clk (clk), .rst_n (rst_n), .restart (restart), .start (start), .solve_request (solve_request),
        .data_symbols (data_symbols), .ltf_start (ltf_start), .common_sum (common_sum),
        .common_prefix_sum (common_prefix_sum), .slope_sum (slope_sum), .slope_prefix_sum (slope_prefix_sum),
        .busy (outputs_clean[0]), .divider_load (outputs_clean[1]),
        .divider_remainder_common (outputs_clean[33:2]), .divider_low_common (outputs_clean[66:34]),
        .divider_divisor_common (outputs_clean[98:67]), .divider_remainder_drift (outputs_clean[130:99]),
        .divider_low_drift (outputs_clean[163:131]), .divider_divisor_drift (outputs_clean[195:164]),
        .divider_busy (divider_busy), .quotient_common (quotient_common), .quotient_drift (quotient_drift),
        .solve_done (done_clean), .cfo_residual (outputs_clean[215:196]), .phase_common (outputs_clean[235:216]),
        .timing_slope (outputs_clean[255:236]), .sfo_slope (outputs_clean[287:256])
    );

    estimator_solve_copy u_copy (
        .clk (clk), .rst_n (rst_n), .restart (restart), .start (start), .solve_request (solve_request),
        .data_symbols (data_symbols), .ltf_start (ltf_start), .common_sum (common_sum),
        .common_prefix_sum (common_prefix_sum), .slope_sum (slope_sum), .slope_prefix_sum (slope_prefix_sum),
        .busy (outputs_copy[0]), .divider_load (outputs_copy[1]),
        .divider_remainder_common (outputs_copy[33:2]), .divider_low_common (outputs_copy[66:34]),
        .divider_divisor_common (outputs_copy[98:67]), .divider_remainder_drift (outputs_copy[130:99]),
        .divider_low_drift (outputs_copy[163:131]), .divider_divisor_drift (outputs_copy[195:164]),
        .divider_busy (divider_busy), .quotient_common (quotient_common), .quotient_drift (quotient_drift),
        .solve_done (done_copy), .cfo_residual (outputs_copy[215:196]), .phase_common (outputs_copy[235:216]),
        .timing_slope (outputs_copy[255:236]), .sfo_slope (outputs_copy[287:256])
    );

    assign outputs_clean[288] = 1'b0;
    assign outputs_copy[288]  = 1'b0;

    // a restart since the last reset
    logic restarted;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            restarted <= 1'b0;
        end else if (restart) begin
            restarted <= 1'b1;
        end
    end

    always_comb begin
        assert (!restarted || done_clean == done_copy);
    end

endmodule
