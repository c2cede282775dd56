.. ----------------------------------------------------------------------------
.. acquisition.rst : sample FIFO, detector, matched filter and capture
.. ----------------------------------------------------------------------------

==========================
Acquisition Units
==========================

1. Design
=========

The acquisition units take the samples from the port, find a packet and
store the capture. ``sample_fifo`` carries each sample from ``clk_smp`` to the
core and asks ``gate_control`` for one edge of the sample branch per sample.
On that branch ``stf_detector`` keeps the sample history, and on the detector
branch, which takes the second and third core edges after each sample edge,
it decides on each sample. ``capture_writer`` fills the eight ``capture_bank``
units as a ring. The
matched filter ``ltf_timing`` runs on its own branch from packet detect until
it has found the LTF timing. ``gate_control`` holds every gate enable of the
core on the free branch.

This section completes the Lanai-RXM Receiver Block specification, sections
2.3, 4.2, 4.3, 6.2 and 7, for these units. The branches and the registers
that each unit holds on them are listed below.

.. table:: Units and branches

   ===================  ==============================  =================================================
   Unit                 Branches                        Registers
   ===================  ==============================  =================================================
   ``sample_fifo``      clk_smp, free, sample           memory and write pointer on clk_smp, pointer
                                                        synchronizers and request on free, read pointer
                                                        and output register on sample
   ``stf_detector``     sample, detector                47-sample history, leaving terms, CORDIC and the
                                                        matched filter's copy of the detect count on
                                                        sample, stages 1 and 2, run counter and detect
                                                        count on detector
   ``ltf_timing``       matched                         64-sample window, six pipeline stages, 64 past
                                                        values of m, peak search
   ``capture_writer``   sample                          ring address, counters, results
   ``capture_bank``     bank *b*                        macro input registers, read capture register
   ``gate_control``     free                            gate enables, ``analysis_active``, ``rx_detect``
   ===================  ==============================  =================================================

Every sample edge delivers one sample. Sample edges are at least four core
cycles apart, which the units below rely on. The latencies between the
units are listed in the following table, each in edges of the branch named.

.. table:: Acquisition latencies

   ================================================  ==================================================
   Path                                              Latency
   ================================================  ==================================================
   clk_smp edge of a sample to its sample edge       3 core cycles, 4 if the synchronizer resolves late
   sample edge of sample *n* to its decision         3 core cycles (detector edges 2 and 3 after it),
                                                     then combinational
   decision of sample *n* to ``rx_detect`` high      1 core cycle
   sample edge of sample *n* to the writer's detect  1 sample edge
   sample edge of *n* to the matched detect count    2 sample edges
   matched filter's detect count to its first edge   2 core cycles
   sample edge *t* to the bank edges of its write    core edges *t* + 2 and *t* + 3
   ================================================  ==================================================

2. Sample FIFO
==============

2.1 Write side
--------------

The write side takes a sample on every ``clk_smp`` edge at which
``smp_valid`` is high, the FIFO is not full and the write side is out of
reset. It writes the eight-entry memory and advances a 4-bit write pointer
and its Gray copy. The read pointer reaches the write side in Gray code
through a ``sync_2ff``, and the FIFO is full when the two Gray pointers
differ in exactly their two upper bits. At 20 Msps the FIFO never fills.

The write side is reset by ``rst_smp_n`` or ``rst_core_n``, through a
``reset_sync`` on ``clk_smp`` whose input is the AND of the two port resets.
Assertion clears the write pointer at once. Release takes two ``clk_smp``
edges, so the samples of the first two ``clk_smp`` edges after the later of
the two resets rises are dropped and the third is taken.

2.2 Request and read
--------------------

The write pointer reaches the free branch in Gray code through a
``sync_2ff``. The read side asks for a sample edge with ``sample_request``
when all of the following hold.

* The synchronized write pointer differs from the read pointer.
* ``sample_enable`` is low, so no sample edge is already enabled.
* At least three edges have passed since the last sample edge, so the next
  sample edge is at least four core cycles after it.
* ``sample_reset_active`` is low.

``gate_control`` registers the request into ``sample_enable``, which passes
the next edge to the sample branch. On that edge the read pointer advances
and the output register ``sample_i``, ``sample_q`` takes the oldest entry.
``sample_parity`` toggles on every sample edge. A sample that arrives early
waits in the FIFO. Samples are taken also when the receiver is not armed.

2.3 Reset of the sample domain alone
------------------------------------

The write side's reset register (``rst_smp_n`` or ``rst_core_n``, released
by a ``reset_sync`` on clk_smp) reaches the free branch through a
``sync_2ff`` whose reset value reads as "in reset", so both its assertion and
its release are synchronized. The flag is ``sample_reset_active``, and it
stops requests on the cycle it rises. It rises at most three core cycles
after ``rst_smp_n`` falls, and falls at most three clk_smp periods and four
core cycles after ``rst_smp_n`` or ``rst_core_n`` rises, whichever is later.

The capture writer must see the reset on a sample edge to abort the
capture, and the read pointer must return to 0 with the write pointer. The
read side therefore asks for one sample edge after the flag rises, at the
usual spacing, and ``sample_reset_active`` stays high until that edge has
passed. An edge that was already enabled when the flag rose serves as well.
On an edge that sees ``sample_reset_active`` high the read pointer is cleared
and the output register holds, so the sample branch sees the last sample
again. The write pointer synchronizer is not cleared. It follows the write
pointer to 0 while the write side is in reset, and requests ignore it until
``sample_reset_active`` falls. The sample reset thus reaches no core
register through a reset pin.

A write pointer that jumps at the reset assertion can reach the free branch
one cycle before the flag. A request made on that cycle gives a sample edge
two cycles later, when the flag is already high, so that edge clears instead
of popping. The clearing edge comes at most seven core cycles after the
assertion. ``rst_smp_n`` must stay low for at least two ``clk_smp`` periods,
so that the write side leaves reset only after the read pointer is clear.

3. STF Detector
===============

3.1 Pipeline
------------

The detector holds the last 47 samples in a shift register with reset, so
the window sums start consistent with zero samples after a reset. It
computes C(n) and P(n) of sample *n* by running sums. The history and the
leaving terms are on the sample branch. Stages 1 and 2, the run and the
detect count are on the detector branch, which passes the second and third
core edges after each sample edge, *D2(n)* and *D3(n)*. Sample edges are at
least four core cycles apart, so both edges come before the next sample
edge. Sample *n* is in ``sample_i`` from its sample edge *S(n)* on. The
stages are listed below.

.. table:: Detector stages

   ======================  ===========================================================  =========================
   Registers               Content                                                      Loaded on
   ======================  ===========================================================  =========================
   leaving terms           r(n-32) conj(r(n-48)) and abs(r(n-32))^2                     *S(n)*
   stage 1                 r(n) conj(r(n-16)) and abs(r(n))^2 less the leaving terms    *D2(n)*, zero on *D3(n)*
   stage 2                 C(n), P(n), THRESHOLD x P(n) and the POWER_MIN test          *D3(n)*, unchanged on
                                                                                        *D2(n+1)*
   decision                threshold test and run, combinational into ``detect_count``  after *D3(n)*
   enable copy             ``detect_enable`` as set on *S(n)*                           *D3(n)*
   run and count           run length and detect total through sample *n*               *D3(n+1)*
   ======================  ===========================================================  =========================

The leaving terms of sample *n* are formed while sample *n-1* is current,
from history entries 30 and 46. Stage 1 holds two 12 x 12 products and a
subtraction per word, and has two cycles from the sample edge (section 8 of
the Receiver Block specification). It is cleared on *D3(n)*, so stage 2's
load on *D2(n+1)* adds nothing. Stage 2 adds stage 1 to the running sums,
multiplies P(n) by THRESHOLD and compares P(n) with POWER_MIN in the same
cycle, so that the decision needs only additions and compares.

The samples ``r(n) = I + jQ`` are the 12-bit two's complement words of
``sample_i`` and ``sample_q`` on the sample edges, including a sample that the
branch sees twice at a sample reset, and are 0 before the last core reset.
Stage 2 holds the exact window sums

    C(n) = sum over k = 0 to 31 of r(n-k) conj(r(n-k-16))

    P(n) = sum over k = 0 to 31 of abs(r(n-k))^2

each part as a 30-bit two's complement word. No part exceeds 2^28 in
magnitude, so the running sums never wrap and nothing is rounded.

``detect_count`` is the registered detect count plus the decision of sample
*n*. It is therefore a level that changes once, shortly after *D3(n)*, and
holds until *D3(n+1)*, also while both branches are stopped. The capture
writer and the CORDIC take it on the next sample edge, ``gate_control`` on
the next core edge, and the matched filter through a copy that the sample
branch delays by two sample edges (``matched_detect_count``).

3.2 Threshold test and run
--------------------------

Sample *n* meets the threshold when ``M x 256 >= THRESHOLD x P(n)`` and
``P(n) >= POWER_MIN x 256``, with ``M = max + floor(min / 2)`` and max and
min the larger and smaller of ``abs(Re C)`` and ``abs(Im C)``. M is the
larger of ``abs(Re C) + floor(abs(Im C) / 2)`` and
``abs(Im C) + floor(abs(Re C) / 2)``, so the test is made as two sums, either
of which may reach ``THRESHOLD x P(n)``, and needs no compare of the
magnitudes.

The run counts the consecutive samples that meet the threshold, on every
sample, and saturates at 255. Packet detect occurs on the first sample that
meets the threshold, completes a run of HOLD samples (HOLD 0 counts as 1)
and is decided with ``detect_enable`` high. That sample is the trigger
sample. A run that started before detection was enabled counts in full, so
a packet whose STF is already running when detection is enabled is
detected on its first enabled sample. The writer drops ``detect_enable`` on
the first sample edge after the detect, which always comes before the next
decision, and raises it again only after the next arm, so each arm gives
one detect.

The decision on sample *n* takes every input on *D3(n)*, as listed below.

.. table:: Inputs of the decision on sample n

   ==================  ===================================================================
   Input               Taken
   ==================  ===================================================================
   ``detect_enable``   as set on *S(n)*, copied on *D3(n)*
   THRESHOLD           on *D3(n)*, into ``threshold_power`` and ``threshold_taken``, by
                       which *D2(n+1)* multiplies again
   HOLD                on *D3(n)*, into ``run_ready``
   POWER_MIN           on *D3(n)*, into ``power_met``
   ==================  ===================================================================

The decision therefore holds from *D3(n)* until ``detect_total`` takes it on
*D3(n+1)*, and every user of ``detect_count`` sees the same decision.
The count never returns to an earlier value, except through a core reset,
which also resets its users.

The core's copy of the configuration changes only at an arm: a register
write while armed changes only the register file's word, which the next arm
copies. A copy on a core edge *E* applies to the decision on every sample
whose *D3* comes after *E*. The writer takes the arm on the first sample edge
after *E*, and with it every detect decided before that edge. A sample
decided before that edge, with either configuration and the replaced arm's
enable, can thus give an ``rx_detect`` of the replaced arm, but no capture.

3.3 Detect latency
------------------

The detect latency is counted from the first core edge after the
``clk_smp`` edge that takes the completing sample (edge 0), to the first
core edge at which a register sees ``rx_detect`` high. The registers on the
way are listed below.

.. table:: Detect latency

   ==========================================  ====  ===============================================
   Register                                    Edge  Note
   ==========================================  ====  ===============================================
   write pointer, Gray code                    none  on the ``clk_smp`` edge
   write pointer synchronizer, first stage     0
   write pointer synchronizer, second stage    1     request is combinational from here
   ``sample_enable``                           2
   ``sample_i``, ``sample_q``                  3     sample edge *S(n)*, ``after_sample_edge`` set
   ``detector_first``, ``detector_enable``     4     free branch, no detector edge
   detector stage 1                            5     *D2(n)*, ``detector_second`` set
   detector stage 2, run, count, enable copy   6     *D3(n)*, decision combinational
   ``rx_detect``                               7
   first edge that sees ``rx_detect`` high     8     latency 8
   ==========================================  ====  ===============================================

A synchronizer that resolves one cycle late adds one cycle. The decision
needs no sample after sample *n*, so the latency does not depend on
``smp_valid`` after the completing sample. It is f + 5 cycles for a sample
edge f cycles after edge 0, and at most 10 for the FIFO latencies of
section 2. The unit testbench measured 8 cycles on every one of its 51
detects, 12 of them with a source that pauses for 1 to 6 ``clk_smp`` edges
after every sample or after every third.

The stages run on a branch of their own, because the sample branch ticks
once per sample. Stage 1 takes two cycles, so the detector branch uses the
second and third edges after the sample edge. The decision path ends in
``rx_detect`` on the free branch one core cycle after *D3(n)*. The trigger
sample is known to the writer on *S(n+1)*, and the writer corrects the ring
address for this depth.

3.4 Coarse CFO
--------------

On the first sample edge after the detect, a sequential CORDIC on the sample
branch takes C of the trigger sample from stage 2, which holds it until
*D3(n+1)*. It rotates C by half a turn into
the right half plane where Re C is negative, shifts both words up until one
of them reaches 2^27 to keep the angle precise for small C, and then runs 20
vectoring steps with the angle in 2^-24 turn. The edge after the last step
sets ``cfo_coarse = round(angle / 2^8)`` with halves rounded up, which
approximates ``round(angle(C) / (2 pi 16) x 2^20)``. A C of zero
gives 0.

The CORDIC holds two 32-bit two's complement words x and y and a 25-bit two's
complement angle a (the angle above). It works in the following steps, none
of which overflows.

1. Load. Where ``Re C >= 0``, x = Re C, y = Im C and a = 0. Where
   ``Re C < 0``, x = -Re C, y = -Im C, and a = 2^23 if ``Im C >= 0`` or
   -2^23 if ``Im C < 0``.
2. Normalization. While both x and y lie in -2^27 to 2^27 - 1, both are
   doubled, one doubling an edge. The number of doublings is n.
3. Vectoring. Step i, for i = 0 to 19, uses the constant
   ``A(i) = round(2^24 atan(2^-i) / (2 pi))``, rounded to the nearest integer
   (A(0) = 2,097,152 and A(19) = 5). Where y >= 0, x becomes ``x + (y >> i)``,
   y becomes ``y - (x >> i)`` and a becomes ``a + A(i)``. Where y < 0, x
   becomes ``x - (y >> i)``, y becomes ``y + (x >> i)`` and a becomes
   ``a - A(i)``. Both shifts are arithmetic, rounding toward minus infinity,
   and both take the words as they were before the step.
4. Result. ``cfo_coarse = floor((a + 128) / 2^8)``, a 20-bit two's complement
   value in 2^-20 turn a sample.

Only the angle is used, so the CORDIC gain needs no compensation. A detect
that comes before ``cfo_coarse`` is set loads the CORDIC again, and the
earlier result is not written.

CFO_COARSE is the measured offset with its own sign. The
derotator rotates by minus its NCO phase, and this sign makes that rotation
remove the offset. The result differs from the exact value by at most 1. The
detect decision is complete three core cycles after the trigger sample's edge,
so the load is on the next sample edge. The normalization takes one edge for
each of its n doublings and one to leave, so ``cfo_coarse`` is set on sample
edge 23 + n after the trigger sample's, with n the number of doublings, which
is 5 or 6 for a packet at the level of the bench's cases. This is long before
analysis can start. A C of zero sets it on the second sample edge. The
range that results at the ports is given in the Lanai-RXM Interface
Specification, section 4.2.
``cfo_coarse`` has no reset.

4. LTF Timing
=============

4.1 Window and reference
------------------------

The matched branch runs from packet detect until the search ends. It
cannot hold samples from before the detect, so the filter output is taken
only once 64 new samples are in the window. The first sample that the branch
sees is the trigger sample plus 2. The branch follows a copy of the detect
count that the sample branch takes two sample edges after the detect, on the
sample edge of the trigger sample plus 2, and the gate opens two cycles
later. A sample
is new when ``sample_parity`` differs from its value on the previous matched
edge, and the first sample of a search is always taken.

The window holds ``a = I + Q`` and ``b = I - Q`` of each sample, 13 bits
each. With the sign-quantized reference ``s(k)``, each tap adds +-a or +-b to
the real part of y and the other word to the imaginary part. Negated words
enter the adder tree inverted, and each group of taps adds its count of
negations as a constant. The reference signs come from the time-domain LTF
body ``L(k)``, the inverse DFT of the 52 LTF subcarrier values without
scaling. ``Im L(0)`` and ``Im L(32)`` are exactly zero and count as
positive. The masks of negative parts, bit *k* for tap *k*, are listed below.

.. table:: Reference sign masks

   ================  ======================
   Part              Negative where set
   ================  ======================
   Re L(k)           0x862467d937cc48c2
   Im L(k)           0x3084fc1e0f81bde6
   ================  ======================

With ``R(k)`` and ``J(k)`` bit *k* of the two masks, the reference is
``s(k) = (1 - 2 R(k)) + j (1 - 2 J(k))``. The filter output of offset *o*
(section 4.3) takes tap *k* from sample ``t + o - 63 + k`` of trigger sample
*t*, so tap 63 holds the newest sample, and

    y(o) = sum over k = 0 to 63 of r(t + o - 63 + k) conj(s(k))

The parts of y are exact in 20-bit two's complement words.

4.2 Taps per cycle
------------------

``MF_TAPS_PER_CYCLE`` taps are summed per cycle, in 64 / ``MF_TAPS_PER_CYCLE``
groups read in the cycles that follow the shift of a new sample. At 16 taps
the fourth group is read in the cycle that ends with the earliest next
shift, four cycles later, so no sample ever has to be held. The pipeline
after the window is listed below.

.. table:: Matched filter stages

   ===========  ==================================================================================
   Stage        Content
   ===========  ==================================================================================
   A            sum of one group of taps, real and imaginary
   B            y, the sum of the groups of a sample
   C1           ``abs(Re y)`` and ``abs(Im y)``, 18 bits unsigned each
   C2           the larger and the smaller of the two
   C3           ``m = larger + floor(smaller / 4) + floor(smaller / 8)``, 19 bits unsigned
   D            ``q = 2 min(m(n), m(n-64))``, 20 bits unsigned, from a 64-deep history of m, peak
                compare
   ===========  ==================================================================================

4.3 Search and results
----------------------

Offsets count samples after the trigger sample. The filter output of offset
65 is the first whose window holds only new samples, and q of offset 129 is
the first whose m of 64 samples earlier exists. The search therefore
compares q over offsets 129 to 320. The LTF peak lies 319 samples after the
packet start, so any trigger between 7 and 190 samples after the packet
start puts it at a valid offset, from 129 to 312. Every search starts its
peak at q = 0 and offset 0, and only a larger q replaces it. The first of
equal values is therefore kept, and a search in which every q is 0 ends with
offset 0. m truncates its two shifted terms. Neither m nor q is saturated.
Each part of y holds the sum of one word at 32 taps and the other at 32, so
its magnitude is at most 32 x 4,096 + 32 x 4,095 = 262,112, below 2^18. m is
then at most 360,404, below 2^19, and q below 2^20.

After offset 320 the unit sets ``ltf_valid`` when the peak is at least
``16 x LTF_MIN``, compared at 20 bits, and its offset is at most 312, sets ``ltf_peak_offset`` and
sets ``ltf_done_count`` to the detect count that the search served. The gate
closes on the next cycles. A new detect during a search restarts it with the
new trigger and drops all values in the pipeline. ``ltf_valid`` and
``ltf_peak_offset`` have no reset.

5. Capture Writer
=================

5.1 States
----------

The writer acts on sample edges only. ``write_data`` is the FIFO's output
register itself, so a write pairs the ring address registered on a sample
edge with the sample of that edge, and both hold until the next sample
edge. The states are listed below.

.. table:: Writer states

   =====  ==========  ==================================================================
   Value  State       Writes
   =====  ==========  ==================================================================
   0      idle        none
   1      armed       every sample, ring address from 0 at the arm
   2      capturing   every sample until 4095 - D samples follow the trigger sample
   3      stopped     none, until the next arm
   =====  ==========  ==================================================================

5.2 Pre-trigger and trigger
---------------------------

An arm is a change of ``arm_count``. The sample of the edge that sees it is
written at ring address 0, whatever the state, so a new arm restarts a
capture. The writer counts the samples written since the arm. It raises
``detect_enable`` on the edge that writes sample D after the arm sample,
where the arm sample is sample 0, or on the arm edge itself when D is 0. The
arm edge compares D alone, because the count of written samples still holds
the previous capture's on that edge. The detector decides on sample D with
detection enabled, so the trigger sample has at least D written samples
before it.

The writer sees the detect on the edge that writes the trigger sample plus
1. It records ``trigger_address`` as the ring address of that write less 1,
``capture_start`` as ``trigger_address - D``, drops ``detect_enable`` and
writes ``4095 - D - 1`` more samples. An arm seen on the same edge as a
detect restarts the ring and the detect is not taken. With D = 0 the arm
sample itself can then be the trigger sample. The capture then holds capture indexes
0 to 4095 at ring addresses ``capture_start`` to ``capture_start + 4095``,
and ``cfg_pretrigger`` is taken as already clamped to 3,615 by the register
file.

Ring addresses count modulo 4,096. The arm sample *a*, the sample of the
edge that sees the arm, and every later sample are written in order, one a
sample edge. Sample ``a + k`` is thus
written at ring address ``k mod 4096``, ``trigger_address`` is
``(t - a) mod 4096`` for trigger sample *t*, and capture index *j* holds
sample ``t - D + j``. Each word holds ``I`` in bits 23 to 12 and ``Q`` in
bits 11 to 0, both 12-bit two's complement as they left the FIFO.

5.3 Stop and abort
------------------

The edge that writes the last sample sets the state to stopped and
increments ``capture_count``. ``write_active`` stays high with that write
until the next sample edge. Analysis may start two cycles after the stop,
and its first bank edges are the same edges as the last write's two bank
edges, so the write is taken first.

A sample edge that sees ``sample_reset_active`` high in the armed or
capturing state, or together with an arm, aborts the capture. The state
becomes stopped, ``capture_aborted`` is set and ``capture_count``
increments. ``capture_aborted`` is cleared by the next arm.
``trigger_address``, ``capture_start`` and ``capture_aborted`` have no
reset.

6. Capture Bank
===============

6.1 Writes
----------

The bank's input registers hold the chip select, the write enable, the
inverted address and the data. The macro writes whole words, so its write
mask input is tied to all lanes and the upper byte of each word is 0. A
write is loaded on the first bank edge after its sample edge, when
``write_active`` and ``write_bank`` name this bank. The second edge lets the
macro take it and loads an idle word in its place. A third edge, such as
the first analysis edges after the last write, therefore finds either the
idle word or the current address with its own data again. The registers
never hold a stale address and data pair.

6.2 Reads
---------

A read has priority over a write. ``read_address`` and ``read_enable``
registered on analysis edge *t* are loaded on bank edge *t + 1*, with the
chip select set only when ``read_address[11:9]`` equals ``BANK``. The macro
takes them on edge *t + 2* and its data leaves after the falling edge. Edge
*t + 3* loads ``bank_read_data`` when the macro took a read of this bank,
and the register holds it at least until edge *t + 4*. Only a selected bank
toggles its address pins.

7. Gate Control
===============

Every gate enable is a register on the free branch. An enable registered on
edge *t* passes edge *t + 1*. The enables are listed below.

.. table:: Gate enables

   ====================  =============================================================================
   Enable                Registered from
   ====================  =============================================================================
   ``sample_enable``     ``sample_request``
   ``detector_enable``   ``after_sample_edge`` or its copy one cycle later (``detector_first``), so
                         that the detector branch takes the second and third edges after each
                         sample edge. ``detector_second``, the copy of ``detector_first``, marks
                         the third.
   ``mf_enable``         ``matched_detect_count != ltf_done_count``
   ``bank_enable[b]``    the cycle after a sample edge with ``write_active`` and ``write_bank == b``,
                         and the cycle after that, so that bank *b* receives two edges. All banks
                         while ``capture_count != analysis_count`` and not ``stall``.
   ``analysis_enable``   ``capture_count != analysis_count`` and not ``stall``
   ``store_enable``      as ``analysis_enable``, or ``store_read_request != store_read_ack``
   ====================  =============================================================================

``stall`` is a register of ``stream_out`` and enters the enables directly,
so the gates close on the edge after it is set. ``analysis_active`` is
``capture_count != analysis_count`` registered. ``rx_detect`` is high for
one cycle after each change of ``detect_count``. In armed idle only the
sample branch, the detector branch and one bank branch for two edges a
sample each, and the free branch toggle in the core.

8. Verification and Size
========================

Each unit has a self-checking testbench. The checks are listed below.

.. table:: Unit testbenches

   ======================  ==========================================================================
   Testbench               Checks
   ======================  ==========================================================================
   ``sample_fifo_tb``      every sample in order and once, with slow, fast and locked sample clocks;
                           sample edges four cycles apart; resets of each domain alone in mid-traffic
                           with the samples of the first two ``clk_smp`` edges after each release
                           dropped and the third taken; one edge with ``sample_reset_active`` per
                           sample reset
   ``stf_detector_tb``     802.11a STF and LTF built from their definitions, at random CFO and noise;
                           ``detect_count`` against a model of C, P, the threshold and the run on
                           every sample; detect latency from the port, also with a source that
                           pauses 1 to 6 ``clk_smp`` edges after every sample and after every
                           third; ``rx_detect`` one cycle long; ``cfo_coarse`` within 1; enable
                           dropped and raised again; full-scale samples; every stage 1 load two
                           core edges after the last sample edge and its clear on the third;
                           ``detect_count`` unchanged from one *D3* edge to the next, also with
                           THRESHOLD or POWER_MIN raised on the core edge after a detect's *D3*
   ``ltf_timing_tb``       synthetic LTF, peak at the end of the second LTF body; result against a
                           model of y, m and q; five packets of the model with CFO of -103 to
                           -150 kHz and two echoes, two at 15 dB, whose peak lies at the end of
                           LTF 2 and whose sum of L1 magnitudes peaks at the end of LTF 1, held
                           to the model's offset and q; ``LTF_MIN`` at q / 16 and one above; peak
                           below ``LTF_MIN`` and in the last 8 samples; a restarted search; no
                           matched edge while idle; run at 16, 32 and 64 taps
   ``capture_writer_tb``   ring content of each capture against the trigger and D, for D of 0, 17,
                           30, 64, 100, 200, 256, 1000 and 3,615; enable at sample D, on the arm edge
                           for D = 0; re-arm with D > 0 after a capture of more than D samples and
                           while armed past D; an arm on the edge that sees a detect, with D = 0 and
                           30; re-arm while capturing; abort while armed and while capturing
   ``capture_bank_tb``     writes with extra bank edges and the replay overlap, macro content and
                           read data at *t + 3* and until *t + 4*, through a stall
   ``gate_control_tb``     edges passed to every branch against the inputs, with random stimulus;
                           two detector edges per sample edge and ``detector_second`` on the third
   ======================  ==========================================================================

Each testbench passed in Verilator and in the four-state simulator, and
each was seen to fail on a deliberate fault in its own unit. The testbenches
do not model a synchronizer that resolves late, so the detect latency of 9
cycles in that case rests on the count in section 3.3. A write left in the
bank registers across a ring wrap is excluded by design and not tested.

Trial synthesis of each unit alone at the slow corner met 12.5 ns with
1.5 ns held back, so no path is longer than about 11 ns. The cell counts of
these runs are listed below. The rows of ``stf_detector``, ``capture_writer``
and ``gate_control`` come instead from the synthesis of the whole block with
its units kept, run again for the detector branch. The 3,090 registers of the
matched filter (window and m history) dominate its size at every tap count.
Its worst path at every tap count is the adder tree of stage A.

.. table:: Trial synthesis

   =====================================  ======  =========
   Unit                                   Cells   Registers
   =====================================  ======  =========
   ``sample_fifo``                        680     256
   ``stf_detector``                       7,801   1,537
   ``ltf_timing``, 16 taps a cycle        9,056   3,088
   ``ltf_timing``, 32 taps a cycle        10,270  3,090
   ``ltf_timing``, 64 taps a cycle        10,049  3,090
   ``capture_writer``                     350     71
   ``capture_bank``, one of eight         151     60
   ``gate_control``                       64      28
   =====================================  ======  =========
