Placement runs
==============

These runs take the synthesized netlist through the floorplan, the grid, the
scan swap, global placement, stitching, repair at the slow corner and detailed
placement (``make place``). Timing is at the SS corner of all three flavors with
the functional constraints, ideal clocks and wires estimated from placement.
No clock tree is built and no hold repair is made at this stage, and nothing is
routed, so the ``drc`` column of ``runs.csv`` stays empty.

Two netlists were used. Runs place-1 to place-3 had the first one (51,544
cells, 12,687 registers), and place-4 to place-6 the second (50,640 cells, the
same registers), which the decoder's timing changes produced.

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

TNS is 0 in every run that placed. The target of no worse than -47 ps is met
with 55 ps to spare.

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
went to 2.7 um as well. Every shape of both nets is connected, and global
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

The worst endpoints of place-6 are short paths of deep logic, none of which
crosses a macro or a band::

    u_check.check_pass$_SDFF_PP0_/D (SDFHx2_ASAP7_75t_R)  873.04  817.64   55.40 (MET)
    u_trs_angle.x[10]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  883.76  821.54   62.22 (MET)
    u_trs_angle.x[11]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  883.82  819.08   64.74 (MET)
    u_sched.head_read[13]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  881.21  813.11   68.10 (MET)

.. list-table::
   :header-rows: 1

   * - Unit
     - Path
     - Slack (ps)
     - Span
   * - ``pdec_check``
     - ``crc`` through six XOR levels and an OR tree to ``check_pass``
     - 55
     - 5 um, east of the APP column between the third and fourth macros
   * - ``pdec_trs_angle``
     - one CORDIC step, ``y`` into ``x`` and ``x`` into ``y``
     - 62
     - 10 um, resync band
   * - ``pdec_sched``
     - ``head_read`` update
     - 68
     - shift band
   * - ``pdec_trs_corr``
     - product into the ``across`` and ``within`` accumulators
     - about 100
     - 15 um, resync band
   * - ``pdec_lane``
     - minimum update
     - 102
     - within one lane

Paths out of the macros keep 580 ps, paths into them 320 ps, and the port
paths over 100 ps (``trs_first`` into the descrambler's beat count). No path
needs an RTL change for placement. If the clock tree takes more than about
50 ps from these paths, two units are the first to change, and both changes
are cheap now:

- ``pdec_check`` tests ``crc_next == 0`` in the cycle that folds 32 bits into
  the CRC. Testing the registered ``crc`` a cycle later removes the OR tree
  from the path and delays ``check_pass`` by one cycle.
- ``pdec_trs_angle`` makes one micro-rotation a cycle, a shift of ``y`` by the
  step count followed by a 32-bit add into ``x`` (and the same for ``y``).
  Registering the shifted operands and adding in the next cycle takes 16
  cycles more for a phase, far inside the 400 cycles that the specification
  allows for a correction.

Open
----

- Hold is not repaired here. The macros' inputs will need hold buffers after
  the clock tree, for which the pin-side bands are kept at 40% density.
- The drop is estimated at the SS corner with a uniform input activity of 0.2,
  not with the workload's activity, and without the supply bumps that
  sign-off may be given.
- In mode func the constraints give ``scan_in`` and ``scan_out`` port delays
  that no port entry of the limits covers. Sign-off's early run fails ``sdc``
  on them once the chains are stitched; before stitching they drive nothing
  and are not judged.
- Scan shift mode was not timed at placement.
