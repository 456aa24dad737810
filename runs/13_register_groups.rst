Run 13: free registers in groups and delay chains cut back, to global route
===========================================================================

Commit 98542cc's clock tree stage on run 10's placement (commit 9385d3e's synthesis), taken through
the clock tree and global routing in a build folder of its own at three threads. It was not routed
in detail. The aim was the slow corner's clock budgets, which every routed run with this netlist
missed (run 10 final extraction: 2.954 ns insertion, 0.754 ns skew, against 2.7 and 0.6).

We traced every clk sink of run 10's clock tree database back to the port. Two things set the slow
insertion delay. The tree builder balances its branches with chains of delay buffers, which it
sizes on fast-corner arrivals. At the fast corner a chain buffer adds about as much as the wire
difference that it makes up, and at the slow corner it adds 0.11 ns for 0.035 ns of difference.
The sinks behind no chain arrived by 2.15 ns at slow, and the chains took the latest to 2.72 ns.
The second cause is the 830 registers on ``clk`` without a clock gate. The builder gave them a tree
of their own (``clk_regs``) over the whole die, whose leaves hang on branch buffers 800 to 1,188 um
away, which spread from 2.100 to 2.722 ns alone, and which a chain of ten buffers joined to the
root. Neither ``-delay_buffer_derate 0.45`` nor ``-clustering_unbalance_ratio 0.9`` changed this.

The fix has two parts. ``scripts/clone_clock_gates.tcl`` now also splits the free registers into
location groups with the clones' limits (32 sinks, 150 um), each behind one ``sg13g2_buf_2`` at its
centre, so that each group becomes a node of the one tree like a gated branch. After the tree is
built, ``flow/5_cts.tcl`` cuts each delay chain back from its end on slow-corner arrivals, towards
the median arrival of the sinks behind no chain. Setup is repaired there with a 0.02 ns margin,
since the first run of the stage lost 8 ps on a pruner gate's enable in legalization.

.. code-block:: text

   clone_clock_gates: 830 free registers on clk in 85 groups, 25 lone ones joined to others
   delay chains: 188, 86 buffers removed, target 2.044 ns from 1582 sinks behind none
   slow  setup wns 0.013 tns 0.000 hold wns 0.124 tns 0.000
   fast  setup wns 2.751 tns 0.000 hold wns 0.077 tns 0.000

``scripts/clock_report.tcl`` on the global-route database, with wires estimated from placement:

.. list-table::
   :header-rows: 1

   * - corner
     - run 10 insertion / skew (ns)
     - run 13 insertion / skew (ns)
     - run 13 SRAM clock pins (ns)
   * - slow
     - 2.722 / 0.691 (missed)
     - 2.198 / 0.326
     - 2.019 to 2.095
   * - typical
     - 1.898 / 0.527
     - 1.581 / 0.303
     - 1.411 to 1.479
   * - fast
     - 1.444 / 0.465
     - 1.223 / 0.291
     - 1.051 to 1.141

Global routing had no overflow (1,592 s at three threads). Slow setup improved and its total got
worse:

.. code-block:: text

   run 10  slow  setup wns -0.367 tns -1.184 hold wns 0.106   fast hold wns 0.035
   run 13  slow  setup wns -0.186 tns -1.708 hold wns 0.119   fast hold wns 0.050

The failing paths at global route end on the enables of the pruner's gate clones
(``u_pair_issue.holding_first[0]_reg`` to a ``u_pruner.g_queue[3]`` gate), whose capture clock
arrives about 0.7 ns before the launching register's. The number of failing endpoints was not
counted. The clock-pin slew behind the new group buffers was not checked against the 150 ps limit,
and the ECO's clock balance was not tried on this tree. The chain cutting finds the builder's delay
buffers by their ``delaybuf_`` names.

A study of the global-route estimate on run 10's databases, with scripts that are not part of the
flow, found the estimate blind to the misses that detailed routing showed. A least-squares fit of
extracted capacitance against routed length on nets over 150 um gives Metal5 0.198 fF/um, where
the flow's estimate uses 0.086, and Metal2 to Metal4 close to the values in use. With Metal5
corrected and the corners' capacitance scaling applied, run 10's global routes read -2.664 ns at
slow instead of -0.367. About 80% of the nets still over a limit after buffering by length cross a
back-to-back SRAM pair (bank Y and bank Z, or overlap and stereo), mostly BIST buses that one buffer
drives into both macros and the read-back multiplexer. No margin at global route mends those, so
their fix belongs at placement. None of this is in the flow yet.
