.. ----------------------------------------------------------------------------
.. synth_sizing.rst : runs S1 to S3, matched-filter sizing
.. ----------------------------------------------------------------------------

=====================================
Runs S1 to S3: Matched-Filter Sizing
=====================================

1. Purpose
==========

The plan estimates 38,000 placed cells and lets ``MF_TAPS_PER_CYCLE`` be set
to 16, 32 or 64 after the first synthesis to come nearest that figure. The
full RTL was synthesized at the slow corner with the approved cell list at
each setting, from the same sources (commit 9e15c07 with the integration
fixes of the working tree that became commit 8a3e088).

2. Results
==========

The counts below include every standard cell and the nine macros, as the
synthesis report gives them.

.. table:: Synthesis at each setting

   ===================  ======  =========  ================  ========================
   MF_TAPS_PER_CYCLE    Cells   Registers  Cell area (um2)   Layout estimate of slack
   ===================  ======  =========  ================  ========================
   16                   51,898  13,569     634,202           +0.12 ns
   32                   53,342  13,569     645,128           +0.29 ns
   64                   54,503  13,569     659,852           +0.27 ns
   ===================  ======  =========  ================  ========================

The setting moves the count by only 2,600 cells because the matched filter's
area is mostly its 64-sample window and the 64 stored magnitudes, which every
setting needs. The adder tree that the setting sizes is the smaller part.

3. Decision
===========

16 taps a cycle is nearest the estimate and is the block's setting. The count
stays about 37% above 38,000. Every unit came out larger than the plan's first
estimate, most of all the joint estimator and the equalizer (about 10,100 cells
each against 5,000) and the STF detector (7,700 against 4,500). The registers
are about half the cell area, and synthesis keeps every register of the RTL so
that the sign-off comparison with the RTL can follow them. No function was cut
to reach the estimate. The count is listed as open in the README.
