Power 2: sign-off drop at the counted full load, and the power hand-off
=========================================================================

Sign-off's power figure of 26.8 mW (signoff-3) used the SRAM views' condition weighting, which
leaves out most of the access energy (runs/power-1.rst), and the static drop was judged at that
power. This run adds the missing access power to every macro in the sign-off configuration, so
that the drop is judged at the full load, and adds ``make power``, which writes the power of the
three loads with their activity into ``build/handoff/power``.

Every figure below comes from one copy of the main line's final layout (the fixed outline with a
core of 1,708.80 by 2,392.74 um, final stage before any ECO, ``final.odb`` with MD5 sum
``97109f7a``), taken into this run's own build folder. The netlist was written from that
database and its parasitics were extracted with the kit's rules and the flow's via resistances
(``scripts/write_spef.tcl``).

Macro power that the weighting misses
-------------------------------------

``make power`` times each load twice on the same activity. The first session reads the kit's
macro views as they are, which is what sign-off does. The second reads copies without the access
groups and adds the access energy counted at every clock edge of the window
(``scripts/power_window.sv``). Per macro type, the mean difference between the two sessions at
full load is the access power that the weighting misses, and
``scripts/macro_access_energy.py missed`` derives it from the two macro tables::

   macro_access_energy: RM_IHPSG13_1P_64x64_c2_bm_bist, 7 instances, 0.816 mW counted and 0.313 mW weighted each, 0.503 mW missed each
   macro_access_energy: RM_IHPSG13_2P_512x32_c2_bm_bist, 8 instances, 1.017 mW counted and 0.138 mW weighted each, 0.879 mW missed each

.. list-table::
   :header-rows: 1

   * - Macro
     - Instances
     - Counted (mW each)
     - Weighted (mW each)
     - ``macro_mw`` (mW each)
   * - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 8
     - 1.017
     - 0.138
     - 0.879
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 7
     - 0.816
     - 0.313
     - 0.503

The FIFO bank checks by hand. In the 40,089 ns window, port A of bank 0 writes 512 times at
42.32 pJ and port B reads 511 times at 36.01 pJ, which gives 1.00 mW. The weighting gives 0.14 mW
because ``A_MEN`` and ``A_WEN`` are one net, so the product of their duties, each about one
ninth, counts about a ninth of the accesses. Together the two settings add 10.55 mW, the difference between
the two sessions' macro power (13.85 against 3.29 mW).

``macro_mw`` is given per macro type, so every 64x64 macro gets the mean of its type. The two
coefficient macros take 2.10 mW each with counted accesses and the five context macros 0.30 mW,
so sign-off puts about 0.6 mW too little on each coefficient macro and 0.25 mW too much on each
context macro. The total is right, and the drop map shifts a little towards the context store.

The settings stand in ``signoff/kottayam_str.toml`` under ``[power]``, with a window on the
workload run's ``power_start_ns`` and ``power_end_ns`` figures, so that sign-off counts the same
40,089 ns as the derivation. ``make power`` writes the derived values to
``build/handoff/power/macro_mw.toml`` and fails when the configuration lacks one or differs from
it by more than 2%. You must copy new values into the configuration when the RTL or the
testbench's workload changes.

Sign-off power and drop
-----------------------

``signoff run signoff/kottayam_str.toml --only power,ir --out build/signoff/power-2`` on that
copy::

   PASS  power        4 of 4 items passed, 124 s
           note: activity is counted from 84099 to 124188 ns of the run's 135725
   PASS  ir           2 of 2 items passed, 268 s
   drop/VDD   0.63992 % (at most 1.6), 7.68 mV at hold15266 (1047.08, 1024.69)
   drop/VSS   0.62842 % (at most 1.6), 7.54 mV at rebuffer4402 (1034.58, 1027.85)
   figures: power_mw=48.68

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3 (route-15, ECO)
     - power-2
   * - Power at the workload
     - 26.8 mW (whole run, weighted macros)
     - 48.68 mW (full-load window, missing access power added)
   * - Drop, VDD
     - 0.42% (5.07 mV)
     - 0.640% (7.68 mV)
   * - Drop, VSS
     - not recorded
     - 0.628% (7.54 mV)
   * - Drop at 1.25 times the power, VDD
     - 
     - 0.800% (9.60 mV)
   * - Drop at 1.25 times the power, VSS
     - 
     - 0.786% (9.43 mV)

The command has no setting that scales the power, so the drop at 1.25 times the power is the
measured drop times 1.25, because static drop is linear in the current. The specification's
limit there is 2%, and the configuration's limit of 1.6% at 1.0 times is the same bar. Both
rails have more than half of the margin left. The worst points lie near the middle of the die.

Sign-off's total lies 4.7 mW above the project's counted 43.95 mW. The macro, clock and
combinational groups agree within about 1%, and the whole gap lies in the sequential group:

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Sign-off, power-2
     - ``make power``, counted
     - ``make power``, weighted
   * - Sequential
     - 14.85
     - 9.97
     - 9.97
   * - Combinational
     - 9.89
     - 9.94
     - 9.94
   * - Clock
     - 10.09
     - 10.19
     - 10.19
   * - Macro
     - 13.85
     - 13.85
     - 3.29
   * - Total
     - 48.68
     - 43.95
     - 33.39

Per instance, a scan flip-flop whose data never changes (``u_test_reset_sync.stage1_q``) takes
5.05 uW in sign-off and 2.54 uW in the project's session. The view's clock-pin energy for that
state, 0.011 pJ on each edge, gives 2.54 uW at 115 MHz by hand. The cause inside the command was
not looked into. Its figure is the larger, so the drop above is on the safe side.

Power of the three loads
------------------------

``make power`` (``CHECK_THREADS=3``) took 40 seconds. Each load is the testbench run named below
with seed 1, simulated on the final netlist in four states with zero-delay cells, and its
activity covers exactly the window between the run's ``FIGURE power_start_ns`` and
``FIGURE power_end_ns`` lines. Power is at ``typ_1p20V_25C`` in the ``func`` mode.

.. list-table::
   :header-rows: 1

   * - Load
     - Run and window (ns)
     - Total (mW)
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Clock (mW)
     - Macros (mW)
     - Ratio to full
     - Limit
   * - Full
     - ``+test=workload``, 84,099 to 124,188
     - 43.95 (estimate)
     - 30.92 (estimate)
     - 13.02
     - 0.012
     - 10.19
     - 13.85 (estimate)
     - 
     - 
   * - Quarter
     - ``+test=quarter``, 24,156 to 64,245
     - 15.97 (estimate)
     - 11.01 (estimate)
     - 4.95
     - 0.012
     - 5.86
     - 3.48 (estimate)
     - 36.3%
     - at most 40%
   * - Idle
     - ``+test=idle``, 4,946 to 65,080
     - 4.77 (estimate)
     - 3.37 (estimate)
     - 1.38
     - 0.012
     - 3.64
     - 0.17 (estimate)
     - 10.8%
     - at most 15%

The figures marked as estimates contain the SRAM access energy. The SRAM views give it as one
scalar energy per enable state at each corner, with no dependence on slew, load or data, and the
accesses are counted from the simulation. With the views' own weighting, which the second session
reports in ``build/handoff/power/weighted``, the loads are 33.39, 12.78 and 4.62 mW, and the
ratios 38.3% and 13.8%, so both ways meet the limits. The check's verdict::

   power: idle over full load: 10.8%, limit 15%, pass
   power: quarter over full load: 36.3%, limit 40%, pass
   power: PASS

``build/handoff/power`` holds, for each load, the activity (``activity/LOAD.saif``), its origin
with netlist, run, seed and window (``activity/LOAD.origin``), the counted macro accesses
(``activity/LOAD.accesses``), the report by group and macro (``LOAD.rpt``) and the timer's own
report (``LOAD.power.rpt``). ``power.rpt`` gives the table above.

Checks seen to fail
-------------------

``make check-power`` now runs ``make power``. Its earlier proof still holds on the new target.
``make check-power-broken`` gave the idle load the full load's activity::

   power: idle over full load: 100.0%, limit 15%, FAIL
   check-power-broken: the idle ratio failed as it must

The comparison with the configuration failed while the settings still held trial values of 1.0
and 0.5 mW::

   macro_access_energy: RM_IHPSG13_2P_512x32_c2_bm_bist, configured 1.000 mW, derived 0.879 mW, 13.8% apart, FAIL
   macro_access_energy: FAIL

A missing layout (``make power CHECK_STAGE=eco`` without an ECO database) stops the target with
``checks: layout build/flow/eco.odb is missing``, and the power script without parasitics stops
with ``power: no extracted parasitics (SPEF_FILE)``.

Not run
-------

The later final layout (with its ECO) has not been through ``make power`` or the sign-off power
and drop checks. ``runs/signoff.csv`` still records 26.8 mW, so the next whole run must be made
with ``--record``. Glitch power is left out by both simulations.
