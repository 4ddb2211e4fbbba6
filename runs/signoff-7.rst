Sign-off 7: release 1.1 from a clean checkout
=============================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 667b8b1, with
``build/`` linked to an empty cache folder and an empty ``HOME``. It synthesized the
block, laid it out (route 20, whose repaired DEF equals route 19's byte for byte, ``runs/route-19.rst``),
ran the ECO on sign-off's parasitics, then the whole sign-off run with ``--record``
and the project's own checks. It took about 39 minutes on 15 cores, of which the
sign-off run took about 30, most of them in DRC.

::

   SIGNOFF PASS kottayam_str: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: synth_cells=31119 die_area_um2=4.1515e+06 power_mw=45.993 period_ns=8.7
            setup_slack_ns=0.25751 hold_slack_ns=0.11244

Every own check passed: floorplan and scan targets, BIST entry (+8.96 ns), scan shift
through all 8 chains, known outputs after reset, power ratios, and flat timing in every
mode at both corners.

.. image:: route-20.png
   :width: 400

Excerpts of the reports
-----------------------

::

   frozen   | pins        | 0 changes
   frozen   | pin_order   | 0 changes
   frozen   | outline     | 0 changes
   frozen   | placement   | 0 changes
   clocks   | port_skew/func/slow_1p08V_125C/clk | 0.13172 ns (at most 0.5), g_bank[2].u_fifo_bank.capture_a_q[0]$_DFF_PN0_/CLK at 1.909, mean 1.777; 0 of 82 port registers over
   clocks   | port_skew/func/typ_1p20V_25C/clk  | 0.095185 ns (at most 0.5), mean 1.134
   clocks   | port_skew/func/fast_1p32V_m40C/clk | 0.072754 ns (at most 0.5), mean 0.7657
   clocks   | slew/func/typ_1p20V_25C | 62.948 ps (at most 150); 0 of 4481 pins over
   ir       | drop/VDD | 0.60608 % (at most 1.6), 7.27 mV
   ir       | drop/VSS | 0.6025 % (at most 1.6), 7.23 mV
   power    | total    | 45.99 mW on the run test=workload, mode func, corner typ_1p20V_25C
   mutants  | all      | 29 of 30 caught; note: 86.7% by the design's own bench alone, which is what binds at a release
   mutants  | control  | 19 of 20 caught; note: 80.0% by the design's own bench alone, which is what binds at a release
   coverage | lines    | 99.366 % (941 of 947), branches 98.551 % (408 of 414)
   lvs      | top/kottayam_str | compared 178097 instances, 43597 nets and 92 ports
   size     | cells    | 30162 cells (at most 93000), buffers and ties aside
   drc      | deck     | ran 862 KLayout rules; markers in .../signoff/kottayam_str/drc (0 markers, PASS 3 of 3)
   electrical            28 of 28 items passed
   figures  | bench_burst_cycles 32, macro_area_um2 1558625, utilisation_pct 53.9, die_area_um2 4151536
            | (1,724.16 by 2,407.86 um), clock_slew_ps 62.9, clock_power_mw 7.54, ir_drop_pct 0.606

The synthesized netlist has 31,119 standard cells by synthesis's count (every cell but
the 15 macros, 955 buffers and 2 tie cells included, ``build/synth/cells.txt``), and
30,162 by sign-off's size note, which leaves buffers and ties aside. The IR drop at 1.25
times the full load, scaled linearly, is 0.758% on VDD.

From the project's own checks::

   check_floorplan: PASSED
   check_bist_entry: pass  worst slack 8.96 ns
   scan_shift: all 8 chains shift intact (547 or 548 registers each)
   x_after_reset: out_valid and tdo known in every cycle
   power: idle over full load: 6.9%, limit 15%, pass
   power: quarter over full load: 33.4%, limit 40%, pass
   flat_timing: PASS

Spare cells
-----------

The 350 spare cells (``flow/spares.tcl``) passed through every check as they should.
Sign-off's equivalence, RTL and structure checks passed with them, its constraint check
did not object to the spare flip-flops' tied clocks, and LVS compared 178,097 instances
with no fault. In CI (run at commit 033929f on a clean clone), the placed netlist with the
spares was proved equal to the RTL by the equivalence checker.

Worst paths of each mode
------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Worst setup (slow corner)
     - Worst hold (fast corner)
   * - ``func``
     - +0.258 ns, ``u_burst_processor.token_valid[10]`` to
       ``u_interpolator.window_q[75]``
     - +0.112 ns on ``tck``, ``u_ack_sync.stage1_q`` to ``u_ack_sync.data_out``;
       +0.138 ns on ``clk``, ``coefficients[21]`` to ``coefficients[19]``
   * - ``shift``
     - +4.336 ns on ``tck``, ``u_tap_controller.tdo`` to ``tdo``; +16.549 ns on
       ``clk``, ``scan_en`` to ``restored_word[234]``
     - as ``func``
   * - ``mbist``
     - as ``func``
     - as ``func``

The worst setup path in the block is no SRAM read path, so every read path of the
coefficient, context and bank macros has at least +0.258 ns at the slow corner.

Clock figures
-------------

From ``make check-timing`` on sign-off's parasitics (``clock_branches.rpt``, one corner
a session, early arrivals with the 0.95 derate and late ones with 1.05):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Every register and macro
     - 1.469 to 2.035 ns, window 0.566 ns
     - 0.610 to 0.920 ns, window 0.311 ns
   * - Port registers (82), mean late arrival
     - 1.834 ns
     - 0.782 ns

Sign-off's own mean at the port registers, from which the port budgets count, is
1.777 ns at slow, 1.134 ns at typical and 0.766 ns at fast.

Power from the project's own check (``make power`` on this layout, typical corner):

::

   load        window_ns      total   internal  switching    leakage      clock     macros     access
   workload      40089.0     41.263     28.884     12.368      0.011      7.631     13.852     13.552
   quarter       40089.0     13.764      9.266      4.487      0.011      3.685      3.480      3.409
   idle          60134.0      2.864      1.846      1.007      0.011      1.738      0.165      0.154
   idle over full load: 6.9%, limit 15%, pass
   quarter over full load: 33.4%, limit 40%, pass

Not run here: the release run (``runs/release-1.1.rst``), the hand-off views, and metal
density, which the decks leave out.
