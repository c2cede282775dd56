// ----------------------------------------------------------------------------
// bad.v : synthesized netlist of the layout check's bad case
// ----------------------------------------------------------------------------
module rxm (clk_core, clk_smp, pclk, scan_en, smp_valid, scan_in, scan_out);
  input clk_core;
  input clk_smp;
  input pclk;
  input scan_en;
  input smp_valid;
  input [7:0] scan_in;
  output [7:0] scan_out;

  wire core_a_q;
  wire core_b_q;
  wire smp_a_q;
  wire apb_a_q;

  sky130_sram_2kbyte_1rw1r_32x512_8 \g_bank[0].u_capture_bank.u_sram.u_macro  ();
  sky130_sram_2kbyte_1rw1r_32x512_8 \g_bank[1].u_capture_bank.u_sram.u_macro  ();
  sky130_sram_2kbyte_1rw1r_32x512_8 \g_bank[2].u_capture_bank.u_sram.u_macro  ();
  sky130_sram_2kbyte_1rw1r_32x512_8 \g_bank[3].u_capture_bank.u_sram.u_macro  ();
  sky130_sram_2kbyte_1rw1r_32x512_8 \g_bank[4].u_capture_bank.u_sram.u_macro  ();
  sky130_sram_2kbyte_1rw1r_32x512_8 \g_bank[5].u_capture_bank.u_sram.u_macro  ();
  sky130_sram_2kbyte_1rw1r_32x512_8 \g_bank[6].u_capture_bank.u_sram.u_macro  ();
  sky130_sram_2kbyte_1rw1r_32x512_8 \g_bank[7].u_capture_bank.u_sram.u_macro  ();
  sky130_sram_1kbyte_1rw1r_32x256_8 \u_joint_estimator.u_store.u_macro  ();

  sky130_fd_sc_hd__dfxtp_1 u_core_a (
    .CLK(clk_core),
    .D(core_b_q),
    .Q(core_a_q)
  );
  sky130_fd_sc_hd__dfxtp_1 u_core_b (
    .CLK(clk_core),
    .D(core_a_q),
    .Q(core_b_q)
  );
  sky130_fd_sc_hd__dfxtp_1 u_smp_a (
    .CLK(clk_smp),
    .D(smp_valid),
    .Q(smp_a_q)
  );
  sky130_fd_sc_hd__dfxtp_1 \g_bank[3].u_capture_bank.data[0]$_DFF_P_  (
    .CLK(clk_core),
    .D(core_a_q)
  );
  sky130_fd_sc_hd__dfxtp_1 u_apb_a (
    .CLK(pclk),
    .D(apb_a_q),
    .Q(apb_a_q)
  );
endmodule
