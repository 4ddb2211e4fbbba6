Fills 2: release 1.0's bench built whole again
==============================================

``make bench-fills-broken`` must see the fill step fail on the bench of commit
0c6b3e8, whose resets start low at time zero (``runs/fills-1.rst``). It took
only ``tb/kottayam_str_tb.sv`` from that commit and built it with the current
packages. The pick rule class of the model package (``str_pick_rule``) lost
its ``set`` method in commit 260e6fa, so the build stopped::

   %Error: build/bench_fills-broken/kottayam_str_tb.sv:778:14: Class method 'set' not found in class 'str_pick_rule'
   %Error: build/bench_fills-broken/kottayam_str_tb.sv:1241:14: Class method 'set' not found in class 'str_pick_rule'

The target failed, but for a reason other than the one it was written for, and
a check that cannot run proves nothing.

Fix
---

The target now extracts ``design.json``, ``tb`` and ``model`` of commit
0c6b3e8 into ``build/bench_fills-broken/tree``, and ``scripts/bench_fills.sh``
takes the bench files and the list of runs from that tree's description. The
RTL, the clock period and the defines still come from the level's own
description. Release 1.0 lists ``+test=mixed`` where the current list runs
``mixed`` and the four contract tests, which that bench does not have.

The model of release 1.0 picks the carrier with the most unclaimed samples,
round-robin among equals, while the current scheduler picks by urgency and
measured deadline. Two runs therefore fail from any start, and would let the
target pass with no fill failing. The step runs a zero start (``zero``, every
register at 0) beside fills 3, 4 and 5, and the target passes only when runs
that pass from the zero start fail from a fill.

At a level whose top the release bench never instantiates, the target stops
before any build::

   bench-fills-broken: the bench of 0c6b3e8 instantiates no kottayam_str_t8, so it cannot run level kottayam_str_t8
   bench-fills-broken: FAIL

Without this check the bench builds the 6-tap ``kottayam_str`` against a model
set to 8 taps, and all 12 runs fail from the zero start on results that
differ from the model (``expected midpoint -1203 925, got midpoint -1202
924``), which tests neither the derivative nor the reset sequence.

Failing runs
------------

From the zero start, 10 of the 12 runs pass. ``workload`` and ``stall`` fail
on the pick order alone::

   fill zero test=stall     FAIL   ERROR at cycle 7459: burst 2 went to carrier 6, the pick rule gives 7
   fill zero test=workload  FAIL   ERROR at cycle 7362: burst 8 went to carrier 38, the pick rule gives 16

From fills 3, 4 and 5 every one of the 36 runs stops on the same assertion of
the scheduler::

   fill 3 test=single  [4000] %Error: scheduler.sv:198: Assertion failed in
                       kottayam_str_tb.dut.u_burst_processor.u_scheduler.unnamedblk7.keys_held
   fill 4 test=single  [91000] %Error: scheduler.sv:198: Assertion failed in
                       kottayam_str_tb.dut.u_burst_processor.u_scheduler.unnamedblk7.keys_held

``keys_held`` requires that the pick tree's group registers, which are clocked
by ``key_clk`` only on the edge after a FIFO event or a claim, hold the keys
that their inputs give. It holds from reset, and fails when the registers keep
their fill. A scratch copy of the bench printed the core reset and the gate's
enable after time zero:

.. list-table::
   :header-rows: 1
   :widths: 8 26 66

   * - Fill
     - Core reset at 1 ns
     - What follows
   * - 3
     - high
     - The core reset shows released before any edge, and ``keys_held``
       judges the filled group registers at the first ``clk`` edge.
   * - 4, 5
     - low, with no edge
     - ``keys_changed_q`` is 0, so ``key_clk`` never runs and the group
       registers keep their fill through the reset. The core reset rises
       at 87 ns, two edges after ``rst_n``, and ``keys_held`` fails at the
       next edge.

The cause is the one that ``runs/fills-1.rst`` found: a register on a gated
clock gets no edge of its reset net and keeps its fill. The assertion came
with the gated group registers after release 1.0 and fires before the three
forms of that record can show, so they are no longer seen.

Results
-------

Runs used 2 CPUs (``taskset``) and ``FILL_JOBS=2``.

.. list-table::
   :header-rows: 1

   * - Target
     - Before
     - After
   * - ``make bench-fills-broken``
     - build fails on ``rule.set``
     - zero start 10 of 12, fills 3 to 5 0 of 36; passes, 39 s with the build
   * - ``make bench-fills-broken FILL_SEEDS=`` (zero start alone)
     - not run
     - 2 runs fail, none of them a run that passes from zero, so it fails
   * - ``make bench-fills-broken LEVEL=kottayam_str_t8``
     - build fails on ``rule.set``
     - stops, the release bench has no ``kottayam_str_t8``
   * - ``make bench-fills``
     - 36 of 36
     - 36 of 36, 80 s with the build and 10 s with it current

Not checked
-----------

* The release bench does not run at 8 taps, so the fill step has no failing
  case at ``LEVEL=kottayam_str_t8``.
* The level check reads the release bench's text for an instance of the
  level's top. It does not build the bench to find out.
* Fills other than 3, 4 and 5 were not run on the release bench, and
  ``make ci`` was not run.
