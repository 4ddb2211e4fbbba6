Synthesis 1: taps per phase
===========================

The block was synthesized at the slow corner (1.08 V, 125 C) once for each
accepted number of taps per phase, to choose the ``TAPS`` value whose size is
nearest the specification's 31,000 cells. Each run kept every register of the
RTL and read the functional mode of the constraints.

At the time of these runs the top held ``TAPS`` as a local parameter, so the
runs used a copy of ``rtl/kottayam_str.sv`` that declared it as a module
parameter. Nothing else in the RTL differed. The top has since taken ``TAPS``
as a module parameter.

Results
-------

Cells are counted in the netlist by ``scripts/count_cells.py``. "Without
buffers" leaves out buffers and tie cells. Slack is from the timer at the slow
corner with ideal clocks and zero wire length, after the wide nets that
synthesis leaves to layout (resets, scan enable, BIST pattern) were buffered.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Without buffers
     - Macros
     - Cell area (um2)
     - Setup WNS, func (ns)
   * - 4
     - 24,319
     - 23,424
     - 15
     - 371,448
     - +0.704
   * - 5
     - 26,865
     - 25,884
     - 15
     - 404,760
     - +0.664
   * - 6
     - 29,390
     - 28,269
     - 15
     - 434,909
     - +0.580
   * - 7
     - 32,022
     - 30,830
     - 15
     - 467,933
     - +0.671
   * - 8
     - 34,506
     - 33,227
     - 16
     - 497,759
     - +0.581

Every step of taps adds about 2,500 cells, almost all in the interpolator's
multipliers and tap window. At 8 taps the context word needs a sixth 64x64
macro. The count nearest 31,000 is that of 7 taps, by either count, so
``TAPS`` was set to 7. Synthesis 3 repeats the sweep on later RTL and
changes it to 6.

Synthesis's own layout estimate met the 8.70 ns clock at every size (for 7
taps: ``the clock of 8.70 ns is met with 0.05 ns to spare``). Its latest path
was the interpolator's product-pair sum.

Not checked
-----------

Hold was not judged: the figures (-0.80 ns at the SRAM data inputs) are at the
slow corner with ideal clocks, and hold is signed off at the fast corner after
the clock tree and hold repair. The sweep netlists were not placed.
