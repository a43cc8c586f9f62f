==========================
Daly-DMC integration notes
==========================

Daly-DMC is the request scheduler and latency monitor of one x32 LPDDR5-6400
channel, delivered as a flat hard block (``daly_dmc``), one per channel. It
sits between the SoC interconnect on its north side and the channel's PHY and
data path on its south side. APB configuration and the escalation outputs to
the SoC safety manager leave on the east side, and the scan ports on the west
side. The block runs on the channel's 800 MHz command clock (``clk``) and
takes APB on its own 100 MHz clock (``apb_pclk``). It is built in ASAP7 with
RVT and LVT cells only, so it suits a chip made without the SLVT implant mask.

The die is 277.668 um by 72.900 um (20,242 um²), with a core of 273.348 um by
68.580 um inside a 2.16 um margin. The outline was fixed at RTL freeze and is
derived in *Daly-DMC specification*, section "Sizes and margins". Ten SRAM
macros are placed inside it: eight context RAMs along the north edge, one per
client slice, and the two histogram RAMs on the south edge of the east zone.
The ports and registers are specified in *Daly-DMC interface*, and these notes
cover what is needed to place the block, connect it, bring it up and time it.


Pins
====

Client ports are placed on the north edge in client order, each client over
its own 29.2 um slice, with client 0 at the west end. The eastern 40 um of the
north edge carry no pins. ``clk`` and ``rst_n`` enter at the middle of the
client zone on the south edge, with the DFI outputs within one slice west of
them and the completion inputs within one slice east. APB and escalation are
on the east edge and the scan ports on the west edge. North and south pins
are on M5 and east and west pins on M4.

The table below is generated from the global placement database. The pins
do not move after the floorplan stage, and run 17's final database gives the
same table. Note that ``apb_paddr[1:0]`` and ``apb_penable`` are not read by
the block (the registers are word-addressed and an access is taken in the
APB setup phase), so the pin placer has put them at the south end of the east
edge, away from the rest of the bus.

.. include:: pin_table.rst

The block routes signals on M1 to M7 and uses M8 and M9 for power only. The
abstract obstructs every layer from M1 to M9 over the whole outline, so chip
nets must be routed around the block.


Power
=====

The block's ``VDD`` and ``VSS`` pins are its M9 straps, which run north and
south over the full core height. Each strap is 1.6 um wide and each rail has
one every 5.4 um, so that a ``VSS`` strap and a ``VDD`` strap alternate with a
0.8 um gap. The first ``VSS`` strap is centred at x = 7.56 um and the first
``VDD`` strap at x = 9.96 um, 50 of each. Below them the block has M8 straps
at the same pitch, M7 straps every 21.6 um with extra pairs over every macro,
M5 and M6 straps every 10.8 um and M1 and M2 followpins.

The chip grid must land on the M9 straps. The IR analysis assumes that each
rail is fed at 26 points, on every fourth strap of that rail (21.6 um apart)
at y = 19.2 um and y = 53.2 um. For ``VDD`` these are the straps at
x = 9.96 + 21.6 *k* um and for ``VSS`` at x = 7.56 + 21.6 *k* um, with *k*
from 0 to 12. A chip grid that lands on fewer straps or at other points must
repeat the block's IR analysis with its own points.

The specification allows 2.5% static drop per rail, with 1.5 mW per context
RAM and 3 mW per histogram RAM at full load, 18 mW of macro power in all. The
block is one flat level, so the whole 2.5% is the block's own, counted from
its M9 pins to every cell and macro pin. The chip's drop down to those pins
adds to it, so chip integration must budget its own share above the pins.

.. list-table::
   :header-rows: 1
   :widths: 40 22 18 20

   * - Analysis
     - Worst drop
     - Budget
     - Run
   * - Current grid, ``analyze_power_grid`` with sign-off's resistances and
       feed points on a clock-tree database of run 13, 1.5 mW per context RAM,
       5.4 mW per histogram RAM and 9 mW of cells spread by area
     - 0.74% ``VDD``, 0.78% ``VSS``
     - 2.5% per rail
     - run 14
   * - Sign-off ``ir`` at 28.4 mW of sustained workload power (19.7 mW in
       the macros), on the denser M5 and M6 grid that preceded run 14
     - 0.67% (4.72 mV)
     - 2.5% per rail
     - run 13

Sign-off's ``ir`` check has not yet run on the current grid.


Clocks and port timing
======================

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 44

   * - Clock
     - ``func``
     - ``shift``
     - Edge
     - Source
   * - ``clk``
     - 1.25 ns
     - 10 ns
     - South
     - The channel's command clock, which also times DFI and the
       completion inputs
   * - ``apb_pclk``
     - 10 ns
     - 10 ns
     - East
     - The SoC's APB clock

The two clocks are asynchronous and need no phase relation, even if the SoC
derives them from one source. The only crossings are the APB handshake and the
two resets, and they are synchronized inside the block. Both clock trees are
built inside the block. The constraints use 30 ps of setup and 10 ps of hold
uncertainty, 5% OCV (10% on the SRAM arcs, whose views are typical only), a
``BUFx2_ASAP7_75t_R`` driver on every input, clocks included, and 4 fF on
every output. A chip that drives a pin more weakly or loads it more heavily
must time it again with the Liberty model.

Every port budget is an external delay counted from the clock's mean arrival
at the block's registers, for which the SDC takes the register nearest that
mean as the reference pin. Every minimum delay is 0, and the maximum delays
are the specification's.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``cli_req_valid``, ``cli_req_data``
     - ``clk``
     - 450 ps
     -
   * - ``cli_req_ready``, ``cli_cpl_valid``, ``cli_cpl_data``
     - ``clk``
     -
     - 450 ps
   * - ``dfi_cs``, ``dfi_address``, ``dfi_atom_valid``, ``dfi_atom_tag``
     - ``clk``
     -
     - 600 ps
   * - ``cpl_valid``, ``cpl_tag``, ``cpl_error``
     - ``clk``
     - 550 ps
     -
   * - ``esc_miss``, ``esc_fault``
     - ``clk``
     -
     - 650 ps
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - ``apb_pclk``
     - 4.0 ns
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``apb_pclk``
     -
     - 4.0 ns
   * - ``scan_in[7:1]``, ``scan_out[7:1]`` in ``func``
     - ``clk``
     - 450 ps
     - 450 ps
   * - ``scan_in[0]``, ``scan_out[0]`` in ``func``
     - ``apb_pclk``
     - 4.0 ns
     - 4.0 ns
   * - Every port in ``shift``
     - its own clock
     - 4.0 ns
     - 4.0 ns

``rst_n`` and ``apb_presetn`` reach only the asynchronous clears of their
reset synchronizers. They carry a maximum delay of one ``clk`` period
(1.25 ns in ``func``, 10 ns in ``shift``) and no hold check.

The Liberty model gives each port's setup, hold and clock-to-output times
from the ``clk`` or ``apb_pclk`` pin, with the block's insertion delay
included. The budgets above start at the block's mean clock arrival, so the
chip's clock tree must balance the block's clock pins against the registers
on the other side of each interface with that delay taken into account. Run
08 is the latest run record that reports the clock arrivals. On its final
tree at SS they were:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Sinks
     - Arrival at SS (ps)
     - Run
   * - Flops behind no clock gate
     - 319 to 346
     - run 08
   * - Flops behind a clock gate
     - 279 to 338
     - run 08
   * - SRAM clock pins
     - 252 to 319
     - run 08

Run 08 predates RTL freeze, and the clock-tree stage has changed since, so
these figures only give the scale. The Liberty model of the release is the
reference.

The SDC takes the mean arrival from a Tcl procedure of the sign-off tool
(``at_mean_arrival``), which it sources from that tool's installation. It can
therefore only be read where the tool is installed, and a chip flow without
it must use the Liberty model or replace those lines with fixed latencies.


Reset and programming
=====================

``rst_n`` resets the ``clk`` domain and ``apb_presetn`` the ``apb_pclk``
domain. Both are active low, asserted asynchronously and released through a
two-flop synchronizer. Every other flop resets synchronously, because the
ASAP7 scan flop has no asynchronous reset, so both clocks must run during a
reset. The synchronizer holds its domain in reset for two edges after the
release, so any pulse width is enough. The resets can be asserted together or
apart and released in either order.

After power-up:

1. Assert both resets with both clocks running, then release them.
2. Wait at least 80 ``clk`` cycles after the release of ``rst_n`` before the
   first APB access. An access that starts earlier may return
   ``apb_pslverr`` and have no effect.
3. Program the block. ``CAPACITY`` resets to 0, which makes every request an
   address error, so it is always written. The other scheduling registers
   reset to the LPDDR5-6400 settings and are written as the SoC needs. Check
   the response of every write, because a write that returns
   ``apb_pslverr`` had no effect and must be repeated.
4. Set ``CTRL.enable``.

The client ports stay closed until ``CTRL.enable`` is set, whatever the
clients offer, and in any case until the drain time of 1,024 ``clk`` cycles
(1.28 us) after the release of ``rst_n`` has ended. ``STATUS`` shows the drain
as active until then. If the bit is set later than the drain, port *c* is
first ready *c* + 2 edges after the edge that ends the write's decode cycle.

The scheduling registers (capacity, bounds, entry caps, credits, priorities,
patterns, timings and histogram control) accept writes only while
``CTRL.enable`` is 0 and the block is quiescent. To reprogram while running:

1. Write 0 to ``CTRL``. Every port is closed before this write completes on
   APB, and the requests already accepted finish normally.
2. Poll ``STATUS`` until quiescent reads 1.
3. Write the scheduling registers and check every response. A write is also
   refused while a refresh is due, which happens every 3.9 us without traffic,
   and must then be repeated.
4. Write 1 to ``CTRL``.

``REFRESH_INTERVAL`` is the exception and can be written at any time. The SoC's
thermal management should shorten it when the die is above 85 C, and the new
value is taken when the refresh timer next expires. Status, escalation and
histogram reads and ``ESC_CLEAR`` are also allowed at any time.

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 52

   * - Address
     - Register
     - Reset
     - Used for
   * - 0x004
     - ``STATUS``
     -
     - Bit 0 quiescent, bit 1 drain active, bit 2 refresh pending, bit 4
       ``CTRL.enable``
   * - 0x008
     - ``CAPACITY``
     - 0
     - DRAM capacity in 4 KiB units, written at every bring-up
   * - 0x00C
     - ``ESC_STATUS``
     - 0
     - Miss flags and fault causes, below
   * - 0x010
     - ``ESC_CLEAR``
     -
     - Clears miss flags and the fault
   * - 0x014
     - ``REFRESH_INTERVAL``
     - 3124
     - Refresh interval in ``clk`` cycles, writable at any time
   * - 0x020
     - ``CTRL``
     - 0
     - Bit 0 opens the client ports

Every field and the scheduling registers are listed in *Daly-DMC interface*,
section "Register map".

A reset of the ``clk`` domain alone, for example after a channel fault, clears
all traffic, the configuration, ``CTRL.enable`` and the histograms, so the
block must be programmed and enabled again. While it is held, APB accesses get
``apb_pslverr``. The DRAM and the PHY need not be reset with the block. After
every ``clk`` reset the first DFI command is PREab, about 226 cycles after
``rst_n`` rises, followed by REFab, and no activate comes before that
refresh has run. A reset of the ``apb_pclk`` domain alone abandons at most the
APB access in progress and leaves traffic alone.

The data path must answer every atom with exactly one completion, in issue
order, at most one per cycle, no earlier than the cycle after the atom's
column command and no later than 512 cycles after it. The drain time relies
on the upper limit. The data path must never present a tag that it was not
given (see `Open items`_). These rules are given in *Daly-DMC interface*,
section "DFI command and completion".


Escalation and throttle
=======================

``esc_miss[7:0]`` (one per client) and ``esc_fault`` go to the SoC safety
manager. They come straight from flops in the ``clk`` domain, so a safety
manager on another clock must synchronize them. Both are sticky and stay high
until software writes ``ESC_CLEAR``. They are low while ``rst_n`` is asserted
and during the drain time after it.

A deadline miss is counted from edge 0, the ``clk`` edge at which the time
base first exceeds a request's deadline. For a bound of 1 cycle or more,
``esc_miss[c]`` rises and client *c*'s ``cli_req_ready`` falls at edge 2, so
no transfer is accepted from edge 3. A bound of 0 takes one edge more. The
specification allows 5 edges. The largest count that the testbench measures
over all its misses (``throttle_cycles``) is 3 on the current RTL. Run 13's
sign-off, before the admission lane, recorded 4.

A throttled port stays closed for as long as its client's flag is set. The
late request itself still completes, with LATE status and good data. A clear
reopens the port only if it comes after that request's completion. A clear
while the request is still outstanding leaves the flag set without a gap, so
the safety manager should clear a client's flag once the late completion has
come back. For example, a request of client 2 that becomes late at cycle
1,000 and completes at cycle 1,300 keeps ``esc_miss[2]`` high through a clear
at cycle 1,100, and a clear at cycle 1,400 reopens the port.

``esc_fault`` does not throttle any port. ``ESC_STATUS`` gives its cause:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bit
     - Cause
   * - 9
     - A completion whose tag matched no outstanding request (a duplicate,
       or one from before a reset)
   * - 10
     - A context word read back with a parity error. The request completes
       with DATA ERROR and is not binned.
   * - 11
     - A latency update lost because the statistics queue was full

The escalation flops are on the scan chains, so ``esc_miss`` and ``esc_fault``
toggle while ``scan_en`` is high, and the safety manager must ignore them in
test.


Scan
====

The block has full scan in eight chains with one ``scan_en``. Chain 0 holds
the ``apb_pclk`` flops and runs on ``apb_pclk``, chains 1 to 7 hold the
``clk`` flops and run on ``clk``, so no chain crosses a clock domain.
``scan_in[n]`` and ``scan_out[n]`` belong to chain *n*. The chains are
stitched after placement, each of chains 1 to 7 in one horizontal band of
the core. Their lengths come from the flow's chain list and change with the
netlist. Run 17 gave:

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 18 40

   * - Chain
     - Clock
     - Flops
     - Inverting
     - Last flop
   * - 0
     - ``apb_pclk``
     - 86
     - no
     - ``u_apb/u_sync/stage2_q[0]``
   * - 1
     - ``clk``
     - 1,211
     - yes
     - ``u_time_base/now_q[5]``
   * - 2 to 7
     - ``clk``
     - 1,212 each
     - no
     - ``u_time_base/now_q`` bits 6, 13, 14, 12, 18 and 19

The ASAP7 scan flop has only an inverted output, so a chain of odd length
inverts from ``scan_in`` to ``scan_out``. Every chain ends on a flop that
resets and depends on no data input, so ``scan_out`` is known after reset in
functional operation. Chains 1 to 7 end on time-base bits, which keep
counting. The flops of the two reset synchronizers are not scanned, because
the kit has no scan twin of the asynchronous-clear flop. The block has no
memory BIST, and the chains do not reach the contents of the SRAM macros.

Shift runs at 100 MHz on both clocks (the ``shift`` mode, with ``scan_en`` at
1 by case analysis). Capture is timed in the ``func`` mode. While ``scan_en``
is high the reset synchronizers hold both domains out of reset, every clock
gate but those of the histogram RAMs is open, and the histogram RAMs are
disabled, so shifting writes no histogram. ``scan_en`` must be held low in
functional operation.


Hand-off views
==============

``make views`` builds the views from the final database into the ``views``
folder of the build.

.. list-table::
   :header-rows: 1
   :widths: 20 28 52

   * - View
     - File
     - Contents
   * - GDS
     - ``6_final.gds``
     - Full layout with the macros, fill and taps, streamed from the final
       DEF with the restricted kit
   * - Abstract
     - ``daly_dmc.lef``
     - Outline, pins, ``VDD`` and ``VSS`` straps, and obstructions on M1 to
       M9
   * - Liberty, slow
     - ``daly_dmc_SS.lib``
     - Timing model at SS, 0.63 V, 100 C, ``func`` mode
   * - Liberty, fast
     - ``daly_dmc_FF.lib``
     - Timing model at FF, 0.77 V, 0 C, ``func`` mode
   * - Netlist
     - ``6_final.v``
     - Routed netlist without physical cells (taps and fill), scan chains
       stitched
   * - Physical netlist
     - ``6_final_physical.v``
     - Routed netlist with taps, fill and supply pins, for LVS at chip
       level
   * - SPEF
     - ``6_final.spef``
     - Parasitics of the routed block. The kit has one set of extraction
       rules, so one file serves both corners.
   * - SDC
     - ``func.sdc``, ``shift.sdc``
     - Constraints of each mode, as above

Each Liberty model is written from the final database with its own corner's
libraries and the ``func`` constraints. Timing through the SRAM macros rests
on their typical-only views, so the models are estimates there.

The LEF and Liberty are read back into OpenROAD with a one-instance wrapper
and the block's SDC, and each port's slack at SS and FF is compared with the
flat block's STA. ``make views`` runs this check, and it fails when any port
differs by more than 5 ps.


Restricted kit
==============

The restricted kit is a deliverable. ``scripts/make_kit.sh`` builds it from
the installed ASAP7 platform (``make kit``, into ``build/kit``), and every
stage reads only that copy. The script copies the platform without the files
that hold only SLVT cells, which are those whose names contain ``SLVT`` or
``_SL_`` or end in ``_SL.v``. The multi-bit flop LEFs hold every threshold
flavour in one file, so their SLVT macros are cut out and the rest of each
file is kept byte for byte. Nothing else is changed. The script then fails if
any LEF, Liberty or Verilog file of the copy still names an SLVT cell, or any
SLVT file is left. The Makefile builds the kit again whenever the script or
the platform's file listing changes.

The result is checked by counting SLVT instances after synthesis and after
every layout stage, where a count above zero fails the stage, and in the
routed netlists and the GDS, where the GDS is also searched for shapes on the
SLVT implant layer. The own checks of ``make signoff`` repeat the count on
every stage. CI counts the synthesized netlist and every database up to
global placement, and also runs the counter on a netlist with one SLVT cell,
which must fail. A GDS with one SLVT cell can be made for the same purpose,
but that input is not run in CI.
No check compares the kit with the platform, so "nothing else is changed"
rests on the script itself, and the script's own final search has not been
run against a bad input.


Rebuilding the views
====================

Everything is built from a clean checkout with the installed tools (OpenROAD,
OpenROAD-flow-scripts, Yosys, KLayout, Verilator, Icarus Verilog, Python 3 and
the ``signoff`` command)::

    make signoff NUM_CORES=8 ROUTE_CORES=14 SIGNOFF_CORES=6
    make views

``make signoff`` builds the restricted kit, synthesis and every layout stage
to GDS, runs the full sign-off and then the own checks. The stages can also
be built one at a time with ``make synth``, ``make place``, ``make scan cts``,
``make global-route detail-route eco final`` and ``make gds``. ``NUM_CORES``
sets the threads of every stage (8 by default), ``ROUTE_CORES`` those of the
detailed route and the ECO (``NUM_CORES`` by default) and ``SIGNOFF_CORES``
the jobs of the sign-off run (4 by default). The placer and the router repeat
exactly only at a fixed thread count, so the views of a release are rebuilt
with the counts of its run. A detailed route needs about 28 GB of memory.

.. list-table::
   :header-rows: 1
   :widths: 26 22 12 16 12 12

   * - Stage
     - Target
     - Threads
     - Time
     - Peak memory
     - Run
   * - Synthesis
     - ``synth``
     - 8
     - 3 min 35 s
     - not recorded
     - run 05
   * - Floorplan and grid
     - ``floorplan``, ``grid``
     - 8
     - 1 min 18 s
     - not recorded
     - run 05
   * - Global placement
     - ``place-global``
     - 8
     - 1 min 12 s
     - not recorded
     - run 05
   * - Repair and detailed placement
     - ``place``
     - 8
     - 1 min 7 s
     - not recorded
     - run 05
   * - Scan stitching
     - ``scan``
     -
     - not recorded
     - not recorded
     -
   * - Clock tree
     - ``cts``
     - 4
     - 8 min 24 s
     - not recorded
     - run 08
   * - Global route
     - ``global-route``
     - 8
     - about 20 min
     - not recorded
     - run 11
   * - Detailed route
     - ``detail-route``
     - 10
     - 53 min
     - 22.2 GB
     - run 17
   * - ECO, its detailed route
     - ``eco``
     - 10
     - 22 min
     - 26.0 GB
     - run 17
   * - Final database, GDS, views
     - ``final``, ``gds``, ``views``
     -
     - not recorded
     - not recorded
     -
   * - Full sign-off
     - ``signoff``
     - 6 jobs
     - 53 min
     - not recorded
     - run 13

The stage times before the clock tree are from a 48-entry netlist before RTL
freeze, and the global route time is from the frozen RTL before the admission
lane, which halved the route demand. Run 11's detailed route at 14 threads
peaked at 27.6 GB.


Open items
==========

The block is not signed off. The last full sign-off (run 13) ended
``SIGNOFF FAIL``, and no full sign-off has run on the current RTL. Run 17
took the current RTL through the route and the ECO, where sign-off's
``routing`` check passes (0 opens, violations and shorts on 64,749 nets) and
``slack`` misses by one endpoint. The items below stand open, each with its
latest figure.

.. list-table::
   :header-rows: 1
   :widths: 18 66 16

   * - Item
     - Figure
     - Run
   * - Setup
     - -2.55 ps at SS on 1 of 17,855 endpoints (``u_cpl/bin_q``) after the
       ECO. Hold met at SS, TT and FF in both modes, worst +2.57 ps. The
       ECO now repairs setup to a 10 ps margin, which has not been run.
     - run 17 (routing and slack only)
   * - DRC
     - 2,269 markers beyond the stock cells' own 39,900
     - run 13
   * - LVS
     - 515 shorts on the GDS of an unfinished route
     - run 13
   * - Slew
     - 767 pins over 320 ps at SS on long tracker nets
     - run 13
   * - Clock-pin slew
     - 65.9 ps at TT on 2 of 8,153 clock pins, against 60 ps
     - run 13
   * - Port skew
     - Inputs of clients 4 to 6 spread 30 to 37 ps at FF against the
       27 ps window. The clock tree now gives such registers leaves of their
       own, judged at the clock-tree stage only.
     - run 13
   * - Scan structure, scan shift simulation, four-state check
     - All three failed on the routed netlist through a scan-in port fault
       (8 nets with two drivers), and the four-state check also through a
       chain that ended on a flop without reset. With both fixes, all three
       pass on a clock-tree database, not yet on a routed one.
     - run 13
   * - Start utilization
     - 48.14% against 52%, because the outline stays as frozen while the
       admission lane removed cells
     - run 17
   * - Placed cells
     - 59,686 synthesized and 64,180 after the global route's repair,
       against the estimate of about 50,000
     - run 17
   * - Stray completion
     - A stray completion tag that names a request with an address error
       can free that request's context slot twice (*Daly-DMC design
       review*, DR-18). The data path must never present a tag that it was
       not given.
     - known limitation
   * - SRAM timing
     - Every figure through the SRAM macros rests on their typical-only
       views and is an estimate
     - all runs
   * - Time-base wrap
     - The testbench checks deadlines across the wrap of the time base
       only when run with ``+wrap``, which no configured bench run does
     - none
   * - SDC
     - Reads only where the sign-off tool is installed (see `Clocks and
       port timing`_)
     - all runs
