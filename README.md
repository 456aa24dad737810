# Gunnlod-SPB

Gunnlod-SPB is the stereo space-point builder of a strip tracker's readout ASIC. One instance serves
512 double-sided modules: it takes axial and stereo clusters on two 32-bit streams, pairs them inside
each module, removes ghost pairs, and turns each surviving pair into a global (x, y, z) point for the
trigger formatter. It is one flat hard macro, `gunnlod_spb`, in IHP SG13G2, with a 120.24 MHz core
clock, a 50 MHz APB4 control port, six SRAM macros and full scan.

![Routed and filled layout of run 24, the current RTL (Metal3 fill in grey)](runs/img/layout_run24.png)

The specification is [doc/spec.rst](doc/spec.rst), the interface [doc/interface.rst](doc/interface.rst),
the review table [doc/design_review.rst](doc/design_review.rst) and the integration notes
[doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/index.rst), and releases
1.0 and 1.1 are described in [RELEASE.rst](RELEASE.rst).

## RTL freeze, the changes after it, and outline

The RTL was frozen at commit 9bce837. At 53% starting utilization its netlist gave a die of
2343.36 x 1561.14 um (3.658 mm2), with a core of 2323.20 x 1538.46 um (run 07). This outline is fixed
in the floorplan settings from commit 9385d3e on.

Two changes were made after the freeze, both for throughput rows of the review table:

- Pruner slots (review rows A2 and S1 to S5, commits 82d209d to bc5ee7b). The pruner packs up to
  eight modules into one 16 x 16 slot along its diagonal and takes a credit per slot, so streams of
  small modules keep one point per cycle (specification, Pruner slots and credits).
- Lane slots and narrow banks (review rows A3 and G1 to G5, commits a775d68 to 7908d89). A module
  takes one slot of `LANES` entries per group of stereo clusters from a ring of 32 / `LANES` + 4
  slots (eight at `LANES` = 8), a module with one or two stereo clusters takes one of 16 two-entry
  narrow banks, and a queue of 13 modules lies between the loader and the comparator. The sizes
  come from a cycle model (`model/lane_schedule.py`) so that the comparator keeps pace for every mix
  of modules up to 16 x 16 at `LANES` = 8 and 16 (specification, Narrow lane banks and Lane slots).

Synthesis of the current RTL (commit 7908d89, `LANES` = 8) gives 44,230 logic cells, 13,115 flops
and 932,561 um2 of cell area, 57.2% of the fixed core at the floorplan (53.27% at the freeze). The
floorplan check therefore allows 5 points around 53%, with its reason in the script.

## Targets and results

The layout rows come from run 24 (runs/24_narrow_banks.rst), a `make signoff` from an empty build
folder at commit 7908d89, the current RTL, on the fixed outline. Its fill stage and what follows
were rerun twice on the same routed database, because the first fill left Metal2 below the kit's
density minimum and the second drew fill shapes longer than the kit allows (commits 6188cf1 and
4c4f59f). The make was then stopped after the views, and the sign-off, the clock reports and the
project's own scripts were run by hand in the same clone at commit 4c4f59f, with the make's
commands. The sign-off gave
`SIGNOFF OPEN gunnlod_spb (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record`.
This is not SIGNOFF PASS. The one open item is the kit's global TopMetal2 density rule (TM2.c, 0%
against 25%), which stands in `signoff/pending` because TopMetal2 belongs to the chip and the block
leaves it empty. Every other check passed, every other density rule included, and the project's
own scripts passed on its netlist. Release 1.1 (commit cb5f1ae, run 21) got the same verdict on the
RTL before the lane slots, and release 1.0 (commit ad4bb89, run 20) gave SIGNOFF PASS before the
density rules were part of the limits. Run 24's views were built and read, but run 24 is not a
release, and RELEASE.rst is unchanged. No ECO script or metal patch of an earlier layout exists
that this layout no longer needs.
The throughput rows come from the bench on the current RTL (`make test` at commit af4f5a4).

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at slow corner | 8.316 ns | met, WNS +0.100 ns (bank Z `A_DOUT[16]` into its output register) | run 24 sign-off |
| hold, every corner and mode | met | met, worst +0.016 ns at fast, the axial SRAM's `B_REN` from the sequencer's read enable; +0.037 ns in the `shift` mode | run 24 sign-off |
| setup and hold with the fill drawn as grounded metal | met (statement of work, Layers) | setup +0.062 ns at slow (bank Z `A_DOUT[16]` into its output register), hold +0.025 ns at fast (the overlap table's `A_WEN`), and no pin over a slew or capacitance limit, by the sign-off's own timing of a copy of the final database with its fill drawn as `VSS` wires | `signoff run --only slack,electrical` on that copy, run 24 |
| slew, capacitance, fanout | Liberty and SDC limits | met: no pin over. Worst at slow: slew 0.534 ns against 0.595 (an overlap table BIST input), capacitance 50.66 fF against 64 (bank Y `A_DOUT[4]`), fanout 8 against 8 | run 24 sign-off |
| a buffer or pad at every digital port | sign-off's electrical check | met: 484 port buffers, placed at placement | run 24 sign-off |
| clock insertion delay | at most 2.7 ns | 2.440 ns slow, 1.561 ns typical, 1.097 ns fast | `make clock-report`, run 24 |
| clock skew | at most 0.6 ns | 0.554 ns slow, 0.367 ns typical, 0.282 ns fast, with the axial and overlap SRAMs clocked early on purpose | `make clock-report`, run 24 |
| clock-pin slew | at most 150 ps at typical | clocks check passes (16 of 16 items), 48.8 ps | run 24 sign-off |
| static IR drop | 3% per rail | 0.15% VDD (1.84 mV), 0.14% VSS (1.67 mV), fed at the 496 TopMetal2 crossings of each rail | run 24 sign-off |
| routing, antennas, LVS | clean | 0 router markers, no antenna violation, no short to the fill, LVS 12 of 12 on the filled GDS. A stricter antenna deck, outside sign-off, listed 6 gates over its ratio on run 17 (below) | run 24 sign-off |
| DRC, main rules | clean | 0 markers in the front-end, back-end and well rules on the filled GDS; extra rules not run (below) | run 24 sign-off |
| DRC, density | the kit's rules | every rule met but TM2.c (pending). Global Activ 37.35% (at least 35), GatPoly 21.66% (15), Metal1 to Metal5 36.23 to 45.93% (35 to 60), TopMetal1 40.61% (25 to 70); thinnest 800 um window 30.00% on Metal5 to 42.91% on Metal1, and 27.84% on TopMetal1 (at least 25) | run 24 sign-off, `scripts/density_report.py` |
| DRC, extra rules | clean | 0 markers in all six parts, 13,653 s, on run 07's unfilled final layout | run 07 whole sign-off run |
| size | about 32,000 cells | 44,237 cells at synthesis (44,230 logic cells), `LANES` = 8, and 73,987 in the final database without fillers (breakdown below) | run 24 sign-off |
| utilization and outline | 53%, 3:2 | 57.2% at the floorplan, 59.2% after placement with the spare gates, 69.8% in the final database (sign-off's placement figure), die 2343.36 x 1561.14 um (3,658,313 um2, goal at most 3,658,400) | run 24 |
| spare gates | for metal-only ECOs | 111 groups of ten gates with their ties, 1,443 cells and 13,695 um2: 1.5% of the area of the synthesized logic and flops, 0.8% of all standard cells | `reports/spare_cells.txt`, run 24 |
| throughput, sustained workload | 99 points per 100 cycles | 100 | `make test`, bench run test=workload |
| throughput, alternating 8 x 8 / 1 x 1 modules | one cycle per axial cluster | 100 points per 100 cycles | `make test`, bench run test=pruner |
| throughput, stream of 1 x 1 modules | 99 points per 100 cycles | 100 | `make test`, goal bench_single_cluster_rate_pct |
| throughput, stream of 1 x 1 to 4 x 4 modules | 99 points per 100 cycles | 100 | `make test`, goal bench_small_module_rate_pct |
| throughput, long and short modules: `LANES` x `LANES` with two 3 x 3, 16 x 16 with two 3 x 3, n x n with n from 1 to 16, `LANES` x `LANES` with four or seven 1 x 1, 16 x 16 with thirteen, with twenty and with 1 to 20 1 x 1 in turn | 98 per 100 cycles of what the streams allow (specification, Narrow lane banks) | 100, 99.67, 100.18, 100, 100, 100.16 and 100 at `LANES` = 8, and 100 each at 16 in runs by hand | `make test`, bench run test=pruner |
| pace of the input streams with empty modules, dropped modules of two clusters, 2 x 2 modules, 1 x 3 and 3 x 1 modules | 98% of cycles | 100 each | `make test`, bench run test=pruner |
| pace of the input streams with dropped modules of one cluster | 98% of cycles | missed: 33.30% with both streams moving, 66.65% each (specification, Narrow lane banks) | probe run of the bench, commit 3416182 |
| bench, gate simulation, mutants, coverage | 90% lines and branches | bench 16 of 16 items, mutants 100% of 30 and 95% of 20 in control logic (one survivor, below), coverage 99.8% lines and 99.8% branches, gate simulation 24 of 24 | `make test` at commit af4f5a4; run 24 sign-off |
| equivalence | netlist against synthesis, and against the RTL | equiv 6 of 6 and rtl 7 of 7 pass | run 24 sign-off |
| power | from the workload's activity | 144.5 mW over the workload's point window (55.7 mW clock, 48.3 mW SRAMs) | run 24 sign-off |
| rotation array latency | constant, at most 9 cycles | 7 | `make test` |
| scan shift, four-state reset | every chain, no unknown control output | 17 of 17 chains shift their pattern (13,115 scan flops); no required output unknown on the RTL or on run 24's netlist | run 24 |

### Cells of the final database

The 73,987 standard cells of run 24's final database against the 44,237 of its synthesis, counted by
`scripts/cell_breakdown.tcl` from the master and the name that each flow step gives its cells
(`build/flow/reports/cell_breakdown.txt`). The flops became scan flops in place, and the spare
gates, the clock tree, the repairs and the hold fixing added the rest.

| class | cells | area (um2) |
|---|---:|---:|
| logic from synthesis | 30,815 | 283,758 |
| scan flops | 13,115 | 832,969 |
| clock gates from synthesis | 300 | 9,253 |
| clock gate clones | 1,190 | 36,705 |
| clock tree buffers and dummy loads | 6,874 | 265,091 |
| repair buffers (placement, tree, routing and ECO) | 13,956 | 146,689 |
| SRAM pin and output buffers | 372 | 4,273 |
| port buffers | 484 | 7,025 |
| hold delay cells | 2,848 | 46,499 |
| tie cells | 2,429 | 17,629 |
| spare gates and their ties | 1,443 | 13,695 |
| antenna diodes | 161 | 876 |
| standard cells without fillers | 73,987 | 1,664,463 |

The tie cells hold the RESET_B pins of the scan flops that have no reset in the RTL, shared between
nearby flops. The six SRAMs add 831,327 um2, and 98,296 filler cells fill the rest of the rows.

## What is closed and what is open

Closed: the full RTL at its real size, frozen, with two changes after the freeze; the reference model
and the self-checking bench with mutants and coverage in CI; constraints for the `func` and `shift`
modes; the whole flow from an empty build folder to a filled GDS, the hand-off views and the
sign-off command by `make signoff` (run 24, on the current RTL); the floorplan
and fixed outline, the power grid and its IR drop; routing, antennas, LVS, DRC's main rules and
the kit's density rules but TM2.c; the crossings; setup and hold in both modes at every corner,
with and without the fill drawn as grounded metal; the clock budgets at every corner, a buffer at
every port, and every pin within its slew, capacitance and fanout limits; the throughput of short
modules, and of long and short modules mixed, up to 16 x 16; spare gates with their report. The
sign-off goals (die area, the sustained workload, the stream of 1 x 1 modules and the stream of
1 x 1 to 4 x 4 modules) are met.

Open:
- The kit's global TopMetal2 density rule (TM2.c) fails at 0% against 25%, because TopMetal2
  belongs to the chip and the block leaves it empty. It is the one sign-off row of
  `signoff/pending`, so the verdict is SIGNOFF OPEN. The chip's straps and fill over the block
  must bring TopMetal2 up (integration notes, Fill and density).
- The density minimums pass with less margin than intended on two layers: Activ at 37.35% and
  Metal2 at 36.23% against 35% on run 24. Metal2 reached that only with the added fill shapes of
  the fill stage (`flow/settings/fill_final.json`, 1.5 um widths and 5 um lengths); the shapes of
  the ECO rounds' trial fill gave 33.34%. Metal2 fill already stands at the kit's least fill spacing, and decap
  cells in place of fillers, which would add two to three points of Activ, were not tried.
- The ECO rounds time a trial fill with the shapes of `flow/settings/fill.json`, while the fill
  stage draws more on Metal2 and Metal3 (fill area 19.57% and 15.85% of the die against 16.67% and
  13.62% on run 24's check-round database). The trial fill therefore understates the final fill's
  coupling on those two layers. The sign-off's timing of the final fill drawn as grounded metal
  (table above) is what covers it. Moving the trial fill to the new shapes reruns both ECO rounds,
  and was not done in this run.
- The ECO's check round still did not pass its input on. On run 24 the repair round left the
  slowest endpoint 0.020 ns short with the trial fill and hold 0.003 ns short at fast, so the check
  round resized two cells, swapped one pin pair, added two hold buffers and rerouted 14 nets in
  2,051 s, and its result went to the fill stage without another check. The flow's own timing of
  the final extraction then read hold -0.002 ns at fast on the axial SRAM's `B_REN`, while the
  sign-off's timing passed (table above). A hold margin of 0.05 ns in the repair round was not
  tried.
- The clock skew at slow is 0.554 ns against the budget of 0.6 ns on run 24 (0.459 ns on run 22),
  with the axial and overlap SRAMs clocked early on purpose. No work was done on it.
- The fill's coupling is known only as a bound. Extraction does not see fill, and the bound comes
  from drawing it as grounded metal: on run 24 the flow's own timing of that bound read -0.045 ns
  of setup at slow (+0.061 ns without fill, `reports/fill_timing.txt`), while the sign-off's timing
  of it gave +0.062 ns of setup and +0.025 ns of hold. The cause of the difference between the two
  STAs was not found. Floating fill couples less, but no extraction of floating fill was made.
- A stricter copy of the kit's antenna deck, which does not count a diode that only a higher metal
  joins, listed six gates over the cumulative ratio of 200 on run 17's filled GDS: five at 200.3 to
  208.0 (four inside bank X under its top-edge input pins, one `sg13g2_nand4_1`), and one inside
  bank Y at 253.7, under its `A_ADDR[2]` and `A_BIST_ADDR[3]` pins. The sign-off antenna check and
  the kit's own deck pass them. No diode was added (runs/17_near_limits.rst). The deck was not run
  on runs 20 to 22, and no modified copy of a kit deck is run any more.
- The extra DRC rules are left out of the configuration, as a release of over 10,000 cells leaves
  them out, because they take 3.5 hours on this die. They ran clean on run 07's unfilled layout
  only, not on the filled layouts of runs 21 and 22.
- Missed (`signoff/pending`, `single_cluster_drop_pace`): the pace with dropped modules of one
  cluster. The sequencer makes one decision a cycle and a dropped head takes one of its own, so
  when each 1 x 1 module is followed by a one-cluster module on each side alone, both streams take
  a word in 33.30% of cycles and each in 66.65% (a probe run of the bench at commit 3416182),
  against the 98 that the specification holds for dropped modules of two or more clusters
  (`dropped_gap_stream_pct`, 100). Review row A4.
- The testbench's `LANES` must be set to the design's by hand for a run at another lane count. The
  sign-off command refuses both an override of the design's parameters and a reference into the
  design, so the bench cannot compare the two. Its owed-cycle streams fail when the design has
  fewer lanes than the bench assumes.
- On the RTL of commit dc6a4d3 one drawn mutant survived: the reset of `u_sequencer.row_first`,
  the module-start flag of the row pipeline, removed. Every reader of the flag that we traced (the
  candidate register and, in the pruner, the row registers, the record enables and the module
  count) also needs the row's valid bit, which keeps its reset, so no bench run has been found that
  can see it, and the tool could not prove it harmless. The draws of commit bc5ee7b and of runs 20
  and 21 did not contain it. The draws of the ring's RTL contain it again, and it survives again
  (19 of 20 in control logic and 30 of 30 in the other draw, `make test` at commits 648879a,
  a4dce6a and af4f5a4, and run 24's sign-off), so the weakness stands untested rather than mended.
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
| `make place` | timing- and routability-driven global placement with scan stitching, a buffer at every port and at each SRAM output above 54% of its capacitance limit, a buffer per SRAM at its pin edge on nets shared by several SRAMs, buffering of wires over 400 um, shared ties, spare gates (`scripts/spare_cells.tcl`), setup repair |
| `make cts` | clock gate clones, clock tree, the axial and overlap SRAM clock pins moved about 0.3 ns up their delay chains, setup and hold repair |
| `make global_route`, `make route` | global routing with two passes of repair to 80% of every slew and capacitance limit, a fanout of 7, 0.15 ns of setup and 0.085 ns of hold (0.1 and 0.015 of it for the fill), antennas, fillers, detailed routing |
| `make eco` | two ECO rounds on extracted parasitics (`flow/6_3_eco.tcl`), each timing the slow and fast corners twice, without fill and with a trial fill drawn as grounded metal: a repair round with clock balance, buffering by length of the nets at 95% of a slew or capacitance limit or above, and repair to a fanout of 7, 0.01 ns of setup and 0.02 ns of hold, then a check round at the SDC's fanout of 8 and no margin, which passes its input on when nothing needs mending; a round legalizes with unchanged cells locked and reroutes the nets that changed |
| `make final` | the fill stage (`flow/6_4_fill.tcl`: wider filler cells, metal fill in the database, with more shapes on Metal2 and Metal3 than the ECO rounds' trial fill), final database, netlists, DEF, GDS, layout picture, final extraction, the kit's Activ and GatPoly fill in `6_filled.gds`, the cell breakdown (`scripts/cell_breakdown.tcl`), the spare report (`scripts/spare_report.tcl`) and the fill's effect on timing (`scripts/fill_timing.tcl`) |
| `make views` | abstract LEF, Liberty at slow and fast, netlists, SPEF, SDC and GDS in `build/views/`, each read once into fresh OpenROAD, OpenSTA and KLayout sessions (`scripts/read_views.sh`, whose lines go to `build/views/read_record.txt`) |
| `make clock-report` | insertion delay and skew at the slow, typical and fast corners (`scripts/clock_report.tcl`) |
| `make signoff` | all of the above, `signoff run` on the whole design, and the project's own scripts (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |

OpenROAD stages run at `THREADS` (8) threads, and detailed routing and the ECO rounds at
`ROUTE_THREADS` (14). Both are pinned, since a run is expected to repeat exactly only at the same
counts; whether results change with them was not tried.

The project's own scripts cover what the sign-off command does not measure: the clock budgets
(`scripts/clock_report.tcl`), the fill's effect on timing (`scripts/fill_timing.tcl`, drawn against
grounded fill, in `make final`), the spare gates (`scripts/spare_report.tcl`), the scan shift through all 17 chains (`scripts/scan_shift.sh`), the
four-state reset check in Icarus on the RTL and on the final netlist (`scripts/four_state.sh`), and
the rotation array's latency (`scripts/rotation_latency.sh`). Open items stand in `signoff/pending`.
`scripts/model_compare.tcl` sets the Liberty models beside the block's own STA at one corner, for
the integration notes, and `scripts/density_report.py` gives the density of a GDS by layer over the
block and its thinnest and densest 800 um windows, run by hand on `build/flow/6_filled.gds`.
The reference model's own checks run with `python3 model/spb_model.py`, and
`python3 model/gen_cases.py --lanes 8` regenerates the bench cases in `tests/cases/`.
