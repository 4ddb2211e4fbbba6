Synthesis 4: cell views of the layout platform
==============================================

Layout and sign-off read the standard cells from the layout platform
(``$FLOW_HOME/platforms/ihp-sg13g2``, revision 0.1.3 of the cell Liberty),
while synthesis, its timing report and the equivalence check had read the
kit's ``libs.ref`` copy (revision 0.1.4, with other footprints and
``sdf_cond`` strings and another TopMetal1 pitch in the technology LEF). From
this run on, synthesis reads the platform's cell Liberty and LEF, like layout.
The SRAM views still come from the kit's ``libs.ref/sg13g2_sram``, because the
platform's 64x64 Liberty gives every ``A_DOUT`` a ``max_capacitance`` of
6.4e-14 pF, which made repair chain buffers behind each output.

The RTL had also moved on since synthesis 3 (15 clock gates now, with the
BIST read-back of the small macros reworked), so the two columns below differ
by both changes.

.. list-table::
   :header-rows: 1

   * - Figure (TAPS = 6)
     - Synthesis 3
     - Synthesis 4
   * - Cells
     - 31,721
     - 31,051
   * - Cells without buffers and ties
     - 30,562
     - 29,959
   * - Flip-flops
     - 4,379
     - 4,374
   * - Cell area (um2)
     - 467,468
     - 460,885
   * - Setup WNS, func (ns)
     - +1.350
     - +1.351
   * - Worst path between flip-flops (ns)
     - +1.943
     - +2.143
   * - Synthesis's estimate
     - met, 0.15 ns to spare
     - met, 0.09 ns to spare

The worst endpoint in ``func`` and ``mbist`` is still the capture row of a FIFO
bank behind the 2P read, and in ``shift`` it is ``tdo`` (+4.406 ns). The
worst path between flip-flops is now the interpolator's product-pair sum
(``product_q_q[0][1]`` to ``pair_q_q[0][27]``). ``make equivalence`` passed.

The same netlist was placed with scan chains stitched (``make place``):
setup WNS +0.035 ns with ideal clocks in the layout mode, and
``make equivalence-layout`` proved the placed netlist equal to the RTL with
``scan_en`` held at 0 and the scan outputs taken off both designs.

Not checked
-----------

6 taps stays nearest to 31,000 cells. The sweep over 4 to 8 taps was not
repeated with the platform's cell views.
