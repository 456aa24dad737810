Run 05: clock tree trials on the run 04 placement
=================================================

The clock tree was built several ways on the placed database of run 04, each time stopping after the
tree, and measured with ``scripts/clock_report.tcl`` at each corner with one corner loaded. Wiring
is estimated from placement, so these figures only rank the trials. Sinks are the clock pins of
every register and SRAM port on ``clk`` (11,495 with the gate clones).

A hand-placed trunk came first: three ``sg13g2_buf_16`` from the ``clk`` pin north up the centre
column to the core's centre, then the tree builder. It skips every net that a buffer already
drives, so the trunk's tap net, with 1,087 sinks, got no tree at all:

.. code-block:: text

   [WARNING CTS-0105] Net "clk_trunk_032112" already has clock buffer clk_trunk_232114. Skipping...

Naming the tap net and every gated net with ``-clk_nets`` builds each tree, but the builder cannot
find escaped names (``CTS-0056``) until the gated nets lose their brackets, and it then balances no
gated branch against the others: 4.304 ns of insertion and 3.360 ns of skew at the slow corner.

Without the trunk the builder starts at the pin and its root segment runs north to the centre of the
sinks, which is the planned trunk drawn by the tool. Its first tree missed both budgets by far. Each
clock gate is a cell of drive 1 (``sg13g2_slgcp_1``), and some gates clock registers all over the
die: each pruner queue stage gates 655 registers spread over 1,200 x 1,430 um. The tree behind one
such gate was seven levels deep, and the gate's own output slew reached 0.51 ns.

The fix is ``scripts/clone_clock_gates.tcl``, which splits each gate's registers by location into
groups of at most 32 within 150 um and gives every group its own copy of the gate (188 gates gained
1,115 copies). The buffer distance then set the depth of the main tree:

.. list-table::
   :header-rows: 1

   * - trial
     - slow insertion (ns)
     - slow skew (ns)
     - fast insertion (ns)
     - fast skew (ns)
   * - hand trunk, tree on the tap net only
     - 5.669
     - 4.728
     - -
     - -
   * - hand trunk, ``-clk_nets``
     - 4.304
     - 3.360
     - 2.919
     - 2.399
   * - builder's trunk, clones, buffers 100 um apart
     - 3.225
     - 0.914
     - -
     - -
   * - same, 200 um
     - 2.866
     - 0.488
     - 1.484
     - 0.347
   * - same, 300 um
     - 2.642
     - 0.487
     - 1.397
     - 0.350
   * - same, 400 um
     - 2.578
     - 0.551
     - 1.358
     - 0.361

The first row is ``report_clock_latency`` with both corners loaded; the others come from the script.
The flow keeps the builder's trunk, the clones and 400 um. About 1 ns of the slow insertion is a
chain of delay buffers that the builder puts at the root of the ungated registers to match the gated
branches, so the margin to 2.7 ns is thin and has to be read again on extracted parasitics.
