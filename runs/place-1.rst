Placement 1: macro capacitance limit
====================================

The first placement of the full netlist (29,390 cells, TAPS 6) missed the placement goal. Repair left
448 drivers over their capacitance limit, all of them DOUT pins of the 64x64 macros, and the worst
path ran through chains of buffers that repair had hung behind them::

   [WARNING RSZ-9601] The capacitance limit, less the margin, is still not met at 448 driver(s), such as
   u_burst_processor.u_coefficient_store.g_macro\[0\].u_sram.u_macro/A_DOUT[32].
   place: setup wns -0.500 ns, tns -0.577 ns, hold wns -0.657 ns

The platform's copy of the 64x64 macro's Liberty gives every DOUT pin ``max_capacitance : "6.4e-14"``
with the capacitance unit in pF, so no load can meet it. The kit's copy in
``libs.ref/sg13g2_sram/lib`` gives 0.064 pF, as the 512x32 macro's Liberty does. The LEF files of the
two folders are identical.

``flow/settings`` now takes the LEF, Liberty and GDS of both macros from the kit's SRAM folder. Sign-off
looks in the platform folder first, so its configuration must name the kit's Liberty for this macro
too.

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS (ns)
     - TNS (ns)
     - Capacitance violations
   * - platform Liberty
     - -0.500
     - -0.577
     - 450
   * - kit Liberty
     - +0.050
     - 0.000
     - 29

Timing is at the slow corner with ideal clocks, 5% derates and 0.26 ns of uncertainty, in the layout
mode of the SDC. The 29 violations left are port and tie nets that the clock tree stage repairs. Hold
(-0.67 ns before the tree) is not judged at this stage.

The worst placed path is now the BIST compare of a FIFO bank, ``g_bank[3].u_fifo_bank.a_all_ones_q``,
a 32-bit reduction of the 2P macro's DOUT in the 6.56 ns read cycle, with 0.05 ns to spare.
