.. ----------------------------------------------------------------------------
.. integration.rst : notes for placing rxm on the measurement ASIC
.. ----------------------------------------------------------------------------

==============================
Lanai-RXM Integration Notes
==============================

1. Block
========

The receiver is one hard macro, ``rxm``, placed four times on the measurement
ASIC, once for each test port. Each copy has its own sample input, output
stream, APB port, clocks, resets and scan ports, and the copies share nothing
but the supplies. The chip team receives the GDS, a LEF abstract, the routed
netlist, the constraints of both modes, a timing model and the parasitics of
each corner, and the cell-list script (section 9).

This note is for release 1.3. Every figure in it is from the routed block
of run R13 or from a run on its layout, and names that run. The full
sign-off run of R13 (``make signoff SIGNOFF_ARGS=--record``), from a clean
checkout, gave SIGNOFF PASS with 29 checks passed. Run R14, the same command
on a clean checkout of the release commit, built a final DEF equal to R13's
and gave the same sign-off figures; the release run RL5 on its build gave
SIGNOFF PASS with 30 checks passed, the record compared. Its functional setup
slack is +0.349 ns at the slow corner (ss, 1.60 V, 100 C) and its worst hold
slack +0.103 ns at the fast corner (ff, 1.95 V, -40 C), both with extracted
parasitics and 5% OCV. What changed since release 1.0 is listed in section
11.

2. Outline and Pins
===================

The block is a rectangle of 3,305.10 x 2,075.36 um (6,859,272 um2), fixed at
RTL freeze. Its 167 signal pins lie on the die edge, on met3 on the west and
east edges and on met2 on the north and south edges, grouped by interface as
listed below. Positions are those of orientation R0, measured from the
block's lower left corner.

.. table:: Pins by edge

   =====  ====  =====  =====================  ============================================
   Edge   Pins  Layer  Span (um)              Ports, in order of rising coordinate
   =====  ====  =====  =====================  ============================================
   west   27    met3   y 1,172.7 to 1,208.0   ``clk_smp``, ``rst_smp_n``, ``smp_valid``,
                                              ``smp_i``, ``smp_q``
   east   36    met3   y 751.1 to 798.7       ``rx_tready``, ``rx_tvalid``, ``rx_tlast``,
                                              ``rx_tdata``, ``rx_detect``
   north  84    met2   x 1,737.2 to 1,813.6   ``pclk``, ``presetn``, ``apb_psel``,
                                              ``apb_penable``, ``apb_pwrite``,
                                              ``apb_paddr``, ``apb_pwdata``,
                                              ``apb_prdata``, ``apb_pready``,
                                              ``apb_pslverr``, ``apb_irq``
   south  20    met2   x 1,632.3 to 1,649.8   ``scan_in``, ``scan_en``, ``scan_mode``,
                                              ``rst_core_n``, ``clk_core``, ``scan_out``
   =====  ====  =====  =====================  ============================================

The north and south pins are met2 shapes 0.14 um wide and the west and east
pins met3 shapes 0.30 um tall, each reached along its layer's preferred
direction. Fourteen input pins have no
load inside the block: ``apb_paddr[1:0]``, because every access is a word
access, and ``apb_pwdata[31:20]``, which no register uses.

The LEF abstract blocks nwell, pwell, li1 and every metal layer from met1 to
met5 over the whole outline, so chip routing passes around the block and
meets it only at its pins and its supply straps. The signal pins carry the
antenna data of the routed block (gate and metal area on inputs, diffusion
area on outputs), so the chip's nets into the block can be checked for
antennas with them. The supply pins are the met5 straps of section 4. The
grid also has four short VGND pieces on met5 along the core's north and south
edges (y 10.3 to 13.5 um and 2,046.9 to 2,050.1 um, from the core's west and
east edges to the channel between the bank pairs), which join met4 straps
beside the banks. They reach no die edge, so the chip cannot feed them; the
abstract leaves them out of the VGND pin, and the met5 obstruction covers
them.

3. Placement on the Chip
========================

The met5 straps run from the west edge to the east edge and are fed at their
ends, so only the orientations that keep them horizontal may be used. The
edge that each interface then faces is listed below.

.. table:: Allowed orientations

   ======  ============  =============  =====  ====================
   Orient  Sample input  Output stream  APB    Core clock and scan
   ======  ============  =============  =====  ====================
   R0      west          east           north  south
   MX      west          east           south  north
   MY      east          west           north  south
   R180    east          west           south  north
   ======  ============  =============  =====  ====================

Mirroring about the x axis (MX) also reverses the order of the pins along the
west and east edges, and mirroring about the y axis (MY) that along the north
and south edges. The abstract carries no SYMMETRY statement, and no
orientation other than R0 was placed or checked with it.

The block keeps its own cells 10.12 um from its west and east edges and
10.88 um from its north and south edges, so the chip needs no halo for well
or implant spacing. The chip should still keep its standard cells 10 um from
every edge of the block, for two reasons. First, the north pins stand at a
pitch of 0.92 um, every second met2 track, and the chip's router needs free
tracks in front of every pin group to leave each pin straight. Second, the
chip's supply must reach the end of every met5 strap on the west and east
edges. Where the chip feeds the straps through a met4 bus beside the block
rather than by met5 straps at the same heights, the halo on those two edges
must also hold that bus. Two instances placed side by side need such a feed
between them, because straps joined end to end without it are fed at the far
ends only. That case was not analyzed.

4. Power
========

4.1 Supplies
------------

The block has one supply pair, VPWR and VGND, at 1.8 V nominal. The macros'
vccd1 and vssd1 are joined to the same nets inside. The supply pins are 51
VPWR and 50 VGND straps on met5, 3.2 um wide at a pitch of 40.8 um for each
net, which cross the block from its west edge to its east edge. The chip
feeds each strap at both ends, and the block's IR-drop analysis takes its
sources there. The abstract's VGND and VPWR pins are exactly these straps
(section 9.1).

4.2 Power per instance
----------------------

The power of one instance and of four is listed below, from ``make
power-idle-final`` on R13's routed netlist and hand-off extraction, in the
sign-off run's ``make signoff``. Full analysis is the first full analysis of
the bench's workload (82.6 us) and armed idle is 100 us of noise with the
receiver armed. The standard cells were analyzed with each corner's Liberty
and parasitics. The macros have a typical view only, so their share is an
estimate and is the same at both corners.

.. table:: Power, run R13 (mW)

   ============================  =============  ==========  =============  ==========
   Part                          Full, typical  Full, slow  Idle, typical  Idle, slow
   ============================  =============  ==========  =============  ==========
   Standard cells, one instance  71.152         56.731      8.407          7.188
   Macros, one (estimate)        38.545         38.545      2.361          2.361
   Total, one instance           109.696        95.276      10.768         9.549
   Standard cells, four          284.606        226.924     33.628         28.752
   Macros, four (estimate)       154.178        154.178     9.443          9.443
   Total, four instances         438.785        381.103     43.070         38.195
   ============================  =============  ==========  =============  ==========

The slow corner runs at 1.60 V, so its switching and internal power are lower
than at the typical corner, while its leakage is 0.44 mW in idle against
under a microwatt. Armed idle is 11.82% of full-analysis standard-cell power
at the typical corner and 12.67% at the slow corner, against the limit of
15%. Of the standard cells' power at the typical corner the clock network
takes 46.55 mW in full analysis and 5.44 mW in armed idle: 2.25 and
0.44 mW in its 1,700 tree cells and 12 root gates, 9.77 and 1.36 mW in its
nets, and 34.53 and 3.65 mW at the registers' clock pins (the registers'
internal power with their data held, and their share of the clock nets).
Release 1.2 (run R11's layout) had 71.79 mW and 8.50 mW of standard-cell
power, and 46.81 and 5.51 mW in the clock network: of the 0.64 mW that
release 1.3 saves in full analysis, 0.26 mW is in the clock network and
0.38 mW in the logic whose repair cells it took out (24.60 against 24.98 mW). Release 1.0's figures
are in the record of run CB1.

4.3 Static IR drop
------------------

The limit of 3% static drop on each rail applies to the sum of the chip's and
the block's drop, since the two add. The block's share is its measured drop,
and the chip keeps the rest. The drop with the sources at both ends of every
met5 strap is that of the full sign-off run of R13, whose feed points are
written from the power grid by ``make power-sources``. The drop with the
sources at the west ends alone comes from the sign-off command's IR check run
alone on R13's build (``--only ir -D feed=sources_west``). Both are static
analyses with ideal sources. They take the macros' power from the
specification (6 mW for each capture bank and 3 mW for the store) and the
standard cells' from the sign-off run's own analysis of the bench's workload
at the typical corner. The results are listed below, with 3% of 1.8 V taken
as 54 mV.

.. table:: Static IR drop, run R13 (both ends and west ends)

   ==========  =====  ========  =====  =============================  =================
   Feed        Rail   Drop (%)  mV     Worst point (um)               Left for the chip
   ==========  =====  ========  =====  =============================  =================
   both ends   VPWR   0.210     3.78   bank 5, 1,119.41, 240.91       2.790%, 50.2 mV
   both ends   VGND   0.165     2.97   bank 6, 2,185.69, 240.91       2.835%, 51.0 mV
   west ends   VPWR   0.732     13.2   bank 7, 2,928.59, 240.91       2.268%, 40.8 mV
   west ends   VGND   0.665     12.0   bank 7, 2,928.59, 240.91       2.335%, 42.0 mV
   ==========  =====  ========  =====  =============================  =================

With the feed at both ends the block takes 0.210% of VPWR and 0.165% of VGND,
and the chip's grid may drop 2.790% and 2.835% up to the strap ends. Fed from
the west alone, the worst point moves to the east end of the south bank row,
the block takes 0.732% and 0.665%, and the chip keeps 2.268% and 2.335%. The
standard cells' power there is an average over the bench's whole workload run
(937.8 us, of which 82.6 us are the full analysis), which is lower than
during a full analysis (section 4.2). The drop during a full analysis was not
analyzed.

5. Clocks
=========

5.1 Insertion delay
-------------------

The three functional clocks are mutually asynchronous. Each enters at its own
pin, and the chip balances its own tree to the block's insertion delay, since
every port budget counts from the clock's mean arrival at the block's
registers (section 6). The insertion delays below come from ``make
clock-latency`` (``scripts/clock_latency.tcl``) on R13's hand-off netlist,
with each corner's extracted parasitics and kit Liberty, the SRAMs' typical
Liberty and the functional constraints with the clocks propagated. Each figure is the late arrival of
the rising edge at the clock pins of the flops of one clock, with the
constraints' 5% derate. The eighteen macro clock pins and the clock gates are
left out.

.. table:: Clock insertion delay at register clock pins, run R13 (ns)

   ========  =======  ======  =====  =====  =====  =====
   Clock     Corner   Sinks   Min    Mean   Max    Skew
   ========  =======  ======  =====  =====  =====  =====
   clk_core  slow     12,944  3.133  3.410  3.845  0.712
   clk_core  typical  12,944  1.719  1.862  2.088  0.370
   clk_core  fast     12,944  1.148  1.253  1.403  0.255
   clk_smp   slow     210     3.316  3.427  3.444  0.129
   clk_smp   typical  210     1.773  1.840  1.849  0.076
   clk_smp   fast     210     1.157  1.210  1.215  0.058
   pclk      slow     415     3.519  3.543  3.569  0.051
   pclk      typical  415     1.883  1.899  1.913  0.029
   pclk      fast     415     1.234  1.246  1.254  0.020
   ========  =======  ======  =====  =====  =====  =====

Without the derate every figure is about 5% lower (clk_core mean 3.248 ns at
the slow corner). Release 1.2 (R11's layout) had a clk_core mean of 3.438 ns
at the slow corner; the clock trees are built as in release 1.1, on the new
placement. The eighteen macro clock pins, all on clk_core, see 2.873 to
3.501 ns at the slow corner. The timing models carry each clock's
earliest and latest insertion over all its sinks, macros included, without
the derate (section 9.1). The chip balances its trees to the mean arrivals
above, since the port budgets count from them. The sign-off run of R13
measured the skew over the port registers at 0.261 ns for clk_core at
the slow corner (limit 0.5 ns) and the worst clock slew at a register at
132.82 ps at the typical corner (limit 150 ps). The macro clock pins are
outside that check; on release 1.1's layout the project's clock report gave
150.7 ps at worst, at the estimator store's clk0 (run C1), against the
macro Liberty's default limit of 0.5 ns; it was not run again at the typical
corner on R13.

5.2 Clock structure
-------------------

clk_core enters in the south channel. A clkinv_8 beside the pin and another
in the gate row carry it to the row, where the root net drives only the free
branch's clkbuf_4 and twelve integrated clock gates
(sky130_fd_sc_hd__sdlclkp_4), which stand in one row at the mouth of that
channel with their lower left corners at y 456.96 um. Each gate's test
enable is ``scan_en``, so every gate passes the clock in shift. Behind each
gate a trunk of clkinv_8 and clkinv_4 runs to taps, and each tap drives
leaf inverters (clkinv_4, or clkinv_2 for up to four sinks) over clusters of
at most 16 registers, with an even count of inverters on every path from
the pin. The gates are listed below with the late arrival at their clock
pins at the slow corner (``make clock-latency``) and the mean arrival of
their registers (``make clock-report``, placement parasitics), both in run
R13.

.. table:: Root clock gates, run R13

   =================================  ===============  ==========  ===============  ===================
   Instance                           Branch           x (um)      CLK, slow (ns)   Registers, mean (ns)
   =================================  ===============  ==========  ===============  ===================
   ``u_sample_gate.u_icg``            sample           1,696.94    0.430            3.684
   ``u_mf_gate.u_icg``                matched filter   1,688.66    0.430            3.597
   ``u_analysis_gate.u_icg``          analysis         1,680.38    0.429            3.482
   ``u_store_gate.u_icg``             store            1,707.98    0.430            3.589
   ``g_bank_gate[0].u_gate.u_icg``    bank 0           1,602.64    0.429            3.600
   ``g_bank_gate[1].u_gate.u_icg``    bank 1           1,610.92    0.429            3.520
   ``g_bank_gate[2].u_gate.u_icg``    bank 2           1,625.18    0.429            3.522
   ``g_bank_gate[3].u_gate.u_icg``    bank 3           1,633.46    0.429            3.658
   ``g_bank_gate[4].u_gate.u_icg``    bank 4           1,641.74    0.429            3.675
   ``g_bank_gate[5].u_gate.u_icg``    bank 5           1,652.78    0.428            3.655
   ``g_bank_gate[6].u_gate.u_icg``    bank 6           1,661.06    0.428            3.595
   ``g_bank_gate[7].u_gate.u_icg``    bank 7           1,669.34    0.429            3.639
   =================================  ===============  ==========  ===============  ===================

The free branch's 205 registers arrive at 3.503 ns on average (clock report). Each gate's
enable register stands on the free branch beside its gate, and since the
gates' clock pins now arrive about 3 ns ahead of the registers, the enable
paths have 7.588 ns of setup slack at the slow corner. The SRAMs' read data
leaves after the falling edge of the macro clock and is captured on the next
rising edge, and these half-cycle paths have 4.035 ns of setup slack at the
slow corner (both from ``make path-classes`` on R13's hand-off views). The clk_smp
and pclk trees begin with a chain of clkbuf_4 cells that brings their mean
arrival close to the core's, because in shift one clock drives all three
pins (Lanai-RXM Floorplan, section 9). These chains are part of the
functional trees too, which is why clk_smp and pclk have about the core's
insertion delay.

5.3 Scan clock
--------------

In shift mode one tester clock of 50 ns (20 MHz), named ``scan_clk`` in the
constraints, drives ``clk_core``, ``clk_smp`` and ``pclk`` together. The
same trees carry it, so over all 13,569 flops its mean arrival is 3.414 ns
at the slow corner, 1.863 ns at the typical and 1.252 ns at the fast corner
(``make clock-latency`` with the shift constraints, run R13),
with skews of 0.712, 0.370 and 0.255 ns. The clk_smp and pclk means stand
0.017 and 0.133 ns after the core's at the slow corner. The shift
constraints give the three pins one clock without skew between them.

6. Port Budgets
===============

Every budget counts from the rising edge of its clock at the clock's mean
arrival at the block's registers (section 5.1). An input delay is the latest
time after that edge at which the chip's data reaches the pin, and an output
delay is the time that the chip's path from the pin to its register may take
before the next edge. Each input was closed with a minimum delay of 0 ns, so
the chip's data must not change before that edge. The budgets of the
functional mode are listed below.

.. table:: Port budgets, functional mode

   ==============  ==================================================  ========  ===========  ===========
   Group           Ports                                               Clock     Input (ns)   Output (ns)
   ==============  ==================================================  ========  ===========  ===========
   sample input    ``smp_i``, ``smp_q``, ``smp_valid``                 clk_smp   22.0         .
   stream ready    ``rx_tready``                                       clk_core  5.6          .
   stream output   ``rx_tdata``, ``rx_tvalid``, ``rx_tlast``,          clk_core  .            6.0
                   ``rx_detect``
   APB input       ``apb_psel``, ``apb_penable``, ``apb_pwrite``,      pclk      16.0         .
                   ``apb_paddr``, ``apb_pwdata``
   APB output      ``apb_prdata``, ``apb_pready``, ``apb_pslverr``,    pclk      .            16.0
                   ``apb_irq``
   scan, 0 to 5    ``scan_in[5:0]``, ``scan_out[5:0]``                 clk_core  5.0          5.0
   scan, 6         ``scan_in[6]``, ``scan_out[6]``                     clk_smp   20.0         20.0
   scan, 7         ``scan_in[7]``, ``scan_out[7]``                     pclk      16.0         16.0
   ==============  ==================================================  ========  ===========  ===========

The scan ports are parked by the test controller in operation, and their
budgets are 40% of each chain's clock period. ``scan_out`` carries the last
flop of each chain, so it toggles in operation. In shift mode ``scan_in``
and ``scan_out`` have 20 ns each of the 50 ns scan period, and the
functional ports keep the budgets above against ``scan_clk``. ``scan_mode``
and ``scan_en`` are held by case analysis in both modes and have no budget.
The reset pins have a maximum delay of 12.5 ns from the pin to every register
they reach, with no hold check (section 7).

The constraints assume a sky130_fd_sc_hd__buf_4 driving every data input and
a sky130_fd_sc_hd__clkbuf_8 driving every clock input, and a load of 10 fF on
every output. The first cell behind each input and the cell that drives each
output in R13's routed netlist are listed below, with the worst slack of each
group from ``make path-classes`` on R13's hand-off netlist and extraction
(setup at the slow corner, hold at the fast corner, functional mode). The
sign-off run times the same paths on its own extraction; its worst figures
over all paths are in section 1.

.. table:: Port cells and slack, run R13

   ==============  ==============================================  ==============  =============
   Group           Cell at the pin                                 Setup, slow     Hold, fast
   ==============  ==============================================  ==============  =============
   sample input    buf_1                                           +22.486 ns      +0.123 ns
   stream ready    buf_1                                           +2.974 ns       +0.362 ns
   stream output   buf_1                                           +1.702 ns       +0.357 ns
   APB input       buf_1                                           +14.520 ns      +0.165 ns
   APB output      buf_1, clkdlybuf4s50_1 (7 of the 32 read data   +20.211 ns      +0.540 ns
                   bits, from hold repair)
   scan_in         buf_2                                           +4.701 ns       +0.163 ns
   scan_out        buf_2 (three chains), clkbuf_1 (two chains),    +4.449 ns       +0.347 ns
                   clkbuf_4, buf_1 and inv_1 (one each)
   scan_en         inv_6                                           .               .
   scan_mode       buf_6                                           .               .
   resets          buf_1                                           +9.572 ns       .
   clk_core        clkinv_8                                        .               .
   clk_smp, pclk   clkbuf_4                                        .               .
   ==============  ==============================================  ==============  =============

The outputs are driven by small buffers and were closed into 10 fF, so the
chip should place its receiving register or a buffer close to each output
pin. The tightest port hold is on the sample input, +0.123 ns at the fast
corner in the functional mode (``smp_i[10]``) and +0.205 ns in shift, so the
chip's sample data must hold until the clk_smp edge at the block's mean
arrival, as the minimum input delay of 0 ns states. The resets' setup slack
is taken against their 12.5 ns bound.

7. Resets
=========

Each domain has its own active-low reset. Assertion is asynchronous, and
release passes a two-flop synchronizer in the domain, so the domain leaves
reset on the second rising edge of its clock after the pin rises. The chip's
reset nets therefore need no timing against the block's clocks. The resets
are listed below, and what a reset of one domain alone does at the ports is
given in the Lanai-RXM Interface Specification, section 5.

.. table:: Resets

   ==============  ========  ======================================================
   Pin             Domain    Notes
   ==============  ========  ======================================================
   ``rst_core_n``  clk_core  capture and analysis stop, samples are dropped
   ``rst_smp_n``   clk_smp   at least two clk_smp periods low, samples are dropped
                             on the first two clk_smp edges after release
   ``presetn``     pclk      the first APB access after release may take one wait
                             state
   ==============  ========  ======================================================

The order of the resets is free. Each may be asserted and released alone,
and no port accepts a transfer while the logic behind it is in reset. At
power-up the three resets are asserted together, and once all three clocks
run they may be released in any order. The project's gate-level reset
check released them in the order ``rst_core_n``, ``rst_smp_n``, ``presetn``
on the routed netlist of run R13 and found no unknown control output. In scan
mode the synchronizers are bypassed and each reset pin reaches its domain's
flops directly.

8. Scan and Test
================

The block has eight scan chains, each within one clock domain, so no chain
needs a lockup latch. Every flop is a scan flop whose scan enable is
``scan_en``. The chains of run R13 are listed below from its chain report.

.. table:: Scan chains, run R13

   ======  ========  ==========  ==================================
   Chain   Clock     Flops       Ports
   ======  ========  ==========  ==================================
   0 to 4  clk_core  2,158 each  ``scan_in[k]``, ``scan_out[k]``
   5       clk_core  2,154       ``scan_in[5]``, ``scan_out[5]``
   6       clk_smp   210         ``scan_in[6]``, ``scan_out[6]``
   7       pclk      415         ``scan_in[7]``, ``scan_out[7]``
   ======  ========  ==========  ==================================

The gate-level shift simulation (``make scan-shift``) shifted a
pseudo-random sequence through all eight chains and measured each chain at
these lengths on the routed netlist of run R13, in R13's ``make signoff``.

In operation ``scan_mode`` and ``scan_en`` are held at 0. For shift the test
controller sets ``scan_mode`` to 1 and then ``scan_en`` to 1, with the clocks
stopped, and runs the tester clock at 20 MHz on all three clock pins.
``scan_en`` changes only while the clock is stopped, between shift and
capture, because it has no timing in either mode. During shift the test
controller holds the following:

* ``scan_mode`` and ``scan_en`` at 1,
* ``rst_core_n``, ``rst_smp_n`` and ``presetn`` high, because in scan mode
  they clear the flops directly,
* the functional inputs steady (the shift simulation holds them at 0, with
  ``rx_tready`` low),
* ``scan_in`` changed no later than 20 ns after a rising edge of the tester
  clock, and ``scan_out`` sampled between 30 ns after that edge and the next
  rising edge.

Shift leaves every register holding chain data, so the three resets are
asserted with ``scan_mode`` at 0 before the block is used again.

9. Hand-off Views
=================

The views are written from the final layout stage by ``make views`` into
``build/handoff``, whose files ``make views-check`` checks for content, and
``make view-checks`` compares the abstract and the timing models with the
routed block. Each timing model is
written in a session with only its own corner's Liberty loaded, because with
several corners loaded the fast model takes the slow clock-to-output and
hides hold misses at the top. The session times each input of a gate on its own,
as the sign-off timer does, also where several inputs carry one signal: the
router by default counts such inputs as switching together, which shortened
one early arc on the rising hold path from ``rx_tready`` by 0.083 ns at the
slow corner, and its model then asked 87.9 ps more hold at that port than
the flat block as the sign-off timer reads it. The files are listed below.

.. table:: Hand-off views

   ===================================  ======================================================  ========
   File                                 View                                                    Corner
   ===================================  ======================================================  ========
   ``rxm.gds``                          layout with the kit's cells and SRAMs merged            none
   ``rxm.lef``                          abstract, every layer from met1 to met5 blocked         none
   ``rxm.v``                            routed netlist without fill cells                       none
   ``rxm_func.sdc``                     functional constraints as applied to the routed block   none
   ``rxm_shift.sdc``                    shift constraints as applied to the routed block        none
   ``rxm_ss_100C_1v60.lib``, ``.spef``  timing model and parasitics, maximum RC                 slow
   ``rxm_tt_025C_1v80.lib``, ``.spef``  timing model and parasitics, nominal RC                 typical
   ``rxm_ff_n40C_1v95.lib``, ``.spef``  timing model and parasitics, minimum RC                 fast
   ``approved_cells.txt``               approved cell list, from ``scripts/cell_list.py``       none
   ===================================  ======================================================  ========

The timing models are of the functional mode only. The hand-off constraints
name inner register pins as the references of the port budgets, so they
serve the block's netlist and not the chip's.

9.1 View Checks
---------------

``make view-checks`` runs two scripts of the project's own on the views, and
``make signoff`` runs it after the sign-off command. ``make
view-checks-case`` runs both on bad inputs, which must fail with the expected
misses: a small block whose LEF has a wrong size, pins on another edge or
layer, a wrong direction, a lost pin, a supply shape on met4, a lost strap and
a short strap, and a copy of the slow model with one sample input's setup
arcs, one stream output's delay arcs, one reset's setup arcs and clk_core's
largest insertion shifted by 50 to 100 ps.

``scripts/check_abstract.py`` compares the LEF with the routed DEF and the
netlist: the size against the die, each signal pin against the netlist's
port by name and direction and against the DEF pin by layer, edge and shape,
and the supply pins against the met5 straps that cross the die. On R13's
views (in R13's ``make signoff``) all seven items pass: 3,305.10 x 2,075.36 um, 167 of
167 signal pins (west 27, east 36, north 84, south 20), and supply pins on
met5 only, on the 50 VGND and 51 VPWR straps with no shape off them.

``scripts/check_timing_model.py`` loads, at each corner, the flat routed
block (the hand-off netlist, the corner's SPEF and the functional
constraints) and, separately, one instance of the model with the ports'
constraints, and compares at every port: the required arrival at each input
for setup and for hold, the arrival at each output at its latest and its
earliest, and each clock's earliest and latest insertion. Two parts of the
flat block's timing are read the way a Liberty model can hold them:

* The block bounds its three resets by a path exception, 12.5 ns from the
  port with no hold check, which a model cannot carry. The model times each
  reset's release as a clocked recovery check at the synchronizers against
  the clock pins, and the flat block is timed so for the comparison (the
  bound taken off, an input delay of 0 from every clock). The block's own
  bound is met in sign-off. The chip should treat the resets as asynchronous
  inputs, as section 7 says, and need not time them against the model's arcs.
* The model's insertion figures are the tree's arrivals without derate, and
  the timer reads them so: a run of the same check on release 1.0's views,
  whose model side kept the block's derates, read clk_core's latest rising
  insertion at the slow corner as 5.184 ns from the model, against 5.438 ns
  in the flat block with the derates and 5.179 ns (run V1) without them.
  Both sides are therefore read without derates. The setup, hold and clock-to-output arcs carry the block's 5% OCV
  and the macros' 10%.

The tolerance is 20 ps, under half the 50 ps hold uncertainty, so that a
model error within it cannot use up the chip's hold margin. The largest
difference in each group, model minus flat block, is listed below from
``make view-checks`` in R13's ``make signoff``, on the views that ``make
views`` wrote from R13's final database. Every group passes at every
corner.

.. table:: Timing models against the flat block, run R13 (ps, tolerance 20)

   ==============  =====  =====  ============  =======  ========  =====
   Group           Ports  Timed  Checks        Slow     Typical   Fast
   ==============  =====  =====  ============  =======  ========  =====
   sample inputs   25     25     setup, hold   +0.7     +0.5      +6.7
   APB inputs      47     33     setup, hold   -3.6     +1.7      +1.0
   APB outputs     35     35     output        +9.4     +6.4      +2.5
   stream outputs  35     35     output        +10.5    +5.1      +2.4
   rx_tready       1      1      setup, hold   +1.8     +1.3      +0.8
   scan ports      18     16     all four      +11.2    +4.5      +1.9
   resets          3      3      setup         +0.7     +0.8      +0.7
   clocks          3      3      insertion     +2.4     +1.5      +1.0
   ==============  =====  =====  ============  =======  ========  =====

The untimed ports are the fourteen unloaded APB inputs (section 2) and
``scan_en`` and ``scan_mode``, which the functional constraints hold by case
analysis. The largest difference is on the scan outputs' latest
clock-to-output at the slow corner, where the model gives 11.2 ps more than
the flat block (4.917 against 4.906 ns at ``scan_out[2]``, falling), on the
safe side for setup at the chip; release 1.2's views differed most on the
sample inputs' hold (15.1 ps). The outputs' clock-to-output is up to 11 ps
later in the model than in the flat block. The flat block took about 45 s a
corner and each model about 1 s, with the three corners side by side (46 s
in all).

10. Estimates and Open Items
============================

The SRAMs have a typical view only. The following therefore rest on it and
are estimates:

* every timing path into, through or out of a macro, at every corner, with
  10% derate on the macros in place of a corner view,
* the transition at the 35 SRAM address pins listed over the macro's 40 ps
  at the slow corner (40.008 to 43.808 ps at worst of R13's hand-off and
  sign-off extractions; 43.048 ps at worst in the sign-off one),
* the macros' power in section 4.2 and the macro powers that the IR-drop
  analysis uses,
* the minimum period and pulse width checks at the macro clock pins.

The timing models do not carry the resets' 12.5 ns bound, and their
insertion figures carry no derate (section 9.1).

The following was not run:

* timing of the chip with the block placed, with the timing model or flat,
* dynamic IR drop and electromigration of the straps and of the chip's feed,
* a shift-mode timing model, and any timing of scan capture (``scan_mode`` at
  1, ``scan_en`` at 0), which no mode of the constraints covers,
* skew between the three clock pins of one instance in shift,
* any orientation other than R0, and two instances side by side.

The sign-off command's own notes, in the full run of R13, name what its
checks leave out:

* DRC takes the SRAMs as black boxes and does not check their interiors,
  and it does not check density; the chip's fill and density check cover
  the block's area,
* LVS takes the SRAMs as black boxes and compares only their edges and pins,
* the equivalence of the routed netlist with the RTL is proved for 40,208 of
  41,315 compare points; the other 1,107 (derotator products among them)
  rest on 20,000 random cycles, and the check compares only with
  ``scan_en`` and ``scan_mode`` at 0, leaving the scan outputs out,
* power and IR drop leave out glitch power, since the activity comes from a
  simulation without cell delays.

11. Changes since Release 1.0
=============================

Release 1.3 changes the placement and clock-tree stages only: the placer
keeps the synthesized netlist's inverters and logic, and the clock-tree stage
takes out the repair buffers and inverters that the tree shows to be
needless (Lanai-RXM Floorplan, section 10). RTL, outline, macros, pins,
abstract, power grid, scan chains, port budgets and the clock tree's
structure are release 1.2's; the placement and the trees built on it are
new. For the chip team the figures move as listed below; all other figures of
this note are given above from run R13.

.. table:: Figures of release 1.2 (run R11's layout) and release 1.3 (run R13)

   ====================================================  ===================  ===================
   Figure                                                Release 1.2          Release 1.3
   ====================================================  ===================  ===================
   standard cells placed, without taps and fill          66,482               60,913
   standard-cell area, without taps and fill (um2)       826,479              807,852
   repair buffers and inverters (``make repair-count``)  11,078               5,243
   setup slack, slow corner, functional (ns)             +0.805               +0.349
   hold slack, fast corner (ns)                          +0.094               +0.103
   clk_core mean insertion, slow, typical, fast (ns)     3.438, 1.880, 1.264  3.410, 1.862, 1.253
   clk_smp mean insertion, slow (ns)                     3.248                3.427
   pclk mean insertion, slow (ns)                        3.383                3.543
   standard-cell power, full analysis, typical (mW)      71.79                71.15
   standard-cell power, armed idle, typical (mW)         8.50                 8.41
   clock network power, full analysis and idle (mW)      46.81, 5.51          46.55, 5.44
   SRAM address pins listed over 40 ps, worst (ps)       42, 43.90            35, 43.808
   ====================================================  ===================  ===================

The chip's trees must be balanced again to the mean arrivals of section 5.1,
since the port budgets count from them.

Release 1.1 rebuilds only the clock trees (Lanai-RXM Floorplan, section 9).
RTL, outline, macros, pins, abstract, power grid, supply straps, scan chains
and port budgets are release 1.0's, and the detailed placement is the same
database. For the chip team the insertion delays moved, and with them the
figures of sections 4, 5, 6, 9.1 and 10, which this note gave from run R11
for releases 1.1 and 1.2 and now gives from run R13. Release 1.2 changed
nothing that builds the block. Release 1.0's figures stay in the records of
runs R9, RL1, RL2 and CB1 (Runs of rxm).

.. table:: Clock figures, release 1.0 (run R9) and release 1.1 (run R11)

   ====================================================  ===================  ===================
   Figure                                                Release 1.0          Release 1.1
   ====================================================  ===================  ===================
   clk_core mean insertion, slow, typical, fast (ns)     5.171, 2.773, 1.818  3.438, 1.880, 1.264
   clk_core spread of the mean over the corners (ns)     3.353                2.174
   clk_core skew over all registers, slow (ns)           0.412                0.730
   clk_smp mean insertion, slow, typical, fast (ns)      5.346, 2.871, 1.890  3.248, 1.747, 1.149
   pclk mean insertion, slow, typical, fast (ns)         5.204, 2.781, 1.822  3.383, 1.809, 1.187
   scan clock mean over 13,569 flops, slow (ns)          5.174                3.433
   root gate clock pins, slow (ns)                       1.72 to 3.46         0.43
   clock network power, full analysis, typical (mW)      47.93                46.81
   clock network power, armed idle, typical (mW)         6.08                 5.51
   ====================================================  ===================  ===================

The insertion figures are those of section 5.1, with the constraints' 5%
derate; the power figures are the project's measure of the clock network
(tree cells, clock-net wire, the tree's pin loads and the registers' clock
pins) in the windows of section 4.2. The budgets still count from each
clock's mean arrival at its registers, so a chip tree balanced to release
1.0's arrivals must be balanced again to these. clk_core's skew over all
registers is larger, since each trunk tap's leaves carry a different load;
the skew over the port registers, which the budgets depend on, is given in
section 5.1.
