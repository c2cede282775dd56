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

*Placed block (run P1, commit bddc530): eight capture banks in mirrored pairs
along the north and south edges, the estimator store at the east end, the
logic in the band between.*

## Status

The design is **not signed off**. The full-size RTL passes 11 of its 12 bench
runs, and the block is placed at 12.5 ns with positive setup slack at the slow
corner. Clock trees, routing, GDS and the full sign-off run are the next work.

The table below compares the specification's targets with the measured
figures. Each figure names the run and commit that gave it; runs are recorded
in [runs/](runs/runs.rst).

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock, slow corner, 5% OCV | 12.5 ns, WNS >= 0 | WNS +0.457 ns, TNS 0, ideal clocks | run P1, bddc530 | placement only |
| Placement goal of this phase | WNS >= -0.625 ns | +0.457 ns | run P1, bddc530 | met |
| Analysis latency, full capture | <= 8,600 cycles | 6,610 (bench upper bound) | bench `impairments`, 8a3e088 | met |
| Detect latency | <= 16 cycles | 13 | bench, every detecting run, 8a3e088 | met |
| Cell count | about 38,000 placed | 51,898 synthesized, 62,091 placed | runs S2 and P1 | open, see below |
| Starting utilization | 46% | 45.98% | run P1, layout check | met |
| Aspect ratio | 1.6:1 | 1.600 | run P1, layout check | met |
| Cell list | approved cells only | synthesized and placed netlists pass | run P1, cell check | met to placement |
| Signal layers | met1 to met4, met5 power | grid on met4 and met5, pins on met2 and met3 | run P1, layout check | routing not run |
| Setup and hold, both modes, routed | >= 0 | not measured | | open |
| Static IR drop | <= 3% per rail | not measured | | open |
| Hold buffers | <= 8% of cell area | not measured | | open |
| Armed-idle power ratio | <= 15% | not measured | | open |

## Open items

- Bench run `short_symbols` fails one comparison (PHASE_COMMON with 8 data
  symbols is 578 units of 2^-20 turn from the model, against a tolerance of
  304). The miss stays in the bench and is listed in `tb/pending`.
- Mutation testing catches fewer mutants than the sign-off bar asks for; the
  survivors are listed in `tb/pending` and get better tests.
- The cell count is 37% above the plan's estimate of 38,000 at the setting of
  `MF_TAPS_PER_CYCLE` (16) that comes nearest. No function was cut to
  approach it. See `runs/synth_sizing.rst`.
- Clock tree, routing, GDS, the full sign-off run, idle power, IR drop and
  hold-buffer area are not done yet.

## Building

| Command | Result |
|---|---|
| `make cases` | regenerates the bench's cases from the reference model |
| `make bench` | builds the testbench in Verilator and runs its twelve runs |
| `make units` | runs the units' own benches |
| `make synth` | synthesis to `build/synth/rxm.v` |
| `make place` | layout through detailed placement, `build/layout/5_detail.*` |
| `make ci-flow` | layout through scan stitching with the layout and cell checks |
| `make eqcheck NETLIST=...` | equivalence of a netlist with the RTL |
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
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan and the run that covers each
- [tb/README.rst](tb/README.rst): the testbench's runs and checks
- [model/README.rst](model/README.rst): the reference model and the cases
