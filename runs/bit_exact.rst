.. ----------------------------------------------------------------------------
.. bit_exact.rst : bit-exact check of release 1.4, findings and settlement
.. ----------------------------------------------------------------------------

=====================================
Bit-Exact Check of the rxm Datapath
=====================================

1. Summary
==========

Release 1.4 changes no RTL, constraint or layout script. The unit documents
now state every bit of the datapath (Lanai-RXM Acquisition Units, section 3
to 5; Replay Units, sections 2 to 4; Analysis Units, sections 3 and 4), a
bit-exact model in ``model/exact*.py`` was written from those documents
without the RTL, and the testbench compares every point, result register and
store word that it compared with the floating-point model exactly with the
bit-exact model's files too. The unit benches of the FFT, the derotator and
the equalizer compare every output word exactly.

The RTL equals the bit-exact model in every comparison that was run: 25,600
FFT bins, 38,400 derotator samples and 2,208 equalizer points with their EVM
sums in the unit benches, and every point, register and store word of the
twelve sign-off runs of the bench (section 3). No RTL arithmetic departs from a formula or
rounding rule that the documents stated at release 1.3, so no functional ECO
was needed. The disagreements that were found are all statements of the
documents that did not describe the frozen design correctly. Each is listed
in section 2 with how it was settled.

2. Disagreements Found
======================

The documents were completed by reading the RTL and comparing each statement
with it in simulation; the bit-exact model's self-tests then held each unit
to its document's error bound against exact arithmetic. The findings are
listed below. "Document" means the statement was corrected to the frozen
design; no finding changed the RTL.

.. table:: Disagreements between the release 1.3 documents and the frozen design

   ===  ============================================  ==============================================  ==========================
   ID   Statement at release 1.3                      Frozen design                                   Settled
   ===  ============================================  ==============================================  ==========================
   D1   CFO_COARSE is set on sample edge 23 + n       The detect decision takes two sample edges, so  Document (Acquisition
        after the trigger sample's, 23 to 50          the load is on the third: 25 + n, 25 to 53      Units 3.4, Interface
        samples (n from 0 to 27)                      samples, n up to 28 (C = -j), 4 for a C of      4.2); ``cfo_coarse_edge``
                                                      zero                                            of the cases 30, 31, 44
   D2   CFO_COARSE equals round(angle(C) / (2 pi      within one unit of it: about 1% of random C     Document (specification
        16) 2^20) (specification 4.2)                 give one unit apart (worst 0.53 of 300,000)     4.2, Acquisition 3.4)
   D3   Each part of the rotation factor W is         The table entries and the correction products   Document (Analysis 4.3,
        within 0.7 LSB of the exact value; the        are each rounded as stated, so a part reaches   4.4), see below
        point bound of section 4.4 has 6e-4 abs(P)    1.028 LSB and the complex error 1.355 LSB over
                                                      all 2^20 phases; 68 of 12,000,000 random
                                                      points exceed the 6e-4 bound, by at most 0.93
                                                      LSB; none exceeds it with 6.7e-4
   D4   The difference of the two pilot angles        Each angle is within 13 units except for rare   Document (Analysis 3.3)
        stays within 13 units (a bench figure)        operands: six of about 2.2 x 10^8 random
                                                      operands exceed it, the largest by 13.89
   D5   S is close to 110 h, the reciprocal between   S lies between 104 h and 116.3 h by the bins'   Document (Analysis 3.2,
        2^10.8 and 2^11.8, at least 19 dB to          phases; reciprocal between 2^10.7 and 2^11.9,   4.4)
        saturation                                    at least 18.9 dB
   D6   The equalizer forms E with its own            The equalizer takes RECIP_EXP from the          Document (Analysis 1,
        instance of the exponent unit                 estimator                                       3.2)
   D7   Only L (Y1 + Y2) = 65,536 saturates H         65,535 saturates too                            Document (Analysis 3.1)
   D8   The remainder of the reciprocal's division    not for abs(H_I) = M = 1, where the quotient    Document (Analysis 3.5);
        is below M                                    is 2^(E+1) - 1; the rounded, saturated part is  no bit changes
                                                      the same
   D9   No rotator table entry lies within 0.002 of   S(55) = 1289.4991 lies 0.0009 from it; the      Document (Analysis 4.3)
        a half                                        rounding is unaffected
   D10  The equalizer delivers a point three edges    four edges                                      Document (Replay 2.3)
        after its bin
   D11  A 16-QAM magnitude on a threshold is at       5,181 is 2,590 and 2,591 from the two levels;   Document (Analysis 4.5)
        equal distance from both levels               ties go to the inner level
   D12  Z saturates only for abs(R) above 32,767      from abs(R) of 32,750.3, since abs(W) reaches   Document (Analysis 4.4)
                                                      2,049.08
   ===  ============================================  ==============================================  ==========================

D3 is the one finding that touches an error bound. The release 1.3 document
defined the table (``round(2^11 cos)`` and ``round(2^11 sin)`` at the segment
centres) and the first-order correction with its rounding, and the RTL
equals both in all 2^20 phases. The 0.7 LSB figure was derived wrongly from
those formulas, which cannot reach it because two roundings of 0.5 LSB add.
The bound of section 4.4 was derived from the 0.7 LSB figure. Both were
corrected to what the stated arithmetic gives: 1.03 LSB a part and 1.36 LSB
in magnitude for W, and 6.7e-4 abs(P) in the point bound, which is 6.6e-4
(1.355 / 2048) rounded up. The effect on a measured EVM is an error of
W below -63 dB of the point, against the release 1.3 statement's -66 dB. The
RTL was not changed, because its arithmetic is the one the document stated;
a rotator with a finer table would meet the old figure and would be an RTL
change with an ECO.

Other statements were ambiguous rather than wrong and were made exact, each
in its own document: the derotator's phase products and the instants at
which it samples the CFO inputs, its quarter split and tie rule, the gain
compensation's rounding, the CORDIC tables, shifts and direction at zero; the
FFT's twiddle indices and product rounding; the detector CORDIC's words,
doublings and final rounding; the pilot CORDIC, polarity and unwrap; H,
the exponent measure and its truncation, the reciprocal division and signs,
the running sums, the solve's divisions and rounding, PHASE_COMMON's use of
the wrapped CFO_RESIDUAL, the store words; the equalizer's phase ramp, its
reload, the rotation factor, Z, the product and scaling, the EVM levels and
terms; the capture contents, POSITION[11:0] and a sample reset while armed.

Three more observations were made and left as they are, because no port or
register shows them. After a core reset with POWER_MIN at 0, the detector's
run register starts at 0 while a zero window meets the threshold, so the
first possible detect is missed; detection is disabled until an arm. The
floating model's LTF search also scans offsets 1 to 128 and starts from -1,
so it finds another peak than the hardware rule in captures without an LTF
(``stf_only``, ``cfo_boundary``); the bit-exact model follows the hardware
rule. The description of seed 2's mutant 21 in the release 1.2 record (one
unit in a load angle, seen at a rounding boundary) was wrong: the mutated
design clears bit 23 of the angle loaded in the left half plane, which moves
CFO_COARSE by 32,768 units whenever Re C is negative, that is above 312.5 kHz
of offset, which no packet case reached (section 4).

3. Exact Comparisons
====================

The values that the bench compares exactly are listed below for each run, as
the bench printed them in the sign-off bench check of run R15 (commit
307b88e, whose bench is the release's). ``armed_idle`` runs outside the
sign-off check and compares none.

.. table:: Values compared exactly with the bit-exact model

   =================  ======  ==================  ===========
   Run                Points  Result registers    Store words
   =================  ======  ==================  ===========
   workload           6,912   30                  0
   nominal            2,688   20                  240
   reset_core         7,031   120                 64
   reset_smp          4,608   53                  1
   reset_apb          4,416   20                  1
   stall              2,112   10                  0
   lazy_sink          2,112   10                  0
   pretrigger         2,448   30                  0
   no_packet          0       12                  0
   apb_collide        5,184   90                  2
   short_symbols      6,480   170                 0
   impairments        4,944   30                  0
   =================  ======  ==================  ===========

Each kind of exact check was seen to fail once on altered files (a result one
unit off, a store word one bit off, a kept CFO_COARSE one unit off) and on RTL
copies with mutants 1 and 25 of the sign-off draw (every run with a complete
analysis fails, none of the tolerance checks does), with the left-half-plane
load angle of seed 2's mutant 21 (``no_packet`` on ``cfo_left``: CFO_COARSE
-53,738 against -20,970) and with a one-unit change of the right-half-plane
load angle (``no_packet`` on ``cfo_boundary``: 2,103 against 2,102).

4. Self-Tests of the Bit-Exact Model
====================================

``make model-check`` runs ``model/exact_check.py``, which holds each unit of
the bit-exact model to its document's bound against exact arithmetic, and
the whole chain to release 1.3's case tolerances against the floating-point
model. ``make model-faults`` plants each fault of its list and fails unless
the fault adds a failing line that the clean model does not have. The
figures of the commit that introduced each check are below.

.. table:: Bit-exact model against exact arithmetic

   ============================  ========================  ===========================  ==========================
   Unit                          Figure                    Bound                        Planted fault caught by
   ============================  ========================  ===========================  ==========================
   Derotator (38,400 samples)    0.929 max, 0.261 rms LSB  1.25 and 0.5                 truncation at the output:
                                                                                        max 1.366, rms 0.598
   FFT (400 bodies)              2.051 max (0.684 of the   1.25 + 2^-14 of the largest  truncation at the output:
                                 bound), 0.284 rms LSB     bin; 0.5 rms, also per kind  noise bodies 0.553 rms
   CFO_COARSE (199,454 C)        0.526 max, 0.278 rms      1 unit                       truncation, load angle
   Pilot angle (148,510          12.28 max, 3.30 rms       13 units                     no guard bits: 30.84
   operands)
   Estimator (reciprocals,       0.5000 max (reciprocal,   the stated rounding, 0.75    eight faults in H, E, R,
   solve, 1,128 record sets)     solve); 0.75 PHASE_COMM.  for PHASE_COMMON             sums, solve, store
   Equalizer (2,208 points,      worst excess -1.155 LSB   section 4.4 bound; mean      truncation in Z: mean
   W over 2^20 phases)           under the bound; W 1.028  error referred to Z 0.10     error -0.504 - 0.507j,
                                 a part, 1.355 complex                                  Z rms 0.573
   Chain, every case             worst ratio to release    1.0                          pass 2 without the
                                 1.3's tolerance 1.00                                   residual
                                 (CFO_RESIDUAL at N = 8)
   ============================  ========================  ===========================  ==========================

The FFT's rms bound catches a planted truncation only on large noise-like
bodies (0.553 against 0.5), and over all 400 bodies together a truncated
output reads 0.437 and would pass, so the check holds the bound for each kind
of body as well. The equalizer's section 4.4 bound does not catch a
truncation in Z (its 6.7e-4 abs(P) term is several LSB); the mean error
referred to Z and the rms of Z's rounding do, with bounds of 0.10 and 0.35
that are the self-test's own, set from rounding statistics. In
``short_symbols`` at N = 8 the bit-exact CFO_RESIDUAL is one unit from the
floating model's, on the tolerance of one.

5. Not Run or Not Covered
=========================

* No stimulus of the equalizer's unit bench makes a reciprocal or a part of Z
  saturate, so those saturations are compared exactly in no test.
* The derotator's samples, the FFT bins and H of the data bins reach no
  port; at the top level an error in them is seen only through the points,
  the store words or the registers (``tb/README.rst``, section 7).
* The pilot angle's bound of 13 units is exceeded by rare operands (D4); no
  case reaches one, and the self-test prints the known ones without failing.
