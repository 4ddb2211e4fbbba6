Sign-off 9: release 1.2 from a clean checkout
=============================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 49e2b06,
with ``build/`` linked to an empty cache folder and an empty ``HOME``. It
synthesized the block, laid it out on the frozen abstract, ran the ECO on
sign-off's parasitics, then the whole sign-off run with ``--record`` and the
project's own checks. It took 41 minutes on 15 cores, 30 of them in the
sign-off run and most of those in DRC. The layout came out identical to
route 23 (``runs/route-23.rst``, the same final picture byte for byte), and the
ECO found nothing to repair (setup +0.436 ns and hold +0.113 ns on the flow's
extraction).

::

   SIGNOFF PASS kottayam_str: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: synth_cells=38901 die_area_um2=4.1515e+06 power_mw=53.416 period_ns=8.7
            setup_slack_ns=0.17552 hold_slack_ns=0.11172

Every own check passed: floorplan and scan targets, BIST entry (+8.22 ns),
scan shift through all 8 chains, known outputs after reset, power ratios and
flat timing in every mode at both corners.

.. image:: route-23.png
   :width: 400

Excerpts of the reports
-----------------------

::

   frozen   | pins, pin_order, outline, placement | 0 changes each
   clocks   | port_skew/func/slow_1p08V_125C/clk  | 0.1065 ns (at most 0.5), u_input_stage.i_q[7]$_DFF_PP0_/CLK at 1.702, mean 1.809; 0 of 82 port registers over
   clocks   | port_skew/func/typ_1p20V_25C/clk   | 0.077425 ns (at most 0.5), mean 1.148
   clocks   | port_skew/func/fast_1p32V_m40C/clk | 0.060713 ns (at most 0.5), mean 0.7728
   clocks   | slew/func/typ_1p20V_25C | 73.282 ps (at most 150), 0 of 5890 pins over
   ir       | drop/VDD | 0.71025 % (at most 1.6), 8.52 mV at u_bist_gate.u_icg
   ir       | drop/VSS | 0.65942 % (at most 1.6), 7.91 mV
   power    | total    | 53.42 mW on the run test=workload, mode func, corner typ_1p20V_25C
   coverage | lines    | 99.386 % (at least 90), 971 of 977
   coverage | branches | 98.588 % (at least 90), 419 of 425
   mutants  | all      | 29 of 30 caught (1 others proved equivalent); 86.7% by the design's own bench alone
   mutants  | control  | 20 of 20 caught; 90.0% by the design's own bench alone
   rtl      | random   | 0 differences from the RTL in 64 random runs of 20000 cycles;
            |          | 330 of 22145 compare points rest on those random cycles
   lvs      | top      | compared 181025 instances, 52968 nets and 92 ports
   drc      | deck     | ran 862 KLayout rules, 0 markers

Worst paths of each mode
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - Mode
     - Setup (ns)
     - Hold (ns)
     - Worst setup path, then worst hold path
   * - ``func``
     - +0.176 (slow)
     - +0.112 (fast)
     - ``u_scheduler.read_valid`` to ``u_nco.step_adjust_q[15]``;
       ``u_tap_controller.u_ack_sync.stage1_q`` to ``data_out``
   * - ``shift``
     - +15.954 (slow)
     - +0.112 (fast)
     - ``scan_en`` to ``g_bank[7].u_fifo_bank.write_address_q[6]/SCE``;
       the same synchronizer pair
   * - ``mbist``
     - +0.176 (slow)
     - +0.112 (fast)
     - as ``func``

At the slow corner the worst hold path is +0.322 ns, from the NCO's retiring
phase to a context macro's data input.

Mutants
-------

The draw of 30 over all modules and 20 in control logic was made on the 1.2
RTL. Eight of its mutants sit in the new scheduler and FIFO control logic, and
the bench catches each (4, 24, 29, 30 over all modules; 90, 91, 96, 98 in
control). By the main bench alone, 26 of 30 and 18 of 20 are caught, against
the bars of 26 and 14. Those left to the extra bench or to nobody:

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Mutant
     - Change
     - Caught by
   * - 5
     - ``u_mbist_controller.a_write_q`` stuck at 1
     - extra bench (quarter)
   * - 6
     - ``u_gardner_detector.mid_q`` never reset
     - nobody; listed since release 1.0
   * - 10
     - ``u_context_store.u_word_gate.enable`` stuck at 1
     - extra bench (quarter)
   * - 14
     - a bank capture gate's test enable inverted
     - extra bench (quarter)
   * - 92
     - ``if (!run)`` inverted in the BIST engine's ``bist_enable_q``
     - extra bench (bist)
   * - 108
     - ``token_valid[5]`` inverted in ``pipeline_busy``, the processing
       branch's clock enable
     - extra bench (quarter)

Each of 5, 10, 14, 92 and 108 changes a macro or clock-gate pin and no port
in the main bench's runs. No better test was added for them in this release.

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
     - 46.282
     - 9.507
     - 13.838
   * - Quarter
     - 15.368 (33.2%)
     - 4.310
     - 3.476
   * - Idle
     - 3.294 (7.1%)
     - 1.977
     - 0.165

Release 1.1 (check-7) had 41.26 mW at full load, 33.4% and 6.9%. The clock
group grew from 7.63 to 9.51 mW with the 1,409 new registers. Sign-off's
power, which weights macro access by its views, is 53.42 mW, and the IR drop
at that power is 0.71%, 0.89% at 1.25 times it by linear scaling.

Clock arrival
-------------

The flat timing check on sign-off's parasitics puts the window over every
``clk`` sink at 0.630 ns at the slow corner (1.516 to 2.146 ns) and 0.308 ns at
the fast one (0.642 to 0.949 ns). The 1,344 sinks of the stamp branch arrive
between 1.831 and 1.900 ns.

Spare cells: 434 in 31 groups, 1.00% of 43,588 standard cells.

Not run in this sign-off: the bench run ``contract12``, which was added after
commit 49e2b06; the release run at a later commit runs it.
