=======================
Daly-DMC specification
=======================

Daly-DMC is the request scheduler and latency monitor of one x32 LPDDR5-6400
channel. It takes requests from eight clients, splits them into 64-byte atoms,
arbitrates between the clients and drives the DFI command interface. Meanwhile
it watches every request against a deadline programmed per client and traffic
class. A request that misses its deadline throttles its own client's port and
raises an escalation to the SoC safety manager. The block runs on the channel's
800 MHz command clock (``clk``, 1.25 ns) and takes its configuration over APB
on a separate 100 MHz clock (``apb_pclk``). It is built flat as the single
level ``daly_dmc`` in ASAP7, with RVT and LVT cells only.

A 64-byte atom on a x32 bus at 6400 MT/s is a burst of 16 beats, which takes
two command-clock cycles. One atom every two cycles is the channel's full rate
(25.6 GB/s), and the whole pipeline is planned around that two-cycle atom slot.

The DRAM decides which traffic reaches the full rate. An activate takes two
command cycles, and tRRD and tFAW (4 and 16 cycles at LPDDR5-6400) allow one
activate every four cycles, so traffic that opens a row for every atom peaks at
one atom every four cycles. We therefore serve a run of consecutive atoms of one
request with one activate per bank. The memory map alternates consecutive atoms
between two banks in different bank groups, so an aligned 512-byte block lies in
one row of each bank, and a run of eight atoms costs two activates and eight
column commands in 16 cycles. Full rate holds for same-direction requests of
eight or more aligned atoms. Arbitration, the memory map, the command encoding,
the patterns and the LPDDR5 timings are specified in the back-end part of this
specification, *Daly-DMC command generator*.

The structure follows the reconfigurable real-time memory controller of T-CREST
D4.1 "Reconfigurable memory controller concepts". The atomizer and the
credit-controlled static-priority (CCSP) arbiter come from its section 3.2.1,
the memory map and the pattern-based command generator from section 3.2.2, and
reprogramming only while the controller is quiescent from section 3.3. The
latency tracker, the bound per client and class with its throttle and
escalation, and the latency histograms are this block's own.


Data flow
=========

A request is accepted at its client port, where it is stamped with the time
base and takes a context slot and a tracker entry. The atomizer splits it into
runs of up to eight atoms, the arbiter grants one run at a time, and the command
generator turns the run into LPDDR5 commands on DFI, with a tag on each column
command. The data path reports the completion of every atom on the south edge.
The completion of a request's last atom releases its tracker entry, reads its
context, returns ``{status, id}`` to the client and bins the latency.

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 52

   * - Unit
     - Module
     - Count
     - Function
   * - Client port
     - ``client_port``
     - 8
     - Two-entry skid buffer, ready and throttle flops, stamp, two held slots
       and entries, completion return register
   * - Atomizer
     - ``atomizer``
     - 8
     - Address check, split into runs in request order, free list of the
       client's 32 context slots
   * - Context store
     - ``ctx_ram`` (``fakeregfile_32x46``)
     - 8
     - Stamp, ID, length, class and parity of up to 32 outstanding requests
   * - Time base
     - ``time_base``
     - 1
     - 20-bit cycle counter
   * - Latency tracker
     - ``lat_tracker``
     - 1
     - ``TRACKER_DEPTH`` deadline entries, per-cycle compare, per-client miss,
       entry allocation, bounds, caps, escalation flags
   * - Arbiter
     - ``ccsp_arbiter``
     - 1
     - CCSP over the eight head runs, with per-client rate, burst and priority
   * - Memory map
     - ``mem_map``
     - 1
     - Atom address to bank, row and column
   * - Command generator
     - ``cmd_gen``
     - 1
     - Run queue, patterns, bank timing counters, refresh timer, DFI command
       register
   * - Completion unit
     - ``cpl_unit``
     - 1
     - Context read, status, completion return, slot release, statistics
       record
   * - Statistics
     - ``stat_unit``
     - 1
     - Latency to bin, pending bit per bin, job queue, read-modify-write of the
       histograms, clear sweep
   * - Histograms
     - ``hist_ram`` (``fakeram7_256x32``)
     - 2
     - Read and write latency, 32 bins per client, 32-bit saturating counters
   * - APB bridge
     - ``apb_bridge``
     - 1
     - APB slave on ``apb_pclk``, four-phase handshake into ``clk``
   * - Registers
     - ``cfg_regs``
     - 1
     - Decode, quiescence check, status, capacity, drain timer, internal
       configuration bus
   * - Wrappers
     - ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - many
     - Kit ICG with test enable, two-flop synchronizer, reset synchronizer

``TRACKER_DEPTH`` is the one sizing parameter. It is 64 as planned, may be set
from 48 to 96 in steps of 16, and is chosen after the first synthesis. Nothing
else scales. A client can hold at most 32 outstanding requests (its context
depth), and all clients together at most ``TRACKER_DEPTH``.


Request word and context
========================

Client ``c`` drives bits ``[64c+63:64c]`` of ``cli_req_data``. Every bit of the
word is used.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - 63
     - ``write``
     - 1 for a write, 0 for a read
   * - 62:61
     - ``class``
     - Traffic class, selects the bound ``BOUND[c][class]``
   * - 60:47
     - ``id``
     - Returned unchanged with the completion
   * - 46:39
     - ``length``
     - Number of atoms minus one (0 is 64 bytes, 255 is 16 KiB)
   * - 38:0
     - ``address``
     - Byte address of the first atom, 64-byte aligned

A request is an address error when ``address[5:0]`` is not zero, or when its
last atom reaches the programmed capacity, that is when
``address[38:6] + length >= CAPACITY * 64`` in 33-bit arithmetic (``CAPACITY``
is in 4 KiB units of 64 atoms). For example, with 1 GiB programmed
(``CAPACITY`` = 0x40000), a write of 256 atoms starting at byte 0x3FFF_FFC0 is
an error although its first atom is legal. An address error is admitted like
any other request, issues no atom and completes with ADDRESS ERROR status.
``CAPACITY`` resets to 0, which makes every request an error until it is
programmed. The memory map uses 27 bits of the atom address, so the capacity
must not be set above 8 GiB.

The context word is written into the client's ``ctx_ram`` at the request's
slot, one cycle after acceptance, and read back when its last atom completes.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - 45:26
     - ``stamp``
     - Time base in the acceptance cycle
   * - 25:12
     - ``id``
     - Request ID
   * - 11:4
     - ``length``
     - Atoms minus one
   * - 3:2
     - ``class``
     - Traffic class
   * - 1
     - ``write``
     - Direction, selects the histogram
   * - 0
     - ``parity``
     - Even parity, so that the XOR of all 46 bits is 0


Admission and entry sharing
===========================

``cli_req_ready`` comes straight from a flop in the client port. The port is
ready only when its skid buffer has room, its client is not throttled, and it
already holds a free context slot and a tracker entry for the transfer that may
be accepted while ready is high. A request therefore never waits inside the
block without a stamp. The stamp is the value of the time base during the cycle
in which ``cli_req_valid`` and ``cli_req_ready`` are both high, and the
deadline is the stamp plus ``BOUND[c][class]``, modulo 2^20.

The request pins go straight into the skid buffer, so the port learns of a
transfer one cycle after it. To stay exact, the ready flop is low in the cycle
after every ready cycle, and a port accepts at most one request every two
cycles. That is far more than the channel needs, which at full rate is one
request every two cycles for all eight clients together even with single-atom
requests.

Each port holds up to two context slots and two tracker entries ahead of need.
The atomizer offers the lowest free slot, and the tracker hands out one free
entry per cycle to the ports in round-robin order. An entry held by a port
counts against its client's share from the moment it is handed out.

All clients draw tracker entries from one array. Each client has
``TRACKER_DEPTH``/16 reserved entries, four at a depth of 64, and the other
``TRACKER_DEPTH``/2 entries form a common pool. A client uses its reserved
entries first and then takes pool entries while its share of the pool is below
its cap (``ENTRY_CAP[c]``, reset to the pool size). At depth 64 there are 32
reserved and 32 pool entries.

The caps keep low-priority clients from emptying the pool. Take clients 6 and 7
streaming long requests while client 0, at top priority, streams short ones.
With ``ENTRY_CAP`` at 12 for clients 6 and 7, each of them holds at most 16
entries, eight pool entries stay free for the others, and client 0 always has
its four reserved entries. A client that has used everything it may hold sees
its port go not ready, so the time it waits is back-pressure on the client and
not latency inside the block.

The plan first reserved ``TRACKER_DEPTH``/8 entries per client. At depth 64
that reserves all 64 entries, leaves no pool, and limits every client to eight
outstanding requests whatever its cap.


Latency tracker and deadline misses
===================================

Each tracker entry holds a valid bit, the client, the context slot, the
deadline, a sticky late bit and the error bit of its atoms. The time base
``now`` counts up by one every ``clk`` cycle from 0 after reset and wraps at
2^20. The miss rule is defined once, in cycles:

- An entry is late in cycle *j* if it is valid during cycle *j* and
  ``(now_j - deadline) mod 2^20`` lies in 1 to 2^19 - 1. The client's miss
  register is set at the end of cycle *j*, and the entry's late bit stays set
  until the entry is released.
- A completion presented with ``cpl_valid`` high in cycle *k* releases its entry
  at the end of cycle *k*. The request is in time if ``now_k <= deadline``,
  that is if the entry is not late in cycle *k*, and its latency is
  ``now_k - stamp`` modulo 2^20.

Because the entry is released at the same edge that captures the last
completion, a request captured with ``now`` equal to its deadline is in time
and is never seen late. A request captured one cycle later is LATE.

The entry turns valid two cycles after the acceptance edge, when ``now`` reads
stamp + 2. It stores the deadline plus one and compares it with ``now`` for
equality, and the sticky late bit keeps the result from then on. That is
cheaper than a subtraction in every entry and gives the same answer, because
bounds are at most 16 bits and far below 2^19. A bound of 0 or 1 has already
passed when the entry turns valid, so such an entry starts late. Every entry is
compared in every cycle, and the late entries are reduced to eight per-client
misses in the same cycle.


Throttle and escalation
=======================

A miss is counted from edge 0, the clock edge at which ``now`` first exceeds a
deadline.

.. list-table::
   :header-rows: 1
   :widths: 10 54 36

   * - Edge
     - Event
     - Place
   * - 0
     - ``now`` becomes deadline + 1, so the entry is late in the next cycle
     - Time base
   * - 1
     - Per-client miss register set
     - Tracker, middle of the strip
   * - 2
     - Escalation flag and ``esc_miss`` set, ready flop of the client's port
       cleared
     - Tracker and client slice
   * - 3
     - First edge at which no transfer is accepted
     - Client port

The port stays throttled while the miss register or the escalation flag is
set. The flag is sticky and is cleared by writing ``ESC_CLEAR``. If a late
entry of that client is still valid, the miss register sets it again at once,
so a clear in the same cycle as a miss leaves the flag set. ``esc_fault``
collects the faults: an unknown completion tag, a context parity error and a
statistics overflow.

The miss register sits with the tracker at the middle of the client zone,
between clients 3 and 4, so that one cycle carries the throttle to either end.
The budget is worked out under `Sizes and margins`_.


Completion path
===============

The data path presents at most one completion per cycle, in the order in which
the atoms were issued on DFI, with the tag ``{last, client, slot}`` that came
out on ``dfi_atom_tag`` with the atom's column command. ``cpl_*`` is captured
at the south pins, and the tag is matched against the tracker entries in the
same cycle, so that the last completion releases its entry at the capture edge.
A completion with ``cpl_error`` sets the entry's error bit. A completion whose
tag matches no valid entry (a duplicate, or one issued before a reset) is
dropped and sets the unknown-tag fault.

After the capture of a last completion in cycle *k*, the completion unit reads
the client's context in cycle *k* + 1, checks its parity and forms the status
in cycle *k* + 2, and the client sees ``cli_cpl_valid`` in cycle *k* + 4. The
status priority is ADDRESS ERROR, then DATA ERROR, then LATE, then OK. The same
register that returns the completion also frees the context slot, and one stage
later ``{client, write, latency}`` goes to the statistics. A parity error gives
DATA ERROR and a fault, and the request is not binned, because its stamp cannot
be trusted.

Address errors come straight from the atomizers. The completion unit takes them
round-robin in cycles when no pin completion is in its context stage, returns
them, frees their slots, releases their tracker entries by index and does not
bin them.

Atoms of one client are issued in request order, so a client's completions come
back in request order. An address error can overtake earlier requests of the
same client that are still in flight, because it issues no atom.


Statistics
==========

Each completed request adds one to a bin of its client in the read or the write
histogram. The bin is ``min(31, latency >> BIN_SHIFT)``. At the reset value of
3, bins are eight cycles wide, so they cover 0 to 247 cycles and bin 31 takes
everything longer. The RAM address is ``{client, bin}``, and counters saturate
at 2^32 - 1.

A histogram is a single-port RAM, so an update is a read in one cycle and a
write of the word plus two in the next. To halve that traffic, a flop per bin
(512 in all) holds a pending count of one. The first update of a bin sets its
pending bit, and the second clears it and pushes a job into an eight-entry
queue. A job reads the RAM in one cycle and writes it in the next, so the next
job, even for the same bin, reads the written word and no forwarding is needed.
The engine does one job every two cycles at most, and real traffic needs at
most a quarter of that, because single-atom requests complete at most once
every four cycles.

An APB histogram read takes the RAM ahead of the next job and waits at most
one cycle. It returns the RAM word plus the pending bit plus two for each job
of that bin still in the queue, saturated, which is exactly the number of
updates that had passed the pending stage. Reads are therefore exact and never
go backwards. The plan had kept every fourth RAM cycle for APB. Giving the read
priority instead keeps the engine at full speed whenever no read waits.

When an update needs a job and the queue is full, the update is lost, the
pending bit stays set and ``esc_fault`` is raised with the statistics overflow
cause, so every lost count gives a fault. The queue absorbs 16 back-to-back
updates that all need a job.

After a ``clk`` reset, and on a write of ``HIST_CTRL.clear``, the pending bits
and the queue are cleared and both RAMs are swept to zero in 256 cycles.
Updates during the sweep are not counted, and histogram reads return 0. After a
reset the sweep ends well inside the drain time.


Configuration and quiescence
============================

Each configuration field lives in the unit that uses it: bounds and entry caps
in the tracker, credits and priorities in the arbiter, patterns, timings and
refresh in the command generator, the bin shift in the statistics unit, and the
capacity in ``cfg_regs``. ``cfg_regs`` reaches them over one internal bus, so
no wide static configuration bus runs along the strip. The register map is in
*Daly-DMC interface*.

Writes to the scheduling registers are accepted only while the hardware sees
the block quiescent, and otherwise complete with ``apb_pslverr`` and change
nothing. The block is quiescent when the tracker holds no valid entry, every
skid buffer is empty, every atomizer, the arbiter, the command generator and
the completion unit are idle. The command generator is not idle while a refresh
is due, so a scheduling write can be refused even without traffic and must be
retried. Software stops its clients, polls ``STATUS.quiescent`` and then
reprograms. This is the quiescent reconfiguration of T-CREST D4.1
"Reconfigurable memory controller concepts", section 3.3, reduced to register
writes.

The refresh interval is the exception. LPDDR5 needs a shorter interval above
85 C, and the block is specified at 100 C, so ``REFRESH_INTERVAL`` can be
written at any time. It goes to a shadow register that takes effect when the
refresh timer next expires, so a change never splits a refresh sequence. Status
and escalation reads, ``ESC_CLEAR`` writes and histogram reads are also allowed
at any time.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 24 24 38

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - 1.25 ns
     - 10 ns
     - Everything but the APB slave
   * - ``apb_pclk``
     - 10 ns
     - 10 ns
     - APB slave and its half of the handshake

The SDC clocks carry the port names. The two clocks are asynchronous. The only
crossings are the APB handshake and the two resets. The handshake's request
level, and its busy, acknowledge and link-up levels, pass through ``sync_2ff``,
while address, write data and read data are held stable until the other side
has seen the level. Crossing paths are constrained with ``set_max_delay
-ignore_clock_latency`` of one ``clk`` period and ``set_false_path -hold``.

``rst_n`` resets the ``clk`` domain and ``apb_presetn`` the ``apb_pclk`` domain,
each through its own ``reset_sync`` with asynchronous assertion and release two
edges later. Every other flop resets synchronously, because the ASAP7 scan flop
has no asynchronous reset. ``clock_gate`` keeps its clock running while its
domain is in reset, so that the synchronous reset reaches the flops behind it.

A reset of the ``clk`` domain alone clears all traffic, tracker entries,
configuration registers, escalation flags and histograms. While it is held, no
port is ready, completions are dropped, ``esc_miss`` and ``esc_fault`` are low,
and the APB bridge, which keeps running, completes every access at once with
``apb_pslverr`` and no effect. The bridge keeps its link to the ``clk`` side
down until 64 cycles after the synchronized release, which is long enough for
it to see even the shortest reset pulse. The drain time then keeps the ports
not ready and drops completions until 1024 cycles (1.28 us) after the release.
The data path returns every completion within 512 cycles of its column command,
so no completion issued before the reset can complete a new request that reuses
its slot. The histogram sweep ends inside the drain time.

A reset of the ``apb_pclk`` domain alone abandons the APB access in progress.
If the request had already been raised, the ``clk`` side performs that access
exactly once, and otherwise not at all. The bridge waits until the old
handshake has returned to idle before it starts the next access, so the access
can never be repeated or answered with an old result. Traffic, configuration
and escalation in the ``clk`` domain carry on unchanged.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 by case
analysis and both clocks run at 10 ns. Clock gates are instantiated in RTL
through ``clock_gate`` (kit ``ICGx1``) with their test enable on ``scan_en``.
While ``scan_en`` is 1, ``reset_sync`` holds its domain out of reset, so that
shifting does not reset the logic behind it, and the histogram RAMs are not
enabled, so that shifting cannot write them.

Scan uses eight chains. Chain 0 holds the ``apb_pclk`` flops and chains 1 to 7
the ``clk`` flops, so that no chain crosses a clock domain. Every flop is
swapped for its scan twin after synthesis, and the chains are stitched in
placement order. No chain ends on the first stage of a synchronizer.


Ports
=====

Every output comes straight from a flop and every input goes straight into one.
The exceptions are the completion inputs, which also feed the tracker's release
match in the capture cycle, and APB, which has a whole 10 ns period. Port
budgets are counted from the mean clock arrival at the port registers. Every
port, register and transfer rule is listed in *Daly-DMC interface*.

.. list-table::
   :header-rows: 1
   :widths: 14 56 15 15

   * - Edge
     - Ports
     - Budget
     - Pins
   * - North
     - ``cli_req_valid``, ``cli_req_ready``, ``cli_req_data``,
       ``cli_cpl_valid``, ``cli_cpl_data``, in client order from west to east
     - 450 ps
     - 664
   * - South
     - ``dfi_cs``, ``dfi_address``, ``dfi_atom_valid``, ``dfi_atom_tag``,
       ``cpl_valid``, ``cpl_tag``, ``cpl_error``, ``clk``, ``rst_n``
     - 600 ps out, 550 ps in
     - 38
   * - East
     - ``apb_*``, ``esc_miss``, ``esc_fault``
     - 4.0 ns, 650 ps
     - 92
   * - West
     - ``scan_en``, ``scan_in``, ``scan_out``
     - shift only
     - 17


Floorplan
=========

The block is a strip of about 253 um by 65 um of core, between the SoC
interconnect on the north and the channel's PHY and data path on the south. The
outline is computed from the synthesized area (see `Sizes and margins`_), and
it is fixed at RTL freeze. A margin of 2.16 um separates the core from the die
edge.

- **East zone.** The eastern 40 um hold no client logic. Both ``hist_ram``
  macros sit there flush with the south core edge, 8 um clear of the east
  edge so that the east pin band stays free of macros. They are mirrored about
  a 12 um channel between them, which holds the statistics unit. The APB
  bridge, ``cfg_regs`` and the escalation flops lie above the macros, next to
  the east pins.
- **North band.** The rest of the strip holds eight client slices of
  equal width (about 26.6 um), client 0 at the west end, each under its own
  pins. A slice holds the port registers, the atomizer and the slot free list.
  Its ``ctx_ram`` is centred in the slice, flush with the north core edge.
- **Middle.** The latency tracker and the time base sit at the middle of the
  client zone, between clients 3 and 4, with the arbiter just below them.
- **South band.** The memory map, the command generator and the bank counters
  sit at the middle under the DFI pins, with the completion registers beside
  them. ``clk`` and ``rst_n`` enter at the middle of the client zone on the
  south edge, the DFI pins lie within one slice west of them and the completion
  pins within one slice east.

Every macro has its signal pins on M4 along one long edge, the west edge in
orientation R0. The context macros of clients 0 to 3 are mirrored (MY) and
those of clients 4 to 7 are not, so that every pin edge faces the middle of the
strip, where the completion unit reads them. Of the histogram macros, the
western one is mirrored and the eastern one is not, so that both pin edges face
the channel between them. Every macro has a 2 um halo, and tap cells are
placed every 25 um.

The macros block M1 to M4, so only M5 to M7 carry signals over them.
Horizontal routing along the strip uses M2, M4 and M6, and the long per-client
wires (throttle, completion return, tracker grants) are planned on M4 and M6
below the north macro band.


Physical rules
==============

- Signals route on M1 to M7. M8 and M9 carry power only, and the ``VDD`` and
  ``VSS`` block pins are the M9 straps.
- The power grid has M1 and M2 followpins, M5 and M6 straps at a 5.4 um pitch,
  M7 straps at 21.6 um, and M8 and M9 straps 1.6 um wide at 10.8 um and
  21.6 um. Over every macro, M5 straps at a 1.6 um pitch pick up its M4 supply
  rails and hand them to the M6 straps.
- Static IR drop must stay within 2.5% per rail, with 1.5 mW per
  ``fakeregfile_32x46`` and 3 mW per ``fakeram7_256x32`` at full load, or
  18 mW of macro power in all.
- The constraints drive every input with ``BUFx2_ASAP7_75t_R`` and load every
  output with 4 fF.
- The SRAM macros come with a typical timing view only. Their arcs carry a
  derate of 10% on top of the 5% OCV, and figures that rest on them are
  estimates.


Restricted kit
==============

The automotive derivative drops the SLVT implant mask, so the block must close
with RVT and LVT cells only. A script builds the restricted kit into ``build/``
from the installed ASAP7 platform at build time. It leaves out every SLVT
library, LEF, GDS and cell list, cuts the SLVT cells out of the files that mix
threshold flavours, and changes nothing else. Synthesis and every later stage
read only the restricted kit, and a check counts zero SLVT instances after
synthesis, after each stage, in the routed netlist and in the GDS.

Synthesis runs in OpenROAD-flow-scripts up to ``1_synth``. Floorplan, power
grid, placement, clock tree, routing, ECO and GDS are the project's own Tcl
stages, each of which saves a database.


Model checking
==============

The bank command protocol of the command generator is model-checked in Murphi
before its RTL, at the smallest size at which commands to different banks
collide. The model, what it leaves out and what it found are described in the
back-end part.


Sizes and margins
=================

Outline
-------

The macros are fixed by the kit, and the standard-cell area is the plan's
estimate of 50,000 cells at a mean of 0.14 um².

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Item
     - Count
     - Size (um)
     - Area (um²)
   * - ``fakeregfile_32x46``
     - 8
     - 6.08 x 16.80
     - 817
   * - ``fakeram7_256x32``
     - 2
     - 8.36 x 42.00
     - 702
   * - Standard cells, estimate
     - 50,000
     -
     - 7,000
   * - Total placed, estimate
     -
     -
     - 8,519
   * - Core at 52% utilization, estimate
     -
     -
     - 16,383
   * - Standard cells, measured after first synthesis
     -
     -
     - to be filled
   * - Core at 52% utilization, measured
     -
     -
     - to be filled

The floorplan script derives the outline from the synthesized area. The core
height is the height of a 4:1 strip rounded up to a whole number of 4.32 um
steps (16 rows of 0.27 um, or 90 M4 tracks), so that row pairs stay whole and a
macro flush with either edge has its pins on track. The width is the area over
the height, rounded up to whole sites of 0.054 um. With the estimate,
sqrt(16,383 / 4) = 64.0 um rounds up to 15 steps, or 64.8 um, and the width is
252.9 um, so the core is 252.9 um by 64.8 um (3.9:1) and the die 257.2 um by
69.1 um. The histogram macros then leave 22.8 um above them for the APB and
escalation logic. The first synthesis replaces the estimate, and the outline is
fixed from it at RTL freeze.

Pins per edge
-------------

The pin counts follow from the port table. On the north edge each client has
1 + 1 + 64 + 1 + 16 = 83 pins (request valid, ready, word, completion valid and
completion data), so the edge holds 8 x 83 = 664. The south edge holds
1 + 14 + 1 + 9 = 25 DFI pins, 1 + 9 + 1 = 11 completion pins, ``clk`` and
``rst_n``, 38 in all. The east edge holds 83 APB pins (clock, reset, select,
enable, write, 12 address, 32 write data, 32 read data, ready and error) and 9
escalation pins, 92 in all, and the west edge holds the 17 scan pins.

The north and south edges take pins on vertical M5 and the east and west edges
on horizontal M4. The ASAP7 technology LEF gives both layers a pitch of 48 nm.
The table uses the estimated outline.

.. list-table::
   :header-rows: 1
   :widths: 22 9 9 14 12 12 22

   * - Pin range
     - Pins
     - Layer
     - Length (um)
     - Tracks
     - Track use
     - Span at one pin per four tracks (um)
   * - One client slice
     - 83
     - M5
     - 26.6
     - 554
     - 15%
     - 15.9
   * - North edge
     - 664
     - M5
     - 252.9
     - 5,268
     - 13%
     - 127.5
   * - DFI, one slice
     - 25
     - M5
     - 24.6
     - 512
     - 5%
     - 4.8
   * - East edge
     - 92
     - M4
     - 64.8
     - 1,350
     - 7%
     - 17.7
   * - West edge
     - 17
     - M4
     - 64.8
     - 1,350
     - 1%
     - 3.3

Even with a pin only on every fourth track, a client's 83 pins take 15.9 um of
its 26.6 um slice. One layer per edge is enough, and M7 is not needed for pins.

Throttle path
-------------

The throttle takes two register stages from edge 0, so the first edge at which
the port refuses a transfer is edge 3, against the specification's bound of 5.
That leaves two cycles of margin. The first cycle is spent inside the tracker
on the compare of every entry and the reduction to eight misses. The second
carries the miss from the middle of the strip to the ready flop in the client
port. The farthest port belongs to client 0, whose slice centre lies 93 um
west of the tracker and about 20 um north of it, so the wire is about 115 um
long. On M6, with the platform's 11.9 ohm/um and 0.18 fF/um, that is 1.4 kohm
and 20 fF, a wire delay of 10 to 14 ps. With a driver and a repeater, the
transport takes a small part of the 1.25 ns cycle, so it needs no pipelining,
and the two spare cycles stay as margin.

Tracker depth
-------------

By Little's law the number of requests in flight is the request rate times the
time each one spends in the block. An entry is valid from admission to the
capture of the last completion, a round trip *W*. At the channel's full rate of
0.5 atoms per cycle, requests of *n* atoms arrive at 0.5/*n* per cycle, so the
tracker needs 0.5 *W*/*n* valid entries to keep the channel full. On top of
those, each active port holds up to two entries ahead of need, 16 in all.

*W* has three parts. From acceptance to the first column command takes about 25
cycles: two to reach the skid buffer output, about six through the atomizer and
the arbiter, and about 17 in the command generator (ACT-1 to ACT-2, then tRCD
of 15). The run itself adds 14 cycles from its first to its last column
command for eight atoms. The data path adds its latency from the column
command to the completion, which is at most 512 cycles and 32 cycles in the
testbench.

.. list-table::
   :header-rows: 1
   :widths: 36 10 16 14 12 12

   * - Traffic
     - Atoms
     - Rate (req/cycle)
     - *W* (cycles)
     - Valid
     - With held
   * - Eight atoms, data path 32 cycles
     - 8
     - 1/16
     - 71
     - 5
     - 21
   * - Eight atoms, data path 512 cycles
     - 8
     - 1/16
     - 551
     - 35
     - 51
   * - One atom, activate-limited, data path 32 cycles
     - 1
     - 1/4
     - 57
     - 15
     - 31
   * - One atom, activate-limited, data path 512 cycles
     - 1
     - 1/4
     - 537
     - 135
     - 151

With requests of eight atoms, 48 entries leave 32 valid entries after the held
ones, which keep the channel full for any round trip up to 32 x 16 = 512
cycles, that is a data path latency up to about 470 cycles. A data path at the
full 512-cycle limit needs 51 entries, which the planned 64 cover. Single-atom
traffic is limited to one atom every four cycles by tRRD and tFAW, and needs
0.25 *W* valid entries. With a data path near 32 cycles that is 15, well within
48. Only a slow data path makes single-atom traffic tracker-bound, at about
32/*W* requests per cycle for a depth of 48.

Pattern arithmetic
------------------

The rates are derived in *Daly-DMC command generator*. A run of eight
same-direction atoms takes 16 cycles, which is 500 atoms per 1,000 cycles.
Traffic that needs an activate for every atom reaches 250. With clients 0 to 3
reading and 4 to 7 writing, served in turn, turnaround brings the rate to 408,
and to 262 if the direction changes after every run. A 1,000-cycle window that
holds an all-bank refresh carries about 366 atoms of reads or 350 of writes,
and the long-run read rate at the normal refresh interval is about 457. These
turnaround and refresh costs, and the wait for a bank pair that an earlier run
still holds, enter every client's worst-case bound.
