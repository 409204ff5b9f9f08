Surviving mutants
=================

Sign-off's mutant check on release 1.2 (so-11) caught 27 of 30 mutants over all
modules and 17 of 20 in control logic. The six it left are those of 1.0.1, and all
twelve testbench runs pass on each. Five of them change nothing at the ports, so
no run of the testbench can catch them. The sixth, ``cfg_ack`` set in reset in
``pdec_cdc``, delays the snapshot of a start in the window after a ring reset by
one ring period, but the interface gave no latency for that window and the
testbench timed no start in it.

The RTL is unchanged. The interface specification (section Sequencer) now gives the
latency of a request held by a ring reset, and the ``ring_reset`` run takes
thirteen starts around a ring reset and requires their readies in exactly that
cycle. The other five are caught by a new own check, ``scripts/check_held_state``,
which binds monitors into the design (``checks/held_state.sv``) and runs all twelve
runs. ``make macro-clocks`` runs it on the build of the macro clock check, and
``make held-state-faults`` builds each of the five mutants on a scratch copy of the
RTL. The verification reference (section Surviving mutants) describes both.

Starts after a ring reset
-------------------------

``ring_reset`` ends with thirteen ring resets of 8 to 12 ring cycles. In each, a
start is taken from 40 cycles before to 40 cycles after ``ring_rst_n`` rises, with
``seq_restore`` alternating. The testbench computes from the edge times of both
clocks the ``clk`` edge of the request, the ring's copy and the acknowledge, and
fails unless ``seq_ready`` rises exactly in the cycle that follows. A start whose
edges meet an edge of the other clock at the same instant would not be timed.

On the RTL of release 1.2 all thirteen were timed and on time, and all twelve runs
passed with the figures unchanged, both with ``make bench`` (rw-1) and with
``signoff run signoff/pdec.toml --only design,bench`` (sb-1, 16 of 16 items, the
bench in 126 s)::

   start -40 cycles from ring_rst_n rising, seq_restore 0: request at clk edge 64, readies after 95 cycles
   start 0 cycles from ring_rst_n rising, seq_restore 0: request at clk edge 23, readies after 55 cycles
   start 22 cycles from ring_rst_n rising, seq_restore 1: request at clk edge 2, readies after 34 cycles
   13 of 13 starts after a ring reset timed, readies back after 29 to 95 cycles
   FIGURE decode_cycles 4557
   FIGURE resync_cycles 48
   FIGURE passthrough_cycles 2

With the mutant applied by hand to a scratch copy (line 111, ``cfg_ack <= 1'b1``
in the reset branch, rw-2), ``ring_reset`` failed and the other eleven runs passed.
The ten starts up to 27 cycles after the rise came 10 or 11 cycles late. The three
from 30 cycles on were on time, because by then the core no longer sees the
mutant's acknowledge::

   ERROR cycle 19861 (18689.201 ns): readies back 105 cycles after a start -40 cycles from ring_rst_n rising, the snapshot gives 95
   ERROR cycle 21637 (20360.417 ns): readies back 40 cycles after a start 27 cycles from ring_rst_n rising, the snapshot gives 29
   BENCH FAIL: 10 errors in test ring_reset

Held state check
----------------

The monitors count, in every run, the edges on the three gated clocks of each
lane and on the check unit's clock by the lifting size of the codeword in the
block, and those with no codeword in the block (from the cycle after its last LLR
beat to its last decoded word). They also follow the held status word and its
request and acknowledge in ``pdec_cdc``, the 32 lanes of the loader's column
assembly against the chunk in its last stage, and the nine fields of descrambler
stage 1 against the accepted beats. The check fails on any edge of a stopped
clock or any change outside a load, and also when a monitor is missing, a run
fails, or no run exercises a rule.

On the RTL of release 1.2 (hs-1) the check passed. Over the twelve runs a codeword
was in the block for 155,721 cycles, 80,020 of them at Z = 32 and the rest at 22
other lifting sizes, and no codeword for 172,423 cycles::

   check unit clock: 153445 edges with a codeword in the block, 0 without
   status crossing: 562 changes of the held word, 5097 requests, 0 changes and 0 requests with the handshake busy
   loader assembly: 99467 lane changes, 0 outside the chunk
   descrambler stage 1: 18944 accepted beats, 21903 field changes, 0 without a beat
   check_held_state: PASS: lane clocks stopped beyond the lifting size, lane and check unit clocks stopped with no codeword in the block, status word held through its handshake, loader assembly and descrambler stage 1 held between their loads

Lane 25 was stopped by its lifting size for 70,714 of those cycles, and its main
clock had 83,526 edges below it and none at or beyond it.

Each fault of ``make held-state-faults`` is one of the five mutants on a scratch
copy of the RTL. All twelve runs passed on each, and the check failed on each:

.. list-table::
   :header-rows: 1

   * - Run
     - Fault
     - Edit
     - Runs that failed the check
   * - hs-2
     - ``lane25_gate_open``
     - lane 25's main gate enabled by a parameter set for that lane only
     - all twelve, 2,463 to 74,711 idle edges, and 3,596 to 25,277 edges at Z of 25
       or less in the eight runs with such codewords
   * - hs-3
     - ``check_gate_open``
     - check unit gate enable tied to 1
     - all twelve, 2,463 to 74,711 edges with no codeword in the block
   * - hs-4
     - ``chunk_stage_past_end``
     - lane 18's lower bound read as 0 in place of ``chunk_stage[2].pointer``
     - ``lifts`` (80 changes of lane 18) and ``iterations`` (37)
   * - hs-5
     - ``s1_single_every_edge``
     - ``s1_single`` loaded on every edge of the gated clock
     - ``resync_short`` (15 changes), ``resync_long`` (5), ``config_hold`` (1)
   * - hs-6
     - ``stat_free_early``
     - ``stat_free`` without ``!stat_ack_core``
     - all twelve, 12 to 317 changes of the held word and 3,107 to 37,650
       requests with the acknowledge high

For example::

   lane25_gate_open: FAIL: test=workload,seed=1: lane 25 main clock: 10290 edges at lifting sizes of 25 or less
   check_gate_open: FAIL: test=workload,seed=1: check unit clock: 2463 edges with no codeword in the block
   chunk_stage_past_end: FAIL: test=lifts,seed=2: loader assembly changed 80 times outside its chunk (lane 18 80)
   s1_single_every_edge: FAIL: test=resync_short,seed=5: descrambler stage 1 changed 15 times without an accepted beat (single 15)
   stat_free_early: FAIL: test=workload,seed=1: held status word changed 38 times with the request or the acknowledge high

The sign-off mutant of ``chunk_stage`` reads index 3 of a three-entry array, which
the simulator resolves to a value fixed for the run. Every value up to 18 gives
the writes of hs-4. A larger value drops writes, which the stubborn codewords at
Z = 26 and 28 caught when the mutant was first studied, so the fault takes 0.
The check also failed on a missing program, on a program built without the
monitors (0 window monitors reported) and on a run stopped by a time-out of
0.5 s.

Sign-off's own draw, with the new testbench on the RTL of release 1.2 (sm-1,
``signoff run signoff/pdec.toml --only design,bench,mutants -j 4``, 8 min 17 s),
caught 28 of 30 mutants over all modules and 17 of 20 in control logic. The mutant
of ``cfg_ack`` was caught in ``ring_reset``::

   5,all,caught,"test=ring_reset,seed=9","rtl/pdec_cdc.sv:111: bit 0 of a constant inverted in 'cfg_ack <= 1'b0;', in the logic of u_cdc.cfg_ack"

and the other five stayed survivors, since sign-off runs the testbench alone.

Release 1.3 and the time in CI
------------------------------

Both checks take the RTL from a copy elsewhere (``MACRO_CLOCKS_RTL``,
``HELD_STATE_RTL``) or the RTL, testbench and runs from another design description
(``MACRO_CLOCKS_DESIGN``, ``HELD_STATE_DESIGN``). On the patched RTL of release 1.3
with the testbench of release 1.2, five runs failed on ``STAT_DEC`` bit 6, which
that testbench expects to read 0::

   FAIL: test=workload,seed=1: ERROR cycle 29790 (28032.787 ns): case workload: status 00000044 read 4a, expected 0a

so the patched RTL needs its own testbench. With the design description that
``make eco-bench-inputs`` writes (the ECO's patches as they stood uncommitted in the
working tree, applied to this testbench), both checks passed on all twelve runs,
five of them with their ``FAIL_SEEN`` scenarios (hs-7)::

   make macro-clocks MACRO_CLOCKS_DESIGN=build/survivors/eco/design.json
   check_macro_clocks: PASS: 11 gated macro clock pins have exactly one edge for every access, 3 word gates open only for their accesses
   check_held_state: PASS: lane clocks stopped beyond the lifting size, ...

``make macro-clocks`` on release 1.2 (hs-8) passed both checks in 3 min 4 s with
four build jobs. The build took 173 s, against 152 s for a build with the macro
clock monitors alone under a similar load, and the twelve runs of the held state
check took 9.6 s, so the step grows by about 30 s in CI. ``make held-state`` builds
on its own and took 3 min 37 s (hs-1). ``make held-state-faults`` took 14 min 15 s
for the five builds.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Twelve runs, so-11
     - Now
   * - ``pdec_cdc``, ``cfg_ack`` set in reset
     - pass
     - ``ring_reset`` fails (rw-2, and sign-off's draw in sm-1)
   * - ``pdec_icg`` of lane 25 held open
     - pass
     - held state check fails (hs-2)
   * - ``pdec_ldr``, constant of ``chunk_stage``
     - pass
     - held state check fails (hs-4)
   * - ``pdec_trs_desc``, ``s1_single`` loaded on every clock
     - pass
     - held state check fails (hs-5)
   * - ``pdec_check`` clock gate held open
     - pass
     - held state check fails (hs-3)
   * - ``pdec_cdc``, ``stat_free`` ignores the acknowledge
     - pass
     - held state check fails (hs-6)

Release 1.4
-----------

Sign-off's draw on release 1.4 (so-15), whose testbench carries the ``FAIL_SEEN``
scenarios, caught 28 of 30 and 18 of 20 and named four survivors: lane 25's main
gate held open, the constant of ``chunk_stage``, ``u_trs_desc.accept`` stuck at 1 in
the logic of ``s1_single`` and the check unit's gate enable stuck at 1. Each is one of
the held state check's faults above, and ``make macro-clocks`` passed on 1.4's RTL.

The ``stat_free`` mutant now fails at the ports too. ``fail_near_reset`` in the
``abandon`` run reads the ring in its first cycle after a core reset that follows a
failing codeword, and with the core capturing again while the ring still holds its
acknowledge the ring reads 0x00 where the model gives 0x4a. ``make held-state-faults``
required every run to pass with each fault, so it lists the ``abandon`` run with
``stat_free_early`` as the one run that may fail, and still requires a monitor to
fail. The other four faults list none.

Not checked
-----------

- Sign-off's mutant check runs the testbench alone, so it still counts the mutants
  that only the held state check catches as survivors (five in sm-1, four in so-15).
- The held state check holds the lane gates and the check unit's gate only. The
  gates of the shift networks and message path, the loader and the resync units
  are held by neither own check.
- The window of a codeword in the block is taken from the ports and the loader's
  lifting size, so the check sees a clock that runs too long within that window,
  for example between the last iteration and the last decoded word, only beyond
  the lifting size.
- The loader and descrambler monitors hold registers to their own load conditions
  as the RTL computes them from the chunk and the accepted beat. A wrong chunk
  range or a wrong accept is left to the testbench.
- The simulation is two-state and without delays, so a change of the held status
  word while the ring samples it is seen only as a change with the handshake busy.
