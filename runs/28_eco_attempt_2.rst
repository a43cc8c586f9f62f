==================================================
Run 28: second attempt at the functional ECO
==================================================

Run 28 takes run 27's cause, the crowding of the tracker's bins, into the
patch's placement, on the same start database (release 1.1, rebuilt in run
27) and the same patched synthesis.

Changes
=======

- **Room per bin.** The plan now places each new cell in the nearest 10 um
  bin whose cells, with the start cells and the macros (sizes from the
  kit's LEF), stay within 73% of its area, the fullest bin that the start
  database routed. 952 of the 2,003 new cells were placed away from the bin
  that their connections pulled them to.
- **XNOR2 instead of an inverter.** An XOR2 of the patch that read an
  inverter of the patch reads the inverter's input and takes the opposite
  function. All 384 XOR2 of the arm compare became XNOR2 and read the
  entries' key flops directly; eight inverters, each with 48 loads, went
  with them.

Placement and global route
==========================

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 27
     - Run 28
   * - New cells, start cells removed
     - 2,011, 663
     - 2,003, 660
   * - Fullest 10 um bin after placement (cell area)
     - 86%
     - 76%
   * - The six bins of run 27's table
     - 68 to 86%
     - 65 to 74%
   * - Repair: slew and capacitance buffers, setup buffers, hold buffers
     - 24, 13, 19
     - 78, 9, 21
   * - Start cells resized, then set back for room
     - 8, 0
     - 13, 13
   * - Nets rerouted
     - 3,623
     - 3,677
   * - Changed registers at the global route, setup / hold (ps)
     - +125.53 / +7.47
     - +60.47 / +7.47
   * - Block at the global route, setup / hold (ps)
     - +13.76 / -6.24
     - +1.68 / -6.24

Spreading the cells lengthened the key and hit nets, which took 78 buffers
for slew and capacitance, and the setup slack of the changed registers fell
from +125.53 to +60.47 ps, still well clear. The block's setup read +1.68
ps already after placement, before the repair, on a path that ends outside
the patch's registers; that path was not read. 13 start cells that the
repair had resized no longer fitted and were set back.

``28_eco_excerpt.txt`` holds the patch report's summary, the router's
markers by pass, the timing at each step and the SLVT counts, and
``28_patch.png`` the routed block with the new cells in red (drawn by
``flow/routed_image.py`` with the list of added cells).

Detailed route
==============

The detailed route converged far better than run 27's and then stopped
short of clean::

    iteration 0   9264 violations
    iteration 1   1973
    [ERROR DRT-1231] Pin u_tracker/u_entry\[20\].u_entry/expiry_q\[11\]$_DFF_P_/SI does not have access point
    (the same pin as in run 27; the five nets of that flop removed, route started again)
    iteration 0  11035
    iterations 1 to 11   3622, 3244, 1935, 1826, 1810, 1713, 1709, 1709, 1689, 1683, 1683
    iterations 12 to 64  1683
    marker clean-up 1: the wires of the 1,016 nets that the markers name removed, routed again
    iteration 0   7329, then down to 1683 again; the count did not fall, so the clean-up stopped

The 1,683 markers are 717 end-of-line keep-outs, 558 shorts, 161 end-of-line
spacings, 129 metal spacings, 68 rechecks, 44 cut spacings and 6 cut shorts.
Most lie between a start net and a net of the patch (324 keep-outs, 260
shorts) or between two start nets (244 shorts, 222 keep-outs); 44 shorts
are between a net and a cell. By place, 590 are in the bin at 30-40 um,
10-20 um, which the placement filled to 74%, and 242 and 205 in its two
neighbours along the row.

The marker clean-up (design review, AR-5) again removed nothing, as in
run 24. That the count came back to exactly 1,683 after the named nets were
routed again means the router settles on the same unsolvable set in that bin, not
that it runs out of iterations. The cause within the bin has not been
found: the markers were not yet looked at in the layout.

Timing on the unclean route
===========================

The stage went on to fill, extraction and timing on the route as it stood
(6,786 cells added and 10,939 removed against the start, fill included;
64,943 cells in the netlist; design area 10,710 um², 62%). With 1,683
markers left these figures describe no block that could be released:

::

    patch: after detailed route, extracted: worst setup slack -309.14 ps and hold slack 40.91 ps
    at the 428 changed and new register inputs; block setup -309.14 ps, hold -37.49 ps
    tns max -14109.05

The worst path runs from ``u_regs/drain_done_q`` through the tracker's
admission logic into entry 19's new ``valid_q`` cone, whose gates the bin
cap had placed apart: one net of that cone carries 32.4 fF with 222 ps of
slew and 85.7 ps of wire delay. The global route's estimate of the same
registers had been +60.47 ps.

Next attempt
============

The bin cap of 73% was taken from the start's fullest routed bin, but the
bins of the tracker's row at 10-20 um also carry the start's densest wiring
(the key and hit buses of 48 entries), so the same cell fill leaves less
room for wires there, and a cap that moves single gates pulls one cone
apart. The third attempt should first read a sample of the markers in the
layout, then move each entry's new cone as one group into bins with room,
so that its nets stay short, and take out with the patch's nets the start
wires that cross a new cell. If it fails too, the fixed RTL goes through
the whole flow on the present outline, as the ECO's plan allows after three
attempts. The DRT-1231 on the same flop in both runs should be removed before
the route by taking the wires of that flop's nets out with the patch's
nets, which saves one restart of about 12 minutes.
