=============
Flow bring-up
=============

The stages were first run before the RTL was complete, on a bring-up netlist
with the block's ports and its ten macros and about 35,000 cells of simple
registered logic. It is not part of the repository. The run was there to find
out whether the kit, the floorplan, the grid and placement worked together,
and what each stage costs in time.

Every stage finished, and the early sign-off run on the placed database gave
SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc passing.
The last lines of the placement stage:

.. code-block:: text

   [INFO RSZ-0094] Found 250 endpoints with setup violations.
   worst slack max 0.34
   tns max 0.00
   Design area 6409 um^2 55% utilization.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
   * - Synthesis
     - 38 s
   * - Floorplan
     - 12 s
   * - Power grid
     - 48 s
   * - Global placement, timing- and routability-driven
     - 5 min
   * - Repair and detailed placement
     - 50 s

What this decided: the sign-off configuration needed a driver and load entry
for every port and shift-mode port budgets, because the locked limits give
neither, so ``signoff/daly_dmc.toml`` adds them. Nothing about timing carries
over to the design, since the logic was not the design's.
