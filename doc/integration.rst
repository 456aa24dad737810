=============================
Gunnlod-SPB integration notes
=============================

Gunnlod-SPB is a flat hard macro in IHP SG13G2, and the chip carries four instances, one per group
of 512 double-sided modules. Each instance takes its clusters from the deserializer on the west
edge, sends space points to the trigger formatter on the east edge, and has its clock, reset, APB,
BIST and scan pins on the south edge. The die is 2,343.36 x 1,561.14 um around a core of
2,323.20 x 1,538.46 um, an outline fixed at RTL freeze (run 07). The block draws on Metal1 to
TopMetal1, and TopMetal2 belongs to the chip.

The figures in these notes come from run 20, the release run of release 1.0, made by ``make
signoff`` from an empty build folder, except the fill, density and spare gates, which come from run
21, the release run of release 1.1. Where a figure is older, its run is named.

Hand-off views
==============

Every view is written from the final routed database. ``make final`` writes the GDS to
``build/flow/6_final.gds``, the same layout with the kit's Activ and GatPoly fill to ``build/flow/6_filled.gds``, and
the netlist to ``build/flow/6_final.v``, and ``make views`` writes the other views into a views
folder of the build area. The GDS view is the filled one.

.. list-table:: Views
   :header-rows: 1
   :widths: 24 76

   * - view
     - contents
   * - GDS
     - complete layout with the kit's standard cells and SRAMs merged in, filler cells included,
       the block's metal fill on Metal1 to TopMetal1 clear of the SRAMs, and the kit's Activ and
       GatPoly fill clear of every cell, all in the top cell, none on TopMetal2 (see Fill and
       density)
   * - netlist
     - Verilog after scan stitching and the ECO, with the scan ports connected, one file without
       and one with supply pins. Fill and decap cells are left out and the antenna diodes kept,
       because the SPEF's networks run through the diodes' pins
   * - abstract LEF
     - outline, signal pins, the TopMetal1 supply straps as ``VDD`` and ``VSS`` pins, and
       obstructions on Metal1 to TopMetal1 over the whole block
   * - Liberty, slow
     - timing model at 1.08 V and 125 C, with the clock tree's delay inside the port arcs
   * - Liberty, fast
     - timing model at 1.32 V, with the cells at -40 C and the SRAMs at -55 C, the nearest corner
       for which the kit ships SRAM models
   * - SPEF
     - parasitics extracted from the final layout with the kit's rules, one file per corner, with
       the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one
   * - SDC
     - the constraints of the ``func`` and ``shift`` modes, one file per mode, as read on the
       routed design

Each Liberty model is written in a session that loads its own corner alone, because with both
corners loaded every model gets the slow corner's clock-to-output. ``VDD`` and ``VSS`` are supply
pins, the area is that of the die, and the leakage is that of the whole block at the corner from
the power report on the final database and SPEF. On run 20's database that is 129.2 uW at slow and
55.8 uW at fast. The committed constraints find their clock reference in the
tool (see Clocks), so the SDC views are written with that reference pin filled in, which is what
other tools read. What the models contain, and what they leave out, is described under Timing
models.

``make views`` ends by reading each view once into a fresh tool session
(``scripts/read_views.sh``): the LEF and both Liberty files into OpenROAD, each Liberty file with
the netlist, its corner's SPEF and the ``func`` SDC into OpenSTA, the netlist with supply pins and
the ``shift`` SDC into OpenSTA, and the GDS into KLayout. It stops if a read fails or finds less than
the view must hold, and writes the read lines to ``read_record.txt`` in the views folder. On run 20,
OpenROAD read a ``BLOCK`` of 2,343.360 x 1,561.140 um with 492 signal and 2 supply pins on Metal2,
Metal3 and TopMetal1 and obstructions on Metal1 to TopMetal1, OpenSTA linked 66,271 instances and
annotated every net from both SPEF files (763 drivers without parasitics, each an unconnected
output or an unread input), and KLayout found the single top cell ``gunnlod_spb`` of the die's size
with no shape on TopMetal2.

Pins
====

Every signal pin is a rectangle on the die edge, centred on a routing track of its layer. The stream
pins sit beside the logic strips that they serve, and the south pins are spread unevenly along the
whole edge. The positions must therefore be taken from the LEF, and the table gives only the counts,
spans and spacings read from run 20's abstract LEF. The pin placer follows the placed logic, so the
positions move from run to run.

.. list-table:: Pins of run 20 by edge
   :header-rows: 1
   :widths: 10 38 8 10 16 18

   * - edge
     - pins
     - count
     - layer
     - pin size (um)
     - closest spacing
   * - west
     - stereo stream at y = 381.8 to 409.5 um, axial stream at y = 1,242.8 to 1,289.0 um
     - 68
     - Metal3
     - 0.72 x 0.20
     - 0.84 um, every second 0.42 um track
   * - east
     - space points at y = 805.1 to 859.7 um
     - 66
     - Metal3
     - 0.72 x 0.20
     - 0.84 um, every second 0.42 um track
   * - south
     - ``clk`` at x = 1,167.8 um and ``rst_n`` beside it, APB, BIST and scan from x = 20.6 to
       2,322.7 um
     - 358
     - Metal2
     - 0.20 x 0.72 (``clk``, ``rst_n`` and the scan pins 0.20 x 1.00)
     - 0.48 um, adjacent tracks
   * - north
     - none
     - 0
     -
     -
     -

The 492 signal pins and the two supply pins make the 494 pins of the LEF macro. Because the LEF
obstructs Metal1 to TopMetal1 over the whole block, the chip reaches the signal pins from outside
the outline on their own layer.

Supply
======

The block's supply pins are its TopMetal1 straps, which run north to south over the whole height of
the die. In run 20's LEF, as in run 17's, there are 31 ``VDD`` and 31 ``VSS`` straps, each 2.2 um wide, with 75.6 um
between straps of one net. The first ``VSS`` strap starts at x = 22.58 um and the first ``VDD``
strap at x = 60.38 um, and the two nets alternate 37.8 um apart. Below them the grid has Metal1
rails along the rows and Metal5 straps over each SRAM that join its Metal4 supply pins
(specification, Power grid). Nothing of the block is drawn on TopMetal2.

The chip feeds the block by crossing these straps with its own TopMetal2 straps, running east to
west. The block's IR analysis assumes this pattern:

* every TopMetal2 strap is 10 um wide,
* ``VDD`` and ``VSS`` straps alternate 50 um apart, so each net has one strap every 100 um,
* the pattern is centred on the die with a ``VDD`` strap first from the south, whose centre is then
  5.57 um above the south edge,
* a TopVia2 array joins every crossing of a TopMetal2 strap with a TopMetal1 strap of the same net.

That gives 496 feed points per net, one at every crossing. On run 20 the static drop from these
points was 1.59 mV (0.13%) on ``VDD`` and 1.80 mV (0.15%) on ``VSS`` at 1.20 V, with 137 mW from
the activity of the sustained workload (run 20 sign-off, ir check). The block's place in the chip
is not fixed. If the chip's straps fall elsewhere, the feed points move and the analysis must be
repeated with them. The limit of 3% per rail covers the drop from the crossings to the cells. The
chip's drop from its pads to the crossings adds to it, so the chip must keep that drop within its
own share of the chip's budget.

Chip signals may cross the block only on TopMetal2, between the supply straps.

Clocks
======

``clk`` enters at the middle of the south edge. The same clock drives the deserializer and the
formatter, and the chip balances its clock to the neighbours against the block's ``clk`` pin plus
the insertion delay below. The limits are 2.7 ns of insertion delay and 0.6 ns of skew at every
corner. ``make clock-report`` (``scripts/clock_report.tcl``) measures them over every ``clk`` sink,
SRAM clock pins included, on the final database with the extracted parasitics of each corner.

.. list-table:: ``clk`` arrival at the sinks, run 20
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - corner
     - insertion delay, latest sink (ns)
     - earliest sink (ns)
     - skew (ns)
     - SRAM clock pins (ns)
   * - slow
     - 2.161
     - 1.731
     - 0.430
     - 1.917 to 2.095
   * - typical
     - 1.372
     - 1.109
     - 0.263
     - 1.204 to 1.327
   * - fast
     - 0.924
     - 0.755
     - 0.169
     - 0.815 to 0.901

These figures include the 5% derates of the block's constraints and the ``sg13g2_buf_4`` that the
constraints place in front of every input, ``clk`` included. That driver adds 0.24 ns at the slow
corner, because it drives the 0.124 pF of the ``clk`` pin. The Liberty models carry neither, so
their clock-tree arcs are smaller. For the rising edge from the ``clk`` pin to the sinks, the slow
model gives 1.378 ns (minimum) to 1.832 ns (maximum) and the fast model 0.623 to 0.813 ns. On run 17,
an STA of the final database over the same sinks without the driver and without the derates gave
the model's four figures exactly. That comparison was not repeated on run 20.

The block's port budgets count from the mean arrival of ``clk`` at its registers (specification,
Clock tree). The SDC view names the register nearest that mean at the slow corner
(``u_rotation.g_axis[2].u_multiplier_u.sum_q[14]_reg`` in run 20). It moves with every layout.

``pclk`` is asynchronous to ``clk`` and needs no balancing. Its tree takes 0.629 to 0.690 ns in the
slow model. In the ``shift`` mode both clocks run at 25 MHz.

Resets
======

Each clock domain has its own reset, and either can be applied alone. When both are applied, each
domain behaves as it does alone (interface specification, Resets).

.. list-table:: Reset sequences
   :header-rows: 1
   :widths: 14 30 28 28

   * - reset
     - asserts
     - releases
     - the chip must
   * - ``rst_n`` (``clk``)
     - just after the third ``clk`` edge that samples it low
     - just after the third ``clk`` edge that samples it high
     - hold it low for at least 4 ``clk`` cycles with ``clk`` running
   * - ``presetn`` (``pclk``)
     - at once, asynchronously
     - two ``pclk`` edges after it rises
     - hold it low for at least 2 ``pclk`` cycles, and run ``pclk`` for the release

``rst_n`` enters a synchronizer, so its edges need no timing relation to ``clk``. The block's
constraints bound its wire to the first flop to one ``clk`` period and that of ``presetn`` to one
``pclk`` period, and neither has a hold check. After the core reset the stream readies stay low
until software sets ``CTRL.ENABLE``, and APB accesses end with PSLVERR until the core's ready has
crossed into the APB domain, about three ``clk`` and two ``pclk`` cycles after the release. The
tables keep their contents through both resets. At power-up the chip holds both resets low while the
clocks start, ``rst_n`` for at least 4 ``clk`` cycles once ``clk`` runs, because the core reset
asserts only on ``clk`` edges. Either reset can then be released first, and software loads the
tables and thresholds and sets ENABLE.

In functional operation ``test_mode``, ``scan_en`` and ``bist_en`` must be held at 0. With
``test_mode`` at 1 the flops take their asynchronous resets straight from ``rst_n`` and
``presetn``, and the tester controls them without a clock.

Neighbours
==========

The senders of the two cluster streams must keep to the input requirements of the interface
specification:

* every event carries all 512 modules, 0 to 511 in rising order, on both streams,
* a module without clusters on a side is sent as one empty-module word (start and end set,
  charge 0),
* charge 0 is used for nothing else.

The trigger formatter may hold ``point_ready`` low at any time. The block then stops at its pair
issue and, when its buffers fill, drops ``axial_ready`` and ``stereo_ready``.

The port budgets that the neighbours must meet are in the interface specification (Ports).

Timing models
=============

The models were written with the ``func`` constraints but without their driving cells, because the
chip times its own drivers. We compared a few ports of every interface with the block's own STA at
the same corner. That STA is OpenROAD on run 20's final database, with the kit's cell and SRAM
Liberty files of the corner, the corner's SPEF and ``constraints/func.sdc``, and ``report_checks``
from or to each port. For an input the STA column gives the same quantity as the model's constraint,
the time before (setup) or after (hold) the edge of its clock at the pin at which data must arrive.
For an output it gives the arrival at the pin, the latest at slow and the earliest at fast. The
model column takes the larger of the rise and fall values, at the 20 fF load of the constraints for
outputs. ``scripts/model_compare.tcl`` makes both tables from a run's final database and views.

.. list-table:: Run 20's models against the block's STA, slow corner
   :header-rows: 1
   :widths: 22 28 16 16 18

   * - port
     - arc
     - Liberty (ns)
     - STA (ns)
     - difference (ns)
   * - ``axial_valid``
     - setup to ``clk``
     - -0.009
     - 0.208
     - +0.217
   * - ``axial_ready``
     - ``clk`` to output
     - 2.532
     - 2.872
     - +0.339
   * - ``point_ready``
     - setup to ``clk``
     - 2.459
     - 2.800
     - +0.341
   * - ``point_valid``
     - ``clk`` to output
     - 2.858
     - 3.226
     - +0.368
   * - ``paddr[2]``
     - setup to ``pclk``
     - 0.442
     - 1.064
     - +0.622
   * - ``prdata[0]``
     - ``pclk`` to output
     - 1.256
     - 1.428
     - +0.172
   * - ``bist_en``
     - setup to ``clk``
     - 1.039
     - 1.329
     - +0.290
   * - ``bist_dout[0]``
     - ``clk`` to output
     - 2.327
     - 2.661
     - +0.334
   * - ``scan_in[0]``
     - setup to ``clk``
     - -0.319
     - -0.148
     - +0.170
   * - ``scan_out[0]``
     - ``clk`` to output
     - 2.190
     - 2.511
     - +0.321

.. list-table:: Run 20's models against the block's STA, fast corner
   :header-rows: 1
   :widths: 22 28 16 16 18

   * - port
     - arc
     - Liberty (ns)
     - STA (ns)
     - difference (ns)
   * - ``axial_valid``
     - hold to ``clk``
     - 0.484
     - 0.639
     - +0.155
   * - ``axial_ready``
     - ``clk`` to output, earliest
     - 1.078
     - 1.009
     - -0.069
   * - ``point_ready``
     - hold to ``clk``
     - 0.244
     - 0.408
     - +0.165
   * - ``point_valid``
     - ``clk`` to output, earliest
     - 1.177
     - 1.091
     - -0.085
   * - ``paddr[2]``
     - hold to ``pclk``
     - -0.100
     - 0.011
     - +0.111
   * - ``prdata[0]``
     - ``pclk`` to output, earliest
     - 0.540
     - 0.515
     - -0.025
   * - ``bist_en``
     - hold to ``clk``
     - 0.346
     - 0.504
     - +0.158
   * - ``bist_dout[0]``
     - ``clk`` to output, earliest
     - 1.029
     - 0.982
     - -0.047
   * - ``scan_in[0]``
     - hold to ``clk``
     - 0.278
     - 0.441
     - +0.163
   * - ``scan_out[0]``
     - ``clk`` to output, earliest
     - 0.963
     - 0.917
     - -0.045

In every row the block's STA is the more demanding of the two. The input rows and the slow output
rows differ by three things that the models leave out. They carry no clock uncertainty (0.25 ns
setup on ``clk``, 0.6 ns on ``pclk``, 0.05 ns hold), no 5% derate, and no driving cell, while the
block's STA puts an ``sg13g2_buf_4`` in front of ``clk`` and of every data input. We checked this
on run 17 with two more sessions at each corner. With the constraints of the models
(``constraints/views.sdc``) and the derates set to 1.0, the STA gave the model's setup or hold value
plus the clock uncertainty, to the picosecond, at every compared input, and the latest arrival
within 0.025 ns of the model at every compared output. The chip must therefore apply its own
uncertainty and derate to the models, as it does to any cell.

The fast output rows differ mainly because each output has a single arc, taken from its latest path,
so the fast model also stands for the earliest path. Over all 182 outputs of run 20, the block's STA
at the fast corner gives an earliest arrival 0.019 to 0.085 ns below the model's arc, the most on
``point_valid`` (0.021 to 0.098 ns on run 17). A hold check at the chip against the fast model is optimistic by that much, so the
chip should keep 0.1 ns of extra hold margin on the block's outputs, or time them flat with the
block's netlist and SPEF.

The models also leave out the following.

* Extraction does not see the fill, so its coupling is in neither the SPEF nor the models (see Fill
  and density for the bound on it).
* Every setup and hold constraint is a single value, which does not change with the slew of the
  chip's driver. The output arcs are tables over the load only.
* Only the ``func`` mode is modelled. ``scan_en`` and ``test_mode`` are held at 0 there and have no
  arcs, and the ``shift`` mode must be timed with its own SDC view on the netlist and SPEF.
* ``paddr[1:0]`` and ``pprot`` have no arcs, because the block ignores them.
* The SRAM timing inside the models is that of the kit's SRAM Liberty files as given (revision
  1.0.0 for the two 512x32 macros, 1.0.4 for the 512x64), with the fast view at -55 C where the
  cells are at -40 C. There is no typical model, since the flow times the slow and fast corners
  only.

Fill and density
================

The block carries its own fill, because its abstract obstructs Metal1 to TopMetal1 over the whole
outline and the chip's fill cannot enter it. The fill stage runs after the last routing change. It
replaces the 0.96 um filler cells with wider ones where they fit (``sg13g2_fill_8`` and
``sg13g2_fill_4`` hold more Activ and GatPoly under the same Metal1 rails), and draws metal fill into
the database with OpenROAD's ``density_fill``. Metal1 to Metal5 get squares and bars of 1 to 5 um
at 0.42 um from any other shape, and TopMetal1 gets 5 to 10 um shapes at 3 um, within the kit's
fill rules. Every fill shape within 1 um of an SRAM is removed again, and TopMetal2 is left to the
chip. The GDS stream then adds the kit's Activ and GatPoly fill outside the standard cells, 1.5 um
clear of each. The fill is therefore in the database, the DEF and the GDS alike, and LVS and the
router's checks see it.

.. list-table:: Density of run 21's GDS, in percent
   :header-rows: 1
   :widths: 16 22 14 16 16

   * - layer
     - kit's limits, global / window
     - global
     - thinnest window
     - densest window
   * - Activ
     - 35 to 55 / 25 to 65
     - 36.75
     - 34.89
     - 39.02
   * - GatPoly
     - at least 15
     - 22.36
     - 21.05
     - 25.03
   * - Metal1
     - 35 to 60 / 25 to 75
     - 44.97
     - 43.29
     - 48.04
   * - Metal2
     - 35 to 60 / 25 to 75
     - 36.30
     - 31.12
     - 39.82
   * - Metal3
     - 35 to 60 / 25 to 75
     - 37.77
     - 31.13
     - 40.75
   * - Metal4
     - 35 to 60 / 25 to 75
     - 45.24
     - 34.40
     - 51.80
   * - Metal5
     - 35 to 60 / 25 to 75
     - 43.29
     - 30.15
     - 56.12
   * - TopMetal1
     - 25 to 70
     - 40.61
     - 27.84
     - 53.42
   * - TopMetal2
     - 25 to 70
     - 0
     - 0
     - 0

Before the block had its own fill, run 20's layout with the kit's fill stood at 34.89% Activ, 31.28%
Metal1 and 19.18 to 23.51% on Metal2 to Metal5, with windows down to 10.81% on Metal2 (run record
21).

The windows are 800 x 800 um on a 100 um grid from the block's lower left corner
(``scripts/density_report.py``), a finer grid than the kit's deck, which steps by 400 um. Every
density rule of the kit passes on the block alone except TM2.c, the global TopMetal2 minimum, which
stands in the pending list because TopMetal2 belongs to the chip.

The chip must still do two things. It must bring TopMetal2 over the block to the kit's 25%. Its
straps there (10 um in every 50 um) give 20%, so its TopMetal2 fill must also cover the block.
And the windows that straddle the block's edge hold part of the block and part of the chip, so the
chip's part must keep them within the window limits. The block's own thinnest windows are listed
above.

The fill is not extracted. OpenRCX, in the flow and in the sign-off, leaves fill shapes out, so the
SPEF views and the models are those of the layout without fill. Drawn as grounded metal, which
overstates the coupling of floating fill, the fill
added 11.5% to the net capacitance of run 21 (95th percentile of nets 30%). The sign-off's own
timing of a copy of the final database with the fill drawn so gave +0.070 ns of setup at slow and
+0.031 ns of hold at fast, against +0.153 and +0.030 ns without it, so both stay met. The ECO rounds time a trial
fill drawn that way beside the plain extraction, so the repairs cover it path by path.

Spare gates
===========

The block carries 100 groups of spare gates for metal-only ECOs, one in each 170 um square of the
core whose rows are at least 15% full of cells, each with an inverter, a buffer, NAND2, NOR2, NAND3, AOI21, OAI21, AOI22, a
2:1 mux and an XOR2, their inputs tied low through three tie cells and their outputs open. They add
12,338 um2. ``reports/spare_cells.txt`` of the build lists every spare with its master, location,
orientation and tie nets, and the specification (Spare gates) describes how an ECO takes one.
There are no spare flops, since every flop must sit on a scan chain.

Test
====

Every flop is a scan flop on one of 17 chains, 16 on ``clk`` and one on ``pclk``. The chip connects
``scan_in``, ``scan_out``, ``scan_en`` and ``test_mode`` to its own test logic. In run 20 the scan
shift simulation (``scripts/scan_shift.sh``) chained all 12,043 scan flops and shifted a pattern
through every chain.

.. list-table:: Scan chains of run 20
   :header-rows: 1
   :widths: 20 20 60

   * - chains
     - clock
     - flops per chain
   * - 0 to 15
     - ``clk``
     - 747 (chains 0, 5 and 10 have 746)
   * - 16
     - ``pclk``
     - 94

Shift runs at 25 MHz on both clocks with ``test_mode`` and ``scan_en`` at 1, and capture with
``test_mode`` at 1 and ``scan_en`` at 0. ``scan_en`` enables every clock gate and holds every SRAM
memory enable low, so a shift cannot write a table. One load of the longest chain takes 747 cycles
of 40 ns, 29.88 us.

The SRAM BIST ports of all six macros are brought to pins on ``clk`` and run at speed. A memory BIST
controller must keep to the sequencing of the interface specification (SRAM BIST). The core is held
in reset while ``bist_en`` is high, so the streams stop and the modules and points in flight are
lost. Operations sampled at the first three edges that see ``bist_en`` high, and from the first edge
that sees it low, are ignored, and a read gives its word on ``bist_dout`` three edges after it is
sampled. The block keeps the guard cycles that the SRAM datasheets require, so ``bist_en`` can
change at any time, but the controller must raise it only with ``rst_n`` high and no APB access in
progress. After a BIST session the tables hold test patterns, and software must reload them before
it sets ENABLE.
