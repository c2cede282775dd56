# Lanai-RXM receiver block

Lanai-RXM is the packet-error-rate test receiver of a Wi-Fi production test
set, hardened once on sky130 and placed four times on the measurement ASIC.
It takes 12-bit I and Q samples at 20 Msps, captures 4,096 of them around a
detected 802.11a/g legacy packet into eight 512x32 SRAM banks, and analyzes
the capture twice at one sample per 80 MHz core cycle: pass 1 feeds a joint
least-squares estimator of residual CFO, SFO and timing, and pass 2
re-demodulates with that estimate and streams equalized constellation points
with EVM sums on a 32-bit valid/ready port. Software controls it over APB3.

![Placed block](doc/layout_placed.png)

*Placed block (run G4, commit 8c283a6): eight capture banks in mirrored pairs
along the north and south edges, the estimator store at the east end, the
logic in the band between. The router's congestion map of the same placement
is [doc/congestion_groute.png](doc/congestion_groute.png).*

## Status

The design is **not signed off**. The full-size RTL passes all twelve runs of
its testbench, and the block is placed at 12.5 ns with positive setup slack at
the slow corner and globally routed with one track of overflow. Clock trees,
detailed routing, GDS and the full sign-off run are the next work, and the
RTL is not frozen yet.

The block is one level, so its own timing is flat. The table below compares
the specification's targets with the measured figures. Each figure names the
run or bench run and the commit that gave it; layout runs are recorded in
[runs/](runs/runs.rst).

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock, slow corner, 5% OCV | 12.5 ns, WNS >= 0 | +0.437 ns placed, +0.311 ns with global routes, TNS 0, ideal clocks | run G4, 8c283a6 | met before the clock tree |
| Placement goal of this phase | WNS >= -0.625 ns | +0.437 ns | run G4, 8c283a6 | met |
| clk_smp and pclk | 50 ns and 40 ns | +22.4 ns and +15.2 ns | run G4, 8c283a6 | met before the clock tree |
| Analysis latency, full capture | <= 8,600 cycles | 6,610 (upper bound, to the last point's transfer) | bench `impairments`, 84d392b | met |
| Detect latency | <= 16 cycles | 13 | every detecting bench run, 84d392b | met |
| Bench on the RTL | every run passes | 12 of 12 | sign-off bench check, 84d392b | met |
| Bench on the netlists | every run passes | 24 of 24 (12 runs on the synthesized and on the placed netlist) | sign-off gate-level check, 8c283a6 | met before routing |
| Coverage of the RTL by the bench | 90% of lines and branches (required from RTL freeze) | 98.6% of lines, 96.7% of branches | sign-off coverage check, b7b63e9 | met, not yet in CI |
| Mutants | 85% of 30, 70% of 20 in control | 87% (26 of 30), 75% (15 of 20) | sign-off mutants check, 84d392b | met |
| Cell count | about 38,000 placed | 51,898 synthesized, 63,355 placed besides taps | runs S2 and G4 | open |
| Starting utilization | 46% | 45.98% | layout check, run G4 | met |
| Aspect ratio | 1.6:1 | 1.600 | layout check, run G4 | met |
| Cell list | approved cells only | synthesized and placed netlists pass | cell check, run G4 | met to placement |
| Equivalence of the stitched netlist | proved equal to the RTL | equivalent (scan enable held at 0) | CI equivalence step, 6d79785 | met |
| Constraints and taps, both modes | early sign-off passes | lock, exceptions, constrained, sdc, placement pass | early sign-off on the stitched DEF in CI, 6d79785 | met |
| Global route on met1 to met4 | no overflow | 1 track over on one met1 edge | run G4, 8c283a6 | open |
| Setup and hold, both modes, routed | >= 0 | not measured | | open |
| Static IR drop | <= 3% per rail | not measured | | open |
| Hold buffers | <= 8% of cell area | not measured | | open |
| Armed-idle power ratio | <= 15% | not measured | | open |

## Worst paths

The worst setup paths of run G4 are arithmetic inside one pipeline stage: the
STF detector's window power into its threshold product (+0.437 ns placed,
+0.311 ns with global routes), a step of the derotator's CORDIC angle
(+0.486 ns placed), and the detector's correlation update (+0.437 ns with
global routes). Each is a chain of full adders of about 1.0 ns each at the
slow corner. The reports are written to
`build/layout/reports/` by `make place` and `make groute`, and
[runs/place_p1.rst](runs/place_p1.rst) quotes them.

## Open items

The sign-off command's open items, and the project's own, are listed in
[signoff/pending](signoff/pending). In short:

- The cell count is 37% above the plan's estimate of 38,000 at the setting of
  `MF_TAPS_PER_CYCLE` (16) that comes nearest. No function was cut to
  approach it. See [runs/synth_sizing.rst](runs/synth_sizing.rst).
- One met1 gcell edge is one track over its adjusted capacity after global
  routing, with raw tracks free.
- Clock trees, detailed routing, GDS, the full sign-off run in both modes,
  idle power, IR drop, hold-buffer area, coverage in CI and the scan
  shift simulation are not done yet.

## Building

| Command | Result |
|---|---|
| `make cases` | regenerates the bench's cases from the reference model |
| `make bench` | builds the testbench in Verilator and runs its twelve runs |
| `make bench-sim` | the same runs in the four-state simulator |
| `make units` | runs the units' own benches |
| `make synth` | synthesis to `build/synth/rxm.v` |
| `make place` | layout through detailed placement, `build/layout/5_detail.*` |
| `make ci-flow` | layout through scan stitching with the layout and cell checks |
| `make groute` | global route of the placed block, failing on any overflow |
| `make equivalence NETLIST=...` | equivalence of a netlist with the RTL |
| `make signoff-function` | sign-off of the lock, design, bench and mutants |
| `make signoff-early` | sign-off of constraints and taps on the placed design |
| `.ci/run` | what CI runs |

`build/` may be a link to a cache folder. The tools needed are the
installed synthesis, place-and-route, simulation and equivalence tools (see
[tools/README.rst](tools/README.rst) for which runs each step), Verilator,
OpenROAD for pictures, Python 3 with numpy, and the machine's `signoff`
command, which is the project's sign-off: only its SIGNOFF PASS signs the
block off.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the units' sections in doc/units/
- [doc/interface.rst](doc/interface.rst): ports, registers, results and reset behaviour
- [doc/floorplan.rst](doc/floorplan.rst): outline, macros, pins, power grid and scan
- [doc/integration.rst](doc/integration.rst): notes for placing the block on the chip
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan and the run that covers each
- [tb/README.rst](tb/README.rst): the testbench's runs and checks
- [model/README.rst](model/README.rst): the reference model and the cases
