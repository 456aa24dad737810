=============================
Gunnlod-SPB integration notes
=============================

Gunnlod-SPB is a flat hard macro in IHP SG13G2, and the chip carries four instances, one per group
of 512 double-sided modules. Each instance takes its clusters from the deserializer on the west
edge, sends space points to the trigger formatter on the east edge, and has its APB, BIST and scan
pins on the south edge. The block is a 3:2 rectangle whose size is fixed at RTL freeze from the
synthesis. The outline was fixed at RTL freeze (run 07): the die is 2,343.36 x 1,561.14 um around a
core of 2,323.20 x 1,538.46 um.

Hand-off views
==============

Every view is written from the final routed database. ``make final`` writes the GDS to
``build/flow/6_final.gds``, the same layout with the kit's fill to ``build/flow/6_filled.gds``, and
the netlist to ``build/flow/6_final.v``, and ``make views`` writes the other views into a views
folder of the build area. The GDS view is the filled one.

.. list-table:: Views
   :header-rows: 1
   :widths: 24 76

   * - view
     - contents
   * - GDS
     - complete layout with the kit's standard cells and SRAMs merged in, filler cells included,
       and the kit's fill shapes in the top cell (Activ and GatPoly clear of every cell, Metal1 to
       Metal4 clear of the SRAMs, Metal5 and TopMetal1 over the whole block, none on TopMetal2)
   * - netlist
     - Verilog after scan stitching and any ECO, with the scan ports connected
   * - abstract LEF
     - outline, signal pins, the TopMetal1 supply straps as ``VDD`` and ``VSS`` pins, and
       obstructions on Metal1 to TopMetal1 over the whole block
   * - Liberty, slow
     - timing model at 1.08 V and 125 C, with the clock insertion delay in the port arcs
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
corners loaded every model gets the slow corner's clock-to-output. The inputs of the models carry
no driving cell, since the chip times its own drivers. ``VDD`` and ``VSS`` are supply pins, and the
area is that of the die. The committed constraints find their clock reference in the tool (see
Clocks), so the SDC views are written with that reference pin filled in, which is what other tools
read.

The models have one arc for each output, taken from its latest path, and they carry the 5% early
and late derates of the block's constraints. A hold check at the chip against the fast model is
therefore optimistic by the spread between the earliest and latest paths to an output, so the chip
should keep that much extra hold margin on the block's outputs, or time them flat with the block's
netlist and SPEF.

The views are released after a sign-off run. The README says whether that run passed and lists
what is still open.

Supply
======

The block's supply pins are its TopMetal1 straps, ``VDD`` and ``VSS``, which run north to south
across the whole block. Their width and pitch are in the specification (Power grid), and the
abstract LEF gives them as pins. Nothing of the block is drawn on TopMetal2. The chip feeds the
block by crossing these straps with TopMetal2 straps running east to west:

* every TopMetal2 strap is 10 um wide,
* ``VDD`` and ``VSS`` straps alternate, 50 um apart, so each net has one strap every 100 um,
* a TopVia2 array joins every crossing of a TopMetal2 strap with a TopMetal1 strap of the same net.

The block's own IR analysis assumes this pattern and feeds each net at these crossings, one feed
point at every crossing of two straps of the same net. The block's place in the chip is not fixed,
so the pattern is centred on the die, with a ``VDD`` strap first from the south. If the chip's
straps fall elsewhere, the feed points move and the analysis must be repeated with them. The limit
of 3% per rail covers the drop from the crossings to the cells. The chip's drop from its pads to
the crossings adds to it, so the chip must keep that drop within its own share of the chip's
budget.

Chip signals may cross the block only on TopMetal2, between the supply straps.

Clocks
======

``clk`` enters at the middle of the south edge. The same clock drives the deserializer and the
formatter.
The insertion delay from the ``clk`` pin to the block's sinks is at most 2.7 ns, with at most
0.6 ns of skew, at every corner. The chip balances its clock to the neighbours against the block's
pin plus this delay. ``scripts/clock_report.tcl`` measures the insertion delay and the skew over
every ``clk`` sink, SRAM clock pins included, at the slow, typical and fast corners on the routed design
with extracted parasitics, and the measured figures are given in the runs table. The Liberty models
include the delay, so chip-level timing sees it. The block's own port budgets count from the mean
arrival of ``clk`` at its registers (specification, Clock tree).

``pclk`` is asynchronous to ``clk`` and needs no balancing. In the ``shift`` mode both clocks run at
25 MHz.

Resets
======

* ``rst_n`` must be held low for at least 4 ``clk`` cycles with ``clk`` running. It is synchronized
  inside, so its edges need no timing relation to ``clk``, and the reset takes effect on the third
  ``clk`` edge that sees it.
* ``presetn`` clears the APB side as soon as it falls and is released through a synchronizer. It
  should be held low for at least 2 ``pclk`` cycles.
* Either reset may be applied alone. What each does is in the interface specification (Resets).

In functional operation ``test_mode``, ``scan_en`` and ``bist_en`` must be held at 0.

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

Test
====

The chip connects the 17 scan chains (16 on ``clk``, one on ``pclk``) and the BIST port to its own
test logic. A memory BIST controller must keep to the sequencing rules of the interface
specification (SRAM BIST), and software reloads the tables after every BIST session. The chain
lengths and the time of one load are given in the specification (Scan and test).
