==============================================
Run 22: the outline at 52% of the netlist
==============================================

Run 22 is ``make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_CORES=10`` in a
clean clone of commit ``785521f``, which sizes the core from the synthesized
netlist at 52% (*Daly-DMC specification*, section Present outline) instead
of keeping the outline of RTL freeze. It ran through the detailed route and
was stopped at the start of its ECO, because its clock tree had left the
inputs of client 5 outside the project's port-skew bound, which the next
run's tree fixes (run 23). Run 21 is the before column of every table.

Outline
=======

The floorplan stage printed its derivation::

    floorplan: outline netlist: cells 7505.0 um2, macros 1519.4 um2, together 9024.4 um2, at 52% a core of 17354.5 um2
    floorplan: height sqrt(17354.5 / 4) = 65.87 um -> 122 row pairs = 65.880 um; width 17354.5 / 65.880 = 263.426 um -> 4879 sites = 263.466 um (4.00:1)
    floorplan: core 263.466 x 65.880 um (17357.1 um2), 51.99%; die 267.786 x 70.200 um (18798.6 um2)

The own check ``utilization`` reads 52.06% on the floorplan database
(60,010 cells, 7,517.2 um², with the tap cells and without the 68 buffers
behind tie cells), and the floorplan check passes 28 of 28 items on the
global placement (``pin_sides`` 813 of 813 ports on their edge and slice,
the east band 8.0 um). On a copy whose core is 5.4 um narrower
(``tests/cases/shrink_outline.tcl``) the check fails ``outline``,
``histogram_macros`` and ``pin_sides``; run 21's database, which carries no
outline name, fails ``outline``.

The M9 straps follow the core: 48 pairs, the first ``VSS`` at x = 7.56 um
and the last ``VDD`` at x = 263.76 um. The supply points of the sign-off
configuration sit on every fourth pair from the second one (``VDD`` at
15.36 + 21.6 *k* um, ``VSS`` at 12.96 + 21.6 *k* um, *k* = 0 to 11), at
y = 18.6 and 51.6 um, 24 per rail (26 on the old outline).

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 21 (outline of RTL freeze)
     - Run 22 (present outline)
   * - Placement: setup, hold WNS; design area
     - +5.58, +17.24 ps; 10,025 um² (53%)
     - +2.69, +19.02 ps; 10,008 um² (58%)
   * - Clock tree: hold buffers; setup, hold WNS after repair
     - 2,420; +1.34, +5.01 ps
     - 2,087; +0.18, +3.73 ps
   * - Global route: overflow, wire length
     - 0, 538,710 um
     - 0, 527,732 um
   * - Global route: setup, hold WNS before and after repair; hold buffers
     - -0.19, +5.01 ps after; 132
     - -84.41, -11.82 ps before; -18.56, +1.52 ps after (TNS -44.0 ps
       on 5 endpoints of ``u_cpl``); 304
   * - Detailed route: markers by iteration
     - 18,723, 2,306, 1,363, 33, 2, 2, 0
     - 18,623, 2,170, 1,454, 16, 1, 1, 0
   * - Detailed route: router time, peak memory, wire length
     - 72.4 min, 22.6 GB
     - 48.6 min, 21.8 GB, 417,375 um
   * - Extracted setup and hold WNS after the route
     - -21.20, +0.52 ps
     - -43.26, -2.29 ps (TNS -133.5 ps)

The worst extracted path of run 22 runs from ``u_tracker/lane_last_q[1]``
to ``u_tracker/lane_index_q[3]``, where an ``AO21x1`` drives 25 fF with a
slew of 395 ps, over the 320 ps limit; the ECO's slew repair, which run 22
did not reach, buffers such nets first. The next were
``u_cpl/parity_fault_q`` (-33.9 ps, the context read and parity tree),
``u_tracker/miss_q[5]`` (-26.8 ps) and two ``u_cpl/ret_data_q`` bits.

Route demand
============

``scripts/route_cut.tcl`` on each global-route database, with the guides as
its source. The core is 2.7 um lower, so each horizontal layer has about 4%
fewer tracks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21
     - Run 22
   * - Horizontal tracks across the core, M2, M4, M6 (after straps)
     - 1,524, 1,429, 988 (68.58 um)
     - 1,464, 1,373, 946 (65.88 um)
   * - Peak wires in one 1 um column
     - 1,464 at x = 107.5 um (M2 505, M4 638, M6 321)
     - 1,506 at x = 108.5 um (M2 590, M4 617, M6 299)
   * - Least free tracks in any column, M2 and M4
     - 597 at x = 238.5 um, 381 at x = 240.5 um
     - 537 at x = 228.5 um, 344 at x = 229.5 um
   * - Peak of the largest classes: outside the tracker, admission lanes,
       miss reduction, admission setup, configuration
     - 993, 224, 283, 199, 163
     - 1,019, 242, 295, 206, 162
   * - Global-route overflow at the reserves of at least 0.25
     - 0
     - 0

Cells by class
==============

``scripts/cell_classes.tcl`` on each global-route database:

.. list-table::
   :header-rows: 1

   * - Class
     - Run 21
     - Run 22
   * - Standard cells without fill, and their area
     - 66,707, 9,038.3 um²
     - 66,403, 9,007.8 um²
   * - Taps
     - 3,169
     - 3,099
   * - Repair buffers, port buffers, clock tree
     - 2,880, 790, 806
     - 2,820, 790, 788
   * - Hold buffers: client port inputs, scan inputs, other, mixed
     - 2,552: 1,638, 620, 261, 33
     - 2,391: 1,657, 605, 114, 15

The script fails on a database in which one hold buffer's output is left
open (``tests/cases/open_hold_buffer.tcl``: 2 open chains).

Port skew and the stop
======================

The clock-tree stage found 64 of client 5's 131 input registers outside the
band, all the word registers behind the skid gate ``u_client[5].u_port/
u_skid0_gate``, on its eight leaves, at about 192 ps at FF against the band
centre of 169 ps. It left them there: each leaf's registers counted the
registers of the gate's other leaves as sharing the gate, though those lay
outside the band too. ``scripts/port_skew.tcl`` on the global-route
database then read client 5's inputs at 31.1 ps of spread at FF against
the 28.0 ps window, and every other pair within its bound. The tree is fixed
in ``c50f129`` (a gate whose registers of the group all lie outside the band
moves as a whole), and run 23 builds from the tree stage on. Run 22 was
stopped once its detailed route and extraction were written, at the start
of its first ECO round, so that run 23's detailed route could take the
machine; no ECO, final stage, GDS or sign-off ran on run 22.
