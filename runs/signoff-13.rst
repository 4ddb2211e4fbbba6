Sign-off 13: kottayam_str again, after the scripts and testbench took a second level
====================================================================================

The flow scripts, the floorplan check, the hand-off scripts and the testbench
changed to serve ``kottayam_str_t8`` as well as the 6-tap block, and the
sign-off configuration gained a planted fault. ``make signoff`` therefore ran
again for ``kottayam_str`` on a clean clone of commit 3780466, inside the
project tree so the lock check could run, with ``build/`` linked to an empty
cache folder, an empty ``HOME``, 8 threads on 7 cores and ``SIGNOFF_FLAGS="-j
7"``, and without ``--record``. It took 46 minutes, beside the derivative's run
on the other 8 cores.

::

   SIGNOFF PASS kottayam_str: 32 passed; not applicable: rebuilt, levels
   figures: synth_cells=36063 die_area_um2=4.1515e+06 cell_area_um2=8.1312e+05 power_mw=44.219
            period_ns=8.7 setup_slack_ns=0.068918 hold_slack_ns=0.097822

Release 1.3 is unchanged:

- The synthesized netlist is byte-identical to synthesis 6 (sha256
  776d2401672152b901c946111acb6c42b61e04ecd28984dd0bf4f99a7d5a6584).
- The final DEF is identical to route 28's, the layout of release 1.3, from
  ``DIEAREA`` on, and so are the floorplan, placement and repair stages.
- The record check held all 18 figures to ``runs/signoff.csv`` as written by
  signoff-11, the lock check passed 2 of 2, and ``[frozen]`` 4 of 4.

Excerpts of the reports
-----------------------

::

   faults   | key_gate_event   | caught by bench:run/test=workload: Assertion failed in ...u_scheduler... keys_held
   faults   | drop_flag_event  | caught by bench:run/test=overflow: BENCH FAIL (1 errors) ... drop ...
   mutants  | all              | 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   mutants  | control          | 100 % (at least 70), 20 of 20 caught
   coverage | lines            | 99.398 % (at least 90), 991 of 997 covered
   coverage | branches         | 98.611 % (at least 90), 426 of 432 covered
   clocks   | port_skew/func/slow_1p08V_125C/clk | 0.24606 ns (at most 0.5), mean 1.971
   ir       | drop/VDD         | 0.54483 % (at most 1.6), 6.54 mV
   ir       | drop/VSS         | 0.59217 % (at most 1.6), 7.11 mV

By the main bench alone, which binds at a release, the mutant check caught 27
of 30 and 18 of 20 (release 1.3: 26 of 30 and 18 of 20); mutant 7 survives
(``runs/mutants-5.rst``).

Every own check passed on the same layout: floorplan and scan targets, BIST
entry (+6.04 ns), scan shift through all 8 chains, known outputs after reset,
power (40.418 mW full, 13.535 mW quarter, 3.192 mW idle; 7.9% and 33.5%, and
the macro access powers within 0.2% of the configuration), flat timing in
every mode at both corners (window 0.750 ns, port registers' mean late
arrival 1.849 ns), and the port structure with every port slack.
