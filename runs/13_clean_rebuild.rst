=============================================
Rebuild from a clean checkout and sign-off run
=============================================

This run is ``make signoff`` in a fresh clone of the commits below, with an
empty build folder, 8 threads for every stage but the two routing stages
(14) and 6 for sign-off. It rebuilt the restricted kit, synthesis and every
layout stage to GDS, ran the whole sign-off with ``--record`` and then the
project's own checks. ``make views picture-routed`` followed in the same
clone. It is the first run with a final database, GDS and a full sign-off.

Changes since run 11
====================

Five changes went in before this run, each for a miss that run 11 or a
sign-off check reported.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason and first figures
   * - A buffer at every port that switches (``buffer_ports`` in placement,
       an odb buffer on each scan port after stitching)
     - 53 input ports reached logic with no buffer (sign-off's electrical
       check on run 11). Placement now adds 578 input and 212 output
       buffers.
   * - A clock gate on every SRAM clock pin (RTL, ``ctx_ram`` and
       ``hist_ram``); the clock-tree stage hangs the gates, not the macros,
       on the clock-gate level, moves each gate beside its macro's clock pin
       and upsizes it to ``ICGx4``
     - Each context macro drew 5.9 mW in run 11's workload, 4.3 mW of it
       from the kit view's 1.3 pJ at every edge of its two free-running clock
       pins. The first trial left the gates where the placer put them, with
       414 ps of slew on the macro clock pins and 6,594 hold buffers. With
       the gates moved and upsized, the trial gave setup +1.01 ps, hold
       +4.52 ps and 4,789 hold buffers after the tree.
   * - Power grid: M8 and M9 at a 5.4 um pitch, two M7 pairs over each
       context macro
     - See below.
   * - Frozen outline in the floorplan stage
     - The clock gates added 7 um² to the synthesized area, and the stage,
       which sized the core from it, widened the core to 273.510 um in the
       first attempt of this run. That attempt was stopped in detailed
       routing. The stage now places the frozen 273.348 x 68.580 um core,
       and the start utilization is 52.03%.
   * - ``test=cmdgen`` waits until its refresh interval is in effect
     - Sign-off's gate-level run from seed 2 counted one refresh where two
       were expected. The RTL bench failed the same way from 6 of 18
       Verilator random starts: the test counted refreshes before the
       interval that it had written could take effect under the shadow
       rule. With the fix, 18 of 18 RTL starts and 48 of 48 gate-level runs
       on the synthesized netlist pass.

Power grid
==========

The drop at the context macros was 5.05% on VDD and 4.48% on VSS in run 11.
We rebuilt sign-off's IR setup with ``analyze_power_grid`` on a placed
database: sign-off's sheet and via resistances for ASAP7, a source at each
feed point of ``[power.sources]``, 5.9 mW per context macro, 5.4 mW per
histogram macro and 8.9 mW of cells spread by area. It gave 5.03% and 4.46%
on the old grid, within 0.02% of sign-off's figures. Of the 35.2 mV at the
worst context macro, about 13 mV arose at the macro (M5 macro straps to M6,
then along M6 to core M7 straps 21.6 um apart) and about 22 mV in the upper
grid, where each feed point at y = 53.2 um carried the north edge's current
up one M9 strap and no M8 strap lay above y = 61.3 um.

.. list-table::
   :header-rows: 1

   * - Grid, same analysis
     - VDD
     - VSS
     - Signal tracks
   * - Run 11
     - 5.03%
     - 4.46%
     -
   * - M8 at 5.4 um, M9 at 10.8 um
     - 3.98%
     - 3.76%
     - none
   * - Two M7 pairs over each context macro
     - 3.25%
     - 2.63%
     - M7 over the macros
   * - Both
     - 1.90%
     - 1.66%
     - M7 over the macros
   * - Both, M9 at 5.4 um (kept)
     - 1.74%
     - 1.52%
     - about 1.5% of M7
   * - Kept, with M5 macro straps 0.216 um wide
     - 1.45%
     - 1.23%
     - also M5 over the macros

The wider M5 straps were left out, because their via arrays had not been
through DRC. These figures are at the old macro power, before the clock
gates. Sign-off's own figure on this run is below.

Attempts
========

The run needed three starts in the same clone, each noted here because each
changed the flow.

1. Commit ``8da17e9`` minus its last change: the floorplan stage widened the
   core to 273.510 um (see above). Stopped in detailed routing.
2. Commit ``8da17e9``: every stage to the ECO ran as below. The ECO's
   incremental global route of its 1,511 changed nets, among the detailed
   wires of a route with 32,071 markers, then ran for 35 minutes in the
   global router's maze routing without an end (a stack sample showed
   ``FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::endIncremental``)
   and was stopped.
3. Commit ``e62b3c4``, whose ECO removes every signal wire after its repair
   and routes the whole design again, globally and in detail. ``make
   signoff`` in the same clone redid the ECO, and the final stage then
   stopped at once with ``No fillers found for LVTN`` (DPL-0050), since only
   RVT fillers were listed.
4. Commit ``883d989``, which lists the fillers of both threshold voltages.
   ``make signoff`` in the same clone ran the final stage and every step
   after it; the earlier stages were up to date.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Area (um²)
     - Note
   * - Synthesis
     -
     -
     - 9,582 with macros
     - 66,385 instances, 0 SLVT
   * - Floorplan
     -
     -
     -
     - frozen core, 52.03% at the start
   * - Detailed placement, ideal clocks
     - +3.84
     - +16.24
     - 10,792 (58%)
     - 578 input and 212 output port buffers
   * - Scan stitching
     - -11.19
     - +17.07
     - 10,794 (58%)
     - chains of 86, 1,151 and six of 1,152 flops
   * - Clock tree, before repair
     - -59.08
     - -53.72
     -
     -
   * - Clock tree, after repair
     - +1.35
     - +1.98
     - 11,401 (61%)
     - 4,182 hold buffers (5,309 in run 11)
   * - Global route, before repair
     - -49.74
     - -38.64
     -
     - 0 overflow, 788,486 um
   * - Global route, after repair
     - +1.84
     - +1.13
     - 11,550 (62%)
     - 630 hold and 475 slew buffers
   * - Detailed route, two iterations (extracted)
     - -119.63
     - -1.55
     -
     - 52,206 markers after the first iteration, 32,071 after the second;
       TNS -673.03 ps
   * - ECO repair on the extracted route
     - not reported
     - not reported
     -
     - 627 slew buffers on 599 nets, 87 cells resized, 80 hold buffers
   * - Final, after the ECO's route of two iterations (extracted)
     - -39.26
     - -13.94
     - 11,710 (62%)
     - 53,467 markers after the first iteration, 33,197 after the second;
       TNS -177.90 ps; 784 slew and capacitance lines, against 4,475 before
       the ECO

The ECO now routes the whole design again, so its route is no cleaner than
the detailed-route stage's: the router's markers stay near 33,000 after two
iterations, as in run 11. Its repair still pays. The extracted setup miss
fell from 119.63 ps to 39.26 ps and the slew and capacitance lines from
4,475 to 784, most of those left on long tracker nets whose detours came
back in the new route. Hold reads -13.94 ps after it, against -1.55 ps
before, because the new route lengthened other paths than those it repaired.
The markers of the detailed-route stage are classified in run 14.

Sign-off
========

The sign-off run took 53 minutes at 6 jobs. Its figures are recorded in
``runs/signoff.csv`` and its summary lines are in ``runs/signoff_excerpt.txt``.

.. code-block:: text

   SIGNOFF FAIL daly_dmc (not signed off): 20 passed; failed: structure, ir;
   open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - lock, design, bench, coverage, mutants
     - pass
     - 12 bench runs; 100% of lines, 99.6% of branches; 29 of 30 and 18 of
       20 mutants
   * - gatesim
     - pass
     - 24 of 24, on the synthesized and the final netlist
   * - size, equiv, rtl, crossings
     - pass
     - 66,375 synthesized cells; 84 crossings
   * - structure
     - fail
     - 8 scan_in nets with two drivers, 8 undriven hold-buffer inputs
   * - placement, macros, grid, parasitics, corners
     - pass
     - 76,080 cells, 62.5% of the core
   * - routing
     - open
     - 32,437 router markers, 7,869 shorts, 659,441 um of wire
   * - drc
     - open
     - 2,269 markers beyond the stock cells' 39,900
   * - lvs
     - open
     - 515 shorts
   * - slack
     - open
     - setup -39.3 ps at SS (16 endpoints); hold -12.0 ps at SS, -9.7 ps
       at TT, -13.9 ps at FF (125 endpoints), in both modes
   * - clocks
     - open
     - clock-pin slew 65.9 ps at TT on 2 of 8,153 pins
   * - electrical
     - open
     - 767 pins over 320 ps at SS; every port has its buffer
   * - sdc, constrained, exceptions, goals
     - pass
     -
   * - power
     - pass
     - 28.4 mW over the steady workload (66.9 mW in run 11), 19.7 mW of it
       in the macros
   * - ir
     - fail
     - the drop passes at 0.67% (4.72 mV); the check failed only because
       the pending row of run 11 held nothing, and the row is gone

The ``structure`` failure comes from the scan port buffers added for run 13.
Moving the ``scan_in`` pin onto a new net left the old net, still named
``scan_in[N]``, inside the block, and the written netlist reads it as the
port bit with a second driver, while the hold buffer on the new port net
reads as undriven. The scan stage now keeps each port on its own net
(``1e189ca``), and ``structure`` and ``equiv`` passed on a clock-tree
database built with it; no routed database has it yet.

Mutant 98 (a bank's tRP count bit stuck at 1) survived here and in CI since
the ``test=cmdgen`` fix, which catches it no longer. It needs a better test.

Own checks
==========

``make signoff`` ran ``scripts/own_checks.sh`` after the sign-off run. Its
first pass failed both netlist simulations at their build, because the
clock-tree stage now upsizes the SRAM clock gates to ``ICGx4`` and only an
``ICGx1`` simulation model existed (``Cannot find file containing module:
ICGx4_ASAP7_75t_R``). With that model added (``7fb692a``) the own checks ran
again in the same clone:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - utilization
     - pass
     - 52.10% of the frozen core on the floorplan database, with taps
   * - floorplan
     - pass
     - every item, on the final database
   * - slvt
     - pass
     - 0 in the synthesized netlist, every stage's database, the routed
       netlists and the GDS
   * - scan-sim
     - fail
     - ``Assigning to input/const variable: 'scan_in'`` (ASSIGNIN) on
       eight port bits, the ``structure`` fault
   * - xcheck
     - fail
     - RTL passes; on the routed netlist ``scan_out`` stays unknown in clk
       cycles 49 to 1271, through the same fault

Both simulations were run again, outside ``make signoff``, on the netlist
of the clock-tree database that the ``structure`` fix was checked on
(``make scan-sim xcheck`` with that database). The scan shift simulation
passed 8 of 8 chains (``SCAN PASS: 8 chains, 2368 shift cycles``). The
four-state check still failed on the netlist (``scan_out = x0111111`` from
clk cycle 1160, 112 unknown samples): chain 7 of that database ends on a flop
without reset that functional traffic never loads, so its ``scan_out``
stays unknown in the functional mode. The RTL passes. This is the weakness
already listed in the README, and the next run should stitch each chain to
end on a flop with a reset.

Not run in this run: a detailed route with the sparser grid of run 14, and
the scan fix in a routed database.
