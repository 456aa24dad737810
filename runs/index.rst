Runs
====

One row per run of the flow. Slack is at the slow corner for setup and the worse corner for hold, in
ns; before the clock tree the clocks are ideal and the wiring estimated. Overflow and DRC count are
given from global and detailed routing on; a dash means the run stopped before that stage. Area is the
core; cells are logic cells at synthesis. Records of the runs that decided something are beside this
file.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - core (um)
     - cells
   * - :doc:`01 <01_first_synthesis>`
     - full RTL, LANES 8 to 16
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - -
     - 47,636 to 49,227
   * - :doc:`02 <02_first_placement>`
     - LANES 16, four pass stages
     - detailed placement
     - -0.034
     - -0.034
     - -0.616
     - -
     - -
     - 2329.92 x 1542.24
     - 49,227
   * - :doc:`03 <03_placement_lanes8>`
     - commit eb3b15e, LANES 8, one pass stage
     - detailed placement
     - -0.004
     - -0.004
     - -0.611
     - -
     - -
     - 2296.32 x 1523.34
     - 37,933
   * - :doc:`04 <04_placement_split_issue>`
     - commit 4ea939b, LANES 8, result register, split pair issue
     - detailed placement
     - -0.010
     - -0.015
     - -0.571
     - -
     - -
     - 2322.72 x 1538.46
     - 38,734
   * - :doc:`05 <05_clock_tree_trials>`
     - commit 4ea939b, placement of run 04
     - clock tree only, seven trials
     - -
     - -
     - -
     - -
     - -
     - 2322.72 x 1538.46
     - 38,734
   * - :doc:`06 <06_first_route>`
     - working copy near commit c99854e (assertion guards in progress)
     - detailed route, lost at antenna repair
     - -0.016 (global route)
     - -0.043
     - 0.031
     - 0
     - 0 (35 antenna nets)
     - 2322.72 x 1538.46
     - 38,791
   * - :doc:`07 <07_frozen_rtl_route>`
     - commit 9bce837, frozen RTL
     - final database after one ECO round, whole sign-off runs before antenna repair and on the final
     - -1.444 (sign-off, final)
     - -55.75
     - 0.024 (final extraction, fast)
     - 0
     - 0 router markers, antennas 0
     - 2323.20 x 1538.46
     - 38,790
   * - :doc:`08 <08_register_names>`
     - commit 83b841b, register arrays mapped by word
     - first detailed route, stopped in antenna repair
     - -0.064 (global route)
     - -0.165
     - -0.079
     - 0
     - 0 (43 antenna nets)
     - 2323.68 x 1538.46
     - 39,023
   * - :doc:`09 <09_second_eco>`
     - run 07's final database, ECO of commit b6d14ae
     - second ECO round, final, views, sign-off run without drc
     - -0.020 (sign-off)
     - -0.025
     - 0.025
     - 0
     - 0 router markers, antennas 0
     - 2323.20 x 1538.46
     - 38,790
   * - :doc:`10 <10_three_round_eco>`
     - commit 9385d3e, both synthesis fixes, fixed outline
     - three ECO rounds, final, fill, views, whole sign-off run
     - -2.887 (final extraction)
     - -4.296
     - 0.018
     - 0
     - 0 router markers, antennas 0
     - 2323.20 x 1538.46
     - 38,932
   * - :doc:`11 <11_locked_eco>`
     - commit be0a297's third ECO round on run 10's second round
     - third ECO round with other cells locked, final, fill, views, whole sign-off run
     - -0.224 (sign-off)
     - -0.431
     - -0.067
     - 0
     - 0 router markers, antennas 0
     - 2323.20 x 1538.46
     - 38,932
   * - :doc:`13 <13_register_groups>`
     - commit 98542cc's clock tree stage on run 10's placement
     - global route
     - -0.186 (global route)
     - -1.708
     - 0.050
     - 0
     - -
     - 2323.20 x 1538.46
     - 38,932
   * - :doc:`14 <14_placement_trials>`
     - commit a347604's synthesis; trials A, B, B2 and B3 (commits 5fb0a25 and fbc4cff)
     - global route
     - -0.027 (B3, global route)
     - -0.173
     - 0.050
     - 0
     - -
     - 2323.20 x 1538.46
     - 38,932
   * - :doc:`15 <15_full_run>`
     - commit a347604's synthesis, flow of commit cd0c183
     - four ECO rounds, final, fill, views, whole sign-off run
     - 0.058 (sign-off)
     - 0.000
     - 0.045
     - 0
     - 0 router markers, antennas 0
     - 2323.20 x 1538.46
     - 38,932
   * - :doc:`16 <16_port_buffers>`
     - commit a347604's synthesis, run 15's routing, ECO rounds 5 and 6 of commit 5aec1c9
     - two more ECO rounds, final, fill, views, whole sign-off run
     - 0.056 (sign-off)
     - 0.000
     - 0.045
     - 0
     - 0 router markers, antennas 0
     - 2323.20 x 1538.46
     - 38,932
   * - :doc:`17 <17_near_limits>`
     - commit a347604's synthesis, run 16's database to the second ECO round, rounds 3 to 7 of commits 4a7107e and 16b63aa
     - five ECO rounds, final, fill, views, whole sign-off run (SIGNOFF PASS)
     - 0.054 (sign-off)
     - 0.000
     - 0.045
     - 0
     - 0 router markers, antennas 0
     - 2323.20 x 1538.46
     - 38,932
   * - :doc:`18 <18_flow_stages>`
     - commit a347604's synthesis (run 17's), flow of commit 54bdeb5
     - first ECO round, stopped in its routing
     - -0.668 (first extraction)
     - -0.940
     - -0.058
     - 0
     - 0 router markers, antennas 0
     - 2323.20 x 1538.46
     - 38,932
   * - :doc:`19 <19_slot_rtl_placement>`
     - pruner slots, commit dc6a4d3, flow of commit 54bdeb5
     - global route
     - -0.009
     - -0.009
     - 0.059
     - 0
     - -
     - 2323.20 x 1538.46
     - 41,363
   * - :doc:`20 <20_clean_signoff>`
     - pruner slots, commits 3922780, bde12aa and ad4bb89 (release 1.0)
     - sign-off, SIGNOFF PASS
     - +0.064
     - 0
     - +0.042
     - 0
     - 0 router markers, antennas 0, DRC 0
     - 2323.20 x 1538.46
     - 41,381
   * - :doc:`21 <21_release_1_1>`
     - pruner slots, commit cb5f1ae (release 1.1): own fill, spare gates, early SRAM clocks
     - sign-off, SIGNOFF OPEN (TM2.c pending)
     - +0.153
     - 0
     - +0.030
     - 0
     - 0 router markers, antennas 0, DRC 0 but TM2.c
     - 2323.20 x 1538.46
     - 41,381
   * - :doc:`22 <22_lane_slots>`
     - ring of lane slots, commit 648879a
     - sign-off, SIGNOFF OPEN (TM2.c pending)
     - +0.140
     - 0
     - +0.036
     - 0
     - 0 router markers, antennas 0, DRC 0 but TM2.c
     - 2323.20 x 1538.46
     - 41,477
   * - :doc:`23 <23_ring_of_eight>`
     - ring of eight lane slots, commit c235f9c
     - ECO repair round done, stopped in the extraction after it (first start stopped in global routing)
     - -0.864 (first extraction)
     - -1.188
     - +0.036
     - 0 (second start)
     - 0 router markers
     - 2323.20 x 1538.46
     - 43,646
   * - :doc:`24 <24_narrow_banks>`
     - 16 narrow lane banks, commit 7908d89
     - sign-off, SIGNOFF OPEN (TM2.c pending)
     - +0.100
     - 0
     - +0.016
     - 0
     - 0 router markers, antennas 0, DRC 0 but TM2.c
     - 2323.20 x 1538.46
     - 44,230
