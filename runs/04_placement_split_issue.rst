Run 04: placement after the pair-issue split
============================================

``make place`` on commit 4ea939b: result register after the pass stage, the earlier pruner credit,
the pair issue split into pair, difference and product registers, ``LANES`` = 8. Synthesis gave
38,734 logic cells (37,933 in run 03), and the floorplan was sized again from it: 1,063,320 um2 of
cells after scan replacement and 831,327 um2 of SRAM at 53.0% give a core of 2322.72 x 1538.46 um
in a die of 2342.88 x 1561.14 um.

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - hold TNS (ns)
   * - slow
     - -0.010
     - -0.015
     - -0.571
     - -71.889
   * - fast
     - 2.947
     - 0
     - -0.234
     - -28.017

Clocks are ideal and wiring estimated; 56,949 cells after placement, 54.8% utilization. The picture
is ``runs/img/placement_run04.png``.

The pair-issue path of run 03 is gone. The two failing endpoints are now inside the pruner's pass
stage, from the pass counter through one pass to the result register:

.. code-block:: text

   u_pruner.passes_left[0]_reg -> u_pruner.final_matrix[149]_reg   -0.010 (VIOLATED)
   u_pruner.passes_left[0]_reg -> u_pruner.final_rows[9]_reg       -0.005 (VIOLATED)

The pass counter selects whether the stage works on its own matrix or on the one arriving from the
queue, and that select sits ahead of the whole pass. Taking the first pass on the way in only from
the queue stage (and the later passes only from the stage's own register) would move the select
behind the pass; it is not done yet. Both corners are within the 0.42 ns allowed before the clock
tree. Hold is repaired after the tree.
