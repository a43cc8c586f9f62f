=====================================================
Run 34: the client input groups balanced in the ECO
=====================================================

Run 34 built the present RTL through the whole flow, with the ECO rounds
balancing the client input groups on the extracted route (PD-4, *Daly-DMC
design review*, section Defects at the ports). It ran in a fresh clone of
``45d88fe`` with an empty build folder, in two commands::

    make cts NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_CORES=10
    make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_CORES=10

Between them the clone moved on to ``0f16b07``, which changes only
``flow/eco_balance.tcl`` (the chain buffers' names, which clashed between
the two rounds on a trial of the second round), so no stage up to the
clock tree had a changed input. Synthesis wrote the same netlist as run
33's, but for the source paths that it writes into it, the clock tree
stage printed the same lines, and the detailed route gave the same marker
counts pass by pass and the same slack. It took 8 minutes to the clock
tree, 3 for the global route, 19 for the detailed route, 35 and 15 for the
two ECO rounds, 5 for the final stage and GDS, then 23 for the sign-off
and the own checks.

Balance on the extracted route
==============================

Run 33's clock tree stage balanced client 5's input group on its estimate
(33.3 ps at SS). Its extracted route had the valid flop's ungated leaf 24
ps earlier at SS than estimated and the skid gates' leaves about 6 ps
earlier, so the group spread 55.6 ps at SS. A global-route estimate of the
same database placed the valid flop 28 ps late as well, so only the
extraction serves.

Each ECO round now reads its input's extraction, takes each client's band
(20 ps at FF, 38 ps at SS) as the clock tree stage does, and gives the
registers of one clock net that lie early of it a chain of one to three
clock buffers beside them, fed from their own net (``flow/eco_balance.tcl``,
sourced by ``flow/eco.tcl`` ahead of the repair). Late registers are left:
a trial that fed a chain from a net higher up the tree moved client 0's
other registers by up to 10 ps on the estimate, since that net's route changes
for every register below it. The first round, on the detailed route::

    eco: 1 registers of client 2 at 156.8/276.0 on clkbuf_leaf_port_1_net: 1 buffers, estimated 168.8/297.6
    eco: 2 registers of client 3 at 175.8/306.1 on clknet_1_1__leaf_u_client[3].u_port/stamp_clk left: a chain takes them further off
    eco: 1 registers of client 5 at 175.2/293.4 on clknet_leaf_108_clk_regs: 2 buffers, estimated 199.2/336.6
    eco: 1 registers of client 6 at 177.5/304.0 on clknet_leaf_66_clk_regs left: a chain takes them further off
    eco: 1 registers of client 7 at 179.2/301.7 on clkbuf_port_balance_5_net left: a chain takes them further off
    eco: client 2, clkbuf_leaf_port_1_net: 1 buffers landed at 166.6/292.3 against 170.2/290.8
    eco: client 5, clknet_leaf_108_clk_regs: 2 buffers landed at 195.6/328.5 against 194.0/343.9

The second round, on the first one's route, gave one word register of
client 6 (156.1/274.6 ps against its band's centre 166.2/291.4) one
buffer, which landed at 167.0/293.6. The times are FF/SS in ps. The
``landed`` figures are timed with the changed nets estimated among the
extracted others; the own check below reads the final extraction.

The same first round had been run before, on a copy of run 33's detailed
route from the same stage inputs, and its extraction passed the own check
42 of 42; its second round stopped on the name clash that ``0f16b07``
mends.

Timing and routing
==================

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Router markers
   * - Global route, after repair (estimate, 0 overflow)
     - +18.99
     - +3.81
     -
   * - Detailed route, extracted
     - -24.39
     - -4.09
     - 20,102 to 0 in 8 passes
   * - ECO round 1 (139 cells added, 298 nets)
     - +9.54
     - +2.86
     - 49 left; the clean-up routed their 62 nets again and left 49
   * - ECO round 2 (10 cells added, 21 nets)
     - +11.89
     - +3.06
     - 77 to 0
   * - Sign-off, SS / TT / FF
     - +11.89 / +237.68 / +311.51
     - +4.14 / +5.22 / +3.06
     - 0

The first
round's router stopped once on DRT-1231 (a pin without an access point on
``u_tracker/u_bound[25].bound_q[0]``), and the round removed the wires of
that cell's five nets and routed again, as the ECO does.

Sign-off
========

``SIGNOFF OPEN daly_dmc (not signed off): 27 passed; open: goals``. The
one open item is ``die_area_um2``: 19,392 um² against 18,850 um², the
outline of the present netlist at 52%, listed in ``signoff/pending`` with
its derivation (README, section Present build).

Every other check passed: setup and hold above, static drop 1.01% on
``VDD`` and 1.08% on ``VSS`` at 29.03 mW, clock-pin slew 33.2 ps at TT,
port skew 47.1 ps against 62.5 ps, 0 router markers, 0 DRC markers outside
the rules that stock blocks break, 66,112 placed cells (61,797
synthesized), wire 429,605 um, coverage 100% of lines and 99.43% of
branches, mutants 29 of 30 and 20 of 20 (survivor 23, equivalent by
proof), bench 16 of 16, gate-level simulation 24 of 24, crossings 7 of 7.

Own checks ``0 failed``: utilization, floorplan, ``port-skew`` (42 of 42
group and corner pairs), SLVT at every stage, scan shift through 8 chains
and the four-state check. The port groups nearest their bound:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Client inputs
     - Run 33, SS / FF (ps)
     - Run 34, SS / FF (ps)
     - Window, SS / FF (ps)
   * - Client 3
     - 49.8 / 25.2
     - 49.9 / 25.3
     - 52.5 / 27.6
   * - Client 5
     - 55.6 / 24.1
     - 19.0 / 7.9
     - 52.5 / 27.6
   * - Client 6
     - 33.5 / 21.2
     - 33.4 / 21.2
     - 52.5 / 27.6

Client 3 is the tightest group. Its two late registers, class bits behind
the arrival-stamp gate, are the kind that the balance leaves, and its
valid flop, the earliest, lies inside the band.

``34_signoff.csv`` and ``34_signoff_excerpt.txt`` hold the figures and
summary lines, and ``routed.png`` the routed block (``flow/routed_image.py``).

Not run: ``signoff run --release``, ``make views`` and the read-back.
