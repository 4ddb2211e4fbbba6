Equivalence 1: the placed netlist's proof against the RTL
=========================================================

``make equivalence-layout`` proves the placed, scan-stitched netlist
(``build/flow/place.v``) equal to a reference written from the RTL, with
``scan_en`` held low. In the two clean-clone runs of ``make ci`` at 465426a and
88ec520 it took 13.0 and 13.8 of their 23.6 and 24.4 minutes, and in release 1.3
it had taken between 5 and 17 minutes. The runs below all prove the same placed
netlist (sha256 9cb3f6b8...), which layout wrote alike in both ``make ci`` runs
and in this build.

Cause
-----

The equivalence checker first follows the inner stages that synthesis writes
beside its netlist, from the reference through each stage to the netlist, and
pairs the registers of the reference with those of the stages by name. The
reference named the bits of unpacked arrays by element, while synthesis reads
the RTL with arrays as bits and counts them over the whole array, so
``token_ontime[7]`` of the burst processor is ``token_ontime[0]`` in every
stage. 156 register names found no partner, the first step from the reference
to the stages stayed open after 5 seconds, and the checker dropped the stages.
The synthesized netlist showed the same failure, so the layout's own changes
(scan swap and stitching, reset trees, spare cells, repair buffers) are not
the cause.

Without the stages the checker searched for a proof of its own. Its three guide
netlists left 742 registers of the reference and 830 of the netlist without a
partner, and it proved the interpolator's sums and products itself. The proof
came to 152 MB, which the checker's proof checker then read for most of the
run. The search's course does not follow the thread count: on the same
netlist it took about 11 minutes on 8 threads and 5 on 2, and the proof check
then took about 1 and 12 minutes. Such a search is the likely cause of the
spread of release 1.3, whose two runs had other netlists and were not
repeated.
The checker's own lines are kept under ``tools/`` (see its README).

Fix
---

The reference is now written with the synthesis names for the bits of arrays
(``tools/tools.mk``). Every register pairs, and the checker follows the stages
to the placed netlist, the last step being from the sized synthesis stage to
the placed netlist. The claim is unchanged: free
registers, both clocks, ``scan_en`` held at 0, the 15 macros compared at their
pins, and 5,110 compare points, among them all 41 outputs including
``scan_out``. The checker's proof checker still accepts each proof. The
stamps of both equivalence steps now include ``tools/tools.mk``, so a change
of the reference command proves the netlist again.

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - Reference names
     - Step
     - Checker, wall
     - Checker, CPU
   * - ``make ci`` at 465426a
     - 8
     - by element
     - 13.0 min
     - 779 s
     - 6,177 s
   * - ``make ci`` at 88ec520
     - 8
     - by element
     - 13.8 min
     - 825 s
     - 6,539 s
   * - Checker alone
     - 2
     - by element
     - 17.1 min
     - 1,027 s
     - 2,058 s
   * - Checker alone
     - 1
     - as synthesis
     - 16.3 s
     - 16.3 s
     - 17.3 s
   * - ``make equivalence-layout``
     - 2
     - as synthesis
     - 14.4 s
     - 11.3 s
     - 17.1 s
   * - ``make equivalence-layout``
     - 2
     - as synthesis
     - 14.5 s
     - 11.7 s
     - 17.9 s

``make equivalence`` of the synthesized netlist took 12.3 s on 2 threads, and
``make equivalence LEVEL=kottayam_str_t8`` proved the derivative's netlist in
11.2 s on 2 threads after its synthesis, where it had taken about 8 minutes on
7 threads.

Failing run
-----------

``make equivalence-layout-broken`` copies the placed netlist with its first
two-input NAND (``_31129_``) turned into a NOR. The checker found the
difference at the address pins of the first coefficient macro, named
``_31129_`` as the gate whose change mends it, and ended with exit code 1, as
the target requires (97 s on 2 threads, the proof of the unchanged netlist
included).

Other steps of make ci
----------------------

The other steps of the run at 465426a took these times on 15 cores (from the
dates of their files). The fill runs and the trace check each built the bench
in the simulator, the second time with the trace top, which holds the same
bench. One build of the trace top, with the fill runs' options, now serves
both and ``make bench-run`` (``scripts/bench_build.sh``). On 2 cores the fill
step took 90 s with that build, and the trace check 5.6 s after it, with the
same picks, reads and cycles in each of its four runs as before. The sign-off
command's own bench builds, one for each level, are its own and stay.

.. list-table::
   :header-rows: 1

   * - Step
     - At 465426a
     - Expected now
   * - Sign-off of design, testbench, coverage and mutants
     - 3.8 min
     - 3.8 min
   * - Testbench from random register fills
     - 65 s (59 s building)
     - 65 s
   * - Traffic contract on the scheduler model
     - 69 s
     - 69 s
   * - Scheduler model against the RTL
     - 77 s (73 s building)
     - 5 s
   * - Synthesis, layout through global placement, floorplan check
     - 43 s
     - 43 s
   * - Equivalence of the placed netlist
     - 13.0 min
     - 15 s
   * - Constraints on the placed design
     - 43 s
     - 43 s
   * - Derivative: synthesis, lock, design and testbench
     - 1.6 min
     - 1.6 min
   * - ``make ci``
     - 23.6 min
     - about 10 min

Not run
-------

The whole ``make ci`` was not run, so its expected time rests on the steps'
times above. The proof was not timed on more than 2 threads after the fix, nor
run on the derivative's placed netlist. A run in which the checker drops the
stages again would still pass, only slowly: nothing fails it for that.
``make bench-fills-broken`` does not build: the bench of release 1.0 calls a
method of the stimulus package that the package no longer has, at f57310d
before these changes as well, so the fill runs were not seen to fail here.
