.. ----------------------------------------------------------------------------
.. port_faults.rst : release 1.5, six faults seen at the ports and mended
.. ----------------------------------------------------------------------------

==============================
Release 1.5 Port Faults
==============================

1. Summary
==========

Release 1.4 (commit 637ea6c, runs R16 and RL6) was simulated at its ports
against the requirements and the documents, and six faults were found. Four
gave wrong data under an OKAY response or END_CODE 0, one armed the core
after the access had reported the arm as failed, and one missed the detect
latency when the sample source paused. Each was mended at its cause in the
RTL, and a check that fails on release 1.4's RTL and passes on release
1.5's was added to an existing sign-off run. The design review record lists
them as F1 to F6 (section 10) and the reviews of the two architecture
changes in sections 11 and 12.

Two mends change the architecture: the detector's decision moved to a gated
branch of its own, and the LTF peak search uses a new magnitude and a new
combination of the two bodies. The block was therefore laid out again from
the changed RTL at the frozen outline, not mended by a functional ECO on the
frozen database. A functional ECO would have had to add a root clock gate,
a trunk and 215 re-clocked registers, and to rebuild the matched filter's
last stages, on a routed database. No ECO script or metal patch of an
earlier release is left that the new layout no longer needs.

2. Faults, Causes and Mends
===========================

2.1 Arm refused at the capture stop
-----------------------------------

An arm that reached ``apb_regs_core`` on the core edge after the capture
writer stopped found the state still capturing and ``analysis_active`` low,
so it was accepted and wrote ``cfg_pretrigger``. The replay sequencer read
it on the analysis's first edge, the same edge on which ``CHANNEL_CHECK``
restored the old value, and the stopped capture was analyzed with the
refused arm's PRETRIGGER. The core now also counts as busy while
``capture_pending`` (capture count against analysis count, in
``gate_control``) shows a stopped capture whose analysis has not begun, so
that arm is refused before it copies anything. An arm taken on the stop edge
itself still takes the collision path, which now completes one edge before
the analysis reads.

2.2 Store read after one that presetn cut
-----------------------------------------

``CHANNEL_STORE`` dropped ``store_read_request`` as soon as the request fell.
The store branch's gate is open only while the request differs from the
acknowledge, so it closed with the read inside ``estimator_store``'s
pipeline, and the next read's acknowledge came from that frozen read with
the old word. The core now keeps the store's request up until the store
answers and then returns to idle without an answer. A request raised again
in the meantime is taken as new.

2.3 Core reset while a refusal crosses
--------------------------------------

``answer_refused`` was cleared by the core reset while the ``pclk`` side
could still be taking it with the synchronized answer, so a refused store
read or arm ended OKAY. It is now a held word without reset. Every other
word that crosses (held configuration, results, ``store_read_data``) already
had none.

2.4 LTF peak 64 samples early
-----------------------------

The peak search compared q(n) = m(n) + m(n - 64) with m = abs(Re y) +
abs(Im y). At the end of the first body that is a full match plus the half
match on GI2, and at the end of the second two full matches. A CFO near
150 kHz costs the 64-sample match about a third and the 32-sample one about a
tenth, the L1 measure swings by up to 41% with the angle of y, and echoes add
to the early terms, so the end of the first body could win. m is now max +
floor(min / 4) + floor(min / 8) of the two parts, within 0.97 and 1.07 of
abs(y) for abs(y) of 1,000 and more, and q is twice the smaller of m(n) and
m(n - 64), so both bodies must match. The model's sweep
(``model/peak_sweep.py``, 64,000 packets inside 150 kHz from no noise to
10 dB, half of them with two echoes inside the guard interval) gave 84 misses
for release 1.4's decision and 3 for the new one, all 3 at 10 to 12 dB with
echoes between 116 and 150 kHz, and none at 15 dB or better. Receiver Block,
section 4.2, gives the landings by band.

2.5 Short core reset before an arm
----------------------------------

``core_alive`` rose whenever the core saw the request low, also when the
``pclk`` side had not yet seen it low, so an arm started on the sample from
before a reset of a few nanoseconds was taken by the core while the access
ended with SLVERR and ABORT. The ``pclk`` side now returns its synchronized
``core_alive`` one edge later as ``alive_seen``, and the core raises
``core_alive`` only when that is low and the request is low. The channel
leaves its release state only after that.

2.6 Detect latency with a pausing source
----------------------------------------

The threshold decision of sample n came from detector stage 2, which the
sample branch loaded on the edges of samples n + 1 and n + 2, so
``rx_detect`` waited for two later samples. Stages 1 and 2, the run and the
count now sit on a detector branch whose gate passes the second and third
core edges after each sample edge. The writer's detect depth became 1, the
arm edge enables detection only for a PRETRIGGER of zero, and the matched
filter follows a copy of the detect count two sample edges later, so its
first sample is unchanged.

3. Checks
=========

Each check runs inside an existing sign-off run of the bench. Run H1 is the
bench of release 1.5 (commit 5333d16, whose bench is the release's) with ``rtl/`` taken from release 1.4
(637ea6c), on a clean clone with its cases made again: 8 runs passed and the
5 below failed, each on the fault it checks. The same bench passes all 13
runs on release 1.5's RTL (run R18).

.. table:: Checks of the port faults on release 1.4's RTL (run H1)

   =====  =================  ================================================================
   Fault  Run                First failing line on release 1.4
   =====  =================  ================================================================
   1      ``apb_collide``    the arm refused on core edge 2 changed the analysis: LTF start
                             3742, where the capture's PRETRIGGER 3615 gives 3762 and the
                             refused arm carried 3595
   2      ``reset_apb``      read of word 199 cut 21 ns after its access phase began, presetn
                             low 13 ns: the read of word 124 at once returned 0x00036d59,
                             word 124 is 0x00013d1e and word 199 0x00036d59 (10 of 15 cuts)
   3      ``reset_core``     store read in analysis, reset 45 ns after its access phase
                             began: the store read ended with OKAY and data 0x00000000,
                             expected SLVERR and zero
   4      ``impairments``    ltf_echoes: POSITION LTF start 167 is -65 samples from the first
                             LTF body's start at capture index 232
   5      ``reset_core``     2.4 ns reset ending 74.9 ns before the arm's access phase: the
                             arm ended with SLVERR, then STATE 1 (9 of 15 short resets)
   6      ``short_symbols``  rx_detect 17 core cycles after the completing sample, limit 16,
                             smp_valid low on the 1 clk_smp edges after it (21 to 37 for 2
                             to 6 edges)
   =====  =================  ================================================================

The LTF timing unit's own bench (``tb/unit/ltf_timing_tb.sv``) runs the
report's packet and four packets of the sweep at -103 to -150 kHz with two
echoes; on release 1.4's unit it failed at 16, 32 and 64 taps a cycle with
the peaks 64 samples early. The detector's bench pauses the source after
every sample and after every third and holds the latency to 16; its
assertion that stage 1 loads exactly two core edges after the last sample
edge, the proof of the two-cycle exception, failed on a copy whose gate also
passed the first edge. The capture writer's bench re-arms with PRETRIGGER
above zero after a full capture, which the writer's literal enable formula
on the arm edge failed with 136 errors.

The sign-off draw of the new RTL left a survivor in the new arm-edge enable
(the arm edge enabling detection for any PRETRIGGER). ``no_packet`` now
re-arms amid an STF with PRETRIGGER 32 and every capture holds POSITION[11:0]
to at least PRETRIGGER; the mutant fails it (POSITION[11:0] is 0, below
PRETRIGGER 32) and R18's draw catches it.

4. Layout
=========

The block was laid out again from release 1.5's RTL at the frozen outline
with the flow of release 1.4 and four changes, each made for a failure of a
run:

- The clock-tree stage stopped after four rounds of repair-tree pruning with
  one tree still short (2,451, 30, 4, 1 and 0 trees put back in five rounds),
  so it now allows eight.
- The routing stage's global route left one or two gcell edges a track over
  the held-back capacity over the detector's adder arrays. It now pads the
  cells around an overflowing gcell by two sites and legalizes them, for up
  to three rounds. The trial of the integrated RTL needed two rounds; run L1
  and the release needed none.
- In run L1 the routing stage's setup repair met two ends 0.04 ns under its
  margin and then sized 6,724 cells and added 878 buffers across the block,
  and its electrical repair on the global routes' estimate added 366 more.
  The routed block had 6,380 repair buffers and inverters against the bound
  of 5,500. The setup repair is now kept to the failing paths, and slew and
  load are repaired on the extracted routes by the ECO stage, which added 34
  cells (run L2).
- L2 and run R17 (``make signoff`` on its commit, 5333d16) failed the
  sign-off clocks check alone: 16 clock pins of an analysis leaf read
  150.94 ps at the typical corner against 150 ps, and the analysis, sample
  and detector branches' worst pins read 145 to 151 ps. The routed leaves
  read longer than the tree builder's estimate, so the tree's slew aim at the
  slow corner went from 0.2 to 0.18 ns. With the new tree the route after it
  left one gcell edge over, and the spreading rounds now pad further each
  round; the second cleared it (run L3).

.. table:: Layouts of release 1.5

   ========================================  =========  =========  =========  =========
   Figure                                    R16        L1         L2, R17    L3, R18
   ========================================  =========  =========  =========  =========
   Repair buffers and inverters (<= 5,500)   5,243      6,380      5,228      5,230
   Setup slack, sign-off (ns)                +0.349     +0.887     +0.221     +0.258 
   Hold slack, sign-off (ns)                 +0.103     +0.104     +0.114     +0.113 
   Worst clock pin, typical (<= 150 ps)      132.82     148.42     150.94     149.90
   Idle power ratio, typical (<= 15%)        11.82%     12.41%     .          12.43%
   ========================================  =========  =========  =========  =========

5. Sign-Off
===========

R18 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of release
1.5 (commit 7456ddd) with an empty build folder and an empty HOME: SIGNOFF
PASS with 29 checks passed and 5 not applicable, every own check passing, in
3,419 s, and a final DEF byte for byte L3's. It wrote ``runs/signoff.csv``
again. RL8 is ``signoff run signoff/rxm.toml --release`` on R18's build
right after it: SIGNOFF PASS with 30 checks passed, the record compared
(24 of 24 items), in 1,886 s. The lines are in ``runs/excerpts/r18_make_signoff.txt``
and ``runs/excerpts/rl8_release.txt``. CI passed its 11 steps on 7456ddd in
1,292 s.

.. table:: Measured figures of release 1.5 (R18)

   ====================================  ================  ==================  ===========
   Figure                                Limit             R16 (release 1.4)   R18
   ====================================  ================  ==================  ===========
   Detect latency, worst (cycles)        16                13, 37 paused       8
   Analysis latency, worst (cycles)      8,600             6,641               6,641
   Idle power ratio, typical and slow    15%               11.82%, 12.67%      12.43%, 13.29%
   Repair buffers and inverters          5,500             5,243               5,230
   Setup slack (ns)                      0                 +0.349              +0.258
   Hold slack (ns)                       0                 +0.103              +0.113
   Worst clock pin, typical (ps)         150               132.82              149.90
   Mutants, all and control              26/30, 14/20      29/30, 17/20        29/30, 17/20
   Coverage, lines and branches          90%               99.09%, 97.27%      99.39%, 97.70%
   Synthesized and placed cells          .                 51,760, 60,913      51,576, 60,722
   ====================================  ================  ==================  ===========

The detect latency of release 1.4 is 13 with a steady source and 37 with the
pausing one of section 3, which release 1.4's bench did not have. The worst
clock pin is 0.1 ps under its limit.

6. Not Checked
==============

The sweep's figures rest on the bit-exact model, which the RTL equals on
every bench packet; no packet of the sweep was simulated on the RTL apart
from the five of the unit bench. Echoes stronger than -12 dB land the LTF
peak 2 to 16 samples late with both decisions (3.5% of packets at -6 to
-3 dB); that is a property of the sign-quantized filter and is stated in
Receiver Block, section 4.2. Fault 2's mend rests on the request being low
for several core cycles after ``presetn``, which the ``pclk`` side's reset
synchronizer and answer synchronizer guarantee at the specified clocks; the
bench cut 15 reads at 16 to 35 ns. The register-file mends have no formal
proof; they are covered by the bench runs above and the unit benches.
