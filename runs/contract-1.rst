Contract 1: the traffic contract of release 1.1 against 1.2
===========================================================

The 1.1 contract allowed every carrier one sample in 18 cycles while others
were active, and ``out_ready`` low for 64 cycles in any 2,304. Its model
(three scheduler timings around the RTL) dropped one sample in every run of
16 carriers at 1/18 that fill together with the 64-cycle stall. This record
reproduces that case at both levels, finds where the model and the RTL part,
and records the 1.2 results. All bench runs are RTL runs in Verilator
(``make bench-run``) unless named otherwise.

Model against RTL, cycle by cycle
---------------------------------

``model/str_model.py`` now holds the scheduler at register level, and with
``release=False, rule="unclaimed", claim_position=20`` it holds release 1.1's.
``model/trace_check.py`` replays a bench run's trace (port beats, ``out_ready``
and the branch's advance of every cycle) on the model and compares every pick
and every bank read with the RTL's::

    contract16 on 1.2:  386 picks in the RTL, 386 in the model, equal in every cycle
                        12352 reads in the RTL, 12352 in the model, equal in every cycle
                        17512 cycles, 12786 samples, 0 drops and a peak fill of 61 in the model
    contract16 on 1.1 (--release-1.1): 386 picks and 12352 reads equal in every cycle,
                        0 drops and a peak fill of 63 in the model
    fastshare on 1.1 (--release-1.1):  364 picks and 11648 reads equal in every cycle,
                        6 drops and a peak fill of 64 in the model
    stall on 1.2:       251 picks and 8032 reads equal in every cycle
    contract12 on 1.1 (--release-1.1), stall at 704: 386 picks and 12352 reads equal,
                        2 drops and a peak fill of 64 in the model

The traces of the runs ``random``, ``overflow`` and ``config`` differ from the
model, which has no settings writes, enables, BIST or resets in mid-traffic;
``make trace-check`` runs ``contract16``, ``contract12``, ``fastshare`` and
``stall``, and with the pick moved to position 20 it fails, as it must
(``make trace-check-broken``).

The 1.1 failing case
--------------------

16 carriers (0, 4, ... 60) at 1/18, starting within 17 cycles, with the stall
once per 2,304 cycles:

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.1
     - Release 1.2
   * - 1.1's model, three timings
     - 12 drops (fill 64)
     -
   * - Register-level model (``make contract``, 36 stall phases)
     - no drop, fill 63
     - no drop, fill 61
   * - RTL, ``+test=contract16``, 288 stall phases and four start arrangements
     - no drop, peak 63 (carrier 60)
     - no drop, peak 61

The 1.1 model picked earlier than its RTL (position 0 or 24 of the running
burst, with two cycles between carriers, against position 20 and none), so
this case failed in the model alone.

A register-level search over 9,216 runs inside the 1.1 contract, with the
input's slots all taken so that no beat moves, found a case that drops at
both levels: carriers 0, 4, ... 44 at 1/18 and carriers 2, 6, ... 62 at
1/72, with the stall at phase 704 of the window. A slow carrier's burst holds
its slots in front of the fast carriers::

    1.1 RTL, +test=contract12 (stall at 704):
    ERROR at cycle 7468: contract12 window 2: STATUS valid 1 done 0 fail 000000000000000 config_error 0 drop 0000100000000000
    BENCH FAIL (7 errors)

.. list-table::
   :header-rows: 1

   * - ``contract12``, stall phases 0 to 2,296 every 8 cycles
     - Release 1.1
     - Release 1.2
   * - Register-level model, phases with drops
     - 70 of 288
     - 0 of 288, fill 59
   * - RTL, phases with drops
     - 64 of 288 (704 to 1,160, and six near 2,200)
     - 0 of 288

The model and the RTL agree on 280 of the 288 phases. At 2,216 only the RTL
dropped, at seven phases near the end of the window only the model: the
model stops the branch from the cycle after ``out_ready`` falls, while the
RTL stops only when a result meets the full skid buffer, and a longer stop is
not always the worse one. The model's verdicts in ``make contract`` are
therefore evidence, not a bound.

Release 1.2's targets
---------------------

``make contract`` at commit c438a09 holds every case of the contract in
``doc/interface.rst`` (Traffic contract, Evidence), and 1,000 random mixes.
The bench runs ``contract16``, ``contract12``, ``contract8`` and
``fastshare`` pass on 1.2 in Verilator and in the simulator, and in sign-off's
gate-level runs of the synthesized and final netlists. On 1.1's RTL:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.1 RTL
     - Release 1.2 RTL
   * - ``contract16`` (16 at 1/18, stall)
     - passes, peak 63
     - passes, peak 61
   * - ``contract12`` (12 at 1/18 and 16 at 1/72, stall)
     - fails, drop flags of carriers 44 and 40
     - passes at 288 phases
   * - ``contract8`` (8 at 1/9, no stall)
     - passes
     - passes, peak 56
   * - ``contract8 +stall=64``
     - fails, drop flag of carrier 7
     - passes, peak 62; holds 72 at every phase tried, drops at 76 at 25 of 72
   * - ``fastshare`` (1/9 among 63 at 1/81, stall)
     - fails, drop flag of carrier 0
     - passes, peak 59
   * - ``overflow`` (a 65th sample after a read)
     - fails, as its slots free only at the burst's end
     - passes

Not run: the stall sweeps of ``contract8`` and ``fastshare`` on 1.1 beyond the
default phases, and any sweep at gate level. The sweep script stayed in the
build folder and is not part of the repository.
