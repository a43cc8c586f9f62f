==================================================
Run 29: third attempt at the functional ECO
==================================================

Run 29 is the third attempt to apply release 1.2's completion rule to
release 1.1's routed block. It ran as ``make signoff NUM_CORES=8
ROUTE_CORES=12 SIGNOFF_CORES=10`` in a clean clone with an empty build
folder on a new machine. Release 1.1's database was built first, from
commit ``197d1e9``, and its final stage read setup +13.76 ps and hold
+3.20 ps, as in runs 24, 25 and 27. The patch's synthesis, plan, placement
and route ran at the same commit. The repair rounds were changed three times
while the run stood (section Repair rounds), and the clone was moved on
to each new commit, so that only the rounds and the stages after them ran
again. No version of the rounds has reached the final stage, so the block
has no GDS and no sign-off.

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
the second version mended. Round 2 of the fourth version had started its
repair when this record was written and was not waited for, so its result
is not known.

What was not run
================

No version reached the final stage, so there is no fill, GDS, ``[frozen]``
table, sign-off, own check, IR drop or power figure of the patched block,
and no layout picture with the patch marked. The figures above come from
the stages' own reports (``build/patch/7_timing.txt`` and the
``*_passes.txt`` files), at SS for setup and FF for hold with the flow's
extraction, not from sign-off. The next step is round 2 of the fourth
version from its round 1 database, then the final stage and ``make
signoff``.
