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

![daly_dmc as routed in run 24, the build of release 1.1, M2 to M7](runs/routed.png)

The block is built on an outline sized for 52% start utilization of the
netlist as signed off: a core of 263.466 x 65.880 um and a die of 267.786 x
70.200 um (18,798.6 um², against the limit of 18,850 um²), derived in the
specification, section Present outline. Run 24 (`runs/24_release_stage_skew.rst`,
`make signoff` in a clean clone of `7195bd6`, moved on to `8d4a83c` before
its sign-off) is signed off on it: `SIGNOFF PASS daly_dmc: 28 passed` and
`own_checks: 0 failed`, with setup +13.76 ps at SS, start utilization
52.06% and `signoff/pending` empty. Its routed block is release 1.1, below.
Release 1.0 (run 18) and run 21, on the larger outline of RTL freeze, stay
buildable from their commits.

## Work towards release 1.2

Release 1.2 is to remove DR-18 by a functional ECO on release 1.1's routed
block. It is not signed off and not cut. Run 31
(`runs/31_release_1_2.rst`) built release 1.1's database and the ECO on it
with one `make signoff` from a fresh clone with an empty build folder
(made at `b8c5c60`; `4db1009`, `162f6b9` and `0ef1b5d` were pulled into it
while release 1.1's stages ran, before any stage that reads what they
change). Its patched block has 0 router markers, setup +9.45 ps at SS and
hold +3.04 ps at FF, and `frozen` passes (`cells_added` 2,192,
`cells_removed` 656, `cells_resized` 25, `cells_moved` 0), with the own
checks `0 failed`; but the sign-off ended `SIGNOFF FAIL` on `electrical`:
one new net, `u_tracker/patch_51/Y`, reaches 335.4 ps of slew against
320 ps at SS, left by the last repair round's route (design review, AR-9).
A fourth repair round, tried by hand on run 31's database, left the net
as it was (run 31's record, section Round 4), and the flow is unchanged. Run 29's build of the
same patch, whose rounds differ, passed a sign-off run by hand
(`SIGNOFF PASS`, 29 passed) and its views read back within 1.72 ps; it is
not the committed flow's build, so it is not a release. The release run,
the release views and the layout picture of a release 1.2 build have not
run.

- The rule is specified in the specification (section Completion path) and
  the interface (section DFI command and completion): a last completion is
  taken only after the column command of the request's last atom, and any
  other is refused with the unknown-tag fault. It was reviewed twice
  (*Daly-DMC design review*, section Review of the completion rule).
- The RTL and test changes are `eco/completion_accept.patch`,
  `eco/completion_tests.patch` and `eco/time_base_wrap.patch`. `make
  patch-src` applies them to a copy of `rtl/`, `tb/`, `model/` and `tests/`
  in `build/patch/src`, which `design.json` and CI read; `rtl/`, `tb/` and
  `model/` stay as release 1.1 built them.
- Run 26 (`runs/26_completion_bench.rst`, commit `7629212`): on release
  1.2's RTL the bench passes 16 of 16, coverage 100% of lines and 99.6% of
  branches, mutants 29 of 30 and 20 of 20, and mutant 103 is killed. On
  release 1.1's RTL the same bench fails `test=errors` at DR-18's stray
  completion.
- Run 27 (`runs/27_eco_attempt_1.rst`): release 1.1's database rebuilt
  from an empty folder with run 25's figures, then the patch (99 changed
  and 57 new registers, 1,954 new gates, 663 dead cells removed). After the
  global route the changed registers had +125.53 ps of setup and +7.47 ps
  of hold, and no start cell had moved. The detailed route stayed above
  15,000 violations and was stopped. The patch raised the cell area of the
  tracker's densest 10 um bins from 47-69% to 68-86%.
- Run 28 (`runs/28_eco_attempt_2.rst`): each new cell goes to the nearest
  10 um bin that stays within 73% cell area, and the arm compare's XOR2
  became XNOR2 on the key flops. The fullest bin fell to 76%, the changed
  registers had +60.47 ps at the global route, and the detailed route fell
  from 9,264 to 1,683 markers and stayed there, 590 of them in one tracker
  bin, also after the marker clean-up. Extracted on that route, the changed registers
  read -309.14 ps at SS: the cap had put gates of one cone bins apart (a
  32 fF net between two of them on the worst path).
- Run 29 (`runs/29_eco_attempt_3.rst`): release 1.1's database built
  from an empty folder on a new machine (setup +13.76 ps, hold +3.20 ps, as
  in runs 24, 25 and 27). Each cone of the patch is placed as one group
  (fullest bin 70%), and every wire of the block is routed again on the
  patched placement: 0 overflow, and the detailed route reached 0 markers in
  13 iterations. Extracted, the changed registers read -68.17 ps and the
  block's hold -11.87 ps. Two repair rounds, each bounded at 14 router
  iterations, reached 0 markers each and brought setup to +2.11 ps and hold
  to +3.15 ps, with `u_cpl/_1609_` and `run_addr[28]` left at 360 ps of slew
  against 320 ps, since each round undid its upsizing of their drivers for
  room. A 20 ps setup margin, tried with the buffering of such nets, doubled
  the first round's markers and was taken back. With the buffers and a
  10 ps margin, round 1 ended at 8 markers, -9.31 ps and -0.40 ps, and the
  two nets were mended.
- Run 30 (`runs/30_time_base_wrap.rst`): `test=throttle` now ends at the
  wrap of the time base every time, and the twelve runs take 26.4 s of the
  40 s that sign-off allows them. Coverage and mutants are unchanged, and a
  tracker whose late compare ignores the wrap fails the run.
- The ECO stages are `make patch-src patch-synth patch-plan patch-place
  patch-route patch-eco patch` (`flow/patch.mk`): synthesis, the netlist
  patch and its placement, the route of the whole block, up to three
  repair rounds and the final database with its GDS. `make patch-bad-input`
  passes: the stage stops on a patch that adds a port. `make
  frozen-except` writes the `[frozen]` table (`signoff/daly_dmc_frozen.toml`,
  committed as run 31 wrote it), which the sign-off configuration includes.
  The release run and `make release-views` have not run on a build of the
  committed flow.
- Run 31's figures, before and after, at every corner: setup +13.76 to
  +9.45 ps at SS, +292.97 to +170.39 ps at TT, +355.57 to +261.16 ps at
  FF; hold +9.24 to +9.53, +6.60 to +6.58 and +3.19 to +3.04 ps; static IR
  drop 1.13% / 1.25% to 1.13% / 1.25%; power 28.33 to 28.86 mW; wire
  417,434 to 460,382 um (every wire routed again). Router markers by pass
  and the repair rounds are in run 31's record.

## Release 1.1

Release 1.1 is the routed block of run 24, the third attempt on the
present outline. Its flow stages ran in a clean clone of `7195bd6`: the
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
only at a fixed count, and the whole build takes about four hours
(*Daly-DMC integration notes*, section Rebuilding the views).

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
the present locked limits, which lower the die-area limit to 18,850 um²,
that commit's own limits file (die area at most 20,242 um²) differs, so its
sign-off's `lock` check fails there; the block itself is unchanged. At the head,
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
from a report, a review or a failing test, written in its commit. Three have
been made since: a clock gate on every SRAM clock pin (`eb4f502`, for the IR
drop at the context macros), a bus stage for configuration access in each
unit (`0b5eee4`, for run 13's setup miss on a register read across the
strip), and one admission lane into the tracker (`133b87f`, for run 13's
route, reviewed as LR-1 to LR-10 in the design review). The outline of RTL
freeze followed from 52% utilization at the start of the frozen RTL: the
synthesized footprints (8,227 um²) and the ten macros (1,519 um²) needed a
core of 18,743 um², which a 4:1 strip rounded to whole row pairs and sites
made 273.348 x 68.580 um (18,746 um², 52.0%), and with a 2.16 um margin a
die of 277.668 x 72.900 um, or 20,242 um². The clock gates moved its start
utilization to 52.03%, and the admission lane to 48.14%. The floorplan
stage now applies the same rule to the netlist as signed off (7,505.0 um²
of footprints and 1,519.4 um² of macros) and prints each step: 122 row
pairs and 4,879 sites, a core of 263.466 x 65.880 um (51.99%) and a die of
267.786 x 70.200 um (`OUTLINE=netlist`, the default); `OUTLINE=frozen`
builds the outline of RTL freeze. Both derivations are in the
specification, sections Outline and Present outline.

## Targets and results

Timing is at SS, 0.63 V, 100 C with 5% OCV and 30 ps of setup uncertainty,
with hold at SS, TT and FF. The run 24 column is release 1.1 (flow commit
`7195bd6`, sign-off at `8d4a83c`; `runs/signoff.csv`,
`runs/signoff_excerpt.txt`) on the present outline; the run 21 column is
the last build on the outline of RTL freeze (commit `c55e061`,
`runs/21_signoff.csv`, `runs/21_signoff_excerpt.txt`), the before column of
the area recovery. Each figure is from that run's sign-off, own checks or
`make views`, as the source says.

| Target | Specification | Run 21 (outline of RTL freeze, `c55e061`) | Run 24, release 1.1 (`7195bd6`) | Source |
|---|---|---|---|---|
| Core clock, setup | 800 MHz (1.25 ns) | +13.09 ps at SS, +239.5 ps at TT, +313.9 ps at FF, met | +13.76 ps at SS, +293.0 ps at TT, +355.6 ps at FF, met | sign-off `slack` |
| Hold | met at every corner | +9.02, +5.99, +2.35 ps at SS, TT, FF in both modes, met | +9.24, +6.60, +3.20 ps, met | sign-off `slack` |
| APB clock | 100 MHz, asynchronous | met; the crossings have their listed schemes | the same | `slack`, `crossings` |
| Shift mode | 100 MHz | setup +5,403 ps at SS, met | +5,472 ps, met | sign-off `slack` |
| Port budgets (clients 450 ps, DFI 600, completion 550, escalation 650, APB 4 ns) | as specified | `sdc`, `constrained` and `exceptions` pass | the same | sign-off |
| Port registers' clock arrival | near the mean arrival | 49.0 ps from the mean at SS (bar 62.5 ps); own bound passes 42 of 42 pairs (largest client input spreads 35.0 ps at SS, 19.1 ps at FF) | 35.0 ps; 42 of 42 pairs (29.2 ps at SS, 19.8 ps at FF) | sign-off `clocks`, own check `port-skew` |
| Clock-pin slew | at most 60 ps at TT | 50.4 ps, met | 49.4 ps, met | sign-off `clocks` |
| Throughput, eight-atom runs | at least 500 atoms per 1,000 cycles | 500 | 500 | `test=workload` |
| Throttle latency | at most 5 cycles | 3 | 3 | `test=throttle` |
| SLVT instances | 0 at every stage, routed netlist and GDS | 0 everywhere, 0 shapes on the SLVT implant layer | the same | own check `slvt` |
| Utilization at start | 52% | 48.14% (48.20% by the own check), missed | 51.99% (52.06% by the own check), met | floorplan stage, own check `utilization` |
| Die area | at most 18,850 um² (20,242 um² when run 21 ran) | 277.668 x 72.900 um = 20,242.0 um², over the present limit | 267.786 x 70.200 um = 18,798.6 um², met | sign-off `goals` |
| Static IR drop | 2.5% per rail | 1.80% `VDD`, 1.48% `VSS` at 28.3 mW | 1.13% `VDD`, 1.25% `VSS` at 28.3 mW, met | sign-off `power`, `ir` |
| Routing | M1 to M7, M8 and M9 for power | 0 opens, violations and shorts; 0 global-route overflow at reserves of at least 0.25 | the same | sign-off `routing` |
| DRC and LVS | no class of error beyond a stock block's | 0 markers outside the 19 rules that stock blocks break (45 of 224 windows); LVS passes | 0 (44 of 216 windows); LVS passes | sign-off `drc`, `lvs` |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits | met, every port has its buffer | the same | sign-off `electrical` |
| Gate-level simulation | bench passes on both netlists | 24 of 24 | 24 of 24 | sign-off `gatesim` |
| Equivalence | final netlist equal to the synthesized one and the RTL | `equiv` and `rtl` pass | the same | sign-off |
| Scan | chains shift, scan_out known after reset | 8 of 8 chains shift on the routed netlist; scan outputs known from cycle 1,160 of reset | the same checks pass | own checks `scan-sim`, `xcheck` |
| Coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | the same | sign-off and CI |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 (the survivors are explained in the design review, AR-2 and AR-3) | the same | sign-off and CI |
| Hand-off views | LEF and Liberty read back within 5 ps | 0.76 ps at SS, 0.73 ps at FF over 811 ports (release 1.0's, from run 18: 0.68 and 0.67 ps) | 0.95 ps at SS, 0.93 ps at FF over 811 ports | `make views` |
| Placed cells | about 50,000 (estimate) | 59,686 synthesized, 63,627 placed | 59,686, 63,482 | sign-off |

Other rates (with an all-bank refresh, for mixed reads and writes, for
single-atom requests, and for clients on free bank pairs while two other
clients share one pair) are printed as figures of their own and given with
their averaging windows in the specification, section Pattern arithmetic.

## Status

Checked on every landing (CI, `bash .ci/run`; a clean-clone run of
`99bef37`, with an empty HOME, ended `12 passed, 0 failed`):

- `signoff run --only lock,design,bench,coverage,mutants`: all bench runs
  pass, coverage and the mutant draw pass their bars.
- The reference model's self-test, the vector files and the LPDDR5-6400
  setting equal to their generators' output, the SLVT count failing on a
  netlist with one SLVT cell, and the restricted-kit builder failing on a
  platform that still holds one.
- `make prove-refab`: the proof that no REFab issues while the refresh
  count runs (mutant 24 equivalent), and its counterexample on a copy of
  the command generator whose REFab does not wait.
- The flow through global placement, `signoff run --early` on the placed
  database, the SLVT count and the floorplan check, which holds the core to
  the present outline.

The block is one flat level, so there is no timing across a hierarchy to
check and the whole IR-drop budget of 2.5% is its own.

Run outside CI on the present outline: run 22 (`make signoff` in a clean
clone of `785521f`, stopped after its detailed route), run 23 (`make
signoff` in a clean clone of `c50f129`, stages to scan stitching copied
from run 22's by equal hashes): `SIGNOFF FAIL` on `slack` alone, own checks
0 failed. Run 24 (clean clone of `7195bd6`, stages to scan stitching copied
from run 23's by equal hashes, sign-off at `8d4a83c`): `SIGNOFF PASS`, own
checks 0 failed, then `signoff run --release`, `make views` and `make
readback-bad-arc` for release 1.1 (section Release 1.1). Run 31 (`make
signoff` from an empty build folder, the functional ECO on release 1.1):
`SIGNOFF FAIL` on `electrical` alone, own checks 0 failed (section Work
towards release 1.2). The Murphi models
passed `make model` when they last changed and were not run again. Earlier
runs and their records are listed in `runs/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file, top `daly_dmc` |
| `tb/` | Self-checking top-level testbench, LPDDR5 timing monitor, macro simulation models |
| `model/` | Transaction-level reference model and the vector generator |
| `murphi/` | Murphi models of the bank command protocol and the command generator pipeline |
| `tests/cases/` | Vectors, register settings and bad inputs written by this project (each names its generator or use) |
| `tests/scan/`, `tests/xcheck/` | Scan shift simulation and four-state reset check |
| `tests/formal/` | Proof that no REFab issues while the refresh count runs |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis configuration and the project's own OpenROAD and KLayout stages |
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

This makes the patched copy of the sources (`make patch-src`), runs
`signoff run signoff/daly_dmc.toml --only lock,design,bench,coverage,mutants`
on it, the model self-test and the generated-file checks, the SLVT count's and the
kit builder's bad-input checks, `make prove-refab`, the flow through global
placement, `signoff run --early` on the placed
database, the SLVT count and the floorplan check, and ends with a line
`N passed, M failed`.

## Building

    make synth            # restricted kit and synthesis (ORFS 1_synth)
    make place            # floorplan, power grid, placement with scan flops
    make scan cts         # scan stitching and clock tree
    make global-route detail-route eco final
    make gds              # GDS streamed from the final DEF
    make views            # GDS, abstract LEF, late and early models at SS and FF, netlists, SPEF, SDC, read-back
    make readback-bad-arc # the read-back against a model with one changed arc, which must fail
    make signoff          # the flow and the ECO, then the full sign-off run (--record) and the own checks
    make own-checks       # utilization, floorplan, port skew, SLVT at every stage, scan shift, four-state check
    make picture picture-routed pin-table
    make route-cut        # horizontal route demand per column and net class, on the global route
    make cell-classes     # cells by class and hold buffers by endpoint group (CLASS_STAGE=6_final)
    make prove-refab      # the refresh-count proof and its failing case
    make model            # Murphi models (outside CI)
    make patch-src        # release 1.2's RTL, bench and model: eco/*.patch applied to a copy in build/patch/src
    make patch            # the functional ECO on the final database: synthesis, plan, placement, route, repair rounds, GDS
    make frozen-except    # the [frozen] table of the ECO's sign-off, from its final stage
    make patch-bad-input  # the ECO stage on a patch that adds a port, which must stop

`make` sizes the core for 52% of the synthesized netlist (`OUTLINE=netlist`,
the default; `OUTLINE=frozen` builds the outline of RTL freeze). It
balances the client input groups in the clock tree at FF and SS
(`PORT_BALANCE=both`, the default; `PORT_BALANCE=fast` repeats run 19's
tree), and runs the ECO in two rounds (`6_3_eco`, `6_4_eco`), each of which
writes its database and its extraction.

Run 21 used `make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_CORES=10` on
15 cores and 47 GB: 222 minutes to the GDS (detailed route 85 minutes at
22.6 GB, the two ECO rounds 48 and 44 minutes at up to 25.2 GB), 50 minutes
of sign-off and 10 minutes of own checks. The same command took run 18, on a
faster machine and with one ECO round, 136 minutes to the GDS (detailed route 55 minutes at
22.3 GB, the ECO 37 minutes at up to 25.3 GB), 38 minutes of sign-off and
then the own checks, and `make views NUM_CORES=2` about 12 minutes. The
thread counts are pinned because the placer and router repeat exactly only
at a fixed count. On the present outline, release 1.1's stages took about
8 minutes from the kit to scan stitching (run 22), then in run 24 8 for the
clock tree, 6 for the global route, 51 for the detailed route and its
extraction (43 minutes of router time at 22.0 GB), 78 and 32 for the two
ECO rounds (up to 24.8 GB) and 6 for the final stage and GDS, about 190
minutes to the GDS, then 32 minutes of sign-off, about 5 of own checks and
8 for `make views NUM_CORES=2`.
*Daly-DMC integration notes*, section Rebuilding the views, gives the time
of every stage of the release build.
