Route t8-2: a trial of the derivative's port clock feeds (not adopted)
======================================================================

The review of the derivative (``doc/design_review.rst``, row 57) traced the
clock window of t8-route-1 to the port clock feeds, which are the 6-tap ones
while the core's tree is 0.07 ns deeper at 8 taps. One trial ran from the
tree stage to GDS on t8-route-1's placement, in a folder of its own, with one
more ``sg13g2_buf_1`` in each west feed given on the command line:

::

   make gds LEVEL=kottayam_str_t8 LAYOUT_DIR=build/kottayam_str_t8/flow-feed \
     PORT_CLOCK_DELAY="{free west} {sg13g2_dlygate4sd3_1 1 sg13g2_buf_1 6} {gated west} {sg13g2_dlygate4sd3_1 1 sg13g2_buf_1 4} {free south} {sg13g2_buf_1 5}"

At the tree stage the cell moved the stream inputs' feed from 1.916 to 2.017
ns and the result branch's from 1.966 to 2.074 ns at the slow corner, about
0.1 ns a cell, against the other registers' mean of 2.174 ns. ``make
check-timing`` on the flow's own extraction, before any ECO, compares with
t8-route-1 on the same basis as the review did:

.. list-table::
   :header-rows: 1

   * - Figure (slow, flow extraction)
     - t8-route-1
     - Trial
   * - Window over every ``clk`` sink
     - 0.871 ns (1.565 to 2.436)
     - 0.812 ns (1.600 to 2.412)
   * - Port registers' mean late arrival
     - 1.817 ns
     - 1.901 ns
   * - Port registers' spread
     - 0.070 ns
     - 0.155 ns
   * - Final setup, func slow
     - +0.543 ns
     - +0.404 ns
   * - Final hold, fast
     - +0.111 ns
     - +0.111 ns

The window came down by 0.06 ns, and the earliest sink is now on the free
branch: the scan ends, whose south feed kept its cells, fall 0.155 ns below
the latest port registers. The next trial for the level's closure is the same
step on the south feed, then sign-off's parasitics and its port skew. The
settings of the level were not changed, so t8-signoff-1 stands for the first
pass.
