Hand-off views
==============

The views of the signed-off layout were written by ``make views`` and read back by
``make views-check`` in sign-off run so-4 (commit ba91c92, sign-off record), from
the ECO stage's database (``eco.odb``). The check passed with 113 PASS lines and no
FAIL. The scripts were developed on an earlier layout of the same flow (commit
63c58a1, with the message write buffer that ffc7d2a removed, in a scratch build);
where a figure below comes from that layout, it says so.

Constraints for the top
-----------------------

Every constraint file of the views stands alone. The port budgets of the block
count from the mean clock arrival at its registers, which the block's own
constraints take from the sign-off helper. For the top, that arrival is
measured in one run of the router for each mode and corner, on the routed
database with the extracted parasitics and only that corner's Liberty loaded,
with the block's own constraints (driving cell included). It is then written
into ``pdec_<mode>_<corner>.sdc`` as a number. An input delay is the budget
plus the arrival and an output delay the budget less the arrival, so that both
count from the clock edge at the block's clock port. The arrivals are the same
in both modes.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - FF
   * - ``clk``
     - 250.575 ps
     - 155.291 ps
   * - ``ring_clk``
     - 113.663 ps
     - 67.347 ps

These are the arrivals of so-4. Sign-off's clock check of the same layout gave
249.6, 155.0, 112.6 and 67.0 ps.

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

A number is less pessimistic than the reference pin of the block's own
constraints, which takes the late arrival of one register for setup and its
early arrival for hold, each with the 5% derate. On the netlist of the earlier
layout at SS the hand-off file gave 19.4 ps more slack at the inputs, in setup
and hold alike, and 7.5 ps more at the outputs. This is open: the hand-off
files could carry the late arrival in their maximum delays and the early one in
their minimum delays.

.. list-table::
   :header-rows: 1

   * - Worst port slack, mode func, earlier layout
     - Block's constraints
     - Hand-off file
   * - SS, inputs, setup / hold
     - 73.82 / 46.84 ps
     - 93.18 / 66.20 ps
   * - SS, outputs, setup / hold
     - 109.19 / 71.88 ps
     - 116.71 / 79.40 ps
   * - FF, inputs, setup / hold
     - 213.36 / 21.20 ps
     - 225.26 / 33.10 ps
   * - FF, outputs, setup / hold
     - 263.26 / 30.38 ps
     - 265.94 / 31.32 ps

Check results
-------------

``make views-check`` passed with 113 PASS lines and no FAIL in so-4. It reads
nothing but the views folder, the kit and the block's constraints (for the
budgets) and the integration reference (for the abstract). The pins of
``pdec.lef``, the four Liberty models and ``pdec.v`` are the same 38 ports (786
pins) with the same directions and bus widths. A wrapper of one ``pdec``
instance was placed at (21.6, 21.6) um in a die of 251.208 x 204.120 um, and
all 786 of its nets were routed from the die edge to the pins with no
violation. Every port but the clocks (and ``scan_en`` in mode func, held by
case analysis) has a late check, and the model and the netlist agree on the
port paths within 1 ps, except for the reset bounds noted below.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Model, setup / hold
     - Netlist ports, setup / hold
     - Netlist whole block, setup / hold
   * - func, SS
     - 103.85 / 64.49 ps
     - 103.69 / 64.89 ps
     - 74.28 / 19.93 ps
   * - func, FF
     - 247.20 / 23.49 ps
     - 247.12 / 23.81 ps
     - 247.12 / 8.04 ps
   * - shift, SS
     - 944.88 / 34.62 ps
     - 848.24 / 34.49 ps
     - 438.72 / 19.93 ps
   * - shift, FF
     - 953.26 / 16.21 ps
     - 895.66 / 16.32 ps
     - 717.25 / 8.04 ps

In mode shift the worst setup port is ``ring_rst_n``, bounded to 941 ps without
clock latency. The model turns that bound into a setup check against
``ring_clk`` from which the ring clock tree has been taken, so its slack is
about 100 ps larger than the netlist's. The parasitics leave 185 drivers
unannotated, all adder outputs (``CON``) that drive no load.

The abstract matches the integration reference in its outline, its supply
straps and its signal pins, and blocks M1 to M9 over the whole die outside the
pins. On the earlier layout its M9 obstruction also covered the supply straps,
so a top could not have joined them with its own M9, M9 being the kit's top
routing layer. The abstract now leaves the straps open on M9, and so-4's check
found the 786 signal pins under an obstruction of their own layer and the 38
straps free. The six threshold-voltage implant layers are blocked as well.

Bad inputs
----------

``make views-check-faults`` breaks one file of a linked copy of the views and
requires a FAIL that names the fault. On the earlier layout all four were caught:

.. list-table::
   :header-rows: 1

   * - Fault
     - First finding
   * - ``pin("dec_valid")`` renamed in ``pdec_ss.lib``
     - ``dec_valid missing; dec_valid_q not in the netlist``, and the model
       run finds no pin for ``dec_valid``
   * - ``llr_data`` input budget 25 ps looser in ``pdec_func_ss.sdc``
     - ``is -25.000 ps off the budget at the stated arrival of clk``
   * - ``source /opt/signoff/sdc.tcl`` added to ``pdec_shift_ff.sdc``
     - ``names nothing outside the views and the kit``
   * - one net dropped from ``pdec.spef``
     - ``181 drivers lack parasitics ... 1 of them with a load``

A copy without ``pdec_ff.lib`` also failed, on the missing file, on the FF
arrivals that no model could confirm and in the FF model run.

Not tried
---------

The top's supply grid was not built, so the M9 connection to the straps is
untried. The GDS was only copied, not merged or
checked at a top. The hand-off files were read by the router's timer only,
whose ``clocks`` filter other timers may not have. Views of the placed layout
(``VIEW_STAGE=place``) were not written. The comment above the arrivals in each
hand-off constraint file names the build folder that they were measured in, which
means nothing at the top and differs between two builds of the same layout. Whether the top's derates count again
on top of those in the models was not examined.
