Eudialyte-PDEC releases
=======================

Release 2.2
-----------

Release 2.2 mends one defect of the RTL of 2.1 and lays out both speed grades
anew from the mended RTL. The outline, pins, macros and spare cells stay, and the
abstract of each grade is 2.1's byte for byte, so the top takes either grade as a
drop-in. Liberty, SDC, netlist, parasitics and GDS are new.

- Restoring start in a beat gap. Below Z = 16 ``llr_ready`` is low after each
  beat. In 2.1 a start with ``seq_restore`` at 1 taken in such a gap dropped the
  loading codeword, but the beat that the source held at the port was taken after
  the drop as the first beat of a new codeword, so every later codeword was framed
  one beat off until the next restoring start or a core reset. ``llr_ready`` is
  now high in the cycle after such a start whatever the gap, and the beat taken
  there is dropped with the codeword (interface specification, Sequencer and
  Ready rules). No other rule of the drop changed.
- Testbench. The ``config_hold`` run holds a restoring start in every cycle of a
  beat gap at Z = 2, 4 and 7, each followed by a whole codeword that must come
  out as its own (``start_held_beat``); it fails on the RTL of 2.1. The held
  state check follows the drop of a restoring start.

Sign-off
~~~~~~~~

``make signoff THREADS=7 SIGNOFF_ARGS=--record`` at dddbca9 (so-22) renewed the
record of both grades: SIGNOFF PASS for each, 29 checks passed, with every own
step passed but the held state check, which failed on its own framing and passed
once mended (release 2.2 run record). ``make signoff
SIGNOFF_ARGS=--release`` in a clean clone of the release commit 5398229, with empty
build and home folders (so-23), gave SIGNOFF PASS for each grade under the release
bars, 30 checks passed, with every own step passed; its layouts are so-22's byte
for byte.

Figures of release 2.2 (so-22) against release 2.1 (so-20):

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1, 941 ps
     - 2.2, 941 ps
     - 2.1, 800 ps
     - 2.2, 800 ps
   * - Setup, func, SS
     - +93.5 ps
     - +97.9 ps
     - +36.3 ps
     - +13.2 ps
   * - Hold, worst
     - +7.2 ps
     - +5.4 ps
     - +7.8 ps
     - +7.2 ps
   * - Power at the bench workload (estimate)
     - 46.2 mW
     - 46.4 mW
     - 51.7 mW
     - 51.3 mW
   * - Idle power (estimate)
     - 22.0 mW
     - 22.3 mW
     - 23.0 mW
     - 22.9 mW
   * - Static drop
     - 0.49%
     - 0.49%
     - 0.54%
     - 0.54%
   * - Placed cells; cell area
     - 55,428; 8,659.4 um2
     - 54,931; 8,617.5 um2
     - 56,934; 8,814.5 um2
     - 57,475; 8,821.2 um2
   * - Hold cells
     - 1,439
     - 972
     - 1,607
     - 1,405
   * - Codeword, Z = 32, ten iterations
     - 6,437 cycles
     - 6,437 cycles
     - 6,437 cycles
     - 6,437 cycles
   * - Coverage; mutants caught
     - 100%, 99.8%; 28 of 30, 18 of 20
     - the same
     - the same
     - the same

What each item of the release rests on:

.. list-table::
   :header-rows: 1

   * - Item
     - Test or run
   * - A restoring start drops the beat held in a beat gap with the codeword
     - ``config_hold`` run (``start_held_beat``, 15 starts at Z = 2, 4 and 7);
       fails on 2.1's RTL at 941 and 800 ps
   * - The drop's other rules unchanged
     - ``config_hold`` (``stop_codeword``, ``start_codeword``) and ``abandon``
       runs; the bench's ready monitor (``llr_ready`` high in the cycle after a
       dropping start, low in the second to fourth)
   * - Both grades laid out from the mended RTL, outline and pins kept
     - be-23 and be-24; LEF byte for byte 2.1's; so-22 and so-23
   * - DRC windows of both grades' GDS, at least 250 of 357
     - 258 (1.0625 GHz, eleven draws) and 253 (1.25 GHz, ten
       draws) of 357, all clean, with so-23's default draw (release 2.2 run
       record)

Release 2.1
-----------

Release 2.1 mends two defects of the RTL of 2.0 and lays out both speed grades
anew from the mended RTL. The outline, pins, macros and spare cells stay, and the
abstract of each grade is 2.0's byte for byte, so the top takes either grade as a
drop-in. Liberty, SDC, netlist, parasitics and GDS are new.

- Early exit. A codeword is accepted after any iteration, the last allowed one
  included, when the syndrome of the hard decisions that the iteration ends with
  is zero over all 52Z variables and the CRC of the block is zero (specification,
  Early exit and CRC). Release 2.0 also required that no decision change within
  the iteration. A noise-free codeword at ``MAX_ITER`` 1 or 0 therefore went out
  with ``dec_pass`` 0 and ``FAIL_SEEN`` set, and any codeword that first became
  valid in its last allowed iteration was dropped. The decoder now reads every
  edge once more after the layers (the check pass), so an iteration takes 632
  cycles in place of about 445, and a ten-iteration codeword at Z = 32 takes 6,437
  cycles in place of 4,557 (target 6,500). A codeword that converges needs one
  iteration fewer than in 2.0: a noise-free one passes after one.
- Starts and bursts. ``seq_ready`` no longer waits for a TRS burst to end, only
  for the loop updates of finished symbols, and ``trs_ready`` is held while a
  start waits for them, so a start is taken within 340 cycles. In 2.0 a burst
  whose beats stopped held ``seq_ready`` low until a core reset. A start with
  ``seq_restore`` at 1 abandons a burst and drops a codeword that its beats left
  open, and its restore waits for a loop update in flight, so the restore always
  comes after it. A start without restore drops nothing (interface specification,
  Sequencer and Order where requests meet).
- Testbench. The reset phase sweep aims at the ring phases that ``clk`` edges
  reach, so the 1.25 GHz grade's bench, gate-level, coverage and mutant checks run
  at 800 ps and pass. New tests in the ``iterations``, ``abandon``,
  ``config_hold`` and ``resync_short`` runs hold both mends, and each fails on the
  RTL of 2.0 (verification reference).
- The plan of the change was reviewed before its tests (design review, DR-30 to
  DR-36).

Sign-off
~~~~~~~~

``make signoff THREADS=7 SIGNOFF_ARGS=--record`` at 48aa1f0 (so-20) renewed the
record of both grades: SIGNOFF PASS for each, 29 checks passed, with every own
step passed. ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a clean clone of
bda1633, the release commit, with an empty build folder and an empty home folder
and the Python environment that ``.ci/run`` makes (so-21), built both grades from
the RTL and gave SIGNOFF PASS for each under the release bars, with every own step
passed (sign-off record, so-21). The commits after bda1633 change documents and
records only.

Figures of release 2.1 (so-20) against release 2.0 (so-19):

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0, 941 ps
     - 2.1, 941 ps
     - 2.0, 800 ps
     - 2.1, 800 ps
   * - Setup, func, SS
     - +99.7 ps
     - +93.5 ps
     - +35.3 ps
     - +36.3 ps
   * - Hold, worst
     - +7.8 ps
     - +7.2 ps
     - +4.9 ps
     - +7.8 ps
   * - Power at the bench workload (estimate)
     - 47.3 mW
     - 46.2 mW
     - 52.5 mW
     - 51.7 mW
   * - Idle power (estimate)
     - 22.2 mW
     - 22.0 mW
     - 22.9 mW
     - 23.0 mW
   * - Static drop
     - 0.47%
     - 0.49%
     - 0.52%
     - 0.54%
   * - Placed cells; cell area
     - 57,514; 8,872.5 um2
     - 55,428; 8,659.4 um2
     - 57,523; 8,972.2 um2
     - 56,934; 8,814.5 um2
   * - Hold cells
     - 1,870
     - 1,439
     - 1,544
     - 1,607
   * - Codeword, Z = 32, ten iterations
     - 4,557 cycles
     - 6,437 cycles
     - 4,557 cycles
     - 6,437 cycles
   * - Coverage; mutants caught
     - 100%, 99.8%; 28 of 30, 18 of 20
     - the same
     - not measured
     - 100%, 99.8%; 28 of 30, 18 of 20

What each item of the release rests on:

.. list-table::
   :header-rows: 1

   * - Item
     - Test or run
   * - Acceptance on the syndrome and the CRC after every iteration
     - ``iterations`` run (``one_iteration`` and ``last_iteration`` cases), model
       tests; fails on 2.0's RTL
   * - A burst whose beats stopped holds no start
     - ``abandon`` run (``stop_burst``, ``start_open_burst``); fails on 2.0's RTL
   * - A restoring start drops a codeword left open, and one without restore
       drops nothing
     - ``config_hold`` run (``stop_codeword``, ``start_codeword``, the start
       raised while a codeword loads)
   * - The restore waits for a loop update in flight
     - ``resync_short`` run (``start_first_symbol``), which fails on an RTL whose
       restore does not wait (at 941 ps)
   * - Reset phase sweep at 800 ps
     - ``reset_phase`` at 941 and 800 ps in so-20 and so-21
   * - The cycle figures within their targets
     - bench figure 6,437 cycles (goal), RTL assertions on the 428-cycle layers,
       the 10-cycle layer loop and the 206-cycle gap
   * - Both grades laid out from the mended RTL, outline and pins kept
     - be-21 and be-22; LEF byte for byte 2.0's; so-20 and so-21
   * - DRC windows of both grades' GDS, at least 250 of 357
     - the default draw of so-20 and nine (1.0625 GHz: 253 windows) and ten
       (1.25 GHz: 252) further seeds, all clean (release 2.1 run record)
   * - CI's coverage and mutant checks can fail a landing again
     - ci-14, ci-15 and ci-16 (the 1.25 GHz grade's coverage and mutants run in
       full; ci-16, ``.ci/run`` in a clean clone, 8 minutes)

Release 2.0
-----------

Release 2.0 adds a 1.25 GHz speed grade, ``clk`` at 800 ps, beside the 1.0625 GHz
grade of release 1.4, which stays a product. One RTL, 1.4's, unchanged, and one flow
build both: ``make GRADE=fast`` the new grade into ``build/pdec_fast``, ``make`` (or
``GRADE=base``) release 1.4's layout into ``build/pdec``. The new grade keeps 1.4's
function, outline, pins, abstract (its LEF is 1.4's byte for byte), eight macros and
713 spare cells, so the top takes it as a drop-in; a lifting-32 codeword of ten
iterations takes the same 4,557 cycles, 3.65 us in place of 4.29 us.

Sign-off
~~~~~~~~

The 1.25 GHz grade is **not signed off**. ``make GRADE=fast signoff-grade
SIGNOFF_ARGS=--record`` (so-17, commit 94cedc2) renewed its record: every timing,
physical, power, drop, equivalence and layout check passed, with the 17 goals, and
the verdict was SIGNOFF FAIL for the one testbench run ``reset_phase``, which the
locked testbench cannot pass at exactly 800 ps (verification reference, The 1.25
GHz grade). Its bench and gate-level items were on tb/pending, and its coverage and
mutant items, which error on the same run, were put there after so-17. Under the
release bars nothing may be open, so the release run gives SIGNOFF FAIL for the
grade (so-19). The own held state check fails on the same run; every other own check
passed on the grade. ``make GRADE=fast bench-phase-walk`` passes the sweep at 799
and 801 ps.

The 1.0625 GHz grade is signed off as released. ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` in a clean clone of 5f641a6, the release commit of 2.0,
with an empty build folder and an empty home folder and the Python environment that
``.ci/run`` makes (so-19, 110 minutes), built both grades from the RTL side by side
and gave SIGNOFF PASS for ``signoff/pdec.toml`` under the release bars, 30 checks
passed (``lock``, ``rebuilt``, ``goals`` and ``record`` among them), with all 14 own
steps passed and the figures of so-15 and so-16. For ``signoff/pdec_fast.toml`` it
gave SIGNOFF FAIL with 26 checks passed and bench, coverage, mutants and gatesim
failed on ``reset_phase``; 13 of the grade's 14 own steps passed and macro-clocks
failed in its held state part on the same run. The 1.25 GHz grade's netlist, DEF
and GDS equal so-17's byte for byte. The commits after 5f641a6 change documents and
records only.

Figures of the 1.25 GHz grade against release 1.4:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (so-15), 941 ps
     - 2.0, 1.25 GHz grade (so-17), 800 ps
   * - Setup, func, SS / FF
     - +99.678 / +240.796 ps
     - +35.313 / +126.822 ps
   * - Setup, shift, SS
     - +483.6 ps
     - +281.7 ps
   * - Hold, worst
     - +7.799 ps (FF)
     - +4.892 ps (shift FF)
   * - Power at the bench workload
     - 47.311 mW (at most 48.5)
     - 52.492 mW (at most 57.0)
   * - Power, idle with both clocks running
     - 22.18 mW (pw-11)
     - 22.88 mW (pw-13)
   * - Static drop
     - 0.47%
     - 0.52%
   * - SLVT share
     - 5.2%
     - 7.2%
   * - Placed cells, spares among them
     - 57,514, 713 (none in use)
     - 57,523, 713 (none in use)
   * - Cell area
     - 8,872.5 um2
     - 8,972.2 um2
   * - Hold cells
     - 1,870
     - 1,544 (ho-13)
   * - Wire length
     - 477,456 um
     - 478,010 um
   * - Clock skew, port registers from the mean
     - 33.7 ps, 18.7 ps
     - 25.6 ps, 14.4 ps
   * - Decode at Z = 32, resync, pass-through
     - 4,557, 48 and 2 cycles
     - the same
   * - Bench runs passed
     - 12 of 12
     - 11 of 12 (``reset_phase`` on tb/pending)
   * - Coverage, mutants
     - 100% lines, 99.8% branches; 28 of 30, 18 of 20
     - not measured at 800 ps (tb/pending)
   * - DRC windows read
     - 257 of 357
     - 253 of 357 (eleven draws, all clean)
   * - Outline, pins, abstract
     - 208.008 x 160.920 um
     - the same, LEF byte for byte 1.4's

Changes
~~~~~~~

- ``GRADE`` chooses the grade in make: the period file
  ``constraints/grade_GRADE.sdc`` (the one place that sets ``clk_period``, which the
  constraints read), the design description (``design.json`` or
  ``design_fast.json``, written by ``make grade-designs``; ``make design-check`` holds
  the committed one to its generator), the flow settings (``flow/grade_GRADE.mk``;
  ``flow/grade_fast.tcl`` holds none, since the flow's closed the grade), the build
  and ECO folders and the committed views (``views/`` and ``views/fast/``).
- ``signoff/pdec_fast.toml`` includes the locked ``signoff/pdec_fast.limits.toml``
  and reads the grade's netlist, DEF, GDS and views, with 1.4's goals and the
  locked power goal.
- ``make signoff`` builds and signs off both grades from the RTL, the layouts and
  views side by side, then each sign-off run beside the other grade's own checks.
- New own checks: ``make sync-settling`` and ``make port-paths``; ``make GRADE=fast
  grade-trial`` times a routed layout under another grade's constraints (gt-1);
  ``make GRADE=fast bench-phase-walk``.
- The idle power bench and the four-state bench run at the grade's period; the
  base-layer check takes the grade's ECO folder.
- CI takes the 1.25 GHz grade through placement, and runs the macro clock and held
  state checks at 941 ps.
- Documents: the grade's plan in the specification (Speed grade 1.25 GHz) and the
  floorplan reference (1.25 GHz grade), its review (design review, DR-17 to DR-29),
  the interface's figures at 800 ps, the integration reference per grade (Speed
  grades), and the grade's run record.

What each item of the release rests on:

.. list-table::
   :header-rows: 1

   * - Item
     - Test or run
   * - Locked limits, testbench and vectors copied first; ``signoff lock`` passes
     - commit e2272d1; lock in so-17 and CI
   * - Trial of 1.4's layout at 800 ps, by unit and cause
     - gt-1 (grade run record)
   * - The grade's plan: clock, port shares, margins, Vt, settling, power, drop
     - specification, Speed grade 1.25 GHz; floorplan reference, 1.25 GHz grade
   * - Twelve bench runs at 800 ps against the 10 ns ring
     - bench of so-17 (11 of 12), bench-2
   * - Minimum core reset shorter than a ring period (DR-17)
     - ``reset_phase`` at 800 ps (its resets pass every design check; the sweep
       misses 10 phases), ``make GRADE=fast bench-phase-walk``
   * - Port shares net of uncertainty, offset and derate (DR-18)
     - sign-off's sdc and clocks checks of so-17; pp-1
   * - The plan's review, a row for each finding
     - design review, DR-17 to DR-29
   * - Both grades from one RTL and flow; the period from one place
     - ``GRADE``; constraints/grade_*.sdc; ``make design-check``
   * - 1.0625 GHz grade byte for byte so-16; views unchanged
     - rb-1: ``make layout`` at df5f465, 1.4's release commit, and the 1.0625 GHz build of so-19 give the same synthesized netlist (``b67268c9...``), ``eco.def`` (``7fd3d601...``), ``eco.gds`` (``bbc339bf...``) and ``eco.v`` (``46435e5e...``); views/ unchanged (``rebuilt`` of so-19)
   * - Same outline, pins, LEF, spares and macros
     - check-floorplan, check-cells, spares-left of so-17; views/fast/pdec.lef equal
       to views/pdec.lef
   * - Path groups of the trial closed at their cause, no RTL change
     - synthesis at 800 ps and be-20 (grade run record)
   * - Hold cells at most 2,014, classes and padding
     - ho-13 (hold record)
   * - Metal-only ECO stage with the empty list changes no mask
     - ``make GRADE=fast eco-ready`` (grade run record)
   * - Setup and hold non-negative, worst paths named
     - so-17 (grade run record)
   * - Power at most 57.0 mW, idle recorded, Vt shares
     - so-17, pw-12, pw-13, check-cells of so-17
   * - DRC windows on the grade's GDS, with the map of those never read
     - the default draw of so-17 and seeds 2, 19, 9, 17, 15, 28, 24, 8, 14 and 11
       (sign-off record, DRC windows of the 1.25 GHz grade)
   * - Views built and committed, views check per grade
     - views/fast; views-check of so-17 (125 passed); rebuilt of so-17 (9 of 9)
   * - Integration reference per grade
     - integration reference, Speed grades
   * - CI in 20 minutes on the 1.25 GHz grade
     - ci-12 and ci-13: .ci/run on clean clones of 41d128c and d79fa4c with an empty home
       folder, 12 passed, 16.5 minutes each
   * - ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of the release
       commit
     - so-19

Release 1.4
-----------

Release 1.4 has the function of release 1.3 from sources that hold it, laid out
afresh. ``FAIL_SEEN`` (``STAT_DEC`` bit 6) is now a register of the sequencer's RTL, a
field of the model and a plain field of the interface specification, and the
testbench carries every ``FAIL_SEEN`` case in its twelve runs. The layout is built
from the RTL by the flow of 1.2 in 1.3's outline with 1.3's pins, so the abstract is
1.3's byte for byte and the top takes 1.4 as a drop-in. Every one of the 713 spare
cells of the plan is free again. It is a full mask set.

Sign-off
~~~~~~~~

``make signoff-run SIGNOFF_ARGS=--record`` gave SIGNOFF PASS with 29 checks passed,
the 17 goals of 1.4 among them, and renewed the record (run so-15, sign-off record).
The release commit is df5f465. ``make signoff SIGNOFF_ARGS=--release`` in a clean
clone of it, with an empty build folder and an empty home folder, built 1.4 from the
RTL to the GDS and its views and gave SIGNOFF PASS under the release bars with 30
checks passed, ``lock``, ``rebuilt``, ``goals`` and ``record`` among them, and all 13
own steps passed (run so-16, 68 minutes). Its netlist, DEF and GDS are byte for byte
those that so-15 read. The commits after df5f465 change documents, records, the
testbench builds (every thread that CI is given, and -O0, which took CI from 20.5 to
18 minutes, ci-10 and ci-11), the held state faults' rule for a fault that a port shows (below) and
remove a script that only 1.3's own checks used.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (so-13)
     - 1.4 (so-15)
   * - Setup, func, SS / FF
     - +74.882 / +232.194 ps
     - +99.678 / +240.796 ps
   * - Setup, shift, SS
     - +405.2 ps
     - +483.6 ps
   * - Hold, FF, func / shift
     - +7.754 / +2.527 ps
     - +7.799 / +7.799 ps
   * - Power at the bench workload
     - 47.617 mW
     - 47.311 mW
   * - Power, idle with both clocks running
     - 22.05 mW (``make eco-checks``)
     - 22.18 mW (pw-11)
   * - Static drop
     - 0.47%
     - 0.47%
   * - SLVT share
     - 5.0%
     - 5.2%
   * - Placed cells, spares among them
     - 57,521, 713 (6 in use)
     - 57,514, 713 (none in use)
   * - Hold cells
     - 2,014 (1.2's)
     - 1,870
   * - Wire length
     - 481,857 um
     - 477,456 um
   * - Clock skew, port registers from the mean
     - 40.9 ps, 21.4 ps
     - 33.7 ps, 18.7 ps
   * - Decode at Z = 32, resync, pass-through
     - 4,557, 48 and 2 cycles
     - the same
   * - Coverage, lines / branches
     - 100% / 99.8%
     - 100% / 99.8%
   * - Mutants, all / control
     - 28 of 30, 17 of 20
     - 28 of 30, 18 of 20
   * - Outline, pins, abstract
     - 208.008 x 160.920 um
     - the same, LEF byte for byte 1.3's

Setup and hold are non-negative in both modes at every corner, and worst setup at
SS in mode func is above the 65 ps target. The port budgets and the outline are
1.3's, and the IR drop stays under 2% per rail.

Changes
~~~~~~~

- RTL: ``u_seq.fail_seen`` in ``rtl/pdec_seq.sv``, set by a codeword that leaves with
  ``dec_pass`` low and cleared by the core reset, as 1.3's patch made it. The model,
  the case generator and the testbench take 1.3's changes in place, and the
  four-state reset check samples ``u_seq.fail_seen``.
- Testbench: the five scenarios of 1.3 run inside the ``iterations``, ``core_reset``,
  ``ring_reset``, ``reset_phase`` and ``abandon`` runs, with design.json's plusargs
  unchanged, and bit 6 is compared with the model in all twelve. Three new scenarios
  cover what 1.3 left open: failing codewords that leave 8 to 16 cycles before a core
  reset (in ``abandon``), and a core reset and a ring reset each alone with a TRS
  burst in flight at lifting sizes 20 and 24 with settings other than the defaults
  (in ``core_reset`` and ``ring_reset``). The model now gives resets in cases with
  bursts, settings and a lifting size of their own (verification reference).
- Hand mutants of the new lines are in the base (``make mutants-fail-seen``).
- Layout: the floorplan keeps every pin at the place of the released abstract
  (``flow/pins.tsv``), repair on the global routes works to a 70 ps setup margin,
  hold repair may take the kit's delay cells, and the clock tree stage's chain
  tracer takes clock inverters. Each change and its cause is in the backend record.
- ``make signoff`` signs off the one layout and runs every own check, now with the
  spares left, power and idle power, the layout netlist's equivalence with the RTL
  (no register paired) and ``make eco-ready``, which runs the metal-only ECO stage
  with the empty change list ``eco/changes.txt`` and fails if a mask changes.
- ``eco/fail_seen/``, ``signoff/pdec_eco.toml``, ``views/1.3`` and the clock report
  script of 1.3's own checks left main. The metal-only ECO record keeps their
  history.
- ``make held-state-faults`` lets a fault list the runs that see it at the ports:
  since 1.4 the ``abandon`` run also catches ``stat_free_early`` (survivor record).

What each item of the release rests on:

.. list-table::
   :header-rows: 1

   * - Item
     - Test or run
   * - ``FAIL_SEEN`` in the RTL, model, testbench and four-state reset bench
     - commits 391467d, 7674d0e, d329c28; ``make model-test``; bench of so-15
       (12 of 12)
   * - Interface: bit 6 a plain field, the meeting cases of 1.3 kept and the new ones
       added
     - interface specification, ``FAIL_SEEN``
   * - Five 1.3 scenarios in the base runs, bit 6 compared in all twelve
     - bench of so-15 and of CI (``signoff-function``)
   * - Failing codeword 8 to 16 cycles before a core reset
     - scenario ``fail_near_reset`` in ``abandon``, case ``fail_near_reset``
   * - Core reset and ring reset alone with a burst in flight, lifting size other than
       32, settings other than the defaults
     - scenarios ``fail_burst_core_reset`` (Z = 20) and ``fail_burst_ring_reset``
       (Z = 24), model tests
   * - Each scenario fails on an RTL without ``FAIL_SEEN``
     - verification reference, ``FAIL_SEEN`` cases
   * - Bench figures 4,557, 48 and 2 cycles, no check weakened
     - bench and goals of so-15
   * - Mutants on the new RTL, coverage
     - mutants of so-15 (28 of 30, 18 of 20), ``make mutants-fail-seen`` (16 of 16),
       coverage of so-15 (lines 100%, branches 99.8%)
   * - Held state check in the base checks
     - ``make macro-clocks`` (step of ``make signoff`` and CI)
   * - Layout from the RTL with 1.2's flow, outline, pins and spare plan
     - be-19, ``make check-floorplan``, ``check-cells``, ``spares-left`` (713 free)
   * - LEF byte for byte 1.3's
     - ``rebuilt`` of so-15 (``views/pdec.lef`` unchanged since 1.2)
   * - Netlist of the layout equal to the RTL, no pairing
     - ``make equiv-layout`` (exit 0), ``equiv`` and ``rtl`` of so-15
   * - Hold cells at most 2,014, causes of the classes that grew
     - ho-12 (1,870), hold buffer record
   * - ECO stage ready: empty change list, masks unchanged
     - ``make eco-ready`` (er-1, and in ``make signoff``)
   * - 1.3 buildable from its release commit
     - ``signoff lock`` passes at af00c5d; Building earlier releases
   * - Own checks: scan flush, four-state reset, floorplan, cells and spares, clock,
       macro clocks and held state, power and idle power, views
     - ``make signoff`` of so-16
   * - DRC windows, at least 1.2's 250
     - sign-off record, DRC windows of release 1.4 (257 of 357, map of the 100 never
       read)
   * - Targets of 1.4
     - goals of so-15 and so-16 (17 of 17)
   * - Views of 1.4
     - ``rebuilt`` of so-15, ``make views-check`` (125 checks)
   * - Record renewed
     - so-15

Known limitations
~~~~~~~~~~~~~~~~~

Those of 1.2 stand, but for the mutants and the DRC windows. Sign-off's draw counts
four survivors, since it runs the testbench alone and they change no port, and each
fails the held state check. The deck read 257 of the 357 windows of 1.4's GDS over
eleven draws; the other 100 were never read. 319 to 361 hold cells on register paths
between gated branches meet the hold margin without them on the extracted layout
(hold buffer record). Placed cells are 57,514 against a plan of about 50,000.

Building earlier releases
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is commit af00c5d, release 1.2 commit c4a8998 and release 1.1 commit
5b69a51. Each stays buildable: check it out in a clean clone, with an empty build
folder, and run ``make signoff SIGNOFF_ARGS=--release``. ``signoff lock`` passes on
all three commits. Release 1.3's run builds 1.2 first and makes 1.3 from it.

Release 1.3
-----------

Release 1.3 is a metal-only ECO of release 1.2. Bit 6 of ``STAT_DEC``, which reads 0
in 1.2, becomes ``FAIL_SEEN``, a sticky flag set when a codeword leaves with
``dec_pass`` low and cleared only by a core reset, so the paging software can see
over the ring after a paging occasion that a codeword failed among several. Six
spare cells and 36 edits of the metal and via layers make it on 1.2's routed layout,
with no cell added, removed, moved, resized or swapped. Release 1.2's RTL and layout
flow are unchanged, and ``make layout`` rebuilds 1.2's database byte for byte. Some
own checks and view rules gained options for 1.3 that leave 1.2's results as they
were.
The change is a set of patches in ``eco/fail_seen/``, which make applies to copies,
with its own sign-off configuration ``signoff/pdec_eco.toml``.

Masks
~~~~~

The change needs new masks for the twelve layers V1 to V6 and M2 to M7. V0, M1, V7,
M8, V8, M9 and every base layer are release 1.2's (``make base-layers``, metal-only
ECO record, Release 1.3). Ten nets besides the edits' 14 were moved by the router,
all on those layers.

Sign-off
~~~~~~~~

``signoff run signoff/pdec.toml --record`` on release 1.2's layout with the new
testbench gave SIGNOFF PASS, 29 checks passed, with every recorded figure as before
(run so-12), and ``signoff run signoff/pdec_eco.toml --record`` on 1.3's layout gave
SIGNOFF PASS, 30 checks passed, ``frozen`` and 17 goals among them (run so-13; sign-off
record). The release commit is af00c5d. ``make signoff SIGNOFF_ARGS=--release`` in a
clean clone of it, with an empty build folder and an empty home folder, rebuilt 1.2
from the RTL to the GDS and its views, made 1.3's layout from that database with the
metal-only ECO stage, and gave SIGNOFF PASS under the release bars for both
configurations: 30 checks passed for 1.2 and 31 for 1.3, ``lock``, ``rebuilt`` and
``record`` among them and ``frozen`` and ``goals`` for 1.3. The eight own checks of
1.2, the twelve of 1.3 and both equivalence jobs passed (run so-14, 100 minutes).
Its layouts, netlists, parasitics and GDS are byte for byte those of so-10 (1.2) and
ec-2 (1.3). The commits after af00c5d change documents and records only.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (so-12)
     - 1.3 (so-13)
   * - Setup, func, SS / FF
     - +74.881 / +232.194 ps
     - +74.882 / +232.194 ps
   * - Setup, shift, SS
     - +405.2 ps
     - +405.2 ps
   * - Hold, FF, func / shift
     - +7.754 / +2.528 ps
     - +7.754 / +2.527 ps
   * - Slack through the changed nets, setup SS / hold FF
     -
     - +99.1 / +37.9 ps (the ECO stage's extraction)
   * - Power at the bench workload
     - 47.617 mW
     - 47.617 mW
   * - Power, idle with both clocks running
     - 22.05 mW (pw-8)
     - 22.05 mW (``make eco-checks``)
   * - Static drop
     - 0.47%
     - 0.47%
   * - Placed cells, spares among them
     - 57,521, 713
     - 57,521, 713 (6 in use)
   * - Wire length
     - 481,611 um
     - 481,857 um
   * - Clock skew, port registers from the mean
     - 40.9 ps, 21.4 ps
     - 40.9 ps, 21.4 ps
   * - Decode at Z = 32, resync, pass-through
     - 4,557, 48 and 2 cycles
     - the same
   * - Mutants, all / control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - Outline, pins, abstract
     - 208.008 x 160.920 um
     - the same, LEF byte for byte 1.2's

Worst setup at SS is within 5 ps of 1.2's (a goal of the configuration), and setup
and hold are non-negative in both modes at every corner. The SLVT share and the
port budgets are 1.2's, since no cell and no constraint changed.

Changes
~~~~~~~

- ``FAIL_SEEN`` in the RTL (``eco/fail_seen/pdec_seq.patch``), the model
  (``model.patch``) and the testbench (``pdec_tb.patch``). The interface
  specification gives bit 6 with its reset value and every case in which a failing
  codeword meets a core reset, a status capture in flight or a ring reset.
- Testbench of 1.3: bit 6 of every codeword's ``STAT_DEC`` compared with the model in
  all twelve runs, and five scenarios on five of them (verification reference,
  Release 1.3). Hand mutants of the changed lines (``make eco-mutants``, 16 of 16
  caught).
- Base testbench, which 1.2's RTL passes: the ``ring_reset`` run times thirteen
  starts around a ring reset, which catches the ``cfg_ack`` survivor, and the
  interface gives the snapshot's latency in that window. The held state check
  catches the other five survivors at registers and clock pins, which no port shows
  (verification reference, Surviving mutants).
- ``make metal-eco`` builds 1.3's layout from 1.2's routed database, ``make
  base-layers`` also lists the changed masks, ``make eco-checks`` runs every own check
  on 1.3's layout and RTL, and ``make signoff`` signs off 1.2 and then 1.3.
- The interface's reset table now says that ``dec_valid`` may still be high in the
  first cycle of a core reset, as the RTL of every release does.
- Views of 1.3 in ``views/1.3``; ``doc/layout_eco.png`` shows the changed nets.

What each item of the release rests on:

.. list-table::
   :header-rows: 1

   * - Item
     - Test or run
   * - Specification and model first: bit 6, reset value, the meeting cases
     - interface specification (``FAIL_SEEN``), ``model.patch``, ``make
       eco-bench-inputs``
   * - Five scenarios and bit 6 in the twelve runs, from the model
     - ``make eco-bench-runs`` (12 of 12), bench of so-13, ``make eco-bench-released``
       (each scenario fails on 1.2's RTL), CI step ``eco-bench-ci``
   * - Twelve base runs on 1.2's and 1.3's RTL, 4,557, 48 and 2 cycles
     - bench of so-12 and so-13
   * - Mutants of the changed module, coverage of the new lines
     - mutants of so-13, ``make eco-mutants`` (16 of 16), coverage of so-13 (lines
       100%, branches 99.8%, the new branch taken both ways)
   * - Surviving mutants answered
     - ``ring_reset`` run (cfg_ack), ``make held-state-faults`` (five), survivor
       record
   * - ECO stage on 1.2's database as make rebuilds it, no cell changed
     - ec-2, ``frozen`` of so-13 (0 cells added, removed, resized or moved)
   * - Base layers and changed masks
     - ``make base-layers`` (ml-1, and in ``make eco-checks``), ``frozen`` layers of
       so-13
   * - Equivalence of 1.3's netlist with 1.3's RTL, spare register paired; not on 1.2's
     - ``make eco-equiv`` (exit 0), ``make eco-equiv-base`` (exit 2)
   * - Spares left by kind and clock, the others held to the plan
     - ``make eco-spares``, ``eco-check-floorplan``, ``eco-check-cells``
   * - Own checks on 1.3: scan flush, four-state reset, floorplan, cells, clock,
       macro clocks, power and idle power
     - ``make eco-checks`` (twelve steps)
   * - DRC windows that the changed shapes cross (27 of 27 read)
     - sign-off record, DRC windows of release 1.3 (default draw, seeds 24, 18, 6,
       42 and 111)
   * - Targets of 1.3
     - goals of so-13 and so-14 (17 of 17)
   * - 1.2's configuration still passes, and ``make signoff`` runs both from a
       clean clone
     - so-12, and the release run so-14
   * - Views of 1.3, LEF unchanged
     - ``rebuilt`` of so-13, ``eco-abstract``, ``eco-views-check`` (125 checks)
   * - Records renewed
     - so-12 (pdec), so-13 (pdec-eco)

Known limitations
~~~~~~~~~~~~~~~~~

Those of 1.2 stand, but for the mutants: sign-off's draw still counts five
survivors, since it runs the testbench alone and they change no port, and each of
them fails the held state check. All 27 DRC windows that 1.3's new shapes cross
were read by six draws of the kit's deck, all clean, the one on the east edge only
by seed 111 of 128 previewed (sign-off record, DRC windows of release 1.3). The equivalence of 1.3 needs the spare register paired by
name, and the same job on 1.2's netlist ends as no answer (exit 2), not as a
disproof. Sign-off's ``frozen`` check can't hold M1, because it counts the new VIA12s
inside cell pins as M1 wires, while the GDS shows the M1 mask unchanged. The model's
resets serve cases with no bursts, one lifting size and the default configuration,
and a codeword that leaves 8 to 16 cycles before a core reset is not covered. The
router moved ten nets that the edits did not touch.

Building releases 1.2 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is commit c4a8998 and release 1.1 commit 5b69a51. Each stays buildable:
check it out in a clean clone, with an empty build folder, and run ``make signoff
SIGNOFF_ARGS=--release``. ``signoff lock`` passes on both commits.

Release 1.2
-----------

Release 1.2 makes the block ready for a late change. Its base layers now carry 713
spare cells in 44 groups, and a metal-only ECO stage connects them from a committed
list of edits without adding, moving or resizing any cell. A trial change, a new
sticky status flag, was made with the stage and signed off on its own layout. The
RTL, the function, the ports, the cycle counts and the outline are those of 1.1, and
the testbench is the released one, unchanged.

Sign-off
~~~~~~~~

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of 7d87487, with an empty
build folder and an empty home folder, rebuilt the block from the RTL to the GDS
and the views and gave SIGNOFF PASS with 29 checks passed, and all eight own checks
passed (run so-10, sign-off record). The release commit is c4a8998. ``make signoff
SIGNOFF_ARGS=--release`` in a clean clone of it, with an empty build folder and an
empty home folder, gave SIGNOFF PASS under the release bars: 30 checks passed,
``lock``, ``rebuilt`` and ``record`` among them, and frozen, antenna, levels and
faults were not applicable. All eight own checks passed (run so-11), and its layout,
netlists, parasitics and GDS are byte for byte so-10's. The commits after c4a8998
change documents and records only.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (so-8)
     - 1.2 (so-10)
   * - Power at the bench workload
     - 47.7 mW
     - 47.6 mW
   * - Energy of the workload (28,051 ns)
     - 1,337 nJ
     - 1,336 nJ
   * - Power, idle with both clocks running
     - 22.1 mW (pw-5)
     - 22.1 mW (pw-8)
   * - Setup, func, SS / FF
     - +77.6 / +235.6 ps
     - +74.9 / +232.2 ps
   * - Setup, shift, SS
     - +509.8 ps
     - +405.2 ps
   * - Hold, FF, func / shift
     - +7.3 / +7.3 ps
     - +7.8 / +2.5 ps
   * - Clock skew, port registers from the mean
     - 25 ps, 15 ps
     - 41 ps, 21 ps
   * - Static drop
     - 0.47%
     - 0.47%
   * - Placed cells, spares among them
     - 56,868
     - 57,521, 713 (82.2 um2, 0.93% of the cell area)
   * - Hold buffers
     - 1,948
     - 2,014
   * - SLVT share
     - 5.4%
     - 5.0%
   * - Decode at Z = 32, resync, pass-through
     - 4,557, 48 and 2 cycles
     - the same
   * - Outline
     - 208.008 x 160.920 um
     - the same

Setup at SS lost 2.7 ps to the new placement. Shift setup lost 105 ps on a
configuration crossing in the east strip, which now also holds nine spare groups,
and keeps 405 ps (sign-off record, so-10).

Changes
~~~~~~~

- Spare cells: a stage after the supply grid places 44 groups of 16 cells
  (inverters and buffers of two strengths, NAND2, NOR2, AOI21, OAI21, AO22 as a mux,
  XOR2, XNOR2, a scan register on ``clk`` and a tie cell), 35 on a grid and nine
  beside the schedule unit, the sequencer, the status flags and the ring node;
  groups in the east strip carry a register on ``ring_clk`` too. They are fixed
  before placement, carry the dont-touch mark through every repair, and their
  registers are clocked and scanned like the others (floorplan reference, Spare
  cells). The floorplan and cell checks hold them to their plan.
- Metal-only ECO stage: ``make metal-eco`` applies a list of edits to the released
  routed database, routes the touched nets again, fills, and writes DEF, netlist,
  parasitics and GDS into a build folder of its own. ``make base-layers`` compares
  such a layout with its base, and ``make metal-eco-cells`` holds it to the plan of
  spares (metal-only ECO record).
- Trial change: ``FAIL_SEEN`` as bit 6 of ``STAT_DEC``, kept in ``eco/trial/`` as
  patches of the RTL, model and testbench, a list of edits and a sign-off
  configuration of its own. It is not part of the release's function.
- The equivalence job can pair a spare register taken into use with the RTL
  register whose part it plays (``tools/README.rst``).
- Hold buffer record: the causes of the scan link and register path buffers
  (ho-4 to ho-11). DRC: ten further draws on the release GDS, each clean, read 250
  of the 357 windows until no previewed seed added five; 107 were never read
  (sign-off record, DRC windows of release 1.2).
- Views built anew and committed. The layout pictures frame the spare groups.

Trial change
~~~~~~~~~~~~

``FAIL_SEEN`` became bit 6 of ``STAT_DEC`` in the metal and via layers alone. Six
spares of two groups (a NAND2, an OAI21, an INVx4 and a scan register in the
sequencer's group, an inverter and an AO22 in the east strip) and 36 edits on 14
nets did it, with 245 um more wire, and the stage ran in about a minute (ec-1).
The status copy, the ring's copy and the shadow of the bit were already in the
netlist, so no ring-side spare register was needed. The trial's netlist was proved
equal to the changed RTL (``make trial-equiv``, exit 0), its base layers equal to
1.2's (bl-3), and sign-off's equiv, slack, corners, routing, drc, lvs, electrical,
bench and frozen checks passed on its layout (tr-1), with setup and hold at every
corner within 0.007 ps of so-10's. The changed logic keeps 99 ps of setup at SS
and 38 ps of hold at FF (metal-only ECO record).

What each item of the release rests on:

.. list-table::
   :header-rows: 1

   * - Item
     - Test or run
   * - Testbench and vectors as released, twelve runs
     - ``signoff lock`` and bench in so-10 and so-11 (decode 4,557, resync 48,
       pass-through 2 cycles)
   * - Spare cells planned, placed, fixed, tied and kept out of repair
     - floorplan reference (Spare cells), ``make check-floorplan`` and ``make
       check-cells`` in so-10 and so-11, their five faults each
       (``check-floorplan-faults``, ``check-cells-faults``)
   * - Spare registers against sign-off's scan, clock and structure checks
     - structure, clocks, crossings, equiv, rtl and gatesim of so-10, ``make
       scan-flush`` in so-10
   * - Metal-only ECO stage
     - metal-only ECO record, ec-1
   * - Base-layer check, and its failures on a moved and a resized cell
     - metal-only ECO record, bl-1 to bl-3
   * - Trial change: equivalence, base layers, sign-off
     - metal-only ECO record: ``make trial-equiv`` (exit 0), bl-3, tr-1
   * - DRC windows of the release GDS
     - sign-off record, DRC windows of release 1.2 (seeds 23, 24, 19, 10, 7, 1, 9,
       8, 2 and 17)
   * - Hold buffer classes and causes
     - hold buffer record, ho-4 to ho-11
   * - Power, timing, outline, cells targets
     - so-10, and the release run so-11
   * - Views, integration reference and record
     - ``rebuilt`` and record checks of so-11, ``make views-check`` (125 checks),
       integration reference (Spare cells and metal-only changes)

Known limitations
~~~~~~~~~~~~~~~~~

Those of 1.1 stand. A spare register can't be marked dont-touch while the stitch,
the clock tree and hold repair connect its pins, so for those steps the mark is
lifted from the registers alone, and the checks catch any change to them. The spare
registers in the east strip head seven of the nine scan chains. The equivalence
checker pairs a spare register taken into use with its RTL register only by a name
given in its copy of the netlist (``eco/trial/pairs.txt``). Sign-off's DRC read 8 of
the 23 windows that the trial's new wires cross.

Building release 1.1
~~~~~~~~~~~~~~~~~~~~

Release 1.1 is commit 5b69a51 and stays buildable: check it out in a clean clone,
with an empty build folder, and run ``make signoff SIGNOFF_ARGS=--release`` as for
1.2. The locked testbench, vectors and limits are those it was released with, and
``signoff lock`` passes on that commit.

Release 1.1
-----------

Release 1.1 recovers power. The block sits in a handset modem whose battery life is
set by its idle and paging power, and in 1.0.1 the eleven clock pins of the APP and
message macros drew 31.5 mW, 45% of the block, on every edge whether the macros
were accessed or not, idle included. 1.1 clocks each of those pins only in the
cycle of an access. The function, the ports, the cycle counts, the timing at the
ports and the outline are those of 1.0.1, and the testbench is the released one,
unchanged.

Sign-off
~~~~~~~~

The release commit is 5b69a51. ``make signoff SIGNOFF_ARGS=--release`` in a clean
clone of it, with an empty build folder and an empty home folder, rebuilt the block
from the RTL to the GDS and the views and gave SIGNOFF PASS under the release bars:
30 checks passed, ``lock``, ``rebuilt`` and ``record`` among them, and frozen,
antenna, levels and faults were not applicable. All eight own checks passed (run
so-9, sign-off record). The record had been renewed by ``make signoff
SIGNOFF_ARGS=--record`` in a clean clone of 54a8e9e (run so-8), whose layout,
netlists, parasitics and GDS so-9 rebuilt byte for byte. The commits after 5b69a51
change documents and the records' scripts only.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1 (so-7)
     - 1.1 (so-8)
   * - Power at the bench workload
     - 70.1 mW
     - 47.7 mW
   * - Energy of the workload (28,051 ns)
     - 1,966 nJ
     - 1,337 nJ
   * - Power, idle with both clocks running
     - 53.7 mW
     - 22.1 mW
   * - Setup, func, SS / FF
     - +79.8 / +236.9 ps
     - +77.6 / +235.6 ps
   * - Setup, shift, SS
     - +456.1 ps
     - +509.8 ps
   * - Hold, FF, both modes
     - +7.9 ps
     - +7.3 ps
   * - Clock skew, port registers from the mean
     - 22 ps, 13 ps
     - 25 ps, 15 ps
   * - Static drop
     - 0.85%
     - 0.47%
   * - Placed cells, hold buffers
     - 58,463, 4,088
     - 56,868, 1,948
   * - Cells after synthesis, registers
     - 50,800, 12,717
     - 50,953, 12,719
   * - SLVT share
     - 4.3%
     - 5.4%
   * - Decode at Z = 32, resync, pass-through
     - 4,557, 48 and 2 cycles
     - the same
   * - Outline
     - 208.008 x 160.920 um
     - the same

Power figures include the specification's 17 mW of macro figures, which sign-off
adds to each macro. The idle figures come from ``make power-idle`` on each layout
(pw-3 and pw-5, power record).

Changes
~~~~~~~

- RTL: ``pdec_ram_app`` and ``pdec_ram_msg`` put a clock gate in front of each macro
  clock pin, enabled by that pin's access (the APP read enable, the APP write
  enable, the message chip enable), with the test enable on ``scan_en``. A stopped
  macro keeps its contents and its read register, as with its enable low.
- RTL: ``pdec_app`` and ``pdec_msg`` clock the APP write word and the APP and
  message read words only in the cycles that load them.
- RTL: the schedule unit's two array reads are guarded and read 0 past the end, so
  synthesis no longer warns of them. The assertions stay.
- Clock tree: each macro's own gate is placed beside its pin, sized to ICGx5, and
  the gates of one macro column share a branch buffer fed two buffers below the
  clock port. The macros are clocked 22 to 37 ps ahead of the registers at FF,
  which meets their 50 ps of input hold without buffers. Setup repair after the
  tree aims 60 ps past the period (15 in 1.0.1).
- Own checks: ``make macro-clocks`` (every gated macro clock pin has one edge for
  each access and none otherwise, the word gates open only for their accesses),
  in CI and in ``make signoff``. ``make power-idle``, ``make power-check`` and ``make
  hold-classes`` give the records' figures. ``make check-clock`` prints its verdict
  on every run.
- Views: built anew and committed in ``views/``. The hand-off constraints and the
  timing models change with the layout, and the integration reference's power
  figures are renewed.

What each item of the release rests on:

.. list-table::
   :header-rows: 1

   * - Item
     - Test or run
   * - Testbench and vectors as released, twelve runs
     - ``signoff lock`` and bench in so-8 and so-9 (decode 4,557, resync 48,
       pass-through 2 cycles)
   * - Power record before the change, predicted savings, idle power
     - power record: pw-1 to pw-3 on so-7's layout
   * - Macro clocks gated at their accesses
     - macro clock check mc-1 to mc-7, sign-off's power in so-8 (macro clock pins
       11.2 mW against 31.6 mW)
   * - Clock tree with the gates, arrivals and enable setup
     - backend record be-10 to be-14, floorplan reference (Clock tree), so-8's
       slack and clocks checks
   * - Register gating and the clock tree's power
     - power record, so-8 (clock power 4.09 mW against 4.75 mW)
   * - Hold buffers by cause, before and after
     - hold buffer record, ho-1 (1.0.1) and ho-3 (1.1)
   * - Guarded array reads
     - synthesis log of so-8, assertions in every bench run
   * - Power, timing, outline, cells targets
     - so-8, and the release run so-9
   * - Views and record
     - ``rebuilt`` and record checks of so-9, ``make views-check`` (125 checks)
   * - Verdict of ``check-clock`` printed each time
     - the log of so-8 and so-9

Known limitations
~~~~~~~~~~~~~~~~~

Those of 1.0.1 stand, except the schedule unit's reads past an array's end, which
are now guarded. 1,948 hold buffers remain: most stand behind input ports, where
the input delay counts from one register's early clock and the capture uses
another register's late clock, and on the reference macro, which still shares its
resync unit's gate (hold buffer record). A clock gate held open changes no port,
so sign-off's mutant check cannot see one. The macro clock check holds the
fourteen new gates to their accesses in the workload run only.

Building release 1.0.1
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0.1 is commit 239bc20 and stays buildable: check it out in a clean
clone, with an empty build folder, and run ``make signoff SIGNOFF_ARGS=--release``
as for 1.1. The locked testbench, vectors and limits are those it was released
with, and ``signoff lock`` passes on that commit.


Release 1.0.1
-------------

Release 1.0.1 hands over the same hard macro as 1.0, with the same RTL logic and
layout, and corrects its hand-off: the constraint files now time the ports as the
block's own constraints do, the views repeat from build to build and are
committed, and the documents say what the timing models carry and how the readies
behave after a restore.

Sign-off
~~~~~~~~

The release commit is 239bc20. ``make signoff SIGNOFF_ARGS=--release`` in a clean
clone of it, with an empty build folder and an empty home folder, rebuilt the block
from the RTL to the GDS and the views and gave SIGNOFF PASS under the release bars:
30 checks passed, ``rebuilt`` among them, and frozen, antenna, levels and faults were
not applicable. All seven own checks passed, views-check with 125 checks (run so-7,
sign-off record). Every figure equals 1.0's, and the record check passed against
them.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 in so-5 (1.0) and so-7 (1.0.1)
   * - layout DEF (``eco.def``)
     - ``14cd01d2...6a25df39``, the same
   * - scan netlist (``pdec.v``)
     - ``08f8d468...67833c05``, the same
   * - parasitics (``pdec.spef``)
     - ``fb5f4236...ed5daf74``, the same
   * - synthesized netlist
     - ``01376add...69305db4``, the same
   * - GDS (``eco.gds``, ``pdec.gds``)
     - ``f335185c...eb0eb010`` and ``1ecebe85...da566719``

The GDS of 1.0 carries the time it was written in its library header and in each of
its 265 cell headers. 1.0.1 writes zeros there, and the two files differ in those
266 date fields alone, out of 9,654,283 records. Two merges of one layout now give
the same file.

Changes
~~~~~~~

- Each hand-off constraint file writes in, for every port, the clock arrival that
  gives that port the slack of the block's own constraints: the reference register's
  late arrival for setup and early arrival for hold, with the shared clock path
  credited on outputs. 1.0 wrote in the mean arrival, which gave the top up to
  19.8 ps more port slack at SS. ``make views-check`` now times the netlist with its
  parasitics under both sets of constraints and fails on a gap over 1 ps; the largest
  gap is 0.01 ps.
- No view holds a build folder, a date or the writer's version. The abstract, the
  four timing models and the four constraint files are committed in ``views/``
  (``make views-update``), and sign-off's ``rebuilt`` check holds them to the build.
- The integration reference states which margins the timing models carry (the 5%
  OCV on their setup and hold arcs, none on their delay arcs, no clock uncertainty
  but in the minimum period) and what the top applies. ``make views-check`` times
  each model with and without a 5% derate on its arcs.
- One Python interpreter, an environment over the system's site packages, builds
  everything, and ``make python-check`` stops early on one that lacks a module
  (README, Python).
- Two assertions hold the schedule unit's reads past an array's end; the
  synthesized netlist is byte for byte the same (verification reference).
- The interface specification gives the readies after a start with the exact count
  from the start, one cycle longer with a restore, as the RTL has always done, and
  the testbench checks that count from the ports.

Known limitations
~~~~~~~~~~~~~~~~~

Those of 1.0 below stand, except the hand-off constraints, which no longer give
the top more margin than the block's own, and the top's derates on the models,
which are now stated. The schedule unit's reads past an array's end are left to the
next RTL revision.

Release 1.0
-----------

Release 1.0 hands the paging fast-resync and short-LDPC decoder to the modem top
as one hard macro, ``pdec``, of 208.008 x 160.920 um on ASAP7 at 941 ps. The
function, the ports and the integration rules are those of the specification,
the interface specification and the integration reference.

Sign-off
~~~~~~~~

The release commit is 0cf547a. ``make signoff SIGNOFF_ARGS=--release`` in a clean
clone of it, with an empty build folder and an empty home folder, rebuilt the
block from the RTL to the GDS and the views and gave SIGNOFF PASS under the
release bars, with nothing open: 29 checks passed (frozen, antenna, rebuilt,
levels and faults not applicable), and all seven own checks passed (run so-5,
sign-off record). Its layout, netlist, abstract, parasitics and timing models are
byte for byte those of run so-4 at commit ba91c92, the closure run, and its
figures equal so-4's. The commits after 0cf547a add the
records of so-5 and of the last DRC seeds and change no built file.

.. list-table::
   :header-rows: 1

   * - Figure
     - so-5
   * - Setup, func, SS / FF
     - +79.8 / +236.9 ps
   * - Setup, shift, SS / FF
     - +456.1 / +724.6 ps
   * - Hold, SS / FF, both modes
     - +19.7 / +7.9 ps
   * - Clock skew, port registers from the mean
     - 22 ps, 13 ps
   * - Static drop, VDD / VSS
     - 0.85% / 0.78%
   * - Power at the workload
     - 70.1 mW
   * - Placed cells, cells after synthesis
     - 58,463, 50,800
   * - Decode at Z = 32, resync, pass-through
     - 4,557, 48 and 2 cycles

Views
~~~~~

``make views`` writes the GDS, the abstract, the scan netlist, the parasitics,
Liberty models of both modes at SS and FF, and one constraint file for each mode
and corner with the mean clock arrival of that corner written in. ``make
views-check`` read them in fresh sessions with nothing else but the kit: the
abstract was placed and its 786 signal pins reached by routing, the models and
the netlist with its parasitics were timed with the views' constraints in both
modes at both corners, and the pins of the abstract, the models and the netlist
were found to be one set. It passed with 113 checks in so-4 and so-5 (views run
record).

Known limitations
~~~~~~~~~~~~~~~~~

- Timing through the three SRAM macro types, power and IR drop rest on their
  typical-only views with a 10% derate, and one set of RC rules serves both
  corners, so these figures are estimates.
- Sign-off counts each macro at its typical view's internal power plus the
  specification's figure for it. The top plans with the 70.1 mW of so-5
  (integration reference, Power).
- Sign-off's DRC reads 72 of the die's 357 windows a run. Ten draws on the
  released GDS read 248 windows, all clean; 109 were never read, mostly over the
  macros and along the die edge (sign-off record).
- Six mutants survive and one branch is never taken, each explained in the
  verification reference.
- The hand-off constraints count from the mean clock arrival and leave the top
  a little less margin at the ports than the block's own constraints.
- The RTL supports 32 lanes only (specification, Other lane counts).
- The top's supply grid, its derates on the models and the GDS in a top were
  not tried (views run record).
