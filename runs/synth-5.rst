Synthesis 5: size of the release 1.2 scheduler change
=====================================================

Release 1.2 frees each FIFO slot at its read and picks the earliest deadline
(:doc:`../doc/specification`, FIFO counts and slot release, Deadline order).
The change touches two units, ``fifo_control`` and ``scheduler``, and the
wiring through ``burst_processor`` and the top, where one root clock gate was
added for the stamp registers. Both columns below were synthesized in this
run with the same script, cells, thread count (8) and TAPS = 6: release 1.1 from
commit e3d3634 and release 1.2 from commit c13e891.

.. list-table:: Whole block
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Change
   * - Cells (every standard cell)
     - 31,134
     - 38,916
     - +7,782 (+25%)
   * - Flip-flops
     - 4,481
     - 5,890
     - +1,409
   * - Clock gates
     - 15
     - 16
     - +1
   * - Buffers
     - 955
     - 1,353
     - +398
   * - Standard cell area (um2)
     - 465,454
     - 594,575
     - +129,121 (+28%)
   * - Setup WNS, func, zero wire (ns)
     - +1.351
     - +1.351
     - 0
   * - Worst path between flip-flops (ns)
     - +2.031 (interpolator)
     - +2.084 (pick tree, second stage)
     -

The flip-flops by unit come from the register names of the two flat netlists.
Only the two changed units differ:

.. list-table:: Flip-flops by unit
   :header-rows: 1

   * - Unit
     - Release 1.1
     - Release 1.2
     - Added
   * - ``fifo_control``
     - 768
     - 2,126
     - 1,152 tick stamps and deadlines (18 a carrier), 128 age bits, 64 class
       bits, 14 cycle counter bits
   * - ``scheduler``
     - 225
     - 276
     - 40 wider group keys (8 groups, 5 bits more), 11 read count bits
   * - Every other unit
     - 3,488
     - 3,488
     - none

The combinational logic of a unit cannot be told apart in the flat netlist,
so each changed module was also synthesized alone, with the same cells and no
constraints beyond the clock:

.. list-table:: Changed units synthesized alone
   :header-rows: 1

   * - Unit
     - 1.1 cells
     - 1.2 cells
     - 1.1 area (um2)
     - 1.2 area (um2)
   * - ``fifo_control``
     - 4,268
     - 10,042
     - 70,835
     - 174,763
   * - ``scheduler``
     - 3,176
     - 4,669
     - 36,553
     - 55,106

Most of the growth in ``fifo_control`` is the per-carrier registers with their
hold multiplexers (each is written only by its own carrier's sample), the
64-way selection of the start tick for the arriving sample, and the fill-time
arithmetic. In ``scheduler`` it is the wider keys of the pick tree, whose
second stage is now the worst flip-flop path of the block at synthesis, with
2.08 ns to spare before wires.

The block grows past the "about 31,000 cells" of the requirements by a quarter,
and the standard cells take 28% more area. On the fixed outline
(4,088,714 um2 of core) the floorplan's planned utilization, which counts the
scan cells and 8% for buffers and the tree, moves from 52.0% to 55.9%
(``build/flow/reports/floorplan.rpt`` of route 23), with the macros'
1,558,625 um2 unchanged.

A metal-only fix was not an option. The block carries 350 spare cells in 25
groups, among them 25 flip-flops (``flow/spares.tcl``), and the change needs
1,409 flip-flops and about 7,800 cells. The release 1.2 layout is therefore a
new synthesis and a new placement and routing on the frozen abstract (pins,
pin order, outline and macro places of release 1.0), with its own spare cells.

What was not done: the growth was not traded against narrower fields (ticks of
64 cycles and 8-bit stamps would save 128 flip-flops), because the deadline
resolution and the compare range were derived for 9 bits.
