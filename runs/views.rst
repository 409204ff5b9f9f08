Hand-off views
==============

The views of release 1.0.1 were written by ``make views`` from the ECO stage's
database (``eco.odb``) of the signed-off layout, which is byte for byte that of
runs so-4 and so-5, and read back by ``make views-check``. The figures below come
from two scratch builds of that layout made while the scripts were changed
(views runs vw-1 and vw-2, commit c08c2dd), and the release runs so-6 and so-7
(sign-off record) repeated every one of them: their views-check passed with the
same 125 checks, and their text views equal vw-1's byte for byte. The 1.0 figures
quoted for comparison are those of so-4.

Constraints for the top
-----------------------

Every constraint file of the views stands alone. The block's own constraints
count each port budget from one reference register, the register nearest the
mean clock arrival, which the sign-off helper picks: a maximum delay counts from
its late arrival and a minimum delay from its early arrival, each with the 5%
derate, and on an output the timer credits back the clock path that the port's
register shares with the reference register. In 1.0 the hand-off files wrote in
the mean arrival instead, and so gave the top more port slack than the block was
signed off with.

For 1.0.1 the arrival is measured for every port. One run of the router for each
mode and corner, with only that corner's Liberty, the routed database and the
extracted parasitics, reads the block's own constraints and records the mean
arrivals and the setup and hold slack of every port. A file is then written with
the means and timed in a second run. A port's slack is linear in the arrival
written in, so the gap between the two runs gives the arrival at which the port
has its slack under the block's own constraints. Ports with the same arrival
share a line. ``scan_en``, which in mode shift has delays on both clocks, takes
for each clock the arrival of that clock's other inputs, because its slack alone
cannot tell the clocks apart.

.. list-table::
   :header-rows: 1

   * - Arrival written in, ``clk``
     - SS
     - FF
   * - mean
     - 250.575 ps
     - 155.291 ps
   * - inputs, setup / hold
     - 270.40 / 230.75 ps
     - 166.93 / 143.65 ps
   * - outputs, setup
     - 243.26 to 254.50 ps
     - 151.18 to 154.04 ps
   * - outputs, hold
     - 246.65 to 257.89 ps
     - 156.54 to 159.40 ps

``ring_clk`` counts from 122.57 / 104.79 ps at its inputs and 111.88 / 115.48 ps
at its outputs at SS (mean 113.663 ps), and from 72.39 / 62.29 and 65.95 /
68.73 ps at FF (mean 67.347 ps). The input arrivals are the reference
register's late and early arrivals exactly. The outputs spread because their
registers share more or less of the tree with the reference register.

.. list-table::
   :header-rows: 1

   * - Largest gap to the block's own port slack
     - 1.0, mean arrival
     - 1.0.1
   * - SS, inputs, setup / hold
     - 19.83 / 19.82 ps
     - 0.00 / 0.00 ps
   * - SS, outputs, setup / hold
     - 7.31 / 7.31 ps (3.93 ps tighter on others)
     - 0.00 / 0.00 ps
   * - FF, inputs, setup / hold
     - 11.64 / 11.64 ps
     - 0.00 / 0.01 ps
   * - FF, outputs, setup / hold
     - 4.11 / 4.11 ps
     - 0.00 / 0.00 ps

The gaps are the same in both modes. ``make views-check`` times the netlist with
its parasitics under the block's own constraints (the sign-off helper loaded)
and under each hand-off file, in fresh sessions, and fails if any port's setup
or hold slack differs by more than 1 ps.

The first model check failed on the ring ports: ``ring_in_ready`` had a setup
slack of -3,498.35 ps. The crossing bounds of the block start at
``all_registers -clock clk -clock_pins``, and at a top that holds the block as
a timing model this query returns both clock pins of the model, so the 941 ps
bound from the core registers to ``ring_clk`` landed on the ring outputs with
their 3,876.79 ps output delay::

   941.00  941.00   max_delay
  -3876.79 -2935.79   output external delay
  ...
  -3498.35   slack (VIOLATED)

The hand-off files therefore keep only the pins that the named clock reaches
(``get_pins -filter "clocks == clk"`` around the same query). On the netlist the
lists are unchanged in both modes (12,210 clock pins of ``clk`` and 522 of
``ring_clk``), and the model then passes. The block's own constraints can
take the same form, and the hand-off would then differ from them in the
arrivals alone.

Check results
-------------

``make views-check`` passed with 125 PASS lines and no FAIL in vw-1 (113 in
so-4, before the comparison with the block's own constraints). It reads nothing
but the views folder, the kit, the block's constraints (for the budgets and the
comparison) and the integration reference (for the abstract). The pins of
``pdec.lef``, the four Liberty models and ``pdec.v`` are the same 38 ports (786
pins) with the same directions and bus widths. A wrapper of one ``pdec``
instance was placed at (21.6, 21.6) um in a die of 251.208 x 204.120 um, and
all 786 of its nets were routed from the die edge to the pins with no
violation. Every port but the clocks (and ``scan_en`` in mode func, held by
case analysis) has a late check, and the model and the netlist agree on the
port paths within 0.5 ps, except for the reset bounds noted below. The port
slacks are 19 to 20 ps lower at SS than in so-4, which is the margin that the
mean arrival used to give away.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Model, setup / hold
     - Netlist ports, setup / hold
     - Netlist whole block, setup / hold
   * - func, SS
     - 84.02 / 44.67 ps
     - 83.87 / 45.07 ps
     - 74.28 / 19.93 ps
   * - func, FF
     - 235.56 / 11.85 ps
     - 235.48 / 12.17 ps
     - 235.48 / 8.04 ps
   * - shift, SS
     - 944.88 / 25.74 ps
     - 848.24 / 25.61 ps
     - 438.72 / 19.93 ps
   * - shift, FF
     - 953.26 / 11.16 ps
     - 895.66 / 11.27 ps
     - 717.25 / 8.04 ps

In mode shift the worst setup port is ``ring_rst_n``, bounded to 941 ps without
clock latency. The model turns that bound into a setup check against
``ring_clk`` from which the ring clock tree has been taken, so its slack is
about 100 ps larger than the netlist's. The parasitics leave 185 drivers
unannotated, all adder outputs (``CON``) that drive no load.

The abstract matches the integration reference in its outline, its supply
straps and its signal pins, and blocks M1 to M9 over the whole die outside the
pins, leaving the 38 supply straps open on M9 for the top's own M9. The 786
signal pins lie under an obstruction of their own layer. The six
threshold-voltage implant layers are blocked as well.

Derates and the models
----------------------

The func model at SS was written again from constraints without the
``set_timing_derate`` lines, without only the SRAM derates, and without the
clock uncertainty, and each file was compared with the model as released. Without
the derates every setup and hold arc of the inputs, the minimum pulse widths and
the minimum period changed (13,784 lines), while no clock-to-output arc and no clock tree arc did. Without
the SRAM derates nothing changed. Without the uncertainty only the minimum period
changed, by 28 ps (866.72 to 838.72 ps for ``clk``). The integration reference
states what the top applies as a result.

``make views-check`` then times every model twice at the top, once with the
hand-off file as it is, whose derates reach the model's arcs as they reach any
cell of the top, and once with the derate on the model's arcs set back to 1.

.. list-table::
   :header-rows: 1

   * - Worst port slack, model
     - With 5% on its arcs
     - Without
   * - func, SS, outputs, setup / hold
     - 124.13 / 99.70 ps
     - 148.85 / 118.01 ps
   * - func, FF, outputs, setup / hold
     - 257.89 / 38.85 ps
     - 271.94 / 49.38 ps
   * - func, SS and FF, inputs
     - 84.02 / 44.67 and 235.56 / 11.85 ps
     - the same

The largest single move is 41.94 ps at ``ring_out_valid`` (setup, SS), whose
clock-to-output arc is the longest. Input slacks do not move, because a
cell-delay derate does not reach setup and hold arcs.

Two builds
----------

``make views`` of the same layout in two build folders (vw-1 and vw-2) gave all
twelve views byte for byte the same: the GDS, the abstract, the netlist, the
parasitics, the four models and the four constraint files. No view names the
build folder or the writer's version. Both copied one GDS, though, and the release
candidate so-6, which merged its own, showed that the merge wrote the time into the
GDS's library and cell headers. The merge now writes zeros there, and two merges of
one layout give the same file (so-7 and a scratch merge before it). The abstract and the models begin with a
line that names ``make views`` and the layout, in place of the writer's own
line, and the constraint files with a line that names the generator and the
constraint file that it read. The netlist and the parasitics keep the writer's
line, because they must stay byte for byte those of 1.0. The text views are
committed in ``views/``, and sign-off's ``rebuilt`` check held them to those of
vw-1 (9 of 9 items passed), and in so-6 and so-7 to those that each run built.

Bad inputs
----------

``make views-check-faults`` breaks one file of a linked copy of the views and
requires a FAIL that names the fault. In vw-1 all five were caught:

.. list-table::
   :header-rows: 1

   * - Fault
     - First finding
   * - ``pin("dec_valid")`` renamed in ``pdec_ss.lib``
     - ``dec_valid missing; dec_valid_q not in the netlist``
   * - ``llr_data`` input budget 25 ps looser in ``pdec_func_ss.sdc``
     - setup slack of 785 ports ... largest gap 25.00 ps at ``llr_data[14]``
   * - ``source /opt/signoff/sdc.tcl`` added to ``pdec_shift_ff.sdc``
     - ``names nothing outside the views and the kit``
   * - one net dropped from ``pdec.spef``
     - ``186 drivers lack parasitics ... 1 of them with a load``
   * - ``pdec_func_ss.sdc`` written from the mean arrival, as in 1.0
     - setup slack of 785 ports ... largest gap 19.83 ps at ``pt_in_data[149]``

Release 1.1
-----------

The views of release 1.1 were written by so-8 from its ECO database, which is
byte for byte the layout of be-14, and committed in ``views/`` at 54a8e9e. The
method and the scripts are those of 1.0.1. ``make views-check`` passed all 125
checks, in a scratch build of be-14 and in so-8, and the largest gap between a
hand-off file and the block's own constraints is 0.00 ps in every mode and
corner.

.. list-table::
   :header-rows: 1

   * - Arrival written in, ``clk``
     - SS
     - FF
   * - mean
     - 252.293 ps
     - 157.252 ps
   * - inputs, setup / hold
     - 272.91 / 231.67 ps
     - 169.08 / 145.42 ps
   * - outputs, setup
     - 245.28 to 252.47 ps
     - 153.55 to 157.36 ps
   * - outputs, hold
     - 252.11 to 259.31 ps
     - 157.14 to 160.95 ps

``ring_clk`` has a mean of 121.881 ps at SS and 70.625 ps at FF.

.. list-table::
   :header-rows: 1

   * - Worst port slack, model, so-8
     - With 5% on its arcs
     - Without
   * - func, SS, outputs, setup / hold
     - 141.33 / 92.45 ps
     - 165.15 / 111.12 ps
   * - func, FF, outputs, setup / hold
     - 272.94 / 38.66 ps
     - 286.28 / 49.44 ps
   * - func, SS and FF, inputs
     - 73.07 / 47.10 and 233.80 / 21.31 ps
     - the same

The macros' clocks, now ahead of the registers, reach no port path, so the port
timing moved only with the new placement. The worst input setup slack of the SS
model fell from 84.02 to 73.07 ps, and the worst output setup slack rose from
124.13 to 141.33 ps.

Not tried
---------

The top's supply grid was not built, so the M9 connection to the straps is
untried. The GDS was only copied, not merged or checked at a top. The hand-off
files were read by the router's timer only, whose ``clocks`` filter other timers
may not have. The comparison with the block's own constraints runs on the views'
parasitics, while sign-off extracts its own, so sign-off's reference register
can differ (in so-5 it was ``g_lane[10].u_lane.queue[1][0]``, in the views'
sessions ``g_lane[29].u_lane.queue[2][2]``). What that does to the port slacks
was not measured. Views of the placed layout
(``VIEW_STAGE=place``) were not written.
