Run 15: the flow of commit cd0c183 to sign-off
===============================================

Run 14's trial B3 (commits 5fb0a25 and fbc4cff on commit a347604's synthesis) taken on through
detailed routing, the four ECO rounds, the final database, the fill, the views and a whole
sign-off run by ``make signoff SIGNOFF_FLAGS=--record``. Stages up to global routing ran at eight
threads, detailed routing and the ECO rounds at fourteen (``ROUTE_THREADS``). The flow files that
the later stages read are those of commit cd0c183, which changed only the Makefile's stage runner
after the trial.

Detailed routing
----------------

Detailed routing took 3,520 s. Its first pass ended at 00:24:21, antenna repair needed two
rounds (21 nets and 35 diodes, then 2 nets and 5 diodes), and the router left no marker
(``reports/detail_route_drc.rpt`` empty). Extracted, the routed database read:

.. code-block:: text

   slow  setup wns -0.239 tns -0.377 hold wns -0.043 tns -0.079
   fast  setup wns 3.050 tns 0.000 hold wns -0.054 tns -0.738

Run 10's routed database read -3.146 ns (TNS -39.314) at the same point, after -0.367 ns at
global route. Here global routing read -0.027 ns and routing lost 0.21 ns, so the corrected Metal5
estimate and the second repair on global routes now see most of what routing brings.

ECO rounds
----------

Every round now legalizes with the unchanged cells locked. The first round:

.. code-block:: text

   eco: setup -0.239 ns, hold -0.054 ns on 6_2_route
   balance_clock: 2 buffers on 3 branches; sinks from 1.782 to 2.233 ns, skew 0.451 ns
   [INFO RSZ-0038] Inserted 38 buffers in 71 nets.
   [INFO RSZ-0051] Resized 23 instances: 23 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 38 hold buffers.
   eco: 61854 cells locked during legalization
   eco: 0 cells moved without a new master
   eco: 197 nets rerouted

It took 2,323 s, with one more routing pass for 8 antenna nets (13 diodes). The hold misses that
it mended were BIST inputs of bank Z (``A_BIST_DIN[56]`` -0.054 ns at fast): the new buffers at
the pin edges leave those paths short. Extracted:

.. code-block:: text

   slow  setup wns -0.003 tns -0.003 hold wns 0.125 tns 0.000
   fast  setup wns 3.105 tns 0.000 hold wns 0.025 tns 0.000

The later rounds, each on the one before's extraction:

.. list-table::
   :header-rows: 1

   * - round
     - read on its input (setup / hold, ns)
     - work
     - nets rerouted
     - time (s)
   * - 2
     - -0.003 / 0.025
     - no clock buffer, 1 buffer, 1 cell sized up
     - 4 (then 1 antenna net, 2 diodes)
     - 2,267
   * - 3
     - -0.018 / 0.023
     - 36 nets over a limit on extracted wire, 48 buffers, 2 cells sized up
     - 93 (then 3 antenna nets, 3 diodes)
     - 1,598
   * - 4
     - -0.083 / 0.023
     - 5 nets over a limit, 3 buffers, 3 cells sized up
     - 12
     - 1,100

No round moved a cell that it did not add or resize. Each still reruns the router's first passes
over the whole die, so a round of 4 nets took as long as one of 197, and most of it went to pin
access, the first pass and a second routing pass for antennas. The third round's buffering by
length cost the setup slack 0.065 ns on one path, which the fourth round mended.

Final database
--------------

.. code-block:: text

   cells 62026 (fillers aside: 311554), cell area 1426311 um2
   slow  setup wns 0.006 tns 0.000 hold wns 0.124 tns 0.000
   fast  setup wns 3.105 tns 0.000 hold wns 0.024 tns 0.000

The worst setup path on the final extraction is a read of the overlap table, whose SRAM clock pin
arrives 0.31 ns after its output register's:

.. code-block:: text

                   0.038    0.000    2.013 ^ u_overlap_sram.u_macro/A_CLK (RM_IHPSG13_1P_512x32_c2_bm_bist)
     1    0.020    0.086    6.761    8.774 ^ u_overlap_sram.u_macro/A_DOUT[6] (RM_IHPSG13_1P_512x32_c2_bm_bist)
                   0.174    0.022    9.458 ^ u_overlap_sram.dout_q[6]_reg/D (sg13g2_sdfrbpq_1)
                            1.706   10.022   clock network delay (propagated)
                                     0.006   slack (MET)

``make clock-report`` on the final extraction, every clk sink with the SRAM clock pins:

.. code-block:: text

   slow  insertion delay 2.227 ns, skew 0.437 ns, SRAM clock pins from 1.986 to 2.057 ns, budgets met
   typ   insertion delay 1.422 ns, skew 0.277 ns, SRAM clock pins from 1.255 to 1.298 ns, budgets met
   fast  insertion delay 0.966 ns, skew 0.195 ns, SRAM clock pins from 0.841 to 0.888 ns, budgets met

The slow corner meets the 2.7 ns and 0.6 ns budgets on a routed run for the first time since run 09.

The finishing stage took 177 s, the final extraction 92 s, the GDS 21 s and the kit's fill 285 s.
``scripts/scan_shift.sh`` passed all 17 chains on the final netlist (11,698 scan flops), and
``scripts/four_state.sh --netlist`` found no required output unknown.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ended as below; its last check, ir, reported at 3,184 s.
The lines are the command's, with the old pending text after each fail left out and the same
capacitance misses at typical and in shift mode not repeated.

.. code-block:: text

   SIGNOFF FAIL gunnlod_spb (not signed off): 27 passed; failed: slack; open: electrical; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  slack        39 of 40 items passed, 1523 s
           fail pending/*: nothing fails under the pending row gunnlod_spb:slack: remove the row
   OPEN  electrical   14 of 19 items passed, 1516 s
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_bank_z_sram.u_macro/A_DOUT[5] 72.48 fF (at most 64), u_bank_z_sram.u_macro/A_DOUT[2] 65.53 fF (at most 64)
           fail port_buffers: 185 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 180 more

The slack check failed only on its pending row, since every slack item passed; the row is removed.
Worst slack in the sign-off reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
   * - func, slow
     - 0.0578
     - 0.1765
   * - func, typical
     - 2.2104
     - 0.1020
   * - func, fast
     - 3.1710
     - 0.0449
   * - shift, slow
     - 6.9278
     - 0.1776
   * - shift, typical
     - 7.4874
     - 0.1030

The worst setup path at slow is the overlap table read of the final extraction above. Its SRAM
clock runs through five ``delaybuf_`` cells that the chain cutting left (``delaybuf_266_clk`` to
``delaybuf_270_clk``, 0.53 ns), and the output register's clock comes through the read gate:

.. code-block:: text

     1   16.8019    0.0285    0.0989    1.9870 ^ delaybuf_270_clk/X (sg13g2_buf_16)
                    0.0380    0.0008    1.9878 ^ u_overlap_sram.u_macro/A_CLK (RM_IHPSG13_1P_512x32_c2_bm_bist)
     1   19.1969    0.0857    6.7602    8.7480 ^ u_overlap_sram.u_macro/A_DOUT[6] (RM_IHPSG13_1P_512x32_c2_bm_bist)
                    0.1734    0.0218    9.4307 ^ u_overlap_sram.dout_q[6]_reg/D (sg13g2_sdfrbpq_1)
                    0.0305    0.0005   10.0541 ^ u_overlap_sram.dout_q[6]_reg/CLK (sg13g2_sdfrbpq_1)
                                        0.0578   slack (MET)

The worst hold path at fast is a write data bit of the rotation array into bank Z
(``u_rotation.write_data[58]_reg`` to ``u_bank_z_sram.u_macro``, +0.0449 ns), the same endpoint
at slow with +0.1765 ns.

The two capacitance misses are bank Z read data. ``A_DOUT[5]`` (1615.30, 385.56 um) drives its
output register ``u_bank_z_sram.dout_q[5]_reg`` at 1452.48, 415.80 um with no buffer: 193 um
apart, under the 200 um limit of the ECO's buffering by length, so no round took it up. The port
check is new in these records: the flow has no port buffering step, and run 11's sign-off output
was not looked up for it.

Other figures of the run: power 133.2 mW over the workload's point window, IR drop 0.12% on VDD
(1.48 mV) and 0.15% on VSS, DRC's main rules and LVS (12 of 12) clean on the filled GDS, gate
simulation 24 of 24, bench 16 of 16, mutants and coverage passed. The extra DRC rules and density
were not run.
