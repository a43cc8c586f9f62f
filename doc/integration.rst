==========================
Daly-DMC integration notes
==========================

Daly-DMC is delivered as a hard block, one per x32 LPDDR5-6400 channel. It sits
between the SoC interconnect on its north side and the channel's PHY and data
path on its south side, with APB and the escalation outputs on its east side.
These notes cover what chip integration needs to place it, connect it, bring
it up and time it. The ports and registers are specified in *Daly-DMC
interface*.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 60

   * - Port
     - Frequency
     - Edge
     - Source
   * - ``clk``
     - 800 MHz
     - South
     - The channel's command clock, the same clock that times the DFI command
       interface and the completion inputs
   * - ``apb_pclk``
     - 100 MHz
     - East
     - The SoC's APB clock, asynchronous to ``clk``

The two clocks need no phase relation, and the block synchronizes between them
internally. If the SoC derives ``apb_pclk`` from the same source as ``clk``, it
is still treated as asynchronous, and no timing between the two is required at
chip level. Both clock trees are built inside the block. The client, DFI,
completion and escalation budgets are counted from the mean arrival of ``clk``
at the port registers, and the Liberty model gives the insertion delay from the
``clk`` pin to them, so the chip's clock tree must balance the block's ``clk``
pin against the flops on the other side of each interface with that delay
taken into account.

In ``shift`` mode both clocks are driven at 100 MHz by the tester.


Resets and bring-up
===================

``rst_n`` and ``apb_presetn`` are active low, asynchronous in assertion and
synchronized inside the block for release. They can be asserted together or
separately, and released in either order.

1. Assert both resets with both clocks running. Every flop but the reset
   synchronizers resets synchronously, and the synchronizer keeps its domain
   in reset for two edges after the release, so any pulse width is enough.
2. Release ``apb_presetn`` and ``rst_n``.
3. Wait until ``STATUS.drain`` reads 0. The drain time is 1024 ``clk`` cycles
   (1.28 us) after the release of ``rst_n``. An APB access that starts within
   the first 80 of them may get ``apb_pslverr`` and have no effect, and later
   accesses are answered normally.
4. Program the block as below, then set ``CTRL.enable``. The ports stay
   closed until then, whatever the clients offer.

A reset of the ``clk`` domain alone, for example from a channel fault, clears
all traffic, all configuration, ``CTRL.enable`` and the histograms, so the
block must be programmed and enabled again afterwards. Accesses made while it
is held get ``apb_pslverr``. The DRAM and the PHY need not be reset with the
block. The block assumes that the DRAM may have rows open or a refresh running,
so after every reset it waits tRFCab, precharges all banks and refreshes before
its first activate. The data path must return every completion within 512
cycles of its column command, or a completion from before the reset could still
be outstanding at the end of the drain time. A reset of the ``apb_pclk`` domain
alone loses at most the APB access in progress and does not disturb traffic.


Programming
===========

The scheduling registers (capacity, bounds, entry caps, credits, priorities,
patterns, timings and histogram control) can be written only while
``CTRL.enable`` is 0 and the block is quiescent:

1. Write 0 to ``CTRL``. Every port is closed by the time the write
   completes, and the clients' requests wait at their ports.
2. Poll ``STATUS.quiescent`` until it reads 1. The requests already accepted
   finish first.
3. Write the scheduling registers and check every write's response. A write
   that returns ``apb_pslverr`` had no effect and must be retried. It is
   refused while a refresh is due, which happens every 3.9 us even without
   traffic.
4. Write 1 to ``CTRL``.

After a reset only steps 3 and 4 are needed, because the enable bit is
already 0.

``CAPACITY`` resets to 0, which makes every request an address error, so it is
always part of the first programming. ``REFRESH_INTERVAL`` is the exception to
the rule and can be written at any time. The SoC's thermal management should
shorten it when the die is above 85 C, and the block takes the new value at the
next refresh boundary.

``esc_miss`` and ``esc_fault`` go to the SoC safety manager. They are sticky,
come straight from flops, and stay high until software writes ``ESC_CLEAR``. A
client whose miss flag is set is throttled until the flag is cleared. A clear
takes effect only once the late request has completed, so the safety manager
should clear a client's flag after the completion of that request has come
back. An earlier clear leaves the flag set and the port closed.


Pins and placement
==================

The block is a strip of 277.7 um by 72.4 um, with a core of 273.3 um by
68.0 um, as sized from the synthesis at a tracker depth of 48. The outline will
be fixed at RTL freeze, which has not been declared yet, and the final outline
is the one in the LEF abstract.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Edge
     - Ports
     - Faces
   * - North
     - ``cli_*``, client 0 at the west end and client 7 at the east end of the
       client zone
     - SoC interconnect
   * - South
     - ``clk`` and ``rst_n`` below the middle of the client zone, ``dfi_*``
       just west of them and ``cpl_*`` just east
     - PHY and data path
   * - East
     - ``apb_*``, ``esc_*``
     - APB fabric and safety manager
   * - West
     - ``scan_*``
     - Test controller

Signal pins are on M5 on the north and south edges and on M4 on the east and
west edges. The block routes signals on M1 to M7 and keeps M8 and M9 for power,
with its ``VDD`` and ``VSS`` pins on M9. The chip may route over the block on
layers above M9 only.


Views handed over
=================

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Contents
   * - GDS
     - Full layout of the block with its macros, for chip assembly
   * - LEF
     - Abstract with outline, pins and obstructions up to M9
   * - Liberty
     - Timing model of the block at the slow and fast corners
   * - Netlist
     - Verilog of the routed block, with scan chains stitched
   * - SPEF
     - Parasitics extracted from the routed block
   * - SDC
     - Constraints of the ``func`` and ``shift`` modes

The views will be built by ``make`` from the routed database. The flow ends at
placement so far, so none of them has been built yet.


Power and IR drop
=================

The block's ``VDD`` and ``VSS`` pins are its M9 straps, 1.6 um wide at a
5.4 um pitch, where the chip grid must land. The block's own static IR drop,
from those pins to every cell and macro pin, is held to the specification's
2.5% of the supply per rail, at the power of the sustained workload. That
figure is the block's alone. The drop of the chip grid down to the block's M9
pins belongs to the chip and adds to it, so chip integration must budget its
own share above the block pins and count the two together. The block's
figure assumes that the chip feeds each rail at two points on every fourth
M9 strap of that rail, at y = 19.2 um and y = 53.2 um, 21.6 um apart along
the strip, as the sign-off configuration lists them. A chip grid that lands
on fewer straps must check the block's drop again with its own points.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Budget
     - Measured
   * - Macro power, eight ``fakeregfile_32x46`` at 1.5 mW and two
       ``fakeram7_256x32`` at 3 mW
     - 18 mW
     -
   * - Block power, sustained workload
     -
     - 28.4 mW, 19.7 mW of it in the macros (run 13)
   * - Static IR drop, worst of ``VDD`` and ``VSS``
     - 2.5%
     - 0.67%, 4.72 mV (run 13)


Kit
===

The block uses RVT and LVT cells only. It is built from a copy of the ASAP7
kit from which every SLVT cell has been removed, and it contains no SLVT
instance in its netlist or its GDS, so it suits a chip made without the SLVT
implant mask.


Scan
====

The block has full scan in eight chains, with one ``scan_en`` for all of
them. Chain 0 holds the ``apb_pclk`` flops and runs on ``apb_pclk``, and chains
1 to 7 hold the ``clk`` flops and run on ``clk``, so no chain crosses a clock
domain. ``scan_in[n]`` and ``scan_out[n]`` belong to chain ``n``. The chains
are stitched after placement, and in the 48-entry placement chain 0 holds 86
flops and chains 1 to 7 about 1,155 each. The lengths change with the
netlist. Every chain ends on a flop that resets and depends on no data input,
so ``scan_out`` is known after reset in functional operation (chains 1 to 7
end on time-base bits, which keep counting). Every scan flop has only an
inverted output, so a chain of odd length
inverts its data from ``scan_in`` to ``scan_out``. While
``scan_en`` is high the internal reset synchronizers hold both domains out of
reset, every clock gate is open and the histogram RAMs are disabled, so
shifting writes no RAM. ``scan_en`` must be held low in functional operation.
