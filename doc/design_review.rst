=======================
Daly-DMC design review
=======================

The plan was reviewed against the requirements before design work began, by
readers who had no part in it. Each finding below was shown with a concrete
failing case, and the plan was fixed for all of them before the RTL was
written. The table keeps the case, its severity, the fix and the test or run
that covers it. The result column is filled from the runs.

.. list-table::
   :header-rows: 1
   :widths: 6 26 7 31 18 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - DR-1
     - With one activate per atom, tRRD and tFAW (4 and 16 cycles) allow one
       atom every four cycles, so eight clients streaming reads reach 250
       atoms per 1,000 cycles against the 500 required.
     - High
     - The arbiter grants runs of up to eight atoms in one row pair across two
       bank groups, with one activate per bank and auto-precharge on the last
       access. Patterns are computed so that the next run's activates overlap
       the current column commands.
     - ``test=workload`` (``atoms_per_kcycle``), with the LPDDR5 timing
       monitor on in every run
     - not yet run
   * - DR-2
     - Mixed read and write traffic, and any window that holds an all-bank
       refresh, stay well below 500 atoms per 1,000 cycles, so a throughput
       figure set at the peak fails on a single bubble.
     - Medium
     - The throughput figure is defined on same-direction aligned runs without
       an all-bank refresh in the window. Turnaround and refresh costs enter
       every client's worst-case bound, and the mixed and refresh rates are
       printed as figures of their own.
     - ``test=mixed`` (``mixed_atoms_per_kcycle``) checking each client's
       bound, and ``test=workload`` (``refresh_atoms_per_kcycle``)
     - not yet run
   * - DR-3
     - At one completion every two cycles a histogram RAM does a
       read-modify-write every two cycles, so an APB histogram read waits
       forever and updates one cycle apart build a queue that never drains.
     - High
     - A pending bit per bin in flops halves the RAM traffic, and an update
       queue overflow raises ``esc_fault``. The plan kept every fourth RAM
       cycle for APB. As built, an APB read takes the RAM ahead of the next
       job and waits at most one cycle.
     - ``test=single_atom`` (``apb_wait_max``), with APB histogram reads
       running and back-to-back updates of one bin
     - not yet run
   * - DR-4
     - The kit's models of both macros OR each write into the old word and
       ignore the mask, and the register-file model does not compile in
       Icarus. A reused context slot returns a merged ID and stamp, and a
       histogram counts 1, 3, 7, 15.
     - High
     - The project's own simulation models under the macro names, with plain
       writes and a defined result for a read and a write of one address in
       one cycle.
     - ``test=model`` and ``test=single_atom`` (slot reuse, histogram totals)
       on RTL and on both netlists
     - not yet run
   * - DR-5
     - With the entry released two cycles after capture, a request with
       deadline 100 captured at 99 is still valid when the time base reaches
       100. It is throttled and escalated while its latency is binned as 99.
     - High
     - The entry is released at the capture edge by matching ``cpl_tag``
       against the entries, the latency is taken at the same edge, and a miss
       is defined once.
     - ``test=deadline``, completions at the deadline and one cycle after it,
       for one client and for several at once
     - not yet run
   * - DR-6
     - A write at capacity minus 64 bytes with length 255 passes a check of its
       start address, and its later atoms fold onto low memory with OK
       status.
     - High
     - The last atom is checked against the capacity at admission. Such a
       request issues no atom and completes with ADDRESS ERROR.
     - ``test=errors``, requests at, across and beyond the capacity and
       misaligned
     - not yet run
   * - DR-7
     - A completion issued before a ``clk`` reset arrives after it, when slot
       0 has been reused, and completes the new request before its data
       moved. A duplicate tag does the same without a reset, and a completion
       for a free slot frees the slot twice.
     - High
     - After the ``clk`` reset a drain time of 1024 cycles, longer than the
       data path's 512-cycle limit, with ports not ready and completions
       dropped. A completion that matches no outstanding request is dropped
       and raises ``esc_fault``.
     - ``test=clk_reset`` with completions in flight, and ``test=errors``
       with duplicate and unknown tags
     - not yet run
   * - DR-8
     - A flop behind a clock gate whose enable comes from flops in reset never
       sees its synchronous reset. A tracker entry stays valid across a reset
       and goes late about a thousand cycles later.
     - High
     - ``clock_gate`` keeps its clock running while its domain's reset is
       asserted.
     - ``test=clk_reset`` with the tracker full, on RTL and on both
       netlists, and the gate-level runs from all ones
     - not yet run
   * - DR-9
     - Clients 6 and 7 holding 58 of 64 entries leave client 0 waiting at its
       port without a stamp. A ready flop that ignores the transfer being
       accepted lets a second request in without a slot or an entry.
     - Medium
     - Reserved entries per client plus a capped common pool, and ready only
       when a slot and an entry are held for every transfer the port can
       accept.
     - ``test=exhaustion``, clients 1 to 7 filling the tracker while client 0
       streams within its bound, and back-to-back requests with one slot left
     - not yet run
   * - DR-10
     - A refresh interval or pattern write that lands in the middle of a
       refresh pattern mixes old and new commands and breaks the LPDDR5
       timings. Above 85 C the interval must change at run time.
     - Medium
     - The refresh interval is double-buffered and taken at a refresh
       boundary at any time. Other scheduling writes return ``apb_pslverr``
       unless the block is quiescent.
     - ``test=reprogram``, a refresh interval change in mid-traffic with the
       timing monitor on, and scheduling writes while busy that must fail and
       change nothing
     - not yet run
   * - DR-11
     - With both histogram macros, context macro 7 and about 1,070
       configuration flops in client 7's slice, 5.2 um remain above the 42 um
       macros and about 880 configuration wires run along the strip. The
       floorplan cannot be legalized.
     - High
     - A client-free east zone of about 40 um for the histograms, statistics,
       APB and escalation, and configuration fields held in the units that
       use them, written over one internal bus.
     - ``make place-global``, legal with no global-route overflow, and
       ``make check-floorplan`` in CI
     - not yet run
   * - DR-12
     - With ``TRACKER_DEPTH``/8 entries reserved per client, depth 64 reserves
       all 64 entries. The common pool is empty, every client is limited to
       eight outstanding requests, and the per-client cap has nothing to cap.
     - High
     - ``TRACKER_DEPTH``/16 entries reserved per client (four at 64) and
       ``TRACKER_DEPTH``/2 in the common pool.
     - ``test=exhaustion``, every client at once filling the tracker to its
       depth
     - not yet run
