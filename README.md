# Eudialyte-PDEC

Eudialyte-PDEC is the NR paging fast-resync and short-LDPC decoder of a low-power 5G
handset modem. After a paging early indication it restores its frequency and timing
loops from stored context, tracks them on TRS bursts and sends corrections to the RF
front end. It decodes short paging codewords of LDPC base graph 2 with lifting sizes up
to 32 on 32 offset min-sum lanes, with early exit on parity and CRC-16. The main
demapper's 256-bit LLR bus passes through it in two cycles. It is one flat macro on
ASAP7 at 1.0625 GHz (941 ps) with eight SRAM macros and a register ring on its own clock.

![layout](doc/layout_routed.png)

## Status

The block is **signed off**. `make signoff` in a clean checkout of commit 5546103
rebuilt everything from the RTL to the GDS and gave **SIGNOFF PASS** (28 checks passed,
frozen, antenna, rebuilt, levels, faults and record not applicable, the run having
renewed the record), and every own check passed (run so-3, runs/signoff.rst). Timing through the three SRAM macros, power and
IR drop rest on the macros' typical-only views and are estimates, and DRC ran on a
sample of 72 of the die's 357 windows, as the run's notes say.

The RTL was frozen at commit 03719ac with `LANES` = 32 and a die of 208.008 x 160.920
um, and reopened for review findings DR-14 to DR-16 (a timing loop that removes a
steady offset, and readies that wait for the configuration after a core reset) with
the outline kept (runs/freeze.rst). The figures below come from sign-off run so-3.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, func | 941 ps with OCV | +74.6 ps | so-3 |
| Hold, every mode and corner | positive | +9.6 ps (FF) | so-3 |
| Setup, shift mode, SS | 10 ns | +433.1 ps | so-3 |
| Clock skew / port registers from the mean | sign-off's bars | 25 ps / 15 ps | so-3 |
| Codeword at Z = 32, ten iterations | at most 6,500 cycles | 4,557 cycles | so-3, bench workload |
| Correction after a burst's last element | at most 400 cycles | 48 cycles | so-3, bench workload |
| Pass-through latency | exactly 2 cycles | 2 cycles on every beat | so-3, bench workload |
| Outline | 1.3:1, 46% starting utilization | 203.688 x 156.600 um core, 46.1% | check-floorplan in so-3 |
| Signal layers, supply layers | M1 to M7, M8 and M9 | M2 to M7, M9 pins | so-3 |
| Static IR drop | at most 2% per rail | 0.85% (estimate) | so-3 |
| SLVT share | at most 32% of cells | 6.1% | check-cells in so-3 |
| Router violations | none | 0 | so-3 |
| DRC, LVS | kit deck, no new class | pass (DRC on 72 of 357 windows) | so-3 |
| Placed cells | about 50,000 | 59,881 with clock and hold buffers, taps and fill excluded | so-3 |
| Power, workload | | 70.1 mW (estimate) | so-3 |

Runs are recorded in runs/ (runs/runs.csv is the table). The design is one flat level,
so there is no hierarchy to time flat.

## Use

The test command, which CI runs, is

    make ci

It checks the generated schedule table, runs the model's tests, runs sign-off's lock,
design, bench, coverage and mutant checks, takes the design through synthesis,
floorplan, grid, scan insertion and placement, proves the placed netlist equal to the
RTL, runs the early sign-off check on the placed layout, holds it to the floorplan and
scan targets and runs the four-state reset check. `.ci/run` installs the Python
packages first. It takes about 16 minutes on 8 threads.

| Target | What it does |
|---|---|
| `make bench` | the testbench, every run, in Verilator |
| `make bench-four-state` | the same runs in the four-state simulator |
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, grid, scan swap, global placement, stitching, detailed placement |
| `make layout` | clock tree, repair at both corners, routing, fill, GDS, ECO stage |
| `make views` | hand-off views in build/pdec/views: GDS, LEF, Liberty at SS and FF, scan netlist, SPEF, SDC |
| `make signoff` | the layout and views, the whole sign-off run and every own check |
| `make equiv` | equivalence of a netlist with the RTL |
| `make early` | early sign-off on the placed layout |
| `make check-floorplan`, `check-clock`, `check-cells`, `scan-flush` | the project's own layout, clock, cell and scan checks |
| `make cases` | regenerates the bench vectors from tests/cases/*.toml with the model |

`build/` holds every output and is never committed. Make it a link to a folder
outside the checkout if the disk is small.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the
tools named in tools/README.rst for synthesis, layout, simulation and equivalence,
with their versions and the step each one runs. Verilator, OpenROAD (for pictures),
KLayout (for the GDS merge) and Python 3 with `py3gpp` 0.6.0 are needed too. The ASAP7
platform is read from `$FLOW_HOME`.

## Documents

| Document | Contents |
|---|---|
| doc/spec.rst | the specification: function, formats, schedule, resync, clocks and modes |
| doc/interface.rst | ports, handshakes, registers, ring frame, resets and ordering rules |
| doc/floorplan.rst | floorplan, pins, grid and the placement flow |
| doc/integration.rst | what the modem top needs: views, pins, clocks, resets, scan, supply |
| doc/verification.rst | model, bench runs, assertions, coverage, mutants and own checks |
| doc/design_review.rst | the plan review's findings and what covers each |
| runs/ | synthesis, placement and back-end runs, the freeze, and the run table |
| model/README.rst | the reference model |
