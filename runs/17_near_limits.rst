Run 17: wire rounds that take the nets near a limit, and a seventh round
======================================================================

Run 16's database up to the second ECO round (``6_3_eco``, unchanged since run 15) taken on through
the wire rounds of commit 4a7107e and round 5 of commit 16b63aa, then the final database, the fill,
the views and a whole sign-off run by ``make signoff SIGNOFF_FLAGS=--record``. The stamps of every
stage up to the second ECO round matched the committed inputs, so make reran rounds 3 to 7 and what
follows them. The rounds ran at fourteen threads (``ROUTE_THREADS``), the rest at eight.
The build was a copy of run 16's folder whose stamps had their paths rewritten. That rewrite gave
the stamps new dates, so a first start reran the floorplan and power grid stages; it was stopped in
global placement. The two databases it wrote were byte for byte those of run 16 (``cmp``), and run
16's files and stamp dates were put back before the run proper.

Why
---

Run 16 failed sign-off on one pin: ``_35244_/Y`` (``sg13g2_inv_1``, net ``_00407_``, about 374 um of
wire to one buffer) at 300.6 fF against 300 at slow. A seventh round of the old wire script, on run
16's sixth-round result, found no net to mend:

.. code-block:: text

   eco: setup 0.004 ns, hold 0.023 ns on 6_3_eco_wires_3
   eco: 0 nets over a limit on extracted wire, buffered by length

Yet the same session's reading of the pin, on the same extraction, is over the limit:

.. code-block:: text

   Pin _35244_/Y ^ (corner slow)
   max capacitance    0.3000
   capacitance        0.3007
   -------------------------
   Slack             -0.0007 (VIOLATED)

``report_check_types -max_capacitance -violators`` printed nothing for it, with or without
``-corner slow`` and ``-digits 4``, and ``sta::max_capacitance_violation_count`` returned 0. The wire
rounds took their nets from that ``-violators`` list, so a pin a fraction of a femtofarad over its
limit was never mended. The wire and the pin capacitance of ``_00407_`` are the same in the flow's
extraction and in sign-off's (``*D_NET`` total 0.265124 pF before the 1.12 scale in both).

Change
------

- ``flow/6_3_eco_wires.tcl`` (rounds 3, 4, 6 and 7) reads the nearest 5000 pins of the slew and the
  capacitance checks (``report_check_types -max_count 5000 -digits 4 -no_line_splits``) and takes
  the net of every pin at 95% of its limit or above, where the old list took only the pins STA
  called violated. The reroute of a round's own nets moves its neighbours' coupling, so a net just
  under its limit is mended too. The parser stops on any line it cannot read, on a report without
  either check, and on a list whose last pin is still above 95%, since more could lie past it. On a
  copy of run 16's report it took 14 pins, ``_35244_/Y`` among them, and it failed, as it should,
  on a list cut short (``max slew list ends at 0.995 of its limit``), on an unparsed row, on an
  empty report and on a row split over two lines.
- Round 7 repeats the wire round on round 6's extraction, and the final stage reads its result.
- Round 5 names its SRAM output limit directly (an alias removed; same behaviour).

The rounds
----------

.. list-table::
   :header-rows: 1

   * - round
     - input slack, slow setup / fast hold (ns)
     - what it did
     - time (s)
   * - 3
     - -0.018 / 0.023
     - 55 nets near a limit (the old list took 36 on run 15): 74 buffers in 55 nets, 3 resized;
       2 cells resized for setup; 137 nets rerouted, 7 diodes
     - 2,233
   * - 4
     - -0.072 / 0.021
     - 8 nets near a limit: 5 buffers, 4 resized for setup; 18 nets rerouted
     - 1,209
   * - 5
     - -0.007 / 0.021
     - 195 + 1 port buffers (186 ports met logic before, 0 after); 24 SRAM outputs above 80% of
       their limit buffered at the pin (33 on run 16); 7 resized, 1 hold buffer; 451 nets rerouted,
       4 diodes
     - 1,763
   * - 6
     - -0.006 / 0.021
     - no net near a limit; 3 cells resized for setup; 6 nets rerouted
     - 1,296
   * - 7
     - 0.001 / 0.021
     - no net near a limit, no setup or hold repair, nothing rerouted: its input passed on
     - 100

The router left no marker in any round (``reports/*_route_drc.rpt`` empty).

``buffer_ports`` added 195 buffers where the script counts 185 ports meeting logic besides
``test_mode``. The other ten, read on run 16's fourth-round database: ``scan_out[16]`` and ``point_valid``
driven by a buffer, ``bist_dout[2]``, ``[5]`` and ``[6]`` driven by a hold delay cell, and
``bist_ren[2]``, ``bist_ren[3]``, ``bist_wen[0]``, ``bist_wen[2]`` and ``scan_in[12]``, each meeting
one hold delay cell and one antenna diode. ``buffer_ports`` buffers these as well, so every port now
meets a port buffer first.

On round 7's input the nearest pins stand at 94.8% of a slew limit
(``u_bank_y_sram.u_macro/A_MEN``, 0.5642 ns against 0.5952) and 81.4% of a capacitance limit
(bank Z ``A_DOUT[3]``, 52.1 fF against 64), from ``reports/6_3_eco_wires_4_electrical_before.txt``.

A round with nothing to change copies its input database with Tcl's ``file copy``, which keeps the
input's date, so round 7's output stood older than its stamp and make ran round 7 again at each
call (twice more during the sign-off target, about 4.5 minutes each, with the same result). Commit
c9749e9 touches each round's output.

Final database
--------------

.. code-block:: text

   cells 62283 (fillers aside: 310580), cell area 1429874 um2
   slow  setup wns 0.001 tns 0.000 hold wns 0.122 tns 0.000
   fast  setup wns 3.095 tns 0.000 hold wns 0.021 tns 0.000

Run 16's final database had 62,260 cells and 1,429,764 um2. ``make clock-report`` on the final
extraction, every clk sink with the SRAM clock pins:

.. code-block:: text

   slow  insertion delay 2.228 ns, skew 0.437 ns, SRAM clock pins from 1.988 to 2.057 ns, budgets met
   typ   insertion delay 1.423 ns, skew 0.280 ns, SRAM clock pins from 1.255 to 1.298 ns, budgets met
   fast  insertion delay 0.966 ns, skew 0.197 ns, SRAM clock pins from 0.841 to 0.891 ns, budgets met

The finishing stage took 173 s, the final extraction 107 s, the GDS 23 s and the fill 344 s.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ended as below; its last check, ir, reported at 4,452 s. The
pending list was emptied before the run (commit b266fc5), since round 7 found no pin at 95% of a
limit.

.. code-block:: text

   SIGNOFF PASS gunnlod_spb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  electrical   19 of 19 items passed, 1918 s
   PASS  slack        39 of 39 items passed, 1926 s
   rotation latency 7 cycles (limit 9)
   scan_chains: 17 chains, 0 broken, 11698 of 11698 scan flops chained, 0 plain flops

Electrical, worst pins at slow: slew ``u_overlap_sram.u_macro/A_BIST_BM[25]`` 0.5627 ns (at most
0.5952), capacitance bank Z ``A_DOUT[3]`` 51.86 fF (at most 64); ``_35244_/Y`` is no longer listed.
Worst slack in the sign-off reports:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
   * - func, slow
     - 0.0536
     - 0.1749
   * - func, typical
     - 2.1907
     - 0.1007
   * - func, fast
     - 3.1612
     - 0.0445
   * - shift, slow
     - 6.9296
     - 0.1751
   * - shift, typical
     - 7.4883
     - 0.1006
   * - shift, fast
     - 7.7993
     - 0.0537

The worst setup path is the overlap table's read, ``u_overlap_sram.u_macro/A_DOUT[6]`` into
``u_overlap_sram.dout_q[6]_reg`` (run 16: 0.0560 ns on ``dout_q[27]``). The worst hold path is
still ``u_rotation.write_data[58]_reg`` into bank Z's ``A_DIN[58]`` at fast.

Other figures of the run: power 133.3 mW over the workload's point window, IR drop 0.123% on VDD
(1.48 mV) and 0.153% on VSS (1.84 mV), DRC's main rules and LVS (12 of 12) clean on the filled GDS,
antennas, routing, gate simulation 24 of 24, bench 16 of 16, mutants 2 of 2, coverage 3 of 3,
equiv 6 of 6 and rtl 6 of 6 passed. The extra DRC rules and density were not run (sign-off's
notes: "the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000
cells", "density was not checked").

Antennas by a stricter deck
---------------------------

The kit's antenna deck counts a net as protected by any diode on it, even one that only a higher
metal joins. A copy of it that gives such nets their full ratio (the kit's ``antenna.drc`` with
the diode terms removed, run by KLayout in batch on ``6_filled.gds``; not part of the sign-off
configuration, and not committed) reported six gates over the cumulative ratio of 200 on run
17, and seven on run 16:

.. code-block:: text

   run 17, Ant.b_TopMetal2 (cumulative ratio, limit 200)
   bank X, four gates near (2249.7, 1362.3), (1922.8, 1395.9), (1974.8, 1358.1), (1979.9, 1362.3):
       207.98, 203.57, 201.13, 201.35
   bank Y, one gate near (1944.2, 739.1): 253.66
   _30248_ (sg13g2_nand4_1) near (1437.8, 442.9): 200.31

The bank X and Y gates lie inside the SRAM macros, under their input pins on the macros' top edge.
Five of the six stand within 10% of the limit. The bank Y gate, at 253.7 with 160 of it from
Metal4, lies under the pins ``A_ADDR[2]`` and ``A_BIST_ADDR[3]`` (x from 1944.06 to 1944.83 um);
which of the two nets it is was not resolved. On run 16 the same six and
``u_bank_y_sram.dout_q[6]_reg`` (200.47) were listed. No diode was added for these; they stay open.

The project's own scripts in the same target: rotation latency 7 cycles (limit 9); scan shift, 17
chains, 0 failed, on ``6_final.v``; four-state, 0 required outputs unknown on the RTL and on
``6_final.v``. ``make signoff`` ended without error.
