// ----------------------------------------------------------------------------
// bad_cells.v : netlist with cells outside the approved list
// ----------------------------------------------------------------------------
module bad_cells (
    input  wire clk,
    input  wire gate,
    input  wire a,
    input  wire b,
    input  wire c,
    input  wire d,
    input  wire e,
    output wire y,
    output wire q,
    output wire l
);

    wire n1;
    wire n2;
    wire n3;
    wire gclk;

    // approved cells
    sky130_fd_sc_hd__nand2_1 u_nand (.A(a), .B(b), .Y(n1));
    sky130_fd_sc_hd__sdlclkp_4 u_gate (.CLK(clk), .GATE(gate), .SCE(1'b0), .GCLK(gclk));
    sky130_fd_sc_hd__dfxtp_1 u_flop (.CLK(gclk), .D(n3), .Q(q));
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro ();

    // removed cells, one of each rule
    sky130_fd_sc_hd__buf_16 u_strong (.A(n1), .X(n2));
    sky130_fd_sc_hd__dlygate4sd3_1 u_delay (.A(n2), .X(n3));
    sky130_fd_sc_hd__a2111oi_1 \u_complex[0] (.A1(a), .A2(b), .B1(c), .C1(d), .D1(e), .Y(y));
    sky130_fd_sc_hd__lpflow_isobufsrc_1 u_iso (.A(a), .SLEEP(b), .X());
    sky130_fd_sc_hd__dlxtp_1 u_latch (.GATE(gate), .D(a), .Q(l));

endmodule
