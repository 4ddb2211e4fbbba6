Routes 17 to 19: the clock distribution of release 1.1
======================================================

Three layouts took the clock distribution of the specification (Clock
distribution) from its first form to the one signed off. Each is a whole layout
from the netlist of release 1.0 with 8 threads, judged with sign-off's timing
group (``signoff run --only timing``) on its final stage before any ECO.
Pins, pin order, outline and macro places are those of release 1.0.

Route 17 built the tree from ``sg13g2_buf_8`` and ``sg13g2_buf_16`` up to 600 um
apart, with its inner nets on Metal4 and Metal5, the spare cells, and chain ends
taken from each chain's own registers. Sign-off's timing failed setup by
-0.073 ns, and the flow's extraction put the window over every sink at about
1.0 ns: the tree linked spaces of the small-macro stack, and two of those nets
ran 2,670 and 1,380 um round the stack for 551 and 219 um of half-perimeter.
A review of the plan against this layout found the cases of rows 27 to 39 of
``doc/design_review.rst``.

Route 18 fed each space of the stack from a buffer at the stack's west edge,
moved a local gate in the stack there, took the 16 chain ends near the scan
pins from every register, and set the tree's rule of double width and spacing.
Sign-off's timing passed, the port registers lay within 0.082 ns of their mean,
and ``make power`` put the clock group at 9.61 mW at the full load, above
release 1.0's 9.20 mW.

Route 19 let the tree's leaves take ``sg13g2_buf_4`` again. The clock group fell
to 7.63 mW at the same depth.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 17
     - Route 18
     - Route 19
   * - Tree buffers, stages
     - 830, 9 to 12
     - 858, 12 to 14
     - 851, 8 to 11
   * - Flow, final setup and hold WNS
     - +0.304, +0.111 ns
     - +0.683, +0.112 ns
     - +0.499, +0.114 ns
   * - Sign-off setup and hold WNS
     - -0.073, +0.110 ns
     - +0.132, +0.111 ns
     - +0.257, +0.112 ns
   * - Port registers from their mean, slow (sign-off)
     - 0.157 ns of 76
     - 0.082 ns of 82
     - 0.132 ns of 82
   * - Mean clock arrival at the port registers, slow (sign-off)
     - 1.765 ns
     - 2.049 ns
     - 1.777 ns
   * - Window over every sink, slow
     - about 1.0 ns (flow extraction)
     - not measured
     - 0.566 ns (1.469 to 2.035 ns)
   * - Clock group at the full load (``make power``)
     - not measured
     - 9.61 mW
     - 7.63 mW
   * - Sign-off electrical check
     - pass
     - pass
     - 1 pin over: ``load_slew17882/X`` at 319.5 fF of 300

Route 19's one capacitance miss lies on a repair buffer and comes from sign-off's
12% higher wire capacitance at the slow corner. ``make signoff`` repairs such
misses with its ECO on sign-off's parasitics. Route 19 is the layout that
``make signoff`` built again from a clean checkout as route 20
(``runs/signoff-7.rst``).

On route 18, sign-off's logic and layout groups also ran: size, structure,
equivalence, the RTL check, crossings, frozen (4 of 4), placement, macros,
grid, routing, antennas, power and IR drop all passed with the spare cells in.
DRC and LVS ran only in the whole run of route 20.
