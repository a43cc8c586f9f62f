============================
Daly-DMC command generator
============================

The back end turns the atoms that the clients queue into LPDDR5 commands on
DFI. The arbiter (``ccsp_arbiter``) grants a run, which is the longest piece of
one request that lies inside one aligned 512-byte block. The memory
map (``mem_map``) places such a block in one row of two banks that sit in
different bank groups. The command generator (``cmd_gen``) holds up to six
granted runs. Its row stage opens the two banks of a run while its column stage
is still issuing the reads or writes of earlier runs, and per-bank counters keep
every command legal whatever the programmed patterns say. The arbiter only
grants a run whose banks are free, so a bank conflict delays the clients that
share the bank and nobody else.

The arbitration follows the credit-controlled static-priority (CCSP) scheme
named in *Reconfigurable memory controller concepts* (T-CREST D4.1), section
3.2.1, and the memory map and the pattern-based command generator follow its
section 3.2.2. All cycle counts below are ``clk`` cycles of 1.25 ns. A 64-byte
atom is a BL16 burst on the x32 channel at 6400 MT/s, which occupies the data
bus for two cycles, so the channel's full rate is one atom every two cycles
(500 atoms per 1,000 cycles).


Arbitration
===========

Registers
---------

Every arbitration register is a scheduling register (written only while the
block is quiescent). Credits are counted in 1/256 of an atom.

==================  ==========  ======  ======================================  ======
Register            Address     Bits    Meaning                                 Reset
==================  ==========  ======  ======================================  ======
CREDIT_RATE[c]      0x200+4c    [8:0]   Credit added to client ``c`` every      32
                                        atom slot (two cycles)
CREDIT_BURST[c]     0x220+4c    [15:0]  Most credit client ``c`` can hold       1024
PRIORITY[c]         0x240+4c    [2:0]   Static priority, 0 is the highest       ``c``
==================  ==========  ======  ======================================  ======

Unused bits read as zero and ignore writes. A rate of 256 is the whole channel,
so the rates of all clients should add up to 256 or less. A client with rate 0
keeps the credit it holds at reset (zero), takes one run and then waits for
ever, so rate 0 is only useful for a client that is switched off.

Credit arithmetic
-----------------

Each client has a signed credit counter, reset to zero. The arbiter works in a
two-cycle frame, an eligibility cycle followed by a pick cycle, starting with
an eligibility cycle after reset. At the end of every pick cycle every credit is
updated as

``credit = min(credit + CREDIT_RATE, CREDIT_BURST) - 256 * count``

where ``count`` is the number of atoms of the run granted to that client in this
pick cycle (zero if it got none). A run is charged in full at its grant, so a
credit can go down to -2048. Credit grows while a client has nothing to send,
up to its burst.

Eligibility and pick
--------------------

At the end of the eligibility cycle the arbiter registers, for every client,

``eligible = wants & !blocked & !yields``, where
``wants = run_valid & (credit >= 0) & !refresh_pending & !run_pop``

together with ``cg_ready``. The ``run_pop`` term removes a client whose run was
popped in this very cycle, because its atomizer shows the next head run only
one cycle later. ``blocked`` and ``yields`` come from the banks of the head run
and are described under `Bank readiness`_ below. In the pick cycle, if the
registered ``cg_ready`` is high, the eligible client with the smallest PRIORITY
value wins. A tie goes to the smallest client index. The winner's head run is
registered into ``grant_client``, ``grant_slot``, ``grant_write``,
``grant_addr``, ``grant_count`` and ``grant_last``, and ``grant_valid`` and the
winner's ``run_pop`` bit are high together for exactly one cycle after the pick
cycle.
Grants therefore come at most once every two cycles, and a client can win again
at the earliest four cycles after its last grant.

The atomizer must hold a valid head run unchanged until it is popped, because
the arbiter registers eligibility in one cycle and copies the run in the next.

The arbiter's per-cycle loop is cut in two. Eligibility needs only the credit's
sign bit and the bank readiness, and the pick, the credit update and the grant
register have the whole pick cycle.

Example with the equal-share setting (rate 32, burst 1024, priority ``c``) and
all eight clients holding 8-atom runs: every client starts at credit 0, so
client 0 wins first and drops to -2016. Each following pick goes to the lowest
client that is not in debt, and a client's debt is paid back after 64 atom
slots (128 cycles), which is exactly one turn of eight 16-cycle runs. The
clients are then served in turn, 0 to 7, until the first refresh. After it the
credits differ, and the rotation can settle in another order (for example 0 to
5, 7, 6), in which every client is still served once in every eight runs.

Taking a run
------------

``cg_ready`` comes from ``cmd_gen``. It is high in a cycle when the run queue
will still have a free entry after the grant that is presented in the same
cycle (if any) has been stored. The arbiter samples it in its eligibility cycle
and presents the resulting grant two cycles later. Since no other grant can be
presented in between, a grant is never lost. ``cmd_gen`` computes ``cg_ready``
as ``grant_valid ? free >= 2 : free >= 1`` from a registered count of free
entries, so it is one cycle ahead of the pick that uses it.

``idle`` from the arbiter is high when no grant is presented.

Bank readiness
--------------

``cmd_gen`` reports a 16-bit ``bank_busy`` vector, one bit per bank. A bank is
busy when any of these holds:

- A run in the queue, or the grant presented in this cycle, still has to issue
  its last atom to the bank. The bank is claimed when the grant is stored and
  released by the column command that carries auto-precharge.
- The bank is not idle, that is, it is activating, open or waiting for its
  precharge to start.
- The bank's activate counter (``act[b]``, which holds both tRC and tRP) is
  above 7.

A run of two or more atoms needs both banks of its pair, and a one-atom run
needs only the bank of its atom. The arbiter takes them from the bank bits of
the head run's atom address, ``{a[3], a[0], a[5], a[4]}`` as in the memory map.
A client is ``blocked`` while one of the banks that its run needs is busy.

The threshold of 7 comes from the arbiter's latency. A run granted from an
eligibility cycle can issue its first ACT-1 five cycles later at the earliest,
and only on an odd cycle, so an activate counter of 7 or less runs out before
the row stage could use the bank anyway. The second ACT-1 of the run follows at
least T_RRD later. A run that waits for its bank therefore loses nothing by
waiting outside the queue, and no run in the queue waits for a bank.

A client of higher priority that waits for a bank must not lose it to a client
of lower priority. ``yields`` is set for a client when a client of higher
priority wants, is blocked, and needs one of the banks that this client's run
needs. Take client 0 waiting for bank 0 of pair {0, 4} while bank 4 is free,
and client 5 offering a one-atom run on bank 4. Without ``yields``, client 5
could take bank 4 now and hold it past the time that bank 0 is free, so a
stream of one-atom runs of lower priority could keep client 0 waiting. With it,
client 5 waits until client 0 has been granted. Clients on other pairs are not
affected.

The rule keeps the arbiter work-conserving in the sense that matters here. A
run is held back only while it could not issue a command anyway, because
another run in the queue owns its bank or the bank needs more than seven more
cycles. A held run becomes eligible in time for its ACT-1 to go out as soon as
the counters allow. The only work given up is by ``yields``, within one bank
pair, to keep the static priority order. As a result, at most one queued run
ever uses a bank, and a run that waits for its bank never holds back the runs
behind it in the queue.


Memory map
==========

The map is fixed. It takes the 33-bit atom address ``a`` (the byte address
divided by 64) and gives a bank ``{BG[1:0], BA[1:0]}``, a 17-bit row and a 6-bit
column (the atom's position in the row).

===============  ================================  ==============================
Field            Atom address bits                 Note
===============  ================================  ==============================
bank select      ``s = a[0]``                      Consecutive atoms alternate
bank pair        ``p = a[5:3]``                    One pair per 512-byte block
bank group       ``BG = {p[0], s}``                The two banks of a pair differ
bank address     ``BA = {p[2], p[1]}``
column           ``col = {a[9:6], a[2:1]}``        64 atoms per row and bank
row              ``row = a[26:10]``
===============  ================================  ==============================

Bits ``a[32:27]`` are ignored, so the programmed capacity must not exceed
8 GiB. The eight atoms of an aligned 512-byte block share ``p`` and the row.
Atoms 0, 2, 4 and 6 go to columns ``4*a[9:6]`` to ``4*a[9:6]+3`` of one bank and
atoms 1, 3, 5 and 7 to the same columns of the other bank. Consecutive blocks
rotate through the eight pairs. The pairs are {0, 4}, {8, 12}, {1, 5}, {9, 13},
{2, 6}, {10, 14}, {3, 7} and {11, 15} for ``p`` = 0 to 7.

For example, byte address ``0x1240`` is atom ``0x49``: ``s`` = 1, ``p`` = 1,
so bank 12 (bank group 3, bank address 0), row 0 and column 4. Byte address
``0x12345C0`` is atom ``0x48D17``: bank 5, row ``0x123`` and column 19.


Command encoding
================

Every cycle carries one command slot on DFI: ``dfi_cs`` and
``dfi_address[13:0] = {CA rise[6:0], CA fall[6:0]}``. We could not confirm the
device's CA truth table from public material, so the block uses the encoding
below as its own. The translation to the device's CA pins belongs to the PHY
interface and must be checked against the device data sheet at integration.

The command code sits in ``CA rise[2:0]``. ``bank`` is ``{BG, BA}`` and ``AP``
is the auto-precharge bit.

=========  ========  ===============  ====================  ===================
Command    dfi_cs    CA rise[2:0]     CA rise[6:3]          CA fall[6:0]
=========  ========  ===============  ====================  ===================
Deselect   0         000              0000                  0000000
ACT-1      1         001              bank                  row[16:10]
ACT-2      1         010              row[9:6]              {0, row[5:0]}
RD16       1         011              bank                  {AP, col[5:0]}
WR16       1         100              bank                  {AP, col[5:0]}
PREpb      1         101              bank                  0000000
PREab      1         110              0000                  0000000
REFab      1         111              0000                  0000000
=========  ========  ===============  ====================  ===================

An ACT-2 belongs to the ACT-1 issued two cycles before it, which it always
follows after exactly two cycles (within the device's tAAD of 8 cycles). The
block never issues NOP, and it never issues PREpb, because every run closes its
banks with auto-precharge. A column command with ``AP`` = 0 is a plain RD16 or
WR16.

``dfi_atom_valid`` is high in the cycle of each RD16 and WR16, with
``dfi_atom_tag = {last, client[2:0], slot[4:0]}`` of that atom. ``last`` is set
on the last atom of the request. Every DFI output comes straight from a flop.


Run queue and stages
====================

A grant is stored in a six-entry run queue. Two stages walk the queue in grant
order:

- The **row stage** issues the activates of each run: one for the bank of the
  run's first atom and, when the run has two or more atoms, one for the bank of
  its second atom. It then moves on to the next run. It can be any number of
  runs ahead of the column stage.
- The **column stage** issues one column command per atom of the run at the
  head of the queue, in atom order, and frees the entry after the last one. The
  last atom that goes to each bank carries auto-precharge, which for a run of
  ``n`` atoms means atoms ``n-2`` and ``n-1`` (the single atom of a one-atom
  run).

The two stages share the command bus by phase. A free-running phase bit,
cleared by reset, gives the column stage the even cycles and the row stage and
refresh the odd cycles. A column command can then issue every two cycles, which
is the burst length, and an ACT-1 on an odd cycle is followed by its ACT-2 on
the next odd cycle.

A run's atoms are only ever issued in order and each exactly once. A bank is
only activated by the row stage after the previous run that used it has issued
its last atom there (with auto-precharge), so an open bank always belongs to
the run that the column stage will serve next on it.


Patterns
========

A pattern is the planned spacing of one kind of sequence. Its slots are fixed
commands with a programmed delay, which is the least number of cycles from the
previous command of the same stage to this one. The bank counters come on top,
so a pattern can only make the schedule slower, never illegal, and a delay of 0
leaves the command to the counters alone. A delay is compared with the cycles
since the command that it counts from, so a value written while its wait runs
applies at once.

Pattern ``p`` slot ``s`` is at ``0x400 + 0x40*p + 4*s``. All pattern registers
are scheduling registers. Slots not listed read as zero and ignore writes.

=============  ======  ======  ================================================  =====
Pattern        Slot    Bits    Command, and the delay counted from               Value
=============  ======  ======  ================================================  =====
0 read         0       [5:0]   ACT-1 of the first bank, from the row stage's     4
                               previous ACT-1
0 read         1       [5:0]   ACT-1 of the second bank, from the first ACT-1    4
0 read         2 to 9  [5:0]   Column command of atom ``s - 2``, from the        2
                               previous column command
1 write        0 to 9  [5:0]   As for pattern 0, for write runs                  as 0
2 read-write   0       [5:0]   First write, from the last read                   12
3 write-read   0       [5:0]   First read, from the last write                   21
4 refresh      0       [9:0]   PREab, from the start of the sequence             0
4 refresh      1       [9:0]   REFab, from PREab                                 17
4 refresh      2       [9:0]   Next ACT-1, from REFab                            224
=============  ======  ======  ================================================  =====

The value column is the LPDDR5-6400 setting, which is also the reset value.
When the direction of the column stage changes, the delay of the column command
is the larger of its slot delay and the turnaround pattern's delay. All delays
count from reset as if the previous command were long past.


Timing registers and bank counters
==================================

The timing registers hold the device's rules. The values below are the
LPDDR5-6400 timings that the specification programs (``tCK`` = 1.25 ns, RL 17,
WL 9, BL16), rounded up to whole cycles. They are also the reset values.
``TIMING[n]`` is at ``0x600 + 4n``, every field is ``[5:0]`` except
``T_RFCAB`` ``[9:0]``, and addresses ``0x638`` to ``0x67C`` read as zero.
``T_RCD`` must not be programmed below 8, because the tracker's admission lane
relies on the time from acceptance to the first column command (*Daly-DMC
specification*, section Admission lane).

===  ========  =====  ==================================  ==============================
n    Name      Value  Rule                                Source
===  ========  =====  ==================================  ==============================
0    T_RCD     15     ACT-2 to column command, same bank  tRCD 18 ns
1    T_RP      15     Precharge start to ACT-1, same      tRPpb 18 ns
                      bank
2    T_RPAB    17     PREab to REFab or ACT-1             tRPab 21 ns
3    T_RAS     34     ACT-2 to precharge start, same      tRAS 42 ns
                      bank
4    T_RC      48     ACT-1 to ACT-1, same bank           tRC 60 ns
5    T_RRD     4      ACT-1 to ACT-1, any two banks       tRRD 5 ns
6    T_FAW     16     At most four ACT-1 in this window   tFAW 20 ns
7    T_CCD_S   2      Column to column, other bank group  BL16 in two cycles
8    T_CCD_L   4      Column to column, same bank group   tCCD_L
9    T_RTW     12     Read to write                       RL + 2 + 2 - WL
10   T_WTR     21     Write to read                       WL + 2 + tWTR_L 12 ns
11   T_RDPRE   8      Read to precharge start, same bank  2 + tRTP 7.5 ns
12   T_WRPRE   40     Write to precharge start, same      WL + 2 + tWR 34 ns + 1
                      bank
13   T_RFCAB   224    REFab to ACT-1, PREab or REFab      tRFCab 280 ns
===  ========  =====  ==================================  ==============================

The write-to-read rule uses the long tWTR for both bank-group cases. The read
to write rule leaves two cycles of bus turnaround.

Every counter below counts down by one each cycle to zero, and a command waits
while a counter that guards it is not zero. A load never shortens a counter
that is already higher.

=========================  =====================================  ========================
Counter                    Loaded with                            Guards
=========================  =====================================  ========================
``act[b]`` (16)            T_RC at ACT-1, T_RP at precharge       ACT-1 to bank ``b``
                           start, T_RPAB at PREab
``col[b]`` (16)            T_RCD at ACT-2                         RD16 and WR16 to ``b``
``pre[b]`` (16)            T_RAS at ACT-2, T_RDPRE at RD16,       Precharge start of ``b``,
                           T_WRPRE at WR16                        PREab
``rrd``                    T_RRD at ACT-1                         ACT-1
``faw[0..3]``              T_FAW into the oldest at ACT-1         ACT-1 while the oldest
                                                                  is not zero
``ccd_s``                  T_CCD_S at RD16 and WR16               RD16 and WR16
``ccd_l[g]`` (4)           T_CCD_L at RD16 and WR16 to group g    RD16 and WR16 to ``g``
``read_wait``              T_WTR at WR16                          RD16
``write_wait``             T_RTW at RD16                          WR16
``refresh_wait``           T_RFCAB at REFab                       ACT-1, PREab and REFab
=========================  =====================================  ========================

Each bank also has a state: idle, activating (ACT-1 issued), open (ACT-2
issued) or closing (auto-precharge issued). The commands wait as follows:

- ACT-1 needs the bank idle.
- A column command needs its bank open.
- A closing bank starts its precharge, and becomes idle, in the first cycle in
  which ``pre[b]`` is zero. The device applies the same rule to an
  auto-precharge, so the counters and the device agree on when the bank is
  closed.
- PREab needs every bank idle and ``refresh_wait`` zero. A closing bank whose
  ``pre[b]`` has just reached zero is still closing in that cycle, so PREab
  never meets an auto-precharge that starts in the same cycle.
- REFab needs every bank idle with ``act[b]`` zero, and ``refresh_wait`` zero.

A command is decided in one cycle and appears on DFI in the next, so the rules
hold between the DFI cycles exactly as they hold between the decisions.


Steady state
============

Full rate needs the column stage to issue one atom every two cycles, so every
run's activates must be done early enough. The first column command of a run
needs its first bank's ACT-2 at least 15 cycles before, and the second column
command, two cycles later, needs the second bank's ACT-2 at least 15 cycles
before that. With the activates four cycles apart (T_RRD), the first ACT-1 of a
run is due 19 cycles before its first column command, which is more than a
run's 16 cycles. The activates of run ``k`` therefore fall during the column
commands of runs ``k-2`` and ``k-1``, and three runs are in the queue at once.
The table shows the latest schedule that keeps full rate, with run ``k``'s first
column command at cycle 0 (reads, 8-atom runs, banks A and B of each run).

==========  ====================  ==========================================
Cycle       Row stage (odd)       Column stage (even)
==========  ====================  ==========================================
-19         ACT-1 A(k)
-18                               RD16 run k-2, atom 7 (AP)
-17         ACT-2 A(k)
-16                               RD16 run k-1, atom 0
-15         ACT-1 B(k)
-13         ACT-2 B(k)
-14 to -2                         RD16 run k-1, atoms 1 to 7
-3 and -1   ACT-1, ACT-2 A(k+1)
0                                 RD16 A(k), atom 0 (T_RCD met at -2)
1 and 3     ACT-1, ACT-2 B(k+1)
2                                 RD16 B(k), atom 1 (T_RCD met exactly)
4 to 14                           RD16 run k, atoms 2 to 7, AP on 6 and 7
16                                RD16 A(k+1), atom 0
==========  ====================  ==========================================

Four of the eight odd cycles of a run carry activates. No 16-cycle window holds
more than two ACT-1, so T_FAW never binds in this schedule. The grant of run
``k`` must arrive in the queue by cycle -20. The arbiter needs three cycles from
``cg_ready`` to the stored grant, and at that time the queue holds runs ``k-2``
and ``k-1``, so four entries would do. The queue has six so that single-atom
runs, which wait about 20 cycles in the queue each, can arrive one every four
cycles.

In practice the row stage runs further ahead than the table, as far as the
queue and the counters let it. It stalls only on a bank that an earlier run has
not yet closed. Bank A of run ``k`` starts its precharge at cycle 20 for reads
(auto-precharge at 12 plus T_RDPRE) and can be activated again at cycle 35. The
next run that uses the same bank pair must therefore be at least four runs
later for reads and six runs later for writes (precharge at 52, ACT-1 at 67),
or the column stage would wait. The arbiter keeps such a run out of the queue
until the pair is nearly free (see `Bank readiness`_) and grants runs on other
pairs meanwhile.

Address pattern for full rate
-----------------------------

All eight clients stream same-direction requests of eight atoms, each aligned to
512 bytes, with client ``c``'s requests on bank pair ``c``. That is, client
``c``'s ``i``-th request starts at byte address ``base + 4096*i + 512*c``, where
``base`` is aligned to 4 KiB. With the equal-share credits the clients are
served in turn, so a bank pair is used every eighth run. The burst of four atoms
keeps a client that has waited from winning two runs in close succession. Under
these conditions every 1,000-cycle window without an all-bank refresh carries
500 atoms. Longer requests rotate through the pairs and keep full rate for a
single client streaming alone. With several clients they collide on a pair
whenever two clients' positions line up, and the client that comes second then
waits while the others are served.

In general, full rate needs the granted runs to use each bank pair at most once
in any four consecutive runs for reads, and once in six for writes. The arbiter
builds such an order by itself as long as enough clients with credit have runs
on free pairs. Two clients that share a pair at the equal-share rate use it
twice in every eight runs, which meets the read spacing only on average and
never the write spacing, so they get less than their share and the others fill
the gaps (see `Bank conflicts`_).

Other traffic
-------------

- **Single atoms.** Each atom needs its own activate, and T_RRD allows one every
  four cycles, so single-atom traffic peaks at 250 atoms per 1,000 cycles. A
  bank can take a new one-atom read 51 cycles after the previous one (tRAS and
  tRP), so the ceiling also needs the atoms spread over at least 13 banks.
  Before the arbiter checked the banks, a run that waited for a bank in tRC or
  tRP held back every run behind it in the queue, and single-atom traffic fell
  far below 250 (93 in the testbench). Now such a run waits outside the queue.
  The testbench's single-atom run (rate 16 for every client, client ``c``'s
  ``i``-th atom at atom address ``64*i + 8*c + (i mod 2)``) measures 250.
- **Mixed directions.** A change from read to write costs 10 cycles beyond the
  normal two (T_RTW 12) and a change from write to read 19 (T_WTR 21). With
  clients 0 to 3 reading and 4 to 7 writing, served in turn, every eight runs
  take 128 + 10 + 19 = 157 cycles, so 408 atoms per 1,000 cycles. If the
  direction changes after every run, 128 atoms take 244 cycles, so 262.
- **Refresh.** New grants stop while refresh is pending, the queued runs finish,
  and the refresh pattern runs. For reads, PREab follows the last column
  command after about 9 cycles, REFab 17 later, and the first ACT-1 224 after
  that, so about 268 cycles pass between two column commands. A 1,000-cycle
  window holding one refresh therefore carries about 366 atoms for reads and
  about 350 for writes (T_WRPRE delays PREab to about 41 cycles). The long-run
  rate at the normal interval of 3,124 cycles is about 457 atoms per 1,000
  cycles for reads.

The turnaround and refresh costs above, and the bank conflicts below, enter
each client's worst-case bound on top of its CCSP service time.

Bank conflicts
--------------

Two runs conflict when they need the same bank. The row does not matter,
because every run closes its banks with auto-precharge. The second run is held
by the arbiter until the first has issued its last column command on the bank
and the bank is within seven cycles of its next ACT-1. The table gives that
wait with the LPDDR5-6400 reset timings, counted from the first run's last
column command on the bank.

=============  ===========================  ==================================
First run      Bank ready for ACT-1         First column command of the held
                                            run (ACT-1 to ACT-2, then T_RCD)
=============  ===========================  ==================================
Read           34 cycles at most            51 cycles at most
Write          55 cycles (T_WRPRE + T_RP)   72 cycles
=============  ===========================  ==================================

The read case is longest when tRAS rather than T_RDPRE starts the precharge,
which happens when the run's last column command on the bank comes less than
26 cycles after its ACT-2, as for a one-atom run (ACT-2 + T_RAS + T_RP is the
column command + 34). For an eight-atom read the bank is ready 23 cycles after
its last column command.

Each client's worst-case bound therefore adds, for a run that can meet a
conflict, 51 cycles behind a read and 72 behind a write, on top of the runs
ahead of it in the queue. The stall falls only on the clients that share the
bank, because the held run is not in the queue. Clients on other banks need no
conflict term. A client that yields to a waiting client of higher priority can
also wait for that client's run, which its CCSP bound already counts as service
of a higher priority.

We measured the conflict with a unit-level simulation of ``ccsp_arbiter`` and
``cmd_gen`` with the LPDDR5-6400 timings, an independent DFI timing checker and
eight clients streaming aligned eight-atom requests. Clients 0 and 1 use bank
pair 0 with different rows, and clients 2 to 7 each have a pair of their own.
The rates are atoms per 1,000 cycles, averaged over four windows without an
all-bank refresh.

==========================================  ============  ============
Traffic                                     Without bank  With bank
                                            check         check
==========================================  ============  ============
Reads, equal-share credits, all clients     349           479
Reads, the same, clients 2 to 7 together    225           375
Writes, equal-share credits, all clients    92            456
Writes, the same, clients 2 to 7 together   0             375
Reads, clients 0 and 1 alone                125           125
Writes, clients 0 and 1 alone               92            92
Eight clients on their own pairs (reads)    500           500
==========================================  ============  ============

Without the check, every conflict stalled the whole queue, so the two clients
on pair 0 also consumed the time of the others. With writes, clients 0 and 1
kept enough credit to win almost every grant, and clients 2 to 7 were starved.
With the check, clients 2 to 7 get their full share of 62.5 each. The two
clients on pair 0 alone are limited by the pair's row cycle either way.


Refresh
=======

The refresh timer counts cycles and reloads from the active interval. When it
expires, ``refresh_pending`` is set (a second expiry while pending is merged).
The arbiter stops granting new runs from its next eligibility cycle. A pick in
the first cycle of ``refresh_pending`` still presents its grant in the next
cycle, so the refresh sequence starts only in a cycle in which
``refresh_pending`` was already high in the cycle before, no grant is presented
and the run queue is empty. The sequence is the
refresh pattern: PREab, then REFab, then the wait before the next ACT-1.
``refresh_pending`` is cleared in the cycle that REFab is issued, so the arbiter
can queue new runs during tRFCab.

The timer keeps counting through the sequence, so a refresh that was held up
by a long queue drain can be followed by the next expiry while tRFCab is still
running. With an interval of 400 cycles, for example, a REFab that comes 300
cycles after its expiry is followed by the next expiry only 100 cycles later,
well inside tRFCab (224 cycles). The next PREab then waits for
``refresh_wait`` like any activate. The refresh pattern's own delays do not
cover this case, because they count from the start of the sequence.

REFRESH_INTERVAL (``0x014``, bits ``[15:0]``, reset 3124) can be written at any
time. The write goes to a shadow register, which becomes the active interval
when the timer next expires, so a change never splits a refresh sequence. While
the active interval is zero refresh is off and the shadow is taken in the next
cycle. The specification programs 3124 cycles (tREFI 3.906 us) and 781 cycles
above 85 C.


Reset
=====

The device is not reset with the block. When the ``clk`` reset comes, the
device may have rows open, an auto-precharge waiting for its precharge, a
refresh inside tRFCab, or an ACT-1 whose ACT-2 has not been sent. The command
generator forgets all of that, so after every reset it closes the device's
rows with a refresh sequence before its first activate.

The reset leaves the refresh sequence at its PREab step with
``refresh_pending`` set, and it loads ``refresh_wait`` with the reset value of
T_RFCAB (224). PREab therefore waits a full tRFCab, which covers a refresh that
was running and every other rule that a command before the reset can have left
running (the longest is 55 cycles, a write's auto-precharge followed by T_RP),
so it closes every open bank legally. REFab follows after T_RPAB as in every
refresh, and the first ACT-1 waits tRFCab after it. On DFI, PREab comes 224
cycles after the first clock edge at which ``cmd_gen`` leaves reset, and REFab
18 cycles after PREab. The first ACT-1 could follow 224 cycles later, well
inside the 1,024-cycle drain, during which the ports are closed anyway.

An ACT-1 that has already reached DFI when the reset comes still gets its ACT-2,
two cycles after it. Otherwise the device would be left inside a split activate
and see PREab long after tAAD. The reset of the phase bit, the ACT-2 flag and
the DFI register waits for that ACT-2, and the bank timers never see it. DFI can
therefore carry one ACT-2 in the first two cycles of a reset, and nothing else
until the PREab. PREab closes that bank like the others.

The refresh sequence after a reset does not hold ``idle`` low, so that software
can program the block as soon as the APB link is up. Ports are closed during
the drain and no run is queued, so a scheduling write can only change the
commands that come after it. The sequence itself uses the reset value of
T_RFCAB for its first wait, which is the LPDDR5-6400 value. A device with a
longer tRFCab would need a larger reset value in the RTL.


Configuration and quiescence
============================

All arbitration, pattern and timing registers are scheduling registers.
``ccsp_arbiter`` and ``cmd_gen`` answer the configuration bus at their own
addresses (``0x200`` to ``0x25C``, and ``0x014``, ``0x400`` to ``0x53C`` and
``0x600`` to ``0x67C``). ``cfg_rdata`` is registered, valid in the cycle after
``cfg_rd``, and zero for any other address. The pattern and timing registers are
clocked through ``clock_gate``, enabled by a write to their range.

``idle`` from ``cmd_gen`` is high when the run queue is empty, no ACT-2 is
outstanding, and refresh is neither pending nor in its sequence up to REFab.
Scheduling writes are therefore refused while a refresh is due, and software
retries them. The refresh sequence after a reset is the exception (see
`Reset`_). Counters that are still running when ``idle`` is high only delay
later commands, so a new timing value takes effect from the next command.


Model checking
==============

Two Murphi models in ``murphi/`` were checked with rumur before the RTL was
written, and both follow the RTL as it is now. They use small timing values
that keep the order of the real ones, chosen so that every rule of the first
model binds. Taking any one rule out of the counters gives a counterexample.

- ``bank_protocol.m`` is the command protocol at two bank groups with two banks
  each. Each step is one cycle in which the command generator issues any
  command that its counters and bank states allow, or none, or in which the
  ``clk`` reset is asserted. A device model with its own bank states and
  elapsed-time counters receives the commands, and a command that its state does
  not expect, or that breaks a rule, is an error. The reset resets the command
  generator and not the device, and it can come in any cycle. T_RFCAB is the
  largest rule of the model, as on the device.
- ``cmd_pipeline.m`` is the arbiter and command generator cycle by cycle with
  two clients, two bank pairs (four banks), a two-entry run queue, runs of one
  or two atoms in either direction, any credit outcome and a refresh request at
  any time. The arbiter reads the bank readiness as described above. The model
  checks that a column command only reaches a bank opened for its own run, that
  every client's atoms come out in order and exactly once, that no grant meets
  a full queue, a running refresh sequence or a bank that a queued run holds,
  that the bank claims match the queue in every state, and that a command
  issues within 12 cycles whenever work is waiting. A held run cannot wait for
  ever, because claims match the queue and the queue drains. The model leaves
  out tRRD and tFAW, which only delay an activate and are covered by the first
  model, and the reset, which the first model covers. It runs the queue at two
  entries instead of six to stay under five minutes.

=================  ==========  =========  ==========
Model              States      Time       Result
=================  ==========  =========  ==========
bank_protocol.m    1,995,290   96 s       No error
cmd_pipeline.m     1,800,233   108 s      No error
=================  ==========  =========  ==========

Times are for one thread. ``cmd_pipeline.m`` has far fewer states than before
the bank check (7,127,721), because the arbiter no longer queues a run behind
another on the same bank.

The models found two faults in the first draft of the counter rules, and both
are fixed above:

- A loaded counter was zero one cycle early when it was decremented in the
  cycle of its own load. The counters now take ``V - 1`` at the issue edge, so
  a command guarded by value ``V`` issues exactly ``V`` cycles after the one
  that loaded it (first found as an activate one cycle inside tRPab).
- PREab was allowed while a closing bank's ``pre[b]`` had just reached zero.
  The device starts that auto-precharge in the same cycle and sees a second
  precharge. PREab now waits until every bank is idle.

Writing the pipeline model also fixed the start of the refresh sequence. A
pick in the first cycle of ``refresh_pending`` presents its grant one cycle
later, so the sequence may only start once ``refresh_pending`` was already
high in the cycle before. Starting one cycle earlier lets that grant into the
queue behind the running refresh (counterexample in 1,172 states).

Both models missed a fault that the testbench later found. With a short
refresh interval, a refresh held up by a long queue drain was followed by the
next expiry inside tRFCab, and PREab and REFab came 104 and 134 cycles after
the previous REFab (T_RFCAB 224). The counters let ``refresh_wait`` guard
ACT-1 only, and the device model in ``bank_protocol.m`` checked tRFCab only
at ACT-1 as well, so the model made the same mistake and accepted the sequence.
The device model now checks tRFCab at PREab and REFab too, and the counters
guard both with ``refresh_wait``. With the old guards the model fails on
"PREab inside tRFCab" (REFab, then PREab two cycles later), and with the PREab
guard alone on "REFab inside tRFCab".

The reset was added to ``bank_protocol.m`` first with the old rule, under which
the reset only cleared the command generator. The table gives the shortest
error trace (steps are cycles) for the old rule and for two partial fixes. The
first line fails on the model's own check that the two views of every bank
agree. The others have that check taken out, so that the device reports the
command it rejects.

=========================================  =====  ================================
Reset rule                                 Steps  Error
=========================================  =====  ================================
Old rule                                   3      Bank views disagree after ACT-1
                                                  and reset
Old rule, device check only                5      ACT-1 while an ACT-2 is
                                                  outstanding
Old rule, no reset between ACT-1 and       5      ACT-1 inside tRFCab (REFab,
ACT-2                                             reset, ACT-1)
tRFCab wait and refresh, ACT-2 dropped     10     tAAD exceeded
=========================================  =====  ================================

The last line shows why the ACT-2 must go out during the reset. The same rule
passes (1,843,183 states) once no reset falls between ACT-1 and ACT-2. The
model lets the command generator issue commands right after a reset, so the
result does not rest on the drain. For the
bank check in ``cmd_pipeline.m``, leaving the grant presented in the cycle out
of ``bank_busy`` gives "grant to a bank that a queued run holds" in 7 steps,
and a claim that is never released breaks "bank claims match the queue" in 11.
