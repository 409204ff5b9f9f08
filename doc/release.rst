Eudialyte-PDEC release 1.0
==========================

Release 1.0 hands the paging fast-resync and short-LDPC decoder to the modem top
as one hard macro, ``pdec``, of 208.008 x 160.920 um on ASAP7 at 941 ps. The
function, the ports and the integration rules are those of the specification,
the interface specification and the integration reference.

Sign-off
--------

The release commit is 0cf547a. ``make signoff SIGNOFF_ARGS=--release`` in a clean
clone of it, with an empty build folder and an empty home folder, rebuilt the
block from the RTL to the GDS and the views and gave SIGNOFF PASS under the
release bars, with nothing open: 29 checks passed (frozen, antenna, rebuilt,
levels and faults not applicable), and all seven own checks passed (run so-5,
sign-off record). Its layout, netlist, abstract, parasitics and timing models are
byte for byte those of run so-4 at commit ba91c92, the closure run, and its
figures equal so-4's. The commits after 0cf547a add the
records of so-5 and of the last DRC seeds and change no built file.

.. list-table::
   :header-rows: 1

   * - Figure
     - so-5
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
were found to be one set. It passed with 113 checks in so-4 and so-5 (views run
record).

Known limitations
-----------------

- Timing through the three SRAM macro types, power and IR drop rest on their
  typical-only views with a 10% derate, and one set of RC rules serves both
  corners, so these figures are estimates.
- Sign-off counts each macro at its typical view's internal power plus the
  specification's figure for it. The top plans with the 70.1 mW of so-5
  (integration reference, Power).
- Sign-off's DRC reads 72 of the die's 357 windows a run. Ten draws on the
  released GDS read 248 windows, all clean; 109 were never read, mostly over the
  macros and along the die edge (sign-off record).
- Six mutants survive and one branch is never taken, each explained in the
  verification reference.
- The hand-off constraints count from the mean clock arrival and leave the top
  a little less margin at the ports than the block's own constraints.
- The RTL supports 32 lanes only (specification, Other lane counts).
- The top's supply grid, its derates on the models and the GDS in a top were
  not tried (views run record).
