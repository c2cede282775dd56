.. ----------------------------------------------------------------------------
.. design_review.rst : faults found in the plan and their cover
.. ----------------------------------------------------------------------------

=======================
Design Review Record
=======================

1. Scope
========

The plan was reviewed against the requirements by reviewers with no part in
it. Each fault below was shown with a concrete failing case. The tables give
the fix that the plan and the specification adopted, or the reason for none,
and the bench run, unit bench or layout run that covers it. Bench runs are
the ``+test=NAME`` runs of the top-level testbench. A cover marked open does
not exist yet and is listed in the README.

2. Ordinary Operation
=====================

The faults in ordinary operation are listed below.

.. table:: Ordinary operation

   ==  ========  ========================================  ========================================  ==========================
   ID  Severity  Failing case                              Fix                                       Cover
   ==  ========  ========================================  ========================================  ==========================
   O1  high      Averaging the two LTF bodies on one       Port 1 reads the parked first LTF body    Bench run nominal: store
                 store port needs 128 accesses in 64       back while port 0 writes H.               words of H and of the
                 cycles, so the port falls 64 accesses                                               reciprocals against the
                 behind.                                                                             model.
   O2  high      Pilot phases wrap at pi, so a residual    Each pilot is unwrapped against the same  Bench run impairments,
                 CFO above 2.6 kHz flips the sign of the   pilot of the previous symbol, and the     case residual_cfo (9.5 kHz
                 least-squares slope.                      sums are sized for 48 turns.              after coarse correction).
   O3  medium    A sink that waits for valid before ready  The stall comes from the FIFO's free      Bench run lazy_sink.
                 deadlocks a stall taken from ready.       entries and applies in pass 2 only.
   O4  medium    The reciprocals had no time slot, and     H is stored by bin, and the divider       Bench run impairments,
                 the fallback H had no store words.        inverts the data bins in place during     case selective (six taps,
                                                           pass 1.                                   a notch of 21 dB).
   O5  medium    Natural bin order streams subcarrier +1   The NCO adds half a turn a sample, so     Every bench run checks the
                 first, so a demapper sees each symbol     bin j holds subcarrier j - 32.            subcarrier order of each
                 rotated by 24 points.                                                               point.
   ==  ========  ========================================  ========================================  ==========================

3. Limits, Errors and Mode Changes
==================================

The faults in limits, errors and mode changes are listed below.

.. table:: Limits, errors and mode changes

   ==  ========  ========================================  ========================================  =========================
   ID  Severity  Failing case                              Fix                                       Cover
   ==  ========  ========================================  ========================================  =========================
   L1  high      An APB store read during a stalled pass   The store has its own gate, and store     Bench run apb_collide.
                 2 clocked the analysis branch alone, and  reads end with SLVERR during analysis.
                 two reads met on one store port.
   L2  high      rst_smp_n alone made the Gray write       FIFO pointers are reset by either         Bench run reset_smp, and
                 pointer jump, and stale samples reached   domain, and the capture is aborted with   the sample_fifo unit
                 the ring.                                 END_CODE 3.                               bench.
   L3  high      A core reset cleared results that the     Crossing words are held without reset     Bench runs reset_core and
                 pclk side still showed, and a pclk reset  and copied on the synchronized edge, and  reset_apb, and the
                 cleared the configuration under the       accesses that need the core end with      apb_regs unit bench.
                 core's arm.                               SLVERR during its reset.
   L4  high      An unbounded pre-trigger depth lost the   D is clamped to 3,615, analysis needs     Bench runs pretrigger (0,
                 LTF, and a depth of 0 overwrote the       valid LTF timing, and fewer than two      3,615 and 3,616) and
                 trigger sample.                           data symbols end with END_CODE 2.         no_packet (one symbol).
   L5  medium    The stall froze the gated branches but    Replay counters are on gated branches,    Bench run stall (1,000
                 not the FIFO push or the sequencer        and the FIFO is pushed only on passed     cycles, every point
                 counters.                                 analysis edges.                           checked).
   S1  note      The scan flop's D checks do not depend    The shift constraints keep the            Early sign-off run on the
                 on its scan enable.                       functional crossing exceptions, written   placed design, both modes
                                                           by pin.                                   (specification, section
                                                                                                     8). Shift timing after
                                                                                                     routing is open.
   ==  ========  ========================================  ========================================  =========================

4. Budgets
==========

The faults in the budgets are listed below.

.. table:: Budgets

   ==  ========  ========================================  ========================================  ==========================
   ID  Severity  Failing case                              Fix                                       Cover
   ==  ========  ========================================  ========================================  ==========================
   B1  high      Abutting banks left 1.24 um for ten nets  Mirrored pairs face a 60 um gap, and the  Run P1 (placement) and run
                 of each port-0 west edge.                 tied port-1 pins have outer gaps and a    G1 (global route with its
                                                           far-edge strip.                           congestion map).
   B2  high      One acquisition gate clocked 12,400       The matched filter has its own gate, and  Open: the idle and full-
                 cells in armed idle.                      the sample branch takes one edge in       analysis power of the
                                                           four.                                     final netlist.
   B3  medium    Macro address and mask pins have a 40 ps  A clkinv_8 drives each address pin from   Run M1 and R9's
                 slew limit that ordinary buffers miss.    beside it, with a buf_8 behind it, and    electrical check at three
                                                           each constant mask pin has a tie cell of  corners: 28 address pins
                                                           its own. The limit is 30 ps in the kit's  miss at ss by 0.03 to
                                                           terms, which clkinv_8 reaches only below  3.43 ps and are listed as
                                                           about 8.5 fF.                             macro pins; every pin
                                                                                                     meets it at tt and ff.
   B4  medium    The outline formula left out taps and     No change. Starting utilization is        The layout check script
                 scan.                                     defined before taps and scan.             (45.98% in run P1).
   B5  medium    The cell ceiling of 76,000 admits a       No change. The count is held near the     Runs S1 to S3.
                 netlist of 114,000 logic cells.           estimate by the sizing parameter.
   ==  ========  ========================================  ========================================  ==========================

5. Second Review
================

A second reading of the plan raised the cases below. Each rule is now in the
specification, and each case held for the plan as written.

.. table:: Second review

   ==  ========  ========================================  ========================================  ==========================
   ID  Severity  Failing case                              Fix                                       Cover
   ==  ========  ========================================  ========================================  ==========================
   R1  high      With 2 to 14 data symbols the solve and   The solve starts only after the 48th      Bench run short_symbols (2
                 pass 2 start before the 48 reciprocals    reciprocal is written.                    to 16 symbols).
                 are written.
   R2  high      Samples 3 and 5 cycles apart break the    FIFO reads are at least four core cycles  Bench run impairments
                 matched filter at 16 taps a cycle.        apart, and an early sample waits in the   (clk_smp jitter of 2 ns),
                                                           FIFO.                                     and the sample_fifo unit
                                                                                                     bench.
   R3  medium    An arm during capture or analysis had no  An arm during analysis ends with SLVERR   Bench run apb_collide, and
                 defined outcome and could return the      and copies nothing, and an arm while      the apb_regs unit bench.
                 previous packet's results.                armed or capturing restarts the capture.
   R4  high      A reset of one side during a handshake    Request edge detectors reset to "seen",   Bench runs reset_core and
                 repeated the request or delivered         and held words have no reset.             reset_apb, and the
                 cleared words.                                                                      apb_regs unit bench.
   R5  high      rst_smp_n cleared core-side FIFO flops    The core synchronizes the sample reset's  Bench run reset_smp, and
                 asynchronously under running core logic.  assertion, stops reads, then clears its   the sample_fifo unit
                                                           pointers.                                 bench.
   ==  ========  ========================================  ========================================  ==========================

6. Review of the Clock-Structure Changes
========================================

Two changes of the clock structure came after the reviews above: delay chains
at the clk_smp and pclk roots that put their trees at the core tree's mean
arrival for scan shift, and the output FIFO's entry registers on the analysis
branch. One reviewer who had no part in either change got the requirements,
the specification's clock, reset, output and exception sections, the
floorplan's scan and clock-tree sections and the related RTL and
constraints. The reviewer timed the routed layout of run R8 at the slow and
fast corners in both modes with the reviewer's own timer sessions, ran the
13 bench runs and three added runs (ready held low near the end of pass 2,
ready at random from 5 to 99%, resets of each domain during a stall), and
watched the FIFO, the stall and the analysis gate on every core edge. The
faults are listed below.

.. table:: Review of the clock-structure changes

   ==  ========  ========================================  ========================================  ==========================
   ID  Severity  Failing case                              Fix                                       Cover
   ==  ========  ========================================  ========================================  ==========================
   C1  low       The write side's reset register into the  The crossing constraints bound it like    Sign-off crossings and
                 core's synchronizer of it had no          the Gray pointers, 12.5 ns without a      exceptions checks of run
                 crossing bound. It was timed as a         hold check.                               R9.
                 clk_smp to clk_core path with a hold
                 check, with 1.634 ns of setup slack at
                 the slow corner in R8, of which the
                 clk_smp delay chain took 3.14 ns.
   C2  low       The bench's analysis figure ends at the   No change to the design. Release 1.2's    Testbench description,
                 last point's transfer. The done status    bench counts to the first core edge at    section 6; sign-off
                 is set 16 core cycles later, so the       which apb_irq or a STATUS read shows      goals of run R12.
                 figure is 16 cycles short of the          done, an upper bound of the
                 specification's definition, not an upper  specification's latency (6,641 at worst
                 bound.                                    against 8,600).
   ==  ========  ========================================  ========================================  ==========================

The cases that showed no fault were these. In functional mode the chains
leave every crossing bound unchanged, since the bounds ignore clock latency,
and every port path meets setup and hold at both corners. The chains cost
0.31 ns at the slow corner and 0.11 ns at the fast one on the sample and APB
port paths, through the derate on the added latency. They raise the clk_smp
and pclk insertion delay from about 1.5 to 4.5 ns at the slow corner, which
the chip team must balance against. The sample FIFO's pointers now reach the
core about 3.1 ns later than before the chains, which can cost one core cycle
of detect latency in the worst phase (13 to 14 against 16). In shift mode the
three trees stay within 0.04 ns of one another at the fast corner. With the
entries gated, no point was pushed on an edge that the gate blocked, the FIFO
never held more than 13 points, reads of entries whose clock was stopped
returned the right points, and a core reset at 41 offsets around the stall
and the gate's closing never exposed a stale entry. Between the gated entries
and the free branch the worst hold slack was 0.108 ns at the fast corner. The
reviewer did not read the sample FIFO, sequencer or equalizer RTL, ran no
gate-level or four-state simulation, and did not time scan capture.

7. Release 1.1 Clock Plan
=========================

The clock plan of release 1.1 (compact root, inverter trunks) was reviewed by
one reviewer against the requirements, the plan and the release 1.0
documents, through ordinary operation, mode changes and budgets. The faults
are listed below with the runs that cover them.

.. table:: Review of the release 1.1 clock plan

   ==  ========  ========================================  ========================================  ==========================
   ID  Severity  Failing case                              Fix                                       Cover
   ==  ========  ========================================  ========================================  ==========================
   K1  high      The floor took 0.27 ns for a clkbuf_8     Trunks of clkinv_8 with an even           Clock-latency report of
                 stage over 400 um of met4. With the       inverter count on every path, and the     run R11 against 4.0 ns
                 platform's 0.148 fF/um such a stage       floor derived again from the Liberty      (clk_core mean, slow
                 drives 63 fF and takes 0.38 ns, and the   and the met4 capacitance (Lanai-RXM       corner, derated), the
                 gate and leaves were low too. The floor   Floorplan, section 9.1). The tree         clock report's insertion
                 came to about 4.8 ns derated against a    builder's wire estimate is set to met4.   bound, and the half-cycle
                 4.0 ns target.                                                                      read paths in R11's
                                                                                                     worst paths by class
                                                                                                     (3.862 ns of slack).
   K2  medium    The plan let the clk_smp and pclk shift   The chains stay, and the balance loop     Shift-mode port budgets
                 chains go. In shift the port registers    of the clock-tree stage sizes them to     and port-register skew
                 must lie within 1.5 ns of the scan        the new core mean.                        (clocks check) of run
                 clock's mean, which the core's 12,944                                               R11.
                 registers set, while the two short
                 trees arrive about 2 ns earlier.
   K3  low       Moving the gate row toward the band's     The gate row stays at the mouth of the    None beyond run R11.
                 centre gains nothing: the longest route   south channel.
                 from the pin is about the same from any
                 point on that line, and the south bank
                 branches would run back down.
   ==  ========  ========================================  ========================================  ==========================

The reviewer found no fault in the gate enable paths (about 8 ns of slack),
the half-cycle reads, the merge of the bank branches into the analysis
timing, the functional port budgets, the crossings and reset bounds, shift
with shorter chains, the power claims, the 3.2 mm route length or the cell
list. The power claim did not hold for the tree builder's leaves: run T6's
clock network took more power than release 1.0's in the full-analysis
window. It held once the trunk placed leaf inverters of its own (run T7,
the layout of run R11; Runs of rxm, runs T1 to T7, E1 and E2).

8. Release 1.3 Repair-Buffer Plan
=================================

The plan of release 1.3, to recover the repair buffers at their cause, was
reviewed by one reviewer who read the requirements and the whole plan, with
the release 1.2 documents, scripts and run records for figures, and worked
it against its budgets. The faults are listed below with the test or run
that covers each. The records are in the Runs of rxm (runs U1 to U9 and the
classification, ``runs/repair_classes.rst``).

.. table:: Review of the release 1.3 repair-buffer plan

   ==  ========  ========================================  ========================================  ==========================
   ID  Severity  Failing case                              Fix                                       Cover
   ==  ========  ========================================  ========================================  ==========================
   P1  high      A target on the cells that setup repair   The count takes every buffer and          ``make repair-count`` on
                 names alone would let the buffers move    inverter added after synthesis, whatever  the run of record and its
                 to other names, to electrical repair or   its name, apart from the kinds whose      bad case
                 into synthesis, and meet the target with  count their cause fixes, found by their   (``tests/cases/repair_count``,
                 the area target still passing.            connections where they show; the          failing on both bounds, in
                                                           synthesized netlist's own buffers and     CI): 5,243 and 3,937 in
                                                           inverters are held at 3,937.              runs R13 and R14.
   P2  high      Slack judged on the placed database,      The classification and the flow's         Classification record,
                 with ideal clocks, reads about 0.29 ns    removal judge slack on the clock-tree     section 2.1 (database,
                 of derates and up to 0.165 ns of branch   or routed database with propagated        scenes, margin); the
                 imbalance too well, and removed buffers   clocks, the 5% derates and                clock-tree stage's log of
                 come back after the tree (run K1).        reconvergence credit, in all four         R13; its setup and hold
                                                           repair scenes, at a margin of 0.1 ns.     in sign-off.
   P3  high      A bound of "no more pins listed, each no  The target is the worst pin over both     ``make macro-pins`` and
                 worse" is tighter than re-route noise.    extractions at most 43.90 ps, with every  the same report on the
                                                           switching address pin on its fixed        sign-off extraction of
                                                           clkinv_8 and buf_8; the listed set may    R13: 43.808 and 43.048 ps,
                                                           change. Trees ahead of a predriver are    35 pins listed.
                                                           held (run U8 took one pin to 44.7 ps).
   P4  medium    The baseline was R9's count, while R11    Counted on a clean rebuild of release     ``make repair-count`` on
                 had repaired and routed again.            1.2, whose final DEF is R11's.            that rebuild: 11,078
                                                                                                     (10,430 setup repair,
                                                                                                     361 electrical, 283 in
                                                                                                     rebuilt logic, 4 others).
   P5  low       The plan gave the banks' read data half   Corrected: half a cycle from the macro    Classification, section
                 a cycle to the FFT input; the merge has   to the capture register, a full cycle     2.3: the read path's 325
                 a full cycle.                             for the merge; the read path's buffers    cells (6.74 ns of slack at
                                                           are judged on their measured slack.       worst), 301 of them
                                                                                                     removable.
   ==  ========  ========================================  ========================================  ==========================

The reviewer found no conflict between the targets and the idle ratio, the
hold-buffer limit or the clk_core insertion target.

9. Release 1.4 Bit-Exact Check
==============================

The plan of release 1.4, to check the datapath bit for bit against a
bit-exact model written from the documents, was reviewed by one reviewer who
read it without running anything. The faults are listed below with the test
or run that covers each. The record of the findings is
``runs/bit_exact.rst`` and that of the mutant draws ``runs/mutants_r15.rst``.

.. table:: Review of the release 1.4 bit-exact plan

   ==  ========  ========================================  ========================================  ==========================
   ID  Severity  Failing case                              Fix                                       Cover
   ==  ========  ========================================  ========================================  ==========================
   B1  high      A truncation in place of rounding at the  Every constant is defined in the          ``make model-faults`` (in
                 FFT output biases each bin by half an     documents by formula and rounding, and    CI): truncation at the FFT
                 LSB, about 9 LSB at a point, so a         the model computes it. Each unit of the   output fails the rms bound
                 self-test held to the case tolerances     model is held to its document's bound     on noise bodies (0.553 LSB),
                 passes it; and constants left open could  against exact arithmetic on the unit      at the derotator output
                 only be transcribed from the RTL.         benches' stimulus.                        the maximum (1.366 LSB),
                                                                                                     in Z the mean error
                                                                                                     referred to Z (-0.504).
   B2  medium    POSITION[11:0] depends on the pclk phase  Specified as (trigger sample - arm         Interface Specification,
                 of the arm's crossing, so one exact       sample) modulo 4096, the arm sample one   sections 4.2 and 4.3;
                 value fails a correct design at some      of two adjacent samples named from the    every capture with a
                 seeds.                                    arm's access; the bench accepts exactly   detect, both values
                                                           those two.                                accepted, no other.
   B3  medium    A miter with the asynchronous resets      Every register on the gated sample        ``make mutant-proofs``
                 made synchronous and one clock drops the  branch is proved, one by one, to be       (section 8 of the
                 clock gate and proves mutant 103          asynchronously reset by the core reset    testbench description).
                 vacuously.                                with scan mode off; the interface states
                                                           that assumption and the reset's width.
   B4  medium    The core reset amid the LTF 2 bins        A different case runs first, the reset    ``reset_core``: bins 45
                 landed on the DC bin, whose word is       lands on a used bin ten or more cycles    and 44, then 44 and 43
                 always zero, so mutant 4 escaped at some  from any zero bin at both allowed         (late FIFO synchronizer);
                 placements.                               crossing latencies, and words 0 to 63     mutant 4 caught in every
                                                           must be the new H or the earlier word     draw and on RTL copies at
                                                           with one boundary.                        seven seeds.
   B5  low       Seed 2's mutant 21 was read as moving     A stream that the bit-exact model builds  ``no_packet``:
                 CFO_COARSE by one only on a rounding      with the angle on the boundary,           ``cfo_boundary`` on the
                 boundary, about one capture in 256.       CFO_COARSE checked exactly.               boundary and ``cfo_left``
                                                                                                     in the left half plane,
                                                                                                     which the mutant moves
                                                                                                     (``runs/bit_exact.rst``).
   ==  ========  ========================================  ========================================  ==========================

10. Release 1.5 Port Faults
===========================

Release 1.4 was simulated at its ports against the requirements and the
documents, and six faults were found. Each is listed below with its mend and
the check that covers it. Every check fails on release 1.4's RTL and passes
on release 1.5's. The runs and figures are recorded in
``runs/port_faults.rst``.

.. table:: Port faults of release 1.4

   ==  ========  ========================================  ========================================  ==========================
   ID  Severity  Failing case                              Fix                                       Cover
   ==  ========  ========================================  ========================================  ==========================
   F1  high      An arm that reaches the core on the edge  The core counts as busy while             ``apb_collide``: arms at
                 after the capture stops is accepted, and  ``capture_pending`` shows a stopped       the stop carry PRETRIGGER
                 its PRETRIGGER reaches the replay         capture whose analysis has not begun, so  20 lower, SYMBOLS 1 and
                 sequencer on the analysis's first edge    that arm is refused before it copies      MODULATION 0; aimed arms
                 before the collision restores it. The     anything (Register File, sections 4.2     cover the edge after the
                 capture is analyzed 20 samples off under  and 5.3).                                 stop.
                 END_CODE 0.
   F2  high      A store read cut by ``presetn`` leaves    The core keeps ``store_read_request`` up  ``reset_apb``: 15 cut
                 the store branch's gate closed with the   until the store answers and then ends     reads, then a read of
                 read part way, and the next store read    the read without an answer (Register      another word at once,
                 returns the cut read's word with OKAY.    File, section 6.2).                       200 cycles later or after
                                                                                                     an arm.
   F3  high      A core reset while a refusal crosses      ``answer_refused`` is a held word         ``reset_core``: store reads
                 clears ``answer_refused``, and the        without reset, as every word that         and arms in analysis with
                 store read or arm ends with OKAY.         crosses (Receiver Block, section 2.3).    a core reset 45, 80 and
                                                                                                     115 ns into the access.
   F4  high      At a CFO near the capture range, with     See section 12.                           ``impairments``: case
                 echoes inside the guard interval, the                                               ``ltf_echoes``, LTF start
                 LTF peak falls on the first body and                                                held to the packet's
                 every result is wrong under END_CODE 0.                                             construction.
   F5  medium    A core reset of 2 to 12 ns just before    ``core_alive`` rises only once the        ``reset_core``: resets of
                 an arm's access phase: the arm ends with  ``pclk`` side has shown through           2.4, 6 and 12 ns ending
                 SLVERR and ABORT, yet the core arms.      ``alive_seen`` that it saw it low         63 to 79 ns before the
                                                           (Register File, section 6.1).             access phase.
   F6  medium    ``smp_valid`` low after the completing    See section 11.                           ``short_symbols``: k = 1
                 sample delays ``rx_detect`` by four                                                 to 6 paused edges inside
                 cycles a paused edge, to 37 at k = 6.                                               the detect latency figure.
   ==  ========  ========================================  ========================================  ==========================

11. Detector Branch
===================

A source that holds ``smp_valid`` low after the completing sample delayed
the detect, because the decision waited for the next two samples. The plan
to move the detector's stages onto a branch of their own was reviewed by one
reviewer who read it, the RTL it changes and these documents, and ran a cycle
model of the decision registers and the capture writer (3,000 trials with
pauses, arms at random core edges and D from 0 to 30). The first case below
is the one that the plan answers, the other two are the review's.

.. table:: Review of the detector branch plan

   ==  ========  ========================================  ========================================  ==========================
   ID  Severity  Failing case                              Fix                                       Cover
   ==  ========  ========================================  ========================================  ==========================
   D1  high      ``smp_valid`` low for k edges after the   Stages 1 and 2, the run and the count on  ``short_symbols``: pauses
                 completing sample: ``rx_detect`` after    a detector branch at the second and       of 1 to 6 edges, 8 cycles;
                 13 + 4k cycles, 37 at k = 6, without      third core edges after each sample edge;  ``stf_detector_tb``: 8
                 bound if the source stops.                writer depth 1.                           cycles with pauses after
                                                                                                     every sample.
   D2  medium    The writer's enable formula applied on    The arm edge enables detection only for   ``capture_writer_tb``:
                 the arm edge reads the previous           D = 0.                                    re-arms with D > 0 after a
                 capture's count: a re-arm with D = 100                                              capture and while armed
                 after a capture detects on the arm                                                  past D. The formula fails
                 sample, and capture indexes 0 to 99 hold                                            it.
                 an earlier arm's samples. The model
                 found 2,780 of 26,133 triggers wrong.
   D3  low       The plan's text took the configuration    Acquisition Units, section 3.2, names     Document only. The
                 of a decision as it stood after S(n),     the edge on which each field is taken.    review's severity and its
                 but THRESHOLD, HOLD and POWER_MIN are                                               claim that no capture
                 taken on other edges, so a re-arm's copy                                            takes such a decision were
                 can change a decision after the writer                                              wrong; see R1 in
                 took it.                                                                            section 13.
   ==  ========  ========================================  ========================================  ==========================

The reviewer found no fault in the gate timing, the latency count (f + 5), the
removal of the lock, the CORDIC and matched filter timing or the register
counts. Hold between the detector branch and the sample and free branches is
left to the flow's hold repair. The decision's path into the CORDIC and the
writer crosses branches, and a trial placement gave it 1.24 ns of setup slack
after the clock tree, so the magnitudes are not registered in stage 2.

12. LTF Peak Decision
=====================

At a CFO near the capture range, echoes inside the guard interval and the L1
magnitude of the matched filter brought the end of the first LTF body above
the end of the second (section 10, F4). The plan measures y as
max + 3/8 min and takes q as twice the smaller of the two body matches
(Receiver Block, section 4.2). It was reviewed by one reviewer who read it,
the RTL it changes and these documents, and reran the model's sweep with
the exact landing recorded, the magnitude bound over all parts below 300 and
the report packet at 512 carrier phases. The first case below is the one
that the plan answers, the others are the review's.

.. table:: Review of the LTF peak decision

   ==  ========  ========================================  ========================================  ==========================
   ID  Severity  Failing case                              Fix                                       Cover
   ==  ========  ========================================  ========================================  ==========================
   P1  high      QPSK at -108,957 Hz, SFO -5.8 ppm, two    m = max + floor(min / 4) +                ``ltf_timing_tb``: the
                 echoes at 3.69 and 7.78 samples: q 64     floor(min / 8), q = 2 min(m(n),           packet and four drawn
                 samples early at 56 of 512 carrier        m(n-64)) in stages C1 to C3 and D.        packets; ``impairments``:
                 phases.                                                                             ``ltf_echoes``.
   P2  medium    The sweep counts a peak one sample off    Receiver Block, section 4.2, says         Sweep: 887 of 40,000
                 as right, so the text's "right sample"    "within one sample" and gives the three   packets one sample off at
                 does not hold in 1 to 2.7% of packets.    landings apart.                           15 dB or better.
   P3  low       y = 1 + j gives m = 1, y = 7 + 7j gives   The bound is stated for ``|y|`` of 1,000  Document only.
                 m = 8: the bound of 0.97 does not hold    and more.
                 for small y.
   P4  low       Echoes stronger than -12 dB land the      None in this decision: the sign-          Sweep rows at -12 to -6 dB
                 peak 2 to 16 samples late, with both      quantized filter itself peaks on the      and -6 to -3 dB.
                 decisions.                                echo path. Receiver Block, section 4.2,
                                                           gives the rates as a limit of the block.
   ==  ========  ========================================  ========================================  ==========================

Two statements of the plan did not match its own sweep. Release 1.4 also
failed other than 64 early inside 150 kHz (2 of the 4,000 packets with
echoes between 116 and 150 kHz at 10 and 20 dB), and the residual at 10 to 12 dB is a rate of about 1e-3 in the
116 to 150 kHz band, not 1e-4 over all bands. The reviewer found no fault in
the widths, the register count, the pipeline, the latency, the stage D depth
or the LTF_MIN threshold.

13. Re-Arm at a Detect Decision
===============================

A re-arm that changes THRESHOLD or POWER_MIN, taken by the core between the
third core edge after the trigger sample and the next sample edge, changed
the decision on that sample after the capture writer, the coarse CORDIC and
``gate_control`` had taken it. The case and its mend are listed below. The
mend adds no stage, edge or clock to the detector branch, so it was not
reviewed as an architecture change. The run records are in
``runs/rearm_decision.rst``.

.. table:: Re-arm fault of release 1.5

   ==  ========  ========================================  ========================================  ==========================
   ID  Severity  Failing case                              Fix                                       Cover
   ==  ========  ========================================  ========================================  ==========================
   R1  high      THRESHOLD 0x50 detects sample n. A        Every input of the decision is taken on   ``apb_collide``: re-arms
                 re-arm to THRESHOLD 0xC0 is copied after  *D3(n)*: ``power_met`` and the            of cases ``rearm_threshold``
                 *D3(n)*, and stage 2 loads the new        threshold operand are registered there,   and ``rearm_power`` copied
                 threshold on *D2(n+1)*. The count falls   and *D2(n+1)* multiplies by the copy      from *D3(n)* - 1 to + 8;
                 back, ``rx_detect`` pulses twice, and     taken on *D3(n)* (Acquisition Units,      ``stf_detector_tb``: count
                 the writer takes the fall as a detect     section 3.2).                             fixed between *D3* edges.
                 at the arm sample: END_CODE 0 on a
                 stale LTF offset. A POWER_MIN copy gives
                 a two-cycle ``rx_detect``.
   ==  ========  ========================================  ========================================  ==========================
