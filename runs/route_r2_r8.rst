.. ----------------------------------------------------------------------------
.. route_r2_r8.rst : routed runs R2 to R8, sign-off misses and fixes
.. ----------------------------------------------------------------------------

============================================
Runs R2 to R8: Routed Block to Full Sign-off
============================================

1. Runs
=======

Each run below took the block from synthesis to the filled route with the
flow of the commit named, and the sign-off command then judged it, in full
(R2, R7) or in the groups named. Runs R3 to R6 were made in folders of their
own (``-D layout=build/layout_rN``) while R2's full sign-off run was still
reading ``build/layout``. R8 was rebuilt in ``build/layout`` from the same
commit, and its DEF equalled the one of its own folder byte for byte.

.. table:: Runs and what each decided

   ===  =======  ===============================================  ===============================================
   Run  Commit   Change                                           Sign-off result
   ===  =======  ===============================================  ===============================================
   R2   7bff561  port buffers in placement, antenna repair on     full run: 24 groups pass; structure,
                 detailed routes, clock slew aim                  crossings, antenna (10 nets), electrical
                                                                  (18 slew pins, scan_in[3] unbuffered), DRC
                                                                  (3 npc.2) and record fail
   R3   a3db3db  port buffers fixed at the pins, scan port        timing groups pass (setup +0.661 ns, hold
        + edits  buffers, routed repair on the kit's maximum      +0.014 ns); antenna 8 nets
                 extraction
   R4   same     antenna margin 40% on detailed routes            antenna: the same 8 nets, the same ratios
   R5   643c257  output FIFO entries on the analysis branch,      not judged; OpenROAD's check on the kit LEFs
        + edits  diodes for OpenROAD's antenna list               finds no violation
   R6   7320dc1  platform LEFs in the flow, outline of the        antenna: see section 4
                 frozen netlist
   R7   c5ed6cb  and2_0 padding                                   full run stopped in DRC: electrical failed with
                                                                  352 pins over the slew limit on the scan_en
                                                                  tree (section 6); the rest passed
   R8   78e67d2  scan_en free in the flow's shift mode            full run: SIGNOFF PASS
   ===  =======  ===============================================  ===============================================

2. Structure and Crossings (R2)
===============================

The structure check found 14 unread inputs: the two low APB address bits
and write data bits 31 to 20. Registers are word-addressed and no writable
register is wider than 20 bits, so they are listed under ``[[allow]]`` and
the interface now states it. The crossing check found 680 crossings without
an entry. They are listed by scheme in ``signoff/rxm.toml``: the synchronizers
of the request, answer, done and status levels and of the FIFO pointers, the
reset synchronizers (functional mode only; in shift the port resets bypass
them), and the held words qualified by their synchronized edges. The first
listing failed once more:

.. code-block:: text

   fail synchroniser/u_apb_regs.request: logic ahead of u_apb_regs.u_core.cfg_hold[0]
   joins u_apb_regs.held_hold[0], u_apb_regs.request_store and can glitch

``request_store`` is not a synchronized bit but the held kind of the request,
stable from before the request rises until the answer. It moved to the held
words and to the request's ``gated_by``, and both checks then passed.

3. Ports, Slew and Implant Spacing (R2)
=======================================

.. code-block:: text

   fail slew/func/ss_100C_1v60: 18 pins over; worst rebuffer15801/A 0.8143 ns
        (at most 0.75), u_equalizer.u_rotate.im_re_low[12]$_DFF_P_/SCE 0.8128 ns
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[3]
   fail nets: 10 nets break an antenna rule: apb_pwdata[11] on met4 at
        input14579/A (ratio 4413.79, at most 2773.88), ...
   fail rule/npc.2: 3 of 'npc.2 : min. npc spacing ...' at (2695.68, 1217.07) ...

The scan ports join the logic only at stitching, after placement had
buffered the other ports, so ``scan_in[3]`` stayed unbuffered. The placer
had put the new APB input buffers in the band, 1 mm from their north pins,
and the pin nets then ran on met4 with only the buffer's gate behind them.
Port buffers are now fixed beside their pins in the floorplan, and the scan
ports get theirs at stitching. The slew misses were on the scan enable tree
and a few long nets: the routed repair had extracted with the platform's
pattern rules, which read less capacitance than the kit's maximum rules that
sign-off uses at the slow corner. It now extracts with the kit's maximum
rules. The three npc.2 markers were each an and2_0 abutting a buf_1, which
now keeps a free site on each side at every legalization, as the tie cell
does.

4. Antennas (R3 to R6)
======================

With the ports fixed, eight nets still failed in R3 by 1 to 4%:

.. code-block:: text

   fail nets: 8 nets break an antenna rule: clknet_leaf_5__000582_ on met4 at
        g_bank[6].u_capture_bank.u_sram.u_macro/clk0 (ratio 3472.00, at most 3410.04),
        net13789 on met4 at g_bank[2].u_capture_bank.addr_inv[4]$_DFFE_PP_/D
        (ratio 3223.35, at most 3130.28), net19719 on met4 at _072549_/A
        (ratio 3415.92, at most 3308.48) and 5 more

A margin of 40% in the repair on detailed routes (R4) changed nothing, and
OpenROAD's own check of the same DEF found no violation. Sign-off reads the
platform's technology and merged cell LEFs, while the flow read the kit's.
The kit's cell LEF gives the diode an ``ANTENNAGATEAREA`` of 0.4347 besides
its diffusion area, which the merged LEF does not, so every repair and check
of the flow counted each diode as gate area and read the ratios low. From R6
the flow reads the platform's LEFs. The finish stage also gives two diodes
to each pin that OpenROAD's check of the routed DEF still names; in R5 and
R6 it named none.

5. Scan Enable Tree (R7)
========================

.. code-block:: text

   fail slew/func/ss_100C_1v60: 352 pins over; worst rebuffer16030/A 2.424 ns
        (at most 0.75), rebuffer16025/A 2.424 ns (at most 0.75)

Every pin over the limit was on the buffer tree of ``scan_en``, which R3 had
built of inv_2 to inv_6 and R7 of inv_1 cells. Both modes hold ``scan_en``
at a constant by case analysis, so the flow's timer computed no slew on that
tree and repair sized it down for area. The flow's shift mode now leaves
``scan_en`` free (``flow/scan_enable.sdc``, without a hold check, since the
tester changes it only with the clock stopped), and R8 passed the electrical
group with 0 pins over. R7's full run was stopped in its DRC step to start
R8's; its other groups had passed.

6. Figures
==========

The figures of R2, R3 and R8 are listed below.

.. table:: Runs R2 and R3, sign-off figures

   ============================  ===============  ===============  ===============
   Figure                        R2               R3               R8
   ============================  ===============  ===============  ===============
   setup slack, func, slow       +0.661 ns        +0.661 ns        +0.598 ns
   setup slack, shift, slow      not taken        +5.790 ns        +5.602 ns
   hold slack, fast              +0.039 ns        +0.014 ns        +0.065 ns
   clock latency, slow (mean)    4.62 ns          4.67 ns          4.54 ns
   clock slew, typical           127 ps           127 ps           126 ps
   port-register skew            0.283 ns         0.154 ns         0.159 ns
   slew pins over the limit      18               0                0
   antenna nets                  10               8                0
   DRC markers                   3 (npc.2)        not run          0
   LVS                           pass             not run          pass
   static IR drop, worst rail    0.21%            not run          0.21%
   power, workload, typical      91.7 mW          not run          89.8 mW
   placed cells                  65,223           not taken        65,473
   ============================  ===============  ===============  ===============
