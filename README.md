# Lanai-RXM receiver block

Lanai-RXM is the packet-error-rate test receiver of a Wi-Fi production test
set, hardened once on sky130 and placed four times on the measurement ASIC.
It takes 12-bit I and Q samples at 20 Msps, captures 4,096 of them around a
detected 802.11a/g legacy packet into eight 512x32 SRAM banks, and analyzes
the capture twice at one sample per 80 MHz core cycle: pass 1 feeds a joint
least-squares estimator of residual CFO, SFO and timing, and pass 2
re-demodulates with that estimate and streams equalized constellation points
with EVM sums on a 32-bit valid/ready port. Software controls it over APB3.

![Routed block](doc/layout_routed.png)

*Routed block (run R8, commit 78e67d2): eight capture banks in mirrored
pairs along the north and south edges, the estimator store at the east end,
the logic in the band between, signals on met1 to met4 and the supply straps
on met5.*

## Status

The full sign-off run of the routed block, `signoff run signoff/rxm.toml
--record` on the build of commit 78e67d2 (run R8), gave **SIGNOFF PASS**: 29
checks passed and 5 were not applicable (no frozen design, rebuilt view,
hardened level or planted fault, and the record was being written). The
project's own checks passed on the same build (`make own-checks`). `make
signoff` was then run as one command on a clean clone of commit 24f1235: it
rebuilt the block to GDS in the same layout, gave SIGNOFF PASS again (the
lock was not applicable outside the project's tree) and passed every own
check, in 82 minutes. The block is therefore signed off at that commit.
Three items stay open, listed below: the cell count against the plan's
estimate, the global-route check of the placement, and a design review of
two changes made since the review.

The RTL is frozen at commit 643c257. The outline was computed from that
netlist at 46% starting utilization and is fixed in the floorplan: a die of
3,305.10 x 2,075.36 um, **6,859,272 um2** (core 3,284.86 x 2,053.60 um).
Later RTL changes need a reason from a report, a review or a failing test.

The block is one level, so its own timing is flat: the sign-off command
times the whole routed block at once, with the macros by their Liberty.

The table below compares the specification's targets with the measured
figures. Each figure names the run and commit that gave it; layout runs are
recorded in [runs/](runs/runs.rst) and the sign-off lines in
[runs/excerpts/](runs/excerpts/).

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Sign-off command, every check | SIGNOFF PASS | SIGNOFF PASS, 29 passed, 0 failed | full run of R8, 78e67d2 | met |
| Setup, slow corner (ss, 1.60 V, 100 C), 5% OCV, extracted | >= 0 | +0.598 ns functional, +5.60 ns shift, TNS 0 | sign-off slack, R8, 78e67d2 | met |
| Hold, all three corners, both modes | >= 0 | +0.065 ns (worst, fast corner) | sign-off slack, R8, 78e67d2 | met |
| Uncertainty | setup 3% of each period, hold 50 ps | as set in both SDC files | sign-off sdc, R8, 78e67d2 | met |
| Port budgets | sample 22 ns, stream 6.0 ns, ready 5.6 ns, APB 16 ns | from the mean clock arrival after the tree; port-register skew 0.159 ns (at most 0.5) | sign-off sdc and clocks, R8, 78e67d2 | met |
| Clock-pin slew, typical corner | <= 150 ps | 126 ps | sign-off clocks, R8, 78e67d2 | met |
| Crossings | bounded by 12.5 ns, every crossing listed | 12.5 ns; 10 of 10 crossing items pass | sign-off crossings, R8, 78e67d2 | met |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | 19 of 19 items pass | sign-off electrical, R8, 78e67d2 | met |
| Outline | rectangle 1.6:1 at 46% starting utilization, fixed at RTL freeze | 3,305.10 x 2,075.36 um, 6,859,272 um2; aspect 1.600; 45.98% | floorplan and layout check, R8, 78e67d2 | met, frozen with RTL 643c257 |
| Layers | signals met1 to met4, power on met4 and met5, met5 power only | routing check passes with top layer met4 | sign-off routing, R8, 78e67d2 | met |
| Routing | no marker, no open, no short | 0 markers, 0 opens of 70,743 nets | sign-off routing, R8, 78e67d2 | met |
| Antennas | none | 0 nets | sign-off antenna, R8, 78e67d2 | met |
| DRC and LVS | clean | DRC: 236 KLayout rules, 0 markers (SRAM interiors not checked). LVS: 573,761 instances, 70,436 nets, 169 ports, 0 opens, 0 shorts | sign-off drc and lvs, R8, 78e67d2 | met |
| Static IR drop | <= 3% per rail, 6 mW a bank, 3 mW the store | 0.21% on VPWR (3.82 mV), 0.17% on VGND, fed at the ends of the met5 straps | sign-off ir, R8, 78e67d2 (macro power estimated) | met |
| Cell list | no unapproved cell from synthesized to routed | 6 netlists and the final DEF pass | `make cell-lists`, R8, 78e67d2 | met |
| Hold buffers | <= 8% of cell area | 0.05% (107 hold buffers) | `make hold-area`, R8, 78e67d2 | met |
| Idle power | armed-idle standard-cell power <= 15% of full analysis | 12.21% (8.82 mW against 72.21 mW) | `make power-idle-final`, run W3 on R8, 78e67d2 | met (SRAM power estimated) |
| Scan | eight chains, none across a domain or ending on a synchronizer's first stage; shift through every chain | 2,158 x5, 2,154, 210, 415 flops; each chain shifts with its length | `make scan-shift` and layout check, R8, 78e67d2 | met |
| Control outputs after reset | none unknown | 6 of 6 known for 400 core cycles, netlist and RTL | `make reset-state`, R8, 78e67d2 | met |
| Clock branches | gated branches balanced against the free branch | all branch means within 0.13 ns of their clock's mean, both corners | `make clock-report`, R8, 78e67d2 | met |
| Analysis latency, full capture | <= 8,600 cycles | 6,609 (upper bound) | bench, R8 full run, 78e67d2 | met |
| Detect latency | <= 16 cycles | 13 | bench, R8 full run, 78e67d2 | met |
| Bench on the RTL and netlists | every run passes | 12 of 12 on the RTL; 24 of 24 on the synthesized and routed netlists | sign-off bench and gatesim, R8, 78e67d2 | met |
| Coverage | 90% of lines and branches, in CI | 98.6% of lines, 96.7% of branches | sign-off coverage, R8 (78e67d2) and CI (aa07a02) | met |
| Mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 75% (15 of 20) | sign-off mutants, R8, 78e67d2 | met |
| Equivalence | netlist equal to the RTL | stitched netlist equal (CI); routed netlist equal to the synthesized one (sign-off equiv) | CI (aa07a02) and sign-off equiv, R8 (78e67d2) | met |
| Cell count | about 38,000 placed (ceiling 76,000) | 51,760 synthesized, 65,473 placed without taps and fill | synthesis and sign-off placement, R8, 78e67d2 | open, see below |

## Open items

The open items stand in [signoff/pending](signoff/pending).

- The cell count is 72% above the plan's estimate of 38,000 placed cells at
  the setting of `MF_TAPS_PER_CYCLE` (16) that comes nearest. Every unit came
  out larger than its first estimate, and no function was cut to approach
  it. The sign-off ceiling of 76,000 is met. See
  [runs/synth_sizing.rst](runs/synth_sizing.rst).
- The project's global-route check of the placement (`make groute`) fails
  with 15 gcell edges one track over the held-back capacity, all with raw
  tracks free. The routing stage's own global route has 18 such edges, and
  detailed routing was started on it; the routed block has no marker.
- Two changes since the design review were not reviewed again: the delay
  chains that put the sample and APB trees at the core's mean arrival for
  scan shift, and the output FIFO's entries on the analysis branch.

The SRAM macros have typical Liberty only, so every figure that depends on
their timing or power (paths through the macros, total power, IR drop) is an
estimate. The timing and power figures are the sign-off command's, on
parasitics that it extracts itself.

## Building

| Command | Result |
|---|---|
| `make cases` | regenerates the bench's cases from the reference model |
| `make bench` | builds the testbench in Verilator and runs its thirteen runs |
| `make bench-sim` | the same runs in the four-state simulator |
| `make units` | runs the units' own benches |
| `make synth` | synthesis to `build/synth/rxm.v` |
| `make place` | layout through detailed placement, `build/layout/5_detail.*` |
| `make cts`, `make route`, `make final` | clock trees and repair, routing, fill: `build/layout/9_final.*` |
| `make gds` | the merged GDS, `build/layout/rxm.gds` |
| `make views` | hand-off views in `build/handoff` (LEF, Liberty and SPEF of three corners, netlist, SDC, GDS) |
| `make signoff` | everything from a clean checkout to GDS, the sign-off command, then the own checks |
| `make own-checks` | the project's own checks of the routed block |
| `make own-check-cases` | each own check on a bad input, which must fail |
| `make ci-flow` | layout through scan stitching with the layout and cell checks |
| `make equivalence NETLIST=...` | equivalence of a netlist with the RTL |
| `make signoff-function` | sign-off of the lock, design, bench, mutants and coverage |
| `make signoff-early` | sign-off of constraints and taps on the placed design |
| `.ci/run` | what CI runs |

`build/` may be a link to a cache folder. The tools needed are the
installed synthesis, place-and-route, simulation and equivalence tools (see
[tools/README.rst](tools/README.rst) for which runs each step), OpenROAD and
KLayout for the antenna list, power reports, pictures and the GDS merge,
Verilator, Python 3 with numpy, and the machine's `signoff` command, which is
the project's sign-off: only its SIGNOFF PASS signs the block off.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the units' sections in doc/units/
- [doc/interface.rst](doc/interface.rst): ports, registers, results and reset behaviour
- [doc/floorplan.rst](doc/floorplan.rst): outline, macros, pins, power grid, scan, clock trees and routing
- [doc/integration.rst](doc/integration.rst): notes for placing the block on the chip, and the hand-off views
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan and the run that covers each
- [tb/README.rst](tb/README.rst): the testbench's runs and checks; [tb/gates/README.rst](tb/gates/README.rst): the gate-level scan and reset simulations
- [model/README.rst](model/README.rst): the reference model and the cases
