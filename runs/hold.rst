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
changed. Their causes are given in Scan links and register paths below.

Scan links and register paths
-----------------------------

Runs ho-4 and ho-5 repeated ho-3 and ho-1 on the layouts of so-9 (byte for byte
that of so-8) and so-7 with sign-off's FF parasitics, at commit 9de9b4c, and gave
the same classes and counts. Every buffer of the two classes sits on a path between
flops on two leaves. Of the 12,671 scan links of release 1.1 (a ``QN`` into the next
flop's ``SI``, with or without hold buffers between), 11,010 join flops on one leaf
and hold no buffer, while the 982 that join flops behind two clock gates, or a gated
and an ungated flop, hold 453 of the 461 (ho-6). In 1.0.1 these were 12,708 links,
11,043 on one leaf and 957 across gates with 366 of the 372 buffers.

The clock paths of 378 of these 461 pairs part below the root buffer and the buffer
under it, which the clock leaves at 56 ps early and 64 ps late at FF. Only those 8
ps of derate are credited back, and the remaining 90 to 110 ps of each path is timed
at its own early and late derate. The capture clock's late arrival thus lies 26.0 ps
after the launch clock's early one on average (24.8 ps in 1.0.1). About 3 ps of this
is skew of the tree between the two mean arrivals, 14 ps is derate and 9 ps is
credited. With 8 ps of uncertainty and 8.4 ps of library hold at ``SI`` a link needs
about 33 ps of data delay. Nearly every link (459 of 461) is a ``QN`` wired straight
to ``SI``, which gives 24.6 to 61.2 ps and 40.5 ps on average, so a link across
gates meets by about 7 ps without buffers. The capturing flop's hold, the mode and
the corner play no part in the rise: library hold is the same in both releases,
every worst path has the same slack in modes func and shift (one register path in
func alone), and at SS with sign-off's SS parasitics only 4 of the buffered links
would miss without their buffers. No flop is clocked from a macro branch or a macro
gate, so these are on none of the paths. The buffers spread over the units and their
gates, and the largest pair (ungated launch, capture behind ``u_sched.u_path_icg``)
holds 33 of the 461, and 219 of the capturing flops lie in the 32 lanes. The link
with the least slack in 1.1 (ho-8), which would miss by 3.6 ps without
``hold8638``::

       0.47  143.98 ^ u_sched.tap[20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
      28.81  172.80 v u_sched.tap[20]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
      16.01  189.55 v hold8638/Y (BUFx2_ASAP7_75t_R)
      11.62  130.64 ^ g_lane[10].u_lane.u_push_icg.u_cell/GCLK (ICGx2_ASAP7_75t_SL)
       0.37  175.52 ^ g_lane[10].u_lane.queue[5][3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       8.00  183.52   clock uncertainty
     -15.50  168.02   clock reconvergence pessimism
       9.20  177.22   library hold time
              12.37   slack (MET)

This pair parts lower, below ``clkbuf_leaf_12_clk``, and is credited 15.5 ps, but
after that point the capture clock passes the lane's push gate and two buffers
against two buffers for the launch clock, and arrives 31.5 ps after it.

``make hold-classes`` now counts the buffers of both classes by where the two clock
paths part and by their slack without buffers (runs ho-8 and ho-9 at commit 09b41b1,
on the layouts of ho-4 and ho-5). Short buffers are on paths that miss without them,
inside ones on paths that meet by less than the repair's hold margin of 5 ps, and
above ones on paths that meet by 5 ps or more. The counts are of buffers, so the 36
and 50 short ones stand on 29 and 33 endpoints.

.. list-table::
   :header-rows: 1

   * - Class
     - Clock paths part
     - Slack without buffers
     - 1.0.1 (ho-9)
     - 1.1 (ho-8)
   * - ``scan_link``
     - at two gates
     - short
     - 23
     - 23
   * - ``scan_link``
     - at two gates
     - inside the margin
     - 64
     - 65
   * - ``scan_link``
     - at two gates
     - above the margin
     - 174
     - 239
   * - ``scan_link``
     - at a gate and the ungated tree
     - short
     - 13
     - 25
   * - ``scan_link``
     - at a gate and the ungated tree
     - inside the margin
     - 25
     - 39
   * - ``scan_link``
     - at a gate and the ungated tree
     - above the margin
     - 67
     - 62
   * - ``scan_link``
     - within one gate or the ungated tree
     - any
     - 6
     - 8
   * - ``leaf_skew``
     - at two gates
     - above the margin
     - 16
     - 37
   * - ``leaf_skew``
     - at a gate and the ungated tree
     - above the margin
     - 1
     - 9
   * - Total
     -
     -
     - 389
     - 507

Most buffers of both classes meet by the margin or more without them. They come from
the repair, which pads ends that meet its margin narrowly on its own estimates. Run
ho-7 repeated the post-tree and global-route repairs of both layouts in a scratch
build, from the flow's own clock tree and post-tree databases and with its settings
at commit 9de9b4c, except for the post-tree setup margin of 15 ps with which 1.0.1
was built. This gave exactly the flow's 3,083 and 1,005 buffers for 1.0.1 and 1,380
and 568 for 1.1. Each repair was then run again with the padding of ends that meet
the margin turned off, which left 2,652 and 16 buffers for 1.0.1 and 1,265 and 4 for
1.1. The global-route run started from the flow's own post-tree database in both
cases. The difference between the two runs is counted as padding:

.. list-table::
   :header-rows: 1

   * - Class
     - Repair
     - 1.0.1
     - 1.1
   * - ``scan_link``
     - post-tree, ends under the margin
     - 45
     - 50
   * - ``scan_link``
     - post-tree, padding
     - 67
     - 98
   * - ``scan_link``
     - global routes, ends under the margin
     - 4
     - 1
   * - ``scan_link``
     - global routes, padding
     - 256
     - 312
   * - ``leaf_skew``
     - post-tree, padding
     - 0
     - 1
   * - ``leaf_skew``
     - global routes, padding
     - 17
     - 45

No register path was under the margin on either estimate in either release. The
padding went furthest on links whose clock paths part right below the buffer under
the root, and there the rise shows. Of those that met by 16 to 20 ps on the global
route estimates, the repair padded 9 of 132 in 1.0.1 and 72 of 114 in 1.1, and of
those that met by 12 to 16 ps, 90 of 124 and 107 of 109 (ho-6).

The scan links gained 89 buffers, 2 of them under the margin and 87 padding. 31 of
them (44 to 75) are on links of the 1,286 flops that release 1.1 moved from
``u_sched.u_path_icg`` to its three new register gates (``u_app.u_write_icg``,
``u_app.u_read_icg`` and ``u_msg.u_read_icg``), where links within one gate now
join two. The other 58 are on links elsewhere. The links across gates are about as
many as before (957 and 982) and meet as they did on sign-off's parasitics (16.8
and 17.3 ps without buffers on average, 112 and 110 under 5 ps), so these buffers
come from the wider padding. The higher post-tree setup margin of 1.1 resized 765
flops that launch a link, which took 1.7 ps from each link on average. The
post-tree repair of 1.1 run with a setup margin of 15 ps still gave 149 scan link
buffers against 148 (ho-7), so this is not a cause.

The register paths gained 29 buffers. 37 of the 46 capture in ``u_app.write_data``
and ``u_app.write_address`` behind the new APP write gate, and launch from
``u_reverse.data_out`` behind ``u_sched.u_path_icg`` or from ``u_ldr``. In 1.0.1
the write registers shared ``u_sched.u_path_icg`` with ``u_reverse``, so the two
clock paths parted below the gate and 18.55 ps were credited back. In 1.1 the
capture clock reaches the new gate through two more buffers, parts from the launch
clock right below the buffer under the root, is credited 8.17 ps and arrives 9 ps
later. On the global-route estimates the write registers' worst paths from
``u_reverse.data_out`` met by 36.8 to 62.6 ps in 1.0.1 and by 18.9 to 46.8 ps in
1.1, where the repair padded 24 of the 199. The same path in both releases, at FF
on sign-off's parasitics::

    1.0.1
       0.46  143.63 ^ u_reverse.data_out[103]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      16.20  207.99 v _37340_/Y (AO21x1_ASAP7_75t_R)
      18.30   70.59 ^ u_sched.u_path_icg.u_cell/GCLK (ICGx5_ASAP7_75t_L)
       0.64  166.27 ^ u_app.write_data[103]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     -18.55  155.73   clock reconvergence pessimism
              45.53   slack (MET)

    1.1
       0.50  143.41 ^ u_reverse.data_out[103]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      14.52  206.20 v _37044_/Y (AO21x1_ASAP7_75t_R)
      11.97  218.17 v hold9038/Y (BUFx2_ASAP7_75t_R)
      11.09  128.41 ^ u_app.u_write_icg.u_cell/GCLK (ICGx3_ASAP7_75t_SL)
       0.99  175.46 ^ u_app.write_data[103]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      -8.17  175.29   clock reconvergence pessimism
              34.94   slack (MET)

All 46 register paths of 1.1 meet by 8.3 ps or more without their buffers, and the
17 of 1.0.1 by 7.2 ps or more. The 12 of 1.0.1 from ``u_check.word`` into
``u_out.store`` are not in 1.1.

The new output keeps the table, groups and paths of the earlier script unchanged
(ho-8 against ho-4). It adds no way to fail, and ``make hold-classes-faults``
(ho-10, on so-9's layout) still stopped the script on each of its four faults with
its finding. Runs ho-4, ho-5, ho-8, ho-9 and ho-10 took under 30 s each, each
timing of all links in ho-6 under 35 s, and each repair of ho-7 1.5 to 2.5 minutes.

What stays open:

- Why the padding reached further in 1.1 was not found. The repair's rule for it
  is known only from what ho-6 and ho-7 measured. On the global-route estimates the
  clock of 1.1 arrives about 5 ps later at the flops than in 1.0.1, which was not
  shown to matter.
- Whether the layout passes sign-off's hold without the padding (about 2,670
  buffers against 4,088 in 1.0.1, 1,270 against 1,948 in 1.1) was not taken through
  routing and sign-off.
- ho-6 and ho-7 ran scratch scripts in ``/var/cache/pdec/holdcause``, which the
  project does not hold, so no make target repeats them.
- The counts of ho-7 are differences between two runs, not a mark on each buffer.

Release 1.2
-----------

Run ho-11 classified the ECO database of release 1.2 (so-10, whose DEF is byte for
byte that of the build of commit 7bda195) with so-10's FF parasitics, at commit
61f1cd3. The layout adds 713 spare cells, whose 53 registers sit in the scan chains
and on the clock trees. Hold repair inserted 1,310 buffers after the clock tree and
710 on the global routes, and the ECO stage none. Six of the 2,020 were taken out
again by later repair, so 2,014 are classified.

.. list-table::
   :header-rows: 1

   * - Class
     - 1.1 (ho-3)
     - 1.2 (ho-11)
     - Worst slack without buffers, 1.2
   * - ``app_macro``
     - 12
     - 115
     - +3.5 ps
   * - ``msg_ref_macro``
     - 149
     - 183
     - +0.6 ps
   * - ``input_port``
     - 1,245
     - 1,006
     - -22.6 ps
   * - ``scan_link``
     - 461
     - 601
     - -20.9 ps
   * - ``scan_port``
     - 35
     - 44
     - -78.3 ps
   * - ``leaf_skew``
     - 46
     - 65
     - +8.5 ps
   * - total
     - 1,948
     - 2,014
     -

The macro classes grew on the router's estimates: on sign-off's parasitics every
APP and message path meets without its buffers, by 3.5 and 0.6 ps at worst. The
ports fell by 239 with the new placement, and keep the cause found in ho-1.

The scan links and register paths keep the causes of the section above, and
``make hold-classes`` splits them the same way:

.. list-table::
   :header-rows: 1

   * - Class
     - Clock paths part
     - Buffers
     - Short
     - Inside the margin
     - Above the margin
   * - ``scan_link``
     - at two gates
     - 439
     - 107
     - 103
     - 229
   * - ``scan_link``
     - at a gate and the ungated tree
     - 155
     - 54
     - 28
     - 73
   * - ``scan_link``
     - within one gate or the ungated tree
     - 7
     - 0
     - 2
     - 5
   * - ``leaf_skew``
     - at two gates
     - 64
     - 0
     - 0
     - 64
   * - ``leaf_skew``
     - within the ungated tree
     - 1
     - 0
     - 0
     - 1

Every buffer of both classes again joins flops on two leaves, nearly all across two
clock gates or a gate and the ungated tree. The capture clock arrives 28.6 ps after
the launch clock on average for a scan link (26.0 ps in 1.1), the credit is 8.7 ps
and the data 40.1 ps. Of the 140 more scan link buffers, 49 lie on links from or
into a spare register (26 and 23). A spare register is a sink of its own at a fixed
place, so both of its links cross leaves. The rest follow the new placement, and
half of the class (307) is padding of links that meet the margin without buffers,
as ho-7 found for 1.1. The register paths are all padding: 36 of the 65 lie between
the push and final gates of two lanes (``g_lane[12]`` 19, ``g_lane[6]`` 17), where the
APP write registers held 37 of the 46 in 1.1. The scan ports grew by 9, on
``scan_in`` and ``scan_en`` into spare registers. The spare registers of the east
strip lie nearest the scan ports, so the stitch puts one at the head of seven of the
nine chains (``scan_chains.txt`` of so-10). These paths are timed in mode shift alone.

Release 1.4
-----------

Run ho-12 classified the ECO database of release 1.4 (be-19) with sign-off's FF
parasitics of that layout (the physical groups' run before so-15), at commit 91de553.
Hold repair may take the kit's delay cells since 1.4 (backend record, FAIL_SEEN in the
RTL), so the classes count cells: 1,400 ``HB1xp67``, 306 ``HB4xp67``, 129 ``HB2xp67``,
29 ``HB3xp67`` and 6 buffers. Repair inserted 760 after the clock tree and 1,110 on the
global routes, and the ECO stage none.

.. list-table::
   :header-rows: 1

   * - Class
     - 1.2 (ho-11)
     - 1.4, buffers alone (be-17)
     - 1.4 (ho-12)
     - Worst slack without them, 1.4
   * - ``app_macro``
     - 115
     - 25
     - 58
     - +1.7 ps
   * - ``msg_ref_macro``
     - 183
     - 52
     - 56
     - +8.4 ps
   * - ``input_port``
     - 1,006
     - 1,266
     - 552
     - -25.8 ps
   * - ``scan_link``
     - 601
     - 623
     - 802
     - -18.6 ps
   * - ``scan_port``
     - 44
     - 41
     - 41
     - -89.1 ps
   * - ``leaf_skew``
     - 65
     - 319
     - 361
     - +8.1 ps
   * - total
     - 2,014
     - 2,326
     - 1,870
     -

The be-17 column was classified with the router's own extraction. Where a class
needs real delay, the delay cells take fewer cells than the buffers did: the input
ports need 552 for the 1,266 buffers of be-17, with 333 of 407 endpoints still short
without them. Two classes grew against 1.2:

- ``leaf_skew`` grew by 296. Every one of its 361 cells is padding: each path meets
  the hold margin without them, by 8.1 ps at worst. 208 of them lie between
  registers behind the scheduler's path gate and registers behind the loader's load
  gate (``u_sched.u_path_icg`` to ``u_ldr.u_load_icg``), whose capture clock comes
  34.2 ps after the launch clock on average. be-17, with buffers alone, had the same
  class at 319, so the cause is the new placement and tree, not the delay cells. The
  repairs judged these paths on the estimates of placement and global routing, which
  put them under the margin.
- ``scan_link`` grew by 201, 179 of them against be-17. Of its 802 cells, 396 pad
  links that meet the margin without them. Why hold repair took more delay cells
  than buffers on these links was not studied.

1.25 GHz grade
--------------

Run ho-13 classified the ECO database of the 1.25 GHz grade (be-20, the layout that
so-17 signed off) with ``make GRADE=fast hold-classes
HOLD_SPEF=build/signoff/pdec_fast/parasitics/FF.spef``, sign-off's FF parasitics
of that layout, at the fast corner in both modes. Repair inserted 757 hold cells
after the clock tree and 787 on the global routes, and the ECO stage none: 1,544 in
all, against 1.4's 1,870 and the bar of 2,014. Run ho-14, the same with the router's
own extraction, put the same cells in the same classes, with 541 endpoints short
without them against 538 and worst slacks within 1.4 ps.

.. list-table::
   :header-rows: 1

   * - Class
     - 1.4 (ho-12)
     - 1.25 GHz (ho-13)
     - Endpoints short without them (ho-13)
     - Worst slack without them, 1.4 / 1.25 GHz
   * - ``app_macro``
     - 58
     - 0
     - 
     - +1.7 ps / -
   * - ``msg_ref_macro``
     - 56
     - 77
     - 74 of 74
     - +8.4 / -19.8 ps
   * - ``input_port``
     - 552
     - 528
     - 360 of 419
     - -25.8 / -22.1 ps
   * - ``scan_link``
     - 802
     - 730
     - 89 of 558
     - -18.6 / -18.7 ps
   * - ``scan_port``
     - 41
     - 31
     - 15 of 17
     - -89.1 / -69.2 ps
   * - ``leaf_skew``
     - 361
     - 178
     - 0 of 178
     - +8.1 / +13.4 ps
   * - total
     - 1,870
     - 1,544
     - 538 of 1,246
     -

The input ports hold 528 cells (``pt_in_data`` 307, ``llr_data`` 131,
``trs_data`` 67), where the port budget's minimum delay of 0 meets registers near
the pins. Padding remains in two classes:

- ``leaf_skew``: all 178 cells pad paths that meet the hold margin without them,
  by 13.4 ps at worst. 172 lie between two clock gates, 84 of them between the
  scheduler's path gate and the loader's load gate (``u_sched.u_path_icg`` to
  ``u_ldr.u_load_icg``), as in 1.4, the rest mostly between the push and final
  gates of lanes 17, 20, 19 and 7; the capture clock comes 31.4 ps after the
  launch clock on average. The cause is that of 1.4: repair judged these paths
  on the estimates of placement and global routing, which put them under the
  margin.
- ``scan_link``: 382 of the 730 cells pad links that are above the 5.0 ps margin
  without them, and 163 more sit on links inside it; 537 of the cells lie on links
  between two clock gates, with the capture clock 26.0 ps after the launch clock
  on average. Why repair pads these links was not studied further than in 1.4.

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
