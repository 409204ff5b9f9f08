Release 2.2 runs
================

Runs that decided release 2.2: a restoring start that drops a loading codeword
now drops the beat that waits at the port in the beat gap too. The run table
(``runs/runs.csv``) gives each run's commit.

The defect
----------

Below Z = 16 ``llr_ready`` is low for ceil(16/Z) - 1 cycles after each beat. In
release 2.1 a start with ``seq_restore`` at 1 taken in cycle s, with s and s + 1
both in such a gap, dropped the loading codeword in s + 1, but the next beat,
which the source held at the port as the handshake requires, was taken in
s + 5 after the flush as the first beat of a new codeword. Every later codeword
was then framed one beat off. The loader now opens the port in the abandon cycle
whatever the gap (``rtl/pdec_ldr.sv``, e01e3b8), so the held beat leaves with the
codeword.

The same cause was looked for at the TRS port, which frames bursts by
``trs_first``: a held beat of an abandoned burst is taken later outside a burst
and ignored (specification, Burst framing), so nothing changed there. A beat held
across a core reset is a different case: the interface gives no rule for the
source at a core reset, and the block takes such a beat after the reset as a
first beat. It is listed as open.

The new test ``start_held_beat`` (inside the ``config_hold`` run) failed on the
loader of f0ecabf at 941 and 800 ps in 12 of its 15 starts, and passes on
e01e3b8 (verification reference).

Layouts be-23 and be-24
-----------------------

``make GRADE=base layout`` and ``make GRADE=fast layout`` at e01e3b8, four threads
each, side by side, about ten minutes from synthesis. The flow's settings are
those of release 2.1. The abstract of each grade is 2.1's byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure (the flow's final report)
     - be-23, 941 ps
     - be-24, 800 ps
   * - Worst setup, func
     - +85.1 ps, ``u_trs_angle.y[10]``
     - +14.1 ps, ``u_trs_desc.abandon_backlog[1]``
   * - Worst hold
     - +7.4 ps
     - +7.0 ps
   * - Hold cells (``hold<N>``)
     - 972
     - 1,405

The 1.25 GHz grade's margin fell from +37.7 ps (be-22) to +14.1 ps. Its worst
paths now run from ``trs_first`` and ``seq_start`` into the TRS framing unit's
abandon count (+12.3 and +18.8 ps in the port path check of so-22), which the
loader change does not touch. The router's timer gave +9.4 ps after placement,
-1.8 ps after the clock tree and +13.1 ps on the global routes, so the change of
placement that the new netlist brought moved the margin, not a new path. The
layouts met every target, and no setting was changed to win the margin back.

Sign-off record so-22
---------------------

``make signoff THREADS=7 SIGNOFF_ARGS=--record`` at dddbca9 in the working build
folder (the layouts above, with their views committed in dddbca9), both grades,
52 minutes:

.. code-block:: text

   run-base: SIGNOFF PASS pdec: 29 passed; not applicable: frozen, antenna, levels, faults, record
   run-fast: SIGNOFF PASS pdec_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record
   own-base: 8 passed, 1 failed
   own-fast: 8 passed, 1 failed
   after-base: 5 passed, 0 failed
   after-fast: 5 passed, 0 failed
   signoff: failed own-base own-fast

The failing own step was ``macro-clocks``, in its held state check, in both
grades:

.. code-block:: text

   FAIL: test=config_hold,seed=14: lane 2 main clock: 635 edges at lifting sizes of 2 or less
   FAIL: test=config_hold,seed=14: lane 2 push clock: 197 edges at lifting sizes of 2 or less
   FAIL: test=config_hold,seed=14: lane 3 main clock: 635 edges at lifting sizes of 3 or less
   check_held_state: FAIL: 6 problems

The check's window monitor framed codewords by counting beats and did not know
that a restoring start drops one, so after the drops of ``start_held_beat`` at
Z = 2 it charged the decode of a Z = 4 codeword to Z = 2. Earlier drops came at
one lifting size and hid this. The monitor now drops the codeword as the
interface does (ecda47d). ``make macro-clocks`` on the same layouts then passed
in both grades (``check_macro_clocks: PASS``, ``check_held_state: PASS``), and
``make GRADE=fast held-state-faults`` still caught all five faults of the check.
The release run below ran every own step with the mended check.

``record`` wrote 16 figures of each grade to ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0625 GHz grade
     - 1.25 GHz grade
   * - Setup, func, SS / FF
     - +97.9 / +238.3 ps
     - +13.2 / +122.9 ps
   * - Setup, shift, SS
     - +373.1 ps
     - +328.2 ps
   * - Hold, worst (FF)
     - +5.4 ps
     - +7.2 ps
   * - Clock skew, port registers from the mean
     - 39.3 ps, 23.4 ps
     - 26.1 ps, 15.0 ps
   * - Power at the workload (sign-off), power-check, idle
     - 46.401, 46.329, 22.274 mW
     - 51.281, 51.180, 22.910 mW
   * - Static drop, ``VDD``
     - 0.488%
     - 0.538%
   * - Placed cells, cell area, wire
     - 54,931, 8,617.5 um2, 466,030 um
     - 57,475, 8,821.2 um2, 485,607 um
   * - SLVT share (check-cells)
     - 6.2% (RVT 80.7%, LVT 13.2%)
     - 7.9% (RVT 73.4%, LVT 18.7%)
   * - Synchronizer settling, least clk stage pair (floor)
     - 681.1 ps (470 ps)
     - 557.3 ps (400 ps)
   * - Port paths, worst setup at SS
     - +115.0 ps, ``dec_ready`` to ``u_ldr.accepting``
     - +12.3 ps, ``trs_first`` to ``u_trs_desc.abandon_backlog[1]``
   * - ``llr_ready``, setup at SS
     - +196.5 ps
     - +97.5 ps, from ``u_ldr.receiving``
   * - Coverage: lines, branches
     - 100%, 99.8%
     - 100%, 99.8%
   * - Mutants caught: all, control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Bench figures: decode, resync, pass-through
     - 6,437, 48, 2 cycles
     - 6,437, 48, 2 cycles

Release run so-23
-----------------

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a clean clone of 5398229, the
release commit, with an empty build folder, an empty home folder and the Python
environment that ``.ci/run`` makes, 88 minutes. It built both grades from the RTL
and gave SIGNOFF PASS for each under the release bars, with every own step:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 4 s
   PASS  slack        36 of 36 items passed, 441 s
   PASS  bench        16 of 16 items passed, 1050 s
   PASS  coverage     3 of 3 items passed, 1117 s
   PASS  gatesim      24 of 24 items passed, 1618 s
   PASS  drc          3 of 3 items passed, 1704 s
   PASS  mutants      2 of 2 items passed, 1850 s
   PASS  goals        17 of 17 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pdec: 30 passed; not applicable: frozen, antenna, levels, faults

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 6 s
   PASS  slack        36 of 36 items passed, 358 s
   PASS  coverage     3 of 3 items passed, 1192 s
   PASS  bench        16 of 16 items passed, 1194 s
   PASS  gatesim      24 of 24 items passed, 1898 s
   PASS  drc          3 of 3 items passed, 2012 s
   PASS  mutants      2 of 2 items passed, 2188 s
   PASS  goals        17 of 17 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pdec_fast: 30 passed; not applicable: frozen, antenna, levels, faults

   own-base: 9 passed, 0 failed
   own-fast: 9 passed, 0 failed
   after-base: 5 passed, 0 failed
   after-fast: 5 passed, 0 failed
   signoff: both grades passed every step

Every figure of sign-off equals so-22's, and the layouts are so-22's byte for
byte: ``eco.def`` ``9febf7c0...`` and ``b5162c5d...``, ``eco.gds`` ``25eb1545...``
and ``d19bcefe...``, synthesized netlists ``33e5daac...`` and ``ed3b5a82...`` (1.0625
and 1.25 GHz grade). ``rebuilt`` found views/ and views/fast/ equal to the views
just built.

A first start of the same run was made in a clone with no copy of the owner's
locked files beside it, so its lock check had nothing to compare (N/A, 29 checks
passed in the 1.0625 GHz grade). It was stopped during the 1.25 GHz grade's checks
and is not a release run; its layouts, byte for byte the ones above, served the
DRC draws below.

DRC windows of release 2.2
--------------------------

The GDS of both grades, byte for byte the one that so-22 and so-23 read, was
checked by the kit's deck on further draws, as each earlier release's GDS was. The
draws read the GDS that a first start of the release run built in a clean clone
of 5398229 (below). Seeds 1 to 30 of the 1.25 GHz grade were previewed with
``signoff run signoff/pdec_fast.toml --only drc --seed N -j 1`` in folders of
their own, each stopped once its 72 window files were written, and counted with
``scripts/drc_windows.py`` against a preview of the default draw. The seeds were
chosen in the order of the windows each adds to those read before, until the
count passed 250. The 1.0625 GHz grade's eleven seeds were chosen the same way
from previews on the same GDS whose files were not kept; the counts below are of
the full draws. The draws ran in full (``-j 2``, six or seven at a time, about 35
to 42 minutes each) in that clone's build folder. Every draw passed, with no
marker of a class that stock blocks do not have. They are listed in the order
they ended, each with the windows it adds to the default draw and the draws above
it:

.. code-block:: text

   base seed 23:  PASS  drc  3 of 3 items passed, 2179 s   76281 stock markers in 16 rules   +56 windows
   base seed 1:   PASS  drc  3 of 3 items passed, 2113 s   74884 stock markers in 16 rules   +28 windows
   base seed 2:   PASS  drc  3 of 3 items passed, 2087 s   75837 stock markers in 16 rules   +23 windows
   base seed 14:  PASS  drc  3 of 3 items passed, 2079 s   74032 stock markers in 16 rules   +14 windows
   base seed 8:   PASS  drc  3 of 3 items passed, 2201 s   73790 stock markers in 16 rules   +13 windows
   base seed 17:  PASS  drc  3 of 3 items passed, 2252 s   74767 stock markers in 16 rules   +10 windows
   base seed 19:  PASS  drc  3 of 3 items passed, 2203 s   75186 stock markers in 16 rules   +11 windows
   base seed 28:  PASS  drc  3 of 3 items passed, 2321 s   73222 stock markers in 16 rules   +8 windows
   base seed 9:   PASS  drc  3 of 3 items passed, 2351 s   75134 stock markers in 16 rules   +12 windows
   base seed 11:  PASS  drc  3 of 3 items passed, 2513 s   76563 stock markers in 16 rules   +6 windows
   base seed 7:   PASS  drc  3 of 3 items passed, 2279 s   74990 stock markers in 16 rules   +5 windows
   fast seed 8:   PASS  drc  3 of 3 items passed, 2096 s   73236 stock markers in 16 rules   +49 windows
   fast seed 19:  PASS  drc  3 of 3 items passed, 2139 s   75196 stock markers in 16 rules   +35 windows
   fast seed 23:  PASS  drc  3 of 3 items passed, 2284 s   75612 stock markers in 16 rules   +28 windows
   fast seed 9:   PASS  drc  3 of 3 items passed, 2198 s   74966 stock markers in 16 rules   +18 windows
   fast seed 24:  PASS  drc  3 of 3 items passed, 2200 s   72541 stock markers in 16 rules   +13 windows
   fast seed 10:  PASS  drc  3 of 3 items passed, 2362 s   72983 stock markers in 16 rules   +10 windows
   fast seed 2:   PASS  drc  3 of 3 items passed, 2238 s   75364 stock markers in 16 rules   +7 windows
   fast seed 28:  PASS  drc  3 of 3 items passed, 2369 s   73354 stock markers in 16 rules   +9 windows
   fast seed 17:  PASS  drc  3 of 3 items passed, 2415 s   75283 stock markers in 16 rules   +6 windows
   fast seed 15:  PASS  drc  3 of 3 items passed, 2445 s   74656 stock markers in 16 rules   +6 windows

The default draws of so-23 read the same windows as the first start's draw of
the 1.0625 GHz grade and the preview of the 1.25 GHz grade's. With them the further draws read 258 of the 357 windows of the 1.0625 GHz
grade's GDS (eleven seeds) and 253 of the 1.25 GHz grade's (ten seeds); 99 and
104 were never read. In the maps below (north up, west left) ``#`` is a window
read and ``.`` one never read. 1.0625 GHz grade::

   ###.#....####..#.##.#
   #####..#########...##
   .##.#.##########..###
   ....#.##########..##.
   .####.##########...##
   .####.##############.
   #.###.##########...#.
   #.###.##########...#.
   ..##############..###
   .#################.#.
   ..###.##############.
   ####################.
   .###############.###.
   ....############..##.
   ......#..########.##.
   .###...#.#######...#.
   ###..#.....#.###.#.#.

1.25 GHz grade::

   ###...#..####..#.#..#
   #####..#########..##.
   ###.#.##########..###
   ....#.##########...#.
   ..###.##########...##
   .####.#####.########.
   ..###.##########...#.
   #.###.##########...#.
   ..##############..###
   ##################.#.
   ..##################.
   #####################
   .###############.#.#.
   ....############...#.
   ......#..########.##.
   .#.#...#.#######.#.#.
   .##..#.....#.###...#.

CI run ci-17
------------

``.ci/run`` itself (eight threads) in a clean clone of 5e54777, which after the
release commit changes the interface specification and the specification alone,
with an empty home folder, gave 12 passed, 0 failed, in 1,292 s. Sign-off's lock,
design, bench, coverage and mutant checks passed on the 1.25 GHz grade (the
mutant check ended at 422 s), the twelve bench runs and the reset phase sweep at
799 and 801 ps passed, and the placed netlist was proved equal to the RTL. ci-16
ran the same steps in 486 s. The machine was slower throughout that day's runs:
so-23 took 88 minutes where so-21 took 39, and a DRC draw took 35 to 42 minutes
where 2.1's took 15 to 17 at about the same load.
