Sign-off runs
=============

so-1
----

The first whole run of ``signoff run signoff/pdec.toml -j 12 --record`` read the
layout of the back-end run be-2 (final DEF and GDS of ``make layout``, netlist of
``make synth``) with the sources of commit 9123342. It gave SIGNOFF PASS. Its figures
are in ``runs/signoff.csv``, which the record check compares with later runs.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 65 s
   PASS  size         2 of 2 items passed, 71 s
   PASS  structure    6 of 6 items passed, 83 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  grid         7 of 7 items passed, 94 s
   PASS  crossings    9 of 9 items passed, 232 s
   PASS  equiv        6 of 6 items passed, 305 s
   PASS  bench        15 of 15 items passed, 308 s
   PASS  macros       15 of 15 items passed, 321 s
   PASS  parasitics   3 of 3 items passed, 330 s
   PASS  electrical   13 of 13 items passed, 330 s
   PASS  coverage     3 of 3 items passed, 339 s
   PASS  slack        36 of 36 items passed, 343 s
           note: paths that touch fakeram7_64x256, fakeram_256x64, fakeregfile_64x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 351 s
   PASS  lvs          7 of 7 items passed, 494 s
   PASS  power        4 of 4 items passed, 862 s
   PASS  routing      6 of 6 items passed, 1157 s
   PASS  gatesim      22 of 22 items passed, 1167 s
   PASS  rtl          7 of 7 items passed, 1179 s
   PASS  ir           2 of 2 items passed, 1265 s
   PASS  drc          3 of 3 items passed, 1322 s
           note: the deck ran on 72 of the die's 357 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1387 s
   PASS  exceptions   3 of 3 items passed, 1432 s
   PASS  clocks       16 of 16 items passed, 1432 s
   PASS  constrained  19 of 19 items passed, 1433 s
   PASS  sdc          21 of 21 items passed, 1433 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_decode_cycles=4557 bench_resync_cycles=48 bench_passthrough_cycles=2 synth_cells=50632 die_area_um2=33473 core_area_um2=31898 cell_area_um2=9066.5 wire_length_um=4.6157e+05 power_mw=69.719 period_ns=0.941 setup_slack_ns=0.043317 hold_slack_ns=0.007579 timed_endpoints=66801 exceptions=11 excepted_endpoints=1052 max_delays_ns=0.941
   SIGNOFF PASS pdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run's own notes say what it left out or estimated.

- Paths through the three macros rest on their typical-only views with a 10% derate,
  and the macros' power is the specification's figure, so timing through them, power
  and IR drop are estimates.
- One set of RC rules serves the slow and the fast corner.
- The kit has no antenna rules and no LVS deck. LVS traced metal and vias to the
  cells' pins without extracting devices, and the macros are black boxes taken as
  their LEF pins.
- DRC ran on 72 of the die's 357 windows. 74,019 markers lie in 16 rules that stock
  blocks break too and are not judged.
- The rtl check rests on 20,000 random cycles for 152 of 39,846 compare points (the
  loader's ``chunk_stage`` registers), and on proof for the rest.
- Static IR drop was computed with ideal supplies over the 19 M9 pin shapes of each
  rail. Glitch power is left out.
- Seven mutants survive, each explained in the verification reference.

so-2
----

``make signoff THREADS=6`` ran in a fresh clone of commit b4f5e00, with an empty build
folder. It synthesized the RTL, took the netlist through every layout stage to the
GDS and the ECO stage, wrote the hand-off views, ran the whole sign-off (with the
record check against so-1) and then every own check. It took 48 minutes. The figures
equal those of so-1, and every own check passed, so the block is signed off at this
commit.

.. code-block:: text

   PASS: every clock within its limits
   == signoff-run
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 50 s
   PASS  size         2 of 2 items passed, 58 s
   PASS  structure    6 of 6 items passed, 66 s
   PASS  grid         7 of 7 items passed, 83 s
   PASS  design       14 of 14 items passed, 102 s
   PASS  equiv        6 of 6 items passed, 238 s
   PASS  crossings    9 of 9 items passed, 300 s
   PASS  lvs          7 of 7 items passed, 324 s
   PASS  parasitics   3 of 3 items passed, 566 s
   PASS  electrical   13 of 13 items passed, 567 s
   PASS  slack        36 of 36 items passed, 569 s
   PASS  corners      11 of 11 items passed, 569 s
   PASS  power        4 of 4 items passed, 979 s
   PASS  bench        15 of 15 items passed, 1173 s
   PASS  macros       15 of 15 items passed, 1272 s
   PASS  routing      6 of 6 items passed, 1535 s
   PASS  rtl          7 of 7 items passed, 1544 s
   PASS  ir           2 of 2 items passed, 1637 s
   PASS  coverage     3 of 3 items passed, 1637 s
   PASS  exceptions   3 of 3 items passed, 1784 s
   PASS  constrained  19 of 19 items passed, 1785 s
   PASS  clocks       16 of 16 items passed, 1785 s
   PASS  sdc          21 of 21 items passed, 1786 s
   PASS  gatesim      22 of 22 items passed, 1818 s
   PASS  drc          3 of 3 items passed, 2084 s
   PASS  mutants      2 of 2 items passed, 2200 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_decode_cycles=4557 bench_resync_cycles=48 bench_passthrough_cycles=2 synth_cells=50632 die_area_um2=33473 core_area_um2=31898 cell_area_um2=9066.5 wire_length_um=4.6157e+05 power_mw=69.719 period_ns=0.941 setup_slack_ns=0.043317 hold_slack_ns=0.007579 timed_endpoints=66801 exceptions=11 excepted_endpoints=1052 max_delays_ns=0.941
   SIGNOFF PASS pdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   == check-floorplan
   floorplan checks passed
   == check-clock
   == check-cells
   cell checks passed
   == scan-flush
   scan flush PASS: 9 chains
   == reset-x
   reset_x_check: PASS: 72 samples of the readies, valids, dec_last and dec_pass, none unknown
   1 passed, 0 failed
   6 passed, 0 failed

so-3
----

Review findings DR-14 and DR-16 changed the resync loops and the readies after a
core reset (RTL freeze record). be-4 took commit 5f743b8 through the flow. Sign-off's
timing and layout groups passed on it (+28.6 ps setup, +4.3 ps hold), but its die
had grown to 33,490 um2, because the floorplan sized the core from the new cell
area, and that would have failed the outline goal. From commit 48bf950 the
floorplan keeps the frozen core (be-5, +43.7 ps and +12.5 ps in the flow's own
extraction). A branch of ``pdec_seq`` that the held readies left unreachable was
then removed.

``make signoff THREADS=10 SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
5546103 with an empty build folder and an empty home folder. It rebuilt the layout
from the RTL, wrote the views, gave SIGNOFF PASS and renewed ``runs/signoff.csv``,
and every own check passed. It took 39 minutes. The bench now has twelve runs
(sign-off takes at most twelve), among them ``timing_loop``, ``reset_phase`` and
``config_hold`` for DR-14 to DR-16.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 193 s
   PASS  crossings    9 of 9 items passed, 245 s
   PASS  slack        36 of 36 items passed, 303 s
   PASS  coverage     3 of 3 items passed, 382 s
   PASS  lvs          7 of 7 items passed, 443 s
   PASS  bench        16 of 16 items passed, 880 s
   PASS  power        4 of 4 items passed, 1017 s
   PASS  routing      6 of 6 items passed, 1340 s
   PASS  gatesim      24 of 24 items passed, 1346 s
   PASS  ir           2 of 2 items passed, 1379 s
   PASS  drc          3 of 3 items passed, 1490 s
           note: the deck ran on 72 of the die's 357 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1592 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_decode_cycles=4557 bench_resync_cycles=48 bench_passthrough_cycles=2 synth_cells=50611 die_area_um2=33473 core_area_um2=31898 cell_area_um2=9167 wire_length_um=4.7308e+05 power_mw=70.088 period_ns=0.941 setup_slack_ns=0.074555 hold_slack_ns=0.009573 timed_endpoints=66986 exceptions=11 excepted_endpoints=1052 max_delays_ns=0.941
   SIGNOFF PASS pdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   == check-cells
   ok: SLVT 6.1% of 59881 cells, at most 32% (RVT 84.1%, LVT 9.8%, SLVT 6.1%)
   == scan-flush
   scan flush PASS: 9 chains
   == reset-x
   reset_x_check: PASS: 72 samples of the readies, valids, dec_last and dec_pass, none unknown
   6 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - so-2
     - so-3
   * - Setup, func, SS
     - +43.3 ps
     - +74.6 ps
   * - Hold, FF
     - +7.6 ps
     - +9.6 ps
   * - Setup, shift, SS
     - +426.6 ps
     - +433.1 ps
   * - Static IR drop, VDD
     - 0.85%
     - 0.85%
   * - Power, workload
     - 69.7 mW
     - 70.1 mW
   * - Placed cells
     - 59,178
     - 59,881
   * - Cells after synthesis
     - 50,632
     - 50,611

The worst setup path now starts at ``dec_ready``, and the worst hold path ends at an
APP macro's read address at FF. The notes of so-1 still hold: timing through the
macros, power and IR drop rest on typical-only macro views, one set of RC rules
serves both corners, DRC read 72 of 357 windows, and the rtl check leaves 147 of
39,957 compare points to 20,000 random cycles. The same seven mutants survive, at
new line numbers. The record check was not compared in this run, because the run
wrote the figures it would compare with.

so-4
----

The closure changes since so-3: the locked limits carry the outline goal (the
project's own copy of it was dropped), the message write buffer of ``pdec_msg``
was removed as logic without a function (RTL freeze record), the layout ends with
the ECO stage and sign-off and the views read its outputs, the clock tree has
leaves of at most 16 registers, the scan chains are stitched again in leaf order
after the tree and hold is repaired with a margin of 5 ps (backend record, be-6 to
be-9), the abstract leaves the M9 supply straps open, the hand-off constraints
stand alone, and ``make signoff`` runs ``views-check`` as well.

``make signoff THREADS=10 SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
ba91c92 with an empty build folder and an empty home folder. It rebuilt the layout
from the RTL, wrote the views, gave SIGNOFF PASS and renewed ``runs/signoff.csv``,
and all seven own checks passed. It took 49 minutes. The ECO stage found no miss
(+74.3 ps setup, +8.0 ps hold in its own extraction) and wrote ``eco.def`` equal to
``final.def``, and the layout is byte for byte that of be-9.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  crossings    9 of 9 items passed, 289 s
   PASS  equiv        6 of 6 items passed, 305 s
   PASS  coverage     3 of 3 items passed, 328 s
   PASS  bench        16 of 16 items passed, 366 s
   PASS  slack        36 of 36 items passed, 404 s
   PASS  lvs          7 of 7 items passed, 651 s
   PASS  rtl          7 of 7 items passed, 1088 s
   PASS  power        4 of 4 items passed, 1374 s
   PASS  routing      6 of 6 items passed, 1497 s
   PASS  gatesim      24 of 24 items passed, 1553 s
   PASS  ir           2 of 2 items passed, 1723 s
   PASS  clocks       16 of 16 items passed, 1802 s
   PASS  drc          3 of 3 items passed, 1845 s
           note: the deck ran on 72 of the die's 357 windows; --seed draws others
           note: 73886 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1944 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_decode_cycles=4557 bench_resync_cycles=48 bench_passthrough_cycles=2 synth_cells=50800 die_area_um2=33473 core_area_um2=31898 cell_area_um2=9031.3 wire_length_um=4.8489e+05 power_mw=70.078 period_ns=0.941 setup_slack_ns=0.079774 hold_slack_ns=0.00786 timed_endpoints=66951 exceptions=11 excepted_endpoints=1052 max_delays_ns=0.941
   SIGNOFF PASS pdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   == scan-flush
   scan flush PASS: 9 chains
   == views-check
   views-check: 113 passed, 0 failed
   == reset-x
   reset_x_check: PASS: 72 samples of the readies, valids, dec_last and dec_pass, none unknown
   7 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - so-3
     - so-4
   * - Setup, func, SS
     - +74.6 ps
     - +79.8 ps
   * - Hold, FF
     - +9.6 ps
     - +7.9 ps
   * - Setup, shift, SS
     - +433.1 ps
     - +456.1 ps
   * - Clock skew, port registers from the mean
     - 25 ps, 15 ps
     - 22 ps, 13 ps
   * - Static IR drop, VDD
     - 0.85%
     - 0.85%
   * - Power, workload
     - 70.1 mW
     - 70.1 mW
   * - Placed cells
     - 59,881
     - 58,463
   * - Cells after synthesis
     - 50,611
     - 50,800
   * - Mutants caught, all and control
     - 27 of 30, 16 of 20
     - 27 of 30, 17 of 20

The worst hold path ends at an APP macro's read address at FF, as before. The
power of 70.1 mW holds 49.8 mW in the eight macros: 32.8 mW of internal power
from their typical views on the workload and the specification's 17 mW
(``macro_mw`` of the limits), which sign-off adds to each instance. The static
drop is computed at that power. The notes of so-1 still hold: timing through the
macros, power and IR drop rest on typical-only macro views, one set of RC rules
serves both corners, DRC read 72 of 357 windows (the further seeds are below),
and the rtl check leaves 150 of 39,936 compare points to 20,000 random cycles.
Six mutants survive, the same as in so-3 less the one in the message write buffer,
which went with the buffer (verification reference).

DRC windows of so-4
-------------------

Sign-off's DRC reads a draw of 72 of the die's 357 windows (21 x 17, each about
9.9 x 9.5 um) a run, and ``--seed`` draws others. On the GDS of so-4, which is
also that of the release, the check was run alone nine more times, each with its
own output folder, in the clean clone of ba91c92 (``signoff run signoff/pdec.toml
--only drc --seed N -j 4 --out ...``, -j 3 from seed 6 on), for seeds 1, 2, 3, 5,
6, 9, 14, 15 and 17. Runs of seeds 4, 7, 8, 10, 11, 12, 13 and 16 were started
beside them and stopped once their window files showed that they drew the fewest
windows not yet read, to free their cores; the windows they had read are not
counted. so-5 drew the same windows as so-4. Every run passed, with no marker of
a class that stock blocks do not have:

.. code-block:: text

   seed 1:  PASS  drc  3 of 3 items passed, 1786 s   75285 stock markers in 16 rules
   seed 2:  PASS  drc  3 of 3 items passed, 1602 s   76822 stock markers in 15 rules
   seed 3:  PASS  drc  3 of 3 items passed, 1608 s   74378 stock markers in 16 rules
   seed 5:  PASS  drc  3 of 3 items passed, 1606 s   75389 stock markers in 15 rules
   seed 6:  PASS  drc  3 of 3 items passed, 2128 s   75759 stock markers in 16 rules
   seed 9:  PASS  drc  3 of 3 items passed, 1988 s   73900 stock markers in 16 rules
   seed 14: PASS  drc  3 of 3 items passed, 2031 s   74715 stock markers in 16 rules
   seed 15: PASS  drc  3 of 3 items passed, 1960 s   73762 stock markers in 16 rules
   seed 17: PASS  drc  3 of 3 items passed, 2000 s   74406 stock markers in 16 rules

``scripts/drc_windows.py`` locates each window that a run read by the vias of its
window file and counts them over the runs (it stops on a folder without window
files). The ten draws together read 248 of the 357 windows; 109 were never read.
Each further seed added fewer windows (72, 50, 34, 22, 18, 14, 14, 10, 6 and 8),
and the last round of previews found no seed that would add more than 10, because
the draw does not take the windows evenly: 48 of the windows never read lie
mostly over a macro, and 45 on the ring of windows along the die edge. In the map
below (north up, west left) ``#`` is a window read and ``.`` one never read::

   ####.....####..#.....
   ##.##....#######..###
   .#.##.#.########..##.
   ..###.#.########..##.
   .####.##########..#.#
   .####.##############.
   ..###.##########...#.
   #.###.##########..###
   ..##############...#.
   ##################...
   ..##################.
   ##.#.######.########.
   .###############..##.
   ....#.##########...#.
   ...#..###########..#.
   #..#...#########...#.
   .##..#...###.##..#.#.

The 109 windows never read are unchecked by the kit's deck. The router's own
check of the whole die (sign-off's routing check) found no violation, and the
cells are the kit's, but neither stands in for the deck.

so-5, release 1.0
-----------------

``make signoff THREADS=10 SIGNOFF_ARGS=--release`` ran in a fresh clone of commit
0cf547a, the release commit, with an empty build folder and an empty home folder.
The commits between ba91c92 and 0cf547a change documents and add the script that
counts DRC windows, none of which the build reads. With the release bars, under which nothing may be open, sign-off gave SIGNOFF
PASS, and all seven own checks passed. It took 45 minutes. The layout, the netlist,
the abstract, the parasitics and the timing models are byte for byte those of so-4,
and every figure equals so-4's, so the record check passed against the figures that
so-4 wrote.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 397 s
   PASS  lvs          7 of 7 items passed, 588 s
   PASS  rtl          7 of 7 items passed, 1127 s
   PASS  power        4 of 4 items passed, 1212 s
   PASS  ir           2 of 2 items passed, 1549 s
   PASS  clocks       16 of 16 items passed, 1652 s
   PASS  drc          3 of 3 items passed, 1724 s
   PASS  mutants      2 of 2 items passed, 1800 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_decode_cycles=4557 bench_resync_cycles=48 bench_passthrough_cycles=2 synth_cells=50800 die_area_um2=33473 core_area_um2=31898 cell_area_um2=9031.3 wire_length_um=4.8489e+05 power_mw=70.078 period_ns=0.941 setup_slack_ns=0.079774 hold_slack_ns=0.00786 timed_endpoints=66951 exceptions=11 excepted_endpoints=1052 max_delays_ns=0.941
   SIGNOFF PASS pdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ok: SLVT 4.3% of 58463 cells, at most 32% (RVT 83.8%, LVT 11.9%, SLVT 4.3%)
   scan flush PASS: 9 chains
   views-check: 113 passed, 0 failed
   reset_x_check: PASS: 72 samples of the readies, valids, dec_last and dec_pass, none unknown
   7 passed, 0 failed

In so-4 and so-5 alike, once sign-off had written the checksum of the judged DEF
beside its parasitics, the own check ``check-cells`` made the ECO stage run again,
now on sign-off's parasitics. It found setup at +79.8 ps and hold at +7.9 ps,
sign-off's own figures, passed the layout through unchanged, and the views were
written again, equal to the first.


so-6, release candidate 1.0.1
-----------------------------

``make signoff THREADS=10 SIGNOFF_ARGS=--release`` ran in a fresh clone of commit
775578a, with an empty build folder and an empty home folder and the Python
environment that ``.ci/run`` makes. It gave SIGNOFF PASS with 30 checks passed,
``rebuilt`` now among them (9 of 9 items, the committed views against those just
built), and all seven own checks passed, views-check with 125. It took 40 minutes.
The figures equal so-5's, and the record check passed.

The layout DEF, the synthesized and scan netlists and the parasitics were byte for
byte those of so-5. The GDS was not: a record-by-record comparison found the two
files equal but for the dates in the library header and in the 265 cell headers,
which the GDS merge set to the time of writing. The merge now writes zeros there
(commit 239bc20), two merges of the so-6 layout then gave the same file, and the
release run was repeated as so-7.

so-7, release 1.0.1
-------------------

``make signoff THREADS=10 SIGNOFF_ARGS=--release`` ran in a fresh clone of commit
239bc20, the release commit, with an empty build folder, an empty home folder and
the Python environment that ``.ci/run`` makes. Under the release bars it gave
SIGNOFF PASS with 30 checks passed, and all seven own checks passed. It took 44
minutes. The committed views in ``views/`` equal those it built (``rebuilt``), and
every figure equals so-5's.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 7 s
   PASS  slack        36 of 36 items passed, 300 s
   PASS  lvs          7 of 7 items passed, 420 s
   PASS  drc          3 of 3 items passed, 1401 s
   PASS  mutants      2 of 2 items passed, 1520 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_decode_cycles=4557 bench_resync_cycles=48 bench_passthrough_cycles=2 synth_cells=50800 die_area_um2=33473 core_area_um2=31898 cell_area_um2=9031.3 wire_length_um=4.8489e+05 power_mw=70.078 period_ns=0.941 setup_slack_ns=0.079774 hold_slack_ns=0.00786 timed_endpoints=66951 exceptions=11 excepted_endpoints=1052 max_delays_ns=0.941
   SIGNOFF PASS pdec: 30 passed; not applicable: frozen, antenna, levels, faults
   ok: SLVT 4.3% of 58463 cells, at most 32% (RVT 83.8%, LVT 11.9%, SLVT 4.3%)
   scan flush PASS: 9 chains
   views-check: 125 passed, 0 failed
   reset_x_check: PASS: 72 samples of the readies, valids, dec_last and dec_pass, none unknown
   7 passed, 0 failed

Coverage was 100% of lines (1,110 of 1,110) and 99.8% of branches (484 of 485), and
27 of 30 mutants and 17 of 20 in control logic were caught, with the six survivors
of 1.0.

.. list-table::
   :header-rows: 1

   * - File
     - so-5 (1.0)
     - so-7 (1.0.1)
   * - ``eco.def``
     - ``14cd01d2...6a25df39``
     - the same
   * - synthesized netlist
     - ``01376add...69305db4``
     - the same
   * - ``pdec.v`` (scan netlist)
     - ``08f8d468...67833c05``
     - the same
   * - ``pdec.spef``
     - ``fb5f4236...ed5daf74``
     - the same
   * - ``eco.gds``, ``pdec.gds``
     - ``f335185c...eb0eb010``
     - ``1ecebe85...da566719``

The checksums are SHA-256. The two GDS files differ in the 266 date fields alone
(library header and 265 cell headers), which 1.0 set to the time of writing and
1.0.1 writes as zeros. so-7's GDS is byte for byte the one that a separate merge of
the so-6 layout gave before the run.

so-8, release 1.1 record
------------------------

``make signoff THREADS=10 SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
54a8e9e, the layout and views of release 1.1, with an empty build folder, an empty
home folder and the Python environment that ``.ci/run`` makes. It gave SIGNOFF
PASS with 29 checks passed and wrote the record (``runs/signoff.csv``), and all
eight own checks passed, the macro clock check among them. It took 41 minutes. Its
layout DEF is byte for byte that of be-14.

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 5 s
   PASS  lock         3 of 3 items passed, 6 s
   PASS  slack        36 of 36 items passed, 306 s
   PASS  power        4 of 4 items passed, 1186 s
   PASS  clocks       16 of 16 items passed, 1431 s
   PASS  drc          3 of 3 items passed, 1500 s
   PASS  mutants      2 of 2 items passed, 1589 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_decode_cycles=4557 bench_resync_cycles=48 bench_passthrough_cycles=2 synth_cells=50953 die_area_um2=33473 core_area_um2=31898 cell_area_um2=8847.7 wire_length_um=4.7112e+05 power_mw=47.66 period_ns=0.941 setup_slack_ns=0.077643 hold_slack_ns=0.007254 timed_endpoints=67003 exceptions=11 excepted_endpoints=1052 max_delays_ns=0.941
   SIGNOFF PASS pdec: 29 passed; not applicable: frozen, antenna, levels, faults, record
   ok: SLVT 5.4% of 56868 cells, at most 32% (RVT 80.8%, LVT 13.8%, SLVT 5.4%)
   scan flush PASS: 9 chains
   views-check: 125 passed, 0 failed
   reset_x_check: PASS: 72 samples of the readies, valids, dec_last and dec_pass, none unknown
   check_macro_clocks: PASS: 11 gated macro clock pins have exactly one edge for every access
   8 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - so-7 (1.0.1)
     - so-8 (1.1)
   * - Power, workload
     - 70.08 mW
     - 47.66 mW
   * - Clock, sequential, combinational power
     - 4.75, 10.47, 5.11 mW
     - 4.09, 9.32, 4.94 mW
   * - Macro power, with the specification's figures
     - 49.75 mW
     - 29.31 mW
   * - Workload energy
     - 1,965.7 nJ
     - 1,336.9 nJ
   * - Setup, func SS / FF
     - +79.8 / +236.9 ps
     - +77.6 / +235.6 ps
   * - Setup, shift SS
     - +456.1 ps
     - +509.8 ps
   * - Hold, FF
     - +7.9 ps
     - +7.3 ps
   * - Clock skew, port registers from the mean, clock slew
     - 22.5 ps, 12.6 ps, 37.7 ps
     - 25.5 ps, 15.2 ps, 40.0 ps
   * - Static drop
     - 0.85%
     - 0.47%
   * - Placed cells, cell area
     - 58,463, 9,031 um2
     - 56,868, 8,848 um2
   * - Cells after synthesis, registers
     - 50,800, 12,717
     - 50,953, 12,719
   * - Coverage, lines / branches
     - 1,110 of 1,110, 484 of 485
     - 1,124 of 1,124, 488 of 489
   * - Mutants
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20, the same six survivors

Setup at SS lost 2.2 ps against 1.0.1. The new netlist placed the correlator's
multiply paths worse, and the repair after the tree now aims at 60 ps, which
brought them back (backend record). Hold at FF lost 0.6 ps. The drop fell with
the power. Coverage counts 14 more lines and 4 more branches, those of the
guarded array reads.

so-9, release 1.1
-----------------

``make signoff THREADS=10 SIGNOFF_ARGS=--release`` ran in a fresh clone of commit
5b69a51, the release commit, with an empty build folder, an empty home folder and
the Python environment that ``.ci/run`` makes. Under the release bars it gave
SIGNOFF PASS with 30 checks passed, the record check against so-8 among them, and
all eight own checks passed. It took 43 minutes. Its layout, netlists, parasitics
and GDS are byte for byte those of so-8, and ``make check-clock`` printed its
stored verdict in the log.

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 6 s
   PASS  lock         3 of 3 items passed, 6 s
   PASS  drc          3 of 3 items passed, 1531 s
   PASS  mutants      2 of 2 items passed, 1636 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_decode_cycles=4557 bench_resync_cycles=48 bench_passthrough_cycles=2 synth_cells=50953 die_area_um2=33473 core_area_um2=31898 cell_area_um2=8847.7 wire_length_um=4.7112e+05 power_mw=47.66 period_ns=0.941 setup_slack_ns=0.077643 hold_slack_ns=0.007254 timed_endpoints=67003 exceptions=11 excepted_endpoints=1052 max_delays_ns=0.941
   SIGNOFF PASS pdec: 30 passed; not applicable: frozen, antenna, levels, faults
   8 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 in so-8 and so-9
   * - layout DEF (``eco.def``)
     - ``fd2afd4f...2db477ce``
   * - synthesized netlist
     - ``655da600...f9397006``
   * - scan netlist (``pdec.v``)
     - ``5c07b494...757a1274``
   * - parasitics (``pdec.spef``)
     - ``12c31e38...71195cce``
   * - GDS (``eco.gds``, ``pdec.gds``)
     - ``33ce08cc...853587b0``

DRC windows of release 1.2
--------------------------

The release GDS of 1.2 (so-10 and so-11, byte for byte the same) was checked by the
deck on further draws, as the 1.0 GDS was above. The draw depends on the GDS as
well as the seed: on so-10's GDS the default draw shares 70 of its 72 windows with
so-9's. Each seed's draw is cut into window files before the deck runs, so seeds 1
to 30 were first started with ``signoff run signoff/pdec.toml --only drc --seed N
-j 1`` in a folder of their own and stopped once their 72 window files were written
(about 3 minutes each), and their windows counted with ``scripts/drc_windows.py``.
The seeds were then taken in the order of the windows each adds to those read
before, and run in full on the GDS in the main build folder of 7bda195, byte for
byte so-10's (``-j 4``, three at a time, at commits 61f1cd3 to c4a8998, which do not
change the GDS). Seven of them first stopped within two minutes when the disk
filled, and were run again from the start. Every full run passed, with no marker of
a class that stock blocks do not have, and read exactly the windows of its preview:

.. code-block:: text

   seed 23:  PASS  drc  3 of 3 items passed, 1435 s   76595 stock markers in 16 rules   +57 windows
   seed 24:  PASS  drc  3 of 3 items passed, 1359 s   72893 stock markers in 16 rules   +34 windows
   seed 19:  PASS  drc  3 of 3 items passed, 1375 s   75444 stock markers in 16 rules   +23 windows
   seed 10:  PASS  drc  3 of 3 items passed, 2001 s   74677 stock markers in 16 rules   +19 windows
   seed 7:   PASS  drc  3 of 3 items passed, 1990 s   75303 stock markers in 16 rules   +13 windows
   seed 1:   PASS  drc  3 of 3 items passed, 1991 s   75368 stock markers in 16 rules   +8 windows
   seed 9:   PASS  drc  3 of 3 items passed, 1790 s   75433 stock markers in 16 rules   +8 windows
   seed 8:   PASS  drc  3 of 3 items passed, 1826 s   74517 stock markers in 16 rules   +6 windows
   seed 2:   PASS  drc  3 of 3 items passed, 1804 s   76479 stock markers in 16 rules   +5 windows
   seed 17:  PASS  drc  3 of 3 items passed, 1466 s   75037 stock markers in 16 rules   +5 windows

With the default draw of so-10 the eleven draws read 250 of the 357 windows; 107
were never read. The windows each further draw added fell from 72 to 57, 34, 23,
19, 13, 8, 8, 6, 5 and 5. Of the twenty seeds previewed and not run, none adds five
or more: seed 26 adds 4, seeds 3, 4, 11, 14, 15 and 28 add 3, and the rest 2 to 0,
so the draws stopped there. Of the windows never read, 51 lie mostly over a macro,
34 on the ring of windows along the die edge, and 22 elsewhere. In the map below
(north up, west left) ``#`` is a window read and ``.`` one never read::

   ####..#..####..#..#.#
   #####..#########...##
   .##.#..#########..###
   ......##########.....
   ..###.##########...##
   .####.##############.
   ..###.##########...#.
   #.###.##########...#.
   ..##############..##.
   .#################.#.
   ..###.##############.
   #####################
   .###############..##.
   ....#.##########..##.
   ......#..########.##.
   .###...#.#######...#.
   .##..#...###.###...#.

The 107 windows never read are unchecked by the kit's deck. The router's own check
of the whole die (sign-off's routing check) found no violation, and the cells are
the kit's, but neither stands in for the deck. Of the 23 windows that the trial
change's new wires cross (metal-only ECO record), 8 were read in tr-1.

so-10, release 1.2 record
-------------------------

``make signoff THREADS=10 SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
7d87487, the layout, views and spare cells of release 1.2, with an empty build
folder, an empty home folder and the Python environment that ``.ci/run`` makes. It
gave SIGNOFF PASS with 29 checks passed and wrote the record (``runs/signoff.csv``),
and all eight own checks passed. It took 46.5 minutes. Its layout DEF and GDS are
byte for byte those that the same commit's flow had built in the main build folder
(try-1), on which the trial change and the DRC draws below were run.

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 6 s
   PASS  lock         3 of 3 items passed, 6 s
   PASS  structure    6 of 6 items passed, 86 s
   PASS  crossings    9 of 9 items passed, 264 s
   PASS  slack        36 of 36 items passed, 403 s
   PASS  equiv        6 of 6 items passed, 569 s
   PASS  rtl          7 of 7 items passed, 1422 s
   PASS  gatesim      24 of 24 items passed, 1468 s
   PASS  clocks       16 of 16 items passed, 1588 s
   PASS  drc          3 of 3 items passed, 1677 s
   PASS  mutants      2 of 2 items passed, 1771 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_decode_cycles=4557 bench_resync_cycles=48 bench_passthrough_cycles=2 synth_cells=50953 die_area_um2=33473 core_area_um2=31898 cell_area_um2=8931.2 wire_length_um=4.8161e+05 power_mw=47.617 period_ns=0.941 setup_slack_ns=0.074881 hold_slack_ns=0.002528 timed_endpoints=67162 exceptions=11 excepted_endpoints=1052 max_delays_ns=0.941
   SIGNOFF PASS pdec: 29 passed; not applicable: frozen, antenna, levels, faults, record
   ok: SLVT 5.0% of 57521 cells, at most 32% (RVT 81.7%, LVT 13.3%, SLVT 5.0%)
   spare cells: 713 in 44 groups, 82.2 um2, 0 taken into use
   scan flush PASS: 9 chains
   views-check: 125 passed, 0 failed
   check_macro_clocks: PASS: 11 gated macro clock pins have exactly one edge for every access, 3 word gates open only for their accesses
   8 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - so-8 (1.1)
     - so-10 (1.2)
   * - Power, workload
     - 47.66 mW
     - 47.62 mW
   * - Clock, sequential, combinational power
     - 4.09, 9.32, 4.94 mW
     - 4.12, 9.35, 4.84 mW
   * - Workload energy
     - 1,336.9 nJ
     - 1,335.7 nJ
   * - Setup, func SS / FF
     - +77.6 / +235.6 ps
     - +74.9 / +232.2 ps
   * - Setup, shift SS
     - +509.8 ps
     - +405.2 ps
   * - Hold, FF, func / shift
     - +7.3 / +7.3 ps
     - +7.8 / +2.5 ps
   * - Clock skew, port registers from the mean, clock slew
     - 25.5 ps, 15.2 ps, 40.0 ps
     - 40.9 ps, 21.4 ps, 41.5 ps
   * - Static drop
     - 0.47%
     - 0.47%
   * - Placed cells (spares among them), cell area
     - 56,868, 8,848 um2
     - 57,521 (713), 8,931 um2 (82.2 um2)
   * - Hold buffers
     - 1,948
     - 2,014
   * - SLVT share
     - 5.4%
     - 5.0%
   * - Coverage, lines / branches
     - 1,124 of 1,124, 488 of 489
     - the same
   * - Mutants
     - 27 of 30, 17 of 20
     - the same six survivors

The spares took 82.2 um2 and 713 cells, and the layout placed 60 fewer other cells
than 1.1, so the count rose by 653. Setup at SS in mode func lost 2.7 ps to the new
placement. Shift setup lost 105 ps. Its worst path is not a scan path but a
configuration crossing (``u_cdc.cfg_held[36]`` to ``u_cdc.core_cfg[36]``, held to
941 ps by its maximum delay), whose data arrive at 482 ps against 377 ps in so-9: its
wires in the east strip, which now also holds nine spare groups, came out longer
(10.7 fF on the launching register's output). Hold in mode shift at
FF is the layout's smallest slack, +2.5 ps on a scan link, within the repair's 5 ps
margin on the router's estimates and met at sign-off. Clock skew rose to 40.9 ps,
under sign-off's bar and the project's 60 ps. The spare registers are not its
cause: in the tree stage's report at SS they arrive from 232 to 258 ps, inside the
spread of the other registers, whose extremes (a lane register early, a register of
the reference unit late) alone make the 40.8 ps of the tree. The new tree was not
studied further.

so-11, release 1.2
------------------

``make signoff THREADS=10 SIGNOFF_ARGS=--release`` ran in a fresh clone of commit
c4a8998, the release commit, with an empty build folder, an empty home folder and
the Python environment that ``.ci/run`` makes. Under the release bars it gave
SIGNOFF PASS with 30 checks passed, the record check against so-10 among them, and
all eight own checks passed. It took 65 minutes, beside three DRC runs of the
windows below. Its layout, netlists, parasitics and GDS are byte for byte those of
so-10.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 3 s
   PASS  rebuilt      9 of 9 items passed, 10 s
   PASS  drc          3 of 3 items passed, 2277 s
   PASS  mutants      2 of 2 items passed, 2415 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_decode_cycles=4557 bench_resync_cycles=48 bench_passthrough_cycles=2 synth_cells=50953 die_area_um2=33473 core_area_um2=31898 cell_area_um2=8931.2 wire_length_um=4.8161e+05 power_mw=47.617 period_ns=0.941 setup_slack_ns=0.074881 hold_slack_ns=0.002528 timed_endpoints=67162 exceptions=11 excepted_endpoints=1052 max_delays_ns=0.941
   SIGNOFF PASS pdec: 30 passed; not applicable: frozen, antenna, levels, faults
   spare cells: 713 in 44 groups, 82.2 um2, 0 taken into use
   8 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 in so-10 and so-11
   * - layout DEF (``eco.def``)
     - ``c3ae22f5...63cbf5fd``
   * - synthesized netlist
     - ``655da600...f9397006``
   * - scan netlist (``pdec.v``)
     - ``239a024d...27256ce4``
   * - parasitics (``pdec.spef``)
     - ``7bcf4e39...24a20c3c``
   * - GDS (``eco.gds``, ``pdec.gds``)
     - ``b950fbcb...d963857e``

The synthesized netlist is that of 1.1 (so-8 and so-9), since the RTL did not change.

so-12, release 1.2 record with the testbench of release 1.3
-----------------------------------------------------------

``signoff run signoff/pdec.toml -j 8 --record`` at commit ab8d08b read release 1.2's
layout as ``make layout`` had rebuilt it in the main build folder (DEF byte for byte
so-10's) with the base testbench of release 1.3, whose ``ring_reset`` run times
starts around a ring reset. It gave SIGNOFF PASS with 29 checks passed in 44
minutes, and every recorded figure came out as before. The ``cfg_ack`` mutant is now
caught, so the draw gave 28 of 30 and 17 of 20.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 7 s
   PASS  bench        16 of 16 items passed, 1313 s
   PASS  coverage     3 of 3 items passed, 1577 s
   PASS  gatesim      24 of 24 items passed, 2291 s
   PASS  drc          3 of 3 items passed, 2491 s
   PASS  mutants      2 of 2 items passed, 2598 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pdec: 29 passed; not applicable: frozen, antenna, levels, faults, record

so-13, release 1.3 record
-------------------------

``signoff run signoff/pdec_eco.toml -j 10 --record`` at commit 4e343f9 read 1.3's
layout (``make metal-eco``, run ec-2), the patched RTL synthesized alone as the
netlist that ``equiv`` compares, and 1.3's design description with the twelve runs
and five scenarios. It gave SIGNOFF PASS with 30 checks passed in 31 minutes,
``frozen`` and the 17 goals of 1.3 among them, and wrote 1.3's rows of the record.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 7 s
   PASS  bench        16 of 16 items passed, 371 s
   PASS  frozen       10 of 10 items passed, 437 s
   PASS  equiv        6 of 6 items passed, 462 s
   PASS  coverage     3 of 3 items passed, 491 s
   PASS  power        4 of 4 items passed, 1029 s
   PASS  rtl          7 of 7 items passed, 1355 s
   PASS  gatesim      24 of 24 items passed, 1488 s
   PASS  clocks       16 of 16 items passed, 1583 s
   PASS  drc          3 of 3 items passed, 1758 s
   PASS  mutants      2 of 2 items passed, 1846 s
   PASS  goals        17 of 17 items passed, 0 s
   figures: bench_decode_cycles=4557 bench_resync_cycles=48 bench_passthrough_cycles=2 synth_cells=50840 die_area_um2=33473 core_area_um2=31898 cell_area_um2=8931.2 wire_length_um=4.8186e+05 power_mw=47.617 period_ns=0.941 setup_slack_ns=0.074882 hold_slack_ns=0.002527 timed_endpoints=67164 exceptions=11 excepted_endpoints=1052 max_delays_ns=0.941
   SIGNOFF PASS pdec-eco: 30 passed; not applicable: antenna, levels, faults, record

``frozen`` found 0 cells added, removed, resized or moved and 24 nets routed again,
with base layers, ports, pin shapes, pin order, outline and the layers V0, V7, M8,
V8 and M9 as in so-10's layout. The synthesized netlist of the patched RTL has 50,840
cells against 50,953 for 1.2's RTL, since synthesis maps the changed RTL anew; the
layout's netlist is 1.2's with six spares connected, and ``equiv`` proved it equal
to that netlist. Two more endpoints are timed (67,164 against 67,162); which two
was not looked at. Setup, hold, skew, power and drop equal so-12's to
within 0.001 ps and 0.01 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - so-12 (1.2)
     - so-13 (1.3)
   * - Setup, func SS / FF
     - +74.881 / +232.194 ps
     - +74.882 / +232.194 ps
   * - Setup, shift SS
     - +405.245 ps
     - +405.245 ps
   * - Hold, FF, func / shift
     - +7.754 / +2.528 ps
     - +7.754 / +2.527 ps
   * - Clock skew, port registers from the mean, clock slew
     - 40.863, 21.387 ps, 41.538 ps
     - 40.862, 21.388 ps, 41.537 ps
   * - Power, workload; clock; leakage
     - 47.617; 4.124; 1.079 mW
     - 47.617; 4.124; 1.079 mW
   * - Wire length
     - 481,611 um
     - 481,857 um
   * - Coverage, lines / branches
     - 100% / 99.80%
     - 100% / 99.80%
   * - Mutants
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

so-14, release 1.3
------------------

``make signoff THREADS=10 SIGNOFF_ARGS=--release`` ran in a fresh clone of commit
af00c5d, the release commit of 1.3, with an empty build folder, an empty home folder
and the Python environment that ``.ci/run`` makes. It rebuilt release 1.2 from the RTL
to the GDS and its views, signed it off, ran its eight own checks, then made 1.3's
layout with the metal-only ECO stage on that database, synthesized the patched RTL,
built 1.3's views, signed 1.3 off and ran its twelve own checks and both equivalence
jobs. Both configurations gave SIGNOFF PASS under the release bars, each with its
record check against so-12 and so-13, and every own check passed. It took 100
minutes, beside DRC runs of other seeds.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 6 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pdec: 30 passed; not applicable: frozen, antenna, levels, faults
   8 passed, 0 failed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 6 s
   PASS  frozen       10 of 10 items passed, 345 s
   PASS  drc          3 of 3 items passed, 1495 s
   PASS  mutants      2 of 2 items passed, 1566 s
   PASS  goals        17 of 17 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pdec-eco: 31 passed; not applicable: antenna, levels, faults
   spare cells: 713 in 44 groups, 82.2 um2, 6 taken into use
   12 passed, 0 failed
   eco-equiv-base: no pass for the 1.2 netlist against the 1.3 rtl (... Error 2)
   4 passed, 0 failed
   release 1.2: pass, release 1.3: pass

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 in so-14
     - The same as
   * - 1.2 layout DEF (``eco.def``)
     - ``c3ae22f5...``
     - so-10, so-11
   * - 1.2 synthesized netlist
     - ``655da600...``
     - so-10, so-11
   * - 1.2 GDS (``eco.gds``)
     - ``b950fbcb...``
     - so-10, so-11
   * - 1.3 layout DEF (``metal.def``)
     - ``281a6229...``
     - ec-1, ec-2
   * - 1.3 GDS (``metal.gds``)
     - ``99fe5fc8...``
     - ec-1, ec-2
   * - 1.3 netlist (``metal.v``, views ``pdec.v``)
     - ``576e1822...``
     - ec-2, so-13
   * - 1.3 parasitics (views ``pdec.spef``)
     - ``1aaa9e00...``
     - so-13's build
   * - patched RTL synthesized
     - ``b67268c9...``
     - so-13's build

DRC windows of release 1.3
--------------------------

The changed shapes of 1.3 cross 27 of the die's 357 DRC windows (``make
base-layers``, ``changed_layers.txt``): columns 9 to 20 in rows 3 to 12, from the
sequencer's spare group at 115, 60 um to the east strip. Sign-off's own draw
(so-13 and so-14 draw the same windows on the same GDS) reads 10 of them. Further
draws with ``signoff run signoff/pdec_eco.toml --only drc --seed N`` on the 1.3 GDS
were chosen from previews of seeds 1 to 128 (each draw's window files are cut
before the deck runs) in the order of the changed windows they add, and run in full.
All were clean.

.. list-table::
   :header-rows: 1

   * - Draw
     - Changed windows read
     - New
     - Verdict
   * - default (so-13, so-14)
     - 9,7 9,10 9,11 11,5 11,6 12,6 16,5 17,5 19,4 19,5
     - 10
     - PASS
   * - seed 24
     - 16, among them 19,3 and 20,5
     - 11
     - PASS, 1,576 s
   * - seed 18
     - 13
     - 3 (9,8 9,9 11,7)
     - PASS, 1,608 s
   * - seed 6
     - 8
     - 1 (14,5)
     - PASS, 1,558 s
   * - seed 42
     - 9
     - 1 (20,4)
     - PASS, 1,437 s
   * - seed 111
     - 9
     - 1 (20,3)
     - PASS, 1,261 s

All 27 windows were read by six draws, all clean. Window 20,3 (198.1 to 208.0 um by
28.4 to 37.9 um), on the die's east edge, where five new shapes on M3, M4 and V3 lie,
was the last: of 128 previewed seeds only seed 111 draws it, since sign-off's draw
seldom takes a window of the edge ring (34 of the 107 windows of 1.2 that no seed
read lie there).
