Runs
====

Every run that decided something has a record in this folder, failed ones too. The
table gives the stage that each run reached and its figures at the slow corner (SS,
0.63 V, 100 C). Timing before the clock tree is taken with ideal clocks. Figures that
rest on the typical-only SRAM and register-file views are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - R1
     - 8419270
     - ``mac_slice``
     - global placement and repair
     - +59.3
     - 0
     - not run
     - not run
     - not run
     - 2,340
     - `partition placement <partition_placement.rst>`_
   * - R2
     - 8419270
     - ``ring_engine``
     - global placement and repair
     - +76.7
     - 0
     - not run
     - not run
     - not run
     - 2,147
     - `partition placement <partition_placement.rst>`_
   * - R3
     - before 390ddd7
     - ``gemv_tile``
     - global route, 10.26 um strip
     - -18.8 and -272
     - not recorded
     - not run
     - 10,004 and 1,196 gcell edges
     - not run
     - not recorded
     - `top strip and channel <top_strip_channel.rst>`_
   * - R4
     - 390ddd7
     - ``gemv_tile``
     - global route, 7.0 um strip
     - +56.5
     - 0
     - not run
     - 0
     - not run
     - not recorded
     - `top strip and channel <top_strip_channel.rst>`_
   * - R5
     - 390ddd7
     - ``gemv_tile``
     - global placement and repair
     - +119.9
     - 0
     - -8.0
     - 0
     - not run
     - 660
     - `top strip and channel <top_strip_channel.rst>`_
   * - R6
     - before 8867d23
     - ``mac_slice``
     - clock tree, macros on copies of leaf buffers
     - +40.8
     - 0
     - +10.0 (FF)
     - not run
     - not run
     - not recorded
     - `partition clock tree <partition_clock_tree.rst>`_
   * - R7
     - before 8867d23
     - both
     - clock tree, macros on buffers off the trunk
     - +35.6 (``mac_slice``)
     - 0
     - -21.6 (FF, ``ring_engine``)
     - not run
     - not run
     - not recorded
     - `partition clock tree <partition_clock_tree.rst>`_
   * - R8
     - before 8867d23
     - both
     - clock tree, macros on the tree
     - +39.7 and +52.8
     - 0
     - +10.0 and +6.1 (FF)
     - not run
     - not run
     - not recorded
     - `partition clock tree <partition_clock_tree.rst>`_
   * - R9
     - before 8867d23
     - both
     - global route, hold margin 5 ps
     - +46.6 and +41.1
     - 0
     - +8.3 and +6.0 (FF)
     - 0
     - not run
     - not recorded
     - `partition clock tree <partition_clock_tree.rst>`_
   * - R10
     - before 8867d23
     - ``mac_slice``
     - sign-off, all but record passed
     - +44.9
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - 2,594
     - `partition sign-off <partition_signoff.rst>`_
   * - R11
     - before 8867d23
     - ``ring_engine``
     - sign-off, structure and ir failed
     - +59.5
     - 0
     - +1.5 (FF)
     - 0
     - 0
     - 2,497
     - `partition sign-off <partition_signoff.rst>`_
   * - R12
     - before 8867d23
     - ``ring_engine``
     - drop only, M6 pitch 5.4 um
     - not run
     - not run
     - not run
     - 0
     - not run
     - not recorded
     - `partition sign-off <partition_signoff.rst>`_
   * - R13
     - before 8867d23
     - ``ring_engine``
     - drop only, M6 pitch 3.6 um
     - not run
     - not run
     - not run
     - 0
     - not run
     - not recorded
     - `partition sign-off <partition_signoff.rst>`_
   * - R14
     - before 8867d23
     - ``ring_engine``
     - SIGNOFF PASS
     - +59.2
     - 0
     - +0.7 (FF)
     - 0
     - 0
     - 2,500
     - `partition sign-off <partition_signoff.rst>`_
   * - R15
     - 8867d23
     - ``ring_engine``
     - SIGNOFF PASS, hold repaired after routing
     - +56.9
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 2,529
     - `partition sign-off <partition_signoff.rst>`_
   * - R16
     - 8867d23
     - ``mac_slice``
     - SIGNOFF PASS, hold repaired after routing
     - +45.4
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 2,613
     - `partition sign-off <partition_signoff.rst>`_
   * - R17
     - before 99b4247
     - ``gemv_tile``
     - detailed route, fill stage box 42 um
     - +37.8 (global route)
     - 0
     - +7.4 (global route)
     - 0
     - 515 router violations
     - not recorded
     - `top detailed route <top_route.rst>`_
   * - R18
     - before 99b4247
     - ``gemv_tile``
     - whole sign-off, fill stage box 121 um
     - +116.1
     - 0
     - -2.6
     - 0
     - 0 router, deck not judged
     - 1,067.7
     - `top detailed route <top_route.rst>`_, `top sign-off <top_signoff.rst>`_
   * - R19
     - before 99b4247
     - ``gemv_tile``
     - whole sign-off
     - +111.7
     - 0
     - +3.2
     - 0
     - 0
     - 1,034.6
     - `top sign-off <top_signoff.rst>`_
   * - R20
     - 99b4247
     - ``gemv_tile``
     - whole sign-off
     - +107.4
     - 0
     - +3.3
     - 0
     - 0
     - 1,000.8
     - `top sign-off <top_signoff.rst>`_
   * - R21
     - 2450c0c
     - ``gemv_tile``
     - whole sign-off after a passing ``ring_engine`` run on its current GDS
     - +107.4
     - 0
     - +3.3
     - 0
     - 0
     - 1,000.8
     - `top sign-off <top_signoff.rst>`_
   * - R22
     - 121e103
     - ``gemv_tile``
     - final layout with the feed columns, flat timing
     - +82.3 (flow's report)
     - 0
     - +1.6 (FF, flow's report); flat -3.6
     - 0
     - 0
     - not recorded
     - `top sign-off <top_signoff.rst>`_
   * - R23
     - 5f64c3e
     - ``gemv_tile``
     - whole sign-off after the hold repair on the routed layout
     - +105.4
     - 0
     - +11.8
     - 0
     - 0
     - 1,019
     - `top sign-off <top_signoff.rst>`_
   * - R24
     - da723c6
     - ``gemv_tile``
     - whole sign-off with ``--record``, SIGNOFF PASS
     - +105.4
     - 0
     - +11.8
     - 0
     - 0
     - 1,019
     - `top sign-off <top_signoff.rst>`_
   * - R25
     - da723c6
     - all
     - ``make signoff`` on a clean checkout: every level rebuilt, three whole
       sign-off runs with SIGNOFF PASS, every own check passed
     - +45.4, +56.9, +105.4
     - 0
     - +9.9, +5.5, +11.8
     - 0
     - 0
     - 1,019 (top)
     - `sign-off from a clean checkout <make_signoff.rst>`_
   * - R26
     - 68f656b
     - all
     - ``make signoff`` on a clean checkout after the clock-tree figures and the
       one-cycle test-mode resets: three whole sign-off runs with SIGNOFF PASS, every
       own check passed
     - +45.4, +56.9, +105.4
     - 0
     - +9.9, +5.5, +11.8
     - 0
     - 0
     - 1,019 (top)
     - `sign-off from a clean checkout <make_signoff.rst>`_
   * - R27
     - f71b5dd
     - all
     - closure against the updated limits: hold margins from flat timing, ``make
       signoff`` on a clean checkout, then three whole runs with ``--record``, SIGNOFF
       PASS; a first attempt at b107ffb left 58 route violations in ``ring_engine``
     - +43.6, +46.2, +121.9
     - 0
     - +10.0, +13.0, +16.4
     - 0
     - 0
     - 1,082 (top)
     - `closure of the frozen design <closure.rst>`_
   * - E1
     - 40209e4
     - ``ring_engine_eco``, ``gemv_tile_eco``
     - lane parity ECO on the ring engine of R27, whole runs with ``--record``:
       ring engine SIGNOFF PASS; tile open on its frozen check (a tool item)
     - +39.9, +121.9
     - 0
     - +11.8, +16.4
     - 0
     - 0
     - 2,694 (ring engine)
     - `ring engine lane parity ECO <ring_engine_eco.rst>`_
   * - R28
     - 0fc84c3
     - all five configurations
     - release 1.0: ``make signoff`` on a clean checkout, both designs rebuilt,
       ``--release`` on every configuration: four SIGNOFF PASS, ``gemv_tile_eco``
       FAIL on its frozen check only (a tool item); every own check passed
     - +43.6, +46.2, +121.9, +39.9, +121.9
     - 0
     - +10.0, +13.0, +16.4, +11.8, +16.4
     - 0
     - 0
     - 1,082 (top)
     - `release 1.0 <release.rst>`_
   * - A1
     - df3e267, on the layouts of R28 (0fc84c3)
     - all levels, ``ring_engine_eco``, flat
     - analysis, no layout change: hold buffers by path class, setup by path class at
       888.9, 850, 825 and 800 ps; the frozen tile holds flat to 826 ps, the ECO tile to
       850 ps
     - +44.7, +40.9, +95.5, +36.7, +63.1 (flat)
     - 0
     - +10.9, +13.5, +16.4
     - not run
     - not run
     - 1,082 (top)
     - `closure of the frozen design <closure.rst>`_, `speed headroom <headroom.rst>`_
   * - R29
     - 0cfdb29
     - all five configurations
     - release 1.0.1: ``make signoff`` on a clean checkout, both designs rebuilt,
       ``--release`` on every configuration: all five SIGNOFF PASS; hand-off timing
       and every own check passed; every DEF equal to R28's
     - +43.6, +46.2, +121.9, +39.9, +121.9
     - 0
     - +10.0, +13.0, +16.4, +11.8, +16.4
     - 0
     - 0
     - 1,082 (top)
     - `release 1.0.1 <release_1_0_1.rst>`_
   * - G1
     - e873a00
     - grade: all levels, flat
     - route and final, flat timing; release flow at 800 ps with budgets scaled by 800/888.9
     - +29.9, +10.5, +20.4, +27.9 (flat)
     - 0
     - +10.0, +13.1, +17.0, +12.2 (flat)
     - 0
     - 0
     - 2,685 (``mac_slice``)
     - `closure of the 1.25 GHz grade <grade_1250.rst>`_
   * - G2
     - working tree on e873a00
     - grade: all levels, flat
     - final; scan chains ordered by leaf, no padding at the clock tree; the top misses at its result outputs
     - +31.1, +28.3, -17.5, -10.7 (flat)
     - -65.9 (top)
     - +9.5, +13.5, +16.2, +12.4 (flat)
     - 0
     - 0
     - not taken
     - `closure of the 1.25 GHz grade <grade_1250.rst>`_
   * - G3
     - working tree on e873a00
     - grade: all levels, flat
     - final; partition budgets from G2's flat delays; one budget short (``rb_ack``)
     - +24.2, +23.2, +63.4, +56.2 (flat)
     - 0
     - +12.9, +14.7, +16.9, +12.9 (flat)
     - 0
     - 0
     - not taken
     - `closure of the 1.25 GHz grade <grade_1250.rst>`_
   * - G4
     - working tree on e873a00
     - grade: partitions
     - detailed route of the ring engine failed with 56 faults at the register files' pin edges
     - +29.7 (``mac_slice``)
     - 0
     - +10.0 (``mac_slice``)
     - 0
     - 56 (``ring_engine``)
     - not taken
     - `closure of the 1.25 GHz grade <grade_1250.rst>`_
   * - G5
     - working tree on e873a00
     - grade: all levels, flat
     - final; halo 1.5 um at the register files, no late-change room; every budget covers its flat delay
     - +29.7, +31.7, +61.9, +48.8 (flat)
     - 0
     - +10.0, +13.4, +16.9, +13.3 (flat)
     - 0
     - 0
     - 2,589, 2,469, 1,026
     - `closure of the 1.25 GHz grade <grade_1250.rst>`_
   * - G6
     - 2e4fd80
     - grade: all levels, flat
     - G5 rebuilt from an empty tree, DEFs equal to G5's
     - +29.7, +31.7, +61.9, +48.8 (flat)
     - 0
     - +10.0, +13.4, +16.9, +13.3 (flat)
     - 0
     - 0
     - 2,589, 2,469, 1,026
     - `closure of the 1.25 GHz grade <grade_1250.rst>`_
   * - G7
     - working tree on 32a601d
     - grade: all levels, flat
     - final; nets to two SRAMs held whole in the clock-tree repair, no padding in the partitions' later repairs
     - +31.5, +33.7, +47.2, +44.3 (flat)
     - 0
     - +10.1, +13.3, +15.2, +10.1 (flat)
     - 0
     - 0
     - not taken
     - `closure of the 1.25 GHz grade <grade_1250.rst>`_
   * - G8
     - ba92ab3
     - grade: all levels, flat
     - final; no padding in the top's repairs either; every budget covers its flat delay; hold buffers 792, 1,516 and 1,417
     - +31.5, +33.7, +45.3, +39.7 (flat)
     - 0
     - +10.1, +13.3, +16.7, +10.1 (flat)
     - 0
     - 0
     - 2,497, 2,416, 983
     - `closure of the 1.25 GHz grade <grade_1250.rst>`_
   * - G9
     - working tree on 86e54bf
     - grade: all levels, flat
     - final; a slice's hold margin 13 ps; three budget classes short after the top
       moved, not kept
     - +21.9, +33.7, +26.1, +29.8 (flat)
     - 0
     - +13.0, +13.3, +17.0, +13.1 (flat)
     - 0
     - 0
     - not taken
     - `closure of the 1.25 GHz grade <grade_1250.rst>`_
   * - G10
     - 46a1be5
     - grade: all levels, flat
     - final; a slice's routed hold margin 13 ps; flat hold at FF +10.3 ps with
       sign-off's parasitics; every budget covers its flat delay; signed off with
       ``--record``
     - +23.5, +33.7, +44.5, +48.1 (flat)
     - 0
     - +12.8, +13.3, +16.9, +13.1 (flat)
     - 0
     - 0
     - 2,507, 2,416, 1,011
     - `closure of the 1.25 GHz grade <grade_1250.rst>`_
   * - R30
     - e46405b
     - all eight configurations
     - ``make signoff`` on a clean checkout with the grade's G8 layout, stopped during
       the hand-off once G10 had closed the grade's flat hold with sign-off's
       parasitics; no sign-off ran
     - not reached
     - not reached
     - not reached
     - 0
     - 0
     - not taken
     - `release 1.1 <release_1_1.rst>`_
   * - R31
     - f25a021
     - all eight configurations
     - ``make signoff`` on a clean checkout, cut off by a restart of the machine during
       the grade's sign-off; every step that had ended passed, the five released
       configurations SIGNOFF PASS
     - +43.6, +46.2, +121.9, +39.9, +121.9
     - 0
     - +10.0, +13.0, +16.4, +11.8, +16.4
     - 0
     - 0
     - not taken
     - `release 1.1 <release_1_1.rst>`_
   * - R32
     - f25a021
     - all eight configurations
     - release 1.1: ``make signoff`` on a clean checkout, the three designs rebuilt,
       ``--release`` on every configuration: all eight SIGNOFF PASS; hand-off timing
       and every own check passed but the model check, on one hold arc of the grade's
       tile models (6.4 ps against 2); released DEFs equal to a rebuild of 0cfdb29's
     - +43.6, +46.2, +121.9, +39.9, +121.9; grade at 800 ps +24.3, +54.3, +54.8
     - 0
     - +10.0, +13.0, +16.4, +11.8, +16.4; grade +10.3, +12.4, +15.8
     - 0
     - 0
     - 1,082 (top); grade 1,011 (top)
     - `release 1.1 <release_1_1.rst>`_
   * - B1
     - working tree on 27d1c72
     - base: all levels
     - final; spare groups at every level, the ring engine's result pins under the
       tile's, the top's chains ordered by leaf
     - +21.6, +30.2, +58.1
     - 0
     - +12.4, +12.8, +17.0
     - 0
     - 0
     - not taken
     - `spare cells in the grade's base <base_1250.rst>`_
   * - B2
     - working tree on 27d1c72
     - base: partitions
     - partition budgets from B1's flat delays; detailed route of the ring engine left
       41 faults at a register file's pin edge
     - +36.8 (``mac_slice``)
     - 0
     - +13.1 (``mac_slice``)
     - 0
     - 41 (``ring_engine``)
     - not taken
     - `spare cells in the grade's base <base_1250.rst>`_
   * - B3
     - working tree on 27d1c72
     - base: all levels, flat
     - final; router faults routed again, cells with tied inputs rewired
     - +33.6, +80.8, +77.9, +36.9 (flat)
     - 0
     - +13.1, +13.2, +16.6, +13.1 (flat)
     - 0
     - 0
     - not taken
     - `spare cells in the grade's base <base_1250.rst>`_
   * - S1
     - working tree on 27d1c72
     - sign-off of B3's partitions
     - stopped: parasitics failed and the netlist readers refused a new net named like
       its cell
     - not reached
     - not reached
     - not reached
     - 0
     - 0
     - not taken
     - `spare cells in the grade's base <base_1250.rst>`_
   * - B4
     - working tree on 27d1c72
     - base: all levels, flat
     - final; 6 spare groups at the top, new nets named apart from cells; 3 budget
       classes short
     - +33.6, +80.8, +70.6, +48.8 (flat)
     - 0
     - +13.1, +13.2, +17.0, +13.1 (flat)
     - 0
     - 0
     - not taken
     - `spare cells in the grade's base <base_1250.rst>`_
   * - B5
     - working tree on 27d1c72
     - base: all levels, flat
     - final; budgets from B4's flat delays; 4 budget classes short
     - +42.6, +100.0, +63.2, +42.6 (flat)
     - 0
     - +13.1, +13.1, +16.3, +13.1 (flat)
     - 0
     - 0
     - not taken
     - `spare cells in the grade's base <base_1250.rst>`_
   * - B6
     - working tree on 27d1c72
     - base: all levels, flat
     - final; budgets from the largest flat delay over B3 to B5; the ring engine's
       ``scan_en`` short
     - +36.1, +61.3, +37.2, +38.3 (flat)
     - 0
     - +13.0, +13.0, +16.9, +13.0 (flat)
     - 0
     - 0
     - not taken
     - `spare cells in the grade's base <base_1250.rst>`_
   * - S2
     - working tree on 27d1c72
     - sign-off of B4's and B6's partitions
     - B4's runs stopped when the budgets changed; B6's slice FAILED on drop, 1.2773%
       against 1.25% at three clock buffers at an SRAM channel's row end; B6's ring
       engine stopped when its ``scan_en`` budget changed
     - not reached
     - 0
     - not reached
     - 0
     - 0
     - not taken
     - `spare cells in the grade's base <base_1250.rst>`_
   * - B7
     - working tree on 27d1c72
     - base: all levels, flat
     - final; the ring engine's ``scan_en`` budget 360 ps; every budget covers its
       flat delay; the slice's sign-off (S2) failed drop, 1.2773% against 1.25%
     - +36.1, +48.1, +53.8, +48.0 (flat)
     - 0
     - +13.0, +13.0, +16.8, +13.0 (flat)
     - 0
     - 0
     - not taken
     - `spare cells in the grade's base <base_1250.rst>`_
   * - B8
     - 0cc1316
     - base: all levels, flat
     - final; a slice's strong clock buffers 3 um in from inner row ends; every budget
       covers its flat delay
     - +34.5, +48.1, +82.3, +47.4 (flat)
     - 0
     - +13.0, +13.0, +16.6, +13.0 (flat)
     - 0
     - 0
     - 2,552, 2,470, 1,006
     - `spare cells in the grade's base <base_1250.rst>`_
   * - M1
     - 139df40
     - change: ring engine
     - the lane error bits on B8's ring engine by wires and vias, 66 nets on M2 to M4
     - +48.0
     - 0
     - +13.1
     - 0
     - 0
     - 2,470
     - `spare cells in the grade's base <base_1250.rst>`_
   * - S3
     - 43828fa
     - sign-off of B8 and M1
     - ``--record`` of the base's three configurations and the change's two, all
       SIGNOFF PASS
     - +40.2, +51.9, +76.5; change +51.9, +76.5
     - 0
     - +11.4, +12.1, +14.7; change +13.0, +14.7
     - 0
     - 0
     - 2,552, 2,470, 1,006
     - `spare cells in the grade's base <base_1250.rst>`_
   * - R33
     - 43828fa
     - all ten configurations
     - ``make signoff`` on a clean clone outside the workspace (lock check not
       applicable there): every layout byte-equal to S3's, every layout, hand-off and
       own-check step passed, the first four sign-off runs SIGNOFF PASS with
       ``--release``; stopped with the session during the tops' runs
     - +43.6, +46.2; +40.2, +51.9 (the four runs that ended)
     - 0
     - +10.0, +13.0; +11.4, +12.1
     - 0
     - 0
     - not taken
     - `spare cells in the grade's base <base_1250.rst>`_
   * - R34
     - 9376fdd
     - all ten configurations
     - release 1.2: ``make signoff`` on a clean checkout in the workspace, the four
       designs rebuilt byte-equal to S3's and release 1.1's layouts, ``--release`` on
       every configuration: all ten SIGNOFF PASS with the lock check; the change's
       frozen check 17 of 17; hand-off timing, the model check and every own check
       passed; 181 minutes
     - +43.6, +46.2, +121.9, +39.9, +121.9; base +40.2, +51.9, +76.5; change +51.9,
       +76.5
     - 0
     - +10.0, +13.0, +16.4, +11.8, +16.4; base +11.4, +12.1, +14.7; change +13.0,
       +14.7
     - 0
     - 0
     - 1,082 (top); base and change 1,006 (top)
     - `release 1.2 <release_1_2.rst>`_

   * - C1
     - 40524fc
     - all three levels
     - released arrangement in the compact die, released budgets; slice density and
       the cuts judged at placement
     - +39.3, +40.2, +123.8; flat +63.2
     - 0
     - +12.2, +12.8, +16.4; flat +12.9
     - 0
     - 0
     - not taken
     - `compact derivative <compact.rst>`_
   * - C2
     - working tree before 3a43c9d
     - all three levels
     - budgets from C1's flat delays, first form of the top's hold on them; 5 ring
       engine classes over budget
     - +64.6, +113.6, +5.1
     - 0
     - +13.0, +13.1, +16.5
     - 0
     - 0
     - not taken
     - `compact derivative <compact.rst>`_
   * - C3
     - working tree before 3a43c9d
     - all three levels
     - references after each stage's parasitics, slice M6 straps lowered; top 14.3
       ps short of a ``part_*`` budget
     - +65.9, +119.6, -14.3
     - not taken
     - +13.1, +13.0, +17.0
     - 0
     - 0
     - not taken
     - `compact derivative <compact.rst>`_
   * - C4
     - 3a43c9d
     - all three levels
     - ``part_*`` budgets split over the path, tile-pin inputs left on their views;
       every budget covered
     - +59.1, +115.8, +21.8
     - 0
     - +13.0, +13.1, +16.6
     - 0
     - 0
     - 2,545, 2,509, 1,007
     - `compact derivative <compact.rst>`_
   * - C5
     - working tree before f6f2fcd
     - partitions, top stopped
     - hold chain taps on macro inputs; chains still up to 34.6 and 44.1 ps above
       the margin
     - +59.1, +115.8
     - 0
     - +13.0, +13.1
     - 0
     - 0
     - not taken
     - `compact derivative <compact.rst>`_
   * - C6
     - working tree before f6f2fcd
     - all three levels
     - taps on every chain end; top 22.7 ps short of a scan budget, 4 scan classes
       over budget
     - +59.0, +116.6, -22.7
     - not taken
     - +12.7, +13.0, +16.9
     - 0
     - 0
     - not taken
     - `compact derivative <compact.rst>`_
   * - C7
     - f6f2fcd
     - all three levels
     - scan budgets over C1 to C6, tile-pin inputs held to their latest time; every
       budget covered by 40.3 ps or more; flat +65.4 / +13.1 and +71.0 / +11.6 with
       sign-off's extraction
     - +63.3, +115.1, +30.7
     - 0
     - +13.1, +13.1, +17.0
     - 0
     - 0
     - 2,526, 2,511, 1,020
     - `compact derivative <compact.rst>`_
   * - S4
     - f6f2fcd
     - sign-off of C7
     - ``--record`` of the derivative's three configurations, all SIGNOFF PASS; drop
       0.56%, 0.81% and 1.30%
     - +59.5, +123.6, +105.7
     - 0
     - +10.9, +12.0, +15.0
     - 0
     - 0
     - 2,526, 2,511, 1,020
     - `compact derivative <compact.rst>`_
   * - R35
     - 296c2c3
     - all thirteen configurations
     - release 1.3: ``make signoff`` on a clean checkout in the workspace, the five
       designs rebuilt, every final layout equal to release 1.2's and release 1.3's
       digests, ``--release`` on every configuration: all thirteen SIGNOFF PASS with
       the lock check; hand-off timing, the model check and every own check passed;
       104 minutes
     - +43.6, +46.2, +121.9, +39.9, +121.9; base +40.2, +51.9, +76.5; change +51.9,
       +76.5; compact +59.5, +123.6, +105.7
     - 0
     - +10.0, +13.0, +16.4, +11.8, +16.4; base +11.4, +12.1, +14.7; change +13.0,
       +14.7; compact +10.9, +12.0, +15.0
     - 0
     - 0
     - 1,082 (top); base and change 1,006 (top); compact 2,526, 2,511, 1,020
     - `release 1.3 <release_1_3.rst>`_

   * - F1
     - 4e22982
     - every design
     - make signoff with the mended ring engine: every layout closed but the grade's
       ring engine, whose first detailed route left 62 violations and whose extraction
       stopped on their shorts; flat +48.7 / +13.2 (frozen), +65.4 / +13.1 (compact)
     - +44.7, +51.8, +61.1; ECO +34.3; compact +63.2, +130.1, +22.8
     - 0
     - +10.9, +13.0, +16.9; ECO +12.1; compact +13.1, +13.1, +17.0
     - 0
     - 62 (grade's ring engine)
     - not taken
     - `chunk boundaries <chunk_boundary.rst>`_
   * - F2
     - 7ce9e4e
     - grade
     - route-again rounds after both detailed routes: the grade closed; its metal-only
       change did not map (no base net for the read strobe)
     - +34.5, +52.2, +58.3
     - 0
     - +13.0, +12.9, +16.9
     - 0
     - 0
     - not taken
     - `chunk boundaries <chunk_boundary.rst>`_
   * - F3
     - 7ce9e4e
     - grade's change
     - the metal-only change ported to F2's base on 45 spares, 74 nets on M2 to M4,
       frozen check 17 of 17; setup at SS on the base's lane_error_q[3] (+2.3 in sign-
       off)
     - -19.9
     - not taken
     - +11.4
     - 0
     - 0
     - not taken
     - `chunk boundaries <chunk_boundary.rst>`_
   * - F4
     - 595d2b6
     - grade
     - lane error bits from RTL; budget check fails on the ring engine's scan_en (372.4
       against 360 ps)
     - +63.2 (ring engine), +65.9 (top)
     - 0
     - +13.1, +17.0
     - 0
     - 0
     - not taken
     - `chunk boundaries <chunk_boundary.rst>`_
   * - F5
     - 07eca5a
     - compact top
     - routed hold margin 19 ps: flat hold at FF with sign-off's extraction unchanged
       at +9.1 on wfill_data; reverted in bd62573
     - not taken
     - not taken
     - +9.1 flat
     - 0
     - 0
     - not taken
     - `chunk boundaries <chunk_boundary.rst>`_
   * - F6
     - c29ab56
     - grade
     - ring engine scan_en budget 400 ps; budget check fails on scan_in (586.3 against
       560 ps, 516.1 against 500 ps)
     - +58.7 (ring engine), +28.4 (top)
     - 0
     - +13.1, +16.9
     - 0
     - 0
     - not taken
     - `chunk boundaries <chunk_boundary.rst>`_
   * - F7
     - 082ca6a
     - grade
     - five classes raised; the ring inputs then read 572.9 against 420 ps (31 pins)
     - not taken, +46.8 (top)
     - 0
     - +17.0 (top)
     - 0
     - 0
     - not taken
     - `chunk boundaries <chunk_boundary.rst>`_
   * - F8
     - c5f0785
     - grade
     - scan_in budgets 610 and 540 ps; budget check fails on two slice part_* outputs
       (294.4 and 292.1 against 290 ps); flat +51.8 / +13.1, and +57.8 / +12.0 with
       sign-off's extraction
     - +4.9, +52.2, +65.1
     - 0
     - +13.1, +13.1, +17.0
     - 0
     - 0
     - not taken
     - `chunk boundaries <chunk_boundary.rst>`_
   * - S5
     - 22331ae to e93b338
     - sign-off of F1 and F8
     - ``--record`` of all eleven configurations, each SIGNOFF PASS; drop 0.78%, 0.81%,
       1.40%, 0.81%, 1.39%, 0.82%, 0.90%, 1.66%, 0.57%, 0.89%, 1.43% in the same order
     - +43.6, +52.9, +89.7; ECO +47.5, +89.2; grade +3.6, +58.1, +62.7; compact +61.6,
       +138.7, +108.8
     - 0
     - +10.0, +11.1, +15.1; ECO +10.6, +15.1; grade +12.0, +12.4, +15.9; compact +10.9,
       +8.1, +13.4
     - 0
     - 0
     - not taken
     - `chunk boundaries <chunk_boundary.rst>`_
   * - K1
     - df8b812 (one clock gate for each early-word slot)
     - every design
     - the released ring engine's first route left 46 faults and its extraction
       stopped; the derivative's ring engine left 146 after its chain taps; the ECO's
       route left 105
     - not taken
     - not taken
     - not taken
     - 0
     - 46, 146, 105
     - not taken
     - `early words <early_words.rst>`_
   * - K2
     - df8b812, 3c6b53b
     - every design
     - a clock gate and select for each lane of a slot, and route-again in the released
       route: both ring engines closed; the grade's top failed its detailed route, the
       derivative's top read -11.5 at SS after its route, and the ECO kept one fault
     - -11.5 (derivative's top)
     - -254.2
     - +7.7 (derivative's top)
     - 0
     - 2,528 (grade's top), 1 (ECO)
     - not taken
     - `early words <early_words.rst>`_
   * - K3
     - 57ac903, b80471f, e0aaa0d
     - grade, derivative's top, ECO
     - ECO fault nets routed again, clock nets kept; the derivative's routed setup
       repair; the grade's ring inputs at -10 ps: every layout closed
     - +32.4 (ECO), +78.6 (grade's top), +13.7 (derivative's top)
     - 0
     - +13.0, +17.0, +17.0
     - 0
     - 0
     - not taken
     - `early words <early_words.rst>`_
   * - K4
     - c4f436c
     - every design
     - every design built again from the committed files; sign-off's rtl check then
       failed on the ring engine and the ECO, whose reader made memories of the slots
     - +40.6 (ring engine), +78.6 (top)
     - 0
     - +13.0, +17.0
     - 0
     - 0
     - not taken
     - `early words <early_words.rst>`_
   * - K5
     - bb588c6
     - every design
     - the slots as packed arrays: every layout closed; the ECO added 406 cells
       against its goal of 400
     - unchanged, +33.7, +39.0; grade unchanged, +47.3, +43.0; compact unchanged,
       +136.6, +25.4
     - 0
     - unchanged, +12.8, +15.9; grade +13.0, +16.9; compact +13.2, +17.0
     - 0
     - 0
     - not taken
     - `early words <early_words.rst>`_
   * - K6
     - 1f8b926
     - ECO
     - the ECO's fault nets routed again only from the third call: 388 cells added,
       1,250 nets moved
     - +33.0
     - 0
     - +12.9
     - 0
     - 0
     - not taken
     - `early words <early_words.rst>`_
   * - S6
     - 4d0d804
     - sign-off of K5 and K6
     - ``--record`` of all eleven configurations, each SIGNOFF PASS; drop 0.78%, 0.81%,
       1.22%, 0.81%, 1.22%, 0.82%, 0.90%, 1.19%, 0.57%, 0.81%, 1.30% in the same order
     - +43.6, +32.3, +69.4; ECO +30.8, +68.8; grade +3.6, +60.2, +35.1; compact +61.6,
       +136.5, +117.5
     - 0
     - +10.0, +12.4, +15.9; ECO +12.6, +15.9; grade +12.0, +12.9, +15.7; compact +10.9,
       +12.6, +15.3
     - 0
     - 0
     - not taken
     - `early words <early_words.rst>`_
   * - P1
     - c4ab127 (macro pairs, send first, held write-back)
     - every design
     - every level closed in the flow; sign-off of the ECO failed its frozen except-list
       and six slew pins of a 67 um tap, mended by a design repair of its new nets
     - +40.1 (ring engine), +22.9 (ECO)
     - 0
     - +13.5, +12.4
     - 0
     - 0
     - not taken
     - `macro pairs <macro_pairs.rst>`_
   * - S7
     - c4ab127, 4533ead
     - sign-off of P1
     - ``--record`` of ten configurations, each SIGNOFF PASS; ``gemv_tile_eco`` stopped
       when the follow came in
     - +43.6, +40.4, +103.6; ECO +27.0; grade +3.6, +58.6, +66.1; compact +61.6,
       +106.3, +108.9
     - 0
     - +10.0, +10.7, +16.0; ECO +10.4; grade +12.0, +12.8, +15.5; compact +10.9,
       +10.5, +14.8
     - 0
     - 0
     - not taken
     - `macro pairs <macro_pairs.rst>`_
   * - P2
     - 58df442, ea385bb
     - every design
     - the following sum; the ECO's setup repair moved a frozen inverter until the
       frozen cells were held firm: every layout closed, the ECO adding 363 cells
     - +29.4 (ring engine), +28.3 (ECO)
     - 0
     - +13.0, +12.3
     - 0
     - 0
     - not taken
     - `macro pairs <macro_pairs.rst>`_
   * - S8
     - db96f4e
     - sign-off of P2
     - ``--record`` of all eleven configurations, each SIGNOFF PASS; drop 0.78%, 1.07%,
       1.18%, 1.07%, 1.18%, 0.82%, 0.90%, 1.21%, 0.57%, 0.91%, 1.42% in the same order
     - +43.6, +35.6, +73.7; ECO +32.8, +73.7; grade +3.6, +67.0, +64.1; compact +61.6,
       +101.4, +132.8
     - 0
     - +10.0, +11.3, +16.4; ECO +10.2, +16.4; grade +12.0, +9.6, +16.1; compact +10.9,
       +11.3, +15.4
     - 0
     - 0
     - not taken
     - `macro pairs <macro_pairs.rst>`_

Cell areas are of the placed standard cells, without macros, taps or partitions.
From R6 on the timing is with the built clock tree, and hold is the worst of SS and
FF. Where a row names both partitions, the first figure is ``mac_slice``'s. The
sign-off rows give sign-off's own figures on the extracted layout, and A1 gives the
flow's own timing of the final layouts. The grade's rows (G1 to G10) give the flow's
own timing of ``mac_slice``, ``ring_engine`` and ``gemv_tile`` at 800 ps in that order,
then flat timing, with hold at FF. The base's rows (B1 to B8) and M1 give the same, for
the grade with spare cells and for the metal-only change of its ring engine; S1 to S3
are sign-off runs of those layouts. The compact derivative's rows (C1 to C7) give the
flow's own timing of ``mac_slice``, ``ring_engine`` and ``gemv_tile`` at 888.9 ps, the
top's including the partition budgets that it holds, and S4 gives sign-off's figures of
C7. The rows F1 to F8 give the flow's own timing of the final stage of the levels
named, in the order ``mac_slice``, ``ring_engine``, ``gemv_tile``, and S5 gives
sign-off's figures of the frozen design, the ECO, the grade and the compact
derivative on the layouts of F1 and F8. The rows K1 to K6 give the flow's own timing
of the levels named, and S6 gives sign-off's figures of all four designs on the
layouts of K5 and K6, in the same order as S5. P1 and P2 give the flow's own timing of
the ring engine and the ECO's ring engine, S7 sign-off's figures of ten configurations
on P1's layouts and S8 those of all eleven on P2's, in the same order as S5.
