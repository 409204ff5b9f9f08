Backend runs
============

These runs take the placed block (``build/pdec/place.odb``) through the clock
tree, repair after the tree, routing, fill and the GDS merge, and then through
the ECO stage, which is the last stage of ``make layout``. Every stage after the
tree times the functional and the shift constraints at the slow (SS) and the
fast (FF) corner of all three flavors, with the macros' typical views in both.
Sign-off, the hand-off views and the routed picture read the ECO stage's
outputs (``build/pdec/eco.def`` and ``eco.gds``). Until be-5 they read
``final.*``, and sign-off was run with ``--only timing,layout`` on
``build/pdec/final.def``.

Flow
----

``make layout`` runs the chain below after ``make place``. Each stage is one
run of the router on its own script, with the checksum rule of the placement
stages. The times are those of be-2 on 4 threads (8 for the clock tree builder
and the router).

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Output
     - Work
     - Time
   * - ``cts``
     - ``flow/cts.tcl``
     - ``cts``
     - tree, macro clock pins, clock report and ``scripts/check_clock.py``
     - 93 s
   * - ``post-cts``
     - ``flow/post_cts.tcl``
     - ``post_cts``
     - constraints read again with the tree built, repair of limits, setup
       and hold, detailed placement
     - 150 s
   * - ``route``
     - ``flow/route.tcl``
     - ``route``
     - global route, repair on global routes, detailed route, antenna check
     - 164 s
   * - ``finish``
     - ``flow/finish.tcl``, ``flow/gds.py``
     - ``final`` (odb, def, v, gds)
     - decaps and fillers, router check of the filled rows, final outputs,
       timing on extracted wires, GDS
     - 56 s and 15 s
   * - ``eco``
     - ``flow/eco.tcl``, ``flow/gds.py``
     - ``eco`` (odb, def, v, gds)
     - timing on sign-off's or its own parasitics; on a miss, repair, new
       wires for changed nets, fill; outputs
     - 45 s (no miss) and 15 s

The ECO stage acts only on a miss: negative setup or hold slack in any of the
four scenes, or a slew, capacitance or fanout over its limit. A layout without
one passes through unchanged. In be-6, be-7 and be-9 it found none and wrote
``eco.def`` byte for byte equal to ``final.def``. On a miss it repairs with
margins of 5 ps, so it can also pad endpoints within 5 ps of their limit.

It reads sign-off's parasitics (``build/signoff/pdec/parasitics/SS.spef`` and
``FF.spef``, or the folder that ``ECO_PARASITICS`` names) only when they were
extracted from its own input. ``make signoff-run`` writes the checksum of the
DEF that sign-off judged beside them (``layout.sha256``), and the stage
compares it with the checksum of ``final.def``. Otherwise it extracts for
itself. It always starts from ``final.odb``, so it can be run again at will.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup (ps)
     - Hold (ps)
     - Overflow
     - Router violations
   * - be-1
     - first chain, hold repaired in mode func alone
     - +40.0
     - -31.5 (shift)
     - 0
     - 0
   * - be-2
     - both modes in every stage after the tree
     - +43.3
     - +7.6
     - 0
     - 0
   * - be-3
     - ECO on sign-off's parasitics of be-2
     - +42.9
     - +7.6
     - 0
     - 0

Setup and hold of be-1 and be-2 are sign-off's. be-3 gives the ECO's own
timing on sign-off's parasitics before its round, and was not run through
sign-off. The trials be-t1 to be-t3 ran on scripts not yet committed, in a
scratch build from the same placement, and are described below with the
stage's own figures. The figures of be-2 at every corner and mode:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - +43.3
     - +34.2
   * - func
     - TT
     - +159.4
     - +22.6
   * - func
     - FF
     - +208.9
     - +7.6
   * - shift
     - SS
     - +426.6
     - +34.2
   * - shift
     - TT
     - +607.2
     - +22.6
   * - shift
     - FF
     - +708.6
     - +7.6

The worst hold in both modes is the read address of ``u_app.u_app0.u_mem``
(``raddr_in[4]``), whose Liberty asks about 50 ps of hold.

.. list-table::
   :header-rows: 1

   * - Figure of be-2
     - Value
   * - Cells (no fill, decaps or taps)
     - 59,178
   * - Clock buffers, hold buffers
     - 930, 5,113
   * - Cell area, utilization
     - 9,066.5 um2, 48.6%
   * - Fill (decaps and fillers)
     - 87,131 cells
   * - Wire, vias
     - 461,566 um, 586,480
   * - Clock latency and skew of clk (SS)
     - 237 ps, 31 ps
   * - Port registers from the mean
     - 19 ps
   * - Clock-pin slew (TT)
     - 42.4 ps
   * - Power
     - 69.7 mW, 49.8 mW of it in the macros
   * - Static drop
     - 0.85% (5.9 mV)

Sign-off's verdict on be-2::

    PASS  slack        36 of 36 items passed, 378 s
    PASS  routing      6 of 6 items passed, 914 s
    PASS  ir           2 of 2 items passed, 968 s
    PASS  clocks       16 of 16 items passed, 1695 s
    SIGNOFF PARTIAL pdec (not signed off): 14 passed; not applicable: antenna; ...

Clock tree
----------

The tree is built of LVT buffers (BUFx4 to BUFx16f, BUFx24 at the root) with
clock wires estimated on M5, a skew limit of 30 ps, a slew aim of 55 ps at the
slow corner and leaf clusters of at most 16 sinks within 20 um. The 106 clock
gates are balanced with the free branches by the tree builder. The clock
report of the stage (``build/pdec/reports/clock_tree.tsv``) holds every clock
pin at SS, FF and TT with the midpoint of its early and late arrival, as
sign-off takes it. ``scripts/check_clock.py`` holds the registers to the
limits of ``flow/backend_settings.tcl`` (skew 60 ps, port registers 40 ps from
the mean, insertion 350 ps, slew 60 ps at TT) and stops the chain when one is
passed. On be-2::

    clock      corner    sinks    mean     min     max   skew   port   slew
    clk        slow      12165   250.1   233.0   263.3   30.4   13.7   56.2
    clk        typical   12165   188.8   174.4   198.5   24.1   11.2   48.8
    ring_clk   slow        522   127.3   120.3   139.4   19.1   12.1   65.4
    ring_clk   typical     522    92.7    86.5   102.4   16.0    9.7   52.0
    PASS: every clock within its limits

From be-6 on, a leaf drives at most 16 sinks. With 20, the RTL of ffc7d2a
left one ``ring_clk`` leaf in the crowded east strip at 61.2 ps of slew at TT
(limit 60), because the tree builder found no room there for a larger buffer.
With 16 the worst was 56.7 ps, and the skew of ``clk`` fell from 30 to 20 ps for
125 more clock buffers.

A first tree with no bound on the span of a leaf cluster (be-t1) met skew
but reached 65.4 ps of slew at TT on the ``u_cdc.stat_held`` registers, whose
BUFx16f leaf drove 20 pins spread along the east strip. The 20 um bound took
the worst TT slew to 48.8 ps for 181 more buffers (884 in place of 703).

The macros' clock pins are taken off their nets before the tree is built. Hung
straight on the nearest leaf net afterwards (scratch), their pins were up to
55 um from the leaf buffer and saw 179 ps of slew at SS (131 ps at TT). Each
pin now gets a BUFx8 of its own 2 um outside the macro, fed from the net above
the nearest leaf of its old net, and sees 36 to 40 ps of slew at SS. The reference
macro stays below its clock gate. At SS the macros' clocks arrive between 243
and 263 ps, within the registers' 233 to 263 ps.
``make check-clock-faults`` moves one register 80 ps late and cuts a column
from the report, and the check fails on both.

Shift mode
----------

be-1 repaired hold in mode func alone, where ``scan_in`` and ``scan_out`` are
false paths for hold and ``scan_en`` is held at 0. Sign-off failed shift mode
at every corner::

    fail hold/shift/FF: -0.028636 ns (at least 0), scan_in[2] to u_cdc.core_cfg[76]$_SDFFE_PP0P_/SI; 96 of 39441 endpoints miss, by 2.036 ns in all

The worst path starts at ``scan_in[2]``, whose input delay counts from the
register nearest the mean arrival. That register lies on the gated branch of
``u_sched.u_path_icg``, 28 ps ahead of the first flop of chain 2, and the port
buffer gives only 14 ps. The next ones start at ``scan_en``, which carries a
second input delay on ``ring_clk``. The mean arrival of ``ring_clk`` is 74 ps
(FF) to 113 ps (SS) before that of ``clk``, so the paths of ``scan_en`` into
the ``SE`` pins of ``clk`` registers in the east strip (``u_cdc.cfg_req``) are
timed against a much later capture. Every stage after the tree now defines the
scenes ``func_slow``, ``func_fast``, ``shift_slow`` and ``shift_fast`` and
repairs them together. be-2 passes shift mode with the same worst hold as
mode func.

Routing
-------

Signals route on M2 to M7, and nothing lies above M7 but the supply grid.
Global routing with 25% of the capacity taken off M2 to M7 (be-t2) ended
with 396 tracks over capacity after 50 rounds, all in the east strip between
x = 188 and 191 um, where the ring node, the crossings, their clock tree and
their hold buffers share 15 um. Without the cut it ends with none (14.6% of
the tracks, the tightest gcell at 120% of what detailed routing fills with
ease, 1.8% of the die over 100%). The route stage stops when either global
route, before or after its repair, writes a congestion report. Repair on the
global routes took hold from -10.7 ps to +15.0 ps with 874 hold buffers, and
left setup at +28.6 ps. Detailed routing ends with no violation
after the sixth round.

The kit's technology LEF has no antenna rules, so ``check_antennas`` finds
nothing and sign-off gives antenna as not applicable.

Fill
----

Filled with the two filler cells alone (be-t3), the rows took 501,852
cells and the DEF grew to 113 MB. The finish stage now places the decaps
(DECAPx1 to DECAPx10) ahead of the fillers, which leaves 87,131 cells. Both
kinds must come in one call, because no mix of decaps fills a gap under four
sites. Every fill cell keeps to the flavor of its row piece, so all three
flavors of each are listed. Signal routing starts on M2, so the decaps'
first-metal shapes meet no wire, and the router's check over the filled rows
finds nothing. The taps stay.

GDS
---

``flow/gds.py`` reads the DEF of the ECO stage in KLayout with the platform's
layer map (``asap7.lyt``), the technology and cell LEF by full path and the
cells' GDS of all three flavors, and writes ``build/pdec/eco.gds`` with the top
cell ``pdec`` (``make finish`` writes ``final.gds`` the same way). The pins of the design come in on datatype 251 alone and are copied
to datatype 0 as metal of the top. The kit ships no layout of the fake
memories, so the three macro cells stay empty (``fake.*``) and any other cell
without a layout stops the merge, as does a stream without vias.

Sign-off's decks alone (``--only drc,lvs``) passed on the GDS of be-2::

    PASS  lvs          7 of 7 items passed, 240 s
    PASS  drc          3 of 3 items passed, 1591 s
            note: the deck ran on 72 of the die's 357 windows; --seed draws others
            note: 74019 markers lie in 16 rules that stock blocks break too, and are not judged

The macros are black boxes there, taken as their LEF pins.

Hold buffers
------------

Hold repair of be-2 to so-3 added about 5,100 buffers at a margin of 15 ps. The
worst hold paths of mode shift at FF were read on the tree of a rebuild of
so-3's layout (commit 63c58a1, the flow of so-3) before its repair, with
placement parasitics. Of the 3,314 endpoints under 15 ps, 2,017 were
scan links into ``SI``, 401 register inputs behind the data ports and the rest
macro data inputs and ``SE`` pins. Only 31 scan links joined two flops of one
leaf. Yet the skew across the links was small (2 ps on average, -11 to +14 ps),
and the links met by 8.6 ps on average. A link is a flop's ``QN`` straight into
its neighbour's ``SI``, about 25 ps at FF against 8 ps of hold uncertainty and
8 ps of library hold, so it passes with no buffer and no skew but falls under
a 15 ps margin. The margin, not the chain order, was the main cause, and the
skew between leaves made the rest (137 links below zero). Mode func sees the
same links, since ``scan_en`` at 0 does not remove the ``SI`` hold check.

The flow's own extraction after fill has followed sign-off's within 0.2 ps of
hold (+9.4 ps on that rebuild against +9.6 ps in so-3), so two changes went into the flow. The hold
margin of the repair after the tree and on global routes fell from 15 to 5 ps,
and the ECO stage, now last, mends whatever still misses on the extracted
layout. After the tree the chains are stitched again in leaf order: each next
flop is the first of the coming 48 flops of the chain that shares the leaf of
the one before, else the first of them. Ends and lengths stay.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - Placed cells
     - Setup SS / FF (ps)
     - Hold SS / FF (ps)
   * - be-6
     - leaves of 16, hold margin 15 ps
     - 6,384
     - 60,779
     - +74.8 / +235.3
     - +28.2 / +11.4
   * - be-7
     - be-6 with a hold margin of 5 ps
     - 4,880
     - 59,272
     - +74.4 / +235.5
     - +19.9 / +7.7
   * - be-8
     - be-7 with chains in leaf order, leaves ranked by their mean place
     - 3,927
     - 58,481
     - +34.7
     - +8.5
   * - be-9
     - be-7 with chains in leaf order, 48-flop window
     - 4,088
     - 58,471
     - +74.3 / +235.4
     - +19.9 / +8.0

All four ran on the RTL of ffc7d2a from one placement. The figures are the
flow's own, on its extraction after fill, in mode func; in mode shift be-6
gives +454.7 / +721.2 ps of setup and +24.7 / +11.4 ps of hold, be-7 +427.7 /
+713.9 and +19.9 / +7.7, and be-9 +438.7 / +717.2 and +19.9 / +8.0. Placed cells
count everything but taps, fill and decaps. The margin took 1,504 buffers off, and
the leaf order 792 more: the hold buffers on scan links fell from about 2,590
in be-6 to 1,640 in be-7 and 400 in be-9. be-8 ranked each leaf by the mean place of its
flops in the chain, so a leaf that held flops at both ends of the band's return
was put in the middle, and its links crossed the band. Setup after the tree
fell from +59.1 to -58.8 ps before repair and ended at +34.7 ps, so that
ordering was dropped for the window of be-9, which keeps every link as short
as the stitch by location made it. be-9 is the flow of f7863db. A vectorless
power estimate at SS (default activity) gave 136.0, 135.5, 134.9 mW for be-6,
be-7 and be-9; the workload power of sign-off is in the sign-off record.

About 3,700 hold buffers remain. They sit on register inputs behind the data
ports, whose registers are clocked up to 30 ps after the mean arrival that the
budgets count from (1,236 buffers), and on the paths into the macros' write
data and enables, whose Liberty asks about 50 ps of hold. Neither depends on the
chain order or the margin.

ECO
---

be-3 ran the ECO stage on sign-off's parasitics of be-2. Nothing missed, so
setup repair did nothing and hold repair only padded 426 endpoints that met
narrowly, with 245 buffers on 647 nets. Detailed routing of those nets ended
clean in four rounds, and the stage's own extraction gives the same worst
paths as that of the finish stage (+35.2 ps setup, +6.8 ps hold). A round
takes 85 s.

be-t4 ran the committed ECO stage on the scratch layout of be-t3, which like
be-1 had its hold repaired in mode func alone, with the stage's own
extraction. It found 95 endpoints of shift mode under the margin, the worst
the same ``scan_in[2]`` path at -32.8 ps, and mended them with 86 hold
buffers. The 199 nets that changed routed clean in seven rounds, and hold
came to +11.9 ps with setup unchanged at +26.9 ps.

Gated macro clocks (release 1.1)
--------------------------------

Release 1.1 puts a clock gate in front of every APP and message macro clock
pin. be-10 to be-14 took that RTL (b0fdb3e) from the placed database through
the ECO stage, each run in about five minutes on 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Macro clocks
     - Setup, flow (ps)
     - Hold buffers
     - Outcome
   * - be-10
     - gates as synthesized (ICGx1), fed like the old buffers
     - 
     - 
     - stopped at the clock check, 185.7 ps of slew at TT on ``rclk``
   * - be-11
     - gates sized to ICGx5, fed from the net above the nearest leaf
     - +32.1
     - 4,219
     - macros 5 to 12 ps after the register mean at FF, as in 1.0.1
   * - be-12
     - fed three levels above the nearest leaf
     - 
     - 
     - stopped after the tree: skew 41.2 ps at SS
   * - be-13
     - one branch buffer per macro column, two buffers below the port
     - +24.3
     - 1,898
     - macros 22 to 37 ps ahead of the register mean at FF
   * - be-14 (5370dfa)
     - as be-13, post-tree setup margin 60 ps
     - +67.2
     - 1,948
     - sign-off groups of so-p1 passed

The ICGx1 that synthesis keeps behind ``pdec_icg`` drives the 25 fF of a macro
clock pin at 185 ps of slew, so the tree stage sizes each macro's own gate to
ICGx5 once it is placed (45 ps at TT). Fed from the net above the nearest leaf,
as the 1.0.1 buffers were, the gates give the macros the clock of 1.0.1 and its
hold buffers. Feeding them three levels higher (be-12) put six gates with long
wires on one leaf net and made the queue registers below it 23 ps later than
in be-11.

The committed tree (``flow/cts.tcl``) takes each macro's own gate off the tree
before it is built and afterwards places it 2 um outside its pin. The gates of
one macro column share a BUFx12f branch buffer at their centroid, fed from the
net two buffers below the clock port (``clknet_leaf_0_clk``, 72 ps at FF), so
the branch loads the trunk with one pin a column. On be-14 the gates' clock
pins arrive at 146 to 157 ps (early) and 169 to 183 ps (late) at SS, and the
macro pins at 213 to 231 ps at SS and 131 to 146 ps at FF, against register
means of 268 and 168 ps. The registers' skew is 26.0 ps at SS and 22.7 ps at
FF. The reference macro keeps its buffer on the resync unit's
gated branch.

The macros are clocked ahead of the registers on purpose. Their inputs need
50 ps of hold, which in 1.0.1 took 2,284 hold buffers, and every macro input
path has setup to spare. With the macros ahead, the worst macro input holds by
17.4 ps at FF (an APP write data bit) with 17 buffers on the APP inputs, and
the worst macro input setup at SS is +283.6 ps (message write data). The
macros' outputs have their 218 ps access time before the read registers. The
gates' enables come straight from registers and meet setup at SS by 409 ps or
more. Hold buffers by cause before and after are in the hold buffer record.

The new netlist placed the correlator's multiply paths worse: with the
post-tree setup margin of 15 ps, be-13 ended at +24.3 ps by the flow's
estimate, against +74.3 ps in 1.0.1, limited by ``u_trs_corr.p_q`` paths from
``reference_pair`` registers, each an SDFHx2 driving 15 loads. A margin
of 60 ps lets the repair after the tree size those drivers, and be-14 ends at
+67.2 ps. Sign-off gave be-14 +77.6 ps of setup at SS and +7.3 ps of hold at FF
(so-p1, a run of the timing and layout groups).

FAIL_SEEN in the RTL (release 1.4)
----------------------------------

Release 1.4 takes ``FAIL_SEEN`` into the sequencer's RTL and lays the block out
afresh with the flow of 1.2, in the same outline and with the same pins. be-15 to
be-19 took that RTL (391467d) from synthesis through the ECO stage, each in about
ten minutes on 8 threads. Setup is the flow's own at SS after the ECO stage, and hold
cells are counted by ``make hold-classes``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup, flow (ps)
     - Hold cells
     - Outcome
   * - be-15
     - none (the chain tracer's fix below)
     - +65.5
     - 1,577
     - 786 pins moved, so the LEF differs from 1.3's on every pin
   * - be-16
     - pins at the places of 1.3's abstract
     - +50.4
     - 
     - sign-off's slack check gave +61.6 ps at SS (sl-1), under the 65 ps target
   * - be-17
     - repair on the global routes to a 70 ps setup margin
     - +79.5
     - 2,326
     - over 1.2's 2,014 hold buffers
   * - be-18
     - as be-17, hold repaired on the global routes alone
     - +92.0
     - 2,341
     - no fewer hold buffers
   * - be-19
     - as be-17, hold repair may take the kit's delay cells
     - +91.2
     - 1,870
     - the layout of release 1.4

The first run stopped in the clock tree stage: the trace of scan chain 5 ended
after 205 of its 1,530 flops. Placement repair had put a ``CKINVDCx20`` on a
link that shares a functional net (``u_trs_loop.corr_freq[14]``), and the tracer
took only cells named ``INV*`` and ``BUF*``. It now takes clock inverters too, as
does the sweep of buffers left without a load. No link of 1.2 held such a cell,
or its trace would have stopped the same way.

The pin placer places the pins of each group by the netlist, so the new netlist
moved all 786 of them within their spans (be-15). The floorplan now takes every
pin's layer and centre from ``flow/pins.tsv``, written from the abstract of 1.2 and
1.3 (floorplan reference, Pin plan), and the LEF of be-16 on is 1.3's byte for byte.

With 1.2's pins the placement came out differently again, and global routing cost
the scheduler's read-address paths (``u_sched.fetch_index`` to ``next_read``,
whose capture clock arrives 43 ps before the launch clock) 10 to 15 ps against the
placement estimate. The repair on the global routes, whose margin was 5 ps, left
them at +51.7 ps, and the flow ended at +50.4 ps. A margin of 70 ps there lets the
repair size and buffer those paths (55 buffers), and be-17 ends at +79.5 ps.

be-17 needed 2,326 hold buffers (BUFx2 and BUFx4), 312 more than 1.2. Of them
319 sit on register paths between gated branches and all of those paths meet the
hold margin without them on the extracted layout, so the estimates of placement and
global routing made them. be-18 left hold repair to the global routes, and needed
2,341. be-19 lets hold repair take the kit's delay cells ``HB1xp67`` to
``HB4xp67`` (RVT), which the dont-use list bars for every other repair: it needs
1,870 cells (1,400 of them ``HB1xp67``), and setup at SS ends at +91.2 ps, hold at
FF at +7.7 ps. The hold buffer record classifies them.

Open
----

- drc read 72 of the 357 windows of the die in each run. The windows read by
  all runs together are counted in the sign-off record.
- A ``--only timing,layout`` run took 28 to 31 minutes, most of it in
  exceptions, constrained, clocks and sdc. During be-1 the chain was rebuilt
  after the slack check had run, so its later checks read the layout of be-2.
- The ECO stage's repair on a miss has not run since be-t4, because no
  layout since then has missed.
