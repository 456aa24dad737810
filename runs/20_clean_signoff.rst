Run 20: the RTL with pruner slots, from an empty build folder through sign-off
============================================================================

Run 20 is the release run. It was made by ``make signoff THREADS=8 ROUTE_THREADS=14
SIGNOFF_FLAGS=--record`` in a fresh clone of commit 3922780, with ``build/`` linked to an empty
folder, and it took the design from the RTL to the views and the sign-off command without a stage
being run by hand. It is the first run of the pruner-slot RTL past global routing, and the first in
which the flow of run 18 (port and SRAM output buffers at placement, repair margins before routing,
one ECO repair round and one check round) ran to the end.

The make stopped once, after the final database, the GDS and the fill were written. The cell
breakdown script (``scripts/cell_breakdown.tcl``) found a cell that it could not classify,
``clock_balance_6_3_eco_0_042633``, a buffer that the ECO's clock balance had inserted, because
its pattern matched only the older ``clock_balance_buffer_`` names. Commit bde12aa counts these
buffers with the clock tree, and ``make signoff`` was then started again in the same clone at that
commit. Since every stage's stamp holds the hash of its inputs, it reran only the breakdown, the
views and what follows them; no layout stage ran again.

Commit ad4bb89 then added the block's leakage to the Liberty views, and ``make signoff`` was run a
third time in the same clone (without ``--record``, so that the record check compared the figures
with the renewed ``runs/signoff.csv``). It reran the views, the clock reports, the sign-off command
and the project's own scripts, and gave
``SIGNOFF PASS gunnlod_spb: 30 passed; not applicable: frozen, rebuilt, levels, faults``, the record
check among the passes, with the project's own scripts passing after it. Apart from the two Liberty
files, every view came out identical to the second make's.

Stages
------

.. list-table:: Stage times and timing after each stage (flow's own STA, 5% derates)
   :header-rows: 1

   * - stage
     - seconds
     - setup WNS / TNS at slow (ns)
     - hold WNS at fast (ns)
     - notes
   * - synthesis
     - 74
     -
     -
     - 41,387 cells, 41,381 logic cells
   * - floorplan, power grid
     - 43
     -
     -
     - 54.5% utilization
   * - global placement
     - 631
     -
     -
     - 484 port buffers, SRAM output buffers
   * - detailed placement
     - 166
     - +0.018 / 0
     -
     - 55,730 cells, 56.0%
   * - clock tree
     - 510
     - -0.054 / -0.103
     - 0.077
     - 234 clock gates cloned into 1,125
   * - global routing
     - 1,676
     - -0.050 / -0.161
     - 0.058
     - no overflow, Metal2 57.9% and Metal3 60.0% used, 126 diodes
   * - detailed routing
     - 3,660
     - -0.062 / -0.076 (extracted)
     - -0.032 (extracted)
     - 0 violations, three antenna passes (21, 1 and 0 nets)
   * - ECO repair round
     - 154 + 2,301
     - +0.017 / 0 (extracted)
     - 0.020 (extracted)
     - 22 fanout buffers, 2 cells resized for setup, 26 hold buffers, 99 nets rerouted
   * - ECO check round
     - 118 + 2,167
     - +0.014 / 0 (extracted)
     - 0.024 (extracted)
     - 7 fanout buffers, 1 hold buffer, 13 nets rerouted
   * - final database, extraction, GDS, fill
     - 773
     -
     -
     - 66,265 cells without fillers

The make from the empty folder took 12,291 s of wall time (204.9 minutes, 1,620 CPU minutes) until
it stopped at the breakdown, and the restarted make 3,622 s (60.4 minutes) for the breakdown, the
views, the clock reports, the sign-off command and the project's own scripts. The whole
``make signoff`` therefore takes about 4 hours 25 minutes at these thread counts, of which detailed
routing and the two ECO rounds are 2 hours 24 minutes.

What the flow changes did
-------------------------

The first extraction found no net at 95% of a slew or capacitance limit, against run 17's 55 and
run 18's 2, so the margins of the repair before routing now cover the difference between estimate
and extraction. The first extraction missed setup by 0.062 ns on two endpoints and hold by 0.032 ns
on 26, and one repair round mended both. The check round was meant to pass its input on, but it
found two things to do:

- Fanout. Sign-off and the constraints limit fanout to 8, and repair before routing brings every net
  to 8 or below. The antenna repair that follows adds diodes as loads. In the routed database of
  this run, 16 nets have more than 8 loads, and every one of them is within 8 without its diodes.
  The repair round buffered 15 of them, and its own antenna repair added 17 diodes. The check
  round then found 4 more nets over the limit, most likely from those diodes (not traced), buffered
  them and added 2 diodes, which left no net over the limit at the end (an OpenROAD report of fanout, slew and capacitance violators on the final database at slow
  lists none).
- Hold at 0.020 ns at fast against the round's margin of 0.07 ns, on one endpoint.

Each round reroutes only the nets that changed, but the router's first passes still go over the
whole die and found 4,479 violations around the 99 rerouted nets, so a round costs 35 to 38 minutes
at 14 threads however few nets it touches. Repairing fanout to 7 before routing, or running the
antenna repair ahead of the last repair_design, would likely have made the check round unnecessary.
Neither was tried in this run.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS gunnlod_spb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... synth_cells=41387 die_area_um2=3.6583e+06 core_area_um2=3.5742e+06
     cell_area_um2=1.5018e+06 wire_length_um=5.7148e+06 power_mw=137.15 period_ns=8.316
     setup_slack_ns=0.064273 hold_slack_ns=0.041754 timed_endpoints=54522 exceptions=18
   rotation latency 7 cycles (limit 9)
   scan_chains: 17 chains, 0 broken, 12043 of 12043 scan flops chained, 0 plain flops

The four goals pass: die area 3,658,313 um2 (at most 3,658,400), and the sustained workload, the
stream of 1 x 1 modules and the stream of 1 x 1 to 4 x 4 modules at 100 points per 100 cycles. The
sign-off command's slack is 0.018 to 0.050 ns better than the flow's own STA on the same database
(setup +0.064 against +0.014 ns, hold +0.042 against +0.024 ns). The sign-off
command took about 45 minutes (bench, gate simulation, mutants, LVS and DRC side by side), and the
project's own scripts after it about 7 minutes. The restarted make took 60 minutes in all.

.. list-table:: Slack by mode and corner (sign-off command)
   :header-rows: 1

   * - mode
     - setup slow
     - hold slow
     - setup typical
     - hold typical
     - setup fast
     - hold fast
   * - func
     - +0.064
     - +0.183
     - +2.118
     - +0.104
     - +3.078
     - +0.042
   * - shift
     - +7.131
     - +0.240
     - +7.593
     - +0.152
     - +7.859
     - +0.082

The worst setup path at slow is a read of the axial stream buffer into its output register, which
the SRAM's 6.94 ns access dominates:

.. code-block:: text

   Startpoint: u_axial_sram.u_macro (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_axial_sram.b_dout_q[30]_reg (rising edge-triggered flip-flop clocked by clk)
                     0.0771    0.0025    2.0263 ^ u_axial_sram.u_macro/B_CLK
      1   11.6895    0.0815    6.9406    8.9669 ^ u_axial_sram.u_macro/B_DOUT[30]
      1   49.8977    0.1009    0.2024    9.1693 ^ sram_out_buf_3037014/X (sg13g2_buf_4)
      1   59.0643    0.1155    0.2462    9.4155 ^ wire39476/X (sg13g2_buf_4)
                     0.1164    0.0085    9.4240 ^ u_axial_sram.b_dout_q[30]_reg/D (sg13g2_sdfrbpq_1)
                               0.0023   10.0353 ^ u_axial_sram.b_dout_q[30]_reg/CLK
                              -0.2500    9.7853   clock uncertainty
                               0.0519    9.8372   clock reconvergence pessimism
                              -0.3489    9.4883   library setup time
                                         0.0643   slack (MET)

The worst hold path at fast runs from the BIST byte-mask register into bank Z, whose BIST clock is
reached 0.08 ns after the register's own gated clock. A hold delay cell carries it:

.. code-block:: text

   Startpoint: u_bist_port.sram_bm[39]_reg (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_bank_z_sram.u_macro (rising edge-triggered flip-flop clocked by clk)
                     0.0144    0.0011    0.7956 ^ u_bist_port.sram_bm[39]_reg/CLK
      2    9.0777    0.0366    0.1279    0.9234 ^ u_bist_port.sram_bm[39]_reg/Q
      1    3.2970    0.0236    0.2406    1.1640 ^ hold40455/X (sg13g2_dlygate4sd3_1)
      2   49.8726    0.0708    0.0817    1.2457 ^ place33428/X (sg13g2_buf_2)
                     0.0972    0.0091    1.2548 ^ u_bank_z_sram.u_macro/A_BIST_BM[39]
                     0.0281    0.0005    0.8739 ^ u_bank_z_sram.u_macro/A_BIST_CLK
                               0.0500    0.9239   clock uncertainty
                              -0.0499    0.8740   clock reconvergence pessimism
                               0.3391    1.2131   library hold time
                                         0.0418   slack (MET)

The worst setup path at fast has 3.078 ns (``point_ready`` into a clock gate of the point FIFO), and
the worst hold path at slow is the same BIST path as at fast, with 0.183 ns.

Clock report (``make clock-report``):

.. code-block:: text

   corner slow, parasitics extracted, build/flow/6_final_slow.spef
   clk sinks 11965
   insertion delay 2.161 ns at u_stereo_sram.a_dout_q[28]_reg/CLK (budget 2.7)
   earliest arrival 1.731 ns at u_sequencer.u_lanes.g_narrow[0].g_entry[0].value[15]_reg/CLK
   skew 0.430 ns (budget 0.6)
   SRAM clock pins from 1.917 to 2.095 ns
   corner typ: insertion delay 1.372 ns, skew 0.263 ns, SRAM clock pins from 1.204 to 1.327 ns
   corner fast: insertion delay 0.924 ns, skew 0.169 ns, SRAM clock pins from 0.815 to 0.901 ns
   budgets met (each corner)

The worst slew at slow is 0.546 ns against 0.595 ns at ``u_overlap_sram.u_macro/A_BIST_DIN[25]``,
and the largest load 50.85 fF against 64 fF at ``u_bank_y_sram.u_macro/A_DOUT[8]``. Static IR drop
is 0.15% (1.80 mV) with 137.2 mW from the sustained workload.

Not run or not checked
----------------------

The congestion map was not looked at. The flow's setup and hold figures in the stage table are the
flow's own STA, not the sign-off command's. The sign-off command left out the kit's extra DRC rules
and the density rules, as its configuration says, and the stricter antenna deck of run 17 was not
run. The run's time was not compared with a second build at the same thread counts, so it is not
known whether the layout repeats exactly.
