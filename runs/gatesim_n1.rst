.. ----------------------------------------------------------------------------
.. gatesim_n1.rst : run N1, the bench on the synthesized and placed netlists
.. ----------------------------------------------------------------------------

===========================================================
Run N1: The Bench on the Synthesized and Placed Netlists
===========================================================

1. What Was Seen
================

A first trial ran bench run ``nominal`` on the synthesized netlist in
Verilator with the kit's own Verilog cell models. The design then gave no
points and no results, and ``rx_detect`` came 164 cycles after the completing
sample.

2. Runs
=======

The sign-off command's gate-level check was then run on the netlists of
commit 8c283a6 (the synthesized netlist and the placed design of run G4), and
the trial was repeated in other simulators. The results are listed below.

.. table:: Netlist simulations

   ===================================  ===========  =========================
   Simulation                           Duration     Result
   ===================================  ===========  =========================
   sign-off gate-level check, 12 runs,  221 s        24 of 24 pass
   both netlists, three random starts
   and all ones
   synthesized netlist, the check's     1.7 s a run  pass, trace equal to the
   cell models, nominal                              RTL's over 5,000 cycles
   synthesized netlist, kit models,     about 4 min  pass, detect in 13 cycles
   event simulator
   synthesized netlist, kit models,     14.6 s       fail, as in the trial
   Verilator
   ===================================  ===========  =========================

3. Diagnosis
============

Verilator turns the kit's clocked flip-flop primitives into assignments that
take effect at once, so a flop whose D input is another flop's Q on the same
edge takes the new value. A three-flop shift register of kit cells passes its
input through all three stages on one edge in that simulator. The netlist has
3,743 flops that copy another flop directly, every synchronizer among them.
The first difference from the RTL is the second stage of the core reset
synchronizer, which rose on the same edge as the first. The failure is
therefore an artifact of that simulator with those models, and the design
needs no change. Gate-level runs use the sign-off check's models or the
event simulator.

4. Not Checked
==============

All simulations are without delays and without a clock tree, so gate-enable
timing at real delays is not tested here. Scan mode was held off.
