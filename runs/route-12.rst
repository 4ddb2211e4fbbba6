Route 12: skew bound of 0.3 ns
==============================

Route 12 rebuilds the layout of route 10 from the clock tree on, with the tree's skew bounded at
0.3 ns instead of 0.4 ns (``CTS_EXTRA_ARGS`` in ``tools/tools.mk``), because route 10 left one port
register 0.55 ns after the mean clock arrival once routed. Placement is that of route 10: 80 um stack
channels, 30 um between the bank columns, and held reset trees. This is the layout in
``build/flow/final.def`` and ``final.gds``.

The tree came out with 219 ps of skew (latency 2.78 to 3.00 ns) and cost no setup slack. Global
routing kept free tracks on every gcell edge, and detailed routing and the repair after it ended
with no violations::

   [INFO CTS-0901]  Latency 2784.9 - 3004.2 ps, skew 219.3 ps, largest slew at a register 83.1 ps
   [INFO GRT-9010] 4126 gcell edges exceed the adjusted capacity by 9879 tracks; all have free tracks.
   global_route_repaired: setup wns -0.129 ns, tns -0.129 ns, hold wns 0.092 ns (fast), 0.217 ns (slow)
   route: setup wns 0.586 ns, tns 0.000 ns, hold wns 0.082 ns (fast), 0.202 ns (slow)
   final: setup wns 0.586 ns, tns 0.000 ns, hold wns 0.110 ns (fast), 0.326 ns (slow)

Sign-off (``signoff run --only parasitics,slack,clocks,electrical,power,ir,routing,antenna``, out
``build/signoff/pd-6``) passed all eight checks::

   port_skew/func/slow_1p08V_125C/clk: 0.20266 ns (at most 0.5), u_input_stage.carrier_q[2]$_DFF_PP0_/CLK at 3.142, mean 2.939
   setup/func/slow_1p08V_125C: 0.41201 ns, u_input_stage.carrier_q[1]$_DFF_PP0_/Q to g_bank[3].u_fifo_bank.write_data_q[16]$_DFFE_PP0P_/D
   hold/func/fast_1p32V_m40C: 0.10915 ns, u_tap_controller.u_ack_sync.stage1_q$_DFF_PP0_/Q to u_tap_controller.u_ack_sync.stage2_q$_DFF_PP0_/D
   recovery/func/slow_1p08V_125C: 4.8913 ns, u_core_reset_sync.stage2_q$_DFF_PN0_/Q to u_burst_processor.u_interpolator.retire_window[85]$_DFFE_PP0P_/RESET_B
   capacitance/func/slow_1p08V_125C: 0 pins over; worst ...g_macro[2].u_sram.u_macro/A_DOUT[13] 59.2 fF (at most 64)
   drop/VDD: 0.45567 % (at most 1.6), 5.47 mV

The core reset leaves its synchronizer at 3.31 ns and reaches its 3,216 pins between 4.86 and
5.96 ns. The BIST entry check (``make check-bist-entry``) on this clock tree passes with 8.48 ns at two
cycles, and misses by 0.22 ns at one cycle, where the chain of route 6 missed by 1.90 ns.

.. list-table::
   :header-rows: 1

   * - Item
     - full-1 (route 6)
     - pd-6 (route 12)
   * - parasitics
     - 11,502 of 44,188 nets partial
     - 0 of 45,073
   * - setup, slow (ns)
     - -1.096
     - +0.412
   * - hold, slow / fast (ns)
     - -0.173 / -0.063
     - +0.325 / +0.109
   * - port skew, func slow (ns)
     - 0.532
     - 0.203
   * - electrical
     - 5 capacitance pins
     - pass
   * - power / IR
     - IR not run (parasitics did not fit)
     - 26.9 mW / 0.46 %
   * - routing, antenna
     - pass
     - pass, 0 router violations
   * - core reset, sync to last pin (ns)
     - about 4.5 (chain)
     - 2.65 (3 levels)
   * - stack channels
     - 110 um
     - 80 um

Utilization is 54% (2,222,939 um2 of cells and macros), and the routed wire is 3.25 m. The repair
after routing added 1,210 hold buffers for the 0.1 ns hold margin. Not run here: DRC, LVS and the
other sign-off checks, which belong to a whole run. The ECO stage was not needed on this layout.
