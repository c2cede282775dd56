.. ----------------------------------------------------------------------------
.. replay.rst : replay sequencer, derotator and FFT
.. ----------------------------------------------------------------------------

==========================
Replay Units
==========================

1. Design
=========

The replay units turn a stopped capture into FFT bins at one sample per
analysis edge. ``replay_sequencer`` reads each symbol body from the capture
banks in bit-reversed order, ``derotator`` removes the NCO phase from every
sample, and ``fft64`` delivers the 64 bins of each body in natural order. All
three run on the analysis branch only. A stall stops that branch, so every
counter and pipeline register of the three units freezes with it, and the
fixed latencies below hold in analysis edges through any stall.

This section completes the Lanai-RXM Receiver Block specification, sections
4.4 and 7, for these units. The latencies between the units are listed below.
Each is counted from the edge that registers the first value to the edge that
registers the second.

.. table:: Replay latencies

   ==============================================  ==============
   Path                                            Analysis edges
   ==============================================  ==============
   ``read_address`` to ``replay_*``                4
   ``replay_*`` to ``rotated_*``                   18
   ``rotated_*`` of stream position n to bin n     74
   ``read_address`` to the bin of that sample      96
   ==============================================  ==============

2. Replay Sequencer
===================

2.1 Analysis start and end codes
--------------------------------

An analysis starts on the first analysis edge at which ``capture_count``
differs from ``analysis_count``. That edge drops ``solve_request``, sets
``replay_pass`` to 0 and registers ``cfg_pretrigger + ltf_peak_offset``. The
next edge decides whether the capture is replayed, in the order of the table
below. An analysis that ends without replay sets ``analysis_count`` equal to
``capture_count`` on that edge, two edges after its start. A capture with too
few symbols ends on the fourth edge.

.. table:: End codes

   ========  ======================================================  ===============  ================
   End code  Condition                                               ``ltf_start``    ``data_symbols``
   ========  ======================================================  ===============  ================
   3         ``capture_aborted``                                     0                0
   1         ``ltf_valid`` low, or ``ltf_start - 4`` below 0         0                0
   2         fewer than two data symbols to analyze                  computed         0
   0         both passes replayed                                    computed         N
   ========  ======================================================  ===============  ================

The LTF start is ``ltf_start = cfg_pretrigger + ltf_peak_offset - 127``. A first
LTF body whose first read would lie before capture index 0 is not held in the
capture, so such an analysis ends with end code 1, as if no LTF timing had been
found. ``ltf_start``, ``data_symbols`` and ``end_code`` are registers without
reset. The register file copies them at done.

2.2 Number of data symbols
--------------------------

Data symbol *s* is held when its body ends inside the capture, that is when
``ltf_start + 203 + 80 s <= 4095``. The number held is therefore
``floor((3892 - ltf_start) / 80) + 1``, or 0 when ``ltf_start`` exceeds 3892.
The sequencer computes ``floor((3892 - ltf_start) / 80)`` as
``(room * 205) >> 10`` with ``room = floor((3892 - ltf_start) / 16)``, which is
exact over the range used, and adds 1. The number
analyzed is ``N = min(cfg_symbols, held)``.

The capture is 4,096 samples long and a packet with 48 data symbols is 4,160
samples long, so no capture holds the whole packet. Its 48 data symbol bodies
are held when the trigger comes late enough in the STF (Lanai-RXM Receiver
Block specification, section 4.4). With a trigger 48 samples into the STF
and ``cfg_pretrigger`` at 0, 47 symbols are held. At the PRETRIGGER default
of 256, 44 are held.

2.3 Passes
----------

Pass 1 reads the first LTF body, the second LTF body and data bodies 0 to
N - 1. Pass 2 reads data bodies 0 to N - 1. The first capture index of each
body is given in the Lanai-RXM Receiver Block specification, section 4.4. Each
body is read as step *n* = 0 to 63 at capture index ``first + i`` with
``i = bitrev6(n)``, and the bodies of one pass follow one another with no gap.
The read address is ``capture_start + first + i`` modulo 4,096.

At the last read of pass 1 the sequencer raises ``solve_request`` and waits.
It samples ``solve_done`` only while it waits, and the first read of pass 2 is
registered one edge after the edge on which it sees ``solve_done`` high.
The joint estimator is expected to hold ``solve_done`` low while
``solve_request`` is low. ``solve_request`` is dropped again at the start of the
next analysis.

At the last read of pass 2 a drain count of ``DRAIN_CYCLES`` starts. Done is
the edge at which ``analysis_count`` is set equal to ``capture_count``, which is
``DRAIN_CYCLES`` edges after the last read. ``DRAIN_CYCLES`` covers the read
pipeline, the derotator, the FFT and the equalizer, with a margin of 8 edges.

.. table:: Sequencer parameter

   =====================  =======  ==================================================
   Parameter              Default  Use
   =====================  =======  ==================================================
   ``EQUALIZER_LATENCY``  8        edges from a bin to the equalizer's output point
   ``DRAIN_CYCLES``       112      4 + 18 + 74 + ``EQUALIZER_LATENCY`` + 8, derived
   =====================  =======  ==================================================

The equalizer delivers a point four edges after its bin. The default of 8
leaves room for a small change there without a change here.

The whole analysis of N symbols takes ``4 + 64 (2 N + 2) + 1 + DRAIN_CYCLES``
analysis edges plus the time from ``solve_request`` to ``solve_done``. For 48
symbols this is 6,389 edges plus the estimator's time.

2.4 Read pipeline
-----------------

A read registered on analysis edge *t* is in the bank's read capture register
from edge *t + 3*. The sequencer registers a one-hot bank select from the
address on edge *t + 3* and, on edge *t + 4*, the selected word into
``replay_i`` (word bits 23 to 12) and ``replay_q`` (bits 11 to 0), together with
``replay_position`` and ``replay_index``. ``replay_kind``, ``replay_symbol`` and
``replay_pass`` change only with the first sample of a body (``replay_index``
0) and hold until the next body starts.

3. Derotator
============

The derotator rotates every replayed sample by the negative of its NCO phase
and scales it by the inverse CORDIC gain, so that its output has the scale of
the 12-bit input. A sample registered into ``replay_*`` on one analysis edge
is registered into ``rotated_*`` 18 edges later. The output tags are caught
at the first sample of each body and change only with the first sample of the
next.

3.1 Inputs and outputs
----------------------

The data nets at the unit's boundary are listed below. ``cfo_coarse`` and
``cfo_residual`` are read modulo 2^20, so a negative value enters as its
two's complement.

.. table:: Derotator data nets

   ======================  =====  ==============================================================
   Net                     Width  Format
   ======================  =====  ==============================================================
   ``replay_i``, ``_q``    12     signed, capture word bits 23 to 12 and 11 to 0
   ``replay_position``     12     capture index *p* of the sample, ``first + i``, unsigned
   ``replay_index``        6      body index *i* of the sample, ``bitrev6(n)`` at read step *n*
   ``replay_pass``         1      0 in pass 1, 1 in pass 2
   ``cfo_coarse``          20     CFO_COARSE, signed, 2^-20 turn a sample
   ``cfo_residual``        20     CFO_RESIDUAL, signed, 2^-20 turn a sample
   ``rotated_i``, ``_q``   13     signed, same scale as ``replay_i`` and ``replay_q``
   ======================  =====  ==============================================================

3.2 NCO phase
-------------

The phase of the sample, in 2^-20 turn, is

    phase = (increment * p + i * 2^19) modulo 2^20

with the increment equal to ``cfo_coarse`` in pass 1 and to
``(cfo_coarse + cfo_residual) modulo 2^20`` in pass 2. The half turn for odd
*i* moves the spectrum by 32 bins. The product is formed on the first edge as
the low 20 bits of ``increment * p[5:0]`` and the low 14 bits of
``increment * p[11:6]``, and the second edge adds them with weights 1 and 2^6
and ``i[0] * 2^19`` modulo 2^20, which gives exactly the phase above.

The increment is taken per sample from that sample's ``replay_pass``. For a
sample registered into ``replay_*`` on edge *e*, pass 1 uses ``cfo_coarse`` as
it stands at edge *e + 1*. Pass 2 uses the sum of both inputs as they stand at
edge *e*, because the sum is registered on every edge. Both inputs must
therefore be stable from the edge that registers the first sample of a pass
into ``replay_*`` until the edge after its last sample.

The second edge splits the phase into the nearest quarter turn and a signed
residual within an eighth of a turn:

    u       = (phase + 2^17) modulo 2^20
    quarter = floor(u / 2^18)
    z_0     = (u modulo 2^18) - 2^17

so that ``phase = quarter * 2^18 + z_0`` modulo 2^20, with quarter from 0 to 3
and ``z_0`` from -2^17 to 2^17 - 1. A phase exactly halfway between two
quarter turns goes to the upper one with ``z_0 = -2^17``.

3.3 Gain compensation and quarter turn
--------------------------------------

Each component *s* of the sample is scaled by the inverse gain of the 14
CORDIC iterations, rounded half up to 5 fraction bits:

    G = floor(2^16 * product over k = 0 .. 13 of (1 + 2^-2k)^(-1/2) + 1/2) = 39797
    c = floor((G * s + 2^10) / 2^11)

The first edge registers ``s * 311`` and ``s * (-11)``, and the second joins
them as ``s * 311 * 128 + s * (-11) = G * s`` before the rounding, so the split
is exact. The result lies within 39,797 in magnitude and is held as an
18-bit signed number in units of 2^-5 of an input LSB.

The third edge multiplies the vector ``(c_i, c_q)`` by ``(-j)^quarter``,
which is exact. Quarter 0 keeps it, 1 gives ``(c_q, -c_i)``, 2 gives
``(-c_i, -c_q)`` and 3 gives ``(-c_q, c_i)``. The result is ``(x_0, y_0)``.

3.4 CORDIC
----------

Edges 4 to 17 each perform one rotation-mode CORDIC iteration, k = 0 to 13,
which together rotate ``(x_0, y_0)`` by ``-z_0``. The angle of iteration *k*
is

    a_k = floor(2^20 * atan(2^-k) / (2 pi) + 1/2)

in 2^-20 turn, from 131,072 at k = 0 to 20 at k = 13. Iteration *k* is

    z_k >= 0:  x_(k+1) = x_k + (y_k >> k),  y_(k+1) = y_k - (x_k >> k),  z_(k+1) = z_k - a_k
    z_k < 0:   x_(k+1) = x_k - (y_k >> k),  y_(k+1) = y_k + (x_k >> k),  z_(k+1) = z_k + a_k

where both new components are formed from the values before the iteration
and ``>>`` is an arithmetic shift right, which rounds toward minus infinity. A
remaining angle of exactly zero counts as not negative. ``x`` and ``y`` are
18-bit signed numbers with 5 fraction bits and stay below 92,700 in
magnitude, so they never wrap. The remaining angle is exact, because
``|z_k|`` never exceeds ``a_(k-1)`` for k = 1 to 13. Only the sign of ``z_13``
is used.

The 18th edge rounds the result half up to an integer:

    rotated_i = floor((x_14 + 16) / 32),  rotated_q = floor((y_14 + 16) / 32)

The output magnitude stays below 2,900, so the 13-bit output needs no
saturation.

3.5 Pipeline and accuracy
-------------------------

The pipeline is listed below.

.. table:: Derotator pipeline

   ======  =====================================================================
   Edge    Registered
   ======  =====================================================================
   1       low 20 bits of ``increment * p[5:0]``, low 14 bits of
           ``increment * p[11:6]``, ``i[0]``, and ``s * 311`` and ``s * (-11)``
   2       quarter and ``z_0``, and c
   3       ``(x_0, y_0)`` and ``z_0``
   4-17    iterations 0 to 13, one a stage
   18      ``rotated_i`` and ``rotated_q``
   ======  =====================================================================

On the unit testbench's stimulus (``tests/units/derotator``, 38,400
samples) the error against a rotation in real arithmetic is 0.26 LSB rms and
0.93 LSB at most. The RTL and the bit-exact model give these figures alike,
because their outputs are equal.

4. FFT
======

4.1 Structure
-------------

``fft64`` is a radix-2^2 single-path delay-feedback FFT with decimation in
time. It takes ``rotated_i`` and ``rotated_q`` as 13-bit signed numbers over
their full range and delivers ``bin_i`` and ``bin_q`` as 16-bit signed
numbers. The input is stream position *n* of a body, which is sample
``bitrev6(n)``, and the output at position *n* is bin *n*. Each stage is a
radix-2 butterfly with a feedback line of D samples. Between the stage pairs a
pipelined multiplier applies the twiddle that belongs to the position. The
second stage of each pair takes the last quarter of each group of 2D samples
times -j by exchanging operands. The stages are listed below.

.. table:: FFT stages

   ===========  ========  ===========  ===================================  =============
   Stage        Delay D   Output bits  Twiddle                              Latency
   ===========  ========  ===========  ===================================  =============
   1            1         14           none                                 2
   2            2         15           times -j                             3
   multiplier   none      16           W16, 15-bit coefficients             2
   3            4         17           none                                 5
   4            8         18           times -j                             9
   multiplier   none      18           W64, 15-bit coefficients             2
   5            16        19           none                                 17
   6            32        20           times -j                             33
   output       none      16           round(x / 8), saturated              1
   ===========  ========  ===========  ===================================  =============

Each butterfly output is one bit wider than its input and the -j exchange
only swaps and negates, so the stages are exact. For every 13-bit input the
multiplier results fit their 16 and 18 bits, so nothing wraps, and the
multipliers and the output are the only places where bits are lost.

The arithmetic of one body follows. With ``x(m)`` the sample of body index
*m*, the stage input is ``v_0(n) = x(bitrev6(n))``. Stage pair *s* (s = 1,
2, 3) is a radix-4 step with span ``L = 4^(s-1)``, which maps ``v_(s-1)`` to
``w_s`` in exact integer arithmetic as

    w_s(n) = sum over u = 0 .. 3 of v_(s-1)(n - L r + L u) * (-j)^(bitrev2(u) r),  r = floor(n / L) modulo 4

The first multiplier forms ``v_1(n) = T(w_1(n), 4 k t)`` with
``k = n modulo 4`` and ``t = bitrev2(floor(n / 4) modulo 4)``, which is
``W16^(k t)``. The second forms ``v_2(n) = T(w_2(n), k t)`` with
``k = n modulo 16`` and ``t = bitrev2(floor(n / 16))``, which is
``W64^(k t)``. In both, *k* is the position inside its quarter group, *t* is
0, 2, 1 and 3 for the four quarters, and *n* is the position of the sample in
its body. The output is

    bin(n) = min(32767, max(-32768, floor((w_3(n) + 4) / 8)))

for each part, which is ``round(x / 8)`` with halves rounded up.

The twiddle multiplier ``T(a + j b, e)`` uses the coefficient ``c + j s`` of
``W64^e = exp(-j 2 pi e / 64)``, with

    c = floor(2^13 cos(2 pi e / 64) + 1/2),  s = floor(-2^13 sin(2 pi e / 64) + 1/2)

held as 15-bit signed numbers so that 1.0 is exact. It returns

    Re = floor((a c - b s + 2^12) / 2^13)
    Im = floor((a s + b c + 2^12) / 2^13)

so each part is rounded half up once from the exact sum of its two products.
The multiplier splits each coefficient into a signed upper byte
``floor(c / 128)`` and an unsigned lower seven bits ``c modulo 128``, sums the
products of each half on its first edge and joins the halves on its second.
The split is exact and does not change the result.

4.2 Gaps and tags
-----------------

Every stage advances on every analysis edge, and a valid bit travels with the
data. Each stage derives the stream position from a count of consecutive
valid samples that clears in every gap. Bodies must therefore arrive whole,
but they may follow one another directly or after a gap of any length, and the
last body leaves the pipeline without further input. The latency of 74 edges
holds for every body.

``bin_kind``, ``bin_symbol`` and ``bin_pass`` are caught when a body's first
sample enters, passed on when it reaches the second multiplier, and loaded
into the output when bin 0 leaves. Each step spans fewer than 64 edges, so the
next body cannot overwrite them first. ``bin_index`` is the output position.

4.3 Accuracy
------------

On the unit testbench's stimulus (``tests/units/fft64``, 400 bodies) the
error against a DFT in real arithmetic, divided by 8, is 0.28 LSB rms, and
0.34 LSB rms on the full-scale noise bodies alone. Rounding halves up at the
output gives noise bodies a mean error of +0.06 LSB. The largest error is
about 1 LSB plus 2^-14 of the largest bin of the body, which comes from the
coefficient rounding. It is 2.05 LSB at a square tone whose main bin
saturates.

5. Verification
===============

Each unit has a self-checking testbench that runs in Verilator and in the
simulator. The checks and the tolerances are listed below.

.. table:: Unit testbenches

   ==========================  ====================================================================
   Testbench                   Checks
   ==========================  ====================================================================
   ``fft64_tb``                400 bodies of full-scale noise, tones, saturating square tones and
                               OFDM-like noise from ``tests/units/fft64``, in runs with random
                               gaps: every bin equal to the bit-exact model's, and against a DFT in
                               real arithmetic each component within 1.25 LSB plus 2^-14 of the
                               body's largest bin, 0.5 LSB rms, exact saturation, latency, bin
                               order and tags
   ``derotator_tb``            38,400 samples from ``tests/units/derotator`` with random positions,
                               increments and passes, corner, small and full-range values, the
                               increments changed in gaps: every sample equal to the bit-exact
                               model's, and against a rotation in real arithmetic within 1.25 LSB
                               and 0.5 LSB rms, latency and tags
   ``replay_sequencer_tb``     every end code, symbol counts limited by SYMBOLS and by the capture,
                               the boundaries of the LTF and of the last body, random stalls,
                               random solve times, a core reset during pass 1 with an analysis on
                               the first edge after it, every replayed word and tag against a bank
                               model with the fixed bank latency, contiguity, solve handshake and
                               drain
   ==========================  ====================================================================

The testbenches check each unit alone. The stimulus files and the exact
results of ``fft64_tb`` and ``derotator_tb`` are written by the bit-exact
model, and a missing or short file fails the testbench. The model itself is
held to the same bounds against exact arithmetic on the same stimulus. There
the FFT's rms bound also applies to each of the four kinds of body, because an
output truncated instead of rounded reads 0.44 LSB rms over all bodies but
0.55 LSB on the full-scale noise bodies. The drain count rests on the derotator
and FFT latencies above and on ``EQUALIZER_LATENCY``, which must stay at or
above the equalizer's latency.
