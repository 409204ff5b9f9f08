Metal-only ECO
==============

Base-layer check
----------------

A metal-only ECO of release 1.2 changes the connections and routing of the routed
layout, that is its metal and via layers, and nothing else. The spare cells that
it connects are placed components like any other, so they keep their master, place
and orientation too. ``make base-layers`` compares the ECO's DEF and GDS
(``ECO_LAYOUT``, by default ``trial/metal`` in the build folder) with those of its
base (``BASE_LAYOUT``, by default the ECO stage's ``eco``) and writes its lines to
``reports/base_layers.txt``. It passes only when every instance is placed as in the
base and every shape off the routing layers is unchanged.

Method
~~~~~~

``scripts/check_base_layers.py`` makes these comparisons:

- Every statement of the DEF's ``COMPONENTS`` section is parsed. Each component
  must have the same master, placement status, location and orientation in both
  layouts, and none may be added or removed. Fillers, decaps and tap cells are
  compared like the logic cells.
- The instances of the GDS top cell, other than vias, are compared as a multiset of
  cell name and transformation. The instance names that the GDS carries (property 1)
  serve only to pair a removed and an added instance into one finding.
- Every cell under the top, other than via cells, must hold the same shapes on
  every layer and the same child instances in both layouts. Polygons are compared
  by a Boolean XOR, texts as strings. The top cell's own shapes are compared in the
  same way on the base layers.
- Via cells, which the DEF reader names ``VIA_...``, may change, but may hold
  routing layers only and no cells.
- Every base layer is flattened under the top in both layouts and XORed in tiles of
  25 um on ``THREADS`` threads. Any polygon left over is a finding.
- Every layer that holds a shape under the top in either layout must be classified
  by the table below.

The cell and instance comparisons already imply that the flattened base layers
agree. The flattened XOR reaches the same result without relying on the hierarchy,
and it takes about two thirds of the run time.

A finding is printed as a line starting with ``FAIL:``. At most 20 are listed per
kind (the first two words, for example ``def component`` or ``gds flattened``),
followed by a count of the rest. The last line gives the verdict, the findings per
kind and the run time. The check exits with status 1 on any finding, on a
``COMPONENTS`` statement that it cannot parse, on a count that differs from the
section header and on a missing or unreadable input. A missing input stops it
before anything is compared, and an exception is reported as a finding.

The layers are classified by their GDS numbers, as given in the kit's KLayout layer
properties and LEF/DEF layer map:

.. list-table::
   :header-rows: 1

   * - Layers
     - GDS layers
     - Datatypes
     - Class
   * - M1 to M9
     - 19, 20, 30, 40, 50, 60, 70, 80, 90
     - 0 (drawing), 2 (label), 251 (pin)
     - routing, may change
   * - V0 to V8
     - 18, 21, 25, 35, 45, 55, 65, 75, 85
     - 0
     - routing, may change
   * - well, fin, substrate, gate, dummy, gate cut, active, nselect, pselect, LIG,
       LISD, SDT, SLVT, LVT, SRAMDRC, boundary, text, SRAMVT, die area
     - 1, 2, 3, 7, 8, 10, 11, 12, 13, 16, 17, 88, 97, 98, 99, 100, 101, 110, 235
     - every datatype
     - base, must not change
   * - every other layer, among them V9 (95) and the other datatypes of the routing
       layers (net 3, blockage 4, via pins 251)
     -
     -
     - not classified, fails

The release 1.1 layout holds 42 pairs of layer and datatype, all classified, of
which 16 are base layers.

Runs
~~~~

Both runs used commit 0bcd671 with ``THREADS=4`` and the klayout module of
``/opt/eda/bin/python3``. The base was the layout signed off for release 1.1 in
so-9. In bl-1 the ECO was the layout of so-8, whose DEF and GDS are byte for byte
those of so-9, so any finding would have been a false one::

   ok: def 149477 components alike in name, master, status, place and orientation
   ok: gds every layer is routing or base (42 layers)
   ok: gds 20 and 20 via cells hold routing layers only
   ok: gds 149477 cell instances of pdec alike in cell, place and orientation
   ok: gds 245 cells alike on every layer, pdec alike on the base layers
   gds: cells and instances compared in 24 s
   ok: gds 16 base layers alike after flattening
   base layers: PASS, 0 findings, 149477 components, 75 s

In bl-2, ``make base-layers-faults`` first checked so-9's layout against itself,
which passed. It then wrote each faulty copy into ``faults/base_layers`` in the build
folder with ``tests/faults/base_layers/build_fault.py`` and checked it against
so-9. A copy that is not written (the GDS of a DEF-only fault, for example) is
read from the base. Every fault but the M3 shape must fail with the findings listed
for it in ``flow/base_layers.mk``, none of which the unchanged layout has, and the
M3 shape must pass. The faults act on the first placed ``INVx1_ASAP7_75t_R`` of the
DEF, ``_25443_``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Change
     - Result
     - Findings
     - Time
   * - unchanged
     - none
     - PASS
     - none
     - 84 s
   * - ``move_both``
     - one site (0.054 um) to the east in DEF and GDS
     - FAIL
     - 1 DEF component, 1 GDS instance, 11 flattened base layers
     - 87 s
   * - ``move_def``
     - as ``move_both``, DEF only
     - FAIL
     - 1 DEF component
     - 80 s
   * - ``move_gds``
     - as ``move_both``, GDS only
     - FAIL
     - 1 GDS instance, 11 flattened base layers
     - 79 s
   * - ``resize_both``
     - ``INVx2_ASAP7_75t_R`` in the same place, DEF and GDS
     - FAIL
     - 1 DEF component, 1 GDS instance, 5 flattened base layers
     - 73 s
   * - ``resize_def``
     - as ``resize_both``, DEF only
     - FAIL
     - 1 DEF component
     - 78 s
   * - ``resize_gds``
     - as ``resize_both``, GDS only
     - FAIL
     - 1 GDS instance, 5 flattened base layers
     - 77 s
   * - ``metal_shape``
     - an M3 box (30/0) over the cell in the top cell
     - PASS
     - none
     - 57 s
   * - ``base_shape``
     - the same box on LISD (17/0)
     - FAIL
     - the top cell on 17/0, 1 flattened base layer
     - 83 s
   * - ``unknown_layer``
     - the same box on 63/0, which the kit does not have
     - FAIL
     - 1 unclassified layer
     - 84 s
   * - ``def_unparsed``
     - the component's orientation removed from its DEF statement
     - FAIL
     - the statement, the section count, 1 DEF component
     - 86 s
   * - ``missing_input``
     - the ECO's GDS does not exist
     - FAIL
     - the input
     - 1 s

The first new finding of each fault that fails, as the target printed it::

   move_both: FAIL: def component _25443_ is INVx1_ASAP7_75t_R PLACED (152334 72090) S in the base and INVx1_ASAP7_75t_R PLACED (152388 72090) S in the ECO
   move_gds: FAIL: gds instance _25443_ is INVx1_ASAP7_75t_R r180 at (152.496, 72.360) um in the base and INVx1_ASAP7_75t_R r180 at (152.550, 72.360) um in the ECO
   resize_def: FAIL: def component _25443_ is INVx1_ASAP7_75t_R PLACED (152334 72090) S in the base and INVx2_ASAP7_75t_R PLACED (152334 72090) S in the ECO
   resize_gds: FAIL: gds instance _25443_ is INVx1_ASAP7_75t_R r180 at (152.496, 72.360) um in the base and INVx2_ASAP7_75t_R r180 at (152.496, 72.360) um in the ECO
   base_shape: FAIL: gds top cell pdec differs on 17/0 (LISD): 0 polygons only in the base, 1 only in the ECO
   unknown_layer: FAIL: gds layer 63/0 is neither routing nor base layer (1 shapes in the ECO .../unknown_layer/fault.gds)
   def_unparsed: FAIL: def statement .../def_unparsed/fault.def:94234 not parsed: - _25443_ INVx1_ASAP7_75t_R + PLACED ( 152334 72090 ) ;
   missing_input: FAIL: input file .../missing_input/missing.gds cannot be read

``move_def`` and ``resize_both`` printed the same first line as ``move_both`` and
``resize_def``. The flattened XOR placed each difference at the cell, for example
in ``move_gds`` and ``base_shape``::

   FAIL: gds flattened 2/0 (fin) differs in 20 polygons, first at (152.334, 72.100; 152.388, 72.107) um
   FAIL: gds flattened 17/0 (LISD) differs in 1 polygons, first at (152.290, 72.068; 152.393, 72.382) um

A DEF-only fault gave no GDS finding and a GDS-only fault no DEF finding. The
whole target took 15 min 48 s. The machine was shared, with a load average between
10 and 21, and a run of the check took 57 to 87 s, of which 21 to 31 s went to
reading both layouts and comparing components, cells and instances.

Not checked
~~~~~~~~~~~

- The routing itself is not judged. Connectivity, DRC, LVS and timing of the ECO
  are left to sign-off.
- Only the DEF's ``COMPONENTS`` are compared. Pins, nets, special nets, rows,
  regions, blockages and the die area of the DEF are not, though the die area and
  the cell boundaries in the GDS are.
- The ECO's DEF and GDS are not compared with each other.
- An instance renamed in the same place fails in the DEF, as one component removed
  and one added, but the GDS comparison alone would pass it.
- Shapes and texts on routing layers are not compared in the top cell and in via
  cells, including the pin labels.
- Cells outside the top's hierarchy, such as a second top cell in the GDS file,
  are ignored.
- Via cells are recognized by the DEF reader's ``VIA_`` prefix. A cell of that name
  that holds a base layer fails.
- The check has yet to run on a layout written by the metal ECO stage. So far it
  has run only on release 1.1's layout and the copies above.
