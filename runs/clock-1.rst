Clock 1: the tree of release 1.0, and what sets its depth
=========================================================

The clock tree of release 1.0 reached its sinks at the slow corner between 2.566 and
3.859 ns (signoff-5). This study took the placed database of that release (route 16,
``place.odb`` of signoff-5) and built the tree again with other settings, to find what
sets the insertion delay and the spread before the flow was changed. Each trial ran
the tree builder on the same placement, then the flow's own report of the clock
branches (``scripts/clock_branches.tcl``) on placement estimates, and some trials
went on through global routing. The trials were scripts outside the repository on
copies of the database; the settings they led to are in ``flow/settings`` and
``flow/cts.tcl``.

The figures are the late arrivals at the slow corner with the 1.05 derate, in a
session with both corners loaded. The early arrivals of such a session are those of
the fast corner, so the windows below are no sign-off figures; the table compares late
arrivals only.

Depth of the tree
-----------------

Release 1.0 built the tree from ``sg13g2_buf_4``, ``sg13g2_buf_8`` and
``sg13g2_buf_16``, with stages at most 160 um apart, leaf clusters within 60 um and the
builder's default leaf slew aim of 84 ps. Its paths were 17 to 23 stages deep. The
clock paths in the routed layout show why: a stage costs 0.12 to 0.2 ns at the slow
corner, and many stages were placed within a few microns of each other to pad the
near sinks up to the far ones.

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
     - Stages
     - Tree buffers
     - Builder's latency
     - Port registers, mean
     - Latest sink
   * - t0
     - release 1.0
     - 17 to 23
     - 1,530
     - 2.79 to 3.17 ns
     - 3.289 ns
     - 3.366 ns
   * - t3
     - buf_8 and buf_16, 400 um, 100 um clusters, 0.15 ns leaf slew
     - 16 to 18
     - 1,076
     - 2.17 to 2.51 ns
     - 2.601 ns
     - 2.682 ns
   * - t5
     - as t3, 600 um, 150 um clusters
     - 10 to 13
     - 867
     - 1.87 to 2.18 ns
     - 2.270 ns
     - 2.327 ns
   * - t6
     - as t5, 1,000 um
     - 9 to 12
     - 840
     - 1.76 to 2.04 ns
     - 2.114 ns
     - 2.184 ns

The distance between stages moved the depth most. At 1,000 um some leaf-level nets
came out over 2 mm long once globally routed (0.36 pF on one ``sg13g2_buf_16``, 0.5 ns
for one stage), so the flow takes 600 um.

A trunk to the middle of the sinks
----------------------------------

Trials t2 and t7 put a trunk of ``sg13g2_buf_16`` cells from the ``clk`` pin along the
pin's row to the middle of the sinks' extent (989, 1,204 um), with the five root-level
gates beside its last cell, a rule of double width and spacing and Metal4 and Metal5 on
its nets. The trunk's cells were held, and the tree builder, run without a list of nets,
grew the tree below the trunk's last net and put one more buffer at the pin.

.. list-table::
   :header-rows: 1

   * - Trial
     - Trunk
     - Stages
     - Builder's latency
     - Port registers, mean
     - Latest sink
   * - t3
     - none, tree at 400 um
     - 16 to 18
     - 2.17 to 2.51 ns
     - 2.601 ns
     - 2.682 ns
   * - t2
     - 4 cells 300 um apart, tree at 400 um
     - 17 to 20
     - 2.53 to 2.85 ns
     - 2.915 ns
     - 2.972 ns
   * - t5
     - none, tree at 600 um
     - 10 to 13
     - 1.87 to 2.18 ns
     - 2.270 ns
     - 2.327 ns
   * - t7
     - 2 cells 600 um apart, tree at 600 um
     - 13 to 16
     - 2.13 to 2.42 ns
     - 2.487 ns
     - 2.543 ns

The trunk reached the middle after 0.71 ns (four cells) or about 0.45 ns (two cells),
and the builder's tree below it was hardly shallower than a tree from the pin, since it
still had to reach the corners and balance the near sinks against them. Every sink came
about 0.2 to 0.3 ns later with the trunk. The far sinks lie east of the middle, so the
trunk lies on their way, but its cells add stages that a tree from the pin shares with
its branching. The flow therefore starts the tree at the pin. The tree builder puts its
root buffer near the pin (190 um east of it in route 17) and its first levels run east
on ``sg13g2_buf_16`` cells, which serve as the trunk.

From the tree to the routes
---------------------------

On release 1.0's layout the port registers lay within 0.074 ns of their mean at the
tree stage, within 0.599 ns at global routing and within 0.511 ns on the flow's final
extraction. The builder balances with its own wire values, which are not those of the
routed layers. Three trials went through global routing with the tree of t5 or t6:

.. list-table::
   :header-rows: 1

   * - Trial
     - Clock wires
     - Port registers, furthest from the mean
     - Latest sink
   * - t9
     - 1,000 um, Metal3 to Metal5, default wire values
     - 0.481 ns
     - 2.356 ns
   * - t10
     - 600 um, Metal3 to Metal5, default wire values
     - 0.310 ns
     - 2.430 ns
   * - t12
     - 600 um, Metal3 to Metal5, priced as Metal4
     - 0.454 ns (a chain end behind the context word gate)
     - 2.317 ns

The router's own command that evens out a standing tree (``tools/README.rst``) was tried on
the globally routed t9 and t10. It changed 84 and 133 clock cells, found no round that
kept setup and hold, and left the skew at 0.70 and 0.61 ns.

The remaining late sinks were in the stack of small macros. A net of the processing
branch from (1,339, 1,017) to loads at (1,333, 839) and (1,461, 1,263) has 551 um of
half-perimeter but 2,670 um of routed wire, and the next one 219 um and 1,380 um. A
small macro is 784 um wide and blocks Metal1 to Metal4, and Metal5 runs east and west
only, so a wire between two spaces of the stack runs round the stack's west end. The
tree builder's estimate does not see that. In route 18 each space of the stack takes
the clock from a buffer at the stack's west edge, one a space and clock net, and the
stack's sinks then lay within the others' spread at global routing.
