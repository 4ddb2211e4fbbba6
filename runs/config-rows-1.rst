Config rows 1: coefficient row patterns against the store that holds for a second row
=====================================================================================

Release 1.3 kept one waiting row in the coefficient store, and the decoder
kept the row data only until the next row's last word. Two rows given by
their last word alone one beat apart, while the interpolator read every
cycle, lost the first row (review row 58). The store now holds the pipeline
for one cycle when a row's last word meets a row not yet written, and
writes the waiting row in that cycle. The runs below give every row pattern
that the interface allows while a carrier at the smallest step reads a row on
nearly every sample. All are RTL runs in Verilator (``make bench-run``).

How a lost row is seen
----------------------

The reader carrier runs at step ``0x103FFF`` with both gain shifts at 24, so
its correction stays far below one row and it visits all 64 rows in about 65
samples. Each row value of a run is new for that row and neighbouring rows
differ in sign, so a lost row or a row written to another address changes the
results. The scoreboard counts, for every row, the checked results that read
the row after its last write had settled, and the writes that were
overwritten before such a read. Each run fails when a row has no such read or
a write went unread, so no run passes because the reads missed the rows.

The first ``rowstream`` run failed on the model, not the RTL::

   ERROR at cycle 2133: carrier 5 result 192 (epoch 0 sample 195): expected on-time -975 -918, got on-time -1347 -1375

Row 0 was written 66 cycles before that result, and the model took a write
as settled at the port after 64 cycles. The 64 one-word rows that followed it
each held the pipeline for a cycle, so a read of the old row reached the port
late. The model now adds one cycle for every later row write.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What it gives
   * - ``lastwords``
     - 32 pairs of one-word rows on consecutive beats, 29 to 64 cycles apart
       so that they fall at every point of the reader's bursts
   * - ``rowstream``
     - 64 one-word rows on 64 consecutive beats while four readers drain a
       backlog of two bursts each. The backlog drains in 255 cycles alone and
       in 319 with the rows, so the 64 rows cost 64 cycles, and the run fails
       above one cycle a row
   * - ``rowmix``
     - Full rows, one-word rows and rows of their first word and last word,
       with last words 1, 2 and TAPS beats apart
   * - ``rowage``
     - A one-word row and then a row whose last word comes 1 to TAPS beats
       later (the first words of that row fill the gap), each at 8 points of a
       burst. Gap TAPS-1 puts the second last word in the cycle in which the
       waiting row would hold the pipeline
   * - ``rowstall``
     - Two one-word rows and a full row while ``out_ready`` is low, toggles,
       falls or rises, on two readers
   * - ``rowresets``
     - ``rst_n`` asserted 0.3 and 1.3 cycles after the edge that takes a
       one-word row (the row keeps its old content) and 0.3 cycles after the
       TAPS-th edge (the row is written), with words of the next row staged
       in between. One-word rows at the first three edges after ``rst_n``
       rises, of which only the third is taken. ``trst_n`` while a row waits,
       and two one-word rows on the first beats after ``trst_n`` rises. One
       one-word row on every beat across the end of BIST, from the beat after
       the run bit's instruction scan, of which the rows from the first taken
       beat on must be written

Sign-off takes at most 12 bench runs, so the first five runs follow
``config`` in its entry of the bench lists (``+test=config,lastwords,rowstream,rowmix,rowage,rowstall``,
518 us of simulated time, 1.2 s) and ``rowresets`` follows ``resets,snapshot``.
Both entries pass at both levels.

The interface did not say what ``rst_n`` does to a row that waits. It now
says that a row is written at one of the second to the TAPS-th edges after the
edge that takes its last word, and that ``rst_n`` discards a row not yet
written. These edge counts were read from the store's design. The run
checks the ends of that range only, not a reset in between.

Results
-------

At both levels on the current RTL, and on the RTL of release 1.3 (the tree of
commit e483e8c, with the derivative's top added for 8 taps, which is the RTL of
the derivative's release 1.0) with the current bench and model:

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - Run
     - 6 taps
     - 8 taps
     - Release 1.3's store, assertions off (first line, 6 taps)
   * - ``lastwords``
     - PASS
     - PASS
     - FAIL, ``carrier 5 result 130 (epoch 0 sample 132): expected on-time 894 -1369, got on-time -667 843``
   * - ``rowstream``
     - PASS
     - PASS
     - FAIL, ``carrier 6 result 151 (epoch 0 sample 153): expected midpoint 119 -1213, got midpoint -840 -732``
   * - ``rowmix``
     - PASS
     - PASS
     - FAIL, ``carrier 5 result 128 (epoch 0 sample 130): expected on-time 1091 -1385, got on-time 1095 -1384``
   * - ``rowage``
     - PASS
     - PASS
     - FAIL, ``carrier 5 result 130 (epoch 0 sample 132): expected on-time 894 -1369, got on-time 12 -15``
   * - ``rowstall``
     - PASS
     - PASS
     - FAIL, ``carrier 5 result 192 (epoch 0 sample 195): expected on-time -1347 -1375, got on-time 853 803``
   * - ``rowresets``
     - PASS
     - PASS
     - FAIL, ``carrier 5 result 421 (epoch 1 sample 42): expected on-time -722 -637, got on-time -310 -342``

Every run fails at 8 taps on release 1.3's store in the same way. With the
assertions on, the old store's ``single_row_pending`` assertion stops each
run first::

   %Error: coefficient_store.sv:147: Assertion failed in kottayam_str_trace_tb.bench.dut.u_burst_processor.u_coefficient_store.single_row_pending: 'assert' failed.

The failures above come with ``+verilator+noassert``, so the bench's own
checks catch every loss without it. In ``rowresets`` on the old store, the
rows around ``rst_n`` pass, as they must because those cases do not depend on
the second row. The run fails on the two rows after ``trst_n``, and again on the
rows across the end of BIST::

   ERROR at cycle 3820: rowresets: 2 rows were never read after their last write settled: 41 42
   ERROR at cycle 16066: carrier 5 result 42 (epoch 0 sample 42): expected on-time 0 0, got on-time 1260 1459

On the current RTL the first beat taken after BIST was the 42nd of the
sequence (rows 41 to 63 written) at both levels. The twelve runs of
``design.json`` and ``designs/kottayam_str_t8.json`` passed at both levels
before the change, and pass with the changed model and the new runs joined to
two of them. Sign-off's ``lock``, ``design`` and ``bench`` checks (``make ci-bench``)
pass at both levels on 378b7c9::

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 284 s      (kottayam_str)
   PASS  bench        16 of 16 items passed, 212 s      (kottayam_str_t8)

Runs added by the review
------------------------

The review of the revision (:doc:`../doc/design_review`, rows 67 and 68)
added two runs. ``rowmeet`` sends rows by their last word alone in runs of 2,
3, 8 and 64 consecutive beats, and a full row followed one beat later by the
next row's last word, under carrier 5 at the minimum step. It passes at 6 and
8 taps, and with the hold of a meeting last word removed it fails on
``row_written_before_next`` while ``config`` still passes. It runs in the
sign-off lists after ``rowstall``, and the removed hold is the planted fault
``tests/faults/row_hold_removed.patch``.

``rowreset`` sends a full row with no traffic and takes ``rst_n`` 0, 2 and 4
cycles after the row's beats have left the queue, and then reads the row. It
expects the row to survive the reset, which the interface does not promise
(a row not written by the second edge after its last word is discarded), and
it fails on the current RTL, as it would on release 1.3's::

   rowreset: row 10 completes, rst_n 0 cycles after the queue empties
   ERROR at cycle 1033: carrier 6 result 9 (epoch 0 sample 26): expected midpoint -922 854, got midpoint -614 659

It stays in the testbench as a listed miss, outside the sign-off lists.

Not checked
-----------

The cost of one cycle a row is measured only for a stream of one-word rows, at
the port, as a difference of two drains.
