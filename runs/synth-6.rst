Synthesis 6: release 1.3 clock enables
======================================

Release 1.2 clocked 1,344 tick stamps, deadlines, classes and age bits on a
branch that ran with 89% of the cycles at full load, and held each of them
through a multiplexer, although a carrier's stamps change only at the first
and the 32nd sample of a half (``runs/power-3.rst``). Release 1.3 gives each
carrier three clock gates of its own in ``fifo_control`` (counters, start
tick, deadline and class) and the pick tree's group registers one gate in
``scheduler`` (:doc:`../doc/specification`, Register clock enables). The top
level gains the 16 scan end registers of the port structure.

Both columns were synthesized with the same script, cells, TAPS = 6 and 8
threads: release 1.2 is synthesis 5 (commit c13e891), release 1.3 is commit
1d7b3e9, whose RTL is that of the release. Cells by unit come from
``scripts/cell_units.py``.

.. list-table:: Whole block
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
     - Change
   * - Cells (standard cells; 38,916 and 36,078 with the 15 macros)
     - 38,901
     - 36,063
     - -2,838 (-7.3%)
   * - Standard cell area (um2)
     - 594,575
     - 573,835
     - -20,740 (-3.5%)
   * - Flip-flops
     - 5,890
     - 5,907
     - +17 (16 scan ends, 1 key enable)
   * - Clock gates
     - 16
     - 209
     - +193
   * - Setup WNS, func, zero wire (ns)
     - +1.351
     - +1.351
     - 0

.. list-table:: Cells and area by unit
   :header-rows: 1

   * - Unit
     - 1.2 cells
     - 1.3 cells
     - 1.2 area (um2)
     - 1.3 area (um2)
   * - ``u_fifo_control``
     - 9,604
     - 6,738
     - 170,465
     - 150,998
   * - ``u_scheduler``
     - 5,402
     - 5,501
     - 61,860
     - 61,719
   * - ``u_interpolator``
     - 13,103
     - 13,062
     - 156,776
     - 156,402
   * - ``u_input_stage``
     - 283
     - 265
     - 3,649
     - 3,175
   * - ``u_mbist_controller``
     - 315
     - 336
     - 5,430
     - 5,526
   * - ``u_loop_filter``
     - 1,111
     - 1,121
     - 14,982
     - 15,035
   * - ``u_read_mux``
     - 352
     - 362
     - 5,357
     - 5,374
   * - Scan end registers (top)
     - 0
     - 16
     - 0
     - 784
   * - Every other unit
     - 8,731
     - 8,662
     - 176,056
     - 174,822

``fifo_control`` loses 2,866 cells: the hold multiplexers of 1,216 start,
deadline and class bits, against 192 clock gates. ``scheduler`` gains 99 cells
(+1.8%) with 141 um2 less area. Its RTL gained one register and one gate; the
rest is the mapping of its pick tree, which synthesis redoes across the flat
netlist. Units whose RTL did not change move by up to 21 cells (+6.7% in the
BIST engine) for the same reason. So the target of fewer cells and less area
in every unit holds for the changed ``fifo_control`` only. The scheduler
misses it on cells, the top level by its 16 scan ends, and three unchanged
units by the mapping.

Function
--------

- ``make equivalence-release`` (``RELEASE_COMMIT=b2a98fe``) proves this
  netlist equivalent to the synthesis of release 1.2's RTL from reset, with
  every clock gate read as the enable of its registers and ``scan_en`` low,
  ``scan_out`` aside. The checker's proof certificate was accepted. The same
  target against release 1.1 (``RELEASE_COMMIT=667b8b1``) finds the
  difference that the scheduler change makes, as it must.
- ``signoff run --only lock,design,bench``: 16 of 16 bench items pass, with
  32 cycles a burst. ``make trace-check``: the model equals the RTL cycle by
  cycle on contract16, contract12, fastshare and stall.
- The planned fault ``tests/faults/key_gate_event.patch`` (the key gate
  misses the FIFO events) fails the bench run ``mixed`` at 35.09 us on the
  scheduler's ``keys_held`` assertion.

Not done here: gate-level bench runs, mutants and coverage, which the sign-off
run makes.
