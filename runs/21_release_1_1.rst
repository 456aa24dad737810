Run 21: the block's own fill, spare gates and early SRAM clocks, from an empty build folder
==========================================================================================

Run 21 is the release run of release 1.1. It was made by ``make signoff THREADS=8 ROUTE_THREADS=14
SIGNOFF_FLAGS=--record`` in a fresh clone of commit cb5f1ae, with ``build/`` linked to an empty
folder. The RTL is release 1.0's. What changed is the flow: spare gates after global placement, a
fanout target of 7 before routing, the clock pins of the axial and overlap SRAMs moved up their
delay chains, ECO rounds that also time a trial fill drawn as grounded metal, and a fill stage
after the last routing change that makes the block meet the kit's density rules on its own.

The make ran every stage from synthesis through the views, the read record and the clock reports
without a stage being run by hand. It was then stopped, and the rest of its last recipe, the
sign-off command with ``--record`` and the project's own scripts, was run by hand in the same clone
with the same commands, to save time. The sign-off command had been started as soon as the filled
GDS was written (21:43 UTC), beside the fill timing report, the views and the clock reports, which
read the same files; it ended at 22:17. The make's own sign-off command, started after the clock
reports, was stopped within seconds, in a folder of its own.

Before the run: density and fill timing on run 20
-------------------------------------------------

The drc check with the kit's density rules on, run on run 20's layout without fill and with the
kit's fill, failed the global minimum of Activ (AFil.g) and of Metal1 to Metal5 (M1.j to M5.j),
and 9 to 15 of the 800 um windows of each of Metal2 to Metal5 (M2Fil.h to M5Fil.h, at least 25%).
Without fill, TopMetal1 (TM1.c) failed as well. ``scripts/density_report.py`` gives the figures:

.. list-table:: Run 20's layout, density in percent (global / thinnest 800 um window)
   :header-rows: 1

   * - layer
     - kit's minimum
     - without fill
     - kit's fill
   * - Activ
     - 35 / 25
     - 32.58 / 30.18
     - 34.89 / 31.66
   * - GatPoly
     - 15
     - 18.04
     - 19.44
   * - Metal1
     - 35 / 25
     - 29.47 / 24.90
     - 31.28 / 25.65
   * - Metal2
     - 35 / 25
     - 15.35 / 8.52
     - 19.18 / 10.81
   * - Metal3
     - 35 / 25
     - 20.09 / 13.69
     - 23.12 / 15.31
   * - Metal4
     - 35 / 25
     - 18.25 / 6.53
     - 23.51 / 15.04
   * - Metal5
     - 35 / 25
     - 12.85 / 7.12
     - 23.36 / 17.45
   * - TopMetal1
     - 25
     - 5.82
     - 31.95
   * - TopMetal2
     - 25
     - 0
     - 0

The kit's fill keeps well away from drawn metal, so it cannot lift the routing layers by more than
about ten points. The fill stage therefore draws its own metal fill at the kit's minimum fill
spacing (0.42 um) in the database, and wider filler cells add Activ and GatPoly. Trials of the
stage on run 20's ECO database gave Metal2 34.1% at 0.5 um spacing and 36.5% at 0.42 um.

Neither the flow's extraction nor the sign-off's sees fill shapes: with the fill in the database,
both SPEF files equalled the ones without it, line for line. Redrawn as wires of ``VSS``, the fill
is extracted as grounded metal, which bounds the coupling of floating fill from above. On run 20's
final database, with the fill of the first trial (0.8 um spacing), net capacitance rose by 5.1%
on average (95th percentile 15%), and the sign-off's own timing went from +0.064 to +0.028 ns of
setup at slow. Within 0.2 ns of the worst endpoint single endpoints lost up to 0.27 ns, mostly clock
gate enables, and the axial SRAM reads lost up to 0.06 ns. Hold at fast improved at the worst
endpoint and lost at most 0.008 ns anywhere (0.013 ns with 0.5 um spacing). A uniform margin of
0.27 ns would have cost far more repair than the few paths need, so the ECO rounds time the trial
fill path by path instead, and the repairs before routing hold 0.1 ns of setup and 0.015 ns of
hold for it.

Stages
------

.. list-table:: Stage times and timing after each stage (flow's own STA, 5% derates)
   :header-rows: 1

   * - stage
     - seconds
     - setup WNS at slow (ns)
     - hold WNS at fast (ns)
     - notes
   * - synthesis
     - 91
     -
     -
     - 41,387 cells
   * - floorplan, power grid
     - 47
     -
     -
     - 54.5% utilization
   * - global placement
     - 389
     -
     -
     - 484 port buffers
   * - detailed placement
     - 171
     - +0.008
     -
     - 100 spare groups (1,300 cells), 57,536 cells, 56.4%
   * - clock tree
     - 492
     - -0.042
     - 0.072
     - three SRAM clock pins about 0.3 ns earlier (axial ``B_CLK`` 2.005 ns before, 1.718 ns after)
   * - global routing
     - 1,953
     - -0.149
     - 0.007
     - no overflow, Metal2 57.8% and Metal3 59.6% used
   * - detailed routing
     - 3,171
     - -0.200 (extracted; -0.245 with the trial fill)
     - -0.021 (extracted)
     - 0 violations, antenna passes of 28, 1 and 0 nets
   * - ECO repair round
     - 427 + 2,002
     - +0.115 (-0.029 with the trial fill)
     - -0.014 (-0.018 with the trial fill)
     - 12 nets buffered by length, 25 fanout splits, 14 cells resized, 23 hold buffers, 188 nets rerouted
   * - ECO check round
     - 339 + 2,002
     - +0.115
     - +0.001
     - 1 cell resized, 21 hold buffers, 47 nets rerouted
   * - fill stage
     - 92
     -
     -
     - 751,369 metal fill shapes, wider fillers
   * - final, extraction, stream, GDS fill
     - 360
     - +0.115
     - +0.001
     -
   * - breakdown, spares, fill timing
     - 413
     - -0.009 with the fill grounded
     - +0.003 with the fill grounded
     -
   * - views and read record
     - 395
     -
     -
     -
   * - clock reports
     - 198
     -
     -
     - skew 0.489 ns slow
   * - sign-off command
     - 2,084
     - +0.153
     - +0.030
     - SIGNOFF OPEN, TM2.c pending
   * - own scripts
     - 243
     -
     -
     - all pass

Run serially, these stages add up to 14,869 s, 4 h 8 min, against run 20's 4 h 25 min. The
check round alone took 2,341 s. With the sign-off command started beside the views, the run took
3 h 47 min from the clone to the verdict.

ECO rounds
----------

The repair round started from -0.200 ns of setup at slow on one endpoint (a bank Z read into
``dout_q[26]``) and -0.245 ns at slow with the trial fill, and from -0.021 ns of hold at fast. It
buffered 12 nets near a slew or capacitance limit, split 25 nets over the fanout target of 7
(seven loads and a diode), resized 14 cells for setup and added 23 hold buffers, and rerouted 188
nets. Its result read +0.115 ns of setup at slow and -0.029 ns with the trial fill, and -0.014 ns
of hold at fast (-0.018 ns with the fill, 17 endpoints), against +0.028 ns of hold in the round's
own estimate before rerouting.

The check round found no net over the fanout limit, which was the cause of run 20's extra round,
but the reroute had taken 0.04 ns of hold from scan inputs near the new hold buffers, and one
endpoint was 0.029 ns short of setup with the trial fill. It resized one cell, added 21 hold
buffers and rerouted 47 nets, so it did not pass its input on. Its result read +0.115 ns of setup and +0.001 ns of hold in the flow's
extraction, and the sign-off found +0.153 and +0.030 ns. The fanout target did what it was for; the
hold margin of the repair round (0.02 ns) was too small for the change that its own reroute made.

Sign-off
--------

``SIGNOFF OPEN gunnlod_spb (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt,
levels, faults, record``. The only failing item is ``rule/TM2.c``, the pending row. Every other
density rule passed. Figures: setup +0.153 ns (slow, bank Z read into ``dout_q[15]``), hold +0.030
ns (fast, scan input of ``u_axial_buffer.g_desc[20].value[8]``), shift mode +7.220 / +0.030 ns,
power 137.7 mW, IR drop 0.20% VDD and 0.17% VSS, utilization 66.0%, 68,986 cells, wire 5.70 m.
The own scripts passed: rotation latency 7, 17 of 17 chains shifted, four-state on the RTL and the
netlist.

The final database's density (``scripts/density_report.py`` on ``6_filled.gds``), in percent:

.. code-block:: text

   layer       global %  window min %        at (um)  window max %        at (um)
   Activ          36.75         34.89 (1000.0, 800.0)         39.02 (300.0, 300.0)
   GatPoly        22.36         21.05  (1300.0, 0.0)         25.03 (1000.0, 800.0)
   Metal1         44.97         43.29 (1600.0, 400.0)         48.04 (1000.0, 700.0)
   Metal2         36.30         31.12   (700.0, 0.0)         39.82     (0.0, 0.0)
   Metal3         37.77         31.13   (700.0, 0.0)         40.75     (0.0, 0.0)
   Metal4         45.24         34.40 (800.0, 200.0)         51.80 (700.0, 800.0)
   Metal5         43.29         30.15 (1400.0, 200.0)         56.12 (700.0, 800.0)
   TopMetal1      40.61         27.84  (1600.0, 0.0)         53.42 (700.0, 300.0)
   TopMetal2       0.00         empty

The fill timing report of ``make final`` (the flow's own STA, the fill drawn and grounded):

.. code-block:: text

   nets 67630, total capacitance 963.7 pF drawn, +11.53% grounded
   setup at slow: worst slack 0.115 ns drawn, -0.009 ns grounded (-0.123 ns)
     193 endpoints within 0.2 ns of the worst: largest loss -0.547 ns at u_pruner.u_pass_gate.u_cell_clone14/GATE
     u_axial_sram B_DOUT to b_dout_q, 32 endpoints: worst 0.423 ns drawn, 0.353 ns grounded
   hold at fast: worst slack 0.001 ns drawn, 0.003 ns grounded (+0.001 ns)

The flow's own STA reads lower than the sign-off's on the same paths (run 20: 0.021 against 0.064 ns
on the axial read), so the grounded fill was also timed by the sign-off command itself, on a copy of
the final database with the fill drawn as ``VSS`` wires (``signoff run --only slack,electrical``):
both passed, with setup +0.070 ns and hold +0.031 ns. The axial SRAM reads, at +0.064 ns in run 20,
now have 0.42 ns in the flow's timing, from the earlier clock.

What failed or went unchecked
-----------------------------

* The ECO check round did not pass its input on (above), and the check round's own reroute was not
  checked again before the fill. A hold margin of 0.05 ns in the repair round was not tried.
* The flow's timing of the grounded fill read -0.009 ns of setup on one endpoint. The sign-off's
  timing of the same bound passed. Floating fill was not extracted.
* Activ and Metal2 pass their density minimum by 1.75 and 1.30 points. Decap cells in place of
  fillers were not tried.
* The kit's extra DRC rules and the stricter antenna deck were not run.
* No second build was made, so the byte-for-byte repeat of the views was shown for the GDS stream
  only.
