Route 7: compare next to the macros, 80 um stack channels
=========================================================

This is the first layout of the netlist in which each 64x64 macro's BIST read is compared next to the
macro and the FIFO-write gate enable comes from one input-stage register (31,104 cells, TAPS 6). The
small macros keep the plan's 80 um channels. Four causes found by the sign-off run ``full-1`` on route
6 were mended in the flow before this run:

* The scan swap made each scan register anew under the timer's name of the old one, which drops the
  escapes of brackets (``group_lane_q[6][2]$_DFF_PP0_`` for ``group_lane_q\[6\]\[2\]$_DFF_PP0_``). The
  extracted parasitics name the 4,380 swapped registers in the escaped form, so their pins were not
  found, and 11,502 nets came out with partial parasitics. The swap now keeps the database's name.
* The asynchronous resets and the scan enable get a balanced buffer tree of fanout 8 before timing
  placement (``FANOUT_TREE_*`` in ``flow/settings``), 3 levels and 460 buffers for the core reset.
  Route 9 found that timing placement took these trees out again.
* The clock tree's skew is bounded at 0.4 ns, reserve for routing included (``CTS_EXTRA_ARGS``).
* Repair keeps 15% of each capacitance limit in hand (``CAP_MARGIN``), and hold is reported at both
  corners.

Global routing left free tracks on every gcell edge, before and after repair::

   [INFO GRT-9010] 3812 gcell edges exceed the adjusted capacity by 9073 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1022.4, 316.8) (1051.2, 345.6) um: 133% of what detailed routing can fill; 0.9% of the die is above 100%.
   global_route_repaired: setup wns -0.093 ns, tns -0.093 ns, hold wns 0.091 ns (fast), 0.266 ns (slow)

The tightest area is the gap between banks 2 and 3 at the mouth of channel S, not a small-macro
channel. The clock tree has a skew of 351 ps (latency 3.12 to 3.48 ns) and 25 levels.

Detailed routing closed with no violations. The timing that the route and repair stages reported
after it was not that of the extracted wires: the router's timer takes an extraction only through a
SPEF, so those stages timed placement estimates, and the repair stage resized 5,177 cells and
removed 2,264 buffers as if before routing. Its repair also moved cells, and one net
(``_14786_``) kept its wire to the old place of ``rebuffer5975``, 178 um away. The finish stage, which
reads the SPEF, showed the result::

   final: setup wns -0.427 ns, tns -1.094 ns, hold wns -0.043 ns (fast), 0.042 ns (slow)
     3  0.19  1.18  0.99  5.60 ^ rebuffer5568/Y (sg13g2_inv_1)
     1  0.30  3.83  3.02  9.30 ^ _41371_/Y (sg13g2_a22oi_1)

Every extraction is now read back through a SPEF, and the repair after routing moves no cells that it
does not change (route 8).

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold fast (ns)
     - Hold slow (ns)
     - Note
   * - placement
     - +0.501
     - 0.000
     - (before tree)
     - 
     - 8 chains of 547 or 548
   * - clock tree, repaired
     - +0.243
     - 0.000
     - +0.100
     - +0.195
     - skew 351 ps
   * - global route
     - -1.448
     - -39.718
     - -0.542
     - -0.629
     - no edge without free tracks
   * - global route, repaired
     - -0.093
     - -0.093
     - +0.091
     - +0.266
     - no edge without free tracks
   * - finished, extracted
     - -0.427
     - -1.094
     - -0.043
     - +0.042
     - 0 router and 0 antenna violations
