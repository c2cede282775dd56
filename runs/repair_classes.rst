.. ----------------------------------------------------------------------------
.. repair_classes.rst : repair buffers and inverters, classes and runs U1 to U9
.. ----------------------------------------------------------------------------

==============================================================
Runs U1 to U9 and R13: Repair Buffers Recovered at Their Cause
==============================================================

Release 1.2's routed block carries about 11,080 buffers and inverters that
the layout added after synthesis. This record counts them, classifies every
one on release 1.2's own databases, and gives the runs that decided the fix.
Runs U1 to U9 were made in the working folders from the commits after
900c5ef, each with the change that its row names; R13 is the run of record
of release 1.3.

1. The Count
============

``make repair-count`` (``scripts/repair_count.py``) reads the synthesized
netlist and a layout netlist (``REPAIR_STAGE``, default ``10_final``). It
counts every buffer and inverter of the layout that synthesis did not make,
whatever its instance name, apart from the kinds whose count their cause
fixes. It finds those by their connections where the netlist shows them:

* the clock networks: every buffer, inverter and clock gate reached from
  ``clk_core``, ``clk_smp`` or ``pclk`` through buffers, inverters and clock
  gates (trunks, taps, leaves, the balance and shift delay chains),
* the scan-enable tree: every buffer and inverter reached from ``scan_en``,
* the port and scan-port buffers: a buffer whose input is an input port, or
  whose output is an output port, directly or through hold buffers,
* the macro pin drivers: a clkinv_8 on SRAM address or mask pins alone, and a
  buf_8 whose loads are such inverters alone.

Hold buffers and antenna repeaters are known by the names that hold repair
and antenna repair give them. Tie cells and diodes are no buffers. The
synthesized netlist's own buffers and inverters are counted as well. Each
count has its bound from the Lanai-RXM Specification, section 4.8: 5,500
repair buffers and inverters, and 3,937 in the synthesized netlist. The
target's case (``make repair-count-case``, ``tests/cases/repair_count``) has
three counted cells, two of them named like clock-tree leaves but off the
clock network, over a bound of two, and two synthesized buffers and
inverters over a bound of one; it fails on both bounds, and CI runs it.

On a clean rebuild of release 1.2 (its final DEF equal to R11's, in the
working folder) the count is 11,078: 10,430 cells named by setup repair
(``rebuffer``), 338 and 23 by electrical repair (``load_slew``,
``max_cap``), 283 among the logic that setup repair rebuilt (``remap``) and
4 that repair named like scan-port buffers on inner nets. Left out are
1,716 in the clock networks, 1,288 in the scan-enable tree, 507 hold
buffers, 148 port and scan-port buffers, 88 macro pin drivers and 54
antenna repeaters. The synthesized netlist has 3,937 buffers and inverters
of 51,769 cells.

2. Classification
=================

2.1 Method
----------

``make repair-classes`` (``scripts/repair_classes.tcl`` and
``scripts/repair_table.py``) reads a database from the clock tree on, with
propagated clocks, the constraints' 5% derates and reconvergence credit, in
the four repair scenes (functional and shift constraints at the slow and the
fast corner), with wires estimated from the placement. It groups the repair
buffers and inverters into trees: a net driven by a cell that repair did not
add, with the repair cells hung on it and on their outputs. Taking a tree out
joins every load of even inversion to the root net and the loads of odd
inversion to one inverter of the tree, which is kept. For each tree it
writes the root's driver, the cells, the loads and how many of them sit on
the root net itself (a tree that isolates loads has some there; one that
splits a wire has none), the span of the loads (half-perimeter of their box
with the driver), the start and end of the worst path through the root, and
the worst setup and hold slack through the tree as it stands.

It then judges the trees as the clock-tree stage of release 1.3 does
(``flow/repeaters.tcl``): each round takes all trees still in question out
on trial and lets electrical repair buffer what then breaks a slew or load
limit (10% margins, as the flow's repair). A tree stays if that repair adds
as many cells on its nets as the tree has ("cells"), or if its root then
keeps less than 0.1 ns of setup slack, the post-tree repair's margin, or
misses hold, in any of the four scenes ("timing"). The trees that stay are
put back, and the rounds go on until none falls short. Trees with a port
net inside, or with a macro pin's predriver among their loads, are held as
they are ("held"). A tree counts as removable when it is out in the last
round and its root keeps both margins there.

The classification of record ran on release 1.2's clock-tree database (the
routed block's repair cells are the same ones, with 54 more from the routing
stage); the routed database (9_eco) gave the same classes and is summarized
after the tables. The trees hold 11,045 of the count's cells on the
clock-tree database and 11,067 on the routed one; the others sit on port
nets or under dont_touch.

2.2 Tables
----------

The tables below are generated, as their first line says, by
``make repair-classes CLASSES_LAYOUT=<R12 layout> CLASSES_STAGE=7_cts``
(in the working folder, on the build of R12); "median slack" is the worst
setup slack through the tree as it stands, "worst on trial" the root's with
the tree out in the round that decided it.

.. generated by scripts/repair_table.py from release 1.2's clock-tree database (R12, 7_cts); do not edit

.. table:: Repair trees by outcome, release 1.2's clock-tree database (R12, 7_cts)

   ===============================================  =====  =====  =========  =================  ===================
   Outcome                                          Trees  Cells  Inverters  Median slack (ns)  Worst on trial (ns)
   ===============================================  =====  =====  =========  =================  ===================
   removable: taken out, slack and limits kept      5101   8862   4054       2.324              0.112              
   stays: root under the margin or a hold miss      98     407    284        0.560              -0.710             
   stays: electrical repair needs as many cells     1632   1755   99         2.619              -0.708             
   stays: a macro pin's predriver or a port inside  11     21     8          9.702              .                  
   all                                              6842   11045  4445       .                  .                  
   ===============================================  =====  =====  =========  =================  ===================

.. table:: Cells by the stage that inserted them, release 1.2's clock-tree database (R12, 7_cts)

   ============================================================  ====  ======  =====  ====  ====
   Stage                                                         out   timing  cells  held  All 
   ============================================================  ====  ======  =====  ====  ====
   3_global (timing-driven placement and its electrical repair)  5830  203     1324   7     7364
   4_scan (scan stitching's incremental placement)               2447  142     399    13    3001
   7_cts (repair after the clock tree)                           585   62      32     1     680 
   ============================================================  ====  ======  =====  ====  ====

.. table:: Cells by kind and the span of the root's loads, release 1.2's clock-tree database (R12, 7_cts)

   ==============  =================  ====  ======  =====  ====  ====
   Kind            Span               out   timing  cells  held  All 
   ==============  =================  ====  ======  =====  ====  ====
   isolates loads  under 100 um       538   21      40     0     599 
   isolates loads  100 to 500 um      2002  50      315    2     2369
   isolates loads  500 to 1,500 um    760   0       57     18    835 
   isolates loads  1,500 um and more  240   0       14     0     254 
   splits a wire   under 100 um       2316  38      616    0     2970
   splits a wire   100 to 500 um      1052  33      570    0     1655
   splits a wire   500 to 1,500 um    1222  187     105    1     1515
   splits a wire   1,500 um and more  732   78      38     0     848 
   ==============  =================  ====  ======  =====  ====  ====

.. table:: Cells by the units of the worst path through the root, release 1.2's clock-tree database (R12, 7_cts)

   =================  =================  ====  ======  =====  ====  ====
   Starts in          Ends in            out   timing  cells  held  All 
   =================  =================  ====  ======  =====  ====  ====
   u_fft64            u_fft64            1344  30      302    0     1676
   u_equalizer        u_equalizer        1183  0       165    0     1348
   u_joint_estimator  u_joint_estimator  955   0       303    17    1275
   u_stf_detector     u_stf_detector     794   51      183    0     1028
   u_ltf_timing       u_ltf_timing       309   240     253    0     802 
   u_sample_fifo      u_stf_detector     464   86      22     0     572 
   u_stf_detector     u_ltf_timing       329   0       14     0     343 
   u_joint_estimator  u_apb_regs         278   0       39     0     317 
   u_fft64            u_equalizer        236   0       14     0     250 
   top level          u_apb_regs         189   0       33     0     222 
   u_derotator        u_derotator        199   0       20     0     219 
   u_stream_out       u_stream_out       116   0       92     0     208 
   others             .                  2466  0       315    4     2785
   =================  =================  ====  ======  =====  ====  ====

2.3 What the classes show
-------------------------

* **Where they come from.** 7,364 of the 11,045 cells were inserted by
  timing-driven placement and its electrical repair (``3_global``), 3,001 by
  the scan stitching's incremental timing-driven placement (``4_scan``) and
  680 by repair after the clock tree. The placer buffered twice while its
  placement was still rough (overflow 0.29 and 0.19) and its clocks ideal,
  and took out 580 synthesized cells, mostly inverters and buffers, whose
  polarity it then built again from repair inverters: 4,054 of the
  removable cells are inverters.
* **Removable.** 5,101 trees with 8,862 cells keep 0.1 ns of setup slack,
  their hold and their limits without them, with electrical repair run on
  trial; their median slack as they stand is 2.3 ns. Most are local to one
  arithmetic unit (FFT, equalizer, joint estimator, STF detector); 2,316 of
  the cells split a wire of under 100 um and 2,540 isolate loads within
  500 um, the
  pattern of a placer that priced speed on wires that were not there yet.
* **Staying for the limits.** 1,632 trees (1,755 cells) stay because
  electrical repair would need as many cells: most are one buffer on a net
  whose driver cannot reach a full adder's input, a long wire or a high
  fanout within the 0.75 ns slew limit (third excerpt below).
* **Staying for timing.** 98 trees (407 cells) stay for slack, 240 cells of
  them in the LTF timing unit's 247-load tree behind ``remap21986``. In the
  last round's trial that tree's worst path keeps 0.329 ns with the tree out
  (second excerpt): it was put back in round 1, when every tree was out at
  once, and the rounds never try a tree again. This is a weakness of the
  method, listed in section 5.
* **Held.** 11 trees (21 cells) are ahead of a macro pin's predriver or hold
  a port net.

The places that the plan named first:

* Replay sequencer control fanouts across the band: 457 trees, 862 cells
  with a worst slack of 0.570 ns as they stand; 775 cells removable and 87
  stay for the limits. The read-address fanouts span about 1,990 um with
  eight cells each and 7 to 8 ns of slack; electrical repair on the real
  placement buffers them with fewer cells than the placer did, so copying the
  registers at the source, which only RTL could do, is not needed.
* The replay read path (bank capture register into the sequencer and the
  FFT input): 166 trees, 325 cells, with 6.74 ns of slack at worst as they
  stand; 301 cells removable, 22 stay for the limits (single buffers on nets
  of about 1.5 mm) and 2 are held. The banks' own trees: 363 of 453 cells
  removable.
* The matched filter's window, inside the STF detector: 1,685 of its 2,057
  cells are removable; 137 stay for timing and 235 for the limits. No
  density screen was needed, because the placement is not changed: the trees
  come out after it, and run U9 routed without overflow.
* The placer's and electrical repair's early buffering: the first table of
  section 2.2 by stage; the fix is taken at that cause (section 3).

On release 1.2's routed database (``CLASSES_STAGE=9_eco``) the same method
judged 5,193 of 6,856 trees (9,160 of 11,067 cells) removable, 16 trees
(133 cells) staying for timing, 1,636 (1,753 cells) for the limits and 11
held (21 cells); 54 of the cells there came from the repair on global
routes. The routed block, with 0.729 ns of estimated setup slack against the
tree's 0.329, lets a little more out.

The worst paths through the roots of a removable tree and of each kind that
stays, on the trial of the last round, are in
``runs/excerpts/repair_classes_paths.txt`` (from the 14 that the target wrote):

* out: ``_046050_`` (an inv_4 in the FFT's second twiddle multiplier, 3 cells,
  30 loads over 276 um), 0.369 ns as it stands, 0.130 ns with the tree out
  and its one kept inverter driving the 24 loads of odd inversion;
* timing: ``remap21986`` (LTF timing, 34 cells, 247 loads over 856 um), put
  back in round 1; 0.329 ns with it out in the last round's trial;
* cells: ``_072339_`` (an a221oi_1 into a full adder's carry input, one
  buffer), which electrical repair buffers again with one buf_2.

3. Runs
=======

Each run changed the flow as its row says and was judged at the clock-tree
stage or after routing; the count is ``make repair-count`` at the stage
named (``t`` the clock-tree stage, ``f`` the final netlist, ``d`` detailed
placement). Every run started from the same synthesized netlist and layout
through detailed placement as release 1.2, except U3, U4, U8 and U9, which
change the placement stage.

.. table:: Runs U1 to U9

   ===  ==============================================================  ================  ===============================================
   Run  Change                                                          Repair count      What decided it
   ===  ==============================================================  ================  ===============================================
   U1   trees out after the tree, before setup repair; slack alone      11,586 f          6,521 cells out (643 inverters kept), then
        decides (0.1 ns, on trial)                                                        electrical repair added 2,271 buffers for 1,863
                                                                                          slew and 635 load misses and setup repair
                                                                                          buffered 4,844 nets in one step
   U2   after setup repair; a tree also stays if electrical repair      8,847 t           2,800 cells out: with every tree out at once
        adds any cell on its nets; margin 0.3 ns                                          the slews that no longer met their limits
                                                                                          carried on into other trees' roots
   U3   the placer keeps only its second repair pass                    10,834 d          the second pass bought +7.93% of area, as the
                                                                                          two passes had: when it buffers is no cause
   U4   the placer's price of speed lowered (0.5 of 1.2)                11,614 d,         the placer's buffering is for slew and load,
                                                                        9,401 t           not for speed (+9.4% of area as before)
   U5   U2 at 0.1 ns; the second setup repair without buffering, or     8,794 f,          the margin was not the limit; slew and load
        none                                                            8,902 f           were
   U6   two trials a round, the limits first, then slack                7,792 t           2,806 trees short of their limits, 60 of slack
   U7   a tree stays only if electrical repair needs as many cells      8,254 t; 5,990 t  the second setup repair, aiming 1 to 1.5% of
        as it has; with the second setup repair at 0.1 and 0.3 ns,      and 5,849 t       the period past its margin, took 950 cells
        and without it at 0.1 ns                                                          out and put 2,221 in; without it 1,277
                                                                                          inverters had to be kept for odd loads; that
                                                                                          run overflowed one gcell edge in routing
   U8   U7 at 0.1 ns without the second setup repair, and the placer    4,931 t,          routed clean, setup +0.336 ns and hold
        keeps the netlist's inverters and logic                         5,252 f           +0.084 ns in sign-off's slack check; 4
                                                                                          inverters kept; the store's addr1[7] at
                                                                                          44.7 ps (a buf_6 for a bufbuf_8 ahead of its
                                                                                          predriver), and a 36th pin at 40.02 ps
   U9   U8, with trees ahead of a macro pin's predriver held            5,243 f           setup +0.349 ns, hold +0.103 ns, electrical
                                                                                          clean but for one pin not yet listed; macro
                                                                                          pins 43.808 ps (hand-off) and 43.048 ps
                                                                                          (sign-off extraction), 35 over 40 ps
   ===  ==============================================================  ================  ===============================================

U1, U2 and U5 to U7 took the placer's buffers out after the tree, first with
slack alone and then with the limits in ever better terms. U3 and U4 were
readings of the placer, each from a cause that the classes pointed at (the
overflow at which it buffers, and its price of speed); neither changed what
it buys, so neither stayed. U8 added the cause that U7 showed, the
rebuilding of polarity that made 1,277 inverters necessary, and U9 held the
trees that set the SRAM address pins' input slew. U9 is the flow of
release 1.3; its 35 SRAM address pins over 40 ps replace release 1.1's 42
under ``[[timing.macro_pin]]``.

The sign-off figures of U8 and U9 are from ``signoff run signoff/rxm.toml
--only slack,electrical`` on each build, in a folder of its own; the pin
figures from ``make macro-pins`` on the hand-off extraction and the same
report on the sign-off command's slow-corner extraction.

4. Run R13
==========

R13 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
b79a30f (the flow of U9, with the listed macro pins of U9), with an empty
build folder: SIGNOFF PASS with 29 checks passed, and every own check passed
(``runs/excerpts/r13_make_signoff.txt``). Its final DEF is U9's, byte for
byte. Its clock-tree stage took 7,561 repair cells out and kept 4
inverters (4,427 trees out in four rounds; 2,161 trees stayed for their
limits and 107 for timing), with +0.116 ns of estimated setup slack at the
tree; the routed block's survey read +0.324 ns setup and +0.080 ns hold on
the flow's extraction. A first start of it, with HOME unset, stopped at the sign-off
command's LVS, because Magic crashes without HOME; it was started again from
an empty build with HOME set to an empty folder.

.. table:: Release 1.2 and release 1.3

   ================================================================  =================  =================
   Figure                                                            Release 1.2        Release 1.3 (R13)
   ================================================================  =================  =================
   Repair buffers and inverters, routed block (make repair-count)    11,078             5,243
   Buffers and inverters, synthesized netlist                        3,937              3,937
   Standard cells placed, taps and fill apart                        66,482             60,913
   Standard-cell area, taps and fill apart (sign-off)                826,479 um2        807,852 um2
   Standard-cell power, typical, full analysis                       71.79 mW           71.15 mW
   Standard-cell power, typical, armed idle                          8.50 mW            8.41 mW
   Idle power ratio, typical and slow                                11.84%, 12.70%     11.82%, 12.67%
   Clock network power, typical, full analysis and armed idle        46.81, 5.51 mW     46.55, 5.44 mW
   Worst SRAM address pin at ss, both extractions                    43.90 ps           43.808 ps
   SRAM address pins listed over 40 ps                               42                 35
   clk_core mean insertion, slow corner, derated                     3.438 ns           3.410 ns
   Setup slack, slow corner, functional (sign-off)                   +0.805 ns          +0.349 ns
   Hold slack, worst (sign-off)                                      +0.094 ns          +0.103 ns
   Hold buffers                                                      507 (0.31%)        573 (0.36%)
   ================================================================  =================  =================

Release 1.2's figures are R12's and R11's (the same layout); the repair
count is the clean rebuild of section 1. The power figures are ``make
power-idle-final``, the insertion ``make clock-latency``, the pins ``make
macro-pins`` and the same report on the sign-off command's extraction.

5. Weaknesses
=============

* The rounds never try again a tree that they put back: in round 1 every
  tree is out at once, and slews that break their limits carry on into
  other trees' roots. Tree ``remap21986`` of the LTF timing unit stayed so,
  though the last round's trial gives its worst path 0.329 ns without it.
* Slack on trial is estimated from the placement, on the clock-tree
  database; R13's sign-off slack (+0.349 ns) came out above the flow's
  estimate at the tree (+0.116 ns before the routing stage's repair).
* A tree's cost is counted in cells, not area: a tree of one buf_1 gives way
  to one buf_4 of electrical repair where that serves the limits.
* The placer still buffers during placement as before; its buffers only come
  out after the tree. Runs U3 and U4 found no setting of the placer that
  changed what it buys.
