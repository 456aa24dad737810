# Gunnlod-SPB

Gunnlod-SPB is the stereo space-point builder of a strip tracker's readout ASIC. One instance serves
512 double-sided modules: it takes axial and stereo clusters on two 32-bit streams, pairs them inside
each module, removes ghost pairs, and turns each surviving pair into a global (x, y, z) point for the
trigger formatter. It is one flat hard macro, `gunnlod_spb`, in IHP SG13G2, with a 120.24 MHz core
clock, a 50 MHz APB4 control port, six SRAM macros and full scan.

![Placement of run 04](runs/img/placement_run04.png)

The specification is [doc/spec.rst](doc/spec.rst), the interface [doc/interface.rst](doc/interface.rst),
the review table [doc/design_review.rst](doc/design_review.rst) and the integration notes
[doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/index.rst).

## Targets and results

The design is not signed off. It has been taken through detailed placement; the clock tree, routing,
GDS and the whole sign-off run are still to come.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at slow corner | 8.316 ns; placed WNS no worse than about -0.42 ns | -0.010 ns placed, ideal clocks | run 04 (commit 4ea939b) |
| hold at fast corner | met | -0.234 ns placed, before the clock tree | run 04, open |
| APB clock | 20 ns | worst pclk setup slack 8.50 ns placed | run 04 |
| size | about 32,000 cells | 38,734 logic cells, LANES = 8 (37,933 before the pair-issue split) | runs 01 and 04 |
| utilization and outline | 53%, 3:2 | 53.0%, core 2322.72 x 1538.46 um, die 2342.88 x 1561.14 um | run 04 |
| throughput, sustained workload | 99 points per 100 cycles | 100 | bench run test=workload, commit 4ea939b |
| throughput, alternating 8 x 8 / 1 x 1 modules | one cycle per axial cluster | 100 points per 100 cycles | bench run test=pruner, commit 4ea939b |
| bench and mutants | every run passes; 85% and 70% of mutants caught | 12 of 12 runs pass; 29 of 30 and 19 of 20 mutants caught | `make test`, commit 4ea939b |
| rotation array latency | constant, at most 9 cycles | 7 | `make rotation-latency` |
| clock insertion and skew | 2.7 ns, 0.6 ns | not run | open |
| static IR drop | 3% per rail | not run | open |
| DRC, LVS, GDS and views | clean | not run | open |

## What is closed and what is open

Closed: the full RTL at its real size; the reference model and the twelve-run self-checking bench;
constraints for the `func` and `shift` modes; the flow through detailed placement with scan
replacement and stitching (16 chains on `clk`, one on `pclk`); the floorplan with the six macros, the
pin edges and the power grid; placed setup timing within the stage's margin.

Open:
- A stream of one-cluster modules runs at one module every 3.2 cycles, because five pruner credits
  cover a loop of 16 cycles (a whole-block simulation measured 100 modules in 311 cycles; no bench run
  measures it). Modules that average more than 3.2 comparator cycles are not limited.
- Two mutants survive: the `difference_valid` term of the pair issue's busy flag stuck at 0 (it only
  shortens STATUS.IDLE by a cycle), and the point FIFO's `credit_return` flop without its reset (any
  reset of two or more cycles reloads it from a cleared source). Neither has a test yet.
- Two pruner endpoints miss setup by 10 ps after placement (run 04); the pass counter's select sits
  ahead of the pass.
- Clock tree, hold repair, routing, antenna repair, fill, GDS, the hand-off views, IR drop, and the
  whole sign-off run in both modes.
- The scan-shift simulation and the four-state reset check.

## Building and testing

The tools needed are Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout,
GNU make, Python 3, the IHP SG13G2 kit under `$PDK_ROOT`, and the machine's `signoff` command, which is
the project's sign-off. Only `SIGNOFF PASS` from it counts as signed off.

The test command is

    make test

which runs the rotation-latency script and `signoff run signoff/gunnlod_spb.toml --only lock,design,bench,mutants`.
`make ci-flow` runs synthesis, floorplan, power grid and global placement, checks the floorplan
targets and the constraints, and runs `signoff run --early` on the placed database. `make place`
continues through detailed placement. Builds go to `build/`. The reference model's own checks run with
`python3 model/spb_model.py`, and `python3 model/gen_cases.py --lanes 8` regenerates the bench cases in
`tests/cases/`.
