.. ----------------------------------------------------------------------------
.. interface.rst : Lanai-RXM ports, registers and results
.. ----------------------------------------------------------------------------

==========================================
Lanai-RXM Interface Specification
==========================================

1. Overview
===========

The receiver block ``rxm`` has a sample input on the west edge, an output
stream and detect strobe on the east edge, an APB3 register port on the north
edge and the core clock, core reset and scan ports on the south edge. Software
configures the receiver and arms it. The receiver then captures 4,096 samples
around the next detected packet, analyzes them and streams the equalized
constellation points. Results stay readable until the next capture is done.

2. Ports
========

The ports are listed below by interface. Budgets count from the mean clock
arrival at the block's registers.

.. table:: Ports

   ====================  =====  ========  ========  ===================================================
   Port                  Dir    Width     Clock     Function
   ====================  =====  ========  ========  ===================================================
   ``clk_smp``           in     1         .         sample clock, 20 MHz
   ``rst_smp_n``         in     1         async     sample domain reset, active low
   ``smp_i``             in     12        clk_smp   sample I, two's complement, input delay 22 ns
   ``smp_q``             in     12        clk_smp   sample Q, two's complement, input delay 22 ns
   ``smp_valid``         in     1         clk_smp   sample qualifier, input delay 22 ns
   ``rx_tdata``          out    32        clk_core  point, I in [31:16], Q in [15:0], output delay 6.0 ns
   ``rx_tvalid``         out    1         clk_core  stream valid, output delay 6.0 ns
   ``rx_tlast``          out    1         clk_core  last point of a symbol, output delay 6.0 ns
   ``rx_tready``         in     1         clk_core  stream ready, input delay 5.6 ns
   ``rx_detect``         out    1         clk_core  one-cycle packet detect strobe, output delay 6.0 ns
   ``pclk``              in     1         .         APB clock, 25 MHz
   ``presetn``           in     1         async     APB domain reset, active low
   ``apb_psel``          in     1         pclk      APB select, input delay 16 ns
   ``apb_penable``       in     1         pclk      APB enable, input delay 16 ns
   ``apb_pwrite``        in     1         pclk      APB write, input delay 16 ns
   ``apb_paddr``         in     12        pclk      APB byte address, input delay 16 ns
   ``apb_pwdata``        in     32        pclk      APB write data, input delay 16 ns
   ``apb_prdata``        out    32        pclk      APB read data, output delay 16 ns
   ``apb_pready``        out    1         pclk      APB ready, output delay 16 ns
   ``apb_pslverr``       out    1         pclk      APB error, output delay 16 ns
   ``apb_irq``           out    1         pclk      interrupt, level, output delay 16 ns
   ``clk_core``          in     1         .         core clock, 80 MHz
   ``rst_core_n``        in     1         async     core domain reset, active low
   ``scan_mode``         in     1         static    scan mode, 0 in operation
   ``scan_en``           in     1         scan_clk  scan shift enable
   ``scan_in``           in     8         scan_clk  scan chain inputs
   ``scan_out``          out    8         scan_clk  scan chain outputs, low until the chains are stitched
   ====================  =====  ========  ========  ===================================================

3. Sample Input and Output Stream
=================================

A sample is taken on each rising ``clk_smp`` edge at which ``smp_valid`` is
high. The source delivers at most one sample a ``clk_smp`` cycle. A sample is
dropped while either the sample or the core domain is in reset, and while the
eight-entry FIFO is full, which cannot happen at 20 Msps in operation.

The output stream follows the AXI4-Stream rules. A point is transferred on a
``clk_core`` edge at which ``rx_tvalid`` and ``rx_tready`` are both high. The
block never waits for ``rx_tready`` before it asserts ``rx_tvalid``, and once
``rx_tvalid`` is high it holds ``rx_tdata`` and ``rx_tlast`` until the
transfer. Points of one symbol stream from subcarrier -26 to +26, data
subcarriers only (48 points), in Q3.13 format scaled so that the transmitted
constellation value with 802.11 normalization gives 2^13 per unit.
``rx_tready`` may stay low for any time. The analysis then pauses without loss
and resumes when the sink takes points again.

``rx_detect`` is high for exactly one ``clk_core`` cycle for each detected
packet, at most 16 core cycles after the first ``clk_core`` edge that follows
the ``clk_smp`` edge sampling the completing sample, whatever ``smp_valid``
does after that edge. An arm that replaces an armed receiver can still be
followed by one ``rx_detect`` of the replaced arm, for a trigger sample before
the new arm sample (section 4.3), decided with either configuration. The new
capture does not take that detect, so no capture results from it. It
triggers on a detect of its own under the new configuration.

4. Registers
============

4.1 Access
----------

The register file is an APB3 slave on ``pclk``. Register accesses complete in
the access phase with no wait state, except the first access after
``presetn`` rises, which may take one wait state while the slave leaves
reset. An arm and a store read need the core,
so ``apb_pready`` stays low until the core has answered. Outside a core reset
and apart from the first access after ``presetn`` rises, an arm takes at most
6 wait states and a store read at most 7. An arm or store read whose access
phase begins less than four ``pclk`` cycles after the previous one completed
can take up to 2 more while the previous answer clears, and an arm in done
whose access phase begins before the done status has shown at the ports can
take up to 4 more while the results are copied. These counts allow for each
synchronizer on the way resolving one edge late. An access ends with
``apb_pslverr`` in the cases listed in section 4.4. A read of an unmapped
address returns zero. A write to a read-only register or to an unmapped
address is ignored, with an OKAY response. Every access is a 32-bit word
access, so the two low address bits are ignored. Write data bits above a
register's width are ignored, and read back as zero.

4.2 Register map
----------------

The registers are listed below. Addresses are byte addresses. Reset values
apply after ``presetn``.

.. table:: Register map

   =======  ================  ======  ===========  =============================================================
   Address  Name              Access  Reset        Fields
   =======  ================  ======  ===========  =============================================================
   0x000    ID                RO      0x52584D01   block identifier
   0x004    CONTROL           WO      .            [0] ARM: write 1 to arm, see section 4.3, reads as zero
   0x008    STATUS            RO      .            [2:0] STATE, [4] RESULT_VALID, [5] CORE_IN_RESET,
                                                   [6] ARM_PENDING, [7] SAMPLE_IN_RESET
   0x00C    IRQ_STATUS        W1C     0            [0] DONE, [1] ABORT
   0x010    IRQ_ENABLE        RW      0            [0] DONE, [1] ABORT
   0x014    DETECT            RW      0x00002080   [7:0] THRESHOLD, [15:8] HOLD (samples, 0 taken as 1)
   0x018    POWER_MIN         RW      0x00000100   [19:0] least window power, in units of 256
   0x01C    PRETRIGGER        RW      0x00000100   [11:0] D, clamped to 3,615 when copied
   0x020    SYMBOLS           RW      0x00000030   [5:0] data symbols to analyze, clamped to 48
   0x024    MODULATION        RW      0            [1:0] 0 BPSK, 1 QPSK, 2 16-QAM, 3 64-QAM
   0x028    LTF_MIN           RW      0x00000800   [15:0] least matched-filter peak q, in units of 16
   0x040    RESULT            RO      0            [3:0] END_CODE, [13:8] SYMBOLS_ANALYZED
   0x044    POSITION          RO      0            [11:0] trigger ring address, [27:16] LTF start capture index
   0x048    CFO_COARSE        RO      0            [19:0] signed, 2^-20 turn a sample
   0x04C    CFO_RESIDUAL      RO      0            [19:0] signed, 2^-20 turn a sample
   0x050    PHASE_COMMON      RO      0            [19:0] phi, 2^-20 turn
   0x054    TIMING_SLOPE      RO      0            [19:0] signed alpha, 2^-20 turn a subcarrier
   0x058    SFO_SLOPE         RO      0            [31:0] signed beta, 2^-28 turn a subcarrier a symbol
   0x05C    EVM_SUM           RO      0            [31:0] sum of squared errors, 2^-18 units, saturating
   0x060    EVM_COUNT         RO      0            [15:0] points in EVM_SUM
   0x064    RECIP_EXP         RO      0            [4:0] exponent E of the stored reciprocals
   0x400    STORE             RO      .            0x400 + 4w reads store word w (0 to 255)
   =======  ================  ======  ===========  =============================================================

STATE takes the values 0 idle, 1 armed, 2 capturing, 3 analyzing and 4 done.
END_CODE takes the values 0 complete, 1 no valid LTF timing, 2 fewer than two
data symbols and 3 capture aborted by a sample domain reset. With END_CODE 1
or 3 the LTF start of POSITION reads 0, and with any END_CODE other than 0
SYMBOLS_ANALYZED reads 0. With any END_CODE other than 0, CFO_RESIDUAL to
RECIP_EXP keep the values of an earlier capture, unless a core reset has
stopped an analysis since. After such a reset CFO_RESIDUAL to RECIP_EXP are
undefined from the next done on, and the store words that an analysis writes
are undefined at once, until an analysis that ends with END_CODE 0 writes
them again. With END_CODE 3, CFO_COARSE
is that of the aborted capture only if its coarse estimate had finished, 23
to 51 samples after the trigger sample depending on the magnitude of the
correlation C (2 for a C of zero) (Lanai-RXM Acquisition Units, section 3.4),
and otherwise keeps the earlier value. RESULT to
RECIP_EXP are copied from the core when it reports done, and hold until the
next done. RESULT_VALID and IRQ_STATUS.DONE are set with the copy, so they
show that the results are copied. STATE crosses to ``pclk`` apart from the
done, so it can show done for up to two ``pclk`` cycles before them, and a
STATUS read can then return STATE 4 with RESULT_VALID 0. ``apb_irq`` is
high while any bit of IRQ_STATUS is set together with its IRQ_ENABLE bit.
DONE is set on every done and ABORT when END_CODE is 3 or an arm request is
ended by a core reset.

POSITION[11:0] is the ring address of the trigger sample, which equals
(trigger sample - arm sample) modulo 4096 with the arm sample of section 4.3.
It is copied at every done, so after a capture that ends with END_CODE 3
before its trigger sample it shows the trigger address of the last capture
that detected a packet. It has no defined value until the first detect after
power-up.

A store word holds H of its bin as I in [31:16] and Q in [15:0] for pilot and
unused bins, and ``round(2^E / H)`` in the same form for data bins, with E from
RECIP_EXP. A pilot record holds the unwrapped pilot phase in [27:0], signed,
2^-20 turn.

4.3 Arm
-------

A write of 1 to CONTROL.ARM copies the configuration registers DETECT to
LTF_MIN into held words and asks the core to arm. The access completes when
the core answers. Its outcome depends on the core state when the request
reaches it.

.. table:: Outcome of an arm

   ==========================  ==============================================================  ========
   Core state                  Outcome                                                         Response
   ==========================  ==============================================================  ========
   idle or done                the core copies the held words and arms, RESULT_VALID clears    OKAY
   armed or capturing          the capture restarts with the new configuration                 OKAY
   stopping the capture        as analyzing, for an arm that reaches the core on the edge      SLVERR
                               at which the capture stops or the edge after
   analyzing                   nothing is copied and the analysis continues                    SLVERR
   in reset                    nothing is copied, ABORT is set                                 SLVERR
   ==========================  ==============================================================  ========

The arm sample is the sample written at ring address 0, from which the
capture counts its samples. It is named from the first ``pclk`` edge P at
which ``apb_psel`` and ``apb_penable`` of the arm's write are both sampled
high, and from C, the last ``clk_core`` edge at or before P. The
request leaves the register file on P and reaches the core through a
two-stage synchronizer, which takes it on the first or the second
``clk_core`` edge after P. The arm sample is therefore the first or the
second sample placed after C, and either may occur. A sample is placed at the
first ``clk_core`` edge after the ``clk_smp`` edge that takes it, one edge
later when the sample FIFO's own synchronizer resolves late, and never less
than four ``clk_core`` cycles after the sample before it (Lanai-RXM
Acquisition Units, sections 1 and 2.2). Samples dropped in a reset do not
count, so an arm that the core takes during a sample reset names the first
or the second sample taken after the release.

This holds for an arm that completes with OKAY, is not the first access
after ``presetn`` rises, begins its access phase at least four ``pclk``
cycles after the previous arm or store read completed, and in done begins it
after the done status has shown at the ports. An earlier request waits in the
register file until the previous answer has cleared.

4.4 Requests that meet
----------------------

Requests can meet on the store and on the core's request channel. Their
outcomes are fixed as follows.

* A store read is served only while the core is idle, armed, capturing or
  done. During analysis, or while the core is in reset, it ends with
  ``apb_pslverr`` and read data zero. A store read therefore never meets an
  analysis access on a store port.
* The APB slave handles one access at a time, so an arm and a store read are
  never outstanding together.
* A write to CONTROL with ARM = 0 has no effect.
* A done that reaches the register file in the same ``pclk`` cycle as a write
  of 1 to IRQ_STATUS.DONE leaves DONE set.

5. Resets
=========

A reset of one domain alone leaves the other domains consistent. The outcome
of each reset is listed below.

.. table:: Reset of one domain

   ==============  ====================================================================================
   Reset           Outcome
   ==============  ====================================================================================
   ``rst_core_n``  Any capture or analysis stops and the core returns to idle. ``rx_tvalid`` and
                   ``rx_detect`` are low during the reset. Samples are dropped. The register file keeps
                   its configuration and the last results, and an arm or store read that is waiting
                   ends with ``apb_pslverr``. From three ``pclk`` edges after ``rst_core_n`` falls
                   until it rises, STATUS shows STATE 0 with CORE_IN_RESET set and ARM_PENDING and
                   SAMPLE_IN_RESET clear, also during a sample domain reset, and RESULT_VALID keeps
                   its value. After the release SAMPLE_IN_RESET can be set with ``rst_smp_n`` high,
                   because the sample FIFO's write side leaves the core reset later than the core
                   (Lanai-RXM Acquisition Units, section 2.3). A STATUS read whose setup phase begins
                   at least eight ``pclk`` cycles after ``rst_core_n`` rises shows the bit as
                   ``rst_smp_n`` sets it. A request still held when the core leaves reset is not
                   taken as new.
   ``rst_smp_n``   Samples are dropped, also on the first two ``clk_smp`` edges after the release. A
                   capture in progress is aborted and ends with END_CODE 3, DONE and ABORT. An
                   armed receiver that has not yet detected a packet ends in the same way, with no
                   ``rx_detect``, and POSITION[11:0] and CFO_COARSE keep their values. An arm that
                   the core takes more than seven ``clk_core`` cycles after ``rst_smp_n`` falls
                   arms the receiver for the samples after the release, and one taken earlier may
                   instead end as an armed receiver does. An analysis in progress completes, and
                   in idle or done only samples are dropped. A reset that falls between the first
                   and the third ``clk_core`` edge after the ``clk_smp`` edge that takes the
                   capture's last sample, within three core cycles of it, can end either way, with
                   END_CODE 3 or with a completed analysis. Earlier the capture is aborted, and
                   later the analysis completes. STATUS.SAMPLE_IN_RESET is set while the reset
                   lasts. The reset must stay low for at least two ``clk_smp`` periods.
   ``presetn``     Registers return to their reset values and IRQ_STATUS clears. The core continues.
                   STATUS shows the core's state again within four ``pclk`` cycles. A later done
                   copies that capture's results. The reset must stay low for at least 2 ns, as
                   ``rst_core_n`` (below).
   ==============  ====================================================================================

The ``rst_core_n`` outcome holds in operation, with ``scan_mode`` and
``scan_en`` low. The pin then clears the core's reset synchronizer and the
sample FIFO's write-side synchronizer asynchronously, and every core
register with a reset takes the synchronized reset ``rst_n`` asynchronously,
the registers of the gated sample and detector branches included. The
enables of both gates are cleared with them, so neither branch takes an edge
in reset. With ``scan_mode`` high the synchronizer is bypassed and the pin
clears the flops directly, and with ``scan_en`` high every clock gate passes
every edge. A core reset with either of them high serves test only
(Lanai-RXM Integration Notes, section 8).

``presetn`` clears the register file's reset synchronizer asynchronously,
and through it every ``pclk`` register with a reset, as ``rst_core_n`` does
for the core. No clock edge is needed while either pin is low, so the
minimum width of both is set by the flops' reset pins. ``rst_core_n`` must
stay low for at least 2 ns, above the largest minimum reset pulse width of
the sky130_fd_sc_hd flops at the slow corner with the block's 0.75 ns
transition limit (1.72 ns). Whatever the width, ``rst_n`` is released on the
second ``clk_core`` edge after ``rst_core_n`` rises and the write side on the
second ``clk_smp`` edge, so the core stays in reset for at least one
``clk_core`` period (12.5 ns) longer than the pin, and the write side for at
least one ``clk_smp`` period (50 ns). The register file is released on the
second ``pclk`` edge after ``presetn`` rises, at least one ``pclk`` period
(40 ns) after the pin.
