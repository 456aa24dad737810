Run 18: a flow that closes in its own stages
============================================

Run 17 signed off, but only after seven ECO rounds on the routed database. Each round took 20 to
40 minutes, because the detailed router passes over the whole die and the antenna repair behind it
passes again. The port buffers and the SRAM output buffers existed only because round 5 added them.
A clean ``make signoff`` took about six hours. In run 18 the placement stage buffers the ports and
the SRAM outputs, global routing repairs with margins measured on run 17, and the ECO stage is one
repair round and one check round.

The build started from run 17's synthesis (``1_synth.v`` and its stamp, copied). Every later stage
ran from the committed scripts by ``make`` at eight threads (``THREADS=8 ROUTE_THREADS=8``). Two
first tries stopped on errors and were mended before the stages that count (see Changes).

Margins before routing
----------------------

The margins come from run 17's routed netlist (``6_2_route.odb``, byte for byte run 16's too), timed
three ways in one session by ``scripts/parasitic_margins.tcl``: on the placement estimate, on a
fresh global route of the same netlist with the flow's layer adjustments, and on the first
extraction (``6_2_route_slow.spef`` and ``_fast.spef``). ``flow/parasitic_margins.py`` compares
them pin by pin and endpoint by endpoint. For slew and capacitance the figure is the extracted
value less the estimated one, as a share of the pin's limit, over the pins that stand at 50% of
their limit or more once extracted. For timing it is the estimated slack less the extracted one,
over the endpoints under 0.5 ns once extracted.

.. list-table:: Global-route estimate against the first extraction, run 17
   :header-rows: 1

   * - check
     - pins or endpoints
     - 50th
     - 90th
     - 95th
     - 99th percentile
   * - slew (share of the limit)
     - 1,046 of 208,589
     - +0.050
     - +0.149
     - +0.322
     - +0.447
   * - capacitance (share of the limit)
     - 336 of 59,877
     - +0.056
     - +0.161
     - +0.205
     - +0.273
   * - setup at slow (ns)
     - 374 of 27,105
     - -0.073
     - +0.242
     - +0.519
     - +0.611
   * - setup at slow, the two groups below set aside (ns)
     - 310
     - -0.109
     - +0.033
     - +0.056
     - +0.286
   * - hold at fast (ns)
     - 21,800 of 27,045
     - +0.008
     - +0.043
     - +0.068
     - +0.123

A net that the repair leaves at (1 - m) of its limit reaches 95% once extracted only if it grows by
more than m - 0.05 of the limit. We take m as 0.05 above the 90th percentile of the growth, which
gives 20% for both slew (0.05 + 0.149) and capacitance (0.05 + 0.161). On run 17's figures that
margin would have left 5 of the 35 slew pins and 8 of the 42 capacitance pins that reached 95% of a
limit estimated inside it; the rest are pins whose estimate was already over 80%. The 95th
percentile would ask for 37% of the slew limit, which buffers far more nets before routing for a
handful of pins that the ECO round mends net by net anyway. The ECO round buffers its own new
nets with the same 20%.

The setup tail is not a spread of the estimate. The 64 endpoints that lose more than about 0.2 ns
lie behind nets that the extraction puts near or over their slew limit: the descriptor clock gates
of ``u_stereo_buffer`` and the read data of ``u_control``, whose worst path runs through
``_32115_/Y`` (``sg13g2_nand3_1``, 173 fF, 2.34 ns of slew against 2.51). The electrical margin
mends those nets. Over the other 310 endpoints the 95th percentile is 0.056 ns, so global routing
repairs setup to 0.05 ns. Hold loses 0.068 ns at the 95th percentile at fast, so global routing
repairs hold to 0.07 ns (it was 0.05).

The placement estimate is far looser: the 90th percentile of the growth is 48% of the slew limit
and 60% of the capacitance limit, and setup loses 1.8 ns. No margin is set there. The one use of
that estimate is the choice of SRAM outputs to buffer. On the 352 SRAM outputs the extracted load
over the placement estimate is 0.96 at the 50th, 1.34 at the 90th, 1.49 at the 95th and 1.88 at
the 99th percentile. Round 5 of run 17 buffered outputs above 80% of the 64 fF limit on extracted
wire, so placement now buffers outputs above 0.8 / 1.49 = 0.54 of the limit (34.6 fF) on its
estimate. On run 17's placement that picks 97 outputs and catches 46 of the 51 that extracted over
80%.

Changes
-------

- Placement (``flow/4_1_global_place.tcl``) buffers every signal port after scan stitching
  (``scripts/port_buffers.tcl``: ``buffer_ports`` with ``sg13g2_buf_4``, and ``insert_buffer`` on
  ``test_mode``, which ``buffer_ports`` skips under case analysis). The nets between the ports and
  their buffers are ``dont_touch`` through the repairs, so no repair removes a port buffer. The
  first try held the buffers themselves instead, and ``repair_design`` stopped on the first
  register net that drove one (``RSZ-3006`` on ``req_wdata[18]``, load ``output30930/A``).
- Placement buffers the SRAM outputs above 35 fF on its estimate, at the pin edge past the
  keep-out, in ``scripts/sram_pin_buffers.tcl``. The pin-edge location is one proc there, for
  these buffers and for the buffers on nets that reach several SRAMs; it was copied between that
  script and ECO round 5 before.
- Global routing repairs with the margins above. The port nets are released before
  ``repair_antennas``, which stopped on the held ``scan_en`` net (``ODB-0373``) in the first try.
- The ECO stage is ``flow/6_3_eco.tcl``, run twice: a repair round on the first extraction and a
  check round on its extraction. A round balances the clock, buffers by length every net at 95% of
  a slew or capacitance limit or more with every other net held, repairs fanout, setup and hold,
  checks that every port still meets its buffer, legalizes the new and resized cells with every
  other cell locked, and reroutes the nets whose cells or pins changed. The wire and port scripts
  (``6_3_eco_wires.tcl``, ``6_3_eco_ports.tcl``) are gone.
- Tidying: the clock sinks are one proc (``scripts/clock_sinks.tcl``) for the tree stage, the
  clock balance and the clock report; the gate clones and the register groups share one proc
  that places a driver at a group's centre; the delay-chain trim walks up the tree with one proc;
  the stage timing reports are one proc in ``flow/load.tcl``.

The ECO reroute stays what the router allows: only the changed nets lose their wires, between
``global_route -start_incremental`` and ``-end_incremental``, but ``detailed_route`` still passes
over the whole die in its first iterations, and each antenna repair behind it does so again. What
cuts the time is the number of rounds.

Stages
------

Placement buffered 484 ports (483 by ``buffer_ports``, ``test_mode`` by ``insert_buffer``), 154
SRAM inputs on nets that reach several SRAMs and 144 SRAM outputs (``reports/place_sram_outputs.txt``;
the same rule picks 97 on run 17's final placement). The
clock tree stage came out as run 17's: 190 gates cloned into 1,031 more, 85 register groups, 182
delay chains with 79 buffers removed and a target of 2.054 ns. Global routing left no overflow on
any layer.

.. code-block:: text

   4_place      slow  setup wns -0.011 tns -0.011 hold wns -0.605 tns -136.456
   5_cts        slow  setup wns -0.016 tns -0.048 hold wns 0.121 tns 0.000
                fast  setup wns 2.776 tns 0.000 hold wns 0.080 tns 0.000
   6_1 initial  wns max -3.855, worst slack min -0.157
   6_1 pass 2   route repair pass 2: setup -0.956 ns, hold 0.067 ns
   6_1 final    slow  setup wns -0.045 tns -0.056 hold wns 0.192 tns 0.000
                fast  setup wns 2.821 tns 0.000 hold wns 0.032 tns 0.000

Hold at fast ends at 0.032 ns, under the 0.07 ns it was repaired to, because the antenna repair
that follows the two passes adds 211 diodes and 102 jumpers. Detailed routing ended with no router
marker (``reports/detail_route_drc.rpt`` empty) after the main pass and two antenna passes (19
nets and 24 diodes, then 1 net and 1 diode), and ``check_antennas`` then found none.

First extraction
----------------

.. code-block:: text

   slow  setup wns -0.668 tns -0.940 hold wns -0.044 tns -0.120
   fast  setup wns 3.038 tns 0.000 hold wns -0.058 tns -0.891
   eco: 2 nets at 95% of a limit or more on extracted wire, buffered by length

On the same first extraction run 17 had 35 slew pins and 42 capacitance pins at 95% of a limit or
more (from the comparison above), and its first wire round, two rounds later, still took 55 nets.
Run 18 has 2 slew pins and 2 capacitance pins there, on 2 nets. One of them sets the worst setup
path: ``_30150_`` (``sg13g2_a22oi_1``) of the BIST read-back drives 294 fF with 3.75 ns of slew
(limit 2.51) into ``wire31788``, and ``u_bist_port.bist_dout[38]_reg`` misses by 0.668 ns. The next
worst endpoints miss by 0.108 ns and less. Setup is thus worse than run 17's -0.239 ns at the first
extraction only through that one net, which the ECO round buffers. Hold is as before (-0.058 ns
against -0.054).

.. list-table:: Before and after, to the first extraction
   :header-rows: 1

   * - figure
     - run 17
     - run 18
   * - cells after detailed placement
     - 51,611
     - 52,201
   * - global route, slow setup WNS / fast hold WNS (ns)
     - -0.027 / 0.050
     - -0.045 / 0.032
   * - global-route overflow, router markers
     - 0, 0
     - 0, 0
   * - first extraction, slow setup WNS / TNS (ns)
     - -0.239 / -0.377
     - -0.668 / -0.940
   * - first extraction, fast hold WNS (ns)
     - -0.054
     - -0.058
   * - first extraction, slew / capacitance pins at 95% of a limit or more
     - 35 / 42
     - 2 / 2
   * - ECO rounds
     - 7
     - 2 in the flow, 1 started

The ECO repair round added 2 clock balance buffers on 4 branches (sinks from 1.771 to 2.250 ns,
0.478 ns of skew), put 4 buffers in the two nets, and 40 buffers in 29 nets for 28 fanout
violations (run 17's first round found 26; whether the antenna diodes make them was not looked
up). It resized 12 cells for setup, which its own reading then put at +0.002 ns, inserted 36 hold
buffers (hold at +0.020 ns), locked 62,561 cells during legalization, and rerouted 176 nets:

.. code-block:: text

   eco: 62561 cells locked during legalization
   eco: 0 cells moved without a new master
   eco: 176 nets rerouted

Stage times
-----------

``logs/times.txt`` at eight threads, against runs 16 and 17 (detailed routing and the ECO rounds
of those runs at fourteen threads):

.. list-table::
   :header-rows: 1

   * - stage
     - run 18 (s)
     - runs 16 and 17 (s)
   * - floorplan, power grid
     - 53, 7
     - 38 to 53, 7 to 12
   * - global placement
     - 618
     - 515
   * - detailed placement
     - 162
     - 106
   * - clock tree
     - 430
     - 412
   * - global route
     - 1,734
     - 1,362 to 1,543
   * - detailed route
     - 5,565
     - 3,520
   * - extraction before the first ECO round
     - 124
     - 134
   * - ECO rounds
     - see below
     - 2,323, 2,267, 2,233, 1,209, 1,763, 1,296 and 100, each with an extraction of about 130
   * - ECO repair round
     - stopped after about 1,600
     - 
   * - ECO check round, final, fill, views
     - not run
     - 266 (final), 463 (fill), about 300 (views)

What was not run or not checked
-------------------------------

The ECO repair round was stopped at the session's end, about 27 minutes in, during the third
iteration of its detailed routing. The router's first two iterations over the whole die had left
5,013 and then 4,078 violations for the 176 rerouted nets, so it was some way from done. This run
therefore has no extraction after the ECO, no check round, no final database, fill, views or
sign-off run, and no figures of setup, hold or electrical pins after the ECO. Whether the check
round passes its input on unchanged, as it should, is open. So is the time of a whole ``make
signoff``, which was not measured. From the times above, synthesis to the first extraction takes
about 2.4 hours at eight threads. With an ECO round of about 45 minutes, a check round of about 7,
the final stages, fill, views and clock report of about 25 and the sign-off command's 75 minutes,
it comes to about five hours at eight threads. Scaled by run 17's routing at the Makefile's
fourteen routing threads (3,520 s against 5,565 s here), it comes to about four hours, with no
margin under the aim.
``make ci-flow`` was not run on this
placement, since the flow held all eight threads.

The detailed routing stage took 5,565 s at eight threads: 3,050 s for the main pass and 1,156 and
1,032 s for the two antenna passes, each with its pin access. An antenna repair with more margin
at global routing could save those, and was not tried. The detailed router still passes over the whole die in each ECO round. Routing only the
changed nets would take a scratch session in which every other net is held as special wiring, as
the kit notes describe, and was not tried.
