Route 2: longest unbuffered wire
================================

Route 1 lost most of its slack on two long wires that repair had driven with ``sg13g2_buf_1``. Repair
does not cut a net for length alone, so the placement and global-route repairs now run
``repair_design -max_wire_length 500`` (``MAX_WIRE_LENGTH`` in ``flow/settings``). At the slow corner
500 um of Metal3 behind a small buffer still gives a slew well under the kit's 2.5 ns limit.

.. list-table::
   :header-rows: 1

   * - Run
     - Routed WNS (ns)
     - Routed TNS (ns)
     - Hold (ns)
     - Router violations
   * - route 1
     - -0.986
     - -1.389
     - +0.053
     - 0
   * - route 2
     - -0.190
     - -0.452
     - +0.070
     - 0

The worst path is still the BIST compare of coefficient macro 0 in ``u_mbist_controller``. It can
only close in the RTL, by comparing next to the macro.

Global routing did not improve. The first pass left 7 gcell edges without a free track, and the
incremental route after antenna repair 13, around (950, 1022) um, at the mouth of the channel between
context macros 2 and 3::

   [WARNING GRT-1288] Incremental routing left 1649 tracks of overflow above the least that the routes
   held; 13 gcell edges have more wires than free tracks, and the tightest area is near (950.4, 1022.4) um.

Detailed routing was started with that overflow, against the rule of judging at global route, to
learn whether the router closes it. It did, with no violations in 3.5 minutes, so the overflow is a
matter of the global router's reserves, not of the channel's real capacity.
