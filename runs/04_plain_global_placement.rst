======================
Plain global placement
======================

The timing-driven global placement of the first 64-entry run took 17 min 26 s
of the 20 minutes that CI aims at. This run placed the same netlist with
``global_placement`` without ``-timing_driven`` (still routability-driven) and
kept the repair step unchanged.

.. code-block:: text

   [INFO GPL-1001] Global placement finished at iteration 1266
      0* | ... | -356.490 |   -29830.8 |   -14603.7 |    113 | u_tracker/u_entry\[24\].u_entry/pooled_q$_DFFE_PP_/D
   final | ... |    4.178 |   -19150.0 |        0.0 |      0 | u_tracker/u_stage\[1\].expiry_q\[19\]$_DFF_P_/D
   worst slack max 4.79
   tns max 0.00
   Design area 11459 um^2 57% utilization.

.. list-table::
   :header-rows: 1

   * - Global placement
     - Time
     - WNS (ps)
     - TNS (ps)
     - Area (um2)
     - Cells
   * - Timing-driven
     - 17 min 26 s
     - +16.87
     - 0
     - 11,066
     - 68,333
   * - Plain
     - 3 min 31 s
     - +4.79
     - 0
     - 11,459
     - 71,749

Repair had more to do after the plain placement (1,493 buffers and 218 resized
cells in the slew pass, against 407 buffers), and the slack was 12 ps lower,
but both met timing. The flow keeps the plain placement, because CI could not
afford the timing-driven one. The worst paths were the tracker's allocation
adder (``stamp + bound`` into ``expiry_q``), which is the first thing to watch
once the clock tree adds skew.

Left open: 93 max-slew violations at the 320 ps limit. Of these, 72 were on
the root net from the ``scan_en`` port (up to 672 ps), which the slew pass had
left long because it ran before the port's driving cell was set. The other 21
were on ``entry_id[6]``, constant at this depth, where a tie cell and one ABC
buffer drove pins across the strip (up to 491 ps), because repair skips
constant nets.
