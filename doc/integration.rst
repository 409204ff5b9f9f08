Eudialyte-PDEC integration
==========================

The block is placed in the modem top as one hard macro, ``pdec``, of 208.008 x
160.920 um on ASAP7. Its signal pins lie on M4 and M5 at the die edge and its
supply pins are M9 straps across its full height. The top may neither place a
cell inside the outline nor route over it. The block runs on two clocks,
``clk`` at 941 ps and ``ring_clk`` at 10 ns, and carries nine scan chains. The
function and the ports are described in the specification and the interface
specification.

Views
-----

``make views`` writes the views from the finished layout (``make layout``) into
``build/pdec/views``. The abstract, the four timing models and the four
constraint files are also committed in ``views/`` (``make views-update`` copies
them there), and the whole sign-off run holds the committed files to the ones
it has just built. The views hold nothing that depends on the folder they were
built in or on the writer's version, so two builds of one layout give the same
files byte for byte.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``pdec.gds``
     - layout
   * - ``pdec.lef``
     - abstract with the outline, the pins and every layer from M1 to M9
       blocked outside the pins (on M9 the supply straps are left open)
   * - ``pdec.v``
     - netlist with the scan chains, without taps, fill and decaps
   * - ``pdec.spef``
     - parasitics. The kit has one set of RC rules, so the file serves both
       corners.
   * - ``pdec_ss.lib``, ``pdec_ff.lib``
     - timing models of mode func at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - ``pdec_shift_ss.lib``, ``pdec_shift_ff.lib``
     - timing models of mode shift at the same corners
   * - ``pdec_func_ss.sdc``, ``pdec_func_ff.sdc``, ``pdec_shift_ss.sdc``,
       ``pdec_shift_ff.sdc``
     - the block's constraints for each mode and corner. Each file stands
       alone, with the clock arrivals of its corner written in as numbers.

In mode func ``scan_en`` is held at 0, so the top must time its mode shift with
the shift models. ``make views-check`` reads the views in fresh sessions as the
top would, and its results are kept in the run record of the views.

Speed grades
------------

The block comes in two grades built from one RTL and one flow, and the top takes
either as a drop-in: the same outline, pins and abstract (``pdec.lef`` of both
grades is 1.4's byte for byte), the same eight macros, the same 713 spare cells,
the same nine scan chains with the lengths and inversions given under Scan chains,
the same ``ring_clk`` at 10 ns and the same port budgets, which are absolute. The
1.0625 GHz grade is built by ``make`` (``GRADE=base``) into ``build/pdec`` and its
text views are committed in ``views/``; the 1.25 GHz grade is built by ``make
GRADE=fast`` into ``build/pdec_fast`` and its text views are committed in
``views/fast/``. The GDS, netlist and parasitics of each grade come from its own
build folder, ``views/`` below it, and belong together with that grade's Liberty
and SDC: the two layouts differ in cells and wires. Everything else in this
reference holds for both grades, with the 1.25 GHz grade's figures in this table
where they differ.

.. list-table::
   :header-rows: 1

   * - The top sets or reads
     - 1.0625 GHz grade
     - 1.25 GHz grade
   * - ``clk`` period in mode func
     - 941 ps
     - 800 ps
   * - Liberty and SDC
     - ``views/pdec_*.lib``, ``views/pdec_*_*.sdc``
     - ``views/fast/pdec_*.lib``, ``views/fast/pdec_*_*.sdc``
   * - Mean arrival of ``clk``, SS / FF
     - 248.2 / 151.0 ps (so-22)
     - 242.1 / 152.9 ps (so-22)
   * - Mean arrival of ``ring_clk``, SS / FF
     - 121.2 / 70.9 ps (so-22)
     - 116.8 / 68.4 ps (so-22)
   * - Input delays of ``clk`` count from, SS (setup / hold)
     - 268.6 / 227.0 ps (be-23)
     - 259.7 / 221.5 ps (be-24)
   * - Output delays of ``clk`` count from, SS (setup / hold)
     - 238.9 to 246.4 / 249.2 to 256.7 ps (be-23)
     - 234.0 to 241.5 / 239.7 to 247.2 ps (be-24)
   * - Clock skew, port registers from the mean, SS
     - 39.3 ps, 23.4 ps (so-22)
     - 26.1 ps, 15.0 ps (so-22)
   * - Power at the bench workload, sign-off
     - 46.4 mW (so-22)
     - 51.3 mW (so-22)
   * - Power, idle with both clocks running
     - 22.3 mW (so-22; 5.3 mW without the specification's macro figures)
     - 22.9 mW (so-22; 5.9 mW without the specification's macro figures)
   * - Static drop inside the block, ``VDD``
     - 0.49% (so-22)
     - 0.54% (so-22), so 1.46% of the supply is left to the top
   * - Scan chains
     - 8 x 1,483 or 1,484 flops on ``clk``, 531 on ``ring_clk``
     - the same lengths, ends and inversions
   * - Abstract
     - ``views/pdec.lef``
     - ``views/fast/pdec.lef``, the same file byte for byte

The arrivals and the skew are those of sign-off's clock check. The hand-off
constraint files write in the means that ``make views`` measured on the same
layouts, which lie within 2.0 ps of them (Clocks). The input and output delays
are those of the hand-off files. At 800 ps the top must keep the jitter and
skew at the block's clock pins within the same 28 ps of setup and 8 ps of hold
uncertainty. The internal share of each port path at 800 ps is given in the
specification (Speed grade 1.25 GHz, Port shares); the budgets that the top sees
do not change. The interface specification gives the cycle counts that change
with the clock ratio, such as the readies after a core reset.

Pins
----

Coordinates are in um from the lower left corner of the die, at the centre of
each pin. Every signal pin is 0.024 um wide and reaches 0.084 um into the die.
Budgets are the maximum input and output delays of mode func, counted from the
arrival of the clock at the block's registers, each with a minimum of 0.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock, budget
     - Edge
     - Layer
     - Span
   * - Pass-through
     - ``pt_in_data[255:0]``, ``pt_in_valid``
     - ``clk``, 425 ps
     - north
     - M5
     - x = 4.140 to 41.004, bit 0 first, 0.144 apart, ``pt_in_valid`` last
   * - Pass-through
     - ``pt_out_data[255:0]``, ``pt_out_valid``
     - ``clk``, 425 ps
     - south
     - M5
     - each at the x of the same bit of ``pt_in_*``
   * - Paging LLRs
     - ``llr_data``, ``llr_valid``, ``llr_last``, ``llr_ready``
     - ``clk``, 375 ps
     - north
     - M5
     - x = 100.860 to 112.092
   * - TRS
     - ``trs_data``, ``trs_valid``, ``trs_first``, ``trs_last``,
       ``trs_ready``
     - ``clk``, 470 ps
     - north
     - M5
     - x = 42.204 to 47.100
   * - Sequencer
     - ``seq_start``, ``seq_lift``, ``seq_restore``, ``seq_ready``
     - ``clk``, 470 ps
     - west
     - M4
     - y = 103.548 to 104.316
   * - Decoded words
     - ``dec_data``, ``dec_valid``, ``dec_last``, ``dec_pass``,
       ``dec_ready``
     - ``clk``, 510 ps
     - west
     - M4
     - y = 44.412 to 57.468
   * - Corrections
     - ``corr_freq``, ``corr_time``, ``corr_valid``
     - ``clk``, 510 ps
     - west
     - M4
     - y = 49.116 to 57.084, among the ``dec_*`` pins
   * - Register ring
     - ``ring_in_data``, ``ring_in_valid``, ``ring_in_ready``,
       ``ring_out_data``, ``ring_out_valid``, ``ring_out_ready``
     - ``ring_clk``, 4.0 ns
     - east
     - M4
     - y = 72.732 to 74.652
   * - Clocks and resets
     - ``clk``, ``rst_n``
     -
     - west
     - M4
     - y = 104.412 and 136.188
   * - Clocks and resets
     - ``ring_clk``, ``ring_rst_n``
     -
     - east
     - M4
     - y = 75.420 and 74.556
   * - Scan
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``, 4.0 ns in mode shift
     - east
     - M4
     - y = 12.060 to 149.052, given for each chain under Scan chains
   * - Scan
     - ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``, 4.0 ns in mode shift
     - east
     - M4
     - y = 87.900 and 88.092
   * - Scan
     - ``scan_en``
     - both clocks, 4.0 ns in mode shift
     - east
     - M4
     - y = 81.468
   * - Supplies
     - ``VDD``, ``VSS``
     -
     -
     - M9
     - 19 straps each across the full height, given under Supplies

In mode shift every port is timed at 40% of the 10 ns period. Every pin stands
where it stood in releases 1.1 to 1.3: since release 1.4 the floorplan places each
one at its listed place and checks it there (floorplan reference, section Pin
plan), so a new layout of the block keeps its LEF.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode func
     - Mode shift
     - Mean arrival, SS
     - Mean arrival, FF
   * - ``clk``
     - 941 ps
     - 10 ns
     - 247.8 ps
     - 150.2 ps
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - 122.3 ps
     - 71.2 ps

The mean arrival is the insertion delay from the clock pin to the block's
registers, the midpoint of early and late arrival averaged over every register.
The figures are those that the hand-off constraint files of the 1.0625 GHz grade
write in, measured on layout be-23 with its extracted parasitics in one session
for each corner when the views were written (run so-22). In the 1.25 GHz grade's
files (be-24) they are 240.6 and 150.9 ps for ``clk`` and 117.7 and 68.7 ps for
``ring_clk``. Sign-off's clock check of so-22 gave means within 2.0 ps of these,
with the clock skew and the spread of the port registers given under Speed
grades. The APP and message macros are clocked ahead of the registers (floorplan
reference, Clock tree), which no port path sees.

The block's own constraints count each budget from one reference register, the
one nearest the mean: a maximum delay from its late arrival and a minimum delay
from its early arrival, with the part of the clock path that an output's
register shares with it credited back. The hand-off constraint files write in,
for every port, the arrival that gives that port the slack of the block's own
constraints, so a top that times the block with them gets the same port slack as
sign-off's constraints, within 1 ps (``make views-check`` compares the two on the
netlist with its parasitics). The arrivals from which the input and output
delays of ``clk`` count at SS are given for each grade under Speed grades. The
top must clock its own registers on a port path near these arrivals.

The block's constraints take 28 ps of setup and 8 ps of hold uncertainty on
both clocks, with derates of 5% (10% on the SRAM macros). The top must keep
jitter and skew at the block's clock pins within that uncertainty.

Margins in the timing models
----------------------------

The models were written under the block's own constraints without the driving
cell. What each kind of arc carries was found by writing the func model at SS
again with the derates, the SRAM derates or the uncertainty left out of those
constraints and comparing the files.

.. list-table::
   :header-rows: 1

   * - Arcs
     - Block's 5% OCV
     - SRAMs' 10%
     - Clock uncertainty
     - The top
   * - setup and hold of the inputs
     - included
     - no port path reaches an SRAM, and no arc changes without it
     - not included
     - applies its own uncertainty, and no derate on the checks
   * - clock to output
     - not included
     - as above
     - not included
     - applies its cell-delay derate of 5% to them, and its uncertainty
   * - clock tree (insertion)
     - not included
     - as above
     - not included
     - applies its cell-delay derate
   * - minimum pulse width
     - included
     - as above
     - not included
     - nothing more
   * - minimum period
     - included
     - as above
     - included (28 ps)
     - nothing more

A top must therefore derate the models' delay arcs as it derates its own cells
(the hand-off constraint files do so with the block's ``set_timing_derate``
lines, which apply to every cell of the top, the models included) and must not
put a check derate on their setup and hold arcs. Left out, the 5% is missing at
the outputs: in run so-22, in mode func at SS, the worst output slack of the
1.0625 GHz grade's model is 107.69 ps for setup and 85.20 ps for hold with the
derate on its arcs, against 134.73 and 103.37 ps without, while the input slacks
do not move (``make views-check``). In the 1.25 GHz grade's model they are 51.41
and 71.55 ps with the derate and 74.23 and 88.55 ps without.

``ring_clk`` is asynchronous to ``clk``, and the top need not hold any phase
relation between them. Every path between the two domains ends in a synchronizer or in a held
word that a synchronized handshake qualifies, and is bounded inside the block to
941 ps, so the top times no path between them. In mode shift both clocks run at
10 ns and the same holds.

Resets
------

``rst_n`` and ``ring_rst_n`` are low active and asynchronous at the pins. Each
must be held low for at least eight cycles of its own clock with that clock
running, because every register resets synchronously behind the synchronizer
of its domain. The path from each pin to its synchronizer is bounded to 941 ps
and has no hold check. Either reset may be asserted alone, and the pass-through
stages have neither.

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronizer
     - Shortest pulse
     - Alone, at the ports
   * - ``rst_n``
     - three ``clk`` flops
     - 8 cycles of ``clk``
     - The codeword and burst in hand are dropped. ``dec_valid`` and
       ``corr_valid`` are low from the second cycle in which the block sees the
       reset until it ends, and the block sees it from three ``clk`` cycles
       after the pin falls to three after it rises (interface specification,
       Resets). ``llr_ready``, ``trs_ready`` and ``seq_ready`` are low until the
       first configuration snapshot after it has landed. The ring ports keep
       running.
   * - ``ring_rst_n``
     - two ``ring_clk`` flops
     - 8 cycles of ``ring_clk``
     - ``ring_in_ready`` and ``ring_out_valid`` are low in every cycle in which
       the block sees the reset, from two ``ring_clk`` cycles after the pin
       falls to two after it rises (interface specification, Resets). A byte
       held in the node is dropped and the frame count restarts. The
       configuration registers return to their defaults. The core ports carry
       on with the configuration the core already holds, but a start taken
       meanwhile gets its snapshot, and ``trs_ready`` and ``seq_ready`` rise
       again, only after the ring reset has ended.

After a core reset the core first echoes the reset through the ring and then
requests a snapshot of the configuration. With both clocks at their functional
rates and the ring out of reset, ``llr_ready``, ``trs_ready`` and ``seq_ready``
rise at most 100 ``clk`` cycles after ``rst_n`` rises (118 in the 1.25 GHz
grade), and sooner after a longer reset, with the snapshot already in force
(interface specification, Ready rules). A ring reset in progress delays them to
its end. The lifting size after a core reset is 32.

Scan chains
-----------

Every register is an ``SDFH`` scan flop with ``SE`` on ``scan_en``, and every
clock gate passes the clock while ``scan_en`` is high. Chains 0 to 7 hold the
flops on ``clk`` in eight bands of equal count from north to south, and chain 8
holds the flops on ``ring_clk``. ``SDFH`` has only an inverted output, so a
chain with an odd number of flops shows its input inverted at ``scan_out``. The
chains are stitched by location after placement and again in clock-leaf order
after the clock tree, with their ends and lengths kept, so their order and
lengths can change when the layout is rebuilt. The lengths below are those of
the layouts of release 2.2 (so-22), the same in both grades and as in release
2.1, with the 44 spare registers on ``clk`` and nine on ``ring_clk`` among the
flops. Release 2.1 has 375
registers on ``clk`` fewer than release 2.0 (the 352 read signs of the lane queues
among them), so each core chain is 46 to 48 flops shorter, and
chains 0, 1, 4 and 6 now show their input inverted at ``scan_out`` and chain 7 no
longer does.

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
     - 1,483
     - 149.052
     - 148.860
     - inverted
   * - 1
     - ``clk``
     - 1,483
     - 129.516
     - 129.324
     - inverted
   * - 2
     - ``clk``
     - 1,484
     - 109.932
     - 109.740
     - true
   * - 3
     - ``clk``
     - 1,483
     - 90.348
     - 90.156
     - inverted
   * - 4
     - ``clk``
     - 1,483
     - 70.764
     - 70.572
     - inverted
   * - 5
     - ``clk``
     - 1,484
     - 51.180
     - 50.988
     - true
   * - 6
     - ``clk``
     - 1,483
     - 31.596
     - 31.404
     - inverted
   * - 7
     - ``clk``
     - 1,484
     - 12.060
     - 11.868
     - true
   * - 8
     - ``ring_clk``
     - 531
     - 87.900
     - 88.092
     - inverted

The stitch writes ``scan_chains.txt`` beside the layout, one line a chain with
its index, its clock, its number of flops and its first and last flop. The core
chains differ in length by one flop at most. ``scan_en`` is timed against
both clocks in mode shift and must be low in mode func.

Every chain holds the flops of one clock, so the block needs no lockup latch.
Where the top joins a chain of ``clk`` to one of ``ring_clk``, or the reverse,
it must insert a latch that is transparent while the clock of the earlier chain
is low (``DLLx1_ASAP7_75t_R`` on that clock) between the earlier ``scan_out``
and the later ``scan_in``.

Supplies
--------

The supplies are ``VDD`` and ``VSS`` at 0.63 V (SS) to 0.77 V (FF). Their pins
are 19 vertical M9 straps each, 1.6 um wide, from y = 2.151 to 158.769. The
left edges of the ``VDD`` straps lie at x = 10.56 + 10.8 k and those of the
``VSS`` straps at x = 7.36 + 10.8 k, for k = 0 to 18. The block's grid runs
from the cell rails through M5 and M6 straps at 2.7 um and M7 and M8 straps at
10.8 um up to these pins (floorplan reference, section Power grid).

The static drop of each rail is limited to 2% of the supply. Sign-off's
analysis, which feeds every M9 strap along its length, gave 0.49% inside the
block on ``VDD`` at the workload's power in run so-22 (1.0625 GHz grade, 0.47% in
releases 1.1 to 1.4 and 0.85% in 1.0.1). The drop of the top's grid up to the
straps adds to it, so 1.51% of the supply is left to the top. The 1.25 GHz
grade's figures are given under Speed grades.

Power
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Power
     - Run
   * - Whole block at the bench workload, sign-off
     - 46.4 mW
     - so-22
   * - Logic, clock tree and registers
     - 16.9 mW
     - so-22
   * - Eight SRAM macros, internal power of their typical views (clock pins 11.4 mW)
     - 12.5 mW
     - so-22
   * - Eight SRAM macros, specification's figures
     - 17 mW (1.5 mW for each APP macro, 3.0 mW for each message macro,
       2.0 mW for the reference macro)
     - limits
   * - Whole block idle, both clocks running, no traffic
     - 22.3 mW (5.3 mW without the specification's macro figures)
     - so-22, ``make power-idle``
   * - Energy of the bench workload (36,461 ns)
     - 1,692 nJ
     - so-22

The table gives the 1.0625 GHz grade, and the 1.25 GHz grade's totals are given
under Speed grades. The APP and message macros are clocked only in the cycles of
their accesses. Their views charge each clock edge, so the block's power follows
its traffic: at the workload the APP macros are read in 59% and written in 30% of
the cycles and the message macros accessed in 11.5% (macro clock check of so-22),
and an idle block clocks none of them. The power record gives the split by unit,
kind and clock group.

Sign-off adds the specification's figure of each macro to the internal power
that its typical view gives on the workload, so its 46.4 mW counts the macros at
29.5 mW, both figures together. The static drop of 0.49% was computed at that
power. The top should plan its supply and its grid with 46.4 mW for a block that
decodes and resyncs back to back, as the workload does, and with 22.3 mW for a
block that idles with its clocks running between paging occasions, or with the
1.25 GHz grade's figures under Speed grades. Both cover either reading of the
macros. Taking the macros at the specification's 17 mW alone gives 33.9 mW at the
workload, and the fake macros' views are no better a guide to their real power
than the specification. The placement stage checks
the grid with the 17 mW alone. The workload runs back-to-back codewords at
Z = 32, 24, 13 and 2, three of them for all ten iterations, with TRS bursts
during the decodes. Glitch power is left out. All these figures rest on
typical-only macro views and are estimates.

Spare cells and metal-only changes
----------------------------------

Since release 1.2 the block carries 713 spare cells in 44 groups (82.2 um2):
inverters and buffers of two strengths, NAND2, NOR2, AOI21, OAI21, AO22, XOR2,
XNOR2 and 53 spare registers, 44 on ``clk`` and 9 on ``ring_clk`` (floorplan
reference, Spare cells). They are ordinary placed cells of the layout: the
netlist ``pdec.v`` holds them with their inputs on tie cells and their outputs
open, and the spare registers sit in the scan chains and on the clock trees,
so they count in the chain lengths (Scan chains) and in the block's power. The top
needs to do nothing about them.

A change of the block's function that fits in the spares is made in the metal
and via layers alone (metal-only ECO record). Its base layers, cells, places,
pins and outline stay those of the release, so the top's own base layers, its
floorplan and its placement around the block are unchanged. The views change
as follows, measured on the trial change of that record against release 1.2:

.. list-table::
   :header-rows: 1

   * - View
     - After a metal-only change
   * - ``pdec.lef``
     - unchanged: outline, pins and blockages are the same (only the header
       line, which names the layout, differs)
   * - ``pdec.gds``
     - new metal and via shapes inside the block. Every shape on a base layer
       is unchanged.
   * - ``pdec.v``, ``pdec.spef``
     - new, with the changed connections and their parasitics
   * - timing models and constraint files
     - rebuilt. They move only where the change touches a path to or from a
       port or the clock trees' loads. In the trial the clock arrivals moved by
       0.011 ps and the tables by hundredths of a picosecond.

The top takes the new GDS, netlist, parasitics, timing models and constraints,
and reruns its own timing, LVS and DRC. A change that needs more than the
spares near the logic it touches, or new ports, needs new base layers.

Release 1.3
~~~~~~~~~~~

Release 1.3 is such a change of release 1.2. Bit 6 of ``STAT_DEC`` (ring address
0x44, read after 0x40) is now ``FAIL_SEEN``, a sticky flag that a codeword leaving
with ``dec_pass`` low sets and only a core reset clears. Its reset value is 0, and in
release 1.2 the bit reads 0 (interface specification, ``FAIL_SEEN``). The paging
software can read it over the ring after a paging occasion to learn that a codeword
failed among several. No port, pin, clock, mode or cycle count changed.

The flag is held by the spare register ``spare37_flop0`` (``SDFHx1`` on ``clk``, at
120.3, 59.9 um, in the sequencer's spare group), which plays the RTL register
``u_seq.fail_seen``. It stays in its scan chain at its place, so the chain lengths
and orders are those of release 1.2. Five other spares (a NAND2, an OAI21 and an
INVx4 in the same group, an INVx1 and an AO22 in the east strip) and 36 edits on 14
nets make the change. 707 of the 713 spares are left, 43 of the 44 spare registers
on ``clk`` and all nine on ``ring_clk``.

The change needs new masks for V1 to V6 and M2 to M7. V0, M1, V7, M8, V8, M9 and
every base layer are release 1.2's (metal-only ECO record, Release 1.3).

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.3 against release 1.2
   * - ``pdec.lef``
     - byte for byte the same
   * - ``pdec.gds``
     - new shapes on V1 to V6 and M2 to M7 only
   * - ``pdec.v``, ``pdec.spef``
     - new: the six spares connected, 14 nets routed again and 10 neighbouring
       nets moved by the router
   * - timing models (``views/1.3``)
     - 1,156 to 1,174 arcs of each model move by 0.02 ps or less. The largest
       moves are the setup of ``dec_ready``, 11.3 ps longer at SS in both modes,
       the clock to output of ``corr_freq[9]``, 2.1 ps longer at SS and 1.0 ps at
       FF, ``scan_out[7]`` 1.2 ps and the setup of ``scan_in[7]`` 0.8 ps.
   * - constraint files (``views/1.3``)
     - the core ports' delays move by at most 0.92 ps at SS and 0.35 ps at FF with
       the reference register. At SS ``llr_ready``, ``dec_valid`` and ``dec_last``,
       and at FF ``corr_time``, ``dec_pass`` and part of ``corr_freq``, no longer
       need a budget of their own and take the common one, which moves them by 9.7
       ps (SS) and 6.5 ps (FF). The ring outputs' minimum delay moves by 2.8 ps.

Release 1.3's views stood in ``views/1.3`` beside release 1.2's in ``views/``, and
they stay at its release commit af00c5d. The top took release 1.3's GDS, netlist,
parasitics, timing models and constraints, and kept its floorplan, base layers and
placement.

Release 1.4
~~~~~~~~~~~

Release 1.4 has the function of release 1.3, with ``FAIL_SEEN`` now in the RTL, and a
new layout built from it in the same outline with the same pins. It is a full mask
set. ``FAIL_SEEN`` is held by the register ``u_seq.fail_seen$_SDFFE_PP0P_``
(``SDFHx2`` on ``clk``, at 124.96, 47.79 um), which synthesis makes from the RTL, in
place of the spare ``spare37_flop0`` of release 1.3. All 713 spare cells are free
again, with their inputs tied, and the chains and their lengths were those of the
new stitch.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.4 against release 1.3
   * - ``pdec.lef``
     - byte for byte the same, so the block drops into the top's floorplan
   * - ``pdec.gds``, ``pdec.v``, ``pdec.spef``
     - new: every layer, cell place and net
   * - timing models, constraint files
     - new, written from the new layout by the same rules (``views/`` at df5f465)

The top takes every view except the LEF again, and reruns its own timing, LVS and
DRC. No port, pin, clock, mode, register field or cycle count changed.

Release 2.1
~~~~~~~~~~~

Release 2.1 changes when the decoder accepts a codeword and what a start with
``seq_restore`` high does to an open TRS burst or a partly loaded codeword
(specification and interface specification). Both grades are new layouts of the
changed RTL in the same outline with the same pins, be-21 at 1.0625 GHz and be-22
at 1.25 GHz, signed off by so-21 (record so-20). Each is a full mask set.

.. list-table::
   :header-rows: 1

   * - View
     - Release 2.1 against release 2.0
   * - ``pdec.lef``
     - byte for byte the same in both grades
   * - ``pdec.gds``, ``pdec.v``, ``pdec.spef``
     - new: every layer, cell place and net
   * - timing models, constraint files
     - new, written from the new layouts by the same rules (``views/`` and
       ``views/fast/``)

The top takes every view except the LEF again, reruns its own timing, LVS and DRC,
and takes the shorter scan chains (Scan chains). No port, pin, clock or mode
changed.

What the top provides
---------------------

- ``clk`` at 941 ps and ``ring_clk`` at 10 ns in mode func, both at 10 ns in
  mode shift, with jitter and skew at the block's pins within 28 ps (setup)
  and 8 ps (hold).
- Drivers no weaker than ``BUFx4_ASAP7_75t_R`` on every input and at most
  5 fF on every output, which the budgets assume.
- Resets held for eight cycles of their clock with the clock running.
- ``scan_en`` low in mode func, and a lockup latch wherever it joins chains of
  ``clk`` and ``ring_clk``.
- A ``VDD`` and a ``VSS`` connection to every M9 strap of the block, by M9
  straps of the top that overlap them, with a drop up to the straps within the
  share of the supply left to the top at the workload's power (Supplies, and
  Speed grades for the 1.25 GHz grade). M9 is the kit's top routing layer, so
  the abstract leaves the straps open on it.
- Signal wires that reach the pins from outside the die edge on M4 (west and
  east) and M5 (north and south).

Checks
------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make views-check``
     - reads the views in fresh sessions as the top would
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
