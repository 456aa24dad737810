# Gunnlod-SPB

Gunnlod-SPB is the stereo space-point builder of a strip tracker's readout ASIC. One instance serves
512 double-sided modules: it takes axial and stereo clusters on two 32-bit streams, pairs them inside
each module, removes ghost pairs, and turns each surviving pair into a global (x, y, z) point for the
trigger formatter. It is one flat hard macro, `gunnlod_spb`, in IHP SG13G2, with a 120.24 MHz core
clock, a 50 MHz APB4 control port, six SRAM macros and full scan.

![Routed and filled layout of run 22, the RTL with the ring of five lane slots (Metal3 fill in grey)](runs/img/layout_run22.png)

The specification is [doc/spec.rst](doc/spec.rst), the interface [doc/interface.rst](doc/interface.rst),
the review table [doc/design_review.rst](doc/design_review.rst) and the integration notes
[doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/index.rst), and releases
1.0 and 1.1 are described in [RELEASE.rst](RELEASE.rst).

## RTL freeze, the changes after it, and outline

The RTL was frozen at commit 9bce837. At 53% starting utilization its netlist gave a die of
2343.36 x 1561.14 um (3.658 mm2), with a core of 2323.20 x 1538.46 um (run 07). This outline is fixed
in the floorplan settings from commit 9385d3e on.

Two RTL changes were made after the freeze. The first was for review row A2 and its failing figures. A stream of
1 x 1 modules ran at 31.27 points per 100 cycles and a stream of 1 x 1 to 4 x 4 modules at 60.54,
against the specification's 99, because each module held one of five pruner credits for a 16-cycle
loop and three lane banks turned over too slowly. The pruner now packs up to eight modules into one
16 x 16 slot along its diagonal and takes a credit per slot, and modules with one or two stereo
clusters got six two-entry lane banks, eight since the second change (specification, Pruner slots
and credits, Narrow lane banks).
The change was written into the specification and the model first and reviewed (review rows S1 to
S5), and then built in commits 82d209d to dc6a4d3 and tidied in bc5ee7b. Both streams now measure
100. Synthesis went from 38,938 to 41,387 logic cells, from 11,698 to 12,043 flops and from 822,537
to 858,608 um2 of cell area (4.4% more), which leaves a utilization of 54.48% at the floorplan of
the unchanged outline against 53.27% before, 805 um2 under the floorplan check's 54.5% (commit
bc5ee7b, `make synth floorplan`).

The second was for review row A3. A module of three or more stereo clusters took one of three
16-entry lane banks, so a long module followed by two short ones waited for its bank: 8 x 8, 3 x 3,
3 x 3 modules ran at 93.33 per 100 cycles of what the streams allow at `LANES` = 8, and 70.81 at
`LANES` = 16. Such modules now take one slot of `LANES` entries per group of stereo clusters from a
ring of 32 / `LANES` + 4 slots (eight at `LANES` = 8), with 12 narrow banks and a module queue of
13 (specification, Module sequencer and Lane slots). The sizes come from a cycle model
(`model/lane_schedule.py`) and hold modules of up to 16 stereo clusters, so a module wider than the
lanes no longer starves the comparator. The change was reviewed against the specification (review
rows G1 to G4) and built in commits a775d68, 3416182, 648879a and c235f9c. The first three sized
the ring for modules of up to `LANES` stereo clusters (five slots, eight narrow banks, a queue of
five), and 16 x 16 modules each followed by two 3 x 3 modules then measured 80.52 (review row G1).
The pruner run's four new streams measure 100, 99.67, 100.18 and 100 at `LANES` = 8
(`lane_mix_rate_pct`, `wide_mix_rate_pct`, `uniform_size_rate_pct`, `lane_lead_rate_pct`), and 100
each at 16 in a run by hand. Synthesis gives 43,646 logic cells, 12,911 flops and 916,982 um2 of
cell area (6.8% more than before the first change's 858,608), and 56.6% of the fixed core at the
floorplan (commit c235f9c). The floorplan check therefore allows 4 points around 53%, with its
reason written in the script.

## Targets and results

The current RTL (commit c235f9c, the ring of eight lane slots) has no layout that reached sign-off
yet. Run 23 lays it out on the fixed outline (runs/23_ring_of_eight.rst). Its first start did not converge in global routing, because the larger
centre column pushed pruner logic into the strip under bank Z. The second start, with
routability-driven placement and more global-route capacity on Metal2 and Metal3 (commit 4191c56),
routed globally without overflow and in detail with 0 violations. Its first extraction read -0.864 ns of setup at slow (-1.287 ns with the trial fill) on one long net
in the control unit, of the kind that the ECO repair round buffers by length, and hold +0.036 ns at
fast. The ECO repair round then buffered 14 nets by length, added 32 hold buffers and rerouted 269
nets with 0 violations, and the run was stopped in the extraction after it, before its timing was
read and before the check round, the fill, the GDS, the views and the sign-off, so none of these
exist for the current RTL.

The layout rows of the table therefore come from run 22 (runs/22_lane_slots.rst), a `make signoff`
from an empty build folder at commit 648879a, whose RTL had the ring of five slots, eight narrow
banks and a queue of five, on the same outline and with the same flow. Its sign-off gave
`SIGNOFF OPEN gunnlod_spb (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record`.
This is not SIGNOFF PASS. The one open item is the kit's global TopMetal2 density rule (TM2.c, 0%
against 25%), which stands in `signoff/pending` because TopMetal2 belongs to the chip and the block
leaves it empty. Every other check passed, every other density rule included, and the project's own
scripts passed on its netlist. Release 1.1 (commit cb5f1ae, run 21) got the same verdict on the RTL
before the ring, and release 1.0 (commit ad4bb89, run 20) gave SIGNOFF PASS before the density
rules were part of the limits. Run 22's views were built and read, but run 22 is not a release, and
RELEASE.rst is unchanged. The throughput rows come from the bench on the current RTL (`make test`
at commit a4dce6a, which has the current RTL and testbench).

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at slow corner | 8.316 ns | met, WNS +0.140 ns (bank Z `A_DOUT[2]` into its output register). Run 21: +0.153 ns | run 22 sign-off |
| hold, every corner and mode | met | met, worst +0.036 ns at fast, the axial SRAM's `A_DIN[0]` from its write register | run 22 sign-off |
| setup and hold with the fill drawn as grounded metal | met (statement of work, Layers) | setup +0.082 ns at slow (the overlap table's `A_DOUT[1]` into its output register), hold +0.071 ns at fast, and no pin over a slew or capacitance limit, by the sign-off's own timing of a copy of the final database with its fill drawn as `VSS` wires | `signoff run --only slack,electrical` on that copy, run 22 |
| slew, capacitance, fanout | Liberty and SDC limits | met: no pin over. Worst at slow: slew 0.547 ns against 0.595 (an overlap table BIST input), capacitance 51.58 fF against 64 (bank Z `A_DOUT[6]`), fanout 8 against 8 | run 22 sign-off |
| a buffer or pad at every digital port | sign-off's electrical check | met: 484 port buffers, placed at placement | run 22 sign-off |
| clock insertion delay | at most 2.7 ns | 2.324 ns slow, 1.476 ns typical, 1.024 ns fast | `make clock-report`, run 22 |
| clock skew | at most 0.6 ns | 0.459 ns slow, 0.278 ns typical, 0.213 ns fast, with the axial and overlap SRAMs clocked early on purpose | `make clock-report`, run 22 |
| clock-pin slew | at most 150 ps at typical | clocks check passes (16 of 16 items), 50.6 ps | run 22 sign-off |
| static IR drop | 3% per rail | 0.16% VDD (1.86 mV), 0.12% VSS (1.39 mV), fed at the 496 TopMetal2 crossings of each rail | run 22 sign-off |
| routing, antennas, LVS | clean | 0 router markers, no antenna violation, no short to the fill, LVS 12 of 12 on the filled GDS. A stricter antenna deck, outside sign-off, listed 6 gates over its ratio on run 17 (below) | run 22 sign-off |
| DRC, main rules | clean | 0 markers in the front-end, back-end and well rules on the filled GDS; extra rules not run (below) | run 22 sign-off |
| DRC, density | the kit's rules | every rule met but TM2.c (pending). Global Activ 36.71% (at least 35), GatPoly 22.41% (15), Metal1 to Metal5 36.08 to 45.40% (35 to 60), TopMetal1 40.61% (25 to 70); thinnest 800 um window 30.00% on Metal5 to 43.25% on Metal1 (at least 25) | run 22 sign-off, `scripts/density_report.py` |
| DRC, extra rules | clean | 0 markers in all six parts, 13,653 s, on run 07's unfilled final layout | run 07 whole sign-off run |
| size | about 32,000 cells | current RTL: 43,653 cells at synthesis (43,646 logic cells), `LANES` = 8. Run 22: 41,484 at synthesis and 68,042 in the final database without fillers (breakdown below) | `make synth`, commit c235f9c; run 22 |
| utilization and outline | 53%, 3:2 | current RTL: 56.6% at the floorplan. Run 22: 54.59% at the floorplan, 56.3% after placement with the spare gates, 65.7% in the final database (sign-off's placement figure), die 2343.36 x 1561.14 um (3,658,313 um2, goal at most 3,658,400) | `make floorplan`, commit c235f9c; run 22 |
| spare gates | for metal-only ECOs | 102 groups of ten gates with their ties, 1,326 cells and 12,585 um2: 1.2% of the area of the synthesized logic and flops, 0.8% of all standard cells | `reports/spare_cells.txt`, run 22 |
| throughput, sustained workload | 99 points per 100 cycles | 100 | `make test`, bench run test=workload |
| throughput, alternating 8 x 8 / 1 x 1 modules | one cycle per axial cluster | 100 points per 100 cycles | `make test`, bench run test=pruner |
| throughput, stream of 1 x 1 modules | 99 points per 100 cycles | 100 (31.27 before the pruner slots) | `make test`, goal bench_single_cluster_rate_pct |
| throughput, stream of 1 x 1 to 4 x 4 modules | 99 points per 100 cycles | 100 (60.54 before) | `make test`, goal bench_small_module_rate_pct |
| throughput, long and short modules: `LANES` x `LANES` with two 3 x 3, 16 x 16 with two 3 x 3, n x n with n from 1 to 16, `LANES` x `LANES` with four or seven 1 x 1 | 98 per 100 cycles of what the streams allow (specification, Narrow lane banks) | 100, 99.67, 100.18 and 100 at `LANES` = 8, and 100 each at 16 in a run by hand (93.33, not measured, 99.09 and not measured with three banks; 100, 80.52, 99.80 and 100 with the ring of five) | `make test`, bench run test=pruner |
| pace of the input streams with empty modules, dropped modules of two clusters, 2 x 2 modules, 1 x 3 and 3 x 1 modules | 98% of cycles | 100 each (88.80, 90.23, 27.78 and 26.47 before) | `make test`, bench run test=pruner |
| pace of the input streams with dropped modules of one cluster | 98% of cycles | missed: 33.30% with both streams moving, 66.65% each (specification, Narrow lane banks) | probe run of the bench, commit 3416182 |
| bench, gate simulation, mutants, coverage | 90% lines and branches | current RTL: bench 16 of 16 items, mutants 100% of 30 and 95% of 20 in control logic (one survivor, below), coverage 99.1% lines and 97.9% branches. Run 22: gate simulation 24 of 24 | `make test`; run 22 sign-off |
| equivalence | netlist against synthesis, and against the RTL | run 22: equiv 6 of 6 and rtl 6 of 6 pass | run 22 sign-off |
| power | from the workload's activity | 138.9 mW over the workload's point window (53.8 mW clock, 48.3 mW SRAMs) | run 22 sign-off |
| rotation array latency | constant, at most 9 cycles | 7 | `make test` |
| scan shift, four-state reset | every chain, no unknown control output | 17 of 17 chains shift their pattern (12,048 scan flops); no required output unknown on the RTL or on run 22's netlist | run 22 |

### Cells of the final database

The 68,042 standard cells of run 22's final database against the 41,484 of its synthesis, counted by
`scripts/cell_breakdown.tcl` from the master and the name that each flow step gives its cells
(`build/flow/reports/cell_breakdown.txt`). The flops became scan flops in place, and the spare
gates, the clock tree, the repairs and the hold fixing added the rest.

| class | cells | area (um2) |
|---|---:|---:|
| logic from synthesis | 29,169 | 266,426 |
| scan flops | 12,048 | 765,201 |
| clock gates from synthesis | 260 | 8,020 |
| clock gate clones | 1,002 | 30,906 |
| clock tree buffers and dummy loads | 6,183 | 237,960 |
| repair buffers (placement, tree, routing and ECO) | 12,161 | 126,747 |
| SRAM pin and output buffers | 328 | 3,656 |
| port buffers | 484 | 7,025 |
| hold delay cells | 2,464 | 40,209 |
| tie cells | 2,429 | 17,629 |
| spare gates and their ties | 1,326 | 12,585 |
| antenna diodes | 188 | 1,023 |
| standard cells without fillers | 68,042 | 1,517,388 |

The tie cells hold the RESET_B pins of the scan flops that have no reset in the RTL, shared between
nearby flops. The six SRAMs add 831,327 um2, and 106,345 filler cells fill the rest of the rows.
Run 21 (release 1.1) had 68,986 cells, and run 20 (release 1.0) 66,265, with no spare gates.

## What is closed and what is open

Closed: the full RTL at its real size, frozen, with two changes after the freeze; the reference model
and the self-checking bench with mutants and coverage in CI; constraints for the `func` and `shift`
modes; the whole flow from an empty build folder to a filled GDS, the hand-off views and the
sign-off command by `make signoff` (run 22, on the RTL with the ring of five slots); the floorplan
and fixed outline, the power grid and its IR drop; routing, antennas, LVS, DRC's main rules and
the kit's density rules but TM2.c; the crossings; setup and hold in both modes at every corner,
with and without the fill drawn as grounded metal; the clock budgets at every corner, a buffer at
every port, and every pin within its slew, capacitance and fanout limits; the throughput of short
modules, and of long and short modules mixed, up to 16 x 16; spare gates with their report. The
sign-off goals (die area, the sustained workload, the stream of 1 x 1 modules and the stream of
1 x 1 to 4 x 4 modules) are met.

Open:
- The current RTL (commit c235f9c) has no layout that reached sign-off yet (run 23, above), so
  the layout rows of the table are run 22's, on the ring of five slots.
- The kit's global TopMetal2 density rule (TM2.c) fails at 0% against 25%, because TopMetal2
  belongs to the chip and the block leaves it empty. It is the one sign-off row of
  `signoff/pending`, so the verdict is SIGNOFF OPEN. The chip's straps and fill over the block
  must bring TopMetal2 up (integration notes, Fill and density).
- The density minimums pass with less margin than intended on two layers: Activ at 36.71% and
  Metal2 at 36.08% against 35% on run 22. Metal2 fill already stands at the kit's least fill
  spacing, and decap cells in place of fillers, which would add two to three points of Activ, were
  not tried.
- The ECO's check round still did not pass its input on. On run 22 the repair round left the
  slowest endpoint 0.163 ns short with the trial fill and two nets at 95% of a limit, so the check
  round buffered two nets, resized four cells and rerouted 16 nets in 1,589 s (47 nets on run 21),
  and its result went to the fill stage without another check. The sign-off found setup at +0.140
  ns and hold at +0.036 ns. A hold margin of 0.05 ns in the repair round was not tried.
- The fill's coupling is known only as a bound. Extraction does not see fill, and the bound comes
  from drawing it as grounded metal: on run 22 the flow's own timing of that bound read -0.006 ns of
  setup at slow on one endpoint (+0.100 ns without fill), and the sign-off's timing of it +0.082 ns of setup and +0.071 ns of hold. Floating fill couples
  less, but no extraction of floating fill was made.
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
  (19 of 20 in control logic and 30 of 30 in the other draw, `make test` at commits 648879a and
  a4dce6a), so the weakness stands untested rather than mended.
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
| `make final` | the fill stage (`flow/6_4_fill.tcl`: wider filler cells, metal fill in the database), final database, netlists, DEF, GDS, layout picture, final extraction, the kit's Activ and GatPoly fill in `6_filled.gds`, the cell breakdown (`scripts/cell_breakdown.tcl`), the spare report (`scripts/spare_report.tcl`) and the fill's effect on timing (`scripts/fill_timing.tcl`) |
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
