.. ----------------------------------------------------------------------------
.. floorplan.rst : outline, macros, pins, power grid and scan of rxm
.. ----------------------------------------------------------------------------

==========================
Lanai-RXM Floorplan
==========================

1. Layout
=========

The block is a rectangle 1.6 times as wide as it is tall. Eight 512x32
capture banks stand in two rows along the north and south core edges, and the
logic fills the band between the rows. Data flows through the band from west
to east: the sample input enters on the west edge, the replay merge and the FFT
sit in the centre where the eight banks converge, and the estimator store and
the output stream sit at the east end. The APB port enters on the north edge
and the core clock on the south edge, both through a channel between the two
pairs of banks in each row.

Every size below was derived from the synthesized netlist by the floorplan
script, which finds the macros, gates and pin drivers by query. The outline
was computed from the netlist of the frozen RTL, synthesized with 16
matched-filter taps a cycle, and is now fixed in the flow's settings as a
number of sites and rows. The floorplan stage still reports the size that
the present netlist would give, and the layout check holds the starting
utilization of the frozen outline to 46%.

2. Outline
==========

The core area is the area of the synthesized standard cells plus the macro
area, divided by the starting utilization of 46%. Taps, scan replacement and
repair buffers come on top of it. The core is then cut to a whole number of
rows (2.72 um) and sites (0.46 um) at an aspect of 1.6, and the die adds a
margin of about 10 um on each side for the pins. The values are listed below.

.. table:: Outline

   ===============================  ==================  ==========================================
   Quantity                         Value               Derivation
   ===============================  ==================  ==========================================
   Synthesized cell area            634,760.0 um2       51,769 cells, 13,569 of them registers
   Macro area                       2,467,020.3 um2     8 x 683.10 x 416.54 + 479.78 x 397.50
   Core area                        6,745,789 um2       (cells + macros) / 0.46, rounded to rows
   Core                             3284.86 x 2053.60   7,141 sites by 755 rows
   Aspect                           1.600               width over height
   Starting utilization             45.98%              (cells + macros) / core
   Die                              3305.10 x 2075.36   core + 10.12 um (x) and 10.88 um (y)
   Die area                         6,859,272.3 um2     fixed at RTL freeze
   ===============================  ==================  ==========================================

3. Macros
=========

3.1 Bank rows
-------------

Each bank has its port-0 clock, select, write enable and upper address pins
on its west edge and its port-0 data, mask and lower address pins on its
bottom edge. The tied port-1 pins lie on the east edge and the top edge. The
banks therefore stand in mirrored pairs whose port-0 west edges face an inner
gap, and each row is turned so that the port-0 bottom edges face the band. The
orientations are listed below.

.. table:: Bank orientations

   ======  ===============  ===============  ==============================================
   Row     Western bank     Eastern bank     Port-0 edges
   ======  ===============  ===============  ==============================================
   north   MY (banks 0, 2)  R0 (banks 1, 3)  west edges face the inner gap, bottom edge the band
   south   R180 (4, 6)      MX (5, 7)        west edges face the inner gap, top edge the band
   ======  ===============  ===============  ==============================================

The row is cut across the core as follows. The inner gap of 60 um gives the
ten west-edge nets of two banks and their pin drivers room on met2 and met3.
The outer gaps of 25 um carry the tie-offs of port 1. The centre channel takes
the rest of the core width, and carries the north and south pins and the root
of the core clock. It comes to 383 um with the present netlist, against 160 um
in the first estimate, because the netlist is larger than estimated.

.. table:: Columns of a bank row

   ==================  ===========  ======================================
   Column              Width (um)   Use
   ==================  ===========  ======================================
   Outer gap, west     24.84        port-1 tie-offs, 54 sites
   Bank, western       683.10       mirrored
   Inner gap           59.80        port-0 west-edge pins, 130 sites
   Bank, eastern       683.10
   Centre channel      382.72       pins and clock root, at least 160
   Bank, western       683.10       mirrored
   Inner gap           59.80
   Bank, eastern       683.10
   Outer gap, east     24.84
   ==================  ===========  ======================================

The north row stands a strip of 21.38 um below the core's north edge and the
south row 21.76 um above its south edge. The strips are at least 16 um wide,
so their rows keep taps, and they carry the port-1 pins of the far edges.
Within that range each row takes the position whose top edge lies nearest
0.8 um above a multiple of 6.9 um, an offset at which SRAM edges route clean,
where offsets of 2.5 and 3.6 um have overflowed. Both rows come to 0.7 um. The band between the rows is 1177 um high.

3.2 Store
---------

The store stands at the east end of the band in R0, with its port-0 west edge
facing the estimator logic. It has pins on all four edges, so 30 um is kept
clear around it, and its east edge lies 30.36 um inside the core's east edge.
Its vertical position is the middle of the band, moved by up to eight rows so
that its top edge lies close to the same grid offset (1.22 um).

3.3 Placement of the macros
---------------------------

The macros are found by master name, and each bank's index is read from its
instance name. They are placed on the site and row grid and checked there:
on the manufacturing grid, inside the core and clear of each other. The
positions of the present outline are listed below.

.. table:: Macro positions (lower left and upper right, um)

   ============  ======  ==================  ==================
   Macro         Orient  Lower left          Upper right
   ============  ======  ==================  ==================
   bank 0        MY      34.96, 1626.56      718.06, 2043.10
   bank 1        R0      777.86, 1626.56     1460.96, 2043.10
   bank 2        MY      1851.50, 1626.56    2534.60, 2043.10
   bank 3        R0      2594.40, 1626.56    3277.50, 2043.10
   bank 4        R180    34.96, 32.64        718.06, 449.18
   bank 5        MX      777.86, 32.64       1460.96, 449.18
   bank 6        R180    1851.50, 32.64      2534.60, 449.18
   bank 7        MX      2594.40, 32.64      3277.50, 449.18
   store         R0      2792.20, 859.52     3271.98, 1257.02
   ============  ======  ==================  ==================

4. Keep-outs, Regions and Fixed Cells
=====================================

Rows are cut 2 um around every macro, which is the halo. Soft placement
blockages cover each outer gap, inner gap and centre channel beside the bank
rows, both far-edge strips and the 30 um ring around the store. They keep the
placer's logic out of these spaces, where it would crowd the mouths of the
channels, and still let repair buffers in.

Each capture bank's registers stay in a region 90 um deep along its macro's
band-side edge, so that they lie within 100 um of the macro's pins and the
half-cycle read keeps its margin. Other logic may share these regions.

The twelve root clock gates are placed in one row at the mouth of the south
channel, where the core clock enters, and the gate enable registers are held
in a region of 160 by 60 um around them. Each of the 88 switching address
pins of the macros is driven by its own clkinv_8, which is placed against its
pin outside the halo, with a buf_8 in the next row behind it. Neither is
moved or resized. The macro's Liberty gives these pins a 40 ps limit between
10 and 90% of the swing, which is 30 ps in the kit's 20 to 80% terms, and
clkinv_8 reaches that at the slow corner only into about 8.5 fF with an input
under about 50 ps. The buf_8 gives the inverter an input of about 80 ps, where
a register over a long wire gave up to 630 ps (run R8). Each of the 36 mask
pins is constant and is driven by a tie cell of its own in the inverter's
place, so it does not switch (run M1: 41 ps at the slow corner from an
inverter with a tied input). The gates, drivers, buffers and tie cells are
placed before global placement.

5. Pins
=======

Pins are on met3 on the west and east edges and on met2 on the north and south
edges, grouped by interface in the order listed below. West and east pins stay
in the band, at least 30 um from the bank rows, and east pins also keep below
the store. North and south pins stay in the centre channel, 30 um from its
banks.

.. table:: Pins by edge

   ======  =====  ======  =========================================================
   Edge    Pins   Layer   Ports, in order along the edge
   ======  =====  ======  =========================================================
   west    27     met3    clk_smp, rst_smp_n, smp_valid, smp_i, smp_q
   east    36     met3    rx_tready, rx_tvalid, rx_tlast, rx_tdata, rx_detect
   north   84     met2    pclk, presetn, apb_psel, apb_penable, apb_pwrite,
                          apb_paddr, apb_pwdata, apb_prdata, apb_pready,
                          apb_pslverr, apb_irq
   south   20     met2    scan_in, scan_en, scan_mode, rst_core_n, clk_core,
                          scan_out
   ======  =====  ======  =========================================================

Every switching port except the clocks has its own buffer, fixed on the core
edge beside its pin before global placement, so that no wire from a pin runs
far to a gate. The scan ports get theirs when the chains are stitched. When
the placer was left to place these buffers, ten APB input nets ran over 1 mm
of met4 from the north pins into the band and broke the antenna rule (run
R2).

6. Power Grid
=============

Cells use VPWR and VGND, and the macros' vccd1 and vssd1 are joined to the
same nets. Signals route on met1 to met4, and met5 carries power only. The
grid is made of the layers below.

.. table:: Power grid

   =====  ==========  ==========  ==============================================
   Layer  Width (um)  Pitch (um)  Use
   =====  ==========  ==========  ==============================================
   met1   0.48        2.72        rails along the cell rows
   met4   1.60        54.28       straps over the rows, 6% of met4 for both nets
   met5   3.20        40.80       straps across the whole block, the supply pins
   =====  ==========  ==========  ==============================================

The SRAMs' supply pins are rings with vertical met4 sides. Every met5 strap
that crosses a macro is joined by vias to both sides of its ring, so each bank
is fed by about ten straps of each net. The met5 straps run from the die's
west edge to its east edge and are the block's supply pins. The chip feeds
them at both ends, where the drop analysis takes its sources.

With 150 mW in the block at 1.8 V and the current spread evenly over the 50
straps of a net, a 3305 um strap of 1,033 squares at 0.0285 ohm a square
drops about 6 mV at its middle when fed at both ends, or 0.35% of the supply.
This is a hand estimate against the limit of 3%, and the sign-off run measures
the drop with the macro powers of the specification. Both nets pass the
connectivity check of the grid, and the flow stops if a supply pin of any cell
or macro is left unconnected.

7. Scan
=======

After the floorplan, every flop is swapped for its scan twin (dfxtp to sdfxtp,
dfrtp to sdfrtp, dfstp to sdfstp, edfxtp to sedfxtp). Until the chains are
stitched, each scan input takes its own flop's output and each scan enable
takes scan_en, so placement sees the final loads. The clock gates already are
the scan-enabled gate.

After the first global placement, each flop's clock is traced back through
buffers and gates to its clock port, and the chains are stitched by location.
The clk_core flops are cut west to east into six columns of equal count, and
each column is ordered up and down in eight strips, so both ends of a chain
lie near the south edge where its ports are. No chain crosses a domain, and a
chain whose last flop is a synchronizer's first stage (data from another
domain, a port or a constant) ends on another flop instead. The chains of the
present netlist are listed below.

.. table:: Scan chains

   =====  ========  ======  ==========================
   Chain  Clock     Flops   Ports
   =====  ========  ======  ==========================
   0-5    clk_core  2,158   scan_in[0-5], scan_out[0-5]
   6      clk_smp   210     scan_in[6], scan_out[6]
   7      pclk      415     scan_in[7], scan_out[7]
   =====  ========  ======  ==========================

After stitching, each scan port gets a buffer beside its pin, the new nets
are placed again and scan_en gets its buffer tree from the electrical repair.
A gate-level simulation of the routed netlist shifts a pseudo-random sequence
through all eight chains and checks each chain's length at its output
(``tb/gates``).

8. Placement
============

Global placement is timing-driven and routability-driven, with the
capacity that the router holds back on each layer, at a target density of
0.36. The band averages about 22% cell density, and at 0.55 the placer packed
the detector and FFT adder blocks to 53% and the global route overflowed, so
the target caps local density (runs G1 to G4). The placer swells cells where
its routing estimate is congested until the demand is 85% of the held-back
capacity. With a target of 0.40 and the whole capacity as its aim, the
matched filter's window and the STF detector's adders overflowed by one track
on up to 18 gcell edges once the clock trees and repairs had added their
cells (runs R8 and O1 to O5). Electrical repair then fixes
slew, capacitance and fanout with the approved cells only. Each constant input
gets its own tie cell, and tie cells keep one site free on each side. Detailed
placement follows the stitching, and the global-route stage checks the result
on met1 to met4.

Timing is reported after each placement at the slow corner (ss, 100 C,
1.60 V) with the derates and uncertainties of the functional constraints and
ideal clocks. The macros have a typical view only, so paths through them are
estimates. The figures of run G4 are listed below.

.. table:: Placement figures

   ===================================  ===========
   Figure                               Value
   ===================================  ===========
   Utilization with taps, scan, repair  49.3%
   Worst setup slack, placed            +0.437 ns
   Worst setup slack, global routes     +0.311 ns
   Worst setup slack, clk_smp           +22.4 ns
   Worst setup slack, pclk              +15.2 ns
   Total negative slack                 0
   Global route overflow                1 track
   ===================================  ===========

A layout check holds the placed design and these settings to the targets of
this section: starting utilization, aspect, macro orientations and pairs,
store position, halos and blockages, bank registers, pin edges and layers,
routing layers, scan replacement, chains and their domains.

9. Clock Trees
==============

9.1 Root and trunks
-------------------

clk_core enters in the south channel. A clkinv_8 beside the pin and another
in the gate row carry it to the row, where the root net drives only the
twelve root gates (sdlclkp_4) and a clkbuf_4 that heads the free branch, so
that the net ahead of the gates spans about 120 um and every gate's clock
pin sees the same arrival. The gate row stays at the mouth of the channel:
the longest route from the pin to the band's far corners is about the same
from any point on that line, and the south banks' branches would otherwise
run back down.

Each branch, the free one included, continues from its gate on a trunk of
inverters built by ``flow/clock_trunk.tcl`` ahead of the tree builder. The
script finds the gates and the sinks by query. It cuts a branch's sinks in
two across the longer side of their extent, level by level, until a part
holds at most 128 sinks and the parts average at most 0.4 mm2. Each cut is
placed where the costlier part is cheapest, a part costing its sink count
over 128 or its half-perimeter over 600 um, so dense logic is cut near the
median and sparse sinks at their gaps. Every limb of one level gets the
inverter count of the longest limb of that level at up to 420 um a stage,
and the run from the gate to the first cut gets one more where needed, so
that every path from the pin passes the same even count of inverters and
the duty cycle on which the half-cycle SRAM reads depend is kept. A stage of
200 um or more is a clkinv_8, a shorter one a clkinv_4, and the run into a
tap ends in a clkinv_8 on the tap's point.

The script also places the leaves. A tap's sinks are cut the same way until
each cluster holds at most 16 sinks within 120 um of half-perimeter, and each
cluster gets a clkinv_4 at its centroid, or a clkinv_2 where it holds four
sinks or fewer. The leaf inverts, and counts in the even count. A tap with
more than ten leaves, or whose sinks spread over more than 900 um, gets two
drivers on the run's last stage, one for each half of its sinks, so that no
driver carries more than about ten leaf inputs (10.2 fF each). The trunk's
cells are fixed on the free sites nearest their points, moved clear of the
macros' halos, and kept from repair; the leaves are placed the same way and
left to repair. The tree builder grows only the clk_smp and pclk trees, with
its wire estimate on met4, the trunk's layer. The leaf cell was chosen for
power as well as slew: a clkinv_4 costs about a clkbuf_4's energy a cycle
and drives 0.06 pF in 122 ps against 187 ps at the typical corner, and the
builder's own leaf trees under the taps had taken 3.2 mW more than release
1.0's tree (runs R10, E1, E2 and T7 in the record of the trunk runs).

A branch with fewer sinks has fewer trunk levels and arrives earlier, so the
clock-tree stage then adds clkbuf_4 cells at the head of each branch until
its mean arrival is within 0.12 ns of the latest branch's. The clk_smp and
pclk trees keep their chains of clkbuf_4 at the root, sized in the same
stage to within 0.3 ns of the core's mean arrival, because in shift one
tester clock drives all three pins and the port budgets count from the mean
over every register.

The project's clock report (``make clock-report``) gives each branch's
insertion delay and skew at the slow and fast corners with parasitics
estimated from the placement. It fails when a branch's mean arrival is more
than 0.25 ns (2% of the core period) from its clock's, when clk_core's mean
at the slow corner is over 4.0 ns or clk_smp's or pclk's over the core's
plus 0.3 ns, and when any sink lies behind an odd count of inverters. Each
of the three is seen to fail on a bad tree (``make clock-report-case``).
It also gives the worst transition at each branch's clock pins, and at the
typical corner (``CLOCK_CORNERS=typical``) the count of clock pins over the
sign-off command's 150 ps, flip-flops and SRAM macros apart, as a figure for
judging a tree plan after the tree stage; ``CLOCK_SPEF`` reads an extraction
of the final database in place of the placement estimate. The figures of
run R11's final database are listed below.

.. table:: Clock branches, run R11, slow corner, placement parasitics

   ============================  =====  ============  ============  ================
   Branch                        Sinks  Mean (ns)     Skew (ns)     Offset (ns)
   ============================  =====  ============  ============  ================
   clk_core free                 205    3.522         0.289         -0.026
   clk_core analysis gate        7357   3.483         0.570         -0.065
   clk_core matched-filter gate  3135   3.599         0.458         +0.051
   clk_core sample gate          1637   3.713         0.448         +0.165
   clk_core store gate           124    3.539         0.274         -0.010
   clk_core bank gates, each     63     3.54 to 3.70  0.19 to 0.43  -0.007 to +0.152
   clk_core, all sinks           12962  3.548         0.774
   clk_smp                       210    3.293         0.016
   pclk                          415    3.313         0.017
   ============================  =====  ============  ============  ================

At the fast corner the core's mean arrival is 1.409 ns and its skew
0.324 ns, with every branch within 0.043 ns of the mean. The extracted
figures of the block are in the Lanai-RXM Integration Notes, section 5, and
the trunk plans that led here in the record of runs T1 to T7, E1 and E2
(Runs of rxm).

9.2 Insertion floor
-------------------

The insertion delay of clk_core cannot fall below that of the route from the
pin to the farthest sink. That route runs 0.46 mm north to the gate row, then
1.6 mm along the band and 1.17 mm across it. Its floor is computed stage by
stage from the NLDM tables of the slow Liberty (ss, 1.60 V, 100 C) and the
platform's capacitance and resistance per um. Delays and output slews are
interpolated bilinearly in each table, and every stage takes the output slew
of the stage before it. A cell, pin or table that is missing, or a value
outside a table's index, stops the script. Each wire is treated as a uniform
line into the pins at its far end, and its Elmore delay is added to the stage
that drives it.

The path begins at the clkbuf_8 that the constraints place at the port. As in
the timer, only what the port's load adds to its delay is counted, and the
constraints give it no input transition, so its input slew is clamped to the
table's first index (0.01 ns). A clkinv_8 pair brings the clock to the gate
row, where the second inverter drives 150 um of root net into the twelve root
gates (sdlclkp_4) and the clkbuf_8 at the head of the free branch. The gate
drives its first trunk inverter 50 um away. The trunk is eight clkinv_8 stages
of 346 um. Seven stages of 400 um would put nine inverters on the path, so the
count is rounded up to eight to keep the duty cycle. The leaves are two
clkbuf_8 levels. The first drives four second-level buffers over 100 um, and
each of these drives 24 clock pins over 100 um, the upper end of a cluster.
The clock pins are those of sdfxtp_1 (1.716 fF), which most registers become
at scan replacement. The pin of dfxtp_1 differs by 0.002 fF.

Registers capture on the rising edge, and the timing sense of each arc then
fixes the edge of every stage, so no edge had to be chosen. A falling edge at
the sinks arrives earlier (2.824 ns against 2.897 ns on met4).

The stages of the path are listed below. Wire is taken at the met4
capacitance of 0.148 fF/um. Horizontal runs go on met3 (0.215 fF/um) in this
flow, so the last two columns repeat the load and delay with every wire on
met3. Both layers have 0.157 ohm/um.

.. table:: Insertion floor of clk_core by stage, slow corner

   ============  =========  ====  =======  =======  =========  =========  =======  =========
   Stage         Cell       Edge  Wire     Load     Slew in    Delay      Load     Delay
                                  (um)     (fF)     (ns)       (ns)       met3     met3 (ns)
   ============  =========  ====  =======  =======  =========  =========  =======  =========
   Port driver   clkbuf_8   rise  10       23.1     0.000      0.059      23.8     0.061
   Pin pair 1    clkinv_8   fall  230      53.2     0.094      0.140      68.5     0.161
   Pin pair 2    clkinv_8   rise  380      111.1    0.110      0.209      136.5    0.252
   Root gate     sdlclkp_4  rise  50       29.0     0.197      0.432      32.4     0.458
   Trunk 1       clkinv_8   fall  346      70.4     0.173      0.199      93.5     0.236
   Trunk 2       clkinv_8   rise  346      72.9     0.146      0.180      96.1     0.227
   Trunk 3       clkinv_8   fall  346      70.4     0.140      0.184      93.5     0.232
   Trunk 4       clkinv_8   rise  346      72.9     0.143      0.179      96.1     0.226
   Trunk 5       clkinv_8   fall  346      70.4     0.140      0.184      93.5     0.232
   Trunk 6       clkinv_8   rise  346      72.9     0.143      0.179      96.1     0.226
   Trunk 7       clkinv_8   fall  346      70.4     0.140      0.184      93.5     0.232
   Trunk 8       clkinv_8   rise  346      55.4     0.143      0.158      78.6     0.205
   Leaf 1        clkbuf_8   rise  100      31.4     0.112      0.282      38.1     0.313
   Leaf 2        clkbuf_8   rise  100      56.0     0.113      0.328      62.7     0.348
   ============  =========  ====  =======  =======  =========  =========  =======  =========

The table was printed by the command below, from a checkout with the PDK and
the flow's platform files installed.

.. code-block:: sh

   python3 scripts/clock_floor.py \
       $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
       $FLOW_HOME/platforms/sky130hd/setRC.tcl

The sums by part are compared below with the floor of the Lanai-RXM Receiver
Block Architecture, section 12.

.. table:: Insertion floor of clk_core by part, slow corner

   ==============================  ==========  ==========  ==========
   Part                            Plan (ns)   met4 (ns)   met3 (ns)
   ==============================  ==========  ==========  ==========
   Port driver                     not given   0.059       0.061
   Pin to gate row                 0.40        0.349       0.413
   Root gate                       0.44        0.432       0.458
   Trunk                           1.40        1.447       1.817
   Leaves                          0.72        0.610       0.661
   Floor                           2.96        2.897       3.409
   Floor with the 5% late derate   3.11        3.042       3.580
   ==============================  ==========  ==========  ==========

On met4 the floor is 0.06 ns below the plan's (0.07 ns with the derate), but
the parts differ more than the sum. The trunk is 0.05 ns longer, because the
even count adds an eighth stage. Each stage is shorter than the plan's 400 um,
drives 70 to 73 fF rather than 80 fF and sees a 0.14 ns slew rather than
0.16 ns, so it takes 0.16 to 0.20 ns. The leaves are 0.11 ns shorter, because
the first level drives only 31 fF and takes 0.28 ns, and the second takes
0.33 ns, against 0.36 ns a level in the plan. The pin pair is 0.05 ns shorter,
the port driver adds 0.06 ns that the plan leaves out, and the root gate
agrees within 0.01 ns.

With every wire on met3 the floor is 3.41 ns, or 3.58 ns with the derate, and
the largest slew (0.239 ns on the root net) exceeds the tree builder's aim of
0.2 ns. The routed tree will lie between the two columns. The 4.0 ns target
leaves 0.96 ns over the met4 floor and 0.42 ns over the met3 floor for the
balancing delay, the loads of taps along the trunk and coupling, none of
which the floor includes.

The same path with a trunk of seven clkbuf_8 stages of 396 um (the pin pair
then keeps the count even) was computed with ``--trunk-cell clkbuf_8``. Each
stage takes 0.38 ns into 63 fF at a 0.19 ns slew, as the Lanai-RXM
Architecture Review (item K1) found. That floor is 4.02 ns on met4 and
4.70 ns on met3, or 4.22 ns and 4.94 ns with the derate. The review's figure
of about 4.8 ns derated lies between them, and both miss the 4.0 ns target,
so only the inverter trunk can reach it.

The table lookups were checked once against the static timer on a netlist of
the same path with the same lumped loads and the constraints' driving cell.
The timer gave 2.872 ns at the sink, and the script gave 2.870 ns with the
wire resistance set to zero. That netlist is not kept.

Each run's extracted insertion is compared with the floor below.

.. table:: clk_core mean insertion against the floor, slow corner, derated

   =========  ==========  ==========================================
   Run        Mean (ns)   Over the met4 floor of 3.04 ns
   =========  ==========  ==========================================
   R9         5.171       2.13 ns (a tree ahead of the gates)
   T4         3.662       0.62 ns (taps of 128 sinks)
   R10        3.754       0.71 ns (taps' leaf trees, head buffers)
   R11        3.438       0.40 ns (leaf inverters of the trunk's own)
   =========  ==========  ==========================================

10. Timing Repair, Routing and Fill
===================================

From the clock tree on, repair sees four scenes: the functional and the
shift constraints, each at the slow and the fast corner. In the flow's shift
mode ``scan_en`` is left free, so that the timer computes slew on its buffer
tree (under case analysis in both modes, repair had sized that tree down to
2.4 ns of slew in run R7). Its paths there keep no hold check, because the
tester changes ``scan_en`` only with the clock stopped between shift and
capture. This constraint is the flow's alone (``flow/scan_enable.sdc``).
Sign-off holds ``scan_en`` at 0 or 1 by case analysis in each mode. Hold repair keeps 0.1 ns in hand at the tree and
after global routing, and adds buffers only from the approved list.

Routing uses met1 to met4, with the capacity held back that section 8
gives. The routing stage stops when its global route leaves any gcell edge
over that capacity, so that the detailed router never takes the held-back
tracks. Antennas are repaired with diodes on the global routes (margin 30%)
and once more on the detailed routes (margin 40%). The flow reads the
platform's LEFs, as sign-off does. With the kit's cell LEF, which gives the
diode a gate area, both the router and OpenROAD read antenna ratios low and
eight met4 nets failed at sign-off (runs R3 and R4). The routing, ECO and
finishing stages read the constraints with the tree's latencies, as the
clock-tree stage does (the routing stage of R8 repaired with ideal clocks).

The ECO stage (``flow/eco.tcl``, ``make eco``) takes the routed database. It
extracts the routes with the kit's maximum rules and reads setup and hold in
the four scenes, the slew, load and fanout violators, and the pins that
OpenROAD's antenna check of the routed DEF still names. Where setup slack is
under 0, hold slack under 0.05 ns or any limit is broken, the router repairs
on its extraction with the approved cells and routes what it changed. Each
listed antenna pin gets two diodes beside it and its net is routed again.
The stage writes its survey before and after, or that it had nothing to
repair, to ``reports/9_eco_summary.txt``, and stops if setup or hold is still
missed.

The placer keeps the synthesized netlist's inverters and logic as synthesis
made them; the setting is stored in the database and holds for every later
repair. Without it, timing-driven placement took out 580 synthesized cells,
most of them inverters and buffers, and built their polarity again from
repair inverters (release 1.2).

After setup repair at the tree, the clock-tree stage takes out the repair
trees that the tree shows to be needless (``flow/repeaters.tcl``). A tree is
a net driven by a cell that repair did not add, with the repair buffers and
inverters hung on it; taking it out joins its loads of even inversion to the
root net and keeps one of its inverters for the loads of odd inversion. Each
round takes all trees still in question out on trial, runs electrical repair
with the flow's margins, and puts back every tree whose nets that repair
buffers with as many cells as the tree had, or whose root then keeps less
than 0.1 ns of setup slack or misses hold in any of the four scenes. Trees
ahead of a macro pin's predriver, whose input slew sets the pin's, and trees
with a port net inside are held. Electrical repair and hold repair then run
on the result; setup repair does not run again at this stage, because it
aims 1 to 1.5% of the period past its margin for the wires to come and
buffered again what the margin had let out (run U7). The classification of
release 1.2's repair cells that led to this, and runs U1 to U9, are in the
Runs of rxm (``runs/repair_classes.rst``).

The cells that the layout steps add to the synthesized netlist are listed
below for the routed blocks of release 1.2 (run R12, the layout of R11) and
release 1.3 (run R13), by the names that each step gives them
(``scripts/cell_kinds.py``). Taps and fill are left out, the nine macros are
counted. ``make repair-count`` counts the repair buffers and inverters by
their connections instead (Lanai-RXM Specification, section 4.8): 11,078 in
R12 and 5,243 in R13, against a bound of 5,500.

.. table:: Cells from synthesis to the routed block, runs R12 and R13

   ==============================  ======  ======  ==================================================
   Kind                            R12     R13     Cause
   ==============================  ======  ======  ==================================================
   Synthesized                     51,769  51,769  the flat netlist, 13,569 registers
   Timing repair buffers           10,436  2,621   setup repair in placement and after the tree
   Electrical repair               362     2,625   slew, load and fanout limits
   Logic rebuilt by timing repair  1,271   0       cones written anew
   Clock trees and trunks          1,702   1,683   trunks, taps, leaves, balance buffers, 12,962
                                                   register sinks, gates and macros
   Scan-enable tree                1,288   1,351   13,569 scan flops and 12 clock gates
   Hold buffers                    507     573     hold repair with the tree's latencies
   Antenna diodes and repeaters    266     300     antenna repair on global and detailed routes
   Tie cells                       180     180     one for each constant input and mask pin
   Port and scan port buffers      148     148     one buffer at each port
   Macro pin buffers               88      88      a buf_8 behind each address pin inverter
   Shift delay chains              14      16      clk_smp and pclk roots in scan shift
   Other                           3       3       synchronizer flops renamed by scan
   Synthesized cells removed       -1,543  -435    buffers taken out, cones rebuilt, mask inverters
   Routed                          66,491  60,922  standard cells and 9 macros
   ==============================  ======  ======  ==================================================

In R13 the electrical repair's buffers are most of what stays: the trees
taken out after the tree leave nets that electrical repair buffers again on
the real placement, with fewer cells than the placer had used.

The finishing stage fills the rows with fill cells. Tie cells and and2_0
cells keep one free site on each side at every legalization, because either
one beside some cells breaks the implant spacing rule npc.2 (run R2).
