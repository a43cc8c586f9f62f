=========================
Own checks on bad inputs
=========================

The SLVT count and the floorplan check are the project's own scripts, so each
was run once on an input built to fail it. Both failed with exit status 1 and
named the fault.

SLVT count
==========

``tests/cases/slvt_one.v`` is a two-cell netlist with a ``BUFx2_ASAP7_75t_R``
and an ``INVx1_ASAP7_75t_SL``.

.. code-block:: text

   $ scripts/count_slvt.py tests/cases/slvt_one.v
   slvt: tests/cases/slvt_one.v: 1 SLVT instances of 2
     INVx1_ASAP7_75t_SL 1
   $ echo $?
   1

CI repeats this run in its ``slvt_bad_input`` step, which passes only when
the script exits non-zero and names the SLVT inverter. The same step on a
copy with the inverter changed to ``INVx1_ASAP7_75t_R`` reported 0 SLVT
instances of 2 and failed, as it should.

Floorplan check
===============

``tests/cases/break_floorplan.tcl`` reads a placed database and writes a copy
with two faults. Client 2's context macro is turned from ``MY`` to ``R0`` on
the same spot, and ``cli_req_valid[0]`` is moved from the north edge to the
middle of the south edge. It was run on the placed database of the 48-entry
run, in a scratch folder under ``build/``:

.. code-block:: text

   $ PLACED_ODB=$PWD/placed.odb BROKEN_ODB=$PWD/broken.odb \
       openroad -no_init -no_splash -exit tests/cases/break_floorplan.tcl
   break_floorplan: u_client\[2\].u_ctx/u_macro now R0
   break_floorplan: cli_req_valid[0] now at (143.568 0.000)

   $ PLACED_ODB=$PWD/broken.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
   check_floorplan: FAIL context_macro 2: top 70.176 (core 70.200), centre 74.9 in slice 2, R0
   check_floorplan: FAIL pin_sides: 811 of 813 ports on their edge and slice: {cli_req_valid[0] on bottom} {cli_req_valid[0] at x 143.6 outside slice 0}
   check_floorplan: NOT JUDGED scan_chains: 8080 scan inputs are open, the chains are stitched in a later stage
   check_floorplan: 26 passed, 2 failed
   $ echo $?
   1

The untouched copy passed 28 items and failed none, with exit status 0. Note
that the pin-side count is off by one here, because the moved pin is listed
once for its edge and once for its slice. The check still fails it.

This run is kept out of CI, because it needs a placed database of its own.
The scan-chain items were not exercised, since the database was placed but
not stitched.
