.. ----------------------------------------------------------------------------
.. runs.rst : table of the implementation runs of rxm
.. ----------------------------------------------------------------------------

=================
Runs of rxm
=================

Each run that decided something is listed below, failed runs too. Timing is
at the slow corner (ss, 1.60 V, 100 C) with 5% OCV and the specification's
uncertainty, with ideal clocks before the clock tree. Hold, overflow and DRC
are given once the stage that measures them has run. Area is the standard-cell
area of the stage, taps excluded for the synthesized netlist and included
after placement. A record of each run follows the table in its own file.

.. table:: Runs

   ====  ==========  ===================================  ===========  ========  ========  ======  ========  =====  =============  =========================
   Run   Commit      Change                               Stage        WNS (ns)  TNS (ns)  Hold    Overflow  DRC    Area (um2)     Record
   ====  ==========  ===================================  ===========  ========  ========  ======  ========  =====  =============  =========================
   S1    9e15c07     first synthesis, 32 taps a cycle     synthesis    +0.29 e   .         .       .         .      645,128        ``synth_sizing.rst``
   S2    9e15c07     16 taps a cycle                      synthesis    +0.12 e   .         .       .         .      634,202        ``synth_sizing.rst``
   S3    9e15c07     64 taps a cycle                      synthesis    +0.27 e   .         .       .         .      659,852        ``synth_sizing.rst``
   P0    9e15c07     first layout of the full netlist     floorplan    stopped   .         .       .         .      .              ``place_p0_unconstrained.rst``
   P1    bddc530     synchronized sample reset register   detail       +0.457    0.000     .       .         .      847,520        ``place_p1.rst``
   ====  ==========  ===================================  ===========  ========  ========  ======  ========  =====  =============  =========================

"e" marks the synthesis estimate of the layout, which includes wires, an
assumed clock tree and port buffers.
