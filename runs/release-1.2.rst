Release 1.2: release 1.1 and 1.2 side by side
=============================================

Release 1.2 changes the function: each FIFO slot is free from the cycle after
its read, and the scheduler serves the earliest measured deadline, so the
traffic contract holds for carriers that fill together and admits carriers
up to one sample in 9 cycles. Pins, pin order, outline and macro places are
those of releases 1.0 and 1.1. Its layout is route 23, made again by
``make signoff`` on a clean checkout of commit 49e2b06 (run signoff-9,
``runs/signoff-9.rst``). The release run, ``signoff run --release`` on that
same layout at commit af37a9f, is signoff-10 below. Release 1.1 is route 20,
signed off by signoff-7 at 667b8b1 with its release run signoff-8 at 033929f.

Release run
-----------

``signoff run signoff/kottayam_str.toml --release --out build/signoff/release``
ran on the layout of signoff-9 in the same clone, then at commit af37a9f,
whose ``runs/signoff.csv`` holds signoff-9's figures and whose bench has the
run ``contract12`` besides the other contract tests. It judges the release
bars, with the extra bench left out, and compares the recorded figures::

   PASS  frozen       4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  clocks       24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  record       18 of 18 items passed
   figures: synth_cells=38901 die_area_um2=4.1515e+06 power_mw=53.416 period_ns=8.7
            setup_slack_ns=0.17552 hold_slack_ns=0.11172
   SIGNOFF PASS kottayam_str: 31 passed; not applicable: rebuilt, levels, faults

The gate-level runs include the shared contract run on both netlists::

   synth/test=mixed,contract16,contract12,contract8,fastshare passes from seed1, seed2, seed3, ones
   final/test=mixed,contract16,contract12,contract8,fastshare passes from seed1, seed2, seed3, ones

The mutant check at a release counts the main bench alone: 26 of 30 in the
all-modules draw (survivors 5, 6, 10 and 14) and 18 of 20 in control
(survivors 92 and 108), against the bars of 26 and 14. With the extra bench
the whole run of signoff-9 caught 29 of 30 and 20 of 20.

Side by side
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Per-carrier rate while others are active
     - 1/18
     - 1/9
   * - Cells (sign-off's synthesis count)
     - 31,119
     - 38,901
   * - Flip-flops
     - 4,481
     - 5,890
   * - Setup and hold WNS, every mode and corner
     - +0.258, +0.112 ns
     - +0.176, +0.112 ns
   * - Mean ``clk`` arrival at the port registers, slow and fast
     - 1.777, 0.766 ns
     - 1.809, 0.773 ns
   * - Port registers from their mean, slow
     - 0.132 ns
     - 0.107 ns
   * - Window over every ``clk`` sink, slow
     - 0.566 ns
     - 0.630 ns
   * - Largest change of the port data arcs against 1.1, slow and fast
     -
     - 0.861 and 0.606 ns (1.631 and 0.606 ns with ``scan_out``), above 0.15
   * - Power at full load, sign-off and ``make power``
     - 45.99, 41.26 mW
     - 53.42, 46.28 mW
   * - Idle and quarter load over full load
     - 6.9%, 33.4%
     - 7.1%, 33.2%
   * - IR drop, VDD and VSS at full load
     - 0.606%, 0.603%
     - 0.710%, 0.659%
   * - Utilization of the fixed core, final
     - 53.9%
     - 57.9%
   * - Scan chains
     - 547 or 548
     - 723 or 724
   * - Spare cells
     - 350 in 25 groups
     - 434 in 31 groups
   * - Coverage, lines and branches
     - 99.4%, 98.6%
     - 99.4%, 98.6%
   * - Mutants by the main bench, all and control
     - 26 of 30, 16 of 20
     - 26 of 30, 18 of 20

The README that declares release 1.2 is that of the commit that adds this
record, 27d3000.

History and comparisons (moved from the README)
-----------------------------------------------

To build release 1.2 again, check out 49e2b06 with ``build/`` linked to an
empty folder and run ``make signoff``, then ``make handoff``. That checkout has
the scheduler, scripts and bench of its time (``runs/contract-1.rst``).

Traffic contract, release 1.1 against 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The contract is in ``doc/interface.rst`` (Traffic contract), with its
worst-case fill arithmetic. Release 1.3 keeps release 1.2's contract. The model
runs are ``make contract`` at c438a09. The bench runs are RTL runs and
sign-off's gate-level runs of the shared contract run (``runs/contract-1.rst``).

.. list-table::
   :header-rows: 1

   * - Rule or case
     - 1.1
     - 1.2
     - Shown by
   * - Per carrier while others are active
     - one sample in 18 cycles
     - one sample in 9 cycles
     - ``make contract``, 1,000 random mixes
   * - Total input
     - 8 in 9
     - 8 in 9
     - all runs
   * - ``out_ready`` low
     - 64 cycles in any 2,304
     - 64 cycles in any 2,304
     - every stalled case at 36 phases
   * - 16 carriers at 1/18 together, 64-cycle stall
     - no drop, fill 63 (its model dropped)
     - no drop, fill 61
     - ``+test=contract16``, ``make contract``
   * - 12 at 1/18 and 16 at 1/72, every slot taken, stall
     - drops at 64 of 288 stall phases
     - no drop at 288 phases, fill 59
     - ``+test=contract12``, ``make contract-broken``
   * - 8 carriers at 1/9 together, ``out_ready`` high
     - no drop (outside its contract)
     - no drop, fill 56
     - ``+test=contract8``
   * - 8 carriers at 1/9 together, longest stall
     - drops at 64
     - 68 cycles by arithmetic, 72 held by the RTL at every phase tried and by the model
     - ``+test=contract8 +stall=N``, ``make contract --limits``
   * - 1/9 among 63 slow that fill together
     - drops with the stall; no drop without, fill 63
     - no drop, fill 58, and 60 with the stall
     - ``+test=fastshare``, ``make contract``
   * - Fastest single carrier among 63 slow
     - below 1/9 with the stall
     - 1/4.5 with the stall, 1/2.5 without (model)
     - ``make contract --limits``
   * - A carrier alone
     - 8 in 9, 1/4 with the stall
     - the same
     - ``make contract``
