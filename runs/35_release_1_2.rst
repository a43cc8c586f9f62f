=======================================
Run 35: release 1.2 from a clean clone
=======================================

Run 35 built release 1.2 with one command in a fresh clone of ``f80861a``
with an empty build folder::

    make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_CORES=10

``f80861a`` carries the die-area limit that follows from the
specification's rule on the present netlist, 19,420 um², and an empty
``signoff/pending``. Its RTL, constraints and flow are those of run 34, and
the build repeated run 34's exactly: the final DEF and routed netlist are
equal byte for byte, the SPEF differs only in its date line and the GDS
only in the date fields of its library and structure headers. The ECO
rounds printed the same balance lines, marker counts and slack.

The clone then moved on to ``ebc367d``, which records the sign-off and
changes no input of any stage (no stage ran again), for the release run,
the views and the failing read-back::

    signoff run signoff/daly_dmc.toml -D build=build/daly_dmc -j 8 --release --out ...
    make views NUM_CORES=2
    make readback-bad-arc NUM_CORES=2

Stage times
===========

From the times of the stage outputs, on 15 cores with nothing else
running:

.. list-table::
   :header-rows: 1
   :widths: 50 16 18

   * - Stage
     - Threads
     - Time (min)
   * - Restricted kit and synthesis
     - 8
     - 1.1
   * - Floorplan, grid, placement and scan stitching
     - 8
     - 2.6
   * - Clock tree
     - 8
     - 3.6
   * - Global route and repair
     - 8
     - 3.5
   * - Detailed route and its extraction (router peak 22.9 GB)
     - 12
     - 19.9
   * - ECO rounds 1 and 2 (router peaks 27.5 and 26.1 GB)
     - 12
     - 34.5 and 12.7
   * - Final database and GDS
     - 8
     - 3.4
   * - Sign-off and own checks
     - 10 jobs
     - 14.8 and 2.6
   * - Release run
     - 8 jobs
     - 19.3
   * - Views and read-back
     - 2
     - 3.6

The flow took 81 minutes to the GDS and ``make signoff`` 99 minutes in all.
The first ECO round's router stopped once on DRT-1231, and the round removed
the wires of that cell's nets and routed again, as in run 34.

Results
=======

``make signoff`` ended ``SIGNOFF PASS daly_dmc: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record`` and the own checks
``0 failed`` (``signoff_excerpt.txt``). Its figures, written to
``signoff.csv``, equal run 34's (``34_signoff.csv``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 34
     - Run 35
   * - Sign-off verdict
     - ``SIGNOFF OPEN`` on ``die_area_um2`` (limit 18,850 um²)
     - ``SIGNOFF PASS`` (limit 19,420 um²)
   * - Die
     - 19,392 um²
     - 19,392 um²
   * - Setup, SS / TT / FF (ps)
     - +11.89 / +237.68 / +311.51
     - +11.89 / +237.68 / +311.51
   * - Hold, SS / TT / FF (ps)
     - +4.14 / +5.22 / +3.06
     - +4.14 / +5.22 / +3.06
   * - Static drop, ``VDD`` / ``VSS``
     - 1.01% / 1.08% at 29.03 mW
     - 1.01% / 1.08% at 29.03 mW
   * - Client inputs nearest the port-skew bound (client 3, SS / FF)
     - 49.9 / 25.3 ps
     - 49.9 / 25.3 ps
   * - Placed cells, wire
     - 66,112, 429,605 um
     - 66,112, 429,605 um
   * - Hold buffers, of them on client inputs
     - not counted
     - 2,761, 1,692

The release run ended ``SIGNOFF PASS daly_dmc: 29 passed`` in 19.3 minutes, with ``record``
26 of 26 against ``signoff.csv``. ``make views`` read the LEF and models
back against the flat block within 0.82 ps at SS and 0.75 ps at FF
over 811 ports, and ``make readback-bad-arc`` failed, as it must, on
``cpl_valid`` alone (``35_release_excerpt.txt``).

The clone then moved on to the release commit, ``4c00ef1``, and ran
``make signoff`` once more (22 minutes): no stage ran again, and the
sign-off ended ``SIGNOFF PASS daly_dmc: 28 passed`` with ``signoff.csv``
unchanged and the own checks ``0 failed``.

Not run: any measurement of the models against the flat block with the
derates kept, which was last made on the outline of RTL freeze.
