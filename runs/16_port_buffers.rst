Run 16: port buffers and SRAM output buffers by ECO
====================================================

Run 15's routed database (its fourth ECO round, ``6_3_eco_wires_2``) taken on through two new ECO
rounds of commit 5aec1c9, then the final database, the fill, the views and a whole sign-off run
by ``make signoff SIGNOFF_FLAGS=--record``. Every stage up to the fourth ECO round is run 15's,
unchanged: its stamps matched the committed inputs, so make reran only the new rounds and what
follows them. The rounds ran at fourteen threads (``ROUTE_THREADS``), the rest at eight.

Why
---

Run 15's sign-off left the electrical check open on two counts:

- 185 digital ports met logic with no buffer between (``point_data``, ``prdata`` and ``bist_dout``
  straight from their registers, the cluster, APB and BIST inputs straight into logic), since the
  flow had no port buffering step.
- Bank Z's ``A_DOUT[5]`` (72.48 fF) and ``A_DOUT[2]`` (65.53 fF) were over the 64 fF limit of the
  SRAM output pins. Their registers stand up to 193 um away, under the 200 um by which the wire
  rounds buffer, and on run 15's final extraction 33 SRAM outputs were above 80% of the limit.

The fix belongs at placement, where the buffers would be placed with the rest of the logic, but
that reruns every stage (about five hours here). An ECO on the routed database adds 228 cells to
62,026 and reroutes their nets only.

Round 5 (``flow/6_3_eco_ports.tcl``)
------------------------------------

``buffer_ports -inputs -outputs`` with ``sg13g2_buf_4``, then ``insert_buffer`` on ``test_mode``,
which ``buffer_ports`` skips because the SDC holds it by case analysis. The script counts the
ports whose net touches a cell other than a buffer, delay cell or diode, and stops if any is left.
Each SRAM output net above 80% of 64 fF at slow on the extracted wire then gets an
``sg13g2_buf_4`` at the pin edge, past the keep-out, driving the net's loads. Its log:

.. code-block:: text

   eco: setup 0.006 ns, hold 0.024 ns on 6_3_eco_wires_2
   [INFO RSZ-0027] Inserted 13 sg13g2_buf_4 input buffers.
   [INFO RSZ-0028] Inserted 182 sg13g2_buf_4 output buffers.
   eco: buffer_ports added 195 buffers
   eco: ports meeting logic: 186 before, 0 after (1 buffered by insert_buffer)
   eco: 33 SRAM outputs above 80% of their capacitance limit buffered at the pin
   [INFO RSZ-0051] Resized 6 instances: 6 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: 62020 cells locked during legalization
   eco: 0 cells moved without a new master
   eco: 466 nets rerouted

The script counts 186 ports where sign-off counted 185; the one more is ``test_mode``, which the
sign-off check leaves out as a port that does not switch. ``buffer_ports`` added 195 buffers where the
count, ``test_mode`` aside, found 185 ports; which 10 further ports it buffered was not looked up. ``reports/6_3_eco_ports_sram_outputs.txt`` lists the 33 SRAM outputs, from
``u_axial_sram.u_macro/B_DOUT[2]`` at 51.31 fF to ``u_bank_z_sram.u_macro/A_DOUT[5]`` at 72.70
fF; all have one load. The round took 2,035 s, antenna repair added 4 diodes on 4 nets, and the
router left no marker. Extracted:

.. code-block:: text

   slow  setup wns -0.005 tns -0.013 hold wns 0.124 tns 0.000
   fast  setup wns 3.091 tns 0.000 hold wns 0.023 tns 0.000

Round 6 (``flow/6_3_eco_wires.tcl`` again)
------------------------------------------

On round 5's extraction no net was over a slew or capacitance limit. Setup repair resized 4
cells, no hold miss was found, and 8 nets were rerouted, in 1,261 s.

Final database
--------------

.. code-block:: text

   cells 62260 (fillers aside: 310609), cell area 1429764 um2
   slow  setup wns 0.004 tns 0.000 hold wns 0.124 tns 0.000
   fast  setup wns 3.091 tns 0.000 hold wns 0.023 tns 0.000

Run 15's final database had 62,026 cells and 1,426,311 um2: the two rounds added 234 cells and
3,453 um2. ``make clock-report`` on the final extraction, every clk sink with the SRAM clock pins:

.. code-block:: text

   slow  insertion delay 2.227 ns, skew 0.436 ns, SRAM clock pins from 1.987 to 2.057 ns, budgets met
   typ   insertion delay 1.422 ns, skew 0.277 ns, SRAM clock pins from 1.255 to 1.298 ns, budgets met
   fast  insertion delay 0.966 ns, skew 0.195 ns, SRAM clock pins from 0.841 to 0.889 ns, budgets met

The finishing stage took 292 s, the final extraction 162 s and the GDS 25 s.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ended as below; its last check, ir, reported at 3,745 s.
The pending file was emptied before the run, so the miss is a fail rather than an open item; the
row for it was written after the run.

.. code-block:: text

   SIGNOFF FAIL gunnlod_spb (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  electrical   17 of 19 items passed, 1368 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _35244_/Y 300.6 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst _35244_/Y 300.6 fF (at most 300)

The port check and every SRAM output pin now pass. The one pin left over its limit is new:
``_35244_`` (``sg13g2_inv_1``) drives net ``_00407_``, about 374 um of wire to one buffer
(``wire31297``), at 300.6 fF in sign-off and 300.73 fF in the flow's reading of the final
extraction. Run 15 had it within its limit, and the sixth round's input (round 5's extraction)
showed no net over a limit (``reports/6_3_eco_wires_3_electrical_before.txt`` empty), so it
crossed the limit with the sixth round's 4 resized cells and 8 rerouted nets. Its row in the
pending list says so; an ECO round that buffers it, or a shorter wire limit at placement, would
mend it, and neither was run.

Worst slack in the sign-off reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
   * - func, slow
     - 0.0560
     - 0.1764
   * - func, typical
     - 2.1838
     - 0.1019
   * - func, fast
     - 3.1562
     - 0.0449
   * - shift, slow
     - 6.9292
     - 0.1773
   * - shift, typical
     - 7.4881
     - 0.1028
   * - shift, fast
     - 7.7992
     - 0.0557

The worst setup path is an overlap table read into ``u_overlap_sram.dout_q[27]_reg``, whose SRAM
output round 5 buffered (55.53 fF before); run 15's worst was 0.0578 ns on ``dout_q[6]``. The worst
hold path is still ``u_rotation.write_data[58]_reg`` into bank Z at fast, +0.0449 ns.

Other figures of the run: power 133.3 mW over the workload's point window, IR drop 0.123% on VDD
(1.48 mV) and 0.153% on VSS, DRC's main rules and LVS (12 of 12) clean on the filled GDS, antennas,
routing, gate simulation 24 of 24, bench 16 of 16, mutants and coverage passed. The extra DRC rules
and density were not run. ``scripts/scan_shift.sh`` chained all 11,698 scan flops in 17 chains.
