// ----------------------------------------------------------------------------
// replay_solve_check.sv : restart before two more bodies start
// ----------------------------------------------------------------------------
// The derotator and FFT as connected in rxm. Replay bodies are assumed to be
// 64 valid samples in a row from index 0, as sequencer_solve_check.sv
// proves. After the first sample of a pass 1 LTF 1 body, the joint
// estimator's restart (an LTF 1 bin of pass 1) comes before two more bodies
// have started. The history below shows that it comes 92 edges after that
// first sample.
//
// Induction alone fails on states whose body position counters are out of
// step with the bodies, so the replay stream's last 92 edges are kept here
// (valid, body run count and the last body start's tags) and every valid,
// position and tag register of the two units is proved equal to its edge of
// that history, together with the property. Latencies are 18 edges for the
// derotator and 74 for the FFT, with the stage valid lines between them.
module replay_solve_check (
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
    input  logic               replay_pass
);

    logic               rotated_valid;
    logic signed [12:0] rotated_i;
    logic signed [12:0] rotated_q;
    logic [1:0]         rotated_kind;
    logic [5:0]         rotated_symbol;
    logic               rotated_pass;

    derotator u_derotator (
        .clk_analysis (clk_analysis), .rst_n (rst_n), .cfo_coarse (cfo_coarse), .cfo_residual (cfo_residual),
        .replay_valid (replay_valid), .replay_i (replay_i), .replay_q (replay_q),
        .replay_position (replay_position), .replay_index (replay_index), .replay_kind (replay_kind),
        .replay_symbol (replay_symbol), .replay_pass (replay_pass),
        .rotated_valid (rotated_valid), .rotated_i (rotated_i), .rotated_q (rotated_q),
        .rotated_kind (rotated_kind), .rotated_symbol (rotated_symbol), .rotated_pass (rotated_pass)
    );

    logic               bin_valid;
    logic signed [15:0] bin_i;
    logic signed [15:0] bin_q;
    logic [5:0]         bin_index;
    logic [1:0]         bin_kind;
    logic [5:0]         bin_symbol;
    logic               bin_pass;

    fft64 u_fft64 (
        .clk_analysis (clk_analysis), .rst_n (rst_n), .rotated_valid (rotated_valid),
        .rotated_i (rotated_i), .rotated_q (rotated_q), .rotated_kind (rotated_kind),
        .rotated_symbol (rotated_symbol), .rotated_pass (rotated_pass),
        .bin_valid (bin_valid), .bin_i (bin_i), .bin_q (bin_q), .bin_index (bin_index),
        .bin_kind (bin_kind), .bin_symbol (bin_symbol), .bin_pass (bin_pass)
    );

    // body runs
    logic [5:0] body_left;

    always_ff @(posedge clk_analysis or negedge rst_n) begin
        if (!rst_n) begin
            body_left <= '0;
        end else if (replay_valid && replay_index == 6'd0) begin
            body_left <= 6'd63;
        end else if (body_left != 6'd0) begin
            body_left <= body_left - 6'd1;
        end
    end

    // restart of joint_estimator, and body starts while waiting for it
    logic       restart;
    logic       waiting;
    logic [1:0] later_starts;
    logic [6:0] wait_edges;

    assign restart = bin_valid && !bin_pass && (bin_kind == 2'd0);

    always_ff @(posedge clk_analysis or negedge rst_n) begin
        if (!rst_n) begin
            waiting      <= 1'b0;
            later_starts <= '0;
            wait_edges   <= '0;
        end else if (!waiting) begin
            waiting      <= replay_valid && replay_index == 6'd0 && replay_kind == 2'd0 && !replay_pass;
            later_starts <= '0;
            wait_edges   <= '0;
        end else if (restart) begin
            waiting <= 1'b0;
        end else begin
            wait_edges <= wait_edges + 7'd1;
            if (replay_valid && replay_index == 6'd0 && later_starts != 2'd2) begin
                later_starts <= later_starts + 2'd1;
            end
        end
    end

    always_comb begin
        assume (body_left == 6'd0 || (replay_valid && replay_index != 6'd0));
        assume (!replay_valid || body_left != 6'd0 || replay_index == 6'd0);
        assert (!(waiting && later_starts == 2'd2));
    end

    // Bad copies are run without the history, so that their counterexample
    // is one of the property itself and not of an exact latency.
`ifndef WITHOUT_HISTORY

    // ------------------------------------------------------------------------
    // Replay history
    // ------------------------------------------------------------------------
    // Entry k holds edge k + 1 back: valid, body_left and the kind and pass
    // of the last body start. A body starts where valid meets a zero
    // body_left.
    localparam int DEPTH = 92;

    logic [2:0]       last_tags;
    logic [DEPTH-1:0] valid_history;
    logic [5:0]       left_history [DEPTH];
    logic [2:0]       tags_history [DEPTH];

    always_ff @(posedge clk_analysis or negedge rst_n) begin
        if (!rst_n) begin
            last_tags     <= '0;
            valid_history <= '0;
            for (int k = 0; k < DEPTH; k++) begin
                left_history[k] <= '0;
                tags_history[k] <= '0;
            end
        end else begin
            if (replay_valid && replay_index == 6'd0) begin
                last_tags <= {replay_kind, replay_pass};
            end
            valid_history   <= {valid_history[DEPTH-2:0], replay_valid};
            left_history[0] <= body_left;
            tags_history[0] <= last_tags;
            for (int k = 1; k < DEPTH; k++) begin
                left_history[k] <= left_history[k-1];
                tags_history[k] <= tags_history[k-1];
            end
        end
    end

    // start[k]: a body started k + 1 edges back, with the kind and pass of
    // tags[k] (the last start up to then)
    logic [DEPTH-1:0] start;
    logic [2:0]       tags [DEPTH];

    always_comb begin
        for (int k = 0; k < DEPTH; k++) begin
            start[k] = valid_history[k] && left_history[k] == 6'd0;
            tags[k]  = (k == 0) ? last_tags : tags_history[k-1];
        end
    end

    function automatic logic [5:0] next_left(input logic [5:0] left, input logic valid);
        next_left = (valid && left == 6'd0) ? 6'd63 : (left != 6'd0) ? left - 6'd1 : 6'd0;
    endfunction

    // history consistent with whole bodies
    always_comb begin
        assert (body_left == next_left(left_history[0], valid_history[0]));
        for (int k = 0; k < DEPTH; k++) begin
            assert (left_history[k] == 6'd0 || valid_history[k]);
            if (k + 1 < DEPTH) begin
                assert (left_history[k] == next_left(left_history[k+1], valid_history[k+1]));
                assert (start[k] || tags[k] == tags[k+1]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Units against the history
    // ------------------------------------------------------------------------
    always_comb begin
        // derotator, 18 edges
        assert (u_derotator.valid_line == valid_history[16:0]);
        assert (u_derotator.start_line == start[16:0]);
        assert ({u_derotator.entry_tags[8:7], u_derotator.entry_tags[0]} == last_tags);
        assert (rotated_valid == valid_history[17]);
        assert ({rotated_kind, rotated_pass} == tags[17]);

        // FFT valid lines, 74 edges
        assert (u_fft64.u_stage_1.valid_line == valid_history[19:18]);
        assert (u_fft64.u_stage_2.valid_line == valid_history[22:20]);
        assert (u_fft64.u_twiddle_1.product_valid == valid_history[23]);
        assert (u_fft64.u_twiddle_1.out_valid == valid_history[24]);
        assert (u_fft64.u_stage_3.valid_line == valid_history[29:25]);
        assert (u_fft64.u_stage_4.valid_line == valid_history[38:30]);
        assert (u_fft64.u_twiddle_2.product_valid == valid_history[39]);
        assert (u_fft64.u_twiddle_2.out_valid == valid_history[40]);
        assert (u_fft64.u_stage_5.valid_line == valid_history[57:41]);
        assert (u_fft64.u_stage_6.valid_line == valid_history[90:58]);
        assert (bin_valid == valid_history[91]);

        // FFT body positions and tags
        assert (u_fft64.entry_position == 6'(-left_history[17]));
        assert (u_fft64.middle_position == 6'(-left_history[40]));
        assert (u_fft64.output_position == 6'(-left_history[90]));
        assert ({u_fft64.entry_tags[8:7], u_fft64.entry_tags[0]} == tags[18]);
        assert ({u_fft64.middle_tags[8:7], u_fft64.middle_tags[0]} == tags[41]);
        assert ({bin_kind, bin_pass} == tags[91]);
    end

    // the awaited LTF 1 start and the starts behind it
    logic [1:0] starts_since;

    always_comb begin
        starts_since = '0;
        for (int k = 0; k < DEPTH; k++) begin
            if (k < 32'(wait_edges) && start[k]) begin
                starts_since = starts_since + 2'd1;
            end
        end
    end

    always_comb begin
        if (waiting) begin
            assert (wait_edges < 7'(DEPTH));
            assert (start[wait_edges] && tags[wait_edges] == 3'b000);
            assert (later_starts == starts_since);
        end
    end

`endif

endmodule
