Release 1.0 of kottayam_str_t8
==============================

Release 1.0 of the derivative ``kottayam_str_t8`` is the layout of route t8-3
(``runs/t8-route-3.rst``), built by ``make signoff LEVEL=kottayam_str_t8
SIGNOFF_FLAGS=--record`` on a clean clone of commit 38fb4c7 inside the project
tree, with ``build/`` linked to an empty cache folder (run t8-signoff-3, 53
minutes on 8 threads beside other runs). Its release run, ``signoff run
signoff/kottayam_str_t8.toml --release`` on that layout at commit 7a2b1c6,
whose ``runs/signoff.csv`` holds t8-signoff-3's figures, is t8-release-1. The
hand-off views are t8-handoff-1. The RTL is that of the freeze (t8-synth-1):
synthesis gave the same netlist, sha256
b0357df845f7ec1aef41126989ab48797077aa30838734bd9184bc3f9c91dd41.

.. image:: t8-route-3.png
   :width: 400

Release run
-----------

``signoff run signoff/kottayam_str_t8.toml --release --out
build/kottayam_str_t8/signoff/release`` ran in a clone of 7a2b1c6 with
``build/`` holding a copy of t8-signoff-3's build (17 minutes). It judges the
release bars with the extra bench left out and holds the figures to
``runs/signoff.csv``::

   PASS  lock         2 of 2 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  frozen       4 of 4 items passed
   PASS  clocks       24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  goals        4 of 4 items passed
   PASS  faults       2 of 2 items passed
   PASS  record       18 of 18 items passed
   figures: synth_cells=40944 die_area_um2=4.6588e+06 power_mw=48.258 period_ns=8.7
            setup_slack_ns=0.45106 hold_slack_ns=0.11069
   SIGNOFF PASS kottayam_str_t8: 32 passed; not applicable: rebuilt, levels

``signoff/pending`` is empty, so nothing was open. The lock check found 0 of 2
locked files missing or changed, and the outline stood inside the locked die
area goal. The mutant check at a release counts the main bench alone: 29 of
30 in the all-modules draw (96.667%; mutant 5 proved equivalent by the check,
3 set aside, survivor 0) and 19 of 20 in control (95%; 97 proved equivalent,
survivor 106), against bars of 85% and 70%. Survivor 106 is proved equivalent
at 8 taps on the coefficient store alone (``runs/mutants-6.rst``); survivor 0
keeps its reading.

Sign-off run
------------

::

   PASS  lock         2 of 2 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  frozen       4 of 4 items passed
   PASS  slack        60 of 60 items passed
   PASS  clocks       24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 2451 s
   PASS  lvs          11 of 11 items passed
   PASS  faults       2 of 2 items passed
   PASS  goals        4 of 4 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kottayam_str_t8: 31 passed; not applicable: rebuilt, levels, record
   figures: bench_burst_cycles=32 synth_cells=40944 die_area_um2=4.6588e+06 cell_area_um2=8.8637e+05
            power_mw=48.258 period_ns=8.7 setup_slack_ns=0.45106 hold_slack_ns=0.11069

Items of interest::

   frozen   | pins, pin_order, outline, placement | 0 changes each, against signoff/kottayam_str_t8.release-1.0.def
   goals    | die_area_um2/min and /max            | 4.6588e+06 (at least 4.6583e+06, at most 4.6594e+06)
   clocks   | port_skew/func/slow_1p08V_125C/clk    | 0.040382 ns (at most 0.5), out_data_q[12] at 1.888, mean 1.848
   clocks   | port_skew/shift/slow_1p08V_125C/clk   | 0.15935 ns (at most 1.2), bank 0 write_data_q[17] at 1.688, mean 1.848
   ir       | drop/VDD                              | 0.667 % (at most 1.6), 8 mV at (1393.65, 1122.99)
   ir       | drop/VSS                              | 0.67492 % (at most 1.6), 8.1 mV at (1386.49, 1095.94)
   mutants  | all                                   | 96.667 %, 29 of 30 caught (2 set aside), both benches
   mutants  | control                               | 95 %, 19 of 20 caught (1 proved equivalent), both benches
   coverage | lines, branches                       | 99.395 %, 98.605 %
   rtl      | note                                  | not a full proof: 426 of 23569 compare points rest on 20000 random cycles

Every own check passed on the same layout (``make -k check-floorplan
check-bist-entry checks check-ports LEVEL=kottayam_str_t8``): the floorplan and
scan targets with the fixed outline and the wider stack channels, BIST entry
+5.66 ns, scan shift through chains of 774 and 773 registers, known outputs
after reset, flat timing in every mode at both corners, and the port
structure with the port slacks of every mode and corner. ``make power``
gave 43.893, 14.304 and 3.176 mW at full, quarter and idle load (32.6% and
7.2%), clock 8.028 mW at full load, and the window over every ``clk`` sink
was 0.482 ns at slow (1.582 to 2.063 ns).

Worst paths of each mode and corner
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup
     - Worst hold
   * - func and mbist, slow
     - +0.451 ns, ``coefficients[53]`` to an interpolator product register
     - +0.332 ns, ``u_ack_sync`` (``tck``)
   * - func and mbist, typical
     - +2.707 ns, ``out_ready`` to ``out_data_q[1]``
     - +0.192 ns, ``u_ack_sync``
   * - func and mbist, fast
     - +3.304 ns, ``out_ready`` to ``out_data_q[1]``
     - +0.111 ns, ``u_ack_sync``
   * - shift, slow
     - +4.320 ns, ``tdo``; +16.922 ns on ``clk``, ``scan_en`` to a deadline gate
     - +0.332 ns, ``u_ack_sync``
   * - shift, fast
     - +4.555 ns, ``tdo``
     - +0.111 ns, ``u_ack_sync``

Against the first pass (t8-signoff-1): setup +0.320 to +0.451 ns, hold
+0.110 to +0.111 ns, sign-off power 49.02 to 48.26 mW, drop 0.703% to 0.667%
(VDD), wire length 4.29 to 3.98 m.

Congestion at global routing
----------------------------

::

   [INFO GRT-9010] 1184 gcell edges exceed the adjusted capacity by 2538 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (964.8, 662.4) (993.6, 691.2) um: 97% of what detailed routing can fill; 0.0% of the die is above 100%.

Against 12,698 tracks and 131% in t8-route-1 and 8,231 tracks and 132% in
route 28. The channel table is in ``runs/t8-route-3.rst``.

Hand-off views (t8-handoff-1)
-----------------------------

``make handoff LEVEL=kottayam_str_t8`` on the final layout wrote the GDS with
and without filler cells, the netlists with and without them, the LEF, the
Liberty and SPEF of three corners, the stand-alone SDC of each mode and
corner, the pin table (``doc/kottayam_str_t8_pin_table.rst``) and
``SHA256SUMS``, each named ``kottayam_str_t8``, and checked them:

::

   check_obstruction: Metal1 to Metal5 cover 100.00% of the outline, TopMetal1 99.96%; no obstruction over a pin
   compare_slacks: slow_1p08V_125C PASS, typ_1p20V_25C PASS, fast_1p32V_m40C PASS
   check_names: 11 views, 0 failed
   handoff: views and checks in build/kottayam_str_t8/handoff

``make check-handoff-broken LEVEL=kottayam_str_t8`` saw every damaged copy
fail: the moved pin, the obstruction over ``in_valid``, the misspelt port, the
scaled ``out_valid`` arc, the swapped pins and the renamed Liberty cell. Its
first run passed the copy with an obstruction over ``in_valid`` because the
target took the wrong line for the pin's shape; after the fix in 3ac337a it
failed as it must.

``make check-abstract-pins`` with ``ABSTRACT_PIN_FLAGS=--edges-only`` against
release 1.3's abstract passed: 92 pins each, 66 signal pins on the west edge
and 24 on the south edge in the same order, with the same kinds and layers.

``make check-liberty-arcs`` against release 1.3's models, for information,
since these are two blocks:

.. list-table::
   :header-rows: 1

   * - Arc at slow (fast within 0.114 ns everywhere)
     - Change from 1.3
   * - ``clk`` clock tree, longest and shortest path
     - -0.284 and -0.078 ns
   * - Stream inputs, setup and hold
     - -0.098 and +0.108 ns at most
   * - Stream outputs, clock to output
     - +0.104 to +0.151 ns (``out_midpoint``)
   * - ``out_ready`` setup
     - +0.162 ns
   * - ``scan_in`` and ``scan_out``
     - -0.104 to +0.114 ns
   * - ``tck`` clock tree
     - +0.119 ns
   * - ``tms`` setup and hold
     - -0.288 and +0.144 ns
   * - ``trst_n`` setup on ``clk``
     - +0.232 ns

The SRAM leaf cells of both GDS files equal the kit's: 298 kit-named cells
compared by shape count against the two SRAM GDS files, none differs (release
1.3's GDS: 72 comparisons differ, the 36 shared cells drawn twice).

``make equivalence-final LEVEL=kottayam_str_t8 THREADS=2`` proved the final
netlist equal to the synthesized one and that to the RTL in 26 s
(``runs/equivalence-2.rst``).

What failed or was not checked
------------------------------

- Sign-off's own RTL check leaves 426 product points on random cycles, as
  before; the project's two-step proof covers them.
- The port registers' spread is 0.072 ns against the first pass's 0.070 ns.
- Not checked: metal density, the inside of the kit's SRAM macros, DRC of the
  GDS without filler cells, which must not be merged.


History and comparisons (moved from the README)
-----------------------------------------------

The README that declared this release held the sections below, which are kept
here with the runs of their figures.

The level
~~~~~~~~~

``kottayam_str_t8`` is the block at 8 taps per phase, a hard block of its own
with 16 SRAM macros (a sixth context macro) for a chip that wants the longer
interpolation filter. Its top, ``rtl/kottayam_str_t8.sv``, sets ``TAPS`` = 8 on
``kottayam_str`` and adds no logic, so its cell names begin with ``u_str.``.
Ports, pin order, clocks, modes, port budgets and throughput are those of
``kottayam_str`` (``doc/specification.rst``, Derivative at 8 taps), and every
hand-off view names the cell ``kottayam_str_t8``, so both blocks can stand in
one chip library (``doc/integration.rst``, Derivative).

The derivative is signed off at its release 1.0:

.. list-table::
   :header-rows: 1

   * - Release
     - Layout and sign-off run
     - Release run
     - Declared in the README at
   * - ``kottayam_str_t8`` 1.0
     - ``make signoff LEVEL=kottayam_str_t8`` on a clean checkout of 38fb4c7 (t8-signoff-3, route t8-3)
     - t8-release-1 at 7a2b1c6, ``SIGNOFF PASS``, 32 passed, nothing pending
     - 33f2b88

The whole sign-off run ended ``SIGNOFF PASS kottayam_str_t8: 31 passed; not
applicable: rebuilt, levels, record``, with the outline held by the locked
limits (die area goal) and pins, pin order, outline and macro places held to
the release's start file (``[frozen]``, 4 of 4), and every own check passed.
The release run on that layout, which counts the main bench alone and holds the
figures to ``runs/signoff.csv``, ended ``SIGNOFF PASS`` with nothing pending.

The picture at the head of this record is the final layout of t8-signoff-3. The
eight small macros stack against the east edge of the middle band in four pairs
whose channels are sized by the nets that each pair sends west.

Targets at the release
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Clock
     - 8.70 ns in func and mbist, 40 ns in shift
     - met
     - t8-release-1
   * - Setup slack, every mode and corner
     - 0 or more, and no less than the first pass's +0.320 ns
     - +0.451 ns
     - t8-release-1
   * - Hold slack, every mode and corner
     - 0 or more, and no less than +0.110 ns
     - +0.111 ns
     - t8-release-1
   * - Port-register skew, func and shift
     - 0.5 and 1.2 ns, no worse than the first pass (0.288, 0.420)
     - 0.040 and 0.159 ns
     - t8-release-1
   * - Window over every ``clk`` sink, slow
     - 0.80 ns, as release 1.3
     - 0.482 ns (first pass 0.962)
     - t8-signoff-3 (check-timing)
   * - Port registers' spread, slow
     - no worse than the first pass's 0.070 ns
     - 0.072 ns (**2 ps over**)
     - t8-signoff-3 (check-timing)
   * - Global-route overflow
     - at most route 28's 8,231 tracks, tightest area at most 131%
     - 2,538 tracks, 97%
     - route t8-3
   * - Die
     - 4,658,300 to 4,659,400 um2 (locked goal)
     - 1,825.92 by 2,551.50 um, 4,658,835 um2
     - t8-release-1
   * - Port registers at their pins
     - within 100 um, planned cells
     - 12.9 to 35.6 um, one buffer and one delay cell
     - t8-signoff-3 (check-ports)
   * - Standard cells
     - about 41,000 planned, 82,000 limit
     - 40,944 (39,815 buffers and ties aside)
     - t8-release-1
   * - Macros
     - 8 x 2P 512x32, 8 x 1P 64x64
     - 16, 1,609,114 um2
     - t8-release-1
   * - Burst throughput
     - at most 36 cycles per 32 samples
     - 32
     - t8-release-1
   * - Correction delay
     - 12 samples, loop at most 7 cycles
     - 12 samples (11 and 13 refused)
     - mutants-5 (``+test=single``)
   * - Full-load power (``make power``)
     - about 44.2 mW planned
     - 43.89 mW; sign-off's figure 48.26 mW
     - t8-signoff-3
   * - Idle and quarter load over full load
     - at most 15% and 40%
     - 7.2% and 32.6%
     - t8-signoff-3
   * - Static IR drop per rail
     - 1.6% at full load, 2% at 1.25 x
     - 0.667% (VDD), 0.675% (VSS); 0.84% at 1.25 x
     - t8-release-1
   * - Scan
     - 8 chains within 2% on named ends
     - 774 and 773 registers, all shift intact
     - t8-signoff-3
   * - BIST
     - March C- flags exactly the faulty macro
     - 16 of 16 positions
     - mutants-5 (``make bist-detects``)
   * - DRC and LVS
     - clean
     - clean, LVS 11 of 11
     - t8-release-1
   * - Coverage
     - 90% of lines and branches
     - 99.395% and 98.605%
     - t8-release-1
   * - Mutants
     - 26 of 30, 14 of 20 in control, main bench
     - 29 of 30 and 19 of 20 by the main bench at the release (survivors 0 and 106; 5 proved equivalent by the check); 27 of 30 by the main bench in the draw with the extra bench (mutants-6)
     - t8-release-1
   * - Hand-off views
     - every view checked, the level's cell name
     - pass, damaged copies fail
     - t8-handoff-1

What closed the first pass's open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The records are ``runs/t8-route-3.rst`` and the sections above.

- **Channels.** Every net between a small macro and the logic leaves its pair's
  channel through the west mouth; 382 to 534 nets cross each mouth, and global
  routing gives about 3.2 tracks a micron there. The channels are now 145, 170,
  200 and 175 um, and the overflow at the context 2 and 3 mouth fell from 4,982
  to 142 tracks. The drop's peak moved from that mouth (0.703%) into the
  channel (0.667%).
- **Clock window.** Tree buffers had reached the north bank channel and the
  coefficient channel round a bank or a macro. Entry buffers now feed each bank
  channel and, for the free branch too, each space of the stack, and each port
  clock feed has one more ``sg13g2_buf_1``, aimed at the mean arrival over
  every register. The window fell from 0.962 to 0.482 ns and sign-off's port
  skew from 0.288 to 0.040 ns.
- **Setup.** Two bank write-data endpoints sat at +0.164 ns behind a repair
  buffer that drove a 1.7 mm detour through the gap between the bank columns;
  the level's ECO now repairs to +0.35 ns on sign-off's parasitics, which
  resized that buffer.
- **Survivors.** A new bench run, ``snapshot``, reads the ``STATUS`` holding
  register with ``clk`` stopped and catches mutant 14; mutant 106 is proved
  equivalent at 8 taps (the coefficient store's age counter reaches 4 at the
  same steps); mutant 0 is left with its reading, since the proofs gave no
  answer. The main bench alone catches 27 of 30 at 8 taps (was 26) and 27 of 30
  and 18 of 20 at 6 taps (``runs/mutants-6.rst``).
- **Equivalence.** ``make equivalence-final`` proves the final netlist equal to
  the RTL through the synthesized netlist in two steps, which covers the 426
  product points that sign-off's check leaves to random cycles (384 in the
  interpolator, 42 in the Gardner detector) and the 6-tap level's 330
  (``runs/equivalence-2.rst``).
- **Hand-off.** ``make handoff LEVEL=kottayam_str_t8`` builds and checks every
  view under the level's name. A review as a chip integrator found five faults
  (``doc/design_review.rst``, rows 62 to 66), all fixed: the guide now says to
  merge the GDS with filler cells, the derivative's abstract blocks its outline
  on Metal1 to TopMetal1, its GDS draws the SRAM leaf cells once, and ``make
  check-docs`` holds every record that the documents name.

What stayed open at the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Mutant 0 of the 8-tap draw (``token_restore`` never reset) and 6-tap mutant 7
  (``mid_q`` never reset) survive with readings that are not proved; 5 and 19
  at 8 taps are caught only by the extra bench.
- The port registers' spread is 0.072 ns, 2 ps over the first pass's 0.070 ns,
  inside the feeds' leaf-to-leaf variation; not pursued.
- The gap between the bank columns still holds a third of the remaining
  overflow. A 50 um gap routed better but moved the tree (window 0.771 ns); it
  was left at 30 um.
- The timing models differ from release 1.3's, as two blocks must: the ``clk``
  tree arcs by -0.284 ns at slow, and five port arcs at slow by more than 0.15
  ns, up to 0.288 ns on ``tms`` (``make check-liberty-arcs``, information for
  the chip team).
- Sign-off's own RTL check still reports 426 points on random cycles; the full
  proof is the project's own (``make equivalence-final``), not part of sign-off
  or of ``make ci``.
- Not checked at block level: metal density and the inside of the kit's SRAM
  macros. Release 1.0's bench cannot build the derivative, so ``make
  bench-fills-broken`` has no failing case at 8 taps.
