Release 1.3: FAIL_SEEN
======================

Release 1.3 gives bit 6 of ``STAT_DEC``, which reads 0 in release 1.2, the meaning
``FAIL_SEEN``: a sticky flag, set when a codeword leaves with ``dec_pass`` low and
cleared only by a core reset (interface specification, ``FAIL_SEEN``). The change is
made in the metal and via layers alone, on the routed layout of release 1.2 as
``make layout`` rebuilds it. The RTL, model, testbench and flow of release 1.2 stay
as they are. This folder holds the change as patches, which make applies to copies
in ``build/eco``, the edits of the layout, and the make rules of the release.

Function
--------

In the sequencer the flag is the register ``u_seq.fail_seen``, set in the cycle in
which the last word of a codeword is taken (``cw_done``) with ``cw_pass`` low and
cleared by the synchronized core reset. It fills bit 38 of the status word, between
``LIFT_ERR`` and ``LEN_ERR``, and reaches the ring like every other status bit.

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - In the layout
   * - ``u_seq.fail_seen``
     - ``clk``
     - the spare register ``spare37_flop0``, beside ``last_pass``
   * - ``u_cdc.stat_held[38]``
     - ``clk``
     - its register of release 1.2, whose input loaded a constant 0
   * - ``u_cdc.ring_status[38]``
     - ``ring_clk``
     - its register of release 1.2
   * - ``u_ring.shadow[38]``
     - ``ring_clk``
     - its register of release 1.2

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``pdec_seq.patch``
     - the RTL change, in the sequencer alone
   * - ``model.patch``
     - ``FAIL_SEEN`` in the model, with the core reset, the ring reset and the
       ring's status copy, and the status after each codeword and each reset in
       the generated vectors
   * - ``fail_*.toml``
     - the five scenarios' cases
   * - ``pdec_tb.patch``
     - bit 6 compared with the model in every run, and the five scenarios
   * - ``design.py``
     - the design description of release 1.3 (``build/eco/design.json``)
   * - ``changes.txt``
     - the 36 edits of the layout (metal-only ECO record)
   * - ``pairs.txt``
     - the spare register paired with the RTL register whose part it plays
   * - ``mutants.txt``, ``mutants.py``
     - hand mutants of the changed lines and their run
   * - ``reset_x_tb.patch``
     - the four-state reset check with ``u_seq.fail_seen`` sampled
   * - ``eco.mk``, ``bench.mk``, ``checks.mk``
     - the make rules below

The sign-off configuration of the release is ``signoff/pdec_eco.toml``. It includes
the same locked limits as release 1.2, judges the layout in ``build/eco``, freezes
its base layers, ports, pin shapes and order, outline and the layers the change
leaves alone against release 1.2's layout, and carries the release's targets as
goals.

Testbench
---------

Sign-off allows at most twelve runs in a design description, so release 1.3 keeps
the twelve runs of release 1.2, and five of them run a scenario of their own after
their test, selected by ``+eco=NAME``. Every run compares bit 6 of every
codeword's ``STAT_DEC`` with the model. The workload run is unchanged, since its
activity is the power workload.

.. list-table::
   :header-rows: 1

   * - Run
     - Scenario
   * - ``iterations``
     - ``fail_sticky``: a failing codeword sets the flag, passing codewords after
       it leave it set
   * - ``core_reset``
     - ``fail_core_reset``: a core reset alone, in mid-traffic, clears it
   * - ``ring_reset``
     - ``fail_ring_reset``: a ring reset alone, in mid-traffic, leaves it set
   * - ``reset_phase``
     - ``fail_reset_read``: a ring read of 0x40 and then 0x44 in the first cycle
       after each reset ends
   * - ``abandon``
     - ``fail_at_reset``: a failing codeword that leaves in the cycle of a core
       reset

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``eco-rtl``, ``eco-bench-inputs``
     - the patched RTL, model, vectors, testbench and design description in
       ``build/eco``
   * - ``eco-bench-runs``
     - every run of the design description on the patched RTL (CI runs it as
       ``eco-bench-ci``)
   * - ``eco-bench-released``
     - the same testbench on release 1.2's RTL, where every scenario must count
       errors of its own
   * - ``eco-mutants``
     - every hand mutant of ``mutants.txt`` must fail a run (about 35 minutes)
   * - ``eco-synth``
     - synthesis of the patched RTL, the netlist that sign-off's equiv compares
   * - ``metal-eco``
     - the layout of release 1.3 from release 1.2's routed database and
       ``changes.txt``
   * - ``eco-equiv``, ``eco-equiv-base``
     - equivalence of 1.3's layout netlist with the patched RTL, with the spare
       register paired by ``pairs.txt`` (exit 0 is the only pass), and the same job
       on release 1.2's netlist, which must not pass
   * - ``eco-views``, ``eco-views-update``
     - the hand-off views of the layout in ``build/eco/views``, and the text views
       copied to ``views/1.3``
   * - ``eco-checks``
     - every own check on 1.3's layout, views and RTL
   * - ``eco-spares``
     - the spares in use and left, by master and clock domain
   * - ``eco-signoff``
     - the layout, views, sign-off, own checks and equivalence of release 1.3;
       ``make signoff`` runs it after release 1.2's
   * - ``eco-picture``
     - ``doc/layout_eco.png`` with the changed nets drawn

They need the project's Python environment, for example
``PYTHON=build/venv/bin/python``.
