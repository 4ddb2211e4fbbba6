Route 6: committed RTL with 110 um stack channels
=================================================

This run repeats route 5 with the small macros' channels widened to 110 um (``STACK_CHANNEL=110``,
stack 920.52 um in a middle band of 1,349 um). It is a trial of a floorplan change: ``flow/settings``
keeps the plan's 80 um until the change is agreed.

Global routing left free tracks on every gcell edge, before and after the repairs, and detailed
routing closed in under three minutes::

   [INFO GRT-9010] 3427 gcell edges exceed the adjusted capacity by 7976 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   route: setup wns -0.487 ns, tns -1.019 ns, hold wns -0.023 ns

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Note
   * - placement
     - +0.087
     - 0.000
     - (before tree)
     - 8 chains of 534 or 535
   * - clock tree, repaired
     - +0.319
     - 0.000
     - +0.100
     - 4,319 sinks, 19 levels, about 1 ns of skew
   * - global route, repaired
     - -1.197
     - -8.772
     - -0.026
     - no edge without free tracks
   * - routed, extracted
     - -0.487
     - -1.019
     - -0.023
     - 0 router and 0 antenna violations, area 2,206,266 um2

The worst routed endpoint is ``u_mbist_controller.fail_q[5]``, the central compare of a context
macro's read data. The scan enable reaches ``restored_word`` at the far end of the stack 0.12 ns late,
and the hold misses of 0.01 to 0.02 ns are on context macro 2's DIN at the fast corner, where the
extracted wires came out shorter than the global-route estimate that hold repair used. Detailed
routing was started with -1.2 ns at global route, against the flow's rule, to learn whether the wider
channels route clean; the extracted result shows the estimate was pessimistic by about 0.7 ns.

Not run: sign-off checks, IR drop and the kit's DRC and LVS decks. The GDS is merged (``final.gds``).
``route-6.png`` shows the routed design.
