# Eudialyte-PDEC

Eudialyte-PDEC is the NR paging fast-resync and short-LDPC decoder of a low-power 5G
handset modem. After a paging early indication it restores its frequency and timing
loops from stored context, tracks them on TRS bursts and sends corrections to the RF
front end. It decodes short paging codewords of LDPC base graph 2 with lifting sizes up
to 32 on 32 offset min-sum lanes, with early exit on the syndrome and CRC-16. The main
demapper's 256-bit LLR bus passes through it in two cycles. It is one flat macro on
ASAP7 with eight SRAM macros and a register ring on its own clock, in two speed
grades from one RTL and one flow: `clk` at 941 ps (1.0625 GHz), as released since
1.1, and at 800 ps (1.25 GHz), new in release 2.0. Both grades have the same
outline, pins and abstract, so the top takes either as a drop-in.

The 1.25 GHz grade's routed layout (be-24, the layout that so-22 and so-23 judged;
spare groups framed):

![layout of the 1.25 GHz grade](doc/layout_fast.png)

## Status

Release 2.2 is the current release of both grades, with the outline, pins and
abstract of release 2.0.

- A start with `seq_restore` at 1 that drops a loading codeword also drops the
  beat that the source holds at the port in the gap after a beat below Z = 16:
  `llr_ready` is high in the cycle after the start whatever the gap.

- The decoder accepts a codeword after any iteration, the last allowed one
  included, when the syndrome of the hard decisions that the iteration ends with
  and the CRC of the block are zero. It forms the syndrome in a check pass of 197
  reads after each iteration, so an iteration takes 632 cycles and a
  ten-iteration codeword at Z = 32 6,437.
- `seq_ready` waits only for the loop updates of finished symbols, never for a
  TRS burst to end. A start with `seq_restore` at 1 abandons a burst and drops a
  codeword that earlier beats left open, and its restore waits for a loop update
  in flight. A start without restore drops nothing.
- The testbench's reset phase sweep aims at the ring phases that `clk` edges
  reach, so every run passes at both periods.

The release notes (doc/release.rst) say what each release changed.

**Both grades are signed off.** `make signoff SIGNOFF_ARGS=--release` in a clean
clone of the release commit 5398229, with an empty build folder and an empty home
folder, built both grades from the RTL and gave SIGNOFF PASS for each under the
release bars, with every own check passed (run so-23). The record run so-22 renewed
runs/signoff.csv. The 1.25 GHz grade's bench, gate-level, coverage and mutant
checks run at 800 ps with every run passing.

Targets, with the runs that made each figure (so-22, release 2.2's record run;
both grades' figures equal in so-23):

| Target | Specification | 1.0625 GHz grade (so-22) | 1.25 GHz grade (so-22) |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, func | the grade's period with OCV, non-negative | +97.9 ps at 941 ps | +13.2 ps at 800 ps |
| Setup, shift mode, SS | 10 ns | +373.1 ps | +328.2 ps |
| Hold, every mode and corner | non-negative | +5.4 ps (FF) | +7.2 ps (FF) |
| Clock skew / port registers from the mean | sign-off's bars | 39.3 ps / 23.4 ps | 26.1 ps / 15.0 ps |
| Port paths, every interface | budgets of the interface, absolute | met, worst +115.0 ps (`dec_ready`) | met, worst +12.3 ps (`trs_first`) |
| Codeword at Z = 32, ten iterations, from the first LLR beat to the last word taken with `dec_ready` high | at most 6,500 cycles | 6,437 cycles (6.06 us) | 6,437 cycles (5.15 us) |
| Correction after a burst's last element | at most 400 cycles | 48 cycles | 48 cycles |
| Pass-through latency | exactly 2 cycles | 2 cycles | 2 cycles |
| Outline, pins | die at most 33,473 um2 | 208.008 x 160.920 um | the same, LEF byte for byte |
| Signal layers, supply layers | M1 to M7, M8 and M9 | M2 to M7, M9 pins | the same |
| Static IR drop | at most 2% per rail | 0.49% (estimate) | 0.54% (estimate) |
| SLVT share | at most 32% of cells | 6.2% | 7.9% |
| Router violations, DRC, LVS | none, kit deck | 0, pass | 0, pass |
| DRC windows read | at least 250 of 357 | 258 (eleven draws, all clean) | 253 (ten draws, all clean; maps in runs/release22.rst) |
| Placed cells, spares included | at most 58,463 | 54,931, all 713 spares free | 57,475, all 713 spares free |
| Cell area | recorded | 8,617.5 um2 | 8,821.2 um2 |
| Hold cells | at most 1.2's 2,014 | 972 | 1,405 |
| Power, workload | 48.5 mW (1.0625 GHz), 57.0 mW (1.25 GHz) | 46.4 mW (estimate) | 51.3 mW (estimate) |
| Power, idle | recorded | 22.3 mW (estimate) | 22.9 mW (estimate) |
| Coverage, mutants | sign-off's bars | 100% lines, 99.8% branches; 28 of 30, 18 of 20 | the same |
| Bench, twelve runs | all pass | 12 of 12 | 12 of 12 |

Open, each written down where it is measured:
- A codeword whose beats stop with no restoring start after it stays framed by
  count, so the next beats complete it and only a core reset or a restoring start
  realigns the framing: the LLR port marks no first beat (design review, DR-30).
- A beat that the source holds at the port across a core reset is taken after the
  reset as the first beat of a codeword. The interface gives the source no rule
  at a core reset, and the block does not drop such a beat (runs/release22.rst).
- The held beat test (`start_held_beat`) sees `LEN_ERR` set by the drop alone only
  at its first drop, since the flag is sticky until a core reset; after that a
  misframed codeword shows in its words and `dec_pass`. It does not hold a held
  beat that is the dropped codeword's last, which the model's cases cannot give.
- The restore that waits for a loop update in flight is met by the bench at 941 ps
  only: at 800 ps no snapshot lands before the update of a first symbol
  (doc/verification.rst, Not covered).
- The runs at 800 ps cover the crossing cases only at the phases that the 12.5
  clock ratio reaches (20 of its 25 in the reset phase sweep); no run holds the 8-
  and 9-cycle `FAIL_SEEN` cases before a core reset over all phases at 800 ps
  (DR-21).
- The synchronizers' settling floor of half the period is a bound of the plan: the
  kit gives no metastability constant, so no failure rate is stated.
- Timing through the three SRAM macro types, power and IR drop rest on their
  typical-only views, and one set of RC rules serves both corners.
- Sign-off's DRC reads 72 of the die's 357 windows a run. Further draws on release
  2.2's GDS read 258 (1.0625 GHz) and 253 (1.25 GHz) of them, all clean; 99 and
  104 were never read (runs/release22.rst).
- Sign-off's mutant check counts four survivors of its draw in each grade (28 of 30,
  18 of 20), because it runs the testbench alone and they change no port. Each
  fails the held state check (doc/verification.rst, Surviving mutants). One branch
  (the positive saturation of the frequency correction) is never taken.
- The twelve bench runs take about 42 s together at 941 ps on one thread each,
  above the 40 s that sign-off asks for; `start_held_beat` added about 1.5 s.
- Hold cells pad paths that meet the margin without them (runs/hold.rst, measured
  on release 2.0's layouts and not repeated on 2.1's or 2.2's).
- The spare registers lose the dont-touch mark while the stitch, the clock tree and
  hold repair reach their pins; the checks catch any change to them.
- Placed cells are about 54,900 and 57,500 against a plan of about 50,000, with
  `LANES` = 32.
- The top's supply grid, the GDS in a top and timers other than the router's on the
  hand-off files were not tried (runs/views.rst).

Runs are recorded in runs/ (runs/runs.csv is the table; runs/grade.rst holds the 1.25
GHz grade's runs of release 2.0, runs/release21.rst and runs/release22.rst those
of releases 2.1 and 2.2). The design is one flat level, so there is no hierarchy to
time flat.

## Use

The test command, which CI runs, is

    make ci

It checks the generated schedule table and the grades' design descriptions, runs the
model's tests, runs sign-off's lock, design, bench, coverage and mutant checks on the
1.25 GHz grade (the twelve testbench runs at 800 ps), runs the macro clock and held
state checks on the same grade, runs the reset phase sweep at 799 and 801 ps, takes the
1.25 GHz grade through synthesis, floorplan, grid, scan insertion and placement,
proves the placed netlist equal to the RTL, runs the early sign-off check on the
placed layout, holds it to the floorplan and scan targets and runs the four-state
reset check. CI places the 1.25 GHz grade only; the 1.0625 GHz grade is placed by
`make signoff`. `.ci/run` installs the Python packages first. It took 8 minutes on 8
threads in run ci-16 and 22 minutes in ci-17, on a day when the machine ran every
step about twice as slowly (runs/release22.rst).

Every target takes `GRADE=base` (the default: `clk` at 941 ps, build/pdec, views/)
or `GRADE=fast` (`clk` at 800 ps, build/pdec_fast, views/fast/). The period stands
in constraints/grade_GRADE.sdc alone; the rest that differs is in flow/grade_GRADE.mk.

| Target | What it does |
|---|---|
| `make bench` | the testbench, every run, in Verilator, at the grade's period |
| `make bench-four-state` | the same runs in the four-state simulator |
| `make bench-phase-walk` | the reset phase sweep with `clk` 1 ps either side of the grade's period |
| `make synth` | synthesis at the slow corner and the grade's period |
| `make place` | floorplan, grid, scan swap, global placement, stitching, detailed placement |
| `make layout` | clock tree, scan chains in leaf order, repair at both corners, routing, fill, ECO stage, GDS |
| `make views` | hand-off views in the build folder's views/: GDS, LEF, Liberty of both modes at SS and FF, scan netlist, SPEF, one SDC for each mode and corner |
| `make views-update` | copies the views that the top reads as text (LEF, Liberty, SDC) into views/ or views/fast/, where they are committed |
| `make views-check` | reads the grade's views alone, as the modem top would (runs/views.rst) |
| `make python-check` | stops if `$(PYTHON)` lacks a module that a step needs |
| `make signoff` | both grades from the RTL: layouts and views side by side, each whole sign-off run beside the other grade's own checks, then the checks that read the sign-off runs |
| `make signoff-grade` | the same for the one grade of `GRADE` |
| `make grade-designs`, `design-check` | write design_fast.json from design.json and the grade's period file, and hold the committed one to it |
| `make grade-trial` | a routed layout of another grade (`TRIAL_LAYOUT`, `TRIAL_PARASITICS`) timed under this grade's constraints, failing endpoints by unit and cause (runs/grade.rst) |
| `make equiv`, `equiv-layout` | equivalence of a netlist with the RTL, and of the layout's netlist, with no register paired |
| `make early` | early sign-off on the placed layout |
| `make check-floorplan`, `check-clock`, `check-cells`, `spares-left`, `scan-flush` | the project's own layout, clock, cell, spare and scan checks |
| `make sync-settling` | the settling time of every synchronizer stage, at least half the period |
| `make port-paths` | the worst port path of each interface, setup at SS and hold at FF, non-negative |
| `make pins-faults` | the floorplan's pin check on a pin list without `clk` and one with `rst_n` off its track |
| `make macro-clocks` | edges on every macro clock pin against its accesses in the workload run, and the held state check |
| `make power-idle`, `power-check` | the idle block's power at the grade's period, and the same analysis with sign-off's workload activity (runs/power.rst) |
| `make hold-classes` | the hold buffers of a layout by cause (runs/hold.rst) |
| `make metal-eco` | a metal-only change from a list of edits (`ECO_CHANGES`, default eco/changes.txt, which holds none) on the routed layout, into build/eco or build/eco_fast (runs/eco.rst) |
| `make eco-ready` | the metal-only ECO stage with the empty change list, which must leave every mask as it is |
| `make base-layers`, `metal-eco-cells` | an ECO's layout against its base's cells and base layers, with the masks it changed, and against the plan of spares |
| `make held-state` | registers and gated clock pins that no port shows, over the twelve runs (doc/verification.rst) |
| `make routed-picture` | the routed layout's picture, doc/layout_routed.png or doc/layout_fast.png |
| `make cases` | regenerates the bench vectors from tests/cases/*.toml with the model |

`build/` holds every output and is never committed. Make it a link to a folder
outside the checkout if the disk is small. views/ and views/fast/ hold the committed
copies of the text views, which sign-off compares with the ones it builds.

### Releases

Each release builds from its release commit with that commit's README:

| Release | Commit | Grades |
|---|---|---|
| 2.2 | 5398229 | 1.0625 GHz (`make`) and 1.25 GHz (`make GRADE=fast`) |
| 2.1 | bda1633 | 1.0625 GHz (`make`) and 1.25 GHz (`make GRADE=fast`) |
| 2.0 | 5f641a6 | 1.0625 GHz (`make`) and 1.25 GHz (`make GRADE=fast`) |
| 1.4 | df5f465 | 1.0625 GHz |
| 1.3 | af00c5d | 1.0625 GHz |
| 1.2 | c4a8998 | 1.0625 GHz |
| 1.1 | 5b69a51 | 1.0625 GHz |

For example `git worktree add ../pdec-1.4 df5f465`, then `make signoff` in that
folder with its own empty build/. Sign-off's lock check compares a checkout with
today's locked files, which gained the 1.25 GHz grade's limits after 1.4, so at
the older commits it is expected to fail; it was not run there for 2.0 or 2.1.
Release 2.0's 1.0625 GHz grade builds release 1.4's layout byte for byte, so 1.4
is also built by `make` at 5f641a6.

Release 1.3 was a metal-only ECO on 1.2's layout. Its change list, scripts and
patches (eco/fail_seen/) and its configuration (signoff/pdec_eco.toml) run at
af00c5d and are not on main, since every layout from 1.4 on carries the change in
its RTL (runs/eco.rst). Release 2.2 was laid out anew and needs no ECO: the ECO
stage on main runs with an empty change list (`make eco-ready`).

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
| doc/release.rst | the release notes of 2.2, 2.1, 2.0, 1.4, 1.3, 1.2, 1.1, 1.0.1 and 1.0 |
| runs/ | synthesis, placement and back-end runs, the freeze, the metal-only ECO, the 1.25 GHz grade (runs/grade.rst), releases 2.1 and 2.2 (runs/release21.rst, runs/release22.rst), and the run table |
| model/README.rst | the reference model |
