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

Release 1.4 has the function of release 1.3 from sources that hold it: bit 6 of
`STAT_DEC` is `FAIL_SEEN`, a sticky flag that a codeword leaving with `dec_pass` low
sets and only a core reset clears (doc/interface.rst, `FAIL_SEEN`), now in the RTL,
the model and the testbench. The layout is built afresh from the RTL in 1.3's outline
with 1.3's pins, so the abstract is 1.3's byte for byte, and every one of the 713
spare cells is free again. It is a full mask set.

Release 1.4 is **signed off**. `signoff run signoff/pdec.toml --record` gave
**SIGNOFF PASS** with 29 checks passed, the 17 goals of 1.4 among them (run so-15),
and `make signoff SIGNOFF_ARGS=--release` in a clean clone of the release commit
df5f465, with an empty build folder and an empty home folder, built it from the RTL and
gave SIGNOFF PASS under the release bars with every own check passed (run
so-16). The release notes are in doc/release.rst.

| Target | Specification | 1.3 (so-13) | 1.4 (so-15) |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, func | 941 ps with OCV; 1.4 at least +65 ps | +74.9 ps | +99.7 ps |
| Hold, every mode and corner | positive | +2.5 ps (shift, FF) | +7.8 ps (FF) |
| Setup, shift mode, SS | 10 ns | +405.2 ps | +483.6 ps |
| Clock skew / port registers from the mean | sign-off's bars | 41 ps / 21 ps | 34 ps / 19 ps |
| Codeword at Z = 32, ten iterations | at most 6,500 cycles | 4,557 cycles | 4,557 cycles |
| Correction after a burst's last element | at most 400 cycles | 48 cycles | 48 cycles |
| Pass-through latency | exactly 2 cycles | 2 cycles | 2 cycles |
| Outline, pins | die at most 33,473 um2 | 208.008 x 160.920 um | the same, LEF byte for byte 1.3's |
| Signal layers, supply layers | M1 to M7, M8 and M9 | M2 to M7, M9 pins | the same |
| Static IR drop | at most 2% per rail | 0.47% (estimate) | 0.47% (estimate) |
| SLVT share | at most 32% of cells | 5.0% | 5.2% |
| Router violations, DRC, LVS | none, kit deck | 0, pass | 0, pass |
| Placed cells, spares included | at most 58,463 | 57,521, 707 spares left | 57,514, all 713 spares free |
| Hold cells | at most 1.2's 2,014 | 2,014 (1.2's) | 1,870 |
| Power, workload | at most 48.5 mW | 47.6 mW (estimate) | 47.3 mW (estimate) |
| Power, idle | recorded | 22.1 mW (estimate) | 22.2 mW (pw-11, estimate) |
| Coverage, mutants | sign-off's bars | 100% lines, 99.8% branches; 28 of 30, 17 of 20 | 100% lines, 99.8% branches; 28 of 30, 18 of 20 |

Changed from 1.3:
- `FAIL_SEEN` in the RTL (`u_seq.fail_seen`), the model, the case generator, the
  testbench and the four-state reset bench. The five scenarios of 1.3 run inside five
  of the twelve base runs, bit 6 is compared with the model in all twelve, and three
  new scenarios cover a failing codeword 8 to 16 cycles before a core reset and a core
  reset and a ring reset each with a burst in flight at lifting sizes other than 32
  on settings other than the defaults. Hand mutants of the new lines
  (`make mutants-fail-seen`) are in the base.
- Layout: the floorplan keeps every pin at the place of the released abstract, repair
  on the global routes works to a 70 ps setup margin, and hold repair may take the
  kit's delay cells (runs/backend.rst gives each cause). The layout netlist is proved
  equal to the RTL with no register paired (`make equiv-layout`).
- `make signoff` signs off the one layout and runs every own check, the spares left,
  power, idle power and `make eco-ready` among them. `make eco-ready` runs the
  metal-only ECO stage with the empty change list eco/changes.txt and fails if a mask
  changes.
- eco/fail_seen/, signoff/pdec_eco.toml and views/1.3 left main; release 1.3 builds
  from af00c5d, 1.2 from c4a8998 and 1.1 from 5b69a51 (doc/release.rst).

Open, each written down where it is measured:
- Timing through the three SRAM macro types, power and IR drop rest on their
  typical-only views, and one set of RC rules serves both corners.
- Sign-off's DRC reads 72 of the die's 357 windows a run. Ten further draws on the
  1.4 GDS read 257 of them with the default draw, all clean; 100 were never read,
  42 of them mostly over a macro and 37 on the die's edge (runs/signoff.rst).
- Sign-off's mutant check counts four survivors of its draw (28 of 30, 18 of 20),
  because it runs the testbench alone and they change no port. Each fails the held
  state check, which looks at registers and gated clock pins (doc/verification.rst,
  Surviving mutants). One branch (the positive saturation of the frequency
  correction) is never taken.
- 1,870 hold cells remain, most on input ports and scan links; 361 on register paths
  between gated branches and 396 on scan links meet the margin without them on the
  extracted layout (runs/hold.rst).
- The spare registers lose the dont-touch mark while the stitch, the clock tree and
  hold repair reach their pins; the checks catch any change to them.
- Placed cells are 57,514 against a plan of about 50,000, with `LANES` = 32.
- The top's supply grid, the GDS in a top and timers other than the router's on the
  hand-off files were not tried (runs/views.rst).

Runs are recorded in runs/ (runs/runs.csv is the table). The design is one flat level,
so there is no hierarchy to time flat.

## Use

The test command, which CI runs, is

    make ci

It checks the generated schedule table, runs the model's tests, runs sign-off's lock,
design, bench, coverage and mutant checks (the twelve testbench runs, `FAIL_SEEN`'s
cases among them) and the macro clock and held state checks, takes the design
through synthesis, floorplan, grid, scan insertion and placement, proves the placed
netlist equal to the RTL, runs the early sign-off check on the placed layout, holds it
to the floorplan and scan targets and runs the four-state reset check. `.ci/run` installs the Python
packages first. It takes about 18 minutes on 8 threads (run ci-11).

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
| `make equiv`, `equiv-layout` | equivalence of a netlist with the RTL, and of the layout's netlist, with no register paired |
| `make early` | early sign-off on the placed layout |
| `make check-floorplan`, `check-clock`, `check-cells`, `spares-left`, `scan-flush` | the project's own layout, clock, cell, spare and scan checks |
| `make pins-faults` | the floorplan's pin check on a pin list without `clk` and one with `rst_n` off its track |
| `make macro-clocks` | edges on every macro clock pin against its accesses in the workload run |
| `make power-idle`, `power-check` | the idle block's power, and the same analysis with sign-off's workload activity (runs/power.rst) |
| `make hold-classes` | the hold buffers of a layout by cause (runs/hold.rst) |
| `make metal-eco` | a metal-only change from a list of edits (`ECO_CHANGES`, default eco/changes.txt, which holds none) on the routed layout, into build/eco (runs/eco.rst) |
| `make eco-ready` | the metal-only ECO stage with the empty change list, which must leave every mask as it is |
| `make base-layers`, `metal-eco-cells` | an ECO's layout against its base's cells and base layers, with the masks it changed, and against the plan of spares |
| `make held-state` | registers and gated clock pins that no port shows, over the twelve runs (doc/verification.rst) |
| `make cases` | regenerates the bench vectors from tests/cases/*.toml with the model |

`build/` holds every output and is never committed. Make it a link to a folder
outside the checkout if the disk is small. views/ holds the committed copy of the
text views, which sign-off compares with the ones it builds.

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
| doc/release.rst | the release notes of 1.4, 1.3, 1.2, 1.1, 1.0.1 and 1.0 |
| runs/ | synthesis, placement and back-end runs, the freeze, the metal-only ECO, and the run table |
| model/README.rst | the reference model |
