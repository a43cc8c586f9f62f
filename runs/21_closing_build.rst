============================================
Run 21: clean build of the head and sign-off
============================================

Run 21 is ``make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_CORES=10`` in a
clean clone of commit ``c55e061``, on a machine with an empty build folder.
It is the first build of the present flow to run to the end: the clock tree
balances each client input group at FF and SS (``PORT_BALANCE=both``, the
default of ``make``), and the ECO runs in two rounds with slews repaired to
5% under their limits. Run 20 built the same flow from ``b3fc2c4`` and
``6e29b5e`` but stopped in its second ECO round (``20_port_balance_both.rst``).
Commit ``39f2133`` after run 20 changed comments and the empty-variable
fallback of ``flow/cts.tcl`` only; run 21 rebuilt every stage from synthesis.

Flow
====

Every stage of run 21 up to the first ECO round gave the same figures as run
20 (same thread counts): 2,420 hold buffers at the tree, +1.34/+5.01 ps after
its repair; 0 overflow and 538,710 um at the global route, -0.19/+5.01 ps
and 132 hold buffers after its repair; detailed-route markers 18,723, 2,306,
1,363, 33, 2, 2, 0; extracted -21.20/+0.52 ps; ECO round 1 52 nets buffered
for slew, 84 cells on 169 nets, markers 1,111, 51, 28, 0, extracted
+13.09/+2.80 ps. The tree stage's log names the same taps and moves as run
20's record quotes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 21
   * - Synthesis to scan stitching
     - 10 minutes
   * - Clock tree: hold buffers, setup and hold WNS after repair
     - 2,420; +1.34, +5.01 ps (15 minutes)
   * - Global route: overflow, wire length, hold buffers, WNS after repair
     - 0, 538,710 um, 132; -0.19, +5.01 ps (11 minutes)
   * - Detailed route: markers by iteration
     - 18,723, 2,306, 1,363, 33, 2, 2, 0
   * - Detailed route: router time, peak memory
     - 72.4 min, 22.6 GB (85 minutes with extraction)
   * - Extracted setup and hold WNS after the route
     - -21.20, +0.52 ps
   * - ECO round 1: slew repair, cells added, nets changed
     - 52 nets (76 buffers), 84 cells, 169 nets; 7 hold buffers
   * - ECO round 1: markers by iteration, router time
     - 1,111, 51, 28, 0; 30.7 min (48 minutes for the stage)
   * - ECO round 1, extracted setup and hold WNS
     - +13.09, +2.80 ps, no slew over its limit
   * - ECO round 2: slew repair, cells added, nets changed
     - 2 nets within 5% of their slew limit (4 buffers), 1 hold buffer;
       5 cells, 8 nets
   * - ECO round 2: markers by iteration, router time
     - 54, 1, 0; 27.3 min (44 minutes for the stage)
   * - ECO round 2, extracted setup and hold WNS (final stage)
     - +13.09, +3.08 ps
   * - Final stage and GDS
     - 8 minutes and under 1 minute
   * - Synthesis to GDS
     - 222 minutes (12:34 to 16:16)

The machine was slower than earlier runs': the same detailed route, with
the same markers at every iteration, took 72 minutes of router time here and
43.5 minutes in run 20, on a machine shared with other runs.

Sign-off
========

The sign-off run ended ``SIGNOFF PASS``, with every check passed or not
applicable. Its summary lines are in ``21_signoff_excerpt.txt`` and its
recorded figures in ``21_signoff.csv`` (written by ``--record``): these are
``signoff_excerpt.txt`` and ``signoff.csv`` as they stood until run 24's
sign-off replaced them, and ``21_routed.png`` is the ``routed.png`` of that
time. The other figures below are from the run's ``report.json``.

::

    PASS  electrical   13 of 13 items passed, 332 s
    PASS  slack        42 of 42 items passed, 338 s
    PASS  lvs          7 of 7 items passed, 561 s
    PASS  clocks       16 of 16 items passed, 1370 s
    PASS  routing      6 of 6 items passed, 1925 s
    PASS  gatesim      24 of 24 items passed, 2045 s
    PASS  drc          3 of 3 items passed, 2064 s
    PASS  power        4 of 4 items passed, 2218 s
    PASS  mutants      2 of 2 items passed, 2290 s
    PASS  ir           2 of 2 items passed, 2430 s
    PASS  rtl          7 of 7 items passed, 2969 s
    SIGNOFF PASS daly_dmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18 (release 1.0)
     - Run 21
   * - Setup WNS at SS, TT, FF (``func``)
     - +1.82, +244.7, +318.0 ps
     - +13.09, +239.5, +313.9 ps
   * - Hold WNS at SS, TT, FF (both modes)
     - +8.62, +6.11, +2.65 ps
     - +9.02, +5.99, +2.35 ps
   * - Setup WNS in ``shift`` at SS
     - +5,410 ps
     - +5,403 ps
   * - Timed endpoints
     - 36,070
     - 36,070
   * - Mean ``clk`` insertion at SS, TT, FF
     - 303.4, 222.0, 177.2 ps
     - 303.4, 221.9, 177.0 ps
   * - Clock skew, port skew (sign-off's measure, at SS)
     - 83.5 ps, 38.0 ps (bar 62.5 ps)
     - 81.5 ps, 49.0 ps (bar 62.5 ps; ``u_client[3].u_port/valid_in_q``
       at 254.5 ps against the mean 303.4 ps)
   * - Clock-pin slew at TT
     - 44.0 ps
     - 50.4 ps (bar 60 ps), at ``u_client[3].u_port/entry0_q[4]``
   * - Static drop, ``VDD`` and ``VSS``
     - 1.78% and 1.48%
     - 1.80% (12.6 mV) and 1.48% (10.4 mV), bar 2.5%
   * - Steady workload power
     - 28.3 mW (19.7 mW in the macros)
     - 28.3 mW (19.7 mW in the macros)
   * - DRC markers outside the rules that stock blocks break
     - 0 (21,145 inside them), 45 of 224 windows
     - 0 (21,202 inside them), 45 of 224 windows
   * - Placed cells, cell area
     - 63,824, 8,967 um2
     - 63,627, 8,957 um2
   * - Wire length
     - 425,652 um
     - 425,201 um (M2 111,021, M3 126,678, M4 114,722, M5 21,691,
       M6 50,578, M7 512)
   * - Bench, coverage, mutants
     - 16 of 16 runs, 100% lines, 99.6% branches, 29 of 30 and 19 of 20
     - the same

Balancing the client input groups moved some port registers off the mean
arrival: sign-off's own port-skew measure, the largest distance of one port
register from the mean, rose from 38.0 to 49.0 ps, within its 62.5 ps bar,
while the project's stricter spread bound now passes. The clock-pin slew
rose from 44.0 to 50.4 ps at TT (bar 60 ps) on a client port register.

The DRC deck ran on a sample of 45 windows, as sign-off draws them. The
other 179 windows were not checked by this run.

Own checks
==========

``scripts/own_checks.sh`` ran after the sign-off, on the same build, and
ended ``own_checks: 0 failed``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``utilization``
     - Open, listed: 48.20% at the floorplan stage against 52%, because the
       outline stays as frozen (as in run 18)
   * - ``floorplan``
     - Pass, 30 of 30
   * - ``port-skew``
     - Pass: all 42 group and corner pairs (21 groups at SS and FF) within
       their bounds on the final database and its extraction. The largest
       client input spreads are 35.0 ps at SS (client 3, window 52.5 ps)
       and 19.1 ps at FF (client 7, window 27.8 ps); client 0 reads 4.4 ps
       at FF (31.3 ps in run 18), client 6 18.5 ps (33.7 ps), client 2
       30.6 ps at SS (62.2 ps in run 19)
   * - ``slvt``
     - Pass, 0 SLVT instances in every stage's database, the routed
       netlists and the GDS, 0 shapes on the SLVT implant layer
   * - ``scan-sim``
     - Pass, 8 of 8 chains shift on the routed netlist (2,488 shift cycles)
   * - ``xcheck``
     - Pass on the RTL and the routed netlist: control outputs known from
       ``clk`` cycle 48 of reset, scan outputs from cycle 1,160

The client input lines of ``port_skew.tcl`` on the final database:

::

    port_skew: group           corner regs insertion   offset    bound   spread    bound
    port_skew: client 0 in     FF      131     150.5    -17.3     37.8      4.4     27.8
    port_skew: client 2 in     SS      131     299.3     -4.1     62.5     30.6     52.5
    port_skew: client 3 in     SS      131     284.3    -19.1     62.5     35.0     52.5
    port_skew: client 5 in     SS      131     332.3    +28.9     62.5     30.7     52.5
    port_skew: client 6 in     FF      131     159.0     -8.7     37.8     18.5     27.8
    port_skew: client 7 in     FF      131     157.4    -10.3     37.8     19.1     27.8
    port_skew: PASS every port group within its bounds at SS and FF

Of the spreads that run 20's record gives from its detailed-route database,
client 2 at SS went from 31.2 to 30.6 ps, client 3 at SS stayed at 35.0 ps
and client 7 at FF went from 19.2 to 19.1 ps on run 21's final database.

The check prints 42 group and corner pairs, and has since it was written
(commit ``5bab2a1``); the records of runs 17 to 20, the README, the
design review, the integration notes and the pending row counted 40. Their
pass and fail counts are corrected to 42 with this record.

Views
=====

``make views NUM_CORES=4`` and ``make readback-bad-arc NUM_CORES=4`` ran in
the same clone after the sign-off (about 17 minutes together). The abstract
LEF and the late and early models at SS and FF, each written in a session
with only its own corner's libraries loaded, read back against the flat
routed block:

::

    readback SS: 811 ports, largest setup difference 0.76 ps (cli_cpl_data[64]), largest hold difference 0.67 ps (cli_cpl_data[64]), 0 failed, tolerance 5 ps
    readback FF: 811 ports, largest setup difference 0.73 ps (cli_cpl_data[64]), largest hold difference 0.70 ps (cli_cpl_data[64]), 0 failed, tolerance 5 ps

The read-back of a copy of the SS model with one setup arc changed failed,
as it must (``cpl_valid``, 301.21 ps, the only port that differs). These
views are not a release: release 1.0 stays the block and views of run 18.

At the record's commit
======================

The clone, moved on to ``9e3d669`` (this record, the README, the documents
and ``signoff/pending``; no flow input), ran ``make
build/daly_dmc/6_final.gds NUM_CORES=8 ROUTE_CORES=12``: every stage hash
was equal and no stage ran. ``make signoff`` was not run again at that
commit. No check of run 21's sign-off failed, so its verdict rested on no
pending row.

Not run
=======

``signoff run --release`` was not run on this build. The DRC deck ran on
its sample of 45 windows only. The Murphi models were not run again, since
no file they model changed. The hold buffers were not counted by group in
this run.
