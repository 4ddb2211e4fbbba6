Sign-off t8-1: first full pass of kottayam_str_t8
=================================================

``make signoff LEVEL=kottayam_str_t8 SIGNOFF_FLAGS="--record -j 8"`` ran on a
clean clone of commit 3780466 inside the project tree, with ``build/`` linked
to an empty cache folder, an empty ``HOME`` and 8 threads on 8 cores, beside
the 6-tap run (signoff-13). It synthesized the frozen RTL (t8-synth-1's
netlist), laid the derivative out on its fixed outline, ran the ECO on
sign-off's parasitics, then the whole sign-off run with every check in every
mode, and the project's own checks. It took 54 minutes, 46 of them in the
sign-off run, whose DRC alone took 24. The layout is t8-route-1's: the final DEF
of this run is identical to it from ``DIEAREA`` on.

::

   SIGNOFF PASS kottayam_str_t8: 30 passed; not applicable: frozen, rebuilt, levels, record
   figures: synth_cells=40944 die_area_um2=4.6588e+06 core_area_um2=4.5923e+06 cell_area_um2=8.9547e+05
            wire_length_um=4.2884e+06 power_mw=49.021 period_ns=8.7 setup_slack_ns=0.32032
            hold_slack_ns=0.11019

``--record`` wrote the level's 16 figures to ``runs/signoff.csv`` beside the
6-tap rows, so the record check was not applicable in this run; later runs
of the level are held to them. ``[frozen]`` is not configured for the level
yet.

.. image:: t8-route-1.png
   :width: 400

Excerpts of the reports
-----------------------

::

   lock     | files     | 0 of 2 locked files are missing or changed
   goals    | bench_burst_cycles | 32 (at most 36)
   goals    | macro_area_um2     | 1.6091e+06 (at least 1.609e+06)
   size     | cells     | 39815 cells (at most 1.23e+05), buffers and ties aside; 82000 planned
   faults   | key_gate_event  | caught by bench:run/test=workload: ... u_str.u_burst_processor.u_scheduler ... keys_held
   faults   | drop_flag_event | caught by bench:run/test=overflow: BENCH FAIL (1 errors) ... drop ffffffffffffffff
   mutants  | all       | 93.333 % (at least 85), 28 of 30 caught (2 set aside)
   mutants  | control   | 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   coverage | lines     | 99.395 % (at least 90), 986 of 992 covered
   coverage | branches  | 98.605 % (at least 90), 424 of 430 covered
   gatesim  | synth/test=bist | passes from seed1, seed2, seed3, ones
   clocks   | port_skew/func/slow_1p08V_125C/clk | 0.28837 ns (at most 0.5), u_str.u_input_stage.i_q[0] at 1.708, mean 1.996
   clocks   | port_skew/func/fast_1p32V_m40C/clk | 0.13757 ns (at most 0.5), mean 0.8554
   clocks   | slew/func/typ_1p20V_25C | 69.924 ps (at most 150)
   power    | total     | 49.02 mW on the run test=workload, mode func, corner typ_1p20V_25C
   ir       | drop/VDD  | 0.70325 % (at most 1.6), 8.44 mV at (1031.41, 1160.13)
   ir       | drop/VSS  | 0.66267 % (at most 1.6), 7.95 mV at (760.545, 937.703)
   drc      | 3 of 3 items passed, 2650 s
   lvs      | 11 of 11 items passed
   rtl      | not a full proof: 426 of 23569 compare points rest on 20000 random cycles

By the main bench alone the mutant check caught 26 of 30 and 19 of 20, which
is exactly the 26 of 30 bar (``runs/mutants-5.rst`` lists the survivors).
The static drop scales with the current, so at 1.25 times full load it is
0.88% on VDD and 0.83% on VSS, against 2%. The highest drop on VDD lies at
the mouth of context macros 2 and 3's channel, which is also where global
routing was tightest.

Worst paths of each mode are those of t8-route-1, whose sign-off parasitics
were the same: setup +0.320 ns (func and mbist, slow, the input stage's
``beat_carrier[5]`` to bank 2's write address), hold +0.110 ns (fast, the
TAP's ``u_ack_sync``), and on ``clk`` hold +0.125 ns (fast, the coefficient
store's ``pending_q`` to the coefficient macros' ``A_MEN``). In shift the
worst ``clk`` setup is +16.5 ns.

Own checks
----------

Every own check passed on the same layout and sign-off's parasitics:

::

   check_floorplan: PASSED                     (outline fixed at 1810.56 x 2536.38 um)
   check_bist_entry: pass  worst slack 5.91 ns
   scan_shift: PASS                            (8 chains of 773 and 774 registers)
   x_after_reset: PASS
   flat_timing: PASS                           (func slow setup 0.319, fast hold 0.110 ns)
   port_structure: PASS
   power: workload 44.652 mW, quarter 14.558 mW, idle 3.253 mW
   power: idle over full load: 7.3%, limit 15%, pass
   power: quarter over full load: 32.6%, limit 40%, pass
   macro_access_energy: 64x64 configured 0.471 mW, derived 0.471 mW; 512x32 0.879, 0.879

Clock figures from ``clock_branches.rpt``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Release 1.3 (slow)
   * - Mean late arrival at the port registers
     - 1.830 ns
     - 0.769 ns
     - 1.849 ns
   * - Spread of the port registers
     - 0.070 ns
     - 0.033 ns
     - 0.070 ns
   * - Window over every ``clk`` sink
     - 0.962 ns
     - 0.495 ns
     - 0.750 ns (target 0.80)
   * - Mean arrival over every register (sign-off)
     - 1.996 ns
     - 0.855 ns
     - 1.971 ns

Against the plan
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Measured
   * - Standard cells
     - about 41,000
     - 40,944
   * - Full-load power (``make power``)
     - about 44.2 mW
     - 44.65 mW
   * - Quarter load
     - about 14.5 mW (33%)
     - 14.56 mW (32.6%)
   * - Idle
     - about 3.3 mW (7.5%)
     - 3.25 mW (7.3%)
   * - Static drop at full load
     - about 0.7%
     - 0.70% (VDD), 0.66% (VSS)

What failed or stays open
-------------------------

- The window over every ``clk`` sink is 0.962 ns at the slow corner, over the
  0.80 ns that release 1.3 held, and sign-off's port skew in shift is 0.420 ns
  (the limit there is 1.2 ns; in func 0.288 ns against 0.5 ns). The port feeds
  are the 6-tap ones, and the core's tree is 0.07 ns deeper.
- The main bench alone is exactly at the mutant bar.
- The proof of the final netlist against the RTL leaves 426 compare points in
  the Gardner detector's products to random cycles. (Correction, from the
  check's list of points in ``runs/equivalence-2.rst``: 384 of them are the
  interpolator's product bits and 42 the Gardner detector's.)
- Not checked: metal density, the inside of the SRAM macros, and the hand-off
  views of the level, which come with its release.
