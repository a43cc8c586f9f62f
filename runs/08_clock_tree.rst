=============================================
Clock tree with the SRAM clocks at gate level
=============================================

These runs built the clock tree on the stitched database of the same netlist
as the tRFCab run (the synthesized netlists are identical), in a scratch
build folder with 3 or 4 threads. The first attempt at this stage had ended
at a setup WNS of -11.64 ps, with a reported clk skew of 225 ps and 8,094 hold
buffers, and its SRAM clocks sat on the nearest ungated leaf of the register
tree. The goal here was to find out where the hold buffers came from and why
setup was lost after the hold repair.

Diagnosis
=========

The 225 ps figure is not the spread among flops. ``report_clock_skew`` pairs
the latest flop with the clock pin of a clock gate:

.. code-block:: text

   Clock clk
    363.42 source latency u_client[1].u_port/wr_ptr_q$_SDFFE_PN0P_/CLK ^
   -165.56 target latency u_client[1].u_port/u_skid1_gate/u_icg/CLK ^
     30.00 clock uncertainty

The tree builder treats every clock gate as a sink of a first-level tree and
hangs the ungated registers under one extra buffer, so the gates are meant to
be early. The gate, its own small tree and the flops behind it then add about
90 ps. We measured the clock arrival at every sink of the unrepaired tree
(slow corner, in ps):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - 10th percentile
     - Mean
     - Maximum
   * - Ungated flops (86 of them on ``apb_pclk``)
     - 3,454
     - 319.2
     - 323.4
     - 363.7
   * - Gated flops
     - 4,610
     - 294.7
     - 309.7
     - 337.8
   * - Clock gates
     - 136
     - 206.8
     - 223.0
     - 244.6
   * - SRAM clock pins
     - 18
     - 357.7
     - 363.3
     - 376.1

So the ``clk`` flops span about 85 ps, and the macros were the latest sinks of all.
The macros' hold requirement is 50 ps (their abstract view has one value for
every slew), so their inputs failed hold by up to 79 ps. At the fast corner
the hold misses split into three groups of similar size:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - WNS (ps)
     - TNS (ns)
   * - Client-port input flops (input ports, minimum delay 0)
     - 1,098
     - -60.99
     - -32.7
   * - SRAM data, address and enable pins
     - 420
     - -79.37
     - -23.6
   * - Scan inputs between neighbouring flops
     - 1,097
     - -62.88
     - -21.1

The setup loss came after the last setup repair, in the hold repair and the
legalization that followed it, which moved cells on the tracker's
allocation paths.

Attempts
========

Every attempt below reused the stitched database and stopped after the tree
unless stated otherwise.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Setup WNS after tree (ps)
     - Hold WNS after tree (ps)
     - Macro clock (ps)
     - Gated flops, maximum (ps)
   * - SRAM clocks on the nearest ungated register leaf (before)
     - -47.13
     - -85.77
     - 357 to 376
     - 337.8
   * - SRAM clocks left on the tree
     - -46.84
     - -81.52
     - 290 to 361
     - 390.8
   * - SRAM clocks on the nearest clock-gate leaf
     - -47.13
     - -108.98
     - 231 to 304
     - 388.6
   * - Same, with ``-balance_levels``
     - -47.13
     - -116.22
     - same
     - same
   * - One buffer per macro beside its clock-gate leaf (kept)
     - -47.13
     - -77.79
     - 252 to 319
     - 337.8

Left on the tree, the macros join the clock gates on the first-level tree,
and the latency balancer then adds 77 delay buffers to bring them to the
flops' latency, which gains nothing for hold. Moving them onto the nearest
leaf of the clock-gate level clocks them about 60 ps earlier and cuts the
macro hold misses at the fast corner from 420 to 98 (TNS from -23.6 ns to
-1.6 ns). The long wire to each macro then loads a leaf that also clocks
gates, so some gated flops arrive 50 ps later, and hold on the client inputs
at the slow corner gets worse. Level balancing changed nothing, because the
design has one level of gating. A buffer beside the leaf for each macro
keeps the early macro clock and leaves the gate leaves as they were.

The full run with the unbuffered clock-gate leaves reached setup +1.47 ps
and hold +4.53 ps with 6,238 hold buffers. Its database was not written,
because the stage script was edited while the job ran and the session then
read a broken command. The kept variant was run again in full.

The repair now runs setup, hold, legalization and a second setup pass. In
the kept run the second pass found nothing to repair, so setup stayed at
+1.47 ps.

Kept run
========

.. code-block:: text

   cts: 34 clock-gate leaves for 18 SRAM clock pins
   worst slack max -47.13
   worst slack min -77.79
       final |       0 |       5 |        1 |      0 |     0 |    +0.0% |    1.484 | ... | u_tracker/u_entry\[26\].u_entry/valid_q$_SDFFE_PN0P_/D
   [INFO RSZ-0046] Found 3143 endpoints with hold violations.
       final |       0 |    5720 |            0 |    +3.8% |   5.002 |   0.000 | u_tracker/u_entry[18].u_entry/valid_q$_SDFFE_PN0P_/SI
   [INFO RSZ-0098] No setup violations found
   worst slack max 1.47
   worst slack min 4.74
   tns max 0.00
   u_cpl/_2189_/A                        320.00  350.08  -30.08 (VIOLATED)
   Design area 11356 um^2 61% utilization.

The worst setup path runs from the drain flag in ``cfg_regs`` at the east
end into tracker entry 26's ``valid_q``, 1.47 ps to spare. The launching
register is ungated at 327 ps and the tracker entry is gated at 271 ps, so
56 ps of the path is clock skew.

One slew miss remained. ``u_cpl/_0311_`` is a 115 um net from a NAND2 in the
completion unit to an inverter at the west end, at 350 ps against the 320 ps
limit. The stage now runs ``repair_design`` before the second setup pass. In
the rerun it inserted two buffers on that net and changed nothing else:

.. code-block:: text

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
   [INFO RSZ-0098] No setup violations found
   worst slack max 1.47
   worst slack min 4.74
   tns max 0.00
   Design area 11356 um^2 61% utilization.

The table gives the rerun, which is the database the stage now builds (8 min
24 s with 4 threads).

.. list-table::
   :header-rows: 1

   * - Figure
     - First attempt
     - Rerun with slew repair
   * - Setup WNS, functional, SS (ps)
     - -11.64
     - +1.47
   * - Setup TNS (ps)
     - -17.36
     - 0
   * - Hold WNS, functional, SS and FF (ps)
     - +4.03
     - +4.74
   * - Hold endpoints before repair
     - 3,568
     - 3,143
   * - Hold buffers
     - 8,094
     - 5,720
   * - Setup WNS, shift (ps)
     - not run
     - +5,371.87
   * - Hold WNS, shift (ps)
     - not run
     - +4.99
   * - Max slew, capacitance and fanout violations
     - 4, 0, 0
     - 0, 0, 0
   * - Design area (um2)
     - 11,596 (62%)
     - 11,356 (61%)
   * - Standard cells
     - not taken
     - 73,398 (14,260 buffers, 8,068 flops)

The first attempt placed an earlier RTL, so the two columns differ in the
netlist as well as in the tree.

The floorplan check on this database judged the chains for the first time
and passed all 30 items, with 8 of 8 chains complete and 8,064 of 8,064 scan
flops on them. The SLVT count found none of 76,563 instances.

A fresh session on the rerun's database reads the constraints again and picks
the reference register for the port budgets on the finished tree. It gives
setup +1.47 ps and hold +0.88 ps (``cli_req_data[121]`` into
``u_client[1].u_port/word0_q[57]``), with no violating endpoint. The final
clock arrivals are 319 to 346 ps at the ungated flops, 279 to 338 ps at the
gated flops and 252 to 319 ps at the macros.

Not checked
===========

The clock wires are estimated with M5 resistance and capacitance, which
holds only if the router keeps the clock on M5 and above. The global route
stage does so. The macro timing rests on the abstract SRAM views, so the
macro hold and setup figures are estimates. The scan-input hold repair uses
the functional constraints, in which the scan inputs are still timed, and
the shift-mode check above found no miss. Signal integrity and the
extracted parasitics were not looked at.
