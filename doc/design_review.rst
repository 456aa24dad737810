=========================
Gunnlod-SPB design review
=========================

The plan of Gunnlod-SPB was reviewed against the statement of work before design work began, by
working concrete cases through it and recomputing its budgets. Rows R1 to R13 are the findings of
that review. Rows C1 to C5 come from a second review of the decisions taken after it, on the lane
banks, the resynchronization of the streams, the pruner, the core reset and the state after BIST.
Rows A1 and A2 cover the RTL as built. A1 is the change of the pruner to a single pass stage with a
result register behind it, and A2 is a throughput limit of the pruner credits, found by reasoning
and measured in a simulation of the whole block. Its fix, pruner slots that carry several modules
and narrow lane banks, changed the architecture after the RTL freeze, so it was reviewed in the
same way by a reviewer who had no part in it, working cases through the changed sections of the
specification. Rows S1 to S5 are that review's findings. Rows P1 and P2 cover the clock tree as built, which replaced the plan's hand-drawn trunk
and added clones of the clock gates. Rows L1 to L6 are faults of release 1.0's layout and flow that
the work on the block's own fill, the spare gates and the single ECO round found. Rows A3 and A4 are
throughput faults of the RTL as built, found by streams that earlier runs did not send. The fix of
A3, a ring of lane slots in place of three 16-entry banks, changed the architecture again, and rows
G1 to G4 are the findings of its review, made in the same way. Every fix is now part of the
specification, the interface specification or the flow, and the rows without a fix say so.

The bench runs are named by their plusargs. Timing and layout items are covered by the placed-run
timing report or by the floorplan check in CI, and clock items by ``scripts/clock_report.tcl``.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A pass that accepts only pairs alone in both their row and their column clears nothing else,
       so passes two to four never accept anything. With a0 {s0, s1} and a1 {s1} every pair is
       dropped.
     - serious
     - A candidate alone in its row or in its column is eligible. The handling of conflicts was
       changed again under C3.
     - ``+test=pruner`` (pairs accepted in each of the four passes and pairs left over), reference
       model
   * - R2
     - Dropping both heads on a number mismatch never recovers. With stereo module 5 missing, or
       after a core reset that clears the buffers at different modules on each side, every later
       pair of heads differs and every module is dropped.
     - serious
     - Only the head that is behind (modulo 512) is dropped and counted. After a reset or a start
       word inside an open module a side discards words until the next start word. The
       empty-module word and the rising module order are input requirements.
     - ``+test=errors`` (a module missing on each side, a start word inside an open module),
       ``+test=core_reset`` (core reset in mid-traffic, traffic resuming inside a module)
   * - R3
     - ``bist_en`` went straight to every ``BIST_EN`` pin. Raised in mid-traffic it breaks the
       datasheet's guard cycle around a port A write, and points built from BIST patterns leave
       with ``point_valid`` high.
     - serious
     - While BIST is on the core is disabled (and since C5 held in reset). ``BIST_EN`` reaches the
       macros one cycle after the functional enables fall, and the BIST memory enables are low in
       the cycle on each side of every change. An operation acts only when ``bist_en`` was sampled
       high at its own edge and the three before, so with E the first edge that samples it high
       and F the first that samples it low, the operations from E + 3 to F - 1 act.
     - ``+test=bist`` (``bist_en`` raised and dropped in mid-traffic with assertions on the SRAM
       enables around each change, write and read-back of every port, operations sampled at E to
       E + 2 and at F to F + 2 ignored)
   * - R4
     - The slow-corner clock-to-output of the SRAMs is 6.48 ns (512x64) and 6.62 ns (two-port
       512x32) of 8.316 ns. Any logic or long wire between DOUT and the first flop, such as the
       axial data into the overlap address or the stereo data into the lane banks, fails setup.
     - serious
     - Every DOUT is registered beside its macro with no logic in between, and the address, data
       and enable registers sit at the pin edge.
     - placed-run timing report (SRAM-to-register paths at the slow corner, listed in the run
       record)
   * - R5
     - A 12-entry point FIFO against a credit loop of up to 13 cycles idles the pair issue one
       cycle in 13, so the rate falls to 0.92 points a cycle.
     - serious
     - 16 entries, with the depth derived from the loop in the specification. The loop is 13
       cycles, because the pair takes a difference, a product and the crossing register after its
       issue, so three entries are spare.
     - ``+test=workload`` (``bench_point_rate_pct``), ``+test=random`` and ``+test=ready``
       (``point_ready`` toggling). ``+test=workload`` measures 100 points per 100 cycles.
   * - R6
     - An APB bank read while the pipeline runs would take the single port of a coefficient bank
       from the rotation array, which cannot stall.
     - minor
     - Table reads are refused like table writes while the block is enabled or busy.
     - ``+test=interface`` (refused read)
   * - R7
     - An asserting core reset could drop an SRAM enable or an output in the middle of a cycle and
       cut a write or a point word.
     - minor
     - The flops that drive SRAM enables and outputs take the reset through its synchronizer. C4
       extends this to every core flop.
     - ``+test=core_reset`` (reset during a table write, neighbouring entries read back)
   * - R8
     - An APB reset could clear the held address and data while the core acts on them, so a
       different register could be written.
     - minor
     - The held address, data, direction and read-data flops have no reset and load only when a
       request is launched.
     - ``+test=apb_reset`` (APB reset in mid-transfer, no other register changes)
   * - R9
     - PSLVERR during a core reset suggests that nothing changed, but the core may have done the
       access before the reset asserted.
     - minor
     - The interface specification states that such an access ends with OKAY if the core had
       carried it out, and otherwise with PSLVERR and an unknown outcome, so software rewrites the
       entry.
     - interface specification (Core reset alone), ``+test=core_reset`` (PSLVERR during the reset
       and in the first cycle after it)
   * - R10
     - The empty-module word is also a legal one-cluster module with charge 0, so the two cannot
       be told apart.
     - minor
     - Charge 0 is reserved for the empty-module word.
     - interface specification, ``+test=errors`` (empty module on each side)
   * - R11
     - An at-speed BIST read from the far DOUT bit of bank X to a register at the south centre
       (about 1.84 mm) needs 8.39 ns against 8.066 ns.
     - serious
     - Read data is registered beside each macro (the banks reuse their coefficient registers) and
       the multiplexer selects registered words in the next cycle. ``bist_dout`` and APB table
       reads take one more cycle.
     - placed-run timing report (read-back paths at the slow corner), ``+test=bist`` (read-back)
   * - R12
     - The plan's 630,000 um2 of cells is too low. About 7,900 scan flops at 63.5 um2 give 750,000
       to 800,000 um2, so the core is nearer 2,140 x 1,430 um.
     - minor
     - The outline is taken from the first synthesis and fixed at RTL freeze. The specification
       derives it.
     - first synthesis run record (utilization), floorplan check in CI
   * - R13
     - The centre column was stated as about 500 um, but 2,035 - 686 - 785 = 564 um at the old
       estimate, before any channel.
     - minor
     - The specification derives the width with its halos and edge channels.
     - floorplan check in CI
   * - C1
     - With two lane banks, a 16 x 16 module followed by a 1 x 1 module keeps the comparator busy
       only 53% of the time, because the next load waits for a free bank.
     - serious
     - Three lane banks, so the stereo load runs up to two modules ahead.
     - ``+test=workload`` (modules of ``LANES`` x ``LANES`` clusters), ``+test=pruner`` (modules of
       ``LANES`` x ``LANES`` clusters alternating with 1 x 1 modules, ``alternating_rate_pct``).
       The alternating case measures 100 points per 100 cycles, up from 74.94 before the result
       register of the pruner and the earlier credit return (rows A1 and A2).
   * - C2
     - The modulo-512 comparison picks the right head only when the heads are less than 256 modules
       apart. If a sender leaves out modules without clusters, the heads after a loss can be far
       apart (axial at module 10, stereo at 300), the wrong head is dropped and the streams stay
       apart.
     - serious
     - Every event carries all 512 modules in rising order on both streams, with empty-module
       words. This is an input requirement in the interface specification.
     - ``+test=errors`` (a lost module at the event boundary from 511 to 0), interface
       specification
   * - C3
     - Breaking a conflict by the lower index accepts one of two equally possible pairs by
       position. With a0 {s0, s1} and nobody else on s0 or s1, (a0, s0) is sent whether or not it
       is the real pair, and the result depends on the cluster order.
     - serious
     - An eligible candidate is accepted only when no other eligible candidate shares its row or
       column. Conflicts wait for the next pass and are dropped after the fourth, counted and
       flagged PRUNED.
     - ``+test=pruner`` (worked cases a to e of the specification), reference model
   * - C4
     - The core reset was asserted asynchronously, yet it must never cut an SRAM write. Even a
       synchronizer with an asynchronous clear passes the assertion straight through, so
       ``rst_n`` falling a few ns after an edge during a table write clears the enables before the
       macro's next edge.
     - serious
     - ``rst_n`` enters the D input of a two-flop synchronizer without reset, and a third flop
       drives the reset pins, so assertion and release both follow a clock edge and are timed as
       recovery and removal. ``rst_n`` must be held low for at least 4 ``clk`` cycles with the
       clock running. In ``test_mode`` the reset comes from the pin.
     - ``+test=core_reset`` (reset during a table write, access in the first cycle after the
       reset), placed-run timing report (recovery and removal)
   * - C5
     - After BIST the descriptors point at overwritten slots, the tables hold test patterns and
       ENABLE may still be set, so traffic resumes and gives wrong points with no error.
     - serious
     - While the registered ``bist_en`` is high the whole core except the BIST port and the core
       side of the APB handshake is held in synchronous reset, so register reads still answer
       during BIST. After BIST the block is disabled and software reloads the tables.
     - ``+test=bist`` (state after BIST, registers at reset values, counters 0, tables reloaded
       before traffic)
   * - A1
     - The plan's four pipelined pass stages, one pass each, synthesized to about 22,000 cells for
       the pruner alone. The whole design came to 47,636 logic cells at ``LANES`` = 8 and 49,227
       at ``LANES`` = 16, against the plan's 32,000.
     - minor
     - A complete module waits in four queue stages and takes its passes in one pass stage, one a
       cycle, as many as it has rows with candidates and at most four. The results equal those of
       four passes, because a pass that accepts nothing leaves the matrix unchanged and each
       productive pass settles at least one row. A module with A rows occupies the comparator at
       least A cycles, so the pass stage keeps up with it. A result register after the pass stage
       holds the accepted pairs, the centroids and the flags, so the pass stage takes the next
       module while the pair issue still sends the pairs of the one before. Without it the pass
       stage waited for the holding register, and the alternating 8 x 8 and 1 x 1 case ran at
       74.94 points per 100 cycles. The pruner came to about 12,300 cells, and the design to
       37,933 logic cells at ``LANES`` = 8 and 38,843 at ``LANES`` = 16, before the result
       register was added.
     - ``+test=pruner`` and ``+test=random`` (every point and ``PAIR_DROPS`` compared with the
       reference model)
   * - A2
     - A module held a pruner credit from its first comparator cycle until one cycle after it had
       left the pass stage, and the next module could start on it two cycles later. For a module
       with one row that is 16 cycles. With five credits, a stream of 1 x 1 modules got five
       modules through in 16 cycles instead of one a cycle, and every module shorter than 3.2
       comparator cycles was held back.
     - serious
     - Pruner slots. A 16 x 16 slot carries up to eight modules along its diagonal, in rows and
       columns of their own, so the pass rule prunes each as if it were alone. A credit is taken
       per slot, and modules with one or two stereo clusters use six two-entry lane banks. The
       credit loop and the bank lifetime are derived in the specification (Pruner slots and
       credits, Narrow lane banks). The change was made after the RTL freeze for this row.
     - ``+test=pruner`` (``single_cluster_rate_pct`` for a stream of 1 x 1 modules and
       ``small_module_rate_pct`` for n x n modules, n = 1 to 4 in a fixed mixed order, goal 99
       each, every point compared with the reference model), the model's check of 2,000 random
       slots against modules pruned alone
   * - S1
     - With the open slot closed after two cycles without a row, a stream of 1 x 1 modules each
       followed by two empty modules closes every slot with one module in it, so the credits limit
       it to 83 to 88% of the stream, below the 94% of the old per-module credit.
     - serious
     - The slot closes after three cycles without a row, and the close marker follows the last row
       by three cycles. The credit loop counts the close delay.
     - ``+test=pruner`` (``empty_gap_stream_pct`` and ``dropped_gap_stream_pct``, 1 x 1 modules
       each followed by two empty modules or by two modules dropped by the number check, goal 98
       each, every point compared with the model), RTL assertion on the reasons for closing a slot
   * - S2
     - A bank is busy for A + 4 cycles, so three 16-entry banks carry a stream of 2 x 2 modules
       at exactly its pace with no margin, and a loop model of the mixed n x n stream gave 92.5%.
     - serious
     - The narrow banks hold two entries and take every module with one or two stereo clusters.
     - ``+test=pruner`` (``small_module_rate_pct``, ``narrow_bank_stream_pct`` for 2 x 2 modules and
       ``wide_bank_stream_pct`` for 1 x 3 and 3 x 1 modules alternating, goal 98 each)
   * - S3
     - Records and a module index per row in every place of a slot, with five credits, added about
       1,300 flops on a fixed outline, and the change gave no area figure.
     - serious
     - Each place carries eight 13-bit records and a 16-bit first-row mask, four credits suffice
       for slots of eight modules, and the fourth queue stage (655 flops) is removed. The cells and
       area are stated from synthesis.
     - synthesis run, the CI floorplan check of utilization
   * - S4
     - The specification said that a module of nine or more clusters on a side fills a slot alone,
       which the fit rule contradicts (a 9 x 1 module and a 1 x 1 module share a slot), and gave a
       wrong reason for slots that close early.
     - minor
     - The text states the fit rule alone and the reason for early closes (a module that does not
       fit means 17 or more clusters on one side across the slot and that module).
     - the model's check of the fit rule, ``+test=pruner`` (seven 1 x 1 modules and a 9 x 9 module,
       a 9 x 1 module and seven 1 x 1 modules, two 1 x 8 modules and a 1 x 1 module, sent back to
       back and compared point by point), ``+test=random``
   * - S5
     - The interface specification still counted ``PAIR_DROPS`` per module, and said nothing of
       the wait for modules that share a slot.
     - minor
     - ``PAIR_DROPS`` is added once a slot, a clear in the same cycle loses the drops of that
       slot, and the latency section names the wait for the slot to close.
     - the interface specification, every bench run (``PAIR_DROPS`` compared with the model after
       the pipeline drains), and a back-to-back stream of small modules in ``+test=pruner`` in
       which three slots carry drops in two or more modules
   * - P1
     - Every clock gate is an ``sg13g2_slgcp_1`` of drive 1, and some clock registers all over the
       die. Each pruner queue stage gate drives 655 registers spread over 1,200 x 1,430 um. In
       run 05 the tree behind one such gate was seven levels deep, the gate's output slew reached
       0.51 ns, and the first tree missed both clock budgets by far.
     - serious
     - Before the tree is built, each gate's registers are split by location into groups of at
       most 32 within 150 um, and every group gets its own copy of the gate at its centre, on the
       same clock, enable and test enable. On the placement of run 04, 188 gates gained 1,115
       copies.
     - ``scripts/clock_report.tcl`` at each corner on the routed design (``make clock-report``),
       run 05 (trials on estimated wiring)
   * - P2
     - The plan's trunk, buffers placed by hand from the ``clk`` pin up the centre column, cannot
       be used with the tree builder, which skips every net already driven by a buffer. In run 05
       the trunk's tap net, with 1,087 sinks, got no tree. Naming the tap net and every gated
       net to the builder built the trees but balanced no gated branch against the others, with
       4.304 ns of insertion delay and 3.360 ns of skew at the slow corner.
     - serious
     - No hand trunk. The builder starts at the south-centre ``clk`` pin, and its root segment runs
       north to the centre of the sinks in the trunk's place, so the whole tree is balanced as one.
     - run 05 (2.578 ns of insertion delay and 0.551 ns of skew at the slow corner on estimated
       wiring), ``scripts/clock_report.tcl`` on the routed design
   * - L1
     - The block's abstract obstructs Metal1 to TopMetal1, so the chip's fill cannot enter it, and
       the kit's fill in the GDS left run 20's layout at 34.89% Activ, 31.28% Metal1 and 19.18 to
       23.51% Metal2 to Metal5 against the kit's 35%, with 800 um windows down to 10.8% against
       25% (the drc check with the density rules: AFil.g, M1.j to M5.j and 9 to 14 windows of
       each of M2Fil.h to M5Fil.h failed).
     - serious
     - A fill stage of its own after the last routing change: wider filler cells for Activ and
       GatPoly, and metal fill in the database by ``density_fill`` off the SRAMs, Metal1 to
       TopMetal1. TopMetal2 belongs to the chip and stays empty, the one pending row.
     - the drc check with the kit's density rules on run 21 (all but TM2.c pass),
       ``scripts/density_report.py``
   * - L2
     - Neither the flow's extraction nor the sign-off's sees fill in the database, so the fill's
       coupling was in no timing. Drawn as grounded metal on run 20's layout, the fill took the
       worst setup endpoint from +0.064 to +0.028 ns in the sign-off's own timing, and single
       endpoints within 0.2 ns of the worst lost up to 0.27 ns, mostly clock gate enables.
     - serious
     - The ECO rounds time a trial fill drawn as grounded metal in two corners of their own beside
       slow and fast, and the repairs before routing hold 0.1 ns of setup and 0.015 ns of hold for
       it. ``make final`` times the final layout with its fill drawn and grounded.
     - the fill timing report of ``make final`` (``scripts/fill_timing.tcl``) and the sign-off's
       timing of the grounded fill on run 21 (+0.070 ns setup, +0.031 ns hold)
   * - L3
     - The GDS stream stopped on the DEF's fill, which KLayout's reader puts in a cell of its own
       with no layout behind it.
     - minor
     - The stream folds that cell into the top cell.
     - lvs and drc on run 21's GDS
   * - L4
     - The antenna repair after the last repair before routing adds diodes as loads. On run 20 it
       put 16 routed nets over the fanout limit of 8, the ECO repair round buffered 15 of them, and
       its own reroute and diodes left 4 more, so the check round rerouted for 36 minutes.
     - minor
     - The repairs before routing and the ECO repair round aim at a fanout of 7, and the check
       round holds the SDC's limit of 8 with no timing margin of its own.
     - the ECO check round of run 21, which found no net over the fanout limit (it still rerouted
       47 nets for hold, an open item)
   * - L5
     - The tree builder's delay chains clocked the axial SRAM 0.31 ns after its output registers,
       so its reads bound setup at +0.064 ns while its inputs had 1.0 ns to spare.
     - minor
     - After the tree is built, the clock pins of the axial and overlap SRAMs move up their delay
       chains by about 0.3 ns.
     - sign-off setup at slow on run 21 (+0.153 ns, a bank Z read), the clock reports
   * - L6
     - The SPEF and GDS views carried the date of the run, so a rebuild could not reproduce the
       release's hashes.
     - minor
     - The SPEF's date line is emptied and the GDS is written without time stamps.
     - two streams of run 20's final DEF gave the same SHA-256
   * - A3
     - A module of three or more stereo clusters took one of three 16-entry banks in module order.
       With 8 x 8, 3 x 3, 3 x 3 modules repeated at ``LANES`` = 8, the two short modules take the
       other banks and the next 8 x 8 module waits for the bank of the last one, so the comparator
       idles one cycle in 15 (93.33 per 100 cycles). At ``LANES`` = 16 the same pattern gave 70.81,
       and n x n modules with n uniform from 1 to 16 gave 97.08.
     - serious
     - A ring of 32 / ``LANES`` + 4 slots of ``LANES`` entries, one slot per group of stereo
       clusters, 16 narrow banks (row G5) and a module queue of 13 (specification, Lane slots).
       At ``LANES`` = 8 the register file holds 96 entries against 60.
     - ``+test=pruner`` (``lane_mix_rate_pct`` for ``LANES`` x ``LANES``, 3 x 3, 3 x 3 modules and
       ``uniform_size_rate_pct`` for n x n modules with n from 1 to 16, goal 98 each), the cycle
       model of the specification (Lane slots)
   * - A4
     - The sequencer makes one decision a cycle, and a dropped head takes one of its own. When the
       modules dropped by the number check have one cluster each, a 1 x 1 module followed by one
       such module on each side needs three decisions for two words a side, so both streams take a
       word in only a third of the cycles, against the 98 of the other streams.
     - serious
     - None. Two decisions a cycle would need a look at the second descriptor of each side. The
       specification holds dropped modules of two or more clusters to 98 and states the figure
       for one-cluster modules as a miss.
     - ``+test=pruner`` (``dropped_gap_stream_pct`` with two-cluster modules), a probe run of the
       bench on the one-cluster stream
   * - G1
     - At ``LANES`` = 8 a module of nine to 16 stereo clusters takes two slots, so the ring of five
       holds two such modules and one more. Repeated 1 x 9, 14 x 12 and 3 x 9 modules reach 75
       per 100 cycles in the cycle model, and 16 x 16 modules each followed by two 3 x 3 modules
       81, although the statement of work's throughput rule covers these modules.
     - serious
     - Eight slots at ``LANES`` = 8 (32 / ``LANES`` + 4), narrow banks (row G5) and a queue of 13, sized
       for modules of up to 16 stereo clusters. The cycle model gives 99.40 at worst, and the
       fixed outline holds 2.0 points more utilization at the floorplan (56.6%).
     - ``+test=pruner`` (``wide_mix_rate_pct`` for 16 x 16, 3 x 3, 3 x 3 modules, goal 98), the
       cycle model
   * - G2
     - The figures of the cycle model assumed that a full module queue takes a new module in the
       cycle in which the comparator takes its head, which the RTL did not do. With the full flag
       taken at the start of the cycle and a queue of four, 8 x 8 modules each followed by four
       1 x 1 modules reach 92.5 per 100 cycles.
     - serious
     - The queue holds one module more than the loader's lead needs, and the model
       takes the full flag at the start of the cycle as the RTL does. Taking a module in the cycle
       of a pop was tried first, but it put the comparator's start logic in front of the loader's
       start and the descriptor pop, and global routing read -3.857 ns there before repair. The
       specification states the rule (Module sequencer).
     - ``+test=pruner`` (``lane_lead_rate_pct`` for ``LANES`` x ``LANES`` modules each followed by
       four or seven 1 x 1 modules, goal 98), RTL assertion on queue overflow
   * - G3
     - The specification did not say when a slot's module number, count and overflow flag are
       written, and a row of the previous module that read them after the next load began would
       take the new module's count.
     - serious
     - They are written with the first entry of the new module, after the last row of the
       previous one has read them, and every row carries its bank or first slot and its group.
     - ``+test=pruner`` and ``+test=random`` (every point and counter compared with the model)
   * - G4
     - Placeholders for figures, a lowest model figure taken from a stream that the text said was
       not covered, a lane select count that left out the narrow banks, and no queue depth for 9
       to 15 lanes.
     - minor
     - The text gives the measured figures, the streams behind the model's figures, the select
       of lanes 0 and 1 with the narrow banks, and the depth for every lane count.
     - the specification
   * - G5
     - A narrow bank stays busy until the fourth cycle after its module's row, so in a run of 1 x 1
       modules four of the 12 narrow banks belonged to modules that the comparator had already
       taken, and the loader ran only eight modules ahead. A 16 x 16 module after more than twelve
       1 x 1 modules then waited to start: with thirteen, 87.88 per 100 cycles at ``LANES`` = 16,
       and 59.18 against the 64.44 that the comparator allows at ``LANES`` = 8. The sizing had
       tried runs of at most 12 short modules.
     - serious
     - 16 narrow banks, with the queue of 13 unchanged (specification, Narrow lane banks), and
       57.2% utilization at the floorplan. The cycle model now tries runs of up to 40 short
       modules after a long one.
     - ``+test=pruner`` (``wide_lead_13_rate_pct``, ``wide_lead_20_rate_pct`` and
       ``wide_lead_mixed_rate_pct`` for 16 x 16 modules each followed by thirteen, twenty or 1 to
       20 1 x 1 modules, goal 98), the cycle model
