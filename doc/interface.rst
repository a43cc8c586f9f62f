===================
Daly-DMC interface
===================

This is what Daly-DMC shows at its pins and in its registers. The design behind
it is described in *Daly-DMC specification*, and the DFI command encoding in
*Daly-DMC command generator*. Client ``c`` (0 to 7) owns bit ``c`` of the
per-client valid and ready vectors, bits ``[64c+63:64c]`` of ``cli_req_data``
and bits ``[16c+15:16c]`` of ``cli_cpl_data``.


Ports
=====

The budget is the external delay that the constraints allow, counted from the
mean clock arrival at the port registers. Every input is constrained with a
``BUFx2_ASAP7_75t_R`` driver and every output with a 4 fF load.

.. list-table::
   :header-rows: 1
   :widths: 17 7 7 8 11 9 41

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Budget
     - Description
   * - ``clk``
     - in
     - 1
     - South
     -
     -
     - Command clock, 800 MHz in ``func``, 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - South
     - async
     -
     - Reset of the ``clk`` domain, active low, synchronized inside
   * - ``cli_req_valid``
     - in
     - 8
     - North
     - ``clk``
     - 450 ps
     - Request valid
   * - ``cli_req_ready``
     - out
     - 8
     - North
     - ``clk``
     - 450 ps
     - Port can accept a request, from a flop
   * - ``cli_req_data``
     - in
     - 512
     - North
     - ``clk``
     - 450 ps
     - Request word
   * - ``cli_cpl_valid``
     - out
     - 8
     - North
     - ``clk``
     - 450 ps
     - Completion valid, high for one cycle per request
   * - ``cli_cpl_data``
     - out
     - 128
     - North
     - ``clk``
     - 450 ps
     - Completion ``{status[1:0], id[13:0]}``
   * - ``dfi_cs``
     - out
     - 1
     - South
     - ``clk``
     - 600 ps
     - DFI chip select
   * - ``dfi_address``
     - out
     - 14
     - South
     - ``clk``
     - 600 ps
     - DFI command address ``{CA rise[6:0], CA fall[6:0]}``
   * - ``dfi_atom_valid``
     - out
     - 1
     - South
     - ``clk``
     - 600 ps
     - High with the column command of every atom
   * - ``dfi_atom_tag``
     - out
     - 9
     - South
     - ``clk``
     - 600 ps
     - Atom tag ``{last, client[2:0], slot[4:0]}``
   * - ``cpl_valid``
     - in
     - 1
     - South
     - ``clk``
     - 550 ps
     - Atom completion from the data path
   * - ``cpl_tag``
     - in
     - 9
     - South
     - ``clk``
     - 550 ps
     - Tag of the completed atom, as issued on ``dfi_atom_tag``
   * - ``cpl_error``
     - in
     - 1
     - South
     - ``clk``
     - 550 ps
     - The atom's data transfer failed
   * - ``apb_pclk``
     - in
     - 1
     - East
     -
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - East
     - async
     -
     - Reset of the ``apb_pclk`` domain, active low
   * - ``apb_psel``
     - in
     - 1
     - East
     - ``apb_pclk``
     - 4.0 ns
     - APB select
   * - ``apb_penable``
     - in
     - 1
     - East
     - ``apb_pclk``
     - 4.0 ns
     - APB enable
   * - ``apb_pwrite``
     - in
     - 1
     - East
     - ``apb_pclk``
     - 4.0 ns
     - APB write
   * - ``apb_paddr``
     - in
     - 12
     - East
     - ``apb_pclk``
     - 4.0 ns
     - Byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - East
     - ``apb_pclk``
     - 4.0 ns
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - East
     - ``apb_pclk``
     - 4.0 ns
     - Read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - East
     - ``apb_pclk``
     - 4.0 ns
     - Ends the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - East
     - ``apb_pclk``
     - 4.0 ns
     - Access refused, valid with ``apb_pready``
   * - ``esc_miss``
     - out
     - 8
     - East
     - ``clk``
     - 650 ps
     - Sticky deadline-miss flag per client
   * - ``esc_fault``
     - out
     - 1
     - East
     - ``clk``
     - 650 ps
     - Sticky fault flag
   * - ``scan_en``
     - in
     - 1
     - West
     - static
     -
     - Scan shift enable, 0 in ``func``
   * - ``scan_in``
     - in
     - 8
     - West
     - ``clk``, ``apb_pclk``
     - shift
     - Chain inputs, bit 0 for the ``apb_pclk`` chain
   * - ``scan_out``
     - out
     - 8
     - West
     - ``clk``, ``apb_pclk``
     - shift
     - Chain outputs, bit 0 for the ``apb_pclk`` chain

The block's supplies are ``VDD`` and ``VSS`` on M9.


Client ports
============

Requests
--------

A request is transferred at a rising edge of ``clk`` at which
``cli_req_valid[c]`` and ``cli_req_ready[c]`` are both high.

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
     - Traffic class, selects ``BOUND[c][class]``
   * - 60:47
     - ``id``
     - Returned with the completion
   * - 46:39
     - ``length``
     - Atoms minus one, 1 to 256 atoms of 64 bytes
   * - 38:0
     - ``address``
     - Byte address, must be 64-byte aligned

``cli_req_ready`` is a flop and never depends on ``cli_req_valid`` in the same
cycle. Nothing is taken before the transfer, so the client may lower valid or
change the word at any time before it. The request is stamped with the value of
the time base during the transfer cycle, and its deadline is the stamp plus
``BOUND[c][class]``.

A port accepts at most one request every two cycles, because ready is always
low in the cycle after a cycle in which it was high. Ready is also low while:

- the ``clk`` domain is in reset or in the drain time after it,
- ``CTRL.enable`` is 0,
- the client's miss register or escalation flag is set (the throttle),
- the port holds no context slot or no tracker entry for the next transfer,
  because the client has 32 requests outstanding, or has used its reserved
  tracker entries and its cap of the pool, or the tracker is full,
- the client has two accepted requests whose records the tracker has not yet
  written into their entries, which takes up to 19 cycles after acceptance,
- the skid buffer is full.

The last rule limits one port alone to two requests every six cycles on an
idle block, more than single-atom traffic can use at its ceiling of one
request every four cycles.

Completions
-----------

``cli_cpl_valid[c]`` is high for one cycle for every accepted request of client
``c``, with ``cli_cpl_data`` holding ``{status, id}``. There is no
back-pressure, so the client must take every completion. When several statuses
apply, the first in the table wins.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Status
     - Name
     - Meaning
   * - 2'b10
     - ADDRESS ERROR
     - Misaligned, or the last atom at or past the capacity. No atom was
       issued.
   * - 2'b11
     - DATA ERROR
     - ``cpl_error`` was high on any atom of the request, the last one or an
       earlier one, or the context read back with a parity error
   * - 2'b01
     - LATE
     - The last atom completed after the deadline. The data is good.
   * - 2'b00
     - OK
     - Completed in time

A request is in time when its last completion is taken (see the completion
table under `DFI command and completion`_) in a cycle *k* in which the time base is at most its deadline, compared modulo
2^20. Its latency is the time base in cycle *k* minus the stamp. The client sees
the completion in cycle *k* + 5. An ADDRESS ERROR completion reaches the client
five cycles after the transfer at the earliest. Latencies of ADDRESS ERROR
requests, and of requests whose context failed its parity check, are not
binned.

Requests of one client that issue atoms complete in request order. An ADDRESS
ERROR completion can come back ahead of earlier requests of the same client
that are still in flight. It comes only after every run of the client's
earlier requests has been granted, because the atomizer checks requests in
order, so it can wait behind an earlier request that waits for credit.


DFI command and completion
==========================

The block drives one DFI command slot per ``clk`` cycle on ``dfi_cs`` and
``dfi_address``. The command encoding, the patterns and the timing registers
are given in *Daly-DMC command generator*. ``dfi_atom_valid`` is high in the
cycle of each atom's column command (RD16 or WR16), with ``dfi_atom_tag``
giving ``{last, client, slot}``. ``last`` is set on the request's last atom.

The DRAM keeps its state across a reset of the block. An ACT-1 that is on DFI
when the reset reaches the block (``clk`` edge 3, see `Reset and drain`_) is
still followed by its ACT-2 two cycles later, within the reset. Nothing else
is driven until the reset sequence. After every ``clk`` reset the first
command on DFI is PREab. It comes 224 cycles (the reset
value of ``T_RFCAB``) after the first ``clk`` edge at which the synchronized
reset is released, about 226 cycles after ``rst_n`` rises, and REFab follows 18
cycles after PREab. No ACT-1 comes before
that REFab, and none within ``T_RFCAB`` after it. ``STATUS`` shows the
refresh as pending until the REFab, but scheduling writes are accepted
meanwhile.

The data path must answer every atom with exactly one completion: ``cpl_valid``
high for one cycle, with ``cpl_tag`` equal to the atom's tag and ``cpl_error``
high if its data transfer failed. Completions must come in the order in which
the atoms were issued, at most one per cycle, and no later than 512 cycles
after the cycle of the atom's column command on DFI, and at the earliest in
the cycle after it. The drain time after a reset relies on the upper limit,
and the tracker's admission on the lower one. A completion whose tag matches
no outstanding request is dropped and sets the unknown-tag fault, except during reset and the
drain time, when every completion is dropped without a fault.

A completion is taken as the request's own when its tag matches an
outstanding request whose entry the tracker has written. With ``last`` set,
the request's last atom must also have been issued: the completion is taken
from the cycle after that atom's column command on DFI, the earliest that the
data path may answer. Every other completion is
dropped, touches no request and sets the unknown-tag fault. ``esc_fault`` and
``ESC_STATUS[9]`` are set four cycles after the cycle in which such a
completion is captured. The table gives the cases.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Completion
     - Outcome
   * - Tag of an outstanding request, without ``last``
     - Taken, whether or not the atom was issued. Only the request's error
       bit can change.
   * - Tag of an outstanding request, with ``last``, from the cycle after
       the column command of its last atom
     - Taken, and the request completes.
   * - ``last`` in or before the cycle of the last atom's column command (an
       early tag)
     - Refused, unknown-tag fault. The request keeps its slot.
   * - Any tag that names a request with an address error
     - Refused when it carries ``last``, unknown-tag fault. The request
       completes once, with ADDRESS ERROR. Without ``last`` it is taken and
       changes nothing that the client sees.
   * - Tag before the tracker has written the entry, up to 19 cycles after
       acceptance
     - Refused, unknown-tag fault.
   * - ``last`` of a request that has already completed
     - Refused, unknown-tag fault, unless a later request of the same client
       holds the same slot and has issued its last atom. That request is then
       completed early, and its own last completion can complete the next
       holder of the slot in the same way. The fault comes with the first
       last completion on that slot that finds no armed request. The block
       cannot tell these apart, because the tag carries no sequence number.


APB
===

The slave follows AMBA APB with ``apb_pready`` and ``apb_pslverr``, and ignores
``apb_paddr[1:0]``. The bridge takes an access at the ``apb_pclk`` edge that
ends its setup phase and passes it into the ``clk`` domain through a four-phase
handshake. ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` come from flops.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Access
     - Wait states
     - Response
   * - Register read or write
     - 3 or 4
     - OKAY, or ``apb_pslverr`` as below
   * - Histogram read
     - 3 to 5
     - OKAY
   * - Any access while the ``clk`` domain is in reset or its link is
       down
     - 0
     - ``apb_pslverr``, read data 0

The wait states are counted in ``apb_pclk`` cycles of the access phase with a
100 MHz ``apb_pclk``. The larger figure applies when the phase between the two
clocks moves the answer past one more ``apb_pclk`` edge. A histogram read takes
the RAM ahead of the statistics updates and waits for it at most one ``clk``
cycle. At exactly 800 and 100 MHz its answer can come just after an
``apb_pclk`` edge, so it can take 3 wait states when eight ``clk`` periods are
slightly shorter than one ``apb_pclk`` period. During a clear sweep it returns
0 at register speed. A write has taken effect in the ``clk`` domain before
``apb_pready`` rises. A new access starts only when the previous handshake has
returned to idle, so back-to-back accesses run at one every six ``apb_pclk``
cycles, and histogram reads at one every seven.

``apb_pslverr`` is valid in the cycle with ``apb_pready`` high, and an access
that returns it has no effect. It is returned for:

- every access while the ``clk`` domain is in reset or its link is down,
- a write to a scheduling register while ``CTRL.enable`` is 1 or the block is
  not quiescent,
- a write to a read-only register,
- a read or write of an unmapped address (a read returns 0).

A read of the write-only ``ESC_CLEAR`` returns 0 with OKAY. Unused fields read
0 and ignore writes.

A ``clk`` reset can also meet an access that the bridge has already passed to
the ``clk`` side, at any point of its handshake. The access then completes
either with its normal response, read data and ``apb_pslverr`` included, or
with ``apb_pslverr`` and read data 0. It never completes with OKAY and data
other than the register's. For example, an ``ID`` read completes with
0x444D_0100 or with ``apb_pslverr`` and 0, and a refused write always returns
``apb_pslverr``.

Register map
------------

Registers are 32 bits wide at byte addresses. Scheduling registers ("sched")
can be written only while ``CTRL.enable`` is 0 and ``STATUS.quiescent`` is 1,
and read at any time. Both are sampled when the write is decoded. The others
can be accessed at any time. Reset values of the arbitration, pattern and
timing registers are the LPDDR5-6400 settings listed in *Daly-DMC command
generator*, with their field layouts.

.. list-table::
   :header-rows: 1
   :widths: 15 18 11 14 42

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x444D_0100
     - Block identifier
   * - 0x004
     - ``STATUS``
     - RO
     -
     - [0] quiescent, [1] drain active, [2] refresh pending, [3] histogram
       clear busy, each one cycle old, [4] ``CTRL.enable``
   * - 0x008
     - ``CAPACITY``
     - RW sched
     - 0
     - [26:0] capacity in 4 KiB units, at most 0x20_0000 (8 GiB)
   * - 0x00C
     - ``ESC_STATUS``
     - RO
     - 0
     - [7:0] miss flags, [8] fault, [9] unknown tag, [10] parity error, [11]
       statistics overflow
   * - 0x010
     - ``ESC_CLEAR``
     - WO
     -
     - Write 1 to clear: [7:0] miss flags, [8] fault and its causes
   * - 0x014
     - ``REFRESH_INTERVAL``
     - RW
     - 3124
     - [15:0] refresh interval in cycles, taken when the refresh timer next
       expires, 0 turns refresh off
   * - 0x018
     - ``HIST_CTRL``
     - RW sched
     - 0x0000_0003
     - [3:0] bin shift, [8] clear (write 1 to start the sweep, reads 0)
   * - 0x01C
     - ``TRACKER_INFO``
     - RO
     - 0x0000_0230
     - [7:0] ``TRACKER_DEPTH``, [15:8] reserved entries per client (2),
       [22:16] valid entries, not counting entries held by ports or
       waiting in the tracker's admission queues
   * - 0x020
     - ``CTRL``
     - RW
     - 0
     - [0] enable, opens the client ports
   * - 0x080 + 4c
     - ``ENTRY_CAP[c]``
     - RW sched
     - 32
     - [6:0] largest number of pool entries client ``c`` may hold
   * - 0x100 + 4(4c + k)
     - ``BOUND[c][k]``
     - RW sched
     - 0xFFFF
     - [15:0] latency bound in cycles for client ``c``, class ``k``
   * - 0x200 + 4c
     - ``CREDIT_RATE[c]``
     - RW sched
     - 32
     - [8:0] credit added every two cycles, in 1/256 atom
   * - 0x220 + 4c
     - ``CREDIT_BURST[c]``
     - RW sched
     - 1024
     - [15:0] largest credit, in 1/256 atom
   * - 0x240 + 4c
     - ``PRIORITY[c]``
     - RW sched
     - ``c``
     - [2:0] static priority, 0 highest, ties to the lower client
   * - 0x400 + 0x40p + 4s
     - ``PATTERN[p][s]``
     - RW sched
     - LPDDR5-6400
     - Delay of slot ``s`` of pattern ``p`` (0 read, 1 write, 2 read to
       write, 3 write to read, 4 refresh). Slots up to 0x53C that
       *Daly-DMC command generator* does not list read 0 with OKAY and
       ignore writes, and a write there is refused like any scheduling
       write.
   * - 0x600 + 4n
     - ``TIMING[n]``
     - RW sched
     - LPDDR5-6400
     - Bank timing ``n`` (0 to 13). 0x638 to 0x67C read 0 with OKAY and
       ignore writes, and a write there is refused like any scheduling
       write. ``T_RCD`` must be 8 or more
   * - 0x800 + 4(256d + 32c + b)
     - ``HIST[d][c][b]``
     - RO
     - 0
     - Count of bin ``b`` of client ``c``, ``d`` = 0 reads and 1 writes,
       saturating at 0xFFFF_FFFF

The reset values of ``ENTRY_CAP`` and ``TRACKER_INFO`` are those of the
delivered depth of 48. ``ENTRY_CAP`` resets to the pool size,
``TRACKER_DEPTH`` - 16. The valid count in ``TRACKER_INFO`` follows a release
one cycle late.


Reset and drain
===============

Each reset input passes through a two-flop synchronizer on its own clock, for
assertion and release alike. We count the edges of the domain's clock from the
first rising edge at which the input is low (edge 1). The domain's flops take
the reset at edge 3, and every output of the domain shows it from edge 3 on.
Until then the domain runs normally. A client can still transfer a request at
edges 1 to 3, DFI can still carry any command registered at edge 1 or 2, and
the bridge can still start an access at edge 1 or 2. The reset then clears
such a request like any other in flight, with no completion. An input that
changes within the setup time of an edge can be taken one edge later. Each
reset must be held low for at least two cycles of its clock, and its clock
must run meanwhile. The release takes effect in the same way, at the third
edge at which the input is high.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Output
     - ``rst_n`` low at ``clk`` edge 1
     - ``apb_presetn`` low at ``apb_pclk`` edge 1
   * - ``cli_req_ready``, ``cli_cpl_valid``, ``esc_miss``, ``esc_fault``,
       ``dfi_atom_valid``
     - Low from ``clk`` edge 3
     - Unaffected
   * - ``dfi_cs``, ``dfi_address``
     - From ``clk`` edge 3 only the ACT-2 of an ACT-1 issued at edge 1 or 2
       or earlier
     - Unaffected
   * - ``apb_pready``, ``apb_pslverr``, ``apb_prdata``
     - An access in progress completes as described under `APB`_. Accesses
       that start once the bridge has seen the link drop, two ``apb_pclk``
       edges after ``clk`` edge 3, complete at once with ``apb_pslverr``
     - 0 from ``apb_pclk`` edge 3

``cli_req_ready`` stays low from ``clk`` edge 3 of the reset until at least
1,026 ``clk`` edges after the release, two for the reset synchronizer and 1,024
for the drain. The reset clears ``CTRL.enable``, so the ports open only after
software has set it again. If it is set during the drain, each port turns ready
after the drain as soon as it holds a context slot and a tracker entry. If it
is set later, a port is first ready one edge after the edge that ends the
write's decode cycle, or as soon as it holds its slot and entry if that comes
later. The ports take their slots and entries one per cycle in client order
from the end of the drain, whether or not the bit is set, so port *c* can be
ready from ``clk`` edge 1,029 + *c* after the release on, and all eight from
edge 1,036 on; a write whose decode cycle ends at edge 1,035 or later opens
all eight in the same cycle.

An APB access that starts within 80 ``clk`` cycles after the release of
``rst_n`` may complete with ``apb_pslverr`` and no effect, and from 80 cycles
on it is performed normally. An access whose setup phase ends at ``apb_pclk``
edge 1 or 2 of an ``apb_presetn`` assertion can still be started, and is then
performed by the ``clk`` side once. One whose setup phase ends at edge 3 or
later, while ``apb_presetn`` is low, is not performed. The ``clk`` side
reports itself up 64 cycles after its reset ends, and the bridge sees that
through its synchronizer a few ``apb_pclk`` edges later. An access in the
first ``apb_pclk`` cycle after ``apb_presetn`` is released waits in its access
phase until the bridge's synchronizers are valid and any abandoned handshake
is idle, and then completes normally.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Seen at
     - ``rst_n`` low and the drain time after it
     - ``apb_presetn`` low
   * - Client ports
     - Not ready
     - Unaffected
   * - ``cpl_*``
     - Completions are dropped without a fault
     - Unaffected
   * - ``esc_miss``, ``esc_fault``
     - Low, flags cleared
     - Unaffected
   * - DFI
     - At most the ACT-2 of an ACT-1 already issued, then no command while
       ``rst_n`` is low. In the drain time, PREab and REFab as described
       under `DFI command and completion`_
     - Unaffected
   * - APB
     - While the link is down, every access completes at once with
       ``apb_pslverr`` and no effect. After that accesses behave
       normally, with ``STATUS.drain`` set until the drain ends.
     - The access in progress is abandoned. A write already passed to the
       ``clk`` side is applied once, and never repeated.
   * - Registers
     - Back to their reset values, ``CTRL.enable`` 0. The histograms are swept
       to zero in 256 cycles, inside the drain time.
     - Unaffected


Ordering and conflicts
======================

The table gives the outcome wherever two requests or accesses meet on one
address or resource, or says that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - One client, a read and then a write to one address
     - Atoms of one client are issued in request order, so every atom of the
       write follows every atom of the read on DFI, and the read returns the
       old data. The completions come back in the same order.
   * - One client, a write and then a read to one address
     - The read's atoms follow the write's, so the read returns the new data.
   * - Different clients, one address
     - The order is free and is decided by arbitration. The block does not
       compare addresses between clients, so clients must order such accesses
       through their completions.
   * - Two updates of one histogram bin, in one or consecutive cycles
     - Both are counted.
   * - APB read of a bin while its updates are in flight
     - The read counts every update that passed the pending stage before the
       RAM read, and none after it. An update still in the statistics input
       stages may fall on either side, but it is never split or lost.
   * - Reuse of a context slot
     - A freed slot is offered again at the earliest in the cycle in which
       the old completion appears on ``cli_cpl_valid``. The old context has
       always been read by then.
   * - Reuse of a tracker entry
     - An entry can be handed to a port again from the cycle after its
       release. An entry whose address-error release came while its record
       was still queued can be handed out again from the cycle after the
       tracker's admission lane has passed it.
   * - Deadline of a request with an address error
     - The request can raise a miss only if its deadline passes before the
       completion unit takes the address error and releases its entry by
       index.
   * - Completion in the same cycle as an admission
     - Both take effect. The completion releases one entry and the admission
       fills another that its port held in advance, so neither waits for the
       other.
   * - Address-error release and a pin completion on the same entry in one
       cycle
     - The address-error release wins. The pin completion counts as an
       unknown tag, is dropped and sets ``esc_fault``.
   * - ``ESC_CLEAR`` in the same cycle as a miss of that client
     - The flag stays set.
   * - ``ESC_CLEAR`` of bit 8 in the same cycle as a fault
     - The fault and its cause stay set.
   * - ``ESC_CLEAR`` while a late request of that client is still
       outstanding
     - The flag stays set without a gap, and the port stays closed. Only a
       clear after that request's completion has come back reopens the port.
       It is ready again, if it holds a slot and an entry, by the time the
       APB write of the clear completes.
   * - ``CTRL.enable`` cleared during traffic
     - Every port is closed from the second ``clk`` edge after the write is
       decoded, before the APB write completes. A transfer in the cycle
       before that is accepted, and every accepted request completes
       normally.
   * - Write to a scheduling register while ``CTRL.enable`` is 1, during
       traffic, or while a refresh is due
     - ``apb_pslverr``, no effect. The write must be retried once the enable
       bit is 0 and the block is quiescent.
   * - Scheduling write and a new request
     - Cannot meet. A scheduling write needs ``CTRL.enable`` at 0. Every port
       is closed before the write that clears the bit completes on APB, and a
       request accepted before that keeps the block from being quiescent
       until it has completed.
   * - Status, escalation and histogram reads during traffic
     - Allowed, with no effect on traffic.
   * - ``REFRESH_INTERVAL`` write during traffic
     - Allowed. The new interval is taken when the refresh timer next expires.
