===================================
One admission lane into the tracker
===================================

Run 15 showed that the eight admission lanes, through which every tracker
entry selected among eight staged records, carried half of the horizontal
wires at the strip's peak column and two fifths of the tracker's cells. The
specification now has one round-robin lane into the entries (section
Admission lane), reviewed before the RTL changed (design review, LR-1 to
LR-10). This run builds that RTL with the flow of the same files as commit
``4add922``: synthesis buffers removed before global placement, scan chains
ending on known reset flops, and the global route at the new reserves
(M2 0.30, M3 0.40, M4 to M7 0.25). It ran in a separate build folder on 4
threads, the detailed route on 10.

Size
====

.. list-table::
   :header-rows: 1

   * -
     - Run 13
     - Run 17
   * - Synthesized cells (without macros)
     - 66,375
     - 59,686
   * - Synthesized area with the macros
     - 9,582 um²
     - 8,852 um²
   * - Tracker, synthesized cells
     - 20,449
     - 13,979
   * - Tracker, placed cells (``make route-cut``, cells)
     - 21,126
     - 14,251
   * - Of these, admission lanes
     - 10,117
     - 3,553
   * - Start utilization in the frozen outline
     - 52.03%
     - 48.14%
   * - Design area after the global route
     - 11,710 um² (62%, final)
     - 10,603 um² (57%)

The outline stays as frozen, so the start utilization falls below the
specification's 52%. The floorplan check now holds the core to the outline
of RTL freeze, and ``check_utilization.tcl`` reports the miss.

Global route
============

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              436551        227863           52.20%             0 /  0 /  0
    M3              498560        205485           41.22%             0 /  0 /  0
    M4              503953        168681           33.47%             0 /  0 /  0
    M5              499785         40591            8.12%             0 /  0 /  0
    M6              350473         87237           24.89%             0 /  0 /  0
    M7              341507          1236            0.36%             0 /  0 /  0
    Total          2630829        731093           27.79%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 542691 um

Five extra iterations cleared the first pass's overflow. At the same
reserves run 15's RTL left 2,338 overflows and 903,929 um of wire.

.. list-table::
   :header-rows: 1

   * - Cut per column (guides)
     - Run 13 (reserves 0 on M4 and M6)
     - Run 17
   * - Peak, all classes
     - 2,704 at x = 57.5 um (M2 737, M4 1,228, M6 739)
     - 1,453 at x = 107.5 um (M2 508, M4 631, M6 314)
   * - Admission lanes, own peak
     - 1,427 at x = 39.5 um
     - 224 at x = 49.5 um
   * - Miss reduction, own peak
     - 280
     - 283
   * - Nets outside the tracker, own peak
     - 1,217
     - 1,017
   * - Free tracks at the peak column (M2, M4, M6)
     - 3,869
     - 3,223

The peak has moved east of the tracker and is now set by the nets outside
it. No tracker class reaches 300 wires in any column.

Timing
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - Detailed placement
     - +5.58
     - 0
     - +17.24 (ideal clocks)
   * - Clock tree, after hold repair (2,929 hold buffers)
     - +0.79
     - 0
     - +4.79
   * - Global route, before repair
     - -125.85
     - -13,458
     - -8.79
   * - Global route, after repair (288 hold buffers)
     - -8.43
     - -12.10
     - +2.09

The tree stage of this run has the clock-tree script of run 13.

Detailed route
==============

The router ran to its own end (commit ``7d290b3``, no iteration bound) on 10
threads and converged:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers, run 17
     - Markers, run 16 (run 13's database)
   * - 0
     - 19,003
     - 52,206
   * - 1
     - 2,369
     - 32,071
   * - 2
     - 1,419
     - 35,577
   * - 3
     - 36
     - 19,949
   * - 4
     - 0
     - stopped

The stage took 53 minutes with a peak of 22.2 GB, against 43 minutes for
run 16's first iteration alone. On the extracted route:

::

    worst slack max -22.35
    worst slack min -0.08
    tns max -47.93
    u_cpl/bin_q$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1493.73 1516.09  -22.35 (VIOLATED)
    u_cpl/parity_fault_q$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1498.71 1520.71  -22.00 (VIOLATED)
    u_tracker/u_queue[7].tail_index_q[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  210.18  210.10   -0.08 (VIOLATED)
    u_cpl/_2931_/B                        320.00  377.05  -57.05 (VIOLATED)

Setup misses on paths into the completion unit, and slew on long nets in the
completion unit, the arbiter, two atomizers and the tracker; these are the
ECO's work.

ECO and final stage
===================

The ECO stage of commit ``8f03d00`` ran on this route: an incremental global
route, repair on the extracted parasitics, and the detailed router on the
changed nets.

::

    eco: 0 router markers before the repair
    [INFO RSZ-0038] Inserted 33 buffers in 24 nets.
    [INFO RSZ-0051] Resized 3 instances: 1 up, 0 up match, 0 down, 2 VT
    [INFO RSZ-0032] Inserted 9 hold buffers.
    eco: 43 cells added, 89 nets changed
    [INFO DRT-0199]   Number of violations = 669.
    [INFO DRT-0199]   Number of violations = 28.
    [INFO DRT-0199]   Number of violations = 18.
    [INFO DRT-0199]   Number of violations = 0.
    eco: 0 router markers after the route

The detailed router took 22 minutes, with a peak of 26.0 GB. The final
stage (fillers, extraction, both corners in one session) then reads:

.. list-table::
   :header-rows: 1

   * -
     - Detailed route
     - After the ECO (final stage)
   * - Router markers
     - 0
     - 0
   * - Setup WNS at SS
     - -22.35 ps
     - -2.55 ps (one endpoint, ``u_cpl/bin_q``)
   * - Setup TNS
     - -47.93 ps
     - -2.55 ps
   * - Hold WNS
     - -0.08 ps
     - +2.57 ps
   * - Shift mode, hold
     - not reported
     - +3.61 ps
   * - Slew over 320 ps (stage report)
     - 100 and more listed
     - not reported by the final stage
   * - SLVT instances
     - 0
     - 0 (database and netlist)

These are the flow's own figures, with both corners loaded in one session.

Sign-off on the final database
==============================

``signoff run signoff/daly_dmc.toml --only routing,antenna,slack -j 4`` on
this build folder (not the full run, and not from a clean checkout):

::

    N/A   antenna      the kit has no antenna rules
    OPEN  slack        41 of 42 items passed, 500 s
            fail setup/func/SS: -0.002549 ns (at least 0), u_cpl/ctx_client_q[1]$_DFFE_PP_/QN to u_cpl/bin_q$_SDFF_PN0_/D; 1 of 17855 endpoints miss, by 0.002549 ns in all
    FAIL  routing      6 of 7 items passed, 650 s
            fail pending/*: nothing fails under the pending row daly_dmc:routing: remove the row
    figures: wire_length_um=4.2872e+05 period_ns=1.25 setup_slack_ns=-0.002549 hold_slack_ns=0.002573

The routing check finds 0 opens, 0 violations and 0 shorts on 64,749 signal
nets, and nothing above M7; it fails only on the stale pending row of run
13, which is now removed. Hold passes at SS, TT and FF in both modes, with
+2.57 ps at FF as the worst, and setup passes at TT and FF and in the shift
mode. The one setup miss at SS is the completion unit's bin register, whose
path the ECO shortened from -22.35 ps but not to zero, and sign-off agrees
with the flow's figure to the picosecond.

A second partial run on the same database, with the configuration and
pending list of commit ``909ffed``, took the layout, logic, power and
timing checks that the first left out (``--only drc,lvs,electrical,clocks,
structure,power,ir,equiv,rtl,placement,macros,grid,crossings,gatesim -j 5``,
42 minutes):

::

    PASS  placement    4 of 4 items passed, 61 s
    PASS  grid         7 of 7 items passed, 100 s
    PASS  crossings    8 of 8 items passed, 147 s
    PASS  equiv        6 of 6 items passed, 297 s
    PASS  macros       11 of 11 items passed, 339 s
    PASS  power        4 of 4 items passed, 1417 s
    PASS  ir           2 of 2 items passed, 1910 s
    PASS  gatesim      24 of 24 items passed, 2496 s
    FAIL  structure    7 of 8 items passed, 56 s
            fail pending/*: nothing fails under the pending row daly_dmc:structure: remove the row
    FAIL  lvs          7 of 8 items passed, 439 s
            fail pending/*: nothing fails under the pending row daly_dmc:lvs: remove the row
    FAIL  electrical   13 of 14 items passed, 547 s
            fail pending/*: nothing fails under the pending row daly_dmc:electrical: remove the row
    FAIL  clocks       16 of 17 items passed, 1995 s
            fail pending/*: nothing fails under the pending row daly_dmc:clocks: remove the row
    FAIL  drc          3 of 4 items passed, 2555 s
            fail pending/*: nothing fails under the pending row daly_dmc:drc: remove the row
    figures: die_area_um2=20242 core_area_um2=18746 cell_area_um2=8995.1 power_mw=28.24

The ``rtl`` check passed too (46 of 26,868 compare points on 20,000 random
cycles rather than by proof). Every failure is a stale row of run 13: the
checks under them pass on this database. Its figures: 0 DRC markers
outside the 19 rules that stock blocks break too (20,677 markers there, on
45 of the die's 224 windows), clock-pin slew 45.6 ps, clock skew 89.8 ps,
mean insertion 298.6 ps at SS and 174.2 ps at FF, port skew 36.9 ps, and
1.80% (12.6 mV) of static drop at 28.2 mW. The rows were removed before
the next full run.

The project's ``port_skew.tcl``, run alone on this database, fails two of
its 42 group and corner pairs at FF: the inputs of client 0 spread 35.5 ps
and those of client 2 28.6 ps against the 27.1 ps window, between word and
valid flops on different leaves. This run's tree predates the leaf change of
commit ``5bab2a1``.

Not run on this database: the own checks' scan shift simulation and
four-state check, the function group (bench, coverage, mutants, which CI
runs on the same RTL), and the project checks.
