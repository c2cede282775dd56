// A bad case for the repair count: a synthesized netlist with two
// buffers and inverters, one over a bound of one.
module rxm (clk_core, scan_en, a, y);
 input clk_core;
 input scan_en;
 input a;
 output y;
 sky130_fd_sc_hd__inv_1 _001_ (.A(a),
    .Y(n1));
 sky130_fd_sc_hd__buf_1 _002_ (.A(n1),
    .X(n2));
 sky130_fd_sc_hd__sdfxtp_1 _003_ (.CLK(clk_core),
    .D(n2),
    .SCD(a),
    .SCE(scan_en),
    .Q(n3));
 assign y = n3;
endmodule
