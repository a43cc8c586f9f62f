============================
First placement, 64 entries
============================

This was the first synthesis and placement of the complete RTL, at a tracker
depth of 64. Synthesis gave 70,244 cells and 10,205 um2 with the macros, and
the outline came out at 282.150 x 70.740 um. Global placement was timing- and
routability-driven and took 17 min 26 s.

Cause
=====

Timing was met after repair, but the worst path started at
``u_rst_clk/stage2_q`` and went through the reset bypass NAND with a 3,953 ps
input slew. ``report_check_types`` showed the SE net of all 8,715 scan flops
unbuffered, at about 130 ns of slew. Case analysis makes ``scan_en`` a
constant, and ``repair_design`` leaves constant nets alone.

.. code-block:: text

      0* | ... | -330.752 |   -19498.7 |   -63264.6 |    906 | u_client\[4\].u_atomizer/busy_q$_SDFFE_PN0P_/D
   final | ... |    7.223 |   -19150.0 |        0.0 |      0 | u_client\[4\].u_atomizer/busy_q$_SDFFE_PN0P_/D
   worst slack max 10.63
   tns max 0.00
   Design area 10980 um^2 55% utilization.

Fix
===

The repair step now buffers the design for slew once before the case analysis
applies. On the same global placement, 407 buffers went into 67 nets, and the
slack improved because the reset bypass got a proper slew:

.. code-block:: text

   final |     +0.8% |       0 |     407 |            67 |         0
   worst slack max 16.87
   tns max 0.00
   Design area 11066 um^2 55% utilization.

.. list-table::
   :header-rows: 1

   * - 
     - WNS (ps)
     - TNS (ps)
     - Area (um2)
     - Cells
     - Buffers
   * - SE tree unbuffered
     - +10.63
     - 0
     - 10,980
     - 67,941
     - 4,280
   * - SE tree buffered
     - +16.87
     - 0
     - 11,066
     - 68,333
     - 4,672

Still open after this run: the buffering ran before the constraints were
read, so the root net from the ``scan_en`` port had no driving cell and was
left too long, and constant nets driven by tie cells were still unrepaired.
Both are fixed in the run at a tracker depth of 48.

This run also sized the tracker. At about 290 cells an entry, a depth of 48
saves about 4,600 cells, and even then the placed count stays well above
50,000, so 48 is the allowed depth nearest the cell target.
