.. ----------------------------------------------------------------------------
.. mutants_r15.rst : runs M4 to M9, the mutant draws of release 1.4
.. ----------------------------------------------------------------------------

==========================================
Runs M4 to M9: Mutant Draws of Release 1.4
==========================================

Release 1.4 changes the bench, the model, its cases and the documents, and no
RTL, constraint or layout script. Its bench was judged on the three draws of
the sign-off command's mutant check that release 1.2 recorded: the release
draw (default seed), and the draws of ``--seed 2`` and ``--seed 3``. Each
draw ran with ``signoff run signoff/rxm.toml --only mutants [--seed N] -j 4
--out FOLDER``, each in a folder of its own, three side by side.

* Before: M4, M5 and M6 ran on commit 2f92594, whose bench is release 1.3's
  (release 1.2's), in 427, 508 and 482 s.
* After: M7, M8 and M9. M7 is the mutant check of run R15's ``make signoff``
  (commit 307b88e); M8 and M9 ran on commit 983019a, in 394 and 393 s. The
  bench, the model and the cases of both commits are the release's.
* An intermediate draw of all three seeds on commit d2d1cb0, with the exact
  comparisons but before the case ``cfo_left``, showed that seed 2's mutant
  21 still survived: the mutated design showed that it changes the angle
  loaded in the left half plane, not the one unit on a rounding boundary that
  release 1.2's record had read (``runs/bit_exact.rst``, section 2).

1. Scores
=========

.. table:: Caught mutants before and after (bars 85% of 30 and 70% of 20)

   ============  ========  ============  ============  ============  ============
   Runs          Seed      All, before   All, after    Control,      Control,
                                                       before        after
   ============  ========  ============  ============  ============  ============
   M4, M7        default   27 of 30      29 of 30      17 of 20      17 of 20
   M5, M8        2         25 of 30      28 of 30      18 of 20      18 of 20
   M6, M9        3         26 of 30      27 of 30      16 of 20      16 of 20
   ============  ========  ============  ============  ============  ============

The counts are the command's own. It also counts as caught, or replaces,
mutants that its own proof shows equivalent (seed 2: two in all and one in
control) and sets aside by rule those that change only a RAM's idle pins
(one in each of seeds 2 and 3).

2. Survivors and Their Answers
==============================

Every survivor of the three draws after the changes is answered below. A
proof runs in ``make mutant-proofs`` (in CI), which fails on an undecided
proof or a time-out, and each proof has a copy with a real fault that it
must reject. "Caught" names the run and the first failing check of the draw
after the changes.

.. table:: Survivors of the release 1.3 bench and their answers

   ========  ===============================================  ===================================================
   Mutant    Place and change                                 Answer
   ========  ===============================================  ===================================================
   d: 1      FFT W16 multiplier input bit                     caught by the exact point check
   d: 25     equalizer rotation product bit                   caught by the exact point check
   d: 28     bit 19 of the exponent sum                       proved: the sum is at most 373,987
                                                              (``exponent_bound.py``)
   d: 92     pilot CORDIC update condition stuck at 1         proved equal by induction, with the condition
                                                              shared by x, y and z as in the mutated design
   d: 103    ``sample_enable`` never reset                    proved: 124 of the 131 sample-branch registers are
                                                              reset by the core reset and the 7 without reset
                                                              hold in reset, scan off; ``sample_enable`` loads 0
                                                              in reset (``sample_branch_resets.py``)
   d: 105    port-1 read window of the channel estimate       proved equal at the store writes by induction
                                                              (``channel_miter.sv``)
   2: 1      H sum bit of the channel estimate                caught by the exact point, store and result checks
   2: 3      constant bit of the equalizer product            caught by the exact point and EVM_SUM checks
   2: 7      derotator entry tags also load at index 2        proved in two steps: the sequencer holds a body's
                                                              tags, and the derotator copy equals the RTL under
                                                              that property
   2: 13     bit 2 of the exponent's leading-bit compare      proved equal (``leading < 8`` never reads bit 2)
   2: 21     left-half-plane load angle of the detector       caught by ``no_packet`` on ``cfo_left``
             CORDIC loses bit 23
   2: 91     ``solve_done`` never reset                       proved in a chain: the copy's ``solve_done`` equals
                                                              the RTL's once a restart has come; the sequencer
                                                              asks for the solve only two bodies after the first
                                                              LTF 1 sample, and that LTF 1 bin, which restarts
                                                              the estimator, leaves the FFT before then
   2: 106,   ``accept`` inverted in the saved fields of the   proved equal, every output of ``apb_regs_core``
   3: 93     register core
   3: 1      pilot CORDIC step compare bit stuck at 0         proved equal by induction
   3: 2      FFT negative output clip stuck off               proved unreachable: every bin is at most 23,186.2
                                                              in magnitude (``exponent_bound.py``)
   3: 12     equalizer product bit stuck at 1                 caught by the exact point and EVM_SUM checks
   3: 20     bank 5 also reads during bank 1's reads          proved: macro writes, sequencer outputs and the
                                                              replay word on valid samples equal; that the
                                                              derotator and FFT never carry the extra read's
                                                              word into a valid bin rests on reading the RTL
   3: 101    equalizer pass 2 bin kind compare stuck at 1     proved in a chain: pass 2 tags carry the data kind
                                                              at the sequencer, derotator and FFT, and the
                                                              equalizer copy equals the RTL on such bins
   3: 107    reciprocal sign loaded in every fetch state      proved equal with the store and free macro data
   3: 109    reciprocal hand-off without the pending write    proved equal by induction
   ========  ===============================================  ===================================================

The proofs of the seed 2 and 3 survivors take every gated clock branch as
one clock, and the chains for 7, 91 and 101 join their steps by matching
property text, not by a tool (``tb/README.rst``, section 8).
