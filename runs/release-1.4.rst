Release 1.4 of kottayam_str
===========================

Release 1.4 is release 1.3 with the coefficient-row fix (review row 58) made
in the metal layers alone. Every standard cell, filler and macro keeps release
1.3's name, master, place and orientation, and the GDS differs only on Metal1
to Metal5 and their vias. Its layout is that of ``make signoff`` on a clean
checkout of commit c8ebe1c (signoff-15, ``runs/signoff-15.rst``), which rebuilt
release 1.3 from its commit e483e8c and made the change on it. The release run,
``signoff run --release`` on that layout at commit c0551c3, whose
``runs/signoff.csv`` holds signoff-15's figures, is signoff-16 below. The
hand-off views are handoff-7. The change itself is in ``runs/eco-2.rst``.

.. image:: eco-2-kottayam_str.png
   :width: 400

The picture marks the 11 rewired spare cells (red) and the 42 rerouted nets
(yellow): the last-word decode beside the input registers at the west edge,
the pipeline hold beside the advance gate, and the row write between the
coefficient macros and the store.

Release run
-----------

``signoff run signoff/kottayam_str.toml --release --out build/signoff/release``
ran in the clone of signoff-15, moved to commit c0551c3, on signoff-15's build
(39 minutes beside the derivative's release run). It judges the release bars
with the extra bench left out and holds the figures to ``runs/signoff.csv``::

   PASS  lock         2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  frozen       10 of 10 items passed
   PASS  slack        60 of 60 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        4 of 4 items passed
   PASS  faults       3 of 3 items passed
   PASS  record       18 of 18 items passed
   figures: bench_burst_cycles=32 synth_cells=36085 die_area_um2=4.1515e+06 power_mw=44.225
            period_ns=8.7 setup_slack_ns=0.068855 hold_slack_ns=0.09735
   SIGNOFF PASS kottayam_str: 32 passed; not applicable: rebuilt, levels

``signoff/pending`` is empty, so nothing was open. The lock check found 0 of 2
locked files missing or changed. By the main bench alone the mutant draws
caught 27 of 30 (90%, 2 proved equivalent by the check; bar 85%) and 18 of 20
(90%; bar 70%). The survivors are mutant 7 and three mutants of BIST and
clock-gate pins (6, 11 and 91) that the extra bench catches in the full run.
The release's deck ran 590 rules, the kit's extra rules being left out at a
release of over 10,000 cells; signoff-15 ran all 862.

The fix
-------

A row's last word that meets a row not yet written holds the processing
branch for that cycle, and the waiting row is written from the decoder's
register in it, even in the cycle in which it arrives. Any row pattern is
accepted. Each such meeting costs one pipeline cycle, and a row that waits
TAPS-3 cycles costs one as before, so no row costs more than one cycle. At the
full input rate the rows can take only the 4 free cycles in 36, so bursts
still take at most 36 cycles per 32 samples (``make contract-rows``, and the
arithmetic in :doc:`../doc/specification`, Coefficient row holds). The
interface counts each row written while carriers run as one cycle of
``out_ready`` low in the stall budget, and states that ``rst_n`` discards a
row not yet written.

Where release 1.3's rule holds, the change alters nothing at the ports: the
twelve bench runs give the same port trace, cycle by cycle, on 1.3's RTL and
on 1.4's (``make trace-release``, 362,735 cycles, ``runs/trace-release-1.rst``).
The six row runs and ``rowmeet`` pass on 1.4's RTL and fail on 1.3's
(``runs/config-rows-1.rst``).

The change on the layout
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Release 1.4
   * - Spare cells used
     - 11 of 406 (``spare_16``: two ``nand2_1``, two ``nor2_1``, ``mux2_1``;
       ``spare_17``: ``o21ai_1``, ``inv_2``, ``nand2_1``; ``spare_26``:
       ``a21oi_1``, ``inv_2``, ``buf_2``)
   * - Release cells with a pin moved
     - 9 (the advance gate, the write and enable gates, six address mux cells)
   * - Nets rerouted
     - 47 by sign-off's count, 42 by the change's own (``checks/netlist.rst``)
   * - Components, outline, pins, supply grid
     - As released (``make check-eco``; sign-off ``frozen`` 10 of 10)
   * - GDS layers outside Metal1 to Metal5
     - No XOR difference on any of 14 layers, Cont included
   * - Kit-named cells
     - 360 of 360 equal to the kit's, so the SRAM leaf cells are drawn once
   * - Netlist
     - Equal to the revised RTL (``make equivalence-final``, sign-off ``equiv``)

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target
     - Specification
     - 1.4
     - Run
   * - Setup and hold WNS
     - 0 ns or more
     - +0.069, +0.097 ns
     - signoff-16
   * - IR drop per rail at 1.25 x full load
     - at most 2%
     - 0.74% (0.592% at 44.22 mW)
     - signoff-16
   * - Idle and quarter over full load
     - at most 15% and 40%
     - 7.9% and 33.5% of 40.42 mW
     - signoff-15 checks
   * - Scan chains
     - 8 within 2%
     - 726 x 6, 725 x 2
     - signoff-15 checks
   * - Cycles per 32-sample burst
     - at most 36
     - 32
     - signoff-16
   * - DRC, LVS
     - clean, no waiver
     - clean, LVS 11 of 11
     - signoff-16
   * - Mutants, all and control
     - 85% and 70%
     - 27 of 30 and 18 of 20 by the main bench, 29 and 20 with the extra bench
     - signoff-16, signoff-15

Setup and hold are 0.06 and 0.47 ps below release 1.3's on the same two paths,
from the extraction round the changed nets (``runs/signoff-15.rst``).

Hand-off
--------

``make handoff`` (handoff-7) rebuilt every view from the changed layout, whose
final DEF equals signoff-15's byte for byte, and passed every check: names,
the abstract against the database, the obstruction cover of at least 99% on
Metal1 to TopMetal1 with no obstruction over a pin, the SDC of each mode and
corner, and the timing models' port slacks within 50 ps of the flat layout's.
``make check-handoff-broken`` failed on every damaged copy. ``make
check-against-release`` built release 1.3's views with its own scripts and
held the new ones to them: every port and clock arc at the slow and fast
corners within 0.000 ns (limit 0.15 ns), and the abstract's 92 pins, names,
kinds, layers and size the same. Release 1.3's two hand-off faults are fixed:
the abstract now blocks the outline (review row 63) and the GDS draws the
SRAM leaf cells once (row 65).

Survivors and review
--------------------

Mutant 7 (``gardner_detector.mid_q`` never reset) survives the draw and is
proved to reach no port and no context write from any state that a reset
leaves (``make reset-proof``, ``runs/mutants-7.rst``); sign-off still counts it.
The review of the revision added rows 67 to 70 to :doc:`../doc/design_review`:
a row lost to ``rst_n`` soon after its last word (stated in the interface; the
review's ``rowreset`` run stays as a listed miss), a bench that did not
exercise the fix (row runs, ``rowmeet`` and a planted fault), a GDS comparison
that left out the top metals (now compared), and the flow's 500 um wire
setting, which the change's nets exceed within the library's limits.

What stays open
---------------

- A row whose last word comes within TAPS cycles before ``rst_n`` may be
  lost, as at 1.3; the interface says so and the host writes it again.
- The change's longest nets exceed the flow's 500 um setting (review row 70).
- Release 1.3's open items that the change does not touch stand: the core's
  clock tree against 1.2 and the clock group's 4 uW, the TAP arcs against
  route 27, ``make contract`` as evidence and not a bound, sign-off's 330
  random-cycle compare points (proved by ``make equivalence-final``), and no
  check of metal density or of the SRAM macros' insides.
