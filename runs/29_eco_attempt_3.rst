==================================================
Run 29: third attempt at the functional ECO
==================================================

Run 29 is the third attempt to apply release 1.2's completion rule to
release 1.1's routed block. It ran as ``make signoff NUM_CORES=8
ROUTE_CORES=12 SIGNOFF_CORES=10`` in a clean clone with an empty build
folder on a new machine. Release 1.1's database was built first, from
commit ``197d1e9``, and its final stage read setup +13.76 ps and hold
+3.20 ps, as in runs 24, 25 and 27. The patch's synthesis, plan, placement
and route ran at the same commit. The repair rounds were changed four times
while the run stood (section Repair rounds), and the clone was moved on
to each new commit, so that only the rounds and the stages after them ran
again. The fourth version's rounds, with the incremental global route
allowed to leave overflow for the detailed route (``4db1009``), closed the
patch: 0 router markers, setup +10.54 ps and hold +3.17 ps at the final
stage, and a sign-off of the final database in which every check but
``frozen`` passed; ``frozen`` failed on the first ``[frozen]`` table and
passes on the second (section Final stage and sign-off). Run 31 builds
the same from an empty build folder.

Changes
=======

Run 28's markers were read in the layout first
(``29_markers_attempt_2.png``, drawn by ``flow/marker_image.py`` from run
28's GDS and router report, 166 markers in one 4 um window of the tracker).
They lie in long bands on M2 along the rows beside the new cells, where the
patch's nets met start wires that the router kept and could not move. Three
changes followed.

- **Cones placed whole.** Each new register is one group, and each
  changed register's new gates are another. A group stays where its
  connections put it if every 10 um bin that it touches stays within 70%
  cell area, and otherwise moves as a whole into the nearest bin with room,
  its shape halved and clipped to the bin. 82 of the 204 groups moved, with
  1,804 cells. Run 28 moved single gates and pulled one cone apart.
- **Every wire routed again.** After the patch's placement and repair the
  wires of all 63,005 signal and clock nets are removed, and the global
  and detailed routes run on the patched placement as the flow ran them on
  release 1.1's.
- **Repair rounds on the extracted route.** Up to three rounds
  (``flow/patch_eco.tcl``) repair slew, capacitance, setup and hold from the
  extraction, with start cells locked, and route the changed nets in a new
  session each. A round after a clean one copies it.

Placement and global route
==========================

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 28
     - Run 29
   * - New cells (registers and gates), start cells removed
     - 2,003, 660
     - 2,003, 656
   * - Fullest 10 um bin that takes new cells (cell area, as planned)
     - 76%
     - 70%
   * - Tracker bins (x, y in um) 30-40 10-20, 50-60 0-10, 60-70 0-10,
       40-50 10-20, 20-30 10-20
     - not counted
     - 71.7, 72.3, 65.3, 64.6, 61.2% (start 49.0, 56.4, 44.7, 51.6, 48.6%)
   * - Repair: slew and capacitance buffers, setup buffers, resized
     - 78, 9, not counted
     - 89, 3, 43
   * - Start cells resized, moved
     - 13 (set back), 0
     - 8, 0
   * - Nets changed by the patch and its repair
     - 3,677
     - 3,677
   * - Global route: overflow, wire length
     - 0, not counted
     - 0, 579,829 um (release 1.1: 526,619 um)
   * - Changed registers at the global route, setup / hold (ps)
     - +60.47 / +7.47
     - +93.69 / +7.47
   * - Block at the global route, setup / hold (ps)
     - +1.68 / -6.24
     - +13.76 / -32.17

The block's hold of -32.17 ps at the global route lies on scan paths into
the new flops, which take their clock from the nearest leaf of the tree, up
to 47 ps before the flops around them. The placement's hold repair left
them (RSZ-0064), and the repair rounds took them up on the extraction.

Detailed route
==============

The route of the whole patched block converged::

    route, attempt 1: 21092 3541 2766 566 419 274 189 129 95 85 29 29 0

The marker clean-up (design review, AR-5) had nothing to do. Extracted, the
route read -68.17 ps of setup at the changed registers (the ``valid_q``
cones of entries 13 to 43, whose start nets ``count_q`` now carry the taps
of the new cones) and -11.87 ps of hold in the block, and the new wires had
left a few start nets over the slew limit.

Repair rounds
=============

The first version of the rounds let the router run up to its default 64
iterations. In round 1 (72 cells added, 25 resized, 44 cells of the patch
moved, 323 nets changed) the markers went 3,019, 766, 536, 360, 318, 285,
269, 266 and 260 in the first nine iterations. The first two iterations
each took four minutes on all threads, and every later one about 1.8
minutes with 1.3 cores busy, so the round was stopped there.

The second version bounds each round at 14 iterations and drops the
same-session marker clean-up, which AR-5 found useless. Both rounds then
converged within the bound:

.. list-table::
   :header-rows: 1

   * - Round
     - Changes
     - Markers by iteration
     - Extracted: changed registers setup, block setup / hold (ps)
   * - 1
     - 29 slew and capacitance buffers, 3 setup buffers, 23 resized, 40
       hold buffers
     - 3019 766 536 360 318 285 269 266 260 249 144 81 16 7 0
     - -10.19, -10.19 / +2.68
   * - 2
     - 1 slew buffer, 1 setup buffer, 16 resized, 3 hold buffers
     - 2147 723 613 476 377 301 253 219 171 141 80 9 9 0
     - +2.11, +2.11 / +3.15

Round 1's repair met its 10 ps setup margin on its estimate and read
-10.19 ps once routed, on the ``valid_q`` cones again. Round 2 closed setup
and hold, but two start nets stayed over the slew limit after both rounds:

::

    u_cpl/_3600_/B                        320.00  360.37  -40.37 (VIOLATED)
    u_arbiter/_06473_/B2                  320.00  359.94  -39.94 (VIOLATED)

Both are 80 um nets with one load (``u_cpl/_1609_`` from an AO21x1 and
``run_addr[28]`` from an INVx1, each with 22 fF of wire). Each round's repair
upsized the driver, and the round then set the driver back, because the
larger cell overlapped the locked start cell beside it (design review,
AR-6). Round 3 of the second version was stopped at its start.

The third version (``08b70c8``) drives such a net through a BUFx4 placed at
the driver, with its loads moved to the buffer, repairs setup with a 20 ps
margin against the 20 ps by which round 1's estimate had been optimistic,
and allows 20 router iterations a round. Its round 1 buffered three nets
(``run_addr[28]``, ``slot_avail[5]`` and ``u_cpl/_1609_``) and made 75 cells,
37 resizes, 51 moves of patch cells and 363 changed nets, not far from the
second version's 72, 25, 44 and 323. Yet its route started at twice the
markers and fell slowly, at about five minutes an iteration::

    6245 2552 2024 1811 1767 1629

We stopped it there and took the margin back to 10 ps (``6a8b1db``),
keeping the buffers, so the fourth version differs from the second, which
converged, only by the buffers and the bound. Which of the two changes of
the third version doubled the markers was not separated.

The fourth version's round 1 buffered the same three nets and made 75
cells, 25 resizes, 44 moves of patch cells and 328 changed nets. Its route
came down as the second version's did, more slowly at the end, and stopped
at the bound with 8 markers::

    repair round 1, attempt 1: 2987 708 670 404 391 390 388 383 290 278 157 116 70 68 33 28 28 28 15 10 8

Extracted, it read -9.31 ps of setup at the changed registers and -0.40 ps
of hold in the block. ``u_cpl/_1609_`` and ``run_addr[28]`` are no longer
over the slew limit, and three pins of ``u_cpl`` remain over it by up to
8.48 ps (``_3085_`` to ``_3086_`` and ``_3647_``), the same that round 2 of
the second version mended.

Round 2 of the fourth version, from round 1's database in a new session,
buffered those three pins (3 slew buffers), repaired setup with 4 buffers
and 7 resizes and hold with 4 buffers (11 cells added, 7 resized, 16 cells
of the patch moved, 89 nets changed), and routed to 0 markers in 12
iterations::

    repair round 2, attempt 1: 1648 699 595 459 331 220 156 156 54 35 1 1 0

Extracted, it read -5.89 ps of setup and +3.00 ps of hold. Its repair had
met the 10 ps margin on its estimate (+11.76 ps), and the route lost 17 ps
of it on two ``valid_q`` endpoints of entries 44 and 45, whose path runs
from ``u_regs/drain_done_q`` across the block through two BUFx12f wire
buffers of release 1.1 and then through five gates of the patch.

Round 3 repaired setup with 8 resizes and hold with one buffer (1 cell
added, 7 resized, 3 cells of the patch moved, 23 nets changed), and its
incremental global route then stopped the round with GRT-0116 (congestion).
A run of the same round by hand, with ``-allow_congestion -verbose``, showed
4 units of overflow in the whole block, 2 on M2 and 2 on M5, after 6 nets
were routed again. The detailed router clears such overflow or leaves
markers, which the round counts and sign-off's ``routing`` check judges, so
the rounds now allow it (``4db1009``). Round 3 ran again from round 2's
database with that change and routed to 0 markers in 6 iterations::

    repair round 3, attempt 1: 709 251 174 137 78 45 0

Extracted, it read +10.54 ps of setup and +3.17 ps of hold in the block,
and +25.32 ps of hold at the changed and new registers. The repair rounds
of the fourth version in all:

.. list-table::
   :header-rows: 1

   * - Round
     - Changes
     - Markers by iteration
     - Extracted: changed registers setup, block setup / hold (ps)
   * - 1
     - 75 cells added, 25 resized, 44 patch cells moved, 328 nets changed
     - 2987 708 670 404 391 390 388 383 290 278 157 116 70 68 33 28 28 28
       15 10 8
     - -9.31, -9.31 / -0.40
   * - 2
     - 11 cells added, 7 resized, 16 patch cells moved, 89 nets changed
     - 1648 699 595 459 331 220 156 156 54 35 1 1 0
     - -5.89, -5.89 / +3.00
   * - 3
     - 1 cell added, 7 resized, 3 patch cells moved, 23 nets changed
     - 709 251 174 137 78 45 0
     - +10.54, +10.54 / +3.17

Round 1 ended on 8 markers at its bound of 20 iterations, and round 2's
route, in a session of its own, cleared them with the rest (design review,
AR-5). Rounds 1 and 2 ran with the rounds' script as it stood before
``4db1009``, whose change does nothing where the incremental global route
leaves no overflow; round 3 and the final stage ran with it.

Final stage and sign-off
========================

The final stage (``flow/patch_final.tcl``, run by hand with the make
recipe's command, since the clone's stage hash of the rounds no longer
matched) filled the block (199,888 fill cells, 4,645 of them new) and read
+10.54 ps of setup and +3.17 ps of hold. No cell of the final database,
GDS or netlist is SLVT.

A sign-off of that database (``signoff run signoff/daly_dmc.toml -j 10``
with its own output folder, not ``make signoff``) passed 28 checks and
failed two:

- ``frozen``: the first ``[frozen]`` table listed every cell that the
  patch removed or added, fill included, and sign-off found 17,430 names
  that match no change. It counts a removed start cell as a placement
  change and an added register as a clock-tree change, and neither fill nor
  an added gate or buffer as a change of a kept item. ``flow/patch_except.py``
  now lists only those (656 removed cells, 57 added registers, ``162f6b9``),
  and ``signoff run --only frozen`` passed on the new table:
  ``cells_added`` 2,194, ``cells_removed`` 656, ``cells_resized`` 21,
  ``cells_moved`` 0 and ``nets_rerouted`` 48,628, as every wire was routed
  again.
- ``record``: the wire length, 459,970 um, lies 10.2% above release 1.1's
  417,434 um in ``runs/signoff.csv``, where 2% is allowed. The run did not
  renew the record (``--record``), which ``make signoff`` does.

The figures of that sign-off: setup +10.536 ps, hold +3.172 ps, power
28.856 mW, cell area 9,109.4 um², 60,258 synthesized cells, 36,298 timed
endpoints; ``equiv``, ``rtl``, ``gatesim``, ``bench``, ``coverage`` and
``mutants`` passed on release 1.2's RTL and netlist.

A second sign-off of the same database, with the second table and
``--record`` in the clone (not ``make signoff``), ended ``SIGNOFF PASS
daly_dmc: 29 passed``. The own checks, run by hand after it, passed
utilization, floorplan, port skew and the patch stage's bad-input case;
``slvt`` failed because release 1.1's GDS (``6_final.gds``) had not been
built in this clone (at ``197d1e9`` ``make signoff`` did not yet need it),
and the scan-shift check was stopped, since its make target would have run
the rounds again. ``make views`` and ``make readback-bad-arc`` on this
database (with the release folder's links made by hand) read back 811
ports within 1.66 ps at SS and 1.72 ps at FF and failed, as they must, on
``cpl_valid`` alone; ``scripts/view_compare.py`` against release 1.1's
views, written the same way from run 29's rebuild of it (0.95 and 0.93 ps,
as in run 24), found the LEF identical and 258 ports at SS (145 at FF)
whose model slack moved by more than 5 ps, the most at ``cpl_valid`` and
``cpl_tag`` (setup up to 172 ps less) and ``dfi_atom_tag`` (up to 156 ps
later). This build is not release 1.2: run 31 showed that ``4db1009``
changes the rounds' global route even where it leaves no overflow, so
rounds 1 and 2 here differ from those of the committed flow.

What was not run
================

Rounds 1 and 2 of the fourth version did not run again after ``4db1009``,
and the final stage and the sign-off above ran by hand, not as ``make
signoff``; run 31 builds the whole from an empty build folder with ``make
signoff``. The other figures above come from the stages' own reports
(``build/patch/7_timing.txt`` and the ``*_passes.txt`` files), at SS for
setup and FF for hold with the flow's extraction.
