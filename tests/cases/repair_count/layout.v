// A bad case for the repair count: its layout, with three buffers and
// inverters that are counted, two of them named like clock-tree leaves but
// off the clock network, over a bound of two, and cells of four kinds that
// are left out (port buffers, clock network, scan-enable tree, hold buffer).
module rxm (clk_core, scan_en, a, y);
 input clk_core;
 input scan_en;
 input a;
 output y;
 sky130_fd_sc_hd__buf_2 input1 (.A(a),
    .X(a_buf));
 sky130_fd_sc_hd__inv_1 _001_ (.A(a_buf),
    .Y(n1));
 sky130_fd_sc_hd__buf_1 _002_ (.A(n1),
    .X(n2));
 sky130_fd_sc_hd__buf_4 rebuffer7 (.A(n2),
    .X(n4));
 sky130_fd_sc_hd__clkinv_4 u_mf_gate_trunk_0_leaf9 (.A(n4),
    .Y(n5));
 sky130_fd_sc_hd__clkinv_4 u_mf_gate_trunk_0_leaf10 (.A(n5),
    .Y(n6));
 sky130_fd_sc_hd__clkinv_4 u_mf_gate_trunk_0_leaf11 (.A(clk_core),
    .Y(ck1));
 sky130_fd_sc_hd__clkinv_4 u_mf_gate_trunk_0_leaf12 (.A(ck1),
    .Y(ck2));
 sky130_fd_sc_hd__buf_2 rebuffer8 (.A(scan_en),
    .X(se1));
 sky130_fd_sc_hd__dlygate4sd3_1 hold3 (.A(n6),
    .X(n7));
 sky130_fd_sc_hd__sdfxtp_1 _003_ (.CLK(ck2),
    .D(n7),
    .SCD(a_buf),
    .SCE(se1),
    .Q(n3));
 sky130_fd_sc_hd__buf_2 output2 (.A(n3),
    .X(y));
endmodule
