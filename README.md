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

![daly_dmc after the ECO's route of run 17, M2 to M7](runs/routed.png)

The design is **not signed off**. The last full sign-off (run 13) failed on
a route that did not converge. Since then the tracker's
admission has been rebuilt as one lane into its entries (run 17, the
picture), which halved the route demand across the strip: the detailed
router now ends with 0 markers after five iterations, and after the ECO the
sign-off's routing check passes on it; setup misses by 2.55 ps on one
endpoint. No full sign-off has run on the new RTL
yet, so `signoff/pending` still lists run 13's failures, each with its
figure.

## RTL freeze and outline

The RTL was frozen at commit `59a1fd1`. A later RTL change needs a reason
from a report, a review or a failing test, written in its commit. Three have
been made since: a clock gate on every SRAM clock pin (`eb4f502`, for the IR
drop at the context macros), a bus stage for configuration access in each
unit (`0b5eee4`, for run 13's setup miss on a register read across the
strip), and one admission lane into the tracker (`133b87f`, for run 13's
route, reviewed as LR-1 to LR-10 in the design review). The outline follows from 52% utilization at the
start of the frozen RTL: the synthesized footprints (8,227 um²) and the ten
macros (1,519 um²) need a core of 18,743 um², which a 4:1 strip rounded to
whole row pairs and sites makes 273.348 x 68.580 um (18,746 um², 52.0%).
With a 2.16 um margin the die is 277.668 x 72.900 um, or 20,242 um². The
floorplan stage places this outline as it stands. The clock gates moved the
start utilization to 52.03%, and the admission lane, which took 6,700 cells
out of the tracker, to 48.14% (run 17). The outline stays as frozen, so the
utilization target is listed as missed in `signoff/pending`. The derivation is
in the specification, section Sizes and margins.

## Targets and results

Sign-off figures come from run 13 (`runs/13_clean_rebuild.rst`): `make
signoff` in a clean checkout, ending at commit `883d989`, whose sign-off run is
recorded in `runs/signoff.csv` and excerpted in `runs/signoff_excerpt.txt`.
Figures of the current RTL come from run 17 (`runs/17_admission_lane.rst`), a
flow run of the files of commit `4add922` through the detailed route, which
has not been signed off.
Timing is at SS, 0.63 V, 100 C with 5% OCV and 30 ps of setup uncertainty,
with hold at SS and FF. Bench, coverage and mutant figures come from the same
sign-off run and from CI.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup | 800 MHz (1.25 ns) | -39.3 ps at SS on 16 of 17,002 endpoints (the worst a configuration read into the tracker), not met | run 13, sign-off `slack` |
| Core clock, setup, current RTL | 800 MHz (1.25 ns) | -2.55 ps at SS on 1 of 17,855 endpoints (`u_cpl/bin_q`) after the ECO, met at TT and FF and in shift; -22.35 ps before the ECO | run 17, sign-off `slack` (routing and slack only) |
| APB clock | 100 MHz, asynchronous | not reported apart from the core clock; the five worst setup misses listed end on `clk` registers | run 13, sign-off `slack` |
| Hold at SS and FF | met | -12.0 ps at SS, -9.7 ps at TT, -13.9 ps at FF (125 endpoints at FF, the worst on scan inputs in the tracker), not met | run 13, sign-off `slack` |
| Hold, current RTL | met | met at SS, TT and FF in both modes, worst +2.57 ps at FF (-0.08 ps before the ECO) | run 17, sign-off `slack` (routing and slack only) |
| Shift mode | 100 MHz | setup +5,344 ps at SS; hold as in the functional mode, not met | run 13, sign-off `slack` |
| Port budgets (clients 450 ps, DFI 600, completion 550, escalation 650, APB 4 ns) | as specified | `sdc`, `constrained` and `exceptions` pass | run 13 |
| Throughput, eight-atom runs | at least 500 atoms per 1,000 cycles | 500 | `test=workload`, run 13 and CI |
| Throttle latency | at most 5 cycles | 3 (4 before the admission lane) | `test=throttle`, commit `133b87f` |
| SLVT instances | 0 at every stage, routed netlist and GDS | 0 in the synthesized netlist, every stage's database, the routed netlists and the GDS | run 13, `count_slvt.py` in the own checks |
| Utilization at start | 52% | 48.14% of the frozen outline from the synthesized netlist of the current RTL, missed and listed (52.03% at RTL freeze, run 13) | run 17, `check_floorplan.tcl` |
| Die area | at most 20,242 um² (the outline of RTL freeze) | 277.668 x 72.900 um = 20,242.0 um²; the limit was added after run 13, so sign-off's `goals` has not judged it yet | run 13 floorplan |
| Static IR drop | 2.5% per rail | 0.67% (4.72 mV) at 28.4 mW of steady workload power, met | run 13, sign-off `power` and `ir` |
| Routing | M1 to M7, M8 and M9 for power | 32,437 router markers and 7,869 shorts after the ECO's route, not met | run 13, sign-off `routing` |
| Routing, current RTL | M1 to M7, reserves of at least 0.25 | 0 global-route overflow, 542,691 um; 0 router markers after five detailed-route iterations and after the ECO's incremental route; sign-off finds 0 opens, violations and shorts on 64,749 nets | run 17, sign-off `routing` (routing and slack only) |
| DRC and LVS | no class of error beyond a stock block's | 2,269 DRC markers beyond the stock cells' own 39,900; LVS finds 515 shorts, not met | run 13, sign-off `drc`, `lvs` |
| Clock-pin slew | at most 60 ps at TT | 65.9 ps on 2 of 8,153 pins, not met | run 13, sign-off `clocks` |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits | 767 pins over 320 ps at SS on long tracker nets, not met; every port has its buffer | run 13, sign-off `electrical` |
| Gate-level simulation | bench passes on both netlists | 24 of 24 (12 runs on the synthesized and the final netlist, from three random starts and all ones) | run 13, sign-off `gatesim` |
| Equivalence | final netlist equal to the synthesized one and the RTL | `equiv` and `rtl` pass | run 13 |
| Coverage | 90% of lines and branches | 100% of lines, 99.6% of branches, four exclusions with reasons | run 13 and CI |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 on the current RTL and bench (29 of 30 and 18 of 20 in run 13) | the bench of this landing, and CI |
| Placed cells | about 50,000 (estimate) | 59,686 synthesized, 64,180 after the global route's repair (66,375 and 76,080 in run 13) | run 17 |

Other rates, printed as their own figures: 466 atoms per 1,000 cycles in a
window with an all-bank refresh, 400 for mixed reads and writes, 250 for
single-atom requests (the ceiling), and 288 for clients on free banks while
two other clients fight over one bank pair.

## Status

Checked on every landing (CI, `bash .ci/run`; a clean-clone run of
`62bd246`, the last commit before landing that changes what CI runs, ended
`9 passed, 0 failed` in about 14 minutes):

- `signoff run --only lock,design,bench,coverage,mutants`: all twelve bench
  runs pass, coverage and the mutant draw pass their bars.
- The reference model's self-test, the vector files and the LPDDR5-6400
  setting equal to their generators' output, and the SLVT count failing on a
  netlist with one SLVT cell.
- The flow through global placement, `signoff run --early` on the placed
  database, the SLVT count and the floorplan check (28 of 28).

The block is one flat level, so there is no timing across a hierarchy to
check and the whole IR-drop budget of 2.5% is its own.

Run once outside CI: `make signoff` from a clean checkout (run 13). Its
sign-off verdict was `SIGNOFF FAIL`: 20 checks passed, `structure` failed
(below) and so did `ir`, only because its pending row had nothing left to
hold (the drop now passes and the row is gone), and routing, drc, lvs,
slack, clocks and electrical were open. The run needed four starts, for a
core that the floorplan stage widened, an ECO global route without an end,
missing fillers of one threshold voltage and, in the own checks, a missing
simulation model; each fix is in its own commit and in the run record. The
own checks then passed utilization (52.10% with taps), the floorplan check
and the SLVT count (0 everywhere), and failed the scan shift simulation and
the four-state check on the routed netlist, both through the same scan-in
port fault. The hand-off views (`make views`) were built from the same
database. The Murphi models passed `make model` when they last changed, and
were not run again for run 13.

Since run 13 (no full run has used these yet):

- `0b5eee4` registers the configuration strobe, address and write data in
  each unit, for run 13's setup miss on a register read across the strip.
- `133b87f` puts one admission lane into the tracker. The change was
  reviewed first (LR-1 to LR-10 in the design review), the bench gained
  directed tests for it, and run 17 took it through the detailed route:
  0 global-route overflow at reserves of at least 0.25 on every signal layer
  (2,338 with the old tracker, run 15) and 0 router markers after five
  iterations (19,003, 2,369, 1,419, 36, 0). Run 13's database, routed without
  the two-iteration bound, still held 19,949 markers after four iterations
  when it was stopped (run 16).
- `017fac7` ends every scan chain on a flop that resets and depends on no
  data input, and stitches the flops of one clock gate together: the
  four-state check and the scan shift simulation pass on a clock-tree
  netlist, and hold buffers on scan inputs fell from 2,659 to 492 there.
- `5bab2a1` taps the SRAM clocks by their hold, gives far port registers
  leaves of their own and adds the own check `port-skew`; judged at the
  clock-tree stage on run 13's RTL (hold buffers 4,455 to 4,031, clock-pin
  slew at TT 50.2 ps on tree estimates), not yet routed.
- `6f137a3` removes the synthesis buffers before global placement, and
  `7d290b3` lets the detailed router run to its own end.
- The ECO stage now repairs and reroutes only the changed nets
  (incremental global and detailed route) instead of routing the whole
  design again.

Open:

- No full sign-off on the current RTL. The next work is `make signoff` from
  a clean checkout, which will replace run 13's rows in `signoff/pending`.
- Run 17 after the ECO: sign-off's `routing` passes (0 opens, violations
  and shorts) and `slack` misses setup by 2.55 ps on one endpoint at SS
  (`u_cpl/bin_q`), with hold met everywhere. DRC, LVS, IR, clocks,
  electrical and the netlist checks have not run on it.
- Start utilization is 48.14% against 52%, because the outline stays as
  frozen while the admission lane removed 6,700 cells (listed).
- Client-input hold still takes about 1,250 buffers at the tree stage. The
  cause is the 5% OCV window against a 15 ps pin path, which the tree cannot
  remove within the port-skew bound.
- Mutant survivors: 24 (no input reaches it since the tRFCab fix) and 103
  (differs only at a T_WRPRE of 0, below the specification's value). Mutant
  98 is killed by an exact tRP check in `test=cmdgen`, and mutant 22 (a
  time-base bit in client 7's queue-tail compare, new with the lane) by
  rounds in `test=throttle` that make every client's tail record late with
  both values of that bit.
- The time-base wrap test runs only with `+wrap` (about 30 s) and is in no
  configured bench run.
- Known limitation: a stray completion that names an address-error request
  can free its slot twice (DR-18).
- The placed cell count is above the estimate of about 50,000 even at the
  smallest allowed tracker depth.
- The locked IR setting adds 1.5 mW to each context macro's own Liberty
  power, where the specification takes 1.5 mW per macro in all. With the
  SRAM clocks gated the Liberty share is small and the drop passes either
  way. It is noted here rather than in `signoff/pending`, where a row over
  a passing check fails the run.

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
    make views            # GDS, abstract LEF, SS and FF timing models, netlist, SPEF, SDC
    make signoff          # the above, then the full sign-off run (--record) and the own checks
    make own-checks       # utilization, floorplan, SLVT at every stage, scan shift, four-state check
    make picture picture-routed
    make model            # Murphi models (outside CI)

Run 13 used `make signoff NUM_CORES=8 ROUTE_CORES=14 SIGNOFF_CORES=6`, and
run 17 `NUM_CORES=4 ROUTE_CORES=10` through `make gds` (detailed route 53
minutes at 22 GB, the ECO's route 22 minutes at 26 GB). The
thread counts are pinned because the placer and router repeat exactly only
at a fixed count, and a detailed route needs about 28 GB of memory.
