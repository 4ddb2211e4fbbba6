Sign-off 14: kottayam_str after the derivative's release scripts
================================================================

The layout scripts gained the derivative's stack channel widths, clock entries,
GDS merge and abstract settings, all off for ``kottayam_str``, and the
testbench gained the ``snapshot`` run. ``make signoff`` therefore ran again for
``kottayam_str`` on a clean clone of commit 771b781 inside the project tree,
with ``build/`` linked to an empty cache folder, 8 threads pinned to 7 cores
(``LAYOUT_CPUS=8-14``), and without ``--record``. It took 48 minutes beside the
derivative's runs. The later commits up to the derivative's release change the
GDS merge and the abstract through settings that stay off at this level, and
documents.

::

   SIGNOFF PASS kottayam_str: 32 passed; not applicable: rebuilt, levels
   figures: synth_cells=36063 die_area_um2=4.1515e+06 cell_area_um2=8.1312e+05 power_mw=44.219
            period_ns=8.7 setup_slack_ns=0.068918 hold_slack_ns=0.097822

Release 1.3 is unchanged:

- The synthesized netlist is byte-identical to synthesis 6 (sha256
  776d2401672152b901c946111acb6c42b61e04ecd28984dd0bf4f99a7d5a6584).
- The floorplan, placement, tree, global-route, routing, repair and final
  (ECO) DEFs are byte-identical to signoff-13's, whose final DEF is route 28's,
  and the final GDS has the same content (KLayout's layout comparison; the
  files differ only in their time stamps).
- The record check held all 18 figures to ``runs/signoff.csv`` as written by
  signoff-11, the lock check passed 2 of 2, ``[frozen]`` 4 of 4 and the
  planted faults 2 of 2.
- Every own check passed (``make -k check-floorplan check-bist-entry checks
  check-ports``): power 40.418, 13.535 and 3.192 mW at full, quarter and idle
  load, the window over every ``clk`` sink 0.750 ns at slow, scan shift
  through chains of 725 and 726 registers.

Excerpts of the reports
-----------------------

::

   faults   | key_gate_event   | caught by the bench
   faults   | drop_flag_event  | caught by the bench
   mutants  | all              | 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   mutants  | control          | 100 % (at least 70), 20 of 20 caught
   coverage | lines            | 99.398 %, branches 98.611 %
   clocks   | port_skew/func/slow_1p08V_125C/clk | 0.24606 ns (at most 0.5), mean 1.971
   ir       | drop/VDD         | 0.54483 % (at most 1.6), 6.54 mV

The mutant figures count the extra bench; by the main bench alone the 6-tap
draw gives 27 of 30 and 18 of 20 (``runs/mutants-6.rst``).
