# Lanai-RXM receiver block

Lanai-RXM is the packet-error-rate test receiver of a Wi-Fi production test
set, hardened once on sky130 and placed four times on the measurement ASIC.
It takes 12-bit I and Q samples at 20 Msps, captures 4,096 of them around a
detected 802.11a/g legacy packet into eight 512x32 SRAM banks, and analyzes
the capture twice at one sample per 80 MHz core cycle. Pass 1 feeds a joint
least-squares estimator of residual CFO, SFO and timing, and pass 2
re-demodulates with that estimate and streams equalized constellation points
with EVM sums on a 32-bit valid/ready port. Software controls it over APB3.

![Routed block](doc/layout_routed.png)

*Routed block of release 1.6 (run R20, commit f6b8b8b; the same final DEF as
run R19 and layout run A4): eight capture banks in mirrored pairs along the north and south
edges, the estimator store at the east end, the logic in the band between,
signals on met1 to met4 and the supply straps on met5.*

## Status

**Release 1.6** mends a fault that a simulation of release 1.5 at its ports
found: a re-arm that changed THRESHOLD or POWER_MIN, copied by the core just
after the detector had decided the replaced arm's trigger sample, changed
that decision after the capture writer had taken it. `rx_detect` pulsed
twice (or for two cycles), the writer took the change as a detect at the arm
sample, and the capture was analyzed under END_CODE 0 on a stale LTF offset.
The detector now takes every input of a decision on one edge, so a decision
stands once its users have taken it (Lanai-RXM Acquisition Units, section
3.2). The mend changes 9 registers and the multiplier's operand in one unit;
the block was laid out again from the changed RTL at the frozen outline,
because that flow runs in minutes and the flow has no functional ECO stage
([runs/rearm_decision.rst](runs/rearm_decision.rst)).

| Release 1.6 item | Release 1.5 | Mend | Check | State |
|---|---|---|---|---|
| Re-arm with new THRESHOLD or POWER_MIN at the replaced arm's decision | two `rx_detect` pulses 3 cycles apart, or one 2 cycles long; a capture started at the arm sample, END_CODE 0 with a stale LTF start | THRESHOLD x P and the POWER_MIN test taken on the decision's third detector edge only | `apb_collide` (11 re-arms, copies from 1 edge before to 8 after the decision), `stf_detector_tb`; both fail on release 1.5's RTL (run H2) | met |
| Coarse CFO finishing time in the Interface Specification, section 4.2 | 25 to 53 samples (4 for a C of zero) | 23 to 51 samples (2 for a C of zero), checked against the RTL, given once | document | met |
| Hand-off timing models at `rx_tready` and `smp_valid` | within 18.6 ps of the flat block | the models' sessions time each input of a gate on its own, as the sign-off timer does | `make view-checks`: 87.9 ps over the 20 ps tolerance in R19; every port group within 10.9 ps in R20 | met |
| Every release 1.5 target | SIGNOFF PASS and own checks | unchanged | SIGNOFF PASS, 29 passed, and every own check passes (R20); SIGNOFF PASS, 30 passed (RL10, `--release`); CI 11 of 11 | met |

**Release 1.6 is commit f6b8b8b.** Its run of record, **run R20**, is `make
signoff SIGNOFF_ARGS=--record` on a clean clone of f6b8b8b with an empty
build folder and HOME set to an empty folder: **SIGNOFF PASS** with 29
checks passed and 5 not applicable, and then every own check passed, in
3,436 s; its final DEF is byte for byte layout run A4's (and R19's), and
the record it wrote to `runs/signoff.csv` equals R19's
([runs/excerpts/r20_make_signoff.txt](runs/excerpts/r20_make_signoff.txt)).
**Run RL10**, `signoff run signoff/rxm.toml --release` on R20's build right
after it, gave **SIGNOFF PASS** with 30 checks passed, the record
compared with the figures that R20 wrote (24 of 24 items), in 1,851 s
([runs/excerpts/rl10_release.txt](runs/excerpts/rl10_release.txt)). CI
(`.ci/run` on a clean clone with an empty HOME) passed its 11 steps in
1,278 s on f6b8b8b, while R20 ran beside it. The commits after f6b8b8b add
the records and documents; none changes an input of `make signoff`. No ECO
script or metal patch of an earlier release is left in the tree.

The first candidate, commit 1671430 (run R19, SIGNOFF PASS; run RL9,
`--release`, SIGNOFF PASS), failed one own check: the hand-off timing models
asked up to 87.9 ps more hold at `rx_tready` (and 33.9 ps at `smp_valid`)
than the flat routed block, against a tolerance of 20 ps. The router that
writes the models counts, by default, the inputs of a gate that carry one
signal as switching together, which shortened an early o22ai_1 arc on the
port's rising hold path by 0.083 ns at the slow corner; the sign-off timer
times each input on its own. The models' sessions now do the same (commit
f6b8b8b), and every port group agrees within 10.9 ps
([runs/rearm_decision.rst](runs/rearm_decision.rst), section 6). The layout
is unchanged.

- The layout needed one flow change: the ECO stage's survey did not see the
  nets of the scan ports, which the timer holds constant under case
  analysis, so in run A3 nothing started the routed repair and the
  `scan_mode` net reached 0.87 ns of slew in sign-off. The survey now counts
  them with the case analysis lifted.
- The mend's first form, a load enable on the 36-bit product, gave a
  synthesized netlist with 4,026 buffers and inverters against the bound of
  3,937 (run A1); the selection on the 8-bit operand gives 3,881.
- The SRAM address pins over 40 ps at the slow corner are listed again from
  the new layout: 43, the worst 44.16 ps (release 1.5: 44.43 ps).
- The clock pins' worst slew at the typical corner is 144.03 ps (release
  1.5: 149.90 ps).

**Release 1.5** mends six faults that a simulation of release 1.4 at its
ports found, each at its cause, and lays the block out again from the
changed RTL at the frozen outline. Two of the mends change the architecture
(the detector's decision and the LTF peak search), so a new layout run was
chosen over a functional ECO on the frozen database, which would have had to
add a root clock gate, a trunk and 215 re-clocked registers to a routed
block ([runs/port_faults.rst](runs/port_faults.rst)).

| Release 1.5 fault | Release 1.4 | Mend | Check (fails on release 1.4's RTL, run H1) | State |
|---|---|---|---|---|
| 1. Arm refused at the capture stop | its PRETRIGGER reached the analysis, every result 20 samples off under END_CODE 0 | a stopped capture awaiting analysis counts as busy | `apb_collide` | met |
| 2. Store read after one that `presetn` cut | returned the cut read's word with OKAY | the store's request stays up until the store answers | `reset_apb` | met |
| 3. Core reset while a refusal crosses | OKAY in place of SLVERR | `answer_refused` held without reset | `reset_core` | met |
| 4. LTF peak 64 samples early inside 150 kHz | 84 of 64,000 packets of the sweep, one case END_CODE 0 with every result wrong | magnitude max + 3/8 min, q twice the smaller body match | `impairments` (`ltf_echoes`), `ltf_timing_tb`; 3 of 64,000 in the sweep, all at 10 to 12 dB | met, see open items |
| 5. Short core reset before an arm | SLVERR and ABORT, yet armed | `core_alive` waits for the `pclk` side's `alive_seen` | `reset_core` | met |
| 6. Detect latency with a pausing source | 17 to 37 cycles, unbounded if the source stops | detector stages on a branch of their own | `short_symbols` | met: 8 cycles |
| Every release 1.4 target | SIGNOFF PASS and own checks | unchanged | SIGNOFF PASS, 29 passed; every own check passes (R18); CI 11 of 11 | met |

**Release 1.5 is commit 7456ddd.** Its run of record, **run R18**, is `make
signoff SIGNOFF_ARGS=--record` on a clean clone of 7456ddd with an empty
build folder and HOME set to an empty folder: **SIGNOFF PASS** with 29
checks passed and 5 not applicable, and then every own check passed, in
3,419 s; its final DEF is byte for byte L3's, and it wrote the record to
`runs/signoff.csv`
([runs/excerpts/r18_make_signoff.txt](runs/excerpts/r18_make_signoff.txt)).
**Run RL8**, `signoff run signoff/rxm.toml --release` on R18's build right
after it, gave **SIGNOFF PASS** with 30 checks passed, the record compared
with the figures that R18 wrote (24 of 24 items) and nothing unrun, in
1,886 s
([runs/excerpts/rl8_release.txt](runs/excerpts/rl8_release.txt)). CI
(`.ci/run` on a clean clone with an empty HOME) passed its 11 steps in
1,292 s on 7456ddd. The commits after 7456ddd add the records and pictures; none
changes an input of `make signoff`. No ECO script or metal patch of an
earlier release is left in the tree.

- The layout needed four flow changes, each for a failure of a run: up to
  eight rounds of repair-tree pruning after the clock tree, local spreading
  where the route after the tree overflows, the routing stage's setup repair
  kept to the failing paths with slew and load left to the extracted routes
  (repair buffers and inverters from 6,380 in run L1 to 5,228 in L2), and a
  clock-tree slew aim of 0.18 ns in place of 0.2 ns, after 16 clock pins read
  150.94 ps at the typical corner in L2 and in run R17, a `make signoff` of
  5333d16 that failed only that check.
- The SRAM address pins over 40 ps at the slow corner are listed again from
  the new layout: 43 in place of 35.
- Eleven statements of the documents that a reader verifying from the ports
  could not settle are stated (wait states, `presetn` width, STATUS in and
  after a core reset, results after a core reset, and others).

**Release 1.4** checks the datapath bit for bit. RTL, constraints and layout
scripts are release 1.3's, and the final DEF is the same. The unit documents
now state every bit of the arithmetic that reaches a port, a register or a
store word (Lanai-RXM Acquisition, Replay and Analysis Units), a bit-exact
integer model (`model/exact*.py`) was written from those documents without
the RTL, and the testbench compares every point, result register and store
word that it compared with the floating-point model exactly with that model
too; the tolerance checks stay.

- The RTL equals the bit-exact model in every comparison: every point,
  register and store word of the twelve sign-off runs, and every output word
  of the FFT, derotator and equalizer unit benches, which now compare
  exactly. No RTL arithmetic departs from what the documents stated at
  release 1.3, so no functional ECO was needed. Twelve statements of the
  documents did not describe the frozen design and were corrected, the
  rotation factor's accuracy among them
  ([runs/bit_exact.rst](runs/bit_exact.rst)).
- The model's self-test holds each unit to its document's error bound
  against exact arithmetic and fails on a planted truncation at the FFT
  output, at the derotator output and in Z (`make model-faults`, in CI).
- POSITION[11:0] and a sample reset while armed are specified in the
  interface document and checked; HOLD 0 and SYMBOLS 0 and 1 have cases.
  The core reset amid the LTF 2 bins lands on bins 45 and 44 at the two
  allowed crossing latencies. Cases `cfo_boundary` and `cfo_left` check
  CFO_COARSE on a rounding boundary and in the left half plane.
- Every survivor of the three mutant draws is caught or proved equivalent
  (`make mutant-proofs`, in CI), one of them (seed 3's mutant 20) with part
  of its argument resting on reading the RTL
  ([runs/mutants_r15.rst](runs/mutants_r15.rst)).

| Release 1.4 target | Release 1.3 | Limit | Release 1.4 | State |
|---|---|---|---|---|
| Points, store words and results compared exactly with a bit-exact model | none | every one that the bench compares | every one: 48,935 points, 595 register reads and 308 store words in the twelve sign-off runs of R15, and the unit benches' 25,600 bins, 38,400 samples and 2,208 points | met |
| Sign-off draw, all and control | 27 of 30, 17 of 20 | every survivor caught or proved equivalent | 29 of 30, 17 of 20 (R15); survivors 28, 92, 103 and 105 proved equivalent | met |
| Seeds 2 and 3, all and control | 25 and 26 of 30, 18 and 16 of 20 | at or above 85% and 70%, each survivor answered | 28 and 27 of 30, 18 and 16 of 20 (M8, M9); every other survivor proved equivalent, seed 3's 20 in part | met, 20 in part |
| Mutant 4 | caught at one run's clock phases | caught with the reset on a used bin at both latencies | bins 45 and 44, then 44 and 43; caught in every draw | met |
| Coverage, lines and branches | 99.092% and 97.153% | no lower | 99.092% and 97.272% | met |
| All bench runs together | under 40 s | under 40 s | 11.2 s for the twelve sign-off runs | met |
| CI on a clean clone, empty HOME | about 10 minutes | at most 20 minutes | 865 s on 637ea6c | met |
| Every release 1.3 target | SIGNOFF PASS and own checks | unchanged, final DEF byte for byte R14's | SIGNOFF PASS, 29 passed, every own check (R15, R16); final DEF equal to R14's | met |

**Release 1.4 is commit 637ea6c.** Its run of record, **run R16**, is `make
signoff SIGNOFF_ARGS=--record` on a clean clone of 637ea6c with an empty
build folder and HOME set to an empty folder: **SIGNOFF PASS** with 29
checks passed and 5 not applicable, and then every own check passed, in
2,646 s. Its final DEF is byte for byte R14's, its own checks' figures equal
R15's, and the record it wrote to `runs/signoff.csv` adds the four landing
bins of the `reset_core` run to R14's figures
([runs/excerpts/r16_make_signoff.txt](runs/excerpts/r16_make_signoff.txt)).
**Run RL6**, `signoff run signoff/rxm.toml --release` on R16's build right
after it, gave **SIGNOFF PASS** with 30 checks passed, the record compared
with the figures that R16 wrote (23 of 23 items) and nothing unrun, in
1,681 s ([runs/excerpts/rl6_release.txt](runs/excerpts/rl6_release.txt)).
CI (`.ci/run` on a clean clone with an empty HOME) passed its
11 steps in 865 s on 637ea6c. The commits after 637ea6c add the proof of seed 2's
mutant 91 (`tb/proofs`, the proof target and the testbench description)
and the records; none changes an input of `make signoff`.

**Release 1.3** recovers the buffers and inverters that the layout's repair
had added, at their cause, and keeps every target of release 1.2. RTL,
constraints, outline, macros, pins, power grid, scan and the clock trees'
structure are release 1.2's; the placement and clock-tree stages change.

- A classification of release 1.2's repair buffers and inverters, on its own
  clock-tree database with propagated clocks, the 5% derates and
  reconvergence credit in all four repair scenes, found that timing-driven
  placement had inserted 7,364 of them on a rough placement with ideal
  clocks and the scan stitching's placement 3,001 more, and that 8,862 could
  go with 0.1 ns of setup slack kept at their roots and their slew and load
  limits kept by fewer cells of electrical repair
  ([runs/repair_classes.rst](runs/repair_classes.rst), with runs U1 to U9).
- The clock-tree stage takes those trees out after setup repair and lets
  electrical repair buffer, on the real placement, what then needs it
  (`flow/repeaters.tcl`); trees ahead of an SRAM address pin's predriver are
  held, since they set that pin's slew. The placer keeps the synthesized
  netlist's inverters and logic, whose polarity it had rebuilt from repair
  inverters (Lanai-RXM Floorplan, section 10).
- `make repair-count` counts the repair buffers and inverters by their
  connections, whatever their names, and the synthesized netlist's own; its
  bad case fails on both bounds (in CI). The SRAM address pins over 40 ps at
  the slow corner are listed again from the new layout: 35 in place of 42.

| Release 1.3 target | Release 1.2 | Limit | R13 and R14 | State |
|---|---|---|---|---|
| Repair buffers and inverters in the routed block | 11,078 (R12 rebuild) | at most 5,500 | 5,243 | met |
| Buffers and inverters in the synthesized netlist | 3,937 | no more | 3,937 | met |
| Standard-cell area of the routed block, fill and taps apart | 826,479 um2 | lower | 807,852 um2 | met |
| Standard-cell power, typical, full analysis | 71.79 mW | lower | 71.15 mW | met |
| Standard-cell power, typical, armed idle | 8.50 mW | no higher | 8.41 mW | met |
| Idle power ratio, typical and slow | 11.84% and 12.70% | at most 15% | 11.82% and 12.67% | met |
| Worst SRAM address pin at ss, worst of the sign-off and hand-off extractions | 43.90 ps | at most 43.90 ps, each switching address pin on its fixed clkinv_8 and buf_8 | 43.808 ps (hand-off; 43.048 ps sign-off), 35 pins listed | met |
| clk_core mean insertion, slow corner, derated | 3.438 ns | at most 4.0 ns | 3.410 ns | met |
| Clock network power, typical, full analysis and armed idle | 46.81 and 5.51 mW (R11) | reported | 46.55 and 5.44 mW | reported |
| Every other release 1.2 target | SIGNOFF PASS and own checks | unchanged | SIGNOFF PASS, 29 passed (record written); every own check passes; table below | met |

The repair count is `make repair-count` on R13's routed netlist (R14's gives
the same), area the
sign-off command's, power and the clock network's share `make
power-idle-final` on the hand-off netlist and extraction, the pins `make
macro-pins` and the same report on the sign-off command's slow-corner
extraction, insertion `make clock-latency`. Setup slack fell from +0.805 to
+0.349 ns (functional, slow corner), the price of the buffers taken out;
hold rose from +0.094 to +0.103 ns.

**Run R13** is `make signoff SIGNOFF_ARGS=--record` on a clean clone of
commit b79a30f, whose build inputs are those of release 1.3, with an empty
build folder: **SIGNOFF PASS** with 29 checks passed and 5 not applicable
(no frozen design, rebuilt view, hardened level or planted fault, and the
record being written), and then every own check passed, the repair count
among them ([runs/excerpts/r13_make_signoff.txt](runs/excerpts/r13_make_signoff.txt)).
A first start of it stopped at LVS, because Magic crashes when HOME is unset;
it was run again from an empty build with HOME set to an empty folder. The
commits after b79a30f add the records, the documents and a CI step for the
repair count's case, and change only comments and names in the build
scripts.

**Release 1.3 is commit aea0501.** Its run of record, **run R14**, is `make
signoff SIGNOFF_ARGS=--record` on a clean clone of aea0501 with an empty
build folder and HOME set to an empty folder: **SIGNOFF PASS** with 29
checks passed and 5 not applicable, as in R13, and then every own check
passed, in 3,762 s. Its final DEF is byte for byte R13's, and the figures it
wrote to `runs/signoff.csv` and those of its own checks equal R13's
([runs/excerpts/r14_make_signoff.txt](runs/excerpts/r14_make_signoff.txt)).
**Run RL5**, `signoff run signoff/rxm.toml --release` on R14's build right
after it, gave **SIGNOFF PASS** with 30 checks passed, the record compared with
the figures that R14 wrote (19 of 19 items) and nothing unrun, in 2,073 s
([runs/excerpts/rl5_release.txt](runs/excerpts/rl5_release.txt)). The
figures below that name R13 and come from its `make signoff` are those of
R14 as well; the runs made on R13's build alone (the IR drop fed from the
west ends, the macro-pin report on the sign-off extraction, the clock report
at the typical corner) were not repeated on R14's, whose final DEF is the
same.

**Release 1.2** (commit e706a9b, runs R12 and RL4) changed the testbench,
the reference model's cases and their documents, and nothing that built the
block: it answered the survivors of the mutant check with better tests, and
the bench's analysis figure counts to the done status as the ports show it
([runs/mutants_r12.rst](runs/mutants_r12.rst),
[runs/excerpts/r12_make_signoff.txt](runs/excerpts/r12_make_signoff.txt),
[runs/excerpts/rl4_release.txt](runs/excerpts/rl4_release.txt)).

**Release 1.1** rebuilds the clock trees of release 1.0 and changes nothing
else: RTL, outline, macros, pins, power grid, scan and every other stage are
release 1.0's, and the detailed placement is the same database. clk_core's
pin reaches the gate row through an inverter pair, the root net drives only
the twelve root gates and the free branch's driver, and every branch runs on
a trunk of clkinv_8 and clkinv_4 to taps that drive leaf inverters of the
trunk's own, with an even count of inverters on every path (Lanai-RXM
Floorplan, section 9). The tree builder grows only the clk_smp and pclk
trees. Its run of record, `make signoff SIGNOFF_ARGS=--record` on a clean
clone of commit 3d4d284 with an empty build folder (run R11, about 50
minutes), gave **SIGNOFF PASS** with 29 checks passed and 5 not applicable
(no frozen design, rebuilt view, hardened level or planted fault, and the
record being written), and then every own check passed
([runs/excerpts/r11_make_signoff.txt](runs/excerpts/r11_make_signoff.txt)).
The release runs on the release commit follow.

| Release 1.1 target | Release 1.0 (R9, CB1) | Limit | R11 | State |
|---|---|---|---|---|
| clk_core mean insertion, slow corner, derated | 5.171 ns | at most 4.0 ns | 3.438 ns | met |
| clk_smp and pclk mean insertion, slow corner | 5.346 and 5.204 ns | at most the core's plus 0.3 ns | 3.248 and 3.383 ns | met |
| Branch means against their clock's mean | within 0.07 ns | within 0.25 ns | within 0.165 ns (clock report, placement parasitics) | met |
| Clock network power, typical, full analysis | 47.93 mW | lower than R9 | 46.81 mW | met |
| Clock network power, typical, armed idle | 6.08 mW | lower than R9 | 5.51 mW | met |
| Idle power ratio, typical and slow | 12.46% and 13.34% | no higher | 11.84% and 12.70% | met |
| Every release 1.0 target | SIGNOFF PASS and own checks | unchanged | SIGNOFF PASS, 29 passed (record written); every own check passes; table below | met |

Insertion is from `make clock-latency` on R11's hand-off views, the clock
network power from `make power-idle-final` (`scripts/clock_power.tcl`): tree
cells, clock-net wire, the tree's pin loads and the registers' clock pins,
from the hand-off netlist and extraction with the simulated activity of each
window. In the full window R11's tree cells take 2.28 mW (5.84 mW in R9), the
wire 6.61 mW (6.65) and the tree's pin loads 3.35 mW (0.93): an inverter leaf
has one stage where a buffer has two, and a larger input. The trunk plans
and leaf runs that led here are recorded in
[runs/clock_trunk.rst](runs/clock_trunk.rst) (runs T1 to T7, E1 and E2); the
baseline is run CB1 ([runs/clock_baseline.rst](runs/clock_baseline.rst)).
What changed for the chip team is in the integration notes, section 11.

**Release 1.1 is commit 300474a.** On that commit, from a clean checkout
with an empty build folder, `make signoff` ran in full (run RL3, 3,623 s):
synthesis, every layout stage, the GDS and the hand-off views, then the
sign-off command, **SIGNOFF PASS** with 30 checks passed (the record
compared with R11's, 19 of 19 figures) and 4 not applicable (no frozen
design, rebuilt view, hardened level or planted fault), then every own check,
each of which passed, the view checks among them. Its final DEF is R11's.
`signoff run signoff/rxm.toml --release` then ran on the same build and gave
**SIGNOFF PASS**, 30 passed, with nothing left unrun (1,932 s). Excerpts:
[runs/excerpts/rl3_make_signoff.txt](runs/excerpts/rl3_make_signoff.txt) and
[runs/excerpts/rl3_release.txt](runs/excerpts/rl3_release.txt). Every figure
of the tables here was compared with RL3's and is equal. The commits after
300474a add these records and, in commits 0bc20d6 and 2ddb878, the clock
report's clock-pin transition figures (its checks unchanged); nothing that
builds the block changed. The release 1.1 figures are from R11 (commit
3d4d284) and RL3 (commit 300474a), and the macros' clock-pin transition
from run C1 (commit 2ddb878 on R11's build); release 1.2's run R12 repeated
them.

**Release 1.0** is commit 2d767fe, the layout of run R9 (commit 45f5ceb),
signed off with `make signoff` and `--release` on a clean checkout (runs RL1
and RL2). Its figures stay in [runs/](runs/runs.rst) and
[runs/excerpts/](runs/excerpts/) (`r9_signoff.txt`, `rl2_make_signoff.txt`,
`rl2_release.txt`) and in the integration notes of that commit.

The RTL is frozen at commit 643c257. The outline was computed from that
netlist at 46% starting utilization and is fixed in the floorplan and in the
sign-off limits: a die of 3,305.10 x 2,075.36 um, **6,859,272 um2** (core
3,284.86 x 2,053.60 um).

The block is one level, so its own timing is flat: the sign-off command
times the whole routed block at once, with the macros by their Liberty.

The table below compares the specification's targets with the measured
figures of release 1.6. Each figure names the run that gave it: R20, the run
of record on commit f6b8b8b, or A4, the layout run whose final DEF R20
rebuilt. R19, on the first candidate 1671430, gave the same figures but the
timing models'. Layout runs are recorded in [runs/](runs/runs.rst) and
the sign-off lines in [runs/excerpts/](runs/excerpts/).

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Sign-off command, every check | SIGNOFF PASS | SIGNOFF PASS, 29 passed, 0 failed, in R20's `make signoff`, writing the record; SIGNOFF PASS, 30 passed, record compared (24 of 24 items), in RL10 (`--release` on R20's build) | runs R20 and RL10 (f6b8b8b) | met |
| Setup, slow corner (ss, 1.60 V, 100 C), 5% OCV, extracted | >= 0 | +0.349 ns functional, +6.408 ns shift, TNS 0 | sign-off slack, R20 | met |
| Hold, all three corners, both modes | >= 0 | +0.115 ns (worst: fast corner) | sign-off slack, R20 | met |
| Uncertainty | setup 3% of each period, hold 50 ps | as set in both SDC files | sign-off sdc, R20 | met |
| Port budgets | sample 22 ns, stream 6.0 ns, ready 5.6 ns, APB 16 ns | from the mean clock arrival after the tree; port-register skew 0.167 ns for clk_core at typical (at most 0.5), 0.264 ns for the scan clock at slow (at most 1.5) | sign-off sdc and clocks, R20 | met |
| Clock-pin slew, typical corner | <= 150 ps | 144.03 ps, no pin over (the 13,612 flip-flop clock pins; the SRAM macros' clock pins are outside the check) | sign-off clocks, R20 | met |
| Crossings | bounded by 12.5 ns, every crossing listed | 12.5 ns; 10 of 10 crossing items pass | sign-off crossings, R20 | met |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | 19 of 19 items pass; 43 SRAM address pins listed as macro pins, 40.002 to 44.159 ps against 40 ps at ss only (worst of the hand-off and sign-off extractions of A4, the same layout; 43.52 ps at worst in the sign-off one) | sign-off electrical and `make macro-pins`, R20 and A4 | met, with the listing |
| Outline | rectangle 1.6:1 at 46% starting utilization, fixed at RTL freeze | 3,305.10 x 2,075.36 um, 6,859,272 um2 (goal 6,859,000 to 6,859,600) | sign-off goals and layout check, R20 | met, frozen with RTL 643c257 |
| Layers | signals met1 to met4, power on met4 and met5, met5 power only | routing check passes with top layer met4 | sign-off routing, R20 | met |
| Routing | no marker, no open, no short; no global-route overflow | 0 violations, 0 opens of 65,329 signal nets; 0 gcell edges over after the routing stage's global route and its spreading | sign-off routing and the routing stage's report, R20 | met |
| Antennas | none | 0 nets | sign-off antenna, R20 | met |
| DRC and LVS | clean | DRC: 236 KLayout rules, 0 markers (SRAM interiors and density not checked). LVS: 570,647 instances, 65,599 nets, 169 ports, 0 opens, 0 shorts | sign-off drc and lvs, R20 | met |
| Static IR drop | <= 3% per rail, 6 mW a bank, 3 mW the store | 0.21% on VPWR (3.77 mV), 0.17% on VGND, fed at both ends of the met5 straps (the west-end feed of release 1.3 was not run again) | sign-off ir, R20 | met |
| Cell list | no unapproved cell from synthesized to routed | 7 netlists and the final DEF pass | `make cell-lists`, R20 | met |
| Hold buffers | <= 8% of cell area | 0.35% (548 hold buffers) | `make hold-area`, R20 | met |
| Repair buffers and inverters | at most 5,500 in the routed block, at most 3,937 in the synthesized netlist (specification, section 4.8) | 4,987 and 3,881 | `make repair-count`, R20 | met |
| Idle power | armed-idle standard-cell power <= 15% of full analysis | 12.62% at typical (8.98 against 71.13 mW), 13.48% at slow (7.65 against 56.7 mW) | `make power-idle-final`, R20 | met (SRAM power estimated) |
| Scan | eight chains, none across a domain or ending on a synchronizer's first stage; shift through every chain | 2,165 x5, 2,161, 210, 416 flops; each chain shifts with its length | `make scan-shift` and layout check, R20 | met |
| Control outputs after reset | none unknown | 6 of 6 known for 400 core cycles, netlist and RTL | `make reset-state`, R20 | met |
| Clock branches | gated branches balanced against the free branch; clk_core mean at most 4.0 ns at slow; no odd inverter count | branch means within 0.25 ns of their clock's mean; clk_core 3.518 ns; no sink behind an odd count | `make clock-report`, R20 | met |
| Analysis latency, full capture | <= 8,600 cycles | at most 6,641 to the core's done edge, measured to the first edge at which the ports show done | sign-off goals, R20 | met |
| Detect latency | <= 16 cycles | 8 in every run, including a source that holds smp_valid low for 1 to 6 edges after the completing sample (`short_symbols`) | sign-off goals, R20 | met |
| Bench on the RTL and netlists | every run passes | 13 of 13 on the RTL; 24 of 24 on the synthesized and routed netlists | sign-off bench and gatesim, R20 (every point, register and store word also exact against the bit-exact model) | met |
| Coverage | 90% of lines and branches, in CI | 99.394% of lines, 97.706% of branches | sign-off coverage, R20 | met |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 85% (17 of 20); the four survivors (28, 92, 107, 109) proved equivalent (`make mutant-proofs`) | sign-off mutants, R20 | met |
| Equivalence | netlist equal to the RTL | stitched netlist equal (CI); routed netlist equal to the synthesized one, every register proved (sign-off equiv); 1,025 of 41,445 RTL compare points by 20,000 random cycles | CI and sign-off equiv and rtl, R20 | met |
| Hand-off views | abstract and timing models agree with the routed block | abstract: passes. Timing models: every port group within 10.9 ps of the flat block at every corner, `rx_tready` within 2.7 ps (tolerance 20 ps) | `make view-checks` in R20's `make signoff` | met |

## Open items

Release 1.6 is signed off (runs R20 and RL10), and nothing stands in the
sign-off configuration's pending list. The following stand open. The first
misses a figure that release 1.3 held as a target (the worst SRAM address
pin's transition); the others are no target.

- 43 of the 88 switching SRAM address pins miss the macro's 40 ps transition
  limit at the slow corner by 0.002 to 4.16 ps (worst of the hand-off and
  sign-off extractions of run A4, the release's layout), and are listed under
  `[[timing.macro_pin]]` in [signoff/rxm.toml](signoff/rxm.toml) with the
  figure and its cause; release 1.3 listed 35. The worst, the store's
  addr1[7], reads 44.159 ps in the hand-off extraction, above release 1.3's
  figure of 43.90 ps that its target held (43.52 ps in the sign-off one).
  The limit is taken between 10 and 90% of the swing, 30 ps in the kit's
  terms, and clkinv_8, the strongest approved inverter, reaches it at the pin
  only into about 8.5 fF with a sharp input. Every pin meets it at the
  typical and fast corners. See [runs/closure_r9.rst](runs/closure_r9.rst),
  section 2.
- Echoes stronger than -12 dB inside the guard interval land the LTF peak 2
  to 16 samples late with release 1.4's decision and with the new one alike
  (3.5% of packets at -6 to -3 dB in the sweep), because the sign-quantized
  filter peaks on the echo path. At 10 to 12 dB with two echoes, 3 of 4,000
  packets between 116 and 150 kHz took the end of the first body. Receiver
  Block, section 4.2, gives the rates; the capture range stays 150 kHz.
- The re-arm checks of release 1.6 sweep the copy edge from one edge before
  the replaced arm's decision to eight after it for THRESHOLD and to two after
  it for POWER_MIN; a synchronizer that resolves late at the re-arm is
  covered by the bench's model of the trigger alone, since neither simulator
  resolves one late ([tb/README.rst](tb/README.rst), sections 5.3 and 7).
- The register-file mends of release 1.5 have no formal proof. They rest on
  the bench's sweeps of clock phases and reset timings, and the store read's
  on the request staying low for several core cycles after `presetn`, which
  the specified clocks give.
- `make unit-sizes` stops on a crossing constraint that finds nothing once
  the units are kept (`u_sample_fifo.u_write_reset.stage2`), so the size
  table of the specification, section 4.8, is release 1.4's. Flat synthesis
  gives 51,450 cells for release 1.6 against 51,760.
- The sign-off command's clocks check counts the flip-flops' clock pins
  only (144.03 ps at worst at the typical corner in R20). The clock report at the typical corner (`make clock-report
  CLOCK_CORNERS=typical`) found none of the 18 SRAM macro clock pins over
  150 ps on run L2's layout (145.4 ps at worst) and was not run on L3's;
  on release 1.3's layout it found 3, banks 3, 5 and 7 at up to 159.9 ps. Each bank's leaf counts the
  macro pin as one sink where it loads as three to four. The macro Liberty
  sets no limit of its own on that pin (default 0.5 ns), so no limit is
  broken; the leaf clusters are left as release 1.1 sized them
  ([runs/clock_trunk.rst](runs/clock_trunk.rst), section 7).
- Setup slack is +0.349 ns in release 1.6 (+0.258 ns in release 1.5,
  +0.349 ns in releases 1.3 and 1.4, +0.805 ns in release 1.2), since the repair cells that release 1.3
  took out had bought speed that the constraints did not need. The
  classification's rounds never try again a tree that they put back once
  ([runs/repair_classes.rst](runs/repair_classes.rst), section 2.3).
- The proofs of the seed 2 and 3 survivors take every gated clock branch as
  one clock, and the chains for mutants 7, 91 and 101 are joined by matching
  property text, not by one proof of the joined design; the proof for 91
  fixes the derotator's and FFT's latencies at 18 and 74 edges. That the
  extra reads of seed 3's mutant 20 never reach a valid bin rests on reading
  the RTL
  ([tb/README.rst](tb/README.rst), section 8).
- The documented accuracy of the equalizer's rotation factor was corrected
  from 0.7 to 1.03 LSB a part, and the point bound's coefficient from 6e-4
  to 6.7e-4, because the table and correction that the documents stated,
  and the RTL implements, give that; 68 of 12,000,000 random points exceeded
  the old bound. The RTL was left as it is
  ([runs/bit_exact.rst](runs/bit_exact.rst), D3).
- The FFT bins, the derotator's samples and H of the data bins reach no
  port; the bench sees an error in them only through the points, store words
  and registers, which are compared exactly. Mutant 1 changed 10 of the 2,112
  points of `nominal`. No stimulus of the equalizer's unit bench saturates a
  reciprocal or Z. The pilot angle exceeds its 13 units on rare operands
  (13.89 at worst in 2.2 x 10^8).
- The plan's property for mutant 103, that every register of the gated sample
  branch is reset by the core reset, does not hold on the RTL: 7 result
  registers have no reset by design. The proof takes those to hold their
  value in reset instead.
- The timing models time each input of a gate on its own, as the sign-off
  timer does. The layout's own repair times inputs that carry one signal as
  switching together, which is faster on early edges (0.083 ns on one
  o22ai_1 arc behind `rx_tready` at the slow corner), so a chip timed with
  the models sees hold at the block's ports as sign-off does, not
  the router's more pessimistic one.
- The timing models cannot carry the resets' 12.5 ns bound, a path
  exception; they time each reset's release as a recovery check against the
  clocks instead, and the chip treats the resets as asynchronous. Their
  insertion figures carry no derate, as the timer reads them. See the
  [integration notes](doc/integration.rst), sections 9.1 and 10, which also
  list what was not run (chip-level timing with the block, dynamic IR drop,
  a shift-mode model, orientations other than R0) and what the sign-off
  command's notes leave out (SRAM interiors and density in DRC, SRAM black
  boxes in LVS, 1,109 of 41,315 RTL equivalence points checked by 20,000
  random cycles rather than proved).

The SRAM macros have typical Liberty only, so every figure that depends on
their timing or power (paths through the macros, total power, IR drop) is an
estimate. The timing and power figures of the sign-off command are on
parasitics that it extracts itself; the project's own power, insertion and
path reports use the hand-off extraction.

## Building

| Command | Result |
|---|---|
| `make cases` | regenerates the bench's cases from the reference model |
| `make bench` | builds the testbench in Verilator and runs its thirteen runs |
| `make bench-sim` | the same runs in the four-state simulator |
| `make units` | runs the units' own benches |
| `make mutant-proofs` | the proofs of surviving mutants: estimator_cordic and estimator_channel against changed copies, the resets of the sample branch, and the bound of the exponent unit's sum |
| `make synth` | synthesis to `build/synth/rxm.v` |
| `make unit-sizes` | synthesized cells and registers by unit, `build/unit_sizes/table.rst` |
| `make place` | layout through detailed placement, `build/layout/5_detail.*` |
| `make groute` | the placement's global-route check |
| `make cts`, `make route` | clock trees and repair, routing |
| `make eco` | last repairs on the routed database, `build/layout/reports/9_eco_summary.txt` |
| `make final` | fill and checks, `build/layout/10_final.*` |
| `make gds` | the merged GDS, `build/layout/rxm.gds` |
| `make views` | hand-off views in `build/handoff` (LEF, Liberty and SPEF of three corners, netlist, SDC, GDS) |
| `make repair-count` | the repair buffers and inverters of the routed block and the synthesized netlist's own, against their bounds (`REPAIR_STAGE` for another stage; `make repair-count-case` fails on its bad input) |
| `make repair-classes` | the repair trees of a stage, judged as the clock-tree stage judges them, with their tables (`CLASSES_STAGE`, `CLASSES_LAYOUT`) |
| `make macro-pins` | transition, load and driver of each SRAM address and mask pin at three corners |
| `make clock-report` | insertion delay, skew and clock-pin transition of each clock branch at the slow and fast corners, with the insertion, balance and inverter-count checks (`CLOCK_STAGE`, `CLOCK_CORNERS=typical`, `CLOCK_SPEF`) |
| `make clock-latency` | insertion delay and skew of each clock at three corners in both modes |
| `make path-classes` | the worst setup and hold path of each class of path (SRAM reads, gate enables, port groups) in both modes at the slow and fast corners |
| `make power-sources` | writes the IR check's feed points again from the power grid |
| `make signoff` | everything from a clean checkout to GDS, the sign-off command, then the own checks with the hand-off views and their checks (`SIGNOFF_ARGS=--record` for a run of record) |
| `make own-checks` | the project's own checks of the routed block |
| `make own-check-cases` | each own check on a bad input, which must fail |
| `make view-checks`, `make view-checks-case` | the checks of the LEF abstract and timing models, and their bad inputs |
| `make ci-flow` | layout through scan stitching with the layout and cell checks |
| `make equivalence NETLIST=...` | equivalence of a netlist with the RTL |
| `make signoff-function` | sign-off of the lock, design, bench, mutants and coverage |
| `make signoff-early` | sign-off of constraints and taps on the placed design |
| `.ci/run` | what CI runs |

`build/` may be a link to a cache folder. The tools needed are the
installed synthesis, place-and-route, simulation and equivalence tools (see
[tools/README.rst](tools/README.rst) for which runs each step), OpenROAD and
KLayout for the antenna list, power reports, pictures and the GDS merge,
OpenSTA for the macro-pin and view checks, Verilator, Python 3 with numpy,
and the machine's `signoff` command, which is the project's sign-off: only
its SIGNOFF PASS signs the block off.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the units' sections in doc/units/ and the size by unit
- [doc/interface.rst](doc/interface.rst): ports, registers, results and reset behaviour
- [doc/floorplan.rst](doc/floorplan.rst): outline, macros, pins, power grid, scan, clock trees, routing, ECO and the cells by kind
- [doc/integration.rst](doc/integration.rst): notes for placing the block on the chip, and the hand-off views
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan and in later changes, and the run that covers each
- [tb/README.rst](tb/README.rst): the testbench's runs and checks; [tb/gates/README.rst](tb/gates/README.rst): the gate-level scan and reset simulations
- [model/README.rst](model/README.rst): the reference model and the cases
