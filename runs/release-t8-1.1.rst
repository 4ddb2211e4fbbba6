Release 1.1 of kottayam_str_t8
==============================

Release 1.1 of the derivative is release 1.0 with the coefficient-row fix
(review row 58) made in the metal layers alone, as release 1.4 of
``kottayam_str`` is (``runs/release-1.4.rst``). Every standard cell, filler
and macro keeps release 1.0's name, master, place and orientation, and the GDS
differs only on Metal1 to Metal5 and their vias. Its layout is that of ``make
signoff LEVEL=kottayam_str_t8`` on a clean checkout of commit c8ebe1c
(t8-signoff-4, ``runs/t8-signoff-4.rst``), which rebuilt release 1.0 from its
commit 38fb4c7 and made the change on it. The release run at commit 2134d5f,
whose ``runs/signoff.csv`` holds t8-signoff-4's figures, is t8-release-2
below. The hand-off views are t8-handoff-2.

.. image:: eco-2-kottayam_str_t8.png
   :width: 400

The picture marks the 11 rewired spare cells (red) and the 44 rerouted nets
(yellow).

Release run
-----------

``signoff run signoff/kottayam_str_t8.toml --release --out
build/kottayam_str_t8/signoff/release`` ran in the clone of t8-signoff-4, moved
to commit 2134d5f, on t8-signoff-4's build (42 minutes beside the 6-tap release
run). It judges the release bars with the extra bench left out and holds the
figures to ``runs/signoff.csv``::

   PASS  lock         2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       10 of 10 items passed
   PASS  bench        16 of 16 items passed
   PASS  slack        60 of 60 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        4 of 4 items passed
   PASS  faults       3 of 3 items passed
   PASS  record       18 of 18 items passed
   figures: bench_burst_cycles=32 synth_cells=40847 die_area_um2=4.6588e+06 power_mw=48.266
            period_ns=8.7 setup_slack_ns=0.451013 hold_slack_ns=0.110692
   SIGNOFF PASS kottayam_str_t8: 32 passed; not applicable: rebuilt, levels

``signoff/pending`` is empty, so nothing was open. The lock check found 0 of 2
locked files missing or changed, and the outline stood inside the locked die
area goal. By the main bench alone the mutant draws caught 29 of 30 (96.7%, 1
proved equivalent by the check, 3 set aside; bar 85%) and 19 of 20 (95%; bar
70%), with survivors 0 and 106. The release's deck ran 590 rules, the kit's
extra rules being left out at a release of over 10,000 cells; t8-signoff-4 ran
all 862.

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

Where the old rule holds, the change alters nothing at the ports: the twelve
bench runs give the same port trace, cycle by cycle, on release 1.0's RTL and
on the revised one at 8 taps (``make trace-release LEVEL=kottayam_str_t8``,
407,362 cycles, ``runs/trace-release-1.rst``). The six row runs pass at 8 taps
and fail on release 1.0's RTL (``runs/config-rows-1.rst``).

The change on the layout
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Release 1.1
   * - Spare cells used
     - 11 of 462 (``spare_9``: two ``nand2_1``, two ``nor2_1``, ``mux2_1``,
       ``inv_2``; ``spare_22``: ``o21ai_1``, ``inv_2``, ``nand2_1``;
       ``spare_32``: ``a21oi_1``, ``inv_2``)
   * - Release cells with a pin moved
     - 9 (the advance gate, the write and enable gates, six address mux cells)
   * - Nets rerouted
     - 55 by sign-off's count, 44 by the change's own (``checks/netlist.rst``)
   * - Components, outline, pins, supply grid
     - As released (``make check-eco``; sign-off ``frozen`` 10 of 10)
   * - GDS layers outside Metal1 to Metal5
     - No XOR difference on any of 14 layers, Cont included
   * - Kit-named cells
     - 361 of 361 equal to the kit's, the SRAM leaf cells drawn once as at 1.0
   * - Netlist
     - Equal to the revised RTL (``make equivalence-final``, sign-off ``equiv``)

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target
     - Specification
     - 1.1
     - Run
   * - Setup and hold WNS
     - 0 ns or more
     - +0.451, +0.111 ns
     - t8-release-2
   * - IR drop per rail at 1.25 x full load
     - at most 2%
     - 0.84% (0.675% at 48.27 mW)
     - t8-release-2
   * - Idle and quarter over full load
     - at most 15% and 40%
     - 7.2% and 32.6% of 43.90 mW
     - t8-signoff-4 checks
   * - Scan chains
     - 8 within 2%
     - 774 x 2, 773 x 6
     - t8-signoff-4 checks
   * - Cycles per 32-sample burst
     - at most 36
     - 32
     - t8-release-2
   * - DRC, LVS
     - clean, no waiver
     - clean, LVS 11 of 11
     - t8-release-2
   * - Mutants, all and control
     - 85% and 70%
     - 29 of 30 and 19 of 20 by the main bench
     - t8-release-2

Setup is 0.05 ps below release 1.0's on the same path and hold is unchanged
(``runs/t8-signoff-4.rst``).

Hand-off
--------

``make handoff LEVEL=kottayam_str_t8`` (t8-handoff-2) rebuilt every view from
the changed layout, whose final DEF equals t8-signoff-4's byte for byte, and passed every check: names,
the abstract against the database, the obstruction cover of at least 99% on
Metal1 to TopMetal1 with no obstruction over a pin, the SDC of each mode and
corner, and the timing models' port slacks within 50 ps of the flat layout's.
``make check-handoff-broken`` failed on every damaged copy. ``make
check-against-release`` built release 1.0's views with its own scripts and
held the new ones to them: every port and clock arc at the slow and fast
corners within 0.000 ns (limit 0.15 ns), and the abstract's 92 pins, names,
kinds, layers and size the same.

Survivors and review
--------------------

Mutant 0 (``token_restore`` never reset) survives the all-modules draw and is
proved to reach no port and no context write from any state that a reset
leaves (``make reset-proof``, ``runs/mutants-7.rst``). Mutant 106 of the
control draw (bit 1 of the store's age increment inverted) keeps its reading:
it counts 0, 3, 6, 5, 4 and so reaches the hold age at the same step at 8 taps,
which an equivalence proof showed on the store before the fix
(``runs/mutants-6.rst``); that proof was not repeated on the revised store.
The review of the revision added rows 67 to 70 to :doc:`../doc/design_review`:
a row lost to ``rst_n`` soon after its last word (stated in the interface; the
review's ``rowreset`` run stays as a listed miss), a bench that did not
exercise the fix (row runs, ``rowmeet`` and a planted fault), a GDS comparison
that left out the top metals (now compared), and the flow's 500 um wire
setting, which the change's nets exceed within the library's limits.

What stays open
---------------

- A row whose last word comes within TAPS cycles before ``rst_n`` may be
  lost, as at 1.0; the interface says so and the host writes it again.
- The change's longest nets exceed the flow's 500 um setting (review row 70).
- Mutant 106's proof was made on the store before the fix.
- Release 1.0's open items that the change does not touch stand: the port
  registers' spread 2 ps over its aim, the remaining global-route overflow in
  the bank-column gap, sign-off's 426 random-cycle compare points (proved by
  ``make equivalence-final``), and no check of metal density or of the SRAM
  macros' insides.
