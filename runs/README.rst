Run records
===========

Each row is one run of the flow or of the sign-off command that decided
something. Setup figures are at SS 0.63 V 100 C in ``func`` with 5% OCV and
36 ps of uncertainty, hold at FF, both as the named tool reported them (the flow up to r05, the sign-off command
from r06 on). Before
the clock tree the clocks are ideal. Area is the standard-cell area without
the macros (9,033 um2 at eight lanes, 12,146 um2 at twelve from r10 on). The
record of each run is in the file that the last column names.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - r01
     - 3b8c187
     - synthesis
     - 0 (estimate)
     - 
     - 
     - 
     - 
     - 36,790
     - 5,255
     - ``r01_first_synthesis.rst``
   * - r02
     - 3b8c187
     - placement (scan stitched)
     - 0 (+25.1 worst)
     - 0
     - not timed
     - not routed
     - not routed
     - 43,083
     - 6,126
     - ``r02_first_placement.rst``
   * - r03
     - 3b8c187
     - GDS and views (0.25 adjustment)
     - 0 (+78.1 worst)
     - 0
     - +9.4
     - 19 edges, accepted
     - 2
     - 44,098 with taps
     - not recorded
     - ``r03_global_route.rst``
   * - r04 run 1
     - 3b8c187
     - views
     - 0 (+118.5 worst)
     - 0
     - +8.8
     - 0
     - 2
     - 40,494
     - 6,150
     - ``r04_shift_hold.rst``
   * - r04 run 2
     - 864cb38
     - views
     - 0 (+29.9 worst)
     - 0
     - +10.1
     - 0
     - 2
     - 37,174
     - 5,570
     - ``r04_shift_hold.rst``
   * - r04 run 3
     - 864cb38
     - views
     - 0 (+59.2 worst)
     - 0
     - +10.0
     - 0
     - 2
     - 37,265
     - 5,576
     - ``r04_shift_hold.rst``
   * - r05
     - de410d4
     - views
     - 0 (+36.0 worst)
     - 0
     - +9.4
     - 0
     - 0
     - 37,404
     - 5,589
     - ``r05_sram_gap.rst``
   * - r06
     - de410d4
     - whole sign-off: FAIL (crossings)
     - 0 (+47.0 worst)
     - 0
     - +9.0
     - 0
     - 0
     - 37,404
     - 5,589
     - ``r06_first_signoff.rst``
   * - r07
     - 0617998
     - whole sign-off: PASS
     - 0 (+55.3 worst)
     - 0
     - +6.4
     - 0
     - 0
     - 37,079
     - 5,559
     - ``r07_signoff_pass.rst``
   * - r08
     - acfb20d
     - whole sign-off: FAIL (record, cell area +2.1%)
     - 0 (+55.5 worst)
     - 0
     - +18.4
     - 0
     - 0
     - 38,602
     - 5,677
     - ``r08_hold_eco.rst``
   * - r09
     - c2cda9a
     - whole sign-off: PASS
     - 0 (+55.5 worst)
     - 0
     - +18.4
     - 0
     - 0
     - 38,602
     - 5,677
     - ``r09_signoff_after_eco.rst``
   * - r10
     - f2444ac
     - synthesis, eight and twelve lanes
     - -169.1 ideal (estimate +35)
     - -3,351 ideal
     - 
     - 
     - 
     - 34,824 and 45,209
     - 5,005 and 6,497
     - ``r10_lane_count.rst``
   * - r11 run 1
     - 434c839
     - global route (stopped on overflow)
     - 0 (+3.2 worst at placement)
     - 0
     - not timed
     - 10 edges
     - not routed
     - 53,603 placed
     - 7,549
     - ``r11_first_placement.rst``
   * - r11 run 2
     - a4e361b
     - global route of the placement
     - -19.2 at placement
     - -29.3
     - not timed
     - 1 edge before the tree, 0 in the flow
     - not routed
     - 53,661 placed
     - 7,548
     - ``r11_first_placement.rst``
   * - r12
     - a4e361b
     - whole sign-off: FAIL (record only)
     - 0 (+125.7 worst)
     - 0
     - +19.0
     - 0
     - 0
     - 52,478
     - 7,756
     - ``r12_first_twelve_lane_signoff.rst``
   * - r13 run 1
     - 752694f
     - global route (stopped on overflow)
     - 0 (+42.4 worst after the tree)
     - 0
     - +10.0 after the tree
     - 10 edges
     - not routed
     - 54,185 after the tree
     - 
     - ``r13_route_margin.rst``
   * - r13 run 2
     - f1d7b28
     - whole sign-off: PASS
     - 0 (+56.6 worst)
     - 0
     - +18.7
     - 1 edge by one track, with a free track
     - 0
     - 52,537
     - 7,785
     - ``r13_route_margin.rst``
   * - r14
     - 6e125e2
     - clean checkout, ``make signoff``: PASS
     - 0 (+56.6 worst)
     - 0
     - +18.7
     - 1 edge by one track, with a free track
     - 0
     - 52,537
     - 7,785
     - ``r14_clean_checkout.rst``
   * - r15
     - a58b6f8
     - release 1.0: clean checkout, ``make signoff`` PASS, ``--release``
       PASS
     - 0 (+56.6 worst)
     - 0
     - +18.7
     - 1 edge by one track, with a free track
     - 0
     - 52,537
     - 7,785
     - ``r15_release.rst``
   * - r16
     - 2cfb6b3 (r15's layout)
     - ``--only power,ir`` at SS: FAIL (2.85% VDD, 2.79% VSS)
     - 0 (+56.6 worst, r15)
     - 0
     - +18.7 (r15)
     - 1 edge by one track, with a free track
     - 0
     - 52,537
     - 7,785
     - ``r16_ir_at_ss.rst``
   * - r17
     - cf15aac and the grid of r17
     - whole sign-off: FAIL (ir on the pending row, rebuilt)
     - 0 (+78.9 worst)
     - 0
     - +19.0
     - 4 edges by one track, each with a free track
     - 0
     - 52,544
     - 7,827
     - ``r17_first_release_1_1_layout.rst``
   * - r18
     - c97af73
     - ``make signoff`` with ``--record``: PASS
     - 0 (+58.6 worst)
     - 0
     - +19.0
     - 0
     - 0
     - 53,357
     - 7,844
     - ``r18_release_1_1_layout.rst``
   * - r19
     - 8132d21
     - release 1.1: clean checkout, ``make signoff`` PASS, ``--release``
       PASS
     - 0 (+58.6 worst)
     - 0
     - +19.0
     - 0
     - 0
     - 53,357
     - 7,844
     - ``r19_release_1_1.rst``
   * - r20
     - df39c51
     - ECO level: SRAM gate stage, ``signoff-level`` with ``--record``:
       own checks and equivalence PASS, SIGNOFF FAIL on ``equiv`` alone
     - 0 (+58.6 worst)
     - 0
     - +19.0
     - 0
     - 0
     - 53,366
     - 7,849
     - ``r20_eco_layout.rst``
   * - r21
     - b02b86f
     - ECO level rebuilt in an empty folder; ``equiv``, ``rtl``, ``size``
       against the ECO's netlist: PASS
     - not run
     - not run
     - not run
     - 0
     - 0
     - 53,366
     - 7,849
     - ``r21_eco_equivalence.rst``
   * - r22
     - a17a792
     - release 1.2: clean checkout, ``make signoff`` PASS on both levels,
       ``--release`` PASS on ``mlsd_eco``
     - 0 (+58.6 worst)
     - 0
     - +19.0
     - 0
     - 0
     - 53,366
     - 7,849
     - ``r22_release_1_2.rst``

   * - r23
     - d746fdd to b3ef184
     - release 2.0: synthesis, outline at 50%, placement with and without
       regions
     - -0.7 (placement)
     - -0.7
     - not timed
     - 1 edge at placement (12 with regions)
     - not routed
     - 48,395
     - 6,907
     - ``r23_release_2_0_synthesis.rst``
   * - r24
     - 60c8972
     - release 2.0: GDS and views, own checks and equivalence PASS,
       SIGNOFF OPEN (mutants 25 of 30)
     - 0 (+52.7 worst)
     - 0
     - +15.8
     - 0
     - 0
     - 47,306
     - 7,137
     - ``r24_release_2_0_layout.rst``

   * - r25
     - 5d3fd1d
     - release 2.0: clean checkout, ``make signoff`` (SIGNOFF OPEN, mutants
       25 of 30), release bars FAIL on mutants alone, CI 7 passed
     - 0 (+52.7 worst)
     - 0
     - +15.8
     - 0
     - 0
     - 47,306
     - 7,137
     - ``r25_release_2_0.rst``
   * - r26
     - fdc4b42
     - release 2.0 signed off: the bench run ``sram_test_mode``, clean
       checkout, ``make signoff SIGNOFF_ARGS=--release`` (SIGNOFF PASS, mutants
       27 of 30), CI 8 passed
     - 0 (+52.7 worst)
     - 0
     - +15.8
     - 0
     - 0
     - 47,306
     - 7,137
     - ``r26_release_2_0_signoff.rst``
   * - r27
     - 04124f6, 5bc65eb, 513d9da
     - release 2.1 outline: arrangements at 60% and growth by rows, placement
       and clock tree, the metric array's window against release 2.0's
     - -2.1 placed (+37.5 after the tree), eleven rows
     - -2.1
     - +10.0
     - 0 at placement and global route (eleven rows)
     - not routed
     - 47,617 placed
     - 6,894
     - ``r27_release_2_1_outline.rst``
   * - r28
     - 28cd43d (working tree)
     - release 2.1 layout to views, own checks, equivalence, sign-off
       (open: die-area goal; faults 10 of 10 again in a lean build folder)
     - 0 (+47.0 worst)
     - 0
     - +18.8
     - 0
     - 0
     - 47,707
     - 7,129
     - ``r28_release_2_1_layout.rst``
   * - r29
     - c92b908
     - release 2.1 candidate: clean checkout, ``make signoff
       SIGNOFF_ARGS=--release`` (FAIL on the die-area goal alone, 29 passed),
       CI 8 passed
     - 0 (+47.0 worst)
     - 0
     - +18.8
     - 0
     - 0
     - 47,707
     - 7,129
     - ``r29_release_2_1_candidate.rst``
   * - r30
     - 8e3641b
     - release 2.2: both outlines from one flow, each byte for byte its
       release; clean checkout, ``make signoff SIGNOFF_ARGS=--release``
       (SIGNOFF PASS on ``mlsd``) and ``make signoff-compact`` (SIGNOFF OPEN
       on the die-area goal alone), faults 11 of 11 in each with both build
       folders, CI 10 passed
     - 0 (+52.7 worst; compact +47.0)
     - 0
     - +15.8 (compact +18.8)
     - 0
     - 0
     - 47,306 (compact 47,707)
     - 7,137 (compact 7,129)
     - ``r30_release_2_2.rst``
   * - r31
     - 4479b0d
     - release 2.3: the packet sequencer's two fixes, both outlines laid out
       again, drop judged against the block's 1.5%; ``make signoff``
       SIGNOFF PASS on ``mlsd``, ``make signoff-compact`` SIGNOFF OPEN on
       the die-area and power goals; release run and CI in clean clones
     - 0 (+80.0 worst; compact +81.1)
     - 0
     - +18.6 (compact +15.2)
     - 0
     - 0
     - 47,495 (compact 47,471)
     - 7,152 (compact 7,161)
     - ``r31_release_2_3.rst``

``checks_seen_failing.rst`` records how each of the project's own checks was
seen to fail on a bad input.
