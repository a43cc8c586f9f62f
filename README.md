# Daly-DMC

Daly-DMC is the request scheduler and latency monitor of one x32 LPDDR5-6400
channel. Eight clients send requests, which are split into 64-byte atoms,
arbitrated by credit-controlled static priority and turned into LPDDR5
commands on DFI by a pattern-based command generator. Every admitted request
is tracked against a deadline programmed per client and traffic class. A miss
throttles that client's port and raises an escalation to the SoC safety
manager, and the latency of every completed request is binned into read and
write histograms. The block runs at 800 MHz (`clk`) with APB configuration on
its own 100 MHz clock (`apb_pclk`), and is built flat as `daly_dmc` in ASAP7
with RVT and LVT cells only (no SLVT).

![daly_dmc as routed in run 35, release 1.2, M2 to M7](runs/routed.png)

Release 1.2 is the present RTL, which adds to release 1.1 the completion
rule of DR-18 and the repairs of PD-1 to PD-3 (*Daly-DMC design review*,
sections Plan review and later findings, and Defects at the ports). Run 35
built it through the whole flow with `make signoff NUM_CORES=8
ROUTE_CORES=12 SIGNOFF_CORES=10` in a fresh clone of `f80861a` with an
empty build folder. Its sign-off ended `SIGNOFF PASS daly_dmc: 28 passed`,
and its own checks `0 failed` (`runs/signoff_excerpt.txt`). The release
run ended `SIGNOFF PASS daly_dmc: 29 passed`, and `make views` read the
views back within 0.82 ps at SS and 0.75 ps at FF
(`runs/35_release_excerpt.txt`). The release commit is `4c00ef1`.

The outline is sized for 52% start utilization of the present netlist, as
the floorplan stage derives it (specification, section Present outline).
Cells of 7,801.4 um² and macros of 1,519.4 um² need a core of
17,924.7 um², which a 4:1 strip of 124 row pairs and 4,958 sites makes
267.732 x 66.960 um. With the 2.16 um margin the die is 272.052 x
71.280 um, or 19,391.9 um², within the specification's die-area limit of
19,420 um², which follows from the same rule.

Releases 1.1 (run 24) and 1.0 (run 18) stay buildable from their commits
(sections below).

## Release 1.2

Changes in function since release 1.1, each with a testbench case that
fails on release 1.1's RTL and passes on release 1.2's:

- DR-18: a last completion is taken only after the column command of the
  request's last atom, and any other is refused with the unknown-tag fault
  (specification, section Completion path; run 26).
- PD-1: the statistics unit's job queue holds ceil(2 x `TRACKER_DEPTH` / 3)
  jobs, so no completion sequence that the interface allows loses a
  histogram count (specification, section Statistics; `test=single_atom`,
  `+test=stat_burst` alone).
- PD-2: read data and error of a register access stay stable through a
  `clk` reset, so the bridge answers with the register's data or with
  `apb_pslverr` and 0 (`test=clk_reset`).
- PD-3: both resets are asserted and released through two flops on their
  domain's clock. Outputs show a reset from the third edge of that clock at
  which the input is low, two edges later than in release 1.1, with the
  release timing unchanged, and a reset pulse must last at least two cycles
  of the domain's clock (interface, section Reset and drain; `make
  reset-skew`, `test=clk_reset`, `test=apb_reset`).

The completion rule added 96.4 um² of cells and the statistics unit's job
queue, sized from the tracker depth, another 200.0 um², so the outline of
release 1.2 is 593.3 um² of die larger than release 1.1's. The clock tree
stage balances the client input groups on estimated wires, and each ECO
round balances them again on the extracted route that it reads
(`flow/eco_balance.tcl`; PD-4 in the design review).

Run 35's figures, against release 1.1 (run 24) at every corner: setup
+13.76 to +11.89 ps at SS, +293.0 to +237.7 ps at TT and +355.6 to
+311.5 ps at FF; hold +9.24 to +4.14, +6.60 to +5.22 and +3.20 to
+3.06 ps; static drop 1.13% / 1.25% to 1.01% / 1.08%; power 28.3 to
29.0 mW; placed cells 63,482 to 66,112; wire 417,434 to 429,605 um; 0
router markers and 0 DRC markers outside the rules that stock blocks
break; coverage 100% of lines and 99.43% of branches; mutants 29 of 30
and 20 of 20. The full table is under Targets and results, and the run's
record is `runs/35_release_1_2.rst`.

The release was built and checked in the clone of run 35 with these
commands:

    make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_CORES=10   # SIGNOFF PASS, own_checks: 0 failed
    signoff run signoff/daly_dmc.toml -D build=build/daly_dmc -j 8 --release --out ...
    make views NUM_CORES=2                                     # read-back 0.82 ps at SS, 0.75 ps at FF
    make readback-bad-arc NUM_CORES=2                          # fails, as it must, on cpl_valid alone

The same clone, moved on to the release commit, ran `make signoff` once
more: no stage ran again, and the sign-off ended `SIGNOFF PASS daly_dmc: 28
passed` with the same figures (`runs/signoff.csv` unchanged) and the own
checks `0 failed`. Release 1.2 is rebuilt from its release commit with the
same commands, in a worktree of its own (`git worktree add ../daly-dmc-1.2
4c00ef1`), in about two hours.

Closed in this release:

- The stray completion of DR-18, which in release 1.1 could free an
  address-error request's context slot twice, is refused with
  `esc_fault`.
- PD-1 to PD-3 as above, and PD-4: all 42 client input group and corner
  pairs are within the own port-skew bound.
- `test=throttle` ends at the wrap of the time base every time (run 30),
  and mutant 103 is killed by the `T_WRPRE` = 0 case of `test=cmdgen`.

Open in release 1.2 (*Daly-DMC integration notes*, section Open items):

- Client-input hold takes 1,692 of the 2,761 hold buffers (the 5% OCV
  window against a short pin path).
- The timing models are nominal (no OCV) and the views' SPEF serves both
  corners, because the kit has one set of extraction rules.
- Known limitations: the SRAM macros have typical-only timing views, and
  the placed cell count (66,112) is above the estimate of about 50,000.
- Known weaknesses: client 3's input group is the tightest against the own
  port-skew bound (49.9 of 52.5 ps at SS, 25.3 of 27.6 ps at FF), because
  the balance delays early registers only and its two late class registers
  sit behind the arrival-stamp gate. The statistics queue bound rests on a
  cycle model of the engine and the interface rules (`T_RCD` at least 8),
  not on a formal proof. The reset-skew testbench covers one alignment per
  case. The statistics overflow arm is not reached by legal traffic, which
  leaves branch coverage at 99.43%.

The functional ECO on release 1.1's routed block (runs 27 to 31) is not
part of the build or CI. Its files stay in the tree as they ran:
`flow/patch.mk` (not included by the Makefile), `flow/patch*.tcl`,
`flow/patch_netlist.py`, `flow/patch_except.py`, `eco/*.patch`,
`signoff/daly_dmc_frozen.toml` and `tests/cases/patch_new_port.patch`.
They run at commit `55481cb` with the commands that its README gives
(`make patch-src patch-synth patch-plan patch-place patch-route patch-eco
patch`). Their patches are folded into `rtl/`, `tb/` and `model/`, so they
do not apply to the present sources. Run 31, its last build, failed
`electrical` on one net (AR-9).

## Release 1.1

Release 1.1 is the routed block of run 24, the third attempt on the
outline of its netlist. Its flow stages ran in a clean clone of `7195bd6`: the
stages up to scan stitching came from runs 22 and 23 (clean clones of
`785521f` and `c50f129`, equal stage hashes), and the clock tree, routes,
ECO rounds, final database and GDS ran in run 24. The clone moved on to
`8d4a83c` (the pending list emptied, no stage input) for the sign-off, the
release run and the views. The release commit is `580f96f`, which records
them. The same clone, moved on to it, ran `make signoff` once more: no stage
ran again, the sign-off ended `SIGNOFF PASS daly_dmc: 28 passed` with the
same figures (`runs/signoff.csv` unchanged) and the own checks `0 failed`.

    make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_CORES=10   # SIGNOFF PASS, own_checks: 0 failed
    signoff run signoff/daly_dmc.toml -D build=build/daly_dmc -j 8 --release --out ...
    make views NUM_CORES=2                                     # read-back 0.95 ps at SS, 0.93 ps at FF
    make readback-bad-arc NUM_CORES=2                          # fails, as it must, on cpl_valid alone

The release run ended `SIGNOFF PASS daly_dmc: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults` (36 minutes, `record` 25 of 25
against `runs/signoff.csv`), and the views' read-back passed 811 of 811
ports at SS and FF (`runs/24_release_excerpt.txt`). The views themselves
are build output, rebuilt by `make views`, and are not committed.

Release 1.1 is rebuilt from its release commit with the same commands, in
a worktree of its own (`git worktree add ../daly-dmc-1.1 580f96f`);
the thread counts are pinned because the placer and router repeat exactly
only at a fixed count, and the whole build takes about four hours. Its
limits file holds the die-area limit of 18,850 um² that was set for its
netlist, so against the present locked limits its sign-off's `lock` check
fails there; the block itself is unchanged.

Closed in this release:

- Area: the outline at 52% of the netlist, 1,443 um² (7.1%) less die than
  release 1.0's, with the macros, zones and pins derived again for the
  shorter strip (*Daly-DMC integration notes*, sections Pins and Power).
  Start utilization 52.06% by the own check, the die-area goal met.
- Timing on the fuller placement (60.8% against 56.4%): the release-stage
  registers of the completion unit clocked 25 ps later, the global-route
  repair to a 20 ps setup margin, and two ECO rounds, whose slew repair
  mended the 53 nets that the detailed route had left over the limit.
  Setup +13.76 ps at SS, hold +3.20 ps at FF.
- Clock tree: a gate whose client input group lies outside the band moves
  as a whole, so every client input group stays within the project's
  port-skew bound (largest spreads 29.2 ps at SS and 19.8 ps at FF); port
  skew at sign-off 35.0 ps, clock-pin slew 49.4 ps at TT.
- Power: 24 supply points a rail, centred on the core; static drop 1.13%
  `VDD` and 1.25% `VSS`.
- Mutant 24 shown equivalent by proof (`make prove-refab`); mutant 103's
  test is written down in the design review (AR-3) and waits for the next
  change of the bench.

Open in release 1.1 (*Daly-DMC integration notes*, section Open items):

- Client-input hold takes 1,687 of the 2,476 hold buffers (the 5% OCV
  window against a short pin path).
- The timing models are nominal (no OCV) and the views' SPEF serves both
  corners, because the kit has one set of extraction rules.
- Known limitations: a stray completion that names an address-error request
  can free its slot twice (DR-18), the SRAM macros have typical-only timing
  views, the time-base wrap test runs only with `+wrap`, mutant 103
  survives (AR-3), and the placed cell count (63,482) is above the estimate
  of about 50,000.
- The ECO's router-marker clean-up did not reduce run 24's first-round
  markers; the second round's route removed them (run record, ECO rounds).

## Release 1.0

Release 1.0 is the routed block of run 18. Its flow stages ran from a clean
clone of commit `760eda9`, and its sign-off, own checks and views from the
same clone moved on to `6003662` and `3fd79dd`, which change no input of any
stage (the stage hashes stayed equal and no stage ran again). The release
commit is `182b533`. The same clone, moved on to it, ran `make signoff` once
more: no stage ran again, the sign-off ended `SIGNOFF PASS daly_dmc: 28
passed` with the same figures (`runs/18_signoff.csv`, unchanged), and the own
checks gave the same results. Run 18's figures are in its record; the
table of targets below gives run 21's and run 24's.

Release 1.0 is rebuilt from its commit, whose flow and limits are those of
the release:

    git worktree add ../daly-dmc-1.0 182b533
    cd ../daly-dmc-1.0
    make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_CORES=10
    make views NUM_CORES=2

The placer and router repeat exactly only at these thread counts. Against
the present locked limits (die area at most 19,420 um²), that commit's own
limits file (at most 20,242 um²) differs, so its sign-off's `lock` check
fails there; the block itself is unchanged. At the head,
`make OUTLINE=frozen` builds the outline of RTL freeze with the present
flow, which is not release 1.0's flow.

Closed in this release:

- Routing: one admission lane into the tracker halved the route demand
  across the strip, and the detailed router runs to its own end (0 markers
  after seven iterations). Sign-off's `routing`, `drc` and `lvs` pass.
- Timing: setup and hold are met at SS, TT and FF in both modes. The ECO
  repairs and reroutes only the nets it changes, with a 10 ps setup margin
  that covers the difference between its estimate and the extracted route.
- Clocks: SRAM clock taps chosen by hold, scan chains stitched by clock gate
  and far port registers on leaves of their own. Clock-pin slew is 44.0 ps
  at TT against 60 ps.
- Scan: every chain ends on a known reset flop, and `structure` passes on
  the routed netlist.
- Hand-off views from `make views`, read back within 5 ps at SS and FF, and
  the integration notes (*Daly-DMC integration notes*).

Open in release 1.0, with their state at run 21:

- Start utilization 48.14% of the frozen outline against 52% (own check
  `utilization`). The outline was fixed at RTL freeze, and the admission lane
  took 6,700 cells out afterwards.
- The project's `port-skew` check, closed by run 21: in run 18 the inputs
  of client 0 spread 31.3 ps and those of client 6 33.7 ps at FF against
  its 27.7 ps window, between word flops and valid or class flops on
  different leaves. Of three attempts (`5bab2a1`; `09aa01f`, run 19;
  `b3fc2c4`, runs 20 and 21), the third passes all 42 group and corner
  pairs on run 21's final database (largest client input spreads 35.0 ps at
  SS and 19.1 ps at FF).
- Client-input hold still takes many of the hold buffers of the tree stage
  (2,565 in run 18, 2,420 in run 21; about 1,250 of them for client inputs
  when last counted by group, on the clock-tree stage before the admission
  lane). The cause is the 5% OCV window against a short
  pin path.
- The timing models are nominal (no OCV) and the views' SPEF serves both
  corners, because the kit has one set of extraction rules.
- Known limitations: a stray completion that names an address-error request
  can free its slot twice (DR-18), the SRAM macros have typical-only timing
  views, the time-base wrap test runs only with `+wrap`, and the placed cell
  count (63,824 in run 18, 63,627 in run 21) is above the estimate of
  about 50,000.

## RTL freeze and outline

The RTL was frozen at commit `59a1fd1`. A later RTL change needs a reason
from a report, a review or a failing test, written in its commit. Six changes have
been made since: a clock gate on every SRAM clock pin (`eb4f502`, for the IR
drop at the context macros), a bus stage for configuration access in each
unit (`0b5eee4`, for run 13's setup miss on a register read across the
strip), one admission lane into the tracker (`133b87f`, for run 13's
route, reviewed as LR-1 to LR-10 in the design review), the completion
rule (DR-18, folded into `rtl/` at `66c76c6`), the statistics unit's job
queue (PD-1, `5da1bee`) and the reset synchronizers and the held read
answer (PD-2 and PD-3, `5890649`). The outline of RTL
freeze followed from 52% utilization at the start of the frozen RTL: the
synthesized footprints (8,227 um²) and the ten macros (1,519 um²) needed a
core of 18,743 um², which a 4:1 strip rounded to whole row pairs and sites
made 273.348 x 68.580 um (18,746 um², 52.0%), and with a 2.16 um margin a
die of 277.668 x 72.900 um, or 20,242 um². The clock gates moved its start
utilization to 52.03%, and the admission lane to 48.14%. The floorplan
stage applies the same rule to the present netlist (7,801.4 um² of
footprints and 1,519.4 um² of macros) and prints each step: 124 row pairs
and 4,958 sites, a core of 267.732 x 66.960 um (51.99%) and a die of
272.052 x 71.280 um (`OUTLINE=netlist`, the default); `OUTLINE=frozen`
builds the outline of RTL freeze. Both derivations are in the
specification, sections Outline and Present outline. Release 1.1's netlist
(7,505.0 um² of footprints) gave 263.466 x 65.880 um and a die of
267.786 x 70.200 um.

## Targets and results

Timing is at SS, 0.63 V, 100 C with 5% OCV and 30 ps of setup uncertainty,
with hold at SS, TT and FF. The run 24 column is release 1.1 (flow commit
`7195bd6`, sign-off at `8d4a83c`; `runs/24_signoff.csv`,
`runs/24_signoff_excerpt.txt`), on the outline of release 1.1's netlist.
The run 35 column is release 1.2 (`make signoff` in a clean clone of
`f80861a`; `runs/signoff.csv`, `runs/signoff_excerpt.txt`), on the outline
of release 1.2's netlist.
Each figure is from that run's sign-off, own checks or `make views`, as the
source says. Run 21's figures, the last build on the outline of RTL
freeze, are in its record and `runs/21_signoff.csv`.

| Target | Specification | Run 24, release 1.1 (`7195bd6`) | Run 35, release 1.2 (`f80861a`) | Source |
|---|---|---|---|---|
| Core clock, setup | 800 MHz (1.25 ns) | +13.76 ps at SS, +293.0 ps at TT, +355.6 ps at FF, met | +11.89 ps at SS, +237.7 ps at TT, +311.5 ps at FF, met | sign-off `slack` |
| Hold | met at every corner | +9.24, +6.60, +3.20 ps, met | +4.14, +5.22, +3.06 ps, met | sign-off `slack` |
| APB clock | 100 MHz, asynchronous | met; the crossings have their listed schemes | met; the crossings have their listed schemes | `slack`, `crossings` |
| Shift mode | 100 MHz | +5,472 ps, met | +5,404 ps, met | sign-off `slack` |
| Port budgets (clients 450 ps, DFI 600, completion 550, escalation 650, APB 4 ns) | as specified | `sdc`, `constrained` and `exceptions` pass | the same | sign-off |
| Port registers' clock arrival | near the mean arrival | 35.0 ps; 42 of 42 pairs (29.2 ps at SS, 19.8 ps at FF) | 47.1 ps; 42 of 42 pairs (49.9 ps at SS and 25.3 ps at FF, client 3), met | sign-off `clocks`, own check `port-skew` |
| Clock-pin slew | at most 60 ps at TT | 49.4 ps, met | 33.2 ps, met | sign-off `clocks` |
| Throughput, eight-atom runs | at least 500 atoms per 1,000 cycles | 500 | 500 | `test=workload` |
| Throttle latency | at most 5 cycles | 3 | 3 | `test=throttle` |
| SLVT instances | 0 at every stage, routed netlist and GDS | 0 everywhere, 0 shapes on the SLVT implant layer | the same | own check `slvt` |
| Utilization at start | 52% | 51.99% (52.06% by the own check), met | 51.99% (52.06% by the own check), met | floorplan stage, own check `utilization` |
| Die area | at most 19,420 um² (18,850 um² for release 1.1's netlist) | 267.786 x 70.200 um = 18,798.6 um², met | 272.052 x 71.280 um = 19,391.9 um², met | sign-off `goals` |
| Static IR drop | 2.5% per rail | 1.13% `VDD`, 1.25% `VSS` at 28.3 mW, met | 1.01% `VDD`, 1.08% `VSS` at 29.0 mW, met | sign-off `power`, `ir` |
| Routing | M1 to M7, M8 and M9 for power | 0 opens, violations and shorts; 0 global-route overflow | 0 opens, violations and shorts; 0 global-route overflow | sign-off `routing` |
| DRC and LVS | no class of error beyond a stock block's | 0 (44 of 216 windows); LVS passes | 0 (45 of 224 windows); LVS passes | sign-off `drc`, `lvs` |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits | met, every port has its buffer | the same | sign-off `electrical` |
| Gate-level simulation | bench passes on both netlists | 24 of 24 | 24 of 24 | sign-off `gatesim` |
| Equivalence | final netlist equal to the synthesized one and the RTL | `equiv` and `rtl` pass | the same | sign-off |
| Scan | chains shift, scan_out known after reset | 8 of 8 chains shift on the routed netlist; scan outputs known from cycle 1,160 of reset | 8 of 8 chains shift, scan outputs known after reset | own checks `scan-sim`, `xcheck` |
| Coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | 100% of lines, 99.4% of branches (the statistics overflow arm, which legal traffic no longer reaches, is not covered) | sign-off and CI |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 (survivors in the design review, AR-2 and AR-3) | 29 of 30, 20 of 20 (survivor 23, shown equivalent, AR-2) | sign-off and CI |
| Hand-off views | LEF and Liberty read back within 5 ps | 0.95 ps at SS, 0.93 ps at FF over 811 ports | 0.82 ps at SS, 0.75 ps at FF over 811 ports | `make views` |
| Placed cells | about 50,000 (estimate) | 59,686, 63,482 | 61,797, 66,112 | sign-off |

Other rates (with an all-bank refresh, for mixed reads and writes, for
single-atom requests, and for clients on free bank pairs while two other
clients share one pair) are printed as figures of their own and given with
their averaging windows in the specification, section Pattern arithmetic.

## Status

Checked on every landing (CI, `bash .ci/run`; a clean-clone run of
`457b21c`, with an empty HOME, ended `12 passed, 0 failed` in 413 s):

- `signoff run --only lock,design,bench,coverage,mutants`: all bench runs
  pass, coverage and the mutant draw pass their bars.
- The reference model's self-test, the vector files and the LPDDR5-6400
  setting equal to their generators' output, the SLVT count failing on a
  netlist with one SLVT cell, and the restricted-kit builder failing on a
  platform that still holds one.
- `make prove-refab`: the proof that no REFab issues while the refresh
  count runs (the surviving mutant of `cmd_gen.v` line 282, 23 in release
  1.2's draw and 24 in release 1.1's, is equivalent), and its
  counterexample on a copy of the command generator whose REFab does not
  wait.
- `make reset-skew`: the block against a copy whose synchronized resets
  arrive 50 ps late, in five cases; on release 1.1's RTL all five fail.
- The flow through global placement, `signoff run --early` on the placed
  database, the SLVT count and the floorplan check, which holds the core to
  the outline of the present netlist.

The block is one flat level, so there is no timing across a hierarchy to
check and the whole IR-drop budget of 2.5% is its own.

Run outside CI: run 24 (`SIGNOFF PASS`, release 1.1, section Release 1.1),
run 31 (the functional ECO, `SIGNOFF FAIL` on `electrical`), run 32 (the
completion rule through the whole flow, `SIGNOFF FAIL` on the die-area goal
alone), run 33 (the present RTL, `SIGNOFF FAIL` on the die-area goal and
a crossing entry, own check `port-skew` failed), run 34 (the present
RTL, `SIGNOFF OPEN` on the die-area limit of release 1.1's netlist) and
run 35 (`SIGNOFF PASS`, release 1.2, section Release 1.2). The Murphi
models passed `make model` when they last changed and were not run again.
Every run and its record is listed in `runs/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file, top `daly_dmc` |
| `tb/` | Self-checking top-level testbench, LPDDR5 timing monitor, macro simulation models |
| `model/` | Transaction-level reference model and the vector generator |
| `murphi/` | Murphi models of the bank command protocol and the command generator pipeline |
| `tests/cases/` | Vectors, register settings and bad inputs written by this project (each names its generator or use) |
| `tests/scan/`, `tests/xcheck/`, `tests/reset/` | Scan shift simulation, four-state reset check, reset-skew testbench |
| `tests/formal/` | Proof that no REFab issues while the refresh count runs |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis configuration and the project's own OpenROAD and KLayout stages |
| `eco/`, `flow/patch*` | The functional ECO of runs 27 to 31, outside the build (it runs at `55481cb`) |
| `scripts/` | Restricted-kit builder, SLVT counter, floorplan and utilization checks, port-skew check, route cut, cells by class, own-check runner, LPDDR5 pattern generator |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `doc/` | Specification, command generator, interface, integration notes, design review |
| `runs/` | Run table, run records, sign-off record and the layout pictures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
together with OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator,
Icarus Verilog, KLayout, SymbiYosys (`sby`) with Yices, Python 3 and the
ASAP7 platform of ORFS. `make model`
also needs `rumur` (Debian package), which it installs when missing.

## Test command

    bash .ci/run

This runs `signoff run signoff/daly_dmc.toml --only
lock,design,bench,coverage,mutants`, the model self-test and the
generated-file checks, the SLVT count's and the kit builder's bad-input
checks, `make prove-refab`, `make reset-skew`, the flow through global
placement, `signoff run --early` on the placed database, the SLVT count
and the floorplan check, and ends with a line `N passed, M failed`.

## Building

    make synth            # restricted kit and synthesis (ORFS 1_synth)
    make place            # floorplan, power grid, placement with scan flops
    make scan cts         # scan stitching and clock tree
    make global-route detail-route eco final
    make gds              # GDS streamed from the final DEF
    make views            # GDS, abstract LEF, late and early models at SS and FF, netlists, SPEF, SDC, read-back
    make readback-bad-arc # the read-back against a model with one changed arc, which must fail
    make signoff          # the flow, then the full sign-off run (--record) and the own checks
    make own-checks       # utilization, floorplan, port skew, SLVT at every stage, scan shift, four-state check
    make picture picture-routed pin-table
    make route-cut        # horizontal route demand per column and net class, on the global route
    make cell-classes     # cells by class and hold buffers by endpoint group (CLASS_STAGE=6_final)
    make prove-refab      # the refresh-count proof and its failing case
    make model            # Murphi models (outside CI)
    make reset-skew       # the block with a 50 ps reset skew against a copy, in Icarus

`make` sizes the core for 52% of the synthesized netlist (`OUTLINE=netlist`,
the default; `OUTLINE=frozen` builds the outline of RTL freeze). It
balances the client input groups in the clock tree at FF and SS
(`PORT_BALANCE=both`, the default; `PORT_BALANCE=fast` repeats run 19's
tree), and runs the ECO in two rounds (`6_3_eco`, `6_4_eco`), each of which
balances the client input groups again on the extracted route that it
reads, repairs, routes the changed nets, and writes its database and its
extraction.

Run 35 (release 1.2) used `make signoff NUM_CORES=8 ROUTE_CORES=12
SIGNOFF_CORES=10` on 15 cores and 47 GB: 81 minutes to the GDS (detailed
route 20 minutes at 22.9 GB, the two ECO rounds 35 and 13 minutes at up to
27.5 GB), 15 minutes of sign-off and 3 of own checks, and then `make views
NUM_CORES=2` about 4 minutes. The thread counts are pinned because the
placer and router repeat exactly only at a fixed count. *Daly-DMC
integration notes*, section Rebuilding the views, gives the time of every
stage, and the run records give those of earlier builds.
