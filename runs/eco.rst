Metal-only ECO
==============

Release 1.2 can take a change of function in its metal and via layers alone.
Its base layers hold 713 spare cells in 44 groups (floorplan reference, Spare
cells), and ``make metal-eco`` connects them to the released layout from a
list of edits. The trial change below proved the stage on ``FAIL_SEEN``, a new
sticky status flag, and release 1.3 made that change (Release 1.3, below). A
metal-only change is judged by three means: the equivalence checker proves the
new netlist equal to the changed RTL, the base-layer check holds every cell and
every shape off the metal layers to the base, and sign-off runs on the new
layout with a configuration of its own.

ECO stage
---------

``flow/metal_eco.tcl`` starts from the ECO stage's routed database of the base
(``build/pdec/eco.odb``) and a committed list of edits (``ECO_CHANGES``, since
release 1.4 ``eco/changes.txt``, which holds none; release 1.3 used
``eco/fail_seen/changes.txt``), and writes into a build folder of its own
(``ECO_BUILD``, ``build/eco``; the trial used ``eco/trial/changes.txt`` and
``build/trial``). Each line of the list is one edit:

.. list-table::
   :header-rows: 1

   * - Edit
     - Meaning
   * - ``net NAME``
     - makes a net, which must not exist yet
   * - ``disconnect INST PIN``
     - takes the pin off its net
   * - ``connect INST PIN NET``
     - puts a pin that is on no net onto ``NET``, or onto the net of another
       pin when ``NET`` is written ``INST/PIN``

Nets of repair buffers are renamed from one layout to the next, while registers
and synthesized gates keep their names, so the list names a net by a pin of such
a cell where it can. The stage works in this order:

#. It reads the base at both corners with the constraints of both modes,
   extracts it and records every instance (master, place, orientation, status)
   and the worst slack of each scene.
#. It starts an incremental global route and makes the edits. The dont-touch
   mark is lifted from each spare and tie net that an edit names and put back
   afterwards.
#. It stops with a failure if any instance was added, removed, moved, resized
   or swapped, or if an edit names a cell, pin or net that is not there, a pin
   that is already connected or a net that exists.
#. It deletes the wires of every net that an edit touched, ends the
   incremental global route and runs the detailed router, which routes the
   nets without wires and may also move neighbouring wires (ten nets in release
   1.3). No cell is resized or added for timing: only spares and
   routing can mend it.
#. It fills again, which must add nothing because no cell moved, compares the
   instances with the base once more, and runs the router's check.
#. It writes ``metal.odb``, ``metal.def`` and ``metal.v``, extracts
   ``metal.spef`` and reports each touched net's wire before and after, the
   worst slack of each scene before and after, the worst slack through the
   touched nets and its own run time in ``metal_eco.txt``. ``metal.gds`` is
   merged from the DEF as the base's GDS is.

The trial's sign-off configuration, ``signoff/pdec_trial.toml``, reads
``metal.def`` and ``metal.gds``, the netlist of the changed RTL synthesized
alone (``make trial-synth``) for its equivalence check, and a ``design.json``
that names the changed RTL and the trial's testbench runs. Its ``[frozen]``
table holds the base layers, ports, pin shapes and outline to the base.

Trial change
------------

The trial gives bit 6 of ``STAT_DEC`` the meaning ``FAIL_SEEN``, a sticky flag set
when a codeword leaves with ``dec_pass`` low and cleared by a core reset (its
function and the patches are in ``eco/trial/README.rst``). In the RTL it is one new
register, ``u_seq.fail_seen``, on bit 38 of the status word. The status copy
(``u_cdc.stat_held[38]``), the ring's copy (``u_cdc.ring_status[38]``) and the
shadow (``u_ring.shadow[38]``) of that bit are all in the released netlist, because
synthesis keeps registers whose value is constant from reset. Only the copy's input
needs a change: it loads a constant 0 today. The trial thus needs one spare register
on the core side and none on the ring side, though spare registers on ``ring_clk``
lie beside the ring's copy and shadow in the east strip for the case where
synthesis had dropped them.

Edits
~~~~~

The flag is built in the sequencer's group (``spare37``, at 115, 60 um, beside
``last_pass``) and brought to the copy's input by a group in the east strip
(``spare13``, at 197, 42 um):

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
     - Inputs
   * - ``spare37_nand0`` (NAND2)
     - a codeword leaves without passing, low active
     - ``cw_done`` and not reset (load enable of ``last_pass``), ``cw_pass`` inverted
       (``QN`` of ``u_out.cw_pass``)
   * - ``spare37_oai0`` (OAI21)
     - next state of the flag
     - the flag's ``QN``, the core reset (input of ``len_err_seen``'s gate), the NAND
   * - ``spare37_flop0`` (SDFHx1 on ``clk``)
     - ``u_seq.fail_seen``
     - the OAI21, in place of its tie. It stays in its scan chain.
   * - ``spare37_inv_strong0`` (INVx4)
     - the flag, driven east over 107 um
     - the flag's ``QN``
   * - ``spare13_inv0`` (INVx1)
     - the copy's load enable
     - the copy's hold term
   * - ``spare13_mux0`` (AO22)
     - next state of ``u_cdc.stat_held[38]``
     - the load enable and the flag, the hold term and the copy's own value

``eco/trial/changes.txt`` holds the 36 edits: six new nets, the 15 tied inputs
of the six spares taken off their ties, and the copy's ``D`` moved from its old AND
gate, which now drives nothing, to the AO22. Nets are named by pins of registers and
synthesized gates (``_41026_/A2``, ``u_out.cw_pass$_SDFFE_PP0P_/QN``), which keep
their names from one layout to the next. Of the 713 spares six were taken into use
and 707 are left, among them 52 of the 53 registers (43 on ``clk``, 9 on
``ring_clk``).

Runs
~~~~

Run ec-1 is ``make metal-eco`` with the files of commit dba843d on the layout of
so-10 (the build of 7bda195, whose DEF and GDS are byte for byte so-10's). The
stage took 46 to 62 s and the whole target, with the GDS merge, 2 minutes. The
router left no violation, and the fill added nothing. ``metal_eco.txt``::

   metal eco: 36 edits, 14 nets to route
   total	164.99	409.93
   func_slow	setup	+67.7	+67.7
   func_fast	hold	+7.8	+7.8
   shift_fast	hold	+6.8	+6.8
   func_slow	setup	99.1   (through the changed nets)
   func_fast	hold	37.9   (through the changed nets)

.. list-table::
   :header-rows: 1

   * - Net
     - Wire before
     - Wire after
   * - ``eco_fail_seen`` (the flag, east)
     - new
     - 106.8 um
   * - ``net5022`` (core reset, to the OAI21)
     - 17.1 um
     - 86.2 um
   * - ``_11979_`` (``cw_done`` and not reset)
     - 84.6 um
     - 84.7 um
   * - ``net4974`` (the copy's hold term)
     - 11.3 um
     - 32.6 um
   * - ``_05744_`` (``cw_pass`` inverted)
     - 2.5 um
     - 28.4 um
   * - ``_10324_`` (the copy's own value)
     - 2.6 um
     - 21.9 um
   * - ``eco_stat_held_38_next``
     - new
     - 18.3 um
   * - ``spare37_flop0_scan`` (the flag's ``QN`` and the next scan input)
     - 6.0 um
     - 11.5 um
   * - ``_10595_`` (the old AND gate's output)
     - 26.8 um
     - 0
   * - the tie nets and three short new nets
     - 14.2 um
     - 19.5 um
   * - Total of the 14 nets
     - 165.0 um
     - 409.9 um

Sign-off's wire length rose by 246 um, from 481,611 to 481,857 um.

The trial's netlist is proved equal to the changed RTL by ``make trial-equiv``
(exit 0, EQUIVALENT, in 1.5 minutes). The equivalence checker pairs registers by
name, and with the spare register under its own name it found no partner for
``u_seq.fail_seen`` and gave no answer (exit 2 after 2 minutes). Naming the resets
in the job instead ran 17 minutes without an answer and was stopped.
``eco/trial/pairs.txt`` now names ``spare37_flop0`` as ``u_seq.fail_seen`` in the
checker's copy of the netlist, which tells the checker where to look and proves
nothing by itself. The same target, pairing included, gives no pass on the base's
own netlist (so-10's ``eco.v``), where the spare register is still tied and bit 6
still reads 0: exit 2, no-proof, after 2.5 minutes. It also gave none on the 1.1
netlist without the pairing (exit 2).

Run bl-3 is ``make base-layers`` at commit 87c1d0c, the trial's layout against
so-10's: it passed in 126 s with every one of the 150,200 components and cell
instances alike and the 16 base layers alike after flattening. ``make
metal-eco-cells`` holds the trial's layout to the plan of spares: it passes with
the six spares of the edits exempt from the tie rule, and fails without
(``17 spare pins off their tie or driving a net``).

Run tr-1 is ``signoff run signoff/pdec_trial.toml --only
equiv,slack,corners,routing,drc,lvs,electrical,bench,frozen --out
build/signoff/trial`` at commit dba843d. All nine checks passed (SIGNOFF PARTIAL,
since the run left the others out). Its ``equiv`` compared the trial's netlist with
the changed RTL synthesized alone, ``bench`` ran the workload and the trial run
``fail_seen`` on the changed RTL, model and testbench, and ``frozen`` held base
layers, ports, pin shapes and outline to so-10's DEF.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 204 s
   PASS  lvs          7 of 7 items passed, 323 s
   PASS  bench        6 of 6 items passed, 681 s
   PASS  equiv        6 of 6 items passed, 791 s
   PASS  electrical   13 of 13 items passed, 978 s
   PASS  slack        36 of 36 items passed, 985 s
   PASS  corners      11 of 11 items passed, 986 s
   PASS  routing      6 of 6 items passed, 1574 s
   PASS  drc          3 of 3 items passed, 3048 s
   SIGNOFF PARTIAL pdec-trial (not signed off): 9 passed; not run: lock, design, ...

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup, so-10
     - Setup, tr-1
     - Hold, so-10
     - Hold, tr-1
   * - func SS
     - +74.881 ps
     - +74.882 ps
     - +20.515 ps
     - +20.515 ps
   * - func TT
     - +179.877 ps
     - +179.878 ps
     - +13.753 ps
     - +13.753 ps
   * - func FF
     - +232.194 ps
     - +232.194 ps
     - +7.754 ps
     - +7.754 ps
   * - shift SS
     - +405.245 ps
     - +405.245 ps
     - +19.510 ps
     - +19.517 ps
   * - shift TT
     - +588.759 ps
     - +588.759 ps
     - +10.750 ps
     - +10.748 ps
   * - shift FF
     - +695.633 ps
     - +695.633 ps
     - +2.528 ps
     - +2.527 ps

The worst paths of the block are elsewhere, so the trial moves them by a
thousandth of a picosecond. The changed logic keeps 99.1 ps of setup at SS and
37.9 ps of hold at FF on the stage's own extraction. The trial closed in metal
alone, and needed nothing more of the base.

Not checked
~~~~~~~~~~~

- Sign-off's DRC read 72 windows in tr-1. The touched nets cross 23 windows, of
  which tr-1 read 8. The router's own check found no violation on the whole
  layout.
- The trial was not run through sign-off's ``rtl``, ``gatesim``, ``power`` or
  ``clocks`` checks, nor through the scan flush: the flag's register stays in its
  chain, but no shift through the trial's netlist was simulated.
- ``FAIL_SEEN`` across a ring reset alone was not simulated.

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

Release 1.3
-----------

Release 1.3 makes the trial's change, ``FAIL_SEEN`` in bit 6 of ``STAT_DEC``, a
part of the block's function. Its files moved from ``eco/trial/`` to
``eco/fail_seen/`` (its README gives function, files and targets), and its
sign-off configuration is ``signoff/pdec_eco.toml``. The RTL patch and the 36 edits
are the trial's, unchanged. The model, testbench and scenarios are new
(verification reference, Release 1.3).

Layout
~~~~~~

Run ec-2 is ``make metal-eco`` at commit 5c21045 on release 1.2's layout as ``make
layout`` rebuilt it in this checkout (``build/pdec/eco.def`` byte for byte so-10's
and so-11's, with no stage run again). The stage took 49 s, the target with the GDS
merge 1 min 54 s. Its DEF and GDS are byte for byte the trial's (ec-1), and its
``metal_eco.txt`` is ec-1's line for line, so the wire and slack tables of the trial
above hold for 1.3.

The slack through the changed nets, on the stage's own extraction:

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup
     - Hold
   * - func SS
     - +99.1 ps
     - +92.4 ps
   * - func FF
     - +235.7 ps
     - +37.9 ps
   * - shift SS
     - +607.8 ps
     - +92.4 ps
   * - shift FF
     - +789.5 ps
     - +37.9 ps

Equivalence
~~~~~~~~~~~

``make eco-equiv`` (run ee-1) proves the netlist of 1.3's layout
(``build/eco/metal.v``) equal to the patched RTL: exit 0, EQUIVALENT, in about 1.5
minutes. ``eco/fail_seen/pairs.txt`` names the spare register ``spare37_flop0`` as
``u_seq.fail_seen$_SDFFE_PP0P_``, the name synthesis gives the new register, in the
checker's copy of the netlist. ``make eco-equiv-base`` (ee-2) runs the same job,
pairing included, on release 1.2's netlist (``build/pdec/eco.v``): exit 2,
INCONCLUSIVE no-proof, so it does not pass. The checker named 24 register inputs that differ
(``_13950_[5]``, ``_14075_[0]`` and 22 more), but gave no trace to a port ("runs made
paired registers differ, but no port showed it"), so it ends as no answer rather
than as a disproof.

Masks
~~~~~

``make base-layers`` now also lists the layers whose shapes changed
(``scripts/changed_layers.py``, run ml-1 on ec-2 against so-10's GDS). The
base-layer check itself passed with no finding: 150,200 components and cell
instances alike, the 16 base layers alike after flattening.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes added, removed
     - Note
   * - M1
     - 53, 49
     - redrawn with the geometry alike: the VIA12 enclosures lie inside the cells'
       M1 pins, so the M1 mask is unchanged
   * - V1 to V6, M2 to M7
     - see the report
     - changed
   * - V0, V7, M8, V8, M9
     - none
     - unchanged

The change needs the twelve masks V1 to V6 and M2 to M7. Of the 24 nets whose
shapes changed, 14 are the edits' nets and 10 are neighbours that the router moved
(``_00339_``, ``_00616_``, ``_10158_``, ``_10304_``, ``_10306_``, ``_10329_``,
``net4783``, ``spare06_flop0_scan``, ``_00228_`` and ``_10318_``), 1.2 um of wire
in all, with ``_00228_`` now climbing to M5 and M6. Sign-off's ``frozen`` check
holds V0, V7, M8, V8 and M9 to release 1.2's layout in every run of the
configuration. M1 is not listed there, because that check counts the new VIA12s as
M1 changes.

Three runs of a scratch copy of the stage tried to make the change on fewer masks,
each with ``set_routing_layers -signal M2-M5`` before the incremental global route:
with every touched net's wires destroyed as the stage does (m5), with only the
wires of nets that lost a pin destroyed (m5lost), and with none destroyed (m5none).
Each still changed the same twelve masks, and the slack through the changed nets at SS came out at 89.6, 98.4 and 99.7 ps against the release's 99.1 ps (t0, the stage as it
is, repeated the release's 99.1 ps and 409.9 um). The router did not make the change
with fewer masks, because the old wire of ``_10595_``, from the AND gate that fed
``u_cdc.stat_held[38]`` to its ``D`` pin, climbs to M7 through a 0.13 um jog at
192.2, 50.8 um, and the router deletes it whole once the net loses its load, even
when the stage is told to keep the net's wires. M6, V6 and M7 therefore change
whatever the new wires do. The release keeps the stage as it is.

Spares
~~~~~~

``make eco-spares`` lists the spares in use and left, and fails unless those in use
are exactly the six of the edits. The floorplan and cell checks hold the other 707
to the plan of release 1.2, with only the six exempt from the tie rule.

.. list-table::
   :header-rows: 1

   * - Kind
     - Clock
     - Planned
     - In use
     - Left
   * - TIELO
     -
     - 44
     - 0
     - 44
   * - INVx1, INVx4
     -
     - 88, 44
     - 1, 1
     - 87, 43
   * - BUFx2, BUFx4
     -
     - 44, 44
     - 0, 0
     - 44, 44
   * - NAND2, NOR2
     -
     - 88, 88
     - 1, 0
     - 87, 88
   * - AOI21, OAI21
     -
     - 44, 44
     - 0, 1
     - 44, 43
   * - AO22 (mux)
     -
     - 44
     - 1
     - 43
   * - XOR2, XNOR2
     -
     - 44, 44
     - 0, 0
     - 44, 44
   * - SDFHx1
     - ``clk``
     - 44
     - 1
     - 43
   * - SDFHx1
     - ``ring_clk``
     - 9
     - 0
     - 9
   * - Total
     -
     - 713
     - 6
     - 707

Own checks
~~~~~~~~~~

``make eco-checks`` runs every own check of the block on 1.3's layout, views and
RTL, each target of release 1.2 in a make of its own on ``build/eco``, which takes
the layout, the patched RTL's netlist and 1.2's database as they are, so no check
can start the ECO stage, synthesis or a stage of 1.2. Run ck-2, at commit 4e56365
after so-13, passed all twelve steps in 24 minutes on a shared machine:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - abstract
     - 1.3's LEF is ``views/pdec.lef`` byte for byte
   * - floorplan, cells
     - pass, the six spares of the edits exempt from the tie rule only
   * - spares
     - 6 in use, exactly the edits' six, 707 left
   * - clock check
     - pass on a report written from 1.3's routed database and its parasitics
       (``scripts/clock_tree.tcl`` at af00c5d); on 1.2's database the same script gives 1.2's
       table within 0.36 ps
   * - scan flush
     - pass, 9 chains of 1.3's scan netlist
   * - views-check
     - 125 passed, 0 failed
   * - four-state reset check
     - pass on the patched RTL, 72 samples, ``u_seq.fail_seen`` among the sampled
       registers
   * - macro clocks, held state
     - pass on 1.3's RTL with 1.3's testbench, all twelve runs
   * - power check
     - 47.562 mW against so-13's 47.617 mW (internal -0.08%, switching -0.54%)
   * - idle power
     - 22.054 mW (1.2: 22.053 mW, pw-8)
   * - base layers
     - pass, with the masks listed above

``make eco-checks-faults`` shows each new part failing: the reset check with
``fail_seen``'s reset removed, the floorplan check with spare13's edits left out of
the list, the spare table on 1.2's layout, and the clock report with ``ring_clk``
left out of the constraints.

Release 1.4
-----------

Release 1.4 takes ``FAIL_SEEN`` into the RTL, model and testbench and lays the block
out afresh, so the change of release 1.3 became the base. ``eco/fail_seen/``, the
configuration ``signoff/pdec_eco.toml`` and the views of ``views/1.3`` left main, and
the record above is what stays of them. Release 1.3 builds from its release commit
af00c5d (release notes, Building earlier releases). Its spare register
``spare37_flop0`` is free again in 1.4, with every other spare of the plan.

The stage stays ready for the next change on 1.4's layout. The change list
``eco/changes.txt`` holds no edit, and with it the stage routes nothing and leaves
every mask as it was: ``make eco-ready``, a step of ``make signoff``, runs the stage
on the routed database, then the base-layer check, and fails unless the listing
finds no changed mask. Run er-1, at commit 36996bf on 1.4's layout (be-19), gave:

.. code-block:: text

   metal eco: 0 edits, 0 nets to route
   metal eco: done in 60 s
   base layers: PASS, 0 findings, 150920 components, 82 s
   nets with shapes changed: 0
   windows crossed by shapes of the ECO: 0 of 357, with shapes removed alone: 0
   masks changed: none (0 of 18 routing layers)
   eco-ready: no edit, no mask changed

The stage's slacks before and after are equal in every scene. Two parts changed
for it: the stage now accepts a list without edits, where it stopped before, and
the listing reads the stage's count of nets to route, so a report with no net is
read as such while one cut short or with a count that disagrees with its table
stops it (seen on copies of 1.3's report cut after five lines and with the count
15 for its 14 nets). On 1.2's database (so-10) the stage with the empty list
changed no wire and no slack in 40 s.
