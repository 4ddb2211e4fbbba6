Route 10: wider gap between the bank columns
============================================

With the tree buffers held at their sizes as well as their nets, the placement moved enough that
global routing overflowed in the gap between banks 4 and 5 (``route-10a`` in ``runs.csv``)::

   [WARNING GRT-9016] 4313 gcell edges exceed the adjusted capacity by 11794 tracks, and 51 have more
   wires than free tracks; the tightest area is near (993.6, 2059.2) um.

Every earlier run had its tightest area in one of the two 10 um gaps between the bank columns (133%
to 138%). Metal5 crosses the banks only from west to east, so every wire between a bank channel and
the middle band east of the corridor runs upright through that gap on Metal2 and Metal4, where
10 um hold about 24 usable tracks. ``MACRO_GAP`` is now 30 um. The west bank of each row moves 20 um
west into the corridor, and the core keeps its size.

Global routing then kept free tracks on every edge, with the tightest area back at the mouth of the
context 2/3 channel, and timing met before detailed routing::

   [INFO GRT-9010] 4172 gcell edges exceed the adjusted capacity by 10545 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (950.4, 1008.0) (979.2, 1036.8) um: 131% of what detailed routing can fill
   global_route_repaired: setup wns 0.248 ns, tns 0.000 ns, hold wns 0.035 ns (fast), 0.087 ns (slow)
   final: setup wns 0.240 ns, tns 0.000 ns, hold wns 0.112 ns (fast), 0.267 ns (slow)

The core reset now leaves its synchronizer at 3.37 ns and reaches its 3,216 pins between 4.92 and
6.03 ns, through the bypass mux and three levels of ``sg13g2_buf_8``, ``sg13g2_buf_8`` and
``sg13g2_buf_4``. Its worst recovery check has 3.3 ns of slack.

Sign-off (out ``build/signoff/pd-4``) passed slack in all 60 items (setup +0.147 ns, hold
+0.111 ns), parasitics, routing, power, IR and antenna. Two items failed::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_burst_processor.u_context_store.restored_word[236]$_DFF_PN0_/Q 451.1 fF (at most 300)
   fail slew/func/slow_1p08V_125C: 5 pins over; worst max_cap15245/A 2.897 ns (at most 2.507)
   fail port_skew/func/slow_1p08V_125C/clk: 0.55018 ns (at most 0.5), u_burst_processor.u_interpolator.retire_window[28]$_DFFE_PP0P_/CLK at 3.671, mean 3.121

The flow's own final report had the same capacitance and slew misses, one net that the repair after
routing had left long, so they are for the ECO stage. The port register lies 0.15 ns further from
the mean than the tree's bound of 0.4 ns allowed for, after routing and repair. The bound is now
0.3 ns (route 12).

A first ECO on this layout, on sign-off's own SPEFs, routed 5,234 nets again for 240 new cells. A
hold buffer at one macro pin had marked all the macro's nets as touched. Only the nets of pins that
are connected anew are now routed again, and the same kind of change routes about 250.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold fast (ns)
     - Hold slow (ns)
   * - placement
     - +0.266
     - 0.000
     - (before tree)
     - 
   * - clock tree, repaired
     - +0.648
     - 0.000
     - +0.100
     - +0.204
   * - global route, repaired
     - +0.248
     - 0.000
     - +0.035
     - +0.087
   * - routed, extracted
     - +0.252
     - 0.000
     - +0.052
     - +0.123
   * - repaired after routing
     - +0.240
     - 0.000
     - +0.112
     - +0.267
