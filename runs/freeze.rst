RTL freeze
==========

The RTL is frozen at commit 03719ac. No file under ``rtl/`` or ``models/`` has changed
since, and every later run in this folder was made from that RTL. A later RTL change
needs a reason from a sign-off report, a review finding or a failing test.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``LANES``
     - 32 (lifting sizes up to 32, eight macros), chosen in the synthesis record
   * - Die
     - 208.008 x 160.920 um, 33,472.6 um2
   * - Core
     - 203.688 x 156.600 um, 31,897.5 um2, 2.16 um inside the die on every side
   * - Aspect ratio
     - 1.30
   * - Starting utilization
     - 46.1% of the core (scan cells, taps and macros at the floorplan)

The die area is a goal of the locked limits (``die_area_um2`` at most 33,473 um2),
so a later layout that grows the outline fails the goals check. Until the limits held
it, the project's own configuration carried the same goal (at most 33,472.65 um2);
that copy was dropped once the lock took it over.

The figures behind the freeze:

- the bench passes every run on this RTL, with 100% of lines and 99.8% of branches
  covered and 27 of 30 and 16 of 20 mutants caught (verification reference);
- the placed design met the clock by +52.5 ps at the slow corner (placement record,
  place-10);
- the routed design passed sign-off's timing and layout groups in both modes at every
  corner, with +43.3 ps of setup and +7.6 ps of hold (backend record, be-2), and its
  GDS passed drc and lvs.

The cheap RTL changes that placement named (a balanced split of the shift network's
two cycles, registered products in the correlator, a two-step CORDIC rotation) were
not made, because the routed design meets the clock without them.

Reopened for review findings
----------------------------

Review findings DR-14 and DR-16 (design review) changed the RTL after the freeze,
in ``pdec_trs_corr``, ``pdec_trs_desc``, ``pdec_trs_loop``, ``pdec_seq``,
``pdec_ldr`` and ``pdec``. The timing loop now measures the offset within each
symbol and takes off the correction not yet sent, and the core's readies wait for
the first snapshot after a core reset. Synthesis grew from 50,632 to 51,072 cells.
The floorplan sized from those cells asked for a core two sites wider, which
broke the outline goal (die 33,490 um2 in a timing and layout run of sign-off), so
the floorplan now takes the frozen core size from the flow settings. The outline
and the goal are unchanged.

The message write buffer of ``pdec_msg`` was removed after so-3. The plan gave the
message macros a one-word buffer in which a write that meets a read waits, but the
BG2 layer schedule never makes a message read and a message write meet: a layer's
message read comes at position 0 of its first stage and its write at the end of the
layer loop, and the layer hold keeps one layer at a time in the write-back path.
The buffer's register, its layer register and the address and write-enable muxing
behind it were therefore logic that served no function, which the requirements do
not allow. The port now takes whichever request comes, and the assertion
``message_read_write_apart`` holds in every bench run that a read and a write never
meet on the three message macros in one cycle. All twelve sign-off runs and the two
second seeds passed on the changed RTL; a scratch copy whose schedule asks for a
read with every write failed ten of the twelve runs on that assertion (the two
resync runs do not decode). The outline is kept (frozen core size). Synthesis of
the changed RTL gave 50,800 cells in sign-off run so-4, against 50,611 in so-3;
synthesis answers a small change of the RTL with a shift of a few hundred cells
either way, as between synthesis-2 and synthesis-3.


Reopened for power (release 1.1)
--------------------------------

Release 1.1 changes the RTL after the freeze for power. Sign-off's power report of
release 1.0.1 (so-7, 70.1 mW at the bench workload) put 31.5 mW, 45% of the block,
into the eleven clock pins of the APP and message macros, whose views charge every
edge whatever the enables; the power record gives the split. ``pdec_ram_app`` and
``pdec_ram_msg`` now put a clock gate in front of each macro clock pin, enabled by
that pin's access, and ``pdec_app`` and ``pdec_msg`` clock the APP write word and
the APP and message read words only in the cycles that load them. The twelve bench
runs pass unchanged, with decode 4,557, resync 48 and pass-through 2 cycles.

The same revision guards the schedule unit's two array reads, which the
verification reference named for the next RTL revision: an index past the end of
``pending`` or ``queue`` now reads 0, and the assertions ``column_in_table`` and
``pop_in_queue`` stay. Synthesis no longer warns of a read past an array's end. It
gives 50,961 cells and 12,719 registers, against 50,808 and 12,717 in so-7. The
outline is kept.
