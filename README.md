# Gunnlod-SPB

Gunnlod-SPB is the stereo space-point builder of a strip tracker's readout ASIC. One instance serves
512 double-sided modules: it takes axial and stereo clusters on two 32-bit streams, pairs them inside
each module, removes ghost pairs, and turns each surviving pair into a global (x, y, z) point for the
trigger formatter. It is one flat hard macro, `gunnlod_spb`, in IHP SG13G2, with a 120.24 MHz core
clock, a 50 MHz APB4 control port, six SRAM macros and full scan.

![Routed layout of run 20, release 1.0](runs/img/layout_run20.png)

The specification is [doc/spec.rst](doc/spec.rst), the interface [doc/interface.rst](doc/interface.rst),
the review table [doc/design_review.rst](doc/design_review.rst) and the integration notes
[doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/index.rst), and release 1.0
is described in [RELEASE.rst](RELEASE.rst).

## RTL freeze, the change after it, and outline

The RTL was frozen at commit 9bce837. At 53% starting utilization its netlist gave a die of
2343.36 x 1561.14 um (3.658 mm2), with a core of 2323.20 x 1538.46 um (run 07). This outline is fixed
in the floorplan settings from commit 9385d3e on.

One RTL change was made after the freeze, for review row A2 and its failing figures. A stream of
1 x 1 modules ran at 31.27 points per 100 cycles and a stream of 1 x 1 to 4 x 4 modules at 60.54,
against the specification's 99, because each module held one of five pruner credits for a 16-cycle
loop and three lane banks turned over too slowly. The pruner now packs up to eight modules into one
16 x 16 slot along its diagonal and takes a credit per slot, and modules with one or two stereo
clusters use six two-entry lane banks (specification, Pruner slots and credits, Narrow lane banks).
The change was written into the specification and the model first and reviewed (review rows S1 to
S5), and then built in commits 82d209d to dc6a4d3 and tidied in bc5ee7b. Both streams now measure
100. Synthesis went from 38,938 to 41,387 logic cells, from 11,698 to 12,043 flops and from 822,537
to 858,608 um2 of cell area (4.4% more), which leaves a utilization of 54.48% at the floorplan of
the unchanged outline against 53.27% before, 805 um2 under the floorplan check's 54.5% (commit
bc5ee7b, `make synth floorplan`).

## Targets and results

Release 1.0 (commit ad4bb89) is signed off by run 20, a `make signoff` from an empty build folder,
resumed after a fix to the cell breakdown (bde12aa) and run once more in the same build folder after
the Liberty views gained the leakage (ad4bb89). The last make gave
`SIGNOFF PASS gunnlod_spb: 30 passed; not applicable: frozen, rebuilt, levels, faults`,
with the project's own scripts passing after it, and the one before it the same with the record
renewed (runs/20_clean_signoff.rst). The figures below are
run 20's unless a row names another run.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at slow corner | 8.316 ns | met, WNS +0.064 ns (axial stream buffer read into its output register). Run 17: +0.054 ns | run 20 sign-off |
| hold, every corner and mode | met | met, worst +0.042 ns at fast (func), BIST byte mask into bank Z | run 20 sign-off |
| slew, capacitance, fanout | Liberty and SDC limits | met: no pin over. Worst at slow: slew 0.546 ns against 0.595 (an overlap table BIST input), capacitance 50.85 fF against 64 (bank Y `A_DOUT[8]`) | run 20 sign-off |
| a buffer or pad at every digital port | sign-off's electrical check | met: 484 port buffers, placed at placement | run 20 sign-off |
| clock insertion delay | at most 2.7 ns | 2.161 ns slow, 1.372 ns typical, 0.924 ns fast | `make clock-report`, run 20 |
| clock skew | at most 0.6 ns | 0.430 ns slow, 0.263 ns typical, 0.169 ns fast | `make clock-report`, run 20 |
| clock-pin slew | at most 150 ps at typical | clocks check passes (16 of 16 items), 59.6 ps | run 20 sign-off |
| static IR drop | 3% per rail | 0.13% VDD (1.59 mV), 0.15% VSS (1.80 mV), fed at the 496 TopMetal2 crossings of each rail | run 20 sign-off |
| routing, antennas, LVS | clean | 0 router markers, no antenna violation, LVS 12 of 12 on the filled GDS. A stricter antenna deck, outside sign-off, listed 6 gates over its ratio on run 17 (below) | run 20 sign-off |
| DRC, main rules | clean | 0 markers in the front-end, back-end and well rules on the filled GDS; extra rules and density not run (below) | run 20 sign-off |
| DRC, extra rules | clean | 0 markers in all six parts, 13,653 s, on run 07's unfilled final layout | run 07 whole sign-off run |
| size | about 32,000 cells | 41,387 cells at synthesis (41,381 logic cells), LANES = 8; 66,265 cells in the final database without fillers (breakdown below) | run 20 |
| utilization and outline | 53%, 3:2 | 54.5% at the floorplan, 56.0% after placement, die 2343.36 x 1561.14 um (3,658,313 um2, goal at most 3,658,400) | run 20 |
| throughput, sustained workload | 99 points per 100 cycles | 100 | run 20 sign-off, bench run test=workload |
| throughput, alternating 8 x 8 / 1 x 1 modules | one cycle per axial cluster | 100 points per 100 cycles | run 20 sign-off, bench run test=pruner |
| throughput, stream of 1 x 1 modules | 99 points per 100 cycles | 100 (31.27 before the pruner slots) | run 20 sign-off, goal bench_single_cluster_rate_pct |
| throughput, stream of 1 x 1 to 4 x 4 modules | 99 points per 100 cycles | 100 (60.54 before) | run 20 sign-off, goal bench_small_module_rate_pct |
| pace of the input streams with empty modules, dropped modules, 2 x 2 modules, 1 x 3 and 3 x 1 modules | 98% of cycles | 100 each (88.80, 90.23, 27.78 and 26.47 before) | run 20 sign-off, bench run test=pruner |
| bench, gate simulation, mutants, coverage | 90% lines and branches | bench 16 of 16 items, gate simulation 24 of 24, mutants 100% of 30 and 100% of 20 in control logic, coverage 99.8% lines and 99.7% branches | run 20 sign-off |
| equivalence | netlist against synthesis, and against the RTL | equiv 6 of 6 and rtl 7 of 7 pass (7 of 38,087 compare points rest on 20,000 random cycles) | run 20 sign-off |
| power | from the workload's activity | 137.2 mW over the workload's point window (52.5 mW clock, 48.3 mW SRAMs) | run 20 sign-off |
| rotation array latency | constant, at most 9 cycles | 7 | `make signoff`, run 20 |
| scan shift, four-state reset | every chain, no unknown control output | 17 of 17 chains shift their pattern (12,043 scan flops); no required output unknown on the RTL or on run 20's netlist | `make signoff`, run 20 |

### Cells of the final database

The 66,265 standard cells of run 20's final database against the 41,387 of its synthesis, counted by
`scripts/cell_breakdown.tcl` from the master and the name that each flow step gives its cells
(`build/flow/reports/cell_breakdown.txt`). The flops became scan flops in place, and the clock
tree, the repairs and the hold fixing added the rest.

| class | cells | area (um2) |
|---|---:|---:|
| logic from synthesis | 29,074 | 262,186 |
| scan flops | 12,043 | 765,020 |
| clock gates from synthesis | 264 | 8,143 |
| clock gate clones | 1,125 | 34,700 |
| clock tree buffers and dummy loads | 6,156 | 242,945 |
| repair buffers (placement, tree, routing and ECO) | 12,271 | 128,124 |
| SRAM pin and output buffers | 260 | 2,988 |
| port buffers | 484 | 7,025 |
| hold delay cells | 1,959 | 31,988 |
| tie cells | 2,421 | 17,571 |
| antenna diodes | 208 | 1,132 |
| standard cells without fillers | 66,265 | 1,501,822 |

The tie cells hold the RESET_B pins of the scan flops that have no reset in the RTL, shared between
nearby flops. The six SRAMs add 831,327 um2. Run 17, on the RTL before the pruner slots, had 62,283
cells, with 196 port buffers, 11,042 repair buffers and 2,184 hold delay cells.

## What is closed and what is open

Closed: the full RTL at its real size, frozen, with one change after the freeze; the reference model
and the self-checking bench with mutants and coverage in CI; constraints for the `func` and `shift`
modes; the whole flow from an empty build folder to a filled GDS, the hand-off views and the
sign-off command by one `make signoff` (run 20, release 1.0); the floorplan and fixed outline, the
power grid and its IR drop; routing, antennas, LVS and DRC's main rules; the crossings; setup and
hold in both modes at every corner, the clock budgets at every corner, a buffer at every port, and
every pin within its slew, capacitance and fanout limits; the throughput of short modules. The
sign-off goals (die area, the sustained workload, the stream of 1 x 1 modules and the stream of
1 x 1 to 4 x 4 modules) are met, and `signoff/pending` is empty.

Open:
- The ECO's check round was meant to pass its input on, but on run 20 it rerouted 13 nets for 36
  minutes. The antenna repair after the last repair before routing adds diodes as loads, which put
  16 nets over the fanout limit of 8, and the check round found 4 more, most likely from the repair
  round's own diodes.
  Every ECO round reroutes only the nets that changed, but the router's first passes still go over
  the whole die, so a round costs 35 to 38 minutes at 14 threads. A fanout target of 7 before
  routing was not tried.
- A stricter copy of the kit's antenna deck, which does not count a diode that only a higher metal
  joins, listed six gates over the cumulative ratio of 200 on run 17's filled GDS: five at 200.3 to
  208.0 (four inside bank X under its top-edge input pins, one `sg13g2_nand4_1`), and one inside
  bank Y at 253.7, under its `A_ADDR[2]` and `A_BIST_ADDR[3]` pins. The sign-off antenna check and
  the kit's own deck pass them. No diode was added (runs/17_near_limits.rst). The deck was not run
  on run 20, and no modified copy of a kit deck is run any more.
- The extra DRC rules are left out of the configuration, as a release of over 10,000 cells leaves
  them out, because they take 3.5 hours on this die. They ran clean on run 07's unfilled layout only.
- The density rules were not run in the configuration. On a trial of the fill on run 09's layout the
  kit's fill left Activ at 34.1% and Metal1 to Metal5 at 19.6 to 30.3% against 35%, and TopMetal2,
  which belongs to the chip, empty. They fail unfilled too. The kit's fill keeps 1.5 to 2 um off
  metal in batch mode, and denser fill needs a script of our own.
- The fill is not in the extracted parasitics, so its coupling is left out of timing.
- A head dropped by the module-number check takes one sequencer cycle of its own and does not overlap
  the stereo load. A probe of 1 x 3 modules each followed by two axial heads without a partner kept
  the streams moving in 19.99% of cycles, on the RTL before and after the pruner slots. The
  specification states no rate for dropped heads, and no bench run holds one.
- On the RTL of commit dc6a4d3 one drawn mutant survived: the reset of `u_sequencer.row_first`,
  the module-start flag of the row pipeline, removed. Every reader of the flag that we traced (the
  candidate register and, in the pruner, the row registers, the record enables and the module
  count) also needs the row's valid bit, which keeps its reset, so no bench run has been found that
  can see it, and the tool could not prove it harmless. The draws of commit bc5ee7b and of run 20
  do not contain it (30 of 30, and 20 of 20 in control logic), so the weakness stands untested
  rather than mended.
- The planned hand-drawn clock trunk is replaced by the tree builder's root segment from the
  south-centre pin (review rows P1 and P2, run 05).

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
| `make place` | global placement with scan stitching, a buffer at every port and at each SRAM output above 54% of its capacitance limit, a buffer per SRAM at its pin edge on nets shared by several SRAMs, buffering of wires over 400 um, shared ties, setup repair |
| `make cts` | clock gate clones, clock tree, setup and hold repair |
| `make global_route`, `make route` | global routing with two passes of repair to 80% of every slew and capacitance limit, 0.05 ns of setup and 0.07 ns of hold, antennas, fillers, detailed routing |
| `make eco` | two ECO rounds on extracted parasitics (`flow/6_3_eco.tcl`): a repair round with clock balance, buffering by length of the nets at 95% of a slew or capacitance limit or above, and fanout, setup and hold repair, then a check round that passes its input on when nothing needs mending; a round legalizes with unchanged cells locked and reroutes the nets that changed |
| `make final` | final database, netlists, DEF, GDS, layout picture, final extraction, the kit's fill in `6_filled.gds`, and the cell breakdown (`scripts/cell_breakdown.tcl`) |
| `make views` | abstract LEF, Liberty at slow and fast, netlists, SPEF, SDC and GDS in `build/views/`, each read once into fresh OpenROAD, OpenSTA and KLayout sessions (`scripts/read_views.sh`, whose lines go to `build/views/read_record.txt`) |
| `make clock-report` | insertion delay and skew at the slow, typical and fast corners (`scripts/clock_report.tcl`) |
| `make signoff` | all of the above, `signoff run` on the whole design, and the project's own scripts (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |

OpenROAD stages run at `THREADS` (8) threads, and detailed routing and the ECO rounds at
`ROUTE_THREADS` (14). Both are pinned, since a run is expected to repeat exactly only at the same
counts; whether results change with them was not tried.

The project's own scripts cover what the sign-off command does not measure: the clock budgets
(`scripts/clock_report.tcl`), the scan shift through all 17 chains (`scripts/scan_shift.sh`), the
four-state reset check in Icarus on the RTL and on the final netlist (`scripts/four_state.sh`), and
the rotation array's latency (`scripts/rotation_latency.sh`). Open items stand in `signoff/pending`.
`scripts/model_compare.tcl` sets the Liberty models beside the block's own STA at one corner, for
the integration notes.
The reference model's own checks run with `python3 model/spb_model.py`, and
`python3 model/gen_cases.py --lanes 8` regenerates the bench cases in `tests/cases/`.
