Synthesis t8-1: kottayam_str_t8, the derivative at 8 taps
=========================================================

``make synth LEVEL=kottayam_str_t8`` at commit 9893ccd synthesized the
derivative's top, ``kottayam_str_t8``, which sets ``TAPS`` = 8 on the block
and adds no logic. The same script and settings as synthesis 6 ran, at 4 and
at 8 threads, and gave the same netlist both times:

::

   build/kottayam_str_t8/synth/kottayam_str_t8.v  sha256 b0357df845f7ec1aef41126989ab48797077aa30838734bd9184bc3f9c91dd41
   build/synth/kottayam_str.v                     sha256 776d2401672152b901c946111acb6c42b61e04ecd28984dd0bf4f99a7d5a6584

The second line is the 6-tap netlist of the same run, byte-identical to
synthesis 6 of release 1.3, although the synthesis script now takes the top
and its parameters as arguments. This netlist is the derivative's RTL freeze
(``runs/t8-freeze.rst``).

::

   cells 40960
   cells_without_buffers 39831
     buffer          1127      10496.3 um2
     clock_gate       209       6446.6 um2
     flop            6288     308106.9 um2
     inverter        4543      25036.9 um2
     logic          28775     285971.0 um2
     macro             16    1609114.2 um2
     tie                2         14.5 um2
   area_um2 2245186.4 (cells 636072.2, macros 1609114.2)

Cells by unit
-------------

Counted by ``scripts/cell_units.py --prefix u_str.`` and grouped as in the
specification's table. The plan scales release 1.3's units by what ``TAPS``
changes.

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.3 (synthesis 6)
     - Planned at 8 taps
     - t8-synth-1
   * - FIFO control and scheduler
     - 12,239
     - 12,239
     - 12,200
   * - Interpolator and read mux
     - 13,424
     - 17,800
     - 17,835
   * - Timing loop
     - 4,147
     - 4,147
     - 4,130
   * - Configuration and output stage
     - 1,369
     - 1,560
     - 1,572
   * - Test access
     - 900
     - 900
     - 889
   * - Bank write and capture registers
     - 1,914
     - 1,914
     - 1,929
   * - Context and coefficient stores
     - 1,490
     - 1,900
     - 1,796
   * - Other
     - 580
     - 580
     - 593
   * - Block
     - 36,063
     - about 41,000
     - 40,944

The interpolator grew by 4,416 cells (16 products in place of 12, and two
more window words), the stores by 306 (the sixth context macro's port
registers, and the coefficient row's two more taps in place of ``spare_q``),
and the configuration decoder by 206 (two more staged words). The units whose
RTL ``TAPS`` does not reach differ by 39 cells at most, from flat synthesis.

Timing at synthesis
-------------------

Ideal clocks, zero wire, slow corner. The worst path in every mode is the
same as at 6 taps.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, t8-synth-1 (ns)
     - Setup, 6 taps (ns)
   * - func
     - +1.351
     - +1.351
   * - shift
     - +4.406
     - +4.406
   * - mbist
     - +1.351
     - +1.351

The worst path between flip-flops is in the scheduler's pick tree, +2.107 ns
(``group_key_q[68]`` to ``next_half_q``).
