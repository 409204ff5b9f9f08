Eudialyte-PDEC integration
==========================

The block is placed in the modem top as one hard macro, ``pdec``, of 208.008 x
160.920 um on ASAP7. Its signal pins lie on M4 and M5 at the die edge, its
supply pins are M9 straps across its full height, and nothing of the top may
be routed over it. It runs on two clocks, ``clk`` at 941 ps and ``ring_clk`` at
10 ns, and carries nine scan chains. The function and the ports are described
in the specification and the interface specification.

Views
-----

The views are written from the final layout into ``build/pdec/views`` by
``make views``. The abstract, the netlist and the parasitics come from one run
of the router, and every timing model from a run of its own in which only that
corner's Liberty is loaded.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``pdec.lef``
     - abstract: outline, pins, and every layer from M1 to M9 blocked over the
       die outside the pins
   * - ``pdec.v``
     - netlist with the scan chains, without taps, fill and decaps
   * - ``pdec.spef``
     - parasitics extracted with the kit's rules. The kit has one rule set, so
       the file serves both corners.
   * - ``pdec_ss.lib``, ``pdec_ff.lib``
     - timing models of mode func at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - ``pdec_shift_ss.lib``, ``pdec_shift_ff.lib``
     - timing models of mode shift at the same corners
   * - ``pdec_func.sdc``, ``pdec_shift.sdc``
     - the block's constraints, with the shared part inlined. Like the block's
       own, they source the sign-off helper for the mean clock arrival
       (``/opt/signoff/sdc.tcl``).
   * - ``pdec.gds``
     - the final GDS

The timing models are written from the block's constraints without their
``set_driving_cell`` line, because the model would otherwise count the driver
into every arc and the top would read hold too optimistically. The top sets
its own drivers. The model has no arc for a path exception that ends at a
port or clock or passes through a pin, so the bounds on ``scan_out`` and
between the two clock domains are not in it, and the model is tighter there
than the block. In mode func ``scan_en`` is held at 0 and has no arc, so the top's mode
shift must use the shift models.

``make views VIEW_STAGE=place`` writes the same views, less the GDS, from the
placed layout. Its parasitics are estimated from placement and its clocks are
ideal, so these views serve only for early floorplanning of the top.

Pins
----

Coordinates are in um from the lower left corner of the die, at the centre of
each pin. Every signal pin is 0.024 um wide and reaches 0.084 um into the die.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Span
   * - ``pt_in_data[0]`` to ``[255]``, ``pt_in_valid``
     - north
     - M5
     - x = 4.140 to 41.004, 0.144 apart
   * - ``trs_*``
     - north
     - M5
     - x = 42.204 to 47.100
   * - ``llr_*``
     - north
     - M5
     - x = 100.860 to 111.612
   * - ``pt_out_data[0]`` to ``[255]``, ``pt_out_valid``
     - south
     - M5
     - each at the x of the same bit of ``pt_in_*``
   * - ``dec_*``, ``corr_*``
     - west
     - M4
     - y = 38.556 to 57.468
   * - ``seq_*``, ``clk``
     - west
     - M4
     - y = 103.548 to 104.412
   * - ``rst_n``
     - west
     - M4
     - y = 127.452
   * - ``ring_*``
     - east
     - M4
     - y = 72.732 to 74.748
   * - ``scan_in[8]``, ``scan_out[8]``, ``scan_en``
     - east
     - M4
     - y = 87.900, 88.188 and 82.044
   * - ``scan_in[i]``, ``scan_out[i]``, i = 0 to 7
     - east
     - M4
     - see the scan chains

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode func
     - Mode shift
     - Pin
   * - ``clk``
     - 941 ps
     - 10 ns
     - west, y = 104.412
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - east, y = 72.924

The block's constraints take 28 ps of setup and 8 ps of hold uncertainty on
both clocks and derates of 5% (10% on the macros). The timing models give the
insertion delay of each clock tree as its clock tree path. On the final layout,
for a rising edge with no transition at the pin, it is as follows.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS, early to late
     - FF, early to late
   * - ``clk``
     - 200 to 244 ps
     - 123 to 153 ps
   * - ``ring_clk``
     - 94 to 114 ps
     - 56 to 70 ps

Port budgets count from the mean arrival of the clock at the block's
registers, so the top must clock its own registers on a port path near that
arrival. The interface budgets of mode func are as follows, each with a
minimum of 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
   * - ``pt_in_*``, ``pt_out_*``
     - ``clk``
     - 425 ps
   * - ``llr_*``
     - ``clk``
     - 375 ps
   * - ``trs_*``, ``seq_*``
     - ``clk``
     - 470 ps
   * - ``dec_*``, ``corr_*``
     - ``clk``
     - 510 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4.0 ns

In mode shift every port is timed at 40% of the 10 ns period, ``scan_en``
against both clocks.

Resets
------

``rst_n`` and ``ring_rst_n`` are low active and asynchronous at the pins. Each
must be held low for at least eight cycles of its own clock with that clock
running, because every register resets synchronously behind a synchronizer
of three (core) or two (ring) flops. The path from each pin to its
synchronizer is bounded to 941 ps and has no hold check. Either reset may be
asserted alone. The pass-through stages have no reset.

Scan chains
-----------

Every register is an ``SDFH`` scan flop with ``SE`` on ``scan_en``, and every
clock gate passes the clock while ``scan_en`` is high. Chains 0 to 7 hold the
flops on ``clk`` in eight bands of equal count from north to south. Each runs
west along the upper half of its band and back east along the lower half.
Chain 8 holds the flops on ``ring_clk``, in the same order. ``SDFH`` has only
an inverted output, so a chain with an odd number of flops shows its input
inverted at ``scan_out``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - ``scan_in`` y
     - ``scan_out`` y
     - ``scan_out``
   * - 0
     - ``clk``
     - 1,520
     - 149.052
     - 148.860
     - true
   * - 1
     - ``clk``
     - 1,521
     - 129.516
     - 129.324
     - inverted
   * - 2
     - ``clk``
     - 1,520
     - 109.932
     - 109.740
     - true
   * - 3
     - ``clk``
     - 1,521
     - 90.348
     - 90.156
     - inverted
   * - 4
     - ``clk``
     - 1,521
     - 70.764
     - 70.572
     - inverted
   * - 5
     - ``clk``
     - 1,520
     - 51.180
     - 50.988
     - true
   * - 6
     - ``clk``
     - 1,521
     - 31.596
     - 31.404
     - inverted
   * - 7
     - ``clk``
     - 1,521
     - 12.060
     - 11.868
     - inverted
   * - 8
     - ``ring_clk``
     - 522
     - 87.900
     - 88.188
     - true

The chains are stitched after placement. Their order follows the placement
and their lengths the number of flops, so both can change when the layout is
rebuilt. ``build/pdec/scan_chains.txt`` holds the lengths and end flops of the
current layout. Every chain holds the flops of one clock only, so the block
needs no lockup latch, but the top must insert one wherever it joins chains of
the two clocks.

Power
-----

The supplies are ``VDD`` and ``VSS`` at 0.63 V (SS) to 0.77 V (FF). Their
pins are 19 vertical M9 straps each, 1.6 um wide, from y = 2.151 to 158.769.
The left edges of the ``VDD`` straps lie at x = 10.56 + 10.8 k and those of the
``VSS`` straps at x = 7.36 + 10.8 k, for k = 0 to 18. The block's grid runs
from the cell rails through M5 and M6 straps at 2.7 um and M7 and M8 straps at
10.8 um up to these pins. Its layers are given in the floorplan reference,
section Power grid.

The static drop of each rail inside the block must stay under 2% of the
supply. The block's analysis feeds every M9 strap along its whole length and
takes the macro powers of the specification's limits:

.. list-table::
   :header-rows: 1

   * - Macros
     - Power each
   * - ``u_app0`` to ``u_app3`` (``fakeregfile_64x64``)
     - 1.5 mW
   * - ``u_msg0`` to ``u_msg2`` (``fakeram7_64x256``)
     - 3.0 mW
   * - ``u_ref`` (``fakeram_256x64``)
     - 2.0 mW

With an input activity of 0.2 the placed block dropped 1.71% on ``VDD`` and
1.70% on ``VSS`` (run place-10). The drop in the top's grid up to the M9 straps
comes on top of this.

What the top provides
---------------------

- ``clk`` at 941 ps and ``ring_clk`` at 10 ns in mode func, both at 10 ns in
  mode shift, with jitter and skew at the block's pins within the 28 ps
  (setup) and 8 ps (hold) of uncertainty that the block's constraints take.
- Drivers no weaker than ``BUFx4_ASAP7_75t_R`` on every input and at most 5 fF
  on every output, which the budgets assume.
- ``scan_en`` low in mode func, and a lockup latch wherever it joins chains of
  ``clk`` and ``ring_clk``.
- Resets held for eight cycles of their clock with the clock running.
- A ``VDD`` and a ``VSS`` connection to every M9 strap of the block, by M9
  straps that overlap them or by vias from the pad layer above, with enough
  metal that the block's drop stays within its budget.
- No routing over the block and no cell within its outline. Signal wires
  reach the pins from outside the die edge on M4 (west and east) and M5
  (north and south).

Checks
------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make scan-flush``
     - traces every chain of ``pdec.v`` from ``scan_in[i]`` to ``scan_out[i]``,
       then shifts a pattern of zeros and ones through all of them in the
       simulator with ``scan_en`` high, one clock at a time, and fails unless
       every bit comes out after exactly the chain's length, inverted as the
       chain's inversions say, while the chains on the other clock hold still
   * - ``make scan-flush-faults``
     - requires the flush to fail on each netlist fault in ``tests/scan/faults``
   * - ``make check-cells``
     - fails when SLVT cells exceed 32% of the logic cells, when the floorplan
       is not filled to 46% within one point, when a signal wire or via of the
       final DEF lies above M7, or when a supply pin of the DEF or the
       abstract lies on another layer than M9
   * - ``make check-cells-faults``
     - requires a new failure from each layout fault in ``tests/cells``

The flush simulates the netlist in Verilator, with cell models that
``scripts/scan_flush.py`` writes from the kit's Liberty and one model of the
integrated clock gate of its own (``tests/scan/clock_gate.v``). The macros run
as their models in ``models/``.
