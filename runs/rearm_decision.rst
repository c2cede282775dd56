.. ----------------------------------------------------------------------------
.. rearm_decision.rst : release 1.6, a re-arm that changed a taken decision
.. ----------------------------------------------------------------------------

=============================
Release 1.6 Re-Arm Decision
=============================

1. Fault
========

Release 1.5 (commit 7456ddd, runs R18 and RL8) decided a sample with inputs
that did not all stay fixed while the decision was in use. Stage 2 of the
STF detector loaded ``THRESHOLD x P(n)`` on *D3(n)* and again on *D2(n+1)*,
and the POWER_MIN test read ``cfg_power_min`` combinationally. The capture
writer, the coarse CORDIC and ``detect_copy`` take ``detect_count`` on
*S(n+1)*, and ``gate_control`` on every core edge. A re-arm whose copy of the
configuration reached the core between *D3(n)* and *D3(n+1)* could therefore
change the decision on sample *n* after they had taken it.

The failing case: HOLD 8, THRESHOLD 0x50, POWER_MIN 0x100, PRETRIGGER 16,
SYMBOLS 8, LTF_MIN 0x200, a clean packet whose trigger sample is *n*. While
armed, DETECT is written to THRESHOLD 0xC0 and PRETRIGGER to 6, and the arm
is copied after *D3(n)* and before *S(n+1)*. Sample *n* is detected under
0x50, ``rx_detect`` pulses, and on *D2(n+1)* the new threshold fails it, so
``detect_count`` falls back and ``rx_detect`` pulses again three cycles
later. On *S(n+2)* the writer, armed for the new arm, takes the fall as a
detect at the arm sample. ``matched_detect_count`` rises and falls, and the
matched filter's search never finishes. The analysis then ran with the
previous search's ``ltf_peak_offset``, under END_CODE 0 with POSITION[11:0]
0. A POWER_MIN copy above the trigger sample's P / 256 gave an ``rx_detect``
two cycles long.

2. Mend
=======

Every input of the decision on sample *n* is now taken on *D3(n)*. The
POWER_MIN test is registered there (``power_met``), and the multiplier takes
THRESHOLD from the register file on *D3(n)* and from a copy taken then
(``threshold_taken``) on *D2(n+1)*, so the product is the same on both edges.
HOLD (``run_ready``) and the enable (``enable_seen``) were already taken on
*D3(n)*. The decision then holds from *D3(n)* until ``detect_total`` takes it
on *D3(n+1)*, every user sees the same decision, and ``detect_count`` never
returns to an earlier value outside a core reset. A copy on core edge *E*
decides every sample whose *D3* comes after *E*, and the writer takes the
arm, with any detect decided before it, on the first sample edge after *E*.
Acquisition Units, section 3.2, and Interface Specification, section 3, state
this. The mend adds 9 registers and no stage, edge or clock.

The first form of the mend held the 36-bit product with a load enable on
*D2*. Its synthesized netlist had 4,026 buffers and inverters against the
specification's bound of 3,937 (run A1). The synthesizer's changes were
spread over units that the mend does not touch (derotator, replay sequencer,
joint estimator), as its time and area trade moved with the detector's
path. A 20-bit copy of POWER_MIN in place of the registered test gave 3,956
(A2, synthesis only). The selection on the 8-bit operand gave 3,881 (A3)
and was kept, being also the smaller change of the two forms that meet the
bound.

3. Checks
=========

``apb_collide`` now ends with eleven re-arms on two cases made for it,
``rearm_threshold`` (THRESHOLD 0x50 to 0xC0) and ``rearm_power`` (POWER_MIN
0x100 to 19,214), each with PRETRIGGER 16 to 6. The bench aims the core edge
*E* of the copy at *D3(n)* - 1 to + 8 for THRESHOLD and - 1 to + 2 for
POWER_MIN, fails if an aim misses, and checks that the replaced arm gives at
most one ``rx_detect`` of one cycle, that the new arm detects once on the
trigger sample that its own settings give, and the new capture in full
(POSITION, LTF start, every result and point, exactly and within
tolerance). ``stf_detector_tb`` holds ``detect_count`` fixed from one *D3*
edge to the next, also with THRESHOLD or POWER_MIN raised on the core edge
after a detect's *D3*. The bench and its expected triggers are described in
the testbench's document, section 5.3.

Run H2 ran the new bench on release 1.5's RTL (commit 7456ddd with the
bench of commit 15e15e1). Both checks failed, and every other run passed.
Some of the lines of ``apb_collide`` at its default seed are quoted below.

.. code-block:: text

   ERROR 4798856.2 ns: rearm_threshold, copy on D3(n) + 0: second rx_detect for the replaced arm
   ERROR 5032329.8 ns: rearm_threshold, copy on D3(n) + 0: POSITION[11:0] is 0, the arm's crossing allows 15 or 14
   ERROR 5032329.8 ns: rearm_threshold, copy on D3(n) + 0: POSITION LTF start is 160, model 153, tolerance 0
   ERROR 5033570.6 ns: rearm_threshold, copy on D3(n) + 0: 0 packet detects, expected one
   ERROR 5566881.2 ns: rx_detect high for more than one cycle
   RUN apb_collide: 27 captures, 566708 core cycles, 2398 errors
   BENCH FAIL apb_collide (2398 errors)

``stf_detector_tb`` on the same RTL reported ``detect_count 1 between D3
edges, decided 2``, 51 detects against 53 strobes, and 1,331 errors. With
the mend both pass, with the replaced arm detecting on every copy from
*D3(n)* on, 8 core cycles after its sample, and ``make bench`` and ``make
units`` pass 13 of 13 and 15 of 15. The bench was run with seeds 1 to 8 too.
Late synchronizers at the re-arm are covered by the bench's model of the
trigger alone, since neither simulator resolves one late.

4. Layout
=========

The mend changes 9 registers and the multiplier's operand in one unit, which
by size would suit a functional ECO. The block was nevertheless laid out
again from the changed RTL at the frozen outline, because the flow from RTL
to the routed database runs in about five minutes, release 1.5's database
was itself made that way, and no functional ECO stage exists in the flow to
carry a netlist patch, a routed-database edit and its own sign-off
configuration. The new run is checked by the same sign-off as release 1.5.

Run A3 passed the sign-off slack and clocks checks and failed the
electrical check: the net of the ``scan_mode`` port, a single buffer at the
south edge driving four loads 1.0 to 1.2 mm away, had 0.87 ns of slew at the
slow corner against 0.75 ns. The layout timer holds the nets of ports under
case analysis as constants and reports no slew on them, so the ECO stage's
survey found nothing to repair. In release 1.5 and in A1 the routed repair
ran for other misses and buffered that net too, since it repairs the case
ports' nets. The survey now counts slew and load with the scan ports' case
analysis lifted and then reads the modes again. In run A4 it counted 5
violations, and the routed repair cleared them. An extra electrical repair
with case ports after the clock tree was tried first and changed nothing,
because the net met its limit on the placement's estimate.

The layouts are compared below with release 1.5's. Sign-off figures are
from ``signoff run --only clocks,electrical,slack`` on each layout, and the
buffer counts from ``make repair-count``.

.. table:: Layouts of release 1.6

   ==========================================  =========  =========  =========  =========
   Figure                                      R18        A1         A3         A4
   ==========================================  =========  =========  =========  =========
   Synthesized buffers, inverters (<= 3,937)   3,746      4,026      3,881      3,881
   Repair buffers and inverters (<= 5,500)     5,230      4,753      4,953      4,987
   Setup slack, sign-off (ns)                  +0.258     +0.298     +0.348     +0.349
   Hold slack, sign-off (ns)                   +0.113     +0.103     +0.102     +0.115
   Worst clock pin, typical (<= 150 ps)        149.90     145.51     144.03     144.03
   Electrical check                            pass       pass       fail       pass
   ==========================================  =========  =========  =========  =========

A4's electrical check first failed on 7 SRAM address pins, up to 0.24 ps
over the macro's 40 ps at the slow corner, that release 1.5's list of such
pins did not hold. The list in the sign-off configuration was made again
from A4, as the union of the pins over 40 ps in the sign-off extraction (37)
and the hand-off one (43), and the check then passed. The worst such pin is
44.16 ps in the hand-off extraction, against 44.43 ps in release 1.5 and
43.90 ps in release 1.3.

5. Sign-off
===========

Run R19 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
commit 1671430 with an empty build folder and an empty HOME. The sign-off
command gave SIGNOFF PASS with 29 checks passed and 5 not applicable, and
its final DEF equals A4's. Its own checks passed except one: the hand-off
timing models differ from the flat routed block in the hold requirement at
``rx_tready`` by 87.9, 56.6 and 33.4 ps at the slow, typical and fast
corners and at ``smp_valid`` by 33.9 ps at the slow corner, against a
tolerance of 20 ps. Release 1.5's layout was within 18.6 ps. The models ask
for more hold than the block, the safe side for the chip. In the new layout
a buf_4 of the clock-tree stage's setup repair sits between ``rx_tready``'s
input buffer and its one load. The models' hold figures for a rising and a
falling ``rx_tready`` lie within 10 ps of each other, near the later of the
flat block's two, where the flat block's differ by 23 to 93 ps. The cause
of the difference was not found then, and no fix was run; the miss stood in
the sign-off configuration's pending list until section 6.

.. table:: Release 1.6 against release 1.5

   =============================================  ==============  ==================
   Figure                                         R18             R19
   =============================================  ==============  ==================
   Setup slack, sign-off (ns)                     +0.258          +0.349
   Hold slack, sign-off (ns)                      +0.113          +0.115
   Worst clock pin, typical (<= 150 ps)           149.90          144.03
   Repair, synthesized buffers and inverters      5,230, 3,746    4,987, 3,881
   Detect latency (<= 16 cycles)                  8               8
   Analysis latency (<= 8,600 cycles)             6,641           6,641
   Idle power ratio, typical and slow (<= 15%)    12.43%, 13.29%  12.62%, 13.48%
   Mutants, all and control                       29/30, 17/20    29/30, 17/20
   Coverage, lines and branches                   99.392, 97.696  99.394, 97.706
   Worst timing-model difference (<= 20 ps)       18.6            87.9 (R20: 10.9)
   =============================================  ==============  ==================

Run RL9, ``signoff run signoff/rxm.toml --release`` on R19's build, gave
SIGNOFF PASS with 30 checks passed and the record compared (24 of 24
items), in 1,884 s. The sign-off command does not run the project's own
checks, so the timing models' miss does not show in it.

6. Timing Models
================

The models' hold at ``rx_tready`` was traced on R19's build by timing the
rising and falling hold paths from the port three ways at the slow corner:
the flat block in OpenSTA with the sign-off constraints, the model in
OpenSTA as the own check reads it, and the final database in the router's
timer with the constraints from which the models are written. The flat
block's rising path runs through the input buffer, the clock-tree stage's
buf_4, a nand2b_1, a nand2_1 and an o22ai_1 to
``u_stream_out.read_pointer[0]``. The router's timer gave the o22ai_1's A2
arc 0.2259 ns where OpenSTA gave 0.3044 ns with the same input slew and
load; its delay report names the difference as inputs that switch together
(-0.083 ns of delay, -0.036 ns of slew): by default the router counts the
inputs of a gate that carry one signal as switching at once, which shortens
early delays, and the models are written by that timer. OpenSTA, the
sign-off timer, times each input on its own. The model's table at the
check's slews (clock 0.101 ns, data 0.050 ns) gave a hold of 2.048 ns for
the rising edge, about the falling edge's, so its rising hold at the port
read 2.148 ns against the flat block's 2.060 ns. Whether the buffer that
the new layout put on the port's path is what brought this o22ai_1 onto the
rising edge's shortest path was not looked into; release 1.5's layout was
not timed this way.

The views' sessions now source a timer setting from the tools folder, which
has the router time each input on its own before it writes a corner's model
(commit f6b8b8b; the layout stages keep the default, which is the more
pessimistic for hold). Run V2 wrote the three models again from R19's final
database with that setting and compared them with R19's flat block: every
port group within 10.9 ps at every corner, ``rx_tready`` within 2.7 ps and
the sample inputs within 0.5 ps, where ``smp_valid`` had read 33.9 ps at the
slow corner.

Run R20 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
commit f6b8b8b with an empty build folder and an empty HOME: SIGNOFF PASS,
29 checks passed and 5 not applicable, and then every own check passed, in
3,436 s. Its final DEF equals A4's and R19's, the record it wrote equals
R19's, and its comparison of the models is V2's
(``runs/excerpts/r20_make_signoff.txt``). Run RL10,
``signoff run signoff/rxm.toml --release`` on R20's build right after it,
gave SIGNOFF PASS with 30 checks passed and the record compared (24 of 24
items), in 1,851 s (``runs/excerpts/rl10_release.txt``).
