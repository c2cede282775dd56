.. ----------------------------------------------------------------------------
.. power_idle.rst : armed-idle against full-analysis power, runs W1 to W4
.. ----------------------------------------------------------------------------

=========================================
Runs W1 to W4: Idle Power Ratio
=========================================

1. Measurement
==============

The ratio is measured by ``make power-idle`` on a netlist of the layout. The
``armed_idle`` run (100 us of noise with the receiver armed) and the
``workload`` run (its first full analysis, 82.6 us) are simulated on the
netlist in the four-state simulator with the kit's functional models, each
window is traced to a VCD, and OpenROAD reports power at the typical corner
with every pin annotated. Standard-cell power leaves out the nine macros. The
limit is 15% of full-analysis standard-cell power.

2. Run W1: Routed Netlist of R2
===============================

On a copy of the first routed netlist, with parasitics estimated from its
placement, armed idle took 10.53 mW against 65.85 mW in full analysis,
16.0%. The clock gates behaved as the specification says: in the idle window
the analysis, matched-filter and store gates passed no edge, the sample gate
passed one edge in four and one bank gate two edges a sample. The largest
share of idle power was the output FIFO of ``stream_out``. Its 528 entry
flops sat on the free branch and took every 80 MHz edge, about 2.3 mW of
8.5 mW on the placed netlist. Every push falls on an edge that the analysis
gate passes, so the entries were moved to the analysis branch (commit
``643c257``), and the pointers, stall and output registers stayed on the free
branch.

3. Run W2: Routed Netlist of R7
===============================

Run W2 measured the netlist of R7 with the typical corner's SPEF of the
hand-off views. The report lines are below.

.. code-block:: text

   window          cells mW  internal switching   leakage  macro mW    pins %        us
   idle               8.804     5.294     3.510    0.0003     2.361    100.00     100.0
   full              72.196    46.010    26.186    0.0003    38.545    100.00      82.6
   ratio          12.19% of full-analysis standard-cell power, limit 15%
   POWER PASS

The idle power now goes mostly to the sample branch (2.11 mW in its 1,637
registers and 0.87 mW in its tree, at one edge in four), the free branch
(217 registers, 0.83 mW, and 1.20 mW in its 117 tree cells) and the pclk and
clk_smp domains (1.18 mW with their trees). The STF detector's 1,128 delay
line flops are most of the sample branch.

.. table:: Idle power ratio

   =======================  ==============  ==============  ==============
   Figure                   W1 (R2)         W2 (R7)         W3 (R8)
   =======================  ==============  ==============  ==============
   parasitics               estimated       typical SPEF    typical SPEF
   idle, standard cells     10.53 mW        8.80 mW         8.82 mW
   full, standard cells     65.85 mW        72.20 mW        72.21 mW
   ratio                    16.0%           12.2%           12.2%
   =======================  ==============  ==============  ==============

Run W3 repeated the measurement on the netlist of run R8, the run of record,
with ``make own-checks``: 12.21%.

The macros take 2.36 mW in idle and 38.5 mW in full analysis from their
Liberty, which is typical only, so these figures are estimates.

4. Run W4: Routed Netlist of R9 at Two Corners
==============================================

The targets are stated at the slow corner (ss, 1.60 V, 100 C), so run W4
measured R9's routed netlist at the typical and the slow corner, each with
its own SPEF from the hand-off views (``make power-idle-final``), from the
same two simulations. Both are held to 15% by the own check. The report
lines are below.

.. code-block:: text

   window          cells mW  internal switching   leakage  macro mW    pins %        us
   idle               9.052     5.381     3.671    0.0003     2.361    100.00     100.0
   full              72.657    45.972    26.685    0.0003    38.545    100.00      82.6
   corner         typical standard cells, typical macros
   ratio          12.46% of full-analysis standard-cell power, limit 15%
   POWER PASS

   window          cells mW  internal switching   leakage  macro mW    pins %        us
   idle               7.744     4.238     3.065    0.4412     2.361    100.00     100.0
   full              58.041    35.547    22.024    0.4690    38.545    100.00      82.6
   corner         slow standard cells, typical macros
   ratio          13.34% of full-analysis standard-cell power, limit 15%
   POWER PASS

At the slow corner the switching and internal power fall with the supply,
while leakage grows from under a microwatt to 0.44 mW, which is a larger
share of the idle power than of the full analysis. The ratio therefore rises
from 12.46% to 13.34%. The macros' share is the same estimate at both
corners, from their typical Liberty.
