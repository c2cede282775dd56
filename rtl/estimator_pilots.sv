// ----------------------------------------------------------------------------
// estimator_pilots.sv : pilot phases, unwrap, records and running sums
// ----------------------------------------------------------------------------
module estimator_pilots (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        restart,

    // FFT output
    input  logic        bin_valid,
    input  logic [15:0] bin_i,
    input  logic [15:0] bin_q,
    input  logic [5:0]  bin_index,
    input  logic [1:0]  bin_kind,
    input  logic [5:0]  bin_symbol,
    input  logic        bin_pass,

    // pilot channel estimates from the LTF
    input  logic        channel_valid,
    input  logic [15:0] channel_i,
    input  logic [15:0] channel_q,
    input  logic [1:0]  channel_number,

    // pilot records to store port 0
    output logic        record_valid,
    output logic [7:0]  record_address,
    output logic [31:0] record_data,

    // running sums
    input  logic [5:0]  data_symbols,
    output logic        pilots_done,
    output logic [34:0] common_sum,
    output logic [39:0] common_prefix_sum,
    output logic [38:0] slope_sum,
    output logic [42:0] slope_prefix_sum
);

    // ------------------------------------------------------------------------
    // Pilot capture
    // ------------------------------------------------------------------------
    logic       data_pilot;
    logic [1:0] data_number;

    always_comb begin
        data_pilot  = 1'b0;
        data_number = 2'd0;
        if (bin_valid && !bin_pass && bin_kind == 2'd2) begin
            case (bin_index)
                6'd11: begin data_pilot = 1'b1; data_number = 2'd0; end
                6'd25: begin data_pilot = 1'b1; data_number = 2'd1; end
                6'd39: begin data_pilot = 1'b1; data_number = 2'd2; end
                6'd53: begin data_pilot = 1'b1; data_number = 2'd3; end
                default: ;
            endcase
        end
    end

    // One waiting pilot is enough, because pilots arrive 14 or 22 cycles
    // apart and the CORDIC takes 16. A pilot waits at most 7 cycles.
    logic        waiting;
    logic        waiting_channel;
    logic [1:0]  waiting_number;
    logic [5:0]  waiting_symbol;
    logic [15:0] waiting_i;
    logic [15:0] waiting_q;
    logic        cordic_ready;
    logic        cordic_start;

    assign cordic_start = waiting && cordic_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting <= 1'b0;
        end else if (restart) begin
            waiting <= 1'b0;
        end else if (data_pilot || channel_valid) begin
            waiting <= 1'b1;
        end else if (cordic_start) begin
            waiting <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (channel_valid) begin
            waiting_channel <= 1'b1;
            waiting_number  <= channel_number;
            waiting_i       <= channel_i;
            waiting_q       <= channel_q;
        end else if (data_pilot) begin
            waiting_channel <= 1'b0;
            waiting_number  <= data_number;
            waiting_symbol  <= bin_symbol;
            waiting_i       <= bin_i;
            waiting_q       <= bin_q;
        end
    end

    // ------------------------------------------------------------------------
    // CORDIC
    // ------------------------------------------------------------------------
    logic        cordic_done;
    logic [19:0] cordic_angle;
    logic        active_channel;
    logic [1:0]  active_number;
    logic [5:0]  active_symbol;

    estimator_cordic #(
        .TAG_WIDTH (9)
    ) u_cordic (
        .clk    (clk),
        .rst_n  (rst_n),
        .start  (cordic_start),
        .in_x   (waiting_i),
        .in_y   (waiting_q),
        .in_tag ({waiting_channel, waiting_number, waiting_symbol}),
        .ready  (cordic_ready),
        .done   (cordic_done),
        .angle  (cordic_angle),
        .tag    ({active_channel, active_number, active_symbol})
    );

    // ------------------------------------------------------------------------
    // Pilot phase against the channel and its unwrap step
    // ------------------------------------------------------------------------
    // The step is angle(Y) - angle(H), plus half a turn where P(p) p(s) is
    // -1, less the reference, modulo one turn. The reference is the same
    // pilot of the previous symbol. Data symbol 0 has none, so its pilots are
    // unwrapped in turn against the pilot before them, and pilot 0 against
    // zero. The four then start on one side of any wrap.
    logic [19:0] channel_angle [4];
    logic [27:0] previous [4];
    logic [6:0]  polarity_state;
    logic        flip;
    logic [27:0] reference_now;
    logic        step_valid;
    logic [1:0]  step_number;
    logic [5:0]  step_symbol;
    logic [19:0] step;
    logic [27:0] reference;
    logic [27:0] theta;

    always_ff @(posedge clk) begin
        if (cordic_done && active_channel) begin
            channel_angle[active_number] <= cordic_angle;
        end
    end

    // polarity scrambler x^7 + x^4 + 1, all-ones seed, one step a symbol
    assign flip = (polarity_state[6] ^ polarity_state[3]) ^ (active_number == 2'd3);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            polarity_state <= 7'h7F;
        end else if (restart) begin
            polarity_state <= 7'h7F;
        end else if (cordic_done && !active_channel && active_number == 2'd3) begin
            polarity_state <= {polarity_state[5:0], polarity_state[6] ^ polarity_state[3]};
        end
    end

    always_comb begin
        if (active_symbol != 6'd0) begin
            reference_now = previous[active_number];
        end else if (active_number != 2'd0) begin
            reference_now = theta;
        end else begin
            reference_now = '0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_valid <= 1'b0;
        end else begin
            step_valid <= cordic_done && !active_channel;
        end
    end

    always_ff @(posedge clk) begin
        if (cordic_done && !active_channel) begin
            step_number <= active_number;
            step_symbol <= active_symbol;
            reference   <= reference_now;
            step        <= cordic_angle - channel_angle[active_number] + {flip, 19'd0}
                         - reference_now[19:0];
        end
    end

    // ------------------------------------------------------------------------
    // Unwrapped phase and its record
    // ------------------------------------------------------------------------
    logic [27:0] unwrapped;
    logic        theta_valid;
    logic        theta_first;
    logic        theta_symbol_start;
    logic [1:0]  theta_number;

    assign unwrapped = reference + 28'($signed(step));

    always_ff @(posedge clk) begin
        if (step_valid) begin
            previous[step_number] <= unwrapped;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            theta_valid <= 1'b0;
        end else begin
            theta_valid <= step_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (step_valid) begin
            theta              <= unwrapped;
            theta_number       <= step_number;
            theta_first        <= (step_symbol == 6'd0) && (step_number == 2'd0);
            theta_symbol_start <= (step_symbol != 6'd0) && (step_number == 2'd0);
            record_address     <= 8'd64 + {step_symbol, step_number};
        end
    end

    assign record_valid = theta_valid;
    assign record_data  = 32'($signed(theta));

    // ------------------------------------------------------------------------
    // Subcarrier weight k of pilots -21, -7, 7, 21
    // ------------------------------------------------------------------------
    logic [32:0] weight_magnitude;
    logic        sum_valid;
    logic        sum_first;
    logic        sum_symbol_start;
    logic [27:0] sum_theta;
    logic [32:0] weighted;

    assign weight_magnitude = (theta_number == 2'd0 || theta_number == 2'd3)
                            ? (33'($signed(theta)) <<< 4) + (33'($signed(theta)) <<< 2) + 33'($signed(theta))
                            : (33'($signed(theta)) <<< 3) - 33'($signed(theta));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= theta_valid;
        end
    end

    always_ff @(posedge clk) begin
        sum_first        <= theta_first;
        sum_symbol_start <= theta_symbol_start;
        sum_theta        <= theta;
        weighted         <= theta_number[1] ? weight_magnitude : 33'(-weight_magnitude);
    end

    // ------------------------------------------------------------------------
    // Running sums
    // ------------------------------------------------------------------------
    // The prefix sums take the sums of all earlier symbols at the first pilot
    // of each symbol, so that sum over s of s*c(s) = (N-1)*sum - prefix sum.
    logic [7:0] pilot_count;

    always_ff @(posedge clk) begin
        if (sum_valid) begin
            if (sum_first) begin
                common_sum        <= 35'($signed(sum_theta));
                slope_sum         <= 39'($signed(weighted));
                common_prefix_sum <= '0;
                slope_prefix_sum  <= '0;
            end else begin
                common_sum <= common_sum + 35'($signed(sum_theta));
                slope_sum  <= slope_sum + 39'($signed(weighted));
                if (sum_symbol_start) begin
                    common_prefix_sum <= common_prefix_sum + 40'($signed(common_sum));
                    slope_prefix_sum  <= slope_prefix_sum + 43'($signed(slope_sum));
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pilot_count <= '0;
        end else if (restart) begin
            pilot_count <= '0;
        end else if (sum_valid) begin
            pilot_count <= pilot_count + 8'd1;
        end
    end

    assign pilots_done = (pilot_count == {data_symbols, 2'b00});

endmodule
