Run 06: first route, lost at antenna repair
===========================================

The first run through the clock tree and routing, with the gate clones and shared tie cells of
commit c99854e. Its netlist came from a working copy in which three RTL files carried an early form
of the assertion guards of commit 9bce837, so the run is not reproducible from any commit. It
decided three things, and the figures below are for the record only.

Shared ties cut the placed design from 56,949 to 48,846 cells (10,932 ties became 2,392), and the
placed slack went from -0.010 ns to +0.064 ns at the slow corner. The clock stage cloned 191 gates
into 1,114 more and gave, on estimated wiring:

.. code-block:: text

   corner slow  insertion delay 2.503 ns  skew 0.567 ns  budgets met
   corner fast  insertion delay 1.414 ns  skew 0.494 ns  budgets met

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup WNS (ns)
     - slow hold WNS (ns)
     - fast hold WNS (ns)
     - overflow
     - time (s)
   * - clock tree and repair
     - -0.020
     - 0.199
     - 0.079
     - -
     - 281
   * - global route and repair
     - -0.016
     - 0.116
     - 0.031
     - 0
     - 1,017

Global routing used 54% of Metal2, 55% of Metal3 and 25 to 26% of Metal4 and Metal5, with no
overflow. Detailed routing converged in seven passes (21,140, 2,912, 2,174, 27, 1, 1 and 0
markers), with 5,169,645 um of wire and 451,399 vias, in 2,971 s on 8 threads.

Then 35 nets were over the antenna ratio, although global routing had repaired every one it saw
(margin 15%). The repair could place no diode between the fillers, and the stage stopped:

.. code-block:: text

   [INFO ANT-0002] Found 35 net violations.
   [ERROR DPL-0036] Detailed placement failed.

The database was written only after the repair, so the routed design was lost. The stage now
writes ``6_2_route_first.odb`` before the repair, and each repair round takes the fillers out and
puts them back.
