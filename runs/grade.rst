1.25 GHz grade runs
===================

Runs that decided the 1.25 GHz grade (``clk`` at 800 ps, ``make GRADE=fast``).
The run table (``runs/runs.csv``) gives each run's commit.

Trial gt-1: release 1.4's layout at 800 ps
------------------------------------------

``make GRADE=fast grade-trial TRIAL_LAYOUT=... TRIAL_PARASITICS=...`` on the
routed database of sign-off run so-16 (``eco.odb``, byte for byte be-19's) with
so-16's sign-off parasitics, before any change of the flow or the RTL. Each mode
and corner is timed in a session of its own (``scripts/grade_trial.tcl``) under
``constraints/grade_fast.sdc`` and the mode's constraints: 800 ps, 28 / 8 ps of
uncertainty, 5% OCV, port budgets from the mean clock arrival. Every failing
endpoint's worst path is classed by ``scripts/grade_trial.py`` into a unit and a
cause (port budget, macro access, clock skew net of the 5% derate, wire and
fanout, logic depth, in that order). The 1.0625 GHz constraints on the same
session gave +98.8 ps at SS in func, against sign-off's +99.7 ps.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup: failing endpoints, worst, TNS
     - Hold: failing endpoints
   * - func SS
     - 919, -42.2 ps, -13,216 ps
     - 0
   * - func FF
     - 0
     - 0
   * - shift SS
     - 0
     - 0
   * - shift FF
     - 0
     - 0

Failing setup endpoints at func SS, by unit and cause, with the worst path of
each group (cells on the data path, wire delay, capture clock's lead net of the
derate):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cause
     - Endpoints
     - Worst (ps)
     - TNS (ps)
     - Worst path
   * - lanes
     - logic depth
     - 180
     - -42.2
     - -3,850
     - ``u_forward.data_out[200]`` to ``g_lane[25].u_lane.final_min2[0]`` (21 cells, 3 ps wire, 24 ps)
   * - ``u_trs_corr``
     - logic depth
     - 106
     - -40.9
     - -3,025
     - ``write_bank[1]`` to ``t_i[2][23]`` (22 cells, 11 ps, 18 ps)
   * - lanes
     - clock skew
     - 273
     - -22.8
     - -2,292
     - ``g_lane[15].u_lane.old_negated[0]`` to ``final_min2[2]`` (20 cells, 2 ps, 26 ps)
   * - ``u_trs_desc``
     - port budget
     - 160
     - -34.0
     - -1,478
     - ``trs_first`` to ``abandon_backlog[1]`` (13 cells, 13 ps, 15 ps)
   * - ``u_trs_loop``
     - clock skew
     - 43
     - -27.0
     - -791
     - ``u_trs_angle.z[6]`` to ``ti[0]`` (24 cells, 4 ps, 27 ps)
   * - ``u_trs_corr``
     - clock skew
     - 71
     - -17.3
     - -589
     - ``write_bank[1]`` to ``t_i[0][22]`` (21 cells, 10 ps, 18 ps)
   * - ``u_trs_loop``
     - logic depth
     - 13
     - -37.1
     - -389
     - ``u_trs_angle.z[6]`` to ``ti[21]`` (23 cells, 4 ps, 27 ps)
   * - ``u_trs_angle``
     - logic depth
     - 8
     - -25.6
     - -166
     - ``y[13]`` to ``x[21]`` (23 cells, 4 ps, 16 ps)
   * - ``u_seq``
     - port budget
     - 15
     - -19.8
     - -154
     - ``dec_ready`` to ``dec_count[3]`` (7 cells, 15 ps, 16 ps)
   * - ``u_sched``
     - logic depth
     - 6
     - -28.2
     - -140
     - ``fetch_index[0]`` to ``next_read[12]`` (19 cells, 10 ps, 17 ps)
   * - ``u_trs_angle``
     - clock skew
     - 19
     - -14.5
     - -128
     - ``y[6]`` to ``x[18]`` (22 cells, 3 ps, 17 ps)
   * - ``corr_*`` outputs
     - port budget
     - 14
     - -25.2
     - -109
     - ``u_trs_loop.corr_time[1]`` to ``corr_time[1]`` (2 cells, 11 ps)
   * - ``u_out``
     - port budget
     - 7
     - -22.1
     - -58
     - ``dec_ready`` to ``dec_valid`` (6 cells, 10 ps, 19 ps)
   * - ``trs_ready`` output
     - port budget
     - 1
     - -23.4
     - -23
     - ``u_seq.u_rst_sync.stage[2]`` to ``trs_ready`` (4 cells, 22 ps)
   * - ``seq_ready`` output
     - port budget
     - 1
     - -21.9
     - -22
     - ``u_trs_desc.pending[1]`` to ``seq_ready`` (4 cells, 13 ps)
   * - ``u_ldr``
     - port budget
     - 1
     - -2.0
     - -2
     - ``dec_ready`` to ``accepting`` (5 cells, 11 ps, 14 ps)
   * - ``u_sched``
     - clock skew
     - 1
     - -0.3
     - -0.3
     - ``fetch_index[2]`` to ``next_read[19]`` (11 cells, 9 ps, 15 ps)

By cause: clock skew 407, logic depth 313, port budget 199; no macro access and
no wire or fanout path. The worst lane path is a chain of 21 cells, mostly full
adders and majority gates of the minimum search, already largely LVT and SLVT:
a flavor swap alone gains little there, so the grade is synthesized at its own
period first. The clock skew class has capture clocks 15 to 27 ps ahead of their
launch clocks net of the derate, inside the tree's 30 ps skew bound, on paths
that are also long; it closes with the logic-depth class or with the tree.

Synthesis at 800 ps
-------------------

``make GRADE=fast synth`` (commit 9eecddd) synthesized the RTL of 1.4, unchanged,
under ``constraints/grade_fast.sdc`` and the mode's constraints: 51,260 cells (1.4:
50,848), 12,720 registers, area 13,574.8 um2 (+0.7%), RVT 79.3%, LVT 14.5%, SLVT
6.2% of the logic cells. Its estimate of the layout misses 800 ps by 3 ps (0.3%),
which it puts within the 3% by which layouts part from the estimate; at 941 ps the
same RTL meets by 1 ps. No path group of the trial needed more than the period of
synthesis, so the layout went on with the flow's settings unchanged.

Layout be-20
------------

``make GRADE=fast layout`` (commit 9eecddd, ``THREADS`` = 10) built the grade's
layout with the flow of 1.4 and no setting of its own (``flow/grade_fast.tcl``
holds none): the pins of ``flow/pins.tsv``, 1.4's floorplan, macros, bands and 713
spare cells. Worst setup / hold slack of each stage, by the router's own timing of
mode func (SS for setup, FF for hold, with the repair's margins of 1.4):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Note
   * - global placement
     - -10.1 (TNS -41 ps)
     -
     - final overflow 0.096
   * - placement (repair)
     - +14.3
     - +23.0
     - 2.6% of the die above what detailed routing can fill, worst 119%
   * - clock tree (repair)
     - +4.9
     - +6.8
     - 1,005 setup endpoints repaired, 757 hold cells
   * - global route (repair)
     - +21.7
     - +7.7
     - 559 setup endpoints repaired, 787 hold cells; worst area 121%
   * - final, ECO stage
     - +28.3
     - +7.7
     - detailed routing 0 violations; ECO stage changed nothing

The build took about 10 minutes. Setup met from the placement stage on, so no
grade setting (Vt mix, repair margin, tree skew, unit placement) had a report to
justify it, and none was made: each cause of the trial closed by the synthesis at
800 ps and the flow's own repair. The same layout was built again by so-17 with
the same numbers (final +28.28 / +7.68 ps).

Sign-off groups sl-2
--------------------

``signoff run signoff/pdec_fast.toml --only timing,power,ir,goals --out ...`` on
be-20: setup at SS +35.3 ps in func and +281.7 ps in shift, at FF +126.8 ps; hold
+4.9 ps (shift, FF); power 52.49 mW with 1.11 mW of leakage; static drop 0.52%;
port registers within 14.4 ps of the mean and a clock skew of 25.6 ps. Its goals
check failed only because the bench figures were not in the run.

Testbench at 800 ps: bench-2 and the phase walk
-----------------------------------------------

``make GRADE=fast bench`` (bench-2) ran the twelve runs of the locked testbench
with ``clk`` at 800 ps: eleven passed and ``reset_phase`` failed with 30 errors, all
``no clk edge within 0.10 ns of ring phase``: at 10,000 / 800 = 12.5 the clk edges
stand at only 25 ring phases 0.4 ns apart, and the sweep's 20 phases 0.5 ns apart
find one within its tolerance at only 10 of them. Its 64 core resets passed every
design check. The runs report readies up 100 to 113 cycles after a core reset and
starts back after 31 to 43 cycles (74 at most with a back-to-back start).

``make GRADE=fast bench-phase-walk`` runs ``reset_phase`` with ``clk`` 1 ps either
side of the period, 799 and 801 ps, where the clk edges walk over the ring phases:
both pass with all 20 phases reached, and at exactly 800 ps the same target fails
as above, which is how it was seen to fail. It is in CI. tb/pending lists the run
at 800 ps in the bench, gatesim, coverage and mutant checks with this cause.

Synchronizer settling
---------------------

``make sync-settling`` times every stage-to-stage path of the synchronizers at SS
on the layout with sign-off's parasitics and holds its setup slack, the time a new
level has to settle, to half the period: on ``clk`` 446 to 590 ps at
800 ps (be-20) and 594 to 704 ps at 941 ps (1.4's layout); the ``ring_clk``
stages about 9.7 ns. With a floor of the period less 150 ps the check failed on
ten stage pairs of the 1.0625 GHz grade, as it was seen to fail. The kit gives no
metastability constant, so the floor is a bound of the plan and not a failure
rate.

Sign-off record so-17
---------------------

``make GRADE=fast signoff-grade SIGNOFF_ARGS=--record THREADS=10`` at commit 94cedc2
built the grade from the RTL (synthesis, layout and views, byte for byte be-20's:
``eco.def`` sha256 7215bcc9...), ran ``signoff run signoff/pdec_fast.toml -j 10
--record`` (33 minutes) and then every own check. It wrote the grade's 16 figures
to ``runs/signoff.csv``. Excerpt of the verdict::

   PASS  rebuilt      9 of 9 items passed, 7 s
   PASS  lock         3 of 3 items passed, 8 s
   PASS  equiv        6 of 6 items passed, 308 s
   PASS  slack        36 of 36 items passed, 386 s
   PASS  corners      11 of 11 items passed, 387 s
   PASS  lvs          7 of 7 items passed, 501 s
   ERROR coverage     1 of 2 items passed, 510 s
   OPEN  bench        15 of 16 items passed, 1144 s
   ERROR mutants      0 of 1 items passed, 1306 s
   PASS  routing      6 of 6 items passed, 1446 s
   PASS  power        4 of 4 items passed, 1454 s
   OPEN  gatesim      22 of 24 items passed, 1564 s
   PASS  drc          3 of 3 items passed, 1697 s
   PASS  ir           2 of 2 items passed, 1753 s
   PASS  clocks       16 of 16 items passed, 1948 s
   PASS  sdc          21 of 21 items passed, 1949 s
   PASS  goals        17 of 17 items passed, 0 s
   SIGNOFF FAIL pdec_fast (not signed off): 25 passed; failed: coverage, mutants;
   open: bench, gatesim; not applicable: frozen, antenna, levels, faults, record

The bench and gate-level items of ``reset_phase`` were on tb/pending. Coverage and
the mutant check ended in an error for the same run (``run test=reset_phase,seed=13
of pdec_tb does not pass``), because each needs every run to pass; their rows were
added to tb/pending after this run with the same cause. The other 25 checks passed,
the 17 goals among them. Figures and worst paths:

.. list-table::
   :header-rows: 1

   * - Figure
     - so-17
   * - Setup, func, SS / TT / FF
     - +35.313 / +94.785 / +126.822 ps; worst at SS ``dec_ready`` to
       ``u_out.u_store_icg.u_cell/ENA``
   * - Setup, shift, SS / FF
     - +281.665 / +563.564 ps; worst at SS ``u_cdc.cfg_held[113]`` to
       ``u_cdc.core_cfg[113]/D``
   * - Hold, worst of every mode and corner
     - +4.892 ps (shift FF), ``scan_in[8]`` to ``spare34_ring_flop0/SI``; func FF
       +7.473 ps, ``u_trs_corr.delay_data[3][26]`` to ``u_trs_corr.delay_data[3][23]/SI``
   * - Clock skew; port registers from the mean, SS
     - 25.6 ps; 10.8 ps (func), 14.4 ps (shift)
   * - Power at the workload (TT); leakage; macros
     - 52.49 mW (at most 57.0); 1.11 mW; 31.17 mW
   * - Static drop, ``VDD`` / ``VSS``
     - 0.517% / 0.480%, at ``u_app.u_app1.u_mem``
   * - Placed cells; cell area; wire
     - 57,523; 8,972.2 um2 (1.4: 8,872.5); 478,010 um
   * - DRC, default draw
     - 72 windows, no marker outside the 16 rules that stock blocks break (73,778)
   * - Bench figures
     - 4,557 / 48 / 2 cycles

Own checks of the same make, in order: check-floorplan, check-clock (``clk`` slow
skew 19.3 ps, port 9.7 ps), check-cells (SLVT 7.2% of 57,523 cells, RVT 77.3%, LVT
15.5%; all 713 spares in place and tied), spares-left (713 free), scan-flush (nine
chains, 1,530 or 1,531 flops on ``clk`` and 531 on ``ring_clk``, chains 3, 7 and 8
inverted), views-check (125 passed), reset-x (72 samples, none unknown) and
equiv-layout (the equivalence checker's exit 0, EQUIVALENT, no register paired) passed, and so did
power-check (pw-12: 52.417 mW with sign-off's activity against sign-off's 52.492) and
sync-settling (14 stage pairs, 446.5 to 589.7 ps on ``clk``, floor 400 ps). Three
steps failed:

- the sign-off run, as above;
- macro-clocks: its macro clock part passed (11 gated macro clock pins with one
  edge for every access, three word gates open only for their accesses), and its
  held state part failed on the one run ``reset_phase`` at 800 ps, for the cause
  of tb/pending, with the eleven other runs passing every monitor. The check
  stays in the grade's sign-off as a listed miss;
- eco-ready: the base-layer check looked for the ECO stage's output in the
  1.0625 GHz grade's ECO folder. With ``flow/base_layers.mk`` taking the grade's
  ECO folder, ``make GRADE=fast eco-ready`` then passed: no edit, no mask changed
  (0 of 18 routing layers), 149,507 components alike.

The idle power of the same make (22.182 mW) came from an idle bench that ran
``clk`` at 941 ps whatever the grade: it is not the grade's figure. The idle bench
now takes the grade's period (``+period_ns`` from the design description), and
``make GRADE=fast power-idle`` gave 22.880 mW, 5.880 mW without the
specification's macro figures, over 2,000 cycles of 800 ps (pw-13). At 941 ps the
bench's clock edges are those of before, so the 1.0625 GHz grade's figure does not
move.

Port paths
----------

Run pp-1, ``make GRADE=fast port-paths`` (``scripts/port_paths.tcl``), times the worst port path
of each interface in mode func on be-20 with so-17's parasitics, setup at SS and
hold at FF, under the block's own constraints, with the router's timer. Timed under
a period file of 700 ps (``PORTS_GRADE_SDC``), it failed on seven interfaces, which
is how it was seen to fail. A first try that set ``GRADE_SDC`` itself to that file
made the layout's stages run again under it, in the middle of so-17's own checks;
the stages then ran again under the grade's file and gave back the same
``eco.def`` (sha256 7215bcc9...), which the own checks after it read. The target
now takes ``PORTS_GRADE_SDC``, which leaves the stages alone. At 800 ps:

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup, SS
     - Worst setup path
     - Hold, FF
   * - ``pt_in_*``
     - +108.6 ps
     - ``pt_in_data[95]`` to ``u_pt.north_stage[95]``
     - +16.4 ps
   * - ``pt_out_*``
     - +163.5 ps
     - ``u_pt.south_stage_n[53]`` to ``pt_out_data[53]``
     - +31.4 ps
   * - ``llr_data``, ``llr_valid``, ``llr_last``
     - +101.5 ps
     - ``llr_valid`` to ``u_ldr.len_err``
     - +21.4 ps
   * - ``llr_ready``
     - +127.0 ps
     - ``u_seq.settled`` to ``llr_ready``
     - +69.7 ps
   * - ``trs_*`` inputs
     - +36.2 ps
     - ``trs_valid`` to ``u_trs_desc.blocked``
     - +20.1 ps
   * - ``trs_ready``
     - +91.2 ps
     - ``u_seq.loop_restore`` to ``trs_ready``
     - +45.1 ps
   * - ``seq_*`` inputs
     - +41.3 ps
     - ``seq_lift[3]`` to ``u_seq.cur_lift[5]``
     - +12.4 ps
   * - ``seq_ready``
     - +70.6 ps
     - ``u_trs_desc.pending[1]`` to ``seq_ready``
     - +65.2 ps
   * - ``dec_ready``
     - +36.0 ps
     - ``dec_ready`` to ``u_out.u_store_icg.u_cell/ENA``
     - +26.9 ps
   * - ``dec_*`` outputs
     - +84.8 ps
     - ``u_out.dec_pass`` to ``dec_pass``
     - +28.5 ps
   * - ``corr_*``
     - +66.9 ps
     - ``u_trs_loop.corr_freq[0]`` to ``corr_freq[0]``
     - +42.6 ps
   * - ring inputs
     - +4,968.7 ps
     - ``ring_in_valid`` to ``u_ring.cinit[2][25]``
     - +36.2 ps
   * - ring outputs
     - +5,292.4 ps
     - ``u_ring.u_ring_rst_sync.stage[1]`` to ``ring_in_ready``
     - +77.4 ps

The worst setup path of the block, ``dec_ready`` into the output stage's clock gate,
is a port path: +36.0 ps by the router's timer against sign-off's +35.3 ps.
Sign-off's own output check gives ``corr_freq[0]`` +94.9 ps at SS, against +66.9 ps
here under the block's constraints; where the 28.0 ps between the two come from was
not looked into, so the table is the more pessimistic of the two.
