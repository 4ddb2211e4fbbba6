Sign-off 1: first whole run on the route-6 layout
=================================================

The whole sign-off command ran on the route-6 layout (commit 958594a's flow with
110 um stack channels, netlist synthesized before commit 9ce03bb's last scheduler
change), in all three modes at the slow, typical and fast corners, with design.json and
the testbench of commit 9dbbba3. It was run to see every class of failure at once. The
verdict::

   SIGNOFF FAIL kottayam_str (not signed off): 19 passed; failed: mutants, gatesim, rtl,
   crossings, power, ir, parasitics, slack, clocks, electrical, record

Passed: lock, design, bench, coverage, size, structure, equiv, placement, macros, grid,
routing, antenna, drc, lvs, corners, sdc, constrained, exceptions and goals
(``bench_burst_cycles = 32``). The DRC deck took 33 minutes of the 33-minute run.

Failures by class
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Check
     - Report line
     - Cause and fix
   * - gatesim, rtl
     - ``synth/test=single``: carrier 8 result 33 expected midpoint 1225 1332, got
       1233 1343. rtl: 1470 of 3021 registers' next states differ.
     - The netlist predates the last scheduler change in the RTL. A fresh
       synthesis of the committed RTL is laid out again.
   * - crossings
     - 95 crossings with no entry in func and mbist, 5,119 in shift (resets
       bypassed by ``test_mode``)
     - Entries added for the TAP synchronizers, the qualified status holding
       register, both resets and the shift-mode bypass. ``--only crossings`` then
       passed 11 of 11 on the same layout (build/signoff/crossings-1).
   * - slack
     - setup func slow -1.096 ns, ``u_mbist_controller.expect2_q`` to ``fail_q[5]``.
       Hold -0.173 ns at slow, -0.063 ns at fast, ``retire_window`` to context
       macro 2 ``A_DIN``.
     - The central BIST compare of the small macros, now moved next to the macros
       (commit 0e18b0b). Hold into the SRAM inputs needs repair with a margin after
       routing.
   * - clocks
     - port_skew func and mbist slow: 0.532 ns (at most 0.5), one of 82 port
       registers
     - The tree builder spends up to a tenth of the period on skew. Its skew is to
       be bounded.
   * - electrical
     - 5 pins over their 300 fF capacitance limit, worst ``max_length15255/X``
       320.5 fF
     - Long nets after repair. Repair again after routing.
   * - parasitics, power, ir
     - 11,502 of 44,188 loaded nets have no or partial parasitics. Power: the
       parasitics do not fit the layout (instance
       ``group_lane_q\[6\]\[2\]$_DFF_PP0_:SCD`` not found).
     - Under investigation in the layout flow. Power and IR drop could not run.
   * - mutants
     - 25 of 30 caught (at least 26), 15 of 20 in control
     - Survivors 5, 6, 13, 16, 19, 90, 99, 104, 108, 110. Survivor 99 is a
       valid/ready fault that the bench can see. The others are BIST, reset and
       clock-gate details.
   * - record
     - runs/signoff.csv has no row
     - Recorded at the first run that is kept.

Not checked in this run: density (not asked for), the inside of the SRAM macros (the
kit's black boxes), and the project's own scripts (scan shift, four-state simulation,
power ratios), which were not yet written.
