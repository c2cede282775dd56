// ----------------------------------------------------------------------------
// replay_solve_check.sv : restart before two more bodies start
// ----------------------------------------------------------------------------
// The derotator and FFT as connected in rxm. Replay bodies are assumed to be
// 64 valid samples in a row from index 0, as sequencer_solve_check.sv
// proves. After the first sample of a pass 1 LTF 1 body, the joint
// estimator's restart (an LTF 1 bin of pass 1) comes before two more bodies
// have started, and within 120 edges, which bounds the proof by k-induction.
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
        assert (!(waiting && wait_edges == 7'd120));
    end

endmodule
