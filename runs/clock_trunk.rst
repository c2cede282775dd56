.. ----------------------------------------------------------------------------
.. clock_trunk.rst : runs T1 to T7, E1 and E2, inverter trunks for clk_core
.. ----------------------------------------------------------------------------

===========================================
Runs T1 to T7, E1 and E2: clk_core Trunks
===========================================

Release 1.0 (run R9) reached its clk_core registers 5.17 ns after the pin at
the slow corner. Run CB1 (``runs/clock_baseline.rst``) traced the cause: the
root net carried the free branch's registers across the band, so the tree
builder made a band-wide tree ahead of the twelve root gates (their clock
pins at 1.72 to 3.46 ns), and each gate then drove a tree of its own over
its region (3.0 to 3.1 ns for the three large branches). Runs T1 to T7
replaced this with a compact root and inverter trunks
(``flow/clock_trunk.tcl``), judged after the clock-tree stage with
placement parasitics. Every run started from release 1.0's detailed
placement, whose database was unchanged (same DEF).

1. Root
=======

In every run the pin reaches the gate row through a pair of clkinv_8, one
beside the pin and one in the row, and the root net then holds only the
twelve gates and the clkbuf_4 that heads the free branch. The gate clock
pins arrive together, at 0.43 ns at the slow corner in the extracted block
(1.72 to 3.46 ns in R9). Each branch then has a trunk of inverters from its
gate, an even count on every path. In T1 to T6 the tree builder grows the
leaves from the trunk's taps with its wire estimate on met4; T7 places its
own (section 5).

2. Trunk Plans
==============

The plans and their outcome after the clock-tree stage are listed below.
Insertion is the mean late arrival over the 12,962 clk_core sinks at the
slow corner with the 5% derate, as the clock report gives it (placement
parasitics); skew is the spread over all of them.

.. table:: Trunk plans, placement parasitics, slow corner

   ===  ==================================================  ============  =========  ===================
   Run  Plan                                                Mean (ns)     Skew (ns)  Branch offsets (ns)
   ===  ==================================================  ============  =========  ===================
   R9   release 1.0, builder's tree from the pin            5.331         0.443      -0.020 to +0.069
   T1   H-tree over a 4 x 4 grid of the band; banks direct  4.066         1.882      -0.984 to +0.109
   T2   median cuts to taps of 128 sinks; head buffers      3.979         0.906      -0.065 to +0.108
   T3   T2 with at most 0.09 mm2 a tap on average           3.771         1.905      -0.066 to +0.121
   T4   cuts chosen by sink count and extent                3.783         0.595      -0.106 to +0.054
   T5   T4, clkinv_4 under 200 um, clusters up to 120 um    3.806         0.754      -0.106 to +0.042
   T6   T5 with taps of 256 sinks                           3.865         0.708      see section 4
   ===  ==================================================  ============  =========  ===================

T1 laid one H-tree over a grid of the band, so that every branch passed the
same lengths. The grid's taps held 700 to 1,169 analysis sinks where the
logic is dense and a handful elsewhere, and the builder grew four to five
levels of clkbuf under the full ones (1.5 to 2.0 ns) and one under the
others, so a branch's own skew reached 1.6 ns and eight branch means missed
the 0.25 ns bound.

T2 cut each branch's sinks at the median, level by level, until a tap held at
most 128, so that every tap of a branch carried the same load. The analysis
taps then took two levels of leaves (0.8 ns). The sparse branches (free,
store and banks), whose taps still spanned much of the band, took five to
eight levels and were the latest. Every other branch was brought to them by
clkbuf_4 cells at its head, which held the means within 0.11 ns but set the
mean by the slowest, sparsest tree.

T3 added a bound on each tap's area, which gave the sparse branches 16 to 32
taps and brought the mean to 3.77 ns. The median still put sinks up to 1 mm
apart in one tap of three to six, and the builder strung these out (the
reset synchronizers arrived at 5.30 ns).

T4 chose each cut where the costlier part is cheapest, a part costing its
sink count over 128 or its half-perimeter over 600 um, whichever is more.
Dense parts are then cut near the median and sparse ones at their gaps. The
skew fell to 0.60 ns, every branch mean was within 0.11 ns of the clock's,
and the insertion stayed at 3.78 ns. T4 was taken through routing, the ECO
and the hand-off views, and through the sign-off command's timing checks
(setup +0.799 ns, hold +0.104 ns, clocks, constraints and corners passing).
Its extracted insertion was 3.662 ns (skew 0.673 ns), clk_smp 3.498 ns and
pclk 3.747 ns.

T4's clock network took 53.84 mW in the full-analysis window at the typical
corner, against 47.93 mW in R9, and 6.66 against 6.08 mW in armed idle. The
trunk's clkinv_8 inputs (20 fF each) raised the power of the tree's pin
loads from 0.93 to 3.30 mW, and the 2,213 tree cells (1,450 in R9) raised
that of the cells from 5.84 to 9.07 mW. The builder's trees below small taps
fill their leaf clusters to 9 to 14 sinks, against 13 to 21 in R9's single
tree. T5 gave the limbs shorter than 200 um a clkinv_4 and let a leaf
cluster span 120 um; T6 doubled the taps' sinks to 256, halving the trunk's
deepest level and the builder's root buffers.

3. Extraction of the Trunk Nets
===============================

In T3 the project's ``make clock-latency`` read a clk_core mean of 2.733 ns
where the router's timer, on the same hand-off netlist and parasitics, read
3.666 ns. The trunk's nets bore the names of the cells that drive them, and
the static timer read each net's internal nodes in the parasitics file
(``NAME:3``) as pins of the instance of that name, so it dropped those nets'
wire (warning 1652 on every trunk net) and timed them with pin loads alone.
The sign-off command would have timed the trunk on the same reading. From T4
on each trunk net is named after its driver with ``_clock`` appended, the
hand-off parasitics load without a warning, and the two timers agree.

4. Run T6
=========

T6 is the layout of run R10, the clean rebuild of commit e369708, whose final
database is the same DEF. Its figures against release 1.0's (runs R9 and
CB1) are listed below. Insertion is from ``make clock-latency`` on the
hand-off views, power from ``make power-idle-final`` at the typical corner.

.. table:: Run T6 (R10) against release 1.0

   ==============================================  ================  ================
   Figure                                          R9, CB1           T6, R10
   ==============================================  ================  ================
   clk_core mean insertion, slow, derated (ns)     5.171             3.754
   clk_core skew over all registers, slow (ns)     0.412             0.841
   clk_core mean insertion, typical and fast (ns)  2.773, 1.818      2.047, 1.370
   clk_smp and pclk mean insertion, slow (ns)      5.346, 5.204      3.495, 3.755
   root gate clock pins, slow (ns)                 1.72 to 3.46      0.43
   tree cells, buffers and inverters               1,450             1,804
   clock network, full analysis, typical (mW)      47.93             51.12
   of it tree cells, wire, tree pins (mW)          5.84, 6.65, 0.93  7.66, 6.88, 2.05
   clock network, armed idle, typical (mW)         6.08              6.02
   standard cells, full analysis and idle (mW)     72.66, 9.05       76.07, 8.99
   idle power ratio, typical and slow              12.46%, 13.34%    11.82%, 12.63%
   ==============================================  ================  ================

The insertion, balance and idle targets are met, and the clock network's
power in the full-analysis window is not: the analysis branch's tree cells
take 5.40 mW against 3.67 mW in R9. T5 and T6 took it down from T4's
53.84 mW. Fuller leaf clusters would need larger taps, and larger taps
longer leaf trees (T1), so the remaining trade was not closed in these runs.
The item stands in ``signoff/pending``.

5. Leaves of the Trunk's Own: Runs E2, E1 and T7
================================================

T6's excess lay in the leaves: the tree builder's trees under the taps,
with their root buffers, took 1,804 tree cells. The runs below changed only
the clock-tree stage, from the same detailed placement; E2 and E1 ran on
working states of the trunk script after commit bb739eb, T7a to T7 on the
states that led to the script of commit 8d9b3f6. Each was judged after the
tree stage with placement parasitics (insertion, branch balance, and the
register clock pins' slew at the typical corner, whose sign-off limit is
150 ps); E2, E1 and T7 were then routed and measured in full. The clock-pin
counts of the table below come from a query of the router's timer on the
tree stage's database (placement parasitics, typical Liberty) over the
flip-flops' and clock gates' clock pins, run by hand; E1's is on its final
database. The clock report now gives the same count (``make clock-report
CLOCK_STAGE=7_cts CLOCK_CORNERS=typical``, section 7): on T7's tree-stage
database, which is R11's, it gives T7's row again, 0 of 13,569 flip-flop
clock pins over 150 ps and 149.8 ps at worst. T7a to T7d ran on working
states of the script that were not committed and were not run again. The
sign-off command reads lower slews on the extracted block.

E2 kept T6's plan and allowed the builder only clkbuf_2 and clkbuf_4, with a
clkbuf_4 at the root of each leaf tree. It took 2,947 tree cells, and the
clock network 50.89 mW in the full-analysis window and 5.92 mW in armed
idle at the typical corner: smaller cells, but more of them.

E1 gave each tap at most 128 sinks and placed the leaves itself: each tap's
sinks cut into clusters of 16 at most, each with a clkbuf_4 at its centroid,
and the builder grew only the clk_smp and pclk trees. Its clock network took
47.31 mW (full analysis) and 5.89 mW (armed idle), under release 1.0's, with
setup +0.738 ns and hold +0.092 ns on the routed block. Its register clock
pins reached 260.83 ps at the typical corner in the sign-off command's clocks
check, and 4,931 of 13,569 were over 150 ps: a clkbuf_4 drives 0.06 pF in
187 ps (typical Liberty), and the cut by depth left clusters of up to 27
sinks.

T7 took E1's plan and changed the leaf cell and the cut, one step a run:

.. table:: Runs T7a to T7, placement parasitics

   ====  ======================================================  =========  ==========  ========  =============  =============
   Run   Change                                                  Mean slow  Trunk       Leaf      Clock pins     Worst clock
                                                                 (ns)       cells       cells     over 150 ps    pin, typ (ps)
   ====  ======================================================  =========  ==========  ========  =============  =============
   E1    clkbuf_4 leaves, clusters cut by depth                  3.614      .           .         8,313          302
   T7a   clkinv_4 leaves, clusters cut to 16 sinks and 120 um    3.613      517         1,157     149            169
   T7b   tap driver on the tap's point, clkinv_2 to four sinks   3.658      517         1,157     135            166
   T7c   two drivers on taps of more than ten leaves             3.682      537         1,157     16             151
   T7d   tap area bound 0.4 mm2 in place of 0.09 mm2             3.681      401         1,144     83             164
   T7    two drivers also on taps spread over 900 um             3.548      409         1,144     0              150
   ====  ======================================================  =========  ==========  ========  =============  =============

A clkinv_4 takes about a clkbuf_4's energy a cycle, its larger input
(10.2 against 2.1 fF) making up for its smaller internal power, and drives
0.06 pF in 122 ps against 187 ps. Its input loads the tap, so the taps with
12 to 17 leaves had inputs of 0.26 to 0.36 ns at their leaves in T7a; T7b
put each tap's driver on the tap's point rather than one stage before it,
and T7c gave such taps a driver for each half of their sinks. The area bound
had cut the sparse branches into taps of a few sinks each (free 32 taps for
205 sinks, store 16 for 124, each bank 4 for 63), whose trunk cells cost more
than they saved; T7d let them stand by sink count, which took 136 trunk
cells away but left each bank's single tap spread over 1.1 to 1.4 mm, and T7
split those as well, the head runs of single-tap branches included.

T7 was routed (setup +0.745 ns, hold +0.079 ns in the router's timing), and
its hand-off views, ``make power-idle-final``, ``make clock-latency`` and
the sign-off command's timing checks (``--only timing,clocks``) were run on
it. Clocks, slack, corners, constraints and exceptions passed: setup
+0.805 ns, hold +0.094 ns, register clock slew 142.95 ps at the typical
corner (limit 150), port-register skew 0.278 ns (limit 0.5). Electrical
failed on one SRAM address pin (0.04002 ns at the slow corner) outside the
macro-pin list, which was then measured again on T7's hand-off extraction:
42 pins over 40 ps at the slow corner alone (``signoff/rxm.toml``). Run R11,
the clean rebuild of the commits that carry T7's script and that list, gave
the same final DEF.

6. Run T7 against Release 1.0
=============================

T7's layout is run R11's, the run of record of release 1.1. Insertion is
from ``make clock-latency`` on the hand-off views, power from ``make
power-idle-final`` at the typical corner; T6's figures are repeated from
section 4.

.. table:: Run T7 (R11) against release 1.0 and T6

   ==============================================  ================  ================  ================
   Figure                                          R9, CB1           T6, R10           T7, R11
   ==============================================  ================  ================  ================
   clk_core mean insertion, slow, derated (ns)     5.171             3.754             3.438
   clk_core skew over all registers, slow (ns)     0.412             0.841             0.730
   clk_core mean insertion, typical and fast (ns)  2.773, 1.818      2.047, 1.370      1.880, 1.264
   clk_smp and pclk mean insertion, slow (ns)      5.346, 5.204      3.495, 3.755      3.248, 3.383
   root gate clock pins, slow (ns)                 1.72 to 3.46      0.43              0.43
   tree cells, buffers and inverters               1,450             1,804             1,717
   clock network, full analysis, typical (mW)      47.93             51.12             46.81
   of it tree cells, wire, tree pins (mW)          5.84, 6.65, 0.93  7.66, 6.88, 2.05  2.28, 6.61, 3.35
   clock network, armed idle, typical (mW)         6.08              6.02              5.51
   standard cells, full analysis and idle (mW)     72.66, 9.05       76.07, 8.99       71.79, 8.50
   idle power ratio, typical and slow              12.46%, 13.34%    11.82%, 12.63%    11.84%, 12.70%
   ==============================================  ================  ================  ================

Every target of the release is met. The tree cells take 3.6 mW less than
R9's, since an inverter leaf has one stage where a buffer has two, and the
tree's pin loads 2.4 mW more, from the inverters' larger inputs; the wire is
about the same. The margin on the full-analysis window is 1.12 mW (2.3%).
The register clock slew at the typical corner, 142.95 ps in the sign-off
command's clocks check against 150 ps, is the figure with the least room:
the leaf clusters of 16 sinks within 120 um are sized to it.

7. Clock-Pin Transition by the Clock Report: Run C1
===================================================

The clock report gives the worst transition at each branch's clock pins, and
at the typical corner the count over the sign-off command's 150 ps limit,
flip-flops and SRAM macros apart (``flow/clock_report.tcl``; ``CLOCK_SPEF``
reads an extraction of the final database). Run C1 ran it on R11's build
with nothing rebuilt (``runs/excerpts/r11_clock_pins.txt``):

.. table:: Run C1, clock-pin transition at the typical corner, R11's layout

   ===========================================  ==========================  ==========================
   Database and parasitics                      Flip-flop clock pins        SRAM macro clock pins
                                                (13,569): over, worst       (18): over, worst
   ===========================================  ==========================  ==========================
   tree stage, placement estimate               0, 149.8 ps                 2, 157.1 ps (banks 6, 7)
   final, hand-off extraction                   0, 146.4 ps                 1, 150.4 ps (store)
   final, the sign-off command's extraction     0, 142.8 ps                 1, 150.7 ps (store)
   ===========================================  ==========================  ==========================

The sign-off command's clocks check of R11 gave 142.95 ps with 0 of 13,569
pins over: it counts the flip-flops' clock pins and not the macros'. The
SRAM's clk0 pin has no transition limit of its own in the macro Liberty,
whose default is 0.5 ns, so the electrical check holds it to that. The
store macro's clk0 is 0.7 ps over 150 ps on the sign-off extraction: its
leaf is a clkinv_2 (the trunk script gives clusters of up to four sinks a
clkinv_2) driving the macro pin (6.9 fF) and one flip-flop through 19.8 fF
of routed wire, 28.5 fF in all (a hand-run query of the final database).
The leaf rule counts sinks, not load, so a macro clock pin counts as one
sink where it loads as three to four. Release 1.1's layout is left as it is:
no limit of the specification or the sign-off command applies to the
macros' clock pins at 150 ps, and the read paths are timed with the
transition as it is.
