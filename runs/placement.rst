Placement runs
==============

These runs take the synthesized netlist through the floorplan, the grid, the
scan swap, global placement, stitching, repair at the slow corner and detailed
placement (``make place``). Timing is at the SS corner of all three flavors with
the functional constraints, ideal clocks and wires estimated from placement.
No clock tree is built and no hold repair is made at this stage, and nothing is
routed, so the ``drc`` column of ``runs.csv`` stays empty.

Two netlists were used. Runs place-1 to place-3 had the first one (51,544
cells, 12,687 registers), and place-4 to place-9 the second (50,640 cells, the
same registers), which the decoder's timing changes produced. place-8 and
place-9 read the functional constraints of commit d9f1805, which bound the
scan ports instead of giving them a budget.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - Hold (ps)
     - Static drop VDD / VSS
     - Overflow
   * - place-1
     - first run
     - stopped before placement
     -
     -
     -
   * - place-2
     - reset pins given an input delay outside the repository
     - +44.5
     -
     - 3.44% / 3.44%
     - 0
   * - place-3
     - grid with M5 at 2.7 um, M7 to M9 at 10.8 um
     - +43.4
     - -5.9
     - 1.47% / 1.58%
     - 0
   * - place-4
     - second netlist
     - +53.0
     - -6.0
     - 1.90% / 1.88%
     - 0
   * - place-5
     - M6 at 2.7 um
     - +52.9
     - -6.0
     - 1.70% / 1.66%
     - 0
   * - place-6
     - a buffer on every switching port
     - +55.4
     - +19.8
     - 1.72% / 1.79%
     - 0
   * - place-7
     - signal routing from M2 instead of M1
     - +44.5
     - +10.0
     - 2.77% / 2.70%
     - 0
   * - place-8
     - constraints that bound the scan ports in mode func
     - +38.1
     - +13.3
     - 2.83% / 2.67%
     - 0
   * - place-9
     - setup repair aimed 30 ps past the period
     - +62.2
     - +21.5
     - 1.72% / 1.66%
     - 0
   * - place-10
     - ring node and crossings held in the east strip
     - +52.5
     - +23.3
     - 1.71% / 1.70%
     - 0

TNS is 0 in every run that placed. The target of no worse than -47 ps is met
in every one. place-10 is the run of the committed flow. From place-9 on the
repair aims 30 ps past the period, which left +62 ps for the clock tree at a
cost of 36 um2 of cells and 0.09 mW of leakage (repair changed the flavor of
9,028 cells, which left 954 more in LVT and SLVT than place-8). The runs differ by about 10 ps in slack from placement alone,
and the static drop by over one point, as the next sections explain.

Placement
---------

Up to place-9 the ring node and the crossings were placed around x = 40 um,
next to the units that their configuration word feeds and 170 um from the
ring and scan pins on the east edge. place-10 holds their 782 cells in the
east strip, as the floorplan plans. Their configuration word then crosses the
message macros on M5 to M7: routing use rises from 12.2% to 14.0% with no
overflow, 2.0% of the die (against 0.2%) asks for more than detailed routing
fills with ease, the tightest gcell (120%) lying beside the middle message
macro, and the worst slack moves to a shift-network register (+52 ps), with
the crossings keeping over 400 ps.

The lanes are not fenced. Global placement still stacks them from north to
south beside their memories, in the lanes band between x = 120 and 141 um:
the centres of lanes 0 to 7 lie between y = 120 and 142 um, lanes 8 to 15
between 84 and 110, lanes 16 to 20 between 62 and 73 and lanes 21 to 31
between 20 and 53. The shift networks fill the band between the APP column
and the lanes, and the resync logic the west band around the reference macro
(see ``doc/layout.png``). The two pass-through stages sit in their regions
along the north and south edges.

Unconstrained endpoints
-----------------------

place-1 stopped at the check before global placement::

    FAIL: 2 unconstrained endpoints, such as {u_ring.u_ring_rst_sync.stage[0]$_DFF_P_/D} {u_seq.u_rst_sync.stage[0]$_DFF_P_/D}

The first stages of both reset synchronizers have no clocked path, only the
``set_max_delay 941 -ignore_clock_latency`` from ``rst_n`` and ``ring_rst_n``,
and the timer's ``check_setup`` counts them as unconstrained. The sign-off
early run on the netlist passes them ("timed by set_max_delay alone"), so the
placement check now accepts an endpoint that a path exception bounds and names
it in the log. place-2 was run with the two input delays added by hand before
that change and is kept only for its grid figures.

Static drop
-----------

With straps every 5.4 um on M5 and M6 and every 21.6 um from M7 to M9, both
rails dropped 3.4% at the limits' macro powers and an input activity of 0.2.
The drop was spread over the lanes band (10 to 13 mV) with a peak of 21.6 mV
at a cluster of XOR cells beside the third APP macro. Trials in scratch builds
on the first netlist gave:

.. list-table::
   :header-rows: 1

   * - M5 / M6 pitch (um)
     - M7 to M9 pitch (um)
     - Drop VDD / VSS
     - Routing use
   * - 5.4 / 5.4
     - 10.8
     - 2.77% / 2.99%
     -
   * - 2.7 / 2.7
     - 10.8
     - 1.37% / 1.37%
     - 12.2%
   * - 2.7 / 2.7
     - 21.6
     - 1.91% / 1.82%
     - 12.1%
   * - 2.7 / 5.4
     - 10.8
     - 1.47% / 1.58%
     - 11.9%

The second netlist put the peak back at 1.9%, again at an XOR cluster, so M6
went to 2.7 um as well.

The peak is an artifact of the estimate. The input activity is propagated
through the logic, and the densities of the inputs of an XOR add up, so the
CRC network of ``pdec_check`` (32 bits folded in a cycle) gets several
transitions a cycle on its inner nets. In place-7 the 131 cells in a 6 um
square of that network draw 1.85 mW, 51 uW/um2 against about 1.5 uW/um2 over
the core, and drop 17.5 mV there, while no other 20 um tile drops more than
4.3 mV (0.7%). With one flat activity of 0.2 on every net instead, that peak
goes and a new one of 20 to 22 mV (3.2% to 3.5%) appears at the clock gate
``u_sched.u_path_icg``, which drives its whole gated clock net alone until the
clock tree is built. Away from these two points both rails stay under 0.7% in
either estimate. Padding the XOR cells by one site on each side lowered the
peak from 2.77% to 2.52% only and was not kept. Every shape of both nets is connected, and global
routing ends with no overflow on M1 to M7 (12.0% of the tracks used, the
tightest gcell at 119% of what detailed routing fills with ease).

Port buffers
------------

Sign-off wants a buffer at every port that switches. ``buffer_ports`` added
436 input and 347 output buffers, but repair then folded the buffer of
``ring_in_data[2]`` into an inverter pair 74 um from its pin. The port wires
are now dont-touch, and the floorplan check requires one buffer on each port
but the two clocks. The buffers cost nothing at the worst endpoint and moved
the worst hold slack at ideal clocks from -6.0 ps (``pt_in_data`` into the
north stage) to +19.8 ps.

Worst paths
-----------

The worst endpoints are short paths of deep logic, none of which crosses a
macro or a band. The order among them changes from run to run. In place-10::

    u_forward.stage[11]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  867.50  815.02   52.48 (MET)
    u_trs_angle.z[13]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  884.14  821.75   62.40 (MET)
    g_lane[30].u_lane.index[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  879.86  816.02   63.84 (MET)

.. list-table::
   :header-rows: 1

   * - Unit
     - Path
     - Slack (ps), place-7 / place-10
     - Span
   * - ``pdec_shift`` (forward)
     - ``group_shift`` select through the rotation into ``stage``
     - over 60 / 52
     - shift band
   * - ``pdec_trs_angle``
     - one CORDIC step, ``x`` and ``y`` updates, and ``step`` into ``z``
     - 45 / 62
     - 10 um, resync band
   * - ``pdec_lane``
     - Q = a - R_old and its comparison with min1 into ``index``
     - 47 / 64
     - 5 um, within one lane
   * - ``pdec_trs_loop``
     - frequency integrator ``fi``
     - over 60 / 66
     - resync band
   * - ``pdec_trs_corr``
     - products P and T into the ``p``, ``across`` and ``within`` registers
     - 44 / 66
     - 12 um, resync band
   * - ``pdec_check``
     - ``crc`` through six XOR levels and an OR tree to ``check_pass``
     - over 60 / over 180
     - 5 um, east of the APP column

In place-10, paths out of the macros keep 590 ps, paths into them 350 ps, the
register crossings 410 ps, and the port paths 66 ps (``dec_ready`` into the
sequencer's word count). No path needs an RTL change for placement. If the
clock tree takes more than about 50 ps from the worst of them, these changes
are cheap now:

- ``pdec_shift`` has two cycles for a rotation but does all of it in the
  first: five levels of 2:1 selection in both directions, the comparison
  ``k < group_wrap`` and the lane enable, while the second cycle only
  registers ``stage`` into ``data_out``. Moving two of the five levels behind
  ``stage`` balances the two cycles and keeps the latency of the
  specification.
- ``pdec_trs_corr`` forms ``across`` and ``within`` from two 9 x 9 products and
  their sum in one cycle. Registering the four products and adding them in the
  next cycle delays T by one cycle, far inside the 400 cycles that the
  specification allows for a correction.
- ``pdec_trs_angle`` makes one micro-rotation a cycle, a shift of ``y`` by the
  step count followed by a 32-bit add into ``x`` (and the same for ``y``).
  Registering the shifted operands and adding in the next cycle takes 16
  cycles more for a phase, within the same 400 cycles.
- ``pdec_check`` tests ``crc_next == 0`` in the cycle that folds 32 bits into
  the CRC. Testing the registered ``crc`` a cycle later removes the OR tree
  from the path and delays ``check_pass`` by one cycle.
- ``pdec_lane`` forms Q, saturates it and compares it with min1 in cycle 4 of
  the layer pipeline, in 32 copies. Those cycles are fixed by the
  specification, so a split there changes the specification too.

Sign-off before routing
-----------------------

``signoff run signoff/pdec.toml --early build/pdec/place.def`` on place-10
with the constraints of commit f56dc7c::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 18 s
    PASS  exceptions   3 of 3 items passed, 275 s
    PASS  constrained  19 of 19 items passed, 276 s
    PASS  sdc          21 of 21 items passed, 277 s
    SIGNOFF PARTIAL pdec (not signed off): 5 passed

On place-6 the same run had failed ``sdc``, because the functional
constraints then gave the stitched scan ports a budget that no port entry of
the limits covers. The constraints now bound them with ``set_max_delay``.
``make check-floorplan`` passes on place-10, and every fault input of
``make check-floorplan-faults`` and ``make check-place-faults`` is caught::

    macro_off_core: FAIL: macro u_msg.u_msg0.u_mem is not inside the core
    supply_loose: FAIL: supply pin g_lane\[0\].u_lane.app_result\[0\]$_DFF_P_/VDD is not on VDD
    unconstrained_output: FAIL: 1 unconstrained endpoints, such as llr_ready
    unmatched_constraint: FAIL: constraint matches nothing: get_ports llr_parity
    chain_break: FAIL: chain 8 forks or stops after 521 flops (0 SI loads)
    floorplan_utilization: FAIL: utilization at the floorplan 31.6%, not 46% within 1 point
    macro_orientation: FAIL: u_msg.u_msg0.u_mem is FIXED FS, not FIXED N
    pass_through_offset: FAIL: 1 pass-through bits change x, such as ['pt_in_data[0]']
    signal_pin_layer: FAIL: signal pins above M7: ['clk']
    supply_pin_layer: FAIL: VDD pins on ['M8'], not M9

Plain OpenROAD
--------------

place-11 ran the committed scripts under OpenROAD 26Q2 in place of the router
(``make place PNR=openroad``). The floorplan (19 s), the grid (158 s), the scan
swap (22 s) and the checks before placement pass and agree with the router's.
Global placement then diverges in the pass-through regions::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

Placing the two stages directly under their pins, instead of in regions,
would likely avoid it; this was not tried.

Open
----

- Hold is not repaired here. The macros' inputs will need hold buffers after
  the clock tree, for which the pin-side bands are kept at 40% density.
- The drop is estimated at the SS corner with an input activity of 0.2, not
  with the workload's activity, before the clock tree and without the supply
  bumps that sign-off may be given. Its peak (1.71% in place-10, 2.83% in
  place-8) lies at the CRC network for the reason above and is not a finding
  about the grid. It has to be judged again after the clock tree with the
  workload's activity.
- Shift mode is not timed by the flow. Timed by hand on place-10 with the
  shift constraints of commit f56dc7c, it meets by 412 ps in setup (a
  crossing bound) and 23 ps in hold at ideal clocks. On place-7 the ``set_max_delay 941`` from
  ``ring_clk`` to ``clk`` had also caught ``scan_en``, whose input delay is
  given on both clocks, and failed by 4,249 ps at every ``SE`` pin on ``clk``
  (``Startpoint: scan_en (input port clocked by ring_clk)``). The crossing
  bounds now start at registers.
