===================================================
Run 23: the outline at 52%, with the gate-move fix
===================================================

Run 23 is ``make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_CORES=10`` in a
clean clone of commit ``c50f129``, the second attempt on the outline at 52%
of the netlist. ``c50f129`` changes the clock tree only (a gate whose
registers of a client input group all lie outside the band moves as a
whole). The stages up to scan stitching were not run again: their files and
stage hashes were copied from run 22's clone, whose inputs to those stages
are the same files (equal content hashes), and ``make`` started at the
clock tree. Run 23 reached the GDS and a full sign-off, which failed
``slack`` on the completion unit's context read path.

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 21 (outline of RTL freeze)
     - Run 23 (present outline)
   * - Clock tree: hold buffers; setup, hold WNS after repair
     - 2,420; +1.34, +5.01 ps
     - 1,980; +0.18, +4.57 ps
   * - Global route: overflow, wire length, hold buffers
     - 0, 538,710 um, 132
     - 0, 526,989 um, 440
   * - Global route: setup WNS and TNS, hold WNS after repair
     - -0.19 ps, +5.01 ps
     - -11.70 ps (TNS -12.5 ps), +2.76 ps
   * - Detailed route: markers by iteration
     - 18,723, 2,306, 1,363, 33, 2, 2, 0
     - 18,860, 2,332, 1,527, 38, 4, 4, 0
   * - Detailed route: router time, peak memory, wire length
     - 72.4 min, 22.6 GB
     - 44.1 min, 21.9 GB, 417,784 um
   * - Extracted setup WNS and TNS, hold WNS
     - -21.20 ps, +0.52 ps
     - -30.92 ps (TNS -59.1 ps), +0.28 ps
   * - ECO round 1: slew repair; cells added, nets changed
     - 52 nets; 84 cells, 169 nets
     - 54 nets (71 buffers), 6 cells swapped to LVT, 17 hold buffers;
       88 cells, 190 nets
   * - ECO round 1: setup WNS on its estimate, then extracted
     - +14.91, then +13.09 ps
     - +12.11, then -16.16 ps (TNS -37.6 ps)
   * - ECO round 1: markers
     - 1,111, 51, 28, 0
     - 1,173, 87, then DRT-1231 on the SE pin of
       ``u_tracker/u_bound[28].bound_q[9]`` (five nets' wires removed),
       1,275, 159, 107, then 69 for about 40 iterations to the router's end
   * - ECO round 2: changes
     - 5 cells, 8 nets
     - 6 buffers on 5 nets, 5 cells resized, 4 hold buffers; 10 cells,
       35 nets
   * - ECO round 2: setup WNS on its estimate, then extracted; markers
     - +3.08 (hold), then +13.09 ps; 54, 1, 0
     - +12.05, then -25.97 ps (TNS -128.4 ps); 191, 2, 1, 0
   * - Stage times (wall clock, machine shared with run 22's detailed
       route and then with probes)
     - clock tree 15, global route 11, detailed route 85, ECO rounds 48
       and 44 minutes
     - clock tree about 16 (to 21:49), global route 9, detailed route 50
       (started 22:08), ECO rounds 59 and 33, final stage 3, GDS 4 minutes
       (00:36)

Client 5's skid gate moved as a whole: its 64 registers came from 192.0 ps
at FF to 167.0 ps against the band centre of 169.2 ps, after the second
round of the balancer. ``scripts/port_skew.tcl`` on the global-route
database passed every pair; client 5's inputs spread 20.2 ps at FF (31.1 ps
in run 22).

Setup
=====

Every failing endpoint lies in the completion unit's release stage, which
captures the context read: ``u_cpl/ret_data_q``, ``u_cpl/drop_entry_q``
and ``u_cpl/parity_fault_q``. At sign-off the worst is
``u_cpl/ret_data_q[11]`` at -26.0 ps at SS, from
``u_client[2].u_atomizer/error_q``: about 600 ps of its path is a chain of
ten buffers that carries one select to the release mux, and one segment,
from a buffer that the first ECO round added (``wire6487``, 31 loads,
45.5 fF) to the next, takes 155 ps once routed. The capture register's
clock arrives at 279 ps, 40 ps before the launching register's.

Each ECO round reached its 10 ps margin on its own estimate, in which the
nets that it changes are timed from their placement, and read 28 and 38 ps
worse once those nets were routed and extracted (2 ps in run 21). The
rounds therefore do not converge on this placement, which is 61% full
against 56% on the old outline. The first round also ended with 69 router
markers on nets of its new buffers, which the router no longer reduced; the
second round's route removed them.

Sign-off
========

The sign-off run ended ``SIGNOFF FAIL daly_dmc (not signed off): 27 passed;
failed: slack``, with frozen, antenna, rebuilt, levels, faults and record
not applicable. ``slack`` failed on setup at SS alone: -26.0 ps from
``u_cpl/err_last_q[0]`` to ``u_cpl/ret_data_q[11]``, 12 of 17,855 endpoints,
128.4 ps in all. Its summary lines and the own checks are in
``23_signoff_excerpt.txt`` and its figures, written by ``--record`` in the
clone, in ``23_signoff.csv``; ``signoff.csv`` stays run 21's, the last
build that passed. The figures below are from the run's ``report.json``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21 (outline of RTL freeze)
     - Run 23 (present outline)
   * - Die and core
     - 277.668 x 72.900 um (20,242.0 um²); 273.348 x 68.580 um
       (18,746.2 um²)
     - 267.786 x 70.200 um (18,798.6 um², limit 18,850); 263.466 x
       65.880 um (17,357.1 um²)
   * - Start and placed utilization
     - 48.14% (48.20% by the own check); 56.4%
     - 51.99% (52.06% by the own check); 60.7%
   * - Setup WNS at SS, TT, FF (``func``)
     - +13.09, +239.5, +313.9 ps
     - -25.97, +270.5, +355.1 ps
   * - Hold WNS at SS, TT, FF (both modes)
     - +9.02, +5.99, +2.35 ps
     - +3.65, +2.97, +3.09 ps
   * - Setup WNS in ``shift`` at SS
     - +5,403 ps
     - +5,470 ps
   * - Mean ``clk`` insertion at SS; clock skew; port skew (sign-off's
       measure, at SS)
     - 303.4 ps; 81.5 ps; 49.0 ps (bar 62.5 ps)
     - 296.0 ps; 83.8 ps; 30.2 ps
   * - Clock-pin slew at TT
     - 50.4 ps
     - 53.2 ps (bar 60 ps), at ``u_client[3].u_port/entry0_q[3]``
   * - Static drop, ``VDD`` and ``VSS``
     - 1.80% and 1.48% (26 supply points a rail)
     - 1.13% (7.9 mV) and 1.27% (8.9 mV), bar 2.5% (24 supply points a
       rail, centred on the core)
   * - Steady workload power; leakage
     - 28.3 mW; 1.34 mW
     - 28.3 mW (19.7 mW in the macros); 1.34 mW
   * - Placed cells, cell area, wire length
     - 63,627, 8,957 um², 425,201 um
     - 63,437, 8,931 um², 417,648 um (M2 101,510, M3 123,205, M4 116,044,
       M5 23,564, M6 52,625, M7 700)
   * - DRC markers outside the rules that stock blocks break
     - 0 (21,202 inside them), 45 of 224 windows
     - 0 (24,379 inside them), 44 of 216 windows
   * - Bench, coverage, mutants, gate-level simulation
     - 16 of 16, 100% and 99.6%, 29 of 30 and 19 of 20, 24 of 24
     - the same

``scripts/cell_classes.tcl`` on the final databases:

.. list-table::
   :header-rows: 1

   * - Class
     - Run 21
     - Run 23
   * - Standard cells without fill, and their area (taps included)
     - 66,796, 9,049.6 um²
     - 66,536, 9,021.6 um²
   * - Taps, ties, flops, clock gates, logic
     - 3,169, 417, 8,573, 167, 47,346
     - 3,099, 417, 8,573, 167, 47,353
   * - Repair buffers, port buffers, clock tree
     - 2,961, 790, 806
     - 2,903, 790, 788
   * - Hold buffers: client port inputs, scan inputs, other, mixed
     - 2,560: 1,642, 620, 265, 33
     - 2,441: 1,692, 617, 116, 16

Own checks
==========

``scripts/own_checks.sh`` ran after the sign-off and ended ``own_checks: 0
failed``: ``utilization`` passes at 52.06%, ``floorplan`` on the final
database, ``port-skew`` on every pair (largest client input spreads 27.0 ps
at SS and 19.0 ps at FF, both client 5), ``slvt`` on every stage, the
routed netlist and the GDS, ``scan-sim`` and ``xcheck``.

Not run
=======

``signoff run --release`` and the views were not run on this build, which
is not signed off. The DRC deck ran on sign-off's sample of windows only.
The layout picture of this build is ``23_routed.png``.
