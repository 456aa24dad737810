Run 08: register arrays mapped by word, stopped after the first detailed route
============================================================================

``make final`` from commit 83b841b, on the frozen RTL. The change against run 07 was in synthesis:
unpacked register arrays are mapped to flops word by word before the generic pass.

The rtl check of run 07 had failed on 5,513 registers. Yosys reads an array such as
``logic [3:0] load_stage_index [3]`` as a memory, and mapping it late merges the words into one
wide flop named after word 0, so the netlist had ``load_stage_index[0][11]`` where the RTL has
``load_stage_index[2][3]``. Every register fed by a misnamed one was then unmatched in turn. With
``memory_map`` right after ``proc`` the words keep their names. On a trial floorplan netlist of
this synthesis the check fell to three registers:

.. code-block:: text

   OPEN  rtl   5 of 6 items passed
         fail registers: 3 of 11792 registers' next states differ from the RTL:
              u_rotation.g_axis[0].u_multiplier_u.product[31], ..g_axis[1].., ..g_axis[2]..
         note: 21 registers of the RTL have no partner: u_rotation.g_axis[1].u_multiplier_u.sum_q[31], ...

The netlist had no ``sum_q[31]`` flop in any of the three u multipliers, and the synthesis log
showed three single-bit flops set to a constant after the fine step's techmap:

.. code-block:: text

   Setting constant 1-bit at position 0 on $auto$ff.cc:337:slice$7342 ($_DFF_P_) from module gunnlod_spb.

So the top sum bit is 1 for every operand, and synthesis replaced the flop by its constant. That
holds only after the first operand is loaded, so from an arbitrary start state the product bit
differs. A ``[[retimed]]`` entry does not serve here, because
the random runs never load the multipliers ("nothing behind [[retimed]] changed in the random
cycles"). Running the last opt of the fine step with ``-keepdc`` keeps the three flops, and the rtl
check then passed on a trial floorplan netlist (commit 9385d3e).

Run 08 itself went on with the first fix only:

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup WNS (ns)
     - slow hold WNS (ns)
     - fast hold WNS (ns)
     - time (s)
   * - placement (ideal clocks)
     - 0.023
     - -0.605
     - -0.248
     - 883
   * - clock tree and repair (198 gates, 1,141 clones)
     - 0.002
     - 0.087
     - 0.080
     - 257
   * - global route and repair, no overflow
     - -0.064
     - 0.124
     - -0.079
     - 1,415

Detailed routing reached zero markers in eight passes (19,942 down to 0, 5,163,201 um of wire),
and 43 nets broke an antenna rule. The run was stopped in the first round of antenna repair: its
floorplan had sized the core again from the netlist, which had 233 more logic cells than run 07's,
and the die came out 0.48 um wider than the outline fixed at RTL freeze (2343.84 x 1561.14 um).
The floorplan now takes the fixed outline, and run 10 starts again from synthesis with both fixes.
