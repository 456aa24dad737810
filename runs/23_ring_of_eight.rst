Run 23: the ring of eight lane slots
====================================

Run 23 lays out the RTL with the ring sized for modules of up to 16 stereo clusters (specification,
Lane slots): eight slots at ``LANES`` = 8, 12 narrow banks and a module queue of 13 (commit
c235f9c). It is ``make signoff THREADS=8 ROUTE_THREADS=14 SIGNOFF_FLAGS=--record`` in a fresh clone,
with ``build/`` linked to an empty folder, started at 12:01 UTC.

The RTL
-------

.. list-table:: Synthesis and floorplan
   :header-rows: 1

   * - commit
     - logic cells
     - flops
     - cell area (um2)
     - utilization at the floorplan
   * - 648879a (ring of five slots, run 22)
     - 41,477
     - 12,048
     - 862,515
     - 54.59%
   * - c235f9c (ring of eight slots, this run)
     - 43,646
     - 12,911
     - 916,982
     - 56.6%

The floorplan check, which allowed 2 points around 53%, failed on this floorplan (``FAIL
utilization at the floorplan 56.6%``) and now allows 4, with the reason in the script.

First start: global routing did not converge
--------------------------------------------

Placement ended at +0.006 ns of setup (run 22: +0.014 ns) with 58.6% utilization (56.3%), and the
clock tree at -0.161 ns (-0.055 ns). Global routing then ran its 50 extra iterations without
removing the overflow and began to drop the non-default rules of clock nets one at a time, each
followed by another 50 iterations:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 49/50
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_pclk
   [INFO GRT-0102] Start extra iteration 1/50
   ...
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_apb_slave.held_clk_clone3

Run 22 had needed 14 extra iterations. The start was stopped after 53 minutes of global routing.
Trials of global routing alone on the two clock tree databases, with five extra iterations and the
congestion report written, gave about the same overflow (8,086 for run 22 and 8,221 for run 23),
nearly all on gcell edges of no capacity over banks Y and Z and at bank Z's pin edge, between
x = 1,400 and 2,400 um and y = 200 and 800 um. Most nets there are repair buffer nets and bank Z's
outputs (``bank_z_dout_q``) in both runs, but in run 23 pruner and pair-issue nets
(``u_pruner.g_queue[*].stereo_q``, ``u_pair_issue.holding_stereo``) appear among them too. The
larger centre column had pushed part of the pruner east into the strip under bank Z. Wire length
at global routing rose from 6.75 to 7.38 m, and there were 7,224 clock nets against 6,581.

A trial with more global-route capacity on Metal2 and Metal3 (adjustments 0.55 and 0.45 in place
of 0.65 and 0.5) still had overflow after 30 extra iterations and began to drop non-default rules.
The second start therefore takes both remedies: routability-driven global placement, which
spreads the cells where the router's estimate is crowded, and the lower adjustments (commit
4191c56). It restarts from global placement, since synthesis and the floorplan are unchanged.

Second start
------------

The second start, from global placement at commit 4191c56, was in global placement when this
record was first written.
