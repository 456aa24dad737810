Run 19: the RTL with pruner slots through placement and the clock tree
=======================================================================

Run 19 is the first layout of the RTL with pruner slots and narrow lane banks (commit dc6a4d3),
with the flow of run 18 (commit 54bdeb5). It was built from an empty build folder by ``make`` at four
threads (``THREADS=4``), beside other jobs, to see whether the larger netlist still places and
times on the fixed outline before a clean ``make signoff`` is started. It decides that the clean
run can go ahead. It is not a sign-off run.

Size
----

The change adds 2,425 logic cells and 345 flops at synthesis. The floorplan check
(``scripts/check_floorplan.tcl``) passes with 54.5% at the floorplan, inside its 53% plus 1.5
points, and reports 57.9% placed.

.. list-table:: Placement, run 17 against run 19
   :header-rows: 1

   * - figure
     - run 17 (RTL before the slots, flow of run 17)
     - run 19
   * - logic cells at synthesis
     - 38,932
     - 41,363
   * - cells after detailed placement
     - 51,611
     - 55,822
   * - cell area after detailed placement (um2, without SRAMs)
     - 1,111,685
     - 1,174,200
   * - utilization after detailed placement
     - 54.4%
     - 56.1%
   * - setup WNS at slow after placement (ns)
     - -0.011
     - +0.010
   * - setup WNS / TNS at slow after the clock tree (ns)
     - -0.016 / -0.048
     - -0.134 / -0.141
   * - hold WNS at fast after the clock tree (ns)
     - 0.079
     - 0.078

Placement added 484 port buffers, 210 buffers on nets shared by several SRAMs and 127 SRAM output
buffers, and the clock tree stage split 215 clock gates into 1,069 more. Runs 17 and 18 had
-0.016 ns after the clock tree on the old netlist, so the new logic costs about 0.12 ns there, on
two endpoints. Global routing repairs setup to a 0.05 ns margin, and whether it reaches that on this
netlist was not known when this record was written.

Times
-----

.. list-table:: Stage times at four threads
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis
     - 90
   * - floorplan and power grid
     - 59
   * - global placement
     - 775
   * - detailed placement
     - 188
   * - clock tree
     - 500

Not run or not checked
----------------------

Global routing was still running when this record was written, and detailed routing, the ECO
stage, the final database and sign-off were not run on this netlist. The two failing endpoints after
the clock tree were not read, and the congestion map and the layout picture were not looked at.
