.. ----------------------------------------------------------------------------
.. groute_g1.rst : run G1, first global route of the placed block
.. ----------------------------------------------------------------------------

===============================================
Run G1: First Global Route of the Placed Block
===============================================

1. Run
======

The new stage 6_groute (``make groute``) read the detailed placement of the
working tree on commit 8a3e088, with the netlist at 16 taps a cycle (118,392
cells with taps, 49.11% utilization), and routed it globally on met1 to met4
on eight threads. The router held back 50% of the met1 tracks, 30% of met2
and 20% of met3 and met4, for the reasons given in the stage script, and kept
its own settings otherwise. Timing is at the slow corner with 5% OCV, the
specification's uncertainty and ideal clocks, with parasitics from the global
routes. The stage failed, as it must, on the overflow below. Its reports were
kept and its database was removed by make.

2. Results
==========

The router closed with the two messages below.

.. code-block:: text

   [INFO GRT-9010] 57 gcell edges exceed the adjusted capacity by 60 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1159.2, 1021.2) (1186.8, 1048.8) um: 102% of what detailed routing can fill

Its final table is listed below.

.. table:: Overflow by layer

   =====  ==========  ========  =========  ==========
   Layer  Resource    Demand    Usage (%)  Overflow
   =====  ==========  ========  =========  ==========
   met1   635,385     89,078    14.02      33
   met2   838,271     148,597   17.73      3
   met3   659,678     131,425   19.92      24
   met4   451,883     38,589    8.54       0
   Total  2,585,217   407,689   15.77      60
   =====  ==========  ========  =========  ==========

Usage in the gaps and the channel is taken from the router's gcells that lie
wholly inside each space. It counts every track that the held-back share, the
rails and straps and the wires take, so a full gcell reads 100%. The table
below gives the highest mean and the highest peak among the spaces of each
kind.

.. table:: Usage in the bank rows (mean / peak, %)

   ====================  ====  ===========  ===========  ===========  ===========  ========
   Space                 Pins  met1         met2         met3         met4         Overflow
   ====================  ====  ===========  ===========  ===========  ===========  ========
   inner gaps (four)     20    63.5 / 71.4  41.2 / 60.0  31.2 / 60.0  35.4 / 50.0  0
   centre channel (two)  12    63.4 / 100   45.7 / 86.7  29.1 / 100   35.8 / 71.4  0
   ====================  ====  ===========  ===========  ===========  ===========  ========

Pins are the connected macro pins on the two bank edges that face the space,
which for an inner gap are the ten port-0 west-edge pins of each bank. The
fullest gcells of the channel are one column against banks 2 and 6 near the
ends of the rows. The routes show no wire there, so that column is blocked on
met1 and met3.

The timing before and after the global route is listed below. The worst path
is the same at both stages, the STF detector's power threshold, and its arrival
grows from 11.048 to 11.195 ns over about 30 cells.

.. table:: Setup timing

   ========  =============  ========  ========  =============  =========
   Stage     Parasitics     WNS (ns)  TNS (ns)  clk_smp (ns)   pclk (ns)
   ========  =============  ========  ========  =============  =========
   5_detail  placement      +0.393    0.000     +22.804        +15.208
   6_groute  global route   +0.245    0.000     +22.829        +14.966
   ========  =============  ========  ========  =============  =========

The stage took 6.5 s and at most 537 MB, of which the route itself took 3.1 s.
The congestion picture (``make congestion-picture``) took 19 s more.

.. image:: ../doc/congestion_groute.png
   :width: 100%

In the picture the colour runs from 50% (blue) to 100% (red) of the tracks.
The macros show red because they block every track on met1 to met4.

3. Diagnosis
============

Every overflowing edge lies in the band, and none lies in a gap or the
channel. The overflow gathers in two places, listed below with the
standard-cell density there (cell area without taps over the area). Two of
the other tracks lie at the store's south-west corner, within its clearance.

.. table:: Where the overflow lies

   ==============================  ========  ===================================  =======
   Area (um)                       Overflow  Logic                                Density
   ==============================  ========  ===================================  =======
   x 1100 to 1400, y 900 to 1100   41        STF detector, correlation and power  53.5%
   x 2000 to 2100, y 600 to 800    8         FFT, second twiddle multiplier       53.8%
   elsewhere in the band           11        .                                    .
   whole band, store excluded      60        .                                    21.0%
   ==============================  ========  ===================================  =======

The cause is density. The placement is timing-driven without a routing
estimate, so it fills these two arithmetic blocks up to its target of 0.55,
while the band as a whole is at 21%. Their cells are small and have many pins
(fa_1, fa_2, o22ai, o221ai), and their local nets need more horizontal tracks
than met1 and met3 keep after the held-back share. The gated clock nets are
not among the nets of the overflowing edges. A diagnostic rerun that asked
for 50 congestion rounds, not kept in the flow, ended at the same 60 tracks
after six rounds. The router stopped there, as GRT-9010 reports, with raw
tracks free on every overflowing edge, so more rounds do not remove it.
Two runs that tried the script's passing path, also not kept, left 1 track
of overflow with 20% held back on every layer and none with no share held
back, so the hot spots remain with a fifth held back on every layer.

The change proposed is a routability-driven global placement, with the same
held-back shares set before it so that the placer estimates congestion as the
router counts it. That spreads cells only where the estimate overflows, and
the band has room for it. A lower target density is likely to remove the
overflow too, but it spreads every block, the critical arithmetic included.
The held-back shares stay as they are. Neither change was run here.

For finding B1 of the design review, the four inner gaps route the 20 port-0
pins each without overflow. Their met2 and met3 reach at most 60% of the
tracks, of which 30% and 20% are held back, so the 60 um gap has room.

4. What Was Not Checked
=======================

No detailed route was run, so DRC, antennas and extracted parasitics are not
measured. The three gated clock nets were routed as single nets of 1,638,
6,830 and 3,136 pins before any clock tree, and the usage along them will
change. Hold and the fast corner were not timed. The macros' timing is from
their typical view and is an estimate. The usage in the gaps counts wires and
blocked or held-back tracks together, and the wire share alone was not
separated. The picture shows the placement of 5_detail with the router's gcell
figures loaded into the viewer, which cannot read the router's database.
