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
eight or more aligned atoms, as long as runs that follow each other closely use
different bank pairs. Arbitration, the memory map, the command encoding,
the patterns and the LPDDR5 timings are specified in the back-end part of this
specification, *Daly-DMC command generator*.

The structure follows the reconfigurable real-time memory controller of T-CREST
D4.1 "Reconfigurable memory controller concepts". The atomizer and the
credit-controlled static-priority (CCSP) arbiter come from its section 3.2.1,
the memory map and the pattern-based command generator from section 3.2.2, and
reprogramming only while the controller is quiescent from section 3.3. The
latency tracker, the bound per client and class with its throttle and
escalation, and the latency histograms are this block's own.

The RTL is frozen as of the commit that added the bank-readiness rule and the
other fixes listed as DR-20 to DR-25 in the design review. A later RTL change
needs a reason from a report, a review or a failing test, written in its
commit. Release 1.0 keeps the outline of RTL freeze derived in `Sizes and
margins`_. Every later build derives its outline from its own synthesized
netlist by the same rule (`Present outline`_).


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
     - Two-entry skid buffer, ready flop, stamp, two held slots and entries,
       completion return register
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
     - ``TRACKER_DEPTH`` deadline entries, deadline stage and two-record
       queue per client, one admission lane, per-cycle compare, per-client
       miss, entry allocation, bounds, caps, escalation flags
   * - Arbiter
     - ``ccsp_arbiter``
     - 1
     - CCSP over the eight head runs, with per-client rate, burst and
       priority, and bank readiness
   * - Memory map
     - ``mem_map``
     - 1
     - Atom address to bank, row and column
   * - Command generator
     - ``cmd_gen``
     - 1
     - Run queue, patterns, bank timing counters, busy banks, refresh timer,
       DFI command register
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
     - Decode, quiescence check, status, capacity, port enable, drain timer,
       internal configuration bus
   * - Wrappers
     - ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - many
     - Kit ICG with test enable, two-flop synchronizer, reset synchronizer

``TRACKER_DEPTH`` is the one sizing parameter. It may be set from 48 to 96 in
steps of 16, and nothing else scales. It is 48. The first synthesis, at the
planned 64 entries, gave 70,244 cells, of which the tracker costs about 290 per
entry, so even the smallest depth stays above the estimate of 50,000 placed
cells and 48 is the allowed depth nearest to it. At 48, synthesis gave 65,054
cells and placement 66,853 with the eight admission lanes, and gives 59,686
cells with the single lane, of which the tracker takes 13,979 (20,640 with
the eight lanes). A client can hold at most 32 outstanding requests (its
context depth), and all clients together at most ``TRACKER_DEPTH``.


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
``address[38:6] + length >= CAPACITY * 64`` without overflow (``CAPACITY``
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
ready only when software has opened the ports (``CTRL.enable``), its skid
buffer has room, its client is not throttled, and it already holds a free
context slot and a tracker entry for the transfer that may be accepted while
ready is high. A request therefore never waits inside the block without a
stamp. The stamp is the value of the time base during the cycle in which
``cli_req_valid`` and ``cli_req_ready`` are both high, and the deadline is the
stamp plus ``BOUND[c][class]``, modulo 2^20.

The request pins go straight into the skid buffer, so the port learns of a
transfer one cycle after it. To stay exact, the ready flop is low in the cycle
after every ready cycle, and a port accepts at most one request every two
cycles. That is far more than the channel needs, which at full rate is one
request every two cycles for all eight clients together even with single-atom
requests.

Each port holds up to two context slots and two tracker entries ahead of need.
The atomizer offers the lowest free slot, and the tracker hands out one free
entry per cycle to the ports in round-robin order. An entry held by a port
counts against its client's share from the moment it is handed out. After the
port accepts a request, the entry stays held until the tracker's admission lane
writes the request's record into it (see `Admission lane`_). A client's pending
count covers the entries handed to it that are neither valid nor free: held by
the port, behind a transfer in the skid buffer or the deadline stage, queued,
or in the lane. The tracker hands the client a new entry only while that count
is below two, and the count falls when the lane writes the entry.

All clients draw tracker entries from one array. Two entries are reserved for
each client, as many as its port holds ahead of need, so a port whose client
has nothing outstanding can always fill its pair and accept, however many
entries the other clients hold. The other ``TRACKER_DEPTH`` - 16 entries form
a common pool, 32 at a depth of 48. A client uses its reserved entries first
and then takes pool entries while its share of the pool is below its cap
(``ENTRY_CAP[c]``, reset to the pool size). The pool is at least 32 entries at
every allowed depth, so one client alone can reach its 32 outstanding requests.
Valid entries and held entries together never exceed ``TRACKER_DEPTH``.

The caps keep low-priority clients from emptying the pool. Take clients 6 and 7
streaming long requests while client 0, at top priority, streams short ones.
With ``ENTRY_CAP`` at 12 for clients 6 and 7, each of them holds at most 14
entries, eight pool entries stay free for the others, and client 0 always has
its two reserved entries. A client that has used everything it may hold sees
its port go not ready, so the time it waits is back-pressure on the client and
not latency inside the block.

With the reset caps, a client that waits for credit with a deep backlog can
hold the whole pool and leave every other client only its two reserved
entries, so the credit shares no longer hold. Caps that add up to at most the
pool keep them (4 per client at a depth of 48, as ``test=mixed`` programs), as
long as each client's cap and reserved entries cover its rate by the rule under
`Tracker depth`_.

Two earlier splits failed. Reserving ``TRACKER_DEPTH``/8 entries per client
leaves no pool at all, and reserving ``TRACKER_DEPTH``/16 with half the depth
pooled held one client to 27 requests at a depth of 48 (*Daly-DMC design
review*, DR-12).


Latency tracker and deadline misses
===================================

Each tracker entry holds a valid bit, the client, the context slot, the
deadline, a sticky late bit and the error bit of its atoms. The time base
``now`` counts up by one every ``clk`` cycle from 0 after reset and wraps at
2^20. The miss rule is defined once, in cycles:

- A request is late in cycle *j* if its record is in the tracker during cycle
  *j* (in its client's admission queue, in the admission lane or in its entry)
  and ``(now_j - deadline) mod 2^20`` lies in 1 to 2^19 - 1. The client's miss
  register is set at the end of cycle *j*, and the request's late bit stays
  set until its entry is released.
- A last completion that the entry takes (section Completion path) in cycle
  *k* releases its entry at the end of cycle *k*. The request is in time if ``now_k <= deadline``,
  that is if the entry is not late in cycle *k*, and its latency is
  ``now_k - stamp`` modulo 2^20.

Because the entry is released at the same edge that captures the last
completion, a request captured with ``now`` equal to its deadline is in time
and is never seen late. A request captured one cycle later is LATE.

Every record in the tracker stores its deadline plus one and compares it with
``now`` for equality, and the sticky late bit keeps the result from then on.
That is cheaper than a subtraction and gives the same answer, because bounds
are at most 16 bits and far below 2^19. The record moves from the queue to the
lane and from the lane to the entry with its late bit, so the compare never
misses a cycle. Every record is compared in every cycle, and the late ones are
reduced to eight per-client misses in the same cycle.

Admission lane
--------------

The port presents a request's admission record (stamp, class, slot and entry)
in the cycle after the transfer. The tracker adds the client's bound for that
class to the stamp in a deadline stage of the client's own and keeps the
result in a queue of two records per client. The deadline stages, the queues
and the lane sit with the entries at the middle of the strip, so the compare of
a queued record is inside the tracker, as the throttle path assumes. The
queue's records are valid in the cycle in which ``now`` reads stamp + 2. A
bound of 1 is caught there by the equality compare, and a bound of 0 has
already passed, so such a record starts late.

One admission lane carries the records into the entries. Each cycle it takes
the oldest record of one client, in round-robin order after the client taken
last, and the next cycle writes it into the entry that the record names. Only
the lane's single record is spread over the array, where each entry used to
select among eight per-client records in every cycle. At one record per cycle
the lane moves twice the channel's request rate. Each move, inside the queue,
from the queue to the lane and from the lane to the entry, loads the late bit
together with the compare of the current cycle, because the equality compare
is true in one cycle only.

Because the pending count stays below three, a client has at most two records
queued. Round robin takes at most seven other records before the client's
oldest and seven more before its second, so a record is taken at the latest 15
cycles after it enters the queue, and its entry is valid at the latest in the
cycle in which ``now`` reads stamp + 19. On an idle block a record is taken at
once and the entry is valid when ``now`` reads stamp + 4.

A completion can never name a record that is not yet in its entry. From
acceptance to the first column command the block takes at least 11 cycles plus
``T_RCD`` (the skid buffer, the admission and deadline stages, the atomizer,
the arbiter, ACT-1 and ACT-2, with ACT-2 on either cycle parity), and the data
path presents a completion at the earliest in the cycle after the column
command. Software must not program ``T_RCD`` below 8, so the completion comes
at the earliest when ``now`` reads stamp + 20, one cycle after the latest
entry write. The device itself needs 15, which leaves eight cycles of margin.
The testbench checks in every run that each completion of an outstanding
request is taken, and ``test=deadline`` does so at ``T_RCD`` = 8 with a data
path that answers in the cycle after the column command, the lane congested
and both acceptance parities.

An address error releases its entry by index, and the release can come while
the record still waits in the queue or the lane. The index is compared with
the valid entries, the queued records and the lane's record. A valid entry is
freed as before. A queued record or the lane's record is marked cancelled, and
the mark moves with it like the late bit. A release takes effect at the end
of its cycle, wherever the record is, so the record still counts as late in
that cycle, as a valid entry does. From the next cycle a cancelled record no
longer counts as late, and the lane writes it as a free entry instead of a
valid one. The
client's counts fall when the lane writes it, one cycle later than for a valid
entry's release, which keeps the queue within two records. A request with an
address error can therefore raise a miss only if its deadline passes before
the release.

The tracker is empty for quiescence when no entry is valid and no record is in
a deadline stage, a queue or the lane. ``TRACKER_INFO`` counts valid entries
only.


Throttle and escalation
=======================

A miss is counted from edge 0, the clock edge at which ``now`` first exceeds a
deadline. For a bound of 1 or more the record is in the tracker in the cycle
after edge 0 and late in it, so the per-client miss register in the tracker is
set at edge 1, and the client's ready flop is cleared at edge 2, in the same
edge that sets the escalation flag and ``esc_miss``. A transfer can still
complete at edge 2, and from edge 3 none is accepted. This holds wherever the
record is, in the queue, in the lane or in the entry. A bound of 0 passes
before the record reaches the queue, so its miss comes one edge later.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Bound (cycles)
     - Miss register set at edge
     - Ready low from edge
   * - 1 or more
     - 1
     - 2
   * - 0
     - 2
     - 3

Every case is within the specification's bound of 5 edges. From a bound of
0, ``throttle_cycles`` in ``test=throttle`` is expected to read 3.

The throttle follows the client's escalation flag, so a throttled port never
reopens by itself. The flag is set by the miss register and stays set until
software writes ``ESC_CLEAR``. A late entry keeps its late bit until its
request completes, and while it is valid the miss register is set in every
cycle. A set wins over a clear in the same cycle, so the flag and ``esc_miss``
do not drop at all. The port reopens only after a clear that comes once the
late request has completed. Take a request of client 2 that becomes late at
cycle 1,000 and completes at cycle 1,300. Client 2's port is closed from edge 2
after the miss, a clear at cycle 1,100 changes nothing, and a clear at cycle
1,400 reopens the port two edges after the write reaches the tracker.

``esc_fault`` collects the faults: an unknown completion tag, a context parity
error and a statistics overflow. It does not throttle any port.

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
The completion of every atom is matched, not only that of the last. A
completion with ``cpl_error`` sets the error bit of its entry whether or not it
carries ``last``, and the bit is cleared when the lane writes the entry. The error
pin is registered first and sets the bit one cycle after the capture, and the
reduction for the release adds the registered pin itself, so an error on the
atom just before the last is never missed.

An entry takes a completion when it is valid and its ``{client, slot}`` equals
the tag's. A completion that carries ``last`` needs one more thing: the
request's last atom must already have been on DFI. The column command of that
atom arms the entry. ``dfi_atom_valid`` and ``dfi_atom_tag`` are registered
into the tracker, each entry compares the registered tag with its own
``{client, slot}``, and a match sets the entry's arm bit and also counts in the
same cycle, so a last completion in the cycle after the column command, the
earliest that the interface allows, is taken. The arm bit is cleared when the
entry is next handed to a port. Every other completion is refused. A refused
completion is dropped without touching any entry and sets the unknown-tag
fault, as one that matches no valid entry does (a duplicate, or one issued
before a reset).

The rule keeps a context slot with its request until the request has issued
every atom. An address-error request issues none, so a stray tag that names it
is refused, and the request completes once, with ADDRESS ERROR, from the
completion unit. A last completion that comes before the last atom's column
command is refused for the same reason, so the slot is never freed while the
request still has atoms to issue with it. Completions without ``last`` are
taken by a valid entry whether it is armed or not, because those of a
request's earlier atoms come back before its last atom is issued.

The arm compare and the refusal are kept off the path from the completion
pins, which ends at the entries and sets the block's worst slack. The match
of the pins against each entry is unchanged. The arm term, computed from
flops alone, joins only the release term, and the hit vector is qualified in
the cycle after the capture: a last completion that an entry refused leaves the entry valid, so a
hit whose entry is still valid one cycle later is dropped from the release
record, the late and error reductions and the entry's error bit.

A last completion presented in cycle *k* is reduced to hit, late and error
inside the tracker in cycle *k* + 1. The completion unit gets the release
record and reads the client's context in cycle *k* + 2, checks its parity and
forms the status in cycle *k* + 3, and returns it and frees the context slot
from one register in cycle *k* + 4. The client sees ``cli_cpl_valid`` in cycle
*k* + 5, when ``{client, write, latency}`` also goes to the statistics. The
status priority is ADDRESS ERROR, then DATA ERROR, then LATE, then OK. DATA
ERROR is given when the entry's error bit is set, when the last atom itself
carries ``cpl_error``, or when the context fails its parity check. A parity
error also raises a fault, and the request is not binned, because its stamp
cannot be trusted. For example, an eight-atom read whose atom 3 returns
``cpl_error`` and whose other atoms are clean completes with DATA ERROR, and
its latency is binned as for any other read.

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
pending bit, and the second clears it and pushes a job into the job queue. A
job reads the RAM in one cycle and writes it in the next, so the next job, even
for the same bin, reads the written word and no forwarding is needed. The
engine does one job every two cycles at most. The queue is a shift register
with the head in entry 0, so the RAM address comes from a flop.

Updates can come faster than that. The data path answers at most one atom per
cycle but may hold completions for up to 512 cycles (*Daly-DMC interface*,
section DFI command and completion), so every request in the tracker can
complete in consecutive cycles, each on a bin whose pending bit is set. We size
the queue for a busy period of *L* cycles that starts with the queue empty. A
request that completes in it either held a tracker entry at its start, at most
``TRACKER_DEPTH`` (*D*) of them, or was admitted later. A later one needs an
ACT-1 of its own, at most one every four cycles because ACT-1 and ACT-2 each
take an odd cycle, and it completes at least 11 cycles after that ACT-1
(ACT-2 two cycles later, ``T_RCD`` of at least 8, and the completion at least
one cycle after the column command). So at most min(*L*, *D* + ⌈(*L* - 11)/4⌉)
updates need a job. The engine retires one job every two cycles and gives one
RAM cycle to each APB histogram read, which come at most once every 48 cycles.
The backlog is largest after about 4\ *D*/3 cycles and comes to about 2\ *D*/3.
At *D* = 48, for example, 61 updates in 61 cycles meet 29 retired jobs and two
APB reads, which leaves 32 jobs queued. The queue therefore holds ⌈2\ *D*/3⌉
jobs, 32 at the built depth of 48 and 64 at 96, and a cycle count of the
engine over the same limits needs no more at any depth from 48 to 96.

An APB histogram read takes the RAM ahead of the next job and waits at most
one cycle. It returns the RAM word plus the pending bit plus two for each job
of that bin still in the queue, saturated, which is exactly the number of
updates that had passed the pending stage. Reads are therefore exact and never
go backwards. The reviewed plan kept every fourth RAM cycle for APB instead.
Giving the read priority keeps the engine at full speed whenever no read waits,
and even at the bridge's fastest rate of one access every 48 ``clk`` cycles the
reads take only one RAM cycle in 48 (*Daly-DMC design review*, DR-14).

When an update needs a job and the queue is full, the update is lost, the
pending bit stays set and ``esc_fault`` is raised with the statistics overflow
cause, so every lost count gives a fault. Traffic that keeps to the interface
never fills the queue while ``T_RCD`` is at least 8, so the fault guards
against a data path or timings that break those rules.

The RAMs hold no reset, and they come up with arbitrary content at power-on.
After every ``clk`` reset, and on a write of ``HIST_CTRL.clear``, the pending
bits and the queue are therefore cleared and both RAMs are swept to zero, one
word of each per cycle, in 256 cycles. ``STATUS`` shows the sweep as busy.
Updates during the sweep are not counted, and histogram reads return 0. After a
reset the sweep starts with the release and ends about 260 cycles later, long
before the drain time, so the first request after a reset is counted from zero.


Configuration and quiescence
============================

Each configuration field lives in the unit that uses it: bounds and entry caps
in the tracker, credits and priorities in the arbiter, patterns, timings and
refresh in the command generator, the bin shift in the statistics unit, and the
capacity in ``cfg_regs``. ``cfg_regs`` reaches them over one internal bus, so
no wide static configuration bus runs along the strip. The register map is in
*Daly-DMC interface*.

The bus carries a one-cycle write or read strobe with the word address and the
write data, and brings back the OR of the units' read data. The tracker, the
arbiter and the command generator sit in the middle of the strip, far from
``cfg_regs`` at the east end. Each unit therefore registers the strobe, address
and write data before it decodes them, and registers its read data before it
drives the bus, so every hop across the strip runs from flop to flop. The
statistics unit next to ``cfg_regs`` has the same stage, so that all units
answer in the same cycle.

Counting from the cycle in which ``cfg_regs`` decodes an access as cycle 0, the
strobe crosses to the units in cycle 1 and each unit decodes its own copy in
cycle 2. A write takes effect at the end of cycle 2, at the same edge at which
``cfg_regs`` raises its acknowledge to the bridge. A read's data crosses back
in cycle 3 and is acknowledged at its end. A histogram read is acknowledged
at the end of cycle 5, or of cycle 6 when the RAM is busy with the write half
of a job, and during a clear sweep at the end of cycle 3.
Registers that ``cfg_regs`` holds itself, and refused accesses, are answered at
the end of cycle 0. These few ``clk`` cycles are short against the 10 ns
``apb_pclk`` period, and the wait states seen on APB are given in *Daly-DMC
interface*.

The client ports open only while ``CTRL.enable`` is set, and it resets to 0.
Software programs the block with the ports closed and then sets the bit.
Writes to the scheduling registers are accepted only while ``CTRL.enable`` is
0 and the hardware sees the block quiescent, and otherwise complete with
``apb_pslverr`` and change nothing. The block is quiescent when the tracker
holds no valid entry and no record in its deadline stages, queues or lane,
every skid buffer is empty, every atomizer, the arbiter,
the command generator and the completion unit are idle. The command generator
is not idle while a refresh is due, so a scheduling write can be refused even
without traffic and must be retried. The refresh sequence after a reset is the
exception, so that software can program the block as soon as the APB link is
up.

Without the enable bit the ports would open at the end of the drain time, on
reset values. A client that starts early then keeps the block busy, every
scheduling write is refused while its requests are in flight, and a
configuration left half written could be used. With the bit, no request is
taken before software says that the configuration is complete.

To reprogram, software clears ``CTRL.enable``, polls ``STATUS.quiescent`` until
the requests already accepted have completed, writes the registers and sets the
bit again. Clearing the bit closes every port before the APB write completes. A
transfer just before that is accepted and served normally, and so is every
request already accepted. This is the quiescent reconfiguration of T-CREST D4.1
"Reconfigurable memory controller concepts", section 3.3, reduced to register
writes.

The refresh interval is the exception. LPDDR5 needs a shorter interval above
85 C, and the block is specified at 100 C, so ``REFRESH_INTERVAL`` can be
written at any time. It goes to a shadow register that takes effect when the
refresh timer next expires, so a change never splits a refresh sequence.
``CTRL`` and ``ESC_CLEAR`` writes, status and escalation reads and histogram
reads are also allowed at any time.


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
has seen the level. Read data and error have no reset, so they also stay
stable through a ``clk`` reset. The bridge's copy of the acknowledge can stay
high for two ``apb_pclk`` edges after the acknowledge drops, and the bridge
then still takes the answer that was given. Crossing paths are constrained
with ``set_max_delay -ignore_clock_latency`` of one ``clk`` period and
``set_false_path -hold``.

``rst_n`` resets the ``clk`` domain and ``apb_presetn`` the ``apb_pclk`` domain,
each through its own ``reset_sync``. It is a plain two-flop synchronizer on the
domain's clock with no clear of its own, so assertion and release both reach
the domain two edges after the input changes and come from a flop on the
domain's clock. Every flop of the domain then takes the reset at the same
edge, whatever the skew of the reset tree, because that tree is an ordinary
timed path. The domain's outputs show the reset from the third edge at which
the input is low, and the table in *Daly-DMC interface*, section "Reset and
drain", gives each output. Every flop resets synchronously, because the ASAP7
scan flop has no asynchronous reset. ``clock_gate`` keeps its clock running
while its domain is in reset, so that the synchronous reset reaches the flops
behind it. Both clocks must therefore run during a reset, and each reset must
be held for at least two cycles of its clock.

A reset of the ``clk`` domain alone clears all traffic, tracker entries,
the tracker's deadline stages, queues and lane, configuration registers,
escalation flags and histograms. While it is held, no
port is ready, completions are dropped, ``esc_miss`` and ``esc_fault`` are low,
and the APB bridge, which keeps running, completes every access at once with
``apb_pslverr`` and no effect. The ``clk`` side reports itself up to the bridge
only 64 cycles after the synchronized release, which is long enough for the
bridge to see even the shortest reset pulse. With the synchronizer delay on
top, an access that starts within 80 cycles of the release of ``rst_n`` can
still be refused. The drain time then keeps the ports
not ready and drops completions until 1024 cycles (1.28 us) after the release.
The data path returns every completion within 512 cycles of its column command,
so no completion issued before the reset can complete a new request that reuses
its slot. The histogram sweep ends inside the drain time. The reset also clears
``CTRL.enable``, so the ports stay closed after the drain until software has
programmed the block again and set the bit.

The DRAM is not reset with the block. A ``clk`` reset can cut a run short with
its rows still open, or fall inside tRFCab of a refresh, and the command
generator has lost that state. After every ``clk`` reset it therefore starts as
if a refresh were running: it waits the full tRFCab (``T_RFCAB`` at its reset
value of 224 cycles), issues PREab, waits tRPab (``T_RPAB``, 17 cycles) and
issues REFab, and only then may the first activate follow, after tRFCab again.
PREab closes any row left open, and the wait covers the write recovery and
precharge times of a run that was cut short. The sequence ends about 470
cycles after the release, inside the drain time, so it costs no service. One
case cannot wait for the release. An ACT-1 that is already on DFI when the
reset reaches the command generator still gets its ACT-2 two cycles later,
because a device left between the two halves of an activate would see the
PREab long after tAAD. The ACT-2 flag, the row phase and the DFI command
register reach that decision at one edge, so a reset never splits the pair.

A reset of the ``apb_pclk`` domain alone abandons the APB access in progress.
If the request had already been raised, the ``clk`` side performs that access
exactly once, and otherwise not at all. The bridge's request, address, write
data and direction registers take the reset at one edge, so the ``clk`` side
sees the whole access or none of it. The bridge waits until the old handshake
has returned to idle before it starts the next access, so the access can never
be repeated or answered with an old result. Traffic, configuration
and escalation in the ``clk`` domain carry on unchanged.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 by case
analysis and both clocks run at 10 ns. Clock gates are instantiated in RTL
through ``clock_gate`` (kit ``ICGx1``) with their test enable on ``scan_en``.
Every SRAM clock pin has a gate of its own, opened only in a cycle that uses
the port (read and write enables of a context RAM, the enable of a histogram
RAM). The kit's macro views charge about 1.3 pJ at each clock edge, so a
free-running clock would cost each context RAM over 4 mW whether it is used or
not. The histogram RAM's gate has no test enable, since that RAM is idle in
shift. While ``scan_en`` is 1, ``reset_sync`` holds its domain out of reset, so that
shifting does not reset the logic behind it, and the histogram RAMs are not
enabled, so that shifting cannot write them.

Scan uses eight chains. Chain 0 holds the ``apb_pclk`` flops and chains 1 to 7
the ``clk`` flops, so that no chain crosses a clock domain. Every flop is
swapped for its scan twin during placement, and a stage of its own
(``make scan``, run outside CI) stitches the chains in placement order. In the
48-entry placement chain 0 holds 88 flops and chains 1 to 7 about 1,220 each.
Chains 1 to 7 each take one of seven horizontal bands of the core and run east
through its lower half and back west through its upper half, because every
scan pin is on the west edge. Along each band, the flops behind one clock gate
are stitched as one run of at most 20 um, so that neighbours in a chain mostly
share a clock branch and their shift paths need few hold buffers. Every chain
ends on a flop that resets and depends on no data input or RAM output, so
``scan_out`` is known after reset in the functional mode, and no chain ends on
the first stage of a synchronizer.

The ASAP7 scan flop (``SDFH``) has only an inverted output, so every stage
inverts and a chain of odd length inverts from end to end. A shift simulation
must expect ``scan_out`` to be ``scan_in`` delayed by the chain length, and
inverted when the length is odd.


Ports
=====

Every output comes straight from a flop and every input goes straight into one.
The exceptions are the completion inputs, which also feed the tracker's release
match in the capture cycle, and APB, which has a whole 10 ns period. Port
budgets are counted from the mean clock arrival at the port registers. Every
port, register and transfer rule is listed in *Daly-DMC interface*.

Every minimum port delay is 0, so at hold the budgets leave the clock only the
10 ps of hold uncertainty. With 5% OCV the timer takes the outside's edge at
the reference register's early arrival and the port register's edge late. On
the tree these stand about 27 ps apart at FF and 50 ps at SS, and we call the
difference the window. A port group further from the mean than the window
plus the hold uncertainty gains nothing at hold and only spends setup, and the
registers of one group serve one budget, so they must lie within one window
of each other. The maximum delays do not bind: the tightest, 650 ps on
escalation, leaves 570 ps of the cycle after the setup uncertainty, and a
register at its pins needs under 100 ps of it at SS. The own check
``port-skew`` (``scripts/port_skew.tcl``) holds every port group to these
bounds at SS and FF. The flow balances each client's input registers twice:
the clock tree stage on estimated wires, and each ECO round again on the
extracted route, where registers of one clock net that came early of their
group's band get a chain of one to three clock buffers beside them
(``flow/eco_balance.tcl``). Inside the window, the client input registers still need
hold buffers, about 1,250 in all, because the 5% OCV alone costs them 20 to
35 ps against a pin path of about 15 ps.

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

The block is a strip with a core of 267.732 um by 66.960 um, between the SoC
interconnect on the north and the channel's PHY and data path on the south. The
outline is computed from the synthesized area of the present netlist (see
`Sizes and margins`_). A margin of 2.16 um separates the core from the die
edge. Release 1.1's core is 263.466 um by 65.880 um, sized by the same rule
from its smaller netlist. Release 1.0 has the larger outline fixed at RTL
freeze, 273.348 um by 68.580 um, which the flow builds with
``OUTLINE=frozen``.

- **East zone.** The eastern 40 um hold no client logic. Both ``hist_ram``
  macros sit there flush with the south core edge, 8 um clear of the east
  edge so that the east pin band stays free of macros. They are mirrored about
  a 12 um channel between them, which holds the statistics unit. The APB
  bridge, ``cfg_regs`` and the escalation flops lie above the macros, next to
  the east pins.
- **North band.** The rest of the strip holds eight client slices of
  equal width (28.5 um), client 0 at the west end, each under its own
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
- The power grid has M1 and M2 followpins, M5 and M6 straps at a 10.8 um
  pitch, M7 straps at 21.6 um, and M8 and M9 straps 1.6 um wide at 5.4 um.
  Over every macro, M5 straps at a 1.6 um pitch pick up its M4 supply rails
  and hand them to the M6 straps, and two pairs of M7 straps take the current
  straight up to M8. The M5 and M6 pitch is twice the platform's, because
  each M6 pair takes about 13 horizontal tracks and each M5 strap's via
  stacks break the M4 tracks beside every rail, in a strip that is short of
  horizontal tracks.
- Static IR drop must stay within 2.5% per rail, with 1.5 mW per
  ``fakeregfile_32x46`` and 3 mW per ``fakeram7_256x32`` at full load, or
  18 mW of macro power in all.
- The constraints drive every input with ``BUFx2_ASAP7_75t_R`` and load every
  output with 4 fF.
- The SRAM macros come with a typical timing view only. Their arcs carry a
  derate of 10% instead of the 5% OCV, and figures that rest on them are
  estimates.
- The design is flat, a single level with no hardened partition, so there is
  no timing across a hierarchy to check.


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

The bank command protocol of the command generator and the pipeline from the
arbiter to DFI were model-checked in Murphi before their RTL, at the smallest
size at which commands to different banks collide. The models, what they leave
out and what their writer had to decide are described in *Daly-DMC command
generator*. They found three faults in the first draft of the rules, and each
became a test:

- A counter loaded and decremented in the same cycle reached zero one cycle
  early, which let an activate in one cycle inside tRPab. Counters now load
  the programmed value minus one.
- PREab could issue in the cycle in which a closing bank starts its
  auto-precharge. PREab now waits until every bank is idle.
- A refresh that started in the first cycle of ``refresh_pending`` let a grant
  from that cycle into the queue behind it. The refresh sequence now starts
  only after ``refresh_pending`` has been high for a cycle.

The testbench later found that tRFCab did not guard the next PREab and REFab.
When the ``clk`` reset was added to the bank protocol model, with the device
left out of the reset, the old reset rule failed in three steps, and a rule
that dropped the ACT-2 of an ACT-1 already issued failed on tAAD. These faults
and the rows above are kept in *Daly-DMC design review*.


Verification
============

The top-level testbench is self-checking and is written from this
specification and *Daly-DMC interface*, not from the RTL. It drives the eight
client ports, APB and a model of the data path, and it scores every atom on
DFI, every completion, the escalation outputs and every histogram bin. A
monitor checks every DFI command against the programmed LPDDR5 timings. The
monitor stands for the DRAM, so it is never reset with the block. It places the
earliest precharge of a bank no sooner than the cycle after the bank's last
column command, also when a read or write to precharge time is 0. Every run
programs the block and then sets ``CTRL.enable``. Three checks at the ports run in
every test: a late request raises ``esc_miss`` and closes its port exactly at
the edge that `Throttle and escalation`_ gives, every request whose last atom
has completed returns on its port, and no request's first column command comes
sooner than 11 + ``T_RCD`` cycles after its acceptance.

The reference model in ``model/`` works at transaction level, without a clock.
It gives the per-client order of atoms with their bank, row and column, the
status of every request and the histogram totals, and it writes them with
their stimulus into three vector files that ``test=model`` replays. Its
self-test is a set of hand-worked cases, and it refuses traffic on closed ports
and a scheduling write after the enable bit, as the block does. The model keeps
the tracker's completion table by ``{client, slot}``. An entry is armed at the
column command of its request's last atom. A last completion that finds its
entry unarmed, and any completion that names no entry, is refused and counted
as an unknown-tag fault, which the vectors carry with the escalation state. The self-test works the five completion cases of
``test=errors`` by hand.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Checks
   * - ``test=workload``
     - Eight clients streaming aligned eight-atom requests: full rate
       (``atoms_per_kcycle``, at least 500) and the rate with a refresh. Its
       activity is the power workload.
   * - ``test=throttle``
     - Misses at several bounds, ``throttle_cycles`` at most 5, and the
       release of a throttled port: a clear after the late request has
       completed reopens it, and a clear while it is outstanding does not.
       Every bound from 0 to 17, 32767 and 65535 on an idle port with the
       exact miss edge, and rounds in which all eight ports accept at once so
       that records wait for the lane while their deadlines pass, among them
       each client's second record in its queue's tail, with the miss at time
       base values that set and clear every low bit. The run ends at the
       wrap of the time base (see `Time-base wrap`_).
   * - ``test=deadline``
     - Completions at the deadline and one cycle after it, alone and for
       several clients at once, and a sweep over every client and class.
       ``T_RCD`` = 8 with a data path that answers in the cycle after each
       column command and the lane congested, at both acceptance parities
       (``earliest_completion_cycles``).
   * - ``test=errors``
     - Address errors at, across and beyond the capacity and misaligned, data
       errors on atom 0, 3 or 6 of eight-atom requests (completions with
       ``last`` = 0), unknown and duplicate tags, register
       access errors, and one client reaching 32 outstanding requests. An
       address error behind 0 to 7 records in the lane, with a long bound and
       bounds of 0 and 1. Five cases of the completion rule
       (`Completion path`_), with the data path's completions sent at set
       cycles ahead of it. In DR-18's sequence client 5 fills 31 slots with
       the data path held, its address error takes the last one, and a stray
       last completion on that slot is refused. Two completions of the next
       request on the slot, sent before its entry is written, are refused.
       A completion with ``cpl_error`` and without ``last`` on an address
       error is taken. A last completion of a two-run request after its
       first column command, and a last completion repeated in the next
       cycle, are refused. A refused completion must raise ``esc_fault`` and
       a taken one must not, and every request completes once with its own
       status.
   * - ``test=clk_reset``
     - A ``clk`` reset in mid-traffic with completions in flight, one with the
       tracker full, one with DRAM rows open and one just after a REFab. The
       APB window after the release, ports closed after the drain until
       ``CTRL.enable`` is set, the register walk to reset values, and every
       histogram bin zero after the reset, with RAMs that start with non-zero
       content. A reset with all sixteen admission records queued. The edge
       at which ``esc_fault`` shows a reset asserted 20 ps before a ``clk``
       edge. A single-atom read with the reset swept across its ACT-1, which
       must meet both ACT-2 cycles that fall in the reset. An ``ID`` read and
       a refused write with the reset at 48 times from 0 to 38 ns after the
       setup edge, held 3 to 60 cycles.
   * - ``test=apb_reset``
     - An ``apb_pclk`` reset in the middle of reads and writes, and an access
       in the first cycle after it. The edge at which ``apb_prdata`` shows a
       reset, and a ``REFRESH_INTERVAL`` write with ``apb_presetn`` asserted
       20 ps before each edge from two before its setup edge to two after it,
       which must be performed whole or not at all.
   * - ``test=exhaustion``
     - The tracker filled to its depth while client 0 keeps its bound, one
       slot left with back-to-back offers, and every entry index in use. A
       lone port's pattern of two requests every six cycles, and a client's
       reserved pair while the other seven hold the rest.
   * - ``test=single_atom``
     - Single-atom reads (``single_atom_per_kcycle``) with histogram reads
       over APB (``apb_wait_max``), back-to-back updates of one bin, and every
       bin zero after ``HIST_CTRL.clear`` with pending counts left over. A
       statistics burst of ``TRACKER_DEPTH`` single-atom requests in waves,
       each client on its own bank pair and each request on a bin of its own,
       held by the data path and released one completion per cycle, in
       eight rounds (reads twice, writes twice, and again). In every second
       round each last completion needs a job, while APB reads, back to back,
       bins whose jobs are then queued at several places in the queue. Every
       bin must count exactly and no fault may rise (``stat_burst_jobs``).
       ``+test=stat_burst`` runs the burst alone.
   * - ``test=mixed``
     - Clients 0 to 3 reading and 4 to 7 writing
       (``mixed_atoms_per_kcycle``), with every client's bound checked.
   * - ``test=reprogram``
     - A refresh interval change in mid-traffic, and scheduling writes that
       are refused while ``CTRL.enable`` is 1 or the block is busy and
       accepted once it is 0 and the block is quiescent. With the ports
       closed and every completion held by the data path, credit and timing
       writes are refused while atoms are still issued and again while only
       the tracker holds entries.
   * - ``test=cmdgen``
     - The model-checking counterexamples at binding timings, refreshes just
       after write runs, bank reuse, and two clients on one bank pair in
       different rows while clients 2 to 7 keep their rate
       (``conflict_atoms_per_kcycle``, at least 261). ``T_WRPRE`` = 0 with
       ``T_RAS`` = 2, ``T_RDPRE`` = 2 and ``T_RC`` = 20, and writes to each of
       the 16 banks, where every re-activation must come in the cycle that
       ``T_RP`` allows (48 are judged).
   * - ``test=model``
     - The three vector files of the reference model.

*Daly-DMC design review* names the run that covers each finding.

A zero-delay simulation cannot show a reset that reaches some flops of a
domain at one edge and the rest at the next, so ``make reset-skew`` (run in
CI) emulates it on the RTL in Icarus. A second copy of the block gets both
synchronized resets 50 ps late, and at any edge at which the two copies see
different resets, one group of registers of the judged copy takes the late
copy's values. The groups are the DFI command register, the ACT-2 flag with
the running flag, and the bridge's request, address and direction registers.
The cases are a single-atom read with ``rst_n`` asserted 20 ps before the
edge that registers its ACT-1, and a ``REFRESH_INTERVAL`` write with
``apb_presetn`` asserted 20 ps before the edge that ends its setup phase.
The read must show its ACT-1 with the ACT-2 or neither, and the write must be
performed whole or not at all. The check also fails if either synchronized
reset changes other than at an edge of its own clock.

Run 26 ran the testbench with the completion rule (commit ``7629212``,
checks lock, design, bench, coverage and mutants) on the RTL with the rule,
and the same testbench on release 1.1's RTL for lock, design and bench.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - RTL with the completion rule
     - Release 1.1 RTL
   * - Bench items
     - 16 of 16
     - 15 of 16
   * - RTL simulation, twelve runs
     - 18.7 s
     - not read
   * - Line coverage
     - 100%
     - not run
   * - Branch coverage
     - 99.6%
     - not run
   * - Mutants, main draw
     - 29 of 30
     - not run
   * - Mutants, control draw
     - 20 of 20
     - not run

The one surviving mutant is 24, which is equivalent by proof (*Daly-DMC design
review*, AR-2). Mutant 103 is now killed by the ``T_WRPRE`` = 0 case of
``test=cmdgen``. On release 1.1's RTL only ``test=errors`` fails, first at the
stray completion of DR-18's sequence, where the request returns OK instead of
ADDRESS ERROR::

   BENCH FAIL cycle 9804: client 5 id 0x70: status 0, expected 2 (latency -9742, bound 65535)
   BENCH FAIL cycle 9808: esc_fault not raised after an unknown completion tag

Time-base wrap
--------------

The time base wraps 2^20 cycles after the ``clk`` reset and nothing else
sets it, so a run reaches the wrap only by running that long. In release
1.2's testbench ``test=throttle`` does so every time (release 1.1's did it
only with ``+wrap``, which no configured run set). After its own checks,
which end near cycle 144,500, it programs the bounds for the wrap and waits
with the block idle until 130 cycles before the wrap. Then it offers
requests around the wrap:

- client 7 completes at its deadline, and its last request one cycle after
  it;
- clients 0 to 6 miss with bounds of 1 to 13, whose deadlines fall across
  the wrap;
- client 6 completes a request with a bound of 32767 in time.

Every miss edge is checked as elsewhere, and ``ESC_STATUS`` must read 0xFF
afterwards. Nearly all of the wait is the design's own evaluation, about
13 us of CPU time per cycle. The testbench's per-cycle checks would add
about a tenth to that, so during the idle wait we check only the LPDDR5
monitor and the outputs (no atom, column command, completion or escalation,
and no ready port while ``CTRL.enable`` is 0), and the inputs hold their
values. A wait that starts with a request or completion still open fails.

In run 30, with another 8-thread job on the machine, ``test=throttle``
took 15.0 s of CPU time in sign-off's bench check and the twelve runs 26.4 s, against 2.2 s
and 14.8 s without the wrap, within the 40 s that sign-off allows them. On
the synthesized netlist ``test=throttle`` takes about 68 s per start. A
tracker whose late compare ignores the wrap (``now >= expiry`` instead of
``now == expiry``) passes the old bench and fails the new ``test=throttle``
at the wrap::

   BENCH FAIL cycle 1048486: esc_miss[6] raised with no late request of that client
   BENCH FAIL cycle 1048533: client 6 id 0xd5: status 1, expected 0 (latency 46, bound 32767)

Weaknesses
----------

The testbench has these known weaknesses:

- It infers the slots of the address errors in ``test=errors``. Client 5's is
  the only slot left. Client 6's is taken as the lowest slot not held by its
  first two requests, which relies on the port holding two slots ahead. A
  wrong guess names a free slot and raises the fault, which fails the run, so
  the case cannot pass silently. It must be reworked if the port's slot policy
  changes.
- The stray completion on client 5 comes 58 cycles after the address error is
  accepted, not 20, because the testbench first waits for the long read's
  first atom to learn its slot. The long read keeps the error in the port far
  longer than that.
- A duplicate last completion is sent only in the next cycle, with nothing
  else on the slot. The case in which a later request holds the slot and has
  issued its last atom, so that it completes early, is worked only in the
  model's self-test.
- The ``T_WRPRE`` = 0 case writes timings below the device's own past the
  monitor's check of the programmed values. The monitor then judges commands
  against the programmed values and not against the DRAM's real tWR.
- The model gives the lowest free slot at admission, not one of the two slots
  that the port holds. Its tags are internal and do not appear in the vectors.
- The message for an ADDRESS ERROR status mismatch prints a meaningless
  latency (-9742 above), because such a request has no capture cycle.
- Gate-level simulation of the new tests has not been run. Run 26 covers the
  RTL only.


Sizes and margins
=================

Outline
-------

The macros are fixed by the kit. The standard-cell area was first estimated at
50,000 cells with a mean of 0.14 um², and is taken from the synthesis of the
RTL at ``TRACKER_DEPTH`` = 48. The outline of RTL freeze came from the frozen
RTL, as below. The present outline comes from the same rule applied to the
present netlist (see `Present outline`_). The synthesis report gives
9,574 um² with the macros, from the Liberty areas. The floorplan script sums the footprints of
the same netlist, which come to 2% more, and sizes the core from that.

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
   * - Standard cells, first estimate
     - 50,000
     -
     - 7,000
   * - Standard cells, synthesized (Liberty area)
     - 66,319
     -
     - 8,055
   * - Standard cells, synthesized (footprints)
     - 66,319
     -
     - 8,227
   * - Core at 52.0% of cells and macros
     -
     - 273.348 x 68.580
     - 18,746
   * - Die, with a 2.16 um margin
     -
     - 277.668 x 72.900
     - 20,242
   * - Placed, with scan flops, repair buffers and macros (58%)
     -
     -
     - 10,805

The core height is the height of a 4:1 strip of that area rounded to whole row
pairs of 0.54 um, so that the followpin straps stay symmetric. The width is the
area over the height, rounded up to whole sites of 0.054 um. For the frozen
RTL the footprints and macros come to 8,227 + 1,519 = 9,746 um², so the core
needs 9,746 / 0.52 = 18,743 um². Then sqrt(18,743 / 4) = 68.45 um rounds to 127
row pairs, or 68.580 um, and the width is 18,743 / 68.580 = 273.30 um, rounded
up to 5,062 sites or 273.348 um (3.99:1). The core is 18,746 um², which gives
52.0% at the start. With the margin the die is 277.668 um by 72.900 um, or
20,242 um². The histogram macros leave 26.6 um above them for the APB and
escalation logic. Placement adds scan flops and repair buffers and brings the
utilization to 58%. This outline was fixed from RTL freeze to release 1.0,
and the floorplan stage still builds it with ``OUTLINE=frozen``. The clock
gates that were later added
on the SRAM clocks brought the footprints to 8,234 um², so the start
utilization of the RTL of that time was 52.03%.

Present outline
---------------

The present netlist has 61,797 cells without the macros. The floorplan stage
sums their footprints and the macros to 7,801.4 + 1,519.4 = 9,320.8 um², or
49.72% of the frozen core, so the core is sized again by the same rule, and the
stage prints each step of the derivation in its log. The core needs
9,320.83 / 0.52 = 17,924.7 um². Then sqrt(17,924.7 / 4) = 66.94 um rounds to
124 row pairs, or 66.960 um, and the width is 17,924.7 / 66.960 = 267.69 um,
rounded up to 4,958 sites or 267.732 um (4.00:1). The core is 17,927.3 um²,
which gives 51.99% at the start. The floorplan database reads 52.06%, because
it gives every tied pin a tie cell of its own and bypasses the 68 buffers
behind tie cells. With the margin the die is 272.052 um by 71.280 um, or
19,391.9 um².

The die-area limit of 19,420 um² follows from this derivation, and the die
meets it. Release 1.1's netlist, 7,505.0 um² of footprints, gave a die of
267.786 um by 70.200 um (18,798.6 um²) under the limit of 18,850 um² that
was set for it. The completion rule and the statistics unit's job queue,
which is sized from the tracker depth, account for the difference, because
the outline follows the netlist.

The histogram macros leave 69.120 - 44.160 = 25.0 um above them for the APB
and escalation logic, and each of the eight client slices is
(267.732 - 40) / 8 = 28.5 um wide.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Outline of RTL freeze
     - Present outline
   * - Cells and macros (footprints)
     - 9,746 um² (frozen RTL)
     - 9,320.8 um² (present netlist)
   * - Core
     - 273.348 x 68.580 um, 18,746 um²
     - 267.732 x 66.960 um, 17,927 um²
   * - Die
     - 277.668 x 72.900 um, 20,242 um²
     - 272.052 x 71.280 um, 19,392 um²
   * - Start utilization of the present netlist
     - 49.72%
     - 51.99%
   * - Client slice
     - 29.2 um
     - 28.5 um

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
     - 28.5
     - 593
     - 14%
     - 15.9
   * - North edge
     - 664
     - M5
     - 267.7
     - 5,578
     - 12%
     - 127.5
   * - DFI, one slice
     - 25
     - M5
     - 26.5
     - 551
     - 5%
     - 4.8
   * - East edge
     - 92
     - M4
     - 67.0
     - 1,395
     - 7%
     - 17.7
   * - West edge
     - 17
     - M4
     - 67.0
     - 1,395
     - 1%
     - 3.3

Even with a pin only on every fourth track, a client's 83 pins take 15.9 um of
its 28.5 um slice. One layer per edge is enough, and M7 is not needed for pins.

Throttle path
-------------

For a bound of 1 or more the throttle takes two register stages from edge 0,
so ready is low from edge 2, three edges inside the specification's bound of 5.
The first cycle is spent inside the tracker on the compare of every record and
the reduction to eight misses. The second carries the miss from the middle of
the strip to the ready flop in the client port. A bound of 0 adds one edge
before the record is in the queue, so it leaves two edges of margin.

The farthest port belongs to client 0, whose slice centre lies 3.5 slices or
100 um west of the tracker and about 20 um north of it, so the wire is about
120 um long. On M6, with the platform's 11.9 ohm/um and 0.18 fF/um, that is
1.43 kohm and 22 fF, or about 12 ps of wire delay (102 um, 122 um and 12 ps
on the outline of RTL freeze). In the 48-entry placement the admission
path from client 0's port to the tracker, which covers the same distance the
other way, spends about 130 ps in wire and repeaters. The transport therefore
takes about a tenth of the 1.25 ns cycle and needs no pipelining.

Tracker depth
-------------

By Little's law the number of requests in flight is the request rate times the
time each one spends in the block. An entry is occupied from acceptance to the
capture of the last completion, a round trip *W*. At the channel's full rate of
0.5 atoms per cycle, requests of *n* atoms arrive at 0.5/*n* per cycle, so the
tracker needs 0.5 *W*/*n* valid entries to keep the channel full. On top of
those, each active port holds up to two entries ahead of need or has them
queued for the admission lane, 16 in all, and valid and held entries together
never exceed the depth. At a depth of 48 at least 32 entries are therefore
left for valid ones. Under load a port accepts a request as soon as it holds
an entry, so the reserved entries hold requests instead of waiting in the
ports, and all 48 entries can be valid.

*W* has three parts. From acceptance to the first column command takes 26 or
27 cycles on an idle block, by the phase of the command slots
(``test=deadline``): the skid buffer, the admission and
deadline stages, the atomizer and the arbiter, then ACT-1, ACT-2 and tRCD of 15
in the command generator. The run itself adds 14 cycles from its first to its
last column command for eight atoms. The data path adds its latency from the
column command to the completion, which is at most 512 cycles. The table takes
32 cycles as an example of a fast data path.

.. list-table::
   :header-rows: 1
   :widths: 38 10 18 16 18

   * - Traffic
     - Atoms
     - Rate (req/cycle)
     - *W* (cycles)
     - Valid entries
   * - Eight atoms, data path 32 cycles
     - 8
     - 1/16
     - 73
     - 5
   * - Eight atoms, data path 512 cycles
     - 8
     - 1/16
     - 553
     - 35
   * - One atom at the 250 ceiling, data path 32 cycles
     - 1
     - 1/4
     - 59
     - 15
   * - One atom at the 250 ceiling, data path 512 cycles
     - 1
     - 1/4
     - 539
     - 135

With requests of eight atoms, 32 valid entries keep the channel full for any
round trip up to 32 x 16 = 512 cycles. A data path at the full 512-cycle limit
needs 35, which a depth of 48 provides under load, so the channel stays full at
every data path latency that *Daly-DMC interface* allows. Single-atom traffic
needs 0.25 *W* valid entries at its ceiling, which is 15 for a data path near
32 cycles, and ``test=single_atom`` reaches that ceiling (see `Pattern
arithmetic`_). Only a slow data path makes single-atom traffic tracker-bound,
at about 48/*W* requests per cycle.

Pattern arithmetic
------------------

The rates are derived in *Daly-DMC command generator*, and the testbench
measures them with the LPDDR5-6400 timings programmed.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - Traffic
     - Derived
     - Measured
     - Run and figure
   * - Eight-atom runs, same direction
     - 500
     - 500
     - ``test=workload``, ``atoms_per_kcycle``
   * - The same, averaged over 4,000 cycles with one all-bank refresh
     - 467 (reads)
     - 466
     - ``test=workload``, ``refresh_atoms_per_kcycle``
   * - Clients 0 to 3 reading and 4 to 7 writing, eight-atom runs, credits
       of 24
     - 408 at best, 375 by credit
     - 400
     - ``test=mixed``, ``mixed_atoms_per_kcycle``
   * - Single atoms
     - 250 ceiling
     - 250
     - ``test=single_atom``, ``single_atom_per_kcycle``
   * - Clients 2 to 7 at credits of 24 on pairs of their own, while
       clients 0 and 1 share one pair (`Bank conflicts`_)
     - 281 by credit
     - 288
     - ``test=cmdgen``, ``conflict_atoms_per_kcycle``

Rates are atoms per 1,000 cycles. Every measured figure except the refresh
row counts the atoms of one 1,000-cycle window without an all-bank refresh.
Such a window can exceed the long-run rate that the credits allow, because the
clients spend credit saved before it, so the 400 and 288 hold only over some
windows. A run of eight same-direction atoms takes 16 cycles, which is the full
rate of 500. Traffic that needs an activate for every atom is held to 250 by
tRRD and tFAW. Turnaround brings mixed traffic to 408 when the clients are
served in turn, and to 262 if the direction changes after every run. A
1,000-cycle window that holds an all-bank refresh carries about 366 atoms of
reads or 350 of writes. A refresh costs about 266
cycles of read traffic, so a 4,000-cycle window with one refresh averages about
467, and the long-run read rate at the normal interval of 3,124 cycles is about
457.

Single atoms reached only 93 while the arbiter ignored the banks. The run
queue is served in order, so a run whose bank was still in tRC or tRP held back
every run behind it, even when those could use other banks (*Daly-DMC design
review*, DR-19). The arbiter now keeps such a run out of the queue, as below,
and single atoms reach the ceiling of 250. These turnaround and refresh costs,
and the bank conflicts below, enter every client's worst-case bound.

Bank conflicts
--------------

Two runs conflict when they need the same bank, whatever their rows, because
every run closes its banks with auto-precharge. A run of two or more atoms
needs both banks of its pair, and a one-atom run only the bank of its atom. The
arbiter grants a run only when its banks are free. No queued run may still
have to issue its last atom there, the bank must be idle, and its activate
counter (tRC and tRP) must be within seven cycles of running out, which the
arbiter's own latency hides. A run that waits for its bank therefore waits
outside the run queue and holds back only the clients that need the same bank.
A client of lower priority whose run needs a bank that a waiting client of
higher priority needs waits as well, so that the static priority holds on the
bank.

With the LPDDR5-6400 reset timings, a run held by a conflict issues its first
column command at most 51 cycles after the previous run's last column command
on the bank when that run was a read, and at most 72 cycles after it when it
was a write. These figures are derived in *Daly-DMC command generator*, Bank
conflicts. They are the row-cycle stall in the worst-case bound of every
client whose runs can need a bank that another run, its own or another
client's, has just used. They come on top of the client's CCSP service time
and the turnaround and refresh costs. A client whose runs never meet another
run on a bank has no conflict term.

Full rate needs the granted runs to use each bank pair at most once in any four
consecutive runs for reads and once in six for writes. The arbiter finds such
an order by itself as long as enough clients with credit have runs on free
pairs. For example, take clients 0 and 1 reading eight-atom runs from bank pair
0 in different rows while clients 2 to 7 read from pairs of their own. In the
unit-level runs of *Daly-DMC command generator*, with equal-share credits,
clients 2 to 7 together got 225 atoms per 1,000 cycles while the arbiter
ignored the banks, and 375, their full share, with the check. Clients 0 and 1
are held to about 125 together by the row cycle of pair 0 either way. In
``test=cmdgen`` clients 0 and 1 have a rate of 128 and the others 24, which
allows clients 2 to 7 together 281 atoms per 1,000 cycles over a long run. The
run requires at least 261 in its window, and its figure is given under
`Pattern arithmetic`_.
