=============================
Gunnlod-SPB integration notes
=============================

Gunnlod-SPB is a flat hard macro in IHP SG13G2, and the chip carries four instances, one per group
of 512 double-sided modules. Each instance takes its clusters from the deserializer on the west
edge, sends space points to the trigger formatter on the east edge, and has its APB, BIST and scan
pins on the south edge. The block is a 3:2 rectangle whose size is fixed at RTL freeze from the
first synthesis. At run 03 (the floorplan of the first synthesis at ``LANES`` = 8) the die is 2,316.48 x 1,546.02 um;
the outline is not frozen yet.

Hand-off views
==============

The Makefile builds every view from the final routed database.

.. list-table:: Views
   :header-rows: 1
   :widths: 24 76

   * - view
     - contents
   * - GDS
     - complete layout with the kit's standard cells and SRAMs merged in, fill included
   * - abstract LEF
     - outline, signal pins, the TopMetal1 supply straps as ``VDD`` and ``VSS`` pins, and
       obstructions on Metal1 to TopMetal1 over the whole block
   * - Liberty, slow
     - timing model at 1.08 V and 125 C, with the clock insertion delay in the port arcs
   * - Liberty, fast
     - timing model at 1.32 V, with the cells at -40 C and the SRAMs at -55 C, the nearest corner
       for which the kit ships SRAM models
   * - netlist
     - Verilog after scan stitching and any ECO, with the scan ports connected
   * - SPEF
     - parasitics extracted from the final layout, at maximum and minimum RC
   * - SDC
     - the constraints of the ``func`` and ``shift`` modes used for sign-off

The views are released after a sign-off run. The README says whether that run passed and lists
what is still open.

Supply
======

The block's supply pins are its TopMetal1 straps, ``VDD`` and ``VSS``, which run north to south
across the whole block. Nothing of the block is drawn on TopMetal2. The chip feeds the block by
crossing these straps with TopMetal2 straps running east to west:

* every TopMetal2 strap is 10 um wide,
* ``VDD`` and ``VSS`` straps alternate, 50 um apart, so each net has one strap every 100 um,
* a TopVia2 array joins every crossing of a TopMetal2 strap with a TopMetal1 strap of the same net.

The block's own IR analysis feeds each net at these crossings. Its limit of 3% per rail covers the
drop from the crossings to the cells. The chip's drop from its pads to the crossings adds to it, so
the chip must keep that drop within its own share of the chip's budget.

Chip signals may cross the block only on TopMetal2, between the supply straps.

Clocks
======

``clk`` enters at the middle of the south edge. The same clock drives the deserializer and the
formatter.
The insertion delay from the ``clk`` pin to the block's sinks is at most 2.7 ns, with at most
0.6 ns of skew, at every corner. The chip balances its clock to the neighbours against the block's
pin plus this delay. The measured insertion delay at each corner comes from the clock tree run and
is given with the hand-off views. The Liberty models include it, so chip-level timing sees it.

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
lengths come from the scan stitching run and are given with the hand-off views.
