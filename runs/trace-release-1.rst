Trace-release 1: the coefficient store's hold against release 1.3, and its cost
================================================================================

Commit 7154bdc stopped the loss of a coefficient row (review row 58). A row's
last word that meets a row not yet written now holds the pipeline for that
cycle, and the waiting row is written from the decoder's register. Under
release 1.3's rule, with the last words of two rows at least ``TAPS`` beats
apart, the new RTL must behave exactly as the old one. This record checks
that at the ports, and works out what the hold costs in cycles.

Same ports under the old rule
-----------------------------

``make trace-release`` builds the checkout's bench twice in Verilator, once
on release 1.3's RTL (``git archive e483e8c rtl`` with its description) and
once on the checkout's, and runs the twelve bench runs of the level's
description on both. The trace top writes every port of the block but
``clk`` at every rising edge of ``clk``, reset included (``+ports=FILE``),
and ``scripts/compare_ports.py`` compares the two traces line by line. The
check fails on a build or run that fails, a bench verdict other than
``BENCH PASS``, an empty or unparsed trace, traces of different length and
any differing cycle. ``LEVEL=kottayam_str_t8`` takes the derivative's
release 1.0 (38fb4c7) and its 8-tap bench.

Run at commit 67bb44a, and again with the row counts below at d67c6e5::

    compare_ports: mixed,contract16,contract12,contract8,fastshare: 80399 cycles of 21 ports identical
    compare_ports: random,seed=1: 15813 cycles of 21 ports identical
    trace_release: 12 of 12 runs have identical port traces
    trace_release: PASS

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Bench run
     - Cycles at 6 taps
     - Results at 6 taps
     - Cycles at 8 taps
     - Results at 8 taps
   * - ``workload``
     - 17,325
     - 4,305
     - 19,388
     - 5,328
   * - ``quarter``
     - 8,428
     - 705
     - 8,457
     - 629
   * - ``idle``
     - 8,239
     - 0
     - 8,371
     - 0
   * - ``bist``
     - 51,749
     - 4,273
     - 52,536
     - 4,255
   * - ``resets,snapshot``
     - 20,378
     - 3,341
     - 20,671
     - 3,340
   * - ``stall``
     - 57,945
     - 4,274
     - 57,951
     - 4,273
   * - ``overflow``
     - 31,307
     - 4,240
     - 31,520
     - 4,236
   * - ``config``
     - 38,399
     - 5,968
     - 76,790
     - 19,180
   * - ``single``
     - 20,871
     - 6,959
     - 21,003
     - 6,957
   * - ``minstep``
     - 11,882
     - 5,020
     - 12,014
     - 5,019
   * - ``mixed,contract16,contract12,contract8,fastshare``
     - 80,399
     - 30,856
     - 82,710
     - 31,033
   * - ``random +seed=1``
     - 15,813
     - 3,021
     - 15,951
     - 3,020
   * - Total
     - 362,735
     - 72,962
     - 407,362
     - 87,270

Results count the cycles with ``out_valid`` and ``out_ready`` both high.
Every run passed the bench on both RTLs at both levels, and every trace was
identical. The full check took 4 to 6 minutes a level on two cores, most of
it in the two builds.

The port trace closes with the run's count of coefficient rows and of the
cycles in which the store's hold alone stopped the branch. Both RTLs gave
the same counts in every run::

    trace_release: config on the checked RTL: bench PASS, coefficient rows 150, cycles stopped by their holds 41
    trace_release: random,seed=1 on the checked RTL: bench PASS, coefficient rows 73, cycles stopped by their holds 1

At 8 taps ``config`` stopped the branch for 38 cycles and ``random`` for 1,
and in the other ten runs (64 to 320 rows) no hold stopped it at either
level. That is at most one cycle per row, as the design intends.

``make trace-release-broken`` copies the checkout's RTL with
``LAST_AGE = TAPS - 4`` in the coefficient store, so a waiting row holds the
pipeline one cycle earlier, and takes that copy as the reference. It fails
as it must, at both levels, in runs ``config`` and ``random``::

    compare_ports: config: cycle 32991 differs: out_valid 0 -> 1, out_midpoint 0 -> 1, out_i 4eb -> 04c, out_q 376 -> 35f
    compare_ports: config: 352 of 38399 cycles differ
    compare_ports: random,seed=1: 2 of 15813 cycles differ
    trace_release: 10 of 12 runs have identical port traces
    trace-release-broken: the store with the last age one smaller differed as it must

At 8 taps the same two runs differ (``random`` at cycle 1,845). The bench
itself passes that copy in all twelve runs, because an earlier hold only
moves results by a cycle (in ``config`` the copy's holds stopped the branch
for 51 cycles against 41). A row therefore waits long enough to reach the
hold in runs ``config`` and ``random``, and in no other run. The twelve runs
keep release 1.3's rule, so they never reach the new hold. The runs that
break the rule on purpose are not part of this comparison.

Cost in cycles
--------------

Every hold writes one waiting row and every row is written once, so the
branch loses at most one cycle per row. The specification (Coefficient row
holds) gives the arithmetic: at 8 in 9 the configuration beats take at most
4 cycles in 36, so bursts still take at most 36 cycles per 32 samples with
rows in the stream. The traffic model had no configuration beats, and adding
them was a small change: ``model/contract.py --rows N`` puts a one-word row
on every free beat at least ``N`` cycles after the last and holds the branch
for the cycle after each, wherever it would have advanced. No bench run with
rows closer than ``TAPS`` beats, or with a row on every free beat, was made
for this record.

Runs at commit 49ee618, 40 random mixes each unless named:

.. list-table::
   :header-rows: 1
   :widths: 34 8 16 14 28

   * - Rows
     - Stall
     - Longest burst at 8 in 9, no stall
     - Inside cases that drop
     - Random mixes with drops
   * - None (``make contract``)
     - 64
     - 32
     - 0 of 20
     - 0 of 4,000 runs (1,000 mixes)
   * - On every free beat (``--rows 1``)
     - 64
     - 36
     - 14 of 20
     - 108 of 160 runs
   * - At least 6 cycles apart (``--rows 6``)
     - 64
     - 36
     - 11 of 20
     - 29 of 160 runs
   * - At least 36 cycles apart, 64 in any 2,304 (``--stall 0 --rows 36``)
     - 0
     - 33
     - 0 of 20
     - 0 of 400 runs (100 mixes)
   * - At least 72 cycles apart, 32 in any 2,304 (``--stall 32 --rows 72``)
     - 32
     - 33
     - 0 of 20
     - 0 of 400 runs (100 mixes)

The burst bound holds in every case at 8 in 9, with a row on every free beat.
The lines of ``make contract-rows-broken`` (``--rows 1``) are::

    case                                         stall fill drops beats slip burst  verdict
    16 carriers at 1/18, starting together          64   64 29232  2048    1   100  FAILS
    8 carriers at 1/9, starting together             0   59     0  2048    0    36  holds
    8 carriers at 1/9, starting together            64   64 32929  2048    0   100  FAILS
    1/18 among 20 or 63 at 1/530 together            0   64    35   443   13   512  FAILS
    random mixes: 40 mixes of 1 to 64 carriers over 18432 cycles, 160 runs, 108 with drops, worst fill 64
    contract-rows-broken: rows on every free beat with the stall failed as they must

The stall is not covered. With the 4 cycles in 36 taken by rows the branch
cannot catch up after 64 cycles of ``out_ready`` low, and 11 of the 12
full-rate cases with the stall drop (64 carriers at 1/72 from random starts
hold). Rows 6 cycles apart, which release 1.3's rule allows, fail the same
way, since the model's free beats at 8 in 9 lie 9 cycles apart, so this was
a gap of the traffic contract before the fix. What the fix adds is rows closer than
``TAPS`` beats. Below the full rate they can hold the branch in most cycles.
With 1/18 among carriers at 1/530 and no stall, a burst took 512 cycles and
35 samples were dropped, where rows 6 apart gave 39 cycles and no drop.

The interface now tells you to count each row written while carriers run as
one cycle of ``out_ready`` low, inside the contract's 64 cycles in any 2,304.
``make contract-rows`` holds both points of that budget that were run, and
``make contract-rows-broken`` fails with a row on every free beat, as it must.

Open points
-----------

* The contract's bullet list in the interface still names only sample beats
  and ``out_ready``. The row budget stands in the paragraph on cost, and
  belongs in the list once the rule for rows is settled.
* Only spread rows were run against the budget. A block of back-to-back rows
  stops the branch as a stall does, and the stall cases cover it by the
  arithmetic, but the model ran no such block beside a stall.
* Settings writes were not modelled. They take no branch cycle but rest the
  pick for two cycles, and no bound on their cost was derived.
* The worst case assumes that every row costs its cycle, which needs an
  interpolator read in every cycle while the row waits, so carriers near the
  minimum step. The holds were counted at the RTL only in the twelve runs,
  where the most was 41 stopped cycles for 150 rows (run ``config``).
* Neither ``make trace-release`` nor ``make contract-rows`` is part of
  ``make ci``. On two cores they took about 4 and 9 minutes.
