Synthesis 3: taps per phase on later RTL
========================================

Between synthesis 1 and this run the scheduler, the NCO, the context and
coefficient stores, the BIST engine and the output stage were completed, and
the block grew by about 2,300 cells at every number of taps. The sweep over 4
to 8 taps was repeated on that RTL, from the top in ``rtl/``, which now takes
``TAPS`` as a module parameter (``make synth TAPS=N``).

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells (synthesis 1)
     - Cells
     - Without buffers
     - Macros
     - Cell area (um2)
   * - 4
     - 24,319
     - 26,681
     - 25,828
     - 15
     - 404,068
   * - 5
     - 26,865
     - 29,313
     - 28,342
     - 15
     - 437,866
   * - 6
     - 29,390
     - 31,721
     - 30,562
     - 15
     - 467,468
   * - 7
     - 32,022
     - 34,368
     - 33,263
     - 15
     - 500,407
   * - 8
     - 34,506
     - 36,875
     - 35,681
     - 16
     - 530,119

The count nearest 31,000 is now that of 6 taps, by either count, so ``TAPS``
goes back to 6, the planned value. At 6 taps the netlist has 4,379
flip-flops and 14 clock gates.

Every size met setup at the slow corner with ideal clocks and zero wire. The
worst endpoint in ``func`` and ``mbist`` is the capture row of a FIFO bank,
behind the 2P macro read (+1.350 ns), and in ``shift`` it is ``tdo``
(+4.406 ns). At 6 taps the worst path between flip-flops is the interpolator's
multiplier (+1.943 ns), and synthesis's own estimate reports::

    Note: [FLOW-040] 31721 cells, 4379 of them registers, area 2026093.0; the clock
    of 8.70 ns is met with 0.15 ns to spare, by an estimate of the layout

Not checked
-----------

The RTL was still changing during these runs, so the choice must be checked
again when the RTL is frozen. Hold was not judged (ideal clocks at the slow
corner).
