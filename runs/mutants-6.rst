Mutants 6: survivors of the 8-tap draw
======================================

The 8-tap draw left three mutants that the main bench did not catch: 0
(``token_restore`` never reset), 14 (``tap_controller.holding_q`` never reset)
and 106 (bit 1 of the coefficient store's age counter inverted). One new bench
run answers 14, an equivalence proof answers 106, and 0 is left with its
reading. The RTL is unchanged, so the draws are those of mutants-5.

The snapshot run
----------------

Mutant 14 keeps the STATUS holding register through both resets. With ``clk``
running, every STATUS load is answered with a new snapshot before the next
Capture-DR, so the old contents never reach ``tdo``. They can be seen only
while ``clk`` is stopped, where a second STATUS load withdraws the first
request and Capture-DR loads the holding register as it stands. That rule was
not in the interface, so ``doc/interface.rst`` (Status snapshot) now states it,
with the clear by ``rst_n`` and ``trst_n`` together.

``+test=snapshot`` sets two drop flags and ``config_error``, reads them and
stops ``clk``. It then reads the holding register three times, each time by
two STATUS loads and a Capture-DR: with no reset, after ``rst_n`` alone and
after both resets. It expects the flags twice and then zeros. It
then restarts ``clk``, checks a fresh snapshot with the flags cleared and runs
traffic on eight carriers. It follows ``resets`` in the same run, since the
bench has twelve runs already (``+test=resets,snapshot`` in ``design.json`` and
``designs/kottayam_str_t8.json``), and adds 0.1 s of simulation.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Run
     - Check
     - Seen
   * - ``snapshot``
     - Zeros after both resets with ``clk`` stopped
     - Fails on mutant 14 applied by hand, at 6 and at 8 taps, from fills of
       0, 1 and random (``+verilator+rand+reset+0``, ``1``, ``2``); passes on
       the RTL at both sizes from the same three fills
   * - ``snapshot``
     - The last snapshot with ``clk`` stopped, also after ``rst_n`` alone
     - Passes at both sizes; it shows that the double load reads the holding
       register, so the zeros above are not a capture before an answer

::

   snapshot: with clk stopped: valid 1 done 0 fail 0000000000000000 config_error 1 drop 8000010000000000
   snapshot: after rst_n alone with clk stopped: valid 1 done 0 fail 0000000000000000 config_error 1 drop 8000010000000000
   snapshot: after both resets with clk stopped: valid 0 done 0 fail 0000000000000000 config_error 0 drop 0000000000000000

On mutant 14 the last of these lines became::

   ERROR at cycle 17906: STATUS after both resets with clk stopped: valid 1 done 0 fail 0000000000000000
   config_error 1 drop 8000010000000000, expected valid 0 ...

Mutant 106 is equivalent at 8 taps
----------------------------------

The age counter counts the cycles that a coefficient row waits for a cycle
without a read, and ``hold`` rises when it reaches ``TAPS - 4``. The mutant
counts 0, 3, 6, 5, 4, 7, 2, 1 where the design counts 0 to 7. Both sequences
repeat every eight steps and reach 4 at the fourth step, which is exactly when
the 8-tap store holds the pipeline, so ``hold`` is the same in every cycle. At
6 taps the hold falls at age 2, which the mutant reaches only at the sixth
step.

Equivalence from reset proves it. The coefficient store alone
(``coefficient_store`` at ``TAPS=8``, with both SRAM macros as boxes compared at
their pins) was synthesized from the RTL and from a copy with the mutant, and
the two netlists were compared from a reset of ``rst_n``, ``capture_reset_n``
and ``test_reset_n``, with every input free afterwards, the three clocks
ticking independently and the resets free to return. The checker proved them
equivalent in 1.6 s and its proof certificate was accepted. The same job at
``TAPS=6`` finds the difference at ``hold``, as it must. The unit's inputs are
free, so the proof covers every way that the block can drive them. The
design's ``written_in_time`` assertion would catch the mutant as soon as a row
waits two cycles (the age reaches 6), but the mutant check reads the RTL
without its assertions.

The mutant check did not replace the mutant, so the control figure below
still counts it as a survivor.

Mutant 0 is left with its reading
---------------------------------

Mutant 0 keeps the 12 restore bits of the pipeline tokens through ``rst_n``.
The processing clock stops in reset and starts again only for the first burst
after it (or for BIST, which shifts zeros through), so the stale bits move
ahead of that burst's tokens, and never with a valid token. Their effects are these:

* the Gardner detector and the loop filter load ``prev``, ``mid``, the
  integrator and the gains from the context word, and their write-back
  registers take the current state. The first burst's own restore, which
  follows, loads them again before any on-time result reads them,
* a stale bit at the last stage marks a retiring carrier drained. After reset
  no carrier retires until the second burst starts, which clears the mark,
  and by then the first burst's 32 reads have pushed the stale bits out,
* the write-back registers that the stale loads changed are loaded again by
  the second burst's restore, before the first write-back.

So no port should differ. This was not proved:

* Equivalence from reset of the whole 8-tap block against the mutant (as
  ``make equivalence-release`` runs it) found a difference at the write data
  of a context macro (``A_DIN``) in 72 s. The macros are compared at their
  pins in every cycle, written or not, and the reading expects the
  write-back word to differ in cycles without a write. The trace of the
  difference was not matched to a write or to the absence of one.
* With the write data of every 64x64 macro forced to 0 in cycles without a
  write, in both designs alike, the checker gave no answer: it found no
  relation between the registers in 639 s on the whole block, and in 616 s
  on the burst processor alone at ``TAPS=8``. A second run on the burst
  processor, with the search allowed 2,700 s, stopped without an answer after
  1,910 s. No difference was found in these runs either.

Results
-------

``signoff run CONFIG -j 3 --only design,bench,coverage,mutants`` for each level
on the RTL, testbench and design descriptions of commit 7f284ba (build/m8 and
build/m6):

.. list-table::
   :header-rows: 1

   * - Figure
     - 6 taps, mutants-5
     - 6 taps now
     - 8 taps, mutants-5
     - 8 taps now
   * - Bench
     - 16 of 16
     - 16 of 16
     - 16 of 16
     - 16 of 16
   * - Simulation time of the 12 runs
     - 5.6 s
     - 5.9 s
     - 7.0 s
     - 6.7 s
   * - ``bench_burst_cycles``
     - 32
     - 32
     - 32
     - 32
   * - All modules, main bench
     - 27 of 30
     - 27 of 30
     - 26 of 30
     - 27 of 30
   * - All modules, with the extra bench
     - 29 of 30
     - 29 of 30
     - 28 of 30
     - 29 of 30
   * - Control, main bench
     - 18 of 20
     - 18 of 20
     - 19 of 20
     - 19 of 20
   * - Control, with the extra bench
     - 20 of 20
     - 20 of 20
     - 19 of 20
     - 19 of 20
   * - Lines
     - 99.398%
     - 99.398%
     - 99.395%
     - 99.395%
   * - Branches
     - 98.611%
     - 98.611%
     - 98.605%
     - 98.605%

The sign-off runs took 9.4 minutes at 6 taps and 10.4 at 8 taps on 3
threads. At 8 taps the all-modules draw had 2 mutants set aside by the check's
rule (3 and 21) and the control draw 1 proved equivalent (97). At 6 taps the
all-modules draw had 2 proved equivalent (1 and 12).

::

   mutants  | all     | 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 2 set aside)
   mutants  | control | 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   note: all: 90.0% by the design's own bench alone, which is what binds at a release
   note: survivor 0 (all): rtl/burst_processor.sv:194: u_str.u_burst_processor.token_restore is never reset

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 40

   * - Level
     - Mutant
     - Change
     - Reading
   * - 8 taps
     - 0
     - ``token_restore`` never reset
     - Stale restore bits lead the first burst after reset, which loads the
       same state again. Not proved (above).
   * - 8 taps
     - 106
     - Bit 1 of the coefficient store's age counter inverted
     - Proved equivalent at 8 taps (above).
   * - 8 taps
     - 5, 19
     - Test enable of the stamp clock gate at 1; a context macro enabled in
       every cycle
     - Extra bench only. Each changes only a clock gate or a macro enable,
       which the ports do not show (reading, not proved).
   * - 6 taps
     - 7
     - ``gardner_detector.mid_q`` never reset
     - Every burst loads it from the context word before use. Not proved.
   * - 6 taps
     - 6, 11, 91, 107
     - BIST write register at 1; context word clock enable at 1; a match of
       the BIST run condition inverted; one pipeline stage's busy bit
       inverted
     - Extra bench only, as in mutants-5. Not studied here.

Not done
--------

The sign-off's ``lock`` was not run: the testbench now differs from the
locked copy. Gate-level runs of the new run were not made. Mutant 0 and the
6-tap mutant 7 have readings, not proofs, and no test was found that a port
could fail on them. The proof of 106 is of the coefficient store alone. The
same job on the whole block gave no answer within five minutes and was
stopped to free the threads for the sign-off runs. The equivalence jobs and
the mutant copies of the RTL were run outside the repository and are not
committed.
