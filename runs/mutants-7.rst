Mutants 7: proofs for the two unreset registers
===============================================

Two mutants of the sign-off draws survived with readings only: the Gardner
detector's ``mid_q`` never reset (mutant 7 of the 6-tap draw) and the restore
bits of the pipeline tokens never reset (mutant 0 of the 8-tap draw). Both were
found again by what they change, in ``signoff run CONFIG -j 2 --only mutants -v``
on commit 7154bdc (build/mut-6 and build/mut-t8)::

   note: survivor 7 (all): rtl/gardner_detector.sv:44: u_burst_processor.u_gardner_detector.mid_q is never reset
   note: survivor 0 (all): rtl/burst_processor.sv:195: u_str.u_burst_processor.token_restore is never reset

A testbench run cannot catch either, since the earlier digests of every port
in every cycle already showed no difference (mutants-3). The attempt here is a
proof instead. ``make reset-proof`` (``scripts/reset_proof.sh``) proves, without
a bound, that the value such a register keeps through a reset never reaches a
port or a context write. The RTL is unchanged.

How the proof works
-------------------

The proof runs on the burst processor from the end of a reset of ``rst_n``.
Every register that ``rst_n`` does not clear starts free, and every input is
free afterwards, ``rst_n`` included. The NCO's strobe and midpoint and the
coefficient store's hold are cut free as well, so the proof holds for any loop
arithmetic and any coefficient traffic, and the solver sees only the scheduler
and the token pipeline.

Beside the design, the checker keeps a mark for each register in which the
mutant may hold another value than the design. Every reset sets the marks of
the unreset register, a load from another source clears a mark, and a load
from a marked register passes the mark on. The assertions require that no
marked value is ever used:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Register
     - Mark
     - Never used while marked
   * - ``mid_q``
     - Set by every reset, cleared by a restore at ``ROUND`` or a midpoint
       result, and passed to ``retire_mid`` by a restore
     - By an on-time result, and ``retire_mid`` by a write-back
   * - ``token_restore``
     - Set in all 12 stages by every reset, shifted out by the pipeline
       clock, and passed to the detector's ``prev`` and ``mid`` at ``ROUND``,
       to the loop filter's integrator and gains at ``PRODUCT``, to their
       retire words, and to the scheduler's drained mark at ``CORRECTION``
     - By a valid token (the interpolator restores only with one), an on-time
       result, an on-time error, a write-back, or a busy retiring carrier

A second job checks the marks of the detector and the loop filter against the
units. For ``mid_q`` it runs the design's detector beside a copy with the
reset line of ``mid_q`` deleted. For ``token_restore`` it runs each unit beside
a copy whose restore input is free wherever the mark of that stage is set.
Given that no marked value is used, the copies must agree in every cycle on the
multiplier operands and the loop filter's correction, on ``mid_q``, ``prev_q``
and the integrator and gains where unmarked, and on every unmarked retire word.
The detector's error is the same function of those operands in every copy. It
is not compared itself, because the two multipliers made that job run past 10
minutes without an answer.

Four covers show that the guarded events occur from reset: an on-time result,
an on-time error, a busy retiring carrier drained by its restore token, and a
write-back.

Results
-------

``make reset-proof`` at commit 017dc17 on 2 cores (build/reset_proof), and the
same proof and covers with ``LEVEL=kottayam_str_t8`` from the working tree just
before that commit, whose marks job had not yet been added:

.. list-table::
   :header-rows: 1

   * - Check
     - 6 taps
     - 8 taps
   * - ``mid_q``, 2 assertions
     - proved, 26 s
     - proved, 30 s
   * - ``token_restore``, 6 assertions
     - proved, 67 s
     - proved, 106 s
   * - Marks against the units, 3 jobs
     - hold
     - not run (the units have no size)
   * - Covers, 4
     - reached in steps 25, 31, 99 and 101, 223 s
     - reached in steps 25, 31, 99 and 101, 388 s

A step is half a clock cycle. ::

   reset_proof: mid_q: 2 of 2 assertions proved in 26 s
   reset_proof: token_restore: 6 of 6 assertions proved in 67 s
   reset_proof: marks of unreset hold against the unit
   reset_proof: marks of detector hold against the unit
   reset_proof: marks of filter hold against the unit
   reset_proof: write_back_reached in step 101
   reset_proof: PASS

``make reset-proof-broken`` runs the same proof on a scheduler whose
``live_valid_q`` has no reset. After a reset the first burst can then continue
a carrier without a restore, and both proofs fail, as they must::

   reset_proof: failed: reset_proof_top.mid_q_unused at scripts/reset_proof_top.v:109.7-109.40 step 27
   reset_proof: failed: reset_proof_top.token_restore_drained_unused at scripts/reset_proof_top.v:116.7-116.60 step 7
   reset-proof-broken: both proofs failed with the live carrier unreset, as they must

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Mutant
     - Change
     - Verdict
   * - 7, 6 taps
     - ``mid_q`` never reset
     - Proved to change no port and no context write. Only the context
       macros' write data differs, in cycles without a write.
   * - 0, 8 taps
     - ``token_restore`` never reset
     - Proved to change no port and no context write, with the same
       exception.

The mutant check still counts both as survivors, because its own proof of the
whole design does not finish. The draws are therefore unchanged: 29 of 30 and
20 of 20 at 6 taps, 28 of 30 and 18 of 20 at 8 taps.

Not checked
-----------

* The marks are written from the RTL of the units. The second job checks the
  detector's and the loop filter's marks, but not the scheduler's drained mark
  or the claim that the interpolator restores only with a valid token. Both of
  those were read from the RTL.
* The proof covers the burst processor with its inputs free, not the whole
  block. This is an over-approximation, so the proof also holds for the
  whole block.
* The two mutant copies that the sign-off check makes were not run through
  these jobs. The proof uses the register's reset line deleted, which holds the
  register during reset, and its marks also cover a register that keeps
  loading while reset is asserted.
* The 8-tap draw at 7154bdc also has two new survivors in the coefficient
  store, 11 (``pending_q`` stuck at 0 in ``next_meets_row``) and 110
  (``pending_q & !write_now`` stuck at 0 in ``hold``), and 106 survives
  again. The proof of 106 in mutants-6 was made on the store before that
  commit. None of these was studied here.
