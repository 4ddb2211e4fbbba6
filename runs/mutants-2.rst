Mutants 2: an offer check in the result monitor
===============================================

Sign-off run ``--only design,bench,coverage,mutants`` (build/signoff/mutants-2) on the RTL
of commit 0e18b0b with the testbench changes of this record. The first whole run
(signoff-1) had caught 25 of 30 in the all-modules draw and 15 of 20 in control.

Survivor 99 (``'~out_valid_q' stuck at 0`` in ``u_output_stage.out_free``) made
``out_valid`` wait for ``out_ready``, which a valid/ready port must never do. The result
monitor now checks every 128 cycles while ``out_ready`` stays low: when the model owes a
result and ``out_valid`` has stayed low since the last checkpoint, the run fails. The
check catches the mutant in the stall and overflow runs. The 128-cycle bound is the
testbench's own, because the specification gives no latency limit.

.. list-table::
   :header-rows: 1

   * - Draw
     - signoff-1
     - mutants-2
     - Bar
   * - All modules
     - 25 of 30
     - 24 of 30
     - 26
   * - Control
     - 15 of 20
     - 16 of 20
     - 14

The all-modules count fell because commit 0e18b0b added a survivor (the context word's
clock-gate enable stuck at 1). The survivors left in the all-modules draw change no
output at the ports with the kit's fault-free macro models:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no port shows it
   * - 5, ``u_mbist_controller.a_write_q`` stuck at 1
     - The extra port-A writes store the word the macro already holds.
   * - 6, ``gardner_detector`` ``mid_q`` never reset
     - The first burst after any reset restores ``mid_q`` from the context word
       before a result uses it.
   * - 10, context word clock-gate enable stuck at 1
     - Extra clock edges reload the same macro output.
   * - 14, a bank capture gate's test enable inverted
     - Extra clock edges reload the same capture value.
   * - 17, ``u_run_sync.stage1_q`` never reset
     - The stage samples the run bit, which ``trst_n`` holds at 0.
   * - 19, test reset bypass inverted
     - The BIST logic leaves reset two ``clk`` edges earlier, which nothing can
       use before the TAP's three ``tck`` edges.

As evidence, not proof, a scratch copy of the testbench that digests every output in
every cycle after reset gave the same digests with each survivor as without it, in all
twelve runs, and a different digest with a mutant that the bench catches. Coverage in
the same run: lines 94.5%, branches 95.4%. The whole check took 4 min 34 s.

The all-modules bar is not met. It stays open in ``signoff/pending``.
