Eudialyte-PDEC floorplan
========================

The block is one flat macro on ASAP7 with eight SRAM macros. Its logic is laid
out in bands from west to east in the order in which the decoder's data flows:
the resync path and the output unit, the APP memories, the shift networks, the
check-node lanes, the message memories and a strip for the ring node and the
scan ports. The pass-through bus runs straight from the north edge to the south
edge through the resync band and never crosses the shift networks.

The flow that builds it is described in the last section. The numbers given
here are those of the settings (``flow/settings.tcl``), and
``scripts/check_floorplan.py`` holds every placed layout to them.

Core size
---------

The core is 1.3 times as wide as it is tall. Its area is chosen so that the
cells of the scan netlist, the taps and the macros fill 46% of it at the
floorplan, before any buffer of placement, repair or the clock tree is added:

.. math::

   A_{core} = \frac{A_{cells} + A_{scan} + A_{taps} + A_{macros}}{0.46}

:math:`A_{cells}` is the cell area of the synthesized netlist and
:math:`A_{scan}` the growth when every ``DFFHQNxN`` becomes the ``SDFHxN`` that
replaces it (0.27 um2 a flop at x1). The taps are counted for the rows of the
core itself, so the area is found by iteration. The height is rounded to whole
rows (0.27 um) and the width to whole sites (0.054 um).

The outline is frozen at the core it was first sized to (``frozen_core`` in the
settings), so the abstract stays the same when the netlist changes. The
floorplan reports the core that the cells ask for and uses the frozen one. For
the 1.0625 GHz layout of release 2.2 (be-23):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Macros
     - 6,306.9 um2 (4 x 8.36 x 28.0, 3 x 33.25 x 46.8, 1 x 16.72 x 42.0)
   * - Cells of the scan netlist
     - 8,079.1 um2 (12,345 flops)
   * - Taps
     - 100.8 um2 (about 3,456 cells)
   * - Core that the cells ask for
     - 202.500 x 155.520 um
   * - Core, frozen
     - 203.688 x 156.600 um (31,897.5 um2)
   * - Die
     - 208.008 x 160.920 um

The frozen core is filled to 45.8% at the floorplan (so-22), within the point
that the checks allow.

The core sits 2.16 um (eight rows) inside the die on every side. The margin
holds the pin shapes and the first bends of their wires, so the grid straps,
which end at the core edge, never meet a pin.

Bands
-----

.. list-table::
   :header-rows: 1

   * - Band
     - Width
     - Contents
   * - Resync and outputs
     - 50 um
     - reference macro ``u_ref`` against the west edge at mid-height, resync
       logic, sequencer, output unit, both pass-through stages
   * - APP
     - 9 um
     - the four ``u_app`` macros in a column
   * - Shift
     - about 40 um
     - forward and reverse shift networks
   * - Lanes
     - the rest, about 55 um
     - lanes 0 to 31 from north to south, loader at the north end
   * - Messages
     - 33.25 um
     - the three ``u_msg`` macros in a column
   * - East strip
     - 15 um
     - ring node, crossings, scan ports

The east strip is 15 um wide rather than the 10 um that the ring node needs.
The tap rule of the kit leaves a row piece under 14 um beside a macro without a
tap, so every macro is either flush with a core edge or at least 14 um from it.

Macros
------

Every macro is found by its master and the index in its instance name
(``u_appN/u_mem``, ``u_msgN/u_mem``, ``u_ref/u_mem``), placed with its origin on
the site grid in x and on the M4 track pitch (0.048 um) in y, and fixed. The
pins of the three masters all lie on the west edge on M4, so the orientation
decides which band they face.

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Orientation
     - Pins face
     - Place
   * - ``u_ref``
     - ``fakeram_256x64``
     - MY
     - east
     - flush with the west core edge, centred in height
   * - ``u_app0`` to ``u_app3``
     - ``fakeregfile_64x64``
     - MY
     - east (shift band)
     - centred in the APP band, macro j centred on lanes 8j to 8j+7
   * - ``u_msg0`` to ``u_msg2``
     - ``fakeram7_64x256``
     - R0
     - west (lanes)
     - column 15 um from the east core edge, ``u_msg0`` flush with the north
       edge, ``u_msg2`` with the south edge, ``u_msg1`` centred

Macro j of the APP group holds lanes 8j to 8j+7 and is centred on the quarter of
the core height that these lanes occupy. The message macros hold lanes 0 to 10,
11 to 21 and 21 to 31, so each sits against the third of the lanes it serves.

Keep-outs
~~~~~~~~~

Rows are cut 1.08 um (20 sites, four rows) around every macro, so no cell lies
closer. Along the pin edge of every macro a band 3.78 um deep, starting past the
row-end taps, is a partial placement blockage at 40% density. It keeps room for
the hold buffers of the clock-tree stage: each macro input needs about five
``BUFx2`` (0.073 um2) to meet 50 ps of hold, which is 97 um2 for the 265 inputs
of a message macro, and the free 60% of the band beside its 46.8 um edge gives
106 um2. The APP and reference macros need 53 and 27 um2 and get 64 and 95 um2. The band was sized for
macros clocked with the registers. Since release 1.1 the APP and message macros
are clocked ahead of them (Clock tree), so the band holds few hold buffers.

Pin plan
--------

Pins lie on M5 on the north and south edges and on M4 on the west and east
edges, as the interface specification assigns them. Every signal pin is on M7
or below.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Span
   * - ``pt_in_*``
     - north
     - from 2 um into the core, one bit every 0.144 um (three M5 tracks), bit 0
       first and ``pt_in_valid`` last
   * - ``pt_out_*``
     - south
     - each bit at the x of the same bit of ``pt_in_*``
   * - ``trs_*``
     - north
     - from the end of the pass-through pins to the east side of the APP band
   * - ``llr_*``
     - north
     - above the lanes band, from the shift band to the message macros
   * - ``seq_*``, ``clk``, ``rst_n``
     - west
     - north of the reference macro
   * - ``dec_*``, ``corr_*``
     - west
     - south of the reference macro
   * - ``scan_in[i]``, ``scan_out[i]``, i = 0 to 7
     - east
     - at the middle of the i-th eighth of the core height from the north
   * - ``ring_*``, ``scan_en``, ``scan_in[8]``, ``scan_out[8]``
     - east
     - between the pins of chains 3 and 4

Since release 1.4 the floorplan places every signal pin at the place listed in
``flow/pins.tsv`` (layer, edge and centre of each of the 786 pins), which
``scripts/pin_places.py`` wrote from the abstract of releases 1.2 and 1.3. The groups
above are how those places were first chosen. Left to itself, the pin placer moved
pins within their spans when the netlist changed, so a new layout would no longer
drop into the top. The floorplan compares each placed pin with its listed layer,
centre and size and stops on a port without a place or a listed pin that is not a
port. ``make pins-faults`` shows a list without ``clk`` and one with ``rst_n`` off
its track each stopping the floorplan with a finding. With ``pin_places`` set
empty in ``flow/settings.tcl`` the placer chooses again within the groups.

Every port but ``clk`` and ``ring_clk`` drives or is driven by a buffer of
its own, added after the chains are stitched. The wire between a port and its
buffer is kept out of repair, which would otherwise merge some port buffers
into inverter pairs far from the edge.

The 257 pass-through bits take 37 um of the 50 um resync band. The first stage
of the bus is placed within 8.1 um of the north edge of the resync band and the
second within 8.1 um of its south edge, under their pins. The ring node and the
crossings (``u_ring``, ``u_cdc``) are held in the east strip beside the ring and
scan pins.

Power grid
----------

The supplies are ``VDD`` and ``VSS``. The grid runs from the cell rails to M9,
whose straps are the block's supply pins. M6 and M8 both run horizontally, so
M7 straps join them.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Role
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54 (rows)
     - rails on every row
   * - M5
     - vertical
     - 0.12
     - 2.7
     - over the logic and across the macros' M4 supply stripes
   * - M6
     - horizontal
     - 0.288
     - 2.7
     - over the logic and the macros
   * - M7
     - vertical
     - 0.544
     - 10.8
     - joins M6 to M8
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - joins M7 to M9
   * - M9
     - vertical
     - 1.6
     - 10.8
     - supply pins

The vias between M6 and M7 are placed at a cut pitch of 0.078 um and those
between M8 and M9 at 0.114 um. The default arrays stand closer than the cut
spacing of those layers allows. The macros' supply stripes on M4 connect to the
M5 straps that cross them. Every shape of both nets is checked to be connected
after the grid is built and again before placement.

The pitches are the widest that keep the estimated static drop well under the
limit. Straps every 5.4 um on M5 and M6 and every 21.6 um above them gave 3.4%,
most of it in the rails and lower straps under dense clusters of XOR cells.

The static drop of each rail must stay under 2% at the macro powers of the
specification's limits (1.5 mW for each APP macro, 3.0 mW for each message
macro, 2.0 mW for the reference macro). The placement stage reports it with the
supplies fed over the M9 straps. M8 and M9 carry 8.4 and 8.9 mohm/um, since the
kit gives them no resistance.

Taps
----

``TAPCELL_ASAP7_75t_R`` serves as tap and as end cap, at a tap distance of
25 um. Each row piece has a tap at both ends and one every 50 um, and the taps
of neighbouring rows are offset by 25 um, so no cell is more than 25 um from a
tap along either of its wells (the kit allows 30 um).

Scan
----

Every ``DFFHQNxN`` becomes the ``SDFHxN`` of the same drive after the floorplan,
with ``SE`` on ``scan_en``. Any other register cell stops the flow. After global
placement the flops are stitched by location into nine chains, each from
``scan_in[i]`` to ``scan_out[i]``:

- chains 0 to 7 hold the flops on ``clk``, in eight bands of equal count from
  north to south. Each chain runs west along the upper half of its band and back
  east along the lower half, so both of its ends lie near its ports;
- chain 8 holds the flops on ``ring_clk``, in the same order.

``SDFH`` has only ``QN``, so each flop's ``QN`` drives the next ``SI`` and the
chains invert at every stage. A chain never ends on the first stage of a
synchronizer (a flop whose ``D`` comes from ``rst_n``, ``ring_rst_n`` or a flop
of the other clock): such a flop is moved ahead of the last flop. The core
chains differ in length by one flop at most. ``scan_en`` is released from its
case analysis for one repair, which gives it a buffer tree.

Once the clock tree is built, each chain is stitched again in leaf order, with
its ends and its length kept. Each next flop is the first of the coming 48 flops
of the chain that shares the clock leaf of the one before, else the first of
them. Neighbours on one leaf see almost no skew, so only the links between
leaves can need hold buffers, and the window keeps every link as short as the
stitch by location made it.

Clock tree
----------

The tree is built of LVT buffers (BUFx4 to BUFx16f, BUFx24 at the root) with a
skew aim of 30 ps and leaves of at most 16 sinks within 20 um. The register
gates sit among the registers as sinks of the tree, each with a branch of its
own below it.

Each APP and message macro clock pin has a gate of its own, placed 2 um outside
the pin on the macro's pin edge (the east edge of the APP column, the west edge
of the message column). The gates of one column hang on one branch buffer at
their centroid, fed from the net two buffers below the clock port, so the
macros are clocked ahead of the registers.

.. list-table::
   :header-rows: 1

   * - Pins
     - SS
     - FF
   * - register clock pins, mean (min to max)
     - 267.7 ps (252.0 to 278.0)
     - 167.8 ps (156.7 to 179.4)
   * - macro gate clock pins, early to late
     - 146 to 183 ps
     - 96 to 122 ps
   * - APP and message macro clock pins
     - 213 to 231 ps
     - 131 to 146 ps
   * - reference macro clock pin
     - 275 ps
     - 173 ps

A macro input needs 50 ps of hold. With the macro clocked 22 to 37 ps ahead of
the registers that drive it, the clock-to-output of those registers covers most
of it, where a macro clocked with the registers took about five hold buffers an
input. The price is setup into the macro, which keeps more than 280 ps at SS.
The gates' enables (the APP read enable, the APP write enable and the message
chip enable) come straight from registers and meet setup at the gates by more
than 400 ps at SS. The figures are those of the layout of release 1.1 with
the router's estimated parasitics (backend record, be-14).

Spare cells
-----------

The base layers hold spare cells, so that a late change of function can be
made in the metal and via layers alone. They are placed and fixed by their own
stage after the supply grid, before any functional cell is placed, and the
placer, the legalizer and the fill leave fixed cells where they are.

The spares come in groups, each a row of 16 cells that takes 1.84 um2:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Use
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - the group's tie
   * - ``INVx1_ASAP7_75t_R``, ``INVx4_ASAP7_75t_R``
     - 2, 1
     - inverters of two drive strengths
   * - ``BUFx2_ASAP7_75t_R``, ``BUFx4_ASAP7_75t_R``
     - 1, 1
     - buffers of two drive strengths
   * - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 2, 2
     - two-input gates
   * - ``AOI21x1_ASAP7_75t_R``, ``OAI21x1_ASAP7_75t_R``
     - 1, 1
     - and-or and or-and gates
   * - ``AO22x1_ASAP7_75t_R``
     - 1
     - a two-way mux, with one of the inverters for the select (the kit has no
       mux cell)
   * - ``XOR2x2_ASAP7_75t_R``, ``XNOR2x2_ASAP7_75t_R``
     - 1, 1
     - parity and compare
   * - ``SDFHx1_ASAP7_75t_R``
     - 1
     - a register on ``clk``

Every cell is one the flow already uses, in RVT. A group in the east strip
holds a second ``SDFHx1_ASAP7_75t_R`` on ``ring_clk``.

There are 44 groups. Thirty-five lie on a grid of seven columns (x = 25, 40,
70, 95, 120, 145 and 197 um) and five rows (y = 12, 42, 80, 118 and 148 um),
which leaves no part of the standard-cell region more than about 25 um from a
group. Nine more lie beside the units most likely to change, where release
1.1 placed them: two in the schedule unit (100, 108 and 128, 96), two beside
the sequencer's counters and flags (115, 60 and 150, 54), one beside the
status flags (97, 104) and four in the east strip with the ring node and the
crossings (y = 27, 61, 99 and 133 at x = 197). The east strip thus holds nine
groups, with nine spare registers on ``ring_clk`` and nine on ``clk`` beside the
ring node, the status copy and the configuration crossing. A change of a few
dozen gates with two or three new registers in either domain finds them within
one or two groups of the logic it touches.

In all there are 713 spare cells with an area of 82.2 um2 (53 registers),
0.93% of the 8,848 um2 of standard cells of release 1.1. About 1% is the
usual share: it makes a change of the size above in any unit, while the 713
cells stay well inside the count of release 1.0.1 (58,463 placed cells) and
take 0.6% of the core's free area, which placement does not miss.

Each group's gate inputs and the ``D`` of its registers are tied to its own
``TIELOx1`` (net ``spareNN_low``), and the gate outputs are left open. A spare
register is clocked and scanned like every other one: its ``CLK`` hangs on its
domain's clock tree as an ordinary sink, its ``SE`` is on ``scan_en``, and the
scan stitch takes it into a chain by location, so its ``QN`` drives the next
``SI``. A change that takes one into use moves only its ``D`` and adds loads to
its ``QN``, and the register stays clocked by its domain and scanned with no
new clock or chain wiring. In the sign-off checks the spare registers read as
registers of a constant that only the scan path sees: structure (no loop,
constant output or unread input, since open outputs make no net), clocks (they
are sinks of the tree near the mean arrival), crossings (a tie is no foreign
signal) and equiv and rtl (their outputs reach no port in functional mode)
all pass on the layouts of release 2.2 (so-22). The cost is 53 sinks on the trees.

Spares and their tie nets carry the dont-touch mark, which keeps them out of
every repair and resizing. The registers lose the mark only while a step must
reach their pins: the scan stitch, the buffers of ``scan_en``, the clock tree
(which also stitches the chains again in leaf order) and hold repair, which may
buffer a scan link into an ``SI``. The stage writes the groups and cells it
placed into ``spares.tsv`` in the build folder, which the checks hold every
later layout to.

Checks
------

``scripts/check_floorplan.py`` reads the placed DEF, the DEF after the scan
swap, the settings, the port table of the interface specification and the
specification's limits, and fails with a line for each target missed:

.. list-table::
   :header-rows: 1

   * - Target
     - Rule
   * - Utilization
     - cells, taps and macros after the scan swap fill 46% of the core, within
       one point, and the core is 1.3 times as wide as tall, within 0.02
   * - Macros
     - eight, each fixed inside the core in its orientation, numbered from
       north to south, the reference macro against the west edge at mid-height,
       the APP macros in their band and the message macros 15 um (at least
       14 um) from the east edge
   * - Keep-outs
     - no cell within 1.08 um of a macro
   * - Regions
     - both pass-through stages within 8.1 um of their edge in the resync band,
       the ring node and crossings in the east strip, each group of eight lanes
       centred beside its APP macro
   * - Pins
     - every signal pin placed on the edge that the interface gives, on M7 or
       below, with a buffer of its own (clocks aside), each pass-through bit at
       one x on both edges inside the resync band, supply pins on M9 only
   * - Layers
     - signal routing set no higher than the limits' top layer, and no supply
       wire above the top supply layer
   * - Scan
     - every register a scan flop, nine chains from ``scan_in[i]`` to
       ``scan_out[i]`` that hold every flop once, chains 0 to 7 on ``clk`` and
       chain 8 on ``ring_clk``, core chains within four flops of each other, and
       no chain ending on the first stage of a synchronizer
   * - Spare cells
     - the groups and the mix of each that the settings give, every spare of
       the plan in the layout with its master, place and orientation, fixed,
       none outside the plan, and every input of an unused spare (clock and
       scan pins aside) on its group's tie with its output open

Flow
----

The layout is built by ``make place`` in seven stages, each one run of the router
on its own script, reading the previous stage's database and writing its own
database and DEF under ``build/pdec``. It starts from the synthesized netlist
in ``build/pdec/synth``, which make rebuilds first when the RTL has changed.
The router and its invocation are described in ``tools/README.rst``. A stage runs again only when the
checksum of one of its inputs (the previous database, its script, the settings
and, where read, the netlist and the constraints) has changed.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Output
     - Work
   * - ``floorplan``
     - ``flow/floorplan.tcl``
     - ``floorplan``
     - core size, macros, keep-outs, pins
   * - ``pdn``
     - ``flow/pdn.tcl``
     - ``pdn``
     - taps, grid, connectivity
   * - ``spares``
     - ``flow/spares.tcl``
     - ``spares``
     - spare cells, their ties and ``spares.tsv``
   * - ``scan-swap``
     - ``flow/scan_swap.tcl``
     - ``swap``
     - scan flops
   * - ``global-place``
     - ``flow/place.tcl``
     - ``gplace``
     - checks, regions for the pass-through stages and the east strip,
       timing-driven global placement
   * - ``scan-stitch``
     - ``flow/scan_stitch.tcl``
     - ``stitch``
     - nine chains by location
   * - ``place``
     - ``flow/detail.tcl``
     - ``place``
     - port buffers, timing-driven placement, repair at the slow corner,
       detailed placement, global route for congestion, reports, static drop

Timing is repaired at the SS corner of all three flavors with the functional
constraints and ideal clocks. Setup repair aims 30 ps past the period, which
is left for the skew of the clock tree. Hold is left to the clock-tree stage.

The global placement stage stops before placing when a constraint matches
nothing, when an endpoint is unconstrained (an unstitched ``SI`` aside), when
a macro is unfixed, outside the core, off its grid, overlapping another or in
the wrong orientation, or when a supply pin or shape is not connected.

``make layout`` continues from the placed database with the clock tree
(``flow/cts.tcl``, with the restitch above), repair after the tree
(``flow/post_cts.tcl``), routing with repair on the global routes
(``flow/route.tcl``), fill and the final outputs (``flow/finish.tcl``) and the
ECO stage (``flow/eco.tcl``), and merges the GDS. Every stage after the tree
times both modes at SS and FF, and repairs hold with a margin of 5 ps. The ECO
stage is the last one. It times the filled layout on extracted parasitics and
acts only on a miss (negative slack in any scene, or a slew, capacitance or
fanout over its limit), so a layout without one passes through unchanged.
Sign-off, the hand-off views and the routed picture all read its outputs,
``build/pdec/eco.def`` and ``eco.gds``, so the layout that is signed off is the
one that ``make layout`` ends with and the one that is handed off. The backend
run record gives the stages' times and results.

``make check-floorplan`` runs ``scripts/check_floorplan.py`` on the placed DEF
and the DEF after the scan swap. ``make check-floorplan-faults`` applies each
sed script in ``tests/faults/floorplan`` to a copy of those DEFs and requires a
new failure from each. ``make check-place-faults`` gives the global placement
stage a database or constraints with one fault each from
``tests/faults/placement`` (a macro outside the core, a loose supply pin, a
constraint on a missing port, an output without a delay) and requires it to
stop with a finding. ``make picture`` draws ``doc/layout.png`` from the placed
DEF. ``make early`` runs the sign-off checks that need no routing on it.

1.25 GHz grade
--------------

The 1.25 GHz grade (``make GRADE=fast``, Speed grade 1.25 GHz in the
specification) is laid out by the same stages into ``build/pdec_fast``, from a
netlist synthesized at 800 ps. Its outline, pin places (``flow/pins.tsv``), macro
set, bands, keep-outs, grid and spare plan are those above, so the abstract is
byte for byte the 1.0625 GHz grade's and the top takes either grade without a
change. Macro places and bands may move only where a report of the grade asks
for it, and each move is recorded with its cause in the grade's run record.

The settings that differ stand in ``flow/grade_fast.tcl``, read over the flow's,
each with the report that asked for it. The margins follow the period: repair
after placement aims 30 ps past it for the tree's skew, and repair after the tree
and on the global routes aims far enough past it to cover what routing costs,
with sign-off's setup at SS non-negative as the target. Hold is repaired to 5 ps
at every corner, with at most 2,014 hold cells. The clock tree keeps its 30 ps
skew bound and its insertion limit.

The grade's sign-off computes the static drop on its own layout at its own
power. Scan shift runs both clocks at 10 ns in both grades, so shift timing and
the chains do not change with the grade.

The grade's first layout (be-20, release 2.0) met these targets with the flow's
settings as they stand, so ``flow/grade_fast.tcl`` holds no setting and no macro
or band moved. Its layout of release 2.2 (be-24) met them the same way: repair
after placement left +9.4 ps, after the tree -1.8 ps and on the global routes
+13.1 ps by the router's timer, with 1,405 hold cells, and sign-off's setup at SS
is +13.2 ps with hold +7.2 ps (so-22). The drop came to 0.54% at 51.3 mW (so-22).
