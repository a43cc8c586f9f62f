# Daly-DMC

Daly-DMC is the request scheduler and latency monitor of one x32 LPDDR5-6400
channel. Eight clients send requests, which are split into 64-byte atoms,
arbitrated by credit-controlled static priority and turned into LPDDR5
commands on DFI by a pattern-based command generator. Every admitted request
is tracked against a deadline programmed per client and traffic class; a miss
throttles that client's port and raises an escalation to the SoC safety
manager, and the latency of every completed request is binned into read and
write histograms. The block runs at 800 MHz (`clk`) with APB configuration on
its own 100 MHz clock (`apb_pclk`), and is built flat as `daly_dmc` in ASAP7
with RVT and LVT cells only (no SLVT).

![Placed daly_dmc](runs/placed.png)

The design is **not signed off**. The RTL and its testbench are complete and
the block has been placed at full size; clock tree, routing, GDS and the full
sign-off run are not done yet, and the RTL is not frozen.

## Targets and results

Layout figures come from the placed database of run 07
(`runs/07_refresh_fix.rst`, RTL of commit `af6eb6c`, unchanged since), and
bench figures from `signoff run --only lock,design,bench,mutants` on commit
`55701c6` in a clean clone, as CI runs it. Timing is at SS, 0.63 V, 100 C with 5% OCV and 30 ps of setup
uncertainty, with ideal clocks, because the flow ends at detailed placement.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup | 800 MHz (1.25 ns) | WNS +4.80 ps, TNS 0 (placed, ideal clocks) | run 07 |
| APB clock | 100 MHz, asynchronous | met (10 ns, crossings bounded) | run 07, early sign-off |
| Shift mode | 100 MHz | setup +5,419.75 ps, hold +5.61 ps | run 07 |
| Hold at SS and FF | met | not met yet: -6.18 ps at SS on input ports, repaired with the clock tree, which is not in the flow yet | run 07 |
| Throughput, eight-atom runs | at least 500 atoms per 1,000 cycles | 500 | `test=workload` |
| Throttle latency | at most 5 cycles | 4 (bound 0), 2 for bounds of 2 or more | `test=throttle`, `test=deadline` |
| SLVT instances | 0 at every stage | 0 in the netlist and in every database | run 07, `make slvt` |
| Utilization at start | 52% | 52.0% (57.6% after placement) | run 07 |
| Static IR drop | 2.5% per rail | not measured (no routed database) | |
| Placed cells | about 50,000 (estimate) | 66,353 at `TRACKER_DEPTH` 48, the smallest allowed depth | run 07 |

Other rates, printed as their own figures: 466 atoms per 1,000 cycles in a
window with an all-bank refresh, 385 for mixed reads and writes, and 93 for
single-atom requests (ceiling 250, a known limitation of the in-order run
queue; see the design review, DR-19).

## Status

Done and checked on every landing (CI; a clean-clone run of commit `55701c6`
ended `9 passed, 0 failed` in about 16 minutes):

- `signoff run --only lock,design,bench,mutants`: all twelve bench runs pass,
  with `FIGURE atoms_per_kcycle 500` and `FIGURE throttle_cycles 4`; the
  mutant draw catches 28 of 30 and 15 of 20 in control logic (bars 26 and 14).
- The reference model's self-test, and the vector files and the LPDDR5-6400
  setting equal to their generators' output.
- The flow through global placement, `signoff run --early` on the placed
  database (lock, placement, sdc, constrained, exceptions), the SLVT count at
  every stage, and the floorplan check (utilization, macro places and
  orientation, halos, pin sides, routing layers).

Open:

- Clock tree, routing, GDS and the full sign-off run. The stages `make scan`,
  `make cts` and `make global-route` exist as first attempts outside CI and
  outside `make signoff` (run 08: setup +1.47 ps and hold +4.74 ps after the
  tree, on an earlier RTL). `signoff/pending` lists the checks that need them.
- Hold at SS and FF, gate-level simulation, coverage, equivalence, power and
  static IR drop are not measured yet.
- Mutant survivors without a killing test: 24 (no input reaches it since the
  tRFCab fix), 98 and 103 (only lengthen a wait that no document bounds), 108
  (which waiting port gets the next free entry is not specified), 95 and 107
  (bank timers of banks 13 and 15; not understood yet), and 22, whose new
  test has not been through a full mutant run.
- Known limitations in the design review: single-atom traffic reaches 93
  atoms per 1,000 cycles against a ceiling of 250 (DR-19), and a stray
  completion that names an address-error request can free its slot twice
  (DR-18).
- The placed cell count (66,353) is above the estimate of about 50,000 even
  at the smallest allowed tracker depth.
- RTL freeze has not been declared, so the outline in the specification is
  the 48-entry run's and may still move.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file, top `daly_dmc` |
| `tb/` | Self-checking top-level testbench, LPDDR5 timing monitor, macro simulation models |
| `model/` | Transaction-level reference model and the vector generator |
| `murphi/` | Murphi models of the bank command protocol and the command generator pipeline |
| `tests/cases/` | Vectors and register settings written by this project (each names its generator) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis configuration and the project's own OpenROAD stages |
| `scripts/` | Restricted-kit builder, SLVT counter, floorplan check, LPDDR5 pattern generator |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `doc/` | Specification, command generator, interface, integration notes, design review |
| `runs/` | Run table, run records and the layout picture |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
together with OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator,
KLayout, Python 3 and the ASAP7 platform of ORFS. `make model` also needs
`rumur` (Debian package), which it installs when missing.

## Test command

    bash .ci/run

This runs `signoff run signoff/daly_dmc.toml --only lock,design,bench,mutants`, the
model self-test and the generated-file checks, the flow through global
placement, `signoff run --early` on the placed database, the SLVT count and the
floorplan check, and ends with a line `N passed, M failed`.

## Building

    make synth          # restricted kit and synthesis (ORFS 1_synth)
    make place          # floorplan, power grid, placement with scan flops
    make picture        # runs/placed.png
    make model          # Murphi models (outside CI)
    make scan cts       # scan stitching and clock tree (first attempts, outside CI)
