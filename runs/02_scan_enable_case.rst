===============================
Scan enable under case analysis
===============================

This run placed the RTL at a tracker depth of 64 while the arbiter and the
command generator were still missing, with small register-only modules in
their place. The outline came from the synthesized area at 52%, and 6,935
flops were swapped to scan flops.

Cause
=====

The flow constraints first left ``scan_en`` free, so that shift paths would be
timed as well. At 1.25 ns that made ``scan_en`` a one-cycle input path, and it
reaches every flop twice: through the SE pins, and through the reset bypass in
``reset_sync`` (``rst_n_out`` is ``stage2_q | scan_en``) into the synchronous
reset of every register. Repair could not close it:

.. code-block:: text

      0* | ... | -1818.913 |   -21680.7 | -7950491.0 |   8691 | u_apb/wdata_q\[11\]$_SDFFE_PN0P_/D
   final | ... |  -129.779 |   -19489.7 |  -315024.3 |   4496 | u_apb/prdata_q\[5\]$_SDFFE_PN0P_/D
   worst slack max -132.88
   tns max -314473.34

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_apb/prdata_q[5]$_SDFFE_PN0P_

Fix
===

``constraints/func.sdc`` now holds ``scan_en`` at 0 by case analysis, as the
functional mode does at sign-off, and ``constraints/shift.sdc`` times the
shift paths at 10 ns with ``scan_en`` at 1. Hold repair of the shift paths
will be a separate pass with the shift constraints once the clock tree is
built. The same global placement was repaired again with the new constraints:

.. code-block:: text

      0* | ... | -132.044 |   -19861.7 |   -32223.8 |    498 | u_tracker/u_entry\[41\].u_entry/expiry_q\[17\]$_DFF_P_/D
   final | ... |    0.526 |   -19150.0 |        0.0 |      0 | u_tracker/u_entry\[58\].u_entry/expiry_q\[19\]$_DFF_P_/D
   worst slack max 0.30
   tns max 0.00
   Design area 8717 um^2 56% utilization.

.. list-table::
   :header-rows: 1

   * - 
     - WNS (ps)
     - TNS (ps)
     - Setup endpoints to repair
     - Area (um2)
   * - ``scan_en`` free
     - -132.88
     - -314,473
     - 8,691
     - 8,720
   * - ``scan_en`` at 0
     - +0.30
     - 0
     - 498
     - 8,717

With the shift constraints on the same database, setup had 5.4 ns of slack
and hold missed by 0.99 ps on ``u_client[4].u_port/valid_in_q`` from its input
port. Hold was not repaired in this run.
