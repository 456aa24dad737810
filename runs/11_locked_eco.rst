Run 11: the third ECO round again, with the other cells locked
==============================================================

Commit be0a297's third ECO round on run 10's second-round database (``6_3_eco.odb``, -0.573 ns at
slow), followed by the finishing stage, the fill, the views and a whole sign-off run by
``make signoff SIGNOFF_FLAGS=--record``. Everything up to the second round is run 10's.

Run 10's third round made timing worse (-0.573 to -2.887 ns). Its legalization had moved other
cells, among them the drivers of ``_32035_`` (from 1715.04, 839.16 to 1725.60, 850.50 um) and
``_30156_`` (3.8 um), whose nets then lost their wires, were rerouted through the crowded Metal5
band and broke their limits. A second fault was found while rewriting the round. It looked nets up
in the database by the name that STA gives, without the escapes that the database keeps, so every
violating net with a bracket in its name was dropped without a message. On the same input it
buffered 65 nets, where 139 were over a limit.

The round is now a script of its own (``flow/6_3_eco_wires.tcl``). Nets over a limit on the
extracted wire are buffered at least every 200 um with 20% margin on both limits, every other net
held. Setup and hold are repaired as before, and there is no clock balance. Every placed cell that
the round neither adds nor resizes is locked while the new ones are legalized. A net that cannot
be found is an error, and nets whose pin count changed are rerouted too.

.. code-block:: text

   eco: setup -0.573 ns, hold -0.022 ns on 6_3_eco
   eco: 139 nets over a limit on extracted wire, buffered by length
   [INFO RSZ-0038] Inserted 384 buffers in 139 nets.
   [INFO RSZ-0032] Inserted 39 hold buffers.
   eco: 60206 cells locked during legalization
   eco: 0 cells moved without a new master
   eco: 728 nets rerouted

The round took 10,942 s. One tile of the router's third iteration took 43 minutes, and antenna
repair needed all three of its passes (35, 12 and 1 nets), each with another detailed route.

.. list-table::
   :header-rows: 1

   * - final extraction
     - setup WNS slow (ns)
     - setup TNS slow (ns)
     - hold WNS slow (ns)
     - hold WNS fast (ns)
   * - run 10 (old third round)
     - -2.887
     - -4.296
     - 0.140
     - 0.018
   * - run 11
     - -0.275
     - -0.699
     - -0.105
     - -0.095

The long multiplexer nets are gone from the worst paths. The worst setup path is now the read of
bank Y, whose clock pin arrives at 2.937 ns and whose output register's at 2.320 ns, so 0.6 ns of
clock skew stands against a 6.85 ns SRAM access:

.. code-block:: text

     2.937 ^ u_bank_y_sram.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
     9.784 ^ u_bank_y_sram.u_macro/A_DOUT[23]
    10.287 ^ u_bank_y_sram.dout_q[23]_reg/D
    -0.275   slack (VIOLATED)

Hold broke where the round's new buffers made paths faster than the hold repair had timed them,
because the repair saw the new nets without wire. The worst is a write mask bit into bank Z
(``u_rotation.write_mask[12]_reg`` through ``load_slew30676`` to ``A_BM[12]``, -0.095 ns at fast).
A fourth round, which sees them extracted, follows in run 12.

The clock budgets are still missed at slow (2.953 ns insertion, 0.783 ns skew; typical 1.884/0.496
and fast 1.350/0.389 are met). No round changes the tree, and run 13 takes up its cause.

The whole sign-off run (2,540 s for the command) ended SIGNOFF OPEN with 27 checks passed, open
slack and electrical:

.. code-block:: text

   setup/func/slow_1p08V_125C: -0.22415 ns, u_bank_y_sram.u_macro/A_DOUT[23] to u_bank_y_sram.dout_q[23]_reg/D; 4 of 26078 endpoints miss
   hold/func/fast_1p32V_m40C: -0.067394 ns, u_rotation.write_mask[12]_reg/Q to u_bank_z_sram.u_macro/A_BM[12]; 3 of 26016 endpoints miss
   hold/shift/fast_1p32V_m40C: -0.019364 ns, u_axial_sram.a_dout_q[15]_reg/Q to u_axial_buffer.module_number[3]_reg/SCD; 2 of 24604 endpoints miss
   slew/func/slow_1p08V_125C: 22 pins over; worst u_stereo_sram.u_macro/B_BIST_BM[16] 2.237 ns (at most 0.5952)
   capacitance/func/slow_1p08V_125C: 21 pins over; worst wire34620/X 508 fF (at most 300)
   SIGNOFF OPEN gunnlod_spb (not signed off): 27 passed; open: slack, electrical

rtl, equiv, gatesim, lvs, drc (main rules, filled GDS), routing, antenna and ir pass. The own
scripts in the same invocation passed (scan shift, four-state on RTL and netlist, rotation latency).
The fourth round (commit a21ef00) ran in a build folder of its own and finished routing with no
antenna left, but it was not extracted or signed off, so no figure of it is given.
