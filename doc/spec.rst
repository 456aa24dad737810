=========================
Gunnlod-SPB specification
=========================

Gunnlod-SPB is the stereo space-point builder of a strip tracker's readout-driver ASIC. One instance
serves a group of 512 double-sided modules. It takes the axial and the stereo clusters of each module
on two streams, pairs them inside the module, removes ghost pairs, and turns every surviving pair into
a global (x, y, z) point for the trigger formatter. The chip carries four instances.

The block is one flat hard macro, ``gunnlod_spb``, in IHP SG13G2. The core clock ``clk`` runs at
120.24 MHz (8.316 ns), three times the bunch-crossing clock, and the APB clock ``pclk`` at 50 MHz,
asynchronous to it. The statement of work plans about 32,000 standard cells and six SRAM macros, and
the block builds one space point per cycle. The number of comparator lanes is the parameter
``LANES``, allowed from 8 to 16. The first synthesis set it to the value that comes nearest
32,000 cells, which is 8. The design synthesized to 37,933 logic cells at ``LANES`` = 8 and to
38,843 at ``LANES`` = 16, counted without buffers and tie cells, in yosys runs of the flow's
synthesis script. Those runs came before the result register of the pruner and the difference and
product registers of the pair issue were added. With them, run 04 synthesized to 38,734 logic cells
at ``LANES`` = 8.

What the neighbours see at the pins (ports, word formats, registers, tables and the rules where
requests meet) is specified in the interface specification. This document explains how the block
works, how it is laid out and how its budgets were derived.

Data flow
=========

Clusters enter on the west edge, one word per cycle on each stream, and are stored per module in
two cluster buffers. The module sequencer pairs the two sides' modules by number. It loads the
stereo clusters of a module into a lane bank and then reads the axial clusters one per cycle. For
each axial cluster the overlap lookup gives a window of stereo positions and an interval of stereo
charges, and every lane tests one stereo cluster against both. The results of a module fill a
16 x 16 candidate matrix, which the ghost pruner reduces to unique pairs. The pair issue sends one
pair a cycle into the crossing and the rotation array, and the finished points leave through a
16-entry FIFO on the east edge.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 50 28

   * - unit
     - contents
     - cells
   * - cluster buffers (one per side)
     - skid register, writer on port A of a two-port 512x32 SRAM, descriptor FIFO, overflow and
       protocol checks
     - 2 x 1,300 (estimate)
   * - module sequencer
     - head pairing, a ring of eight lane slots of eight entries and 16 lane banks of two
       entries, port B reads of both buffers, slot packing, row pipeline, pruner credits
     - 2,300 (estimate)
   * - overlap lookup
     - module type from seven bounds, single-port 512x32 table, two dividers for the charge
       interval, clipped window, copies for every four lanes
     - 700 (estimate)
   * - comparator and charge-ratio lanes
     - ``LANES`` lanes, each with two 12-bit and two 8-bit compares
     - 8 x 134 (first synthesis)
   * - candidate matrix and ghost pruner
     - 16 x 16 build buffer of up to eight modules, three queue stages, one pass stage, result
       register, dropped-pair count
     - about 12,300 (first synthesis)
   * - pair issue and crossing
     - holding, pair, difference and product registers, point FIFO credits, stereo coordinate
       multiply
     - 2,000 (estimate)
   * - rotation array
     - three single-port 512x64 coefficient banks, six 16 x 16 multipliers, adders, rounding
     - 7,000 (estimate)
   * - point FIFO
     - 16 x 64 bits, registered outputs
     - 2,300 (estimate)
   * - control
     - APB4 slave on ``pclk``, request and acknowledge crossing, registers, counters, table access
     - 2,500 (estimate)
   * - BIST port
     - input registers, common buses to the eight SRAM ports, read-back multiplexer
     - 1,100 (estimate)

The lane and pruner figures come from the first synthesis. The others are still the plan's
estimates, and together they fall short of the 37,933 cells that the whole design synthesized to.
The two changes after the RTL freeze, the pruner slots (Pruner slots and credits) and the lane
slots with their narrow banks (Narrow lane banks, Lane slots), bring the synthesized design at
``LANES`` = 8 to 44,230 logic cells, 13,115 flops and 932,561 um2 of cell area, 57.2% of the fixed
core at the floorplan against 53.27% at the freeze (commit 7908d89). Most of the growth is in the
eight slots, the 16 narrow banks and the queue of 13 modules that modules of up to 16 stereo
clusters need.

Units
=====

Cluster buffers
---------------

Each side has its own buffer (``u_axial_buffer``, ``u_stereo_buffer``). A skid register takes the
incoming word, so the stream's ready is a registered output. The buffer stores the clusters of a
module in one slot of its two-port 512x32 SRAM. There are 32 slots of 16 clusters, addressed as
``{slot[4:0], index[3:0]}``, and slots are taken and freed in FIFO order. Port A writes, and port B
belongs to the sequencer.

When the end word of a module has been written, the buffer pushes a descriptor (module number, count
of 0 to 16 clusters, overflow flag, slot). A cluster after the sixteenth of a module is not stored
and marks the module as overflowed. The buffer also checks the framing. A start word with a module
number above 511 drops that module, and a start word inside an open module drops the open one and
starts the new module. After either error, and after a reset, the side discards words until the next
start word. The exact rules and the counters are in the interface specification.

A slot is released when the sequencer has read the module's clusters or dropped the module. Because
port A only writes free or open slots and port B only reads closed ones, the two ports never meet on
one address.

Module sequencer
----------------

The sequencer takes the two descriptor heads. Equal module numbers make a pair. Otherwise it
computes d = (stereo - axial) mod 512. For d from 1 to 255 the axial head is behind and is dropped,
and for d from 256 to 511 the stereo head is dropped. Only one head is dropped at a time, so after a
lost module the streams line up again on the next module. For example, with the axial head at
module 510 and the stereo head at module 1 of the next event, d = 3, so axial 510 is dropped. This
rule needs every event to carry all 512 modules in rising order, which is an input requirement on
the neighbours.

A paired module with no clusters on one side makes no candidates. It retires in the sequencer and
frees both slots without entering the pruner.

Stereo clusters (centroid and charge, 20 bits) are loaded one per cycle from port B of the stereo
buffer into the lane register file. A module with one or two stereo clusters takes one of 16
banks of two entries (see Narrow lane banks). Any other module takes one slot of ``LANES`` entries for
each group of ``LANES`` stereo clusters, from a ring of 32 / ``LANES`` + 4 slots (see Lane slots). At
``LANES`` = 8 there are eight slots, and a module of three to eight stereo clusters takes one slot and
a module of nine to 16 takes two neighbouring ones. Banks and slots are
taken in module order. A bank, or a module's slots, are busy from the start of its load until the
third edge after the axial read of its module's last row. The next load into it then reads at the
following edge and writes its first entry at the edge at which that last row's candidates are
registered. The module's number, stereo count and overflow flag are kept with its bank or first slot
and are written with its first entry, so the rows of the previous module read theirs until that
edge. Every row carries its bank or first slot and its group, and a row of the second group reads
the next slot of the ring.

Between the loader and the comparator a queue holds 13 modules. It counts the module being loaded,
and its full flag is the count at the start of the cycle, so a full queue takes a new module only in
the cycle after the comparator has taken its head. The queue therefore has one entry more than the
loader's lead of 12 modules needs.

The axial clusters of the module in the comparator are read one per cycle from port B of the axial
buffer. The sequencer places each module in a pruner slot as it starts it in the comparator, and
starts a module that opens a new slot only while it holds a pruner credit (see Pruner slots and
credits). Each row it issues carries its row and first column in the slot and whether it starts its
module. When the block is disabled, no new pair of heads is taken, and every module whose stereo
load has begun still goes through the comparator and finishes.

Overlap lookup
--------------

The module type is the number of bounds ``BOUND0`` to ``BOUND6`` that the module number reaches
(0 to 7), so the bounds need not be sorted. The table index is ``{type[2:0], Ca[11:6]}``, where Ca
is the axial centroid. The single-port 512x32 table gives two signed 13-bit offsets, LO and HI. The
table address is a register at the macro's pin edge and the read data is registered beside the
macro, as for every SRAM in the block.

The lookup turns each axial cluster into the operands that the lanes compare against. When the
entry has arrived in its read data register, two cycles after the address, the window Ca + LO to
Ca + HI is formed and clipped to the centroid range 0 to 4095. A window that lies wholly outside
that range is flagged empty. During the same two cycles two dividers work out the interval of
stereo charges that pass the charge test (see the next section). The clipped window (low end, high
end and empty flag) and the charge interval are then registered once for every four lanes, so that
no copy drives more than four lanes. At ``LANES`` = 8 there are two copies.

The dividers read ``THRESHOLD`` and the table address reads the bounds directly, without a copy
that travels with the row, so neither may change while a row is in flight. They cannot, because
control accepts writes to them only while the block is disabled and idle (see Control).

Comparator and charge-ratio lanes
---------------------------------

Lane j compares stereo cluster j (Cs, Qs) of the loaded bank with the current axial cluster. It
reports a candidate when::

    Ca + LO <= Cs <= Ca + HI and 8 |Qa - Qs| <= T (Qa + Qs)

where T is ``THRESHOLD[3:0]``. Lanes beyond the module's stereo count report 0. For example, with
Qa = 100 and Qs = 80 the left side of the charge test is 160 and the right side is 180 T, so the pair
passes for T = 1 and fails for T = 0. With the reset value T = 0 only equal charges pass.

For a given Qa and T the charges that pass form an interval. Solving the test for Qs gives, for T
below 8::

    Qa - floor(2 T Qa / (8 + T)) <= Qs <= Qa + floor(2 T Qa / (8 - T))

with the upper end clipped at 255. For T of 8 or more every charge passes. The overlap lookup
computes the two ends once per axial cluster with two restoring dividers, which are pipelined over
the two cycles of the table read with four quotient bits in each cycle. A lane then needs only two
12-bit compares against the clipped window and two 8-bit compares against the charge interval. In
the example above, Qa = 100 and T = 1 give the interval 78 to 128, which holds Qs = 80.

We moved the charge arithmetic out of the lanes to save area. A lane that evaluated the test
directly synthesized to 347 cells, and with the four compares alone it takes 134. The dividers are
built once and not once per lane.

With fewer than 16 lanes an axial cluster is compared with the stereo clusters in groups of
``LANES``.

Candidate matrix and ghost pruner
---------------------------------

The pruner works on slots. A slot is one 16 x 16 candidate matrix that carries up to eight
modules along its diagonal. Each module takes the next free rows of the slot, one per axial
cluster, and the next free columns, one per stereo cluster, so no two modules of a slot share a row
or a column. For example, eight 1 x 1 modules fill rows and columns 0 to 7 of one slot, and a
3 x 2 module after a 2 x 2 module takes rows 2 to 4 and columns 2 and 3. A 16 x 16 module fills a
slot alone. The sequencer decides which modules share a slot (see Pruner slots and credits).

Row i of the build buffer receives the lane results of its axial cluster, one group of ``LANES``
columns per comparator cycle, shifted to the module's first column. The build buffer also collects
the axial centroid of each row and the stereo centroid of each column. The lanes keep the centroids
of the group they compare in a register, and every row writes them into its module's columns, so
the module's last row leaves them correct. For each module of the
slot its number, type and OVERFLOW flag (a 13-bit record), and a 16-bit mask that marks the first
row of every module. A closed slot moves through three queue stages into the pass stage, and all of
this travels with the matrix. A
stage loads when it is empty or when its contents move on, so bubbles collapse.

The pass rule below looks only at the row and the column of a candidate. Because the modules of a
slot share no row and no column, every pass treats each module exactly as it would treat the module
alone, and packing changes no result.

The pass stage holds one pass circuit and applies it once a cycle. It takes the first pass as the
slot enters and then one more pass a cycle, as many passes in all as the slot has rows with
candidates and at most four. The build buffer counts those rows. The result is the same as after
four passes. A pass that accepts no new pair leaves the matrix unchanged, so every later pass does
too, and each pass that accepts a new pair settles at least one more row. A module therefore never
needs more passes than it has rows with candidates, and a slot never needs more than its module
with the most such rows. A slot whose rows take D comparator cycles spends at most D cycles in the
pass stage, so the pass stage keeps up with the comparator. A 1 x 1 module alone in a slot, for
example, takes one pass, and case d below, with seven rows, takes four.

When its last pass is done, the slot moves into the result register, which keeps only what the
pair issue needs: the accepted pairs (one column number per row and the rows that have one), the
axial and stereo centroids, the module records, the first-row mask, and a PRUNED flag for each
module. The pass stage can then take the next slot while the pair issue still sends the pairs
of the one before. The dropped candidates of the slot are counted as it leaves the pass stage.

The plan had four pipelined pass stages, one pass each. That pruner synthesized to about 22,000
cells, and the whole design to 47,636 logic cells at ``LANES`` = 8 and 49,227 at ``LANES`` = 16.
With the single pass stage the pruner took about 12,300 cells and the design 37,933 and 38,843,
before the result register below was added.

The pass rule works in two steps.

1. A candidate (i, j) is *eligible* when it is the only candidate in row i or the only candidate in
   column j.
2. An eligible candidate is *accepted* when no other eligible candidate lies in row i or column j.

Accepted pairs are recorded, and their rows and columns are cleared. An accepted pair stays in the
matrix, alone in its row and column, so every later pass accepts it again and the last pass reports
all accepted rows. An eligible candidate that conflicts with another stays for the next pass. The
candidates left after the last pass are dropped. Their number (0 to 256, a 9-bit count per slot)
is added to ``PAIR_DROPS``. A module with candidates left gets the PRUNED flag on every one of its
points.

We do not resolve a conflict by index order. Two eligible candidates in one row or column mean that
either pairing is possible, and picking one by position would send a ghost point as often as a real
one. The following cases are used by the reference model and by the testbench's pruner run
(``+test=pruner``). Packed with other modules in a slot, each case gives the same result.

.. list-table:: Worked cases of the pass rule
   :header-rows: 1
   :widths: 6 30 48 16

   * - case
     - candidates
     - passes
     - dropped
   * - a
     - a0 {s0, s1}, a1 {s1}
     - Pass 1 accepts (a0, s0), alone in column 0, and (a1, s1), alone in row 1. They share no row
       or column.
     - 0
   * - b
     - a0 {s0}, a1 {s0}
     - Both are eligible (alone in their rows) and share column 0, so no pass accepts either.
     - 2, PRUNED
   * - c
     - a0 {s0, s1}, a1 {s1, s2}, a2 {s2}
     - Pass 1 accepts (a0, s0) and (a2, s2). Clearing their rows and columns leaves (a1, s1) alone,
       and pass 2 accepts it.
     - 0
   * - d
     - a0 {s0, s1}, a1 {s1, s2}, a2 {s2, s3}, a3 {s3, s4}, a4 {s4, s5}, a5 {s5, s6}, a6 {s5, s6}
     - Pass k accepts (a(k-1), s(k-1)) for k = 1 to 4, each clearing the way for the next. After
       pass 4 the candidates (a4, s4), (a4, s5) and the 2 x 2 block of a5, a6 with s5, s6 are left.
       A fifth pass would have accepted (a4, s4), and the block can never be resolved. The module
       has seven rows with candidates, so it gets all four passes.
     - 6, PRUNED
   * - e
     - a0 {s0, s1}, nobody else on s0 or s1
     - Both are eligible (alone in their columns) and share row 0, so neither is accepted.
     - 2, PRUNED

Accepted pairs are issued in ascending row order, which is the order of the modules in the slot
and, inside a module, ascending axial index. Each row holds at most one accepted pair, so this order
is well defined.

Pair issue and crossing
-----------------------

A pruned slot waits in the holding register of the pair issue while its accepted pairs move,
lowest row first, into the pair register. The lowest row left is kept as a one-hot register
beside the rows and is updated as each pair moves on, so the priority pick over the rows is done a
cycle ahead and stays out of the path through the centroid multiplexers. The pair register holds
the selected Ca and Cs and, from the record of the pair's module, K[type], the module number and
the OVERFLOW and PRUNED flags. LAST is set on a pair when no later accepted row of the slot belongs
to the same module. A module without an accepted pair sends nothing, as before.

A pair leaves the pair register only while the point FIFO has a free entry for every pair in
flight (see Point FIFO). From then on it never stalls and takes three registers to the crossing:

.. list-table:: Pair issue stages
   :header-rows: 1
   :widths: 10 24 66

   * - edge
     - register
     - contents
   * - -2
     - difference
     - Cs - Ca (13-bit signed), Ca, K[type], module number, flags
   * - -1
     - product
     - (Cs - Ca) x K[type] (22-bit signed), Ca, module number, flags
   * - 0
     - crossing
     - u, v saturated to 16 bits, SATURATED and the flags

The crossing forms the local coordinates from the pair's centroids:

* u = (Ca - 2048) x 8, a 16-bit signed value,
* v = sat16((Cs - Ca) x K[type]), where Cs - Ca is 13-bit signed and K is the unsigned 8-bit
  register ``KCONSTn`` of the module's type.

A clipped v sets the point's SATURATED flag. The bank read starts from the product register, so the
three bank address registers load the module number at the same edge as the crossing register, and
edge 0 of the rotation array is unchanged. In placement run 03 (``LANES`` = 8) a single cycle held
the priority pick, the select of Ca and Cs and the subtraction, and it missed setup by 4 ps. That is
why each step now has its own register.

A pruner credit returns to the sequencer one cycle after a slot leaves the pass stage. There are
four credits, one for each slot. The build buffer, the three queue stages and the pass stage are
five places for a slot. The first queue stage stalls only while all four stages behind the build
buffer hold a slot, and with the slot in the build buffer that makes five, one more than the credits
allow. A closed slot therefore always finds the first queue stage free, and an RTL assertion checks
it. The result register and the holding register need no credit, because they are behind the ready
of the pass stage. The pass stage keeps its slot until the result register is free, and the result
register keeps its slot until the holding register takes it. The cost of the credit loop is
described under Pruner slots and credits.

Rotation array
--------------

The three banks X, Y and Z are single-port 512x64 SRAMs addressed by the module number. Each word
holds RU and RV (Q1.15 signed) and a 24-bit signed translation T. For each axis the array
computes::

    acc = T x 2^15 + RU x u + RV x v,   r = floor((acc + 2^14) / 2^15),   out = sat20(r)

which is the translation plus the rotated local point, rounded half up and saturated to 20 bits.
As an example, with T = 1000, RU = RV = 0x4000 (one half), u = 800 and v = 41, the exact value is
1000 + 400 + 20.5 = 1420.5 and the output is 1421. A value of -20.5 rounds to -20.

The array never stalls, so its latency is fixed. The two multipliers of each axis work in
parallel, six in all.

.. list-table:: Rotation array stages
   :header-rows: 1
   :widths: 10 90

   * - edge
     - what is loaded
   * - 0
     - crossing register, and the three bank address registers at the macros' pin edges
   * - 1
     - SRAM read
   * - 2
     - coefficients, registered beside each bank
   * - 3
     - multiplier operands (RU, u, RV, v for each axis)
   * - 4
     - multiplier stage one, partial products reduced to two rows
   * - 5
     - multiplier stage two, the two rows added
   * - 6
     - sum of the translation, both products and the rounding constant 2^14, cut to bits 39 to 15
   * - 7
     - saturate and point register

From the crossing register to the point register the array takes 7 cycles, against the limit of 9
in the statement of work (section Targets). An assertion in the RTL holds the figure.

Point FIFO
----------

The FIFO holds 16 words of 64 bits, and ``point_valid`` and ``point_data`` come straight from its
registers. Its depth follows from the credit loop of the pair issue. A credit is taken when a pair
is issued and comes back after the word has left the FIFO:

.. list-table:: Credit loop
   :header-rows: 1
   :widths: 70 30

   * - step
     - cycles
   * - issue to crossing register (difference, product, crossing)
     - 3
   * - rotation array
     - 7
   * - FIFO write
     - 1
   * - pop
     - 1
   * - registered credit return
     - 1
   * - total
     - 13

With ``point_ready`` high, at most 13 pairs are in flight, so the issue never waits for a credit
when the FIFO has 13 or more entries. We chose 16 entries. The three spare entries let the FIFO
absorb a short drop of ``point_ready`` without stopping the issue at once. The FIFO can never
overflow, because an entry is reserved when its pair is issued.

Control
-------

Control is an APB4 slave on ``pclk`` that passes each access into the core domain by a four-phase
request and acknowledge. The registers, the counters and the access paths to the four tables are in
the core domain. Table accesses and writes of the configuration registers are accepted only while
the pipeline is disabled and idle, so a module never sees its tables or thresholds change. The
crossing is described under Clock-domain crossing, and the register map in the interface
specification.

BIST port
---------

The BIST pins are registered at the south edge and drive common address, data and mask buses to
the eight SRAM ports, each with its own memory, write and read enables. The read data of every port
is registered beside its macro (the banks reuse their coefficient registers), and a registered
multiplexer near the pins selects one port for ``bist_dout``. A BIST read therefore takes three
edges from the pins to ``bist_dout``. ``BIST_CLK`` of each macro is its own ``CLK`` net, so BIST runs
at speed on ``clk``, and ``A_DLY`` and ``B_DLY`` are tied to 1 as the datasheets require.

While the registered ``bist_en`` is high, the whole core except the BIST port and the core side of
the APB handshake is held in synchronous reset (see BIST hold). The functional SRAM enables fall
first, ``BIST_EN`` reaches the macros one cycle later, and the BIST memory enables are held low in
the cycle on each side of every ``BIST_EN`` change. The datasheets allow no read or write in those
cycles. The port keeps them free by taking an operation only when ``bist_en`` was sampled high at the
operation's own edge and at the three edges before it. With E the first edge that samples
``bist_en`` high and F the first one after it that samples it low, the operations sampled from E + 3
to F - 1 act, and the one at F is dropped with the rest. After BIST the block is disabled and the
tables hold test patterns until software reloads them.

Pipeline and throughput
=======================

In the comparator a module takes::

    A x ceil(S / LANES) cycles

for A axial and S stereo clusters (A, S >= 1), which is A x ceil(S / 8) at ``LANES`` = 8. A module
with up to eight stereo clusters then takes one cycle per axial cluster, and a module whose pairs
all survive gives one point per cycle. The sustained workload therefore uses 8 x 8 modules. A 16 x 16 module takes 32
cycles while its words arrive in 16, so the readies drop and the streams wait. The stereo load needs
S cycles and the input streams deliver a module in max(A, S) cycles. The comparator starts a module
only when its load has at most four reads left, so the loader must run S - 4 cycles ahead of it, 12
cycles for the largest module (S = 16). The lane banks and the module queue let it run 12 cycles
ahead even when the modules in between are 1 x 1, and the ring holds two modules of 16 stereo
clusters beside the short ones, so the comparator keeps pace with the streams for every mix of
modules up to 16 x 16 at ``LANES`` = 8 and at 16 (see Lane slots).

Back-pressure from ``point_ready`` stops at the pair issue and, through the pruner credits, at the
sequencer. The front end and the back end, and the pair issue and the point FIFO, are joined by
credits, so no ready crosses those boundaries. The ready of the pair issue's holding register is the
longest ready path. It reaches back through the result register, the pass stage and the three queue
stages of the pruner within one cycle. Long enables (queue and pass stages, lane banks) are clock
gates, so their fan-out sits in the clock tree.

Pruner slots and credits
------------------------

A slot takes one of the four pruner credits when its first module starts in the comparator and
returns it one cycle after the slot has left the pass stage. While all four are out, no new slot
can start. A module joins the open slot, without a credit, when its rows and columns fit beside
those already used (at most 16 of each) and the slot holds fewer than eight modules. Otherwise it
starts a new slot, which closes the open one. The open slot is also closed when the comparator has
issued no row in three cycles in a row. A cycle in which an empty or dropped module retires counts
as a cycle without a row, so a stream of 1 x 1 modules with up to two empty modules between them
still packs. The close is sent down the row pipeline as the first row of the next slot, one cycle
behind the last row of the closed slot, or as a marker three cycles behind it.

Let D be the number of cycles from the start of a slot in the comparator to its last row, counted
inclusively, P its passes and E the delay of its close (1 or 3). The credit is then out for
13 + D + P + E cycles, counted from the edge at which the slot starts in the comparator to the edge
at which the next slot can start on the same credit:

.. list-table:: Pruner credit loop of a slot
   :header-rows: 1
   :widths: 70 30

   * - step
     - cycles
   * - axial read, overlap lookup and lanes, to the candidate row of the first row
     - 7
   * - the slot's other rows
     - D - 1
   * - close, by the next slot's first row or by a marker
     - E, 1 or 3
   * - build buffer
     - 1
   * - queue stages
     - 3
   * - pass stage
     - P, 1 to 4
   * - registered credit return
     - 1
   * - credit count and the start of the next slot
     - 2
   * - total
     - 13 + D + P + E

Four credits keep the comparator busy as long as four slots take at least one loop, that is
3D >= 13 + P + E. This holds for every slot of seven or more cycles. Eight 1 x 1 modules make a slot
of D = 8 with P = 4 and E = 1, whose loop of 26 cycles is inside the 32 cycles that four such slots
take. A slot of fewer than seven cycles is closed either by a module that does not fit, so that the
slot and that module together hold 17 or more clusters on one side, which the streams need 17 or
more cycles to deliver, or by three cycles without a row, when the comparator has run out of work.
In both cases the streams, and not the credits, set the pace. Eight modules a slot is the least
that lets four credits carry a stream of 1 x 1 modules with margin. The records and the first-row
mask add 120 bits to each place of a slot, and the fourth queue stage that the packing makes
unnecessary held 655.

Before slots were introduced, every module took one of five credits, and a 1 x 1 module held it for
16 cycles (7 + 1 + 4 + 1 + 1 + 2, with four queue stages and no close cycle). A stream of 1 x 1
modules then got five modules through in 16 cycles, one every 3.2 cycles, and every stream of
modules shorter than 3.2 comparator cycles was held back. A simulation of the whole block outside
the bench, with 100 one-cluster modules on each stream and ``point_ready`` high, saw the comparator
start five modules in every 16 cycles.

Narrow lane banks
-----------------

A lane bank is busy from the start of its load until the third edge after the axial read of the
module's last row (see Module sequencer). For a module loaded in cycle t whose rows start at t + 1,
that is A + 4 cycles, so a stream of 1 x 1 modules keeps five banks busy. A module with one or two
stereo clusters therefore takes one of 16 two-entry banks (narrow banks) instead of a ring slot.
Lanes 0 and 1 read the narrow bank, and the other lanes report 0 because the module has at most two
stereo clusters. Narrow banks are taken and freed in module order, as the ring slots are.

The count of 16 comes from the longest module. A module of 16 stereo clusters must start its load
12 comparator cycles before its first row (see Pipeline and throughput), so when 1 x 1 modules come
before it the loader must hold 12 of them that the comparator has not yet taken. In a run of 1 x 1
modules the four modules that the comparator took last still hold their banks as well, so 16 banks
keep that lead after a run of any length. With 15, the cycle model gives 97.3 per 100 cycles at
``LANES`` = 16 for sixteen 1 x 1 modules after each 16 x 16 module (Lane slots).

For streams that give few points the pruner run measures the share of cycles in which both input
streams take a word: 1 x 1 modules each followed by two modules empty on both sides
(``empty_gap_stream_pct``), 1 x 1 modules each followed by a module of two clusters on the axial side
only and then a module of two clusters on the stereo side only, which the number check drops
(``dropped_gap_stream_pct``), 2 x 2 modules (``narrow_bank_stream_pct``), and 1 x 3 and 3 x 1 modules
alternating (``wide_bank_stream_pct``). Each must reach 98.

The sequencer makes one decision a cycle, and a dropped head takes a decision of its own. In the
dropped stream above each side sends three words for the three decisions of a group (one pair and
two drops), so the streams keep their pace. With dropped modules of one cluster each, each side
sends two words for the same three decisions, so a stream can take a word in at most two cycles of
three. A probe run of the bench on that stream, outside its runs, measured both streams taking a
word in 33.30% of cycles, and each stream in 66.65%. This is a miss. Dropped modules of two or more
clusters are held to 98, and dropped modules of one cluster only to the figures above.

At ``LANES`` = 16 the bench measured 100% (``bench_point_rate_pct``) for the sustained workload of
16 x 16 modules. At ``LANES`` = 8 the bench runs the sustained workload with 8 x 8 modules
(``+test=workload``, ``bench_point_rate_pct``, goal 99 or more) and a case of 8 x 8 modules
alternating with 1 x 1 modules (``+test=pruner``, ``alternating_rate_pct``, goal 98 or more). On the
current RTL both measure 100 points per 100 cycles.

The pruner run also measures two streams of small modules, sent without gaps and with
``point_ready`` held high, in which every axial cluster matches exactly one stereo cluster. The
first has 2,560 modules of 1 x 1 clusters (``single_cluster_rate_pct``). The second has 1,024
modules of 1 x 1 to 4 x 4 clusters in the repeated order 1, 1, 2, 1, 3, 1, 4, 2, 2, 3, 2, 4, 3, 3,
4, 4, so that every size follows every size (``small_module_rate_pct``). Both are counted from 10%
to 90% of their points and must reach 99 points per 100 cycles.

Seven more streams of the pruner run mix long and short modules, with the same matching and sending:

* ``LANES`` x ``LANES`` modules each followed by two 3 x 3 modules (``lane_mix_rate_pct``),
* 16 x 16 modules each followed by two 3 x 3 modules (``wide_mix_rate_pct``),
* 400 modules of n x n clusters with n uniform from 1 to 16 (``uniform_size_rate_pct``),
* ``LANES`` x ``LANES`` modules followed in turn by four and by seven 1 x 1 modules
  (``lane_lead_rate_pct``), which needs the loader ``LANES`` - 4 modules ahead,
* 16 x 16 modules each followed by thirteen 1 x 1 modules (``wide_lead_13_rate_pct``), by twenty
  (``wide_lead_20_rate_pct``), and by runs of 1 x 1 modules whose length steps from 1 to 20 and
  starts again (``wide_lead_mixed_rate_pct``). They need the loader 12 modules ahead after a run of
  1 x 1 modules longer than that lead, and the stepped runs also change the number of narrow banks
  freed while a long module loads. These three come from a case file of their own
  (``wide_lead.hex``).

Each point owes ceil(S / ``LANES``) comparator cycles, and the figure is the cycles owed by the
points of the 10% to 90% window per 100 cycles of the window, which can come out slightly above 100
where the window's ends cut a module. Each must reach 98.

.. list-table:: Streams of long and short modules, per 100 cycles of what the streams allow
   :header-rows: 1
   :widths: 40 30 30

   * - stream
     - ``LANES`` = 8
     - ``LANES`` = 16
   * - ``lane_mix_rate_pct``
     - 100
     - 100
   * - ``wide_mix_rate_pct``
     - 99.67
     - 100
   * - ``uniform_size_rate_pct``
     - 100.18
     - 100
   * - ``lane_lead_rate_pct``
     - 100
     - 100
   * - ``wide_lead_13_rate_pct``
     - 100.00
     - 100.00
   * - ``wide_lead_20_rate_pct``
     - 100.16
     - 100.00
   * - ``wide_lead_mixed_rate_pct``
     - 100.00
     - 100.00

The figures are for the RTL of commit 7908d89 with the testbench of commit b49c5ba. The ``LANES`` = 16
column comes from runs by hand of a copy of the testbench that sets 16 lanes on its top, passes
them to the design and reads cases generated with ``--lanes 16``.

Lane slots
----------

A long module is loaded while the comparator works through the modules ahead of it, so the lane
register file must hold those modules and the long one at the same time. Three 16-entry banks, one
per module, held too few. Take ``LANES`` = 8 and the repeated sizes 8 x 8, 3 x 3, 3 x 3 (M0, M1 and
M2, then M3, the next 8 x 8).

.. list-table:: 8 x 8, 3 x 3, 3 x 3 modules at ``LANES`` = 8, cycle numbers
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - module
     - load, three banks
     - compare, three banks
     - load, ring
     - compare, ring
   * - M0 8 x 8
     - 0 to 7
     - 4 to 11
     - 0 to 7
     - 4 to 11
   * - M1 3 x 3
     - 8 to 10
     - 12 to 14
     - 8 to 10
     - 12 to 14
   * - M2 3 x 3
     - 11 to 13
     - 15 to 17
     - 11 to 13
     - 15 to 17
   * - M3 8 x 8
     - 15 to 22
     - 19 to 26
     - 14 to 21
     - 18 to 25

With three banks M1 and M2 take the two banks left, and M3 must wait for M0's bank, which is free
only in cycle 14. M3 then loads from cycle 15, may start with four reads left, and the comparator
waits in cycle 18. Every group of three modules gives 14 points in 15 cycles (93.33 per 100). At
``LANES`` = 16 the same pattern loses nine cycles in every 31.

The ring gives a module one slot of ``LANES`` entries for each group of ``LANES`` stereo clusters,
so a short module no longer takes a whole 16-entry bank, and M3 loads into the fourth slot from
cycle 14 and follows M2 without a gap. A slot is read by lane l at its entry l, and the second group
of a long module reads the next slot of the ring, so at ``LANES`` = 8 each lane selects one of eight
entries, and lanes 0 and 1 one of 24 with the narrow banks.

A module wider than the lanes takes two slots at ``LANES`` = 8, and the ring must hold two of them
besides the short modules between. With 16 x 16, 3 x 3, 3 x 3 modules repeated, M3 needs two slots
while M0's two, M1's and M2's are still taken, which is six. A ring of five made the comparator wait
for M0's slots, and the stream reached 80.9 per 100 cycles in the cycle model. Eight slots hold 64
entries at ``LANES`` = 8, against the 48 of three banks, and six slots 96 at ``LANES`` = 16.

The sizes, 32 / ``LANES`` + 4 slots, 16 narrow banks and a queue of 13 modules, were chosen with a
cycle model of the loader and the comparator (``model/lane_schedule.py``). It runs the start rule,
the busy time of a bank and the queue, with descriptors always waiting and without the pruner
credits, so its figures are estimates. It tries a long module followed by 1 to 24, 32 or 40 short
ones of every size up to 16 x 16, 600 repeated random groups of the same sizes, and five streams of
n x n modules with n uniform from 1 to 16. The lowest figure it finds is 99.40 per 100 cycles of
what the streams allow at ``LANES`` = 8 and 99.23 at ``LANES`` = 16. With one size reduced the
lowest figure falls below 98 at ``LANES`` = 16, and at 8 as well except for the narrow banks.

.. list-table:: Lowest figure of the cycle model with one size reduced
   :header-rows: 1
   :widths: 40 30 30

   * - sizes
     - ``LANES`` = 8
     - ``LANES`` = 16
   * - as built
     - 99.40
     - 99.23
   * - one slot fewer
     - 91.94
     - 90.61
   * - 15 narrow banks
     - 98.21
     - 97.34
   * - queue of 12
     - 97.98
     - 96.86

Clocks and resets
=================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 15 25 25 35

   * - clock
     - ``func``
     - ``shift``
     - domain
   * - ``clk``
     - 8.316 ns
     - 40 ns
     - pipeline, registers, counters, tables, BIST port
   * - ``pclk``
     - 20 ns
     - 40 ns
     - APB slave

Core reset
----------

``rst_n`` enters the D input of a two-flop synchronizer whose flops have no asynchronous reset. A
third flop gives the internal core reset, which drives the asynchronous reset pins of the core
flops, and a twin of that flop gives the port reset (see BIST hold). Both the assertion and the
release therefore happen just after a ``clk`` edge, and they are timed as recovery and removal
checks.

We made the assertion synchronous as well as the release because of the SRAMs and the output
ports. An asynchronous assertion would clear the flops that drive the SRAM enables in the middle of
a cycle. A table write or a buffer write in flight could then fail its setup at the macro and
corrupt the addressed word, and a ready or valid output could fall in the middle of a cycle seen by
a neighbour. With the synchronized assertion every enable and every output changes on a clock edge.
The price is that the reset needs a running clock and takes effect a few edges after ``rst_n``
falls. The minimum pulse width is given in the integration notes.

SRAM address, data and mask flops and the held APB data have no reset, since their values are never
used before they are loaded. In ``test_mode`` the flops' asynchronous resets come directly from
``rst_n`` and ``presetn`` through a multiplexer in the reset path, so that the tester controls them.

APB reset
---------

``presetn`` clears the APB side asynchronously and is released through a two-flop synchronizer
whose flops have an asynchronous clear. An APB reset alone leaves the pipeline and the core
registers running.

BIST hold
---------

The core reset block gives two resets. The core reset also follows the registered ``bist_en``, so
BIST holds the pipeline, the buffers, the registers and the counters in reset, as described under
BIST port. A twin of its third flop, without the BIST hold, gives the port reset. The port reset
clears the BIST port and the core side of the APB handshake (request synchronizer, acknowledge,
busy and core ready), and in ``test_mode`` it follows ``rst_n`` like the core reset.

The handshake therefore keeps running during BIST. Register reads are answered, so software can
see ``STATUS.BIST_ACTIVE``, while writes and table accesses end with PSLVERR because the registers
and the table paths behind the handshake are in reset. Both resets follow ``rst_n``, so a core reset
clears the BIST port and the handshake too.

Clock-domain crossing
=====================

The only crossing between ``clk`` and ``pclk`` is the APB access path, and every synchronizer is
the two-flop wrapper.

.. list-table:: Crossing signals
   :header-rows: 1
   :widths: 26 18 56

   * - signal
     - direction
     - scheme
   * - request
     - ``pclk`` to ``clk``
     - two-flop synchronizer, reset to 1 by the port reset, and the core acts only on a request
       that rises after it has seen the request low
   * - address, write data, strobes, direction
     - ``pclk`` to ``clk``
     - held flops without reset, loaded only when a request is launched, qualified by the
       synchronized request
   * - acknowledge
     - ``clk`` to ``pclk``
     - two-flop synchronizer, reset to 1 (busy) on the APB side
   * - read data, error
     - ``clk`` to ``pclk``
     - held flops without reset in the core domain, qualified by the synchronized acknowledge
   * - core busy
     - ``clk`` to ``pclk``
     - two-flop synchronizer, reset to 1 on the APB side, and a new request waits until it is low
   * - core ready
     - ``clk`` to ``pclk``
     - two-flop synchronizer, reset to 1 on the APB side. The core side is 0 in the port reset
       and is set once the core has seen the request low, so a BIST session does not clear it
   * - ``rst_n``
     - asynchronous to ``clk``
     - core reset synchronizer (see Core reset)
   * - ``presetn``
     - asynchronous to ``pclk``
     - asynchronous assertion, two-flop release

Because the acknowledge and busy synchronizers reset to 1, an APB reset cannot launch a new request
until the core has finished the previous one and dropped its acknowledge, and because the core waits
for the request to be seen low, a core reset cannot make it act twice on one request. The core ready
synchronizer also resets to 1, so an access just after an APB reset waits behind the other two
instead of being refused. Once the APB side sees the core not ready, an access that has not been
launched ends with PSLVERR. A launched one ends with OKAY if the core had carried it out, and is
otherwise abandoned with PSLVERR and an unknown outcome. The
held data is stable for at least the two synchronizer edges before it is used. The constraints
therefore bound every path between the two clocks with a data-path-only maximum delay of one core
period (8.316 ns) instead of cutting them.

Scan and test
=============

Every flop is a scan flop. Sixteen chains run on ``clk`` (``scan_in[15:0]``, ``scan_out[15:0]``)
and one on ``pclk`` (``scan_in[16]``, ``scan_out[16]``). They are stitched by location after
placement, so each chain stays within a region of the floorplan. No chain ends on the first stage
of a synchronizer, because that flop must drive only the short net to its second stage. The
placed database of run 04 holds 11,573 scan flops, traced by the scan shift script as follows.

.. list-table:: Scan chains of run 04
   :header-rows: 1
   :widths: 30 20 50

   * - chains
     - clock
     - flops per chain
   * - 0 to 15
     - ``clk``
     - 717 or 718
   * - 16
     - ``pclk``
     - 94

One load of the longest chain takes 718 cycles of 40 ns at the 25 MHz shift clock, about 29 us.

The clock gates are ``sg13g2_slgcp_1`` cells behind a wrapper, with their test enable on
``scan_en``, so every gated clock runs during shift. The SRAM wrappers hold all memory enables,
functional and BIST, low while ``scan_en`` is high, so shifting cannot write a table. In
``test_mode`` the asynchronous resets come from the reset pins directly (see Core reset).

Two short simulations of our own check the gate netlist, and ``make signoff`` runs both on the
final netlist. The scan shift simulation (``scripts/scan_shift.sh``) first traces every chain from
its ``scan_in`` pin through the scan inputs of the flops, and through buffers, inverters and lockup
latches, to its ``scan_out`` pin. A chain fails when it breaks, loops, ends on another pin, mixes
clocks or runs on the wrong clock, and the run fails when any flop is not a scan flop or not on a
chain. Icarus then shifts a random pattern through all 17 chains with ``test_mode`` and ``scan_en``
high and compares what leaves each ``scan_out`` with what went in, allowing for inversions on the
way. The kit's flop models switch in zero time, so a flop behind a clock buffer would sample its
neighbour's new value and the chain would lose a bit. The script therefore simulates a copy of the
models in which every flop output has 100 ps of delay.

The four-state check (``scripts/four_state.sh``) starts the block in Icarus from power-up with every
input at its idle value and both resets low for at least eight ``clk`` cycles. It samples the
outputs at every falling edge of their clock until 24 ``clk`` cycles after the release. The stream
readies, ``point_valid``, ``bist_dout``, ``pready`` and ``pslverr`` must never be unknown once the
core reset has taken effect. ``point_data``, ``prdata`` and ``scan_out`` have no defined value
there and are only reported. The check runs on the RTL as well as on the final netlist.

Floorplan
=========

The die is a 3:2 rectangle, wider than tall, whose core holds the netlist and the six SRAMs at 53%
utilization. Data flows west to east in three columns. The west column holds the cluster buffers and
the overlap table, the centre column the lanes, the pruner, the pair issue, control and the BIST
port, and the east column the coefficient banks with the multipliers and the point FIFO. Every SRAM
faces a logic strip with its pin edge.

::

    north
    +---------------------+--------------------+------------------------+
    | axial buffer   R0   |                    | bank X           R0    |
    |      pins down      |                    |      pins down         |
    | strip A: axial      |  centre column:    | strip 1: x and y       |
    | input, reads,       |  lane banks,       | multipliers, adders,   |
    | overlap access      |  lanes, matrix,    | point FIFO     point ->|
    |      pins up        |  pruner, pair      |      pins up           |
    | overlap table  MX   |  issue, crossing   | bank Y           MX    |
    | stereo buffer  R0   |                    | bank Z           R0    |
    |      pins down      |                    |      pins down         |
    | strip B: stereo     |  control,          | strip 2: z             |
    | input, lane load    |  BIST port         | multipliers            |
    +---------------------+--------------------+------------------------+
    south: APB, clk, rst_n, BIST and scan pins along the whole edge

Macros
------

The kit's SRAMs have their signal pins on the south edge in R0, and on the north edge when
mirrored (MX).

.. list-table:: SRAM macros
   :header-rows: 1
   :widths: 28 26 18 14 14

   * - instance
     - macro
     - size (um)
     - area (um2)
     - orientation
   * - ``u_axial_sram``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - 150,650
     - R0
   * - ``u_overlap_sram``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - 79,720
     - MX
   * - ``u_stereo_sram``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - 150,650
     - R0
   * - ``u_bank_x_sram``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - 150,102
     - R0
   * - ``u_bank_y_sram``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - 150,102
     - MX
   * - ``u_bank_z_sram``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - 150,102
     - R0

The sizes are those of the kit's LEF views, and the macros together cover 831,327 um2.

Core size
---------

The utilization counts cells and macros over the core area, so the core area is::

    A_core = (A_cells + 831,327 um2) / 0.53,   W = sqrt(1.5 A_core),   H = W / 1.5

with the width rounded to whole sites (0.48 um) and the height to whole rows (3.78 um).

.. list-table:: Core size against cell area
   :header-rows: 1
   :widths: 40 20 20 20

   * - cell area
     - A_core (um2)
     - W (um)
     - H (um)
   * - 630,000 um2 (first estimate)
     - 2,757,000
     - 2,034
     - 1,356
   * - 750,000 um2 (design review, low end)
     - 2,984,000
     - 2,116
     - 1,410
   * - 800,000 um2 (design review, high end)
     - 3,078,000
     - 2,149
     - 1,433

The design review estimated the cells at 750,000 to 800,000 um2 (about 7,900 scan flops of
63.5 um2). The outline is taken from the synthesis and fixed at RTL freeze. Run 04 synthesized to
38,734 logic cells at ``LANES`` = 8, without buffers and tie cells, against the plan's 32,000.
After scan replacement its cells take A_cells = 1,063,320 um2, so at 53.0% the core is
2,322.72 um wide and 1,538.46 um high, in a die of 2,342.88 x 1,561.14 um.

Margins and columns
-------------------

Every macro keeps a keep-out of 20 um on its pin edge and 10 um on its sides, in which no rows are
placed. Two macros placed back to back (non-pin edges facing) are 15 um apart. The macro columns sit
against the west, east and north core edges, and the die adds a margin of 10.08 um around the core.
The overlap table is aligned with the west core edge, so the space east of it joins strip A. In a
20 um band beyond each pin-edge keep-out the cell density is limited to 50%, so that the SRAM pins
can escape through the first rows.

The centre column is what remains between the two macro columns and their side keep-outs::

    W_centre = W - 685.49 - 784.48 - 2 x 10 = W - 1,489.97 um

which is about 626 um at the design review's low estimate (W = 2,116 um) and 544 um at the first
estimate. The final figure follows from the first synthesis.

The strips take the height that the macros leave, and each includes the keep-outs of the pin edges
that face it. In the west column, H - 2 x 219.77 - 191.34 - 15 = H - 645.88 um is split equally
between strips A and B (about 382 um each at H = 1,410 um). In the east column,
H - 3 x 191.34 - 15 = H - 589.02 um is split 60 to 40 between strips 1 and 2 (about 493 and 328 um),
because strip 1 holds four of the six multipliers, the adders and the point FIFO.

The centre column holds about two thirds of the cells. At the low estimate that is about
500,000 um2 of cells in 626 x 1,410 um, about 57% local density, and the strips take what does not
fit. Run 04 placed 56,949 cells at 54.8% utilization.

Every flop without a reset holds its reset pin high through a tie cell, and the floorplan stage
gives each constant input a tie of its own. After global placement the loads of each tie kind are
therefore grouped by location, at most 8 within 40 um to respect the fanout limit, and each group
gets one tie at its centre.

Pins
----

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 18 52 30

   * - edge
     - pins
     - count
   * - west
     - axial stream beside strip A, stereo stream beside strip B
     - 34 + 34
   * - east
     - space points beside strip 1
     - 66
   * - south
     - ``clk`` and ``rst_n`` at the middle, then APB, BIST and scan along the whole edge
     - 358
   * - north
     - none
     - 0

The south pins are on Metal2 and the west and east pins on Metal3. The 358 south pins on a 2,100 um
edge leave about 6 um each, far above the routing pitch, and the 66 east pins fit in strip 1 with
about 7 um each. The floorplan check in CI holds the utilization,
the keep-outs, the pin sides and the macro orientations.

Clock tree
==========

``clk`` enters at the middle of the south edge. Its sinks are the clock pins of every register on
``clk`` and the 16 SRAM clock pins (``CLK`` and ``BIST_CLK`` of every port), which sit near the
middle of each macro's pin edge. The budget is 2.7 ns of insertion delay and 0.6 ns of skew over
every sink, SRAM clock pins included, at every corner (statement of work, section Targets).

The tree is built on the placed design in two steps. First the clock gates whose registers are
spread out are cloned by location, as described below. The tool's tree builder then starts at the
``clk`` pin with an ``sg13g2_buf_16``, and its root segment runs north from the pin to the centre of
the sinks. That segment is the trunk of the plan, drawn by the tool. The tree branches from its end
with ``sg13g2_buf_8`` and ``sg13g2_buf_16`` at most 400 um apart. At the leaves the sinks are
clustered, at most 8 within 100 um under one ``sg13g2_buf_8``, because IHP's fanout limit of 8 binds
the clock nets too. The clock gates and their clones are nodes of the tree, not sinks, so the
builder balances the gated branches against the ungated registers. Setup and hold are repaired once
the tree is in, with the slow and fast corners loaded together.

Clock gate clones
-----------------

Every clock gate is an ``sg13g2_slgcp_1``, a cell of drive 1, and some gates clock registers all
over the die. Each pruner queue stage, for example, gates 655 registers spread over
1,200 x 1,430 um. In run 05 the tree behind one such gate was seven levels deep, the gate's own
output slew reached 0.51 ns, and the first tree missed both budgets by far.

Before the tree is built, the registers of each gate are therefore split by recursive bisection
into groups of at most 32 within 150 um. Every group gets its own copy of the gate, placed at the
group's centre, with the same clock, enable and test enable (``scan_en``), so every gated clock
still runs during shift. On the placement of run 04, 188 gates gained 1,115 copies (run 05).

Why the trunk is not drawn by hand
----------------------------------

Run 05 first tried the plan's trunk as three ``sg13g2_buf_16`` placed by hand from the ``clk`` pin
north up the centre column to the core's centre, with the tree builder behind it. The builder
skips every net that a buffer already drives, so the trunk's tap net, with 1,087 sinks, got no tree
at all. Naming the tap net and every gated net to the builder builds each tree, but then no gated
branch is balanced against the others, and the slow corner gave 4.304 ns of insertion delay and
3.360 ns of skew. The builder's own root segment takes the trunk's place and keeps the whole tree
under one balancing.

.. list-table:: Clock tree trials of run 05, wiring estimated from placement
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - trial
     - slow insertion (ns)
     - slow skew (ns)
     - fast insertion (ns)
     - fast skew (ns)
   * - hand trunk, every net named to the builder
     - 4.304
     - 3.360
     - 2.919
     - 2.399
   * - builder's trunk, gate clones, buffers 400 um apart (kept)
     - 2.578
     - 0.551
     - 1.358
     - 0.361

The record of run 05 also gives the trials at 100 to 300 um between buffers. Its figures only rank
the trials, because the wiring was estimated. About 1 ns of the slow insertion delay is a chain of
delay buffers that the builder puts at the root of the ungated registers to match the gated
branches, so the margin to 2.7 ns is thin.

Balance on extracted wiring
---------------------------

The builder balances on estimated wire, and extraction moves the branches apart. On run 07's
routed design the sinks at the slow corner spread from 1.758 ns (pruner queue registers behind gate
clones) to 2.485 ns (ungated registers beside the rotation's bank enables), 0.727 ns in all, where
the estimate at the clock stage had given 0.537 ns. The per-sink difference between estimate and
extraction had a standard deviation of 74 ps, so the tree cannot be tuned on the estimate alone.

The ECO stage therefore balances the tree on the extracted parasitics before it repairs anything
(``scripts/balance_clock.tcl``). A clock pin with more than 0.2 ns of slew at the slow corner first
gets a buffer of its own beside it. Then, from the root down, a branch whose earliest sink arrives
more than 0.45 ns before the latest sink of the whole tree gets an ``sg13g2_buf_2`` at its clock
input, one at a time and at most four, as long as its own latest sink does not pass the overall
latest, and only while the branch's latest sink stays behind the tree's latest by the delay that
the last buffer added. A branch that cannot take the delay passes the question to its children.
Only early branches are delayed, so the insertion delay barely moves. The 0.15 ns left to the
budget covers the repairs and the rerouting that follow. In run 09 this placed 11 buffers on 8
branches and brought the spread from 0.723 to 0.492 ns before repair; after the ECO's repairs and
rerouting the clock report read 0.541 ns at slow, 0.389 ns at typical and 0.301 ns at fast.

Insertion delay estimate
------------------------

The farthest sinks are the clock pins of the axial buffer and of bank X, about 1.9 mm (Manhattan)
from the clock pin at the low-estimate outline, and the flops at the far ends of strips A and 1,
about 2.2 mm away. The estimate below uses the slow-corner Liberty tables of the kit's buffers and
the wire rate of the design review (0.3 ns/mm).

.. list-table:: Insertion delay estimate to the farthest flop, slow corner
   :header-rows: 1
   :widths: 60 40

   * - part
     - estimate (ns)
   * - root buffer at the pin
     - 0.2
   * - trunk and branch, 2.2 mm with repeaters
     - 0.7
   * - distribution in the strip, three to four buffer levels
     - 0.75 to 1.0
   * - clock gate (``sg13g2_slgcp_1``)
     - 0.35
   * - total
     - 2.0 to 2.25

The kept trial of run 05 came out above this estimate.

Once the tree is built, the port delays of the constraints are referred to the register clock pin
whose arrival is nearest the mean arrival of ``clk``, so the port budgets count from the mean
insertion delay.

Measurement
-----------

``scripts/clock_report.tcl`` measures the tree at one corner per session, with only that corner's
libraries loaded, and ``make clock-report`` runs it at the slow and the fast corner on the final
database. The parasitics are those extracted in the ECO stage, with the capacitance scaled by 1.12
at the slow corner and 0.88 at the fast one. The sinks are the clock pins on ``clk`` of every
register and SRAM port, and the clock gates count as nodes of the tree. The insertion delay is the
latest arrival of the rising edge at any sink, and the skew is the spread of those arrivals over
the sinks, both with the 5% derates of the constraints. The script also reports the range of
arrivals at the SRAM clock pins, and it fails when a budget is missed or when it finds no sink. The
measured figures of the routed design are in the runs table.

Repair before and after routing
===============================

Every signal port except ``clk`` and ``pclk`` meets a buffer (``sg13g2_buf_4``) and nothing else.
Placement inserts these buffers after scan stitching and holds the net between each port and its
buffer from the repairs. Placement also buffers, at the pin edge, every SRAM output whose estimated
load is above 54% of the 64 fF limit, because the extracted load of these nets came out up to 1.49
times the placement estimate (95th percentile, run 17).

The global-route estimate falls short of the extraction, most on long and detoured nets. On run 17's
routed netlist the extraction added 15% of the slew limit and 16% of the capacitance limit at the
90th percentile, over the pins at half their limit or more. Over the endpoints within 0.5 ns of
failing, setup lost 0.056 ns and hold 0.068 ns at the 95th percentile. Global routing therefore
repairs slew and capacitance to 80% of each limit, setup to 0.05 ns and hold to 0.07 ns. For
example, the register read multiplexer of the control unit has a ``sg13g2_nand3_1`` (``_32115_``)
whose one load is 590 um away. On run 10 its routed net carried 303 fF with 4.1 ns of slew, where
global routing had timed the path at -0.37 ns.

The ECO stage repairs on extracted parasitics in one round (``flow/6_3_eco.tcl``). It balances the
clock and buffers every net at 95% of a slew or capacitance limit or more, with a buffer at least
every 200 um and 20% margin, while every other net is held, because ``repair_design`` buffers a net
by its own estimate of the wire and leaves a long routed net alone although STA finds it near the
limit on the extracted wire. It then repairs fanout, setup and hold. Only the new and resized cells
are legalized, and only the nets on them, or whose pins changed, are rerouted. On run 10 the round
was run without that lock, and legalization moved the drivers of other long nets by 4 to 16 um,
whose rerouted wires then broke their limits. A second round on its extraction checks the result
and passes the database on unchanged when it finds nothing to mend.

Spare gates
===========

Placement adds spare gates for metal-only ECOs right after global placement and tie sharing
(``scripts/spare_cells.tcl``). The core is divided into squares of 170 um, centred on it, and every
square whose rows are at least 15% full of cells gets one group of spares. The group sits in one
row at the centre of the square, or at the centroid of the square's cells where the centre has no
free row (SRAM outlines, their keep-outs and the pin bands). Every group holds the same ten gates,
with every input tied low and every output open.

.. list-table:: Gates of a spare group
   :header-rows: 1
   :widths: 30 40 30

   * - master
     - function
     - inputs
   * - ``sg13g2_inv_2``, ``sg13g2_buf_2``
     - inverter, buffer
     - ``A``
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_xor2_1``
     - NAND, NOR, XOR
     - ``A``, ``B``
   * - ``sg13g2_nand3_1``
     - three-input NAND
     - ``A``, ``B``, ``C``
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - AND-OR and OR-AND, inverted
     - ``A1``, ``A2``, ``B1``
   * - ``sg13g2_a22oi_1``
     - two-by-two AND-OR, inverted
     - ``A1``, ``A2``, ``B1``, ``B2``
   * - ``sg13g2_mux2_1``
     - multiplexer
     - ``A0``, ``A1``, ``S``

The 24 inputs of a group share three ``sg13g2_tielo`` cells, at most eight loads each, because
the Liberty fanout limit of 8 binds tie nets too. On run 21 this gave 100 groups, that is 1,000
gates and 300 ties of 12,338 um2, 0.8% of the final standard cell area, with at least one group
over the cells of every unit. The gates and their ties are dont_touch, so no repair
resizes, buffers or removes them. Legalization still moves them, so a group can spread over a few
neighbouring rows.

There are no spare flops. Every flop must be a scan flop on a chain (see Scan and test), and the
chains are stitched before the spares exist. With one tied spare scan flop added, the chain trace
gives ``flops scan 12044 plain 0 chained 12043``, which fails the scan shift check, and a plain flop
fails it as well. A spare flop could not be dont_touch either, because the clock tree builder stops
on a dont_touch flop. A fix that needs a new flop is therefore not a metal-only ECO here.

Names and report
----------------

A group is named after its square, counted in columns from the west and rows from the south
starting at 0 (``x07_y03`` is the eighth column and the fourth row). Its gates are
``spare_<group>_<cell>``, for example ``spare_x07_y03_mux2_1``, its ties are
``spare_<group>_tie_0`` to ``_2`` and the tie nets are ``spare_<group>_tie_net_0`` to ``_2``. The
group list is kept in the database as the block property ``spare_groups``.

``make final`` writes ``reports/spare_cells.txt`` from the final database. It lists every spare
with its master, the lower left corner of the cell in um, its orientation and the tie net on each
input. For example, this line is from the clock tree database of a placement trial on run 20's
global placement::

  spare                        master                   x         y orient tied inputs (pin=net)
  spare_x07_y03_nand2_1        sg13g2_nand2_1     1246.56    525.42 R0     A=spare_x07_y03_tie_net_0 B=spare_x07_y03_tie_net_0

The report fails when a spare of a recorded group is missing, is not placed, has an open input or
one that no tie drives, or drives a net. It then lists the faults in its log and leaves no report,
so that make cannot take it for a good one. A spare that an ECO has taken is named in the block
property ``spare_used`` (space separated), and the report then lists it as used and checks it no
further.

Using a spare
-------------

An ECO script on the final database takes the nearest free gate of the right function from the
report and does the following:

#. clears dont_touch on the gate,
#. disconnects the inputs that it needs from their tie net and connects them and the output to the
   new nets, leaving unused inputs tied,
#. adds the gate to ``spare_used``,
#. routes the changed nets with the detailed router in incremental mode, on Metal2 to Metal5.

Only the wiring changes, so the cell placement, the fillers and the base layers stay as they are.
The cut tie connection is a short wire inside the group. A tie whose last load has been cut stays in
place with an open output. Note that the new nets see no placement repair, so the ECO must check
slew, capacitance and timing on extracted parasitics like any other routed change.

Power grid
==========

The grid has three parts:

* Metal1 rails, 0.44 um wide, along the standard-cell rows,
* TopMetal1 straps 2.2 um wide running north to south across the whole core, a ``VDD`` and a
  ``VSS`` strap in every 75.6 um (twenty rows), which are also the block's supply pins,
* Metal5 straps 2.0 um wide at a pitch of 20 um running east to west over each SRAM, joining its
  Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) and reaching the TopMetal1 straps
  through TopVia1.

The rails reach the straps through via stacks at every crossing. ``VDD!`` and ``VDDARRAY!`` both
connect to ``VDD``. Nothing is drawn on TopMetal2, which belongs to the chip. The chip crosses the
TopMetal1 straps with its own TopMetal2 straps and feeds the block at those crossings.

For the IR analysis the chip's straps are assumed to follow the pattern given in the integration
notes (section Supply). Where that pattern falls on the block depends on the block's place in the
chip, which is not fixed, so we centre it on the die with a ``VDD`` strap first from the south. A
feed point is placed at every crossing of a TopMetal1 strap with a chip strap of the same net.
``make sources`` generates the feed points from the straps of the final database
(``scripts/power_sources.tcl``) and writes them into the sign-off configuration.

The static drop must stay within 3% of the supply on each rail (36 mV at 1.20 V), measured from the
feed points. A hand estimate shows that the Metal1 rails are not the limit. A 0.44 um rail has
0.31 ohm/um, and with the straps of each net 75.6 um apart and an assumed 100 mW for the whole core
(not a measured figure) the drop along a rail between two straps is below 0.1 mV. The straps are
kept narrow because each via stack down to Metal1 blocks the vertical tracks beneath it. The via
stacks and the SRAM supply pins carry more current per contact, so the ir check on the routed
database gives the real figure.

Timing budget
=============

All figures below are for the slow corner (1.08 V, 125 C), with the 0.25 ns setup uncertainty,
which leaves 8.066 ns of the 8.316 ns period. The flop figures are read from the kit's Liberty
tables at moderate slew and load (clock to output about 0.5 ns, setup 0.3 to 0.5 ns). They are
estimates, and the timing reports of the placed and routed runs replace them.

SRAM read
---------

The slow-corner clock-to-output of the SRAMs is about 6.5 ns (6.48 ns for the 512x64 and 6.62 ns for
the two-port 512x32 in their datasheets). No logic may sit between a macro's DOUT and its first flop,
so every read data register is placed beside its macro.

.. list-table:: SRAM output to the register beside the macro
   :header-rows: 1
   :widths: 52 24 24

   * - part
     - 2P 512x32 (ns)
     - 1P 512x64 (ns)
   * - clock to output, with 5% derate
     - 6.95
     - 6.80
   * - wire to the register, under 100 um
     - 0.05
     - 0.05
   * - setup
     - 0.35
     - 0.35
   * - clock skew between macro pin and register
     - 0.10
     - 0.10
   * - slack against 8.066 ns
     - 0.62
     - 0.77

The address, data and enable registers also sit at the macro's pin edge, so the macro's input setup
is met from a short wire. Any path from a read data register to the next unit, such as the axial
centroid into the overlap table address, then has a full cycle.

Multipliers
-----------

A 16 x 16 multiply nearly fills the period, so it is split into two stages. Stage one recodes the
multiplier into eight radix-4 Booth digits, selects the digit multiples of the multiplicand and
reduces them, with the sign-extension constant, to two rows in four levels of carry-save adders.
Stage two adds the rows.

.. list-table:: Rotation array stages, logic budget of about 6.9 ns each
   :header-rows: 1
   :widths: 14 56 30

   * - edges
     - logic
     - estimate (ns)
   * - 3 to 4
     - Booth recoding, multiple selection and four levels of 3:2 compression
     - 4.5
   * - 4 to 5
     - 32-bit carry-propagate adder
     - 3.0
   * - 5 to 6
     - translation plus two products and the rounding constant (one 3:2 level and a 40-bit adder)
     - 4.0
   * - 6 to 7
     - saturate to 20 bits, flag
     - under 3.5

The rounding constant 2^14 falls in the low bits of the shifted translation, which are zero, so it
adds no logic. The 6.9 ns is the 8.066 ns less a flop's clock to output, its setup and the 5%
derate. One stage for the whole multiply (about 7.5 ns of logic) would not fit, and splitting the
adders differently would leave stage one as the longest. The coefficient registers beside banks X
and Y feed strip 1, and those beside bank Z feed strip 2, so the wide coefficient buses never cross
the block.

BIST read-back
--------------

The design review (finding R11) showed that a one-cycle read-back fails. From the far DOUT bit of
bank X to a register at the south centre is about 1.84 mm, and 6.82 ns of derated clock to output,
0.56 ns of wire, 0.68 ns of multiplexer and 0.33 ns of setup make 8.39 ns against 8.066 ns. The
read data is therefore registered beside each macro, and the multiplexer selects registered words
in the next cycle. That path starts from a flop, so it needs about 0.5 + 0.56 + 0.68 + 0.33 =
2.1 ns and has a wide margin. ``bist_dout`` and the APB table reads take the extra cycle.

Port budgets
------------

.. list-table:: Time left inside the block at the ports
   :header-rows: 1
   :widths: 36 20 44

   * - ports
     - budget outside
     - inside, after uncertainty
   * - cluster streams, BIST
     - 3.75 ns
     - 4.32 ns to the first register
   * - space points
     - 3.3 ns
     - 4.77 ns from the FIFO register, and to it for ``point_ready``
   * - APB
     - 10 ns
     - 9.4 ns of the 20 ns ``pclk`` period

Every input is registered close to its pin and every output comes straight from a flop, so each of
these paths is a short wire and a buffer. ``point_ready`` drives the pop of the FIFO and the load of
its 64-bit output register, so it is buffered once into a small tree in strip 1.

Broadcast and pass control
--------------------------

The clipped window and the charge interval go to every lane, and the pass control of the pruner
reaches every matrix bit. The lane operands are registered once per four lanes. The pass stage
selects between a new module and its own last result for all 256 matrix bits, so that select is the
widest data fan-out of the pruner. The stage enables of the pruner and the lane banks are clock
gates, so their fan-out is carried by the clock tree. The enable itself reaches only the gate and
its clones (see Clock tree).
