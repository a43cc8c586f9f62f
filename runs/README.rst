=========
Flow runs
=========

Every run below went through the project's own stages at the slow corner
(SS, 0.63 V, 100 C) with the functional constraints and 5% OCV. Runs that end
at detailed placement have ideal clocks, and their hold is reported but not
repaired. Clock-tree runs have propagated clocks, and their hold is repaired
and reported at SS and FF. Run 11 is the first whose route was streamed to
GDS, and its DRC column counts the markers beyond the stock cells' own.
Cells are placed standard cells without taps and endcaps. Area is the placed
design area with the ten macros, and the percentage is that area over the
core.

.. list-table::
   :header-rows: 1
   :widths: 26 14 10 10 12 9 8 13 9

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - `Flow bring-up <01_flow_bringup.rst>`_
     - Detailed placement
     - +0.34
     - 0
     - not run
     - not routed
     - no GDS
     - 6,409 (55%)
     - 34,029
   * - `Scan enable under case analysis <02_scan_enable_case.rst>`_, before
     - Detailed placement
     - -132.88
     - -314,473
     - not run
     - not routed
     - no GDS
     - 8,720 (56%)
     - 50,260
   * - `Scan enable under case analysis <02_scan_enable_case.rst>`_, after
     - Detailed placement
     - +0.30
     - 0
     - -0.99 (shift)
     - not routed
     - no GDS
     - 8,717 (56%)
     - 50,260
   * - `First placement, 64 entries <03_first_placement.rst>`_
     - Detailed placement
     - +10.63
     - 0
     - not run
     - not routed
     - no GDS
     - 10,980 (55%)
     - 67,941
   * - `First placement, SE tree buffered <03_first_placement.rst>`_
     - Detailed placement
     - +16.87
     - 0
     - not run
     - not routed
     - no GDS
     - 11,066 (55%)
     - 68,333
   * - `Plain global placement <04_plain_global_placement.rst>`_
     - Detailed placement
     - +4.79
     - 0
     - not run
     - not routed
     - no GDS
     - 11,459 (57%)
     - 71,749
   * - `Tracker depth 48 <05_tracker_48.rst>`_
     - Detailed placement
     - +7.47
     - 0
     - -8.21
     - not routed
     - no GDS
     - 10,710 (58%)
     - 66,853
   * - `tRFCab refresh hold fix <07_refresh_fix.rst>`_
     - Detailed placement
     - +4.80
     - 0
     - -6.18
     - not routed
     - no GDS
     - 10,636 (58%)
     - 66,353
   * - `Clock tree, SRAM clocks at gate level <08_clock_tree.rst>`_
     - Clock tree
     - +1.47
     - 0
     - +4.74
     - not routed
     - no GDS
     - 11,356 (61%)
     - 73,398
   * - `First global route <09_global_route.rst>`_
     - Global route, not finished
     - not timed
     - not timed
     - not timed
     - left after 50 extra iterations, not reported
     - no GDS
     - 11,356 (61%)
     - 73,396
   * - `Global route: restart loop and horizontal cut <10_global_route_fix.rst>`_
     - Global route (run 08's database)
     - +10.95
     - 0
     - +4.84
     - 0
     - no GDS
     - 11,477 (62%)
     - not taken
   * - `First full pass on the frozen RTL <11_first_full_pass.rst>`_
     - Detailed route (two iterations), ECO started
     - -83.42
     - -359.29
     - -8.22
     - 0 at global route
     - 2,718 (33,781 router markers)
     - 11,658 (62%) at global route
     - 76,210
   * - `Tracker fence at the middle of the strip <12_tracker_fence.rst>`_,
       no fence
     - Global route, ideal clocks
     - +6.61 (placed)
     - 0
     - not run
     - 0
     - no GDS
     - not measured
     - not measured
   * - `Tracker fence at the middle of the strip <12_tracker_fence.rst>`_,
       arbiter and tracker fenced
     - Global route, ideal clocks
     - +1.39 (placed)
     - 0
     - not run
     - 44
     - no GDS
     - not measured
     - not measured
   * - `Rebuild from a clean checkout and sign-off run <13_clean_rebuild.rst>`_
     - Final, GDS, full sign-off
     - -39.26
     - -177.90
     - -13.94
     - 0 at global route
     - 2,269 (32,437 router markers)
     - 11,710 (62%)
     - 76,080
   * - `Sparser M5 and M6 mesh over the cells <14_sparser_mesh.rst>`_
     - Global route on run 13's clock-tree database
     - not run
     - not run
     - not run
     - 0 (3,844 after the first pass, 5,828 before)
     - no GDS
     - as run 13
     - as run 13
   * - `Route demand across the strip, by class <15_route_demand.rst>`_
     - Global route at the new reserves, on the clock-tree database of ``0627677``
     - -368.85
     - -23,483
     - -71.57
     - 2,338
     - no GDS
     - as run 13
     - as run 13
   * - `Detailed route of run 13, without the bound <16_route_baseline.rst>`_
     - Detailed route, stopped in iteration 4 (19,949 markers after iteration 3)
     - not run
     - not run
     - not run
     - as run 13
     - no GDS
     - as run 13
     - as run 13
   * - `One admission lane into the tracker <17_admission_lane.rst>`_, detailed route
     - Detailed route, 0 markers after five iterations
     - -22.35
     - -47.9
     - -0.08
     - 0
     - no GDS
     - 10,603 (57%)
     - 64,180
   * - `One admission lane into the tracker <17_admission_lane.rst>`_, after the ECO
     - Final database, 0 router markers
     - -2.55
     - -2.6
     - +2.57
     - 0
     - not run
     - 10,607 (57%)
     - 64,233
   * - `Release build and sign-off <18_release_build.rst>`_, detailed route
     - Detailed route, 0 markers after seven iterations
     - -32.94
     - -147.5
     - -0.36
     - 0
     - no GDS
     - as below
     - as below
   * - `Release build and sign-off <18_release_build.rst>`_, after the ECO
     - Final database, ``SIGNOFF PASS``
     - +1.82
     - 0
     - +2.65
     - 0
     - 0
     - 10,487 (56%)
     - 63,824
   * - `Port groups balanced at FF <19_port_balance.rst>`_, detailed route
     - Detailed route, 0 markers after five iterations
     - -23.67
     - -180.1
     - -0.19
     - 0
     - no GDS
     - as below
     - as below
   * - `Port groups balanced at FF <19_port_balance.rst>`_, one ECO round
     - Final database, 0 markers
     - -9.15
     - -21.6
     - +3.38
     - 0
     - not run
     - as below
     - as below
   * - `Port groups balanced at FF <19_port_balance.rst>`_, two ECO rounds
     - Final database; ``electrical`` fails on 3 slews, ``port-skew`` on 1
       of 42 pairs
     - +3.43
     - 0
     - +3.37
     - 0
     - not run
     - 10,482 (56%)
     - 63,734
   * - `Port groups balanced at FF and SS <20_port_balance_both.rst>`_,
       detailed route
     - Detailed route, 0 markers after seven iterations; ``port-skew``
       passes 42 of 42 pairs there
     - -21.20
     - -68.5
     - +0.52
     - 0
     - no GDS
     - not measured
     - not measured
   * - `Port groups balanced at FF and SS <20_port_balance_both.rst>`_,
       ECO round 1
     - ECO round 1, 0 markers; no slew over its limit; round 2 and
       sign-off not finished
     - +13.09
     - 0
     - +2.80
     - 0
     - no GDS
     - not measured
     - not measured
   * - `Clean build of the head and sign-off <21_closing_build.rst>`_,
       detailed route
     - Detailed route, 0 markers after seven iterations (the same as run
       20 at every stage up to here)
     - -21.20
     - -68.5
     - +0.52
     - 0
     - no GDS
     - as below
     - as below
   * - `Clean build of the head and sign-off <21_closing_build.rst>`_,
       after two ECO rounds
     - Final database, ``SIGNOFF PASS``; ``port-skew`` passes 42 of 42
       pairs, own checks 0 failed (utilization listed)
     - +13.09
     - 0
     - +2.35
     - 0
     - 0
     - 10,477 (56%)
     - 63,627
   * - `The outline at 52% of the netlist <22_outline_52.rst>`_, stopped
       at the ECO
     - Detailed route, 0 markers after seven iterations; client 5's inputs
       31.1 ps apart at FF (bar 28.0) at global route
     - -43.26
     - -133.5
     - -2.29
     - 0
     - no GDS
     - 10,527 (61%)
     - 63,304
   * - `The outline at 52%, with the gate-move fix
       <23_outline_52_tree.rst>`_
     - Final database, ``SIGNOFF FAIL`` on ``slack`` alone (setup at SS on
       the release stage of ``u_cpl``); own checks 0 failed
     - -25.97
     - -128.4
     - +2.97
     - 0
     - 0
     - 10,541 (61%)
     - 63,437
   * - `Release-stage skew and a global-route margin
       <24_release_stage_skew.rst>`_
     - Final database, ``SIGNOFF PASS`` after two ECO rounds (-24.36 ps
       after the detailed route); own checks 0 failed; release 1.1
     - +13.76
     - 0
     - +3.20
     - 0
     - 0
     - 10,546 (61%)
     - 63,482
   * - `Release 1.1 rebuilt from nothing <25_rebuild_1_1.rst>`_
     - Final database from an empty build folder at ``580f96f``,
       ``SIGNOFF PASS``, ``runs/signoff.csv`` unchanged by ``--record``;
       own checks 0 failed
     - +13.76
     - 0
     - +3.20
     - 0
     - 0
     - 10,546 (61%)
     - 63,482
   * - `Completion-rule bench on both RTLs <26_completion_bench.rst>`_
     - Bench, coverage and mutants on release 1.2's RTL (16 of 16, 29 of 30
       and 20 of 20); bench on release 1.1's RTL fails ``test=errors`` at
       DR-18's stray completion
     - no layout
     - no layout
     - no layout
     - no layout
     - no layout
     - no layout
     - no layout
   * - `First attempt at the functional ECO <27_eco_attempt_1.rst>`_
     - Patch placed and globally routed on release 1.1's database, changed
       registers +125.53 ps at the global route; detailed route stopped at
       15,472 violations, not converging
     - +13.76 (global-route estimate)
     - 0
     - -6.24 (estimate)
     - 0
     - not routed
     - 10,707 (62%)
     - 64,886 (start, plus the plan and the repair)
   * - `Second attempt at the functional ECO <28_eco_attempt_2.rst>`_
     - Patch placed with a 73% cap per 10 um bin (fullest bin 76% against
       86%); detailed route stuck at 1,683 markers, 590 of them in one
       tracker bin
     - -309.14 (extracted on the unclean route)
     - -14,109
     - -37.49
     - 0
     - 1,683 router markers, no GDS
     - 10,710 (62%)
     - 64,943 (netlist)
   * - `Third attempt at the functional ECO <29_eco_attempt_3.rst>`_
     - Cones placed whole, every wire routed again (0 markers), three
       repair rounds of the rounds' fourth version on the extraction; final
       stage and a sign-off run by hand, ``SIGNOFF PASS`` with the second
       ``[frozen]`` table
     - +10.54
     - 0
     - +3.17
     - 0
     - 0
     - 10,719 (62%)
     - 65,020
   * - `Time-base wrap in a configured run <30_time_base_wrap.rst>`_
     - Bench only (RTL simulation, coverage, mutants)
     - not run
     - not run
     - not run
     - not routed
     - no GDS
     - not placed
     - not placed
   * - `Functional ECO from an empty build folder <31_release_1_2.rst>`_
     - ``make signoff`` from a fresh clone: release 1.1, the patch, the
       whole-block route, three repair rounds and the final stage;
       ``SIGNOFF FAIL`` on ``electrical`` (one net 15 ps over the slew
       limit at SS), own checks 0 failed
     - +9.45
     - 0
     - +3.04
     - 0
     - 0
     - 10,719 (62%)
     - 65,018
   * - `The completion rule through the whole flow <32_completion_rule_flow.rst>`_
     - ``make gds`` and ``make signoff`` from a fresh clone;
       ``SIGNOFF FAIL`` on the die-area goal alone (18,989 um²), own
       checks 1 failed (the floorplan check's outline)
     - +7.32
     - 0
     - +2.10
     - 0
     - 0
     - 10,723 (61%)
     - 64,653
   * - `The present RTL from a clean checkout <33_port_defects.rst>`_
     - ``make signoff`` from a fresh clone of ``ad9d89d``; ``SIGNOFF
       FAIL`` on the die-area goal (19,392 um²) and a crossing entry
       (removed at ``d1d26ec``), own checks 1 failed (client 5's input
       spread)
     - +11.30
     - 0
     - +2.83
     - 0
     - 0
     - 10,938 (61%)
     - 66,106
   * - `The client input groups balanced in the ECO <34_port_balance.rst>`_
     - ``make cts`` and ``make signoff`` from a fresh clone of ``45d88fe``
       (moved to ``0f16b07`` between them); ``SIGNOFF OPEN`` on the
       die-area goal alone (19,392 um², listed in ``signoff/pending``),
       own checks 0 failed
     - +11.89
     - 0
     - +3.06
     - 0
     - 0
     - 10,940 (61%)
     - 66,112
   * - `Release 1.2 from a clean clone <35_release_1_2.rst>`_
     - ``make signoff`` from a fresh clone of ``f80861a``: ``SIGNOFF
       PASS``, own checks 0 failed, the release run passed and the views
       read back within 0.82 ps; release 1.2
     - +11.89
     - 0
     - +3.06
     - 0
     - 0
     - 10,940 (61%)
     - 66,112

``signoff.csv`` holds the figures of the last full sign-off run that
passed, written by ``signoff run --record`` from ``make signoff`` (run 35,
release 1.2), and ``signoff_excerpt.txt`` that run's summary lines and own
checks. ``35_release_excerpt.txt`` holds the summary lines of release 1.2's
release run, views' read-back and failing read-back. ``routed.png`` is run
35's routed block, drawn by ``flow/routed_image.py`` (``make
picture-routed``), and equal to run 34's. ``24_signoff.csv`` and
``24_signoff_excerpt.txt`` are the same two files of run 24 (release 1.1),
``21_signoff.csv`` and ``21_signoff_excerpt.txt`` those of run 21, and
``18_signoff.csv`` and ``18_signoff_excerpt.txt`` those of run 18 (release
1.0), each kept as it stood before the next passing run replaced it.
``24_routed.png`` and ``21_routed.png`` are the routed blocks of runs 24 and
21, and ``24_release_excerpt.txt`` holds the summary lines of release 1.1's
release run, views' read-back and failing read-back. The ``signoff.csv``
and ``signoff_excerpt.txt`` files of runs 23, 31, 32, 33 and 34 are kept
under their run numbers, although those sign-offs did not pass (run 34's
ended ``SIGNOFF OPEN`` on the die-area limit of release 1.1's netlist).
``33_landing_excerpt.txt`` holds the summary lines of a later sign-off on
run 33's layout, and ``23_routed.png`` and ``33_routed.png`` the routed
blocks of runs 23 and 33. Runs 19, 20 and 22 ran no full sign-off.

The second run of the list placed the RTL before the arbiter and the command
generator existed, with small register-only modules in their place, so its
cell count is low. The first run placed a bring-up netlist, not this design.
