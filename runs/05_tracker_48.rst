================
Tracker depth 48
================

This run took the complete RTL at ``TRACKER_DEPTH`` = 48 from synthesis to
detailed placement with 8 threads. It is the first run with tie-cell fanout
repair in the floorplan and with the SE tree buffered after the constraints
are read.

Synthesis
=========

Synthesis took 3 min 35 s and gave 65,054 cells and 9,499 um2, of which
1,519 um2 are the ten macros and 2,384 um2 (25%) are flops. The netlist holds
no SLVT cell.

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Cells each
     - Area each (um2)
   * - ``lat_tracker`` (48 ``tracker_entry`` of 102 cells)
     - 1
     - 15,353
     - 1,920
   * - ``atomizer``
     - 8
     - 1,113
     - 126.8
   * - ``client_port``
     - 8
     - 899
     - 122.5
   * - ``stat_unit`` (with both ``hist_ram``)
     - 1
     - 6,203
     - 708.9
   * - ``cmd_gen`` (with ``bank_timer`` and ``mem_map``)
     - 1
     - 5,656
     - 685.5
   * - ``ccsp_arbiter``
     - 1
     - 4,873
     - 577.7
   * - ``cpl_unit``
     - 1
     - 2,023
     - 224.1
   * - ``cfg_regs``
     - 1
     - 790
     - 94.2
   * - ``apb_bridge``
     - 1
     - 397
     - 52.4
   * - ``time_base``
     - 1
     - 104
     - 13.4

The tracker shrank from 18,706 cells at depth 64 to 15,353, and the whole
netlist from 70,244 to 65,054.

Floorplan and placement
=======================

.. code-block:: text

   floorplan: cells 8151.7 um2, macros 1519.4 um2, core 273.348 x 68.040 um (18598.6 um2)
   [INFO IFP-0104] Effective utilization:                0.520
   floorplan: 43 buffers behind tie cells bypassed
   [INFO RSZ-0042] Inserted 65 tie TIELOx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 374 tie TIEHIx1_ASAP7_75t_L instances.
   scan_swap: 8171 flops swapped to scan flops
   [WARNING GPL-0302] Target density 0.6500 is too low for the available free area.
   [INFO GPL-0023] Placement target density:       0.7500
   [INFO GPL-1001] Global placement finished at iteration 440

Most of the new ties feed the write masks of the context macros, which are
tied to all ones. Global placement raised its target density to 0.75, because
the scan flops and the cell padding bring the movable area to 74% of the free
area. The final overflow was 0.099.

Repair at the slow corner:

.. code-block:: text

   final |     +3.2% |     224 |    1429 |           318 |         0
   [INFO RSZ-0034] Found 327 slew violations.
   [INFO RSZ-0036] Found 2 capacitance violations.
   [INFO RSZ-0094] Found 8 endpoints with setup violations.
   final | ... |    5.296 |   -19150.0 |        0.0 |      0 | u_tracker/u_stage\[0\].expiry_q\[18\]$_DFF_P_/D
   worst slack max 7.47
   worst slack min -8.21
   tns max 0.00
   Design area 10710 um^2 58% utilization.

``report_check_types -max_slew -max_capacitance -max_fanout -violators``
reported nothing, in the functional and in the shift mode.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells synthesized
     - 65,054
   * - Cells placed (without 3,155 taps and endcaps)
     - 66,853 (7,177 buffers, 8,175 flops)
   * - Core
     - 273.348 x 68.040 um, 4.02:1
   * - Utilization at start, placed
     - 52.0%, 57.6%
   * - Setup, functional, WNS and TNS
     - +7.47 ps, 0
   * - Hold, functional, WNS and TNS
     - -8.21 ps, -1,050 ps (482 endpoints)
   * - Setup, shift
     - +5,355.89 ps
   * - Hold, shift, WNS and TNS
     - -8.21 ps, -21.96 ps
   * - Max slew, capacitance and fanout violations
     - 0, 0, 0

The five worst setup endpoints are all in the tracker's allocation stage:

.. code-block:: text

   u_tracker/u_stage[0].expiry_q[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1191.45 1183.99    7.47 (MET)
   u_tracker/u_stage[0].expiry_q[19]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1191.49 1178.18   13.31 (MET)
   u_tracker/u_stage[1].expiry_q[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1191.41 1168.38   23.03 (MET)
   u_tracker/u_stage[0].expiry_q[17]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1191.36 1168.28   23.08 (MET)
   u_tracker/u_stage[7].expiry_q[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1191.83 1167.24   24.59 (MET)

The worst path starts at ``u_client[0].u_port/wr_ptr_q``, selects the
admission word (``u_client[0].u_port/_1010_``, 212 ps of slew into the
tracker) and then runs through the adder of stamp and bound into
``expiry_q[18]``. Client 0 sits at the west end of the strip and the tracker
in the middle, so about 130 ps of this path is wire and repeaters.

Every hold miss is an input port straight into its flop (for example
``cli_req_valid[0]`` into ``u_client[0].u_port/valid_in_q``, 2.95 ps against
11.16 ps required). The port's minimum input delay is 0 and the clocks are
ideal, so these are left to the hold repair after the clock tree, where the
clock latency will move them further.

.. list-table::
   :header-rows: 1

   * - 
     - 64 entries, plain placement
     - 48 entries
   * - Cells placed
     - 71,749
     - 66,853
   * - Placed area (um2)
     - 11,459
     - 10,710
   * - WNS (ps)
     - +4.79
     - +7.47
   * - Max slew violations
     - 93
     - 0

The early sign-off run on the placed database gave SIGNOFF PARTIAL with lock,
placement (taps), constrained (19 of 19), exceptions (3 of 3) and sdc (21 of
21) passing in 1 min 33 s. The floorplan check passed 28 items and failed
none. It did not judge the scan chains, because they are not stitched yet.

Stage times: synthesis 3 min 35 s, floorplan and grid 1 min 18 s, global
placement 1 min 12 s, repair and detailed placement 1 min 7 s.

Not run: the clock tree, global routing (so no overflow), hold repair and any
check on wires.
