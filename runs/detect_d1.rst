.. ----------------------------------------------------------------------------
.. detect_d1.rst : runs D1 and D2, trial layout of the detector branch
.. ----------------------------------------------------------------------------

===================================================
Runs D1 and D2: Trial Layout of the Detector Branch
===================================================

1. Runs
=======

Commit 8846faa moves the detector's stages 1 and 2, its run and its count
onto the detector branch and gives stage 1 a two-cycle setup exception. The
trial synthesized it and ran the layout through detailed placement (D1) and
through the clock tree (D2), in a build folder of its own on four cores.
Synthesis took 15 s, placement about 50 s and the clock tree 157 s. The
trial was run to measure the paths that the change adds between branches
before a new layout run, and to decide whether the decision's path into the
CORDIC and the writer needs the magnitudes registered in stage 2. No route
or sign-off was run.

2. Results
==========

The figures of the trial and of the same flow on commit e6ce12f, the
commit before the change, are listed below.

.. table:: Trial figures

   ===================================  ===================  ===================
   Figure                               Before the change    Detector branch
   ===================================  ===================  ===================
   synthesized cells                    51,703               51,540
   synthesized registers                13,573               13,580
   synthesis estimate of the slack      +0.04 ns             +0.29 ns
   WNS, detailed placement, ideal       +0.224 ns            +0.364 ns
   cell area with taps, placement       863,264 um2          858,771 um2
   WNS, clock tree, placement wires     not reached          +0.181 ns
   hold buffers of the clock tree       not reached          183
   ===================================  ===================  ===================

The stage 1 exception let synthesis build stage 1 as a ripple adder, which
accounts for the fewer cells. The worst placed path is the sample branch's
leaving terms (``history_i[30]`` to ``old_corr_im``, +0.364 ns), whose logic
did not change, and after the clock tree the matched filter's partial sums
(+0.181 ns). The clock tree stage of the commit before the change stopped
with "repeater trees: 4 rounds left trees short of the margins", so it has no
figures here.

The worst setup path of each group that the change touches is listed below,
from the stage databases with the slow Liberty, placement parasitics, ideal
clocks after placement and propagated clocks after the clock tree.

.. table:: Worst setup slack by path group (ns)

   ==============================================  =========  ==========
   Path                                            Placement  Clock tree
   ==============================================  =========  ==========
   stage 1 sources to stage 1, two cycles          3.314      2.257
   stage 1 to stage 2                              0.860      0.559
   ``power`` to ``threshold_power``                0.851      0.537
   ``detector_second`` to the detector registers   5.980      8.032
   decision to the run and the count               1.448      1.496
   decision to ``rx_detect`` and ``detect_seen``   1.852      1.251
   decision to the CORDIC                          1.482      1.244
   decision to the capture writer                  1.480      1.688
   ``matched_detect_count`` onwards                4.588      5.464
   CORDIC to CORDIC                                0.981      0.667
   ==============================================  =========  ==========

After the clock tree the decision into the CORDIC starts at ``corr_re[7]``
with 3.580 ns of clock latency on the detector branch and ends at
``vector_y[4]`` with 3.282 ns on the sample branch. At 1.24 ns of slack the
fallback of registering the magnitudes in stage 2 is not needed.

The short paths between branches had these hold slacks at the slow corner
after the clock tree: ``detect_enable`` to ``enable_seen`` 1.332 ns,
``detector_second`` to the detector registers 1.297 ns, stage 1 sources to
stage 1 0.865 ns. None of the clock tree's 183 hold buffers drives a
detector-branch register or ``gate_control``. Eleven drive ``stf_detector``
registers, on the history shift and on scan inputs of the CORDIC.

3. What Was Not Checked
=======================

Hold at the fast corner, routing, extraction, sign-off timing and the idle
power ratio were not run. The power figures of the change remain estimates
until a new layout run measures them with ``make power-idle-final``.
