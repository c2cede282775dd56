.. ----------------------------------------------------------------------------
.. runs.rst : table of the implementation runs of rxm
.. ----------------------------------------------------------------------------

=================
Runs of rxm
=================

Each run that decided something is listed below, failed runs too. Timing is
at the slow corner (ss, 1.60 V, 100 C) with 5% OCV and the specification's
uncertainty, with ideal clocks before the clock tree. Hold and DRC are given
once the stage that measures them has run. Area is the standard-cell area of
the stage, without taps for the synthesized netlist and with taps after
placement. Each run has a record in the file named.

.. table:: Runs

   ===  =======  ============================================  ============  ========  ========  ====  ========  ===  ==========  ==========================
   Run  Commit   Change                                        Stage         WNS (ns)  TNS (ns)  Hold  Overflow  DRC  Area (um2)  Record
   ===  =======  ============================================  ============  ========  ========  ====  ========  ===  ==========  ==========================
   S1   9e15c07  first synthesis, 32 taps a cycle              synthesis     +0.29 e   .         .     .         .    645,128     synth_sizing.rst
   S2   9e15c07  16 taps a cycle                               synthesis     +0.12 e   .         .     .         .    634,202     synth_sizing.rst
   S3   9e15c07  64 taps a cycle                               synthesis     +0.27 e   .         .     .         .    659,852     synth_sizing.rst
   P0   9e15c07  first layout of the full netlist              floorplan     stopped   .         .     .         .    .           place_p0_unconstrained.rst
   P1   bddc530  sample reset synchronized from a register     detail        +0.457    0.000     .     .         .    847,520     place_p1.rst
   G1   8a3e088  global-route stage, density 0.55              global route  +0.245    0.000     .     60        .    845,111     groute_g1.rst
   G2   f9a69bc  routability-driven placement                  global route  +0.458 p  0.000     .     55        .    .           groute_g2_g4.rst
   G3   f9a69bc  density target 0.45                           global route  +0.430 p  0.000     .     10        .    .           groute_g2_g4.rst
   G4   8c283a6  density target 0.40                           global route  +0.311    0.000     .     1         .    855,419     groute_g2_g4.rst
   N1   8c283a6  bench on the synthesized and placed netlists  gate-level    .         .         .     .         .    .           gatesim_n1.rst
   ===  =======  ============================================  ============  ========  ========  ====  ========  ===  ==========  ==========================

"e" marks the synthesis estimate of the layout, which includes wires, an
assumed clock tree and port buffers, and "p" the slack with placement
parasitics where the global route's slack was not taken.
