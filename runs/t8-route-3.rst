Route t8-3: the derivative's channels and clock
===============================================

The first layout of ``kottayam_str_t8`` (t8-route-1) signed off, but left its
clock window at 0.962 ns against 0.80 ns and 12,698 tracks of global-route
overflow against release 1.3's 8,231, most of them at the mouths of the
context pairs' channels. This layout fixes both at their causes. It was built
stage by stage in the working tree (``make gds LEVEL=kottayam_str_t8
LAYOUT_DIR=build/kottayam_str_t8/flow-3 THREADS=8``), and then again by
``make signoff LEVEL=kottayam_str_t8`` on clean checkouts of 9aae065
(t8-signoff-2) and 38fb4c7 (t8-signoff-3), whose floorplan, placement, tree,
routing and repair DEFs are byte-identical to the working tree's. The two
clean runs' final DEFs after the ECO are byte-identical as well; only
t8-signoff-3's GDS merge draws the SRAM leaf cells once
(``runs/release-t8-1.0.rst``). Each stage took 1 to 3 minutes on 8 threads.

.. image:: t8-route-3.png
   :width: 400

Channels
--------

Every net between a small macro and the logic west of the stack leaves its
pair's channel through the west mouth, since the macros block Metal1 to
Metal4 and Metal5 runs east and west only. Counted on t8-route-1's placement,
382 to 534 nets cross each mouth, and global routing gives about 3.2
horizontal tracks a micron there (23 tracks each 7.2 um gcell). The channels
now take those widths plus about 20% (``STACK_CHANNELS`` = 145 170 200 175 um,
coefficient pair first; the arithmetic is in ``doc/specification.rst``,
Derivative at 8 taps). The stack grows from 924.88 to 1,294.88 um in its
1,496.77 um band. Outline, pins and banks are unchanged.

Overflow over the adjusted capacity at the first global route, by channel
(x from 900 um to the east edge, the channel's height and 10 um either side):

.. list-table::
   :header-rows: 1

   * - Channel
     - t8-route-1 (80 um each)
     - t8-route-3
   * - Coefficient macros 0 and 1
     - 659
     - 12
   * - Context macros 0 and 1
     - 1,684
     - 87
   * - Context macros 2 and 3
     - 4,982
     - 142
   * - Context macros 4 and 5
     - 1,739
     - 294
   * - Whole die
     - 12,698
     - 2,538

::

   t8-route-1: [INFO GRT-9011] Tightest area (1036.8, 1108.8) (1065.6, 1137.6) um: 131% of what detailed routing can fill; 0.9% of the die is above 100%.
   t8-route-3: [INFO GRT-9010] 1184 gcell edges exceed the adjusted capacity by 2538 tracks; all have free tracks.
   t8-route-3: [INFO GRT-9011] Tightest area (964.8, 662.4) (993.6, 691.2) um: 97% of what detailed routing can fill; 0.0% of the die is above 100%.

The overflow that is left lies in the 30 um gap between the bank columns
(x 1,100 to 1,200 um, 1,118 tracks) and along the east edge (689). The detailed
router ended with no violation. The static drop's peak moved from the mouth of
the context 2 and 3 channel (0.703%, VDD at 1,031, 1,160 um, t8-signoff-1)
into that channel, 360 um east of the mouth (0.667%, VDD at 1,394, 1,123 um;
VSS 0.675% at 1,386, 1,096 um, t8-signoff-2).

Clock
-----

The late end of t8-route-1's window was bank 4's ``capture_pending_q`` on the
free branch, 2.537 ns at slow on sign-off's parasitics. Its clock path ran
from a ``sg13g2_buf_8`` below bank 4 (778, 2,000 um) to a leaf in the north
bank channel (682, 2,276 um): the tree builder had clustered sinks on both
sides of the bank, and the wire ran round it. The level now takes entry
buffers at the west end of each bank channel for every clock net with sinks
there (``BANK_CHANNEL_ENTRIES``); a local gate inside the channel keeps its
own sinks. With the wider stack channels, placement put the coefficient
store's free registers inside the coefficient channel, and the free branch
then ran round a macro the same way (2.388 ns at ``row_q[1]`` on the flow's
extraction), so the free branch also takes entries in the stack's spaces and
the bank channels (``FREE_BRANCH_ENTRIES``). Both settings are off for
``kottayam_str``.

With the entries the core's mean arrival fell to 1.819 ns (flow extraction),
and the 6-tap port feeds, two ``sg13g2_buf_1`` longer, put the port registers
0.21 ns after it. One ``sg13g2_buf_1`` more than the 6-tap feeds, on each of
the three feeds, puts them at the mean.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, sign-off's parasitics)
     - t8-signoff-1
     - t8-signoff-2
   * - Window over every ``clk`` sink (``clock_branches.rpt``)
     - 0.962 ns (1.574 to 2.537)
     - 0.482 ns (1.582 to 2.063)
   * - Mean arrival over every register (sign-off)
     - 1.996 ns
     - 1.848 ns
   * - Port registers' mean late arrival
     - 1.830 ns
     - 1.950 ns
   * - Port registers' spread
     - 0.070 ns
     - 0.072 ns
   * - Sign-off port skew, func / shift
     - 0.288 / 0.420 ns
     - 0.040 / 0.159 ns
   * - Sign-off clock skew
     - 0.759 ns
     - 0.277 ns

The window, the port skew and the clock skew met their aims. The port
registers' spread is 2 ps wider than the first pass's, inside the leaf-to-leaf
variation of the feeds; it was not pursued.

Two trials were not adopted. Feeds two buffers longer (flow extraction) put
the port registers 0.21 ns after the mean. A gap of 50 um between the bank
columns (``MACRO_GAP``, in ``flow-4``) cut the overflow to 1,907 tracks and
raised the flow's final setup to +0.767 ns, but a new placement of the
scheduler's ``context_step`` registers took the window to 0.771 ns; the
layout above keeps the 30 um gap.

Setup and the ECO
-----------------

On sign-off's parasitics the gds stage left two endpoints at +0.164 ns, bank 4
and bank 6 ``write_data_q[11]``, against the first pass's +0.320 ns. Their
path from the input stage's ``q_q[11]`` runs through a chain of repair
buffers, one of which (``max_length20739``, ``sg13g2_buf_1``) drove a 1,746 um
detour from below bank 5 into the north channel, at 1.7 ns of slew, because
the gap between the bank columns was full. The level's ECO now repairs setup
to +0.35 ns on sign-off's parasitics (``ECO_SETUP_MARGIN``), which resized that
buffer and routed two nets again::

   eco_before: setup wns 0.164 ns, tns 0.000 ns, hold wns 0.111 ns (fast), 0.332 ns (slow)
   [INFO RSZ-0094] Found 2 endpoints with setup violations.
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   eco: 2 nets routed again

Stage by stage (flow extraction after global routing)::

   place: setup wns -0.132 ns, tns -0.782 ns, hold wns -0.270 ns (fast), -0.655 ns (slow)
   cts: setup wns 0.676 ns, tns 0.000 ns, hold wns 0.100 ns (fast), 0.242 ns (slow)
   global_route_repaired: setup wns -0.027 ns, tns -0.027 ns, hold wns 0.101 ns (fast), 0.222 ns (slow)
   route: setup wns 0.239 ns, tns 0.000 ns, hold wns 0.070 ns (fast), 0.239 ns (slow)
   repair: setup wns 0.574 ns, tns 0.000 ns, hold wns 0.111 ns (fast), 0.331 ns (slow)
   eco: setup wns 0.574 ns, tns 0.000 ns, hold wns 0.111 ns (fast), 0.331 ns (slow)

Sign-off's worst paths of each mode after the ECO (t8-signoff-2):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup
     - Worst hold
   * - func and mbist, slow
     - +0.451 ns, coefficient store ``coefficients[53]`` to an interpolator product register
     - +0.332 ns, ``u_ack_sync`` (``tck``)
   * - func and mbist, fast
     - +3.304 ns, ``out_ready`` to ``out_data_q[1]``
     - +0.111 ns, ``u_ack_sync``
   * - shift, slow
     - +4.320 ns, ``tdo`` output; on ``clk`` +16.922 ns, ``scan_en`` to a deadline gate
     - +0.332 ns, ``u_ack_sync``
   * - shift, fast
     - +4.555 ns, ``tdo`` output
     - +0.111 ns, ``u_ack_sync``

What was not done
-----------------

- The gap between the bank columns still holds a third of the overflow. A
  wider gap helped the routes and moved the tree elsewhere; it was left.
- The port registers' spread (0.072 ns) is 2 ps over the first pass's.
- The stage-by-stage working tree ran the ECO twice on a folder whose stamps
  named another folder, so its repair stage read another layout's parasitics;
  those two runs were discarded and the ECO was judged in the clean clone.
