Mutants 5: the testbench at 6 and 8 taps
========================================

The testbench now serves both levels. Under the define ``STR_T8``, which
``designs/kottayam_str_t8.json`` sets with ``STR_TAPS`` = 8, it instantiates
``kottayam_str_t8``, and the reference model takes its size from
``STR_TAPS``. Five changes came with it, each seen to fail on the fault it
targets and to pass on the design:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Run
     - Check
     - Seen to fail on
   * - every run
     - Coefficient rows of the bench's own size: the committed table holds 6
       taps, so at 8 taps the bench computes the rows by the same rule (equal
       to ``make_cases.py --taps 8``). At 6 taps it still fails when the file
       differs from the rule.
     - a damaged copy of ``coefficients.hex``
   * - ``overflow``
     - Every carrier drops one sample and then runs one more burst. The drop
       flags read through the TAP must all still be set, and settings writes
       must clear them, half the carriers at a time.
     - ``tests/faults/drop_flag_event.patch`` (mutant 4 of the 1.3 draw), at
       both sizes; the old bench passed it
   * - ``single``
     - The correction delay on carrier 10 at a step of 1.6 samples, where
       delays of 11 and 13 samples give other results. The run prints the
       loop arithmetic it shows.
     - none needed: 11 and 13 differ from the results
   * - ``config``
     - Full coefficient rows back to back while a carrier at the smallest step
       reads nearly every cycle.
     - mutant 110 of the 8-tap draw
   * - every run
     - The result lines hold while ``out_valid`` is low, and are 0 in reset
       and during BIST (``doc/interface.rst``, Results).
     - mutant 92 of the 8-tap draw (11 of 12 runs fail at each size), and
       ``out_data_q`` without its reset (12 of 12)

Correction delay, ``+test=single``, differences of 1,280 replayed results:

.. list-table::
   :header-rows: 1

   * - TAPS
     - 11 samples
     - 12 samples
     - 13 samples
   * - 4
     - 204
     - 0
     - 427
   * - 6
     - 303
     - 0
     - 712
   * - 8
     - 1,143
     - 0
     - 1,257

::

   single: results of carrier 10 follow a correction delay of 12 samples
   single: correction delay 12 samples = 5 cycles to the interpolant + 7 cycles of loop

The 5 + 7 split is the specification's; the bench measures the sum.

Results
-------

``signoff run CONFIG -j 4 --only design,bench,coverage,mutants`` for each level
on the final bench (commit 55d129a's working tree):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (signoff-11)
     - 6 taps now
     - 8 taps
   * - Bench
     - 16 of 16
     - 16 of 16
     - 16 of 16
   * - Simulation time of the 12 runs
     - not recorded
     - 5.6 s
     - 7.0 s
   * - ``bench_burst_cycles``
     - 32
     - 32
     - 32 (goal at most 36)
   * - All modules, main bench
     - 26 of 30
     - 27 of 30
     - 26 of 30
   * - All modules, with the extra bench
     - 28 of 30
     - 29 of 30
     - 28 of 30
   * - Control, main bench
     - 18 of 20
     - 18 of 20
     - 19 of 20
   * - Control, with the extra bench
     - 20 of 20
     - 20 of 20
     - 19 of 20 (one proved equivalent)
   * - Lines
     - 99.4%
     - 99.398%
     - 99.395%
   * - Branches
     - 98.6%
     - 98.611%
     - 98.605%

Mutant 4 of release 1.3's draw is caught by ``+test=overflow`` at 6 taps. The
8-tap draw differs, since the RTL reads differently at another size; its
matching mutant, 30 (``~settings_c`` stuck at 1 in ``drop_q``), is caught by
the same run.

Survivors, none answered by a change of the design:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Change
     - Reading
   * - both
     - 7 (6 taps)
     - ``gardner_detector.mid_q`` never reset
     - Every burst loads it from the context word before use.
   * - 8 taps
     - 0
     - ``token_restore`` never reset
     - Its stale bits leave the pipeline before the first write-back.
   * - 8 taps
     - 14
     - ``tap_controller.holding_q`` never reset
     - A STATUS request loads it before it can be read.
   * - 8 taps
     - 106
     - Bit 1 of the coefficient store's age counter inverted
     - At 8 taps the hold still fires after four steps; it would show at 6.

These readings are not proved. Two 8-tap mutants (3 and 21) were set aside by
the mutant check's rule and redrawn.

BIST detection
--------------

``make bist-detects`` puts a stuck cell in each macro in turn, at 0 and 1
alternately, and requires that macro's fail bit alone in ``STATUS``: 15 of 15
at 6 taps (77 s), 16 of 16 with ``LEVEL=kottayam_str_t8`` (86 s). With the
good macro model at 8 taps it flags 0 of 16 and fails, as it must.

Other runs at 8 taps, all passing: ``make bench-fills`` (36 of 36),
``make trace-check`` on ``contract16`` and ``stall`` (and it fails with the
pick moved to position 20), ``scripts/taps_bench.sh`` at 4 and 8 taps.

Not done: the 8-tap main bench catches exactly the bar of 26 of 30.
``make bench-fills-broken`` uses release 1.0's bench, which cannot build the
derivative, so it runs at 6 taps only. The outputs are checked at ``clk``
edges only, and not between the run bit's write and the BIST hold's start.
