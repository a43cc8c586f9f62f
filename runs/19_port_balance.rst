==============================================
Run 19: port groups balanced at FF in the tree
==============================================

Run 19 is the second attempt on the project's own ``port-skew`` check. It
was built to GDS from a clean clone and then timed by a partial sign-off,
which failed on three slews. Run 18 had left two of the check's 42 group and
corner pairs over their bounds: at FF the inputs of client 0 spread 31.3 ps
and those of client 6 33.7 ps against the 27.7 ps window.

Cause
=====

Run 18's routed database, read register by register at SS, showed that the
128 word flops of each client sit on the skid gates' leaves within about
7 ps of each other, and that the outliers are single registers:

- the valid flop ``valid_in_q``, which has no clock gate and hangs on a
  register leaf of the ungated tree: 320.5 ps in client 0 against 277.9 to
  284.9 ps for its words;
- the two class flops ``class_q``, behind the arrival-stamp gate, which the
  tree's balancer feeds through delay buffers for the sake of the stamp
  registers by the tracker: 341.3 ps in client 6 against 290.9 to 297.7 ps.

The clock-tree stage's estimate showed the same at the tree stage of run 18:
client 0 spread 42.1 ps at FF, and four client input groups were over their
bounds there (``port_skew.tcl`` on the tree database, with estimated wires).

Fix
===

Commit ``09aa01f`` adds a step to the clock-tree stage, after the port
registers' own leaves and before the SRAM taps. For each client's input
group it finds, at FF, the 20 ps band that holds most of the registers, and
gives each register outside it a buffer beside it. The buffer takes its
clock from the net of the register's own clock domain whose arrival, with
the wire, brings the register nearest the band's centre: an ungated tree
net for the valid flop, a buffered net of the gate's subtree for a gated
one. Where no net of the gate's subtree comes within 5 ps, the gate itself
takes its clock from a buffer on the ungated tap that does (the stamp gates
of clients 4 and 6), unless other registers of the group share the gate. A
second round corrects each buffer's tap on the wires of the first and keeps
the first tap where the second reads further off.

On run 18's placement the step moved six registers or gates, and every
client input group came within 19.3 ps at FF at the tree stage (up to
42.1 ps before), with 2,493 hold buffers against 2,565.

::

    cts: client 0 inputs: 131 registers from 161.1 to 200.4 ps at FF, band centre 163.8 ps, 1 outside it
    cts: 1 registers of client 0 at 200.4 ps onto clkbuf_port_balance_1, fed from the net of u_tracker/delaybuf_24_clk at 129.0 ps
    cts: u_client[6].u_port/u_stamp_gate/u_icg of client 6, 2 port registers at 194.0 ps, clock 150.8 ps: onto clkbuf_port_balance_6, fed from the net of delaybuf_3_clk at 118.3 ps
    cts: clkbuf_port_balance_1: registers at 158.8 ps against the band centre 163.8 ps
    cts: clkbuf_port_balance_6: registers at 181.6 ps against the band centre 180.3 ps

The flow
========

The clone was built with ``make build/daly_dmc/6_final.gds NUM_CORES=8
ROUTE_CORES=12``. Synthesis and placement gave the same netlist (but for the
source paths in its attributes) and the same placed DEF as run 18. The ECO
stage ran three times, at ``09aa01f`` and after each of two commits that
changed it, and only the ECO and later stages ran again:

1. At ``09aa01f`` the ECO's detailed route stopped ten minutes in with
   ``[ERROR DRT-1231] Pin u_arbiter/credit_rate\[4\]\[2\]$_SDFFCE_PN0P_/SI
   does not have access point``, on a net that the repair had not touched.
   Commit ``4175074`` removes the wires of every net on such a pin's cell
   and routes again (at most five times). The route then ended at 0
   markers, but the final database read -9.15 ps of setup on
   ``u_cpl/ret_data_q[10]`` and 18 slews up to 2.5 ps over the 320 ps
   limit: the repair had brought the path to +10.65 ps on its placement
   estimate of the nets it changed, 20 ps better than routed (3 ps in run
   17, 11 ps in run 18).
2. Commit ``b732f6a`` runs the ECO in two rounds. Each round writes its
   database and then extracts and times it, and the second round repairs
   from the first one's route and extraction. Round 1 gave the same result
   as before; round 2 resized two cells, buffered two nets for slew and
   rerouted 13 nets.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 18
     - Run 19
   * - Hold buffers at the tree, global route, ECO
     - 2,565, 215, 20
     - 2,493, 194, 18 and 0
   * - Clock tree, setup and hold WNS after repair
     - +0.39, +4.07 ps
     - +2.26, +5.00 ps
   * - Global route overflow, wire length
     - 0, 538,055 um
     - 0, 539,295 um
   * - Global route, setup and hold WNS after repair
     - -1.16, +3.66 ps
     - -2.08, +4.31 ps
   * - Detailed route markers by iteration
     - 18,424, 2,327, 1,456, 46, 7, 7, 0
     - 18,861, 2,420, 1,386, 26, 0
   * - Detailed route, router time and peak memory
     - 54.6 min, 22.3 GB
     - 35.4 min, 22.6 GB
   * - Extracted setup and hold WNS after the route
     - -32.94, -0.36 ps
     - -23.67, -0.19 ps
   * - ECO round 1: cells added, nets changed, markers by iteration
     - 64, 178, 837, 46, 32, 1, 1, 0
     - 59, 140, 739, 30, 18, 0 (after the DRT-1231 reroute)
   * - ECO round 1, extracted setup and hold WNS
     - (one round only)
     - -9.15, +3.38 ps
   * - ECO round 2: cells added, nets changed, markers by iteration
     - (one round only)
     - 4, 13, 139, 3, 1, 0
   * - Final stage, setup and hold WNS
     - +1.82, +2.65 ps
     - +3.43, +3.37 ps
   * - Placed cells, cell area with the macros
     - 63,824, 10,487 um2
     - 63,734, 10,482 um2

Sign-off
========

A partial sign-off of the final database (``signoff run --only
electrical,slack``) passed ``slack`` (42 of 42 items, setup +3.43 ps and hold
+3.37 ps) and failed ``electrical`` on three slews over the 320 ps limit in
both modes:

::

    FAIL  electrical   11 of 13 items passed, 384 s
            fail slew/func/SS: 3 pins over; worst u_arbiter/_06565_/A1 0.3261 ns (at most 0.32), u_client[6].u_atomizer/_1470_/A 0.3214 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 386 s

The nets came from the ECO's slew repair, estimated from placement and
6 ps over once routed. Commit ``6e29b5e`` repairs slews to 5% under their
limits in both rounds. Run 19 ran no full sign-off and no other check.

Port skew
=========

``port_skew.tcl`` on the routed and extracted final database: 41 of 42 pairs
pass. At FF every client input group lies within 24.4 ps (client 0 from
31.3 to 9.3 ps, client 6 from 33.7 to 18.5 ps), but at SS client 2 spreads
62.2 ps against the 52.5 ps window:

::

    port_skew: client 2 in     SS      131     301.3     -2.8     62.5     62.2     52.5  u_client[2].u_port/valid_in_q$_DFF_P_/CLK u_client[2].u_port/word0_q[18]$_DFF_P_/CLK  over
    port_skew: client 2 in     FF      131     163.8     -4.3     37.6     24.4     27.6  u_client[2].u_port/valid_in_q$_DFF_P_/CLK u_client[2].u_port/word0_q[18]$_DFF_P_/CLK
    port_skew: FAIL 1 group and corner pairs over their bounds

Client 2's valid flop was balanced at FF from a tap whose driver stands about
100 um away (Manhattan distance). A
buffer-only path and a path through a clock gate scale differently from FF
to SS, and the flop already read 264.3 ps at SS on the tree estimate against
283.5 ps for the class flops and up to 312.5 ps for the words. Once routed it
came 18 ps earlier still, at both corners, while the word flops moved 4 to
10 ps. Balancing at FF alone therefore does not hold the SS window.

Not run
=======

No full sign-off, own checks other than ``port-skew``, views or picture
were made from run 19. Its routed database is not the release build.
