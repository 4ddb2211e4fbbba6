Route 5: committed RTL at 80 um channels
========================================

The committed RTL synthesized to 31,042 cells (``build/synth``), 1,650 more than the netlist of routes
1 to 4. The floorplan grew with it to a core of 1,706.40 by 2,388.96 um, and the stack of small macros
kept its 80 um channels. Placement and the clock tree met with room, and the small-macro BIST compare
is no longer the worst placed path::

   place: setup wns 0.418 ns, tns 0.000 ns, hold wns -0.671 ns
   cts: setup wns 0.700 ns, tns 0.000 ns, hold wns 0.100 ns

Global routing overflowed at the same place as before, the mouth of the channel between context
macros 2 and 3, now by more::

   [WARNING GRT-9016] 2840 gcell edges exceed the adjusted capacity by 8072 tracks, and 62 have more wires
   than free tracks; the tightest area is near (936.0, 1080.0) um.
   [WARNING GRT-1288] ... 89 gcell edges have more wires than free tracks
   global_route_repaired: setup wns -0.768 ns, tns -2.496 ns, hold wns 0.103 ns

The worst repaired path ends at ``u_mbist_controller.fail_q[6]``, fed from the context macros' read
data. Detailed routing was started and stopped after five minutes at 1,240 violations, because the
global route had not closed.

The same netlist with 110 um small-macro channels (``STACK_CHANNEL=110``) left free tracks on every
gcell edge at global route::

   [INFO GRT-9010] 3448 gcell edges exceed the adjusted capacity by 7624 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1022.4, 2059.2) (1051.2, 2088.0) um: 134% of what detailed routing can fill

.. list-table::
   :header-rows: 1

   * - Stack channels
     - Placed WNS (ns)
     - Clock tree WNS (ns)
     - Edges without free tracks
     - Tightest area
   * - 80 um
     - +0.418
     - +0.700
     - 62 (89 after repair)
     - 138%, context 2/3 channel mouth
   * - 110 um
     - +0.087
     - +0.319
     - 0
     - 134%, gap between banks 4 and 5

The tightest area at 110 um lies in the 10 um gap between the columns of the north FIFO block, where
wires from the east half of channel N cross to the middle band.
