==================================================
Run 27: first attempt at the functional ECO
==================================================

Run 27 applies release 1.2's completion rule to release 1.1's routed block
with the ECO stages (``make patch NUM_CORES=8 ROUTE_CORES=12``). The start
database was built again from an empty build folder in this run's clone:
its figures repeat run 25's (setup +13.76 ps, hold +3.19 ps in the final
stage's report, 272,482 instances with fill and 63,492 in the netlist, and
the same SLVT counts at every stage). The patch was placed and globally
routed with its timing met, and its detailed route did not converge, so the
attempt was stopped. The block of release 1.2 is not built and not signed
off.

Netlist patch
=============

The patched RTL was synthesized with release 1.1's settings and compared
with release 1.1's synthesis and the routed database
(``build/patch/patch_netlist.rpt``):

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - Registers with a changed next state
     - 99: ``valid_q`` and ``error_q`` of the 48 entries, ``rel_late_q``,
       ``rel_error_q`` and ``rel_hit_q``
   * - New registers, as scan flops
     - 57: ``armed_q`` of each entry, ``arm_valid_q``, ``arm_key_q[7:0]``
   * - New gates
     - 1,954, of them 384 XOR2 (the arm compare, eight per entry) and 589
       inverters (504 of them complements of start nets)
   * - Start cells removed as dead
     - 663
   * - Endpoint pins mapped otherwise by synthesis and proven equal
     - 2,560

Every ``valid_q`` cone is in the patch because its next state reads the
entry's arm bit and the arm compare, every ``error_q`` cone because its set
term reads the qualified hit, and the two release reductions because they
read the qualified hit vector. After the route's global stage the patched
database matched the new netlist at 9,933 endpoint pins (7,277 equal in
structure, 2,560 proven equal by ABC).

Placement and global route
==========================

The patch's cells were placed among the locked start cells after the
205,891 fill cells were removed. The repair inserted 24 buffers for 11 slew
violations, 13 for setup at a 10 ps margin and 19 for hold, and resized 87
new cells and 8 start cells in place. No start cell moved. 3,623 nets had
their wires removed for the route.

.. list-table::
   :header-rows: 1

   * - Point
     - Changed and new registers, setup / hold (ps)
     - Block, setup / hold (ps)
   * - Start database, extracted
     - 
     - +13.76 / +3.19
   * - After placement, before repair
     - +49.91 / +7.47
     - +13.76 / -56.92
   * - After global route
     - +125.53 / +7.47
     - +13.76 / -6.24

The block's hold at the global route is an estimate on the rerouted start
nets and was not looked at further.

Detailed route
==============

The router took the wires of every other net as they were. It did not
converge::

    iteration 0  17042 violations
    iteration 1   8641
    iteration 2  24820
    [ERROR DRT-1231] Pin u_tracker/u_entry\[20\].u_entry/expiry_q\[11\]$_DFF_P_/SI does not have access point
    (the five nets of that flop removed, route started again)
    iteration 0  16794
    iteration 1  15712
    iteration 2  15472 at 70% of the iteration, stopped after 46 minutes of routing

Release 1.1's own detailed route went from 19,021 to 2,301, 1,502 and 37
violations in its first four iterations.

Cause
=====

The patch lands in the tracker, which is already the densest part of the
block. We measured the cell area over 10 um by 10 um bins, without fill and
taps, on the start database and after the patch's placement:

.. list-table::
   :header-rows: 1

   * - Bin (x, y in um)
     - Start
     - After the patch
   * - 20-30, 10-20
     - 47%
     - 68%
   * - 30-40, 10-20
     - 48%
     - 82%
   * - 40-50, 10-20
     - 52%
     - 86%
   * - 50-60, 10-20
     - 69%
     - 84%
   * - 60-70, 10-20
     - 68%
     - 83%
   * - 30-40, 20-30
     - 67%
     - 79%

The plan put 1,349 of the 2,011 new cells into these six bins, beside the
entries whose cones they replace, and the router could not fit 3,623 nets
among the fixed wires there. The patch is large mainly because every entry
compares the registered atom tag with its own key (eight XOR2 and an AND
tree) and because a complement of a start net takes an inverter instead of
the opposite gate.

Next attempt
============

The second attempt must take the patch's cell count and its crowding down
before routing. Two changes follow from the figures above: an XOR2 whose
input is a complement takes the XNOR2 form instead of an inverter (504
inverters and their nets), and the placement spreads the new cells over the
tracker's free sites with a bound on each bin's fill, judged by the same
bin table at the global route before any detailed route. Run 28 is that
attempt.

Faults of the ECO stages found on the way
=========================================

A trial of the stages on release 1.1's global-route database, before the
start database was built, found four faults, each fixed in the stages:

- New gates took port nets for inputs (``cpl_valid`` itself, 986 ps of slew
  at 48 new loads), because a port's net had no driver location and so was
  always nearest. Input ports are now left to their input buffers.
- Holding every unchanged net made the resizer stop on ODB-0372 and
  ODB-0373 (rewiring a held net) and on RSZ-3006 (a buffer before a held
  load). The repair now holds nothing, keeps start cells locked in place,
  leaves out buffer removal, cloning and pin swaps, and sets back a start
  cell's resize where it no longer fits (30 in the trial, none here).
- The final comparison stopped on the database's supply ports and on
  registers with generated names. Supply ports are left out of the
  connectivity dump, and the comparison pairs generated names as the plan
  does.
- On the routed start database the incremental global route crashed
  (signal 11 in ``updateDirtyRoutes``) because the patch destroyed nets that
  it was tracking. It now starts after the patch is applied.

The stage that must stop on a patch adding a port (``make
patch-bad-input``) stopped with ``patch: top-level ports differ: new
reset_done, removed none`` before it touched a database.

A first start build was lost: the copy target's hash listed every file of
the checkout (a variable used before it was set), which pulled the layout
stages into ``make patch-synth``, and two ``make`` runs built the same stages
side by side with different thread counts. Both were stopped, the folder
was emptied, and the start database was built again alone.
