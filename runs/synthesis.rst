First synthesis
===============

The whole RTL was synthesized at commit c183c26 with ``LANES`` = 32, at the slow corner
(SS, 0.63 V, 100 C) and against the functional-mode constraints. All three threshold flavors
were offered, and only rising-edge flops with a scan twin were allowed. Every register keeps
its RTL name, the clock gates stay as instantiated, and the lanes and both shift networks are
kept as modules of their own. The synthesis log lines behind the figures below are in
``tools/logs/synthesis.txt``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 50,640
   * - Registers
     - 12,687
   * - Area, cells and macros
     - 13,497 um2
   * - Area of the eight macros
     - 6,306 um2
   * - Setup slack by the synthesis estimate of the layout
     - +11 ps
   * - Worst register path with ideal clocks, before any buffering
     - -80 ps (reset fan-out), -69 ps (lane minimum update)
   * - Cells by flavor (RVT, LVT, SLVT)
     - 83.6%, 12.0%, 4.4%

SLVT stays far under the specification's 32%, so synthesis needed no limit on it.

The lanes carry most of the block. With every unit kept as a module, the counts are as
follows (50,747 cells in all, within 0.3% of the netlist above).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ``pdec_lane``, 32 instances
     - 32 x 671 = 21,472
   * - ``pdec_shift``, forward and reverse
     - 3,430 and 3,420
   * - ``pdec_trs_corr``
     - 5,624
   * - ``pdec_sched``
     - 3,117
   * - ``pdec_ldr``
     - 2,411
   * - ``pdec_msg``
     - 1,586
   * - ``pdec_cdc``
     - 1,542
   * - ``pdec_trs_desc``
     - 1,515
   * - ``pdec_ring``
     - 1,081
   * - ``pdec_trs_loop``
     - 1,070
   * - ``pdec_app``
     - 1,045
   * - ``pdec_trs_angle``
     - 976
   * - ``pdec_out``
     - 735
   * - ``pdec_check``
     - 578
   * - ``pdec_pt``
     - 514
   * - ``pdec_trs_ref``
     - 442
   * - ``pdec_seq``
     - 177

A lane has 165 flops, and about one inverter for each of them, because the kit's flops have
only an inverted output.

Synthesis settings
------------------

The first build at medium effort met the clock by 4 ps at the estimate. A build at high
effort, with a late derate 5% above the constraints' own for synthesis alone, gave fewer cells
and more room for the layout, so it was kept.

.. list-table::
   :header-rows: 1

   * - Build
     - Cells
     - Area (um2)
     - Slack at the estimate
     - SLVT
   * - Medium effort
     - 51,544
     - 13,535
     - +4 ps
     - 6.3%
   * - High effort, extra 5% late derate
     - 50,640
     - 13,497
     - +11 ps
     - 4.4%

Placed cells and LANES
----------------------

The placed count was estimated by a trial placement outside the project's flow, on the
synthesized netlist without scan insertion. The die was sized at 46% utilization and an
aspect ratio of 1.3, with taps every 25 um, then placed globally, buffered, given a clock
tree, and repaired for setup and hold after the port budgets had been read again against
the tree. The macros were placed by the global placer, not by the floorplan.

.. list-table::
   :header-rows: 1

   * - LANES
     - Synthesized cells
     - Placed cells
     - Of which taps
     - Setup slack of the trial
   * - 24
     - 42,120
     - 48,070
     - 2,916
     - +18 ps
   * - 32
     - 50,640
     - 56,935
     - 3,081
     - +27 ps

The project's own placement flow, from the floorplan through scan swap, global placement,
stitching and detailed placement, placed the 32-lane netlist as 56,976 cells before the clock
tree, of which 4,494 are taps. Its floorplan puts taps closer together than the trial, so
its count is the one to go by, and the clock tree and hold repair will add about 2,000 more.

Each lane costs about 1,060 synthesized cells with its share of the shift networks, and the
layout adds 12 to 17% to the synthesized count, of which taps are half or more. Counting
taps as placed cells, 32 lanes come out 14 to 18% over the planned 50,000 and 24 lanes within
about 4% of it, so 24 is nearest. Without taps, 32 lanes (about 54,000) are slightly nearer
than 24 lanes (about 45,500). LANES is 32 in this run.

At ``LANES`` = 40 the RTL still instantiates four APP and three message macros, so the
macro count does not follow the lane count above 32.

Choice
~~~~~~

``LANES`` stays at 32. Sign-off counts placed cells without taps, fill or decap, and by that
count the project's flow places 52,482 cells at 32 lanes before the clock tree, against about
45,200 at 24 lanes, so 32 is nearest the planned 50,000 at placement. Once the tree and hold
repair add their 2,000 or so, the two stand about 4,500 and 3,200 cells from the plan, which
is too close to decide by size alone. 32 lanes keep every BG2 lifting size up to 32, the
plan's eight macros and its floorplan, so they are kept. The placed count is followed in every
run record, and the size check of sign-off allows 150,000 synthesized cells.

Paths to watch
--------------

With ideal clocks and unbuffered nets, before any repair, the latest register paths are the
following. The trial placement met setup after buffering, so none of them is far over the
period, but they set the clock at layout.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Logic
     - Slack
   * - ``u_seq.u_rst_sync.stage``
     - ``u_check.word``, ``u_cdc.stat_held``
     - the synchronized reset fanned out to the whole core, unbuffered
     - -80 ps
   * - ``u_forward.data_out``
     - ``g_lane[*].u_lane.min2``, ``min1``, ``index``
     - Q subtraction and saturation, magnitude, compare with min1 and min2, update
     - -69 ps
   * - ``u_trs_corr.p_i``
     - ``u_trs_corr.within_i``
     - two products of neighbouring scaled values and their sum
     - -58 ps
   * - ``u_forward.group_wrap``
     - ``u_forward.stage``
     - shift select fanned out to 129 loads
     - -36 ps
   * - ``u_check.fill``
     - ``u_check.held``
     - packing of the hard decisions, a shift by the fill count
     - -32 ps

Checks
------

The netlist was proved equal to the RTL with ``scan_en`` held at 0 and the scan outputs
removed (``tools/logs/equivalence.txt``). The reference holds unknown values from reads that can
pass the end of two arrays in ``pdec_sched`` (``pending`` and ``queue``), so an unknown value of
the RTL was allowed to take any value in that proof. The placed netlist of the project's
flow, with its flops swapped for scan flops and the chains stitched, was proved equal in the
same way, with its 4,494 taps left out.

The early sign-off run read both modes on the synthesized netlist and passed, with the
constraints of commit c183c26:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 127 s
   PASS  constrained  19 of 19 items passed, 127 s
           note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
   PASS  sdc          21 of 21 items passed, 129 s
   figures: timed_endpoints=28722 exceptions=7 excepted_endpoints=1228 max_delays_ns=0.941

On the placed and stitched block the same constraints failed. Functional mode gave the scan
ports a delay, for which the specification's limits have no budget, and without a delay the
ports were unconstrained. Functional mode now bounds the scan ports by ``set_max_delay`` as
it does the resets. Timing shift mode by hand on the placed block also showed that the
clock-to-clock crossing bounds caught ``scan_en``, which is timed against both clocks there,
and failed it by 4,219 ps at every scan enable pin on ``clk``. The crossing bounds now start
at the registers of each domain. After both changes the early run on the placed block
passes, and shift mode meets setup with 579 ps to spare at the placement estimate.

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 242 s
   PASS  constrained  19 of 19 items passed, 242 s
           note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
   PASS  sdc          21 of 21 items passed, 242 s
   figures: timed_endpoints=66801 exceptions=11 excepted_endpoints=1052 max_delays_ns=0.941

On the synthesized netlist, whose scan ports are still unconnected, the four scan bounds
match no path, and the early run fails on them alone.

Not checked here: hold at the fast corner, and the project's own flow at 24 lanes.
