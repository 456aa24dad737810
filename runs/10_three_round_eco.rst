Run 10: both synthesis fixes, the fixed outline and a three-round ECO
=====================================================================

Commit 9385d3e's synthesis (38,932 logic cells, register arrays named by word, the multipliers'
constant top sum bit kept) on the fixed outline, taken through every stage by ``make final``. The
ECO stage was changed while run 10 was in detailed routing, before the stage first ran: it became
two rounds of ``flow/6_3_eco.tcl`` and then a third round, ``flow/6_3_eco_wires.tcl``. The kit's
fill was added to the final GDS (``flow/fill_gds.py``).

Up to detailed routing the run looked like run 07. Detailed routing then lost 2.8 ns at the slow
corner, on the control unit's register read multiplexer:

.. code-block:: text

   global route  slow  setup wns -0.367 tns -1.184 hold wns 0.106 tns 0.000
   routed        slow  setup wns -3.146 tns -39.314 hold wns -0.081 tns -0.431
   routed        fast  setup wns 2.922 tns 0.000 hold wns -0.063 tns -1.514

     1    0.326    4.375    3.608   10.117 v _32115_/Y (sg13g2_nand3_1)

``_32115_`` drives one load 590 um away, and the routed net carries 303 to 326 fF. Global routing
had already timed the same path worst, with 209 fF and 2.823 ns of slew on ``_32115_/Y``, over
that pin's 2.507 ns limit, so the repair after global routing had left this net over its limit
on its own estimate too. The first ECO
round (90 buffers in 246 nets, 85 of them sized up, 87 hold buffers, 1,745 nets rerouted, 5,194 s)
left -0.560 ns. The second (14 buffers, 32 hold buffers, 445 nets, 5,035 s) left -0.573 ns on the
same net:

.. code-block:: text

   eco: setup -0.560 ns, hold -0.033 ns on 6_3_eco_1
   eco: setup -0.573 ns, hold -0.022 ns on 6_3_eco

repair_design found the net over its slew and capacitance limits in both rounds and left it alone,
because it buffers by its own estimate of the wire, on which the net is within limits. A trial on
the first round's database showed that ``-max_wire_length 400`` on every net would add 3,648
buffers in 2,426 nets. The third round buffers only the nets that STA finds over a limit on the
extracted wire, every 200 um at most, with every other net held untouched. It buffered 65 nets
with 208 buffers, reached zero router markers and then repaired 3 antenna nets (4,917 s).

The third round fixed those nets, and the reroute made others long. The final extraction reads
-2.887 ns on five endpoints. The worst path runs through ``_30156_`` (``sg13g2_a22oi_1``), whose
load is 360 um away and whose routed net now carries 295 fF, and a second one through ``_32035_``,
a neighbour of ``_32115_`` in the same multiplexer, 540 um from its load:

.. code-block:: text

   6_final  slow  setup wns -2.887 tns -4.296 hold wns 0.140 tns 0.000
   6_final  fast  setup wns 2.978 tns 0.000 hold wns 0.018 tns 0.000

     2    0.295    3.806    3.804    9.448 ^ _30156_/Y (sg13g2_a22oi_1)
     1    0.142    2.059    3.027   12.474 v _30158_/Y (sg13g2_nand2_1)

Each round buffers what the last extraction showed and reroutes more than it buffered, and the
router then detours other nets through the crowded Metal5 band in the middle of the die (layout
picture). The cause is that the multiplexer's gates lie hundreds of um apart with drives of one,
which placement and global-route repair accept on their estimates. The fix belongs before
detailed routing: buffering by length in the global-route repair, so that no single-drive gate
reaches far, and room on Metal5 in that band. Neither is done.

The clock tree is also worse than run 09's. Balance in the first round added 90 buffers on 25
branches, and the final extraction gives:

.. code-block:: text

   insertion delay 2.954 ns at u_stereo_buffer.g_desc[23].value[8]_reg/CLK (budget 2.7)
   skew 0.754 ns (budget 0.6)
   corner typ  insertion delay 1.986 ns, skew 0.577 ns, budgets met

.. list-table::
   :header-rows: 1

   * - extraction
     - setup WNS slow (ns)
     - setup TNS slow (ns)
     - hold WNS fast (ns)
   * - routed
     - -3.146
     - -39.314
     - -0.063
   * - ECO round 1
     - -0.560
     - -2.868
     - -0.033
   * - ECO round 2
     - -0.573
     - -0.711
     - -0.022
   * - ECO round 3, final
     - -2.887
     - -4.296
     - 0.018

The whole sign-off run (``make signoff SIGNOFF_FLAGS=--record``, 2,068 s for the command) ended
SIGNOFF OPEN with 27 checks passed and two open. rtl passes on this netlist, the first routed one
with both synthesis fixes, and drc passes on the filled GDS with the main rules (the extra rules
are left out of the configuration). The worst paths at each corner:

.. code-block:: text

   setup/func/slow_1p08V_125C  -2.7675 ns, u_bist_port.select_index_q[1]_reg/Q to u_bist_port.bist_dout[37]_reg/D; 2 of 26078 endpoints miss
   setup/func/fast_1p32V_m40C   3.051 ns, point_ready to u_point_fifo.g_entry[1].u_entry_gate.u_cell/GATE
   hold/func/slow_1p08V_125C    0.18955 ns, u_stereo_buffer.wr_din[4]_reg/Q to u_stereo_sram.u_macro/A_DIN[4]
   hold/func/fast_1p32V_m40C    0.046917 ns, u_bist_port.sram_din[16]_reg/Q to u_bank_z_sram.u_macro/A_BIST_DIN[16]
   slew/func/slow_1p08V_125C: 38 pins over; worst _32036_/A 3.916 ns (at most 2.507)
   capacitance/func/slow_1p08V_125C: 84 pins over; worst u_axial_sram.a_dout_q[13]_reg/Q 428 fF (at most 300)
   drc: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   SIGNOFF OPEN gunnlod_spb (not signed off): 27 passed; open: slack, electrical

The own scripts in the same invocation: scan shift 17 of 17 chains, four-state pass on the RTL and
on the final netlist, rotation latency 7 cycles. The slow clock report missed its budgets, so
``make signoff`` exited with an error, as it should.

The fill (``flow/fill_gds.py``, 328 s) was tried first on run 09's layout. There the drc check with
the density rules turned on passed every main rule and failed these density rules, each of which
also fails without fill:

.. list-table::
   :header-rows: 1

   * - rule
     - limit
     - unfilled
     - filled
   * - AFil.g (Activ)
     - at least 35%
     - 31.77%
     - 34.08%
   * - M1.j
     - at least 35%
     - 28.49%
     - 30.30%
   * - M2.j to M5.j
     - at least 35%
     - 11.49 to 19.79%
     - 19.55 to 23.28%
   * - TM1.c
     - at least 25%
     - 5.82%
     - 31.95% (passes)
   * - TM2.c
     - at least 25%
     - 0%
     - 0%, left to the chip

LVS passed on that filled layout (12 of 12). Density is not part of the configuration.
