1.25 GHz grade runs
===================

Runs that decided the 1.25 GHz grade (``clk`` at 800 ps, ``make GRADE=fast``).
The run table (``runs/runs.csv``) gives each run's commit.

Trial tr-1: release 1.4's layout at 800 ps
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
