ECO 1: last limits on the finished layout
=========================================

Route 11 is route 10 up to detailed routing, with the repair after routing run again under the
narrower rule for touched nets (2,891 nets routed again instead of 9,112). The flow's final report
then showed no slew or capacitance miss::

   final: setup wns 0.237 ns, tns 0.000 ns, hold wns 0.112 ns (fast), 0.267 ns (slow)

``make eco`` then ran ``flow/eco.tcl`` on ``final.odb``: fillers out, repair of limits, setup and hold
on the extracted wires, new and resized cells legalized around the others, wires taken off the nets
of changed pins, incremental global route, detailed route, fillers, ``global_connect``, DEF and GDS.
It found no setup or hold miss, padded 122 narrow hold ends and routed 256 nets again, with no router
or antenna violation::

   eco_before: setup wns 0.237 ns, tns 0.000 ns, hold wns 0.112 ns (fast), 0.267 ns (slow)
   [INFO RSZ-0032] Inserted 122 hold buffers.
   eco: 256 nets routed again
   [INFO DRT-0199]   Number of violations = 0.
   eco: setup wns 0.237 ns, tns 0.000 ns, hold wns 0.112 ns (fast), 0.267 ns (slow)

Sign-off (out ``build/signoff/pd-5``) passed slack (60 of 60, setup +0.143 ns, hold +0.111 ns),
electrical (28 of 28), parasitics, routing, power, IR and antenna. Only the port skew failed, from the
clock tree that route 10 built with a bound of 0.4 ns::

   fail port_skew/func/slow_1p08V_125C/clk: 0.54947 ns (at most 0.5), u_burst_processor.u_interpolator.retire_window[28]$_DFFE_PP0P_/CLK at 3.671, mean 3.121

.. list-table::
   :header-rows: 1

   * - Item
     - Route 10 (pd-4)
     - Route 11 with ECO (pd-5)
   * - setup, hold (ns)
     - +0.147, +0.111
     - +0.143, +0.111
   * - electrical
     - 1 capacitance and 5 slew pins
     - pass
   * - port skew (ns)
     - 0.550
     - 0.549
   * - parasitics, routing, power, IR, antenna
     - pass
     - pass
