.. ----------------------------------------------------------------------------
.. route_r1.rst : first routed run and its sign-off figures
.. ----------------------------------------------------------------------------

=========================================
Run R1: First Clock Tree, Route and Fill
=========================================

1. Run
======

Run R1 took the placed netlist of commit ``a0b3f5f`` through the new stages
7_cts (clock trees, shift-mode balance, setup and hold repair in four scenes),
8_route (global route, antenna repair, detailed route, the router's repair on
extracted routes) and 9_final (fill). The whole flow from synthesis to fill
took about eight minutes. The sign-off command then ran its timing and layout
groups on ``9_final.def`` (``--only timing,layout``); DRC and LVS were not run
because the GDS did not exist yet.

2. Clock Trees
==============

The first tree of clk_core was 5.2 to 5.5 ns deep at the slow corner, with
14 to 23 buffer levels. Under the analysis gate the builder made a binary
tree of ten levels of about 0.4 ns each. Trials with larger sink clusters and
without clkbuf_2 shortened it by at most 0.8 ns and made setup worse, so the
depth was kept. In shift mode one tester clock drives all three ports, and
the sample and APB trees, 1.4 to 1.5 ns deep, then stood 3.8 ns ahead of the
core's registers. Hold repair answered with buffers on the APB outputs
(worst hold before repair -3.07 ns at ``apb_prdata[11]``). The stage now puts
a chain of clkbuf_4 at the root of each short tree until its mean arrival is
within one buffer delay of clk_core's. That took 18 buffers on clk_smp and 17
on pclk, and left 209 hold buffers in place of 373.

The project's clock report (``make clock-report CLOCK_STAGE=7_cts``) gave the
branch table below at the slow corner.

.. code-block:: text

   clock     branch                          sinks     min    mean     max    skew  offset
   clk_core  free                              733   5.539   5.565   5.644   0.104  -0.019
   clk_core  g_bank_gate\[7\].u_gate.u_icg      63   5.660   5.674   6.018   0.357  +0.091
   clk_core  u_analysis_gate.u_icg            6829   5.569   5.592   5.603   0.035  +0.008
   clk_core  u_mf_gate.u_icg                  3135   5.545   5.562   5.578   0.033  -0.021
   clk_core  u_sample_gate.u_icg              1637   5.561   5.574   5.589   0.028  -0.009
   clk_core  all sinks                       12962   5.539   5.584   6.018   0.478
   clk_smp   all sinks                         210   5.539   5.551   5.561   0.021
   pclk      all sinks                         415   5.414   5.425   5.430   0.017

3. Sign-off Lines
=================

Eleven groups passed, among them routing (0 markers, 0 opens), placement,
grid, IR drop and power. Four failed.

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
         fail nets: 6 nets break an antenna rule: scan_in[3] on met4 at
         u_gate_control.bank_enable[6]$_DFF_PP0_/SCD (ratio 5016.70, at most 2773.88),
         _043126_ on met4 at _081193_/C (ratio 3332.14, at most 3308.48), ...
   FAIL  slack        41 of 45 items passed
         fail hold/func/ff_n40C_1v95: -0.031831 ns (at least 0), scan_in[3] to
         u_gate_control.bank_enable[6]$_DFF_PP0_/SCD; 1 of 32848 endpoints miss
   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 4 ports meet logic with no buffer or pad between:
         apb_paddr[10], apb_penable, rx_tready, scan_in[3]
   FAIL  clocks       14 of 16 items passed
         fail slew/func/tt_025C_1v80: 157.36 ps (at most 150),
         g_bank[5].u_capture_bank.write_enable_n$_DFF_PP1_/CLK; 37 of 13569 pins over

4. Diagnosis and Fix
====================

Four input ports met their logic without a buffer, because synthesis had
buffered only the others. ``scan_in[3]`` runs from the south edge to a flop
beside the root gates on a long met4 wire with no driver of its own, which
gave both the hold miss and the worst antenna ratio. Placement now buffers
every switching port before electrical repair.

The router's own antenna check found no violation, while the sign-off check
read five long met4 nets 1% over the limit with their diodes. The routing
stage now repairs antennas once more on the detailed routes with a 10%
margin and routes again.

Register clock pins reached 265 ps of slew at the slow corner and 157 ps at
the typical one, over the 150 ps limit. The tree is now built to a slew aim
of 0.2 ns at the slow corner.

5. Figures
==========

The figures of the sign-off run are listed below.

.. table:: Run R1, sign-off timing and layout groups

   ==============================  ===============
   Figure                          R1
   ==============================  ===============
   setup slack, func, slow         +0.794 ns
   hold slack, func, fast          -0.032 ns
   setup slack, shift, slow        +6.174 ns
   clock latency, slow (mean)      5.19 to 5.29 ns
   port-register skew              0.166 ns
   clock slew, typical             157 ps
   router violations               0
   antenna nets                    6
   power, workload, typical        91.5 mW (62.9 mW macros, estimate)
   static IR drop                  0.21% (VPWR), 0.17% (VGND)
   placed cells                    65,909
   ==============================  ===============
