.. ----------------------------------------------------------------------------
.. closure_r9.rst : runs M1, O1 to O5, K1 to K3 and R9
.. ----------------------------------------------------------------------------

==============================================
Runs M1, O1 to O5, K1 to K3 and R9: Closure
==============================================

1. Purpose
==========

Run R8 signed off with three items open: the 124 SRAM address and mask pins
stood under the design's 0.75 ns transition limit instead of the macro's 40
ps, the global route overflowed the held-back capacity on 15 gcell edges at
placement and 18 in the routing stage, and the placed cell count stood 72%
above the first estimate. These runs take each item to its cause. R9 is the
run of record that follows from a clean checkout. Every experiment ran in a
folder of its own from the same synthesized netlist (51,769 cells).

2. SRAM Address and Mask Pins
=============================

2.1 Measurement of R8
---------------------

``make macro-pins`` reports the transition, load and driver of each pin from
the hand-off netlist and each corner's extraction. On R8 the inverters stood
against their pins, but their inputs came from registers up to several
hundred microns away, or for the mask pins from one shared tie cell through
a buffer tree.

.. table:: Pins over 40 ps, run R8

   ======  ==========  ==========================  ============================
   Corner  Pins over   Worst pin transition (ps)   Worst inverter input (ps)
   ======  ==========  ==========================  ============================
   ss      121 of 124  155.2 (bank 4 wmask0[2])    632 (buf_4 of the shared tie)
   tt      120 of 124  89.2                        398
   ff      108 of 124  65.0                        290
   ======  ==========  ==========================  ============================

The kit's cells state transitions between 20 and 80% of the swing, the
macro's Liberty between 10 and 90%. The timer converts, so 40 ps at the pin is
30 ps in the kit's tables. At the slow corner clkinv_8, the strongest approved
inverter, reaches 30 ps only with an input under about 50 ps and a load under
about 8.5 fF. A pin with its access wire is 7.9 to 9.7 fF. The plan's figure
of 10 to 15 fF did not allow for the conversion.

2.2 Run M1
----------

Each inverter got a buf_8 behind it, placed in the next row and kept from
resizing, and each inverter with a constant input got a tie cell of its own
behind it. The figures come from M1's hand-off views.

.. table:: Pins over 40 ps, run M1

   ======  ==========  =====================================
   Corner  Pins over   Worst pin transition (ps)
   ======  ==========  =====================================
   ss      57 of 124   44.3 (store addr1[7], input 80 ps)
   tt      0 of 124    28.4
   ff      0 of 124    21.5
   ======  ==========  =====================================

The 12 mask pins among the 57 read 40.5 to 41.4 ps with an input of 1 ps
from their tie cell, at 8.9 to 9.3 fF. An inverter cannot meet the limit
there at the slow corner, however sharp its input. The address pins read
40.5 to 44.3 ps with the buf_8's 77 to 82 ps at the inverter's input.

2.3 Run R9
----------

A mask pin is constant, so in R9 it is driven by a tie cell of its own in the
inverter's place. A tie cell's output does not switch, and the timer reads
0.8 ps at these pins. The address pins keep the buf_8 and the inverter of
M1. The flow's extraction (``make macro-pins`` on R9's views) gives the
figures below.

.. table:: Pins over 40 ps, run R9, flow extraction

   ======  ==========  ===========================================
   Corner  Pins over   Worst pin transition (ps)
   ======  ==========  ===========================================
   ss      35 of 124   43.9 (store addr1[7], 9.63 fF, input 78 ps)
   tt      0 of 124    28.2
   ff      0 of 124    21.3
   ======  ==========  ===========================================

The sign-off command's own extraction finds 28 address pins over 40 ps at
the slow corner, from 40.03 to 43.43 ps, and none at the typical (28.1 ps
worst) or fast (21.2 ps) corner. They are the two lowest address bits of
every bank, five higher bits of banks 0, 4 and 6, and seven address pins of
the store. Their inverters see inputs of 77 to 83 ps from the buf_8 and
loads of 7.4 to 9.6 fF with the access wires. These 28 pins alone stay listed
under ``[[timing.macro_pin]]``, with the figure and its cause in the reason.
An inverting stage ahead of the inverter instead of the buf_8 would give its
input about 50 ps, worth about 1.5 ps at the pin, but would turn the
register's value over, which the frozen RTL does not allow.

3. Global-Route Overflow
========================

3.1 Cause
---------

In R8 the 15 edges of the placement's global route (8 on met1, 6 on met3, 1
on met4) lay at x 455 to 483 um, y 1,110 to 1,214 um, and one pair at x
1,207 um. The nets through the first group are the matched filter's window
(``u_ltf_timing.window_sum`` and ``window_diff``), whose 64 entries feed 16
taps a cycle through wide selects. Each edge was one track over the
held-back capacity with raw tracks free. The router stopped after six extra
rounds in every run, and more rounds (``-congestion_iterations 50``) ended at
the same count. The placer swells cells in congested places until the demand
reaches the whole held-back capacity, and the clock trees and the repairs
then add about 2,000 cells into the same places.

3.2 Runs
--------

Each run changed one setting of global placement, both in the first
placement and in the incremental one after scan stitching, except O1.

.. table:: Overflow runs

   ===  =======================================  ==========  =============  ============
   Run  Change against R8                        Placement   Routing stage  WNS at tree
   ===  =======================================  ==========  =============  ============
   R8   density 0.40, aim 100%                   15          18             +0.329
   O1   aim 85%, first placement only            2           7              +0.322
   O2   aim 85%                                  0           2              +0.328
   O3   aim 80%                                  2           1              .
   O4   aim 80%, density 0.36                    0           0              +0.354
   O5   aim 85%, density 0.36                    0           0              +0.389
   O6   O5 on the final netlist                  0           2              .
   O7   O6, route not timing-driven              .           0              .
   ===  =======================================  ==========  =============  ============

The overflow counts are gcell edges over the held-back capacity. WNS is the
clock-tree stage's setup slack with placement parasitics. O5's settings are
taken.

3.3 Runs O6 and O7
------------------

O6 is the layout of the final netlist (with the crossing constraint of the
clock review) at O5's settings. Its placement check had no overflow, but
the routing stage's global route left 2 edges over, at x 1,076 to 1,090 um,
y 1,111 to 1,118 um, among the STF detector's adders. Three variants of O6
left it over as well. One site of padding around every full adder in global
placement alone left 1 edge, and at every legalization 6 (3 with an aim of
80%). A density target of 0.34 left 1. Padding the 87 cells within two
gcells of each edge and legalizing them again left the same edge one track
over in three rounds, because the 15 nets through it pass by and have no
pin there.

The router holds the most critical tenth of the nets to their shortest
routes by default. O7 routed O6's clock-tree database without that
(``-critical_nets_percentage 0``) and had no overflow. Both global routes of
the flow are now routed so, and the routing stage stops on any overflow,
where it left the overflow to the detailed router before.

4. Cell Count
=============

4.1 Kinds
---------

``scripts/cell_kinds.py`` counts the cells of a layout netlist that
synthesis did not make, by the names that the layout steps give them. The
table below is R8's routed netlist. Taps and fill are left out and the nine
macros are counted.

.. table:: Cells from synthesis to the routed block, run R8

   ==============================  ======  ==============================================
   Kind                            Cells   Cause
   ==============================  ======  ==============================================
   Synthesized                     51,769
   Timing repair buffers           10,411  setup repair in placement and after the tree
   Scan-enable tree                1,249   13,569 scan flops and 12 clock gates
   Clock trees                     1,285   12,962 register sinks and the macros
   Logic rebuilt by timing repair  1,116   cones written anew
   Electrical repair               435     slew, load and fanout limits
   Antenna diodes and repeaters    260     antenna repair
   Tie cells                       144     one tie cell for each constant input
   Port and scan port buffers      148     one buffer at each port
   Hold buffers                    107     hold repair
   Shift delay chains              27      clk_smp and pclk roots in scan shift
   Synthesized cells removed       -1,472  buffers taken out, cells rebuilt
   Routed                          65,482  (65,473 standard cells)
   ==============================  ======  ==============================================

The timing repair buffers are the only kind far beyond a count that its cause
fixes. Of them, 5,016 stand alone on a net and 2,477 in groups of two or
three, which is the pattern of repair that isolates non-critical loads and
splits long wires. The placer's timing-driven mode buffers and sizes twice
during placement (9.1% of cell area in R8), and the scan stitching's
incremental placement does it again.

4.2 Runs
--------

.. table:: Cell-count runs

   ===  ============================================  ===============  ===========  ============
   Run  Change                                        Routed cells     Overflow     WNS at tree
   ===  ============================================  ===============  ===========  ============
   K1   no repair inside timing-driven placement      62,163 (-3,027)  191 / 196    +0.376
   K2   placement gives spare slack for area (O2)     12,102 buffers   4 / .        .
   K3   K1 with the placement aim of O2               .                53 / .       .
   ===  ============================================  ===============  ===========  ============

Overflow is given for the placement check and the routing stage. In K1 setup
repair after the tree added 4,859 buffers and sized 15,024 cells up, so most
of the placer's buffers came back later. The placement without the placer's
repair packed the matched filter's window and overflowed on 191 edges. K2
left the placer's buffer count where it was (12,102 at detailed placement
against 11,883 in O2). K3 still overflowed on 53 edges. None of the three
both lowers the count and routes, so the count stands. The planned size in
the specification is the measured one, with these kinds.

5. Findings Besides the Three Items
===================================

The routing stage read the clock-tree database and the constraints without
marking the clocks as propagated, so the global-route repair and the router's
repair on extracted routes timed R8 with ideal clocks. On R8's clock-tree
database the flow read a worst hold slack of +0.166 ns with ideal clocks and
+0.101 ns with the tree's latencies. The routing, ECO and finishing stages
now read the constraints after the tree as the clock-tree stage does.

The router's repair on extracted routes moved from the routing stage into an
ECO stage of its own (``flow/eco.tcl``, ``make eco``), which also places the
diodes for OpenROAD's antenna list and reports when it had nothing to do.

6. Run R9
=========

R9 is the layout of commit ``45f5ceb``, built from a clean clone by ``make
signoff SIGNOFF_ARGS=--record``. The GDS took 8 minutes, and the sign-off
run gave SIGNOFF PASS (29 passed; frozen, rebuilt, levels, faults and record
not applicable), with the figures written to ``runs/signoff.csv``
(``runs/excerpts/r9_signoff.txt``). The same layout built in the working
folder gave a DEF of the same checksum. The placement's global-route check
and the routing stage's global route had no overflow, and the ECO stage
found nothing to repair.

.. code-block:: text

   routed block                       before        after
   worst setup slack ns                0.709        0.709
   worst hold slack ns                 0.057        0.057
   slew violations                         0            0
   load violations                         0            0
   fanout violations                       0            0
   listed antenna pins                     0
   router markers                          0
   nothing to repair: every check met its margin on the routed block

The sign-off figures against R8 are listed below.

.. table:: R8 and R9

   ===================================  =============  =============
   Figure                               R8             R9
   ===================================  =============  =============
   Setup slack, functional, ss          +0.598 ns      +0.876 ns
   Setup slack, shift, ss               +5.60 ns       +6.21 ns
   Hold slack, worst (shift, ff)        +0.065 ns      +0.026 ns
   Clock latency (slowest clock mean)   4.54 ns        5.05 ns
   Clock skew, port-register skew       0.32, 0.16 ns  0.32, 0.16 ns
   Clock-pin slew, typical              126 ps         128 ps
   Placed standard cells                65,473         66,155
   Cell area                            826,722 um2    821,333 um2
   Hold buffers (share of cell area)    107 (0.05%)    708 (0.40%)
   Global-route overflow, place, route  15, 18         0, 0
   Macro pins listed                    124            28
   Power on the workload, typical       89.8 mW        90.1 mW
   Static IR drop, VPWR, VGND           0.21%, 0.17%   0.21%, 0.17%
   DRC markers, LVS                     0, clean       0, clean
   ===================================  =============  =============

The routing stage now repairs hold with the tree's latencies, which R8's
did not, and it added 708 hold buffers where R8 had 107. The worst hold
slack is the sample input ``smp_q[0]`` into a FIFO entry in shift mode at the
fast corner, where the port budget counts from the mean arrival of the one
scan clock.

6.1 Worst paths
---------------

The worst paths of R9's sign-off run are listed below with their class
(``runs/excerpts/r9_worst_paths.txt``), and what would be done with each if
margin were needed.

.. table:: Worst paths of run R9

   ======  ===========  ==========================================  ==========================================
   Slack   Mode, check  Class                                       If margin were needed
   ======  ===========  ==========================================  ==========================================
   +0.876  func setup   FFT twiddle multiply, stage 2: coefficient  Split the select net (or2_4 into a buf_4,
                        register, a select of fanout 26, six full   fanout 26) and size the fa_1 cells of the
                        adders in series, into the product's high   carry chain up. In the RTL, a carry-save
                        half                                        tree of the partial products.
   +0.915  func setup   Matched-filter tap sum: the group select    Copy the group register for each half of
                        into the 16 taps' adder tree                the taps, and size the adders on the path.
   +0.935  func setup   FFT twiddle multiply, stage 1               As for stage 2.
   +0.986  func setup   Channel-estimate sum: the store's port-1    Place the read register beside the adder,
                        read register into the averaging adder      or take the sum a cycle later.
   +0.992  func setup   Closed-form solve: product register into    The solve has 200 cycles of budget, so a
                        the denominator multiply-add                second register stage costs nothing.
   +6.21   shift setup  Reset port into recovery of a store read    None needed: 50 ns scan period.
                        register
   +0.061  func hold    Sample input into a FIFO entry, ff          A delay buffer on ``smp_i`` and ``smp_q``
   +0.026  shift hold   Sample input into a FIFO entry, ff          beside the port buffers, or a minimum
                                                                    input delay from the sample source.
   ======  ===========  ==========================================  ==========================================

6.2 Own checks
--------------

The same ``make signoff`` ran every own check on R9's build after the
sign-off run, and each passed (``runs/excerpts/make_signoff_r9.txt``): the
cell list on seven netlists and the final DEF, the layout check (0 misses),
hold buffers at 0.40% of cell area, clock branches at the slow and fast
corners, scan shift through all eight chains, the reset state of the netlist
and the RTL, and the idle ratio at the typical (12.46%) and slow (13.34%)
corners. The whole command took 83 minutes.
