========================================================
Run 24: release-stage skew and a global-route margin
========================================================

Run 24 is the third attempt on the outline at 52% of the netlist, and the
build of release 1.1. It was built from commit ``7195bd6`` in a clone
(``make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_CORES=10``) whose stages
up to scan stitching were copied from run 23's clone, and those from run
22's clean clone of ``785521f`` (equal stage hashes), so ``make`` started at
the clock tree. The first ECO round was stopped with the session that
started it, and the same command in the same clone ran it again from the
detailed route. Before the sign-off step the clone was moved on to
``8d4a83c``, which empties ``signoff/pending`` and feeds no stage. Run 24
ended ``SIGNOFF PASS`` and ``own_checks: 0 failed``.

It answers run 23's one sign-off miss, setup on the completion unit's
release stage, with three changes, each from a measurement:

- **Release-stage registers clocked later** (``flow/cts.tcl``). Every
  setup miss of run 23's sign-off ended on ``u_cpl/ret_data_q``,
  ``u_cpl/drop_entry_q`` or ``u_cpl/parity_fault_q``, and the worst one's
  clock came at 279 ps at SS, 40 ps before that of the atomizer register
  that launched its worst path. The 24 registers of the release stage
  (those three and ``u_cpl/bin_q``) take their clock from a buffer of
  their own per leaf, fed from the tap of their clock domain that brings
  them 25 ps later at SS (14 ps at FF).
- **Global-route repair to a 20 ps setup margin**
  (``flow/global_route.tcl``). The extracted detailed route read 21.0,
  24.7 and 19.2 ps worse than the global route's estimate in runs 21, 22
  and 23, which left the ECO to recover 21 to 43 ps on routed nets; its
  rounds, which time the nets that they change from their placement, read
  28 and 38 ps worse once routed in run 23.
- **Router-marker clean-up in the ECO** (``flow/eco.tcl``). Run 23's first
  round ended with 69 markers that the router no longer reduced, all on
  nets of its new buffers and their neighbours. A round now removes the
  wires of every net that a leftover marker names and routes them again,
  while the count falls, at most three times.

Global route
============

The first two changes were judged at global route before any detailed
route. A probe with the margin alone, on run 23's clock tree (in a scratch
clone, not committed as a run), ended the global route at -5.45 ps (one
endpoint, ``u_cpl/bin_q``), with the other release-stage endpoints at
+4.0 to +20.3 ps: the repair could not reach its margin on them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 23
     - Run 24
   * - Clock tree: hold buffers; setup, hold WNS after repair
     - 1,980; +0.18, +4.57 ps
     - 2,020; +0.60, +4.57 ps
   * - Release-stage registers moved (8 leaf groups)
     - none
     - 24, each group within 5 ps of its target after the move (for
       example 187.8/316.9 ps at FF/SS to 206.0/342.2 ps)
   * - Global route: overflow, wire length, hold buffers
     - 0, 526,989 um, 440
     - 0, 526,619 um, 440
   * - Global route: setup WNS and TNS, hold WNS after repair
     - -11.70 ps (TNS -12.5 ps), +2.76 ps
     - +19.82 ps (TNS 0), +4.99 ps; worst endpoints now in ``u_stat``

With setup met by 19.8 ps and no overflow at the reserves of at least 0.25,
the detailed route started at 01:19.


Detailed route
==============

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 23
     - Run 24
   * - Detailed route: markers by iteration
     - 18,860, 2,332, 1,527, 38, 4, 4, 0
     - 19,021, 2,301, 1,502, 37, 1, 1, 0
   * - Detailed route: router time, peak memory, wire length
     - 44.1 min, 21.9 GB, 417,784 um
     - 42.9 min (machine shared with a CI run), 22.0 GB, 417,554 um
   * - Extracted setup WNS and TNS, hold WNS
     - -30.92 ps (TNS -59.1 ps), +0.28 ps
     - -24.36 ps (TNS -54.5 ps), +1.16 ps
   * - Worst extracted endpoints
     - ``u_cpl/parity_fault_q`` -30.9, ``u_cpl/ret_data_q[14]`` -12.4,
       ``[15]`` -10.3, ``u_tracker/lane_index_q[3]`` -5.5 ps
     - ``u_tracker/lane_index_q[3]`` -24.4, ``u_cpl/parity_fault_q``
       -10.4, ``u_cpl/ret_data_q[15]`` -10.0, ``[14]`` -9.7 ps

The later clock took the release stage from -30.9 to -10.4 ps after the
detailed route, but the route lost 44 ps against the global route's
estimate, against 19 to 25 ps in runs 21 to 23. The extracted route left
53 nets over the 320 ps slew limit (up to 380 ps, on ``u_tracker``, the
atomizers, ``u_arbiter`` and ``u_cpl``), and the worst endpoint,
``u_tracker/lane_index_q[3]``, lay behind one of them: an ``AO21x1`` whose
slew in run 22 was 395 ps at 25 fF.


ECO rounds
==========

.. list-table::
   :header-rows: 1

   * - Step
     - Run 23
     - Run 24
   * - Round 1: slew repair
     - 54 nets (71 buffers), 6 cells swapped to LVT
     - 53 nets (80 buffers, 6 cells resized)
   * - Round 1: setup before and after repair, on its estimate
     - to +12.11 ps
     - -10.40 ps on 5 endpoints (``u_cpl/parity_fault_q`` worst, the
       tracker's endpoint mended by the slew repair), then +13.15 ps
       (2 cells swapped, 1 buffer)
   * - Round 1: hold repair; cells added, nets changed
     - 17 hold buffers; 88 cells, 190 nets
     - 10 hold buffers on 9 endpoints (+1.16 to +3.20 ps); 91 cells, 171
       nets
   * - Round 1: router markers
     - 1,173, 87, DRT-1231, 1,275, 159, 107, then 69 to the router's end
     - 1,107, 41, then DRT-1231 on ``u_client[5].u_ctx/u_macro/rdata_out[0]``
       (the wires of the macro's 152 nets removed), 1,316, 83, 66, 40,
       then 39 to the router's end
   * - Round 1: marker clean-up
     - none (added for this run)
     - the wires of the 53 nets that the 39 markers name removed and
       routed again: the same 39 markers (25 shorts, 9 cut spacing, 5
       end-of-line and spacing; 28 of them name a net of the round's new
       cells), so the loop stopped after its first pass
   * - Round 1: extracted setup, TNS, hold
     - -16.16 ps, -37.6 ps, no figure kept
     - +13.76 ps, 0, +2.15 ps
   * - Round 2: changes
     - 10 cells, 35 nets
     - 1 slew buffer, no setup miss, 6 hold buffers on 5 endpoints; 7
       cells, 14 nets
   * - Round 2: markers; extracted setup, hold
     - 191, 2, 1, 0; -25.97 ps, no figure kept
     - 39 from round 1, then 33, 1, 1, 0; +13.76 ps, +3.19 ps
   * - Round times (wall clock)
     - 59 and 33 minutes
     - 78 and 32 minutes

In run 24 the first round's estimate and its extraction agreed within
0.6 ps (+13.15 against +13.76 ps), where run 23's differed by 28 ps: the
worst paths no longer ran through the nets that the round changed. The
clean-up loop did not serve its purpose here. Routing the same nets again
in the same session, with the same guides, gave the same markers, and it
was the second round's route, in a new session from the written database,
that removed them, as in run 23. The loop stays in the flow, since it
costs one pass of the router when it does not help; a clean-up that also
routes the named nets globally again is not written.


Sign-off
========

``make signoff`` ended ``SIGNOFF PASS daly_dmc: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record`` and ``own_checks: 0
failed``. Its summary lines and own checks are in ``signoff_excerpt.txt``
and its recorded figures, written by ``--record``, in ``signoff.csv``;
run 21's two files are now ``21_signoff_excerpt.txt`` and
``21_signoff.csv``. The figures below are from the run's ``report.json``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21 (outline of RTL freeze)
     - Run 24 (present outline)
   * - Die and core
     - 277.668 x 72.900 um (20,242.0 um²); 273.348 x 68.580 um
       (18,746.2 um²)
     - 267.786 x 70.200 um (18,798.6 um², limit 18,850); 263.466 x
       65.880 um (17,357.1 um²)
   * - Start and placed utilization
     - 48.14% (48.20% by the own check); 56.4%
     - 51.99% (52.06% by the own check); 60.8%
   * - Setup WNS at SS, TT, FF (``func``)
     - +13.09, +239.5, +313.9 ps
     - +13.76, +293.0, +355.6 ps
   * - Hold WNS at SS, TT, FF (both modes)
     - +9.02, +5.99, +2.35 ps
     - +9.24, +6.60, +3.20 ps
   * - Setup WNS in ``shift`` at SS
     - +5,403 ps
     - +5,472 ps
   * - Mean ``clk`` insertion at SS; clock skew; port skew (sign-off's
       measure, at SS)
     - 303.4 ps; 81.5 ps; 49.0 ps (bar 62.5 ps)
     - 294.1 ps; 89.4 ps; 35.0 ps
   * - Clock-pin slew at TT
     - 50.4 ps
     - 49.4 ps (bar 60 ps)
   * - Static drop, ``VDD`` and ``VSS``
     - 1.80% and 1.48% (26 supply points a rail)
     - 1.13% (7.9 mV) and 1.25% (8.8 mV), bar 2.5% (24 supply points a
       rail, centred on the core)
   * - Steady workload power; leakage
     - 28.3 mW; 1.34 mW
     - 28.3 mW (19.7 mW in the macros); 1.34 mW
   * - Placed cells, cell area, wire length
     - 63,627, 8,957 um², 425,201 um
     - 63,482, 8,937 um², 417,434 um (M2 101,500, M3 123,183, M4
       116,217, M5 23,228, M6 52,757, M7 550)
   * - DRC markers outside the rules that stock blocks break
     - 0 (21,202 inside them), 45 of 224 windows
     - 0 (24,385 inside them), 44 of 216 windows
   * - Bench, coverage, mutants, gate-level simulation
     - 16 of 16, 100% and 99.6%, 29 of 30 and 19 of 20, 24 of 24
     - the same

The worst setup endpoint at SS is the release stage's
``u_cpl/parity_fault_q``; the setup figure equals the flow's own
extraction of the second ECO round (+13.76 ps).

``scripts/cell_classes.tcl`` on the final databases:

.. list-table::
   :header-rows: 1

   * - Class
     - Run 21
     - Run 24
   * - Standard cells without fill, and their area (taps included)
     - 66,796, 9,049.6 um²
     - 66,581, 9,027.0 um²
   * - Taps, ties, flops, clock gates, logic
     - 3,169, 417, 8,573, 167, 47,346
     - 3,099, 417, 8,573, 167, 47,353
   * - Repair buffers, port buffers, clock tree
     - 2,961, 790, 806
     - 2,910 (7 of them clones), 790, 796
   * - Hold buffers: client port inputs, scan inputs, other, mixed
     - 2,560: 1,642, 620, 265, 33
     - 2,476: 1,687, 659, 115, 15

Own checks
==========

``scripts/own_checks.sh`` ran after the sign-off and ended ``own_checks: 0
failed``: ``utilization`` passes at 52.06%, ``floorplan`` on the final
database (placed 60.8%, the core equal to the netlist outline),
``port-skew`` on every pair (largest client input spreads 29.2 ps at SS
against 51.8 ps and 19.8 ps at FF against 27.2 ps, both client 5),
``slvt`` on every stage, the routed netlists and the GDS, ``scan-sim`` (8
chains, 2,488 shift cycles) and ``xcheck``.

Release
=======

Release 1.1 was cut from this build in the same clone at ``8d4a83c``, after
``make signoff``. Their summary lines are in ``24_release_excerpt.txt``.

- ``signoff run signoff/daly_dmc.toml -D build=build/daly_dmc -j 8
  --release``, in an output folder of its own, applied the release bars,
  under which an open item fails and the recorded figures are compared with
  ``signoff.csv`` (the clone's, written by the sign-off's ``--record``). It
  took 36 minutes and ended ``SIGNOFF PASS daly_dmc: 29 passed; not
  applicable: frozen, antenna, rebuilt, levels, faults``, with ``record``
  passing 25 of 25 items.
- ``make views NUM_CORES=2`` wrote the GDS, the abstract, the late and
  early models at SS and FF (each corner in a session of its own), the
  netlists, the SPEF and the resolved constraints in 8.0 minutes. Its
  read-back passed all 811 ports at both corners: largest setup difference
  0.95 ps at SS and 0.93 ps at FF, hold 0.82 and 0.78 ps, all at
  ``cli_cpl_data[58]``, against 5 ps. The model headers give 31.9 ps (SS)
  and 16.1 ps (FF) as the output hold that the late library alone would
  overstate.
- ``make readback-bad-arc NUM_CORES=2`` failed the read-back on the model
  with ``cpl_valid``'s setup value raised (250.3 ps apart, one port failed,
  ``READBACK FAIL``), as it must, and so passed.

The same clone, moved on to the release commit ``580f96f`` (records and
documents only), ran ``make signoff NUM_CORES=8 ROUTE_CORES=12
SIGNOFF_CORES=10`` once more. No stage ran again. The sign-off took 40
minutes, on a machine shared with a CI run, and ended ``SIGNOFF PASS
daly_dmc: 28 passed`` with the same figures, so ``signoff.csv`` did not
change, and the own checks ended ``own_checks: 0 failed``.

Stage times
===========

Wall clock on 15 cores, with probes and the views sharing the machine at
times:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run
     - Time (min)
   * - Kit and synthesis; floorplan; grid; global placement; placement;
       scan stitching
     - run 22
     - 3.2; 0.3; 1.2; 1.2; 1.2; 0.9
   * - Clock tree; global route
     - run 24
     - 8.4; 6.2
   * - Detailed route and its extraction
     - run 24
     - 51 (42.9 of router time, 22.0 GB)
   * - ECO rounds 1 and 2
     - run 24
     - 78 and 32 (router up to 24.8 GB)
   * - Final database and its extraction; GDS and its SLVT count
     - run 24
     - 4.8; under 1
   * - Sign-off (10 jobs); own checks
     - run 24
     - 32; about 5
   * - ``make views NUM_CORES=2``, with both read-backs
     - run 24
     - 8.0

Not run
=======

The DRC deck ran on sign-off's sample of windows only. The route cut was
not counted again on run 24's global route, whose placement is run 23's
(``23_outline_52_tree.rst`` has it). The picture ``routed.png`` is this
run's GDS, drawn by ``flow/routed_image.py`` (the recipe of ``make
picture-routed``) from the clone's build.
