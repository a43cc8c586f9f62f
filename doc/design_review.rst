=======================
Daly-DMC design review
=======================

The plan was reviewed against the requirements before design work began,
independently of its writing. Each finding was shown with a concrete failing
case, and the plan was fixed for DR-1 to DR-11 before the RTL was written.
DR-12 came up while the plan was turned into RTL, DR-13, DR-15 and DR-16 from
the Murphi models, and DR-17 to DR-19 from the testbench. DR-14 records a
change to a reviewed fix. DR-20 to DR-25 come from a second review of the
plan. Each table keeps the case, its severity, the fix or the reason for none,
and the test or run that covers it. Results name the testbench run
(``test=...``) or the flow run that gave them.


Plan review and later findings
==============================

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
     - Pass, 500 atoms per 1,000 cycles (``test=workload``)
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
     - Pass, every bound met (``test=mixed``). The rates are given in
       *Daly-DMC specification*, Pattern arithmetic
   * - DR-3
     - At one completion every two cycles a histogram RAM does a
       read-modify-write every two cycles, so an APB histogram read waits
       forever and updates one cycle apart build a queue that never drains.
     - High
     - A pending bit per bin in flops halves the RAM traffic, every fourth
       RAM cycle is kept for APB, and an update queue overflow raises
       ``esc_fault``. The APB part was later changed (DR-14).
     - ``test=single_atom`` (``apb_wait_max``), with APB histogram reads
       running and back-to-back updates of one bin
     - Pass, see DR-14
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
     - Pass on RTL (``test=model``, ``test=single_atom``), and on the
       synthesized and the final netlist from three random starts and from
       all ones (sign-off's gatesim in run *Rebuild from a clean checkout
       and sign-off run*)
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
     - Pass, ``throttle_cycles`` 2 (``test=deadline``)
   * - DR-6
     - A write at capacity minus 64 bytes with length 255 passes a check of its
       start address, and its later atoms fold onto low memory with OK
       status.
     - High
     - The last atom is checked against the capacity at admission. Such a
       request issues no atom and completes with ADDRESS ERROR.
     - ``test=errors``, requests at, across and beyond the capacity and
       misaligned
     - Pass (``test=errors``)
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
     - Pass, completions in flight across the reset dropped
       (``test=clk_reset``), unknown and duplicate tags (``test=errors``)
   * - DR-8
     - A flop behind a clock gate whose enable comes from flops in reset never
       sees its synchronous reset. A tracker entry stays valid across a reset
       and goes late about a thousand cycles later.
     - High
     - ``clock_gate`` keeps its clock running while its domain's reset is
       asserted.
     - ``test=clk_reset`` with the tracker full, on RTL and on both
       netlists, and the gate-level runs from all ones
     - Pass on RTL, reset with 48 of 48 entries valid
       (``test=clk_reset``), and on both netlists from three random starts
       and from all ones (sign-off's gatesim in run *Rebuild from a clean
       checkout and sign-off run*)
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
     - Pass, tracker full at 48 of 48, client 0 within its bound
       (``test=exhaustion``)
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
     - Pass (``test=reprogram``)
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
     - Placement legal and floorplan check 28 of 28 passed (run *Tracker
       depth 48*). Global routing passes with no overflow since the
       layer reserves of run *Global route: a restart loop and a horizontal
       cut*, but the detailed router does not converge: 32,071 markers
       after two iterations, nine in ten of them over the tracker between
       x = 20 and 100 um (run *Rebuild from a clean checkout and sign-off
       run*). Fencing the tracker at the middle of the strip made the cut
       worse (run *Tracker fence at the middle of the strip*). With one
       admission lane into the tracker (CF-2) the detailed route ends at 0
       markers, and sign-off's ``routing``, ``drc`` and ``lvs`` pass (run
       *Release build and sign-off*)
   * - DR-12
     - With ``TRACKER_DEPTH``/8 entries reserved per client, depth 64
       reserves all 64 entries and leaves no pool, so every client is held
       to eight outstanding requests. A first fix of ``TRACKER_DEPTH``/16
       reserved and half the depth pooled still held one client to 27
       requests at depth 48 (3 reserved and 24 from the pool).
     - High
     - Two entries reserved per client, the two its port holds ahead of
       need, and ``TRACKER_DEPTH`` - 16 in the common pool with a cap per
       client. One client alone can reach 32 at every allowed depth.
     - ``test=exhaustion`` and ``test=errors``, one client reaching 32 and
       the tracker filling to its depth
     - Pass, one client at 32 (``test=errors``, ``test=exhaustion``),
       tracker full at 48 of 48 (``test=exhaustion``)
   * - DR-13
     - In the bank protocol model a counter loaded and decremented in the
       same cycle reached zero one cycle early, so an activate issued one
       cycle inside tRPab.
     - High
     - Every counter loads the programmed value minus one at the issue edge,
       so a command guarded by a value *V* issues exactly *V* cycles later.
     - ``bank_protocol.m`` (``make model``), and ``test=cmdgen`` with the
       pattern delays at 0 and binding timings
     - Model: no error in 1,521,144 states. ``test=cmdgen``: no violation of
       these rules
   * - DR-14
     - The reviewed fix of DR-3 keeps every fourth RAM cycle for APB, which
       takes a quarter of the update engine's cycles whether or not a read
       waits. As built, an APB read takes the RAM ahead of the next job. The
       case to check is reads at the bridge's fastest rate, one every 48
       ``clk`` cycles, against single-atom completions at full rate.
     - Low
     - Kept as built. A read waits at most one cycle, and it takes one RAM
       cycle in 48, so the engine still does one job every two cycles in
       the rest.
     - ``test=single_atom``, histogram reads back to back during single-atom
       traffic
     - Pass, ``apb_wait_max`` 4, no statistics overflow
       (``test=single_atom``)
   * - DR-15
     - In the bank protocol model PREab could issue in the cycle in which a
       closing bank starts its auto-precharge, and the device sees a second
       precharge.
     - High
     - PREab waits until every bank is idle.
     - ``bank_protocol.m``, and ``test=cmdgen`` with refreshes falling just
       after write runs
     - Model: no error. ``test=cmdgen``: 31 refreshes, closest PREab one
       cycle after an auto-precharge start, no violation
   * - DR-16
     - In the pipeline model a refresh that starts in the first cycle of
       ``refresh_pending`` lets the grant picked in that cycle into the
       queue behind it (counterexample in 1,172 states).
     - High
     - The refresh sequence starts only after ``refresh_pending`` has been
       high for a cycle.
     - ``cmd_pipeline.m``, and ``test=cmdgen`` with the refresh interval
       stepped from 400 to 407 during traffic
     - Model: no error in 7,127,721 states. ``test=cmdgen``: every atom
       once and in order
   * - DR-17
     - With a short refresh interval the next refresh falls due while the
       previous one was delayed by the queue drain. The block then issues
       PREab 104 cycles and REFab 134 cycles after a REFab, against
       ``T_RFCAB`` of 224, because tRFCab guards only the next ACT-1.
     - High
     - tRFCab guards PREab and REFab as well as ACT-1.
     - ``test=cmdgen``
     - Fixed. ``test=cmdgen`` passes, and the bank protocol model now finds
       the old rule in 19 states
   * - DR-18
     - A stray completion whose tag names a request with an address error,
       before that request's error completion, releases its entry and frees
       its slot, and the error completion frees the slot again. If a new
       request has taken the slot in between, the slot is offered once more
       while in use, and two requests share it.
     - Medium
     - First left as a limitation. Release 1.2 takes a last completion only
       after the column command of the request's last atom, which an
       address-error request never issues (CR-1 to CR-7 below).
     - ``test=errors``, DR-18's sequence, run 26 on release 1.2's RTL and
       on release 1.1's
     - Fixed in the RTL. In run 26 ``test=errors`` passes on the fixed
       RTL and fails on release 1.1's at the stray completion, which
       returns the request OK and raises no fault. The functional ECO on
       release 1.1's routed block (runs 27 to 31) did not reach a sign-off
       of the committed flow, so the block is built again from the fixed
       RTL through the whole flow (run 32)
   * - DR-19
     - Single-atom traffic reaches 93 atoms per 1,000 cycles against a
       ceiling of 250. The run queue is served in order, so a run whose bank
       is still in tRC or tRP holds back the runs behind it.
     - Medium
     - First left as a limitation of the in-order queue. The bank check of
       DR-23 keeps a run that waits for its bank out of the queue, which
       fixes this case too.
     - ``test=single_atom`` prints ``single_atom_per_kcycle``
     - 250 with the bank check, 93 before it (``test=single_atom``)


Second review of the plan
=========================

A second review read the plan once more against the requirements, this time
for behaviour that it left open at the ports, across resets and in the bounds.
Each case held for the plan, so its rule is now stated once in the
specification or the interface, and a directed test folded into one of the
twelve testbench runs covers it. DR-20, DR-24 and DR-25 were already built
the settled way, and their new tests passed on the RTL as it stood. DR-21,
DR-22 and DR-23 needed RTL changes, and their tests failed before them.

.. list-table::
   :header-rows: 1
   :widths: 6 26 7 31 18 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - DR-20
     - The plan formed a request's status from its last completion alone. An
       eight-atom read whose atom 3 comes back with ``cpl_error`` and whose
       last atom is clean completes with OK, and the client uses bad data.
     - High
     - Every atom's completion is matched. An error bit per tracker entry,
       cleared at allocation, is set by ``cpl_error`` on any atom of the
       request, and the last atom's status is DATA ERROR when the bit, the
       last atom's own error or the parity check says so.
     - ``test=errors``, the eight-atom read above and errors on other atoms,
       each followed by a clean request, and ``test=model`` with errors on
       first, middle and last atoms
     - Pass (``test=errors``, ``test=model``), also on the RTL before this
       round. With the error bit removed the four directed requests end
       with OK
   * - DR-21
     - The ports opened at the end of the drain time on reset values. A
       client that starts at once keeps the tracker busy, so every
       scheduling write is refused while its requests are in flight, and
       requests can be served on bounds or patterns that are only half
       written.
     - Medium
     - ``CTRL.enable`` (0x020, reset 0) opens the ports. Scheduling writes
       are accepted only while it is 0 and the block is quiescent. Software
       programs first and then sets the bit.
     - Every run sets the bit after its configuration and checks that no
       port is ready before. ``test=clk_reset``, requests offered after the
       drain and not taken, and ``test=reprogram``, scheduling writes
       refused while the bit is 1, the bit cleared in mid-traffic, and the
       same writes accepted once the block is quiescent
     - Pass (every run, ``test=clk_reset``, ``test=reprogram``). Without
       the bit a port is ready at the end of the drain
   * - DR-22
     - The DRAM is not reset with the block. A ``clk`` reset in the middle of
       a run leaves its rows open, and the command generator comes out of
       reset with every bank idle, so its next ACT-1 goes to an open bank and
       its first REFab meets open banks.
     - High
     - After every ``clk`` reset the command generator waits the full
       tRFCab, issues PREab, waits tRPab and issues REFab before any
       activate. This ends inside the drain time. The bank protocol model,
       with the reset added, also showed that an ACT-1 already on DFI must
       get its ACT-2 during the reset.
     - ``test=clk_reset``, a reset between the activates and the column
       commands of runs, with banks open, and a reset just after a REFab.
       The timing monitor stands for the DRAM and is not reset
     - Pass with nine banks open at the reset (``test=clk_reset``). Without
       the fix an ACT-1 goes to an open bank
   * - DR-23
     - Two clients reading eight-atom runs from one bank pair with
       different rows take about 64 cycles per run instead of 16, because
       each run waits for the row cycle (tRC and tRP) of the run before it.
       The run queue is served in order, so every other client waits behind
       them. Eligibility looked only at credit, the head run and
       refresh, and the worst-case bounds left the stall out.
     - High
     - Eligibility also requires the head run's banks to be free of queued
       runs and of a row cycle that the arbiter's latency cannot hide, so a
       held run waits outside the queue. The row-cycle stall of 51 cycles
       behind a read and 72 behind a write enters the bound of every client
       that can meet a conflict, and the specification states the bank
       spacing that full rate needs.
     - ``test=cmdgen``, two clients on one bank pair in different rows while
       the others use free pairs, and the others' rate
     - Pass, ``conflict_atoms_per_kcycle`` at least 261 (``test=cmdgen``,
       figure in *Daly-DMC specification*, Pattern arithmetic), 0 without
       the check
   * - DR-24
     - The plan did not say when a throttled port reopens. With the miss
       register alone it reopens when the late request completes, and with
       the sticky flag only on a clear, so software and the bench cannot
       tell which to expect.
     - Medium
     - The throttle follows the sticky escalation flag. Only ``ESC_CLEAR``
       clears it, and a late entry that is still valid keeps it set through
       the clear, so the port stays closed until a clear after the late
       completion.
     - ``test=throttle``, a clear after the late request has completed and a
       clear while it is outstanding
     - Pass (``test=throttle``), also on the RTL before this round. With
       the throttle from the miss register alone the port reopens without a
       clear
   * - DR-25
     - Nothing cleared the histogram macros. They come up with arbitrary
       content, so every latency count starts from a random value.
     - Medium
     - Both RAMs are swept to zero after every ``clk`` reset and on
       ``HIST_CTRL.clear``, in 256 cycles inside the drain time, and the
       pending bits and the job queue are cleared with them.
     - RAM models that start with non-zero content. ``test=clk_reset``
       reads every bin as zero after a reset in mid-traffic, and
       ``test=single_atom`` after a clear with pending counts left, and
       both count correctly afterwards
     - Pass (``test=clk_reset``, ``test=single_atom``), also on the RTL
       before this round. Without the sweep a bin reads 0xFFFFFF00 after the
       reset


Review of the admission lane
============================

The single admission lane of the tracker changed the architecture after RTL
freeze, so the changed specification was reviewed against the requirements
before the RTL was changed. The reviewer read only the requirements and the
specification, worked the cases cycle by cycle and checked the queue and lane
bounds with a cycle model of the text. The text was fixed for every finding
before the RTL followed it. Results are from the bench on the changed RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 26 7 31 18 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - LR-1
     - The client's counts fell at an address-error release while the
       cancelled record was still queued. With all eight ports sending at
       cycles 0 and 2 and client 1 served last, client 1 got a new entry at
       cycle 4, sent again at cycle 6, and its queue held three records at
       cycle 8. A deeper queue only moves the fault, since the wait becomes
       23 cycles and the completion bound fails.
     - High
     - A pending count per client covers entries handed out and neither valid
       nor free, and a new entry is handed out only while it is below two.
       For a cancelled record the counts fall when the lane writes the entry
       as free.
     - ``test=errors``, an address error behind 0 to 7 records in the lane,
       then the tracker filled to all 48 entries
     - Pass (``test=errors``)
   * - LR-2
     - A release by index in the cycle in which the lane writes that entry
       was not covered. One reading leaves the entry valid with nothing to
       release it, so it goes late, closes the port for good and keeps the
       block from being quiescent.
     - Medium
     - The release is compared with the lane's record too, and a cancelled
       record is written as a free entry.
     - ``test=errors``, the release meeting its record in the queue, in the
       lane's write cycle and in a valid entry; TRACKER_INFO back to 0 and
       ``STATUS.quiescent`` set afterwards
     - Pass (``test=errors``)
   * - LR-3
     - "Moves with its late bit" could copy the stored bit only. The equality
       compare is true in one cycle, so a bound of 1 whose compare falls in
       the cycle the lane takes the record completes OK instead of LATE, and
       a clear before its completion reopens the port.
     - Medium
     - Every move, inside the queue, to the lane and to the entry, loads the
       late bit together with the compare of the current cycle.
     - ``test=throttle``, bounds 0 to 17 on an idle port and 1 to 17 on the
       client that the congested lane serves last
     - Pass (``test=throttle``)
   * - LR-4
     - Whether an address error raised ``esc_miss`` depended on other
       clients' traffic: a cancelled record still queued when its deadline
       passed set the miss after its ADDRESS ERROR completion had returned.
     - Medium
     - A cancelled record no longer counts as late, so such a request can
       miss only if its deadline passes before the release. The interface
       states the rule.
     - ``test=errors``, address errors with a long bound and with bounds of 0
       and 1
     - Pass (``test=errors``)
   * - LR-5
     - The interface's reasons for ready low missed the pending records, so a
       bench written from it expected a lone port ready again at cycle 4.
     - Medium
     - The interface lists the reason and the lone port's rate of two
       requests every six cycles.
     - ``test=exhaustion`` and ``test=clk_reset``, the lone port's pattern
     - Pass (``test=exhaustion``, ``test=clk_reset``)
   * - LR-6
     - TRACKER_INFO and quiescence were defined two ways, so a read two
       cycles after a transfer could give 0 or 1.
     - Medium
     - TRACKER_INFO counts valid entries only. Quiescence needs no valid
       entry and no record in a deadline stage, queue or lane, stated once.
     - ``test=errors`` and ``test=exhaustion``, TRACKER_INFO after the lane
       and at a full tracker
     - Pass (``test=errors``, ``test=exhaustion``)
   * - LR-7
     - The bound that keeps a completion behind its entry write rested on
       ``T_RCD`` and on the data path's earliest answer, and neither was in
       the interface. With ``T_RCD`` = 1 a completion is dropped as an unknown
       tag and its slot and entry leak.
     - Medium
     - ``T_RCD`` must be 8 or more, in the interface and the command
       generator, and the data path answers at the earliest in the cycle
       after the column command. The bound is given for both acceptance
       parities.
     - ``test=deadline`` at ``T_RCD`` = 8 with a next-cycle data path, both
       parities; in every run, each completion of an outstanding request must
       be taken, and no first column command may come sooner than 11 +
       ``T_RCD`` cycles after acceptance
     - Pass, the critical request completes at stamp + 23
       (``earliest_completion_cycles``)
   * - LR-8
     - The interface took any tag that names an outstanding request as that
       request's own, which no longer holds while its record is queued.
     - Medium
     - The interface says that such a tag counts as unknown until the entry
       is written, up to 19 cycles after acceptance.
     - Text only. A stray tag needs a faulty data path, which the bench does
       not model
     - Not tested
   * - LR-9
     - The specification gave a throttle figure of 3 before any run had
       measured it.
     - Low
     - Given as the expected figure until measured.
     - ``test=throttle`` (``throttle_cycles``)
     - 3, against 4 before the change
   * - LR-10
     - Wording left from the old admission: bound 2 in the throttle margin,
       "valid from admission" in the depth derivation, the reset paragraph
       and the error bit's clear.
     - Low
     - Rewritten.
     - Text only
     - n/a


Findings from the routed runs
=============================

Runs 10 to 14 and the sign-off of run 13 were read as a whole once the first
full pass had failed. Ten findings came out of that reading. Each was taken
to its cause, fixed there where the cause was ours, and shown by the run or
test in the last column. Run 18 is the release build, ``make signoff`` from
a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 5 27 32 24 12

   * - ID
     - Finding
     - Fix
     - Shown by
     - Result
   * - CF-1
     - The global route had no room: its zero overflow came from reserves
       of 0 on M4 and M6, while the peak horizontal cut reached the usable
       tracks.
     - Reserves of at least 0.25 on every signal layer (M2 0.30, M3 0.40),
       shared by the global route and the ECO. ``make route-cut`` records
       the cut per 1 um column by net class.
     - Run 15 (peak 2,704 wires, 1,390 of them admission lanes), run 17
       (peak 1,453), run 18
     - 0 overflow at the reserves, 538,055 um (run 18)
   * - CF-2
     - The tracker's broadcast of eight admission records to 48 entries
       was the cause of the demand.
     - One round-robin admission lane with a two-record queue per client,
       reviewed first (LR-1 to LR-10).
     - Run 15 cut and cell classes, the bench's directed lane tests, run 17
     - 59,696 cells synthesized (66,312 before), tracker 13,979 (20,640)
   * - CF-3
     - A register read crossed the strip in one cycle.
     - Strobe, address and write data registered in each unit.
     - The bench's register walk, run 18 sign-off ``slack``
     - Setup met at every corner (run 18)
   * - CF-4
     - Hold was repaired rather than designed, with 4,182 buffers after the
       tree of run 13.
     - Scan order by clock gate, SRAM clock taps by hold, far port
       registers on leaves of their own, client input groups balanced in
       the tree.
     - Clock-tree stage of runs 17 to 21
     - Scan-input buffers 2,659 to 492, SRAM-pin buffers 657 to 93. Run 18
       inserted 2,565 at the tree, 215 at the global route and 20 in the
       ECO (2,929, 288 and 9 in run 17); run 21 2,420 at the tree, 132 at
       the global route and 8 in the two ECO rounds. Client-input hold still takes about 1,250
       buffers, set by the 5% OCV window against a short pin path (open)
   * - CF-5
     - Skew and insertion at the port registers were not measured.
     - ``scripts/port_skew.tcl`` in ``make own-checks`` and ``make
       signoff``, seen to fail on run 13's database and on
       ``tests/cases/late_port_leaf.tcl``.
     - Own checks of runs 18 and 21, ``port_skew.tcl`` on runs 19 and 20
     - Closed by run 21. On the release build (run 18) sign-off's measure
       passes (38.0 ps against 62.5 ps) and the project's stricter bound
       fails 2 of 42 pairs (clients 0 and 6 at FF, 31.3 and 33.7 ps against
       a 27.7 ps window). Client input groups balanced in the tree at FF
       (run 19) leave client 2 at 62.2 ps at SS against 52.5 ps. Balanced
       at FF and SS (runs 20 and 21), all 42 pairs pass on run 21's final
       database in ``make signoff`` (largest client input spreads 35.0 ps
       at SS, 19.1 ps at FF); sign-off's measure reads 49.0 ps there
   * - CF-6
     - The ECO stage removed every signal wire and routed again.
     - Incremental global and detailed route of the changed nets only,
       with setup repaired to a 10 ps margin. Since run 19: two rounds,
       the second from the first one's route and extraction; a route that
       stops with DRT-1231 on an untouched pin loses that cell's wires and
       runs again; slews repaired to 5% under their limits.
     - ECO of runs 18, 19 and 21
     - Run 18: 0 markers before, 64 cells on 178 nets, 837, 46, 32, 1, 1,
       0 markers, setup -32.94 to +1.82 ps, hold -0.36 to +2.65 ps. Run 19:
       round 1 -23.67 to -9.15 ps (its estimate 20 ps better than routed),
       round 2 to +3.43 ps, hold +3.37 ps, but three slews up to 6 ps over
       the limit. With the slew margin of ``6e29b5e`` (run 21): round 1
       -21.20 to +13.09 ps, hold +0.52 to +2.80 ps, 84 cells on 169 nets,
       1,111, 51, 28, 0 markers; round 2 5 cells on 8 nets, 54, 1, 0
       markers, +13.09/+3.08 ps and no slew over its limit; sign-off
       ``electrical`` and ``slack`` pass
   * - CF-7
     - Detailed routing was stopped after two iterations.
     - No iteration bound in the flow that ``make signoff`` runs.
     - Runs 16, 17 and 18
     - 18,424, 2,327, 1,456, 46, 7, 7, 0 markers in 54.6 minutes (run 18)
   * - CF-8
     - ``scan_out`` was unknown after reset on the routed netlist, and the
       scan ports were badly driven.
     - Every chain ends on a flop with a reset that depends on no data
       input, and each scan port keeps its own net.
     - Run 18 sign-off ``structure``, own checks ``scan-sim`` and ``xcheck``
     - ``structure`` passes, 8 of 8 chains shift, ``scan_out`` known from
       cycle 1,160 of reset (run 18)
   * - CF-9
     - Mutant 98 (a tRP count bit stuck at 1) survived.
     - An exact tRP check in ``test=cmdgen``.
     - Mutant draw in CI
     - Killed
   * - CF-10
     - Clock-pin slew of 65.9 ps at TT on a port register.
     - Port registers far from their leaf get a leaf buffer of their own.
     - Sign-off ``clocks`` of runs 18 and 21
     - 44.0 ps at TT against 60 ps (run 18); 50.4 ps on a client port
       register in run 21, whose tree balances the client input groups

Findings from the review of run 21
==================================

Run 21's records were read after its sign-off. Two surviving mutants had no
reason written anywhere, and the block stood at 48% start utilization on the
outline of RTL freeze. The bench was held unchanged in that round, so the
mutant that a test could kill waited for the next change of the bench,
which came with release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 27 32 24 12

   * - ID
     - Finding
     - Fix
     - Shown by
     - Result
   * - AR-1
     - Start utilization of 48.14% of the outline of RTL freeze against
       the specification's 52%, about 1,400 um² of die without function.
     - The floorplan stage derives the core from the synthesized netlist
       at 52% (specification, section Present outline): 263.466 x
       65.880 um, die 267.786 x 70.200 um (18,798.6 um²). The grid, the
       supply points, the pins and the macros follow the new outline.
     - Own check ``utilization`` and sign-off ``goals`` on runs 22 and
       23; runs 22 to 24 (``runs/22_outline_52.rst`` to
       ``runs/24_release_stage_skew.rst``)
     - Closed by run 24 (release 1.1): 52.06%, die 18,798.6 um² against
       18,850, ``SIGNOFF PASS`` and own checks 0 failed
   * - AR-2
     - Mutant 24 survives: bit 8 of the refresh load
       (``T_RFCAB`` - 1) stuck at 1 in the compare ``load > down`` of
       ``after_long`` in ``cmd_gen``, which would keep a running refresh
       count only when a load shorter than it arrives.
     - None needed. REFab issues only with ``rfc_zero`` set, and
       ``rfc_zero`` is written from the same next value as ``rfc_count``
       in every cycle and at reset (count 223, flag 0), so at every REFab
       the running count is 0 and ``down`` is 0. The compare then picks
       ``load`` in both designs, or 0 against 0 when ``T_RFCAB`` is 0 or 1.
       The specification's rule that REFab waits for ``refresh_wait`` to be
       zero (*Daly-DMC command generator*, section Timing registers and
       bank counters) rules out a load shorter than a running count.
     - ``make prove-refab`` (in CI): ``tests/formal/refab_count.sh``
       proves by k-induction (depth 3) on a copy of ``cmd_gen`` that from
       the second cycle on no REFab issues while ``rfc_count`` is not
       zero, with the clock gates modelled as open (``rfc_count`` and
       ``rfc_zero`` are clocked by ``clk`` itself). On a copy whose REFab
       does not wait for ``rfc_zero`` (``tests/cases/refab_without_count.sed``)
       it finds a counterexample and fails
     - Equivalent, by proof, so no test can kill it; sign-off's own
       equivalence step did not settle it and counts it as a survivor
   * - AR-3
     - Mutant 103 survives: the zero test of the write-to-precharge load
       in ``bank_timer`` stuck at 0, so ``T_WRPRE`` = 0 loads 63 into the
       bank's precharge counter at WR16.
     - A test that programs ``T_WRPRE`` to 0 (with ``T_RAS`` and
       ``T_RDPRE`` small), writes to every bank (a test on four banks missed
       the mutant, which sits in ``bank[3]``) and checks that each
       precharge starts when no counter guards it, not 63 cycles after
       the write. The specification allows 0 (only ``T_RCD`` has a lower
       bound), so the mutant would be a real defect, and release 1.1's bench
       had no test with ``T_WRPRE`` at 0.
     - ``test=cmdgen``, ``T_WRPRE`` = 0 with writes to each of the 16
       banks (the mutant sits in ``bank[3]``), run 26
     - Killed in run 26. It survived in the draws of runs 18, 21 and 24
   * - AR-4
     - On the smaller outline (61% placed) setup misses on the completion
       unit's release stage: -43.3 ps after run 22's detailed route, and
       -26.0 ps at run 23's sign-off after two ECO rounds, each of which
       met its 10 ps margin on an estimate that read 28 and 38 ps better
       once routed. The release registers are clocked 40 ps before the
       register that launches their worst path. Run 22's tree also left
       client 5's skid registers 23 ps late (31.1 ps of spread at FF
       against 28.0 ps).
     - A gate whose group registers all lie outside the band moves as a
       whole (``c50f129``, run 23). Then (``7195bd6``, run 24) the release
       registers take their clock 25 ps later at SS, the global-route
       repair keeps a 20 ps setup margin, and the ECO routes again the
       nets that leftover router markers name.
     - Runs 22, 23 and 24; own check ``port-skew``; sign-off ``slack``
     - Port skew closed by run 23 (client 5 20.2 ps at FF at global route,
       all pairs pass at its sign-off). Setup closed by run 24: +19.82 ps
       at global route (run 23: -11.70 ps), -24.36 ps after its detailed
       route, where 53 nets exceeded the slew limit; the first ECO round's
       slew repair and setup repair brought it to +13.76 ps extracted, and
       sign-off reads +13.76 ps at SS
   * - AR-5
     - The ECO's router-marker clean-up (``7195bd6``) did not reduce run
       24's first-round markers: with the wires of the 53 named nets
       removed, the router, in the same session and on the same guides,
       left the same 39 markers, and only the second round's route, in a
       new session from the written database, removed them (as in run 23).
       A round that ends on markers with no later round would reach
       sign-off with them.
     - The ECO's repair rounds (``flow/patch_eco.tcl``) route in a new
       session each, bounded at 20 iterations, with no same-session
       clean-up.
     - Run 24's ECO log and record (section ECO rounds); sign-off
       ``routing`` on the second round's database; run 28, where the
       functional ECO's clean-up routed 1,016 named nets again and ended on
       the same 1,683 markers; run 29, markers by pass of the route and the
       repair rounds
     - Answered by run 29. The clean-up has not earned its place: in the
       ECO's route stage it had nothing to do (0 markers after 13
       iterations), and the ECO's repair rounds leave it out. They bound the
       router at 20 iterations and let the next round, in a session of its
       own, take up what is left, as release 1.1's second round did. Release
       1.1's own rounds keep it, since their files are frozen with the
       release
   * - AR-6
     - In the ECO's repair rounds a start cell that the repair upsized is
       set back when the larger cell overlaps the locked start cell beside
       it. Two 80 um nets with one load each (``u_cpl/_1609_`` and
       ``run_addr[28]``) stayed at 360 ps of slew against 320 ps at SS
       after two rounds, since each round's fix was the upsizing that it
       then undid.
     - A net whose driver was set back and which is over the slew or
       capacitance limit on the extraction gets a BUFx4 at the driver's
       place, which takes all its loads (``08b70c8``).
     - Run 29, repair rounds of the second, third and fourth versions
     - Closed by run 29: both nets within the limit after round 1 of the
       fourth version, and the three ``u_cpl`` pins that it left up to
       8.48 ps over the limit buffered by round 2. Sign-off's
       ``electrical`` check passed with 0 pins over the slew limit (worst
       302.1 ps against 320 ps at SS)
   * - AR-7
     - A repair round whose incremental global route leaves any overflow
       stops with GRT-0116, however small. Round 3 of run 29's fourth
       version (8 resizes, one hold buffer, 23 changed nets) stopped so on 4
       units of overflow in the whole block, 2 on M2 and 2 on M5, and the
       make target failed with it.
     - The rounds route globally with ``-allow_congestion`` and leave the
       overflow to the detailed route, whose markers the round counts
       (``4db1009``).
     - Run 29, round 3 run by hand with ``-verbose`` (4 units), and again
       with the change: 0 markers after 6 iterations
     - Closed by run 29; run 31's rounds ran with the change, which also
       stops the router's own rerouting around overflow, so they took
       another course than run 29's
   * - AR-8
     - The first ``[frozen]`` table listed every cell that the patch
       removed or added, fill included (17,430 names), and sign-off failed
       ``frozen`` on names that match no change: it counts a removed start
       cell (placement) and an added register (clock tree) as changes, and
       neither fill nor an added gate or buffer.
     - ``flow/patch_except.py`` lists the removed start cells, fill aside,
       and the added registers, from the masters in the start and final
       DEF (``162f6b9``): 656 and 57 names.
     - Run 29's sign-off (``frozen`` failed on the first table) and
       ``signoff run --only frozen`` on the second (passed); runs 29 and 31,
       full sign-off
     - Closed by run 29: ``frozen`` passes, ``cells_moved`` 0
   * - AR-9
     - No repair round looks at slew after its own route. Run 31's round 3
       met setup and hold with 0 markers, and sign-off then found
       ``u_tracker/patch_51/Y`` (a new gate, four loads, 21.7 fF) at
       335.4 ps against 320 ps at SS.
     - Not found. A fourth round, tried by hand on run 31's round 3
       database, saw the violation, inserted no buffer and left the net at
       335.8 ps (setup +4.33 ps), so it was not committed.
     - Run 31's sign-off (``electrical``); the fourth round by hand (run
       31's record, section Round 4)
     - Not pursued: the ECO flow is no longer the build (run 32 builds
       the whole block from the RTL), and its cause is not known

Review of the completion rule
=============================

The fix of DR-18 was reviewed twice before its RTL was accepted, each time
from the requirements, the changed sections of the specification and the
interface, and the RTL patch. The first version armed an entry at the
arbiter's grant of the request's last run, with the qualifier inside the
match. The second arms it at the column command of the last atom and keeps
the match as it was. Both reviews worked the cases by hand and with a small
directed testbench of the tracker.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Finding
     - Severity
     - Fix
     - Shown by
   * - CR-1
     - In the first version ``(armed | ~last)`` sat inside every entry's
       match, so ``cpl_tag[8]`` reached the hit vector and every release
       term, and its load roughly doubled (49 to 58 sinks plus a 40-sink
       inverter). In the unplaced synthesis its path to ``valid_q`` went from
       469 to 248 ps of slack, next to the worst pin path.
     - Medium
     - The match is left as in release 1.1. The arm bit joins only the
       release term, and the hit vector is qualified one cycle after the
       capture.
     - Synthesis of both versions timed at SS without wires: pins to the
       entries' ``valid_q`` +232.1 ps in release 1.1 and +227.1 ps with the
       fix, to ``hit_q`` +302.1 and +283.2 ps
   * - CR-2
     - With the arm at the last-run grant, a last completion between the
       grant and the run's first column command (at least 11 cycles at
       ``T_RCD`` = 8) was taken. The slot was then freed while the run still
       waited in the run queue with it, so a new request and the queued run
       held one slot.
     - Medium
     - Arm at the column command of the last atom: ``dfi_atom_valid`` and
       ``dfi_atom_tag`` are registered into the tracker and compared with
       each valid entry's ``{client, slot}``.
     - ``test=errors``, an early last completion on a two-run request,
       run 26 (refused on release 1.2's RTL, taken on release 1.1's)
   * - CR-3
     - The interface said the fault of a duplicated last completion comes
       with the early-completed request's own last completion. A chain of
       early completions on one slot can carry it further.
     - Low
     - The interface row now says the fault comes with the first last
       completion on that slot that finds no armed request.
     - Text
   * - CR-4
     - The design review row of DR-18 and the bench still described the
       defect as a limitation.
     - Low
     - DR-18 updated, the completion table tested in ``test=errors``.
     - ``test=errors``, run 26
   * - CR-5
     - The new release term changes the gate mapping of ``valid_q``'s cone,
       so the pin path is not identical at gate level. One entry synthesized
       alone lost 13.3 ps from the pins to ``valid_q`` without wires, within
       the mapping noise but close to the release margin of +13.76 ps.
     - Low
     - None in the RTL. The changed paths are timed at SS with extraction
       on the patched block before release.
     - The ECO's timing report after its route; run 27 reached its global
       route only (changed registers +125.53 ps, estimated)
   * - CR-6
     - A scratch stub of the clock gate that ignored its enable made every
       entry reload its key from the idle lane, which voided a first
       directed run.
     - Low
     - Directed runs use the clock-gate model of the scan simulation.
     - Scratch bench only, no project file
   * - CR-7
     - The specification (section Latency tracker and deadline misses) and
       the interface (section Completions) judged a request in time by the
       cycle in which its last completion is presented. An early last
       completion that is refused and a later one that is taken would then
       disagree.
     - Low
     - Both now say taken.
     - Text

No fault was found in these cases, each worked by the second review:
the entry is written by stamp + 19 and the first column command comes at
stamp + 11 + ``T_RCD`` or later, so the arm compare always finds the entry
(with ``T_RCD`` at least 8, which the command generator requires); a released
entry with a stale key cannot be armed, because the arm needs the entry
valid; a stray last completion before or in the same cycle as the
address-error release is refused; a ``clk`` reset at any point of the arm
pipeline clears it; a refused completion leaves the entry's error bit, the
release record, the counts and the valid count as they were. The bench of
release 1.1 passed on the fixed RTL, the bench of release 1.2 passes on it
in run 26, and the four-state check passes with ``cpl_tag`` unknown.


Defects at the ports
====================

Three faults of release 1.1's RTL with the completion rule were found at
the ports after release 1.1. Each was shown by a directed test that fails on
that RTL and passes on the fixed one, and the block was then built again
from the fixed RTL (run 33). That layout missed the project's port-skew
bound on one client input group (PD-4), which run 34 closed. Release 1.2
(run 35) carries all four repairs.

.. list-table::
   :header-rows: 1
   :widths: 5 27 32 24 12

   * - ID
     - Finding
     - Fix
     - Shown by
     - Result
   * - PD-1
     - Last completions in consecutive cycles lose histogram counts. The
       interface lets the data path hold completions and return them one
       per cycle, so every request in the tracker can complete back to
       back on bins whose pending bits are set. The eight-entry job queue
       overflowed from about 16 such updates on (fewer with APB histogram
       reads among them), and ``esc_fault`` rose with ``ESC_STATUS[11]``.
     - The job queue holds ceil(2 x ``TRACKER_DEPTH`` / 3) jobs, 32 at the
       built depth of 48 and 64 at 96, from the bound in the
       specification, section Statistics. An APB histogram read counts
       the matching jobs in the cycle in which it reads the RAM, so its
       acknowledge cycle is unchanged.
     - ``test=single_atom`` (its last part, ``+test=stat_burst`` alone):
       ``TRACKER_DEPTH`` last completions in consecutive cycles, each
       needing a job, with APB histogram reads back to back
     - Fixed. On the old RTL 17 of the 48 bins hold 1 instead of 2 and
       the fault rises; on the fixed RTL 48 of 48 updates are counted
       (``stat_burst_jobs`` 48), and at depth 96 96 of 96
   * - PD-2
     - A ``clk`` reset during a register read's answer gives OKAY with
       data 0. ``cfg_regs`` cleared ``rdata_q`` and ``error_q`` with
       ``ack_q``, while the bridge takes them up to two ``apb_pclk`` edges
       after ``ack`` rose. A refused access turned into OKAY the same way.
     - ``rdata_q`` and ``error_q`` have no reset, so the answer stays
       stable while the bridge can still take it.
     - ``test=clk_reset``: an ID read and a refused scheduling write with
       a ``clk`` reset at 48 times from 0 to 38 ns after the setup edge
     - Fixed. On the old RTL 24 of 48 reads answer OKAY with 0 and 24 of
       48 refused writes answer OKAY; on the fixed RTL none
   * - PD-3
     - The reset assertion reached the synchronously reset flops
       asynchronously. ``reset_sync`` cleared its output without a clock,
       so at the first edge after the assertion each register resolved it
       on its own, and no timing check covered it. With a 50 ps skew an
       ACT-1 could leave without its ACT-2, and an APB write could be
       performed with data 0.
     - ``reset_sync`` is a two-flop synchronizer of the reset level with
       no clear, so assertion and release both leave a flop on the
       domain's clock and the reset tree is a timed path. Outputs show a
       reset from the third edge at which the input is low. The reset
       ports have an input delay of 0 on their synchronizer's clock, and
       scan stitching counts the synchronizer flops as known.
     - ``make reset-skew`` (a second copy of the block gets both
       synchronized resets 50 ps late); ``test=clk_reset`` and
       ``test=apb_reset`` on the edge at which outputs show a reset, an
       ACT-1 swept across the assertion and an APB write with
       ``apb_presetn`` at each edge around its setup
     - Fixed. On the old RTL all five skew cases fail (one ACT-1 without
       ACT-2, one ACT-2 alone, ``REFRESH_INTERVAL`` written as 0); on the
       fixed RTL all five pass
   * - PD-4
     - The routed tree spread client 5's input registers 55.6 ps at SS
       against the 52.5 ps window of the own check ``port-skew`` (run 33;
       41 of 42 group and corner pairs passed). The clock tree stage
       balances each group on estimated wires, and there the group spread
       33.3 ps. Routed and extracted, the ungated leaf of the valid flop
       came 24 ps earlier at SS than its estimate and the skid gates'
       leaves about 6 ps; global-route estimates missed the same way.
     - Each ECO round balances the client input groups again on the
       extracted route that it reads (``flow/eco_balance.tcl``): registers
       of one clock net early of their group's band get a chain of one to
       three clock buffers beside them, fed from their own net. Registers
       late of the band are left, since an earlier tap on the tree above
       would route that net again and move every register below it.
     - Own check ``port-skew`` on run 33 (fails) and on run 34, built by
       ``make signoff`` from a clean clone with the balance
     - Fixed in run 34: 42 of 42 pairs pass; client 5's inputs spread
       19.0 ps at SS and 7.9 ps at FF. Client 3's, which the balance left
       (its two late class registers sit behind the arrival-stamp gate),
       are the tightest at 49.9 of 52.5 ps at SS and 25.3 of 27.6 ps at FF

