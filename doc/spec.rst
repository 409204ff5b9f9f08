Eudialyte-PDEC specification
============================

Eudialyte-PDEC is the paging fast-resync and short-LDPC decoder of the handset
modem. After a paging early indication the modem pulses the sequencer start. The
block restores its frequency and timing loops from stored context, tracks them on
the TRS bursts that follow and sends corrections to the RF front end. It decodes
short paging codewords of base graph 2 (BG2) with lifting sizes up to 32. The main
demapper's 256-bit LLR bus passes through the block from north to south.

The block is one flat macro on ASAP7, top module ``pdec``, with eight SRAM macros.
The core clock ``clk`` runs at 1.0625 GHz (941 ps). The register ring runs on its own
clock ``ring_clk`` at 100 MHz, asynchronous to ``clk``.

Ports, registers, the ring frame and the reset rules are given in the interface
specification (doc/interface.rst). This document gives the function, the number
formats and the internal organisation. Every arithmetic rule below is bit-exact,
and the reference model (``model/pdec_model``) implements it.

Sizing
------

The decoder has 32 check-node lanes, one for each check node of a layer at Z = 32.
The largest lifting size is therefore 32, an APP word holds 8 bits a lane and a
compressed message word 24 bits a lane. The lane count is the parameter ``LANES``
of ``pdec``, which the build passes to synthesis.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - Largest lifting size Z
     - 32
     - equal to ``LANES``
   * - APP word
     - 256 bits
     - 8 bits x 32 lanes, four 64-bit macros
   * - Message word
     - 768 bits
     - 24 bits x 32 lanes, three 256-bit macros
   * - Codeword on the LLR port
     - 50Z LLRs, 100 beats at Z = 32
     - columns 2 to 51, 16 LLRs a beat
   * - Decoded block
     - 10Z bits, ten 32-bit words at Z = 32
     - the ten systematic columns
   * - One iteration
     - 632 cycles (633 at some lifting sizes)
     - 428 from the first read to the last write of the layers (197 edges with
       both schedule holds), then the check pass and the block reads
   * - Ten iterations
     - 6,320 cycles
     - from the first read of iteration 0 to the decision of iteration 9
   * - Codeword latency at Z = 32
     - 6,437 cycles with ten iterations, against 6,500
     - loading, ten iterations and ten output words, from the cycle of the first
       LLR beat to the cycle in which the last word is taken, with ``dec_ready``
       held high

Other lane counts
~~~~~~~~~~~~~~~~~

The RTL as it stands supports ``LANES`` = 32 only. The lanes, the shift networks,
the loader, the schedule and the check unit take the parameter, but the units in
the table below are written for 32 lanes and lifting sizes up to 32. The memory
wrappers have fixed 256-bit and 768-bit words, so any other value meets them with
a width mismatch, and the lifting limit stays 32. Below 32 the sequencer still
takes lifting sizes the lanes cannot hold and starts at 32, and above 32 the added
lanes are never enabled. A derivative must also keep ``LANES`` a multiple of 8,
because the control signals are shared by groups of eight lanes.

.. list-table::
   :header-rows: 1

   * - Part
     - Built for 32 lanes
     - A derivative at another value
   * - ``pdec_app``
     - four 64-bit macros on a 256-bit word
     - one macro for every eight lanes, macro j on lanes 8j to 8j+7
   * - ``pdec_msg``
     - three 256-bit macros on a 768-bit word
     - ceil(24 x ``LANES`` / 256) macros with the word sliced across them
   * - ``pdec_seq``
     - lifting sizes 2 to 32 taken, 32 after reset
     - the BG2 lifting sizes up to ``LANES``, ``LANES`` after reset. ``seq_lift``
       has 6 bits, which allows ``LANES`` up to 63.
   * - ``pdec_ldr``
     - 32 after reset, chunk pointer, offset and load rotation of 5 bits, beat
       count of 7 bits
     - ``LANES`` after reset, pointer and rotation wide enough for ``LANES`` - 1,
       beat count for ceil(50 x ``LANES`` / 16)
   * - ``pdec_sched`` and the BG2 table
     - shift values of 5 bits, reduced modulo the largest lifting size of their set
       up to 32
     - the table generated for ``LANES``, with the shift values and their
       reduction wide enough for it
   * - ``pdec_shift``
     - five shift stages and a 5-bit shift
     - ceil(log2 ``LANES``) stages
   * - ``pdec_check``
     - hard decisions packed into words through a 64-bit window with a 5-bit fill
     - a window of 32 + ``LANES`` bits
   * - ``pdec_out``
     - a store of ten words, the block at Z = 32
     - ceil(10 x ``LANES`` / 32) words
   * - Reference model
     - 32 lanes, every lifting size to 16 and the even ones to 32
     - ``LANES`` and the BG2 lifting sizes up to it
   * - Floorplan
     - stops unless it finds one reference, four APP and three message macros,
       and places the message macros in one column
     - the new macro counts, and the message macros in two columns once their
       column exceeds the core height
   * - Outline
     - core held at 203.688 x 156.600 um, die-area goal of 33,473 um2
     - a new core size and goal

At 40 lanes, for example, the lifting sizes 36 and 40 are added, an APP word has
320 bits in five macros and a message word 960 bits in four, so the block holds
ten macros. The four message macros stand 187 um tall, more than the 156.6 um of
the present core, and the decoded block takes thirteen words.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
     - Clock
   * - ``pdec``
     - top, wiring only
     -
   * - ``pdec_seq``
     - sequencer start, context restore, configuration request, status capture
     - clk
   * - ``pdec_trs_desc``
     - Gold sequence and descrambling, four sequence bits a cycle
     - clk
   * - ``pdec_trs_corr``
     - reference and neighbour correlation, complex accumulators
     - clk
   * - ``pdec_trs_ref``
     - reference store control, 256x64 single-port wrapper
     - clk
   * - ``pdec_trs_angle``
     - CORDIC vectoring to a 16-bit phase
     - clk
   * - ``pdec_trs_loop``
     - frequency and timing loops, context, correction output
     - clk
   * - ``pdec_ldr``
     - loader, column words, zero columns 0 and 1
     - clk
   * - ``pdec_sched``
     - layer schedule, BG2 table, shift values, holds, iteration count
     - clk
   * - ``pdec_shift``
     - cyclic shift of ``LANES`` x 8 bits, forward and reverse instances
     - clk
   * - ``pdec_lane``
     - offset min-sum lane with its Q FIFO, ``LANES`` instances
     - clk
   * - ``pdec_msg``
     - compressed message pack and unpack, 64x256 wrappers
     - clk
   * - ``pdec_app``
     - 64x64 1R1W wrappers
     - clk
   * - ``pdec_check``
     - syndrome flag, hard decisions, CRC-16
     - clk
   * - ``pdec_out``
     - decoded word packing, valid/ready
     - clk
   * - ``pdec_pt``
     - pass-through, two flop stages
     - clk
   * - ``pdec_ring``
     - ring node and register file
     - ring_clk
   * - ``pdec_cdc``
     - configuration snapshot and status crossing
     - both

Clock gates, synchronizers and SRAMs sit behind the wrappers ``pdec_icg``,
``pdec_sync`` and one wrapper module for each macro type.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Group
     - Macro
     - Count
     - Contents
   * - APP
     - ``fakeregfile_64x64`` (1R1W)
     - 4
     - word c holds column c of the codeword, macro j holds lanes 8j to 8j+7
   * - Check messages
     - ``fakeram7_64x256`` (single port)
     - 3
     - word l holds layer l, 24 bits a lane, macro j holds bits 256j to 256j+255
       of the 768-bit word
   * - TRS reference
     - ``fakeram_256x64`` (single port)
     - 1
     - two regions of 128 words, four subcarriers a word

A single-port macro performs one read or one write in a cycle. The 1R1W macro
returns the old word when one address is read and written in the same cycle, and
the design never relies on that case. The kit's views of these macros are
typical-only, so timing through them carries a 10% derate.

Every clock pin of the APP and message macros has a clock gate of its own, which
passes an edge only in the cycle of an access: the APP read clock on the read
enable, the APP write clock on the write enable and the message clock on the chip
enable. The macro views charge a clock pin on every edge whatever the enables, so
the gates change power alone. A stopped macro keeps its contents and its read
register, exactly as with its enable low, and the words read, the cycle counts and
the ports are those of a macro clocked in every cycle. The reference macro shares
the gate of its resync unit.

Decoder
-------

Code
~~~~

The code is BG2 of TS 38.212 (section 5.3.2), 42 rows and 52 columns, with the
lifting sizes of that section up to 32: 2 to 16, 18, 20, 22, 24, 26, 28, 30 and 32.
The set index of Z is the one whose lifting sizes contain Z. The shift value of
the edge at row r and column c is V(r, c) mod Z, where V is Table 5.3.2-3 for that
set index. Lane k of layer r is check node rZ + k, and on the edge to column c it
reads variable cZ + ((k + s) mod Z), with s the shift value.

The information block has 10Z bits, the systematic columns 0 to 9 in order (bit
cZ + k is column c, lane k). Its last 16 bits are the CRC-16 of the first 10Z - 16
bits (gCRC16 = D^16 + D^12 + D^5 + 1, zero initial value, no inversion), so the CRC
of all 10Z bits is zero for a valid block. The codeword is the 52Z-bit BG2 codeword
of that block. The first 2Z bits (columns 0 and 1) are never sent.

Number formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - LLR at the port
     - 6-bit two's complement, -32 to 31, positive means bit 0
   * - APP value
     - 8-bit two's complement, saturated to -128 to 127
   * - Q value
     - 8-bit two's complement, saturated to -128 to 127
   * - Check message R
     - sign and 5-bit magnitude, -31 to 31
   * - Hard decision
     - 1 where the value is negative, else 0

Loading
~~~~~~~

The LLR stream of a codeword holds 50Z LLRs, LLR j belonging to column 2 + j div Z,
lane j mod Z. A beat carries 16 LLRs, LLR 16b + i of beat b in bits 6i+5 to 6i of
``llr_data``. The codeword takes ceil(50Z/16) beats. The unused LLRs of the last beat
are ignored. The lifting size of a codeword is the one in force at its first beat.

Each column word is written to APP address c with the LLRs sign-extended to 8 bits,
and lanes at or beyond Z are zero. Columns 0 and 1 are written as zero words.
Because the APP macros take one write a cycle, ``llr_ready`` drops while completed
column words wait for the write port. Below Z = 16 a beat can complete several
columns, and the loader takes at most Z LLRs a cycle, so ``llr_ready`` is low for
ceil(16/Z) - 1 cycles after each beat, unless a restoring start's drop ends the gap
(interface specification, Ready rules). At Z = 16 and above it does not drop within
a codeword. ``llr_last`` is expected on the last beat of the codeword. A
mismatch sets the length error flag, and the codeword is decoded with the beats
counted from Z (the loader ignores ``llr_last`` for framing). A start with
``seq_restore`` at 1 drops a codeword whose beats it interrupts, together with a
beat of it that waits on ``llr_ready``, and sets the same flag, so a codeword whose beats stopped never holds the framing of the next
paging occasion (interface specification, Sequencer).

One codeword is in the block at a time. ``llr_ready`` is low from the last beat of a
codeword until its last decoded word has been taken.

Layered schedule
~~~~~~~~~~~~~~~~

An iteration processes layers 0 to 41 in order. A layer reads the APP words of its
edges, one edge a cycle across all lanes, in its read order. The read order puts the
columns that the layer shares with the next layer first, then the columns shared
with neither neighbour, then the columns shared with the previous layer, ties taken
in ascending column order. The previous layer of layer 0 is layer 41 and the next
layer of layer 41 is layer 0. A column shared with both neighbours counts as
shared with the previous layer. Formally, the columns are sorted by the key
(shared with previous, not shared with next, column).

Edge e of a layer (e counted from 0 in read order) has position e, which is the
index stored in the compressed message.

Let rl(L) be the cycle of the last read of layer L and d(L) its degree. Edge e of
layer L is written back in cycle rl(L) + 10 + e. Reads are issued in order, at most
one a cycle, under two holds:

1. a read of column c waits until the cycle after the write-back of c by an
   earlier layer of the same iteration, if that write is still to come;
2. the last read of layer L+1 comes no earlier than rl(L) + d(L).

With these rules the layers of an iteration take 428 cycles from the first read to
the last write. The RTL asserts this count for every completed iteration. The check
pass and the block reads of the early exit follow (Early exit and CRC). Iterations
do not overlap. The first read of iteration i+1 comes after the early-exit decision
of iteration i, 205 or 206 cycles after the last write of iteration i, which the
RTL asserts as a bound of 206.

The pipeline from a layer's last read to its first write-back is:

.. list-table::
   :header-rows: 1

   * - Cycle after the last read
     - Step
   * - 1
     - APP read data registered
   * - 2
     - forward rotation
   * - 3
     - rotated word registered
   * - 4
     - Q, last minimum update, layer result (min1, min2, index and signs) kept,
       message write requested
   * - 5
     - R(new) of the first edge
   * - 6
     - APP' of the first edge, saturated to 8 bits
   * - 7
     - reverse rotation
   * - 8
     - rotated word registered
   * - 9
     - write register
   * - 10
     - APP write

Edge e follows e cycles behind the first edge at every step.

Lane arithmetic
~~~~~~~~~~~~~~~

For edge e of a layer, lane k (k < Z) receives the APP value a of variable
cZ + ((k + s) mod Z) through the forward shift, and forms::

    Q = sat8(a - R_old(e))
    m = min(|Q|, 31)

The lane keeps min1, min2 (both start at 31), the index idx of min1 (starts at 0)
and the sign of each Q (1 where Q < 0). For each edge in read order:
if m < min1, then min2 = min1, min1 = m and idx = e; else if m < min2, then
min2 = m. After the last edge the lane forms, for each edge e::

    S      = XOR of the signs of all edges of the layer
    mag    = max((min2 if e == idx else min1) - 1, 0)       (offset 1 LSB)
    R_new  = -mag if (S XOR sign(e)) else mag
    APP'   = sat8(Q(e) + R_new)

APP' goes back through the reverse shift, so lane k of the written word holds the
value of lane (k - s) mod Z. Lanes at or beyond Z are clock-gated, and every value
they put out is zero.

Compressed message
~~~~~~~~~~~~~~~~~~

The message word of a lane is 24 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 4 to 0
     - min1
   * - 9 to 5
     - min2
   * - 13 to 10
     - idx
   * - 23 to 14
     - sign of Q at edge positions 0 to 9 (bit 14 is position 0), zero beyond the degree

R_old(e) is rebuilt from the stored word with the rule for R_new above, S being
the XOR of the ten stored signs. In iteration 0, R_old is zero for every edge
and the message memory is not read. The message of layer L is written once in
each iteration, in lane order across the three macros (lane k in bits 24k to
24k+23 of the 768-bit word).

Early exit and CRC
~~~~~~~~~~~~~~~~~~

After every iteration the codeword is judged on the hard decisions that the
iteration ends with. It is accepted when both of these hold:

- the syndrome is zero: for every layer r and every lane k below Z, the XOR over the
  layer's edges of the hard decision of variable cZ + ((k + s) mod Z) is 0, over
  all 52Z variables, columns 0 and 1 included;
- the CRC-16 of the 10Z-bit block (the hard decisions of columns 0 to 9) is zero.

An accepted codeword, or one that has run the configured largest number of
iterations (``DEC_CFG.MAX_ITER``, 10 after reset), goes out with its hard
decisions, and ``dec_pass`` tells which. A codeword whose decisions form a valid
codeword after its last allowed iteration is therefore accepted, and a noise-free
codeword is accepted after iteration 0.

The syndrome comes from a check pass. The first read of the pass comes four cycles
after the iteration's last read, and the pass reads the 197 edges once more in
schedule order, one a cycle, through the forward rotation. A check read of a column
whose write-back is still to come waits for it (hold 1 of the schedule), which
happens only for a column of layer 0 that layer 41 writes, so every check read sees
the iteration's final value. Check reads write nothing back, read no message and
leave the lanes' minimum search alone. Lane k XORs the sign bits of its rotated
values over each layer's edges and flags the layer when the result is 1 at its last
edge. Lanes at or beyond Z flag nothing. The pass takes 198 cycles from its first
to its last read. The ten reads of columns 0 to 9 that form the block and its CRC
follow at once, and the decision is taken when the last word is formed.

Decoded words
~~~~~~~~~~~~~

The block goes out in ceil(10Z/32) words of 32 bits. Word w holds block bits 32w to
32w + 31, bit 32w in ``dec_data[0]``, and bits beyond 10Z are zero. ``dec_last``
marks the last word, and ``dec_pass`` is the same on every word of a codeword. At
Z = 32 ten words go out.

Resync
------

TRS input
~~~~~~~~~

TRS elements arrive two a cycle, 12-bit I and Q each, as consecutive TRS subcarriers
of one OFDM symbol. Element 0 of a beat is the lower subcarrier. A burst is a run
of symbols of N elements each, N = ``TRS_LEN`` + 1 (1 to 512), started by the beat
with ``trs_first`` and ended by the beat with ``trs_last``. A symbol takes ceil(N/2)
beats, and when N is odd its last beat carries one element (element 1 ignored).
Symbol s of the burst (s from 0) uses the scrambling initialiser ``CINIT[s mod 4]``.

Each burst uses the configuration in force at its first beat.

Descrambling
~~~~~~~~~~~~

The sequence c(n) is the Gold sequence of TS 38.211 section 5.2.1 with Nc = 1600,
x1 started at 1 and x2 at the initialiser. Element m of a symbol carries the QPSK
value s(m) = ((1 - 2c(2m)) + j(1 - 2c(2m+1))) / sqrt(2). The descrambler multiplies
the element by conj(s(m)) and by the fixed factor (1 + j)/sqrt(2), which is a
rotation by a multiple of 90 degrees:

.. list-table::
   :header-rows: 1

   * - c(2m), c(2m+1)
     - Factor
     - Descrambled (I, Q) from (i, q)
   * - 0, 0
     - 1
     - (i, q)
   * - 0, 1
     - j
     - (-q, i)
   * - 1, 1
     - -1
     - (-i, -q)
   * - 1, 0
     - -j
     - (q, -i)

A negated -2048 becomes 2047. The common 45-degree rotation cancels in every
correlation. The descrambled value y is then rounded to 8 bits per component::

    y8 = sat8((y + 8) >> 4)        (arithmetic shift, saturated to -128 to 127)

Reference memory
~~~~~~~~~~~~~~~~

The 256x64 macro has two regions of 128 words. Word w of a region holds subcarriers
4w to 4w+3, subcarrier 4w+i in bits 16i+15 to 16i (I in the low byte, Q in the high
byte, both as y8). One region holds the reference and the other receives the current
symbol. The regions swap at each symbol end, so the reference of symbol s >= 1 is
symbol s-1 of the same burst. After a burst the region holding its last symbol
keeps it as the stored estimate.

The first symbol of a burst is stored but never correlated against the stored
estimate. Its reference was received before sleep, retune and the last
corrections, so its common phase says nothing about frequency, and a timing
difference against it would measure only the change since then. Every symbol that
is read as a reference was therefore written in full by the same burst, with the
same length, so data left by power-up or by an earlier burst never enters an
estimate.

The port alternates one read and one write for every two beats, which sustains the
input rate. The memory is written in whole words. The last word of a symbol is
completed with zeros, and the partial word of an abandoned burst is not written.
A symbol whose element count is 4k+1 or 4k+2 needs one port cycle more than it
brings, so ``trs_ready`` is low for one cycle after its last beat.

The CORDIC takes about 38 cycles a symbol and finished symbols wait for it in five
banks. ``trs_ready`` is also low while all five banks wait, which can only happen
when short symbols (fewer than about 74 elements) arrive back to back beyond a
burst of four symbols started with the loops idle.

Correlation
~~~~~~~~~~~

For element m of a symbol, with current value y(m) (y8) and, from symbol 1 on,
reference value r(m) (y8 of subcarrier m from the reference region)::

    P(m)  = conj(r(m)) * y(m)                 Pi = ri*yi + rq*yq,  Pq = ri*yq - rq*yi
    T(m)  = conj(y(m)) * y(m+1)               for m = 0 to N-2
    F     = sum of P(m),  T = sum of T(m)     exact

F measures the common phase of the symbol against the symbol before it, which is
the residual frequency offset. T measures the phase slope across the subcarriers
of the symbol itself, which is the residual timing offset in force when the symbol
was received. ``|T|`` stays below 2^24 and ``|F|`` below 2^25, so neither needs more than
26 bits.

Phase
~~~~~

The CORDIC takes a vector (X, Y) of 32-bit signed values to a 16-bit phase in
units of 2 pi / 65536:

1. A zero vector gives phase 0.
2. If X < 0, then (X, Y) = (-X, -Y) and z = 2^19, else z = 0.
3. For i = 0 to 15, with A(i) = round(2^20 atan(2^-i) / (2 pi)): if Y >= 0,
   then (X, Y) = (X + (Y >> i), Y - (X >> i)) and z = z + A(i), else
   (X, Y) = (X - (Y >> i), Y + (X >> i)) and z = z - A(i). Shifts are arithmetic
   and both updates use the old X and Y.
4. The phase is bits 19 to 4 of z mod 2^20 (truncated), read as a signed 16-bit
   number.

Loops
~~~~~

At each symbol end of a burst the loops are updated in this order:

- every symbol: the timing loop;
- symbol 1 onwards: then the frequency loop with e_f = phase(F).

The frequency loop is second order. Its state is fi (24-bit signed) and the output
freq_out (16-bit signed)::

    fi       = sat24(fi + ((e_f << 8) >> FREQ_KI))
    freq_out = sat16((fi >> 8) + (e_f >> FREQ_KP))

The timing loop is first order, with state ti (24-bit signed) and time_sent (16-bit
signed), the timing correction last sent to the front end::

    e_t       = wrap16(phase(T) - (time_out - time_sent))
    ti        = sat24(ti + ((e_t << 8) >> TIME_K))
    time_out  = sat16(ti >> 8)

The front end applies a correction only from the next burst on, so every symbol of
a burst is received with time_sent in force. phase(T) measures the offset against
time_sent, and the part of time_out that has not been sent yet is taken off. The
loop then sees the offset that remains with its own output applied, so the error
left by a steady offset falls by the factor 1 - 2^-``TIME_K`` at every symbol,
whatever the number of symbols a burst, down to the resolution of the shift. At
``TIME_K`` = 0 the offset is removed by the first symbol, and above ``TIME_K`` = 8 an
error below 2^(``TIME_K`` - 8) LSB no longer moves ti.

Shifts are arithmetic, e values are sign-extended first, satN clamps to the N-bit
signed range and wrap16 keeps the low 16 bits as a signed number. A context restore
sets fi = CTX_FREQ << 8, freq_out = CTX_FREQ, ti = CTX_TIME << 8 and time_out =
time_sent = CTX_TIME, because the front end is expected to restore the same
context. A core reset sets all five to zero.

After the last symbol of a burst that ends cleanly, ``corr_freq`` and ``corr_time``
take freq_out and time_out, time_sent takes time_out, and ``corr_valid`` is high for
one cycle, at most 400 cycles after the burst's last beat. An abandoned burst gives
no correction and leaves time_sent unchanged, and the loop updates of its completed
symbols stand.

Burst framing
~~~~~~~~~~~~~

- A beat with ``trs_first`` starts a burst. If a burst has begun and its ending
  beat has not yet come, that burst is abandoned first.
- A beat with ``trs_last`` that is the last beat of a symbol ends the burst cleanly.
  On any other beat it abandons the burst.
- A beat without ``trs_first`` outside a burst is taken and ignored.
- A beat with both flags is a burst of one symbol of at most two elements when it
  is a symbol's last beat, and is abandoned otherwise.
- A start with ``seq_restore`` at 1 abandons a burst that began before it and has
  not ended (interface specification, Sequencer).

Pass-through
------------

``pt_in_data`` and ``pt_in_valid`` reach ``pt_out_data`` and ``pt_out_valid`` exactly
two cycles later with the bit order kept. The first stage of 257 flops sits along
the north edge and the second along the south edge. They have no reset, no enable
and no clock gate, so a core reset does not interrupt the main decoder's bus.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode func
     - Mode shift
   * - ``clk``
     - 941 ps
     - 10 ns
   * - ``ring_clk``
     - 10 ns, asynchronous to clk
     - 10 ns

Uncertainty is 28 ps for setup and 8 ps for hold, with 5% OCV derates. In mode
func ``scan_en`` is 0 by case analysis. In mode shift both clocks run at 10 ns and
``scan_en`` is free, so shift and capture paths are both timed.

ASAP7's scan flops have no asynchronous reset, so every register resets
synchronously. ``rst_n`` and ``ring_rst_n`` are asynchronous at the pins and enter
their domains through three and two synchronizer flops. Each clock gate's enable is
forced on while its domain's synchronized reset is asserted, so that reset reaches
the registers behind closed gates.

Every flop is a scan flop, with eight chains on ``clk`` and one on ``ring_clk``,
stitched by location after placement. Clock gates are ``ICGx1_ASAP7_75t_R`` cells
behind ``pdec_icg``, with the test enable on ``scan_en``. Gates cover each lane, the
two shift networks and the message path as a group, the loader, the check unit and
the resync units, each enabled by its own activity. Eleven more gates clock the APP
and message macros at their accesses (Memories), and three clock the APP write
word and the APP and message read words only in the cycles that load them. The
registers behind these fourteen have no reset, so their enables carry no reset
term.

Speed grade 1.25 GHz
--------------------

The block is built in two speed grades from the same RTL, chosen at build time
(``make GRADE=base`` or ``make GRADE=fast``). The 1.25 GHz grade runs ``clk`` at
800 ps in mode func, for a modem that wants the paging decode sooner after
wake-up; everything else that the top sees stays.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0625 GHz grade (release 1.4)
     - 1.25 GHz grade
   * - ``clk`` in func, at SS with 5% OCV
     - 941 ps
     - 800 ps
   * - Uncertainty setup / hold
     - 28 / 8 ps
     - 28 / 8 ps
   * - ``ring_clk``; both clocks in shift
     - 10 ns; 10 ns
     - 10 ns; 10 ns
   * - Codeword, Z = 32, ten iterations
     - 6,437 cycles, 6.06 us
     - 6,437 cycles, 5.15 us
   * - Correction after a burst; pass-through
     - 48 cycles; 2 cycles
     - 48 cycles; 2 cycles
   * - Outline, pins, macros
     - 208.008 x 160.920 um, 786 pins, 8 macros
     - the same; the abstract byte for byte the 1.0625 GHz grade's
   * - Power at the workload
     - at most 48.5 mW
     - at most 57.0 mW (the same energy for each workload)
   * - SLVT share
     - at most 32% of cells
     - at most 32% of cells
   * - Spares
     - 713 in 44 groups
     - the same plan

Port shares
~~~~~~~~~~~

The port budgets (Ports in the interface specification) stay absolute and count
from the mean clock arrival at the registers, so the share left inside the block
shrinks with the period. Net of the 28 ps setup uncertainty, a port register up
to 19 ps from the mean arrival, and the 5% derate on its clock path of about
268 ps (13.4 ps), the inside of each port path has:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Inside the block at 941 ps
     - Inside the block at 800 ps
   * - ``pt_in_*``, ``pt_out_*``
     - 425 ps
     - 456 ps
     - 315 ps
   * - ``llr_*``
     - 375 ps
     - 506 ps
     - 365 ps
   * - ``trs_*``, ``seq_*``
     - 470 ps
     - 411 ps
     - 270 ps
   * - ``dec_*``, ``corr_*``
     - 510 ps
     - 371 ps
     - 230 ps

These figures hold for inputs. An output register 19 ps late has a clock path of
about 287 ps, whose late derate takes 14.3 ps, so outputs have about 1 ps less:
229 ps for ``dec_*`` and ``corr_*``, 269 ps for ``trs_ready`` and ``seq_ready``,
364 ps for ``llr_ready`` and 314 ps for ``pt_out_*``.

For an input the share holds the wires and logic to the first register, its setup
time included; for an output it holds the register's clock-to-output and the path
to the pin. The ring's budgets (4.0 ns of 10 ns) do not change.

Crossings and resets at 800 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The synchronizers and the qualified crossings keep their structure. A
three-stage core synchronizer gives a new level two stage pairs to settle, each
one core period less the first stage's clock-to-output, the second stage's setup
and any skew or delay between them, so the settling time is the figure that the
grade changes. ``make sync-settling`` measures it as the setup slack of every
stage pair at SS on the routed layout with sign-off's parasitics. On ``clk`` a
stage pair has 557 to 604 ps at 800 ps and 681 to 763 ps at 941 ps on the
layouts of release 2.2 (be-24 and be-23, measured in so-22; sign-off record,
so-22). The check holds every stage pair to at least half
the period (400 ps at 800 ps). The kit gives no metastability constant, so no
failure rate can be derived, and the floor is a bound of the plan rather than a
failure rate. The ring's two-stage synchronizers run at 10 ns in both grades, with
9.7 to 9.8 ns for each stage pair. A word held for a qualified crossing is bounded
to one core period (800 ps) from its register to the taking register, while its
qualifier needs at least two periods of the taking clock to pass that domain's
synchronizer.

A core reset of the minimum eight cycles lasts 6.4 ns, less than one ring clock
period, so the ring learns of it from the core's down level
(``u_cdc.core_down``), which is held from the core's synchronized reset until the
ring's echo (``down_echo``) comes back through the core's synchronizer, and never
from the reset pulse itself (Clocks, resets and modes). The grade's bench runs, the
reset phase sweep among them, run ``clk`` at 800 ps against the 10 ns ring clock.

Trial of the 1.0625 GHz layout at 800 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4's routed layout (sign-off run so-16), timed with its sign-off
parasitics under the grade's constraints (trial gt-1, ``make GRADE=fast
grade-trial``; runs/grade.rst), misses setup at SS in func by 42.2 ps at worst,
with 919 failing endpoints and -13.2 ns TNS. Func at FF and shift at SS and FF have
no failing endpoint, setup or hold. The misses fall into three causes:

- logic depth (313 endpoints, worst -42.2 ps): the lanes' minimum search
  (``final_min2``), the TRS correlator's accumulators (``u_trs_corr.t_i``), the
  loop filter and CORDIC (``u_trs_loop``, ``u_trs_angle``) and the scheduler's
  read address (``u_sched.next_read``), paths of 19 to 24 cells;
- clock skew (407 endpoints, worst -27.0 ps): the same units, where the capture
  register's clock, net of the derate, arrives 15 to 27 ps before the launch
  register's;
- port budget (199 endpoints, worst -34.0 ps): ``trs_first`` and ``trs_valid`` into
  the descrambler's backlog counter, ``dec_ready`` into the sequencer, output
  stage and loader, and the ``corr_*``, ``trs_ready`` and ``seq_ready`` outputs.

No path through a macro and no wire- or fanout-bound path fails.

Closing plan
~~~~~~~~~~~~

The grade is closed in the layout, in this order: synthesis at 800 ps, which
restructures the logic-depth paths for the new period (trial synthesis: 51,260
cells, 0.7% more area than at 941 ps, 6.2% SLVT); then repair with the Vt mix
and sizing after placement, the tree and global routing; then the clock tree's
skew where a capture clock is early. The port paths close by sizing and by the
placement of their first and last registers near the pins. The RTL changes only
for a path group that the layout cannot close, with the report that shows it,
and keeps every cycle figure above, every cycle rule of the interface
specification and the layer loop at ten cycles or fewer.

The first layout of the grade (be-20) closed every group this way, with the
flow's settings unchanged and no RTL change: sign-off's setup at SS in func is
+35.3 ps, hold +4.9 ps, with the tree's skew at 19.3 ps, so no clock skew step
was needed.

SLVT cells stay well under the 32% limit: they are used by repair where a path
needs them, and the workload's power bounds them before the limit does. At
1.25 GHz the switching part of 1.4's 47.3 mW (all but 1.1 mW of leakage at TT)
grows by 1.25 / 1.0625, to about 55.5 mW with the same cells, which leaves about
1.5 mW under the 57.0 mW limit for added cells and faster flavors. The static
drop, 0.47% of the rail at 1.4's power, is computed again on the grade's layout
at its power, and stays under 2%.
