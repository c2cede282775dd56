.. ----------------------------------------------------------------------------
.. groute_g2_g4.rst : runs G2 to G4, placement density against overflow
.. ----------------------------------------------------------------------------

===============================================
Runs G2 to G4: Placement Density and Overflow
===============================================

1. Cause
========

Run G1 overflowed by 60 tracks. Every overflowing gcell edge lay in the band
between the bank rows, 41 of them over the STF detector's correlation and
power adders and 8 over the FFT's second twiddle multiplier, where the
timing-driven placer had packed full adders and o22ai cells to 53% local
density. The band as a whole is at about 22%, and the bank gaps and the
centre channel had no overflow. The cause is local pin density, not the
floorplan, so the fixes act on the placer.

2. Runs
=======

Each run changed one thing for that cause, placed the block from the
floorplan on and routed it globally with the same held-back capacity (met1
50%, met2 30%, met3 and met4 20%). Timing is at the slow corner with 5% OCV
and ideal clocks.

.. table:: Density runs

   ===  ==============================================  ========  =================  ==================
   Run  Change                                          Overflow  WNS placed (ns)    WNS routed (ns)
   ===  ==============================================  ========  =================  ==================
   G1   timing-driven, density target 0.55              60        +0.393             +0.245
   G2   routability-driven with the router's capacity   55        +0.458             .
   G3   as G2, density target 0.45                      10        +0.430             .
   G4   as G2, density target 0.40                      1         +0.437             +0.311
   ===  ==============================================  ========  =================  ==================

Routability-driven placement changed little, because the placer's estimate
averages over the sparse band and does not see the local peaks. The density
target caps them directly. A one-site padding on every cell (a side trial in a
scratch copy of the scripts, with the padding lost at detailed placement)
gave 67 tracks and was dropped.

3. Result
=========

G4 is the flow's setting, and the committed layout picture and congestion map
come from it. One met1 gcell edge at (1104, 1366) um is one track over its
adjusted capacity, with raw tracks free. The router rates its tightest area
at 86% of what detailed routing can fill, against 102% in G1. The inner gaps
carry 63.5% of met1 at most on average and the centre channel 63.4%, with no
overflow, which covers the plan review's finding B1.

.. code-block:: text

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1076.4, 1380.0) (1104.0, 1407.6) um: 86% of what detailed routing can fill

The global-route stage still fails on this one track, as it must, and the
overflow is listed as open. Detailed routing was not run.
