Hold buffers by cause
=====================

The signed-off layout of release 1.0.1 holds 4,088 hold buffers (``BUFx2`` and
``BUFx4``, instances ``hold<N>``) among its 58,463 placed cells. Hold repair
inserted 3,083 of them after the clock tree and 1,005 on the global routes, at a
margin of 5 ps in both modes, and the ECO stage added none. This record sorts
them by the endpoint that each one protects and gives the cause of each class
from the timing reports.

Method
------

``make hold-classes`` runs ``scripts/hold_classes.tcl`` in the place-and-route
tool. It reads the ECO stage's database (``HOLD_DB``, by default
``$(BUILD)/eco.odb``) at the fast corner in modes func and shift, with the
parasitics named by ``HOLD_SPEF`` or, when that is empty, with its own
extraction. The parasitics are read before the constraints, so the reference
register of the port budgets is the one nearest the mean arrival of this layout.
Every hold buffer is followed forward, through other hold buffers and logic, to
the endpoint of the worst hold path through its input over both modes, and takes
the class of that endpoint:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst path through the buffer
   * - ``app_macro``
     - register into an input of an APP macro (data, address or enable)
   * - ``msg_ref_macro``
     - register into an input of a message or reference macro
   * - ``input_port``
     - data input port into a register's ``D``
   * - ``scan_link``
     - register ``QN`` into the next flop's ``SI``
   * - ``scan_port``
     - ``scan_in`` into ``SI`` or ``scan_en`` into ``SE``, mode shift
   * - ``leaf_skew``
     - register into a register's ``D``

Each buffer is counted once. A chain of hold buffers that drive each other counts
as many buffers as it holds, and its chain is counted in every class that holds
one of its buffers. The slack without buffers is the slack of that worst path less
the delay of the hold buffers on it (from the input of the first buffer of a run to
the output of its last). A buffer whose worst path fits no class, a database
without hold buffers whose logs report some, and a missing database, parasitics
file or log stop the script with a ``FAIL`` line. The report lands in
``$(BUILD)/reports/hold_classes.txt`` and the worst path of each class in
``hold_paths.rpt`` beside it.

Release 1.0.1
-------------

Run ho-1 classified the ECO database of so-7 with sign-off's FF parasitics, at
commit af2e1a2 (``make hold-classes`` with ``BUILD=/var/cache/pdec/hold/ho-1``,
so-7's ``eco.odb`` as ``HOLD_DB`` and its ``FF.spef`` as ``HOLD_SPEF``, about
15 s). Short counts the endpoints whose slack would be negative without their
buffers.

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Chains
     - Endpoints
     - Short
     - Worst slack (ps)
     - Without buffers (ps)
   * - ``app_macro``
     - 892
     - 285
     - 285
     - 251
     - 14.7
     - -35.2
   * - ``msg_ref_macro``
     - 1,392
     - 846
     - 763
     - 502
     - 14.8
     - -23.0
   * - ``input_port``
     - 1,378
     - 413
     - 411
     - 401
     - 12.7
     - -32.5
   * - ``scan_link``
     - 372
     - 359
     - 359
     - 29
     - 13.0
     - -8.2
   * - ``scan_port``
     - 37
     - 11
     - 11
     - 11
     - 10.9
     - -60.7
   * - ``leaf_skew``
     - 17
     - 17
     - 17
     - 0
     - 21.6
     - 7.2
   * - Total
     - 4,088
     - 1,931
     - 1,846
     - 1,194
     - 10.9
     -

The chain counts add up to the layout's 1,931 chains, so no chain was split
between classes. The worst path of every buffer has the same slack in both modes,
except the scan port buffers (mode shift only) and one ``leaf_skew`` buffer (mode
func only). The clock arrivals behind these paths, in ps at FF:

.. list-table::
   :header-rows: 1

   * - Class
     - Launch, early
     - Capture, late
     - Hold after capture
     - Data without buffers
   * - ``app_macro``
     - 139.1 to 147.8
     - 173.1 to 180.9
     - 38.2 to 50.5
     - 51.3 to 90.8
   * - ``msg_ref_macro``
     - 137.7 to 147.8
     - 169.8 to 176.8
     - 39.2 to 50.5
     - 54.2 to 103.2
   * - ``input_port``
     - 143.8 (reference register)
     - 163.0 to 175.5
     - 10.2 to 16.0
     - 14.2 to 57.5
   * - ``scan_link``
     - 131.8 to 150.9
     - 157.4 to 174.9
     - -4.3 to 11.2
     - 26.0 to 55.2

Hold after capture is the library hold plus 8 ps of uncertainty, less the credit
for the clock path that launch and capture share. The registers of ``clk`` see
the clock at 143.50 ps early and 166.51 ps late on average (12,195 pins, mean
arrival 155.01 ps), and the macros at 151.75 and 174.95 ps.

Macro inputs
------------

The macros ask for 50 ps of hold on their inputs, against 6 to 10 ps for a flop,
and their clocks come late. Each macro clock pin has its own ``BUFx8`` beside it,
fed from the net above the nearest leaf, and its late arrival (169.8 to 180.9 ps)
lies 3 to 14 ps behind that of an average register. The launching register's
clock-to-output and wires give 51 to 103 ps, which falls short of the 50 ps of
hold plus the gap between the launch clock and the later macro clock. The worst
APP path (``raddr_in[0]`` of ``u_app.u_app0``)::

       0.52  139.16 ^ u_sched.app_read_address[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      44.58  183.74 ^ u_sched.app_read_address[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      33.13  231.85 v hold8571/Y (BUFx2_ASAP7_75t_SL)
       9.83  241.68 v u_app.u_app0.u_mem/raddr_in[0] (fakeregfile_64x64)
      12.50  142.79 ^ macro_clock7549/A (BUFx8_ASAP7_75t_L)
      28.92  171.71 ^ macro_clock7549/Y (BUFx8_ASAP7_75t_L)
       4.74  176.45 ^ u_app.u_app0.u_mem/rclk (fakeregfile_64x64)
      -7.51  176.95   clock reconvergence pessimism
      50.00  226.95   library hold time
              14.74   slack (MET)

Without ``hold8571`` this path would miss by 18.4 ps. The APP inputs take 3.1
buffers each (847 of the 892 on write data), the message and reference inputs 1.8
(1,232 of the 1,392 on message write data). The worst reference macro path shares
the clock gate of ``u_trs_ref`` with its launch register and gets 18.59 ps of
credit instead of 7.51 ps. 3,662 hold buffers of 4,088 sit on the macro inputs
and the input ports together.

Input ports
-----------

An input's minimum delay of 0 counts from the early arrival of the reference
register (``u_app.read_data[133]``, 143.76 ps), and the register behind the port
captures at its late arrival. The timer gives no credit for the clock path that
the two registers share, so the whole 23 ps between early and late arrival at one
register stays in the check. The capture registers' late arrivals (163.0 to
175.5 ps) lie from 3.5 ps before to 9 ps after that of an average register, which
moves the need by a few ps either way. With 8 ps of uncertainty and 6 ps of
library hold, the register of the worst path needs 36 ps of data delay after the
reference edge, and the input buffer and logic behind a port give 14 to 58 ps.
The worst path::

       0.65  143.76 ^ u_app.read_data[133]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       0.00  143.76 v input external delay
      12.45  157.04 v input3105/Y (BUFx2_ASAP7_75t_R)
      12.13  169.28 v _40168_/Y (AO32x1_ASAP7_75t_R)
      11.50  180.81 v hold10777/Y (BUFx2_ASAP7_75t_R)
      11.52  192.37 v hold10778/Y (BUFx2_ASAP7_75t_R)
       0.54  165.71 ^ u_ldr.beat[4]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
       0.00  173.71   clock reconvergence pessimism
       6.01  179.72   library hold time
              12.69   slack (MET)

The pass-through bus alone takes 1,042 buffers, about four for each of the 256 bits
of ``pt_in_data``, which reach their first stage register through the input buffer
alone. 401 of the 411 port endpoints would miss without their buffers, by up to
32.5 ps.

Scan links
----------

Every buffered link joins flops on two different leaves. A link gives 26 to 55 ps
from its launch clock. Only 29 of the 359 links would miss without their buffers,
by up to 8.2 ps. The others meet without them on sign-off's parasitics, while the
repair worked to a margin of 5 ps on estimated wires. The worst link
(``u_sched.tap[25]`` into ``g_lane[22].u_lane.queue[6][8]``) launches at 144.10 ps
and captures at 166.62 ps behind the lane's push gate. The two clock paths share
only the first two stages of the tree, which credit back 7.51 ps, and the link meets
by 13.04 ps, or would miss by 1.8 ps without ``hold10909``.

The 37 scan port buffers, in mode shift only, protect the first flop of each of the
nine chains from its ``scan_in`` (25 buffers) and two ``SE`` pins from ``scan_en``
(12 buffers). The 17 ``leaf_skew`` buffers all sit on endpoints that meet by
7.2 ps or more without them.

Release 1.1
-----------

Run ho-3 classified the ECO database of release 1.1 (be-14, byte for byte the
layout of so-8) with so-8's FF parasitics, at commit 5b69a51. Release 1.1 clocks
the APP and message macros from gates beside their pins on a branch of their own,
22 to 37 ps ahead of the registers at FF (backend record, floorplan reference
Clock tree). Hold repair inserted 1,380 buffers after the clock tree and 568 on the
global routes, and the ECO stage none.

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0.1 (ho-1)
     - 1.1 (ho-3)
     - Worst slack without buffers, 1.1
   * - ``app_macro``
     - 892
     - 12
     - +7.9 ps
   * - ``msg_ref_macro``
     - 1,392
     - 149, all on the reference macro
     - -14.8 ps
   * - ``input_port``
     - 1,378
     - 1,245
     - -28.4 ps
   * - ``scan_link``
     - 372
     - 461
     - -14.3 ps
   * - ``scan_port``
     - 37
     - 35
     - -47.1 ps
   * - ``leaf_skew``
     - 17
     - 46
     - +8.3 ps
   * - total
     - 4,088
     - 1,948
     -

The APP and message macros now take 12 buffers where they took 2,284. The macro
pins arrive at 114 to 151 ps early and 130 to 175 ps late at FF, the latest being
the reference macro's, against late arrivals of 157 to 180 ps at the registers, so
the clock-to-output of the registers that drive the APP and message macros covers
most of their 50 ps of hold. The 12 left are APP addresses, data and enables. They
were inserted on the router's estimates, and on sign-off's parasitics every one of
their paths meets without them (+7.9 ps at worst).

The reference macro keeps the gate of its resync unit, which also clocks 141
registers, so its branch is balanced with the registers and its pin arrives at
174.8 ps at FF, after the register mean of 169.3 ps. Its 130 data, 15 address and
4 enable buffers are the class's 149, as in 1.0.1.

The ports are the largest class left. Their cause is the one found in ho-1: an
input's minimum delay counts from the early arrival of the reference register
(146.1 ps at FF), while the capturing register is timed at its late arrival
(163.7 to 179.8 ps), a gap of 18 to 34 ps, of which the 5% derate on each side of
about 160 ps of clock insertion makes about 16 ps, and which the timer credits
nowhere. The pass-through bus takes 861 of the 1,245. Clocking the port registers
earlier would take this slack back, but sign-off's clocks check holds registers on
port paths near the mean arrival (15 ps from it in so-8), and the project's clock
check allows them 40 ps, so it was not tried.

The scan links and register-to-register paths grew by 118 buffers. The layout was
placed anew from the 1.1 netlist, so the leaves and the chains' order in them
changed. The cause of the growth was not studied further.

Extraction and checks
---------------------

Run ho-2 repeated ho-1 with the router's own extraction of the layout instead of
sign-off's parasitics. It gives the same classes and buffer counts (one macro
endpoint fewer, 762), worst slacks within 0.9 ps of ho-1 and 1,118 short endpoints.

``make hold-classes-faults`` stopped the script on each of four bad inputs of
ho-1's layout, each with its finding: a parasitics file that is not there, a log
folder that is not there, the clock tree stage's database (no hold buffers, 4,088
in the logs) and a copy of the ECO database in which the buffer before
``pt_out_valid`` is renamed ``hold0``, whose worst path ends at an output port::

    output_buffer: FAIL: hold0: no class for its worst path from u_pt.south_stage_n[256]$_DFF_P_/QN to pt_out_valid in func_fast

Open
----

- The slack without buffers is an estimate. The wire that the buffers split is not
  timed again, and another path to the same endpoint could become the worst.
- Only the fast corner is classified. Hold at SS was not looked at here.
- The flow's stages read the constraints before the parasitics, and so pick another
  reference register for the port budgets (``u_msg.address[1]`` on this layout).
  The port slacks that they repaired to are not those of ho-1.
- Whether the buffers of the 330 scan links and the 17 ``leaf_skew`` endpoints that
  meet without them on sign-off's parasitics can be left out was not tried.
- The reference macro's 149 buffers stay. A gate of its own on a macro branch, as
  the APP and message macros have, was not made in release 1.1.
