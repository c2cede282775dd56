// ----------------------------------------------------------------------------
// cordic_miter.sv : estimator_cordic against a changed copy, same inputs
// ----------------------------------------------------------------------------
// The copy is estimator_cordic_variant, written by cordic_variants.py;
// mismatch is high when any output differs.
module cordic_miter (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               start,
    input  logic signed [15:0] in_x,
    input  logic signed [15:0] in_y,
    input  logic [8:0]         in_tag,
    output logic               mismatch,
    output logic               invariant_broken
);

    logic        ready_a, ready_b;
    logic        done_a, done_b;
    logic [19:0] angle_a, angle_b;
    logic [8:0]  tag_a, tag_b;

    estimator_cordic #(.TAG_WIDTH(9)) u_clean (
        .clk (clk), .rst_n (rst_n), .start (start), .in_x (in_x), .in_y (in_y), .in_tag (in_tag),
        .ready (ready_a), .done (done_a), .angle (angle_a), .tag (tag_a)
    );

    estimator_cordic_variant #(.TAG_WIDTH(9)) u_mutant (
        .clk (clk), .rst_n (rst_n), .start (start), .in_x (in_x), .in_y (in_y), .in_tag (in_tag),
        .ready (ready_b), .done (done_b), .angle (angle_b), .tag (tag_b)
    );

    assign mismatch = (ready_a != ready_b) || (done_a != done_b) || (angle_a != angle_b) || (tag_a != tag_b);

    // ------------------------------------------------------------------------
    // Strengthening for 1-induction
    // ------------------------------------------------------------------------
    // Facts of every state reachable from zero: the copies agree on all state
    // except x, y and z, which agree whenever step is not 0, and step stays
    // at or below 16. invariant_broken is proved 0 together with mismatch.
    logic same_core;
    logic same_vector;

    assign same_core = (u_clean.step == u_mutant.step) && (u_clean.step <= 5'd16)
                    && (u_clean.arc == u_mutant.arc)
                    && (u_clean.negative_x == u_mutant.negative_x) && (u_clean.negative_y == u_mutant.negative_y)
                    && (u_clean.swapped == u_mutant.swapped) && (u_clean.active_tag == u_mutant.active_tag);
    assign same_vector = (u_clean.step == 5'd0)
                      || ((u_clean.x == u_mutant.x) && (u_clean.y == u_mutant.y) && (u_clean.z == u_mutant.z));

    assign invariant_broken = !(same_core && same_vector);

endmodule
