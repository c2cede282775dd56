.. ----------------------------------------------------------------------------
.. power_idle.rst : armed-idle against full-analysis power, runs W1 to W3
.. ----------------------------------------------------------------------------

=========================================
Runs W1 to W3: Idle Power Ratio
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
