Design review
=============

The plan was reviewed before design work, from the requirements, the plan and the
specification's limits alone, in three passes: ordinary operation, limits and
errors and mode changes, and the budgets. Each finding below is fixed in the
specification. The last column names the test or run that covers it, or says
that it is still open. A second pass over the plan, working the resync loops and
the reset and snapshot rules through concrete cases, gave DR-14 to DR-16.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Layer 26 (columns 2, 7, 12, 13, 36) ends its reads at cycle t, and layer 27
       (columns 0, 6, 37) shares none of them. Its minima overwrite the lanes'
       only finished-minimum register while layer 26 still forms R(new), and both
       layers want the single APP write port at t+13 and t+14.
     - high
     - A second hold: a layer's last read comes at least d cycles after the
       previous layer's last read, d being the previous layer's degree.
     - RTL assertions in ``pdec_sched`` (one layer at a time on the write-back
       path, every layer loop at most 10 cycles, every iteration exactly the
       model's 428 cycles), live in every bench run
   * - DR-2
     - With write-back in read order, "shared columns last" also writes them last,
       so the quoted 3,760 cycles for ten iterations was wrong.
     - medium
     - The read order of the specification gives 428 cycles an iteration. The
       6,500-cycle margin is taken from natural order (4,554 cycles).
     - The model's schedule test, and ``FIGURE decode_cycles`` of the workload run
   * - DR-3
     - At power-up the sequencer closes the resync clock gate within four cycles,
       so the correction registers never see a reset edge and ``corr_valid`` stays
       unknown.
     - high
     - Every clock gate's enable is forced on while its domain's synchronized
       reset is asserted.
     - ``scripts/reset_x_check`` (four-state, no control output unknown after
       reset), and the bench runs ``core_reset`` (seeds 8 and 11)
   * - DR-4
     - A ring reset alone flips the configuration toggle, and the core snapshots the
       defaults in mid-burst. A core reset during a status capture lets the ring
       take a mix of old and reset bits.
     - high
     - The core requests a snapshot and ignores an answer with no request
       outstanding. The status word is held through a core reset. Each domain
       sees the other's reset through a synchronizer.
     - The bench runs ``ring_reset`` (odd and even numbers of earlier writes, a
       reset during a start's snapshot) and ``core_reset``, and sign-off's crossings
       check
   * - DR-5
     - The first burst after power-up correlates against memory that holds unknown
       or random data. A core reset in mid-burst leaves a reference made of two
       symbols.
     - high
     - The first symbol of a burst is stored but never correlated (DR-14), and
       every later symbol's reference was written by the same burst.
     - Sign-off's gate-level runs from random and all-ones starts, memories
       included, and the ``core_reset`` run (reset in mid-burst, then a clean burst)
   * - DR-6
     - ``rst_n`` rises at edge n and ``seq_start`` pulses at n+1, while the core leaves
       reset at n+3. The start is lost.
     - medium
     - ``trs_ready``, ``seq_ready``, ``llr_ready`` and ``ring_in_ready`` are low while
       their domain's synchronized reset is asserted. ``ring_in_ready`` rises in the
       first cycle after it, the core's readies once the first snapshot has landed
       (DR-16).
     - The ``core_reset`` and ``ring_reset`` runs, with an access on every port in
       the first cycle with ready high
   * - DR-7
     - A TRS symbol arriving during a decode had neither a ready nor a clock. A
       run of 510-element symbols overruns the single-port reference memory.
     - medium
     - Resync runs alongside decoding. ``trs_ready`` drops for one cycle after a
       symbol of 4k+1 or 4k+2 elements, and a one-word buffer holds the last write.
     - The ``workload`` run (bursts during decodes) and the ``resync_long`` run
       (510 and 509 elements back to back)
   * - DR-8
     - The first 2Z systematic bits are never sent, so a stream holds 50Z LLRs, and a
       loader waiting for 52Z shifts every column or hangs.
     - medium
     - The stream holds columns 2 to 51, and the loader writes columns 0 and 1 as
       zero words.
     - Every bench codeword, made by an independent encoder and sent as 50Z LLRs
   * - DR-9
     - At Z = 13 one beat completes two column words, while the APP macros take
       one write a cycle.
     - medium
     - ``llr_ready`` drops while a completed word waits for the write port.
     - The ``lifts`` run (Z = 2, 13 and 15 with ``llr_valid`` held high), where the
       testbench checks the exact ready pattern
   * - DR-10
     - The first symbol of a burst is correlated against a reference from before
       sleep, whose common phase is effectively random, and kicks the frequency
       loop.
     - medium
     - At a burst's first symbol only the timing loop is updated.
     - The ``resync_long`` run (phase steps between bursts at a fixed frequency
       offset)
   * - DR-11
     - Above 32 lanes four message macros (187 um) do not fit in one column of a
       core about 171 um tall.
     - medium
     - Above 32 lanes the message macros stand in two columns of two.
     - Not exercised: ``LANES`` is 32, so one column of three macros is placed
       and checked by the floorplan target script and the early sign-off run
   * - DR-12
     - M6 and M8 both run horizontally, so without M7 straps the M9 pins feed the
       core only where straps happen to align.
     - medium
     - Vertical M7 straps join M6 to M8.
     - Sign-off's grid and IR checks, which pass on the routed block (0.85% static
       drop, run be-2)
   * - DR-13
     - The locked cell figure of 100,000 lets the size check pass up to 150,000
       cells, three times the planned 50,000.
     - not changed
     - The figure is a ceiling. The planned size is held by the trial synthesis
       and by the cell count in every run record.
     - runs/runs.csv (cells column)
   * - DR-14
     - Timing gain 1/2, a steady offset of 8 after sleep and a stored estimate
       with offset 0. Burst 1 measures 8 against the stored estimate and 0 between
       its own symbols, so 4 is sent. Burst 2 is received with offset 4 but
       measured against burst 1's last symbol, received with offset 8, and the
       loop moves back to 6. It settles near 5.3, and at gain 1 it alternates
       between 8 and 0. The loop integrates changes of the offset, never the
       offset.
     - high
     - T is formed from neighbouring elements within each symbol, which measures
       the offset in force. Because a correction takes effect only from the next
       burst, the loop takes the part of time_out not yet sent off each
       measurement. A steady offset is then removed at any gain and burst
       length, down to the loop's resolution.
     - Model tests with the loop closed over bursts at gains 1, 1/2 and 1/4 and
       bursts of 1, 2 and 4 symbols (they fail on the earlier model), and the
       bench run ``timing_loop`` (scenarios ``timing_loop_a`` and ``timing_loop_b``,
       bit-exact)
   * - DR-15
     - A core reset of eight clk cycles (7.5 ns) falls between two ring edges.
       With a toggling request, the ring sees neither the reset nor the new
       request that follows it, never answers, and the core waits on its
       defaults.
     - high
     - Already met by the plan as built: request and acknowledge are levels, the
       core reset is held towards the ring until the ring echoes it, and the core
       issues its first request only after the echo has dropped.
     - The bench run ``reset_phase`` (eight-cycle resets at every ring clock phase,
       with and without a request in flight)
   * - DR-16
     - A core reset alone ends with llr_ready high while the snapshot is still
       crossing, so a codeword or burst starts on the reset defaults. A start
       during a decode or a burst could change its settings part way.
     - high
     - ``llr_ready``, ``trs_ready`` and ``seq_ready`` stay low after a core reset
       until the first snapshot has landed. Each codeword keeps the lifting size
       and ``MAX_ITER`` taken at its first beat, and each burst the settings taken
       at its first beat, to their end (already so in the plan as built).
     - The bench run ``config_hold`` (beats offered from the first cycle after a
       reset on non-default settings, and starts and writes during a decode and
       a burst)

1.25 GHz grade
--------------

The grade's plan (Speed grade 1.25 GHz in the specification, 1.25 GHz grade in
the floorplan) was reviewed before its layout, from the specification, the
interface specification and the floorplan alone, by working concrete cases
through it: port paths at 800 ps at each corner, synchronizer settling, resets and
handshakes against the 10 ns ring clock, hold, power and drop, and scan shift.
DR-17 and DR-18 come from the plan's first pass, DR-19 to DR-29 from this review.
No RTL change was made for the grade, so no RTL review followed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-17
     - A core reset of the minimum eight cycles lasts 6.4 ns at 800 ps, less than
       one ring period. With ring edges at 0 and 10 ns and ``rst_n`` low from 1.0 to
       7.4 ns, no ring edge samples the pulse, so a ring that learned of the reset
       from the pulse would miss it in about 36% of phases.
     - high as written
     - None needed: the core's down level (``u_cdc.core_down``) is held from the
       synchronized reset until the ring's echo returns, and the plan says so.
     - The ``reset_phase`` run at 800 ps (64 core resets, every design check
       passed, but the sweep reaches only 10 of its 20 phases, DR-19), and
       ``make GRADE=fast bench-phase-walk`` at 799 and 801 ps (60 resets of
       exactly eight cycles over all 20 phases, no status event, current
       settings on every start)
   * - DR-18
     - The plan first gave 347, 302 and 262 ps inside the block, taking only the
       budget and the uncertainty off the period. A port register 19 ps late on a
       268 ps clock path derated by 5% leaves 229.6 ps for a decoded-word output.
     - low
     - The shares are stated net of the register offset and the derate (Port
       shares in the specification).
     - Sign-off's port budget (sdc) and port register (clocks) checks on the
       grade's layout at SS: every port path met, port registers within 14.4 ps
       of the mean (sl-2, so-17)
   * - DR-19
     - 10,000 / 800 = 12.5, so in simulation clk edges stand at only 25 ring
       phases 0.4 ns apart. The reset phase sweep asks for a clk edge within
       0.1 ns of each of 20 phases and finds none at 10 of them; other crossing
       cases see few phases.
     - high
     - The testbench is locked, so the run stays in the grade's sign-off and is
       listed in tb/pending with its figure and cause. The sweep also runs with
       clk 1 ps either side of 800 ps, where the phases walk.
     - ``make GRADE=fast bench-phase-walk`` (in CI): both periods pass with all
       20 phases; it fails at exactly 800 ps. The other runs at 800 ps keep the
       phase coverage of their clock ratio only (open).
   * - DR-20
     - Interface figures counted at 941 ps change at 800 ps: readies after a core
       reset (at most 100 cycles), snapshot wait n (27 to 37), back-to-back start
       (63 to 64 cycles without restore), FAIL_SEEN request delay (2.8 to 3.8 ns),
       and the clock entry of the port table.
     - medium
     - The interface states the 800 ps figures beside them: at most 118 cycles, 31
       to 43 (32 to 44 with restore), 75 cycles, 2.4 to 3.2 ns, 800 ps.
     - The bench runs at 800 ps report readies up 100 to 113 cycles after a core
       reset and starts back after 31 to 43 cycles, 39 to 74 with a
       back-to-back start (bench-2)
   * - DR-21
     - The FAIL_SEEN row for a last word taken 8 to 16 cycles before a core reset
       needs the status request high for at least one ring period. At 800 ps, 8 + 3
       cycles are 8.8 ns, so in about 12% of ring phases the flag misses the ring.
     - medium
     - The row starts at 10 cycles at 800 ps.
     - The ``abandon`` run's near-reset scenario at 800 ps passes at the phases it
       meets; no run holds the 8- and 9-cycle cases over all phases at 800 ps
       (open, as the 1-to-7-cycle window of both grades)
   * - DR-22
     - The three-stage core synchronizers lose 2 x 141 ps of settling time, and
       hold cells or skew between stages take more. The kit gives no
       metastability figures, so no failure rate can be stated.
     - medium
     - The settling time of every stage pair is measured on each grade's layout
       and held to half the period.
     - ``make sync-settling``: 557 to 604 ps on clk at 800 ps (be-24), 681 to 763
       ps at 941 ps (be-23), both in so-22; ring stages 9.7 to 9.8 ns
   * - DR-23
     - The trial's clock-skew class (capture clocks 15 to 27 ps early net of the
       derate) is inside the tree's 30 ps bound, so a skew step has no setting
       behind it, and useful skew would add hold cells.
     - medium
     - No skew step was needed: synthesis at 800 ps and repair closed the class
       with the tree as built (skew 19.3 ps at SS).
     - Sign-off setup at SS +35.3 ps (sl-2); hold cells 1,544 of at most 2,014
       (ho-13)
   * - DR-24
     - Registers near the pins and faster cells shorten the port paths' minimum
       delay, so FF hold repair can put cells on port paths and take from their
       setup share.
     - medium
     - The grade's hold record counts the hold cells of each class, port inputs
       among them, and sign-off times both sides of every port path.
     - Sign-off slack and port budgets at SS and FF (sl-2, so-17); hold classes
       of ho-13
   * - DR-25
     - ``dec_ready`` fans out to the sequencer, output stage and loader over about
       190 um, so a register at the pin cannot close it, and an RTL change could
       move the interface's ready cycles.
     - medium
     - The layout closed it without an RTL change. An RTL change for the grade
       must keep every cycle rule of the interface, not only the cycle figures.
     - Sign-off setup at SS, func, every ``dec_ready`` path met (sl-2)
   * - DR-26
     - Output shares are about 1 ps smaller than stated: a register 19 ps late has
       a 287 ps clock path, whose late derate is 14.3 ps.
     - low
     - The output shares are given as 229, 269, 364 and 314 ps.
     - Sign-off's port checks (sl-2, so-17)
   * - DR-27
     - The workload power leaves 1.5 mW under 57.0 mW by scaling, and faster
       cells, repair and hold cells all add to it.
     - medium
     - Power is read at sign-off on the grade's layout, with the SLVT share.
     - Sign-off power 52.49 mW, SLVT 7.2% of 57,523 cells (sl-2, check-cells)
   * - DR-28
     - The drop estimate of the floorplan uses the specification's macro powers,
       which do not follow the access rate.
     - low
     - Sign-off computes the drop at the grade's simulated power.
     - Sign-off ir 0.52% (sl-2)
   * - DR-29
     - The scan chains are stitched anew on the grade's netlist and tree, so their
       order and inversion differ from 1.4's.
     - low
     - Each grade's chain list comes from its own build and goes with its views.
     - ``make GRADE=fast scan-flush`` through all nine chains of the grade's
       netlist (be-20)

Release 2.1
-----------

Release 2.1 changes the decoder's early exit and the rules where a start meets an
open burst or a loading codeword (specification, Early exit and CRC, Loading and
Burst framing; interface specification, Sequencer and Order where requests meet).
The plan of the change was reviewed before its tests were written, from the
requirements, the plan and the specification alone, by working it through
concrete cases: a cycle model of the scheduler with both holds and the check
pass, directed simulations of a noise-free and a random codeword at Z = 32 on the
RTL before and after the change, and each order in which a start can meet a beat,
a symbol's loop update, a snapshot and a waiting codeword.

The review found the acceptance rule exact (a codeword is accepted if and only if
the syndrome of its final decisions over the 42 rows and the lanes below Z and the
CRC of the block are zero), every check read fresh under hold 1 of the schedule
(one stall of 2 cycles on layer 0, column 11), and the next iteration untouched
by the check pass. Its cycle model gave the 6,437 cycles of a ten-iteration
codeword at Z = 32 that the bench measures, 63 cycles inside the 6,500 of the
requirements, with Z = 32 the worst lifting size.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-30
     - The LLR port marks no first beat, so a start cannot tell where the next
       codeword begins. At Z = 32, beats 0 to 39 of codeword A are taken, the source
       pauses, a start is taken, and A's beats 40 to 99 resume. They are framed as
       a new codeword, which B's first 40 beats complete, and B's last 60 beats
       then wait in the loader.
     - medium
     - A start with ``seq_restore`` at 1 drops a codeword that it interrupts, and
       the interface says that the source must not send the rest of it. A
       codeword whose beats stop with no restoring start after it stays framed by
       count, as for any length error. A framing rule from an early ``llr_last``
       would change the length-error rule of the interface, which the
       ``iterations`` run holds, so it was not taken. Open: recovery from a cut
       codeword without a restoring start needs a core reset.
     - ``stop_codeword`` run (a restoring start after 40 of 75 beats, then a
       whole codeword at the start's lifting size)
   * - DR-31
     - The first plan let every start abandon an open burst and a loading
       codeword. A start that only changes the lifting size for the next codeword
       would then drop a burst in flight, and the configuration hold run's start
       raised while a codeword loads would drop that codeword.
     - medium
     - Only a start with ``seq_restore`` at 1 abandons or drops: its restore
       replaces the loop state that an open burst is tracked on, and it opens a
       new paging occasion. A start with ``seq_restore`` at 0 drops nothing, and
       a burst open at it goes on after its snapshot.
     - ``config_hold`` run (starts raised in mid-burst and while a codeword
       loads, bursts and codewords as the model gives), start runs of the bench
   * - DR-32
     - Release 2.0 accepts a noise-free codeword after one iteration whenever the
       2Z bits of columns 0 and 1 are all 0, so a test on such a codeword cannot
       tell the rules apart.
     - low
     - The tests use random blocks, whose columns 0 and 1 hold ones.
     - ``one_iteration`` run, which fails on the RTL of release 2.0
   * - DR-33
     - With the ring's defaults both context registers are 0, so a restore
       that misses the frequency loop passes unseen.
     - low
     - The stopped-burst test writes nonzero contexts before its start.
     - ``stop_burst`` run
   * - DR-34
     - A restoring start taken with the first beat of a burst whose first symbol
       ends with that beat (TRS_LEN 0 or 1): at a ring phase with a rounded
       snapshot term of 23 cycles the restore falls in the cycle of the symbol's
       loop update, which it overrides. The correction then carries the context
       alone, which neither order allowed by the interface gives.
     - low
     - The restore waits until no finished symbol waits for its loop update, and
       the readies rise after it. The order is then fixed (update, restore).
     - The bench's ready monitor (restore and readies after the update), start
       runs of the bench
   * - DR-35
     - The plan gave no outcome for a start taken while a decoded codeword's
       words wait on ``dec_ready``.
     - low
     - None needed in the RTL: no start changes a codeword whose last beat has
       been taken. The interface says so.
     - ``config_hold`` run (a start taken while codeword 1 is in the block)
   * - DR-36
     - The plan left bounds as estimates (the ``llr_ready`` drop after a dropped
       codeword, the wait of a start for loop updates), and left statements false:
       the codeword latency, the gap between iterations of at most 24 cycles, and
       the parity and stability wording.
     - low
     - The interface gives the exact cycles (``llr_ready`` low in the second to
       fourth cycle after the start, a start taken within 340 cycles) and the
       specification the new figures (6,437 cycles, a gap of 205 or 206 cycles,
       which the RTL asserts).
     - The bench's ready monitor and the RTL's ``iteration_gap`` assertion in
       every run

The other waits that could hold a request were worked through too. The ring's
frame count recovers only at a ring reset, which is the ring master's own
recovery, and no core ready waits on ring frames. The snapshot and the reset echo
need a running ``ring_clk``, which the interface requires. A missing ``llr_last``
causes no wait, since the loader counts beats, and output words wait only on the
consumer's ``dec_ready``.
