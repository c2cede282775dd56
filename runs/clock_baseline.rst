.. ----------------------------------------------------------------------------
.. clock_baseline.rst : clock power and insertion of release 1.0, run CB1
.. ----------------------------------------------------------------------------

==========================================
Run CB1: Clock Baseline of Release 1.0
==========================================

1. Measurement
==============

Run CB1 measured the clock networks of the rebuild of release 1.0 (run RL2,
commit 2d767fe), whose routed netlist gives R9's figures. The scripts are
those of this record's commits and read the rebuild's files as they stand.
Clock power was measured at the typical and the slow corner in both power
windows of run W4, full analysis (82.6 us of the workload) and armed idle
(100 us of noise), from the traces that the rebuild's ``make
power-idle-final`` wrote. Every pin of the netlist was annotated from the
trace in each window (252,959 of 252,959). Insertion was measured at the
slow corner (ss, 1.60 V, 100 C) with the functional constraints and their
5% derate.

The commands are listed below, with ``REL`` standing for the rebuild's build
folder. Each power window took one to three minutes at four threads, and the
insertion six runs of about 30 s.

.. code-block:: text

   make power-clock POWER_CORNER=typical NETLIST=$REL/layout/10_final.v \
       SPEF=$REL/handoff/rxm_tt_025C_1v80.spef POWER_ACTIVITY_DIR=$REL/power/10_final
   make power-clock POWER_CORNER=slow NETLIST=$REL/layout/10_final.v \
       SPEF=$REL/handoff/rxm_ss_100C_1v60.spef POWER_ACTIVITY_DIR=$REL/power/10_final
   make power-clock-case POWER_CORNER=typical NETLIST=$REL/layout/10_final.v \
       SPEF=$REL/handoff/rxm_tt_025C_1v80.spef POWER_ACTIVITY_DIR=$REL/power/10_final
   make clock-latency CLOCK_VIEWS_DIR=$REL/handoff

On a build of its own, ``make power-idle-final`` writes the same clock power
reports (``clock_analysis.txt`` and ``clock_idle.txt`` in
``build/power/10_final/report_typical`` and ``report_slow``) after the
ratio, and ``make clock-latency`` writes the branch tables into
``build/clock_latency/func_ss_100C_1v60.txt`` and the other corners' files.
The power is taken on the layout's final netlist, as the ratio is, and the
insertion on the hand-off netlist. Both come from the same database.

2. Method
=========

The clock networks are traced from each clock port and from the GCLK pin of
each root gate (sky130_fd_sc_hd__sdlclkp_4) through buffers and inverters to
their sinks. Their power is split into the parts below, which do not
overlap.

.. table:: Parts of the clock network power

   ====================  ======================================================
   Part                  What is counted
   ====================  ======================================================
   tree cells            internal and leakage power of the 1,450 buffers and
                         inverters and the 12 root gates
   clock net wire        switching power of every clock net, in the share of
                         its extracted wire capacitance
   clock net pins        the same, in the share of the tree cells', gates' and
                         macros' clock pin capacitance
   register clock pins   the share of the registers' clock pin capacitance,
                         plus the registers' internal power with their data
                         held quiet
   rest                  standard-cell power less the parts above
   ====================  ======================================================

The timer cannot split a register's internal power by pin, so the registers
were analyzed twice. The first analysis takes the trace as it is. The second
gives every pin of each register except its clock (data, enable, scan,
reset and output) no transitions and keeps the clock's traced activity. The
second figure is what the registers take for being clocked, and is counted
as the register clock pins' internal power. What the registers take beyond
it belongs to their data and is in the rest. A gated branch takes the
activity of its GCLK net from the trace, and the run fails if that net's
activity came from anywhere else. The three nets from the clock pins to the
first buffer are driven by the chip and stay outside the totals
(5.5 uW in all at the typical corner).

As a check, the tree cells, clock nets and register pin shares add up to the
timer's own clock group in every window (17.823 mW full analysis and
2.948 mW idle at the typical corner).

3. Clock Network Power
======================

The clock network power of one instance is listed below, from run CB1.
Standard cells are the block less its nine macros, as in run W4, and equal
W4's figures.

.. table:: Clock network power, run CB1 (mW)

   ==========================  =============  ==========  =============  ==========
   Part                        Full, typical  Full, slow  Idle, typical  Idle, slow
   ==========================  =============  ==========  =============  ==========
   Tree cells                  5.838          4.781       1.185          0.984
   Clock net wire              6.648          5.875       1.054          0.933
   Clock net pins              0.932          0.735       0.198          0.156
   Register pins, capacitance  4.405          3.268       0.511          0.385
   Register pins, internal     30.108         22.896      3.133          2.452
   Clock network               47.932         37.555      6.081          4.910
   Rest of the block           24.726         20.486      2.972          2.834
   Standard cells              72.657         58.041      9.052          7.744
   ==========================  =============  ==========  =============  ==========

The clock networks take 66% of the full-analysis power and 67% of armed
idle at the typical corner (65% and 63% at the slow corner). The registers'
clocked internal power is the largest part, 30.1 of 34.6 mW of their
internal power in full analysis. In armed idle the clock network power comes
from the free branch, clk_smp, pclk, the sample branch and banks 0 to 4. The
analysis, matched-filter and store gates and banks 5 to 7 pass no edge
there, and those branches show their gate's power alone.

4. Power by Branch
==================

The total of each branch is listed below with its registers, tree cells and
wire capacitance (typical extraction). The clk_core row holds the tree ahead
of the twelve gates as well as the free branch's 205 registers, because they
share one tree. Each gated row includes its gate.

.. table:: Clock network power by branch, run CB1 (mW)

   ========================  =========  ==========  =======  =============  ==========  =============  ==========
   Branch                    Registers  Tree cells  Wire pF  Full, typical  Full, slow  Idle, typical  Idle, slow
   ========================  =========  ==========  =======  =============  ==========  =============  ==========
   clk_core, free and root   205        136         2.043    2.179          1.777       2.179          1.777
   clk_smp                   210        58          0.798    0.381          0.297       0.381          0.297
   pclk                      415        54          1.097    0.775          0.620       0.775          0.620
   analysis                  7,357      516         16.282   36.785         28.634      0.002          0.007
   matched filter            3,135      236         6.785    0.002          0.004       0.002          0.004
   sample                    1,637      258         4.750    2.446          1.968       2.447          1.969
   store                     122        43          1.136    1.027          0.824       0.002          0.002
   bank 0                    61         19          0.583    0.555          0.441       0.022          0.017
   bank 1                    61         24          0.609    0.567          0.450       0.075          0.059
   bank 2                    61         21          0.599    0.554          0.441       0.073          0.058
   bank 3                    61         20          0.624    0.572          0.455       0.075          0.060
   bank 4                    61         13          0.459    0.483          0.378       0.041          0.032
   bank 5                    61         21          0.589    0.544          0.429       0.002          0.002
   bank 6                    61         23          0.538    0.555          0.438       0.002          0.002
   bank 7                    61         20          0.469    0.506          0.398       0.002          0.002
   ========================  =========  ==========  =======  =============  ==========  =============  ==========

The analysis branch is 77% of the clock network power in full analysis. The
matched-filter gate passes no edge in either window, so its branch shows the
gate alone. The free and root tree costs 2.18 mW at the typical corner in
both windows, 36% of the idle clock network power.

5. Insertion by Branch at the Slow Corner
=========================================

The arrivals behind each root gate are listed below (late, rising, with the
derate). Levels count the buffers from the clk_core pin to the gate's CLK
pin (ahead) and from GCLK to the sinks (behind). The last column is the
time from GCLK to the mean of the branch's registers.

.. table:: Root gates, run CB1 (ns)

   ==============  =========  =====  =====  =====  ======  =====  =====  =====  ============
   Branch          Registers  Ahead  CLK    GCLK   Behind  Min    Mean   Max    GCLK to mean
   ==============  =========  =====  =====  =====  ======  =====  =====  =====  ============
   analysis        7,357      6      1.750  2.159  6-7     5.080  5.163  5.280  3.004
   matched filter  3,135      6      1.750  2.090  6-7     5.111  5.184  5.258  3.094
   sample          1,637      6      1.719  2.025  6-7     5.095  5.157  5.191  3.132
   store           122        8      2.154  2.545  6-7     5.123  5.179  5.272  2.635
   bank 0          61         6      1.771  2.120  7-8     5.027  5.086  5.104  2.966
   bank 1          61         9      2.447  2.828  5-6     5.124  5.219  5.282  2.391
   bank 2          61         7      1.984  2.356  7       5.153  5.219  5.233  2.863
   bank 3          61         6      1.764  2.146  7       5.106  5.131  5.156  2.986
   bank 4          61         11     3.010  3.439  4       5.196  5.209  5.223  1.770
   bank 5          61         13     3.229  3.593  4-5     5.229  5.293  5.332  1.700
   bank 6          61         14     3.458  3.799  4-5     5.320  5.363  5.395  1.564
   bank 7          61         10     2.549  3.003  6       5.219  5.228  5.236  2.226
   ==============  =========  =====  =====  =====  ======  =====  =====  =====  ============

The branches without a gate are listed below, from the clock pin to their
registers, with the arrival at the end of the first shared stage, which is
the run of single buffers that every sink passes.

.. table:: Branches without a gate, run CB1 (ns)

   ========  =========  ======  =====  =====  =====  ===================================  ========================
   Clock     Registers  Levels  Min    Mean   Max    First shared stage                   Arrival at its end
   ========  =========  ======  =====  =====  =====  ===================================  ========================
   clk_core  205        16-21   5.064  5.239  5.438  one clkbuf_8 at the pin              0.391
   clk_smp   210        21-22   5.265  5.346  5.375  chain of 15 clkbuf_4 and a clkbuf_8  3.687
   pclk      415        18      5.190  5.204  5.219  chain of 15 clkbuf_4 and a clkbuf_8  4.368
   ========  =========  ======  =====  =====  =====  ===================================  ========================

In clk_smp and pclk the chain takes 3.69 and 4.37 ns, and the trees behind
it take 1.66 and 0.84 ns to the mean. The clk_core tree fans out from its
second level on. The analysis, matched-filter and sample gates and banks 0
and 3 hang on its sixth level (1.55 to 1.77 ns at that level's outputs), the
store gate and the other banks on levels 7 to 14, and the free registers
sit 16 to 21 levels from the pin.

6. Verdict
==========

The release 1.0 insertion of clk_core is two trees in series. Every gated
branch is reached through 6 to 14 buffer levels ahead of its gate (1.72 to
3.46 ns at CLK) and then crosses 4 to 8 levels of its own tree (1.56 to
3.13 ns from GCLK to the mean). For the three branches that cover the band
(analysis, matched filter, sample), the time ahead of the gate is 1.72 to
1.75 ns, the gate 0.31 to 0.41 ns and the tree behind it 3.00 to 3.13 ns, so
one third of their 5.16 to 5.18 ns mean is spent before the gate. The gates
stand in one row whose lower left corners span 105 um along x (Lanai-RXM
Integration Notes, section 5.2), so the six levels ahead of them are not needed to reach the
row. They are the free branch's tree, which goes on to 16 to 21 levels and a
5.24 ns mean at its own registers. The bank branches are balanced by their
later tap on that tree, up to 14 levels for bank 6. The extent of the tree
ahead of the gates on the die was not measured here, so "band-wide" rests
on the free branch's depth and delay, which equal those of a band-wide gated
branch.

7. Failing Case
===============

``make power-clock-case`` read the idle trace under the scope
``rxm_tb/bench``, which matches no net. The script stopped with exit 1 and
left no report. The lines are below.

.. code-block:: text

   CLOCK POWER FAIL: the VCD annotates 0 of 252959 pins (0.00%, at least 99% needed) under scope rxm_tb/bench
   make[1]: *** [tools/power.mk:241: .../case_typical/clock_scope/clock_idle.txt] Error 1
   power-clock-case: the wrong scope fails on its annotation

A SPEF that does not exist and an empty SPEF setting were also tried on the
script alone, and each stopped with exit 1 (``POWER_SPEF: cannot read`` and
``POWER_SPEF is not set``).

8. Not Measured
===============

- The macros' internal power is not part of the clock network. Their clock
  pins' share of the net switching is (0.03 mW in full analysis).
- Insertion was measured at the slow corner only for this record. ``make
  clock-latency`` writes the same tables at the typical and fast corners and
  in shift mode, which were not reviewed.
- The placement of the clock tree cells was not read, so the extent of each
  tree is given by its levels, delay and wire capacitance.
- The register split was not checked against a simulation in which the
  registers' data is held. The quiet analysis keeps each pin's traced share
  of time at 1, so the clock pin's state-dependent power sees the traced
  states. The traces were not simulated again for this run.
- The SRAM macros have a typical view only, so the macro figures of run W4
  that these totals leave out stay estimates.
