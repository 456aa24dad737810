# Gunnlod-SPB

Gunnlod-SPB is the stereo space-point builder of a strip tracker's readout ASIC. One instance serves
512 double-sided modules: it takes axial and stereo clusters on two 32-bit streams, pairs them inside
each module, removes ghost pairs, and turns each surviving pair into a global (x, y, z) point for the
trigger formatter. It is one flat hard macro, `gunnlod_spb`, in IHP SG13G2, with a 120.24 MHz core
clock, a 50 MHz APB4 control port, six SRAM macros and full scan.

![Placement of run 03](runs/img/placement_run03.png)

The specification is [doc/spec.rst](doc/spec.rst), the interface [doc/interface.rst](doc/interface.rst),
the review table [doc/design_review.rst](doc/design_review.rst) and the integration notes
[doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/index.rst).

## Targets and results

The design is not signed off. It has been taken through detailed placement; the clock tree, routing,
GDS and the whole sign-off run are still to come.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at slow corner | 8.316 ns; placed WNS no worse than about -0.42 ns | -0.004 ns placed, ideal clocks | run 03 (commit eb3b15e) |
| hold at fast corner | met | -0.249 ns placed, before the clock tree | run 03, open |
| APB clock | 20 ns | worst pclk setup slack 8.50 ns placed | run 03 |
| size | about 32,000 cells | 37,933 logic cells, LANES = 8 | run 01 |
| utilization and outline | 53%, 3:2 | 52.9%, core 2296.32 x 1523.34 um, die 2316.48 x 1546.02 um | run 03 |
| throughput, sustained workload | 99 points per 100 cycles | 100 | bench run test=workload, commit f0c3a8b |
| rotation array latency | constant, at most 9 cycles | 7 | `make rotation-latency` |
| clock insertion and skew | 2.7 ns, 0.6 ns | not run | open |
| static IR drop | 3% per rail | not run | open |
| DRC, LVS, GDS and views | clean | not run | open |

## What is closed and what is open

Closed: the full RTL at its real size; the reference model and the twelve-run self-checking bench;
constraints for the `func` and `shift` modes; the flow through detailed placement with scan
replacement and stitching (16 chains on `clk`, one on `pclk`); the floorplan with the six macros, the
pin edges and the power grid; placed setup timing within the stage's margin.

Open (each is listed in `tb/pending` or `signoff/pending` where a check sees it):
- The alternating 8 x 8 / 1 x 1 case of the bench runs at 74.94 points per 100 cycles against a bar
  of 98, since the single pass stage of the ghost pruner waits for the pair issue's holding register.
- A stream of one-cluster modules runs at about one module every two cycles, because five pruner
  credits cover a loop of about 14 cycles.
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
