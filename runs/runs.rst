.. ----------------------------------------------------------------------------
.. runs.rst : table of the implementation runs of rxm
.. ----------------------------------------------------------------------------

=================
Runs of rxm
=================

Each run that decided something is listed below, failed runs too. Timing is
at the slow corner (ss, 1.60 V, 100 C) with 5% OCV and the specification's
uncertainty, with ideal clocks before the clock tree. Hold and DRC are given
once the stage that measures them has run. Area is the standard-cell area of
the stage, without taps for the synthesized netlist and with taps after
placement. Each run has a record in the file named.

.. table:: Runs

   ====  =======  ============================================  ============  ========  ========  ======  ========  ===  ==========  ==========================
   Run   Commit   Change                                        Stage         WNS (ns)  TNS (ns)  Hold    Overflow  DRC  Area (um2)  Record
   ====  =======  ============================================  ============  ========  ========  ======  ========  ===  ==========  ==========================
   S1    9e15c07  first synthesis, 32 taps a cycle              synthesis     +0.29 e   .         .       .         .    645,128     synth_sizing.rst
   S2    9e15c07  16 taps a cycle                               synthesis     +0.12 e   .         .       .         .    634,202     synth_sizing.rst
   S3    9e15c07  64 taps a cycle                               synthesis     +0.27 e   .         .       .         .    659,852     synth_sizing.rst
   P0    9e15c07  first layout of the full netlist              floorplan     stopped   .         .       .         .    .           place_p0_unconstrained.rst
   P1    bddc530  sample reset synchronized from a register     detail        +0.457    0.000     .       .         .    847,520     place_p1.rst
   G1    8a3e088  global-route stage, density 0.55              global route  +0.245    0.000     .       60        .    845,111     groute_g1.rst
   G2    f9a69bc  routability-driven placement                  global route  +0.458 p  0.000     .       55        .    .           groute_g2_g4.rst
   G3    f9a69bc  density target 0.45                           global route  +0.430 p  0.000     .       10        .    .           groute_g2_g4.rst
   G4    8c283a6  density target 0.40                           global route  +0.311    0.000     .       1         .    855,419     groute_g2_g4.rst
   N1    8c283a6  bench on the synthesized and placed netlists  gate-level    .         .         .       .         .    .           gatesim_n1.rst
   R1    a0b3f5f  first clock tree, route and fill              sign-off      +0.794    0.000     -0.032  1         0 r  816,320     route_r1.rst
   R2    7bff561  port buffers, antennas on detailed routes     sign-off      +0.661    0.000     +0.039  .         3    816,038     route_r2_r8.rst
   R3    a3db3db  port buffers at the pins, max-RC repair       sign-off      +0.661    0.000     +0.014  .         .    .           route_r2_r8.rst
   R4    a3db3db  antenna margin 40% on detailed routes         sign-off      .         .         .       .         .    .           route_r2_r8.rst
   R5    643c257  FIFO entries on the analysis branch           final         +0.75 f   0.000     .       .         0 r  .           route_r2_r8.rst
   R6    7320dc1  platform LEFs, frozen outline                 sign-off      +0.52 f   0.000     .       .         0 r  .           route_r2_r8.rst
   R7    c5ed6cb  and2_0 padding                                sign-off      pass      0.000     pass    .         .    .           route_r2_r8.rst
   R8    78e67d2  scan enable free in the flow's shift mode     sign-off      +0.598    0.000     +0.065  18        0    826,722     route_r2_r8.rst
   M1    201949e  buf_8 behind each macro pin inverter          final         +0.609 f  0.000     .       5         0 r  .           closure_r9.rst
   O1    201949e  placement aim 85%, first placement only       tree          +0.322 p  0.000     .       7         .    .           closure_r9.rst
   O2    201949e  placement aim 85%                             tree          +0.328 p  0.000     .       2         .    .           closure_r9.rst
   O3    201949e  placement aim 80%                             tree          .         .         .       1         .    .           closure_r9.rst
   O4    201949e  aim 80%, density 0.36                         tree          +0.354 p  0.000     .       0         .    .           closure_r9.rst
   O5    201949e  aim 85%, density 0.36                         tree          +0.389 p  0.000     .       0         .    .           closure_r9.rst
   K1    201949e  no repair inside timing-driven placement      route         +0.376 p  0.000     .       196       .    .           closure_r9.rst
   K2    201949e  placement gives spare slack for area          global route  .         .         .       4 g       .    .           closure_r9.rst
   K3    201949e  K1 with aim 85%                               global route  .         .         .       53 g      .    .           closure_r9.rst
   O6    5c53e4b  O5 on the final netlist, timing-driven route  route         .         .         .       2         .    .           closure_r9.rst
   O7    5c53e4b  O6's tree, route not timing-driven            global route  .         .         .       0         .    .           closure_r9.rst
   R9    45f5ceb  macro pin drive, placement aim, ECO stage     sign-off      +0.876    0.000     +0.026  0         0    821,333     closure_r9.rst
   W1    7bff561  idle power ratio on R2's netlist              power         .         .         .       .         .    .           power_idle.rst
   W2    c5ed6cb  idle power ratio on R7's netlist              power         .         .         .       .         .    .           power_idle.rst
   W3    78e67d2  idle power ratio on R8's netlist              power         .         .         .       .         .    .           power_idle.rst
   W4    45f5ceb  idle power ratio on R9's netlist, tt and ss   power         .         .         .       .         .    .           power_idle.rst
   V1    b503ec1  view checks of R9's hand-off views            views         .         .         .       .         .    .           v1_view_checks.txt
   RL1   2d767fe  release 1.0, make signoff on a clean clone    sign-off      +0.876    0.000     +0.026  0         0    821,333     rl1_make_signoff.txt
   RL2   2d767fe  release 1.0, make signoff and --release       sign-off      +0.876    0.000     +0.026  0         0    821,333     rl2_make_signoff.txt
   CB1   9959028  clock power and insertion of release 1.0      power         .         .         .       .         .    .           clock_baseline.rst
   T1    .        H-tree over a grid of the band                tree          .         .         .       .         .    .           clock_trunk.rst
   T2    .        median cuts, head buffers                     tree          .         .         .       .         .    .           clock_trunk.rst
   T3    .        T2 with an area bound on taps                 final         .         .         .       .         .    .           clock_trunk.rst
   T4    2a39b53  cuts by sink count and extent                 sign-off t    +0.799    0.000     +0.104  0         0 r  .           clock_trunk.rst
   T5    .        clkinv_4 on short limbs, wider clusters       tree          .         .         .       .         .    .           clock_trunk.rst
   T6    547d593  taps of 256 sinks                             final         .         .         .       0         0 r  .           clock_trunk.rst
   R10   e369708  release 1.1 candidate, make signoff --record  sign-off      +0.801    0.000     +0.094  0         0    832,058     r10_make_signoff.txt
   E2    .        builder's leaves of clkbuf_2 and clkbuf_4     power         .         .         .       .         .    .           clock_trunk.rst
   E1    .        own clkbuf_4 leaves, taps of 128              sign-off t    +0.738 f  .         +0.092  .         .    .           clock_trunk.rst
   T7a   .        own clkinv_4 leaves, clusters of 16, 120 um   tree          .         .         .       .         .    .           clock_trunk.rst
   T7b   .        tap drivers on the tap, clkinv_2 leaves       tree          .         .         .       .         .    .           clock_trunk.rst
   T7c   .        two drivers on taps of over ten leaves        tree          .         .         .       .         .    .           clock_trunk.rst
   T7d   .        tap area bound 0.4 mm2                        tree          .         .         .       .         .    .           clock_trunk.rst
   T7    8d9b3f6  two drivers on taps spread over 900 um        sign-off t    +0.805    0.000     +0.094  0         0 r  .           clock_trunk.rst
   R11   3d4d284  release 1.1, make signoff --record            sign-off      +0.805    0.000     +0.094  0         0    826,479     r11_make_signoff.txt
   RL3   300474a  release 1.1, make signoff and --release       sign-off      +0.805    0.000     +0.094  0         0    826,479     rl3_make_signoff.txt
   C1    2ddb878  clock-pin transition of R11, clock report     final         .         .         .       .         .    .           clock_trunk.rst
   M1    452a246  mutant draws before and after the bench of    mutants       .         .         .       .         .    .           mutants_r12.rst
                  release 1.2 (M1 default seed, M2 and M3
                  seeds 2 and 3)
   R12   e706a9b  release 1.2, make signoff --record            sign-off      +0.805    0.000     +0.094  0         0    826,479     r12_make_signoff.txt
   RL4   e706a9b  release 1.2, --release on R12's build         sign-off      +0.805    0.000     +0.094  0         0    826,479     rl4_release.txt
   U1    900c5ef  repair trees out after the tree, slack alone  final         .         .         .       .         .    .           repair_classes.rst
   U2    900c5ef  after setup repair, limits in one round       tree          .         .         .       .         .    .           repair_classes.rst
   U3    900c5ef  placer keeps only its second repair pass      detail        .         .         .       .         .    .           repair_classes.rst
   U4    900c5ef  placer's price of speed lowered               tree          .         .         .       .         .    .           repair_classes.rst
   U5    900c5ef  U2 at 0.1 ns, second setup repair changed     final         .         .         .       .         .    .           repair_classes.rst
   U6    900c5ef  limits and slack on separate trials           tree          .         .         .       .         .    .           repair_classes.rst
   U7    900c5ef  limits priced in cells                        route         .         .         .       1         .    .           repair_classes.rst
   U8    900c5ef  U7 and the netlist's inverters kept           sign-off t    +0.336    0.000     +0.084  0         0 r  .           repair_classes.rst
   U9    900c5ef  U8 with predriver trees held                  sign-off t    +0.349    0.000     +0.103  0         0 r  .           repair_classes.rst
   R13   b79a30f  release 1.3 flow, make signoff --record       sign-off      +0.349    0.000     +0.103  0         0    807,852     r13_make_signoff.txt
   R14   aea0501  release 1.3, make signoff --record            sign-off      +0.349    0.000     +0.103  0         0    807,852     r14_make_signoff.txt
   RL5   aea0501  release 1.3, --release on R14's build         sign-off      +0.349    0.000     +0.103  0         0    807,852     rl5_release.txt
   M4    2f92594  mutant draws around the release 1.4 bench     mutants       .         .         .       .         .    .           mutants_r15.rst
                  (M4 to M6 before, M7 to M9 after)
   R15   307b88e  release 1.4 bench, make signoff --record      sign-off      +0.349    0.000     +0.103  0         0    807,852     r15_make_signoff.txt
   R16   637ea6c  release 1.4, make signoff --record            sign-off      +0.349    0.000     +0.103  0         0    807,852     r16_make_signoff.txt
   RL6   637ea6c  release 1.4, --release on R16's build         sign-off      +0.349    0.000     +0.103  0         0    807,852     rl6_release.txt
   D1    8846faa  detector branch, trial to placement           detail        +0.364    0.000     .       .         .    858,771     detect_d1.rst
   D2    8846faa  detector branch, trial clock tree             tree          +0.181 p  0.000     .       .         .    857,526     detect_d1.rst
   H1    5333d16  release 1.5 bench on release 1.4's RTL        bench         .         .         .       .         .    .           port_faults.rst
   L1    e08ea87  release 1.5 RTL, first layout                 sign-off      +0.887    0.000     +0.104  0         0    802,390     port_faults.rst
   L2    e8d6804  L1 with the routing stage's repair mended     electrical    +0.221    0.000     +0.114  0         .    785,910     port_faults.rst
   R17   5333d16  release 1.5 candidate, make signoff --record  sign-off      +0.221    0.000     +0.114  0         0    785,910     port_faults.rst
   L3    627c546  L2 with the tree's slew aim at 0.18 ns        clocks        +0.258    0.000     +0.113  0         .    .           port_faults.rst
   R18   7456ddd  release 1.5, make signoff --record            sign-off      +0.258    0.000     +0.113  0         0    785,993     r18_make_signoff.txt
   RL8   7456ddd  release 1.5, --release on R18's build         sign-off      +0.258    0.000     +0.113  0         0    785,993     rl8_release.txt
   H2    15e15e1  release 1.6 bench on release 1.5's RTL        bench         .         .         .       .         .    .           rearm_decision.rst
   A1    34b75ca  decision mend as a product enable (trial)     clocks        +0.298    0.000     +0.103  0         .    .           rearm_decision.rst
   A2    34b75ca  POWER_MIN copy register (trial)               synthesis     .         .         .       .         .    .           rearm_decision.rst
   A3    25dc2db  decision mend on the threshold operand        electrical    +0.348    0.000     +0.102  0         .    .           rearm_decision.rst
   A4    1568745  ECO survey sees the scan ports' nets          electrical    +0.349    0.000     +0.115  0         .    .           rearm_decision.rst
   R19   1671430  release 1.6, make signoff --record            sign-off      +0.349    0.000     +0.115  0         0    791,413     r19_make_signoff.txt
   RL9   1671430  release 1.6, --release on R19's build         sign-off      +0.349    0.000     +0.115  0         0    791,413     rl9_release.txt
   V2    .        timing models with gate inputs timed singly   views         .         .         .       .         .    .           rearm_decision.rst
   R20   f6b8b8b  release 1.6, make signoff --record            sign-off      +0.349    0.000     +0.115  0         0    791,413     r20_make_signoff.txt
   RL10  f6b8b8b  release 1.6, --release on R20's build         sign-off      +0.349    0.000     +0.115  0         0    791,413     rl10_release.txt
   ====  =======  ============================================  ============  ========  ========  ======  ========  ===  ==========  ==========================

"e" marks the synthesis estimate of the layout, which includes wires, an
assumed clock tree and port buffers, and "p" the slack with placement
parasitics where the global route's slack was not taken, and "g" the
overflow of the placement's global-route check where the routing stage did
not run. Runs M1 to K3 started from commit 201949e with the flow changes
that their record names, each in a folder of its own. From R1 on, WNS,
TNS and hold are the sign-off command's (extracted parasitics, worst over
both modes and three corners), "f" marks the router's own figure where
sign-off did not time the run, and "r" a DRC count of the router's checker
where the decks did not run. Overflow is the routing stage's global route,
in tracks over the held-back capacity, all with raw tracks free. Area is the
sign-off command's cell area without taps and fill. The idle power ratio is
16.0% in W1, 12.2% in W2 and W3, and 12.5% (typical) and 13.3% (slow) in W4.
R9 is the run of record: its full sign-off run gave SIGNOFF PASS, and
``runs/signoff.csv`` holds its figures (``runs/excerpts/r9_signoff.txt``).
V1 is ``make view-checks`` on the views that ``make views`` wrote from R9's
final database (``runs/excerpts/v1_view_checks.txt``).
RL1 and RL2 are ``make signoff`` on clean clones of release 1.0 (commit
2d767fe), each with a new, empty build folder: R9's layout rebuilt from the
committed files, the hand-off views, the full sign-off run and every own
check. Both gave SIGNOFF PASS with 30 checks passed and every own check
passing, and the same figures (``runs/excerpts/rl1_make_signoff.txt``,
``runs/excerpts/rl2_make_signoff.txt``). The ``--release`` run that followed
RL1 was cut off by a shutdown of the machine and gave no verdict; RL2 was
therefore run again in full and followed by ``signoff run signoff/rxm.toml
--release`` on the same build (``runs/excerpts/rl2_release.txt``). Their
figures equal R9's except the IR drop on VGND, 0.1667% against 0.1664%,
because the feed points changed after R9 (Lanai-RXM Integration Notes, section
4.3). R8 was the run of record before it (``runs/excerpts/r8_signoff.txt``).
CB1 measured release 1.0's clock network power and branch insertion on RL2's
build. T1 to T6 are the trunk plans of release 1.1, each from release 1.0's
detailed placement; "t" marks T4's sign-off run of the timing checks alone.
R10 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
e369708, the run of record of the release 1.1 candidate: SIGNOFF PASS with 29
checks passed, ``runs/signoff.csv`` written from it, and a final DEF equal to
T6's. T1 to T3 and T5 ran on working states of the trunk script between the commits
named for T4 and T6, and their plans are described in the record. O6
is the first layout of the final netlist at O5's settings, before the
routing stage's global route stopped being timing-driven. E2, E1 and T7a to
T7 are the leaf runs that followed, from
the same detailed placement: E2 and E1 on working states of the trunk script
after commit bb739eb, T7a to T7d on the states that led to commit 8d9b3f6,
which holds T7's script. "t" marks the sign-off runs of the timing checks
alone (``--only timing,clocks`` for T7, with its own output folder). R11 is
``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 3d4d284,
the run of record of release 1.1: SIGNOFF PASS with 29 checks passed, every
own check passing, ``runs/signoff.csv`` written from it, and a final DEF
equal to T7's (``runs/excerpts/r11_make_signoff.txt``, with the worst paths
by class in ``r11_worst_paths.txt``, the macro pins in
``r11_macro_pins.txt`` and the IR drop of both feeds in
``r11_ir_feeds.txt``). RL3 is ``make signoff`` on a clean clone of release 1.1 (commit
300474a), with a new, empty build folder, followed by ``signoff run
signoff/rxm.toml --release`` on the same build: SIGNOFF PASS with 30 checks
passed in both, the record compared with R11's, every own check passing,
and a final DEF equal to R11's (``runs/excerpts/rl3_make_signoff.txt``,
``runs/excerpts/rl3_release.txt``). C1 is the clock report at the typical
corner (commit 2ddb878) on R11's tree-stage and final databases, with
nothing rebuilt: no flip-flop clock pin over 150 ps, the store macro's clock
pin at 150.7 ps on the sign-off extraction
(``runs/excerpts/r11_clock_pins.txt``; ``runs/clock_trunk.rst``, section 7).
M1 to M3 are the sign-off command's mutant check alone (``--only mutants``,
each with its own output folder) on the release draw and the draws of seeds
2 and 3, before the bench changes of release 1.2 (M1 is RL3's release run;
M2 and M3 ran on commit 8058254) and after them (commit 452a246), with every
survivor's answer or reason (``runs/mutants_r12.rst``). R12 is ``make signoff
SIGNOFF_ARGS=--record`` on a clean clone of release 1.2 (commit e706a9b) with
a new, empty build folder, the run of record of release 1.2: SIGNOFF PASS
with 29 checks passed, every own check passing, ``runs/signoff.csv`` written
from it, and a final DEF equal to R11's
(``runs/excerpts/r12_make_signoff.txt``). RL4 is ``signoff run
signoff/rxm.toml --release`` on R12's build right after it
(``runs/excerpts/rl4_release.txt``).

U1 to U9 are the runs of release 1.3 that lowered the repair buffers: each
started from commit 900c5ef with the flow changes that its row in
``runs/repair_classes.rst`` names, in a working folder of its own; U3, U4, U8
and U9 changed the placement stage too. "t" marks U8's and U9's sign-off runs
of the slack and electrical checks alone (``--only slack,electrical``, each
with its own output folder); U9's electrical check failed on one SRAM
address pin not yet listed (40.003 ps in the sign-off extraction), which the listing of commit b79a30f
answers. R13 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
commit b79a30f with an empty build folder: SIGNOFF PASS with 29 checks
passed, every own check passing, ``runs/signoff.csv`` written from it, and a
final DEF equal to U9's (``runs/excerpts/r13_make_signoff.txt``). R14 is the same command on a
clean clone of release 1.3 (commit aea0501) with a new, empty build folder,
the run of record of release 1.3: SIGNOFF PASS with 29 checks passed, every
own check passing, ``runs/signoff.csv`` written again with R13's figures, and
a final DEF equal to R13's (``runs/excerpts/r14_make_signoff.txt``). RL5 is
``signoff run signoff/rxm.toml --release`` on R14's build right after it
(``runs/excerpts/rl5_release.txt``). The repair
count and the classification of release 1.2's repair cells are in
``runs/repair_classes.rst``.

M4 to M9 are the sign-off command's mutant check alone on the three draws of
release 1.2's record, before the bench of release 1.4 (commit 2f92594) and
after it (M7 is R15's own mutant check, M8 and M9 ran on commit 983019a),
with every survivor's answer (``runs/mutants_r15.rst``). R15 is ``make
signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 307b88e, whose
bench, model and cases are those of release 1.4, with an empty build folder:
SIGNOFF PASS with 29 checks passed, every own check passing, and a final DEF
byte for byte R14's (``runs/excerpts/r15_make_signoff.txt``). R16 is the same
command on a clean clone of release 1.4 (commit 637ea6c) with a new, empty
build folder, the run of record of release 1.4: SIGNOFF PASS with 29 checks
passed, every own check passing with R15's figures, ``runs/signoff.csv``
written again with R14's figures and the four landing bins of ``reset_core``
that the bench now prints, and a final DEF equal to R14's
(``runs/excerpts/r16_make_signoff.txt``). RL6 is ``signoff run
signoff/rxm.toml --release`` on R16's build right after it
(``runs/excerpts/rl6_release.txt``). The findings of the bit-exact check are
in ``runs/bit_exact.rst``.

D1 and D2 are the trial placement and clock tree of the detector branch of
release 1.5 (``runs/detect_d1.rst``). H1 is the bench of release 1.5 with
``rtl/`` taken from release 1.4, on a clean clone: each of the six checks of
the port faults fails there (``runs/port_faults.rst``, section 3). L1 is the
first layout of release 1.5's RTL, with a full sign-off run that failed only
its record comparison (the figures had changed, as expected) and an own
check, the repair count at 6,380. L2 is L1's clock-tree database routed again
with the routing stage's repair mended, judged by the sign-off electrical and
slack checks. R17 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone
of commit 5333d16, L2's layout: the sign-off command failed its clocks check
alone (16 clock pins at 150.94 ps at the typical corner, limit 150 ps) and
was stopped during its own checks. L3 is the layout with the tree's slew aim
at 0.18 ns, judged by the sign-off clocks, electrical and slack checks. R18
is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of release 1.5
(commit 7456ddd) with an empty build folder, the run of record of release
1.5, and its final DEF equals L3's; RL8 is ``signoff run signoff/rxm.toml
--release`` on R18's build right after it.
H2 is the bench of release 1.6, with the re-arms at a detect decision, on
release 1.5's RTL: ``apb_collide`` and ``stf_detector_tb`` failed and every
other run passed. A1 and A2 are trial forms of the decision's mend (a load
enable on the product, a copy register of POWER_MIN), rejected because their
synthesized netlists exceeded the bound of 3,937 buffers and inverters; A1
was also laid out and judged by the sign-off clocks, electrical and slack
checks. A3 is the kept form, which failed the electrical check on the
``scan_mode`` net, and A4 the layout with the ECO stage's survey mended,
which passed all three once the SRAM address pins were listed again.
R19 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
1671430 with an empty build folder, the run of record of release 1.6: the
sign-off command passed, its final DEF equals A4's, and the own check of the
hand-off timing models failed. RL9 is ``signoff run signoff/rxm.toml
--release`` on R19's build right after it. V2 wrote the three timing models
again from R19's final database with a copy of the views script that times
each input of a gate on its own, as the sign-off timer does, and compared
them with R19's flat block: every port group within 10.9 ps, the figures
that R20 later gave with the committed script. R20 is ``make signoff SIGNOFF_ARGS=--record`` on
a clean clone of commit f6b8b8b, which writes the models so, the run of
record of release 1.6: the sign-off command and every own check passed, and
its final DEF equals A4's. RL10 is ``signoff run signoff/rxm.toml
--release`` on R20's build right after it.
