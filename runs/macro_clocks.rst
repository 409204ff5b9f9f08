Macro clocks
============

In release 1.1 every clock pin of the APP register files and the message RAMs is
placed behind a clock gate of its own (``pdec_icg``), so a macro sees a rising edge
only in a cycle in which it is accessed. The reference RAM was already behind the
gate of the reference store, whose enable also covers cycles without an access. A
gate that stays open leaves the function unchanged, so the testbench passes with it.
``make macro-clocks`` counts the edges instead.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instances
     - Pin
     - Access (enable)
     - Gate in 1.1
   * - ``fakeregfile_64x64``
     - ``u_app.u_app0`` to ``u_app3``, ``u_mem``
     - ``rclk``
     - ``ren_in``
     - ``u_read_icg``
   * - ``fakeregfile_64x64``
     - ``u_app.u_app0`` to ``u_app3``, ``u_mem``
     - ``wclk``
     - ``wen_in``
     - ``u_write_icg``
   * - ``fakeram7_64x256``
     - ``u_msg.u_msg0`` to ``u_msg2``, ``u_mem``
     - ``clk``
     - ``ce_in``
     - ``u_icg``
   * - ``fakeram_256x64``
     - ``u_trs_ref.u_ref.u_mem``
     - ``clk``
     - ``ce_in``
     - ``u_trs_ref.u_icg``

Check
-----

``scripts/check_macro_clocks`` builds the testbench as the bench build does, with
``checks/macro_clocks.sv`` added. That file binds a monitor into the three macro
models for every clock pin and one into every ``pdec_icg``, so neither the
testbench nor the RTL is changed. The check runs the ``workload`` run
(``+test=workload +seed=1 +period_ns=0.941``) and writes its table to
``reports/macro_clocks.txt`` in the build folder. ``make macro-clocks-faults``
builds the three faulty copies of the RTL described below and fails unless the check
fails on each while the ``workload`` run still passes.

For every pin the monitor counts the rising edges, the accesses (edges with the
pin's enable high), the cycles of ``clk`` whose enable is high at the rising edge
of ``clk`` but bring no edge on the pin, and the cycles of the run. A gate counts
the cycles in which it is open (enable or ``scan_en`` high at the rising edge of
``clk``). The check fails when:

- an APP or message pin has an edge without an access, an access without an edge,
  or more than one edge in a cycle,
- the reference RAM has an access without an edge, or its edges differ from the
  open cycles of ``u_trs_ref.u_icg``,
- a count of edges, accesses or cycles is missing or zero, or a macro pin reports
  that the check does not list,
- the build fails, or the ``workload`` run ends without ``BENCH PASS``, with an
  error or after the time-out of 600 s.

The reference RAM's edges without an access are listed as a note.

Word gates
----------

Three more gates of release 1.1 clock registers, not macros: ``u_app.u_write_icg``
stages the APP write word for a write, ``u_app.u_read_icg`` takes the APP read word
in the cycle after a read, and ``u_msg.u_read_icg`` takes the message read word in
the cycle after a message read. Held open, each leaves the function as it was. The
check also compares the cycles in which each is open with the accesses that it
serves, counted on the macro pins, and fails on a difference of more than one
cycle (the cycle that the end of the run may cut off). The APP write word may also
be staged in a reset cycle, which writes nothing, so a monitor bound into
``pdec_app`` counts those cycles and they are added to the writes. In mc-6::

   note: u_app.u_write_icg: open in 12528 cycles for 12435 accesses of u_app.u_app0.u_mem wclk and 93 cycles in reset
   note: u_app.u_read_icg: open in 12627 cycles for 12627 accesses of u_app.u_app0.u_mem rclk
   note: u_msg.u_read_icg: open in 2226 cycles for 2226 reads of u_msg.u_msg0.u_mem clk
   check_macro_clocks: PASS: 11 gated macro clock pins have exactly one edge for every access, 3 word gates open only for their accesses

A first version compared the APP write gate with the writes alone and failed on
the 93 reset cycles, which is how they were found. With the message read word's
gate held open (``message_word_gate_open``, mc-7) the check failed::

   message_word_gate_open: FAIL: u_msg.u_read_icg: open in 29810 cycles for 2226 reads of u_msg.u_msg0.u_mem clk

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Result
   * - mc-1
     - 1.0.1 (``rtl/`` of commit 0fd325d, scratch copy)
     - FAIL, 11 pins with edges without an access
   * - mc-2
     - 1.1 (commit b0fdb3e)
     - PASS
   * - mc-3
     - 1.1, APP read gate enable tied to 1 (``app_read_gate_open``)
     - FAIL, 4 pins
   * - mc-4
     - 1.1, message gate enable tied to 1 (``message_gate_open``)
     - FAIL, 3 pins
   * - mc-5
     - 1.1, message gate enabled by writes only, by hand
     - FAIL, 3 pins and the ``workload`` run
   * - mc-6
     - 1.1 with the word gates in the check
     - PASS
   * - mc-7
     - 1.1, message read word gate enable tied to 1 (``message_word_gate_open``)
     - FAIL, the word gate

The ``workload`` run takes 29,809 cycles of ``clk`` and passes in mc-1 to mc-4.
It ends just after a rising edge, so an ungated pin counts one edge more than the
run has cycles. The counts below are per macro, equal for the four APP macros and
for the three message macros.

.. list-table::
   :header-rows: 1

   * - Pin
     - Accesses
     - Edges, 1.0.1 (mc-1)
     - Edges, 1.1 (mc-2)
     - Share of cycles, 1.1
   * - APP ``rclk``
     - 12,627
     - 29,810
     - 12,627
     - 42.4%
   * - APP ``wclk``
     - 12,435
     - 29,810
     - 12,435
     - 41.7%
   * - message ``clk``
     - 4,788
     - 29,810
     - 4,788
     - 16.1%
   * - reference ``clk``
     - 1,536
     - 2,150
     - 2,150
     - 7.2%

In mc-1 the check failed on all eleven gated pins, for example::

   FAIL: u_app.u_app0.u_mem rclk: 17183 edges without an access
   FAIL: u_app.u_app0.u_mem wclk: 17375 edges without an access
   FAIL: u_msg.u_msg0.u_mem clk: 25022 edges without an access
   check_macro_clocks: FAIL: 11 problems

In mc-2 every pin had exactly one edge for each access and none in other cycles,
and no access went without an edge::

   note: u_trs_ref.u_ref.u_mem clk: 614 edges without an access, 2150 gate cycles for 1536 accesses (information)
   check_macro_clocks: PASS: 11 gated macro clock pins have exactly one edge for every access

The reference RAM is unchanged from 1.0.1. Its gate is open in 2,150 cycles, and
its clock pin has an edge in every one of them, but 614 of these edges bring no
access, because the gate's enable also holds the store's own state (reset, a beat,
a pending write, a read in flight).

Seen to fail
------------

``make macro-clocks-faults`` edits a scratch copy of the 1.1 RTL in the build folder
and stops if the edit finds no gate to change. With the APP read gate held open
(mc-3) the four APP ``rclk`` pins failed with 17,183 edges without an access each,
and with the message gate held open (mc-4) the three message pins failed with
25,022 each. The ``workload`` run passed in both and the other pins kept the
figures of mc-2::

   app_read_gate_open: FAIL: u_app.u_app0.u_mem rclk: 17183 edges without an access
   message_gate_open: FAIL: u_msg.u_msg0.u_mem clk: 25022 edges without an access

In mc-5 the message gate took ``chip_enable & write_enable``, so reads got no edge.
The check reported 2,688 accesses without an edge on each message macro, and the
``workload`` run failed on a wrong codeword. A build command that fails and a run
stopped by a short time-out both gave FAIL.

Not checked
-----------

- Only the ``workload`` run is counted. The other eleven runs, with their resets
  and back-pressure, are not.
- The testbench holds ``scan_en`` at 0, so the gates' test enable is never
  asserted in the count.
- No fault holds the APP write gate or the APP write and read word gates open.
- The RTL is simulated with zero delays in a two-state simulator. Glitches on a
  gated clock in the netlist or the layout are not seen, and an unknown enable
  would count as no access.
- The monitor takes the cycles from the testbench's ``clk`` by its hierarchical
  name (``pdec_tb.clk``), so the check runs with this testbench only.
