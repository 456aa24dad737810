# Gunnlod-SPB

Gunnlod-SPB is the stereo space-point builder of a strip tracker's readout ASIC. One instance serves
512 double-sided modules: it takes axial and stereo clusters on two 32-bit streams, pairs them inside
each module, removes ghost pairs, and turns each surviving pair into a global (x, y, z) point for the
trigger formatter. It is one flat hard macro, `gunnlod_spb`, in IHP SG13G2, with a 120.24 MHz core
clock, a 50 MHz APB4 control port, six SRAM macros and full scan.

![Routed layout of run 09](runs/img/layout_run09.png)

The specification is [doc/spec.rst](doc/spec.rst), the interface [doc/interface.rst](doc/interface.rst),
the review table [doc/design_review.rst](doc/design_review.rst) and the integration notes
[doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/index.rst).

## RTL freeze and outline

The RTL is frozen at commit 9bce837. Later RTL changes need a reason from a report, a review or a
failing test, and none has been made. At 53% starting utilization its netlist gave a die of
2343.36 x 1561.14 um (3.658 mm2), with a core of 2323.20 x 1538.46 um (run 07). This outline is fixed
in the floorplan settings from commit 9385d3e on.

## Targets and results

The design is not signed off. The best layout so far is run 09: run 07's routed design (frozen RTL,
synthesis of commit 9bce837) after two rounds of the timing ECO, the second with clock balance and
buffer sizing. Its sign-off run left out drc, which takes over two hours here, and the RTL-only
checks (bench, coverage, mutants), which passed on the same RTL in CI and in run 07's whole run.
DRC was run on run 07's final layout, one ECO round earlier. Every miss stands in `signoff/pending`.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at slow corner | 8.316 ns | WNS -0.020 ns, 2 of 25,889 endpoints (`point_ready` into a point FIFO gate clone); typical +1.943 ns, fast +3.024 ns | run 09 sign-off |
| hold, every corner and mode | met | met, worst +0.025 ns (func, fast); shift mode +0.027 ns | run 09 sign-off |
| slew, capacitance, fanout | Liberty and SDC limits | 74 pins over slew and 74 over capacitance at slow (6 and 44 at typical, 2 and 13 at fast) | run 09 sign-off |
| clock insertion delay | at most 2.7 ns | 2.565 ns slow, 1.669 ns typical, 1.168 ns fast | `make clock-report` commands, run 09 |
| clock skew | at most 0.6 ns | 0.541 ns slow, 0.389 ns typical, 0.301 ns fast | `make clock-report` commands, run 09 |
| clock-pin slew | at most 150 ps at typical | 85 ps worst, clocks check passes | run 09 sign-off |
| static IR drop | 3% per rail | 0.14% (1.69 mV), fed at the TopMetal2 crossings | run 09 sign-off |
| routing, antennas, LVS | clean | 0 router markers, no antenna violation, LVS 12 of 12 | run 09 sign-off |
| DRC, main and extra rules | clean | 0 markers in the front-end, back-end and well rules and in four of the six extra-rule parts; the other two parts had not finished after three hours | run 07 final, whole sign-off run |
| size | about 32,000 cells | 38,790 logic cells, LANES = 8 | run 07 synthesis |
| utilization and outline | 53%, 3:2 | 53.0% at placement, die 2343.36 x 1561.14 um | run 07 |
| throughput, sustained workload | 99 points per 100 cycles | 100 | bench run test=workload, commit 9bce837 |
| throughput, alternating 8 x 8 / 1 x 1 modules | one cycle per axial cluster | 100 points per 100 cycles | bench run test=pruner, commit 9bce837 |
| bench, gate simulation, mutants, coverage | 90% lines and branches | 12 of 12 runs on RTL; gate simulation 24 of 24; mutants 30 of 30 and 20 of 20; 99.8% lines, 99.7% branches | CI on commit b6d14ae, run 09 sign-off |
| equivalence | netlist against synthesis, and against the RTL | equiv passes; rtl fails on run 07's netlist (5,513 registers), and passes on a trial netlist of commit 9385d3e | run 09 sign-off, trial netlist of commit 9385d3e |
| rotation array latency | constant, at most 9 cycles | 7 | `make rotation-latency` |
| scan shift, four-state reset | every chain, no unknown control output | 17 of 17 chains shift their pattern (11,573 flops); no required output unknown on the RTL or on run 09's netlist | `scripts/scan_shift.sh`, `scripts/four_state.sh`, run 09 |

## What is closed and what is open

Closed: the full RTL at its real size, frozen; the reference model and the twelve-run self-checking
bench with mutants and coverage in CI; constraints for the `func` and `shift` modes; the whole flow
to GDS and the hand-off views as make targets; the floorplan and fixed outline, the power grid and
its IR drop; routing, antennas and LVS; the crossings; the clock budgets at every corner after the
ECO's clock balance; the cause of the `rtl` failure, fixed in synthesis.

Open:
- Setup at the slow corner misses by 20 ps on two endpoints, and 74 pins break the slew and
  capacitance limits at slow. Each ECO round times the nets that it creates without wire, and the
  BIST read-back and SRAM output nets are long on the routed design (run 07 record). A third round,
  or repair that sees those wires before routing, is the next step.
- The `rtl` check fails on run 07's netlist. Both causes are fixed in synthesis (register arrays
  merged under word 0's name, commit 83b841b; the u multipliers' constant top sum bit, commit
  9385d3e), and the check passes on a trial floorplan netlist, but no routed run carries the fixes
  yet. Run 10, from synthesis with both fixes and the fixed outline, was in detailed routing at this
  writing.
- DRC was run on run 07's final layout only, and two of its six extra-rule parts did not finish;
  run 09's layout has not been through DRC.
- `make signoff` has not run end to end in one invocation. Runs 07 and 09 reached their final
  databases, views and sign-off runs through the stage commands run by hand (run records).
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
| `make eco` | extraction, clock balance and a timing ECO on the routed database |
| `make final` | final database, netlists, DEF, GDS, layout picture, final extraction |
| `make views` | abstract LEF, Liberty at slow and fast, netlists, SPEF, SDC and GDS in `build/views/` |
| `make clock-report` | insertion delay and skew at the slow, typical and fast corners (`scripts/clock_report.tcl`) |
| `make signoff` | all of the above, `signoff run` on the whole design, and the project's own scripts |

The project's own scripts cover what the sign-off command does not measure: the clock budgets
(`scripts/clock_report.tcl`), the scan shift through all 17 chains (`scripts/scan_shift.sh`), the
four-state reset check in Icarus on the RTL and on the final netlist (`scripts/four_state.sh`), and
the rotation array's latency (`scripts/rotation_latency.sh`). Open items stand in `signoff/pending`.
The reference model's own checks run with `python3 model/spb_model.py`, and
`python3 model/gen_cases.py --lanes 8` regenerates the bench cases in `tests/cases/`.
