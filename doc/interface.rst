Eudialyte-PDEC interface
========================

This is what the block shows at its ports and registers. The function behind them
is in the specification (doc/spec.rst).

Ports
-----

Every port except the ring's is synchronous to ``clk``. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and every output carries 5 fF. Budgets count from the mean
clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Budget
     - Use
   * - ``clk``
     - in
     - 1
     - west
     -
     - core clock, 941 ps (800 ps in the 1.25 GHz grade)
   * - ``rst_n``
     - in
     - 1
     - west
     - asynchronous
     - core reset, low active
   * - ``pt_in_data``
     - in
     - 256
     - north
     - 425 ps
     - main-decoder LLR bus
   * - ``pt_in_valid``
     - in
     - 1
     - north
     - 425 ps
     - its valid
   * - ``pt_out_data``
     - out
     - 256
     - south
     - 425 ps
     - the bus two cycles later
   * - ``pt_out_valid``
     - out
     - 1
     - south
     - 425 ps
     - its valid two cycles later
   * - ``llr_data``
     - in
     - 96
     - north
     - 375 ps
     - 16 LLRs of 6 bits, LLR i in bits 6i+5 to 6i
   * - ``llr_valid``
     - in
     - 1
     - north
     - 375 ps
     - beat valid
   * - ``llr_last``
     - in
     - 1
     - north
     - 375 ps
     - last beat of a codeword
   * - ``llr_ready``
     - out
     - 1
     - north
     - 375 ps
     - beat taken when valid and ready
   * - ``trs_data``
     - in
     - 48
     - north
     - 470 ps
     - two elements, element e in bits 24e+23 to 24e (I in the low 12 bits)
   * - ``trs_valid``
     - in
     - 1
     - north
     - 470 ps
     - beat valid
   * - ``trs_first``
     - in
     - 1
     - north
     - 470 ps
     - first beat of a burst
   * - ``trs_last``
     - in
     - 1
     - north
     - 470 ps
     - last beat of a burst
   * - ``trs_ready``
     - out
     - 1
     - north
     - 470 ps
     - beat taken when valid and ready
   * - ``seq_start``
     - in
     - 1
     - west
     - 470 ps
     - start request, taken when ``seq_ready`` is high
   * - ``seq_lift``
     - in
     - 6
     - west
     - 470 ps
     - lifting size for the codewords that follow
   * - ``seq_restore``
     - in
     - 1
     - west
     - 470 ps
     - restore the loops from ``CTX_FREQ`` and ``CTX_TIME``
   * - ``seq_ready``
     - out
     - 1
     - west
     - 470 ps
     - a start can be taken
   * - ``dec_data``
     - out
     - 32
     - west
     - 510 ps
     - decoded word
   * - ``dec_valid``
     - out
     - 1
     - west
     - 510 ps
     - word valid
   * - ``dec_last``
     - out
     - 1
     - west
     - 510 ps
     - last word of a codeword
   * - ``dec_pass``
     - out
     - 1
     - west
     - 510 ps
     - the codeword was accepted (zero syndrome and CRC)
   * - ``dec_ready``
     - in
     - 1
     - west
     - 510 ps
     - word taken when valid and ready
   * - ``corr_freq``
     - out
     - 16
     - west
     - 510 ps
     - frequency correction, two's complement, valid while ``corr_valid`` is high
       and held at the last correction between the pulses
   * - ``corr_time``
     - out
     - 16
     - west
     - 510 ps
     - timing correction, two's complement, valid while ``corr_valid`` is high
       and held at the last correction between the pulses
   * - ``corr_valid``
     - out
     - 1
     - west
     - 510 ps
     - one cycle per cleanly ended burst
   * - ``ring_clk``
     - in
     - 1
     - east
     -
     - ring clock, 100 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - east
     - asynchronous
     - ring reset, low active
   * - ``ring_in_data``
     - in
     - 8
     - east
     - 4.0 ns of ring_clk
     - ring byte from upstream
   * - ``ring_in_valid``
     - in
     - 1
     - east
     - 4.0 ns
     - byte valid
   * - ``ring_in_ready``
     - out
     - 1
     - east
     - 4.0 ns
     - byte taken when valid and ready
   * - ``ring_out_data``
     - out
     - 8
     - east
     - 4.0 ns
     - ring byte to downstream
   * - ``ring_out_valid``
     - out
     - 1
     - east
     - 4.0 ns
     - byte valid
   * - ``ring_out_ready``
     - in
     - 1
     - east
     - 4.0 ns
     - byte taken when valid and ready
   * - ``scan_en``
     - in
     - 1
     - east
     - 40% of 10 ns in shift
     - scan shift enable, 0 in mode func
   * - ``scan_in``
     - in
     - 9
     - east
     - 40% of 10 ns in shift
     - chain inputs, chains 0 to 7 on clk, chain 8 on ring_clk
   * - ``scan_out``
     - out
     - 9
     - east
     - 40% of 10 ns in shift
     - chain outputs, low in the RTL until the chains are stitched

Handshakes
----------

A transfer on a valid/ready port happens in a cycle where both are high. A valid
never waits for its ready, and data and flags hold while valid is high and ready
low. On the block's outputs (``dec_*``, ``ring_out_*``) this holds too.
``corr_valid`` and ``pt_out_valid`` have no ready. ``seq_start`` acts as the valid of
the sequencer port, and ``seq_lift`` and ``seq_restore`` are sampled with it.

Ready rules
-----------

``llr_ready``, ``trs_ready`` and ``seq_ready`` are low while the core is in reset and
until the snapshot that the core requests after its reset has landed, so that no
codeword, burst or start is taken before the core holds the ring's configuration.
They rise in the cycle after the landing, in which the snapshot is already in
force. The reset is first echoed through the ring and the snapshot then makes its
own round trip. With the ring running, the readies rise at most 100 core cycles
after ``rst_n`` rises at 941 ps, whatever the length of the pulse. Most of that
time is counted in ring clock periods, so at 800 ps (1.25 GHz grade) the bound is
118 core cycles. A reset longer than the echo's round trip has its echo back
before it ends, and only the echo's drop and the snapshot remain after it. The
readies then rise sooner, by how much depending on the phase of ``ring_clk``,
since the echo's drop and the snapshot cross to the ring and back. After a reset that comes while the block
is still recovering from another, they can rise as few as 38 cycles after
``rst_n`` rises. The wait lasts to the end of a ring reset.

``llr_ready`` is also low from the last beat of a codeword until its last decoded
word has been taken, below Z = 16 for ceil(16/Z) - 1 cycles after each beat, and in
the second to fourth cycles after a start that drops a partly loaded codeword
(Sequencer). In the cycle after such a start it is high, even inside the gap after
a beat, so that a beat waiting there is dropped with the codeword. The drop ends
the gap after the dropped codeword's beats.

``trs_ready`` is also low from a taken start until the cycle after its snapshot has
landed, or the second cycle after it with ``seq_restore`` at 1, or later while the
restore waits for a loop update (Sequencer), and for
one cycle after the last beat of a symbol of 4k+1 or 4k+2 elements. It is low in
the cycle after each cycle in which ``seq_start`` is high while a finished symbol
waits for its loop update, whether or not the start could be taken, so that no new
symbol can keep a start waiting (Sequencer). It is also low while five finished symbols wait for the phase
estimator, which needs about 38 cycles a symbol. That happens only when symbols
of fewer than about 74 elements follow each other beyond a burst of four symbols
started with the estimator idle. Each such wait lasts at most 64 cycles, the time
of one estimate.

Sequencer
---------

A taken start does the following.

1. ``seq_lift`` becomes the lifting size for codewords whose first beat comes
   later. A value that is not a BG2 lifting size of 2 to 32 is not taken, the
   previous size stays, and ``STAT_DEC.LIFT_ERR`` is set.
2. The core requests a configuration snapshot from the ring.
3. If ``seq_restore`` was 1, the loops are restored from the snapshot's
   ``CTX_FREQ`` and ``CTX_TIME`` in the cycle after the landing.

``seq_ready`` and ``trs_ready`` are low from a taken start until the cycle after its
snapshot has landed. With ``seq_restore`` at 1 they also stay low in the cycle of
the restore and rise in the second cycle after the landing, with the loops
restored. If a finished symbol still waits for its loop update at the landing, the
restore waits for it, so that a restore never meets an update: the restore comes
in the second cycle after the update, and the readies rise in the cycle after the
restore.

Besides these times and the time after a core reset given above, ``seq_ready`` is
low only while a finished symbol waits for its loop update, from the cycle after
the symbol's last beat until the cycle after the update. It does not wait for a
burst to end. After a clean burst it can rise in the cycle in which ``corr_valid``
is high. Since ``trs_ready`` is low while a start waits (Ready rules), a start
that waits only for loop updates is taken within 340 cycles of being offered: at
most five finished symbols can wait, each for at most 64 cycles of the estimator,
behind 10 cycles of the correlator, which gives 331. The lifting size after a core reset is 32.

A start with ``seq_restore`` at 1 opens a new paging occasion, and it drops what is
still open of the last one:

- A burst whose first beat was taken before the start's cycle and whose ending beat
  has not been taken is abandoned in the cycle after the start. ``ABANDON_COUNT``
  counts it and no correction comes from it. A beat of it taken in the start's
  cycle is dropped, and so are its later beats, which carry no ``trs_first``. Its
  symbols that ended before the start have updated the loops, and the restore then
  replaces them.
- A codeword whose first beat was taken before the start's cycle and whose last
  beat has not been taken by the end of that cycle is dropped in the cycle after
  the start. No words go out for it, ``DEC_COUNT`` does not count it and
  ``STAT_DEC.LEN_ERR`` is set. ``llr_ready`` is high in the cycle after the start,
  whatever the beat gap below Z = 16, and a beat taken there is dropped with the
  codeword. A beat that was offered before the drop and held, as the handshake
  requires, therefore leaves with it. The next beat begins a new codeword, with
  the start's lifting size, so the source must not send the rest of the dropped
  codeword. A codeword whose
  beats stop with no restoring start after them stays in the loader, and the next
  beats complete it, as for any length error (Loading in the specification).

A start with ``seq_restore`` at 0 drops nothing. A burst open at it goes on after
the start's snapshot has landed and gives its correction, and a codeword that is
loading keeps the lifting size and settings of its first beat. No start changes a
codeword whose last beat has been taken: its words go out after the start as they
would have before it.

The snapshot makes one round trip through the synchronizers (Crossings). The core
raises its request at the second ``clk`` edge after the start. The ring copies the
registers at its third ``ring_clk`` edge after the request (two synchronizer stages
and the copy), and the acknowledge reaches the core at its third ``clk`` edge after
the copy. The cycle that follows this edge is the landing. With the start taken in
cycle 0, both readies are high again in cycle :math:`n`, unless a rule above holds
them longer.

.. math::

   n = 5 + r + \left\lceil \Delta / T_{clk} \right\rceil

where :math:`r` is ``seq_restore`` (0 or 1) and :math:`\Delta`, more than two and at
most three ``ring_clk`` periods, is the time from the ``clk`` edge that raises the
request to the third ``ring_clk`` edge after it. At 941 ps and 10 ns the rounded
term is 22 to 32, so :math:`n` is 27 to 37 without restore and 28 to 38 with
restore, depending on the phase of ``ring_clk`` at the request. At 800 ps the
rounded term is 26 to 38, and :math:`n` is 31 to 43 without restore and 32 to 44
with restore.

The request also waits until the core no longer sees the acknowledge of the
previous snapshot. The ring drops that acknowledge at its third ``ring_clk`` edge
after the end of the previous landing cycle, and the request rises at the fourth
``clk`` edge after the drop if that is later than the second edge after the start.
A start taken in the first cycle that the readies allow always waits for it, and
its readies are back after 63 to 64 cycles at 941 ps, and after 75 cycles at
800 ps, with ``seq_restore`` at 0 in both starts; a restore in the start adds one
cycle, and a restore in the start before takes one off.

A ring reset holds the request too. The block's ring reset ends at the second
``ring_clk`` edge after ``ring_rst_n`` rises (Resets), and the request rises at the
fourth ``clk`` edge after that ``ring_clk`` edge if that is later than the second
edge after the start. This applies to a start taken during the ring reset or just
after it, and to a request that the ring reset cleared. The ring reset has already
dropped the previous acknowledge, so that wait adds nothing here. With the request
at ``clk`` edge :math:`k` after the start, the readies are high again in cycle
:math:`n = 3 + k + r + \lceil \Delta / T_{clk} \rceil`, with :math:`\Delta` taken
from that edge. At the clocks above a request held by the ring reset rises less
than one ``ring_clk`` period after its end, so the copy is made at the third
``ring_clk`` edge after the end and the readies rise in the cycle that begins at
the fourth ``clk`` edge after the copy, or the fifth with ``seq_restore`` at 1.

Register ring
-------------

The ring node passes every byte from ``ring_in`` to ``ring_out`` through one
register stage. The node holds up to two bytes, and ``ring_in_ready`` is low while
it holds two. Bytes form frames of three: node, command and data. The node counts
bytes modulo three from the end of a ring reset.

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Meaning
   * - 0
     - 7 to 0
     - node address. This node answers to 0x50 and passes other frames unchanged.
   * - 1
     - 7
     - 1 for a write, 0 for a read
   * - 1
     - 6 to 0
     - register address
   * - 2
     - 7 to 0
     - write data; for a read addressed to this node the node replaces it with the
       register's value

A write to this node is performed and its frame forwarded unchanged. A read to this
node is forwarded with byte 2 replaced. A read returns the register as it stands in
the ring cycle in which its data byte is taken. A write to a read-only or unmapped
address is ignored, and a read of an unmapped address returns 0. Register bits that
the tables below do not name are not stored and read as 0.

Registers
~~~~~~~~~

Configuration registers are read-write and return to their defaults at a ring
reset. The core works on a snapshot of them, taken on request.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Default
     - Meaning
   * - 0x00
     - ``DEC_CFG``
     - 3 to 0 ``MAX_ITER``
     - 0x0A
     - largest number of iterations, 1 to 15 (0 acts as 1)
   * - 0x01
     - ``TRS_LEN_LO``
     - 7 to 0
     - 0xFF
     - elements per symbol minus one, bits 7 to 0
   * - 0x02
     - ``TRS_LEN_HI``
     - 0
     - 0x00
     - elements per symbol minus one, bit 8
   * - 0x03
     - ``FREQ_GAIN``
     - 3 to 0 ``FREQ_KP``, 7 to 4 ``FREQ_KI``
     - 0x52
     - frequency loop shifts
   * - 0x04
     - ``TIME_GAIN``
     - 3 to 0 ``TIME_K``
     - 0x03
     - timing loop shift
   * - 0x08 to 0x0B
     - ``CINIT0``
     - 30 to 0, low byte first
     - 0
     - Gold sequence initialiser of symbol 0, 4, 8 and so on (bit 7 of 0x0B ignored)
   * - 0x0C to 0x0F
     - ``CINIT1``
     - as ``CINIT0``
     - 0
     - symbols 1, 5, 9
   * - 0x10 to 0x13
     - ``CINIT2``
     - as ``CINIT0``
     - 0
     - symbols 2, 6, 10
   * - 0x14 to 0x17
     - ``CINIT3``
     - as ``CINIT0``
     - 0
     - symbols 3, 7, 11
   * - 0x18, 0x19
     - ``CTX_FREQ``
     - 15 to 0, low byte first
     - 0
     - stored frequency context
   * - 0x1A, 0x1B
     - ``CTX_TIME``
     - 15 to 0, low byte first
     - 0
     - stored timing context

Status registers are read-only copies of the core's status. A read of 0x40 copies
every status register into a shadow in the ring cycle in which its data byte is
taken, and reads of 0x41 to 0x47 return the shadow, so a multi-byte value read
from 0x40 upwards is consistent. A ring reset clears the shadow to 0.

Every status field is 0 after a core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Meaning
   * - 0x40, 0x41
     - ``STAT_FREQ``
     - frequency loop output freq_out, low byte first
   * - 0x42, 0x43
     - ``STAT_TIME``
     - timing loop output time_out, low byte first
   * - 0x44
     - ``STAT_DEC``
     - 3 to 0 iterations of the last codeword, 4 its pass, 5 ``LEN_ERR`` (sticky,
       a codeword's length error or one dropped by a restoring start),
       6 ``FAIL_SEEN`` (sticky),
       7 ``LIFT_ERR`` (sticky). The iteration count and the pass bit change in
       the cycle in which the codeword's last word is taken, as ``FAIL_SEEN``
       does.
   * - 0x45
     - ``DEC_COUNT``
     - codewords sent out, modulo 256, counted in the cycle in which a
       codeword's last word is taken, as ``FAIL_SEEN`` is set
   * - 0x46
     - ``BURST_COUNT``
     - bursts ended cleanly, modulo 256
   * - 0x47
     - ``ABANDON_COUNT``
     - bursts abandoned, modulo 256

``FAIL_SEEN``
~~~~~~~~~~~~~

``FAIL_SEEN`` is set in the cycle in which the last word of a codeword with
``dec_pass`` low is taken, which is a codeword that was not accepted within
``DEC_CFG.MAX_ITER`` iterations. It stays set over later codewords, accepted ones
too. Its reset value is 0, and only a core reset clears it.

The flag reaches the ring in the status word (Crossings). A read of 0x40 and then
0x44 returns it set once the first word captured after the codeword left has reached
the ring's copy, at most 16 ring-clock cycles after the codeword left. A word that is
on its way to the ring when the codeword leaves was captured before and arrives
without the flag. The flag comes with the next capture, which the core makes as soon
as that word has been taken, still within the 16 cycles.

Where a failing codeword meets a core reset, cycles are counted on ``clk`` from the
cycle in which ``rst_n`` falls, cycle 0. The block sees the reset from cycle 3
(Resets), and it captures no status word while it sees the reset.

.. list-table::
   :header-rows: 1

   * - Event
     - ``FAIL_SEEN`` in the core
     - ``FAIL_SEEN`` as the ring reads it
   * - Last word taken in cycle 0, 1, 2 or 3
     - set at most from cycle 1 to cycle 3, and cleared at the end of cycle 3
     - Never set by this codeword. A word captured in cycle 1 or 2 raises its
       request at the fourth ``clk`` edge after the ``ring_clk`` edge at which the
       ring dropped the previous acknowledge, 2.8 to 3.8 ns after that edge (2.4
       to 3.2 ns at 800 ps). The
       reset withdraws the request at the end of cycle 3, before the next
       ``ring_clk`` edge can sample it.
   * - Last word taken 8 to 16 cycles before cycle 0 (10 to 16 cycles at 800 ps)
     - set, and cleared at the end of cycle 3
     - Set in the ring's copy when a status word captured after the last word
       reaches the ring before the reset, as it does for a capture in the next
       cycle. A word captured in the cycle in which the last word is taken does not
       hold the flag, and with no capture after it before the reset the flag never
       reaches the ring. The first read of 0x40 and then 0x44 after the reset returns
       the copy as it stood, and the copy takes the reset values with the first
       snapshot after the reset, as for a core reset alone.
   * - Core reset alone
     - cleared at the end of cycle 3, and 0 until a codeword fails after the reset
     - In its first cycle after the reset ends the ring still holds the last word
       captured before the reset, so a read of 0x40 and then 0x44 returns the flag
       as that word had it. The copy takes the reset values, the flag at 0 among
       them, in the ``ring_clk`` cycle in which the ring copies the first snapshot
       after the reset, before ``llr_ready``, ``trs_ready`` and ``seq_ready`` rise.
   * - Ring reset alone
     - kept, so a flag that was set stays set
     - The copy is 0 from the ring reset on. The core captures the status again at
       the fourth ``clk`` edge after the block's ring reset ends, and the ring loads
       that word at the third ``ring_clk`` edge after the end. A read of 0x40 whose
       node byte is taken in the ring's first cycle after the reset therefore
       returns the flag as 0, and the read after it returns the flag set.

No codeword leaves from cycle 4 until one sent after the reset has been decoded,
because the reset drops the codeword in hand. None can therefore leave in the cycle
in which the reset ends. A TRS burst in flight, the lifting size and the
configuration change none of the outcomes above: a core reset drops the burst
with the codeword, and a ring reset leaves the core's burst, its snapshot of the
configuration and the flag as they are.

Crossings
~~~~~~~~~

The configuration crosses from ring to core as a snapshot: the core raises a
request, the ring copies every configuration register into a held word and
answers through a synchronizer, and the core takes the held word. The core raises
a request in the first cycle after its own reset, which reaches the ring once the
reset's echo has dropped (below), and at each taken start.
A snapshot that lands while no request is outstanding is ignored. The snapshot
holds the registers as they were in the ring cycle in which the copy was made, and a
write taken in that same cycle is not in it. Each burst uses the snapshot in force at
its first beat and each codeword the one in force at its first LLR beat, together
with the lifting size in force then. Both hold them to their end, so a start or a
snapshot that lands during a codeword or a burst changes neither.

Request and acknowledge are levels (a four-phase handshake), so neither side
needs to see the other's reset to stay in step. A core reset can still be shorter
than one ring cycle. It is therefore held in a register towards the ring until the
ring echoes it back through its synchronizer, the ring drops any acknowledge while
it sees it, and the core issues its first request only once the echo has dropped
again.

Status crosses from core to ring as a held word with a synchronized handshake.
The core captures a new word as soon as the previous one has been taken, so the
ring's copy is at most 16 ring-clock cycles old.

Resets
------

``rst_n`` and ``ring_rst_n`` may be asserted at any time, each alone or both, for at
least eight cycles of their own clock with that clock running. The block sees a
reset three core cycles (core) or two ring cycles (ring) after the pin, through its
synchronizers, and releases it the same number of cycles after the pin rises.

.. list-table::
   :header-rows: 1

   * - Event
     - Core domain
     - Ring domain
   * - Core reset alone
     - The codeword and burst in hand are dropped, with no further words or
       corrections. Loops, counters, sticky flags and the lifting size return to
       their reset values, and the configuration copy to the defaults.
       ``dec_valid`` and ``corr_valid`` are low from the second cycle in which
       the block sees the reset until it ends. A word that waits on
       ``dec_ready``, or one first offered in the first cycle in which the block
       sees the reset, is still offered in that cycle and can be taken there. A
       snapshot is requested when the reset ends, and ``llr_ready``,
       ``trs_ready`` and ``seq_ready`` stay low until that snapshot has landed.
     - Registers keep their values. The status copy keeps the last word until the
       core's first capture after its reset, which carries the reset values.
   * - Ring reset alone
     - The core keeps its configuration copy and finishes the work in hand. A
       snapshot request outstanding at the ring reset is issued again after it
       ends, so that snapshot holds the defaults and any writes that follow the
       ring reset closely.
     - Configuration registers return to their defaults and the status copy to
       zero until the next capture. ``ring_in_ready`` and ``ring_out_valid`` are low
       in every ring cycle in which the block sees the reset, a byte held in the
       node is dropped, and the frame count restarts.

The pass-through stages have no reset and run through either reset.

Order where requests meet
-------------------------

- A start taken in the same cycle as a codeword's first beat does not apply to that
  codeword, and does not drop it with ``seq_restore`` at 1.
- A start with ``seq_restore`` at 1 taken in the same cycle as a codeword's last
  beat does not drop that codeword.
- A start taken in the same cycle as a burst's first beat does not abandon that
  burst. The rest of the burst waits until ``trs_ready`` rises again after the start
  (Sequencer), so with ``seq_restore`` at 1 until after the restore. If that beat
  ends the burst's first symbol, the symbol's loop update comes before the restore,
  which waits for it.
- A start with ``seq_restore`` at 1 taken in the same cycle as the ending beat of a
  burst that began earlier: the beat is dropped and the burst is abandoned, with no
  correction. With ``seq_restore`` at 0 the burst ends with that beat as usual.
- A snapshot that lands in the same cycle as a burst's or codeword's first beat is
  not used by it. It is used from the next cycle.
- A ring write and a snapshot copy in the same ring cycle: the snapshot has the old
  value.
- A snapshot copy at the ``ring_clk`` edge at which the block's ring reset begins:
  the snapshot either lands with the registers as they were before the reset, or
  is ignored and requested again after the reset. Which one is free. The
  acknowledge and the ring reset reach the core through separate synchronizers,
  so either can be seen first. Both outcomes give a valid configuration, and
  neither hangs.
- A ring read of status while a new status word lands: the read returns either the
  old or the new byte, and a read of 0x40 copies one whole word into the shadow.
- A burst and a codeword share no resource and run in any order or overlap.
- The decoder and the resync path never contend for a memory. Inside the decoder
  the message macros take one read and one write a layer, and the layer schedule
  never puts the two in one cycle (an RTL assertion holds this in every run).
- The APP and message macros are clocked only in the cycles of their accesses. This
  changes the block's power and nothing at the ports: every port, cycle count,
  register and status bit is that of release 1.0.1.
