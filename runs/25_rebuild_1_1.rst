=====================================
Run 25: release 1.1 rebuilt from nothing
=====================================

Release 1.1's stages came from three clones (runs 22 to 24), reused by
equal stage hashes, and its first ECO round ran again after a stop. A stage
hash that missed an input would have passed unseen, so we rebuilt the
release commit once in an empty build folder, as a new user would: a fresh
clone of ``580f96f``, ``build`` an empty folder, an empty ``HOME``, and

::

    make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_CORES=10

The run took 238 minutes: synthesis to scan stitching 7, clock tree 9,
global route 9, detailed route 50, the two ECO rounds 88 and 30, the final
stage and GDS 8, then 31 minutes of sign-off and 6 of own checks.

Result
======

``SIGNOFF PASS daly_dmc: 28 passed`` and ``own_checks: 0 failed``.
``signoff run --record`` wrote ``runs/signoff.csv`` again, and the file came
out byte for byte as committed, so every recorded figure equals run 24's.
The other figures of the report equal run 24's as well:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24
     - Run 25
   * - Setup at SS / TT / FF (ps)
     - +13.76 / +293.0 / +355.6
     - +13.76 / +293.0 / +355.6
   * - Hold at SS / TT / FF (ps)
     - +9.24 / +6.60 / +3.20
     - +9.24 / +6.60 / +3.20
   * - Scan shift setup at SS (ps)
     - +5,472
     - +5,472
   * - IR drop, worst rail (%)
     - 1.25
     - 1.251
   * - Power (mW)
     - 28.33
     - 28.33
   * - Port skew / clock skew / clock-pin slew (ps)
     - 35.0 / 89.4 / 49.4
     - 35.0 / 89.4 / 49.4
   * - Placed cells, cell area (um2), wire (um)
     - 63,482, 8,936.65, 417,434
     - 63,482, 8,936.65, 417,434
   * - DRC markers beyond the stock cells', router markers
     - 0, 0
     - 0, 0

The stages repeated run 24's own lines too: the first ECO round reported the
same DRT-1231 on ``u_client[5].u_ctx``, the same 39 router markers on 53
nets and +13.76 / +2.15 ps, and the second round 0 markers and
+13.76 / +3.19 ps. The synthesized netlist equals run 24's apart from the
source-path attributes, and the routed DEF, the netlist and the physical
netlist are identical files. The databases, SPEF and GDS differ as files
(they carry the clone's paths and write times), which we did not compare
further.

No stage hash was found to miss an input. This build folder is the start
database of the functional ECO of release 1.2. ``25_rebuild_excerpt.txt``
holds the SLVT counts of every stage, the sign-off summary and the own
checks.
