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

Release 1.0.1 of the block is **signed off**. `make signoff SIGNOFF_ARGS=--release` in a
clean checkout of the release commit 239bc20, with an empty build folder and an empty
home folder, rebuilt everything from the RTL to the GDS and the hand-off views and gave
**SIGNOFF PASS** under the release bars (30 checks passed, `rebuilt` among them;
frozen, antenna, levels and faults not applicable), and all seven own checks passed
(run so-7, runs/signoff.rst). Its layout DEF, scan netlist and parasitics are byte for
byte those of release 1.0 (run so-5, commit 0cf547a), and its GDS differs from 1.0's
only in the dates of the library and cell headers, which the merge now leaves at zero.
The release notes are in doc/release.rst.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, func | 941 ps with OCV | +79.8 ps | so-7 |
| Hold, every mode and corner | positive | +7.9 ps (FF) | so-7 |
| Setup, shift mode, SS | 10 ns | +456.1 ps | so-7 |
| Clock skew / port registers from the mean | sign-off's bars | 22 ps / 13 ps | so-7 |
| Codeword at Z = 32, ten iterations | at most 6,500 cycles | 4,557 cycles | so-7, bench workload |
| Correction after a burst's last element | at most 400 cycles | 48 cycles | so-7, bench workload |
| Pass-through latency | exactly 2 cycles | 2 cycles on every beat | so-7, bench workload |
| Outline | 1.3:1, 46% starting utilization, die at most 33,473 um2 | 208.008 x 160.920 um die (33,472.6 um2), 203.688 x 156.600 um core, 46.1% | so-7 |
| Signal layers, supply layers | M1 to M7, M8 and M9 | M2 to M7, M9 pins | so-7 |
| Static IR drop | at most 2% per rail | 0.85% VDD, 0.78% VSS (estimate) | so-7 |
| SLVT share | at most 32% of cells | 4.3% | check-cells in so-7 |
| Router violations | none | 0 | so-7 |
| DRC, LVS | kit deck, no new class | pass | so-7, and the DRC seed runs on the 1.0 GDS |
| Placed cells | about 50,000 | 58,463 with clock and hold buffers, taps and fill excluded | so-7 |
| Power, workload | | 70.1 mW (estimate) | so-7 |
| Coverage, mutants | sign-off's bars | 100% lines, 99.8% branches; 27 of 30 and 17 of 20 mutants | so-7 |

Changed from 1.0, none of it in the RTL's logic or the layout:
- The hand-off constraint files give every port the clock arrival that the block's
  own constraints give it, so a top that times the block with them sees the port
  slack the block was signed off with, within 1 ps; 1.0's files counted from the
  mean arrival and gave up to 19.8 ps more. `make views-check` compares the two.
- The views hold no build folder, date or writer version, so two builds of one
  layout give the same files. The abstract, the timing models and the constraint
  files are committed in views/ and held to the build by sign-off's `rebuilt` check.
- The integration reference states which margins the timing models already carry
  and which the top adds (doc/integration.rst, Margins in the timing models).
- One Python interpreter builds everything (Python, below).
- Two assertions hold the schedule unit's reads that synthesis flags past an
  array's end; the netlist is unchanged (doc/verification.rst).
- The interface specification gives the readies after a start as the RTL does,
  one cycle later with a restore, with the exact count, and the testbench checks it.

Open, each written down where it is measured:
- Timing through the three SRAM macro types, power and IR drop rest on their
  typical-only views, and one set of RC rules serves both corners.
- Sign-off's DRC reads 72 of the die's 357 windows a run; the windows read by the
  runs together, and those never read, are counted in runs/signoff.rst.
- Six mutants survive, each explained in doc/verification.rst, and one branch (the
  positive saturation of the frequency correction) is never taken.
- The schedule unit's two reads past an array's end stay in the RTL, held by
  assertions; a clamp or a power-of-two size is left to the next RTL revision.
- Placed cells are about 58,500 against a plan of about 50,000, with `LANES` = 32.
- The top's supply grid, the GDS in a top and timers other than the router's on the
  hand-off files were not tried (runs/views.rst).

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
| `make layout` | clock tree, scan chains in leaf order, repair at both corners, routing, fill, ECO stage, GDS |
| `make views` | hand-off views in build/pdec/views: GDS, LEF, Liberty of both modes at SS and FF, scan netlist, SPEF, one SDC for each mode and corner |
| `make views-update` | copies the views that the top reads as text (LEF, Liberty, SDC) into views/, where they are committed |
| `make views-check` | reads the views alone, as the modem top would (runs/views.rst) |
| `make python-check` | stops if `$(PYTHON)` lacks a module that a step needs |
| `make signoff` | the layout and views, the whole sign-off run and every own check |
| `make equiv` | equivalence of a netlist with the RTL |
| `make early` | early sign-off on the placed layout |
| `make check-floorplan`, `check-clock`, `check-cells`, `scan-flush` | the project's own layout, clock, cell and scan checks |
| `make cases` | regenerates the bench vectors from tests/cases/*.toml with the model |

`build/` holds every output and is never committed. Make it a link to a folder
outside the checkout if the disk is small. views/ holds the committed copy of the
text views of the current release, which sign-off compares with the ones it
builds.

### Python

Every step runs with the one interpreter passed as `PYTHON` (default `python3`).
It must import `py3gpp` 0.6.0 and `pytest` (the model, its tests and the bench
vectors), `numpy` (the model and the layout pictures) and `klayout.db` (the GDS
merge and the DRC window count); the other scripts need only the standard
library of Python 3.11 or later. `.ci/run` makes such an interpreter from a
`python3` that has the klayout module:

    python3 -m venv --system-site-packages build/venv
    build/venv/bin/pip install py3gpp==0.6.0 pytest==8.3.4
    make signoff PYTHON=$PWD/build/venv/bin/python

An environment made without `--system-site-packages` lacks the klayout module and
stops at the GDS merge; `make python-check`, the first step of `make ci` and
`make signoff`, names the missing module before anything is built.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the
tools named in tools/README.rst for synthesis, layout, simulation and equivalence,
with their versions and the step each one runs. Verilator, OpenROAD (for pictures),
KLayout (for the GDS merge) and Python 3 as described under Python above are needed
too. The ASAP7 platform is read from `$FLOW_HOME`.

## Documents

| Document | Contents |
|---|---|
| doc/spec.rst | the specification: function, formats, schedule, resync, clocks and modes |
| doc/interface.rst | ports, handshakes, registers, ring frame, resets and ordering rules |
| doc/floorplan.rst | floorplan, pins, grid and the placement flow |
| doc/integration.rst | what the modem top needs: views, pins, clocks, resets, scan, supply |
| doc/verification.rst | model, bench runs, assertions, coverage, mutants and own checks |
| doc/design_review.rst | the plan review's findings and what covers each |
| doc/release.rst | the release notes of 1.0.1 and 1.0 |
| runs/ | synthesis, placement and back-end runs, the freeze, and the run table |
| model/README.rst | the reference model |
