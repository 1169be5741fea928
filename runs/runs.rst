Runs
====

Each run that decided something is listed here, with its record beside this file. ``signoff.csv`` is written by the sign-off command's ``--record`` option and holds the main figures of the last recorded run of each level. Slack is at the slow corner (SS) for setup and at the fast corner (FF) for hold, in ps, at the 1.00 GHz period. Figures from the SRAMs' typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - R1
     - bf8c6c5
     - ciu_lane
     - synthesis
     - estimate met
     - 
     - 
     - 
     - 
     - 3,900 (21,265 cells)
     - ``r1_first_synthesis.rst``
   * - R1
     - 1121e81
     - ciu_directory
     - synthesis
     - estimate met
     - 
     - 
     - 
     - 
     - 5,932 (26,137 cells)
     - ``r1_first_synthesis.rst``
   * - R1
     - 8c5338b
     - jawfish_ciu
     - synthesis
     - estimate met
     - 
     - 
     - 
     - 
     - 3,469 (17,813 cells)
     - ``r1_first_synthesis.rst``
   * - R2
     - 98aa381
     - ciu_lane
     - detailed placement
     - -6.1
     - -6.1
     - -5.1 (before repair)
     - 
     - 
     - 4,593 (56% utilization)
     - ``r2_first_placement.rst``
   * - R2
     - 98aa381
     - ciu_directory
     - detailed placement
     - +66.6
     - 0
     - +24.0
     - 
     - 
     - 6,776 (51%)
     - ``r2_first_placement.rst``
   * - R2
     - 98aa381
     - jawfish_ciu
     - detailed placement
     - -88.4
     - -1,226
     - +29.3
     - 
     - 
     - 50,825 with partitions (74%)
     - ``r2_first_placement.rst``
   * - R3
     - 0f36162
     - all
     - testbench
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r3_workload_rate.rst``
   * - R4
     - d0e002e
     - ciu_directory
     - GDS and full sign-off
     - +33.7
     - 0
     - +6.8
     - 5
     - 80 router, 4 deck
     - 4,877 cells + 2,060 macros (52.8%)
     - ``r4_directory_first_signoff.rst``
   * - R5
     - 1d69fd1
     - all
     - testbench
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r5_workload_rate_fixed.rst``
   * - R6
     - 92a181f
     - ciu_lane
     - GDS and full sign-off (PASS)
     - +23.9
     - 0
     - +12.3
     - 0
     - 0
     - 4,442 cells (59.3%)
     - ``r6_partitions_signoff.rst``
   * - R6
     - 92a181f
     - ciu_directory
     - GDS and full sign-off
     - +28.3
     - 0
     - +10.9
     - 0
     - 0
     - 5,625 cells + 2,060 macros (54.0%)
     - ``r6_partitions_signoff.rst``
   * - R7
     - 92a181f
     - jawfish_ciu
     - GDS and full sign-off
     - +9.4 (top only); flat -87.9
     - 0
     - -3.5 (top); flat -21.1
     - 14
     - 11 router, 73 sign-off
     - 341.7 x 213.6 um die, 74.6%
     - ``r7_top_signoff.rst``
   * - R8
     - b739ad9 with strap pitch changed
     - ciu_directory
     - GDS, routing, power, IR
     - pass
     - 0
     - pass
     - 
     - 0 or 4 shorts
     - 
     - ``r8_directory_ir.rst``
   * - R9
     - 339b45e
     - ciu_directory
     - GDS, full sign-off
     - +20.1
     - 0
     - +7.2
     - 15
     - 0
     - 5,591 (54% routed)
     - ``r9_directory_grid.rst``
   * - R10
     - 0e6f8c7
     - ciu_lane, jawfish_ciu
     - GDS, idle-power check
     - +20.1 (lane)
     - 
     - +3.4 (lane)
     - 
     - 
     - 4,895 (lane)
     - ``r10_idle_power.rst``
   * - R11
     - 87b8455 on R6's partitions
     - jawfish_ciu
     - GDS, routing, slack, electrical, clocks, flat timing
     - +40.1
     - 0
     - +7.5
     - 6
     - 0
     - 
     - ``r11_top_clock_trunk.rst``
   * - R12
     - 4f482fc
     - ciu_lane
     - GDS, full sign-off (PASS)
     - +20.1
     - 0
     - +3.4
     - 
     - 0
     - 4,506
     - ``r12_release.rst``
   * - R12
     - 4f482fc
     - ciu_directory
     - GDS, full sign-off (PASS)
     - +20.1
     - 0
     - +7.2
     - 
     - 0
     - 5,591
     - ``r12_release.rst``
   * - R12
     - d427f45
     - jawfish_ciu
     - GDS, full sign-off (FAIL: ir, drc)
     - +20.0
     - 0
     - +11.1
     - 
     - 0 router, 12 deck
     - 5,981
     - ``r12_release.rst``
   * - R13
     - 7d65e50
     - jawfish_ciu
     - testbench, workload seeds 1 to 8
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r13_workload_seeds.rst``
   * - R14
     - 04fdfd8
     - ciu_directory
     - synthesis, testbench, workload seeds 1 to 12
     - estimate met
     - 
     - 
     - 
     - 
     - 6,492 (29,725 cells)
     - ``r14_victim_spare.rst``
   * - R15
     - 63a6fa3
     - jawfish_ciu, ciu_directory
     - trial layouts, sign-off's ir, drc and routing checks
     - 
     - 
     - 
     - 
     - 0 router, 0 deck
     - 
     - ``r15_grid_over_pin_middles.rst``
   * - R16
     - 4a6aca3
     - jawfish_ciu
     - trial layouts from R12's netlists, stage databases read
     - +43.1 (router's extraction)
     - 0
     - +13.2
     - 395 edges after repair
     - 0 router
     - 
     - ``r16_top_repair_buffers.rst``
   * - R17
     - ff98add
     - ciu_lane
     - GDS, full sign-off (PASS)
     - +22.4
     - 0
     - +9.3
     - 
     - 0
     - 4,341
     - ``r17_closure.rst``
   * - R17
     - ff98add
     - ciu_directory
     - GDS, full sign-off (PASS)
     - +39.3
     - 0
     - +14.4
     - 
     - 0
     - 5,565
     - ``r17_closure.rst``
   * - R17
     - ff98add
     - jawfish_ciu
     - GDS, full sign-off (PASS)
     - +90.5
     - 0
     - +12.8
     - 
     - 0
     - 4,992
     - ``r17_closure.rst``
   * - R18
     - ff98add
     - ciu_lane, 0.9615 ns
     - ECO round 1, full sign-off (FAIL: power, ir)
     - +12.6
     - 0
     - +9.3
     - 
     - 0
     - 4,342
     - ``r18_eco_round1.rst``
   * - R18
     - ff98add
     - ciu_directory, 0.9615 ns
     - ECO round 1, full sign-off (FAIL: power, ir)
     - +15.3
     - 0
     - +14.4
     - 
     - 0
     - 5,565
     - ``r18_eco_round1.rst``
   * - R18
     - ff98add
     - jawfish_ciu, 0.9615 ns
     - ECO round 1 (no change), full sign-off (FAIL: power, ir, levels)
     - +68.1
     - 0
     - +12.8
     - 
     - 0
     - 4,992
     - ``r18_eco_round1.rst``
   * - R19
     - fb9c3fb
     - ciu_lane, ciu_directory, jawfish_ciu
     - release bars on the 1.00 GHz revision
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r19_release.rst``
   * - R20
     - 63a6fa3, 2fdcd39, efcc812
     - all levels
     - trial and rehearsal sign-offs ahead of R17
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r20_rehearsals.rst``
   * - R21
     - ff98add (layouts of R17)
     - ciu_lane, ciu_directory
     - floorplan check with the routed layout's hold buffers at SRAM inputs (directory 52.2%, was 55.1%)
     - 
     - 
     - 
     - 
     - 
     - 7,493 placed (directory)
     - ``r21_sram_hold_buffers.rst``
   * - R22
     - 320a88a (RTL)
     - all
     - testbench
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r22_draw_alignment.rst``
   * - R23
     - 51c82d3
     - ciu_lane
     - GDS, full sign-off (PASS)
     - +22.4
     - 0
     - +9.3
     - 
     - 0
     - 4,341
     - ``r23_arbiter_aside.rst``
   * - R23
     - 51c82d3
     - ciu_directory
     - GDS, full sign-off (PASS)
     - +39.3
     - 0
     - +14.4
     - 
     - 0
     - 5,565
     - ``r23_arbiter_aside.rst``
   * - R23
     - 51c82d3
     - jawfish_ciu
     - GDS, full sign-off (PASS)
     - +93.3
     - 0
     - +13.4
     - 
     - 0
     - 5,079
     - ``r23_arbiter_aside.rst``
   * - R24
     - 51c82d3
     - ciu_lane, 0.9615 ns
     - ECO round 1, full sign-off (PASS)
     - +12.6
     - 0
     - +9.3
     - 
     - 0
     - 4,342
     - ``r24_eco_round1_corrected.rst``
   * - R24
     - 51c82d3
     - ciu_directory, 0.9615 ns
     - ECO round 1, full sign-off (PASS)
     - +15.3
     - 0
     - +14.4
     - 
     - 0
     - 5,565
     - ``r24_eco_round1_corrected.rst``
   * - R24
     - 51c82d3
     - jawfish_ciu, 0.9615 ns
     - ECO round 1 (no change), full sign-off (PASS)
     - +65.4
     - 0
     - +13.4
     - 
     - 0
     - 5,079
     - ``r24_eco_round1_corrected.rst``
   * - R25
     - 2f05af9, 2b246be
     - all, both revisions
     - release runs (PASS at all six)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r25_release.rst``
   * - R26
     - a0bcced (testbench)
     - all
     - testbench
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r26_aside_bench_cases.rst``
   * - R27
     - ca29f70 to e37dcf4
     - jawfish_ciu (functional ECO, seven attempts)
     - ECO routed, extracted (flow's timing)
     - +5.3 (attempt 7), -92.0 before its threshold swaps
     - 0
     - +4.6
     - 
     - 0 (router)
     - 
     - ``r27_functional_eco.rst``
   * - R28
     - 577cadc, d2d070f
     - testbench (both releases' trees)
     - bench and mutants of the sign-off command
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r28_testbench_release_1_2.rst``
   * - R29
     - 61f8acb
     - ciu_lane, ciu_directory, jawfish_ciu_eco
     - GDS, full sign-off (PASS at all three)
     - +22.4, +39.3, +46.7
     - 0
     - +9.3, +14.4, +4.1
     - 
     - 0
     - 4,341, 5,565, 5,165
     - ``r29_release_1_2.rst``
   * - R30
     - 61f8acb
     - the same, 0.9615 ns
     - ECO rounds, full sign-off (PASS at all three)
     - +12.6, +15.3, +30.7
     - 0
     - +9.3, +14.4, +4.2
     - 
     - 0
     - 4,342, 5,565, 5,165
     - ``r30_release_1_2_1g04.rst``
   * - R31
     - 51c82d3 (build of R23, R24), scripts of 8acddd1
     - every level, views and clock tree
     - analysis of the routed databases
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r31_views_and_skew.rst``
   * - R32
     - 6052062, build of ff66344
     - every level
     - RTL of record; release 1.1 and 1.2 rebuilt
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r32_rtl_of_record.rst``
   * - R33
     - ff66344
     - ciu_lane_spares, ciu_directory_spares, jawfish_ciu_spares
     - spares, full sign-off with the release bars (PASS at all three)
     - +22.4, +39.3, +45.6
     - 0
     - +9.2, +14.4, +4.1
     - 
     - 0
     - 4,381, 5,637, 5,220
     - ``r33_release_1_3.rst``
   * - R34
     - ff66344
     - the same, 0.9615 ns
     - spares, full sign-off with the release bars (PASS at all three)
     - +12.6, +15.3, +30.6
     - 0
     - +9.4, +14.4, +4.2
     - 
     - 0
     - 4,381, 5,637, 5,220
     - ``r34_release_1_3_1g04.rst``
   * - R35
     - 3471e76 (spared directory of the working build)
     - ciu_directory
     - R4-5's fix as a metal-only change on copies, not released
     - +29.5 (flow's extraction)
     - 0
     - +14.8
     - 
     - 0
     - 
     - ``r35_r4_5_on_spares.rst``
   * - R36
     - 2e23128 to 2f52b93 (working build)
     - ciu_directory, both revisions; lanes and top
     - R4-5 and R8-3 in metal on release 1.3's spared directory; sign-off of all six release 1.4 levels with record
     - directory +39.3 (+15.3 at 1.04 GHz); top +45.6 (+30.6)
     - 0
     - directory +14.4; top +4.1 (+4.2)
     - 0
     - 0
     - unchanged (0 cells added, moved, removed or resized)
     - ``r36_release_1_4_metal.rst``
   * - R37
     - fcdfd61
     - all (RTL)
     - testbench of release 1.4: duplicate-victim case, mutants, routed directory netlists
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r37_testbench_release_1_4.rst``
   * - R38
     - 6cf6522 (against 7b4306d)
     - all
     - release sources as frozen copies; releases 1.1 to 1.3 rebuilt, 186 files equal
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r38_release_sources.rst``
   * - R39
     - 48d4c2d, 66c65f7 (clean clone)
     - all, both revisions
     - release 1.4: one make signoff with the release bars
     - lane +22.4, directory +39.3, top +45.6 (1.04 GHz: +12.6, +15.3, +30.6)
     - 0
     - +9.2, +14.4, +4.1 (+9.4, +14.4, +4.2)
     - 0
     - 0
     - 
     - ``r39_release_1_4.rst``
   * - R40
     - 6bb40de to b517a4a
     - ciu_directory RTL, testbench
     - release 1.5's RTL: marks cleared beside a new spill, 7-bit pending entries, drains in consecutive cycles; four new cases, each failing on release 1.4's RTL
     - synthesis 32,495 cells
     - 
     - 
     - 
     - 
     - 6,859 um2 at 7 bits (6,566 at 5)
     - ``r40_release_1_5_rtl.rst``
   * - R41
     - 7738368 to eb5dd75
     - ciu_directory both revisions; top rewired
     - the directory laid out again with release 1.1's pins, its timing ECO round and spares; the top's 1,524 nets near it routed again, and at 1.04 GHz a round of threshold swaps
     - directory +1.5 (+4.8 at 1.04 GHz); top +9.9 (+7.5), flow's extraction
     - 0
     - directory +12.0; top +4.2 (+4.4)
     - 16 tracks at global route
     - 0
     - utilization 54.8%
     - ``r41_release_1_5_layout.rst``
   * - R42
     - 1b78249 (record), b517a4a (bench)
     - all, both revisions
     - release 1.5's sign-off with record and then with the release bars; the own checks
     - lane +22.4, directory +12.4, top +44.1 (1.04 GHz: +12.6, +10.0, +26.5)
     - 0
     - +9.2, +12.8, +3.9 (+9.4, +12.8, +4.2)
     - 0
     - 0
     - 
     - ``r42_release_1_5_signoff.rst``

   * - R43
     - c32383e to 101949a
     - ciu_directory RTL, testbench
     - release 1.6's RTL: drains give the slot to a waiting line or register read, 8-bit pending entries drained at 128, a clock gate per row; three new cases, two failing on release 1.5's RTL and one on a 7-bit copy
     - synthesis 31,091 cells
     - 
     - 
     - 
     - 
     - 6,867 um2, placed 54.9%
     - ``r43_release_1_6_rtl.rst``
   * - R44
     - b0fe336
     - ciu_directory, jawfish_ciu, both revisions
     - release 1.6's first layouts: the directory from the RTL of record, its 1.04 GHz round (31 swaps), spares, the top rewired (3 swaps at 1.04 GHz)
     - directory +4.8 at global route, +5.0 after the round; top +8.6 (1.04 GHz -15.4, then +5.7)
     - 0
     - top +4.2
     - 0
     - 0
     - 
     - ``r44_release_1_6_layout.rst``
   * - R45
     - d6de3fa
     - all, both revisions
     - ``make signoff`` of a clean checkout, stopped after the 1.00 GHz top failed its electrical check (slew of three directory outputs)
     - lane +22.4, directory +24.7 (1.04 GHz lane +12.6)
     - 0
     - +9.2, +6.2 (+9.4)
     - 0
     - 0
     - 
     - ``r45_release_1_6_clean_signoff.rst``
   * - R46
     - 9905df6 (layouts), b124281 and d5f67a9 (bench)
     - ciu_directory, jawfish_ciu, both revisions
     - the directory's output drivers to the super-low threshold; sign-off of the directory and the tops on the working build; the own checks; ``drain_line`` shortened and ``drain_read`` added
     - directory +24.7, top +48.8 (1.04 GHz: +10.1, +27.9)
     - 0
     - +6.2, +4.0 (+6.2, +4.3)
     - 0
     - 0
     - 
     - ``r46_release_1_6_signoff.rst``
   * - R47
     - c573101
     - all, both revisions
     - the directory's scan inputs buffered; ``make signoff`` of a clean checkout: the four partitions SIGNOFF PASS; the tops' runs unfinished when the run was stopped (25 checks each PASS, none failed); the own checks PASS in its build
     - lane +22.4, directory +24.7, top +46.2 (1.04 GHz: +12.6, +10.1, +23.5)
     - 0
     - +9.2, +9.4, +4.0 (+9.4, +9.4, +4.2)
     - 0
     - 0
     - 
     - ``r47_release_1_6_clean_signoff.rst``
   * - R48
     - 2b67628
     - all, both revisions
     - ``make signoff`` of a clean checkout, with the own checks beside the sign-off runs: all six levels SIGNOFF PASS and the own checks PASS; release 1.6 signed off; layouts equal to R47's
     - lane +22.4, directory +24.7, top +46.2 (1.04 GHz: +12.6, +10.1, +23.5)
     - 0
     - +9.2, +9.4, +4.0 (+9.4, +9.4, +4.2)
     - 0
     - 0
     - 
     - ``r48_release_1_6_signoff.rst``
