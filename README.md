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

Release 1.3 is a metal-only change of release 1.2: bit 6 of `STAT_DEC`, which
reads 0 in 1.2, is now `FAIL_SEEN`, a sticky flag that a codeword leaving with
`dec_pass` low sets and only a core reset clears (doc/interface.rst,
`FAIL_SEEN`). Six spare cells and 36 edits on 1.2's routed layout make it, with no
cell added, removed, moved, resized or swapped, and new masks for V1 to V6 and M2 to
M7 only. The abstract is 1.2's byte for byte. Release 1.2's RTL and layout flow
are unchanged and rebuild 1.2's layout byte for byte; the change is a set of patches
in eco/fail_seen/, applied by make to copies, with its own sign-off configuration
signoff/pdec_eco.toml. The layout picture below shows the changed nets in white.

![layout of release 1.3](doc/layout_eco.png)

Release 1.3 is **signed off**. `make signoff SIGNOFF_ARGS=--release` in a clean
clone of the release commit af00c5d, with an empty build folder and an empty home
folder, rebuilt 1.2 from the RTL to the GDS, made 1.3 from it and gave **SIGNOFF
PASS** under the release bars for both configurations (30 and 31 checks passed,
`lock`, `rebuilt` and `record` among them, `frozen` and the 17 goals of 1.3 too),
and every own check of both passed (run so-14). The records were renewed by so-12
(`signoff run signoff/pdec.toml --record`) and so-13 (`signoff run
signoff/pdec_eco.toml --record`), runs/signoff.rst. The release notes are in
doc/release.rst.

| Target | Specification | 1.2 (so-12) | 1.3 (so-13) |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, func | 941 ps with OCV; 1.3 within 5 ps of 1.2 | +74.9 ps | +74.9 ps |
| Hold, every mode and corner | positive | +2.5 ps (shift, FF) | +2.5 ps (shift, FF) |
| Setup, shift mode, SS | 10 ns | +405.2 ps | +405.2 ps |
| Slack through the changed nets, setup SS / hold FF | | | +99.1 / +37.9 ps |
| Clock skew / port registers from the mean | sign-off's bars | 41 ps / 21 ps | 41 ps / 21 ps |
| Codeword at Z = 32, ten iterations | at most 6,500 cycles | 4,557 cycles | 4,557 cycles |
| Correction after a burst's last element | at most 400 cycles | 48 cycles | 48 cycles |
| Pass-through latency | exactly 2 cycles | 2 cycles | 2 cycles |
| Outline, pins | die at most 33,473 um2 | 208.008 x 160.920 um | the same, LEF unchanged |
| Signal layers, supply layers | M1 to M7, M8 and M9 | M2 to M7, M9 pins | the same |
| Static IR drop | at most 2% per rail | 0.47% (estimate) | 0.47% (estimate) |
| SLVT share | at most 32% of cells | 5.0% | 5.0% (no cell changed) |
| Router violations, DRC, LVS | none, kit deck | 0, pass | 0, pass |
| Placed cells, spares included | at most 58,463 | 57,521, 713 of them spares | 57,521, 707 spares left |
| Power, workload | at most 48.5 mW | 47.6 mW (estimate) | 47.6 mW (estimate) |
| Power, idle | | 22.1 mW (pw-8, estimate) | 22.1 mW (estimate) |
| Coverage, mutants | sign-off's bars | 100% lines, 99.8% branches; 28 of 30, 17 of 20 | the same |

Changed from 1.2:
- `FAIL_SEEN` in the RTL, model and testbench patches of eco/fail_seen/, and in the
  interface specification with every case in which it meets a reset or a status
  capture. The testbench of 1.3 compares bit 6 with the model in all twelve runs and
  adds five scenarios to five of them, since sign-off takes at most twelve runs.
- The base testbench times starts around a ring reset, and the held state check
  (`make held-state`) holds registers and gated clock pins that no port shows, so
  each of the six mutants that survived since 1.0.1 now fails a test.
- `make signoff` signs off 1.2 and then 1.3: 1.3's layout comes from the metal-only
  ECO stage on 1.2's database as make has just rebuilt it, and `make eco-checks`
  runs every own check on it. `make base-layers` lists the masks a change needs.
- Hand-off views of 1.3 in views/1.3, beside 1.2's in views/.

Release 1.2, changed from 1.1:
- A spares stage after the supply grid places the spare groups, ties their inputs,
  hangs their registers on their domain's tree and lets the stitch take them into
  the scan chains. The floorplan and cell checks hold every spare to its plan.
- `make metal-eco` applies a list of edits to the released routed database, routes
  the touched nets again and writes the ECO's DEF, netlist, parasitics and GDS into
  a folder of its own. `make base-layers` compares such a layout with its base and
  fails on a moved or resized cell or a changed base-layer shape.
- eco/trial/ held the trial change: patches of the RTL, model and testbench, the
  list of edits, and signoff/pdec_trial.toml for its layout (in 1.3 they became
  eco/fail_seen/ and signoff/pdec_eco.toml).
- The hold buffer record gives the causes of the scan link and register path
  buffers (runs/hold.rst), and further DRC draws cover more of the release GDS
  (runs/signoff.rst).
- The layout pictures frame the spare groups in yellow.

Open, each written down where it is measured:
- Timing through the three SRAM macro types, power and IR drop rest on their
  typical-only views, and one set of RC rules serves both corners.
- Sign-off's DRC reads 72 of the die's 357 windows a run. Ten further draws on the
  1.2 GDS, until no previewed seed added five windows, read 250 of them, all
  clean; 107 were never read, half of them mostly over a macro. All 27 windows
  that 1.3's new shapes cross were read by six draws, all clean (runs/signoff.rst).
- Sign-off's mutant check still counts five survivors of its draw (28 of 30, 17 of
  20), because it runs the testbench alone and those five change no port. Each
  fails the held state check, which looks at registers and gated clock pins
  (doc/verification.rst, Surviving mutants). One branch (the positive saturation of
  the frequency correction) is never taken.
- 2,014 hold buffers remain, most behind input ports, where the input delay counts
  from one register's early clock and the capture uses another's late clock, and on
  scan links, half of which pad links that meet the margin without them
  (runs/hold.rst).
- The spare registers lose the dont-touch mark while the stitch, the clock tree and
  hold repair reach their pins; the checks catch any change to them. 1.3's
  equivalence needs the spare register paired by name with the RTL register
  (tools/README.rst), and the same job on 1.2's netlist ends as no answer (exit 2)
  rather than as a disproof.
- Release 1.3: the model's resets serve cases with no bursts, one lifting size and
  the default configuration; a codeword that leaves 8 to 16 cycles before a core
  reset is not covered; sign-off's `frozen` check can't hold M1, since it counts the
  new VIA12s inside cell pins as M1 wires, while the GDS shows the M1 mask
  unchanged.
- Placed cells are 57,521 against a plan of about 50,000, with `LANES` = 32.
- The top's supply grid, the GDS in a top and timers other than the router's on the
  hand-off files were not tried (runs/views.rst).

Runs are recorded in runs/ (runs/runs.csv is the table). The design is one flat level,
so there is no hierarchy to time flat.

## Use

The test command, which CI runs, is

    make ci

It checks the generated schedule table, runs the model's tests, runs sign-off's lock,
design, bench, coverage and mutant checks and the macro clock and held state checks,
applies release 1.3's patches and runs its twelve testbench runs, takes the design
through synthesis, floorplan, grid, scan insertion and placement, proves the placed
netlist equal to the RTL, runs the early sign-off check on the placed layout, holds it
to the floorplan and scan targets and runs the four-state reset check. `.ci/run` installs the Python
packages first. It takes about 19 minutes on 8 threads.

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
| `make signoff` | the layout and views, the whole sign-off run and every own check, for 1.2 and then for 1.3 |
| `make equiv` | equivalence of a netlist with the RTL |
| `make early` | early sign-off on the placed layout |
| `make check-floorplan`, `check-clock`, `check-cells`, `scan-flush` | the project's own layout, clock, cell and scan checks |
| `make macro-clocks` | edges on every macro clock pin against its accesses in the workload run |
| `make power-idle`, `power-check` | the idle block's power, and the same analysis with sign-off's workload activity (runs/power.rst) |
| `make hold-classes` | the hold buffers of a layout by cause (runs/hold.rst) |
| `make metal-eco` | a metal-only change from a list of edits (`ECO_CHANGES`, release 1.3's eco/fail_seen/changes.txt) on the routed layout, into build/eco (runs/eco.rst) |
| `make base-layers`, `metal-eco-cells` | an ECO's layout against its base's cells and base layers, with the masks it changed, and against the plan of spares |
| `make eco-bench-runs`, `eco-mutants`, `eco-equiv`, `eco-checks`, `eco-views`, `eco-signoff` | release 1.3: its testbench runs, hand mutants, equivalence, own checks, views and sign-off (eco/fail_seen/README.rst) |
| `make held-state` | registers and gated clock pins that no port shows, over the twelve runs (doc/verification.rst) |
| `make cases` | regenerates the bench vectors from tests/cases/*.toml with the model |

`build/` holds every output and is never committed. Make it a link to a folder
outside the checkout if the disk is small. views/ holds the committed copy of the
text views of release 1.2 and views/1.3 those of release 1.3, which each
release's sign-off compares with the ones it builds.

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
| doc/release.rst | the release notes of 1.3, 1.2, 1.1, 1.0.1 and 1.0 |
| runs/ | synthesis, placement and back-end runs, the freeze, the metal-only ECO, and the run table |
| eco/fail_seen/README.rst | release 1.3: FAIL_SEEN, its patches, scenarios and make targets |
| model/README.rst | the reference model |
