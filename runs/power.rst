Power record
============

Release 1.0.1 draws 70.08 mW at the bench workload in sign-off run so-7 (commit
239bc20). Sign-off's analysis of the layout at the typical corner, with the pin
activity of the workload (28,050.74 ns of back-to-back codewords), gives 53.08 mW,
and sign-off adds the specification's macro figures of 17 mW to it (1.5 mW for each
APP macro, 3.0 mW for each message macro and 2.0 mW for the reference macro).

Most of the 53.08 mW is spent in the clock pins of the macros. Their typical views
charge 1.345 pJ for every edge on every clock pin, whatever the enables, and in
1.0.1 the read and write clocks of the four APP macros and the clocks of the three
message macros come straight from the clock tree. These eleven pins see both edges
of every ``clk`` cycle and draw 31.44 mW together, 2.859 mW each. Only the reference
macro sits behind a gate (``u_trs_ref.u_icg``), which opens in 7.2% of the cycles.
The same pins draw the same 31.44 mW when the block is idle, so the idle block
still takes 36.68 mW of the 53.08 mW.

Release 1.1 clocks each of these pins only in the cycles of its accesses. Sign-off
run so-8 gives 47.66 mW at the workload, and the idle block draws 22.05 mW, both
with the specification's figures (section Release 1.1). Release 1.2 adds 713 spare
cells and draws 47.62 mW at the workload in so-10 and 22.05 mW idle (section Idle
power of release 1.2).

Method
------

``make power-idle`` (``flow/power.mk``) takes the layout from ``$(BUILD)/eco.v``
and ``eco.def`` and the parasitics named by ``POWER_SPEF`` (by default sign-off's
``parasitics/TT.spef`` under ``build/signoff/pdec``), and writes
``$(BUILD)/power/idle.txt``. The power analysis is the one sign-off runs. OpenROAD
reads the kit's TT Liberty of the three flavors and the macros' views, the DEF and
the SPEF, gives the ports the drivers and loads of the func constraints
(``BUFx4_ASAP7_75t_R`` and 5 fF), sets the activity of every pin and reports the
power of every instance. It stops when the activity covers less than 95% of the
connected pins.

The idle activity comes from a gate-level simulation of the final netlist in the
simulator (see Tools, section Steps), with the kit's cell models
(the LVT and SLVT cells are the RVT models renamed) and the macro models of the
project, at zero delay. The testbench ``power/idle_tb.sv`` runs ``clk`` at
0.941 ns and ``ring_clk`` at 10 ns, holds every input quiet with the sinks ready,
releases ``ring_rst_n`` and then ``rst_n``, and waits 400 cycles, by which time the
configuration snapshot has landed. It fails unless ``seq_ready`` and ``llr_ready``
are high then. It records the VCD of the block's nets over the next 2,000 ``clk``
cycles (1,882 ns), and ``power/activity.py`` turns every net's toggles and time
high into the toggle rate and duty of the pins on it. The flops start at random
values (seed 1) and every other variable at 0, the macro models' read words among
them, so that no net is at X in the window.

``power/activity.py`` takes the nets of the block's own scope from the VCD. An
escaped name is matched to the netlist with or without its leading backslash, and
a vector is split into bits by its range, in either order. The script stops on a
declaration or a value it cannot read (an X among them), a range that does not
hold the declared width and a net that is dumped twice. Pins whose nets are not in
the VCD are left without activity, and the power analysis then stops on the
coverage.

``make power-check`` runs the same analysis with sign-off's own activity of the
workload (``POWER_RUN``, by default ``build/signoff/pdec``) and fails unless the
instances' total is within 1% of sign-off's. ``power-idle`` runs it as well and
appends its result to ``idle.txt``.

``scripts/power_record.py RUN NETLIST`` reads a run folder (``power/instances.tsv``,
the activity and ``report.json``, as sign-off writes them and as the two targets
write their own), and prints the tables below. Every instance is given a unit (its
top-level name, ``u_*`` or ``g_lane``, or the top level for the clock tree, hold,
port and fill cells) and a kind. A macro's internal power is split into its clock
pins, the view's edge energy times the pin's toggle rate, and the rest. The clock
groups follow ``clk`` and ``ring_clk`` through buffers and inverters, and each
gate's ``GCLK`` likewise, to the register and macro clock pins. A gate's enabled
share is the duty of its ``ENA`` pin. The tables must add up to the run's own
internal, switching, leakage and total power within 1 uW, and a missing file, a
line that cannot be read or an instance without a unit or a kind stops the script.
``--gating-plan`` adds the savings of release 1.1 and ``--merge-lanes`` gives one
row to each gate of the lanes.

Check against sign-off
----------------------

Run pw-1 is ``make power-check`` on so-7's layout with sign-off's activity and the
kit's macro views. Its total is 0.05% under sign-off's.

=========  ===========  ============  ============
Power      This run mW  Reference mW  Difference %
=========  ===========  ============  ============
Internal   44.738       44.733        +0.01
Switching  7.239        7.269         -0.42
Leakage    1.076        1.076         -0.00
Total      53.053       53.078        -0.05
=========  ===========  ============  ============

The whole difference is the switching power of the macros' outputs. Sign-off reads
its own copies of the macro views, whose read data is timed combinationally from
the clock, and the timer then charges the load on those outputs. Run pw-2 takes
sign-off's copies (``POWER_MACRO_LIBS``) and gives 53.078 mW, the same as sign-off
in every digit shown.

Workload power of 1.0.1
-----------------------

These are the tables of ``scripts/power_record.py --merge-lanes --gating-plan`` on
so-7's run folder and netlist.

=============================  ======  ===========  ============  ==========  ========  =======
Unit                           Cells   Internal mW  Switching mW  Leakage mW  Total mW  Share %
=============================  ======  ===========  ============  ==========  ========  =======
g_lane                         20416   3.871        1.239         0.010       5.120     7.3
u_app                          778     23.594       0.103         0.516       24.213    34.6
u_cdc                          514     0.393        0.000         0.000       0.393     0.6
u_check                        93      0.111        0.009         0.000       0.120     0.2
u_forward                      3097    0.979        0.461         0.001       1.442     2.1
u_ldr                          502     0.200        0.002         0.000       0.203     0.3
u_msg                          779     9.505        0.015         0.387       9.907     14.1
u_out                          337     0.033        0.001         0.000       0.034     0.0
u_pt                           514     0.981        0.282         0.000       1.264     1.8
u_reverse                      2843    0.924        0.298         0.001       1.223     1.7
u_ring                         268     0.032        0.000         0.000       0.033     0.0
u_sched                        717     0.916        0.068         0.001       0.985     1.4
u_seq                          44      0.056        0.000         0.000       0.056     0.1
u_trs_angle                    82      0.003        0.000         0.001       0.004     0.0
u_trs_corr                     916     0.108        0.014         0.003       0.125     0.2
u_trs_desc                     402     0.050        0.005         0.000       0.056     0.1
u_trs_loop                     221     0.048        0.000         0.001       0.049     0.1
u_trs_ref                      143     0.223        0.001         0.129       0.354     0.5
top level                      116614  2.704        4.769         0.024       7.497     10.7
specification's macro figures  8       17.000                                 17.000    24.3
total                          149280  61.733       7.269         1.076       70.078    100.0
=============================  ======  ===========  ============  ==========  ========  =======

==========================================  =====  ===========  ============  ==========  ========  =======
Kind                                        Cells  Internal mW  Switching mW  Leakage mW  Total mW  Share %
==========================================  =====  ===========  ============  ==========  ========  =======
Macro clock pins                            8      31.651       0.000         0.000       31.651    45.2
Macro data pins and the rest of each macro  8      0.041        0.030         1.031       1.102     1.6
Specification's macro figures               8      17.000       0.000         0.000       17.000    24.3
Clock tree buffers and inverters            1056   1.660        2.775         0.002       4.438     6.3
Clock gates                                 106    0.132        0.179         0.003       0.313     0.4
Registers                                   12717  9.373        1.082         0.011       10.465    14.9
Hold buffers (hold<N>)                      4088   0.549        0.208         0.001       0.757     1.1
Other combinational cells                   40496  1.327        2.995         0.028       4.351     6.2
Fill, tap and decap cells                   90809  0.000        0.000         0.000       0.000     0.0
total                                                                                     70.078    100.0
==========================================  =====  ===========  ============  ==========  ========  =======

The specification's figures are counted as internal power of the macros. The clock
tree and the gates together give 4.751 mW and the registers 10.465 mW, sign-off's
clock and sequential figures.

============================  ========  =====  =========  ==========  ======================  ================  ============  =============
Group                         Clock     Gates  Registers  Macro pins  Enabled share           Gate and tree mW  Registers mW  Macro pins mW
============================  ========  =====  =========  ==========  ======================  ================  ============  =============
g_lane[*].u_lane.u_final_icg  clk       32     800        0           0.068 (0.057 to 0.089)  0.054             0.124
g_lane[*].u_lane.u_main_icg   clk       32     736        0           0.694 (0.569 to 0.913)  0.544             0.843
g_lane[*].u_lane.u_push_icg   clk       32     3968       0           0.309 (0.254 to 0.406)  0.771             2.657
u_check.u_check_icg           clk       1      92         0           0.913                   0.073             0.109
u_ldr.u_load_icg              clk       1      354        0           0.028                   0.008             0.018
u_out.u_store_icg             clk       1      320        0           0.022                   0.004             0.014
u_sched.u_path_icg            clk       1      2462       0           0.938                   1.316             3.513
u_sched.u_queue_icg           clk       1      121        0           0.406                   0.026             0.104
u_trs_angle.u_icg             clk       1      81         0           0.017                   0.002             0.004
u_trs_corr.u_icg              clk       1      915        0           0.074                   0.036             0.123
u_trs_desc.u_icg              clk       1      400        0           0.073                   0.022             0.053
u_trs_loop.u_icg              clk       1      187        0           0.019                   0.003             0.006
u_trs_ref.u_icg               clk       1      141        1           0.072                   0.007             0.015         0.206
clk, top level                clk              0          0           ungated                 1.846             0.000
clk, u_app                    clk              1          8           ungated                 0.000             0.002         22.869
clk, u_cdc                    clk              260        0           ungated                 0.000             0.363
clk, u_ldr                    clk              147        0           ungated                 0.000             0.183
clk, u_msg                    clk              8          3           ungated                 0.000             0.012         8.576
clk, u_out                    clk              16         0           ungated                 0.000             0.020
clk, u_pt                     clk              514        0           ungated                 0.000             1.264
clk, u_sched                  clk              594        0           ungated                 0.000             0.875
clk, u_seq                    clk              44         0           ungated                 0.000             0.056
clk, u_trs_desc               clk              1          0           ungated                 0.000             0.001
clk, u_trs_loop               clk              33         0           ungated                 0.000             0.043
ring_clk, top level           ring_clk         0          0           ungated                 0.039             0.000
ring_clk, u_cdc               ring_clk         254        0           ungated                 0.000             0.031
ring_clk, u_ring              ring_clk         268        0           ungated                 0.000             0.033
total                                   106    12717      12                                  4.751             10.465        31.651
============================  ========  =====  =========  ==========  ======================  ================  ============  =============

Ungated groups are listed by clock and unit. Gate and tree counts the gate with the
buffers and inverters behind it, and the ungated tree of each clock stands under
the top level. The path clock of the schedule unit (``u_sched.u_path_icg``) runs in
93.8% of the cycles and clocks 2,462 registers, among them the APP and message
words that release 1.1 gates on their own.

=====================  =================  ==========================  ======================  =============  =======  ================
Macro                  Cell               Enable duty                 Clock edges per cycle   Clock pins mW  Rest mW  Specification mW
=====================  =================  ==========================  ======================  =============  =======  ================
u_app.u_app0.u_mem     fakeregfile_64x64  ren_in 0.424, wen_in 0.417  rclk 2.000, wclk 2.000  5.717          0.141    1.500
u_app.u_app1.u_mem     fakeregfile_64x64  ren_in 0.424, wen_in 0.417  rclk 2.000, wclk 2.000  5.717          0.139    1.500
u_app.u_app2.u_mem     fakeregfile_64x64  ren_in 0.424, wen_in 0.417  rclk 2.000, wclk 2.000  5.717          0.138    1.500
u_app.u_app3.u_mem     fakeregfile_64x64  ren_in 0.424, wen_in 0.417  rclk 2.000, wclk 2.000  5.717          0.139    1.500
u_msg.u_msg0.u_mem     fakeram7_64x256    ce_in 0.161, we_in 0.086    clk 2.000               2.859          0.139    3.000
u_msg.u_msg1.u_mem     fakeram7_64x256    ce_in 0.161, we_in 0.086    clk 2.000               2.859          0.138    3.000
u_msg.u_msg2.u_mem     fakeram7_64x256    ce_in 0.161, we_in 0.086    clk 2.000               2.859          0.138    3.000
u_trs_ref.u_ref.u_mem  fakeram_256x64     ce_in 0.052, we_in 0.034    clk 0.144               0.206          0.130    2.000
=====================  =================  ==========================  ======================  =============  =======  ================

Edges per cycle count both edges of the pin in one cycle of its clock. The rest of
each macro is mostly its leakage of 0.129 mW.

Idle power
----------

Run pw-3 is ``make power-idle`` on so-7's layout. The block draws 36.68 mW idle,
53.68 mW with the specification's macro figures.

==========================================  =====  ===========  ============  ==========  ========  =======
Kind                                        Cells  Internal mW  Switching mW  Leakage mW  Total mW  Share %
==========================================  =====  ===========  ============  ==========  ========  =======
Macro clock pins                            8      31.445       0.000         0.000       31.445    58.6
Macro data pins and the rest of each macro  8      0.000        0.000         1.031       1.031     1.9
Specification's macro figures               8      17.000       0.000         0.000       17.000    31.7
Clock tree buffers and inverters            1056   0.703        1.182         0.003       1.888     3.5
Clock gates                                 106    0.061        0.000         0.003       0.065     0.1
Registers                                   12717  2.194        0.000         0.011       2.205     4.1
Hold buffers (hold<N>)                      4088   0.000        0.000         0.001       0.001     0.0
Other combinational cells                   40496  0.001        0.003         0.038       0.042     0.1
Fill, tap and decap cells                   90809  0.000        0.000         0.000       0.000     0.0
total                                                                                     53.677    100.0
==========================================  =====  ===========  ============  ==========  ========  =======

The macro clock pins keep all of their workload power except the reference
macro's 0.21 mW, because only that macro's gate closes. The ungated clock tree of
``clk`` keeps its 1.85 mW. The registers fall from 10.47 to 2.21 mW, which the
ungated groups draw (``u_sched`` 0.77 mW, ``u_pt`` 0.66 mW, ``u_cdc`` 0.40 mW,
``u_ldr`` 0.19 mW), and every gated group is closed. Leakage, 1.09 mW, hardly
changes.

Release 1.1
-----------

Release 1.1 puts each macro clock pin behind its own gate (``pdec_icg``, an
``ICGx1``) and gates a few register groups. The predicted saving of a clock pin is
its power times one minus the duty of its enable (``ren_in`` for ``rclk``,
``wen_in`` for ``wclk``, ``ce_in`` for a message macro's ``clk``). A register
group saves its power times one minus its new gate's share. The APP write data and
address take the write enable's share, the APP read data the read enable's and
the message read data the share of cycles after a message read (``ce_in`` less
``we_in``, since a message write always comes with the chip enable). The crossing
unit's configuration word opens once for each snapshot landing and its status word
once for each status request, which are half the toggles of ``cfg_req`` and
``stat_req``. The APP and message words are on the path clock today, so their new
share is taken relative to its 93.8%.

.. list-table::
   :header-rows: 1

   * - Change
     - Power now, workload
     - Share, workload
     - Saving, workload
     - Saving, idle
     - Measured, workload (so-8)
   * - APP read clocks (rclk)
     - 11.435 mW
     - 0.4236
     - 6.591 mW
     - 11.435 mW
     - 6.592 mW
   * - APP write clocks (wclk)
     - 11.435 mW
     - 0.4171
     - 6.665 mW
     - 11.435 mW
     - 6.667 mW
   * - Message clocks (clk)
     - 8.576 mW
     - 0.1606
     - 7.199 mW
     - 8.576 mW
     - 7.199 mW
   * - APP write data and address
     - 0.403 mW
     - 0.4171
     - 0.224 mW
     - 0.000 mW
     - 0.113 mW
   * - APP read data
     - 0.383 mW
     - 0.4236
     - 0.210 mW
     - 0.000 mW
     - 0.072 mW
   * - Message read data
     - 0.905 mW
     - 0.0747
     - 0.832 mW
     - 0.000 mW
     - 0.776 mW
   * - Crossing unit, core-side configuration
     - 0.232 mW
     - 0.0003
     - 0.232 mW
     - 0.233 mW
     - not made
   * - Crossing unit, core-side status
     - 0.110 mW
     - 0.0156
     - 0.109 mW
     - 0.111 mW
     - not made
   * - Total
     -
     -
     - 22.060 mW
     - 31.789 mW
     - 21.419 mW

The crossing unit's two gates were not made. Its core-side configuration word is
the destination of a qualified crossing (``u_cdc.cfg_held`` to ``u_cdc.core_cfg``),
and a gate in front of it would change the structure that sign-off's crossings
check reads, for 0.34 mW.

At the workload the changes made were predicted to save 21.72 mW, and sign-off's
power of so-8 is 22.42 mW below so-7's (70.08 to 47.66 mW). The measured column
takes each change from the power record of so-8 (``scripts/power_record.py`` on its
run folder). A macro clock pin's saving is its power in so-7 less its power in
so-8. A register group's is its registers' power in so-7 less, in so-8, its
registers' power and that of its new gate with the tree behind it (0.063, 0.074 and
0.034 mW), which the predictions left out. The listed changes measure 21.42 mW.
The other 1.00 mW comes with the new layout: the clock tree's buffers draw 3.68 mW
against 4.44 mW, the hold buffers 0.50 mW against 0.76 mW, while the 120 clock
gates draw 0.41 mW against 0.31 mW for 106.

Idle, the block draws 22.05 mW (5.05 mW without the specification's figures) in
pw-5 on so-8's layout, against 53.68 mW (36.68 mW) in pw-3 on so-7's, a saving of
31.63 mW where 31.45 mW was predicted for the changes made. The macro clock pins
draw nothing idle, the clock tree 1.71 mW (1.89 mW in 1.0.1), the clock gates
0.08 mW and the registers 2.19 mW (2.21 mW).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1 (so-7, pw-3)
     - 1.1 (so-8, pw-5)
   * - Power, workload
     - 70.08 mW
     - 47.66 mW
   * - Macro clock pins, workload
     - 31.65 mW
     - 11.20 mW
   * - Clock tree buffers, clock gates, workload
     - 4.44 mW, 0.31 mW
     - 3.68 mW, 0.41 mW
   * - Sign-off's clock power, workload
     - 4.75 mW
     - 4.09 mW
   * - Registers, workload
     - 10.47 mW
     - 9.32 mW
   * - Hold buffers, workload
     - 0.76 mW (4,088)
     - 0.50 mW (1,948)
   * - Registers behind a gate
     - 10,577 of 12,717 (83.2%)
     - 10,577 of 12,719 (83.2%)
   * - Power, idle
     - 53.68 mW
     - 22.05 mW

Register gating and the clock tree
----------------------------------

The share of registers behind a gate is unchanged at 83.2%. The APP write word and
the APP and message read words (1,286 registers) moved from the path gate, open
93.8% of the workload, to gates of their own, open 42.0%, 42.4% and 7.5% of it.
The registers left without a gate on ``clk`` are 1,620: the pass-through's 514,
which the specification keeps ungated, the schedule unit's 594, the crossing
unit's 260, the loader's 147 and small groups of the sequencer, the output unit
and the timing loop. The schedule unit and the loader must run while the block
idles to take the next codeword's first beat, and the crossing unit's core side
is the destination of the configuration snapshot, so none of these was gated.
With the 522 registers on ``ring_clk`` they draw 2.9 mW at the workload.

Each gate sits among the registers as a sink of the tree, with its own branch
below it, so a branch stops whenever its gate is closed. Of the 3.68 mW of the
clock tree at the workload, 1.67 mW is the ungated trunk on ``clk`` that feeds
every gate and the ungated registers. Moving gates up the tree would stop part of
that trunk, but the lane gates, the largest group (96 gates), cannot sit below the
path gate: a lane's main gate takes ``lane_active``, which is set one cycle after
the decoder starts and cleared one cycle after it stops, so it opens in a cycle in
which the path gate is closed. No gate was moved. The macro gates of 1.1 hang on
one branch buffer per macro column, placed beside the macros and fed two buffers
below the clock port (backend record), which adds two buffers to the tree.

Idle simulation of release 1.1
------------------------------

Run pw-3 simulated the idle block in Verilator, whose build of the netlist takes
16 minutes at four threads. The simulator runs the same
testbench in 6 s, and ``make power-idle`` now uses it. Runs pw-4 and pw-5 compare
the two on so-8's layout (release 1.1) with sign-off's TT parasitics of that run.
Run pw-4 is ``make power-idle`` as it stood at commit fda8b8e, in Verilator. Run pw-5 is
``make power-idle`` in the simulator, 9 minutes 42 s in all against 26 minutes,
most of it the two power analyses. Runs pw-6 and pw-7 repeat pw-5 with other
start states: the flops drawn with seed 2, and every variable of the block drawn
at random in a mode that the simulator still reports as a trial. Both simulators give the same window, 474.935 to 2,356.935 ns.

====  ==============================  ===========  ============  ==========  ========  ==============
Run   Simulation and start state      Internal mW  Switching mW  Leakage mW  Total mW  With figures mW
====  ==============================  ===========  ============  ==========  ========  ==============
pw-4  Verilator, all random, seed 1   2.9141       1.0406        1.0970      5.0517    22.0517
pw-5  flops random seed 1, rest 0     2.9143       1.0406        1.0976      5.0525    22.0525
pw-6  flops random seed 2, rest 0     2.9142       1.0406        1.0975      5.0523    22.0523
pw-7  all random, seed 1              2.9142       1.0406        1.0971      5.0520    22.0520
====  ==============================  ===========  ============  ==========  ========  ==============

The simulator's figure is 0.7 uW (0.015%) above Verilator's, so the idle power of
release 1.1 stays 22.052 mW (5.052 mW without the specification's macro figures).
The toggle rate of every one of the 234,112 pins and ports is the same in pw-4 and
pw-5, and 3,086 of them toggle at all. Neither simulation has delays, so neither
holds glitches. The runs differ only in the duty of 43,470 pins, every one of
them constant through the window at a value that follows the start state, which
the two simulators draw differently. Duty moves the leakage and the
state-dependent internal power of the cells, by less than 1 uW between any two of
pw-4 to pw-7.

Before ``power/activity.py`` read the simulator's escaped names, it found activity
for 144,291 of the 234,112 pins, and the power analysis of that activity stopped
with ``activity on 143505 of 233336 pins (61.50%)`` and
``FAIL: activity covers 61.50% of the pins, under 95%``. Read by the new script,
Verilator's VCD of pw-4 gives the same activity table as the old script, byte for
byte.

Idle power of release 1.2
-------------------------

Release 1.2 places 713 spare cells in 44 groups, 53 of them registers on the clock
trees (floorplan reference, section Spare cells). Run pw-8 is ``make power-idle``
on so-10's layout, run as pw-5 was on so-8's. The ECO stage's ``eco.v`` and
``eco.def`` of so-10 were copied into a build folder of its own, ``POWER_SPEF``
and ``POWER_RUN`` named so-10's sign-off folder (its TT parasitics and the
workload's activity), and the run took four threads. The simulation passed on the same window as pw-5, 474.935
to 2,356.935 ns, and the idle block draws 22.053 mW, 5.053 mW without the
specification's macro figures, 1 uW more than in 1.1.

The spare registers are clocked by the ungated tree and draw 0.058 mW idle
(0.057 mW on ``clk``, 0.001 mW on ``ring_clk``). The other spare cells have their
inputs tied and draw only leakage. The clock tree draws 0.05 mW less than in 1.1,
which nearly cancels the spare registers. The analysis found activity on 234,538
of 235,164 pins (99.73%). The 626 pins left without it are the open outputs of
the 616 spare gates, which lie on no net and so are not in the VCD, and ten
``CON`` pins, as in pw-5.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (so-8, pw-5)
     - 1.2 (so-10, pw-8)
   * - Power, idle
     - 22.052 mW
     - 22.053 mW
   * - Without the specification's macro figures
     - 5.052 mW
     - 5.053 mW
   * - Internal, switching, leakage
     - 2.914, 1.041, 1.098 mW
     - 2.891, 1.071, 1.092 mW
   * - Clock tree buffers and inverters
     - 1.706 mW (1,045)
     - 1.657 mW (1,127)
   * - Clock gates
     - 0.079 mW (120)
     - 0.087 mW (120)
   * - Registers
     - 2.190 mW (12,719)
     - 2.235 mW (12,772)
   * - Other combinational cells
     - 0.046 mW
     - 0.042 mW
   * - Macros, leakage and the rest
     - 1.031 mW
     - 1.031 mW
   * - Pins that toggle
     - 3,086 of 234,112
     - 3,123 of 235,324
   * - Check run against sign-off, without the macro figures
     - 30.604 against 30.660 mW (-0.18%)
     - 30.561 against 30.617 mW (-0.18%)

``make power-idle`` did not finish in pw-8. Both power analyses ran, and the target
then stopped at the record step after 9 minutes 16 s with
``FAIL: instance spare12_flop0 belongs to no unit and has no known top-level name``.
``scripts/power_record.py`` gave every instance a unit by its name, and the spare
cells (``spare00_*`` to ``spare43_*``) matched neither a unit nor the top-level names.
The script now takes them as top-level instances (commit a9ded77). Run pw-9 is the
same target in pw-8's build folder at that commit. It kept pw-8's simulation, ran
both analyses and the record step again and finished in 9 minutes: the idle block
draws 22.053 mW (5.053 mW without the macro figures) and the check run 30.561 mW
against sign-off's 30.617 mW (-0.18%, within its 1% bar), the figures above.

Failures and what is not covered
--------------------------------

Each check was seen to fail on a bad input.

- ``scripts/power_record.py`` on a copy of so-7's run folder without
  ``report.json`` stops with ``FAIL: .../report.json is missing``, and on one
  whose ``activity.tcl`` has ``{0, 0}`` in line 1,000 with
  ``FAIL: .../activity.tcl:1000: '0,' is not a number``.
- ``make power-idle`` with ``POWER_SPEF`` naming a missing file stops at once
  (``No rule to make target '/nonexistent/TT.spef'``).
- ``make power-idle POWER_SETTLE=5`` stops in the simulation, in Verilator and
  again in the simulator, with
  ``IDLE FAIL: readies low 5 cycles after reset, the snapshot has not landed``.
- ``power/activity.py`` on a copy of pw-5's VCD with the range of ``pt_out_data``
  written as ``[254:0]`` stops with ``range [254:0] of pt_out_data does not hold
  256 bits``, and on one whose second net of lane 0 is renamed to the first with
  ``g_lane[0].u_lane._0001_ is dumped twice``. A simulation that starts the
  variables outside the flops at X leaves 25,329 nets at X through the window,
  and the script stops with ``idle.vcd:60778: value x on _01784_``.
- ``make power-check`` against a run folder whose activity holds only the first
  100,000 lines of sign-off's stops with ``activity on 99214 of 236226 pins
  (42.00%)`` and ``FAIL: activity covers 42.00% of the pins, under 95%``.
- ``make power-idle`` on so-10's layout stopped at the record step on the first
  spare cell before the script knew the spare names (pw-8), as described in section
  Idle power of release 1.2.

The simulation has no delays, so the idle figure holds no glitch power, as
sign-off's does not. It is one seed of the unreset registers' start values, which
moves the figure by less than 1 uW (pw-5 to pw-7). All the macro figures rest on
the fake macros' typical views. The gating plan's figures are first-order estimates until 1.1 is laid out and
measured.

1.25 GHz grade
--------------

Run pw-12 is ``make GRADE=fast power-check`` on the grade's layout (be-20) with so-17's
activity and TT parasitics: 52.417 mW against sign-off's 52.492 mW (internal -0.09%,
switching -0.65%, leakage 0.00%), at most 57.0 mW.

The first idle figure of the grade, 22.182 mW in so-17's own checks, was not the
grade's: the idle bench ran ``clk`` at 941 ps whatever the grade, so the window
of 2,000 cycles was 1,882 ns long. The bench now takes ``+period_ns`` from the
grade's design description (0.941 by default, with the same clock edges as
before). Run pw-13, ``make GRADE=fast power-idle`` after that change, took 2,000
cycles of 800 ps (415.8 to 2,015.8 ns):

.. code-block:: text

   Kind                                        Cells  Internal mW  Switching mW  Leakage mW  Total mW  Share %
   Macro clock pins                            8      0.000        0.000         0.000       0.000     0.0
   Macro data pins and the rest of each macro  8      0.000        0.000         1.031       1.031     4.5
   Specification's macro figures               8      17.000       0.000         0.000       17.000    74.3
   Clock tree buffers and inverters            1109   0.736        1.284         0.003       2.023     8.8
   Clock gates                                 120    0.095        0.000         0.004       0.099     0.4
   Registers                                   12773  2.640        0.000         0.025       2.666     11.7
   Hold buffers (hold<N>)                      1544   0.000        0.000         0.000       0.000     0.0
   Other combinational cells                   41977  0.000        0.003         0.058       0.061     0.3
   total                                                                                     22.880    100.0

The idle block draws 22.880 mW, 5.880 mW without the specification's macro
figures, against 22.182 and 5.182 mW at 941 ps on the same layout: the internal
and switching power (4.759 against 4.061 mW) grows by 17.2% with the 17.6% faster
clock, and leakage (1.121 mW) stays.
