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

Every figure in this note is from the routed block of run R9 or from a run on
its layout, and names that run. The full sign-off run of R9, from a clean
checkout, gave SIGNOFF PASS with 29 checks passed. Its functional setup slack
is +0.876 ns at the slow corner (ss, 1.60 V, 100 C) and its worst hold slack
+0.026 ns at the fast corner (ff, 1.95 V, -40 C), both with extracted
parasitics and 5% OCV.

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

The power of one instance and of four is listed below, from run W4 on R9's
routed netlist (Runs W1 to W4: Idle Power Ratio, section 4). Full analysis is
the first full analysis of the bench's workload (82.6 us) and armed idle is
100 us of noise with the receiver armed. The standard cells were analyzed
with each corner's Liberty and parasitics. The macros have a typical view
only, so their share is an estimate and is the same at both corners.

.. table:: Power, run W4 (mW)

   ============================  =============  ==========  =============  ==========
   Part                          Full, typical  Full, slow  Idle, typical  Idle, slow
   ============================  =============  ==========  =============  ==========
   Standard cells, one instance  72.657         58.041      9.052          7.744
   Macros, one (estimate)        38.545         38.545      2.361          2.361
   Total, one instance           111.202        96.586      11.413         10.105
   Standard cells, four          290.628        232.164     36.208         30.976
   Macros, four (estimate)       154.180        154.180     9.444          9.444
   Total, four instances         444.808        386.344     45.652         40.420
   ============================  =============  ==========  =============  ==========

The slow corner runs at 1.60 V, so its switching and internal power are lower
than at the typical corner, while its leakage is 0.44 mW in idle against
under a microwatt. Armed idle is 12.46% of full-analysis standard-cell power
at the typical corner and 13.34% at the slow corner, against the limit of
15%.

4.3 Static IR drop
------------------

The limit of 3% static drop on each rail applies to the sum of the chip's and
the block's drop, since the two add. The block's share is its measured drop,
and the chip keeps the rest. The drop with the sources at both ends of every
met5 strap is that of the release runs RL1 and RL2, the full sign-off runs
in ``make signoff`` on two clean checkouts of release 1.0, whose layout is
R9's; both read the same figures. Their feed
points are written from the power grid by ``make power-sources``; R9's own
run used points 0.46 um further inside at the east ends and read 0.2117%
and 0.1664%. The drop with the sources at the west ends alone comes from the
sign-off command's IR check run alone on R9's layout (``--only ir -D
feed=sources_west``). Both are static
analyses with ideal sources. They take the macros' power from the
specification (6 mW for each capture bank and 3 mW for the store) and the
standard cells' from the sign-off run's own analysis of the bench's workload
at the typical corner. The results are listed below, with 3% of 1.8 V taken
as 54 mV.

.. table:: Static IR drop, runs RL1 and RL2 (both ends) and R9 (west ends)

   ==========  =====  ========  =====  =============================  =================
   Feed        Rail   Drop (%)  mV     Worst point (um)               Left for the chip
   ==========  =====  ========  =====  =============================  =================
   both ends   VPWR   0.212     3.81   bank 5, 1,119.41, 240.91       2.788%, 50.2 mV
   both ends   VGND   0.167     3.00   bank 6, 2,185.69, 240.91       2.833%, 51.0 mV
   west ends   VPWR   0.739     13.30  bank 7, 2,928.59, 240.91       2.261%, 40.7 mV
   west ends   VGND   0.671     12.08  bank 7, 2,928.59, 240.91       2.329%, 41.9 mV
   ==========  =====  ========  =====  =============================  =================

With the feed at both ends the block takes 0.212% of VPWR and 0.167% of VGND,
and the chip's grid may drop 2.788% and 2.833% up to the strap ends. Fed from
the west alone, the worst point moves to the east end of the south bank row,
the block takes 0.739% and 0.671%, and the chip keeps 2.261% and 2.329%. The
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
clock-latency`` (``scripts/clock_latency.tcl``) on R9's hand-off netlist,
with each corner's extracted parasitics and kit Liberty, the SRAMs' typical
Liberty and the functional constraints with the clocks propagated. Each figure is the late arrival of
the rising edge at the clock pins of the flops of one clock, with the
constraints' 5% derate. The eighteen macro clock pins and the clock gates are
left out.

.. table:: Clock insertion delay at register clock pins, run R9 (ns)

   ========  =======  ======  =====  =====  =====  =====
   Clock     Corner   Sinks   Min    Mean   Max    Skew
   ========  =======  ======  =====  =====  =====  =====
   clk_core  slow     12,944  5.027  5.171  5.438  0.412
   clk_core  typical  12,944  2.695  2.773  2.908  0.213
   clk_core  fast     12,944  1.771  1.818  1.910  0.139
   clk_smp   slow     210     5.265  5.346  5.375  0.110
   clk_smp   typical  210     2.819  2.871  2.884  0.065
   clk_smp   fast     210     1.850  1.890  1.898  0.048
   pclk      slow     415     5.190  5.204  5.219  0.029
   pclk      typical  415     2.772  2.781  2.790  0.017
   pclk      fast     415     1.816  1.822  1.827  0.011
   ========  =======  ======  =====  =====  =====  =====

Without the derate every figure is about 5% lower (clk_core mean 4.925,
2.641 and 1.732 ns). The eighteen macro clock pins, all on clk_core, see
5.010 to 5.437 ns at the slow corner. The timing models carry each clock's
earliest and latest insertion over all its sinks, macros included, without
the derate (clk_core at the slow corner: 4.772 and 5.179 ns for the rising
edge in the flat block); they agree with the flat block within 3.1 ps
(section 9.1). The chip balances its trees to the mean arrivals above, since
the port budgets count from them. The sign-off run of R9 measured the skew over the
port registers at 0.156 ns for clk_core at the slow corner (limit 0.5 ns)
and the worst clock slew at a register at 128 ps at the typical corner
(limit 150 ps).

5.2 Clock structure
-------------------

clk_core enters in the south channel, and its root feeds the free branch and
twelve integrated clock gates (sky130_fd_sc_hd__sdlclkp_4), which stand in
one row at the mouth of that channel with their lower left corners at
y 456.96 um. Each gate's test enable
is ``scan_en``, so every gate passes the clock in shift. The gates are listed
below with the late arrival at their clock pins at the slow corner (run R9).

.. table:: Root clock gates, run R9

   =================================  ===============  ==========  ===============
   Instance                           Branch           x (um)      CLK, slow (ns)
   =================================  ===============  ==========  ===============
   ``u_sample_gate.u_icg``            sample           1,696.94    1.719
   ``u_mf_gate.u_icg``                matched filter   1,688.66    1.750
   ``u_analysis_gate.u_icg``          analysis         1,680.38    1.750
   ``u_store_gate.u_icg``             store            1,707.98    2.154
   ``g_bank_gate[0].u_gate.u_icg``    bank 0           1,602.64    1.771
   ``g_bank_gate[1].u_gate.u_icg``    bank 1           1,610.92    2.447
   ``g_bank_gate[2].u_gate.u_icg``    bank 2           1,625.18    1.984
   ``g_bank_gate[3].u_gate.u_icg``    bank 3           1,633.46    1.764
   ``g_bank_gate[4].u_gate.u_icg``    bank 4           1,641.74    3.010
   ``g_bank_gate[5].u_gate.u_icg``    bank 5           1,652.78    3.229
   ``g_bank_gate[6].u_gate.u_icg``    bank 6           1,661.06    3.458
   ``g_bank_gate[7].u_gate.u_icg``    bank 7           1,669.34    2.549
   =================================  ===============  ==========  ===============

The clk_smp and pclk trees begin with a chain of clkbuf_4 cells that brings
their mean arrival close to the core's, because in shift one clock drives all
three pins (Lanai-RXM Floorplan, section 9). These chains are part of the
functional trees too, which is why clk_smp and pclk have about the core's
insertion delay.

5.3 Scan clock
--------------

In shift mode one tester clock of 50 ns (20 MHz), named ``scan_clk`` in the
constraints, drives ``clk_core``, ``clk_smp`` and ``pclk`` together. The
same trees carry it, so over all 13,569 flops its mean arrival is 5.174 ns
at the slow corner, 2.774 ns at the typical and 1.820 ns at the fast corner
(``make clock-latency`` with the shift constraints),
with the range of clk_core (skew 0.412, 0.213 and 0.139 ns). The clk_smp and
pclk means stand 0.175 and 0.033 ns after the core's at the slow corner. The
shift constraints give the three pins one clock without skew between them.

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
output in R9's routed netlist are listed below, with the worst slack of each
group in the full sign-off run of R9 (setup at the slow corner, hold at the
fast corner, functional mode).

.. table:: Port cells and slack, run R9

   ==============  ==============================================  ==============  =============
   Group           Cell at the pin                                 Setup, slow     Hold, fast
   ==============  ==============================================  ==============  =============
   sample input    buf_1                                           +23.115 ns      +0.061 ns
   stream ready    buf_1                                           +2.059 ns       +0.303 ns
   stream output   buf_1, one buf_2 (``rx_tdata[31]``)             +2.670 ns       +0.357 ns
   APB input       buf_1                                           +14.748 ns      +0.155 ns
   APB output      buf_1                                           +20.238 ns      +0.524 ns
   scan_in         buf_2                                           +4.207 ns       +0.201 ns
   scan_out        buf_2 (chains 0 to 4), inv_1, buf_1, clkbuf_8   +4.360 ns       +0.354 ns
   scan_en         clkinv_8                                        .               .
   scan_mode       buf_6                                           .               .
   resets          buf_1                                           +9.588 ns       .
   clk_core        clkbuf_8                                        .               .
   clk_smp, pclk   clkbuf_4                                        .               .
   ==============  ==============================================  ==============  =============

The outputs are driven by small buffers and were closed into 10 fF, so the
chip should place its receiving register or a buffer close to each output
pin. The tightest port hold is on the sample input, +0.061 ns at the fast
corner in the functional mode and +0.026 ns in shift (``smp_q[0]``), so the
chip's sample data must hold until the clk_smp edge at the block's mean
arrival, as the minimum input delay of 0 ns states.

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
on the routed netlist of run R9 and found no unknown control output. In scan
mode the synchronizers are bypassed and each reset pin reaches its domain's
flops directly.

8. Scan and Test
================

The block has eight scan chains, each within one clock domain, so no chain
needs a lockup latch. Every flop is a scan flop whose scan enable is
``scan_en``. The chains of run R9 are listed below from its chain report.

.. table:: Scan chains, run R9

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
these lengths on the routed netlist of run R9, in R9's ``make signoff``.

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
hides hold misses at the top. The files are listed below.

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
and the supply pins against the met5 straps that cross the die. On R9's
views (run V1, below) all seven items pass: 3,305.10 x 2,075.36 um, 167 of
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
  the timer reads them so: an earlier run of the same check on the same
  views, whose model side kept the block's derates, read clk_core's latest
  rising insertion at the slow corner as 5.184 ns from the model, against
  5.438 ns in the flat block with the derates and 5.179 ns (run V1) without
  them. Both sides are therefore read without derates. The setup, hold and clock-to-output arcs carry the block's 5% OCV
  and the macros' 10%.

The tolerance is 20 ps, under half the 50 ps hold uncertainty, so that a
model error within it cannot use up the chip's hold margin. The largest
difference in each group, model minus flat block, is listed below from run
V1: ``make view-checks`` on the views that ``make views`` wrote from R9's
final database at commit b503ec1. Every group passes at every corner.

.. table:: Timing models against the flat block, run V1 (ps, tolerance 20)

   ==============  =====  =====  ============  =======  ========  =====
   Group           Ports  Timed  Checks        Slow     Typical   Fast
   ==============  =====  =====  ============  =======  ========  =====
   sample inputs   25     25     setup, hold   +1.3     +0.7      +0.1
   APB inputs      47     33     setup, hold   +3.5     +1.8      -2.5
   APB outputs     35     35     output        +10.1    +4.3      -2.0
   stream outputs  35     35     output        +10.3    +6.1      +2.1
   rx_tready       1      1      setup, hold   +1.8     +1.2      +0.6
   scan ports      18     16     all four      +10.1    +6.0      -1.8
   resets          3      3      setup         +0.5     +0.8      +0.4
   clocks          3      3      insertion     +3.1     +1.3      +0.7
   ==============  =====  =====  ============  =======  ========  =====

The untimed ports are the fourteen unloaded APB inputs (section 2) and
``scan_en`` and ``scan_mode``, which the functional constraints hold by case
analysis. The largest differences are on outputs at the slow corner, where
the model's clock-to-output is 10 ps later than the flat block's.
The flat block took about 95 s a corner and each model about 1 s, with the
three corners side by side (98 s in all).

10. Estimates and Open Items
============================

The SRAMs have a typical view only. The following therefore rest on it and
are estimates:

* every timing path into, through or out of a macro, at every corner, with
  10% derate on the macros in place of a corner view,
* the transition at the 28 SRAM address pins that the sign-off run of R9
  lists over the macro's 40 ps at the slow corner (40.03 to 43.43 ps),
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

The sign-off command's own notes, in the release run RL2 (``--release``),
name what its checks leave out:

* DRC takes the SRAMs as black boxes and does not check their interiors,
  and it does not check density; the chip's fill and density check cover
  the block's area,
* LVS takes the SRAMs as black boxes and compares only their edges and pins,
* the equivalence of the routed netlist with the RTL is proved for 40,211 of
  41,315 compare points; the other 1,104 (derotator products among them)
  rest on 20,000 random cycles, and the check compares only with
  ``scan_en`` and ``scan_mode`` at 0, leaving the scan outputs out,
* power and IR drop leave out glitch power, since the activity comes from a
  simulation without cell delays.

11. Release 1.1 Candidate
=========================

The repository's head builds a release 1.1 candidate that changes only the
clock trees (Lanai-RXM Floorplan, section 9). It is not released, because its
clock network takes more power than release 1.0's in the full-analysis
window (51.12 against 47.93 mW at the typical corner), and the figures of
sections 1 to 10 remain those of release 1.0. What would change for the chip
team is listed here, from run R10 (``make signoff SIGNOFF_ARGS=--record`` on
a clean clone of commit e369708) and ``make clock-latency`` on its hand-off
views.

The pins, the abstract, the outline, the supply straps and the port budgets
are unchanged: the budgets still count from each clock's mean arrival at its
registers, which the chip balances to. Only the insertion delays move, and
they are listed below in the terms of section 5.1.

.. table:: Clock insertion delay at register clock pins, release 1.1 candidate, run R10 (ns)

   ========  =======  ======  =====  =====  =====  =====
   Clock     Corner   Sinks   Min    Mean   Max    Skew
   ========  =======  ======  =====  =====  =====  =====
   clk_core  slow     12,944  3.437  3.754  4.277  0.841
   clk_core  typical  12,944  1.873  2.047  2.319  0.446
   clk_core  fast     12,944  1.250  1.370  1.541  0.291
   clk_smp   slow     210     3.459  3.495  3.509  0.049
   clk_smp   typical  210     1.851  1.878  1.886  0.035
   clk_smp   fast     210     1.210  1.233  1.238  0.029
   pclk      slow     415     3.737  3.755  3.783  0.046
   pclk      typical  415     2.005  2.014  2.028  0.023
   pclk      fast     415     1.318  1.323  1.332  0.014
   ========  =======  ======  =====  =====  =====  =====

clk_core's mean arrival falls by 1.42 ns at the slow corner, 0.73 ns at the
typical and 0.45 ns at the fast one, so its spread over the corners narrows
from 3.35 to 2.38 ns. Its skew over all registers grows from 0.41 to
0.84 ns at the slow corner, since each branch's taps carry different loads.
The root gates' clock pins all arrive at 0.43 ns at the slow corner (1.72 to
3.46 ns in release 1.0). In shift the scan clock's mean arrival over all
13,569 flops is 3.750, 2.043 and 1.366 ns at the three corners.
