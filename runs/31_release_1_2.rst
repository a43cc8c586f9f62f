============================================================
Run 31: the functional ECO built from an empty build folder
============================================================

Run 31 builds release 1.1's routed block and the functional ECO of
release 1.2 on it with one ``make signoff`` in a fresh clone with an empty
build folder::

    make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_CORES=10

The clone was made at ``b8c5c60``. While its make ran the release 1.1
stages, three commits were pulled into it, each before the first stage
that reads the files that it changed: ``4db1009`` (the repair rounds'
global route may leave overflow, ``flow/patch_eco.tcl``), ``162f6b9`` (the
``[frozen]`` table lists only what the kept items see,
``flow/patch_except.py`` and ``flow/patch.mk``) and ``0ef1b5d`` (that
table, committed). The make process itself was started at ``b8c5c60``;
``frozen-except``, which ``make signoff`` runs as a make of its own, read
the later ``flow/patch.mk``. So the run is one ``make signoff`` from an
empty build folder, but its clone did not stand at one commit
throughout, and a run from a clean checkout of one commit has not been
made.

Release 1.1's database
======================

The release 1.1 stages, from synthesis to the final database, took 126
minutes (06:47 to 08:53; the detailed route and the two ECO rounds were
held stopped 33 minutes in all while run 29's round 3 routed, since two
routes do not fit in memory together) and ended with setup
+13.76 ps and hold +3.19 ps (+3.20 ps at sign-off), as in runs 24, 25, 27
and 29.

The patch
=========

``build/patch/patch_netlist.rpt`` and the placement stage's log give the
same patch as run 29 (*Daly-DMC design review*, DR-18, and run 27's record
for why each cone is in it):

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - Registers with a changed next state
     - 99: ``valid_q`` and ``error_q`` of the 48 entries, ``rel_late_q``,
       ``rel_error_q`` and ``rel_hit_q``
   * - New registers, as scan flops on existing chains and clock leaves
     - 57: ``armed_q`` of each entry, ``arm_valid_q``, ``arm_key_q[7:0]``
   * - New gates
     - 1,946
   * - Start cells removed as dead
     - 656
   * - Nets changed by the patch and its placement repair
     - 3,677
   * - Start cells moved, resized by the placement repair
     - 0, 8

The route of the whole patched block and its extraction equal run 29's:
global route 0 overflow, the detailed route's markers by iteration
``21092 3541 2766 566 419 274 189 129 95 85 29 29 0``, and -68.17 ps of
setup and -11.87 ps of hold extracted.

Repair rounds
=============

The rounds ran with ``4db1009``, so their incremental global route no
longer reroutes nets around a leftover overflow, and it left 3 units of
overflow in round 1 and 1 in round 3 to the detailed route. The rounds
therefore took another course than run 29's, whose rounds 1 and 2 ran
before that change:

.. list-table::
   :header-rows: 1

   * - Round
     - Changes
     - Markers by iteration
     - Extracted: block setup / hold (ps)
   * - 1
     - 29 slew buffers in 26 nets, 3 setup buffers, 23 resized, 40 hold
       buffers, 3 nets of set-back start cells buffered (75 cells added,
       25 resized, 44 patch cells moved, 328 nets changed)
     - 1994 241 191 75 65 64 64 7 0
     - -33.28 / +2.96
   * - 2
     - 5 slew buffers, 4 setup buffers, 6 resized, 1 hold buffer (10 cells
       added, 77 nets changed)
     - 600 93 90 16 15 15 0
     - -15.22 / +3.04
   * - 3
     - 9 resized (2 of them for slew), no cell added (56 nets changed)
     - 589 103 94 17 13 13 0
     - +9.45 / +3.04

Every round reached 0 markers within its bound of 20 iterations, so the
marker clean-up of release 1.1's ECO (design review, AR-5) had nothing
left to do in any of them. Each round's repair met its 10 ps setup margin
on its estimate (+10.10, +11.41 and +10.97 ps) and lost 43.4, 26.6 and
1.5 ps of it once routed, on the ``valid_q`` cones of the tracker entries,
so all three rounds were needed; the third changed only cell sizes.

Final stage
===========

The final stage filled the block (4,654 new fill cells) and read +9.45 ps
of setup and +3.04 ps of hold. No cell of any stage's database, netlist or
GDS is SLVT (own check ``slvt``). ``make frozen-except`` wrote the same
``except`` list as the committed table (656 removed cells, 57 added
registers); only the table's comment line of counts differed (10,650
removed and 4,654 added fill cells against run 29's 10,648 and 4,645), so
``make signoff`` printed that the table differs from the committed one. The
committed table is now the one that this run wrote.

Sign-off
========

``SIGNOFF FAIL daly_dmc (not signed off): 28 passed; failed: electrical``
(``31_signoff_excerpt.txt``; figures in ``31_signoff.csv``, written by
``--record``). ``own_checks: 0 failed``: utilization, floorplan, port skew,
SLVT at every stage including the ECO's, the bad-input case of the patch
stage, scan shift through every chain on the patched netlist and the
four-state reset check.

``electrical`` failed on one net at SS: ``u_tracker/patch_51/Y``, a new
gate of the patch with four loads and 21.7 fF, reaches its loads at up to
335.4 ps of slew against the limit of 320 ps (5 pins, in both modes). Round
3 had mended two slew violations at its start by resizing and then routed;
no round looks at slew after its own route, so the last round's route can
leave a miss that no stage sees before sign-off. Every other check passed,
``frozen`` among them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (runs 24 and 25)
     - Run 31
   * - Setup at SS / TT / FF (ps)
     - +13.76 / +292.97 / +355.57
     - +9.45 / +170.39 / +261.16
   * - Hold at SS / TT / FF (ps)
     - +9.24 / +6.60 / +3.19
     - +9.53 / +6.58 / +3.04
   * - Scan shift setup at SS (ps)
     - +5,472.2
     - +5,312.0
   * - Output setup / output hold at SS (ps)
     - +186.51 / +94.40
     - +160.78 / +97.01
   * - IR drop, ``VDD`` / ``VSS``
     - 1.13% / 1.25%
     - 1.129% / 1.251%
   * - Power (mW, TT, ``test=workload``)
     - 28.33
     - 28.86
   * - Placed cells, cell area (um2), wire (um)
     - 63,482, 8,936.65, 417,434
     - 65,018, 9,109.29, 460,382
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``,
       ``nets_rerouted``
     - 
     - 2,192, 656, 25, 0, 48,622
   * - Port skew / clock skew / clock-pin slew (ps)
     - 35.0 / 89.4 / 49.4
     - 34.4 / 94.5 / 52.6
   * - DRC markers beyond the stock cells', router markers
     - 0, 0
     - 0, 0

The before column's setup and hold come from ``signoff run --only
slack,corners`` and its IR drop and power from ``--only power,ir`` on run
29's rebuild of release 1.1 in a clone of ``580f96f`` (equal to run 24's
recorded figures), side by side with ``scripts/slack_table.py``. Setup at
TT and FF fell by 94 to 123 ps, because the changed ``valid_q`` cones and
the new arm compare are now the deepest paths there; at SS the block's
worst path is on them too. ``cells_added`` counts the 57 registers, the
1,946 gates and the repair's buffers; ``nets_rerouted`` is every signal and
clock net, since the whole block was routed again. The wire grew by 10.3%
against release 1.1, above the 2% that ``record`` allows, so
``runs/signoff.csv`` (release 1.1) was not replaced.

Release run and views
=====================

Not run, since the sign-off failed: ``signoff run --release``, ``make
release-views`` and the layout picture of run 31's build. Release 1.2 is
not cut.

A fourth repair round was tried by hand on run 31's round 3 database, in
a folder of its own (section Round 4), and did not mend the net, so the
flow was not changed.

Round 4
=======

The rounds' script, with ``PATCH_ECO_ROUND`` 4 allowed (``7_5_eco`` to
``7_6_eco``, not committed), ran on run 31's round 3 database and its
extraction. Its start read the same five pins over the limit as sign-off
(335.44 ps at ``u_tracker/patch_864/B``). ``repair_design`` reported one
slew violation and inserted no buffer; ``repair_timing`` upsized one cell
for the +9.45 ps endpoint against its 10 ps margin. The route of the 12
changed nets reached 0 markers in five iterations
(``195 71 41 21 21 0``). Extracted, the net still reads 335.8 ps at
``patch_864/B``, and setup fell to +4.33 ps (hold +3.04 ps). Why
``repair_design`` left the net was not found before this record was
written; the next step is to read that net's repair (its driver's sizes and
the room beside it) and mend it in the last round or by a scripted ECO on
the final database.
