=================================================
Tracker fence at the middle of the strip (failed)
=================================================

The detailed router's markers gather over the latency tracker (run 11), and
the tracker's own nets make up most of the horizontal cut. The plan puts the
tracker and time base in the middle of the strip, between clients 3 and 4,
with the arbiter below them, and the flow had never placed them there. We
tried it as placement fences on the RTL of ``3b892c6`` (the frozen RTL with
port buffers), and judged it at global route with ideal clocks, against the
unfenced placement from the same netlist.

Setup
=====

Each fence is an ``EXCLUSIVE`` ``dbRegion`` with a ``dbGroup`` of its cells,
sized from their padded area at the global placer's density of 0.65, and
removed after global placement. Neither placer honours an ``INCLUSIVE``
region here. The global placer blocks the whole region for cells outside the
group (the fixed area seen by the rest of the design rose from 2,716 to
7,712 um²), and the detailed placer moved all 844 ungrouped cells out of a
test region of either type. So repair and clock buffers, which join no
group, must never meet a fence, and the fences go before repair.

Two variants ran. A fenced the tracker and time base only. C fenced the
arbiter (5,803 cells) at the bottom of one column and the tracker and time
base (20,542 cells) above it, from x = 40.7 to 196.9 um. The first tries
failed to legalize (DPL-0036): boxes that reached between the north macros
took 115 cells' worth of the clients' own space, and a column down to the
core edge cut 49 command-generator cells off from their DFI pins. Both
variants therefore stop under the macro halos and leave a band of rows free
at the south edge.

Results
=======

.. list-table::
   :header-rows: 1

   * - Placed database
     - No fence
     - A, tracker
     - C, arbiter and tracker
   * - Tracker x, 5th / 50th / 95th percentile (um)
     - 11.6 / 65.2 / 127.7
     - 60.9 / 120.3 / 179.2
     - 52.2 / 120.6 / 189.4
   * - HPWL after global placement (um)
     - 468,866
     - 481,135
     - 505,117
   * - Placed WNS after repair (ps)
     - +6.61
     - +0.61
     - +1.39
   * - Global-route overflow
     - 0
     - 0
     - 44 after 30 extra iterations
   * - Global-route wirelength (um)
     - 725,114
     - 758,699
     - 828,897
   * - Peak horizontal wires across a 1 um column
     - 2,904 at x = 71.5 um
     - 2,941 at x = 120.5 um
     - 3,393 at x = 115.5 um
   * - Tracker nets in that peak
     - 2,357
     - 1,919
     - 1,993
   * - WNS on the global-route estimate, no repair (ps)
     - -26.9
     - -205.2
     - -419.1

The fence hardly narrows the tracker. At 0.65 it fills a box 134 to 156 um
wide, about the width over which the placer spreads it anyway, and its own
share of the peak cut falls only from 2,357 to about 1,950 wires. In exchange
the client, arbiter and command-generator wires now cross the middle too, so
the peak cut and the wirelength both rise. Without a fence of its own the
arbiter drifts east and the command generator west, and grants cross the
whole strip (A). In C the column splits the command generator and the route
overflows.

Decision
========

The flow keeps the unfenced placement. The tracker's horizontal demand comes
from its own buses (time base copies, admission and completion fields and the
per-client miss reductions run to every entry), not from where the placer
puts it. Neither variant went through the clock tree or detailed routing,
each ran with one seed, and other densities or an arbiter beside the tracker
were not tried.
