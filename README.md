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

![daly_dmc as routed in run 18, the release build, M2 to M7](runs/routed.png)

Release 1.0 (run 18, `runs/18_release_build.rst`) is signed off by the
machine's `signoff` command: `make signoff` from a clean checkout ended
`SIGNOFF PASS daly_dmc: 28 passed`, with frozen, antenna, rebuilt, levels,
faults and record not applicable, and with the release bars (`signoff run
--release`, where nothing may be open) `SIGNOFF PASS daly_dmc: 29 passed`,
its figures within 2% of `runs/signoff.csv`. Two of the project's own checks
stay open on it and are listed in `signoff/pending`: the project's port-skew
bound, which two client input groups exceed at FF, and the start
utilization of the frozen outline (48.14% against 52%). The utilization
target of the specification is missed, and against that target the design
is not signed off: no attempt on it is open to the project, since the
outline stays as frozen and no logic is added to fill it.

The flow at the head of the repository has changed since the release, and
its full sign-off has not run. The clock tree now balances each client's
input registers at FF and SS (the third attempt on the port-skew bound),
and the ECO runs in two rounds with slews repaired to 5% under their
limits. Run 19 (balancing at FF only, `runs/19_port_balance.rst`) left one
of the 40 port-skew pairs over its bound and three slews over their limit.
Run 20 (`runs/20_port_balance_both.rst`), built from a clean clone with the
present clock-tree logic (commit `b3fc2c4`; the file's comments changed
since), passes all 40 port-skew pairs on its routed database. Its first ECO
round ended with setup +13.09 ps, hold +2.80 ps and no slew over its limit
on its own extraction; the second round, the sign-off and the own checks had
not finished when these files were written, so it has no sign-off verdict.

## Release 1.0

Release 1.0 is the routed block of run 18. Its flow stages ran from a clean
clone of commit `760eda9`, and its sign-off, own checks and views from the
same clone moved on to `6003662` and `3fd79dd`, which change no input of any
stage (the stage hashes stayed equal and no stage ran again). The release
commit is `182b533`. The same clone, moved on to it, ran `make signoff` once
more: no stage ran again, the sign-off ended `SIGNOFF PASS daly_dmc: 28
passed` with the same figures (`runs/signoff.csv` unchanged), and the own
checks gave the same results. Every figure below comes from run 18 unless its
row names another run.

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

Open:

- Start utilization 48.14% of the frozen outline against 52% (own check
  `utilization`). The outline was fixed at RTL freeze, and the admission lane
  took 6,700 cells out afterwards.
- The project's `port-skew` check: at FF the inputs of client 0 spread
  31.3 ps and those of client 6 33.7 ps against its 27.7 ps window, between
  word flops and valid or class flops on different leaves. Sign-off's own
  port-skew measure passes (38.0 ps against 62.5 ps). Three attempts have
  been made (`5bab2a1`; `09aa01f`, run 19; `b3fc2c4`, run 20), and the
  third passes on run 20's routed database, which has not yet been through
  the ECO and sign-off.
- Client-input hold still takes many of the 2,565 hold buffers of the tree
  stage (about 1,250 when last counted by group, on the clock-tree stage
  before the admission lane). The cause is the 5% OCV window against a short
  pin path.
- The timing models are nominal (no OCV) and the views' SPEF serves both
  corners, because the kit has one set of extraction rules.
- Known limitations: a stray completion that names an address-error request
  can free its slot twice (DR-18), the SRAM macros have typical-only timing
  views, the time-base wrap test runs only with `+wrap`, and the placed cell
  count (63,824) is above the estimate of about 50,000.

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
with hold at SS, TT and FF. All figures are from run 18's sign-off
(`runs/signoff.csv`, `runs/signoff_excerpt.txt`) and own checks, on the
files of commit `760eda9`, unless the source names another run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup | 800 MHz (1.25 ns) | +1.82 ps at SS, +244.7 ps at TT, +318.0 ps at FF, on 36,070 timed endpoints, met | run 18, sign-off `slack` |
| Hold | met at every corner | +8.62 ps at SS, +6.11 ps at TT, +2.65 ps at FF in both modes, met | run 18, sign-off `slack` |
| APB clock | 100 MHz, asynchronous | met; the crossings have their listed schemes | run 18, `slack`, `crossings` |
| Shift mode | 100 MHz | setup +5,410 ps at SS, hold as above, met | run 18, sign-off `slack` |
| Port budgets (clients 450 ps, DFI 600, completion 550, escalation 650, APB 4 ns) | as specified | `sdc`, `constrained` and `exceptions` pass | run 18 |
| Port registers' clock arrival | near the mean arrival | 38.0 ps from the mean at SS against 62.5 ps, met; the project's stricter spread bound fails 2 of 40 pairs at FF (listed); with the present clock tree all 40 pairs pass on run 20's routed database (not signed off) | run 18, `clocks` and own check `port-skew`; run 20, `scripts/port_skew.tcl` |
| Clock-pin slew | at most 60 ps at TT | 44.0 ps, met | run 18, sign-off `clocks` |
| Throughput, eight-atom runs | at least 500 atoms per 1,000 cycles | 500 | `test=workload`, run 18 |
| Throttle latency | at most 5 cycles | 3 | `test=throttle`, run 18 |
| SLVT instances | 0 at every stage, routed netlist and GDS | 0 everywhere, and 0 shapes on the SLVT implant layer | run 18, own check `slvt` |
| Utilization at start | 52% | 48.14% of the frozen outline, missed and listed | run 18, own checks |
| Die area | at most 20,242 um² | 277.668 x 72.900 um = 20,242.0 um², met | run 18, sign-off `goals` |
| Static IR drop | 2.5% per rail | 1.78% on `VDD`, 1.48% on `VSS` at 28.3 mW of steady workload power, met | run 18, sign-off `power` and `ir` |
| Routing | M1 to M7, M8 and M9 for power | 0 opens, violations and shorts; 0 global-route overflow at reserves of at least 0.25 on every signal layer | run 18, sign-off `routing` |
| DRC and LVS | no class of error beyond a stock block's | 0 DRC markers outside the 19 rules that stock blocks break (sampled on 45 of 224 windows); LVS passes | run 18, sign-off `drc`, `lvs` |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits | met, every port has its buffer | run 18, sign-off `electrical` |
| Gate-level simulation | bench passes on both netlists | 24 of 24 | run 18, sign-off `gatesim` |
| Equivalence | final netlist equal to the synthesized one and the RTL | `equiv` and `rtl` pass | run 18 |
| Scan | chains shift, scan_out known after reset | 8 of 8 chains shift on the routed netlist; control outputs known from cycle 48 of reset and scan outputs from cycle 1,160 | run 18, own checks `scan-sim`, `xcheck` |
| Coverage | 90% of lines and branches | 100% of lines, 99.6% of branches, four exclusions with reasons | run 18 and CI |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 | run 18 and CI |
| Hand-off views | LEF and Liberty read back within 5 ps | 0.68 ps at SS, 0.67 ps at FF, over 811 ports | run 18, `make views` |
| Placed cells | about 50,000 (estimate) | 59,686 synthesized, 63,824 placed | run 18 |

Other rates, printed as their own figures: 466 atoms per 1,000 cycles in a
window with an all-bank refresh, 400 for mixed reads and writes, 250 for
single-atom requests (the ceiling), and 288 for clients on free banks while
two other clients fight over one bank pair.

## Status

Checked on every landing (CI, `bash .ci/run`; a clean-clone run of
`f803afe`, after the last commit that changes a file CI reads, ended `10
passed, 0 failed` in about 15 minutes):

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

Run outside CI for release 1.0: `make signoff`, `make views` and `make
readback-bad-arc` from a clean checkout (run 18). Since then, runs 19 and 20
were built from clean clones: run 19 to GDS with a partial sign-off
(`electrical` failed on three slews, `slack` passed), run 20 through the
detailed route, with the project's port-skew check on each routed database. The read-back fails, as it
must, on a copy of the SS model with one setup arc changed. The Murphi
models passed `make model` when they last changed and were not run again.
Earlier runs and their records are listed in `runs/README.rst`; run 13 was
the last full sign-off before this one and ended `SIGNOFF FAIL` on an
unconverged route.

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

Run 18 used `make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_CORES=10` on
15 cores and 47 GB: 136 minutes to the GDS (detailed route 55 minutes at
22.3 GB, the ECO 37 minutes at up to 25.3 GB), 38 minutes of sign-off and
then the own checks, and `make views NUM_CORES=2` about 12 minutes. The
thread counts are pinned because the placer and router repeat exactly only
at a fixed count. *Daly-DMC integration notes*, section Rebuilding the
views, gives the time of every stage.
