Eudialyte-PDEC release 1.0
==========================

Release 1.0 hands the paging fast-resync and short-LDPC decoder to the modem top
as one hard macro, ``pdec``, of 208.008 x 160.920 um on ASAP7 at 941 ps. The
function, the ports and the integration rules are those of the specification,
the interface specification and the integration reference.

Sign-off
--------

``make signoff`` in a clean clone of commit ba91c92, with an empty build folder
and an empty home folder, rebuilt the block from the RTL to the GDS and the
views, gave SIGNOFF PASS with 28 checks passed (frozen, antenna, rebuilt, levels,
faults and record not applicable) and passed all seven own checks (run so-4,
sign-off record). The commits after ba91c92 change documents only, so every
built file of the release is that of so-4.

.. list-table::
   :header-rows: 1

   * - Figure
     - so-4
   * - Setup, func, SS / FF
     - +79.8 / +236.9 ps
   * - Setup, shift, SS / FF
     - +456.1 / +724.6 ps
   * - Hold, SS / FF, both modes
     - +19.7 / +7.9 ps
   * - Clock skew, port registers from the mean
     - 22 ps, 13 ps
   * - Static drop, VDD / VSS
     - 0.85% / 0.78%
   * - Power at the workload
     - 70.1 mW
   * - Placed cells, cells after synthesis
     - 58,463, 50,800
   * - Decode at Z = 32, resync, pass-through
     - 4,557, 48 and 2 cycles

Views
-----

``make views`` writes the GDS, the abstract, the scan netlist, the parasitics,
Liberty models of both modes at SS and FF, and one constraint file for each mode
and corner with the mean clock arrival of that corner written in. ``make
views-check`` read them in fresh sessions with nothing else but the kit: the
abstract was placed and its 786 signal pins reached by routing, the models and
the netlist with its parasitics were timed with the views' constraints in both
modes at both corners, and the pins of the abstract, the models and the netlist
were found to be one set. It passed with 113 checks in so-4 (views run record).

Known limitations
-----------------

- Timing through the three SRAM macro types, power and IR drop rest on their
  typical-only views with a 10% derate, and one set of RC rules serves both
  corners, so these figures are estimates.
- Sign-off counts each macro at its typical view's internal power plus the
  specification's figure for it. The top plans with the 70.1 mW of so-4
  (integration reference, Power).
- Sign-off's DRC reads 72 of the die's 357 windows a run. The windows read by
  all runs together, and those that none read, are in the sign-off record.
- Six mutants survive and one branch is never taken, each explained in the
  verification reference.
- The hand-off constraints count from the mean clock arrival and leave the top
  a little less margin at the ports than the block's own constraints.
- The RTL supports 32 lanes only (specification, Other lane counts).
- The top's supply grid, its derates on the models and the GDS in a top were
  not tried (views run record).
