// ----------------------------------------------------------------------------
// joint_estimator.sv : joint least-squares CFO, SFO and timing estimator
// ----------------------------------------------------------------------------
module joint_estimator (
    input  logic        clk_analysis,
    input  logic        clk_store,
    input  logic        rst_n,
    input  logic        analysis_active,

    // FFT output
    input  logic        bin_valid,
    input  logic [15:0] bin_i,
    input  logic [15:0] bin_q,
    input  logic [5:0]  bin_index,
    input  logic [1:0]  bin_kind,
    input  logic [5:0]  bin_symbol,
    input  logic        bin_pass,

    // replay sequencer
    input  logic [5:0]  data_symbols,
    input  logic [11:0] ltf_start,
    input  logic        solve_request,
    output logic        solve_done,

    // results
    output logic [19:0] cfo_residual,
    output logic [19:0] phase_common,
    output logic [19:0] timing_slope,
    output logic [31:0] sfo_slope,
    output logic [4:0]  recip_exp,

    // equalizer reads, port 1
    input  logic        equalizer_read_enable,
    input  logic [7:0]  equalizer_read_address,
    output logic [31:0] equalizer_read_data,

    // APB store reads
    input  logic        store_read_request,
    input  logic [7:0]  store_read_address,
    output logic [31:0] store_read_data,
    output logic        store_read_ack
);

    // a new pass 1 begins with LTF 1
    logic restart;

    assign restart = bin_valid && !bin_pass && (bin_kind == 2'd0);

    // ------------------------------------------------------------------------
    // Channel estimate
    // ------------------------------------------------------------------------
    logic        channel_write_valid;
    logic [7:0]  channel_write_address;
    logic [31:0] channel_write_data;
    logic        channel_read_valid;
    logic [7:0]  channel_read_address;
    logic [31:0] port0_read_data;
    logic [31:0] port1_read_data;
    logic        pilot_channel_valid;
    logic [15:0] pilot_channel_i;
    logic [15:0] pilot_channel_q;
    logic [1:0]  pilot_channel_number;
    logic        exponent_valid;

    estimator_channel u_channel (
        .clk            (clk_analysis),
        .rst_n          (rst_n),
        .bin_valid      (bin_valid),
        .bin_i          (bin_i),
        .bin_q          (bin_q),
        .bin_index      (bin_index),
        .bin_kind       (bin_kind),
        .bin_pass       (bin_pass),
        .write_valid    (channel_write_valid),
        .write_address  (channel_write_address),
        .write_data     (channel_write_data),
        .read_valid     (channel_read_valid),
        .read_address   (channel_read_address),
        .read_data      (port1_read_data),
        .pilot_valid    (pilot_channel_valid),
        .pilot_i        (pilot_channel_i),
        .pilot_q        (pilot_channel_q),
        .pilot_number   (pilot_channel_number)
    );

    estimator_exponent u_exponent (
        .clk            (clk_analysis),
        .rst_n          (rst_n),
        .bin_valid      (bin_valid),
        .bin_i          (bin_i),
        .bin_q          (bin_q),
        .bin_index      (bin_index),
        .bin_kind       (bin_kind),
        .bin_pass       (bin_pass),
        .exponent_valid (exponent_valid),
        .exponent       (recip_exp)
    );

    // ------------------------------------------------------------------------
    // Pilot phases and sums
    // ------------------------------------------------------------------------
    logic        record_valid;
    logic [7:0]  record_address;
    logic [31:0] record_data;
    logic        pilots_done;
    logic [34:0] common_sum;
    logic [39:0] common_prefix_sum;
    logic [38:0] slope_sum;
    logic [42:0] slope_prefix_sum;

    estimator_pilots u_pilots (
        .clk               (clk_analysis),
        .rst_n             (rst_n),
        .restart           (restart),
        .bin_valid         (bin_valid),
        .bin_i             (bin_i),
        .bin_q             (bin_q),
        .bin_index         (bin_index),
        .bin_kind          (bin_kind),
        .bin_symbol        (bin_symbol),
        .bin_pass          (bin_pass),
        .channel_valid     (pilot_channel_valid),
        .channel_i         (pilot_channel_i),
        .channel_q         (pilot_channel_q),
        .channel_number    (pilot_channel_number),
        .record_valid      (record_valid),
        .record_address    (record_address),
        .record_data       (record_data),
        .data_symbols      (data_symbols),
        .pilots_done       (pilots_done),
        .common_sum        (common_sum),
        .common_prefix_sum (common_prefix_sum),
        .slope_sum         (slope_sum),
        .slope_prefix_sum  (slope_prefix_sum)
    );

    // ------------------------------------------------------------------------
    // Reciprocals
    // ------------------------------------------------------------------------
    logic        recip_request;
    logic        recip_write;
    logic [7:0]  recip_address;
    logic [31:0] recip_data;
    logic        recip_grant;
    logic        recip_load;
    logic [31:0] recip_remainder_i;
    logic [31:0] recip_remainder_q;
    logic [31:0] recip_divisor;
    logic [5:0]  recip_steps;
    logic        recip_done;
    logic        divider_busy_0;
    logic        divider_busy_1;
    logic [32:0] quotient_0;
    logic [32:0] quotient_1;

    // port 0 goes to the LTF writes first, then the pilot records
    assign recip_grant = recip_request && !channel_write_valid && !record_valid;

    estimator_recip u_recip (
        .clk                 (clk_analysis),
        .rst_n               (rst_n),
        .restart             (restart),
        .exponent_valid      (exponent_valid),
        .exponent            (recip_exp),
        .port_request        (recip_request),
        .port_write          (recip_write),
        .port_address        (recip_address),
        .port_data           (recip_data),
        .port_grant          (recip_grant),
        .port_read_data      (port0_read_data),
        .divider_load        (recip_load),
        .divider_remainder_i (recip_remainder_i),
        .divider_remainder_q (recip_remainder_q),
        .divider_divisor     (recip_divisor),
        .divider_steps       (recip_steps),
        .divider_busy        (divider_busy_0 || divider_busy_1),
        .quotient_i          (quotient_0),
        .quotient_q          (quotient_1),
        .recip_done          (recip_done)
    );

    // ------------------------------------------------------------------------
    // Solve
    // ------------------------------------------------------------------------
    logic        solve_start;
    logic        solve_busy;
    logic        solve_load;
    logic [31:0] solve_remainder_0;
    logic [32:0] solve_low_0;
    logic [31:0] solve_divisor_0;
    logic [31:0] solve_remainder_1;
    logic [32:0] solve_low_1;
    logic [31:0] solve_divisor_1;

    // a short capture waits here for the 48th reciprocal
    assign solve_start = solve_request && recip_done && pilots_done;

    estimator_solve u_solve (
        .clk                      (clk_analysis),
        .rst_n                    (rst_n),
        .restart                  (restart),
        .start                    (solve_start),
        .solve_request            (solve_request),
        .data_symbols             (data_symbols),
        .ltf_start                (ltf_start),
        .common_sum               (common_sum),
        .common_prefix_sum        (common_prefix_sum),
        .slope_sum                (slope_sum),
        .slope_prefix_sum         (slope_prefix_sum),
        .busy                     (solve_busy),
        .divider_load             (solve_load),
        .divider_remainder_common (solve_remainder_0),
        .divider_low_common       (solve_low_0),
        .divider_divisor_common   (solve_divisor_0),
        .divider_remainder_drift  (solve_remainder_1),
        .divider_low_drift        (solve_low_1),
        .divider_divisor_drift    (solve_divisor_1),
        .divider_busy             (divider_busy_0 || divider_busy_1),
        .quotient_common          (quotient_0),
        .quotient_drift           (quotient_1),
        .solve_done               (solve_done),
        .cfo_residual             (cfo_residual),
        .phase_common             (phase_common),
        .timing_slope             (timing_slope),
        .sfo_slope                (sfo_slope)
    );

    // ------------------------------------------------------------------------
    // Dividers, reciprocals in pass 1 and the solve after it
    // ------------------------------------------------------------------------
    estimator_divider u_divider_0 (
        .clk            (clk_analysis),
        .rst_n          (rst_n),
        .load           (solve_busy ? solve_load : recip_load),
        .remainder_init (solve_busy ? solve_remainder_0 : recip_remainder_i),
        .dividend_low   (solve_busy ? solve_low_0 : 33'd0),
        .divisor        (solve_busy ? solve_divisor_0 : recip_divisor),
        .steps          (solve_busy ? 6'd33 : recip_steps),
        .busy           (divider_busy_0),
        .quotient       (quotient_0)
    );

    estimator_divider u_divider_1 (
        .clk            (clk_analysis),
        .rst_n          (rst_n),
        .load           (solve_busy ? solve_load : recip_load),
        .remainder_init (solve_busy ? solve_remainder_1 : recip_remainder_q),
        .dividend_low   (solve_busy ? solve_low_1 : 33'd0),
        .divisor        (solve_busy ? solve_divisor_1 : recip_divisor),
        .steps          (solve_busy ? 6'd33 : recip_steps),
        .busy           (divider_busy_1),
        .quotient       (quotient_1)
    );

    // ------------------------------------------------------------------------
    // Store
    // ------------------------------------------------------------------------
    logic        port0_valid;
    logic        port0_write;
    logic [7:0]  port0_address;
    logic [31:0] port0_data;
    logic        port1_valid;
    logic [7:0]  port1_address;

    always_comb begin
        if (channel_write_valid) begin
            port0_write   = 1'b1;
            port0_address = channel_write_address;
            port0_data    = channel_write_data;
        end else if (record_valid) begin
            port0_write   = 1'b1;
            port0_address = record_address;
            port0_data    = record_data;
        end else begin
            port0_write   = recip_write;
            port0_address = recip_address;
            port0_data    = recip_data;
        end
    end

    assign port0_valid   = channel_write_valid || record_valid || recip_request;
    assign port1_valid   = channel_read_valid || equalizer_read_enable;
    assign port1_address = channel_read_valid ? channel_read_address : equalizer_read_address;

    estimator_store u_store (
        .clk_store          (clk_store),
        .rst_n              (rst_n),
        .analysis_active    (analysis_active),
        .port0_valid        (port0_valid),
        .port0_write        (port0_write),
        .port0_address      (port0_address),
        .port0_data         (port0_data),
        .port0_read_data    (port0_read_data),
        .port1_valid        (port1_valid),
        .port1_address      (port1_address),
        .port1_read_data    (port1_read_data),
        .store_read_request (store_read_request),
        .store_read_address (store_read_address),
        .store_read_ack     (store_read_ack)
    );

    assign equalizer_read_data = port1_read_data;
    assign store_read_data     = port1_read_data;

endmodule
