==========================================
Placement with the tRFCab refresh hold fix
==========================================

This run took the RTL of commit ``1a2823a``, in which PREab and REFab also
wait for the tRFCab counter in ``rtl/cmd_gen.v``. The run started from
``1ddbe5f`` with that change in the working tree, and the commit later took
the file unchanged, so every RTL file matches ``1a2823a``. It went from
synthesis to detailed placement in ``build/daly_dmc`` with 4 threads,
followed by the layout picture, the early sign-off run, the floorplan check
and the SLVT count. Its figures are the ones quoted in the README.

Synthesis and floorplan
=======================

Yosys took 2 min 55 s and gave 64,612 cells and 9,429 um2, of which 1,519 um2
are the ten macros. The largest modules are the tracker (15,418 cells),
``stat_unit`` (6,228), ``cmd_gen`` (5,598) and ``ccsp_arbiter`` (4,873).

.. code-block:: text

   floorplan: cells 8082.1 um2, macros 1519.4 um2, core 271.404 x 68.040 um (18466.3 um2)
   [INFO IFP-0104] Effective utilization:                0.520
   floorplan: 68 buffers behind tie cells bypassed
   [INFO RSZ-0042] Inserted 49 tie TIELOx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 374 tie TIEHIx1_ASAP7_75t_L instances.

Placement
=========

.. code-block:: text

   [INFO RSZ-0034] Found 325 slew violations.
   [INFO RSZ-0036] Found 2 capacitance violations.
   [INFO RSZ-0038] Inserted 1426 buffers in 316 nets.
   [INFO RSZ-0094] Found 155 endpoints with setup violations.
       final | ... |    1.241 |   -19150.0 |        0.0 |      0 | u_cmd_gen/bank\[14\].u_timer/act_zero$_SDFF_PN1_/D
   worst slack max 4.80
   worst slack min -6.18
   tns max 0.00
   Design area 10636 um^2 58% utilization.

The worst path now ends in the command generator rather than the tracker.
It starts at ``u_cmd_gen/bank[5].u_timer/state[0]``, runs through the
command generator's issue logic and ends at
``u_cmd_gen/bank[14].u_timer/act_zero`` with 4.80 ps to spare. The next
endpoints are tracker ``valid_q`` flops (+20.66, +21.39 and +26.64 ps).

Every hold miss is still an input port straight into its flop under ideal
clocks (``cli_req_data`` into ``u_client[0].u_port/word1_q[2]``, -6.18 ps).
These are repaired after the clock tree.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells synthesized
     - 64,612
   * - Cells placed (without 3,155 taps and endcaps)
     - 66,353 (7,574 buffers, 8,068 flops)
   * - Core
     - 271.404 x 68.040 um, 3.99:1
   * - Utilization at start, placed
     - 52.0%, 57.6%
   * - Setup, functional, WNS and TNS
     - +4.80 ps, 0
   * - Hold, functional, WNS and TNS
     - -6.18 ps, -865 ps (358 endpoints)
   * - Setup, shift
     - +5,419.75 ps
   * - Hold, shift
     - +5.61 ps
   * - Max slew, capacitance and fanout violations
     - 0, 0, 0

The early sign-off run on ``4_place.odb`` gave SIGNOFF PARTIAL with lock,
placement, exceptions (3 of 3), constrained (19 of 19) and sdc (21 of 21)
passing in 2 min 45 s. The floorplan check passed 28 items and failed none
(core 3.99:1, start 52.0%, placed 57.6%, 813 of 813 ports on their edge). It
did not judge the chains, because they are stitched in a later stage. The
SLVT count found none in the netlist and in all four databases.

.. list-table::
   :header-rows: 1

   * -
     - Tracker depth 48
     - This run
   * - Cells synthesized
     - 65,054
     - 64,612
   * - Cells placed
     - 66,853
     - 66,353
   * - Placed area (um2)
     - 10,710
     - 10,636
   * - WNS (ps)
     - +7.47
     - +4.80
   * - Hold WNS (ps)
     - -8.21
     - -6.18

The make run from synthesis to the picture took 8 min 53 s. Not run here:
scan stitching, the clock tree, routing and every check on wires, so the
setup and hold figures above are with ideal clocks.
