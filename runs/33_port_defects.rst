=====================================================
Run 33: the present RTL from a clean checkout
=====================================================

Run 33 built the present RTL (the completion rule and the repairs of PD-1
to PD-3, *Daly-DMC design review*, section Defects at the ports) through
the whole flow with one ``make signoff`` in a fresh clone of ``ad9d89d``
with an empty build folder::

    make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_CORES=10

The clone stayed at that commit throughout. It took 92 minutes: 10 to the
clock tree, 21 for the detailed route, 27 and 11 for the two ECO rounds, 3
for the final stage and GDS, then 20 for the sign-off and the own checks.

Two runs came before it. Run 32 built the completion rule alone. A build
of ``2c7d1d0`` stopped at global placement on ``check setup``, because the
reset ports fed a flop's D input without an input delay
(``u_rst_clk/stage1_q`` and ``u_rst_apb/stage1_q``). ``fa0ec2a`` gave both
ports an input delay of 0 on their synchronizer's clock, and that build
was stopped at the clock tree once run 33 started from the same stage
inputs.

Outline
=======

::

    floorplan: outline netlist: cells 7801.4 um2, macros 1519.4 um2, together 9320.8 um2, at 52% a core of 17924.7 um2
    floorplan: height sqrt(17924.7 / 4) = 66.94 um -> 124 row pairs = 66.960 um; width 17924.7 / 66.960 = 267.692 um -> 4958 sites = 267.732 um (4.00:1)
    floorplan: core 267.732 x 66.960 um (17927.3 um2), 51.99%; die 272.052 x 71.280 um (19391.9 um2)

The statistics unit's job queue of 32 entries added 200.0 um² of cells to
run 32's netlist, so the die is 541.9 um² over the limit of 18,850 um².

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
   * - ECO round 1 (136 cells added, 293 nets)
     - +9.47
     - +2.89
     - 51 left; the clean-up routed their 62 nets again and left 51
   * - ECO round 2 (7 cells added, 16 nets)
     - +11.30
     - +3.04
     - 56 to 0
   * - Sign-off, SS / TT / FF
     - +11.30 / +237.74 / +310.94
     - +4.09 / +5.15 / +2.83
     - 0

The first round's 51 markers (25 shorts, 12 end-of-line keep-outs, 11
cut-spacing and 3 end-of-line spacing) lay on M2 in the tracker; the
marker clean-up did not reduce them and the second round's route removed
them, as in run 24.

Sign-off
========

``SIGNOFF FAIL daly_dmc (not signed off): 26 passed; failed: crossings,
goals``:

- ``goals``: ``fail die_area_um2: 19392 (at most 18850)``, the outline
  above.
- ``crossings``: the reset ports' entry for the shift mode matched no
  crossing. The raw resets now reach only the D inputs of scan flops, so
  shift has no reset crossing. ``d1d26ec`` removed the entry, and
  ``signoff run --only lock,crossings`` on this layout then passed 7 of 7.

Every other check passed: static drop 1.01% on ``VDD`` and 1.08% on
``VSS`` at 29.02 mW, clock-pin slew 33.2 ps at TT, port skew 47.5 ps
against 62.5 ps, 0 DRC markers outside the rules that stock blocks break,
66,106 placed cells (61,797 synthesized), wire 429,595 um, coverage 100%
of lines and 99.43% of branches, mutants 27 of 30 and 20 of 20 (survivors
13, 23 and 25; ``5da1bee``'s stronger burst, merged after this clone was
made, kills 25, and ``fa529f2`` kills 13).

Own checks ``1 failed``: ``port-skew`` found client 5's inputs spread
55.6 ps at SS against the 52.5 ps window (41 of 42 pairs pass). The clock
tree stage had balanced the group on its estimate (33.3 ps, none outside
the band), and the routed tree spread it. Utilization (51.99%, 52.06% by
the check), floorplan, SLVT at every stage, scan shift through 8 chains
and the four-state check passed.

``33_signoff.csv`` and ``33_signoff_excerpt.txt`` hold the figures and
summary lines, and ``33_routed.png`` the routed block (``flow/routed_image.py``).

Sign-off of the present sources on this layout
==============================================

After the run, the bench gained two cases (``c0a093d``, a stronger
statistics burst, and ``fa529f2``, which kills mutant 13) and the crossing
entry went (``d1d26ec``). ``signoff run signoff/daly_dmc.toml -D
build=...final_build/daly_dmc -j 10 --record`` from ``06c1791`` on run 33's
layout ended ``SIGNOFF OPEN daly_dmc (not signed off): 27 passed; open:
goals``, with mutants 29 of 30 and 20 of 20 (survivor 23, equivalent by
proof), coverage 100% of lines and 99.43% of branches, bench 16 of 16 and
gate-level simulation 24 of 24 (``33_landing_excerpt.txt``). A first run
without ``--record`` had also failed ``record``, which then compares the
figures with release 1.1's ``signoff.csv``. The own checks were not run
again, since no stage input changed.

Not run: ``signoff run --release``, ``make views`` and the read-back.
