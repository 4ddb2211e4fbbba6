Fills 1: the bench from random register fills
=============================================

Every register of the RTL has an asynchronous clear, so in silicon the level of
``rst_n`` clears them all, whatever they held at power-up. The simulator clears
such a register only on an edge of its reset net. The bench of release 1.0
drove ``rst_n`` and ``trst_n`` low from time zero, so neither port had an edge,
and the derived resets (the outputs of ``u_core_reset_sync``,
``u_test_reset_sync`` and ``u_result_reset_sync``) fell only when the fill had
left their second stage at 1. Registers on gated clocks then kept their fill
through reset, and the RTL's assertions judged at the first ``clk`` edge while
a synchronizer filled with 1 still showed its reset released.

The cause is in the bench, not in the design, so the RTL is unchanged.

Failing runs
------------

The runs used the sign-off's simulator build (Verilator, ``--x-initial unique``)
with ``+verilator+rand+reset+2 +verilator+seed+N``, where N is called the fill
below. On the bench of commit 0c6b3e8, 340 of 480 runs failed over fills 1 to
40. The failures take three forms::

   fill 3 test=single  [4000] %Error: context_store.sv:124: Assertion failed in
                       kottayam_str_tb.dut.u_burst_processor.u_context_store.one_access
   fill 4 test=single  [4337000] %Error: nco.sv:174: Assertion failed in
                       kottayam_str_tb.dut.u_burst_processor.u_nco.retiring_late
   fill 5 test=single  ERROR at cycle 514: carrier 8 result 0 (epoch 0 sample 0):
                       expected on-time 0 0, got midpoint 2047 2047

A scratch copy of the bench printed the synchronizer stages just after time
zero and the resets that fell:

.. list-table::
   :header-rows: 1
   :widths: 8 22 14 56

   * - Fill
     - Core synchronizer, ``bist_busy``
     - Core reset falls
     - What follows
   * - 3
     - 11, 0
     - at the first edge
     - The context store's assertion judges at that edge, before the reset.
   * - 4
     - 00, 1
     - never
     - The pipeline tokens on ``pipe_clk`` keep ``token_ontime`` = 1, and a
       stale correction trips ``retiring_late``.
   * - 5
     - 10, 0
     - never
     - The NCO keeps a filled parity and the first result is a midpoint.
   * - 7
     - result synchronizer 10
     - never (result)
     - ``STATUS`` shows ``bist_done`` 1 and fail bits after reset. Seen only
       with a first fix that asserted the resets after time zero without the
       bypass.
   * - 8, 9
     - 11, 1
     - at the first edge
     - A filled ``bist_busy`` already holds the core synchronizer's input low,
       so the edge of ``rst_n`` never reaches it, and ``write_clock_on`` or
       ``written_in_time`` judges at the first edge.

Fix
---

``rst_n``, ``trst_n`` and ``test_mode`` now start high. A quarter period after
time zero ``start_block`` asserts both resets with ``test_mode`` still high, so
every reset synchronizer is bypassed and the edge reaches every reset pin.
``test_mode`` falls an eighth of a period later, while both resets are low and
every synchronizer holds 0, and the first ``clk`` edge comes at half a period.
Nothing else in the bench changed, and the reset is released at cycle 55 as
before.

With the bypass alone the edge reaches the registers behind the BIST hold too,
which a first fix that only asserted ``rst_n`` and ``trst_n`` after time zero
missed (fills 4 to 9 still failed, and fill 7 in the way the table shows).

The fill step
-------------

``make bench-fills`` (``scripts/bench_fills.sh``, a step of its own in
``make ci`` after the sign-off run) builds the bench once and runs all twelve
runs of ``design.json`` from fills 3, 4 and 5, four at a time. A run passes on
exit status 0 and ``BENCH PASS`` as its last line, with no ``BENCH FAIL``,
``%Error`` or ``ERROR`` line. ``make bench-fills-broken`` runs the same step on
the bench of commit 0c6b3e8 and passes only when the step fails::

   bench_fills: 3 of 36 runs pass
   bench_fills: 33 runs failed
   bench_fills: FAIL
   bench-fills-broken: the old reset sequence failed as it must

The step now builds that commit's packages and list of runs with its bench,
and runs a zero start beside the fills (``runs/fills-2.rst``).

The project's simulator, with its random two-state start of the design, was
tried first on the old bench. It failed 24 of 72 runs over six fills, all on
``write_clock_on`` at the first edge, and never showed the registers that keep
their fill, so the step uses the sign-off's simulator instead
(``tools/README.rst``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Runs
     - Bench of 0c6b3e8
     - This bench
   * - Fills 1 to 40, 12 runs each
     - 140 of 480 pass
     - 480 of 480 pass
   * - ``make bench-fills`` (fills 3, 4, 5)
     - 3 of 36 pass
     - 36 of 36 pass, 23 s with the build
   * - Sign-off bench (``--only lock,design,bench``, build/signoff/bench-1)
     - 16 of 16
     - 16 of 16, figures unchanged (burst 32 cycles, power window 84,099 to
       124,188 ns)

The synthesized netlist of this tree and that of commit 0c6b3e8 are the same
file (``make synth THREADS=6`` in both, sha256 ``b78b14093825c2f1c50547675fbd3f1f571faaa62868556cc674dc6820fa3018``), as
no RTL file changed.

Not checked
-----------

* The fills are those of one simulator. The sign-off's gate-level runs use
  three of them on the netlists, and were not repeated here.
* Synthesis warns that a change of ``test_mode`` reaches some resets by two
  paths that act against each other (SV-265). The bench changes ``test_mode``
  only while every reset is asserted and before the first ``clk`` edge, where
  a pulse could release nothing that a clock edge would act on. This was read
  from the RTL, not simulated on the netlist.
* The other benches of the project (scan shift, unknown outputs after reset,
  power activity) keep their own reset sequences and were not run from fills.
