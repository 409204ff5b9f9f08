Release 2.1 runs
================

Runs that decided release 2.1: the early exit on the syndrome of the final
decisions, and the starts that abandon an open burst or drop a loading codeword.
The run table (``runs/runs.csv``) gives each run's commit.

Trial lt-1: the first layouts of the changed RTL
------------------------------------------------

``make GRADE=base layout`` and ``make GRADE=fast layout`` on four threads each, on
the RTL of 9aed5c1 with a first loader change in the working tree (a start of any
kind dropped a loading codeword, and the abandon of a burst was taken in the
start's own cycle). Each layout took about five minutes to its ECO stage. The
1.0625 GHz grade met timing at the flow's final report (+84.8 ps at SS). The
1.25 GHz grade did not:

.. code-block:: text

   u_trs_desc.u_icg.u_cell/ENA (ICGx5_ASAP7_75t_R)  798.59  830.25  -31.66 (VIOLATED)
   u_trs_corr.across_i[16]$_DFF_P_/D (SDFHx3_ASAP7_75t_L) 1016.60 1024.71   -8.11 (VIOLATED)
   u_trs_corr.p_i[0][15]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  999.26 1007.02   -7.72 (VIOLATED)

The worst path ran from ``seq_start`` through the start's accept to the enable of
the TRS framing unit's clock gate, which had to clear the open burst in a cycle
with no beat. A clock gate's enable is sampled early, and the port gives its
input 470 ps of the 800 ps period. The abandon was moved to the cycle after the
start, from a register (``start_cut``), in which ``trs_ready`` is low anyway, and
only the dropping of a beat in the start's own cycle stays on the port's path to
data registers. The loader's drop was made the same way (``restore_cut``), and
both were limited to starts with ``seq_restore`` at 1 (design review, DR-31).
The ``u_trs_corr`` misses were placement noise of the same run and did not
return.

Layouts be-21 and be-22
-----------------------

``make GRADE=base layout`` and ``make GRADE=fast layout`` at ea6847b, four threads
each, side by side, about seven minutes. The flow's settings are those of release
2.0; neither grade needed a change of them.

.. list-table::
   :header-rows: 1

   * - Figure (the flow's final report)
     - be-21, 941 ps
     - be-22, 800 ps
   * - Worst setup, func
     - +86.6 ps, ``g_lane[14].u_lane.min2[2]``
     - +37.7 ps, ``u_trs_desc.blocked``
   * - Worst hold
     - +7.3 ps
     - +8.1 ps
   * - Hold cells (``hold<N>``)
     - 1,439
     - 1,607

By the router's timer the 1.25 GHz layout kept +24.3 ps after placement, +0.3 ps
after the clock tree and +32.4 ps on the global routes (``place.log``,
``post_cts.log`` and ``route.log`` of be-22). The ECO stage found nothing to mend in
either grade and passed the layouts through.
Against release 2.0 the placed cells fell (55,428 and 56,934 against 57,514 and
57,523 in sign-off's count), since the lane queues lost their read signs, and the
new worst paths of the 1.25 GHz grade are the TRS port's, from ``trs_first`` and
``seq_start`` into the framing unit (+36.2 and +37.9 ps in the port path check).

Sign-off record so-20
---------------------

``make signoff THREADS=7 SIGNOFF_ARGS=--record`` at 48aa1f0 in the working build
folder (the layouts above, with their views committed in 4d0edb5),
both grades, 48 minutes. Both gave SIGNOFF PASS and every own step passed:

.. code-block:: text

   run-base: SIGNOFF PASS pdec: 29 passed; not applicable: frozen, antenna, levels, faults, record
   run-fast: SIGNOFF PASS pdec_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record
   own-base: 9 passed, 0 failed
   own-fast: 9 passed, 0 failed
   after-base: 5 passed, 0 failed
   after-fast: 5 passed, 0 failed
   signoff: both grades passed every step

``record`` wrote 16 figures of each grade to ``runs/signoff.csv``. The 1.25 GHz
grade's bench, gate-level, coverage and mutant checks ran at 800 ps for the first
time with every run passing.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0625 GHz grade
     - 1.25 GHz grade
   * - Setup, func, SS / FF
     - +93.452 / +233.444 ps
     - +36.294 / +131.2 ps
   * - Setup, shift, SS
     - +404.3 ps
     - +281.6 ps
   * - Hold, worst (FF)
     - +7.206 ps
     - +7.762 ps
   * - Clock skew, port registers from the mean
     - 39.7 ps, 21.2 ps
     - 30.7 ps, 17.6 ps
   * - Power at the workload (sign-off), power-check, idle
     - 46.194, 46.129, 22.044 mW
     - 51.664, 51.583, 23.049 mW
   * - Static drop, ``VDD``
     - 0.486%
     - 0.538%
   * - Placed cells, cell area, wire
     - 55,428, 8,659.4 um2, 474,146 um
     - 56,934, 8,814.5 um2, 481,583 um
   * - SLVT share (check-cells)
     - 5.6% (RVT 82.1%, LVT 12.3%)
     - 8.6% (RVT 74.1%, LVT 17.4%)
   * - Synchronizer settling, least stage pair (floor)
     - 608.7 ps (470 ps)
     - 523.1 ps (400 ps)
   * - Port paths, worst setup at SS
     - +93.0 ps, ``trs_last`` to ``u_trs_desc.beat_count[2]``
     - +36.2 ps, ``trs_first`` to ``u_trs_desc.blocked``
   * - Coverage: lines, branches
     - 100%, 99.8%
     - 100%, 99.8%
   * - Mutants caught: all, control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Bench figures: decode, resync, pass-through
     - 6,437, 48, 2 cycles
     - 6,437, 48, 2 cycles

Why the workload power fell by about 1.1 mW in both grades, with the decoder
reading every edge twice an iteration, was not analysed. The workload's
codewords take longer at the same traffic, and the lane queues lost 352
registers. The four mutant survivors are the classes that the held state check
catches (verification reference, Surviving mutants): the main clock gate of lane
25 held open, a constant bit in the loader's chunk stage, the TRS framing's
accept stuck at 1 in the single-element register, and the check unit's gate held
open.

CI run ci-14
------------

``make ci THREADS=4`` in a clean clone of 48aa1f0 with an empty home folder and
the Python environment that ``.ci/run`` makes, beside so-20: 12 passed, 0 failed,
631 s. The mutant check ran in full at 800 ps, as did the macro clock and held
state checks. ci-15, the same at acd46cd (the release commit's testbench and
runs, with documents after it) beside the DRC draws below, gave 12 passed, 0
failed, in 613 s. ci-16, ``.ci/run`` itself (eight threads) in a clean clone of
8007652 with an empty home folder on an idle machine, gave 12 passed, 0 failed,
in 486 s.

Release run so-21
-----------------

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a clean clone of bda1633, the
release commit, with an empty build folder, an empty home folder and the Python
environment that ``.ci/run`` makes, 39 minutes. It built both grades from the RTL
and gave SIGNOFF PASS for each under the release bars, with every own step:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      9 of 9 items passed, 2 s
   PASS  slack        36 of 36 items passed, 211 s
   PASS  bench        16 of 16 items passed, 517 s
   PASS  coverage     3 of 3 items passed, 570 s
   PASS  gatesim      24 of 24 items passed, 793 s
   PASS  drc          3 of 3 items passed, 809 s
   PASS  mutants      2 of 2 items passed, 904 s
   PASS  goals        17 of 17 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pdec: 30 passed; not applicable: frozen, antenna, levels, faults

   PASS  bench        16 of 16 items passed, 323 s
   PASS  coverage     3 of 3 items passed, 337 s
   PASS  gatesim      24 of 24 items passed, 799 s
   PASS  mutants      2 of 2 items passed, 908 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pdec_fast: 30 passed; not applicable: frozen, antenna, levels, faults

   own-base: 9 passed, 0 failed
   own-fast: 9 passed, 0 failed
   after-base: 5 passed, 0 failed
   after-fast: 5 passed, 0 failed
   signoff: both grades passed every step

Every figure of sign-off equals so-20's, and the layouts are so-20's byte for
byte: ``eco.def`` ``44e65118...`` and ``5195bd15...``, ``eco.gds`` ``c88aaa98...``
and ``26cea653...``, synthesized netlists ``baca9143...`` and ``a6125b2d...`` (1.0625
and 1.25 GHz grade). ``rebuilt`` found views/ and views/fast/ equal to the views
just built.

DRC windows of release 2.1
--------------------------

The GDS of both grades (be-21 and be-22, byte for byte the ones so-20 and so-21
read) was checked by the kit's deck on further draws, as each earlier release's
GDS was. Seeds 1 to 30 were previewed for each grade with ``signoff run
signoff/pdec.toml --only drc --seed N -j 1`` (``pdec_fast.toml`` for the 1.25 GHz
grade) in folders of their own, each stopped once its 72 window files were
written, and counted with ``scripts/drc_windows.py``. The seeds were chosen in the
order of the windows each adds to those read before, until the count passed 250,
and run in full on the GDS in the main build folder (``-j 2``, five to seven at a time, at commits ac2beed to
acd46cd, which do not change the GDS). Every run passed, with no marker of a class
that stock blocks do not have. They are listed in the order they ended, each with
the windows it adds to the default draw and the draws above it:

.. code-block:: text

   base seed 23:  PASS  drc  3 of 3 items passed, 987 s   74882 stock markers in 16 rules   +60 windows
   base seed 28:  PASS  drc  3 of 3 items passed, 938 s   74170 stock markers in 16 rules   +29 windows
   base seed 2:   PASS  drc  3 of 3 items passed, 954 s   76545 stock markers in 16 rules   +29 windows
   base seed 19:  PASS  drc  3 of 3 items passed, 970 s   75881 stock markers in 16 rules   +19 windows
   base seed 9:   PASS  drc  3 of 3 items passed, 936 s   74833 stock markers in 16 rules   +13 windows
   base seed 8:   PASS  drc  3 of 3 items passed, 948 s   73809 stock markers in 16 rules   +10 windows
   base seed 24:  PASS  drc  3 of 3 items passed, 952 s   73623 stock markers in 16 rules   +9 windows
   base seed 14:  PASS  drc  3 of 3 items passed, 965 s   74947 stock markers in 16 rules   +6 windows
   base seed 17:  PASS  drc  3 of 3 items passed, 972 s   75405 stock markers in 16 rules   +6 windows
   fast seed 23:  PASS  drc  3 of 3 items passed, 1024 s   76490 stock markers in 16 rules   +54 windows
   fast seed 7:   PASS  drc  3 of 3 items passed, 976 s   75908 stock markers in 16 rules   +33 windows
   fast seed 20:  PASS  drc  3 of 3 items passed, 1006 s   76302 stock markers in 16 rules   +25 windows
   fast seed 15:  PASS  drc  3 of 3 items passed, 950 s   74131 stock markers in 16 rules   +17 windows
   fast seed 10:  PASS  drc  3 of 3 items passed, 979 s   73944 stock markers in 16 rules   +12 windows
   fast seed 19:  PASS  drc  3 of 3 items passed, 966 s   75306 stock markers in 16 rules   +11 windows
   fast seed 28:  PASS  drc  3 of 3 items passed, 927 s   73408 stock markers in 16 rules   +9 windows
   fast seed 2:   PASS  drc  3 of 3 items passed, 989 s   76338 stock markers in 16 rules   +8 windows
   fast seed 14:  PASS  drc  3 of 3 items passed, 986 s   75174 stock markers in 16 rules   +6 windows
   fast seed 5:   PASS  drc  3 of 3 items passed, 962 s   75570 stock markers in 16 rules   +5 windows

With the default draw of so-20 the further draws read 253 of the 357 windows of
the 1.0625 GHz grade's GDS (nine seeds) and 252 of the 1.25 GHz grade's (ten
seeds); 104 and 105 were never read. In the maps below (north up, west left)
``#`` is a window read and ``.`` one never read. 1.0625 GHz grade::

   ####..#..####..#.#..#
   #####..#########...#.
   #####.##########..###
   ....#.##########..##.
   .#.##.##########...##
   .#.##.##############.
   ..###.######.###...#.
   #.##############...#.
   ..###.##########..###
   .#################...
   ..##################.
   #####################
   .###############.#.#.
   ....###.########..##.
   .........########.##.
   .#.#...#.#######.#.#.
   .##..#....##.###.#.#.

1.25 GHz grade::

   ###......####..#.##..
   #####....#######..##.
   .#.##.#.########..#..
   ...#..##########..##.
   .###############...##
   ..###.##############.
   #.###.##########...#.
   #.##############...#.
   ..##############..###
   #.###############..#.
   ..##############.###.
   ####################.
   ################...#.
   ....############..##.
   .......##########.#..
   ####....#.######.#.#.
   .##..#....######.#.#.

The windows never read are unchecked by the kit's deck, and were not sorted by
place for this release. The router's own check of the whole die (sign-off's
routing check) found no violation.
