Taps 1: macro count and BIST status from TAPS
=============================================

The specification accepts 4 to 8 taps per phase, and 8 taps add a sixth
context macro. The processing branch already sized the context store from
``TAPS``, but the top, the BIST engine and the TAP fixed seven small macros and
15 fail bits. At ``TAPS = 8`` the branch drove an 8-bit BIST result bus into a
7-bit net of the top, so the result of coefficient macro 1 was cut off and
``STATUS`` kept its 82 bits. Synthesis still wrote a netlist (36,046 cells, 16
macros), and only a lint of the RTL at 8 taps showed the width mismatch on
``small_all_ones`` and ``small_any_one``.

Fix
---

The top derives ``SMALL_MACROS`` (7, or 8 at 8 taps) and ``BIST_MACROS``
(8 banks plus the small macros). ``mbist_controller`` takes ``SMALL_MACROS``
and sizes its fail register from it, and ``tap_controller`` takes
``BIST_MACROS`` and makes ``STATUS`` 67 + ``BIST_MACROS`` bits long. Both
parameters default to the 6-tap values. The rule for the context macro count
now stands in the top as well as in ``burst_processor``, and a mismatch between
the two shows as a port width mismatch.

The testbench follows the size through the model. ``model/str_model_pkg.sv``
takes ``TAPS`` from the define ``STR_TAPS`` (6 when it is not set) and gives the
macro count, the testbench derives the ``STATUS`` fields from it, and
``model/make_cases.py`` takes ``--taps``. At 8 taps every 3-bit coefficient
word number is valid, so the config run leaves out its two rejection cases for
a word number of ``TAPS`` or more.

How it was run
--------------

``make taps-check THREADS=4`` (``scripts/taps.mk``) synthesizes at 4 and 8
taps into ``build/taps-N/synth`` and runs ``scripts/taps_bench.sh`` at each
size. The script generates the cases for the size into the run folder, runs
all twelve bench runs of ``design.json`` there, and adds two BIST runs with a
stuck cell in the last context macro and in coefficient macro 1, whose fail
bits move with the macro count. The bench runs on the simulator in four
states (``BENCH_SIMULATOR``), and ``scripts/bench_taps.sv`` sets the design's
``TAPS`` from outside the bench. The sign-off's bench runner sets parameters
of the top level alone, which is the bench, and the bench must not override
the design's parameters, so sign-off runs the bench at 6 taps only.
``make taps-check THREADS=4 TAPS_SIZES="5 6 7"`` ran the same check at the
other sizes.

Results
-------

Slack is from the timer at the slow corner with ideal clocks and zero wire
length. The worst endpoint at every size is the capture row of a FIFO bank
behind the two-port read, which ``TAPS`` does not touch. Bench time is the sum
over the 14 runs of the size.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Without buffers
     - Flip-flops
     - Macros
     - Cell area (um2)
     - Setup WNS, func (ns)
     - Worst between flip-flops (ns)
     - Bench runs passed
     - Bench time (s)
   * - 4
     - 26,288
     - 25,490
     - 4,169
     - 15
     - 408,407
     - +1.351
     - +2.060
     - 14 of 14
     - 15.8
   * - 5
     - 28,925
     - 28,006
     - 4,354
     - 15
     - 439,629
     - +1.351
     - +2.105
     - 14 of 14
     - 15.1
   * - 6
     - 31,134
     - 30,177
     - 4,481
     - 15
     - 465,454
     - +1.351
     - +2.031
     - 14 of 14
     - 13.7
   * - 7
     - 33,695
     - 32,551
     - 4,666
     - 15
     - 497,444
     - +1.351
     - +2.115
     - 14 of 14
     - 14.1
   * - 8
     - 36,045
     - 34,941
     - 4,862
     - 16
     - 527,562
     - +1.351
     - +2.060
     - 14 of 14
     - 16.7

Synthesis with its timing in three modes took 9.5 s at 4 taps and 11.5 s at 8
on 4 threads. With both netlists up to date, ``make taps-check`` took 41 s.
The runs at 8 taps, from ``build/taps-8/bench/summary.txt``::

   taps_bench: test=workload          PASS    1.3 s  FIGURE burst_cycles 32
   taps_bench: test=bist              PASS    4.6 s  bist: 3324 results checked, 6400 samples accepted, 0 dropped by the model
   taps_bench: test=config            PASS    2.3 s  config: 8693 results checked, 15448 samples accepted, 0 dropped by the model
   taps_bench: fault,context5         PASS    0.3 s  bist: fault flagged on exactly the expected macros 010000000000000
   taps_bench: fault,coefficient1     PASS    0.2 s  bist: fault flagged on exactly the expected macros 1000000000000000

Every size keeps 32 cycles per burst in the workload run. The other nine runs
passed at both sizes, as at 5, 6 and 7.

Before and after, at 8 taps
---------------------------

The same bench and script ran once on the frozen RTL of commit 27a59cd at 8
taps, in a scratch clone. The fault in coefficient macro 1 went unflagged
(``fault not flagged: bist_fail 000000000000000, expected 1000000000000000``),
and the overflow, config and random runs failed on ``STATUS`` fields one bit
out of place. This is also the failing input on which the check was seen to
fail.

.. list-table::
   :header-rows: 1

   * - Figure (TAPS = 8)
     - RTL of 27a59cd
     - This RTL
   * - Cells
     - 36,046
     - 36,045
   * - Flip-flops
     - 4,857
     - 4,862
   * - Macros
     - 16
     - 16
   * - BIST fail bits, ``STATUS`` length
     - 15, 82
     - 16, 83
   * - Stuck cell in coefficient macro 1
     - not flagged
     - flagged on bit 15
   * - Bench runs passed (of 14)
     - 10
     - 14

``make equivalence THREADS=4 TAPS=8 SYNTH_DIR=build/taps-8/synth`` (with its
own ``EQUIV_DIR``) proved the 8-tap netlist equal to this RTL at 8 taps: exit
0, 41 outputs and 4,720 macro pins compared, the 16 macros at their pins, in
11 min 30 s on 4 threads.

The size at 6 taps is unchanged
-------------------------------

``make synth THREADS=4`` on this RTL gave a netlist byte-identical to the one
that the unchanged RTL gives. Three netlists share the SHA-256 sum
``b78b14093825`` (first 12 digits): this RTL's, that of commit 27a59cd synthesized in a
scratch clone with the same command, and ``build/synth/kottayam_str.v`` of the
main build, whose input stamp equals that of 27a59cd. The netlist has 31,134
cells and 15 macros, and every instance, register and net name is that of the
frozen netlist.

``make equivalence THREADS=4 REFERENCE_COMMIT=27a59cd`` then proved the new
netlist equal to the frozen RTL. The reference is built from the RTL files of
``design.json`` as they stand at that commit, taken with ``git archive``. The
checker found the two equivalent (exit 0) in the replace mode, with registers
not paired one to one, 41 outputs and 4,442 macro pins compared and the 15
macros compared at their pins, in 7 min 39 s on 4 threads. A plain
``make equivalence THREADS=4`` proved the same netlist equal to this RTL, in
8 min 47 s. A reference commit that does not exist stops the target before
the checker runs.

``signoff run signoff/kottayam_str.toml -j 4 --only design,bench --out
build/signoff/taps`` on the final commit::

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 21 s
   figures: bench_burst_cycles=32 bench_power_start_ns=84099 bench_power_end_ns=1.2419e+05

The design check still finds no override of the design's parameters and no
place where one tool reads other code than another.

Floorplan at 8 taps
-------------------

``make floorplan THREADS=4 TAPS=8 SYNTH_DIR=build/taps-8/synth
LAYOUT_DIR=build/taps-8/flow`` ran the flow of this commit, unchanged, on the
8-tap netlist. It placed the eight small macros as four facing pairs, a
stack of 924.88 um where seven macros take 860.52 um, with context macros 4
and 5 as the bottom pair. The core it sized for 52% is 1,757.76 by 2,460.78
um. In the locked outline (core 1,708.80 by 2,392.74 um) the stack still fits
the middle band of 1,353 um, but the same cell and macro areas would start at
about 55% utilization.

Not checked
-----------

* The bench at 4, 5, 7 and 8 taps ran on the simulator, not in the sign-off's
  runner. The sign-off ran it at 6 taps only.
* The case generator's lock report misses at 4 and 5 taps for test signal 3
  (step 0x333333), whose mean correction is 2,629 against 1,510 expected with
  a spread of 3,379. The bench compares the RTL with the model bit for bit, so
  its runs are unaffected. The shorter interpolator's lock quality was not
  studied further.
* Equivalence ran at 6 and 8 taps, not at 4. Layout past the floorplan,
  gate-level simulation, coverage and mutants ran at no size other than 6.
* The testbench prints fail masks with at least 15 digits, so at 8 taps a
  leading zero of the 16-bit mask is not shown. The values are compared in
  full.
* ``scripts/check_bist_detects.sh`` keeps its fail masks for 6 taps.
