Run 01: first synthesis and the lane count
==========================================

The first full synthesis (``make synth``, flat Yosys with the slow-corner Liberty) was run on the
complete RTL with ``LANES`` overridden to 8, 12 and 16 in separate build folders. Logic cells leave out
buffers, ties and the SRAMs.

.. list-table::
   :header-rows: 1

   * - LANES
     - logic cells
     - flops
   * - 8
     - 47,636
     - 10,323
   * - 12
     - 48,152
     - 10,368
   * - 16
     - 49,227
     - 10,397

A lane costs only about 130 to 200 cells, so the lane count moves the total by 3%. The size came from
the flops (about 10,400 where the plan assumed 7,900) and from the ghost pruner. A synthesis of the
back end alone gave 21,969 cells for the pruner, of which each of the four pass stages took 4,000 to
6,000.

Fix. A module never needs more passes than it has rows with candidates, since a pass that accepts
nothing leaves the matrix as it was and every productive pass removes at least one row. One pass stage
used up to min(rows, 4) times, behind four queue stages, therefore gives the same pairs. The
comparator spends at least one cycle per row, so the pass stage keeps up with it. With that pruner:

.. list-table::
   :header-rows: 1

   * - LANES
     - logic cells
   * - 8
     - 37,933
   * - 16
     - 38,843

``LANES`` is set to 8, the value nearest to the planned 32,000 cells. The count is 1.19 times the plan,
within the sign-off bar of 1.5 times the locked 64,000. The bench cases were regenerated for eight lanes
(``python3 model/gen_cases.py --lanes 8``).

What failed afterwards: the bench run ``test=pruner`` measured the alternating 8 x 8 / 1 x 1 case at
74.94 points per 100 cycles (bar 98). The single pass stage waited for the pair issue's holding
register before starting the next module. That is run 04.
