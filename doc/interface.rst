=====================
Gunnlod-SPB interface
=====================

Gunnlod-SPB takes the axial and stereo clusters of 512 strip modules on two 32-bit valid/ready
streams and sends 64-bit space points to the trigger formatter. An APB4 slave on its own clock loads
the tables and thresholds and reads the counters, and the SRAM BIST ports and the scan chains are
brought to pins. This document gives everything that can be seen at the pins, and it is written so
that the block can be verified from it. The way the block computes its results (window test, pass
rule of the ghost pruner, point arithmetic) is given in the specification.

Ports
=====

Every output is driven straight from a flop. In the ``func`` mode the ports have the budgets below,
and in ``shift`` every port has 10 ns of the 40 ns period. The constraints drive every input with
``sg13g2_buf_4`` and load every output with 20 fF.

.. list-table:: Ports
   :header-rows: 1
   :widths: 20 8 8 22 42

   * - port
     - dir
     - width
     - clock
     - budget in ``func``
   * - ``clk``
     - in
     - 1
     - core clock, 8.316 ns
     -
   * - ``rst_n``
     - in
     - 1
     - asynchronous, active low
     - synchronized inside
   * - ``pclk``
     - in
     - 1
     - APB clock, 20 ns
     -
   * - ``presetn``
     - in
     - 1
     - asynchronous, active low
     - synchronized inside
   * - ``axial_data``
     - in
     - 32
     - ``clk``
     - 3.75 ns input delay
   * - ``axial_valid``
     - in
     - 1
     - ``clk``
     - 3.75 ns input delay
   * - ``axial_ready``
     - out
     - 1
     - ``clk``
     - 3.75 ns output delay
   * - ``stereo_data``
     - in
     - 32
     - ``clk``
     - 3.75 ns input delay
   * - ``stereo_valid``
     - in
     - 1
     - ``clk``
     - 3.75 ns input delay
   * - ``stereo_ready``
     - out
     - 1
     - ``clk``
     - 3.75 ns output delay
   * - ``point_data``
     - out
     - 64
     - ``clk``
     - 3.3 ns output delay
   * - ``point_valid``
     - out
     - 1
     - ``clk``
     - 3.3 ns output delay
   * - ``point_ready``
     - in
     - 1
     - ``clk``
     - 3.3 ns input delay
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - 10 ns input delay
   * - ``paddr``
     - in
     - 16
     - ``pclk``
     - 10 ns input delay
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - 10 ns input delay
   * - ``pstrb``
     - in
     - 4
     - ``pclk``
     - 10 ns input delay
   * - ``pprot``
     - in
     - 3
     - ``pclk``
     - 10 ns input delay (ignored)
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - 10 ns output delay
   * - ``pready``, ``pslverr``
     - out
     - 1 each
     - ``pclk``
     - 10 ns output delay
   * - ``bist_en``
     - in
     - 1
     - ``clk``
     - 3.75 ns input delay
   * - ``bist_men``, ``bist_wen``, ``bist_ren``
     - in
     - 8 each
     - ``clk``
     - 3.75 ns input delay
   * - ``bist_addr``
     - in
     - 9
     - ``clk``
     - 3.75 ns input delay
   * - ``bist_din``, ``bist_bm``
     - in
     - 64 each
     - ``clk``
     - 3.75 ns input delay
   * - ``bist_dout``
     - out
     - 64
     - ``clk``
     - 3.75 ns output delay
   * - ``test_mode``
     - in
     - 1
     - static
     - held at 0
   * - ``scan_en``
     - in
     - 1
     - ``clk``, ``pclk``
     - 3.75 ns input delay, held at 0
   * - ``scan_in``
     - in
     - 17
     - ``clk`` (bits 0 to 15), ``pclk`` (bit 16)
     - 3.75 ns input delay
   * - ``scan_out``
     - out
     - 17
     - ``clk`` (bits 0 to 15), ``pclk`` (bit 16)
     - 3.75 ns output delay

Cluster streams
===============

A word moves at a ``clk`` edge where valid and ready are both high. The readies are registered
outputs, and the block reads ``*_data`` only at such an edge, so valid may rise and fall freely. The
two streams are independent, and each side's ready depends only on that side's buffer.

.. list-table:: Cluster word
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - [11:0]
     - centroid
     - cluster centroid in half-strips, unsigned
   * - [19:12]
     - charge
     - unsigned, 0 reserved for the empty-module word
   * - [29:20]
     - module
     - module number, 0 to 511 (taken from the start word only)
   * - [30]
     - start
     - first word of a module
   * - [31]
     - end
     - last word of a module

A module is the words from a start word to an end word, and a one-word module has both flags. Every
word of a module is a cluster, except the empty-module word (start and end set, charge 0), which
opens and closes a module with no clusters.

Input requirements on the neighbours
------------------------------------

The sender of each stream must keep to these rules. The block relies on them to pair modules and to
line the streams up again after a loss.

* Every event carries all 512 modules, 0 to 511 in rising order, on both streams.
* A module without clusters on a side is sent as one empty-module word.
* Charge 0 is used only in the empty-module word. A charge-0 word that is not an empty-module word
  is stored as a cluster and is not detected.

What the block does with each word
----------------------------------

* A word outside a module (no start word seen since reset, BIST or an error) is discarded and not
  counted.
* A cluster after the 16th of a module is not stored. The module's OVERFLOW flag is set, and when
  the module closes ``OVERFLOWS`` counts one for that side.
* A start word whose module number is above 511 is a protocol error. The module is dropped and the
  side discards words until the next start word.
* A start word while a module is open is a protocol error. The open module is dropped without a
  trace, and the start word then begins a new module and is checked like any other start word.
* Each protocol error adds one to ``PROTOCOL_ERRORS``.

Modules are paired by number at the heads of the two sides. When the numbers differ, the head that
is behind, judged by d = (stereo - axial) mod 512, is dropped alone and counts one in
``MISMATCHES``. For d from 1 to 255 the axial head is dropped, and for d from 256 to 511 the stereo
head. Every pair counts one in ``MODULES``. A pair with no clusters on one side gives no points.

A buffer holds 32 modules per side. While it is full, or the block is disabled, in reset or in BIST,
the side's ready is low. When the buffer fills, up to two more words are taken into the input
registers before the ready falls, and they wait there without loss. A module whose words were partly received when the block was disabled stays
open and continues when the block is enabled again.

Space points
============

``point_valid`` and ``point_data`` come from the point FIFO's registers. Once ``point_valid`` is
high, it stays high and ``point_data`` holds until an edge with ``point_ready`` high. ``point_ready``
may change in any cycle, and no output depends on it within the same cycle. ``point_data`` has no
defined value while ``point_valid`` is low.

.. list-table:: Point word
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - [19:0]
     - x
     - signed, in units of the translation's least significant bit
   * - [39:20]
     - y
     - signed, as x
   * - [59:40]
     - z
     - signed, as x
   * - [60]
     - LAST
     - last point of its module
   * - [61]
     - OVERFLOW
     - the module overflowed on either side
   * - [62]
     - SATURATED
     - v or any of x, y and z of this point was clipped
   * - [63]
     - PRUNED
     - the ghost pruner dropped at least one pair of this module

Modules leave in the order in which they were paired, and the points of a module in ascending
axial index. A module that gives no point sends nothing, so LAST, OVERFLOW and PRUNED are seen only
on modules with at least one point.

Latency and throughput
======================

The rotation array takes exactly 7 cycles from the crossing register to the point register. The
time from a module's words to its points is not fixed, because it depends on the modules ahead of
it, their sizes and the pruner. A module's points can also wait for the modules behind it that share
its pruner slot, or for three idle comparator cycles that close the slot. Verification should
compare the order and contents of the points and not their timing. The throughput rule is in the specification, and the sustained workload run
measures the point rate.

Registers
=========

Registers are 32 bits at byte addresses. Bits not listed read as 0 and ignore writes.

.. list-table:: Register map
   :header-rows: 1
   :widths: 16 16 10 16 42

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``CTRL``
     - RW
     - 0x0000_0000
     - [0] ENABLE. Any accepted write clears every counter.
   * - 0x0004
     - ``STATUS``
     - RO
     - 0x0000_0009
     - [0] IDLE, [1] ENABLE, [2] BIST_ACTIVE, [3] BUFFERS_EMPTY
   * - 0x0008
     - ``THRESHOLD``
     - RW
     - 0x0000_0000
     - [3:0] T of the charge-ratio test
   * - 0x0010 + 4n, n = 0 to 6
     - ``BOUNDn``
     - RW
     - 0x0000_03FF
     - [9:0] bound n (a module at or above it counts one towards its type)
   * - 0x0040 + 4n, n = 0 to 7
     - ``KCONSTn``
     - RW
     - 0x0000_0000
     - [7:0] K of module type n, unsigned
   * - 0x0080 to 0x0098
     - counters
     - RO
     - 0x0000_0000
     - see Counters

.. list-table:: STATUS fields
   :header-rows: 1
   :widths: 12 22 66

   * - bit
     - name
     - meaning
   * - 0
     - IDLE
     - no module between the start of its stereo load and the point FIFO write of its last point
   * - 1
     - ENABLE
     - copy of ``CTRL.ENABLE``
   * - 2
     - BIST_ACTIVE
     - the registered ``bist_en`` is high
   * - 3
     - BUFFERS_EMPTY
     - both buffers have no open module and no module waiting

The module type is the number of ``BOUNDn`` values that the module number reaches, from 0 to 7.
With the reset value 0x3FF no module reaches any bound, so every module has type 0.

Counters
--------

The counters are 32 bits and stop at 0xFFFF_FFFF. A core reset, a BIST session and any accepted
write to ``CTRL`` clear them.

.. list-table:: Counters
   :header-rows: 1
   :widths: 12 22 66

   * - address
     - name
     - adds
   * - 0x0080
     - ``POINTS``
     - one for each point written into the point FIFO
   * - 0x0084
     - ``MODULES``
     - one for each paired module, including pairs with no clusters on a side
   * - 0x0088
     - ``PAIR_DROPS``
     - the candidates left after the last pass, added once for each pruner slot of up to eight
       modules, 0 to 256 at a time
   * - 0x008C
     - ``OVERFLOWS``
     - one for each side of a module that overflowed, when it closes (two if both sides did)
   * - 0x0090
     - ``PROTOCOL_ERRORS``
     - one for each protocol error on either side (two if both sides have one in one cycle)
   * - 0x0094
     - ``MISMATCHES``
     - one for each head dropped by the module-number comparison
   * - 0x0098
     - ``SATURATIONS``
     - one for each point with SATURATED set

A module dropped by a protocol error never closes, so it does not count in ``OVERFLOWS``.

Tables
------

The four tables are the SRAMs of the block, read and written over APB. They have no reset and keep
their contents through a core reset and an APB reset. BIST overwrites them.

.. list-table:: Table addresses
   :header-rows: 1
   :widths: 20 18 62

   * - addresses
     - table
     - entry
   * - 0x2000 to 0x27FC
     - ``OVERLAP``
     - entry = ``paddr[10:2]`` = {type[2:0], Ca[11:6]}
   * - 0x4000 to 0x4FFC
     - ``BANK_X``
     - entry = ``paddr[11:3]`` = module number, ``paddr[2]`` selects the half
   * - 0x6000 to 0x6FFC
     - ``BANK_Y``
     - as ``BANK_X``
   * - 0x8000 to 0x8FFC
     - ``BANK_Z``
     - as ``BANK_X``

.. list-table:: Table entries
   :header-rows: 1
   :widths: 26 14 60

   * - word
     - bits
     - field
   * - ``OVERLAP``
     - [12:0]
     - LO, signed window low offset in half-strips
   * -
     - [28:16]
     - HI, signed window high offset in half-strips
   * -
     - [15:13], [31:29]
     - stored and read back, not used
   * - bank, ``paddr[2]`` = 0
     - [15:0]
     - RU, Q1.15 signed
   * -
     - [31:16]
     - RV, Q1.15 signed
   * - bank, ``paddr[2]`` = 1
     - [23:0]
     - T, 24-bit signed translation
   * -
     - [31:24]
     - stored and read back, not used

A 64-bit bank word is written 32 bits at a time through the SRAM's bit mask, so a write to one half
leaves the other half as it was. ``pstrb`` selects the bytes within the half.

APB
===

The slave follows APB4 with any number of wait states. Each access is passed to the core domain and
answered from there, so ``pready`` stays low for a few ``pclk`` cycles. With both clocks at their
nominal rates and neither domain in reset, ``pready`` is sampled high no later than the 16th ``pclk``
edge after the edge that ends the setup phase. The longest case waits for the previous access's acknowledge to fall (about three ``clk``
and two ``pclk`` cycles), crosses into the core (three ``clk`` cycles), reads a table (five ``clk``
cycles) and crosses back (three ``pclk`` cycles).

The block is specified at the nominal clock rates, except that ``pclk`` may run slower, and may stop
while no access is in progress.

* ``pstrb`` gives the byte enables of a write, for registers and tables alike. A byte whose strobe
  is 0 keeps its value.
* ``pprot`` is ignored.
* ``paddr[1:0]`` are ignored, so every access is to a whole word.
* ``prdata`` is valid in the cycle where ``pready`` is high on a read without error. It has no
  defined value when ``pslverr`` is high.
* A write to ``CTRL`` clears the counters whatever its strobes are, and ENABLE changes only when
  ``pstrb[0]`` is set.

.. list-table:: Accesses that end with PSLVERR
   :header-rows: 1
   :widths: 58 42

   * - access
     - effect
   * - write to ``STATUS`` or a counter
     - nothing changes
   * - read or write of an unmapped address
     - nothing changes
   * - write to ``THRESHOLD``, ``BOUNDn`` or ``KCONSTn`` while ENABLE is 1 or IDLE is 0
     - nothing changes
   * - read or write of a table while ENABLE is 1 or IDLE is 0
     - nothing changes
   * - any write, or any table access, while the core is held for BIST (see State after BIST)
     - nothing changes
   * - any access while the core is in reset or not yet ready after it
     - nothing changes
   * - an access that is in progress when the core reset asserts
     - ends with OKAY instead if the core had carried it out (a write is done, a read returns the
       entry), otherwise unknown, and software rewrites the entry

Register reads, including ``STATUS`` and the counters, are answered whenever the core is out of
reset, and also during BIST. A ``CTRL`` write is accepted whenever the core is out of reset and not
held for BIST.

The unmapped addresses are 0x000C, 0x002C to 0x003C, 0x0060 to 0x007C, 0x009C to 0x1FFC,
0x2800 to 0x3FFC, 0x5000 to 0x5FFC, 0x7000 to 0x7FFC and 0x9000 to 0xFFFC.

To load tables, software clears ``CTRL.ENABLE``, waits until ``STATUS.IDLE`` is 1, writes the tables
and registers, and sets ENABLE again. Modules already in the buffers stay there while the block is
disabled and use the new tables.

Resets
======

Core reset alone
----------------

The core reset asserts just after the third ``clk`` edge that samples ``rst_n`` low and releases
just after the third edge that samples it high. It needs a running ``clk``. Until it asserts the
block works normally, so stream words can still be taken in the cycles after ``rst_n`` falls.

* The pipeline, the buffers, the lane banks, the pruner and the point FIFO are cleared. Modules in
  the buffers and points in the FIFO are lost.
* The registers take their reset values, so the block is disabled, and the counters are 0.
* ``axial_ready`` and ``stereo_ready`` are low and ``point_valid`` is low. No stream word is taken
  during the reset.
* Every APB access ends with PSLVERR and changes nothing, except one that was in progress when the
  reset asserted. That access ends with OKAY if the core had carried it out (a read then returns
  the entry), and otherwise with PSLVERR and an unknown outcome, so software rewrites that entry.
* The tables keep their contents. A table write that meets the reset either completes or does not
  happen, and the neighbouring entries are not touched.

After the release the readies stay low until software sets ENABLE, and each side then discards
words until the next start word. APB accesses succeed once the core's ready has crossed into the APB
domain, about three ``clk`` and two ``pclk`` cycles after the release. The core sets its ready only
after it has seen the request low, and its request synchronizer needs two of those ``clk`` edges to
get there from its reset value. An access that starts in the first cycle after the release ends
with PSLVERR and changes nothing.

APB reset alone
---------------

``presetn`` clears the APB side at once, and the APB side leaves reset two ``pclk`` edges after
``presetn`` rises. During that time ``pready`` and ``pslverr`` are low, so no access is accepted.

* The pipeline, the streams, the registers, the counters and the tables are not affected.
* An access that was in progress is carried out by the core at most once, or not at all. No other
  register or entry changes.
* The first access after the release waits, with ``pready`` low, until the core has finished any
  earlier request and dropped its acknowledge, and then completes normally.

When both resets are asserted together, each domain behaves as described for it alone. When both
resets are released close together, the first access ends with PSLVERR and changes nothing, or waits
and completes normally.

Where requests meet
===================

.. list-table:: Outcome of requests on one resource
   :header-rows: 1
   :widths: 45 55

   * - requests
     - outcome
   * - a ``CTRL`` write and a counter increment in the same cycle
     - the clear wins, and the increment of that cycle is lost (for ``PAIR_DROPS`` the drops of a
       whole slot)
   * - two increments of one counter in one cycle (both sides)
     - both count
   * - an increment of a counter at 0xFFFF_FFFF
     - the counter stays at 0xFFFF_FFFF
   * - a counter read and an increment in the same cycle
     - the order is free, the read gives the value before or after the increment
   * - a table access or configuration write while the pipeline runs
     - refused with PSLVERR, so a module never sees its tables or thresholds change
   * - a ``CTRL`` write that clears ENABLE while modules are in the pipeline
     - modules whose stereo load has begun finish and their points are sent, no new module is
       paired, and the readies fall one cycle after ENABLE, so one more word per side can be taken
   * - a write to one half of a bank word, then to the other
     - each changes only its own half
   * - buffer write (port A) and sequencer read (port B) of one buffer
     - never on the same address, because a slot is read only after it has closed
   * - BIST access to one address of a two-port buffer from both ports in one cycle
     - the datasheet defines no result, and the BIST controller must avoid it
   * - several ``bist_ren`` bits set
     - the lowest port number drives ``bist_dout``
   * - several ``bist_men`` bits set with ``bist_wen``
     - every selected port writes ``bist_din`` at ``bist_addr`` under ``bist_bm``
   * - ``bist_en`` rising while the streams run
     - as a core reset for the pipeline, the buffers, the FIFO, the registers and the counters
   * - ``bist_en`` rising during an APB access
     - a table access ends with PSLVERR and the outcome for its entry is unknown. A register
       write that the core takes up to edge E + 1 ends without error, and the register then takes
       its reset value. ``bist_en`` is therefore raised only with no APB access in progress
   * - an APB reset during an access
     - the access is done once or not at all, never twice
   * - a core reset during an access
     - OKAY if the core had carried it out (a read then returns the entry), otherwise PSLVERR with
       unknown outcome (see Core reset alone)

SRAM BIST
=========

All BIST pins are on ``clk`` and are registered at the pins. A macro acts one edge later, its read
data is registered beside it, and a registered multiplexer drives ``bist_dout``. A read sampled at
edge n gives its word on ``bist_dout`` after edge n + 3. The 32-bit macros use bits [31:0] of
``bist_din`` and ``bist_bm`` and return zeros in ``bist_dout[63:32]``. In a bank word, the half with
``paddr[2]`` = 0 is bits [31:0] of ``bist_din``, ``bist_bm`` and ``bist_dout``, and the half with
``paddr[2]`` = 1 is bits [63:32].

.. list-table:: BIST port numbers (bit k of ``bist_men``, ``bist_wen``, ``bist_ren``)
   :header-rows: 1
   :widths: 10 40 50

   * - k
     - port
     - macro
   * - 0
     - axial buffer, port A
     - ``u_axial_sram``, two-port 512x32
   * - 1
     - axial buffer, port B
     - ``u_axial_sram``
   * - 2
     - stereo buffer, port A
     - ``u_stereo_sram``, two-port 512x32
   * - 3
     - stereo buffer, port B
     - ``u_stereo_sram``
   * - 4
     - overlap table
     - ``u_overlap_sram``, single-port 512x32
   * - 5
     - bank X
     - ``u_bank_x_sram``, single-port 512x64
   * - 6
     - bank Y
     - ``u_bank_y_sram``, single-port 512x64
   * - 7
     - bank Z
     - ``u_bank_z_sram``, single-port 512x64

A write sets the port's ``bist_men`` and ``bist_wen`` bits, and a read its ``bist_men`` and
``bist_ren`` bits. Both set is a write-through, as the datasheet defines it.

Sequencing
----------

Let E be the first ``clk`` edge that samples ``bist_en`` high, and F the first edge after it that
samples ``bist_en`` low.

* After E the core reset is requested, and after E + 1 the core is in reset and the functional SRAM
  enables are low.
* ``BIST_EN`` reaches the macros after E + 2.
* Operations sampled at the edges from E + 3 to F - 1 act, and all others are ignored. The edge F
  already begins the exit, so an operation sampled there is dropped like the ones after it.
* ``BIST_EN`` falls at the macros after F + 2, and the core leaves reset after F + 3.
  ``STATUS.BIST_ACTIVE`` is high from E until F + 2.
* ``bist_en`` can be raised again at any time, since the block keeps the guard cycles itself.
* BIST needs ``rst_n`` high. While the core reset is asserted the BIST port is in reset too. An
  operation sampled at the edge after which the core reset asserts, or later, is ignored. One
  sampled before it acts.

An operation acts only when ``bist_en`` was sampled high at its own edge and at the three edges
before it. This keeps the BIST memory enables low in the cycle on each side of every ``BIST_EN``
change, as the datasheets require, and it is why the operations sampled at E to E + 2 and at F to
F + 2 are ignored. ``bist_dout`` is 0 after a core reset and holds the last word read until the next
read arrives.

State after BIST
----------------

When the core leaves reset after F + 3, the block is in the state that follows a core reset. It is
disabled, the registers hold their reset values, the counters are 0, the buffers and the point FIFO
are empty, and each side discards words until the next start word. The tables hold whatever BIST
left in them, so software must reload ``OVERLAP`` and the three banks before it sets ENABLE.

During BIST, ``STATUS`` reads 0x0000_000D (IDLE, BIST_ACTIVE and BUFFERS_EMPTY set) and the
counters read 0. Every APB write and table access ends with PSLVERR from E + 1 until F + 4, one
cycle after the core leaves reset, which is two cycles longer than ``STATUS.BIST_ACTIVE`` stays
high.

Scan and test
=============

.. list-table:: Test ports
   :header-rows: 1
   :widths: 20 80

   * - port
     - use
   * - ``test_mode``
     - 1 for scan shift and capture. It takes the flops' asynchronous resets from ``rst_n`` and
       ``presetn`` directly. It must be 0 in functional operation.
   * - ``scan_en``
     - 1 during shift. It enables every clock gate and holds every SRAM memory enable low. It must
       be 0 in functional operation.
   * - ``scan_in[k]``, ``scan_out[k]``
     - chain k, on ``clk`` for k = 0 to 15 and on ``pclk`` for k = 16

In the RTL ``scan_out`` is tied low. The chains are stitched after placement, and then each
``scan_out`` bit is the last flop of its chain. Shift runs at 25 MHz on both clocks. The chain
lengths come from the scan stitching run and are given with the hand-off views.
