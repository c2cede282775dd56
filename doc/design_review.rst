.. ----------------------------------------------------------------------------
.. design_review.rst : faults found in the plan and their cover
.. ----------------------------------------------------------------------------

=======================
Design Review Record
=======================

1. Scope
========

The plan was reviewed against the requirements by reviewers with no part in
it. Each fault below was shown with a concrete failing case. The table gives
the fix that the plan and this specification adopted, or the reason for none,
and the bench run or layout run that covers it. Bench runs are the
``+test=NAME`` runs of the top-level testbench. A cover marked open does not
exist yet and is listed in the README.

2. Ordinary Operation
=====================

The faults in ordinary operation are listed below.

.. table:: Ordinary operation

   ====  ========  ===============================================  ==============================================  ====================
   ID    Severity  Failing case                                     Fix                                             Cover
   ====  ========  ===============================================  ==============================================  ====================
   O1    high      Averaging the two LTF bodies on one store port   Port 1 reads the parked first LTF while port 0  ``nominal``: store
                   needs 128 accesses in 64 cycles.                 writes H.                                       words against the
                                                                                                                    model
   O2    high      Pilot phases wrap at pi, so a residual CFO above  Each pilot is unwrapped against the previous    ``impairments``
                   2.6 kHz flips the least-squares slope.           symbol, sums sized for 48 turns.                (residual_cfo)
   O3    medium    A sink that waits for valid before ready          The stall comes from the FIFO's free entries    ``lazy_sink``
                   deadlocks a stall taken from ready.              and applies in pass 2 only.
   O4    medium    Reciprocals had no time slot, and the fallback   H is stored by bin, the divider inverts the     ``impairments``
                   H had no store words.                            data bins in place during pass 1.               (selective)
   O5    medium    Natural bin order streams subcarrier +1 first.   The NCO adds half a turn a sample, so bin j      every run: order
                                                                    holds subcarrier j - 32.                        check
   ====  ========  ===============================================  ==============================================  ====================

3. Limits, Errors and Mode Changes
==================================

The faults in limits, errors and mode changes are listed below.

.. table:: Limits, errors and mode changes

   ====  ========  ===============================================  ==============================================  ====================
   ID    Severity  Failing case                                     Fix                                             Cover
   ====  ========  ===============================================  ==============================================  ====================
   L1    high      An APB store read during a stalled pass 2        The store has its own gate, and store reads     ``apb_collide``
                   clocked the analysis branch alone.               end with SLVERR during analysis.
   L2    high      ``rst_smp_n`` alone made the Gray write pointer  FIFO pointers are reset by either domain, and   ``reset_smp``
                   jump, and stale samples reached the ring.        the capture is aborted with END_CODE 3.
   L3    high      A core reset cleared results that the pclk side  Crossing words are held without reset and       ``reset_core``,
                   still showed, and a pclk reset cleared the       copied on the synchronized edge, accesses that  ``reset_apb``
                   configuration under the core's arm.              need the core end with SLVERR in its reset.
   L4    high      An unbounded pre-trigger depth lost the LTF.     D is clamped to 3,615, and analysis needs       ``pretrigger``
                                                                    valid LTF timing.
   L5    medium    The stall froze the gated branches but not the   Replay counters are on gated branches, and the  ``stall``
                   FIFO push or the sequencer counters.             FIFO is pushed only on passed analysis edges.
   S1    note      The scan flop's D check ignores scan enable.     The shift constraints keep the functional       shift-mode timing
                                                                    crossing exceptions, written by pin.            (open)
   ====  ========  ===============================================  ==============================================  ====================

4. Budgets
==========

The faults in the budgets are listed below.

.. table:: Budgets

   ====  ========  ===============================================  ==============================================  ====================
   ID    Severity  Failing case                                     Fix                                             Cover
   ====  ========  ===============================================  ==============================================  ====================
   B1    high      Abutting banks left 1.24 um for ten nets of the  Mirrored pairs face a 60 um gap, and the tied   placement run
                   port-0 west edge.                                port-1 pins have outer gaps.                    (global route open)
   B2    high      One acquisition gate clocked 12,400 cells in     The matched filter has its own gate, the        idle power (open)
                   armed idle.                                      sample branch takes one edge in four.
   B3    medium    Macro address and mask pins have a 40 ps slew    A clock inverter of drive 8 drives each pin     electrical check
                   limit that ordinary buffers miss.                from beside it.                                 (open)
   B4    medium    The outline formula left out taps and scan.      No change. Starting utilization is defined      layout check script
                                                                    before taps and scan.
   B5    medium    The cell ceiling of 76,000 admits a netlist of   No change. The ceiling allows for synthesis     cell count record
                   114,000 logic cells.                             settings, the count is held near 38,000 by the  (runs)
                                                                    sizing parameter.
   ====  ========  ===============================================  ==============================================  ====================

5. Second Review
================

A second reading of the plan raised the cases below. Each rule is now in the
specification.

.. table:: Second review

   ====  ========  ===============================================  ==============================================  ====================
   ID    Severity  Failing case                                     Rule                                            Cover
   ====  ========  ===============================================  ==============================================  ====================
   R1    high      With 2 to 14 data symbols the solve and pass 2   The solve starts only after the 48th            ``short_symbols``
                   start before the 48 reciprocals are written.     reciprocal is written.                          (2 to 16 symbols)
   R2    high      Samples 3 and 5 cycles apart break the matched   FIFO reads are at least four core cycles        ``impairments``
                   filter at 16 taps a cycle.                       apart, an early sample waits in the FIFO.       (jittered clk_smp)
   R3    medium    An arm during analysis had no defined outcome.   An arm during analysis ends with SLVERR and     ``apb_collide``
                                                                    copies nothing, an arm while armed or
                                                                    capturing restarts the capture.
   R4    high      A reset during a handshake repeats the request   Request edge detectors reset to "seen",         ``reset_core``,
                   or delivers cleared words.                       held words have no reset.                       ``reset_apb``
   R5    high      ``rst_smp_n`` clears core-side FIFO flops        The core synchronizes the sample reset's        ``reset_smp``
                   asynchronously under running core logic.         assertion, stops reads, then clears pointers.
   ====  ========  ===============================================  ==============================================  ====================
