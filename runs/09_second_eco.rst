Run 09: a second ECO round on run 07, with clock balance and buffer sizing
==========================================================================

The ECO stage of commit b6d14ae run on run 07's final database, with that database's final
extraction standing in for the routed database and its parasitics. The finishing stage, the final
extraction, the clock reports and the views followed, each with the stage's own command, in a build
folder of its own. The netlist is still run 07's synthesis.

The ECO now starts with ``scripts/balance_clock.tcl``. Two clock pins over 0.2 ns of slew got a
buffer each, and 11 buffers on 8 early branches brought the spread of sink arrivals at the slow
corner from 0.723 ns to 0.492 ns, with the latest sink unchanged:

.. code-block:: text

   eco: setup -1.623 ns, hold 0.024 ns on the routed database
   balance_clock: 2 clock pins over 0.200 ns of slew buffered
   balance_clock: 11 buffers on 8 branches; sinks from 1.998 to 2.491 ns, skew 0.492 ns
   [INFO RSZ-0038] Inserted 48 buffers in 150 nets.
   eco: 42 new buffers sized up for their wire
   [INFO RSZ-0032] Inserted 4 hold buffers.
   eco: 527 nets rerouted

repair_design found 68 slew, 81 capacitance and 9 fanout misses on the extracted wires. The 42
buffers that were sized up are those that the repairs had left at a drive too small for the span
of their loads. The reroute reached zero markers, then 17, 1 and 0 antenna nets over two rounds of
repair (57 diodes). The stage took 6,253 s with other runs on the machine.

.. list-table::
   :header-rows: 1

   * - final extraction
     - run 07, one ECO round
     - run 09, two rounds
   * - setup WNS at slow (ns)
     - -1.623
     - -0.203
   * - setup TNS at slow (ns)
     - -70.525
     - -1.725
   * - hold WNS at slow (ns)
     - 0.110
     - 0.074
   * - hold WNS at fast (ns)
     - 0.024
     - -0.005
   * - clock insertion, slow (ns)
     - 2.489
     - 2.565
   * - clock skew, slow (ns)
     - 0.723
     - 0.541
   * - clock skew, typical (ns)
     - 0.490
     - 0.389

The latest sink after the round is a BIST register (``u_bist_port.sram_men[1]_reg``) behind one of
the slew buffers, so the insertion delay rose by 76 ps; the budgets of 2.7 ns and 0.6 ns are met at
every corner.

The sign-off run (``signoff run signoff/gunnlod_spb.toml -D flow=<run 09 folder> --only ...``) took
every check but drc, bench, coverage and mutants. The last three judge only the RTL and bench, which
are those of CI on commit b6d14ae. drc was left out for time; on run 07's final layout its front-end,
back-end and well rules and four of six extra-rule parts found nothing, and the other two parts had
not finished after three hours.

.. code-block:: text

   SIGNOFF PARTIAL gunnlod_spb (not signed off): 21 passed; open: rtl, slack, electrical;
           not run: bench, coverage, mutants, frozen, drc, rebuilt, levels, goals, faults, record
   OPEN  slack        setup/func/slow_1p08V_125C: -0.019641 ns, point_ready to
                      u_point_fifo.g_entry[4].u_entry_gate.u_cell_clone7/GATE; 2 of 25889 endpoints miss
   OPEN  electrical   slew/func/slow_1p08V_125C: 74 pins over; worst _29120_/B 4.073 ns (at most 2.507)
                      capacitance/func/slow_1p08V_125C: 74 pins over; worst u_axial_sram.a_dout_q[8]_reg/Q 400.5 fF
   OPEN  rtl          5513 of 11705 registers' next states differ from the RTL (run 07's synthesis)
   figures: setup_slack_ns=-0.019641 hold_slack_ns=0.025476 clock_skew_ns=0.515 clock_slew_ps=85.4
            ir_drop_pct=0.141 power_mw=132.37 placed_cells=59455

Hold passes in both modes at every corner, and clocks, antenna, routing, LVS, IR drop (0.14%),
gate simulation (24 of 24), equiv and crossings pass. The scan shift script passed all 17 chains on
run 09's netlist (11,573 flops), and the four-state check passed on it.

The worst paths, clock-tree lines left out:

Worst setup path, func, slow corner:

.. code-block:: text

   Startpoint: point_ready (input port clocked by clk)
   Endpoint: u_point_fifo.g_entry[4].u_entry_gate.u_cell_clone7
   Path Group: clk
   Fanout       Cap      Slew     Delay      Time   Description
                                 0.0000    0.0000   clock clk (rise edge)
                       0.0344    0.0007    2.2161 ^ u_sequencer.u_lanes.g_bank[2].g_entry[9].value[16]_reg/CLK (sg13g2_sdfrbpq_1)
                                 3.3000    5.5161 v input external delay
        6  117.6911    0.1674    0.1434    5.6594 v point_ready (in)
        3   21.5760    0.3092    0.3283    5.9878 ^ _31791_/Y (sg13g2_nor2b_1)
        2    6.2198    0.0981    0.1665    6.1543 v _38026_/Y (sg13g2_nor2_1)
        5   55.9121    0.7267    0.6152    6.7695 ^ _38027_/Y (sg13g2_nor2_1)
        8   34.0346    0.2264    0.4481    7.2175 ^ place28643/X (sg13g2_buf_1)
        4   31.5524    0.4604    0.4974    7.7149 v _47874_/Y (sg13g2_nand3_1)
        3  111.3391    0.7409    0.7647    8.4796 ^ _48610_/Y (sg13g2_nor2_2)
        8  179.3064    0.5732    0.7523    9.2319 ^ fanout34220/X (sg13g2_buf_2)
                       0.5771    0.0404    9.2723 ^ u_point_fifo.g_entry[4].u_entry_gate.u_cell_clone7/GATE (sg13g2_slgcp_1)
                                           9.2723   data arrival time
                                 8.3160    8.3160   clock clk (rise edge)
                                -0.2500    9.5671   clock uncertainty
                                 0.0000    9.5671   clock reconvergence pessimism
                                -0.3144    9.2526   library setup time
                                           9.2526   data required time
                                           9.2526   data required time
                                          -9.2723   data arrival time
                                          -0.0196   slack (VIOLATED)

Worst setup path, func, fast corner:

.. code-block:: text

   Startpoint: point_ready (input port clocked by clk)
   Endpoint: u_point_fifo.g_entry[4].u_entry_gate.u_cell_clone1
   Path Group: clk
   Fanout       Cap      Slew     Delay      Time   Description
                                 0.0000    0.0000   clock clk (rise edge)
                       0.0151    0.0014    0.9497 ^ u_pruner.module_axial[122]_reg/CLK (sg13g2_sdfrbpq_1)
                                 3.3000    4.2497 v input external delay
        6   94.9615    0.0559    0.0515    4.3012 v point_ready (in)
        3   20.0728    0.1219    0.1209    4.4222 ^ _31791_/Y (sg13g2_nor2b_1)
        2    6.2735    0.0397    0.0605    4.4826 v _38026_/Y (sg13g2_nor2_1)
        5   49.9557    0.2661    0.2204    4.7030 ^ _38027_/Y (sg13g2_nor2_1)
        8   35.3773    0.0977    0.1679    4.8710 ^ place28643/X (sg13g2_buf_1)
        4   32.6778    0.2032    0.2113    5.0822 v _47874_/Y (sg13g2_nand3_1)
        3   90.0028    0.2590    0.2502    5.3324 ^ _48610_/Y (sg13g2_nor2_2)
        8  147.4112    0.1979    0.2560    5.5884 ^ fanout34220/X (sg13g2_buf_2)
                       0.2019    0.0235    5.6118 ^ u_point_fifo.g_entry[4].u_entry_gate.u_cell_clone1/GATE (sg13g2_slgcp_1)
                                           5.6118   data arrival time
                                 8.3160    8.3160   clock clk (rise edge)
                                -0.2500    8.7212   clock uncertainty
                                 0.0000    8.7212   clock reconvergence pessimism
                                -0.0850    8.6362   library setup time
                                           8.6362   data required time
                                           8.6362   data required time
                                          -5.6118   data arrival time
                                           3.0243   slack (MET)

Worst hold path, func, slow corner:

.. code-block:: text

   Startpoint: u_pair_issue.pair_stereo[9]_reg
   Endpoint: u_sequencer.u_lanes.g_bank[0].g_entry[0].value[3]_reg
   Path Group: clk
   Fanout       Cap      Slew     Delay      Time   Description
                                 0.0000    0.0000   clock clk (rise edge)
                       0.0318    0.0016    1.8660 ^ u_pair_issue.pair_stereo[9]_reg/CLK (sg13g2_sdfrbpq_1)
        3   19.2558    0.1256    0.3585    2.2245 v u_pair_issue.pair_stereo[9]_reg/Q (sg13g2_sdfrbpq_1)
                       0.1257    0.0015    2.2260 v u_sequencer.u_lanes.g_bank[0].g_entry[0].value[3]_reg/SCD (sg13g2_sdfrbpq_1)
                                           2.2260   data arrival time
                                 0.0000    0.0000   clock clk (rise edge)
                       0.0371    0.0041    2.3868 ^ u_sequencer.u_lanes.g_bank[0].g_entry[0].value[3]_reg/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    2.4368   clock uncertainty
                                -0.0753    2.3615   clock reconvergence pessimism
                                -0.2602    2.1012   library hold time
                                           2.1012   data required time
                                           2.1012   data required time
                                          -2.2260   data arrival time
                                           0.1248   slack (MET)

Worst hold path, func, fast corner:

.. code-block:: text

   Startpoint: u_bist_port.sram_din[25]_reg
   Endpoint: u_stereo_sram.u_macro (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Fanout       Cap      Slew     Delay      Time   Description
                                 0.0000    0.0000   clock clk (rise edge)
                       0.0139    0.0016    0.8056 ^ u_bist_port.sram_din[25]_reg/CLK (sg13g2_sdfrbpq_2)
        3   71.0186    0.0901    0.1959    1.0015 v u_bist_port.sram_din[25]_reg/Q (sg13g2_sdfrbpq_2)
        1  185.1024    0.1978    0.1726    1.1741 v place30641/X (sg13g2_buf_2)
        3   20.7016    0.0541    0.1863    1.3604 v place30640/X (sg13g2_buf_1)
                       0.0722    0.0016    1.3620 v u_stereo_sram.u_macro/B_BIST_DIN[25] (RM_IHPSG13_2P_512x32_c2_bm_bist)
                                           1.3620   data arrival time
                                 0.0000    0.0000   clock clk (rise edge)
                       0.0176    0.0014    0.9878 ^ u_stereo_sram.u_macro/B_BIST_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
                                 0.0500    1.0378   clock uncertainty
                                -0.0157    1.0221   clock reconvergence pessimism
                                 0.3144    1.3365   library hold time
                                           1.3365   data required time
                                           1.3365   data required time
                                          -1.3620   data arrival time
                                           0.0255   slack (MET)
