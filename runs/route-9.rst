Route 9: held reset trees and via resistance
============================================

The buffer trees of route 7 and 8 did not survive placement. Timing-driven global placement takes out
buffers that it did not place itself, and repair then chained the reset loads again: the test reset
(99 pins) reached its last register 6.4 ns after its synchronizer, through 35 repair buffers. The
trees are now built for every net with 32 or more reset pins, and their nets are set dont_touch, so
that no later step buffers them again. The core reset gets 3 levels (7, 51 and 402 buffers).

A first trial held a tree on the scan enable too (``route-9a`` in ``runs.csv``). In the layout mode
the scan enable is timed with half the period, and its held tree could take no hold buffers::

   global_route_repaired: setup wns -0.861 ns, tns -8.150 ns, hold wns -0.207 ns (fast), 0.080 ns (slow)
   scan_en -> fanout4_tree_3_0 -> ... -> restored_word[173]/SCE   hold -0.20 ns at fast

The scan enable is left to repair, as before. With the reset trees alone, global routing kept free
tracks on every gcell edge and left -0.17 ns of setup and -0.16 ns of hold (scan SCD at fast) for the
repair after routing.

Every extraction in the flow now sets the kit's resistance of each cut layer first
(``CUT_RESISTANCE``). The routed design then read -0.205 ns, as sign-off would, and the repair closed
it::

   route: setup wns -0.205 ns, tns -3.228 ns, hold wns -0.040 ns (fast), 0.132 ns (slow)
   [INFO RSZ-0046] Found 217 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1606 hold buffers.
   final: setup wns 0.387 ns, tns 0.000 ns, hold wns 0.109 ns (fast), 0.324 ns (slow)

Sign-off (out ``build/signoff/pd-3``) passed slack in all 60 items, with setup and hold at every mode
and corner, and parasitics, routing, power and antenna. Electrical failed at four leaves of the reset
trees, which repair had sized down from ``sg13g2_buf_4`` to ``sg13g2_buf_1`` for area::

   fail capacitance/func/slow_1p08V_125C: 4 pins over; worst fanout1_tree_0_29490/X 322.5 fF (at most 300)

The same repair had left the core reset 4.0 ns from its synchronizer to the last pin. From route 10
the tree buffers are held at their sizes too.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold fast (ns)
     - Hold slow (ns)
   * - clock tree, repaired
     - +0.736
     - 0.000
     - +0.100
     - +0.211
   * - global route, repaired
     - -0.170
     - -2.888
     - -0.156
     - +0.070
   * - routed, extracted
     - -0.205
     - -3.228
     - -0.040
     - +0.132
   * - repaired after routing
     - +0.387
     - 0.000
     - +0.109
     - +0.324
