=====================================
Sparser M5 and M6 mesh over the cells
=====================================

Where the markers are
=====================

The detailed-route stage of run 13 left 32,071 markers after two
iterations. We sorted the 28,000 entries of its marker report by type,
layer and place:

.. list-table::
   :header-rows: 1

   * - Type
     - Markers
   * - End-of-line keep-out (M4 3,911, M2 3,173, M3 1,702)
     - 10,000
   * - Shorts (M2 3,346, M4 2,403, M3 1,085)
     - 7,586
   * - Metal spacing
     - 4,327
   * - End-of-line spacing
     - 3,190
   * - Cut spacing (V3 1,020, V4 840)
     - 2,080
   * - Other
     - 817

Nine in ten lie between x = 20 and 100 um and y = 10 and 40 um, where the
tracker sits, and east of x = 100 um no 10 um column holds more than 200.
About 10% touch a supply shape or lie at a via stack of the grid, mostly M3
spacing and M4 shorts beside the M2-to-M5 stacks under each M5 strap.

Sparser mesh
============

The M5 and M6 straps over the cells stood at a 5.4 um pitch, as in the
platform's own grid. In this strip that costs horizontal tracks twice: each
M6 pair takes about 13 M6 tracks, 156 of the 1,072 across the strip, and the
via stack at every crossing of an M5 strap with a followpin breaks the M4
tracks next to the rail. We built each variant below on the same placed and
clock-tree databases of run 13 (the grid removed and rebuilt), and judged
it by global route with the stage's layer settings and by the IR analysis of
run 13 at the new macro power (1.5 mW per context macro, 5.4 mW per
histogram macro as an upper bound, 9 mW of cells spread by area).

.. list-table::
   :header-rows: 1

   * - M5 / M6 pitch (um)
     - Worst IR, VDD / VSS
     - M6 tracks
     - Overflow after the first pass
     - Extra iterations
     - Wirelength (um)
   * - 5.4 / 5.4 (run 13)
     - 0.69% / 0.78%
     - 489,022
     - 6,788
     - 11
     - 787,148
   * - 10.8 / 5.4
     - 0.70% / 0.78%
     - 489,022
     - 5,988
     - 4
     - 779,570
   * - 5.4 / 10.8
     - 1.10% / 1.22%
     - 519,389
     - 5,343
     - 8
     - 781,226
   * - 10.8 / 10.8
     - 1.11% / 1.23%
     - 519,389
     - 4,617
     - 3
     - 774,083
   * - 11.88 / 12.0
     - 1.11% / 1.12%
     - 524,420
     - 4,196
     - 5
     - 777,413
   * - 5.4 / 21.6
     - 2.17% / 2.22%
     - 534,574
     - 4,713
     - 5
     - 777,461
   * - 10.8 / 10.8, M7 pairs over the histogram macros (kept)
     - 0.74% / 0.78%
     - 519,389
     - 4,617
     - 3
     - 774,083

These ran on an early clock-tree database of run 13. On its final one the
kept grid cut the overflow after the first pass from 5,828 to 3,844 (M2 2,937
to 2,079, M4 1,740 to 1,080, M6 979 to 644) and the wirelength from 784,766
to 772,695 um. The worst drop is at the write histogram macro, whose M7
pairs win back what the sparser M6 costs there. A 10.8 um pitch keeps M6,
M7 and M8 on one 5.4 um lattice, which 11.88 and 12.0 um would break, and
M6 at 21.6 um frees no more tracks and doubles the drop.

The flow now uses the kept grid (commit after run 13). It has not been
through detailed routing yet, so whether it lowers the markers, of which at
most about a tenth lie near the grid, is still to be measured.

Not run: DRC, LVS and sign-off's own grid and IR checks on the new grid.
The IR figures rest on placement, with cell power spread by area.
