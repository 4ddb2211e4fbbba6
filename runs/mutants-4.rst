Mutants 4: checks at the macro and clock gate pins, as an extra bench
====================================================================

The main bench looks at the ports alone, because the sign-off's design check
refuses a main bench that reaches inside the design. Six survivors of the
mutants-3 draw change only pins of the macros and clock gates: 5, 10 and 14 of
the all-modules draw and 90, 103 and 109 of the control draw. This run adds a
second bench top, ``kottayam_str_macro_tb`` in ``tb/kottayam_str_macro_tb.sv``,
which runs the main bench unchanged and binds checks to every
``RM_IHPSG13_2P_512x32_c2_bm_bist``, ``RM_IHPSG13_1P_64x64_c2_bm_bist`` and
``sg13g2_slgcp_1``. Those are the names that the mutant check keeps in its
flattened netlist. ``signoff/kottayam_str.toml`` declares it as an
``[[extra_bench]]`` with the runs ``+test=bist`` and ``+test=quarter``, and the
sign-off accepted it: the design check passed 14 of 14 items.

Sign-off run ``--only lock,design,bench,coverage,mutants`` (build/signoff/function-3)
on the RTL of release 1.0, which is unchanged, with the benches of this branch.
The draw is that of mutants-3.

The checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - Rule, from the interface and the specification
     - Seen to fail on
   * - March C- at each bank's BIST port
     - ``up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)`` over 512
       words, writing through port A and reading through port B, then the other
       way. Each access is on the right port with the right enables, address,
       word and mask, one port at a time, and each read returns the word that
       the march expects. No BIST access while ``BIST_EN`` is low.
     - 5 (port A access with ``BIST_EN`` low, both ports, wrong port, enables,
       address), 109 (word written, word read back)
   * - March C- at each context and coefficient macro
     - The same march over 64 words, once in each pass of the banks
     - 109 (word written, word read back)
   * - Idle cycles at ``BIST_EN``
     - Every change of ``BIST_EN`` has a cycle with every memory enable low on
       either side, except when ``rst_n`` and ``trst_n`` are low together
     - 90
   * - Bank capture clocks
     - The gated clock of a bank's capture row rises only at the edge after a
       read of that bank, or while ``BIST_EN`` is high
     - 14
   * - Context word clock
     - The gated clock of the context word rises only at the edge after a read
       of the context macros, or while ``BIST_EN`` is high
     - 10
   * - Processing branch clock
     - The processing branch stays off after ``rst_n`` or BIST until a sample
       is written to a FIFO bank, except while ``BIST_EN`` is high
     - 103
   * - Clock gate test enables
     - Every gate's test enable is low, as ``scan_en`` is in every run
     - 14, with the error limit raised (the capture clock check stops the run
       first)

Each survivor's run repeats with its ``mutants/runs/NUMBER.log.cmd``. The first
failing messages::

   5    macro check: bank 0 BIST access with BIST_EN low
   10   macro check: context word clock rose without a read at the edge before or BIST
   14   macro check: capture clock of bank 7 rose without a read at the edge before or BIST
   90   macro check: bank 3 has a memory enable high next to the rise of BIST_EN
   103  macro check: processing branch clock rose before any sample reached a FIFO bank after rst_n or BIST
   109  macro check: macro 17 BIST writes 0000000000000000 under mask ffffffffffffffff at element 1 w1 at address 0

With ``+verilator+error+limit+1000000`` the runs go on past the first error.
Mutant 5 in the bist run then also gives ``BIST access on both ports``,
``BIST access on port A``, ``BIST write enable 1 read enable 1`` and ``BIST
address``. Mutant 109 gives ``bank N read 00000000 on port B for element 2 r1
... expected all 1``, and mutant 14 gives ``clock gate ... has its test enable
at 1 with scan_en low``.

Three guards make sure that the checks ran. A bist run must complete at least
one whole march on every macro, every bank and single-port macro must have
its check, and a gated clock must be seen after reads of its macros. These
fail on none of the six mutants. They were seen to fail on scratch copies: an
engine that stops after pass 0 (``macro slot 0 never completed March C-`` on
every bank, after ``BENCH PASS`` of the main bench), and checks whose instance
names were changed (``no FIFO bank slot``, ``was read 160 times, but no edge of
its gated clock was seen``).

Mutant 90 makes ``BIST_EN`` rise with the busy flag, two cycles early, while the
functional accesses of the cycle before may still be running. The main bench
set the run bit only after draining all traffic, so nothing was running. Its
run that ``trst_n`` aborts now sets the run bit in mid-traffic, on 8 carriers
at one sample per 12 cycles each. That case is specified in the interface
("BIST start and traffic") and no run tried it before.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - mutants-3
     - Main bench alone (this run)
     - With the extra bench
     - Bar
   * - All modules
     - 26 of 30
     - 26 of 30
     - 29 of 30
     - 26
   * - Control
     - 16 of 20
     - 16 of 20
     - 19 of 20
     - 14
   * - Lines
     - 99.4%
     - 99.4%
     - 99.4%
     - 90%
   * - Branches
     - 98.3%
     - 98.6%
     - 98.6%
     - 90%

The release bar counts the main bench alone. The sign-off reports the figures of
the design's own bench next to those with the extra bench, and at a release only
the former count, so the figures that bind at a release stay 26 of 30 and 16 of
20, those of mutants-3. The branch figure of the main bench rose from 98.3% to
98.6% with the new reset sequence of runs/fills-1.rst, which starts with
``test_mode`` high and so takes the bypass arm of ``reset_sync`` (line 25). That
arm is reached at time zero, not tested with scan. The extra bench adds its two
runs to each mutant's runs, and the mutant check took 200 s with 6 jobs (251 s
in mutants-3). The 12 runs of the main bench took 1.54 s together.

``make ci SIGNOFF_JOBS=6 THREADS=6`` with both benches and the fill step passed all
7 steps in 11 min 36 s: the sign-off run 3 min 10 s, the fill step 35 s, placement
and the floorplan check under half a minute, the equivalence proof of the placed
netlist 6 min 50 s and the early constraint checks 39 s. Synthesis was up to date
from an earlier ``make synth`` of the same RTL.

Survivors 6 (the Gardner detector's ``mid_q`` never reset, argued equivalent in
mutants-3) and 107 (``token_epoch`` never reset) remain. Neither changes a
macro or clock gate pin in any run.

Not checked
-----------

* The checks see the macros and clock gates only. The bist and quarter runs
  alone run them, so a fault that shows at those pins only in other runs is
  not covered.
* The idle cycle rule is waived for 20 ns after ``rst_n`` and ``trst_n`` are low
  together, where the interface lets BIST stop at once. A fault inside that
  window is not seen.
* The check of the processing branch judges only the time between a reset or
  BIST and the first sample. While bursts run it does not judge the branch.
* The gate checks know their gate by the instance name (``u_capture_gate``,
  ``u_word_gate``, ``u_pipe_gate``), which a renaming in the RTL would break.
  The guards above fail in that case.
