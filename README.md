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

![daly_dmc as routed in run 21, the closing build of the present flow, M2 to M7](runs/routed.png)

The present flow is signed off by the machine's `signoff` command: `make
signoff` in a clean checkout of commit `c55e061` (run 21,
`runs/21_closing_build.rst`) built every stage from synthesis to GDS and
ended `SIGNOFF PASS daly_dmc: 28 passed`, with frozen, antenna, rebuilt,
levels, faults and record not applicable, and `own_checks: 0 failed`. Of
the project's own checks, `floorplan`, `port-skew`, `slvt`, `scan-sim` and
`xcheck` pass. One stays open and is listed in `signoff/pending`: the start
utilization of the frozen outline, 48.14% against the specification's 52%.
Against that target the design is not signed off. No attempt on it is open
to the project, since the outline stays as frozen and no logic is added to
fill it.

Release 1.0 (run 18, `runs/18_release_build.rst`) is the earlier routed
block with its hand-off views. It was signed off in the same way (`SIGNOFF
PASS daly_dmc: 28 passed`, and 29 passed with the release bars of `signoff
run --release`), but its own `port-skew` check failed on two of 42 pairs
at FF. Run 21 differs from it in the clock tree, which balances each client
input group at FF and SS, and in the ECO, which runs in two rounds with
slews repaired to 5% under their limits. No release has been cut from run
21.

## Release 1.0

Release 1.0 is the routed block of run 18. Its flow stages ran from a clean
clone of commit `760eda9`, and its sign-off, own checks and views from the
same clone moved on to `6003662` and `3fd79dd`, which change no input of any
stage (the stage hashes stayed equal and no stage ran again). The release
commit is `182b533`. The same clone, moved on to it, ran `make signoff` once
more: no stage ran again, the sign-off ended `SIGNOFF PASS daly_dmc: 28
passed` with the same figures (`runs/18_signoff.csv`, then
`runs/signoff.csv`, unchanged), and the own
checks gave the same results. The table of targets below gives run 21's
figures; run 18's are in its record.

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
route, reviewed as LR-1 to LR-10 in the design review). The outline follows
from 52% utilization at the start of the frozen RTL: the synthesized
footprints (8,227 um²) and the ten macros (1,519 um²) need a core of
18,743 um², which a 4:1 strip rounded to whole row pairs and sites makes
273.348 x 68.580 um (18,746 um², 52.0%). With a 2.16 um margin the die is
277.668 x 72.900 um, or 20,242 um². The floorplan stage places this outline
as it stands. The clock gates moved the start utilization to 52.03%, and
the admission lane to 48.14%. The derivation is in the specification,
section Sizes and margins.

## Targets and results

Timing is at SS, 0.63 V, 100 C with 5% OCV and 30 ps of setup uncertainty,
with hold at SS, TT and FF. All figures are from run 21's sign-off
(`runs/signoff.csv`, `runs/signoff_excerpt.txt`) and own checks, on the
files of commit `c55e061`, unless the source names another run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup | 800 MHz (1.25 ns) | +13.09 ps at SS, +239.5 ps at TT, +313.9 ps at FF, on 36,070 timed endpoints, met | run 21, sign-off `slack` |
| Hold | met at every corner | +9.02 ps at SS, +5.99 ps at TT, +2.35 ps at FF in both modes, met | run 21, sign-off `slack` |
| APB clock | 100 MHz, asynchronous | met; the crossings have their listed schemes | run 21, `slack`, `crossings` |
| Shift mode | 100 MHz | setup +5,403 ps at SS, hold as above, met | run 21, sign-off `slack` |
| Port budgets (clients 450 ps, DFI 600, completion 550, escalation 650, APB 4 ns) | as specified | `sdc`, `constrained` and `exceptions` pass | run 21 |
| Port registers' clock arrival | near the mean arrival | 49.0 ps from the mean at SS against 62.5 ps, met; the project's stricter bound passes all 42 group and corner pairs (largest client input spreads 35.0 ps at SS against 52.5 ps and 19.1 ps at FF against 27.8 ps) | run 21, sign-off `clocks` and own check `port-skew` |
| Clock-pin slew | at most 60 ps at TT | 50.4 ps, met | run 21, sign-off `clocks` |
| Throughput, eight-atom runs | at least 500 atoms per 1,000 cycles | 500 | `test=workload`, run 21 |
| Throttle latency | at most 5 cycles | 3 | `test=throttle`, run 21 |
| SLVT instances | 0 at every stage, routed netlist and GDS | 0 everywhere, and 0 shapes on the SLVT implant layer | run 21, own check `slvt` |
| Utilization at start | 52% | 48.14% of the frozen outline, missed and listed | run 21, own checks |
| Die area | at most 20,242 um² | 277.668 x 72.900 um = 20,242.0 um², met | run 21, sign-off `goals` |
| Static IR drop | 2.5% per rail | 1.80% on `VDD`, 1.48% on `VSS` at 28.3 mW of steady workload power, met | run 21, sign-off `power` and `ir` |
| Routing | M1 to M7, M8 and M9 for power | 0 opens, violations and shorts; 0 global-route overflow at reserves of at least 0.25 on every signal layer | run 21, sign-off `routing` |
| DRC and LVS | no class of error beyond a stock block's | 0 DRC markers outside the 19 rules that stock blocks break (sampled on 45 of 224 windows); LVS passes | run 21, sign-off `drc`, `lvs` |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits | met, every port has its buffer | run 21, sign-off `electrical` |
| Gate-level simulation | bench passes on both netlists | 24 of 24 | run 21, sign-off `gatesim` |
| Equivalence | final netlist equal to the synthesized one and the RTL | `equiv` and `rtl` pass | run 21 |
| Scan | chains shift, scan_out known after reset | 8 of 8 chains shift on the routed netlist; control outputs known from cycle 48 of reset and scan outputs from cycle 1,160 | run 21, own checks `scan-sim`, `xcheck` |
| Coverage | 90% of lines and branches | 100% of lines, 99.6% of branches, four exclusions with reasons | run 21 and CI |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 | run 21 and CI |
| Hand-off views | LEF and Liberty read back within 5 ps | 0.76 ps at SS, 0.73 ps at FF, over 811 ports (release 1.0's views, from run 18: 0.68 and 0.67 ps) | run 21, `make views` |
| Placed cells | about 50,000 (estimate) | 59,686 synthesized, 63,627 placed | run 21 |

Other rates, printed as their own figures: 466 atoms per 1,000 cycles in a
window with an all-bank refresh, 400 for mixed reads and writes, 250 for
single-atom requests (the ceiling), and 288 for clients on free banks while
two other clients fight over one bank pair.

## Status

Checked on every landing (CI, `bash .ci/run`; a clean-clone run of
`9e3d669`, with an empty HOME, ended `10 passed, 0 failed` in about 15
minutes; later commits change records and documents only):

- `signoff run --only lock,design,bench,coverage,mutants`: all bench runs
  pass, coverage and the mutant draw pass their bars.
- The reference model's self-test, the vector files and the LPDDR5-6400
  setting equal to their generators' output, the SLVT count failing on a
  netlist with one SLVT cell, and the restricted-kit builder failing on a
  platform that still holds one.
- The flow through global placement, `signoff run --early` on the placed
  database, the SLVT count and the floorplan check.

The block is one flat level, so there is no timing across a hierarchy to
check and the whole IR-drop budget of 2.5% is its own.

Run outside CI: `make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_CORES=10`
in a clean clone of `c55e061` (run 21), which built every stage and ended
`SIGNOFF PASS` with `own_checks: 0 failed`, then `make views NUM_CORES=4`
and `make readback-bad-arc` in the same clone. The views read back within
0.76 ps at SS and 0.73 ps at FF, and the read-back fails, as it must, on a
copy of the SS model with one setup arc changed. Moved on to `9e3d669`,
which changes records, documents and `signoff/pending` only, the same clone
found every stage up to the GDS up to date (equal stage hashes, no stage
ran); `make signoff` was not run again there. Release 1.0
ran `make signoff`, `make views` and `make readback-bad-arc` from a clean
checkout (run 18). Between the two, run 19 was built to GDS with a partial
sign-off (`electrical` failed on three slews, `slack` passed) and run 20
through the first ECO round, each with the project's port-skew check on its
routed database. `signoff run --release` has not run on run 21. The Murphi
models passed `make model` when they last changed and were not run again.
Earlier runs and their records are listed in `runs/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file, top `daly_dmc` |
| `tb/` | Self-checking top-level testbench, LPDDR5 timing monitor, macro simulation models |
| `model/` | Transaction-level reference model and the vector generator |
| `murphi/` | Murphi models of the bank command protocol and the command generator pipeline |
| `tests/cases/` | Vectors, register settings and bad inputs written by this project (each names its generator or use) |
| `tests/scan/`, `tests/xcheck/` | Scan shift simulation and four-state reset check |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis configuration and the project's own OpenROAD and KLayout stages |
| `scripts/` | Restricted-kit builder, SLVT counter, floorplan and utilization checks, own-check runner, LPDDR5 pattern generator |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `doc/` | Specification, command generator, interface, integration notes, design review |
| `runs/` | Run table, run records, sign-off record and the layout pictures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
together with OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator,
Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of ORFS. `make model`
also needs `rumur` (Debian package), which it installs when missing.

## Test command

    bash .ci/run

This runs `signoff run signoff/daly_dmc.toml --only lock,design,bench,coverage,mutants`,
the model self-test and the generated-file checks, the SLVT count's bad-input
check, the flow through global placement, `signoff run --early` on the placed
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
    make signoff          # the flow, then the full sign-off run (--record) and the own checks
    make own-checks       # utilization, floorplan, port skew, SLVT at every stage, scan shift, four-state check
    make picture picture-routed pin-table
    make model            # Murphi models (outside CI)

`make` balances the client input groups in the clock tree at FF and SS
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
at a fixed count. *Daly-DMC integration notes*, section Rebuilding the
views, gives the time of every stage.
