Check 4: the project's own checks on route-15 after its ECO
=============================================================

``make checks`` ran on ``build/flow/final.odb`` of route-15 after its ECO, with the parasitics that the
whole sign-off run signoff-3 extracted (``build/signoff/kottayam_str/parasitics``). Every
check passed::

   scan_shift: all 8 chains shift intact
   x_after_reset: PASS
   power: workload 43.737 mW, macros 13.849 mW of which accesses 13.552 mW
   power: quarter 15.892 mW, macros 3.479 mW of which accesses 3.409 mW
   power: idle over full load: 10.8%, limit 15%, pass
   power: quarter over full load: 36.3%, limit 40%, pass
   timing: func slow, setup 0.416 ns (tns 0.000), hold 0.380 ns (tns 0.000)
   timing: func fast, setup 2.924 ns (tns 0.000), hold 0.129 ns (tns 0.000)
   flat_timing: PASS

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, 8 chains of 547 or 548 registers
     - 613 or 614 bits of each chain arrive intact
   * - Control outputs after reset (``out_valid``, ``tdo``)
     - never unknown in 500 cycles
   * - Full, quarter and idle power at typ_1p20V_25C
     - 43.74, 15.89 and 4.75 mW
   * - Idle over full load (at most 15%)
     - 10.8%
   * - Quarter over full load (at most 40%)
     - 36.3%
   * - Flat timing, func, shift and mbist at slow and fast
     - worst setup +0.416 ns, worst hold +0.129 ns

The activity comes from the testbench's ``workload``, ``quarter`` and ``idle`` runs with
seed 1, simulated on the layout's own netlist in four states with zero-delay cells, so
glitch power is left out. The macro access energy is counted from the simulation
(``runs/power-1.rst``). Each check was seen to fail on a broken input (``runs/check-2.rst``).
