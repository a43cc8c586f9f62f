===========================================
Detailed route of run 13, without the bound
===========================================

Run 13's detailed route stopped after two iterations, which showed neither
convergence nor its absence. As a baseline for the tracker change, we routed
run 13's global-route database again with the router left to its own end,
on 8 threads, with ``flow/detail_route.tcl`` of commit ``7d290b3`` (no
``-droute_end_iter``).

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers
     - Elapsed (min)
     - Peak memory (GB)
   * - 0
     - 52,206
     - 43
     - 22.9
   * - 1
     - 32,071
     - 45
     - 25.7
   * - 2
     - 35,577
     - 38
     - 25.7
   * - 3
     - 19,949
     - 39
     - 25.7

The first two iterations give exactly run 13's figures, so the route repeats
at a fixed thread count. The markers were still falling, by about 40% in
iteration 3, when we stopped the run during iteration 4, after 2 h 50 min,
to give the machine to the detailed route of run 17. At that pace the router
would need many more 40-minute iterations, and each iteration's gain says
nothing yet about where it would stop. Whether this database converges was
therefore not measured, and its database was not written.

The route of run 17, on the changed tracker, starts from a global route
with half the demand. Its iterations are the comparison.
