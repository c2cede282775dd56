.. ----------------------------------------------------------------------------
.. spec.rst : Lanai-RXM receiver block specification
.. ----------------------------------------------------------------------------

===============================
Lanai-RXM Receiver Block
===============================

1. Design
=========

Lanai-RXM is the packet-error-rate test receiver of a Wi-Fi production test
set. It takes 12-bit I and Q samples at 20 Msps, captures 4,096 of them around
a detected 802.11a/g legacy OFDM packet, and analyzes the capture twice at one
sample per 80 MHz core cycle. The first pass feeds a joint least-squares
estimator of residual carrier frequency offset (CFO), sampling frequency
offset (SFO) and timing. The second pass re-demodulates with that estimate and
delivers equalized constellation points on a 32-bit valid/ready stream,
together with EVM sums.

The block is hardened once as a single level ``rxm`` and is placed four times
on the measurement ASIC. It is implemented flat. It holds about 52,000
synthesized and, from release 1.3, about 61,000 placed standard cells (66,500
in release 1.2) and nine SRAM macros (section 4.8). The statement of work's figure of about 38,000 placed cells was an
estimate made before the first synthesis. Its ports, registers and results are specified in
the Lanai-RXM Interface Specification. This document gives the internal
architecture, the number formats and the budgets that the RTL, the reference
model and the layout are built to.

2. Clocks, Resets and Modes
===========================

2.1 Clock domains
-----------------

The block has three clock domains, which are mutually asynchronous in the
functional mode. The core and sample clocks are rate-locked to the
instrument's 10 MHz reference, but their phases are unrelated.

.. table:: Clock domains

   ========  ========  =======  =================  ================  ======================================
   Clock     Port      Period   Setup uncertainty  Hold uncertainty  Contents
   ========  ========  =======  =================  ================  ======================================
   clk_core  clk_core  12.5 ns  0.375 ns           0.05 ns           acquisition, capture, replay, analysis
   clk_smp   clk_smp   50 ns    1.5 ns             0.05 ns           write side of the sample FIFO
   pclk      pclk      40 ns    1.2 ns             0.05 ns           APB slave and register file
   ========  ========  =======  =================  ================  ======================================

2.2 Core clock branches
-----------------------

The clk_core tree is split at its root by integrated clock gates. Each gate is
the scan-enabled gate cell behind the ``clock_gate`` wrapper, with its test
enable on ``scan_en``. Every gate enable is a register on the free branch,
placed next to its gate. A gate enable that is registered on edge *t* passes
the clock edge *t + 1*. The branches are listed below.

.. table:: Core clock branches

   ========  ================  ===============================================================
   Branch    Net               Runs
   ========  ================  ===============================================================
   free      ``clk_free``      always (gate enables, stall register, output stream pointers and
                               registers, crossings)
   sample    ``clk_sample``    one edge for each sample taken from the FIFO
   detector  ``clk_detector``  the second and third edges after each sample edge
   matched   ``clk_mf``        from packet detect until the LTF timing is found
   bank *b*  ``clk_bank[b]``   two edges for each capture write to bank *b*, and during replay
                               unless stalled
   analysis  ``clk_analysis``  during analysis unless stalled (also the output FIFO's entries)
   store     ``clk_store``     during analysis unless stalled, and for APB store reads outside
                               analysis
   ========  ================  ===============================================================

A register on a gated branch keeps its value while the branch is stopped.
Every signal that passes from a gated branch to the free branch, or between
two gated branches, is therefore a level or a toggle, never a one-cycle pulse.
Control handshakes between branches use a toggle on the requesting side and a
copy of the toggle on the answering side.

In armed idle only the sample branch, the detector branch (two edges a
sample), one bank branch (two edges a sample), the free branch and the other
two clock domains toggle. This is how the idle power limit of 15% of
full-analysis power is met.

2.3 Resets
----------

Each domain has an active-low reset port (``rst_core_n``, ``rst_smp_n``,
``presetn``). Assertion is asynchronous. Release is synchronized in the domain
by a ``reset_sync`` instance, which its port reset bypasses in scan mode. What
a reset of one domain alone does at the ports is specified in the Interface
Specification, section 5. The internal rules are as follows.

* The sample FIFO's write side is reset by ``rst_smp_n`` or ``rst_core_n``.
  The read side sees the sample reset through a two-flop synchronizer of the
  write side's reset register, which delays its assertion as well as its
  release. On the synchronized assertion it stops taking samples, and then
  asks for one sample edge, which clears the read pointer instead of popping
  and lets the capture writer see the abort. No core register that stays out
  of reset sees the clear asynchronously.
* Every word that crosses is held on the sending side in registers without
  reset and copied on the receiving side. A reset of the sending side
  therefore never changes a value that the receiver is using.
* Handshakes between domains are four-phase level handshakes. The edge
  detector of each request synchronizer resets to "request seen", so a
  request that is still high when the receiver leaves reset is not taken as a
  new one. The requester drops a request that the receiver's reset ended and
  reports it. After its own reset the receiver shows that it is alive only
  once the requester has shown that it saw the reset, so a reset shorter than
  the requester's synchronizer cannot let through a request started on the
  sample from before it. A request that the requester's reset withdraws is
  finished by the receiver and then dropped without an answer.

2.4 Modes
---------

Two modes are timed, and each has its own constraint file.

.. table:: Timing modes

   =====  =======================================  ============================  ==============
   Mode   Clocks                                   Case analysis                 Purpose
   =====  =======================================  ============================  ==============
   func   clk_core, clk_smp, pclk                  scan_mode = 0, scan_en = 0    operation
   shift  scan_clk, 50 ns, on all three clock      scan_mode = 1, scan_en = 1    scan shift
          ports
   =====  =======================================  ============================  ==============

3. Number Formats
=================

The datapath uses the fixed-point formats below. A phase is an unsigned
fraction of a turn unless stated. "Turn" units of 2^-20 make a 20-bit phase
wrap exactly at one turn.

.. table:: Number formats

   ======================  ===========  =====================================================
   Quantity                Width        Format
   ======================  ===========  =====================================================
   Port sample             12 + 12      signed I and Q, full scale 2,047
   Capture word            32           I in [23:12], Q in [11:0], [31:24] zero
   NCO phase               20           unsigned, 2^-20 turn
   Derotated sample        13 + 13      signed, same scale as the port sample
   FFT bin                 16 + 16      signed, X[k] = DFT(x)[k] / 8, rounded and saturated
   Channel estimate H      16 + 16      signed, FFT bin units
   Equalized point         16 + 16      signed, transmitted constellation value times 2^13
   Pilot phase             28           signed, 2^-20 turn, unwrapped (range +-128 turns)
   ======================  ===========  =====================================================

4. Units
========

4.1 Unit list
-------------

The RTL has one module per file. SRAMs, clock gates, synchronizers and reset
synchronizers are instantiated only through the wrappers ``sram_bank``,
``sram_store``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``. The units are
listed below in data-flow order.

.. table:: Units

   ====================  =====================  ================================================
   Module                Branches               Function
   ====================  =====================  ================================================
   ``sample_fifo``       clk_smp, free, sample  8-entry asynchronous FIFO with Gray pointers
   ``stf_detector``      sample, detector       delay-16 autocorrelation, power, threshold,
                                                coarse CFO
   ``ltf_timing``        matched                64-tap matched filter, sign-quantized reference,
                                                ``MF_TAPS_PER_CYCLE`` taps a cycle, peak search
   ``capture_writer``    sample                 ring writes, pre-trigger, trigger address
   ``capture_bank``      bank *b* (x8)          one 512x32 macro, its input and read capture
                                                registers
   ``replay_sequencer``  analysis               pass control, address generation, bank merge
   ``derotator``         analysis               NCO and pipelined CORDIC rotation
   ``fft64``             analysis               pipelined 64-point FFT, one sample a cycle
   ``joint_estimator``   analysis, store        channel estimate, reciprocals, pilot phases,
                                                unwrap, sums, closed-form solve
   ``equalizer``         analysis               phase ramp, rotation, zero-forcing multiply, EVM
   ``stream_out``        analysis, free         output FIFO, stall register, valid/ready port
   ``apb_regs``          pclk, free             APB3 slave, registers, crossings to the core
   ``gate_control``      free                   gate enable registers, branch activity flags
   ``rxm``               all                    top level, clock gates, reset synchronizers
   ====================  =====================  ================================================

4.2 Acquisition
---------------

The sample FIFO is written from the port on every ``clk_smp`` edge at which
``smp_valid`` is high and the FIFO is not full. Its read side asks for a sample
edge when it holds a sample and at least four core cycles have passed since
the last one. A sample that arrives early waits in the FIFO. The sample branch
then pops one word on each of its edges, so every ``clk_sample`` edge delivers
exactly one new sample to the detector and the capture writer. Samples are
taken and discarded also while the receiver is not armed, so the detector's
windows hold current samples at the arm.

The STF detector computes, for every sample *n*,

* the autocorrelation ``C(n) = sum over m = n-31 .. n of r(m) conj(r(m-16))``,
* the power ``P(n) = sum over m = n-31 .. n of |r(m)|^2``,
* the magnitude estimate ``M(n) = max(|Re C|, |Im C|) + min(|Re C|, |Im C|) / 2``.

A sample *n* meets the threshold when ``M(n) * 256 >= THRESHOLD * P(n)`` and
``P(n) >= POWER_MIN * 256``. Packet detect occurs on the sample that completes a
run of ``HOLD`` consecutive samples that meet it, while detection is enabled. That
sample is the trigger sample. The coarse CFO is the angle of ``C`` at the
trigger sample divided by 16. It is kept as the measured offset, within one unit of
``round(angle(C) / (2 pi 16) * 2^20)`` in 2^-20 turn a sample,
which the derotator removes by rotating by the negative phase. The hit run
counts on every sample, and detect occurs on the first sample, with detection
enabled, whose run has reached ``HOLD``.

The LTF matched filter correlates the last 64 samples with the sign-quantized
conjugate of the 64-sample LTF body, ``s(k) = sign(Re L(k)) + j sign(Im L(k))``
with sign(0) taken as +1, where L is the time-domain LTF body. Its output
``y(n)`` is measured as ``m(n) = max + floor(min / 4) + floor(min / 8)`` of
``|Re y(n)|`` and ``|Im y(n)|``. For ``|y(n)|`` of 1,000 and more, m lies
between 0.97 and 1.07 of ``|y(n)|`` at every angle. Below that the truncation
of the two shifted terms lowers the ratio, to 0.96 at 140, far below the LTF
peaks. The peak search forms ``q(n) = 2 min(m(n), m(n-64))``, so both LTF
bodies must match, and keeps its largest value and position over the 320
samples that follow the trigger sample. Of equal values it keeps the first.
The largest ``q`` lies within one sample of the last sample of the second LTF
body. The LTF timing is valid when the peak value is at least ``LTF_MIN`` and the peak
is not among the last eight samples of the search window. The first LTF body
then starts 127 samples before the peak.

The matched filter works on samples without CFO correction. Its capture
range is a CFO of 150 kHz. The model's sweep of the peak (random SFO within
20 ppm, start offset, carrier phase, level and trigger position) gave the
landings below inside that range, 8,000 packets a row, with both echoes
inside the guard interval. The nearest sample is the sample nearest the end
of the second LTF body. In the first five rows the largest q within one
sample of it was at least 6% above any other q of the search, and 12% above
without noise.

.. table:: LTF peak landings within 150 kHz

   ===========================  =========  =========  ==========  ==========  =========================
   Channel                      SNR        Nearest    One early   One late    Elsewhere
   ===========================  =========  =========  ==========  ==========  =========================
   no echoes                    no noise   7,857      140         3           none
   two echoes, -26 to -12 dB    no noise   7,842      130         28          none
   two echoes, -26 to -12 dB    30 dB      7,819      145         36          none
   two echoes, -26 to -12 dB    20 dB      7,797      162         41          none
   two echoes, -26 to -12 dB    15 dB      7,798      155         47          none
   two echoes, -26 to -12 dB    12 dB      7,805      146         47          2 on the first body
   no echoes                    10 dB      7,834      132         34          none
   two echoes, -26 to -12 dB    10 dB      7,764      179         56          1 on the first body
   two echoes, -12 to -6 dB     no noise   7,660      218         119         2 on the first body,
                                                                              1 eight samples late
   two echoes, -6 to -3 dB      no noise   7,204      241         248         16 on the first body,
                                                                              283 2 to 16 samples late,
                                                                              8 other
   ===========================  =========  =========  ==========  ==========  =========================

A landing one sample early or late moves every body read by one sample
inside its cyclic prefix, and the channel estimate removes the resulting
linear phase (section 4.4). The landings on the first body with echoes at 10
and 12 dB all lie between 116 and 150 kHz, 2 of 2,000 packets at 12 dB and 1
of 2,000 at 10 dB. Echoes
stronger than -12 dB turn the peak of the sign-quantized filter toward the
echo path, so 3.5% of the packets with echoes of -6 to -3 dB land 2 to 16
samples late. Beyond 4 samples late each body read reaches into the next
symbol. This comes from the filter itself and is a limit of the block.
Without noise and with the weaker echoes the peak lands within one sample up
to 175 kHz. The
802.11a tolerance of 20 ppm allows up to 232 kHz between two devices at
5.8 GHz, so a test port at that band relies on the instrument's own frequency
reference, which leaves 116 kHz for the device under test.

4.3 Capture
-----------

The capture writer writes every sample into the ring of 4,096 words from the
arm on. Sample *n* of the ring is in bank ``n[11:9]``, word ``n[8:0]``.
Detection is enabled once the pre-trigger depth D has been written. The
capture then holds D samples before the trigger sample, the trigger sample and
``4095 - D`` samples after it. D is clamped to ``PRETRIGGER_MAX = 3615``, so
that the LTF and two data symbols (480 samples from the packet start) follow
the earliest possible trigger. Capture index 0 is the oldest held sample, at
ring address ``trigger_address - D``.

Each capture write takes two edges of the bank's branch. The first loads the
bank's input registers, the second lets the macro take them. The sample
branch holds the address and data until the next sample edge, at least four
cycles later.

4.4 Replay and FFT
------------------

Analysis starts when the capture writer has stopped. With no valid LTF timing
it ends at once with its end code. Pass 1 replays the two LTF bodies and every
data symbol body. Pass 2 replays the data symbol bodies only. A symbol body is
read 4 samples early, inside its cyclic prefix, to keep away from the
previous symbol's delay spread. The resulting linear phase across the bins is
the same for the LTF and the data, so the channel estimate removes it.

.. table:: Replay positions

   ==================  ==============================================
   Body                First capture index read
   ==================  ==============================================
   LTF 1               ``ltf_start - 4``
   LTF 2               ``ltf_start + 60``
   data symbol *s*     ``ltf_start + 128 + 16 + 80 s - 4``
   ==================  ==============================================

The number of data symbols is the smaller of ``SYMBOLS`` and the number of
whole data symbol bodies that the capture holds. All 48 fit only when
``ltf_start`` is at most 132, which needs a trigger sample at least D + 60
samples after the first sample of the STF. Each body is read in
bit-reversed order, one sample a cycle, with no gap between bodies. Because of
the bit-reversed order the FFT delivers bins in natural order.

The derotator applies the NCO phase ``phase(p, i) = increment * p + i * 2^19``
to the sample at capture index *p* that is natural index *i* of its body,
rotating by ``-phase``. The increment is ``CFO_COARSE`` in pass 1 and
``CFO_COARSE + CFO_RESIDUAL`` in pass 2. The half turn a sample moves the
spectrum by 32 bins, so FFT bin *j* holds subcarrier ``j - 32``. Pilots leave
at bins 11, 25, 39 and 53, and data subcarriers -26 to +26 at bins 6 to 58.

The FFT output carries tags with every bin: the pass, the body kind (LTF 1,
LTF 2 or data), the data symbol number and the bin index.

4.5 Joint estimator
-------------------

During the first LTF body, pass 1 parks its bins in store words 64 to 127
through port 0. During the second, port 1 reads them back while port 0 writes
the channel estimate ``H(j) = (Y1(j) + Y2(j)) / 2 * L(j - 32)`` to word *j*,
where ``L(k)`` is the known LTF value (+1 or -1) of subcarrier *k*. Bins
outside the 52 used subcarriers are written as zero.

For each data symbol *s* and pilot *p*, the pilot phase is the angle of
``Y(j) conj(H(j)) * P(p) * polarity(s)``, computed by a sequential CORDIC in
16 cycles. ``P`` is (1, 1, 1, -1) for subcarriers -21, -7, 7 and 21, and the
polarity is the 127-value 802.11 pilot sequence, starting with its first value
at data symbol 0. Each phase is unwrapped against the same pilot of the
previous symbol and written as a pilot record to store word ``64 + 4 s + p``.

The least-squares model of the unwrapped phase is

    theta(s, p) = phi + omega s + k_p (alpha + beta s)

with ``k_p`` the pilot's subcarrier. Because the pilot subcarriers sum to zero,
the common terms and the slope terms separate. With N symbols the solve
computes ``phi`` and ``omega`` from the sums of ``sum_p theta`` and
``s sum_p theta``, and ``alpha`` and ``beta`` from the sums of
``sum_p k_p theta`` and ``s sum_p k_p theta``, with the closed-form normal
equations. ``CFO_RESIDUAL = round(omega / 80)``. The running sums are sized
for a phase excursion of 48 turns.

During pass 1 the divider, which the solve uses afterwards, replaces H of each
of the 48 data bins by its reciprocal in place. The solve starts only when the
48th reciprocal is written, so a short capture waits for the divider. A
capture with fewer than two data symbols skips the solve and ends with its end
code.

4.6 Corrector and equalizer
---------------------------

For data symbol *s* of pass 2 and bin *j*, the corrector forms the phase

    phase(s, j) = phi_s + (j - 32) slope_s

with ``slope_s = alpha + beta s`` and ``phi_s`` the common phase left after
the NCO's residual correction. Pass 2 removes the residual's phase ramp inside
each body, while the channel estimate of pass 1 still holds its mean over the
body. The phase left is therefore constant,
``phi_s = PHASE_COMMON = phi - CFO_RESIDUAL (ltf_start + 140 + 31.5)``, where
``ltf_start + 140`` is the first read sample of data symbol 0 and 31.5 the mean
sample offset in a body. Because ``CFO_RESIDUAL`` is rounded to 2^-20 turn a
sample, up to half a unit of CFO stays uncorrected, which leaves about 0.7
degree at data symbol 47. Its accumulator is one cycle: a 20-bit add of
``slope_s`` and a select that reloads ``phi_s - 32 slope_s`` at bin 0. The
point is ``Y(j) * R(j) * exp(-j 2 pi phase)``, where ``R(j)`` is the stored
reciprocal of ``H(j)``. Points stream from subcarrier -26 to +26, data
subcarriers only, 48 a symbol, with ``rx_tlast`` on the last.

The EVM sums add, for every point, the squared distance to the nearest point
of the constellation that ``MODULATION`` selects, with the 802.11
normalization.

4.7 Output stream and stall
---------------------------

``stream_out`` holds a 16-entry FIFO. Its pointers, the stall and the output
registers are on the free branch, and its entries on the analysis branch,
which passes every edge on which a point can be pushed. ``rx_tready`` reaches
only its read side. In pass 2 a registered stall is set when the free entries
fall to 4. One point at most can still arrive once the stall is set, because
the analysis gate's enable register closes the branch on the next edge, so the
FIFO holds at most 13 points and the threshold keeps a margin of three.
The stall closes the bank, store and analysis gates together, so the whole
replay pipeline freezes. The FIFO is pushed only on an edge that the analysis
gate passes.

4.8 Size
--------

The synthesized size of each unit is listed below, from ``make unit-sizes``.
It synthesizes the block with every unit that the top level instantiates kept
whole, with the libraries, approved cell list, constraints and setting of 16
matched-filter taps a cycle of the flat synthesis. A macro counts as one cell,
and the cell area leaves the macros out. The first estimates are the plan's,
made before the first synthesis, which put the whole block at about 38,000
cells.

.. table:: Synthesized size by unit

   ===========================  =================  =====================  ==============  ======  =========  ======  ===============
   Unit                         Module             Clock branches         First estimate   Cells  Registers  Macros  Cell area (um2)
   ===========================  =================  =====================  ==============  ======  =========  ======  ===============
   u_sample_fifo                sample_fifo        clk_smp, sample, free             500     497        257       0          8,989.9
   u_stf_detector               stf_detector       sample                          4,500   7,954      1,533       0         89,822.4
   u_ltf_timing                 ltf_timing         matched                         7,000   5,418      3,135       0        114,875.2
   u_capture_writer             capture_writer     sample                            400     396         71       0          3,888.7
   g_bank[0..7].u_capture_bank  capture_bank (x8)  bank b                          1,600     821        488       8         17,490.5
   u_replay_sequencer           replay_sequencer   analysis                        1,200     917        208       0          9,804.4
   u_derotator                  derotator          analysis                        2,500   4,509        964       0         48,517.8
   u_fft64                      fft64              analysis                        9,000  10,344      3,084       0        120,581.9
   u_joint_estimator            joint_estimator    analysis, store                 5,000   8,993      1,645       1         91,227.5
   u_equalizer                  equalizer          analysis                        5,000   9,665      1,050       0         88,298.4
   u_stream_out                 stream_out         analysis, free                    300   1,006        573       0         20,355.8
   u_apb_regs                   apb_regs           pclk, free                      1,500   1,431        534       0         20,347.0
   u_gate_control               gate_control       free                                       60         25       0            863.3
   12 instances                 clock_gate (x12)   none                                       12          0       0            270.3
   u_core_reset                 reset_sync         free                                        5          2       0             68.8
   top level                    rxm                none                                      193          0       0          1,101.1

   Sum of the units                                                               38,500  52,221     13,569       9        636,502.9
   Flat synthesis               rxm                                                       51,769     13,569       9        634,760.0
   Difference                                                                               +452          0       0         +1,742.9
   ===========================  =================  =====================  ==============  ======  =========  ======  ===============

Registers keep their names through synthesis, so every unit has the same
registers in both runs. The kept borders add 452 cells (0.9%) and 1,743 um2
(0.3%) of cell area. Most of the difference is in inverters, of which the
unit run has 406 more, and it has 148 fewer buffers than the flat run. The top-level row
holds 191 inverters and buffers on the nets between the units, and the two tie
cells. The registers of each clock branch are listed below.

.. table:: Registers by clock branch

   =================  =========
   Branch             Registers
   =================  =========
   analysis               7,357
   matched                3,135
   sample                 1,637
   pclk                     415
   clk_smp                  210
   free                     205
   store                    122
   bank b, each of 8         61

   All branches          13,569
   =================  =========

The count grows from synthesis to the routed block by the kinds of cell that
the layout steps add. Section 10 of the Lanai-RXM Floorplan gives the table
of the run of record by kind, with each kind's cause. The buffers and
inverters that the layout adds after synthesis, whatever their names, apart
from the kinds whose count their cause fixes (clock trees, trunks and shift
delay chains, the scan-enable tree, hold buffers, port and scan-port
buffers, the macro pin drivers, tie cells and antenna repair), are held to
at most 5,500 in the routed block, and the synthesized netlist's own buffers
and inverters to at most 3,937, so that buffering does not move into
synthesis. Release 1.2's routed block had 11,078 and 3,937; ``make
repair-count`` measures both.

5. Memories
===========

Nine macros are used, each behind its wrapper.

.. table:: Macros

   ==============  ==================================  =====  ==================  ===========================
   Use             Macro                               Count  Size (um)           Wrapper
   ==============  ==================================  =====  ==================  ===========================
   capture banks   sky130_sram_2kbyte_1rw1r_32x512_8   8      683.1 x 416.5       ``sram_bank``
   store           sky130_sram_1kbyte_1rw1r_32x256_8   1      479.8 x 397.5       ``sram_store``
   ==============  ==================================  =====  ==================  ===========================

Read data leaves a macro after the falling edge of its clock. Each bank
therefore has a read capture register beside its pins that takes the data on
the next rising edge, and the one-hot merge of the eight capture registers has
a full cycle. Address and mask pins have a 40 ps slew limit. Each is driven by
its own ``sky130_fd_sc_hd__clkinv_8`` inside the wrapper, which the layout
places against the pin and does not resize, and the register in front holds
the inverted value. The macros have a typical view only, so every figure that
depends on their timing or power is an estimate.

The store's words are used as follows.

.. table:: Store words

   ==========  ================================================
   Words       Contents
   ==========  ================================================
   0 to 63     H by bin, pilot bins; reciprocal of H, data bins
   64 to 127   first LTF body during pass 1, then pilot records
   128 to 255  pilot records, four a symbol
   ==========  ================================================

6. Operation and Budgets
========================

6.1 Analysis latency
--------------------

The analysis latency is counted from the first clk_core edge after the
clk_smp edge that samples the capture's last sample at the port, to the
clk_core edge at which the core's state moves from analyzing to done
(Lanai-RXM Register File and Output Stream Units, section 5.1). The budget
for 48 data symbols is below.

.. table:: Analysis latency budget

   ================================================  ===========
   Step                                              Core cycles
   ================================================  ===========
   FIFO crossing and capture stop                    8
   Pass 1 replay, 2 LTF and 48 data symbol bodies    3,200
   Derotator and FFT latency                         100
   Last pilot phases, unwrap and sums                80
   Closed-form solve                                 200
   Pass 2 replay, 48 data symbol bodies              3,072
   Derotator, FFT, equalizer and output latency      120
   Total                                             6,780
   Limit                                             8,600
   ================================================  ===========

6.2 Detect latency
------------------

Packet detect is counted from the first clk_core edge after the clk_smp edge
that samples the completing sample at the port, to the first clk_core edge at
which ``rx_detect`` is high. The limit is 16 cycles. The
registers on the way are listed below, with edge 0 the first core edge after
the clk_smp edge that writes the completing sample into the FIFO.

.. table:: Detect latency

   ===================================================  ==========
   Register                                             Core edge
   ===================================================  ==========
   write pointer synchronizer, stages 1 and 2           0, 1
   ``sample_enable``                                    2
   sample output register, sample edge S(n)             3
   detector stage 1, detector edge D2(n)                5
   detector stage 2, detector edge D3(n)                6
   ``rx_detect`` register                               7
   first edge that sees ``rx_detect`` high              8
   ===================================================  ==========

The bench measures 8 in every detecting run, also where the source pauses
for 1 to 6 clk_smp edges after the completing sample. No later sample is
needed, so the latency is f + 5 for a sample edge f cycles after edge 0: 9
with a synchronizer that resolves one cycle late, and at most 10 where the
four-cycle spacing of section 4.2 holds the sample edge back by one more. The
threshold decision is combinational from stage 2 into the detect count,
because a third detector edge would add a cycle and keep the branch open
longer.

7. Unit Connections
===================

7.1 Conventions
---------------

All core units take the synchronized core reset ``rst_n`` and the clock of
each branch they use. Result registers that the register file copies at done
have no reset, so a core reset after done never changes a word that the
``pclk`` side is copying. Counters named ``*_count`` below are two-bit
sequence numbers, incremented once for each event. A branch that answers an
event sets its own count equal to the requester's, so "active" is the
inequality of the two counts and survives a stopped branch.

7.2 Nets between units
----------------------

The nets between units are listed below with the branch of their source
register.

.. table:: Control and configuration nets

   ========================  =====  ==================  ======================  =================================================
   Net                       Width  Source              Branch                  Meaning
   ========================  =====  ==================  ======================  =================================================
   ``cfg_threshold``         8      apb_regs            free                    DETECT.THRESHOLD copied at the arm
   ``cfg_hold``              8      apb_regs            free                    DETECT.HOLD, 0 taken as 1
   ``cfg_power_min``         20     apb_regs            free                    POWER_MIN
   ``cfg_pretrigger``        12     apb_regs            free                    PRETRIGGER, clamped to 3,615
   ``cfg_symbols``           6      apb_regs            free                    SYMBOLS, clamped to 48
   ``cfg_modulation``        2      apb_regs            free                    MODULATION
   ``cfg_ltf_min``           16     apb_regs            free                    LTF_MIN
   ``arm_count``             2      apb_regs            free                    incremented on each accepted arm
   ``sample_request``        1      sample_fifo         free                    ask for a sample edge
   ``sample_i``, ``_q``      12     sample_fifo         sample                  the sample of the last sample edge
   ``sample_parity``         1      sample_fifo         sample                  toggles on every sample edge
   ``sample_reset_active``   1      sample_fifo         free                    sample domain in reset, synchronized
   ``detect_enable``         1      capture_writer      sample                  pre-trigger depth written, detection allowed
   ``detector_enable``       1      gate_control        free                    enable of the detector gate
   ``detector_second``       1      gate_control        free                    the next detector edge is the third after a
                                                                                sample edge
   ``detect_count``          2      stf_detector        detector                packet detects, stable from one cycle after the
                                                                                third detector edge
   ``matched_detect_count``  2      stf_detector        sample                  ``detect_count`` two sample edges later, for
                                                                                ``ltf_timing`` and ``mf_enable``
   ``cfo_coarse``            20     stf_detector        sample                  CFO_COARSE of the last detect, no reset
   ``ltf_done_count``        2      ltf_timing          matched                 equals ``matched_detect_count`` when the search
                                                                                ended
   ``ltf_valid``             1      ltf_timing          matched                 LTF timing valid, no reset
   ``ltf_peak_offset``       9      ltf_timing          matched                 peak position, samples after the trigger
   ``writer_state``          2      capture_writer      sample                  0 idle, 1 armed, 2 capturing, 3 stopped
   ``write_active``          1      capture_writer      sample                  the last sample edge wrote a sample
   ``write_bank``            3      capture_writer      sample                  ring address [11:9] of that write
   ``write_addr``            9      capture_writer      sample                  ring address [8:0] of that write
   ``write_data``            24     capture_writer      sample                  I in [23:12], Q in [11:0]
   ``capture_count``         2      capture_writer      sample                  captures stopped or aborted
   ``capture_aborted``       1      capture_writer      sample                  the last capture was aborted, no reset
   ``trigger_address``       12     capture_writer      sample                  ring address of the trigger sample, no reset
   ``capture_start``         12     capture_writer      sample                  ring address of capture index 0, no reset
   ``analysis_count``        2      replay_sequencer    analysis                equals ``capture_count`` when analysis ended
   ``read_address``          12     replay_sequencer    analysis                ring address to read
   ``read_enable``           1      replay_sequencer    analysis                a read of ``read_address``
   ``bank_read_data``        8x24   capture_bank        bank *b*                read capture register of bank *b*
   ``data_symbols``          6      replay_sequencer    analysis                data symbols of this analysis
   ``solve_request``         1      replay_sequencer    analysis                pass 1 replayed, solve may start
   ``solve_done``            1      joint_estimator     analysis                estimate ready, pass 2 may start
   ``cfo_residual``          20     joint_estimator     analysis                CFO_RESIDUAL, no reset
   ``stall``                 1      stream_out          free                    registered stall of pass 2
   ``store_read_request``    1      apb_regs            free                    level, APB store read waiting
   ``store_read_address``    8      apb_regs            free                    word to read
   ``store_read_data``       32     joint_estimator     store                   word read, no reset
   ``store_read_ack``        1      joint_estimator     store                   level, follows the request
   ``analysis_active``       1      gate_control        free                    ``capture_count != analysis_count``
   ``analysis_enable``       1      gate_control        free                    enable of the analysis gate now in force
   ========================  =====  ==================  ======================  =================================================

The replay pipeline carries each sample with tags. The FFT output, which the
joint estimator and the equalizer share, is listed below.

.. table:: FFT output nets

   ================  =====  ==================================================
   Net               Width  Meaning
   ================  =====  ==================================================
   ``bin_valid``     1      a bin is present in this cycle
   ``bin_i``         16     real part, FFT bin units
   ``bin_q``         16     imaginary part, FFT bin units
   ``bin_index``     6      bin *j*, natural order, subcarrier ``j - 32``
   ``bin_kind``      2      0 LTF 1, 1 LTF 2, 2 data
   ``bin_symbol``    6      data symbol number *s*
   ``bin_pass``      1      0 pass 1, 1 pass 2
   ================  =====  ==================================================

The output points of the equalizer are ``point_valid``, ``point_data`` (32
bits, I in [31:16]) and ``point_last``. ``stream_out`` pushes a point on a
free-branch edge when ``point_valid`` and ``analysis_enable`` are both high,
because only then does the analysis branch take the same edge.

``ltf_start`` (12 bits, replay_sequencer, analysis branch, no reset) is the
capture index of the first LTF body, ``cfg_pretrigger + ltf_peak_offset -
127``.

7.3 Fixed latencies between units
---------------------------------

The units rely on the fixed latencies below, counted in edges of the branch
named.

.. table:: Fixed latencies

   ==============================================  =======================================================
   Path                                            Latency
   ==============================================  =======================================================
   ``read_address`` registered on analysis edge t  ``bank_read_data`` holds the word from bank edge t + 3
                                                   on, until bank edge t + 4
   ``equalizer_read_address`` registered on        ``equalizer_read_data`` holds the word from analysis edge
   analysis edge t                                 t + 3 on, until edge t + 4
   sample edge t                                   ``write_*`` hold the sample from edge t until the next
                                                   sample edge, at least four core cycles later
   sample edge t                                   detector edges t + 2 and t + 3, ``detect_count`` of the
                                                   sample of edge t stable from t + 4
   ==============================================  =======================================================

During replay the bank, store and analysis branches take exactly the same
edges, so these latencies hold through a stall.

8. Timing Exceptions
====================

Every exception of the constraint files has its reason written above it. The
ones that need an argument beyond that reason are these.

* Each clock-domain crossing has ``set_max_delay 12.5 -ignore_clock_latency``
  with ``set_false_path -hold``, written from source pins to the first
  synchronizer stage or to the held-word registers. In the func mode these
  paths run between asynchronous clocks, so they are not paths inside one
  clock.
* The shift mode keeps the same exceptions, and there all three clock ports
  carry the one clock ``scan_clk``, so the exceptions become false hold paths
  inside one clock. They end on the D pins of scan flops (the first
  synchronizer stages, the held-word registers and the pclk-side result
  registers). In shift ``scan_en`` is held at 1 by case analysis, every flop
  of the block is a scan flop whose SCE pin is on ``scan_en`` (the layout
  check script counts them), and a scan flop with SCE high loads SCD and
  ignores D. A value that arrives at D during shift is therefore never
  captured, and the path has no hold requirement. No chain crosses a domain,
  so no SCD pin is named by these exceptions.
* The reset ports have only a maximum delay and no hold check, because their
  assertion is asynchronous and their release is synchronized in each
  domain.
* Detector stage 1 has a setup multicycle of 2 from its sources (the sample
  output register, the history and the leaving terms), with the hold check
  left on the launch edge. The sources change only on sample edges, and
  stage 1 loads on the second detector edge after one, two core cycles
  later. Sample edges are at least four cycles apart, so no source changes
  on the edge between. The detector unit testbench asserts that every
  stage 1 load comes exactly two core edges after the last sample edge, and
  the sample FIFO's testbench asserts the four-cycle spacing, abort edges included.

No other multicycle path is used.

9. Unit Sections
================

The units' own sections give their pipelines, latencies and the rules that
their authors settled within this specification.

.. include:: units/acquisition.rst

.. include:: units/replay.rst

.. include:: units/analysis.rst

.. include:: units/registers.rst

