================================================
Run 20: port groups balanced at FF and SS
================================================

Run 20 is the third attempt on the project's own ``port-skew`` check. Run
19 balanced each client input group at FF alone, and once routed client 2's
valid flop came 62.2 ps before its latest word flop at SS, against the
52.5 ps window (``19_port_balance.rst``).

Fix
===

Commit ``b3fc2c4`` lets the clock-tree stage balance at both corners
(``PORT_BALANCE=both``; commit ``6e29b5e`` makes it the default of
``make``). Each register's arrival is taken at FF and at SS. A group keeps
the 20 ps band at FF and the 38 ps band at SS that hold most of its
registers (the same share of each corner's window), and a register outside
either band is moved as in run 19. A tap is chosen by the larger of its FF
error and its SS error weighed by the ratio of the windows (27.6/52.5), with
a wire taken 1.8 times slower at SS than at FF, as the tree is. Run with
``PORT_BALANCE=fast``, the same code made run 19's choices again (same taps,
2,493 hold buffers, +2.26/+5.00 ps), so the weighing is the only change.

On run 18's placement at the tree stage (estimated wires), client 2's SS
spread came from 48.2 ps (run 19's stage) to 28.4 ps, and the largest
spreads were 30.3 ps at SS and 19.2 ps at FF (client 7, which no step
moved). The stage moved the same six registers or gates as in run 19, mostly to
other taps; the second round moved five of them again and put one back:

::

    cts: client 2 inputs: 131 registers from 158.2 to 191.5 ps at FF and 279.3 to 326.1 at SS, band centre 166.8/292.8, 1 outside it
    cts: 1 registers of client 2 at 191.5/326.1 onto clkbuf_port_balance_3, fed from the net of delaybuf_3_clk at 118.3/206.8
    cts: clkbuf_port_balance_3 at 169.9/271.8 against 166.8/292.8, now fed from the net of clkbuf_leaf_7_clk at 143.3/249.0
    cts: clkbuf_port_balance_4 back on its first tap (0.6/-9.7 ps off there, 7.6/-1.5 ps on the second)
    cts: clkbuf_port_balance_3: registers at 164.7/281.4 against the band centre 166.8/292.8

The flow
========

A clean clone of ``b3fc2c4`` was built with ``make
build/daly_dmc/6_1_global_route.odb NUM_CORES=8 PORT_BALANCE=both`` and
then ``make build/daly_dmc/6_2_detail_route.odb NUM_CORES=8 ROUTE_CORES=12
PORT_BALANCE=both``. Its detailed route ran beside run 19's last stages and
the CI run, so its time is not comparable. The clone was then moved to
``6e29b5e`` (the ECO's slew margin and the ``make`` default; no input of
the stages built so far changed) and ``make signoff NUM_CORES=8
ROUTE_CORES=12 SIGNOFF_CORES=10 PORT_BALANCE=both`` was started, which
builds the two ECO rounds, the final stage and the GDS before the
sign-off.

Commit ``39f2133`` changes only comments in ``flow/cts.tcl`` and
the script's own fallback when ``PORT_BALANCE`` is empty (now ``both``,
which ``make`` passes anyway). The stage's logic is the same, but its
content hash is not, so ``make`` at that commit builds the tree again; that
build has not been run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 19
     - Run 20
   * - Hold buffers at the tree, global route
     - 2,493, 194
     - 2,420, 132
   * - Clock tree, setup and hold WNS after repair
     - +2.26, +5.00 ps
     - +1.34, +5.01 ps
   * - Global route overflow, wire length
     - 0, 539,295 um
     - 0, 538,710 um
   * - Global route, setup and hold WNS after repair
     - -2.08, +4.31 ps
     - -0.19, +5.01 ps
   * - Detailed route markers by iteration
     - 18,861, 2,420, 1,386, 26, 0
     - 18,723, 2,306, 1,363, 33, 2, 2, 0
   * - Detailed route, router time and peak memory
     - 35.4 min, 22.6 GB
     - 43.5 min (shared machine), 22.7 GB
   * - Extracted setup and hold WNS after the route
     - -23.67, -0.19 ps
     - -21.20, +0.52 ps
   * - ECO round 1: slew repair, cells added, nets changed
     - 25 nets, 59 cells, 140 nets
     - 52 nets (5% margin), 84 cells, 169 nets
   * - ECO round 1: markers by iteration
     - 739, 30, 18, 0 (after the DRT-1231 reroute)
     - 1,111, 51, 28, 0 (no DRT-1231)
   * - ECO round 1, extracted setup and hold WNS, slews over the limit
     - -9.15, +3.38 ps, 18
     - +13.09, +2.80 ps, none

Port skew
=========

``port_skew.tcl`` on the detailed route's database with its extracted
parasitics passes every one of the 42 group and corner pairs. The largest
client input spreads are 35.0 ps at SS (client 3, window 52.5 ps) and
19.2 ps at FF (client 7, window 27.8 ps); client 2 reads 31.2 ps at SS
(62.2 ps in run 19):

::

    port_skew: client 2 in     SS      131     299.4     -4.1     62.5     31.2     52.5  u_client[2].u_port/class_q[1]$_DFF_P_/CLK ...
    port_skew: client 3 in     SS      131     284.3    -19.2     62.5     35.0     52.5  u_client[3].u_port/valid_in_q$_DFF_P_/CLK ...
    port_skew: client 7 in     FF      131     157.5    -10.2     37.8     19.2     27.8  u_client[7].u_port/word0_q[49]$_DFF_P_/CLK ...
    port_skew: PASS every port group within its bounds at SS and FF

This is the routed clock tree. The ECO that follows adds hold buffers and
resizes cells on data nets. In run 19 every client input spread on the final
database lay within 1.4 ps of its figure on the detailed route's database
(client 2 at SS: 63.6 ps there, 62.2 ps on the final), but the check on run
20's final database has not run.

The first ECO round, with slews repaired to 5% under their limits, buffered
52 nets for slew and ended with no slew over its limit on its own
extraction, setup +13.09 ps and hold +2.80 ps (its repair's estimate read
+14.91 ps of setup, 1.8 ps better than routed).

Not run
=======

At the time of this record the second ECO round, the final stage, the GDS,
the sign-off and the own checks of run 20 had not finished, so no figure of
them is given here, and run 20 is not signed off.

Run 21 (``21_closing_build.rst``) built the same flow again from a clean
clone of ``c55e061``, gave the same figures up to the end of the first ECO
round, and ran the second round, the sign-off and the own checks to the end.
