Sign-off 11: release 1.3 from a clean checkout
==============================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit e483e8c,
with ``build/`` linked to an empty cache folder and an empty ``HOME``. It
synthesized the block (synthesis 6's netlist, 36,063 cells), laid it out on
the frozen abstract with the port structure and the port clock feeds (route
28), ran the ECO on sign-off's parasitics, then the whole sign-off run with
``--record`` and the project's own checks. It took 37 minutes on 15 cores,
most of them in the sign-off run's DRC.

::

   SIGNOFF PASS kottayam_str: 30 passed; not applicable: lock, rebuilt, levels, record
   figures: synth_cells=36063 die_area_um2=4.1515e+06 cell_area_um2=8.1312e+05 power_mw=44.219
            period_ns=8.7 setup_slack_ns=0.068918 hold_slack_ns=0.097822

The lock check was not applicable because the clone stood outside the project
tree whose lock it reads; the release run (``runs/release-1.3.rst``) ran it.
Every own check passed: floorplan and scan targets (with each chain on its
named ends), BIST entry (+6.04 ns), scan shift through all 8 chains, known
outputs after reset, power ratios, flat timing in every mode at both corners,
and the port structure with the port slacks of every mode and corner.

.. image:: route-28.png
   :width: 400

Excerpts of the reports
-----------------------

::

   frozen   | pins, pin_order, outline, placement | 0 changes each
   clocks   | port_skew/func/slow_1p08V_125C/clk  | 0.24606 ns (at most 0.5), u_input_stage.beat_carrier[4]$_DFF_PP0_/CLK at 1.725, mean 1.971; 0 of 82 port registers over
   clocks   | port_skew/func/fast_1p32V_m40C/clk  | 0.1215 ns (at most 0.5), u_input_stage.i_q[8]$_DFF_PP0_/CLK at 0.7239, mean 0.8454
   clocks   | slew/func/typ_1p20V_25C | 106.3 ps (at most 150), 0 of 5907 pins over
   ir       | drop/VDD | 0.54483 % (at most 1.6), 6.54 mV
   ir       | drop/VSS | 0.59217 % (at most 1.6), 7.11 mV
   power    | total    | 44.22 mW on the run test=workload, mode func, corner typ_1p20V_25C
   coverage | lines    | 99.398 % (at least 90), 991 of 997
   coverage | branches | 98.611 % (at least 90), 426 of 432
   mutants  | all      | 28 of 30 caught (2 others proved equivalent)
   mutants  | control  | 20 of 20 caught
   faults   | key_gate_event | caught by bench:run/test=workload: Assertion failed in ... u_scheduler ... keys_held
   rtl      | random   | 0 differences in 64 random runs of 20000 cycles; 330 of 22148 compare points rest on them
   lvs      | opens, shorts, ports | 0 each
   drc      | deck     | ran 862 KLayout rules, 0 markers
   size     | cells    | 35082 cells (at most 93000), buffers and ties aside

Worst paths of each mode
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - Mode
     - Setup (ns)
     - Hold (ns)
     - Worst setup path, then worst hold path
   * - ``func``
     - +0.069 (slow)
     - +0.098 (fast)
     - ``u_burst_processor.token_valid[10]`` to
       ``u_interpolator.retire_window[86]``; ``u_output_stage.out_data_q[4]``
       to the ``SCD`` pin of ``u_fifo_control.deadlines[447]``
   * - ``shift``
     - +4.283 (slow)
     - +0.098 (fast)
     - ``scan_en`` against 20 ns; the same scan connection
   * - ``mbist``
     - +0.069 (slow)
     - +0.098 (fast)
     - as ``func``

Both are below release 1.2's +0.176 and +0.112 ns. The worst setup path
launches on a processing-branch leaf at 2.08 ns and is captured 0.18 ns
earlier through the tree's entry buffer of the macro stack's space, a skew
inside the processing branch's tree, which the tree builder grows anew for
each netlist. The worst hold path is a scan connection: the output register
takes its clock early from its fixed feed, and its chain neighbour sits on a
per-carrier stamp gate, so the shift path between them is the shortest in
time. No port path is among the worst of either kind (``make check-ports``:
stream inputs +3.011 ns setup and +0.388 ns hold, outputs +3.550 and +0.207
ns, ``out_ready`` +1.636 and +0.454 ns).

Mutants
-------

By the main bench 26 of 30 in the all-modules draw and 18 of 20 in control,
against the bars of 26 and 14. The extra bench catches 6, 11, 91 and 107
(macro and clock-gate pins, as in earlier releases). Two survive both:

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Mutant
     - Change
     - What would catch it
   * - 4
     - ``~settings_c`` inverted in ``drop_q``, so a carrier's drop flag
       clears on the carrier's next sample, claim or completion instead of
       its next settings write
     - A run that drops a sample of a carrier, lets the carrier run on and
       then reads the drop flags through the TAP. The bench is held fixed in
       this release, so none was added.
   * - 7
     - ``u_gardner_detector.mid_q`` never reset
     - Listed since release 1.0; no output shows it.

Mutant 4 is new to the draw. Its line is unchanged from release 1.2, where the
flag would have cleared on the cycle after the drop.

Own power check
---------------

From ``make power`` inside ``make signoff`` (typical corner, counted SRAM
accesses, mW):

.. list-table::
   :header-rows: 1

   * - Load
     - Total
     - Clock
     - Macros
   * - Full (workload)
     - 40.418
     - 8.004
     - 13.839
   * - Quarter
     - 13.535 (33.5%)
     - 3.915
     - 3.476
   * - Idle
     - 3.192 (7.9%)
     - 2.123
     - 0.165

Clock arrival
-------------

The flat timing check on sign-off's parasitics puts the window over every
``clk`` sink at 0.750 ns at the slow corner (1.613 to 2.363 ns) and 0.320 ns at
the fast one (0.677 to 0.997 ns). The 82 port registers' late arrivals lie
between 1.811 and 1.881 ns at the slow corner (mean 1.849 ns, 0.038 ns at most
from it), and sign-off's mean over every register, from which the port
budgets count, is 1.971 ns.

Spare cells: 406 in 29 groups, 0.99% of 41,136 standard cells. Scan: 8 chains
of 725 or 726 registers, each from ``scan_head_q[k]`` to the register at
``scan_out[k]``.
