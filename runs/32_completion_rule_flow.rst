=========================================================
Run 32: the completion rule through the whole flow
=========================================================

Run 32 built the RTL with the completion rule (DR-18), folded into
``rtl/``, through the whole flow in a fresh clone of ``66c76c6`` with an
empty build folder, to see what the plain flow makes of it on an outline
sized from its own netlist::

    make gds NUM_CORES=8 ROUTE_CORES=12
    make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_CORES=8

The second command found every stage built and ran only the sign-off and
the own checks. The stages took 62 minutes from the kit to the GDS, and
the sign-off 21 minutes.

Outline
=======

The floorplan stage derived the outline from the netlist as the
specification's rule says::

    floorplan: outline netlist: cells 7601.4 um2, macros 1519.4 um2, together 9120.8 um2, at 52% a core of 17540.0 um2
    floorplan: height sqrt(17540.0 / 4) = 66.22 um -> 123 row pairs = 66.420 um; width 17540.0 / 66.420 = 264.077 um -> 4891 sites = 264.114 um (3.98:1)
    floorplan: core 264.114 x 66.420 um (17542.5 um2), 51.99%; die 268.434 x 70.740 um (18989.0 um2)

The completion rule adds 96.4 um² of cells to release 1.1's 7,505.0 um²,
so the die is 139 um² over the limit of 18,850 um².

Timing through the flow
=======================

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Stage
     - Setup (ps)
     - Hold (ps)
   * - Global route, after repair (estimate)
     - -1.67
     - +5.02
   * - Detailed route, extracted (0 markers)
     - -17.59
     - -2.09
   * - ECO round 1 (markers 1,252 to 0)
     - +0.20
     - +2.10
   * - ECO round 2 (markers 99 to 0)
     - +7.32
     - +2.10
   * - Sign-off, SS / TT / FF
     - +7.32 / +248.45 / +331.11
     - +9.51 / +7.95 / +2.10

The worst path after the global route ran from ``u_cpl/err_last_q[0]``
through a chain of seven buffers across the strip into
``u_cpl/drop_entry_q[4]``, on the release stage that the clock tree
already clocks 14 to 25 ps later.

Sign-off
========

``SIGNOFF FAIL daly_dmc (not signed off): 27 passed; failed: goals``, the
goal alone being the die area (``fail die_area_um2: 18989 (at most
18850)``). Static drop 2.05% on ``VDD`` and 1.42% on ``VSS`` at 28.64 mW;
the IR sources were still at y = 18.6 and 51.6 um, on the straps but no
longer at a quarter and three quarters of them. Placed 64,653 cells,
wire 415,540 um. Own checks ``1 failed``: ``floorplan`` held the core to
release 1.1's outline (263.466 x 65.880 um), which the script names
explicitly; every other item of the check passed, and utilization, port
skew, SLVT, scan shift and the four-state check passed. The four reset
synchronizer flops were still plain flops with an asynchronous clear.

``32_signoff.csv`` and ``32_signoff_excerpt.txt`` are this run's figures
and summary lines.

Not run: ``make views`` and the release run.
