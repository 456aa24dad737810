Run 02: first placement at the real clock
=========================================

The first complete floorplan, grid and placement of the full design (``LANES`` = 16, four pass stages),
timed at both corners with ideal clocks, scan flops, clock gates, 5% derates and the specification's
uncertainties.

.. code-block:: text

   slow  setup wns -1.626 tns -9.512 hold wns -0.596 tns -61.478
   fast  setup wns 3.063 tns 0.000 hold wns -0.243 tns -24.862
   u_pair_issue.pair_difference[11]_reg/D (sg13g2_sdfrbpq_1)    7.72    9.35   -1.63 (VIOLATED)

Only a handful of endpoints missed, all in the pair issue: a priority pick over the 16 rows, a 16:1
multiplexer of the centroids and the 13-bit subtraction Cs - Ca in one cycle. Placement also showed
that ``improve_placement`` (wire length only) undid the setup repair, and that routability-driven global
placement doubled the run time and gave a worse slack with no global-route overflow either way; both
were taken out of the flow.

After the repair settings were corrected, the same RTL placed at setup WNS -0.034 ns (TNS -0.034) at
the slow corner, within the 0.42 ns allowed for this stage, with hold at -0.616 ns before the clock
tree (SRAM input pins, repaired after the tree). The remaining worst path is the same pair-issue path,
and the RTL splits it (run 04).

Not checked here: clock tree, routing, extraction and IR drop.
