.. ----------------------------------------------------------------------------
.. mutants_r12.rst : runs M1 to M3, the mutant draws before and after the bench of release 1.2
.. ----------------------------------------------------------------------------

==========================================
Runs M1 to M3: Mutant Draws of Release 1.2
==========================================

Release 1.2 changes the bench, the model's cases and their documents, and no
RTL, constraint or layout script. Its bench was judged on three draws of the
sign-off command's mutant check: the release draw (M1, the default seed), and
the draws of ``--seed 2`` (M2) and ``--seed 3`` (M3). Each draw was run
before and after the bench changes with
``signoff run signoff/rxm.toml --only mutants [--seed N] -j 4 --out FOLDER``,
each in a folder of its own.

* Before: M1 is the release run of release 1.1 (RL3, commit 300474a); M2 and
  M3 ran on commit 8058254, whose bench is release 1.1's.
* After: all three ran on commit 452a246, whose bench is release 1.2's (the
  commits after it change proofs and documents only). They took 388, 468
  and 437 s with four cores each, side by side.

The survivors were diagnosed by repeating each of the twelve runs on the
draw's mutated design with and without the mutant, with a port logger added
to a copy of the bench outside the repository, and comparing the logs edge
by edge; then by reading the RTL and, where stated, by a proof. Proofs marked
"committed" run in ``make mutant-proofs``; the others ran outside the
repository and are not committed.

1. Scores
=========

.. table:: Caught mutants before and after (bars 26 of 30 and 14 of 20 for the release draw)

   ====  ========  ============  ============  ============  ============
   Run   Seed      All, before   All, after    Control,      Control,
                                               before        after
   ====  ========  ============  ============  ============  ============
   M1    default   26 of 30      27 of 30      15 of 20      17 of 20
   M2    2         22 of 30      25 of 30      16 of 20      18 of 20
   M3    3         22 of 30      26 of 30      15 of 20      16 of 20
   ====  ========  ============  ============  ============  ============

The command also counts mutants that its own proof shows equivalent (M2: two
in all, one in control) and replaces those that it sets aside by rule; the
counts above are its own. The draws of seeds 2 and 3 are for review only: M2
stays below the 85% of the all-modules bar after the changes (83.3%); each
of its seven remaining survivors is listed below as equivalent or as an
effect inside the tolerances.

2. Release Draw (M1)
====================

Survivors before: 1, 25, 27, 28, 92, 98, 103, 105 and 109. Survivors after:
1, 25, 28, 92, 103 and 105. Each one's place, first port effect, cause and
answer are in the testbench description, section 8. In short:

.. table:: M1 survivors

   ======  =============================================  =========================================================
   Mutant  Cause                                          Answer or reason
   ======  =============================================  =========================================================
   1       FFT W16 multiplier input bit; points up to     unanswered: inside the point tolerance, which covers the
           43 LSB off in 11 runs                          floating-point model's distance from the RTL
   25      rotated reciprocal bit; points up to 17 LSB    unanswered: same reason
           off in 11 runs
   27      CFO_COARSE loaded on every edge; no run        caught by ``reset_smp`` (sample reset 6 samples after the
           aborted during the coarse estimate             trigger)
   28      bit 19 of the exponent sum                     unanswered, equivalent: bound 373,987 < 2^19 (committed,
                                                          ``tb/proofs/exponent_bound.py``)
   92      x of the pilot CORDIC moves while idle         unanswered, equivalent: proved by induction (committed)
   98      step not cleared at a start                    caught by ``reset_smp`` (sample reset after the edge that
                                                          sets CFO_COARSE)
   103     ``sample_enable`` never reset                  unanswered: one more sample-branch edge in reset changes
                                                          no register (argument and probe runs, no proof)
   105     port-1 store reads moved                       unanswered: the missed data feed unused bins; store writes
                                                          identical in all twelve runs (probe run, no proof)
   109     sample loaded on the clearing edge             caught by ``reset_smp`` (sample reset, arm and detect on a
                                                          synthetic stream)
   ======  =============================================  =========================================================

Mutant 4 of this draw (``h_valid`` never reset) survived one intermediate
run, on commit 1c4d385, after a new ``reset_core`` sequence had moved the
instant of the reset that catches it; that sequence now runs last and the
mutant is caught again (testbench description, section 8).

3. Draw of Seed 2 (M2)
======================

.. table:: M2 survivors before the changes

   ======  ===============================================  ======================================================
   Mutant  Place, cause                                     Answer or reason
   ======  ===============================================  ======================================================
   0       ``stf_detector.sv`` 145, POWER_MIN compare bit;  caught by ``nominal``: POWER_MIN set to the least
           every case used POWER_MIN 0x100, where the       window power of the detect run
           mutant is equivalent
   1       ``estimator_channel.sv`` 78, bit of the H sum;   unanswered: H off by one LSB in about half the bins,
           points in 11 runs                                inside ``tol.channel`` and the point tolerances; an exact
                                                            check needs the RTL's own FFT bins
   3       ``equalizer_multiplier.sv`` 72, rounding         unanswered: a 1/8 LSB bias in Z, points 1 to 4 LSB off
           constant of the rotated reciprocal               (rms 19.9 to 20.0 against a tolerance of 55)
   7       ``derotator.sv`` 223, tag capture at index 2     unanswered, equivalent: the tags are rewritten with the
           as well as 0                                     same values (induction proof, not committed)
   13      ``estimator_exponent.sv`` 105, bit 2 in          unanswered, equivalent: ``x < 8`` does not read bit 2
           ``leading < 8``                                  (equivalence proof and exhaustive check, not committed)
   14      ``estimator_solve.sv`` 325, SFO_SLOPE loaded on  caught by ``reset_core``: a core reset while the
           every edge while the slope pair is set           reciprocals are formed, then END_CODE 1
   18      ``apb_regs_core.sv`` 242, ``check_pending``;     caught by ``apb_collide``: 13 arms across the stop
           an arm on the capture's stopping edge
   21      ``stf_detector_cordic.sv`` 51, load angle 0 to   unanswered: moves CFO_COARSE by one in about 1 of 256
           1 (2^-24 turn)                                   angles, inside the documented accuracy of one unit
   91      ``estimator_solve.sv`` 215, ``solve_done``       unanswered, equivalent at the ports: the flag is
           never reset                                      cleared before it is read (argument and probe run)
   95      ``stf_detector_cordic.sv`` 138, CFO_COARSE       caught by ``reset_smp`` (sample reset during the
           load condition inverted                          coarse estimate)
   97      ``apb_regs_core.sv`` 222, held configuration     caught by ``apb_collide``: a DETECT write and a store
           copied on a store read                           read while armed
   106     ``apb_regs_core.sv`` 205, ``saved_symbols``      unanswered, equivalent (induction proof, not committed;
           enable inverted                                  the same change is M3's 93)
   ======  ===============================================  ======================================================

4. Draw of Seed 3 (M3)
======================

.. table:: M3 survivors before the changes

   ======  ===============================================  ======================================================
   Mutant  Place, cause                                     Answer or reason
   ======  ===============================================  ======================================================
   1       ``estimator_cordic.sv`` 124, step[1] in          unanswered, equivalent: step never exceeds 16 (proved by
           ``step != 16``                                   induction, committed)
   2       ``fft64.sv`` 186, negative saturation of the     unanswered, equivalent: the bins reach 23,186 at most
           bin removed                                      (``tb/proofs/exponent_bound.py`` computes the bound)
   6       ``stf_detector_cordic.sv`` 106, bit 0 of y       caught by ``impairments``: case ``weak``, 19 doublings
           inverted; below CFO_COARSE's rounding for C of   of C, CFO_COARSE against the model
           the cases at rms 400
   11      ``estimator_exponent.sv`` 105, bit 4 of E set;   caught by ``impairments``: case ``weak`` gives E = 13,
           E of 13 to 15 never reached                      and RECIP_EXP must lie in 13 to 27
   12      ``equalizer_multiplier.sv`` 47, bit 0 of a       unanswered: Z at most one LSB off, points 4 to 8 LSB off
           partial product of Z                             in 11 runs, inside the point tolerances
   18      ``equalizer_evm.sv`` 94, bit 2 of a square;      caught by every run with a complete analysis: EVM_SUM
           EVM_SUM 2 to 12 units high, inside the old       now exact against the received points
           slack
   20      ``capture_bank.sv`` 33, bank 5 also reads at     unanswered, equivalent at the ports: the extra reads are
           bank 1's reads                                   never selected (argument, no proof)
   26      ``reset_sync.sv`` 14, the sample side's reset    caught by ``reset_smp``: the mid-capture sample reset
           register not reset; seen one sample later        now asserts with clk_smp held low
   93      ``apb_regs_core.sv`` 205, ``saved_symbols``      unanswered, equivalent (induction proof, not committed)
           enable inverted
   101     ``equalizer.sv`` 51, ``bin_kind == 2`` held at   unanswered, equivalent: pass 2 carries data bodies only
           1 in ``pass2_bin``                               (induction proofs along sequencer, derotator and FFT,
                                                            not committed)
   106     ``apb_regs.sv`` 291, ``core_lost`` at once       caught by ``reset_apb``: a store read in the first pclk
           after an APB reset                               cycle after an APB reset in done
   107     ``estimator_recip.sv`` 145, sign loaded on       unanswered, equivalent (induction proof, not committed)
           every fetch state
   109     ``estimator_recip.sv`` 85, ``write_pending``     unanswered, equivalent (induction proof, not committed)
           term of the hand-off
   ======  ===============================================  ======================================================

After the changes M3's survivors are 1, 2, 12, 20, 93, 101, 107 and 109, all
listed above as unanswered. M2's are 1, 3, 7, 13, 21, 91 and 106.
