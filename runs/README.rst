Runs
====

One line a run that decided something. Slack is at SS (0.63 V, 100 C) with
5% derates and the locked uncertainty, in ps. Placement runs are timed with
ideal clocks and estimated wires. Area is the standard-cell area of the
level in um2, macros excluded.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - r01
     - tile, D = 4
     - synthesis
     - (met by the synthesis estimate)
     -
     -
     -
     -
     - 1,372
     - ``r01_first_synthesis.rst``
   * - r01
     - tile, D = 8
     - synthesis
     - -74 (ideal, unbuffered)
     -
     -
     -
     -
     - 1,622
     - ``r01_first_synthesis.rst``
   * - r02
     - tile, D = 8
     - global placement
     - +25.9
     - 0
     - not run
     - not run
     - not run
     - 1,517
     - ``r02_first_placement.rst``
   * - r02
     - block, D = 8
     - global placement
     - +35.5
     - 0
     - not run
     - not run
     - not run
     - 490
     - ``r02_first_placement.rst``
   * - r10
     - tile, D = 8
     - routed, timing sign-off
     - +42.0
     - 0
     - +12.6
     - 0
     - 0 (router)
     - 1,928
     - ``r10_tile_back_end.rst``
   * - r11
     - tile, D = 8
     - routed, GDS, sign-off
     - +44.8
     - 0
     - +12.4
     - 0
     - 28,432 cells misplaced in the GDS
     - 1,923
     - ``r11_tile_gds_merge.rst``
   * - r12
     - tile, D = 8
     - signed off
     - +44.8
     - 0
     - +12.4
     - 0
     - 0 beyond stock rules
     - 1,923
     - ``r12_tile_signoff.rst``
   * - r21
     - block, D = 8
     - clock tree and repair
     - +21.0
     - 0
     - +10.0
     - not run
     - not run
     - 505
     - ``r21_block_clock.rst``
   * - r22
     - block, D = 8
     - detailed route
     - +85.3
     - 0
     - +11.7
     - 0
     - 326 router faults at the tile edges
     - 523
     - ``r22_block_route.rst``
   * - r23
     - block, D = 8
     - sign-off timing and IR drop
     - +54.8
     - 0
     - +9.1
     - 0
     - not run
     - 555
     - ``r23_block_supply_and_timing.rst``
   * - r24
     - block, D = 8
     - whole sign-off
     - +83.1
     - 0
     - +10.4
     - 0
     - 391 router markers, 699 in four rules
     - 523
     - ``r24_block_signoff.rst``
   * - r25
     - block, D = 8
     - whole sign-off, passed
     - +56.0
     - 0
     - +10.4
     - 0
     - 0 judged markers
     - 520
     - ``r25_block_edges_and_grid.rst``
   * - r26
     - both levels, flat
     - own checks on the final layouts
     - +46.0 (flat, SS)
     - 0
     - +6.4 (flat, FF)
     - 0
     - not run
     - 200,826 cells
     - ``r26_own_checks.rst``
   * - r27
     - both levels
     - mutants and coverage
     -
     -
     -
     -
     -
     -
     - ``r27_mutants.rst``
   * - r28
     - block, D = 8, new entry
     - whole sign-off of both levels, passed; hand-off, stack
     - +47.4
     - 0
     - +11.0
     - 0
     - 0 judged markers
     - 522
     - ``r28_cascade_join.rst``
   * - r29
     - both levels, corrected limits
     - whole sign-off of both levels with ``--record``, passed; every own
       check passed
     - +47.4
     - 0
     - +11.0
     - 0
     - 0 judged markers
     - 522
     - ``r29_closure.rst``
   * - r30
     - both levels, release 1.0 (``e944b2a``)
     - ``make signoff`` with the release bars from a clean clone, 13 of
       13 checks passed, SIGNOFF PASS at both levels
     - +47.4
     - 0
     - +11.0
     - 0
     - 0 judged markers
     - 522
     - ``r30_release_1_0.rst``
   * - r31
     - both levels, hold repair area recovery
     - whole sign-off of both levels with ``--record``, passed; every own
       check passed
     - +28.0 (tile), +44.8 (block), +19.2 (flat)
     - 0
     - +12.6 (tile), +10.5 (block), +4.7 (flat)
     - 0
     - 0 judged markers
     - 1,877 (tile), 543 (block)
     - ``r31_hold_area.rst``
   * - r32
     - both levels, release 1.1 (``8e185ce``)
     - ``make signoff`` with the release bars from a clean clone, 14 of
       14 checks passed, SIGNOFF PASS at both levels
     - +28.0 (tile), +44.8 (block), +19.2 (flat)
     - 0
     - +12.6 (tile), +10.5 (block), +4.7 (flat)
     - 0
     - 0 judged markers
     - 1,877 (tile), 543 (block)
     - ``r32_release_1_1.rst``
   * - r33
     - both levels at 937.5 ps, release 1.1's netlists
     - placement and clock tree (``make path-classes``)
     - -94.3 (tile, placed), -39.5 (tile, after the tree), -131.4
       (block, on release 1.1's tile views)
     - -3,946 (tile, placed)
     - +13.0 (tile, after the tree)
     - not run
     - not run
     - 1,864 (tile, placed); 59.6% over both levels, outside the window
     - ``r33_grade_budget.rst``
   * - r34
     - tile, exponent maximum as a tree, synthesized at 1111 ps
     - routed
     - -71.3 (flow's extraction)
     -
     - +11.6
     - 0
     - not run
     - 1,584 synthesized
     - ``r34_grade_closure.rst``
   * - r35
     - both levels, synthesis at 937.5 ps
     - routed, timing sign-off at 937.5 ps
     - +25.9 (tile), +25.5 (block)
     - 0
     - +12.8 (tile), +10.8 (block)
     - 0
     - not run
     - 1,620 synthesized, 1,810 placed (tile)
     - ``r34_grade_closure.rst``
   * - r36
     - both levels, tile setup margin 3 ps
     - routed, timing sign-off at 937.5 ps
     - +28.2 (tile), +22.6 (block)
     - 0
     - +12.1 (tile), +10.6 (block)
     - 0
     - not run
     - 1,891 (tile, flow)
     - ``r34_grade_closure.rst``
   * - r37
     - both levels, both speed grades, on the layouts of r36
     - whole sign-off of all four configurations with ``--record``, SIGNOFF
       PASS each; 12 of 12 own checks passed
     - at 937.5 ps: +28.2 (tile), +22.6 (block), +22.0 (flat); at
       1111 ps: +154.9, +196.1, +195.5
     - 0
     - +12.1 (tile), +10.6 (block), +5.3 (flat)
     - 0
     - 0 judged markers
     - 1,876 (tile), 535 (block)
     - ``r37_grade_record.rst``
   * - r38
     - both levels, release 1.2 (``ead1048``)
     - ``make signoff`` with the release bars from a clean clone, 17 of
       17 checks passed, SIGNOFF PASS in all four configurations
     - at 937.5 ps: +28.2 (tile), +22.6 (block), +22.0 (flat); at
       1111 ps: +154.9, +196.1, +195.5
     - 0
     - +12.1 (tile), +10.6 (block), +5.3 (flat)
     - 0
     - 0 judged markers
     - 1,876 (tile), 535 (block)
     - ``r38_release_1_2.rst``
   * - r39
     - both levels with spare islands, at 937.5 ps
     - the four configurations whole with ``--record``, SIGNOFF PASS in
       all four; own checks 16 of 16
     - at 937.5 ps: +22.9 (tile), +46.7 (block), +33.8 (flat); at
       1111 ps: +163.3, +220.2, +207.3
     - 0
     - +12.0 (tile), +6.3 (block), +5.2 (flat)
     - 0
     - 0 judged markers
     - 1,896 (tile), 584 (block)
     - ``r39_spare_base.rst``
   * - r40
     - the metal-only ECO stage, a trial on each level at 937.5 ps
     - ``make eco-trial``, then each trial's configuration whole with
       ``--record``: SIGNOFF PASS in both, ``frozen`` 20 of 20
     - +23.6 (tile trial), +46.7 (block trial)
     - 0
     - +12.0 (tile trial), +6.3 (block trial)
     - 0
     - 0 judged markers
     - 1,896 (tile), 584 (block)
     - ``r40_eco_trials.rst``
   * - r41
     - both levels, release 1.3 (``892b753``)
     - ``make signoff`` with the release bars from a clean clone, 20 of
       20 checks passed, SIGNOFF PASS in all four configurations
     - at 937.5 ps: +22.9 (tile), +46.7 (block), +33.8 (flat); at
       1111 ps: +163.3, +220.2, +207.3
     - 0
     - +12.0 (tile), +6.3 (block), +5.2 (flat)
     - 0
     - 0 judged markers
     - 1,896 (tile), 584 (block)
     - ``r41_release_1_3.rst``
   * - r42
     - block, metal revision ``status_enabled``
     - both configurations of the revision whole with ``--record``,
       SIGNOFF PASS, ``frozen`` with no change
     - at 937.5 ps: +46.7; at 1111 ps: +220.2
     - 0
     - +6.3
     - 0
     - 0 judged markers
     - 584 (block)
     - ``r42_status_enabled.rst``
   * - r43
     - both levels, release 1.4 (``2e96cd5``)
     - ``make signoff`` with the release bars from a clean clone, 22 of
       22 checks passed, SIGNOFF PASS in all four configurations
     - at 937.5 ps: +22.9 (tile), +46.7 (block), +33.8 (flat); at
       1111 ps: +163.3, +220.2, +207.3
     - 0
     - +12.0 (tile), +6.3 (block), +5.2 (flat)
     - 0
     - 0 judged markers
     - 1,896 (tile), 584 (block)
     - ``r43_release_1_4.rst``
   * - r44
     - the three ECO trials on release 1.3's base
     - each trial's configuration whole with ``--record``, SIGNOFF PASS,
       ``frozen`` 20 of 20
     - +200.8 (tile trial's net), +537.1 (block trial's), +177.1
       (extension trial's)
     - 0
     - +12.0 (tile), +6.3 (block)
     - 0
     - 0 judged markers
     - 1,896 (tile), 584 (block)
     - ``r44_trials.rst``
   * - r45
     - both levels, release 2.0, base revision B
     - the four configurations whole with ``--record``, SIGNOFF PASS in
       all four; the own checks passed
     - at 937.5 ps: +25.2 (tile), +17.5 (block), +23.3 (flat); at
       1111 ps: +154.3, +191.0, +196.8
     - 0
     - +11.9 (tile), +11.9 (block), +11.2 (flat)
     - 0
     - 0 judged markers
     - 1,886 (tile), 558 (block)
     - ``r45_release_2_0.rst``
   * - r46
     - both levels, release 2.0 (``905d501``)
     - ``make signoff`` with the release bars from a clean clone, 21 of
       21 checks passed, SIGNOFF PASS in all four configurations
     - at 937.5 ps: +25.2 (tile), +17.5 (block), +23.3 (flat); at
       1111 ps: +154.3, +191.0, +196.8
     - 0
     - +11.9 (tile), +11.9 (block), +11.2 (flat)
     - 0
     - 0 judged markers
     - 1,886 (tile), 558 (block)
     - ``r46_release_2_0.rst``
