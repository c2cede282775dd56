.. ----------------------------------------------------------------------------
.. analysis.rst : joint estimator and equalizer
.. ----------------------------------------------------------------------------

==========================
Analysis Units
==========================

1. Design
=========

The analysis units turn the FFT bins of a replayed capture into the joint
estimate of residual CFO, SFO and timing, and then into equalized points and
EVM sums. ``joint_estimator`` works in pass 1. It averages the two LTF bodies
into the channel estimate H, measures the four pilot phases of every data
symbol with a sequential CORDIC, unwraps them and sums them, replaces H of the
48 data bins by its reciprocal, and solves the least-squares model in closed
form. ``equalizer`` works in pass 2. It rotates every data bin by the phase
ramp of the estimate, multiplies it by the stored reciprocal, scales it to
Q3.13 and accumulates the EVM sums.

Both units run on the analysis branch. The estimator's store port registers,
the macro and its read capture registers run on the store branch, which takes
the same edges as the analysis branch during analysis and runs alone only for
APB store reads. This section completes the Lanai-RXM Receiver Block
specification, sections 3, 4.5, 4.6, 5 and 7, for these units. An edge below
is an analysis edge, and a bin arrives on the edge that registers it at the FFT
output.

The RTL files are listed below.

.. table:: Analysis RTL

   ===========================  =========================================================
   Module                       Function
   ===========================  =========================================================
   ``joint_estimator``          top of the estimator, store port arbitration, dividers
   ``estimator_channel``        LTF 1 parking and read-back, H by bin
   ``estimator_exponent``       reciprocal exponent E from the LTF bins, used by both units
   ``estimator_pilots``         pilot capture, CORDIC, unwrap, records, running sums
   ``estimator_cordic``         sequential vectoring CORDIC, 16 cycles an angle
   ``estimator_recip``          reciprocals of the data bins
   ``estimator_divider``        restoring divider, one quotient bit a cycle (two instances)
   ``estimator_solve``          closed-form solve and result registers
   ``estimator_store``          store port registers, read capture, APB reads
   ``equalizer``                reads, phase ramp, scaling, point tags
   ``equalizer_rotator``        exp(-j phase) by table and first-order correction
   ``equalizer_multiplier``     two-stage complex multiply, rounded and saturated
   ``equalizer_evm``            nearest constellation point and EVM sums
   ===========================  =========================================================

2. Number Formats
=================

The formats below add to the Lanai-RXM Receiver Block specification,
section 3. A phase in turns is given in 2^-20 turn unless stated.

.. table:: Analysis number formats

   ======================  ======  ===============================================================
   Quantity                Width   Format
   ======================  ======  ===============================================================
   H                       16 x 2  signed, FFT bin units, store words 0 to 63
   Reciprocal R            16 x 2  signed, ``round(2^E / H)``, halves away from zero, each part
                                   saturated to 32,767 in magnitude, 0 where H is 0
   Exponent E              5       13 to 27, RECIP_EXP
   Pilot record            32      unwrapped phase, signed, 2^-20 turn, sign-extended from 28 bits
   Common sum V_c          35      signed sum of all records
   Common prefix sum G_c   40      signed, section 3.4
   Slope sum V_k           39      signed sum of k_p times each record
   Slope prefix sum G_k    43      signed, section 3.4
   Rotation factor W       13 x 2  signed, exp(-j 2 pi phase) times 2^11
   Rotated reciprocal Z    16 x 2  signed, R W / 2^11 rounded and saturated
   Product P               33 x 2  signed, Y Z, about X 2^E
   EVM term                24      (e_I^2 + e_Q^2) >> 8, 2^-18 units
   ======================  ======  ===============================================================

3. Joint Estimator
==================

3.1 Channel estimate
--------------------

LTF 1 bin *j* is written to store word ``64 + j`` through port 0 on the edge
after it arrives. Port 1 reads these words back three bins ahead of LTF 2, from
LTF 1 bin 61 on, so that word ``64 + j`` is in the port 1 capture register
while LTF 2 bin *j* is presented. This relies on LTF 2 following LTF 1 without
a gap, which the replay order guarantees. One edge later the sum
``Y1 + Y2`` is registered, and on the next edge

    H(j) = floor((L(j - 32) (Y1(j) + Y2(j)) + 1) / 2)

saturated to 32,767, so the mean is rounded half up after the sign of L is
applied. Only ``L (Y1 + Y2) = 65,536`` saturates. H is registered two edges
after its LTF 2 bin and goes into the port 0 register on the third. Bins outside subcarriers -26 to +26 and the DC bin 32 are written
as zero. The four pilot values of H go to the CORDIC as they are formed.

3.2 Reciprocal exponent
-----------------------

E is set from the magnitude of the LTF bins, measured as
``max(|I|, |Q|) + min(|I|, |Q|) / 2``, which lies within 12% above the true
magnitude. The sum S of this measure over the 52 used bins of both LTF bodies
is formed, and

    E = max(13, b + 5),  b = floor(log2 S)

E is registered three edges after LTF 2 bin 63. For a channel of mean
magnitude h, S is close to 110 h, so a data bin of mean magnitude has a
reciprocal of magnitude between 2^10.8 and 2^11.8. This leaves at least 19 dB
below the mean before a reciprocal part saturates. S stays below 2^23, so E is
at most 27, and E - 13 fits the equalizer's 4-bit shift. The bound E >= 13
keeps that shift a right shift. It takes effect only for LTF bins of mean
magnitude below about 2.

The equalizer has no RECIP_EXP input, so it applies the same rule to the same
LTF bins of pass 1 with its own instance of ``estimator_exponent``. Store word
32, the DC bin, therefore keeps its H of zero.

3.3 Pilot phases
----------------

The pilot phase of data symbol *s* and pilot *p* (bins 11, 25, 39, 53) is

    angle(Y) - angle(H) + 1/2 turn where P(p) p(s) = -1

which equals the angle of ``Y conj(H) P(p) p(s)`` modulo one turn without a
complex multiply. ``P = (1, 1, 1, -1)``, and ``p(s)`` is value *s* of the
127-value polarity sequence of the scrambler ``x^7 + x^4 + 1`` with an all-ones
seed, output bit 0 giving +1. The output bit of symbol *s* is bit 6 XOR
bit 3 of a 7-bit register that holds 1111111 at LTF 1 of pass 1 and shifts
that bit in at bit 0 after each symbol, so ``p(s)`` begins with the values
``+1, +1, +1, +1, -1, -1, -1, +1``. The four angles of H are measured on the
pilot bins of H during LTF 2 and held.

The CORDIC takes 16 cycles an angle, one to load and 15 iterations, and can
load the next operand on the edge that delivers a result. At the load both
magnitudes are shifted left until the larger has its top bit at bit 15, the
octant is folded to 0 to 45 degrees, and two guard bits are added. Iterations
1 to 15 follow, and the quadrant is restored. The last iteration leaves at
most 5 units, and the normalization keeps the truncation error independent of
the input level. In the testbench the difference of the two angles stays
within 13 units of the exact angle of the integer inputs. Pilots arrive 14 or
22 edges apart, so one waiting register suffices. A pilot waits at most seven
edges, and the last record of a capture is summed 21 edges after the last bin
of pass 1.

The CORDIC measures the angle ``A(v)`` of a 16-bit two's complement operand
``v = X + jY``. The operands are the pilot bin of pass 1 as the FFT delivers
it and the H word of the pilot bin as it is written to the store, so no
product of the two is formed. ``A(v)`` is made in the following steps, none of
which overflows.

1. The magnitudes ``abs(X)`` and ``abs(Y)`` are taken as 16-bit unsigned
   words (32,768 for -32,768). Both are shifted left by
   ``15 - floor(log2(abs(X) OR abs(Y)))`` places, or by none where both are 0.
2. Where ``abs(Y) > abs(X)`` the two are swapped. x is 4 times the first
   shifted magnitude and y 4 times the second, as 20-bit two's complement
   words, and the 21-bit two's complement angle z is 0.
3. Iteration i, for i = 1 to 15, uses the constant
   ``T(i) = round(2^22 atan(2^-i) / (2 pi))``, rounded to the nearest integer
   (T(1) = 309,505 and T(15) = 20). Where y >= 0, x becomes ``x + (y >> i)``,
   y becomes ``y - (x >> i)`` and z becomes ``z + T(i)``. Where y < 0, x
   becomes ``x - (y >> i)``, y becomes ``y + (x >> i)`` and z becomes
   ``z - T(i)``. Both shifts are arithmetic, rounding toward minus infinity,
   and both take the words as they were before the iteration.
4. The quadrant is restored in 2^-22 turn as ``F = (2^20 B + z) mod 2^22``,
   or ``F = (2^20 B - z) mod 2^22`` where an odd number of the conditions
   swapped, ``X < 0`` and ``Y < 0`` hold. Without a swap B is 0 for X >= 0
   and 2 for X < 0. With a swap B is 1 for Y >= 0 and 3 for Y < 0.
5. ``A(v) = floor((F + 2) / 4) mod 2^20``, an unsigned angle in 2^-20 turn,
   rounded half up.

A zero operand passes through every iteration with y = 0 and gives
``A(0) = 159,853``.

Each phase is unwrapped against the same pilot of the previous symbol:
``theta(s, p) = theta(s-1, p) + d`` with d the difference of the wrapped phases
taken in -1/2 to +1/2 turn. With R the reference, which is
``theta(s-1, p)`` or for data symbol 0 the one given below, and ``f = 1``
where ``P(p) p(s) = -1``, otherwise 0, the step is

    d = (A(Y) - A(H) + 2^19 f - R) mod 2^20,  taken from -2^19 to 2^19 - 1

and ``theta(s, p) = R + d`` is kept as a 28-bit two's complement word, modulo
2^28. Data symbol 0 has no previous symbol, so its
pilots are unwrapped in turn against the pilot before them, and pilot 0 against
zero. All four then start on one side of a wrap. The unwrap needs every pilot's
change from symbol to symbol, and the change between neighbouring pilots of
symbol 0 (14 subcarriers, so 14 alpha), below half a turn. The record is
``theta(s, p)`` sign-extended to 32 bits. It is
written to word ``64 + 4 s + p`` on the edge after the unwrap, through port 0,
which gives records priority over the reciprocals.

3.4 Running sums
----------------

The sums are sized for an unwrapped phase below 64 turns in magnitude, which
covers the 48 turns of the specification. With ``k_p = -21, -7, 7, 21`` and
``c(s)`` and ``d(s)`` the sums of ``theta(s, p)`` and ``k_p theta(s, p)`` over
the four pilots, the unit keeps

    V_c = sum of c(s),  V_k = sum of d(s)
    G_c = sum over s >= 1 of (sum of c(t) for t < s),  G_k likewise

The prefix sums take the value of V at the first pilot of each symbol from
symbol 1 on. They replace the weighted sums of the normal equations, because

    sum of s c(s) = (N - 1) V_c - G_c

so the sums need no multiply. The first record of a capture loads the sums
instead of adding to them.

3.5 Reciprocals
---------------

After E is known, the reciprocal engine reads H of each data bin through port
0, in cycles that no LTF write or pilot record takes. It forms
``M = H_I^2 + H_Q^2`` by 16 shift-and-add steps and starts both dividers, one
for each part. A divider starts with ``|H_I|`` as its remainder, which is below
M, shifts in E + 1 zeros and so returns ``q = floor(2^(E+1) |H_I| / M)`` with
one bit a cycle. The part is ``(q + 1) / 2`` with the sign of H_I, or of -H_Q
for the imaginary part, and it saturates at 32,767 where q reaches 65,535. The
next bin is read and squared while the current one divides. A reciprocal takes
about E + 7 edges. In the testbench the 48th is written 1,176 edges after LTF 2
at E = 18 and 1,416 at E = 23, and E = 27 gives about 1,600, well inside the
3,072 edges of 48 data symbols. A short capture waits for the 48th reciprocal
before the solve starts.

3.6 Solve
---------

The solve starts on the first edge with ``solve_request`` high, the 48th
reciprocal written and all ``4 N`` records summed. The sequencer raises
``solve_request`` at its last read of pass 1, before the last bins reach the
estimator, so the record count is what starts the solve. With ``m = N - 1`` and
each pair (V, G) of section 3.4, the solve forms in a 48-bit accumulator

    X    = m V                     6 shift-and-add steps
    num1 = 3 (X - 2 G)             at most 47 bits
    num2 = V - X + 3 G             at most 46 bits

which are the normal equations of
``theta(s, p) = phi + omega s + k_p (alpha + beta s)`` in closed form, with
``K = sum of k_p^2 = 980``:

    phi   = num2_c / (2 N (N + 1))
    omega = 3 (X_c - 2 G_c) / (2 N (N^2 - 1)),  CFO_RESIDUAL = round(num1_c / (160 N (N^2 - 1)))
    alpha = num2_k / (490 N (N + 1))
    beta  = num1_k / (490 N (N^2 - 1))

The denominators are computed from N in three registered stages. Their widths
are listed below.

.. table:: Solve divisions

   ================  ============================  ======  =========================  =============
   Result            Denominator                   Bits    Dividend                   Result bits
   ================  ============================  ======  =========================  =============
   phi, 2^-21 turn   2 N (N + 1)                   13      4 abs(num2_c)              21
   CFO_RESIDUAL      160 N (N^2 - 1)               25      2 abs(num1_c)              20
   TIMING_SLOPE      490 N (N + 1)                 21      2 abs(num2_k)              20
   SFO_SLOPE         490 N (N^2 - 1)               26      512 abs(num1_k)            32
   ================  ============================  ======  =========================  =============

Each division returns a 33-bit ``q = floor(dividend / denominator)``, and the
result is ``(q + 1) / 2`` with the sign of the numerator, which rounds halves
away from zero. The results wrap modulo their width, which changes nothing in
the phase ramp since only phases modulo one turn matter. The first pair of
divisions gives phi and CFO_RESIDUAL, the second TIMING_SLOPE and SFO_SLOPE.

The common phase left for pass 2 follows from the derotator. Pass 2 rotates
the sample at capture index *p* by ``CFO_RESIDUAL p`` more than pass 1. Data
symbol *s* is read from ``p_s = ltf_start + 140 + 80 s`` on, so its bins gain
``-CFO_RESIDUAL (p_s + 31.5)``, the rotation at the mean sample of the body,
while H keeps the phase it had in pass 1. The pilot model then becomes
``phi - CFO_RESIDUAL (ltf_start + 171.5) + (omega - 80 CFO_RESIDUAL) s`` and the
slope terms, so

    PHASE_COMMON = floor((phi_21 - CFO_RESIDUAL (2 ltf_start + 343) + 1) / 2) modulo 2^20

with ``phi_21`` the rounded phi in 2^-21 turn. The remainder
``omega - 80 CFO_RESIDUAL`` is at most 40 units a symbol, which the equalizer
does not correct (0.65 degree at symbol 47). The solve takes 114 edges from its
start to ``solve_done``. ``solve_done`` stays high until ``solve_request``
drops. The result registers have no reset and are written during the solve.

3.7 Store ports
---------------

The port registers are on the store branch, and the address registers hold
the inverted address for the macro's pin drivers. A read registered in the port register on edge *t* is
in the port's capture register from edge *t + 2*, and a capture register loads
only after a read. The mask pins are tied to write whole words. The use of the
two ports is listed below.

.. table:: Store port schedule

   =======================  ==================================  ===========================================
   Phase                    Port 0                              Port 1
   =======================  ==================================  ===========================================
   LTF 1 of pass 1          write word 64 + j                   read word 64 + (j + 3 modulo 64) from
                                                                bin 61 on
   LTF 2 of pass 1          write H(j) to word j, three edges   read word 64 + j + 3 up to bin 60
                            after bin j
   data of pass 1           pilot records, then reciprocal      idle
                            reads and writes in free cycles
   solve and pass 2         idle                                equalizer reads
   outside analysis         idle                                APB reads
   =======================  ==================================  ===========================================

The equalizer registers ``equalizer_read_address`` on edge *t*, the estimator
registers it in the port register on *t + 1*, and ``equalizer_read_data``, which
is the port 1 capture register, holds the word from edge *t + 3* until the next
read. An APB read is taken on a store edge with ``store_read_request`` high,
``store_read_ack`` low and ``analysis_active`` low. The word is in
``store_read_data`` (the same register) two store edges later, on the edge that
raises ``store_read_ack``. The acknowledge falls on the first store edge with
the request low. Port requests of the analysis are taken only while
``analysis_active`` is high, so a stopped analysis branch leaves no access to
the macro behind.

4. Equalizer
============

4.1 Pipeline
------------

The reciprocal and the rotation factor of bin *j* are prepared while bins
*j - 6* to *j - 1* pass, because data bins start at bin 6. The bin itself enters
the last multiply without delay, and its point is registered four edges after
the bin. The stages are listed below with the edge, counted from the bin's
edge b.

.. table:: Equalizer stages

   ======  ===============================================================
   Edge    Stage
   ======  ===============================================================
   b - 5   read address of R(j), phase of bin j
   b - 4   octant, table entry and residual of the phase
   b - 3   correction products
   b - 2   W(j), and R(j) in the read capture register
   b - 1   partial products of R W
   b       Z(j) = R W / 2^11, rounded and saturated to 16 bits
   b + 1   partial products of Y Z
   b + 2   P = Y Z, 33 bits
   b + 3   P shifted right by E - 13 with a half bit, overflow marks
   b + 4   point: rounded half up, saturated, ``point_valid``
   b + 10  point included in ``evm_sum`` and ``evm_count``
   ======  ===============================================================

A 16 x 16 product is split into an 8-bit and a 9-bit half of one factor, so no
stage holds a multiply wider than 16 x 9. ``point_valid`` is a register that is
high on the edge of each of the 48 points of a symbol, in subcarrier order
-26 to +26, with ``point_last`` on bin 58. ``point_data`` and ``point_last``
count only with ``point_valid``. The sequencer's ``EQUALIZER_LATENCY`` must be at
least 4, and ``DRAIN_CYCLES`` must cover 10 edges after the last point's bin for
the EVM sums.

4.2 Phase ramp
--------------

The slope of symbol *s* is kept as a running sum in 2^-28 turn,
``timing_slope 2^8 + s sfo_slope`` modulo 2^28, and rounded half up to 20 bits.
Until the first bin of pass 2 the sum follows ``timing_slope``, and at bin 0 of
each symbol ``sfo_slope`` is added for the next symbol. The accumulator runs six
bins ahead of the bins. At bin 0 it reloads ``phase_common - 26 slope_s``, the
phase of bin 6, and on every later bin of the symbol it adds ``slope_s``. That
is one 20-bit add and a select. The phase of bin *j* is therefore
``phase_common + (j - 32) slope_s`` modulo one turn.

4.3 Rotation factor
-------------------

``exp(-j 2 pi phase)`` is taken from a table of cosine and sine at the centres
of 64 segments of one octant, scaled by 2^11. Odd octants are mirrored. The
residual angle within a segment is at most 1/1,024 turn, and the first-order
correction ``cos(t + d) = c - s d`` and ``sin(t + d) = s + c d`` leaves less than
0.1 LSB. The octant and quadrant are then restored by swaps and negations. Each
part of W is within 0.7 LSB of 2^11 times the exact value.

4.4 Product and scaling
-----------------------

``Z = R W / 2^11`` is rounded half up and saturated to 16 bits. Saturation
touches only reciprocals above 32,767 in magnitude, which belong to bins at
least 19 dB below the channel's mean. ``P = Y Z`` is about ``X 2^E``.
The point is ``round(P / 2^(E - 13))``, halves up, saturated to -32,768 and
32,767. The rounding of Z, like that of R, adds an error of about
``0.7 |Y| / 2^(E - 13)`` LSB, so a point is within
``0.5 + 6e-4 |P| / 2^(E - 13) + 0.71 |Y| / 2^(E - 13)`` LSB of the exact
``Y R exp(-j 2 pi phase) / 2^(E - 13)``.

4.5 EVM
-------

Each point is compared, axis by axis, with the nearest level of the
constellation that ``cfg_modulation`` selects, with the levels rounded to
Q3.13. A magnitude above a threshold takes the outer level, and a magnitude on
a threshold, which lies at equal distance from both, takes the inner one. For
BPSK the level of the imaginary axis is 0. The levels are listed below.

.. table:: EVM levels in Q3.13

   ==========  ============================  ====================
   Modulation  Levels                        Thresholds
   ==========  ============================  ====================
   BPSK        8,192 (I), 0 (Q)              none
   QPSK        5,793                         none
   16-QAM      2,591, 7,772                  5,181
   64-QAM      1,264, 3,792, 6,320, 8,848    2,528, 5,056, 7,584
   ==========  ============================  ====================

Each point adds ``(e_I^2 + e_Q^2) >> 8`` to ``evm_sum``, which saturates at
2^32 - 1, and one to ``evm_count``. A squarer of a 16-bit magnitude has 136
partial products, fewer than a 12 x 12 multiply, so it stays in one stage. Both
sums are result registers without reset and are cleared at bin 0 of data
symbol 0 of pass 2.

5. Verification
===============

Each unit has a self-checking testbench in ``tb/unit/`` that ends with
``BENCH PASS`` or ``BENCH FAIL``. Both run in Verilator (``--binary --timing``
with the models of ``tb/models/``) and in the simulator.

``joint_estimator_tb`` drives three captures of 48, 2 and 17 data symbols
through the estimator with the store macro model, including bins of saturating,
zero and nearly zero H. It reads all 256 store words over the APB handshake
and compares H, E and the reciprocals exactly with integer arithmetic, the
records with the angle of ``Y conj(H) P p(s)`` within 17 units, and the four
results exactly with the textbook normal equations computed from the records
that were read. The results are also checked against the phase model that made
the capture. It checks the equalizer read latency and that pass 2 bins change
nothing, and that the solve starts neither before the request nor before the
48th reciprocal.

``equalizer_tb`` models store port 1 with its three-edge latency and runs seven
captures over the four modulations, E from 13 to 27, deep fades, and points and
EVM sums that saturate. Every point is compared with
``Y R exp(-j 2 pi phase) / 2^(E - 13)`` within the bound of section 4.4 and with
the transmitted point, its latency and ``point_last`` are checked, and
``evm_sum`` and ``evm_count`` are compared exactly with sums formed from the
points.

6. Trial Synthesis
==================

Each unit was synthesized alone for the slow corner with the approved cell
list, a 12.5 ns clock aimed at 11.0 ns, and 1.5 ns at the ports. The store
macro's timing is typical only, so figures that involve it are estimates. The
results are listed below.

.. table:: Trial synthesis

   ===================  =======  =========  ===========================================
   Unit                 Cells    Registers  Largest parts (cells)
   ===================  =======  =========  ===========================================
   ``joint_estimator``  10,141   1,623      pilots 3,026, solve 2,427, CORDIC 1,260,
                                            dividers 1,011, reciprocals 987
   ``equalizer``        10,106   1,107      Y Z multiply 3,003, R W multiply 2,507,
                                            EVM 1,663, rotation factor 1,178
   ===================  =======  =========  ===========================================

Both meet the 11.0 ns aim by the synthesis estimate of the layout. Before
buffer repair, with wires by fan-out, the latest paths arrive at 12.7 ns and
12.5 ns, because the netlist is sized down to just meet its aim. Aimed at
9.0 ns, the same RTL has its latest paths at 9.9 ns (solve rounding of
SFO_SLOPE) and 10.1 ns (slope sum of the phase ramp) before repair, with 4%
and 8% more cells, so no stage has more logic than the 11 ns budget allows.
