Release 1.0 of kottayam_str_125
===============================

Release 1.0 of the speed grade ``kottayam_str_125`` is the 6-tap block closed
at 8.00 ns on release 1.4's outline, pins and pin order, under its own cell
name. Its layout was built by ``make signoff LEVEL=kottayam_str_125
SIGNOFF_FLAGS=--record`` on a clean clone of 6d66503 with ``build/`` linked to
an empty cache folder and 8 threads on cores 8 to 11 (run grade-signoff-2).
The layout stages and the change at sign-off's corners ran in the recipe. A
stray signal then stopped the recipe in its sign-off run, so the sign-off run
and the project's checks were started again by hand on the same build with
the recipe's own two commands. Both ended with exit 0. The release run,
``signoff run signoff/kottayam_str_125.toml --release`` on that layout at
1bce98b, whose ``runs/signoff.csv`` holds grade-signoff-2's figures, is
grade-release-1. The hand-off views are grade-handoff-1, written by ``make
handoff LEVEL=kottayam_str_125`` on the same build.

The layout is reproducible: a second clean clone of 6360e97 rebuilt it to the
same final DEF before the change (sha256 845930d1...) and the same synthesis
(sha256 a21f31de...). The final DEF after the change has sha256 161ba3eb...
and the GDS d5f9c31c....

.. image:: release-125-1.0.png
   :width: 400

Targets
-------

Setup and hold on sign-off's extracted parasitics with 5% OCV, at the slow,
typical and fast corners. The grade's figures are grade-signoff-2's unless
the row says otherwise. Release 1.4's are those of ``runs/release-1.4.rst``.

.. list-table::
   :header-rows: 1
   :widths: 30 22 24 24

   * - Target
     - Specification
     - ``kottayam_str_125`` 1.0
     - ``kottayam_str`` 1.4
   * - Core period in ``func`` and ``mbist``
     - 8.00 ns (8.70 ns for 1.4)
     - 8.00 ns
     - 8.70 ns
   * - Setup WNS at slow, ``func`` and ``mbist``
     - 0 ns or more, aim +0.05 ns
     - +0.259 ns
     - +0.069 ns
   * - Setup in ``shift`` (40 ns), worst
     - 0 ns or more
     - +12.848 ns
     - met (signoff-15)
   * - Hold WNS at slow and fast
     - 0 ns or more
     - +0.313 ns, +0.029 ns
     - +0.097 ns (fast)
   * - Port budgets 3.9 / 3.5 / 4.0 ns, test pins 20 ns
     - met
     - met in every mode and corner
     - met
   * - Port register skew, ``clk``, slow
     - at most 0.5 ns
     - 0.147 ns
     - within
   * - Clock slew at the typical corner
     - at most 150 ps
     - 111.1 ps
     - within
   * - IR drop per rail at full load (1.25 times)
     - 1.6% (2%)
     - VDD 0.682% (0.85%), VSS 0.647% (0.81%)
     - 0.59% (0.74%)
   * - Idle and quarter over full load (``make power``)
     - at most 15%, 40%
     - 7.6%, 33.2% of 44.409 mW
     - 7.9%, 33.5% of 40.424 mW
   * - Full-load power at sign-off
     - none
     - 48.53 mW
     - 44.225 mW
   * - Scan chains
     - 8 within 2%
     - 8 of 729 and 730 (0.14%)
     - 725 and 726
   * - Cycles per 32-sample burst
     - at most 36
     - 32
     - 32
   * - DRC, LVS, antennas
     - clean
     - 3 of 3, 11 of 11, 1 of 1
     - clean, 11 of 11
   * - Outline, pins, pin order of release 1.4
     - equal
     - 0 changes (sign-off ``frozen``, ``make check-release-pins``)
     - itself
   * - Standard cells (synthesis), macros, macro area
     - about 31,000; 15; at least 1,558,000 um2
     - 36,232; 15; 1,558,625 um2
     - 36,085; 15
   * - Mutants caught (all, control)
     - at least 85%, 70%
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20 (signoff-15)

The setup WNS is the BIST read enable into coefficient macro 0
(``small_read_enable`` to ``A_BIST_REN``), the hold WNS the BIST address into
context macro 4 (``bank_address[4]`` to ``A_BIST_ADDR[4]``). Release 1.4's
IR figure is the larger rail of ``runs/release-1.4.rst``.

Sign-off run
------------

::

   PASS  frozen       3 of 3 items passed, 340 s
   PASS  bench        16 of 16 items passed, 376 s
   PASS  slack        60 of 60 items passed, 570 s
   PASS  clocks       24 of 24 items passed, 799 s
   PASS  power        4 of 4 items passed, 839 s
   PASS  mutants      2 of 2 items passed, 928 s
   PASS  ir           2 of 2 items passed, 983 s
   PASS  lvs          11 of 11 items passed, 1245 s
   PASS  drc          3 of 3 items passed, 3489 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       3 of 3 items passed, 252 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_burst_cycles=32 synth_cells=36217 die_area_um2=4.1515e+06 cell_area_um2=8.1868e+05
            power_mw=48.529 period_ns=8 setup_slack_ns=0.25912 hold_slack_ns=0.028783
   SIGNOFF PASS kottayam_str_125: 31 passed; not applicable: rebuilt, levels, record

The project's checks after it (``equivalence-final checks check-ports
check-floorplan check-release-pins check-bist-entry check-clock-schedule``)
all passed: both equivalence steps, the scan shift through all 8 chains, known
control outputs after reset, flat timing, power, the port cells, the
floorplan and scan targets (chains 729 to 730, spread 0.14%), release 1.4's
outline and 92 pins in order, BIST entry (+4.82 ns) and the clock schedule.

Release run
-----------

``signoff run signoff/kottayam_str_125.toml --release --out
build/kottayam_str_125/signoff/release`` ran on grade-signoff-2's build in its
clone, brought to 1bce98b, which commits grade-signoff-2's figures and the
grade's own macro power (27 minutes, beside ``make ci``). It judges the
release bars with the extra bench left out and holds the figures to
``runs/signoff.csv``::

   PASS  frozen       3 of 3 items passed, 395 s
   PASS  bench        16 of 16 items passed, 315 s
   PASS  slack        60 of 60 items passed, 444 s
   PASS  gatesim      24 of 24 items passed, 634 s
   PASS  clocks       24 of 24 items passed, 697 s
   PASS  mutants      2 of 2 items passed, 798 s
   PASS  ir           2 of 2 items passed, 899 s
   PASS  lvs          11 of 11 items passed, 1332 s
   PASS  drc          3 of 3 items passed, 1390 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       3 of 3 items passed, 223 s
   PASS  record       18 of 18 items passed, 0 s
   figures: synth_cells=36217 die_area_um2=4.1515e+06 cell_area_um2=8.1868e+05 power_mw=48.53
            period_ns=8 setup_slack_ns=0.25912 hold_slack_ns=0.028783
   SIGNOFF PASS kottayam_str_125: 32 passed; not applicable: rebuilt, levels

``signoff/pending`` is empty, so nothing was open. The deck ran 590 rules,
the kit's extra rules being left out at a release of over 10,000 cells;
grade-signoff-2 ran all of them. The mutant check at a release counts the main
bench alone: 29 of 30 in the all-modules draw (96.667%, 1 proved equivalent,
3 set aside) and 20 of 20 in control (100%). The macro access power of
0.957 and 0.546 mW moved the full-load figure from 48.529 to 48.53 mW.

Clock schedule
--------------

``make check-clock-schedule`` on the final layout, slow corner, the flow's
extraction:

::

   ...g_macro[0].u_sram.u_macro/A_CLK at 1.345 ns, 64 capture registers from 1.941 to 1.990 ns, mean 1.969 ns, lead 0.623 ns, schedule 0.60 +- 0.15 ns: PASS
   ...g_macro[1].u_sram.u_macro/A_CLK at 1.347 ns, 32 capture registers from 1.960 to 1.994 ns, mean 1.972 ns, lead 0.625 ns, schedule 0.60 +- 0.15 ns: PASS
   clk at 5838 registers, insertion delay 1.631 to 2.310 ns, mean 1.955 ns, spread 0.679 ns
   clk at 23 macros, insertion delay 1.345 to 1.962 ns, mean 1.742 ns, spread 0.616 ns

``make check-clock-schedule-broken`` failed on the reversed schedule, as it
must. On sign-off's parasitics the coefficient reads keep +1.023 and
+0.708 ns at slow, the macros' inputs +0.258 ns (the BIST read enables), hold
out of the macros +1.723 and +1.549 ns and into them +0.165 ns at fast. The
schedule delays no register, so it needs no hold cell. Its cost is the two
``buf_8`` beside the clock pins and their wire from the tap.

Levers
------

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Class, first layout at global routing
     - Estimate (first part)
     - Lever
     - Global routing of the release layout
   * - Coefficient reads, -0.759 ns
     - about -0.26 ns with 0.5 ns of delay on the capture registers
     - coefficient macros 0.60 ns early, strong read repeaters
     - +0.664 ns (sign-off +0.708 ns)
   * - ``token_carrier`` to the read mux, -0.390 ns
     - sizing of the select's driver
     - none at its cause (three select copies tried, ``runs/grade-copies-1.rst``); repair rounds
     - +0.445 ns
   * - North banks' BIST address, -0.325 ns
     - copies about +3 ns
     - ``BANK_BIST_COPY``, 33 flip-flops
     - +3.409 ns (north +4.764 ns)
   * - Context settings to write data, -0.308 ns
     - copy or held tree
     - ``SETTINGS_COPY``, 4 flip-flops
     - +2.866 ns
   * - Overflow, 8,605 tracks (release 1.4 6,169 by the same script)
     - at or below 6,169
     - context channels 130 um wide
     - 3,118 first, 2,655 after the repairs

Global routing of the release layout: WNS +0.436 ns, hold +0.083 ns at the
fast corner, every class of release 1.4 and every macro class met
(``make retime-stage``). The overflow map after the repairs:

.. image:: release-125-1.0-congestion.png
   :width: 300

Hand-off
--------

``make handoff LEVEL=kottayam_str_125`` wrote the GDS with and without
fillers, both netlists, the LEF, Liberty and SPEF at three corners and the SDC
of each mode and corner, and every check passed: the abstract (92 pins,
obstructions over 99.95 to 100% of the outline), the stand-alone SDC files,
the timing models against the flat layout (largest difference 0.004 ns) and
the name check over every view (each names ``kottayam_str_125`` and neither
``kottayam_str`` nor ``kottayam_str_t8``). ``make check-handoff-broken`` saw
each check fail on its damaged copy, the name check on a Liberty cell and a
GDS leaf structure renamed to each other level. ``make check-abstract-pins``
against release 1.4's LEF: 92 and 92 pins, 1,724.16 by 2,407.86 um, PASS.
The same name check (``handoff/check_names.py``) ran over the 20 views of
each released level, written earlier from their signed-off layouts (final
DEFs 6354b055... and fd7ad0ee...), against the other two levels' names: both
passed, so no view of the three levels names another level.

The timing models' arcs against release 1.4's (``make check-liberty-arcs
REFERENCE_TOP=kottayam_str``, limit 0.15 ns, which holds a metal-only
revision and not a new layout):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arc
     - Slow
     - Fast
     - Cause
   * - ``clk`` min clock tree path
     - -0.384 ns
     - -0.098 ns
     - the coefficient macros' early clock
   * - ``clk`` max clock tree path
     - +0.133 ns
     - +0.008 ns
     - the grade's own tree
   * - ``tck`` clock tree paths
     - +0.375 ns
     - +0.147 ns
     - the TAP's tree in the new placement
   * - ``tdi``, ``tms``, ``tdo`` against ``tck``
     - up to 0.466 ns
     - up to 0.201 ns
     - follow the ``tck`` tree
   * - ``out_q`` clock to output
     - +0.208 ns
     - +0.069 ns
     - the output register's place
   * - sample inputs, ``out_ready``, the other outputs
     - within 0.142 ns
     - within 0.10 ns
     - the new placement

The grade's models therefore replace release 1.4's wholesale, with the test
pins' arcs 0.47 ns longer at the slow corner, well inside their 20 ns budget.

Not run
-------

DRC of the pre-change layouts of ``runs/grade-signoff-1.rst``. The hand-off
views of the released levels were not written again.
