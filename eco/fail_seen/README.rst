Trial ECO: FAIL_SEEN
====================

The trial gives bit 6 of ``STAT_DEC``, which reads 0 in the released block, a meaning of its
own: ``FAIL_SEEN``. It is to be made in metal alone on the released layout. The RTL and the function
of release 1.2 are unchanged. The trial exists only in this folder, as patches that are applied
to copies in a build folder of its own, and in the sign-off configuration
``signoff/pdec_trial.toml``.

Function
--------

``FAIL_SEEN`` is a sticky flag. It is set when a codeword goes out with ``dec_pass`` low, which
is a codeword that was not accepted and ran ``DEC_CFG.MAX_ITER`` iterations. It stays set over
later codewords, accepted ones too. It is cleared by a core reset exactly as ``LEN_ERR`` is, and
its reset value is 0. A ring reset alone leaves it set in the core. The ring's copy then reads 0
until the next status capture, as every status bit does.

In the sequencer the flag is the register ``fail_seen``, set in the cycle in which the last word
of a codeword is taken (``cw_done``) with ``cw_pass`` low and cleared by the synchronized core
reset. It fills bit 38 of the status word, between ``LIFT_ERR`` and ``LEN_ERR``, and reaches the
ring like every other status bit.

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Loaded
   * - ``u_seq.fail_seen``
     - ``clk``
     - set by ``cw_done`` with ``cw_pass`` low, cleared by the core reset
   * - ``u_cdc.stat_held[38]``
     - ``clk``
     - with the rest of the status word, whenever the previous word has been taken
   * - ``u_cdc.ring_status[38]``
     - ``ring_clk``
     - from ``stat_held`` on the synchronized request
   * - ``u_ring.shadow[38]``
     - ``ring_clk``
     - from ``ring_status`` by a read of 0x40

The ring reads the flag as bit 6 of ``STAT_DEC`` at 0x44, which returns ``shadow[39:32]``. A read
of 0x40 must come first, because it fills the shadow.

Building and checking
---------------------

The make targets come from ``eco/trial/trial.mk`` and work in ``TRIAL_BUILD`` (default
``build/trial``). They need the project's Python environment for the model, for example
``PYTHON=build/venv/bin/python``.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``trial-rtl``
     - ``rtl/`` copied and ``pdec_seq.patch`` applied, the model copied with ``model.patch`` and
       every case generated again with the scenario ``fail_seen.toml``, the testbench copied
       with ``pdec_tb.patch``, and ``design.json`` naming these copies. Its bench runs are the
       workload and the trial run.
   * - ``trial-synth``
     - synthesis of the patched RTL into ``synth/pdec.v``, as ``make synth`` does
   * - ``trial-equiv``
     - equivalence of ``TRIAL_NETLIST`` (default ``metal.v``) with the patched RTL, as
       ``make equiv`` does. Only exit code 0 is a pass.
   * - ``trial-bench``
     - the trial run ``+test=fail_seen +seed=15`` on the patched RTL.
       ``TRIAL_BENCH_RTL=released`` builds the same testbench on ``rtl/`` instead.

The trial run reads ``STAT_DEC`` after the reset, sends a codeword that does not converge in
two iterations and then a clean one, and resets the core. It expects 0x00 after the reset, bit 6
set after the failing codeword and still set after the clean one, and 0x00 after the core
reset. Every codeword's ``STAT_DEC`` is compared in full, with bit 6 expected from the model's
pass flags, and the status at the end of the case comes from the patched model.

The checks were seen to fail on released inputs. ``trial-equiv`` fails on the 1.1 netlist, where
bit 6 is still 0, and ``trial-bench`` with ``TRIAL_BENCH_RTL=released`` ends in ``BENCH FAIL``.

Once the trial layout has been written to ``metal.def``, ``metal.gds`` and ``metal.v``, it is
made by ``make metal-eco`` from the edits in ``changes.txt`` (the metal-only ECO record gives the
method and results) and judged by ``signoff run signoff/pdec_trial.toml --only
equiv,slack,corners,routing,drc,lvs,electrical,bench,frozen --out build/signoff/trial``. Its
``[frozen]`` table holds the base layers, ports, pin shapes and outline to the layout of release
1.2.
