Run 03: placement at LANES = 8 with the single pass stage
=========================================================

``make place ci-early`` on the RTL of run 01's fix (``LANES`` = 8, one reused pass stage). The
floorplan is sized from this synthesis: 1,020,511 um2 of cells after scan replacement plus
831,327 um2 of SRAM at 53% gives a core of 2296.32 x 1523.34 um (3:2) in a die of
2316.48 x 1546.02 um.

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - hold TNS (ns)
   * - slow
     - -0.004
     - -0.004
     - -0.611
     - -78.619
   * - fast
     - 3.216
     - 0
     - -0.249
     - -31.645

Clocks are ideal and the wiring is estimated. After placement there are 55,626 cells (repair buffers
and one tie cell for each flop without reset included), 1,084,349 um2 of cell area and 54.8%
utilization. The picture is ``runs/img/placement_run03.png``. The hold misses are SRAM input pins
and are repaired after the clock tree.

The one failing endpoint is still the pair issue:

.. code-block:: text

   Startpoint: u_pair_issue.holding_rows[0]_reg
   Endpoint: u_pair_issue.pair_difference[9]_reg
     3.570 v _28139_/Y (sg13g2_nand4_1)          priority pick over the rows
     4.812 v fanout33261/X (sg13g2_buf_4)        select of Ca and Cs
     7.706 ^ u_pair_issue.pair_difference[9]_reg/D   13-bit subtraction
                                    -0.004   slack (VIOLATED)

The cause is one cycle for three steps. The fix registers the selected centroids ahead of the
subtraction. The early sign-off on the globally placed database passed lock, sdc, constrained and
exceptions in both modes (SIGNOFF PARTIAL, which is its best verdict).
