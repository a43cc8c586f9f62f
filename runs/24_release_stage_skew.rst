========================================================
Run 24: release-stage skew and a global-route margin
========================================================

Run 24 is the third attempt on the outline at 52% of the netlist, built
from commit ``7195bd6`` in a clone (``make signoff NUM_CORES=8
ROUTE_CORES=12 SIGNOFF_CORES=10``) whose stages up to scan stitching were
copied from run 23's clone (equal stage hashes), so ``make`` started at the
clock tree. It answers run 23's one sign-off miss, setup on the completion
unit's release stage, with three changes, each from a measurement:

- **Release-stage registers clocked later** (``flow/cts.tcl``). Every
  setup miss of run 23's sign-off ended on ``u_cpl/ret_data_q``,
  ``u_cpl/drop_entry_q`` or ``u_cpl/parity_fault_q``, and the worst one's
  clock came at 279 ps at SS, 40 ps before that of the atomizer register
  that launched its worst path. The 24 registers of the release stage
  (those three and ``u_cpl/bin_q``) take their clock from a buffer of
  their own per leaf, fed from the tap of their clock domain that brings
  them 25 ps later at SS (14 ps at FF).
- **Global-route repair to a 20 ps setup margin**
  (``flow/global_route.tcl``). The extracted detailed route read 21.0,
  24.7 and 19.2 ps worse than the global route's estimate in runs 21, 22
  and 23, which left the ECO to recover 21 to 43 ps on routed nets; its
  rounds, which time the nets that they change from their placement, read
  28 and 38 ps worse once routed in run 23.
- **Router-marker clean-up in the ECO** (``flow/eco.tcl``). Run 23's first
  round ended with 69 markers that the router no longer reduced, all on
  nets of its new buffers and their neighbours. A round now removes the
  wires of every net that a leftover marker names and routes them again,
  while the count falls, at most three times.

Global route
============

The first two changes were judged at global route before any detailed
route. A probe with the margin alone, on run 23's clock tree (in a scratch
clone, not committed as a run), ended the global route at -5.45 ps (one
endpoint, ``u_cpl/bin_q``), with the other release-stage endpoints at
+4.0 to +20.3 ps: the repair could not reach its margin on them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 23
     - Run 24
   * - Clock tree: hold buffers; setup, hold WNS after repair
     - 1,980; +0.18, +4.57 ps
     - 2,020; +0.60, +4.57 ps
   * - Release-stage registers moved (8 leaf groups)
     - none
     - 24, each group within 5 ps of its target after the move (for
       example 187.8/316.9 ps at FF/SS to 206.0/342.2 ps)
   * - Global route: overflow, wire length, hold buffers
     - 0, 526,989 um, 440
     - 0, 526,619 um, 440
   * - Global route: setup WNS and TNS, hold WNS after repair
     - -11.70 ps (TNS -12.5 ps), +2.76 ps
     - +19.82 ps (TNS 0), +4.99 ps; worst endpoints now in ``u_stat``

With setup met by 19.8 ps and no overflow at the reserves of at least 0.25,
the detailed route started at 01:19.


Detailed route
==============

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 23
     - Run 24
   * - Detailed route: markers by iteration
     - 18,860, 2,332, 1,527, 38, 4, 4, 0
     - 19,021, 2,301, 1,502, 37, 1, 1, 0
   * - Detailed route: router time, peak memory, wire length
     - 44.1 min, 21.9 GB, 417,784 um
     - 42.9 min (machine shared with a CI run), 22.0 GB, 417,554 um
   * - Extracted setup WNS and TNS, hold WNS
     - -30.92 ps (TNS -59.1 ps), +0.28 ps
     - -24.36 ps (TNS -54.5 ps), +1.16 ps
   * - Worst extracted endpoints
     - ``u_cpl/parity_fault_q`` -30.9, ``u_cpl/ret_data_q[14]`` -12.4,
       ``[15]`` -10.3, ``u_tracker/lane_index_q[3]`` -5.5 ps
     - ``u_tracker/lane_index_q[3]`` -24.4, ``u_cpl/parity_fault_q``
       -10.4, ``u_cpl/ret_data_q[15]`` -10.0, ``[14]`` -9.7 ps

The later clock took the release stage from -30.9 to -10.4 ps after the
detailed route, but the route lost 44 ps against the global route's
estimate, against 19 to 25 ps in runs 21 to 23: the margin that the
global-route repair bought was spent on nets that it had timed from their
estimate. The worst endpoint is now ``u_tracker/lane_index_q[3]``, whose
path in run 22 ran through an ``AO21x1`` driving 25 fF at 395 ps of slew,
over the 320 ps limit, which the ECO's slew repair buffers first. Its first
ECO round had started when the session's time ran out; that round, the
second, the final stage and the sign-off of run 24 have not run, and the
rest of the build stands in its build folder only.
