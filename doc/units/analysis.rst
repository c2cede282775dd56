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
   ``estimator_exponent``       reciprocal exponent E from the LTF bins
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

The estimator takes only the bins of pass 1. A bin is I and Q in 16-bit two's
complement, tagged with the pass (0 for pass 1), the kind (0 LTF 1, 1 LTF 2, 2
data symbol), the data symbol *s* (6 bits) and the bin index *j* (6 bits,
subcarrier ``j - 32``). Bins of pass 2 and of kind 3 are ignored, and an LTF 1
bin of pass 1 restarts the reciprocal engine, the pilot sums and the solve. The
bins of a body arrive in index order.

LTF 1 bin *j* is written to store word ``64 + j`` through port 0 on the edge
after it arrives. Port 1 reads these words back three bins ahead of LTF 2, from
LTF 1 bin 61 on, so that word ``64 + j`` is in the port 1 capture register
while LTF 2 bin *j* is presented. This relies on LTF 2 following LTF 1 without
a gap, which the replay order guarantees. One edge later the sum ``Y1 + Y2`` of
the two bins of index *j* is registered, each part in 17 bits without loss, and
on the next edge each part of H is registered as

    H(j) = min(32767, floor((L(j - 32) (Y1(j) + Y2(j)) + 1) / 2))

where ``L(k)`` is the long training value of subcarrier *k* in IEEE
802.11a-1999, section 17.3.3 (+1 or -1 for the 52 used subcarriers).
``L (Y1 + Y2) + 1`` takes 18 bits, and the mean is rounded half up after the
sign of L is applied. The unsaturated value lies in -32,768 to 32,768, so only
``L (Y1 + Y2)`` of 65,535 or 65,536 saturates, which takes L = -1. The I and Q
parts are formed alike and independently. H is registered two edges after its
LTF 2 bin and goes into the port 0 register on the third. Bins 0 to 5, 32 (DC)
and 59 to 63 are written as zero in both parts. The four pilot values of H
(bins 11, 25, 39 and 53), the same 16-bit values that are stored, go to the
CORDIC as they are formed.

3.2 Reciprocal exponent
-----------------------

E is set from the magnitude of the LTF bins of pass 1. For each of the 52 used
bins (6 to 58 except 32) of LTF 1 and of LTF 2, the measure
``max(|I|, |Q|) + floor(min(|I|, |Q|) / 2)`` is formed in 17 bits, with
``|-32768| = 32768``. It lies at most 12% above the true magnitude. The 104
measures are summed in a 23-bit register S, which is cleared at LTF 1 bin 0 and
cannot overflow (S is at most 104 x 49,152 = 5,111,808). With b the position of
the highest set bit of S (``floor(log2 S)``, taken as 0 for S = 0),

    E = 13 for b < 8,  E = b + 5 otherwise

so E runs from 13 to 27 and RECIP_EXP reads it in [4:0]. E is registered three
edges after LTF 2 bin 63 and holds until the end of the next LTF 2 of pass 1.

For a channel of mean magnitude h, S lies between 104 h and 116.3 h, by the
phases of the bins (113 h for uniform phases), so a data bin of mean magnitude
has a reciprocal of magnitude between 2^10.7 and 2^11.9. This leaves at least
18.9 dB below the mean before a reciprocal part saturates. E - 13 fits
the equalizer's 4-bit shift, and the bound E >= 13 keeps that shift a right
shift. It takes effect only for LTF bins of mean magnitude below about 2.

The equalizer takes E from the estimator's RECIP_EXP output, which holds from
LTF 2 of pass 1 through pass 2.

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
the input level. Each angle is within 13 units of the exact angle of its
integer operand for all but a few operands (six of about 2.2 x 10^8 random
operands exceeded it, the largest by 13.89 units), so the difference
of the two angles of a record is within 26 units of the exact difference. Pilots arrive 14 or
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

The sums take each pilot record as it is written (section 3.3), in the order
symbol 0 pilots 0 to 3, then symbol 1, and so on. They use the unwrapped phase
theta of the record, a 28-bit two's complement value in 2^-20 turn (record bits
[27:0]). With ``k_p = -21, -7, 7, 21`` for pilots 0 to 3 and ``c(s)`` and
``d(s)`` the sums of ``theta(s, p)`` and ``k_p theta(s, p)`` over the four
pilots, the unit keeps

    V_c = sum of c(s),  V_k = sum of d(s)
    G_c = sum over s >= 1 of (sum of c(t) for t < s),  G_k likewise

The product ``k_p theta`` is formed exactly in 33 bits. Each record updates the
sums on one edge as follows:

* the first record (s = 0, p = 0) loads ``V_c = theta`` and
  ``V_k = k_0 theta`` and clears G_c and G_k;
* a record with p = 0 and s >= 1 adds V_c and V_k, as they stand before this
  record, to G_c and G_k;
* every record other than the first adds theta to V_c and ``k_p theta`` to V_k.

The sums are two's complement of the widths in section 2 and wrap modulo
2^width. They are sized for an unwrapped phase below 64 turns (2^26) in
magnitude, which covers the 48 turns of the specification, and within that
range no sum wraps, so the order of the additions changes nothing. The prefix
sums replace the weighted sums of the normal equations, because

    sum of s c(s) = (N - 1) V_c - G_c

so the sums need no multiply. The sums are complete when 4 N records have been
summed.

3.5 Reciprocals
---------------

After E is known, the reciprocal engine reads H of each data bin through port
0, in cycles that no LTF write or pilot record takes. The data bins are 6 to 58
without 11, 25, 32, 39 and 53, taken in increasing order. With ``a = |H_I|``
and ``b = |H_Q|`` (16 bits unsigned, 32,768 for -32,768), it forms
``M = a^2 + b^2`` exactly in 32 bits by 16 shift-and-add steps. Where M is 0
the word is written as zero. Otherwise both dividers start, one for each part.
A divider is a restoring divider that starts with a (or b) as its remainder,
shifts in E + 1 zeros and so returns ``q = floor(2^(E+1) a / M)`` with one bit
a cycle. Each part is then

    r = min(32767, floor((q + 1) / 2)) = min(32767, floor(2^E a / M + 1/2))
    R_I = r for H_I >= 0, -r for H_I < 0
    R_Q = -r for H_Q >= 0, r for H_Q < 0

with r of the imaginary part formed from b. This is ``round(2^E conj(H) / M)``,
halves away from zero, each part saturated to 32,767 in magnitude. The
remainder a is below M except for ``a = M = 1`` (H equal to 1, -1, j or -j),
where the divider returns ``2^(E+1) - 1``. The part is still the one above
(2^E, or 32,767 for E >= 15). The reciprocal is written to word *j* in place of
H.

The next bin is read and squared while the current one divides. A reciprocal
takes about E + 7 edges. In the testbench the 48th is written 1,176 edges after
LTF 2 at E = 18 and 1,416 at E = 23, and E = 27 gives about 1,600, well inside
the 3,072 edges of 48 data symbols. A short capture waits for the 48th
reciprocal before the solve starts.

3.6 Solve
---------

The solve starts on the first edge with ``solve_request`` high, the 48th
reciprocal written and all ``4 N`` records summed, where N is the number of
data symbols of the analysis, 2 to 48. The sequencer raises ``solve_request``
at its last read of pass 1, before the last bins reach the estimator, so the
record count is what starts the solve. With ``m = N - 1`` and each pair (V, G)
of section 3.4, sign-extended to 48 bits, the solve forms in a 48-bit two's
complement accumulator

    X    = m V                     6 shift-and-add steps
    num1 = 3 (X - 2 G)             at most 47 bits
    num2 = V - X + 3 G             at most 46 bits

without loss for records below 64 turns. These are the normal equations of
``theta(s, p) = phi + omega s + k_p (alpha + beta s)`` in closed form, with
``K = sum of k_p^2 = 980``:

    phi   = num2_c / (2 N (N + 1))
    omega = num1_c / (2 N (N^2 - 1))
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

Each division is a restoring division of the 65-bit dividend by the denominator
with 33 quotient bits, and returns ``q = floor(dividend / denominator)``
exactly while q is below 2^33. For records below 64 turns q stays below 2^32.
The result is ``floor((q + 1) / 2)`` with the sign of the numerator, which
rounds halves away from zero, and is kept modulo 2^(result bits) in two's
complement. With ``round(x)`` the nearest integer to x, halves away from zero,
the four values are therefore

    phi_21       = round(num2_c / (N (N + 1)))              modulo 2^21
    CFO_RESIDUAL = round(num1_c / (160 N (N^2 - 1)))        modulo 2^20
    TIMING_SLOPE = round(num2_k / (490 N (N + 1)))          modulo 2^20
    SFO_SLOPE    = round(256 num1_k / (490 N (N^2 - 1)))    modulo 2^32

in 2^-21 turn, 2^-20 turn a sample, 2^-20 turn a subcarrier and 2^-28 turn a
subcarrier a symbol. The wrap changes nothing in the phase ramp since only
phases modulo one turn matter. The first pair of divisions gives phi_21 and
CFO_RESIDUAL, the second TIMING_SLOPE and SFO_SLOPE.

The common phase left for pass 2 follows from the derotator. Pass 2 rotates the
sample at capture index *p* by ``CFO_RESIDUAL p`` more than pass 1. Data symbol
*s* is read from ``p_s = ltf_start + 140 + 80 s`` on, so its bins gain
``-CFO_RESIDUAL (p_s + 31.5)``, the rotation at the mean sample of the body,
while H keeps the phase it had in pass 1. The pilot model then becomes
``phi - CFO_RESIDUAL (ltf_start + 171.5) + (omega - 80 CFO_RESIDUAL) s`` and
the slope terms, so

    PHASE_COMMON = floor((phi_21 - CFO_RESIDUAL (2 ltf_start + 343) + 1) / 2) modulo 2^20

with phi_21 as a signed 21-bit value, CFO_RESIDUAL as the signed 20-bit
register value and ``ltf_start`` the 12-bit LTF start of POSITION. The product
and the difference are exact in the accumulator, and the ``+ 1`` before the
halving rounds half up. Because ``2 ltf_start + 343`` is odd, a CFO_RESIDUAL
that has wrapped moves PHASE_COMMON by half a turn against the unwrapped value.
The remainder ``omega - 80 CFO_RESIDUAL`` is at most 40 units a symbol, which
the equalizer does not correct (0.65 degree at symbol 47). The solve takes 114
edges from its start to ``solve_done``. ``solve_done`` stays high until
``solve_request`` drops. The result registers have no reset and are written
during the solve.

3.7 Store ports
---------------

The port registers are on the store branch, and the address registers hold the
inverted address for the macro's pin drivers. A read registered in the port
register on edge *t* is in the port's capture register from edge *t + 2*, and a
capture register loads only after a read. The mask pins are tied to write whole
words. The use of the two ports is listed below.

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
registers it in the port register on *t + 1*, and ``equalizer_read_data``,
which is the port 1 capture register, holds the word from edge *t + 3* until
the next read. An APB read is taken on a store edge with ``store_read_request``
high, ``store_read_ack`` low, ``analysis_active`` low and no APB read taken on
the two edges before. The word is in ``store_read_data`` (the same register)
two store edges later, on the edge that raises ``store_read_ack``, and an APB
read of address ``0x400 + 4 w`` returns word *w* unchanged in [31:0]. The
acknowledge falls on the first store edge with the request low. Port requests
of the analysis are taken only while ``analysis_active`` is high, so a stopped
analysis branch leaves no access to the macro behind.

From the start of the solve until the next pass 1, the store holds the words
listed below, with N data symbols. Every 16-bit part is two's complement, I in
[31:16] and Q in [15:0].

.. table:: Store words after pass 1

   ===========================  ====================================================
   Words                        Contents
   ===========================  ====================================================
   0 to 5, 32 and 59 to 63      zero (H of a bin outside the used subcarriers)
   11, 25, 39 and 53            H of the pilot bin (section 3.1)
   other words from 6 to 58     reciprocal R of the data bin (section 3.5)
   64 to 63 + 4 N               pilot record of symbol ``floor((w - 64) / 4)`` and
                                pilot ``(w - 64) modulo 4``: theta in [27:0], bit
                                27 copied into [31:28]
   64 + 4 N to 127              LTF 1 bin ``w - 64`` of pass 1 as it arrived
   above both 127 and 63 + 4 N  unchanged since an earlier capture, undefined after
                                power-up
   ===========================  ====================================================

4. Equalizer
============

4.1 Pipeline
------------

The reciprocal and the rotation factor of bin *j* are prepared while bins
*j - 6* to *j - 1* pass, because data bins start at bin 6. The bin itself enters
the last multiply without delay, and its point is registered four edges after
the bin. No stage has an enable, so this alignment relies on the 64 bins of a
body arriving on consecutive edges (Lanai-RXM Replay Units, section 4.2). The
equalizer takes a bin on the edge after the bin's own edge b. The stages are
listed below with the edge, counted from b.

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

The unit's inputs and outputs are listed below. All are on the analysis
branch.

.. table:: Equalizer inputs and outputs

   ==========================  =====  ==========================================================
   Signal                      Width  Format
   ==========================  =====  ==========================================================
   ``bin_i``, ``bin_q`` (Y)    16     signed FFT bins, used for data bodies of pass 2 only
   ``phase_common``            20     PHASE_COMMON, 2^-20 turn
   ``timing_slope``            20     TIMING_SLOPE, 2^-20 turn a subcarrier
   ``sfo_slope``               32     SFO_SLOPE, 2^-28 turn a subcarrier a symbol, [27:0] used
   ``recip_exp`` (E)           5      RECIP_EXP, 13 to 27
   ``cfg_modulation``          2      0 BPSK, 1 QPSK, 2 16-QAM, 3 64-QAM
   ``equalizer_read_data``     32     store word j, R_I in [31:16] and R_Q in [15:0], signed
   ``point_data``              32     point, I in [31:16] and Q in [15:0], signed Q3.13
   ``point_valid``             1      a point is in ``point_data``
   ``point_last``              1      the point is of bin 58
   ``evm_sum``                 32     unsigned, 2^-18 units
   ``evm_count``               16     unsigned
   ==========================  =====  ==========================================================

The three estimate inputs are the solve's result registers, which hold from
``solve_done`` on. A 16 x 16 product is split into an 8-bit and a 9-bit half
of one factor, so no stage holds a multiply wider than 16 x 9. The split
changes no bit, because each product is summed in full before it is rounded.

``point_valid`` is a register that is high on the edge of each of the 48 points
of a symbol, in subcarrier order -26 to +26. These are bins 6 to 58 in
increasing order without the pilot bins 11, 25, 39 and 53 and the DC bin 32.
``point_last`` is high with the point of bin 58. ``point_data`` and
``point_last`` count only with ``point_valid``. ``stream_out`` passes every
point in the same order and unchanged, ``point_data`` to ``rx_tdata`` and
``point_last`` to ``rx_tlast``. The sequencer's ``EQUALIZER_LATENCY`` must be
at least 4, and ``DRAIN_CYCLES`` must cover 10 edges after the last point's bin
for the EVM sums.

4.2 Phase ramp
--------------

The corrector's phase is a 20-bit unsigned number in 2^-20 turn. Data symbol
*s* of pass 2, counted from 0 in the order of replay, has the slope

    F(s)     = (TIMING_SLOPE 2^8 + s SFO_SLOPE) modulo 2^28
    slope(s) = floor((F(s) + 128) / 2^8) modulo 2^20

in 2^-20 turn a subcarrier, which is F(s) / 2^8 rounded half up. Bin *j* of the
symbol has the phase

    phase(s, j) = (PHASE_COMMON + (j - 32) slope(s)) modulo 2^20

Only the values modulo 2^20 and 2^28 matter, so TIMING_SLOPE and SFO_SLOPE
may be taken as signed or unsigned.

F is a 28-bit register. After reset and after each bin of pass 1 it loads
``TIMING_SLOPE 2^8`` on every edge until the edge that takes bin 0 of the first
data body of pass 2. On that edge, and on the edge that takes bin 0 of each
later data body, it adds ``SFO_SLOPE[27:0]`` instead, which gives F of the next
symbol. The rounded slope and the reload value
``(PHASE_COMMON - 26 slope(s)) modulo 2^20``, the phase of bin 6, are
registered from F on every edge, one and two edges after F.

The phase accumulator runs six bins ahead of the bins. On the edge that takes
bin 0 of a data body of pass 2 it loads the reload value and keeps slope(s).
On the edge that takes each later bin of that body it adds slope(s) modulo
2^20. That is one 20-bit add and a select. After the edge that takes bin *i*
the accumulator holds phase(s, i + 6), which is the edge b - 5 of bin i + 6.
An edge without a data bin of pass 2 leaves the accumulator unchanged.

4.3 Rotation factor
-------------------

The rotation factor ``W = 2^11 exp(-j 2 pi phase 2^-20)`` is taken from a table
of cosine and sine at the centres of 64 segments of one octant, with a
first-order correction. The phase is split into the octant
``o = phase[19:17]``, the segment ``i = phase[16:11]`` and the residual
``r = phase[10:0] - 1,024``, which runs from -1,024 to 1,023 and puts the phase
r units from the centre of its segment. Even octants use table entry
``k = i``. Odd octants are mirrored and use ``k = 63 - i``, whose centre lies r
units on the other side. The entries are

    C(k) = round(2^11 cos(2 pi (k + 1/2) / 512))
    S(k) = round(2^11 sin(2 pi (k + 1/2) / 512)),  k = 0 to 63

rounded to the nearest integer (the nearest to a half, S(55) = 1289.4991, lies
0.0009 from it), C from
1,457 to 2,048 and S from 13 to 1,439. The residual in 2^-17 radian, with
201/256 for 2 pi / 8, and the correction products, rounded half up to
2^-11, are

    d = floor((201 r + 128) / 2^8)
    u = floor((S(k) d + 2^16) / 2^17)
    v = floor((C(k) d + 2^16) / 2^17)

An even octant gives ``x = C(k) - u`` and ``y = S(k) + v``, and an odd octant
``x = S(k) - v`` and ``y = C(k) + u``. The quadrant ``phase[19:18]`` = 0, 1, 2
and 3 then gives ``W = (x, -y)``, ``(-y, -x)``, ``(-x, y)`` and ``(y, x)``, real
part first. Each part is a 13-bit signed number from -2,048 to 2,048.

The residual angle within a segment is at most 1/1,024 turn, and the first-order
correction ``cos(t + d) = c - s d`` and ``sin(t + d) = s + c d`` leaves less
than 0.1 LSB. The table and the correction are each rounded, so over all 2^20
phases each part of W is within 1.03 LSB of 2^11 times the exact value, and W
within 1.36 LSB of it in magnitude.

4.4 Product and scaling
-----------------------

The reciprocal R of the read word is rotated and rounded half up to

    Z_I = sat(floor((R_I W_I - R_Q W_Q + 2^10) / 2^11))
    Z_Q = sat(floor((R_I W_Q + R_Q W_I + 2^10) / 2^11))

where ``sat`` limits to -32,768 and 32,767. Saturation needs ``|R|`` above
32,750, which occurs only for bins at least 18.9 dB below the channel's mean.
The product with the bin is exact:

    P_I = Y_I Z_I - Y_Q Z_Q,  P_Q = Y_I Z_Q + Y_Q Z_I

so P is a 33-bit signed number, about ``X 2^E``. Each part of the point is

    point = sat(floor(P / 2^(E - 13) + 1/2))

which rounds halves up, with E = RECIP_EXP. For E = 13 the point is P itself,
saturated.

Each part of a point is within
``0.5 + 6.7e-4 |P| / 2^(E - 13) + 0.71 |Y| / 2^(E - 13)`` LSB of the same part
of the exact ``Y R exp(-j 2 pi phase 2^-20) / 2^(E - 13)`` clipped to -32,768
and 32,767. Here R is the stored reciprocal, phase is the 20-bit phase of
section 4.2, and ``|P|`` and ``|Y|`` are the magnitudes of the complex P and
Y. The bound holds wherever no part of Z saturates. The rounding of Z gives
its last term. Against the exact ``2^13 Y exp(-j 2 pi phase 2^-20) / H`` the
rounding of R adds at most ``0.71 |Y| / 2^(E - 13)`` LSB more, where H is not
zero and no part of R saturates.

4.5 EVM
-------

Each point is compared, axis by axis, with the nearest level of the
constellation that ``cfg_modulation`` selects. The levels are
``round(2^13 k / sqrt(n))`` for odd *k* below the square root of the
constellation size, with n = 2 for QPSK, 10 for 16-QAM and 42 for 64-QAM, and
none lies within 0.03 of a half. BPSK has the level 8,192 on the real axis and 0 on the
imaginary axis. The magnitude of each part is formed in 17 bits, so -32,768
gives 32,768. A magnitude above a threshold takes the outer of the two levels
beside it, and any other magnitude the inner one. Each threshold is the mean of
the two levels, rounded down. For 64-QAM the means are whole numbers, so a
magnitude at equal distance from two levels takes the inner one. The levels and
thresholds are listed below.

.. table:: EVM levels in Q3.13

   ==========  ============================  ====================
   Modulation  Levels                        Thresholds
   ==========  ============================  ====================
   BPSK        8,192 (I), 0 (Q)              none
   QPSK        5,793                         none
   16-QAM      2,591, 7,772                  5,181
   64-QAM      1,264, 3,792, 6,320, 8,848    2,528, 5,056, 7,584
   ==========  ============================  ====================

With ``e_I`` and ``e_Q`` the distances of the two magnitudes from their
levels, each at most 32,768, a point adds

    term = floor((e_I^2 + e_Q^2) / 2^8)

to ``evm_sum``, a 24-bit number in 2^-18 units, and one to ``evm_count``.
``evm_sum`` saturates at 2^32 - 1, so at the end of a capture EVM_SUM is the
sum of the terms of all 48 N points, limited to 2^32 - 1, and EVM_COUNT is
48 N. A squarer of a 16-bit magnitude has 136 partial products, fewer than a
12 x 12 multiply, so it stays in one stage. Both sums are result registers
without reset and are cleared on the edge that takes bin 0 of data symbol 0
of pass 2.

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

``equalizer_tb`` models store port 1 with its three-edge latency and plays
seven captures over the four modulations, E from 13 to 27, deep fades, and
points and EVM sums that saturate. It reads the bins of every edge, the store
words and the estimates from ``tests/units/equalizer``, where the bit-exact
model has also written its points and EVM sums, and it fails on a missing,
short or unparsed file. Every point is compared exactly with the model's point,
with ``Y R exp(-j 2 pi phase) / 2^(E - 13)`` within
``0.5 + 6e-4 |Y R| / 2^(E - 13) + 0.71 |Y| / 2^(E - 13)`` LSB, which is the
bound of section 4.4 with a smaller first coefficient, and with the transmitted
point. Its latency and ``point_last`` are checked, and ``evm_sum`` and
``evm_count`` are compared exactly with the model's sums and with sums formed
from the points. No stored reciprocal and no part of Z saturates in these
captures.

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
