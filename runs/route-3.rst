Route 3: channel experiments and stale guides
=============================================

Three attempts to remove the overflow at the context channel mouths were judged at global route on
the database of route 2's clock tree stage.

A placement blockage of 20% density over each small-macro channel pushed the channels' own registers
(``restored_word`` and the write-data gates) west of the macros. Every DOUT and DIN net then crossed
the whole channel twice. Wire length rose from 3.9 to 6.2 m and placed WNS fell to -2.16 ns, so the
blockage was taken out. Those registers belong next to the pins.

Channels of 110 um for the small macros (``STACK_CHANNEL``, stack 920 um tall) left free tracks on
every gcell edge, and the three worst 100 um squares of the context channel fell from about 4,800
tracks of excess to 1,800. The tightest spot moved to the foot of bank 4 (133%). This exceeds the 80 um of the plan, so
it stays a proposal until the RTL change on the BIST read-back is settled: that change takes about 130
nets out of each pair's channel.

A lower Metal3 adjustment (0.25 instead of 0.5) cut the excess by a third but left the same hot spot.
It was not kept.

The full run with the antenna repair moved after detailed routing failed. The timing repairs after
global route had moved and added cells without routing them again, so the router worked from stale
guides::

   [WARNING DRT-9910] 4223 violations are left after 15 rounds; this layout does not close.
   [ERROR RCX-0577] 370 faults of the layout; no parasitics are kept.

The repairs after global route now run inside ``global_route -start_incremental`` and
``-end_incremental``, with the antenna repair, so every net that they touch is routed again before
detailed routing.

.. list-table::
   :header-rows: 1

   * - Trial
     - Wire (m)
     - Edges over adjusted capacity
     - Edges without free tracks
   * - route 2, 80 um channels
     - 3.89
     - 2,930
     - 7
   * - channel density 20%
     - 6.22
     - 9,430
     - not read
   * - Metal3 adjustment 0.25
     - 3.86
     - 2,073
     - 11
   * - 110 um stack channels
     - 3.78
     - 2,729
     - 0
