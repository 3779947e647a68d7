Runs
====

Every run that decided something, with the stage it reached. Slack is setup at
SS with 5% OCV and 35 ps of uncertainty, with ideal clocks and placement
parasitics; hold is at the same corner. From r04 on, clocks are propagated through the
tree and timing is after repair. Area is standard-cell area without
macros. Overflow is global routing's total, and DRC is the detailed router's
marker count.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Tables
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - 4c3a3a9
     - 10, 12, 14
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 3,924 to 4,607
     - r01_table_count
   * - r02a
     - 4c3a3a9
     - 14
     - placement
     - -235.5
     - -134,703
     - 
     - 
     - 
     - 
     - r02_placement
   * - r02b
     - 4c3a3a9 and a trial patch
     - 14
     - placement
     - -75.0
     - -7,736
     - 
     - 
     - 
     - 
     - r02_placement
   * - r02c
     - b1c795d
     - 14
     - placement
     - -47.2
     - -192
     - 
     - 
     - 
     - 
     - r02_placement
   * - r02
     - 92381a0
     - 14
     - placement
     - -19.6
     - -56.2
     - +3.2
     - 
     - 
     - 5,127 (before placement repair)
     - r02_placement
   * - r03
     - 6f95a2b
     - 14
     - placement (CI from a clean clone)
     - 0.0
     - 0.0
     - 
     - 
     - 
     - 
     - r02_placement
   * - r04a
     - 6f95a2b and trial versions of the clock stage
     - 14
     - clock tree (insertion 362.7 to 464.7 ps, skew 102.0 ps)
     - 0.0
     - 0.0
     - +0.8
     - 
     - 
     - 
     - r04_clock_tree
   * - r04b
     - 6f95a2b and trial versions of the clock stage
     - 14
     - clock tree (insertion 317.8 to 418.1 ps, skew 100.3 ps)
     - -0.3
     - -0.3
     - +3.0
     - 
     - 
     - 
     - r04_clock_tree
   * - r04c
     - 6f95a2b and trial versions of the clock stage
     - 14
     - clock tree (insertion 271.9 to 376.3 ps, skew 104.4 ps)
     - 0.0
     - 0.0
     - +4.5
     - 
     - 
     - 
     - r04_clock_tree
   * - r04d
     - 6f95a2b and trial versions of the clock stage
     - 14
     - clock tree (insertion 291.0 to 377.3 ps, skew 86.3 ps)
     - 0.0
     - 0.0
     - +3.7
     - 
     - 
     - 
     - r04_clock_tree
   * - r04e
     - 1731cf5
     - 14
     - clock tree (insertion 290.6 to 394.6 ps, skew 103.9 ps)
     - -1.5
     - -3.6
     - +3.2
     - 
     - 
     - 
     - r04_clock_tree
   * - r05j
     - 6aff009 and the r05 clock stage
     - 14
     - clock tree at SS and FF (insertion 285.6 to 350.5 ps, skew 64.8 ps at SS; hold at FF)
     - +1.7
     - 0.0
     - +2.2
     - 
     - 
     - 
     - r05_clock_tree
   * - r05k
     - 6aff009 and a trial of the r05 clock stage
     - 14
     - clock tree at SS and FF (insertion 231.2 to 355.5 ps, skew 124.2 ps at SS; hold at FF)
     - +0.9
     - 0.0
     - +4.2
     - 
     - 
     - 
     - r05_clock_tree
   * - r06
     - 6aff009 and the r06 scan stage
     - 14
     - placement with nine scan chains
     - -17.3
     - -61.4
     - 
     - 
     - 
     - 
     - r06_scan_chains
   * - r07
     - 0956712 on the r04e clock tree
     - 14
     - global and detailed route, ECO trial
     - -12.0 (at global route)
     - -22.5
     - +5.1 (SS)
     - 0
     - 15
     - 
     - r07_routing_trial
   * - r08
     - 0956712 with the stack gap and ECO fixes of ae58f3a
     - 14
     - detailed route, stopped in its second pass (15,902 markers after the first)
     - 0.0 (at global route)
     - 0.0
     - +5.0 (SS and FF)
     - 0
     - 
     - 5,143.9 (floorplan)
     - r09_clean_build, r08_rtl_freeze
   * - r09
     - b0178a9, clean clone
     - 14
     - detailed route, stopped in its third pass (2,744 markers after the second)
     - -1.1 (at global route)
     - -1.2
     - +4.2 (SS and FF)
     - 0
     - 2,744
     - 5,150.1 (floorplan)
     - r09_clean_build
   * - r10
     - 2928000, clean clone
     - 14
     - sign-off, SIGNOFF PASS
     - +7.9 (routed, extracted)
     - 0.0
     - +5.8 (FF, sign-off)
     - 0
     - 0
     - 6,067.6 (routed)
     - r10_clean_build
   * - r11
     - 4c68cb9, clean clone
     - 14
     - sign-off, SIGNOFF PASS
     - +6.8 (routed, extracted)
     - 0.0
     - +5.0 (FF, sign-off)
     - 0
     - 0
     - 6,072.9 (routed)
     - r11_clean_build
   * - r12
     - e791c3c and 8a4ebb2, clean clones
     - 14
     - synthesis and placement, compared across clones
     - 
     - 
     - 
     - 
     - 
     - 
     - r12_repeatable_synthesis
   * - r13
     - 2c97abd, on r09's routed database
     - 14
     - ECO stage, two rounds, then sign-off's routing check
     - +7.0 (extracted)
     - 
     - +3.8 (FF, extracted)
     - 
     - 53 and 29 opens (sign-off routing)
     - 
     - r13_eco_repair
   * - r14
     - 8a4ebb2, tree stage on r11's placement
     - 14
     - clock tree
     - 
     - 
     - 
     - 
     - 
     - 
     - r14_clock_tree_and_hold
   * - r15
     - 4dd0ce8 to 2c97abd, two clean clones
     - 14
     - sign-off, SIGNOFF FAIL (routing and drc: one corner-spacing marker)
     - +10.9 (sign-off)
     - 0.0
     - +5.7 (FF, sign-off)
     - 0
     - 1
     - 5,929.9 (routed)
     - r15_two_clean_clones
   * - r16
     - fbc5f62, two clean clones
     - 14
     - sign-off, SIGNOFF FAIL (routing, drc, lvs, parasitics: three open ECO nets and 23 markers)
     - +6.3 (sign-off)
     - 0.0
     - +7.9 (FF, sign-off)
     - 0
     - 23
     - 5,912.0 (routed)
     - r16_two_clean_clones
   * - r16e
     - 09432c7 ECO stage on r16's routed database
     - 14
     - sign-off, SIGNOFF FAIL (routing and drc: two corner-spacing markers of the ECO window route)
     - +6.4 (sign-off)
     - 0.0
     - +7.6 (FF, sign-off)
     - 0
     - 2
     - 5,912.0 (routed)
     - r16e_eco_rerun
   * - r16e models
     - 64b93bf with the changed ``flow/timing_model.tcl``, on r16e's final database
     - 14
     - timing models, ``scripts/check_timing_model`` PASS at SS, TT and FF
     - +6.4 (r16e)
     - 0.0
     - +7.6 (FF, r16e)
     - 0
     - 2
     - 5,912.0 (routed)
     - r16e_timing_models
   * - r17f
     - 59e5d21 ECO stage on r16's routed database
     - 14
     - sign-off, SIGNOFF FAIL (rebuilt: timing models committed from r16e; routing and drc only on r16e's stale pending rows)
     - +6.4 (sign-off)
     - 0.0
     - +7.6 (FF, sign-off)
     - 0
     - 0
     - 5,912.0 (routed)
     - r17_eco_window
   * - r18
     - 35af58c, two clean clones
     - 14
     - sign-off, SIGNOFF PASS (29 passed) in both clones
     - +6.4 (sign-off)
     - 0.0
     - +7.6 (FF, sign-off)
     - 0
     - 0
     - 5,912.0 (routed)
     - r18_two_clean_clones
   * - r18 release
     - 35af58c (release 1.0), ``signoff run --release`` in clone r18a
     - 14
     - release, SIGNOFF PASS (30 passed)
     - +6.4 (sign-off)
     - 0.0
     - +7.6 (FF, sign-off)
     - 0
     - 0
     - 5,912.0 (routed)
     - r18_release
   * - r19
     - b57205a (builds release 1.0, 35af58c), clean clone r19a
     - 14
     - sign-off, SIGNOFF PASS (29 passed); three more DRC draws pass
     - +6.4 (sign-off)
     - 0.0
     - +7.6 (FF, sign-off)
     - 0
     - 0
     - 5,912.0 (routed)
     - r19_release_records
   * - r20
     - 4e23de4 (release 1.1), in clone r19a after r19
     - 14
     - ECO of 1.1, SIGNOFF PASS (30 passed) with ``make fold-signoff``;
       ``--release`` SIGNOFF PASS (31 passed)
     - +6.4 (sign-off)
     - 0.0
     - +7.6 (FF, sign-off)
     - 0
     - 0
     - 5,918.2 (routed)
     - r20_release_1_1
   * - r21
     - 1 GHz grade, working tree after 53077bc
     - 14
     - clock tree (placement -112.1 ps before repair)
     - +2.9 (tree estimate)
     - 0.0
     - 
     - 
     - 
     - 5,193.7 (synthesis)
     - r21_1ghz_first_placement
   * - r22
     - 1 GHz grade, clean clone of 20c1e29, brought to 339c86c and 35c3406
     - 14
     - release 2.0, SIGNOFF PASS (28 passed) with ``make 1ghz-signoff``;
       ``--release`` SIGNOFF PASS (30 passed)
     - +3.7 (sign-off)
     - 0.0
     - +7.0 (sign-off)
     - 0
     - 0
     - 6,079.0 (routed)
     - r22_release_2_0
   * - r23
     - 1.0, 1.1 and the 1 GHz grade, clean clone of a5e0d82, brought to
       eb512b6
     - 14
     - layouts rebuilt with unchanged keys; views of 1.2 and 2.1 written
       three times; model check of the third views stopped before FF of 1.2
       and the grade's free pass at FF, 2.1 missing its midpoint bar on
       ``scan_out`` transitions; 1.0's part of ``make signoff`` and
       ``make 1ghz-signoff`` SIGNOFF PASS (29 passed each) on the second views
     - +6.4 and +3.7 (sign-off)
     - 0.0
     - +7.6 and +7.0 (sign-off)
     - 0
     - 0
     - 5,912 and 6,079.0 (routed)
     - r23_releases_1_2_and_2_1
   * - r24
     - 1.1 and the 1 GHz grade in the clone of r23, brought to d912e41
     - 14
     - releases 1.2 and 2.1: views rebuilt byte-equal; ``make signoff`` and
       ``make 1ghz-signoff`` SIGNOFF PASS (itp 29, itp_fold 30, itp_1ghz 29
       passed), the model check missing its midpoint bar at steps of the
       block's port figures; ``--release`` SIGNOFF PASS (itp_1ghz 30 passed,
       itp_fold 31 passed)
     - +6.4 and +3.7 (sign-off)
     - 0.0
     - +7.6 and +7.0 (sign-off)
     - 0
     - 0
     - 5,918.2 and 6,079.0 (routed)
     - r24_releases_1_2_and_2_1
   * - r25
     - 414eba9 to 44377b7 (no bench, RTL or configuration change between)
     - 14
     - mutation seeds 7, 11 and 23 drawn again for 1.1 and the grade
       (``signoff run --only lock,design,bench,mutants --seed N -j 1``, 591
       to 663 s each): 30/19, 28/19 and 27/20 of 30/20, the survivors of
       before; a layout rebuild in ``/work/r25a`` was cut off with its
       machine
     - 
     - 
     - 
     - 
     - 
     - 
     - ``doc/verification.rst`` (Mutants)
   * - r26
     - 78bc7bd (layouts), 2b0bd44 (sign-off)
     - 14
     - every layout rebuilt from an empty build (1.0 and the grade at r19's
       and r22's checksums), views byte-equal; step tables measured and
       committed; ``make signoff`` and ``make 1ghz-signoff`` SIGNOFF PASS
       (itp 29, itp_fold 30, itp_1ghz 29 passed), model check passed with
       the step-segment bar, both exit 0; ``--release`` SIGNOFF PASS
       (itp_fold 31, itp_1ghz 30 passed)
     - +6.4 and +3.7 (sign-off)
     - 0.0
     - +7.6 and +7.0 (sign-off)
     - 0
     - 0
     - 5,918.2 and 6,079.0 (routed)
     - r26_releases_1_2_and_2_1
   * - r27
     - cd46673 and 53e2904 (layouts), 0cf9639 (sign-off)
     - 14
     - releases 1.3 and 2.2 from RTL with the mended ring hop, from an
       empty build; views and step tables committed; ``--release`` SIGNOFF
       FAIL with 28 passed each: clock slew at TT of 1.3 (61.4 ps on 4
       pins), IR drop of 2.2 on VDD (3.33%), and the record of the bench's
       cycles
     - +7.5 and +6.3 (sign-off)
     - 0.0
     - +7.7 and +6.0 (sign-off)
     - 0
     - 0
     - 5,950.8 and 6,038.1 (routed)
     - r27_releases_1_3_and_2_2
   * - r28
     - 158aabf (ECO stages), 8166322 (sign-off)
     - 14
     - the ECO stage judges every clock driver's slew at TT and rail feed;
       on r27's routed databases it takes 1.3's leaf gate to ICGx6p67DC and
       moves a BUFx24 of 2.2 to fed rails; views and step tables committed;
       ``--release`` SIGNOFF PASS (itp 30, itp_1ghz 30 passed)
     - +7.5 and +7.9 (sign-off)
     - 0.0
     - +7.7 and +6.4 (sign-off)
     - 0
     - 0
     - 5,951.2 and 6,038.1 (routed)
     - r28_clock_driver_eco
