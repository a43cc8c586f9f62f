==================================
Run 18: release build and sign-off
==================================

Run 18 is ``make signoff`` from a clean checkout, and the build that the
release views come from. Its flow stages ran from a clone of commit
``760eda9``, which adds a 10 ps setup margin to the ECO's repair, because in
run 17 the one path that the ECO brought to +0.43 ps on its estimate read
-2.55 ps at sign-off once routed. Before the sign-off step the clone was
moved on to commit ``6003662`` (run 17's record, the pending list with run
13's stale rows removed, and the view scripts). None of those files feeds a
stage, the stage hashes stayed the same, and no stage ran again.

::

    make build/daly_dmc/6_final.gds NUM_CORES=8 ROUTE_CORES=12     # 135.8 min
    make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_CORES=10       # 45.2 min: sign-off 38, own checks 7
    make views NUM_CORES=2                                         # commit 3fd79dd, see below
    make readback-bad-arc NUM_CORES=2
    signoff run signoff/daly_dmc.toml -D build=build/daly_dmc -j 8 --release --out ...

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 17
     - Run 18
   * - Synthesized cells
     - 59,686
     - 59,686
   * - Start utilization of the frozen outline
     - 48.14%
     - 48.14%
   * - Placement, setup WNS
     - +5.58 ps
     - +5.58 ps
   * - Hold buffers at the tree, global route, ECO
     - 2,929, 288, 9
     - 2,565, 215, 20
   * - Clock tree, setup and hold WNS after repair
     - +0.79, +4.79 ps
     - +0.39, +4.07 ps
   * - Global route overflow, wire length
     - 0, 542,691 um
     - 0, 538,055 um
   * - Global route, setup and hold WNS after repair
     - -8.43, +2.09 ps
     - -1.16, +3.66 ps
   * - Detailed route markers by iteration
     - 19,003, 2,369, 1,419, 36, 0
     - 18,424, 2,327, 1,456, 46, 7, 7, 0
   * - Detailed route time, peak memory
     - 53 min, 22.2 GB
     - 54.6 min, 22.3 GB
   * - Extracted setup and hold WNS after the route
     - -22.35, -0.08 ps
     - -32.94, -0.36 ps
   * - ECO: cells added, nets changed
     - 43, 89
     - 64, 178
   * - ECO route markers by iteration
     - 669, 28, 18, 0
     - 837, 46, 32, 1, 1, 0
   * - Final stage, setup and hold WNS
     - -2.55, +2.57 ps
     - +1.82, +2.65 ps

The clock-tree script of commit ``5bab2a1`` (SRAM taps by hold, far port
registers on leaves of their own) is routed here for the first time. It
took 364 hold buffers off the tree stage and 73 off the global route, and
the global route's setup came 7 ps closer. The detailed route needed two
more iterations than run 17 to end at 0 markers. The ECO's repair, with
its new margin, brought the 20 setup endpoints (the completion unit's bin,
parity and return registers, from -32.94 ps) to +12.8 ps on its own
estimate, which read +1.82 ps once routed and extracted. So the estimate
was again about 11 ps optimistic, and the margin covered it.

::

    eco: 0 router markers before the repair
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -32.941 | ... |     20 | u_cpl/bin_q$_SDFF_PN0_/D
    final |       0 |      16 |        0 |      0 |     3 |    +0.0% |   12.815 | ... |      0 | u_cpl/ret_data_q\[10\]$_DFFE_PP_/D
    [INFO RSZ-0032] Inserted 20 hold buffers.
    eco: 64 cells added, 178 nets changed
    eco: 0 router markers after the route

Sign-off
========

The sign-off run ended ``SIGNOFF PASS``. Its summary lines are in
``18_signoff_excerpt.txt`` and its figures in ``18_signoff.csv``: these are
``signoff_excerpt.txt`` and ``signoff.csv`` as they stood until run 21's
sign-off replaced them (``signoff.csv`` was written by ``signoff run
--record``). Where this record names ``signoff.csv`` below, it means that
file as it was then.

::

    PASS  structure    7 of 7 items passed, 63 s
    PASS  electrical   13 of 13 items passed, 318 s
    PASS  slack        42 of 42 items passed, 324 s
    PASS  lvs          7 of 7 items passed, 483 s
    PASS  routing      6 of 6 items passed, 1041 s
    PASS  clocks       16 of 16 items passed, 1267 s
    PASS  drc          3 of 3 items passed, 1572 s
    PASS  gatesim      24 of 24 items passed, 1612 s
    PASS  ir           2 of 2 items passed, 1697 s
    PASS  mutants      2 of 2 items passed, 1768 s
    PASS  rtl          7 of 7 items passed, 2276 s
    SIGNOFF PASS daly_dmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18
   * - Setup WNS at SS, TT, FF (``func``)
     - +1.82, +244.7, +318.0 ps
   * - Hold WNS at SS, TT, FF (both modes)
     - +8.62, +6.11, +2.65 ps
   * - Setup WNS in ``shift`` at SS
     - +5,410 ps
   * - Timed endpoints
     - 36,070
   * - Mean ``clk`` insertion at SS, TT, FF
     - 303.4, 222.0, 177.2 ps
   * - Clock skew, port skew (sign-off's measure)
     - 83.5 ps, 38.0 ps at SS (bar 62.5 ps)
   * - Clock-pin slew at TT
     - 44.0 ps (bar 60 ps)
   * - Static drop, ``VDD`` and ``VSS``
     - 1.78% (12.5 mV) and 1.48% (10.4 mV), bar 2.5%
   * - Steady workload power
     - 28.3 mW (19.7 mW in the macros)
   * - DRC markers outside the rules that stock blocks break
     - 0 (21,145 inside them), on 45 of the die's 224 windows
   * - Placed cells, cell area
     - 63,824, 8,967 um2
   * - Wire length
     - 425,652 um (M2 111,151, M3 126,959, M4 115,604, M5 21,474, M6 50,059, M7 405)
   * - Bench, coverage, mutants
     - 16 of 16 runs, 100% lines and 99.6% branches, 29 of 30 and 19 of 20
   * - Throttle, earliest completion
     - 3 cycles, 23 cycles

The DRC deck ran on a sample of 45 windows, as sign-off draws them. The
other 179 windows were not checked by this run.

Own checks
==========

``scripts/own_checks.sh`` ran after the sign-off, on the same build.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``utilization``
     - Open, listed: 48.20% at the floorplan stage against 52%, because
       the outline stays as frozen
   * - ``floorplan``
     - Pass, 30 of 30 (outline, pins, layers, macros, scan chains)
   * - ``port-skew``
     - Open, listed: 40 of 42 group and corner pairs pass. At FF the inputs
       of client 0 spread 31.3 ps and those of client 6 33.7 ps against the
       27.7 ps window
   * - ``slvt``
     - Pass, 0 SLVT instances in every stage's database, the routed
       netlists and the GDS, 0 shapes on the SLVT implant layer
   * - ``scan-sim``
     - Pass, 8 of 8 chains shift on the routed netlist (2,488 shift cycles)
   * - ``xcheck``
     - Pass on the RTL and the routed netlist: control outputs known from
       ``clk`` cycle 48 of reset, scan outputs from cycle 1,160

The port-skew misses are between the word flops and the valid or class
flops of one port, which sit on different leaves. Sign-off's own port-skew
measure, against the mean arrival with a bar of 62.5 ps, passes at 38.0 ps.
The project's check is stricter, because it asks the registers of one
budget to lie within one OCV window of each other. The leaf change of
commit ``5bab2a1`` was the one attempt on this so far: it moved the worst
group from client 0 at 35.5 ps (run 17) to client 6 at 33.7 ps.

In both failing groups the earliest register is a skid-buffer word flop,
behind its skid gate. The latest is ``class_q[0]`` in client 6, which sits
behind the arrival-stamp gate whose other registers lie by the tracker and
which the tree stage now feeds from a buffer of its own, and ``valid_in_q``
in client 0, which has no clock gate. Two fixes follow from that and have
not been tried: feed each split port buffer from the point of its gate's
subtree whose arrival is nearest the group's mean, and move the ungated port
registers to a tree tap at that mean, as the SRAM clock taps are already
chosen.

Views
=====

``make views`` first ran at commit ``6003662`` and failed at its copy step:
the list of resolved SDCs was defined below the rule that named it as a
prerequisite, so make never built them. Commit ``3fd79dd`` moved the list,
and the second run built the rest in 4.9 minutes. The read-back, which
compares the LEF and each corner's models in a one-instance wrapper with
the flat block, passed at both corners:

::

    readback SS: 811 ports, largest setup difference 0.68 ps (cli_cpl_data[77]), largest hold difference 0.62 ps (cli_cpl_data[77]), 0 failed, tolerance 5 ps
    READBACK PASS
    readback FF: 811 ports, largest setup difference 0.67 ps (cli_cpl_data[77]), largest hold difference 0.61 ps (cli_cpl_data[77]), 0 failed, tolerance 5 ps
    READBACK PASS

Both sides leave out the input drivers, the derates and
``-ignore_clock_latency``, which the model cannot carry. ``make
readback-bad-arc`` then read a copy of the SS model with the rising setup of
``cpl_valid`` raised to 400 ps, and the read-back failed on that port alone:

::

    readback SS: 811 ports, largest setup difference 312.61 ps (cpl_valid), largest hold difference 0.62 ps (cli_cpl_data[77]), 1 failed, tolerance 5 ps
    readback: cpl_valid: setup differs
    READBACK FAIL

The release run
===============

``signoff run signoff/daly_dmc.toml -D build=build/daly_dmc -j 8 --release``
on the same build, in a folder of its own, took 47 minutes and applied the
release bars, under which an open item fails and the figures are compared
with ``signoff.csv``:

::

    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS daly_dmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The pending list's two rows are the project's own checks, which the
sign-off tool does not judge.

At the release commit
=====================

The same clone, moved on to the release commit ``182b533`` (records and
documents only), ran ``make signoff NUM_CORES=8 ROUTE_CORES=12
SIGNOFF_CORES=10`` once more. No stage ran again. The sign-off took 38
minutes and ended with the same figures, so ``signoff.csv`` did not change:

::

    SIGNOFF PASS daly_dmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own_checks: OPEN utilization, listed in signoff/pending
    own_checks: PASS floorplan
    own_checks: OPEN port-skew, listed in signoff/pending
    own_checks: PASS slvt
    own_checks: PASS scan-sim
    own_checks: PASS xcheck
    own_checks: 0 failed

Not run
=======

The Murphi models were not run again, because no file they model changed.
The DRC deck ran on its sample of windows only. The FF read-back was not
tried on a changed model. The picture ``routed.png`` is this run's GDS.
