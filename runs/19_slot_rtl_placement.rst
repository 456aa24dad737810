Run 19: the RTL with pruner slots through placement, the clock tree and global routing
======================================================================================

Run 19 is the first layout of the RTL with pruner slots and narrow lane banks (commit dc6a4d3),
with the flow of run 18 (commit 54bdeb5). It was built from an empty build folder by ``make`` at four
threads (``THREADS=4``), beside other jobs, to see whether the larger netlist still places and
times on the fixed outline before a clean ``make signoff`` is started. It decides that the clean
run can go ahead: no overflow and setup within 0.01 ns at global routing. It is not a sign-off run.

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
   * - setup WNS / TNS at slow after global routing (ns)
     - -0.027 (run 17), -0.045 / -0.056 (run 18)
     - -0.009 / -0.009
   * - hold WNS at fast after global routing (ns)
     - 0.050 (run 17), 0.032 (run 18)
     - 0.059
   * - global routing overflow
     - 0
     - 0

Placement added 484 port buffers, 210 buffers on nets shared by several SRAMs and 127 SRAM output
buffers, and the clock tree stage split 215 clock gates into 1,069 more. Runs 17 and 18 had
-0.016 ns after the clock tree on the old netlist, so the new logic costs about 0.12 ns there, on
two endpoints. Global routing then repaired setup to -0.009 ns and left hold at 0.059 ns, with no
overflow and no antenna violation after five rounds of antenna repair (140, 85, 11, 5 and 0 found).
Metal2 and Metal3 are 58% and 60% used. Its repair did not reach the 0.05 ns setup margin on one
endpoint, as in run 18.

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
   * - global routing with repair and antennas
     - 2,772

Not run or not checked
----------------------

Detailed routing was started on this database at eight threads and had not finished when this
record was written. The ECO stage, the final database and sign-off were not run on this netlist.
The failing endpoints after the clock tree and global routing were not read, and the congestion map
and the layout picture were not looked at.
