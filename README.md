# Eudialyte-PDEC

Eudialyte-PDEC is the NR paging fast-resync and short-LDPC decoder of a low-power 5G
handset modem. After a paging early indication it restores its frequency and timing
loops from stored context, tracks them on TRS bursts and sends corrections to the RF
front end. It decodes short paging codewords of LDPC base graph 2 with lifting sizes up
to 32 on 32 offset min-sum lanes, with early exit on parity and CRC-16. The main
demapper's 256-bit LLR bus passes through it in two cycles. It is one flat macro on
ASAP7 with eight SRAM macros and a register ring on its own clock, in two speed
grades from one RTL and one flow: `clk` at 941 ps (1.0625 GHz), as released since
1.1, and at 800 ps (1.25 GHz), new in release 2.0. Both grades have the same
outline, pins and abstract, so the top takes either as a drop-in.

The 1.25 GHz grade's routed layout (be-20, the layout that so-17 judged; spare groups
framed):

![layout of the 1.25 GHz grade](doc/layout_fast.png)

## Status

Release 2.0 adds the 1.25 GHz grade beside the 1.0625 GHz grade of release 1.4. The
RTL, the testbench and the vectors are 1.4's, unchanged. `make GRADE=fast` builds
the new grade (constraints/grade_fast.sdc sets its period, the one place that
does), and `make` or `make GRADE=base` builds release 1.4's layout byte for byte.

**The 1.0625 GHz grade is signed off** as released in 1.4: SIGNOFF PASS under the
release bars with all 30 checks and every own check passed (run so-19: `make signoff
SIGNOFF_ARGS=--release` in a clean clone of the release commit 5f641a6 with an empty
build folder and an empty home folder, which built both grades from the RTL). Its
netlist, DEF and GDS are release 1.4's byte for byte.

**The 1.25 GHz grade is not signed off.** Every physical, timing, power and
equivalence check of sign-off passes on its layout, but the locked testbench
cannot run its reset phase sweep at exactly 800 ps: 10,000 / 800 = 12.5, so
simulated `clk` edges stand at only 25 ring phases 0.4 ns apart, and the sweep
finds no `clk` edge within its 0.1 ns tolerance at 10 of its 20 phases (30 errors,
all "no clk edge within 0.10 ns of ring phase"). That one run fails in the bench,
the gate-level runs, and therefore in the coverage and mutant checks, which need
every run to pass. The four items stand on tb/pending with this cause. The record
run so-17 gave SIGNOFF FAIL with 25 checks passed, bench and gatesim open and
coverage and mutants failed on that run, whose rows went on tb/pending after it;
under the release bars nothing may be open, so the release run gives SIGNOFF FAIL
for the grade (so-19: 26 passed; failed bench, coverage, mutants and gatesim). The own held state check runs the same twelve runs and fails on
the same run. `make GRADE=fast bench-phase-walk` runs the sweep with `clk` at 799
and 801 ps, where the phases walk: both pass with all 20 phases reached, 60 core
resets of exactly eight cycles, no status event taken and the current settings on
every start. The testbench is locked and changes no more, so the item needs the
testbench's owner: a tolerance or sweep that follows the clock ratio.

Targets, with the runs that made each figure. so-15 and so-16 are release 1.4's
sign-off runs; so-17 is the 1.25 GHz grade's record run on layout be-20 (commit
94cedc2); so-19 is `make signoff SIGNOFF_ARGS=--release` of release 2.0.

| Target | Specification | 1.0625 GHz grade (so-15) | 1.25 GHz grade (so-17) |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, func | the grade's period with OCV, non-negative | +99.7 ps at 941 ps | +35.3 ps at 800 ps (`dec_ready` to `u_out.u_store_icg`) |
| Setup, shift mode, SS | 10 ns | +483.6 ps | +281.7 ps (`u_cdc.cfg_held[113]` to `u_cdc.core_cfg[113]`) |
| Hold, every mode and corner | non-negative | +7.8 ps (FF) | +4.9 ps (shift FF, `scan_in[8]` to `spare34_ring_flop0`) |
| Clock skew / port registers from the mean | sign-off's bars | 34 ps / 19 ps | 25.6 ps / 14.4 ps |
| Port paths, every interface | budgets of the interface, absolute | met, worst +107.0 ps (`trs_first`, so-19) | met, worst +36.0 ps (`dec_ready`), runs/grade.rst |
| Codeword at Z = 32, ten iterations, from the first LLR beat to the last word taken with `dec_ready` high | at most 6,500 cycles | 4,557 cycles (4.29 us) | 4,557 cycles (3.65 us) |
| Correction after a burst's last element | at most 400 cycles | 48 cycles | 48 cycles |
| Pass-through latency | exactly 2 cycles | 2 cycles | 2 cycles |
| Outline, pins | die at most 33,473 um2 | 208.008 x 160.920 um | the same, LEF byte for byte 1.4's |
| Signal layers, supply layers | M1 to M7, M8 and M9 | M2 to M7, M9 pins | the same |
| Static IR drop | at most 2% per rail | 0.47% (estimate) | 0.52% (estimate) |
| SLVT share | at most 32% of cells | 5.2% | 7.2% |
| Router violations, DRC, LVS | none, kit deck | 0, pass | 0, pass |
| DRC windows read | at least 250 of 357 | 257 (eleven draws) | 253 (eleven draws, all clean; map in runs/signoff.rst) |
| Placed cells, spares included | at most 58,463 | 57,514, all 713 spares free | 57,523, all 713 spares free |
| Cell area | recorded | 8,872.5 um2 | 8,972.2 um2 (+1.1%) |
| Hold cells | at most 1.2's 2,014 | 1,870 | 1,544 (ho-13) |
| Power, workload | 48.5 mW (1.0625 GHz), 57.0 mW (1.25 GHz) | 47.3 mW (estimate) | 52.5 mW (estimate) |
| Power, idle | recorded | 22.2 mW (pw-11, estimate) | 22.9 mW (pw-13, estimate) |
| Coverage, mutants | sign-off's bars | 100% lines, 99.8% branches; 28 of 30, 18 of 20 | not measured at 800 ps (tb/pending); the same RTL and runs at 941 ps as in the left column |
| Bench, twelve runs | all pass | 12 of 12 | 11 of 12, `reset_phase` fails (tb/pending) |

What 2.0 changed:
- One RTL and one flow build both grades. `GRADE` (base or fast) chooses the period
  file constraints/grade_GRADE.sdc, the design description (design.json or
  design_fast.json, written by `make grade-designs` from design.json and the
  period file), the grade's flow settings (flow/grade_GRADE.mk and
  flow/grade_fast.tcl, which holds none: the flow's settings closed the grade) and
  the build folder (build/pdec or build/pdec_fast). Constraints take the period
  from `$clk_period`.
- signoff/pdec_fast.toml signs off the new grade under its locked limits, with 1.4's
  goals and the locked power goal; its text views are committed in views/fast.
- `make signoff` builds and signs off both grades from the RTL side by side, with the
  new own checks `make sync-settling` (the time a synchronizer's first stage has to
  settle, at least half the period) and `make port-paths` (the worst port path of
  each interface at SS and FF). The idle power bench and the four-state bench run
  at the grade's period.
- The trial of 1.4's layout at 800 ps (gt-1), the grade's plan (specification, Speed
  grade 1.25 GHz; floorplan reference, 1.25 GHz grade) and its review (DR-17 to
  DR-29) came before the layout.

Open, each written down where it is measured:
- The 1.25 GHz grade is not signed off, for the testbench item above.
- The runs at 800 ps cover the crossing cases only at the phases that the 12.5
  clock ratio reaches; no run holds the 8- and 9-cycle `FAIL_SEEN` cases before a
  core reset over all phases at 800 ps (DR-21).
- The synchronizers' settling floor of half the period is a bound of the plan: the
  kit gives no metastability constant, so no failure rate is stated.
- Timing through the three SRAM macro types, power and IR drop rest on their
  typical-only views, and one set of RC rules serves both corners.
- Sign-off's DRC reads 72 of the die's 357 windows a run. Ten further draws on each
  grade's GDS read 257 (1.0625 GHz) and 253 (1.25 GHz) of them with the default
  draw, all clean; on the 1.25 GHz grade 104 were never read, 46 of them mostly over
  a macro and 34 on the die's edge (runs/signoff.rst).
- Sign-off's mutant check counts four survivors of its draw at 941 ps (28 of 30, 18
  of 20), because it runs the testbench alone and they change no port. Each fails
  the held state check (doc/verification.rst, Surviving mutants). One branch (the
  positive saturation of the frequency correction) is never taken.
- Hold cells pad paths that meet the margin without them: in the 1.25 GHz grade all
  178 `leaf_skew` cells and 382 of the 730 `scan_link` cells (runs/hold.rst).
- The spare registers lose the dont-touch mark while the stitch, the clock tree and
  hold repair reach their pins; the checks catch any change to them.
- Placed cells are about 57,500 against a plan of about 50,000, with `LANES` = 32.
- The top's supply grid, the GDS in a top and timers other than the router's on the
  hand-off files were not tried (runs/views.rst).

Runs are recorded in runs/ (runs/runs.csv is the table; runs/grade.rst holds the 1.25
GHz grade's runs). The design is one flat level, so there is no hierarchy to time
flat.

## Use

The test command, which CI runs, is

    make ci

It checks the generated schedule table and the grades' design descriptions, runs the
model's tests, runs sign-off's lock, design, bench, coverage and mutant checks on the
1.25 GHz grade (the twelve testbench runs at 800 ps, whose `reset_phase` item and
the coverage and mutant items that depend on it stand open on tb/pending), runs the
macro clock and held state checks at 941 ps (the held state check fails on
`reset_phase` at 800 ps), runs the reset phase sweep at 799 and 801 ps, takes the
1.25 GHz grade through synthesis, floorplan, grid, scan insertion and placement,
proves the placed netlist equal to the RTL, runs the early sign-off check on the
placed layout, holds it to the floorplan and scan targets and runs the four-state
reset check. CI places the 1.25 GHz grade only; the 1.0625 GHz grade is placed by
`make signoff`. `.ci/run` installs the Python packages first. It takes about 16.5
minutes on 8 threads (runs ci-12 and ci-13).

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
| 2.0 | 5f641a6 | 1.0625 GHz (`make`) and 1.25 GHz (`make GRADE=fast`) |
| 1.4 | df5f465 | 1.0625 GHz |
| 1.3 | af00c5d | 1.0625 GHz |
| 1.2 | c4a8998 | 1.0625 GHz |
| 1.1 | 5b69a51 | 1.0625 GHz |

For example `git worktree add ../pdec-1.4 df5f465`, then `make signoff` in that
folder with its own empty build/. Sign-off's lock check compares a checkout with
today's locked files, which gained the 1.25 GHz grade's limits after 1.4, so at
the older commits it is expected to fail; it was not run there for 2.0. Release
2.0's 1.0625 GHz grade builds release 1.4's layout byte for byte, so 1.4 is also
built by `make` at 5f641a6.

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
| doc/release.rst | the release notes of 2.0, 1.4, 1.3, 1.2, 1.1, 1.0.1 and 1.0 |
| runs/ | synthesis, placement and back-end runs, the freeze, the metal-only ECO, the 1.25 GHz grade (runs/grade.rst), and the run table |
| model/README.rst | the reference model |
