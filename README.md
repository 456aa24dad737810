# Gunnlod-SPB

Gunnlod-SPB is the stereo space-point builder of a strip tracker's readout ASIC. One instance serves
512 double-sided modules: it takes axial and stereo clusters on two 32-bit streams, pairs them inside
each module, removes ghost pairs, and turns each surviving pair into a global (x, y, z) point for the
trigger formatter. It is one flat hard macro, `gunnlod_spb`, in IHP SG13G2, with a 120.24 MHz core
clock, a 50 MHz APB4 control port, six SRAM macros and full scan.

![Routed layout of run 07](runs/img/layout_run07.png)

The specification is [doc/spec.rst](doc/spec.rst), the interface [doc/interface.rst](doc/interface.rst),
the review table [doc/design_review.rst](doc/design_review.rst) and the integration notes
[doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/index.rst).

## RTL freeze and outline

The RTL is frozen at commit 9bce837. Later RTL changes need a reason from a report, a review or a
failing test. At 53% starting utilization its netlist gives a die of 2343.36 x 1561.14 um
(3.658 mm2), with a core of 2323.20 x 1538.46 um (run 07), and this outline is now fixed.

## Targets and results

The design is not signed off. Run 07 took the frozen RTL through detailed routing, and the whole
sign-off run was made on its first routed database, before antenna repair and the timing ECO
(`signoff run signoff/gunnlod_spb.toml`, verdict below). Every miss stands in `signoff/pending`.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at slow corner | 8.316 ns | WNS -4.021 ns, 96 of 25,889 endpoints (BIST read-back behind slew misses) | run 07 sign-off, open |
| hold, every corner | met | func -0.129 ns at slow (11 endpoints into bank Z's BIST mask pins), shift -0.224 ns on `rst_n` | run 07 sign-off, open |
| slew, capacitance, fanout | Liberty and SDC limits | 168 pins over slew and 93 over capacitance at slow | run 07 sign-off, open |
| clock insertion delay | at most 2.7 ns | 2.485 ns slow, 1.125 ns fast | `scripts/clock_report.tcl`, run 07 |
| clock skew | at most 0.6 ns | 0.727 ns slow, 0.371 ns fast | `scripts/clock_report.tcl`, run 07, open |
| static IR drop | 3% per rail | 0.14% VDD, 0.13% VSS, fed at the TopMetal2 crossings | run 07 sign-off |
| routing, LVS | clean | 0 router markers, LVS 12 of 12 | run 07 sign-off |
| antennas | none | 38 nets before antenna repair | run 07 sign-off, open |
| DRC | clean | see `signoff/pending` | run 07 sign-off |
| size | about 32,000 cells | 38,790 logic cells, LANES = 8 | run 07 synthesis |
| utilization and outline | 53%, 3:2 | 53.0% at placement | run 07 |
| throughput, sustained workload | 99 points per 100 cycles | 100 | bench run test=workload, commit 9bce837 |
| throughput, alternating 8 x 8 / 1 x 1 modules | one cycle per axial cluster | 100 points per 100 cycles | bench run test=pruner, commit 9bce837 |
| bench, gate simulation, mutants, coverage | 90% lines and branches | 12 of 12 runs on RTL and both netlists, mutants 30 of 30 and 20 of 20, 99.8% lines, 99.7% branches | `make test`, run 07 sign-off |
| equivalence | netlist against synthesis, and against the RTL | equiv passes; rtl fails on names (see below) | run 07 sign-off, open |
| rotation array latency | constant, at most 9 cycles | 7 | `make rotation-latency` |
| scan shift, four-state reset | every chain, no unknown control output | 17 of 17 chains shift their pattern (11,573 flops); no required output unknown on the RTL or on the routed netlist | `scripts/scan_shift.sh` on run 07's first routed database, `scripts/four_state.sh` |

## What is closed and what is open

Closed: the full RTL at its real size, frozen; the reference model and the twelve-run self-checking
bench with mutants and coverage in CI; constraints for the `func` and `shift` modes; the whole flow
to GDS and the hand-off views as make targets; the floorplan, the power grid and its IR drop;
routing, LVS, the crossings and the clock insertion delay.

Open:
- Timing and electrical rules at the first routed database. The ECO stage now repairs slew and
  capacitance on extracted parasitics ahead of setup and hold. On run 07 it cleared every slew and
  capacitance miss and left setup at -0.167 ns on one endpoint before rerouting; the reroute, the
  final database, the hand-off views built from it and a sign-off run on it are not done yet.
- Clock skew at the slow corner, 0.727 ns against 0.6 ns on extracted wiring (0.567 ns on estimated
  wiring at the clock stage).
- The `rtl` equivalence check fails: 185 RTL registers have no partner in the netlist and 5,511
  netlist registers are left unmatched, with two registers (`u_sequencer.load_stage_bank[0]`,
  `u_sequencer.load_stage_index[0]`) reported as different. The check against the synthesized
  netlist passes, and every bench run passes on both netlists. We believe the cause is the names
  that synthesis gives the bits of two-dimensional arrays; this has not been confirmed.
- A stream of one-cluster modules runs at one module every 3.2 cycles, because five pruner credits
  cover a loop of 16 cycles (a whole-block simulation measured 100 modules in 311 cycles; no bench run
  measures it). Modules that average more than 3.2 comparator cycles are not limited.
- The planned hand-drawn clock trunk is replaced by the tree builder's root segment from the
  south-centre pin (review rows P1 and P2, run 05).
- The flow places filler cells but draws no metal fill, and the density rules were not run.

## Building and testing

The tools needed are Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout,
GNU make, Python 3 with the KLayout module (`$PYTHON_EXE`), the IHP SG13G2 kit under `$PDK_ROOT`,
and the machine's `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from it
counts as signed off.

The test command is

    make test

which runs the rotation-latency script and
`signoff run signoff/gunnlod_spb.toml --only lock,design,bench,mutants,coverage`. CI runs it, then
`make ci-flow`: synthesis, floorplan, power grid and global placement, the floorplan and constraint
checks, and `signoff run --early` on the placed database.

The flow runs one stage a target, each writing a database under `build/flow/` and rerunning only
when the content of its inputs changes:

| target | stage |
|---|---|
| `make synth` | Yosys synthesis |
| `make floorplan`, `make pdn` | macros, pins, scan replacement, power grid |
| `make place` | global placement with scan stitching, shared ties, setup repair |
| `make cts` | clock gate clones, clock tree, setup and hold repair |
| `make global_route`, `make route` | global routing with repair and antennas, fillers, detailed routing |
| `make eco` | extraction and a timing ECO on the routed database |
| `make final` | final database, netlists, DEF, GDS, layout picture, final extraction |
| `make views` | abstract LEF, Liberty at slow and fast, netlists, SPEF, SDC and GDS in `build/views/` |
| `make clock-report` | insertion delay and skew at each corner (`scripts/clock_report.tcl`) |
| `make signoff` | all of the above, `signoff run` on the whole design, and the project's own scripts |

The project's own scripts cover what the sign-off command does not measure: the clock budgets
(`scripts/clock_report.tcl`), the scan shift through all 17 chains (`scripts/scan_shift.sh`), the
four-state reset check in Icarus on the RTL and on the final netlist (`scripts/four_state.sh`), and
the rotation array's latency (`scripts/rotation_latency.sh`). Open items stand in `signoff/pending`.
The reference model's own checks run with `python3 model/spb_model.py`, and
`python3 model/gen_cases.py --lanes 8` regenerates the bench cases in `tests/cases/`.
