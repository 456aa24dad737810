Run 14: SRAM pin buffers, buffering by length and a second repair at global route, to global route
==================================================================================================

Four trials from one synthesis, each in a build folder of its own, taken to global routing and
judged there. The synthesis, floorplan and power grid are commit a347604's (71, 30 and 6 s). Each
trial ran at eight threads, except B2 at four.

- A: commit a347604 as it stands, with the Metal5 capacitance of the global-route estimate set
  from the fit in run 13 (0.198 fF/um).
- B: commit 5fb0a25. After global placement, every SRAM on a net that reaches several SRAMs gets
  a buffer of its own at its pin edge (``scripts/sram_pin_buffers.tcl``), and the electrical
  repair then buffers every wire over 400 um.
- B2: the same buffers, inserted before global placement, so that the placer places them.
- B3: B with commit fbc4cff, which repairs twice at global route.

Run 11's remaining slew and capacitance misses were mostly nets that cross a back-to-back SRAM
pair: BIST buses that one buffer drives into both macros, and single-drive gates of the read-back
multiplexer. The buffers and the length limit aim at those.

.. code-block:: text

   A   cells 49232, cell area 1077084 um2, SRAM area 831327 um2, utilization 53.4%
   B   sram_pin_buffers: 154 buffers at the pin edges of the SRAMs
       [INFO RSZ-0037] Found 1719 long wires.
       [INFO RSZ-0038] Inserted 2450 buffers in 1786 nets.
       cells 51611, cell area 1111685 um2, SRAM area 831327 um2, utilization 54.4%
   B2  sram_pin_buffers: 1047 buffers at the pin edges of the SRAMs
       cells 51013, cell area 1107143 um2, SRAM area 831327 um2, utilization 54.2%

After global placement the timing-driven placer's own repair had already split most BIST nets, so
in B only 154 SRAM inputs were on a net shared with another SRAM. Before global placement (B2)
every BIST net still reaches all six macros, and 1,047 buffers went in.

The clock tree stage gave the same figures on A as run 13 (slow setup +0.013 ns, hold +0.124 ns,
fast hold +0.077 ns), so the stages up to it repeat. None of the trials overflowed in global
routing. Before its repair, global routing now reads setup at -3.1 to -3.5 ns, where run 10's
estimate read -0.367, because the corrected Metal5 capacitance shows the slew of long nets. The
electrical repair on global routes then found:

.. list-table::
   :header-rows: 1

   * - trial
     - slew / capacitance misses before repair
     - Metal2 / Metal3 usage
     - setup WNS / TNS slow (ns)
     - hold WNS fast (ns)
   * - A
     - 409 / 106
     - 54.5% / 56.4%
     - -1.182 / -1.656
     - 0.013
   * - B
     - 260 / 49
     - 57.1% / 58.6%
     - -1.625 / -4.294
     - 0.050
   * - B2
     - 280 / 48
     - 56.5% / 57.7%
     - -0.175 / -1.283
     - -0.012
   * - B3
     - 260 / 49
     - 57.1% / 58.6%
     - -0.027 / -0.173
     - 0.050

In A and B the timing repair on global routes reached +0.001 and +0.004 ns, and the reports after
the incremental reroute read -1.182 and -1.625 ns. Both worst paths run through the control unit's
register read multiplexer, where a ``sg13g2_nand3_1`` drives a new wire buffer of the repair:

.. code-block:: text

   B   1    0.316    4.259    3.289    8.278 v _32061_/Y (sg13g2_nand3_1)
       1    0.051    0.215    1.008    9.286 v wire30992/X (sg13g2_buf_4)
       -1.625   slack (VIOLATED)

The two cells stand 395 um apart (1755.36, 835.38 and 1528.32, 665.28 um), round the corner of
the east SRAM column, and the net has 17 route guides. The repair timed the new net on the
placement estimate, about 80 fF, and saw the detoured route only after it. B3 repairs a second time
on the first pass's routes:

.. code-block:: text

   route repair pass 2: setup -1.625 ns, hold 0.050 ns
   slow  setup wns -0.027 tns -0.173 hold wns 0.189 tns 0.000
   fast  setup wns 2.818 tns 0.000 hold wns 0.050 tns 0.000

A with the second pass reached -0.017 ns in it and then stopped in antenna repair:

.. code-block:: text

   [ERROR GRT-0183] Net u_pair_issue.product_clk_clone6: heap underflow during 3D maze routing.

All 2,579 clock nets carry the tree builder's non-default rules, and this clone's net is one of
them. B3 did not meet the fault.

B3 went on to detailed routing as run 15. Its clock, by ``scripts/clock_report.tcl`` on the global
route database with wires estimated from placement:

.. code-block:: text

   slow  insertion delay 2.236 ns, skew 0.318 ns, SRAM clock pins from 2.024 to 2.121 ns
   typ   insertion delay 1.573 ns, skew 0.260 ns, SRAM clock pins from 1.418 to 1.506 ns
   fast  insertion delay 1.210 ns, skew 0.250 ns, SRAM clock pins from 1.049 to 1.157 ns

B2 places the buffers as intended, on every macro of a BIST net, but its single repair pass was not
repeated with the second one, so B2 and B3 are not compared on equal terms. It stays a trial.
