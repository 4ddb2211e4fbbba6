Release 1.1: release 1.0 and 1.1 side by side
=============================================

Release 1.1 keeps the pins, pin order, outline, macro places, RTL and netlist of
release 1.0 and changes the clock distribution, adds spare cells and renews the
bench's reset sequence. Its layout is route 20, made by ``make signoff`` on a clean
checkout of commit 667b8b1 (run signoff-7, ``runs/signoff-7.rst``). The release run,
``signoff run --release`` on that same layout at commit 033929f, is signoff-8 below.
Release 1.0 is route 16, made by ``make signoff`` on a clean checkout of commit c46fb53
(signoff-5, ``runs/signoff-5.rst``), with its release run signoff-6 at 9761e8f.

Release run
-----------

``signoff run signoff/kottayam_str.toml --release`` ran on the layout of signoff-7 in the
same clone, then at commit 033929f, whose ``runs/signoff.csv`` holds signoff-7's figures.
It judges the release bars, with the extra bench left out, and compares the recorded
figures::

   PASS  frozen       4 of 4 items passed
   PASS  clocks       24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  record       18 of 18 items passed
   figures: synth_cells=31119 die_area_um2=4.1515e+06 power_mw=45.993 period_ns=8.7
            setup_slack_ns=0.25751 hold_slack_ns=0.11244
   SIGNOFF PASS kottayam_str: 31 passed; not applicable: rebuilt, levels, faults

The mutant check at a release counts the main bench alone: 26 of 30 in the all-modules
draw (survivors 5, 6, 10 and 14) and 16 of 20 in control. With the extra bench the whole
run of signoff-7 caught 29 of 30 and 19 of 20.

The README that declares release 1.1 is that of commit 44ee842.

Clock figures
-------------

Slow corner with sign-off's derates (early arrivals times 0.95, late ones times 1.05)
unless another corner is named. The windows and branch arrivals come from
``make check-timing`` on sign-off's parasitics, one corner a session
(``clock_branches.rpt``); the port-register figures from sign-off's clock check; the
clock power from ``make power`` on the final layout, the same way for both releases.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.0
     - Release 1.1
   * - Port registers from their mean, 82 with the scan ports
     - 0.35 ns
     - 0.493 ns (signoff-5)
     - 0.132 ns (signoff-7)
   * - Window over every register and macro
     - 0.80 ns
     - 2.566 to 3.859 ns, 1.293 ns (check-5)
     - 1.469 to 2.035 ns, 0.566 ns (check-7)
   * - Mean arrival at the port registers, slow
     - no later than 1.0
     - 3.074 ns (signoff-5)
     - 1.777 ns (signoff-7)
   * - Mean arrival at the port registers, fast
     - no later than 1.0
     - 1.291 ns (signoff-5)
     - 0.766 ns (signoff-7)
   * - Clock group at the full load, typical
     - no higher than 1.0
     - 9.198 mW (check-5)
     - 7.631 mW (check-7)
   * - Clock-pin slew at typical
     - 150 ps
     - not recorded
     - 62.9 ps (signoff-7)
   * - Tree buffers, stages
     -
     - 1,530, 17 to 23 (route 16)
     - 851, 8 to 11 (route 20)

Per branch, from the earliest early arrival to the latest late one:

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Sinks of ``clk``
     - 1.0, slow
     - 1.1, slow
     - 1.0, fast
     - 1.1, fast
   * - Free branch (macros and ungated registers)
     - 2.566 to 3.776 ns
     - 1.469 to 2.035 ns
     - 1.038 to 1.522 ns
     - 0.610 to 0.920 ns
   * - Processing branch, ``u_pipe_gate``
     - 2.751 to 3.752 ns
     - 1.643 to 1.948 ns
     - 1.174 to 1.669 ns
     - 0.710 to 0.835 ns
   * - FIFO write branch, ``u_fifo_gate``
     - 2.754 to 3.666 ns
     - 1.641 to 1.916 ns
     - 1.167 to 1.529 ns
     - 0.712 to 0.848 ns
   * - BIST branch, ``u_bist_gate``
     - 2.877 to 3.472 ns
     - 1.647 to 2.004 ns
     - 1.192 to 1.464 ns
     - 0.707 to 0.881 ns
   * - Configuration branch, ``u_config_gate``
     - 2.848 to 3.200 ns
     - 1.652 to 1.857 ns
     - 1.208 to 1.357 ns
     - 0.716 to 0.806 ns
   * - Result branch, ``u_output_gate``
     - 2.869 to 3.198 ns
     - 1.637 to 1.819 ns
     - 1.209 to 1.349 ns
     - 0.701 to 0.780 ns
   * - Context word, ``u_word_gate``
     - 3.239 to 3.859 ns
     - 1.682 to 1.945 ns
     - 1.335 to 1.589 ns
     - 0.711 to 0.812 ns
   * - TAP snapshot, ``u_snapshot_gate``
     - 2.787 to 3.100 ns
     - 1.623 to 1.832 ns
     - 1.154 to 1.282 ns
     - 0.686 to 0.776 ns
   * - Bank capture rows, 8 local gates
     - 2.861 to 3.381 ns
     - 1.651 to 1.922 ns
     - 1.169 to 1.377 ns
     - 0.689 to 0.817 ns
   * - Every register and macro
     - 2.566 to 3.859 ns
     - 1.469 to 2.035 ns
     - 1.038 to 1.669 ns
     - 0.610 to 0.920 ns

Mission targets
---------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.0
     - Release 1.1
   * - Setup slack, every mode and corner
     - 0 or more
     - +0.105 ns
     - +0.258 ns
   * - Hold slack, every mode and corner
     - 0 or more
     - +0.108 ns
     - +0.112 ns
   * - Port budgets, slew, capacitance, fanout
     - the specification's and Liberty's
     - met
     - met
   * - Static IR drop, worst rail, at the counted full load
     - 1.6%
     - 0.683% at 47.69 mW
     - 0.606% at 45.99 mW
   * - Idle and quarter load over full load (``make power``)
     - 15% and 40%
     - 8.0% and 34.3% of 42.96 mW
     - 6.9% and 33.4% of 41.26 mW
   * - Scan chains
     - 8 within 2%
     - 547 or 548, shift intact
     - 547 or 548, shift intact
   * - DRC and LVS
     - clean
     - clean, LVS 11 of 11
     - clean, LVS 11 of 11
   * - Mutants by the main bench, all and control
     - 26 of 30, 14 of 20
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20 (29 and 19 with the extra bench)
   * - Coverage, lines and branches
     - 90%
     - 99.4%, 98.3%
     - 99.4%, 98.6%
   * - Utilization, final
     - 52% at the start
     - 54.7%
     - 53.9%
   * - Pins, pin order, outline, macros against 1.0
     - unchanged
     - (the reference)
     - unchanged, frozen 4 of 4

The release 1.0 figures are those of signoff-5 and check-5; the release 1.1 figures
those of signoff-7 and check-7.

What the plan's estimate got right and wrong
--------------------------------------------

The specification estimated 9 to 12 stages, an insertion delay of 1.7 to 2.0 ns, a
window of 0.49 ns and about 850 tree buffers. The layout has 8 to 11 stages, arrivals of
1.47 to 2.04 ns with the derates, a window of 0.566 ns and 851 buffers. The first
layout with the plan (route 17) missed the window at about 1.0 ns, because the plan had
not counted the detour of a wire between two spaces of the macro stack, and the second
(route 18) missed the clock power at 9.61 mW, because leaves of ``sg13g2_buf_8`` spend
more internal power than those of ``sg13g2_buf_4``. Route 19 and route 20 carry both
fixes (``runs/route-19.rst``).

History and comparisons (moved from the README)
-----------------------------------------------

Releases are named by their commits, since a tag does not travel with the
repository. The release run of 1.0, signoff-6 at 9761e8f, ended ``SIGNOFF
PASS`` with 30 passed, and the README of that commit declares release 1.0. The
table of every release of ``kottayam_str`` is in ``runs/release-1.3.rst``.

To build release 1.1 or 1.0 again, check out 667b8b1 or c46fb53 with ``build/``
linked to an empty folder and run ``make signoff``, then ``make handoff``. Those
checkouts have the scheduler, scripts and bench of their time
(``runs/contract-1.rst``). Release 1.0's bench also has the reset sequence that
fails from some random register fills (``runs/fills-1.rst``).

Release 1.1's traffic contract, one sample in 18 cycles per carrier while others
are active, is compared with release 1.2's in ``runs/release-1.2.rst``.
