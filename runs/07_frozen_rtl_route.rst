Run 07: the frozen RTL through routing, and the whole sign-off run
===================================================================

``make final`` from commit 9bce837, the frozen RTL, in its own build folder. Synthesis gave 38,790
logic cells, and the floorplan sized the die to 2343.36 x 1561.14 um (core 2323.20 x 1538.46 um,
53.0%). Shared ties, 185 gate clones (1,093 copies) and the tree at 400 um followed runs 05 and 06.

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup WNS (ns)
     - slow hold WNS (ns)
     - fast hold WNS (ns)
     - time (s)
   * - placement (ideal clocks)
     - 0.006
     - -0.605
     - -0.247
     - 900
   * - clock tree and repair
     - -0.050
     - 0.086
     - 0.079
     - 285
   * - global route and repair
     - -0.189
     - 0.057
     - -0.052
     - 1,207

The clock report on estimated wiring after the tree read 2.470 ns of insertion and 0.537 ns of skew
at the slow corner, 1.293 ns and 0.379 ns at the fast one. Global routing had no overflow. Detailed
routing reached zero markers in eight passes (19,053 down to 0), with 5,149,950 um of wire and
451,073 vias, and the database was written before antenna repair as ``6_2_route_first.odb``.

The whole sign-off run was made on that database (its GDS streamed by ``flow/stream_gds.py``), while
the flow went on with antenna repair and the ECO. Placement, macros, grid, routing, LVS, power, IR
drop, crossings, equiv, gate simulation, bench, mutants, coverage, sdc, constrained and exceptions
passed. IR drop was 0.14% on VDD and 0.13% on VSS, fed at the 496 crossings of each net. The misses:

.. code-block:: text

   FAIL  structure    unread_input: paddr[0], paddr[1], pprot[0], pprot[1], pprot[2]
   FAIL  antenna      38 nets break an antenna rule: _05508_ on Metal4 at _30998_/A (ratio 254.75, at most 200.00) ...
   FAIL  electrical   slew/func/slow_1p08V_125C: 168 pins over; worst _29120_/A 4.743 ns (at most 2.507)
                      capacitance/func/slow_1p08V_125C: 93 pins over; worst fanout34267/X 522.6 fF (at most 300)
   FAIL  slack        setup/func/slow_1p08V_125C: -4.0214 ns, u_bist_port.select_index_q[1]_reg/Q to u_bist_port.bist_dout[44]_reg/D; 96 of 25889 endpoints miss
                      hold/func/slow_1p08V_125C: -0.12889 ns, u_bist_port.sram_bm[53]_reg/Q to u_bank_z_sram.u_macro/A_BIST_BM[53]; 11 endpoints
                      hold/shift/slow_1p08V_125C: -0.22449 ns, rst_n to u_core_reset.sample_q_reg/D
                      removal/shift/fast_1p32V_m40C: -0.007277 ns, presetn to u_apb_reset.release_q_reg/RESET_B
   FAIL  clocks       slew/func/typ_1p20V_25C: 308.11 ps (at most 150), u_bist_port.sram_men[3]_reg/CLK; 2 of 11573 pins over
   FAIL  rtl          5513 of 11705 registers' next states differ from the RTL; 185 registers of the RTL have no partner

The antenna nets are the ones that the stage repairs next (62 diodes). The slew and capacitance
misses come from fanout buffers of drive 1 that repair_design placed in front of gate clones
hundreds of micrometres apart: ``fanout34267`` drives four clones of a rotation stage gate, 500 um
apart, through 512 fF of extracted wire, where the placement estimate saw a fraction of that. The
BIST read-back setup miss sits behind those slews. Three changes followed: the ECO stage runs
repair_design on extracted parasitics before setup and hold repair, the shift mode bounds
``rst_n`` and ``presetn`` like the functional mode (they stay high through a load), and the unread
APB inputs are listed with their reason.

On the extracted parasitics of the sign-off run, ``scripts/clock_report.tcl`` read:

.. code-block:: text

   corner slow  insertion delay 2.485 ns  skew 0.727 ns (budget 0.6)  SRAM clock pins 1.951 to 2.185 ns
   corner fast  insertion delay 1.125 ns  skew 0.371 ns  SRAM clock pins 0.846 to 0.941 ns

Extraction widened the slow skew from 0.537 to 0.727 ns. The earliest sink is a pruner queue
register and the latest a rotation bank enable, so the spread is between gated branches that the
tree builder balanced on estimated wire. It is not fixed.

The flow's own extraction of the routed database agreed with the sign-off run (setup -4.138 ns,
hold -0.164 ns at slow; ``reports/6_2_route_timing.txt``). The ECO stage then found 87 slew, 87
capacitance and 27 fanout misses, inserted 83 buffers in 196 nets, resized 66 cells and added 19
hold buffers. On the extracted wires of the untouched nets and estimates for the new ones this left
setup at -0.167 ns on one endpoint (``u_bist_port.bist_dout[44]_reg/D``) and hold at +0.021 ns:

.. code-block:: text

   eco: setup -4.138 ns, hold -0.164 ns on the routed database
   [INFO RSZ-0038] Inserted 83 buffers in 196 nets.
   [INFO RSZ-0032] Inserted 19 hold buffers.
   eco: 688 nets rerouted

The reroute of those 688 nets was stopped with the session that ran it. It was run again by hand in
the same build folder with that commit's ECO script, and the finishing stage, the final extraction,
the views, the clock reports and a whole sign-off run followed, each with the stage's own command
(the Makefile's stamps would have redone global routing, whose script had lost a line that wrote
unread guides). The reroute took 5,191 s: zero markers after four passes, then 29, 3 and 0 antenna
nets over three rounds of repair.

On the final extraction the ECO had made things better at the BIST read-back and worse elsewhere:

.. code-block:: text

   slow  setup wns -1.623 tns -70.525 hold wns 0.110 tns 0.000
   fast  setup wns 2.966 tns 0.000 hold wns 0.024 tns 0.000

The worst paths now end at the pruner's pass-gate clones, through ``fanout37233``, a buffer of
drive 1 that the ECO's repair_design had added and that drove 266 fF of new wire with 1.68 ns of
slew. The repairs time a new net without wire, because the extracted parasitics cover only the old
nets, and they pick the smallest buffer that the empty net allows. The ECO now sizes every buffer
that it adds by the span of its loads before a second setup repair (commit 9a479e6), and a second
round of the ECO on this database is run 09.

The clock reports on the final extraction:

.. code-block:: text

   corner slow  insertion delay 2.489 ns  skew 0.723 ns (budget 0.6)  SRAM clock pins 1.956 to 2.192 ns
   corner typ   insertion delay 1.617 ns  skew 0.490 ns               SRAM clock pins 1.245 to 1.387 ns
   corner fast  insertion delay 1.131 ns  skew 0.370 ns               SRAM clock pins 0.851 to 0.947 ns

The scan shift script passed all 17 chains on this database (11,573 flops, none unchained), and
the four-state check passed on the RTL. The ``rtl`` failure is not understood yet; the equiv check
against the synthesized netlist passed, and every bench run passed on both netlists in gate
simulation.

The whole sign-off run on this final layout ended after the landing that recorded it. Its drc
check passed with the main and the extra rules, 0 markers in every part; the two extra-rule parts
that had been running for three hours finished in 11,691 s and 12,743 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 13653 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   extra0.log: Number of DRC errors for maximum rule set: 0
   extra0.log: KLayout DRC run for maximum ruleSet completed in 11690.62 seconds
   extra4.log: KLayout DRC run for maximum ruleSet completed in 12742.84 seconds

The same run failed two checks that are not about the layout: antenna, because its pending list
still held an antenna row for a miss that this layout no longer had (a pending row with nothing
failing fails), and record, because runs/signoff.csv had not been written yet.

