Check 2: scan shift, known outputs after reset and flat timing
=============================================================

These checks read the netlist that ``make`` writes from a layout database, so that they always see
the database's own cells. They ran on the routed trial of route 6 (``build/layout/run6``, chains of
534 and 535 registers) and on the layout flow's later routing in ``build/flow`` (``route.odb``,
chains of 547 and 548 registers, before the final stage).

Scan shift
----------

``make check-scan`` holds ``scan_en`` and ``test_mode`` high, shifts a different pseudo-random
sequence into each ``scan_in`` at 40 ns for twice the longest chain, and compares every bit at
``scan_out`` with the bit sent as many cycles earlier as the layout's chain report gives registers.
Cells come from the kit's Verilog models. On both databases every chain passes, here on the later
one::

   scan_shift: chain 0 pass, 613 bits arrived intact after 548 registers
   scan_shift: chain 4 pass, 614 bits arrived intact after 547 registers
   scan_shift: all 8 chains shift intact
   scan_shift: PASS

With the scan input of the 200th register of chain 3 tied low (``make check-scan-broken``) that
chain fails and the others pass::

   scan_shift: chain 3 FAIL, 294 of 613 bits wrong, first at cycle 552
   scan_shift: FAIL

Known outputs after reset
-------------------------

``make check-x`` starts the netlist from unknown state with every input known, asserts ``rst_n``
and ``trst_n`` together, releases them together and runs 500 cycles of ``clk``. ``out_valid`` and
``tdo`` are the control outputs: ``out_valid`` qualifies every result bit, and ``tdo`` drives the
board's test chain. ``out_midpoint``, ``out_carrier``, ``out_i``, ``out_q`` and ``scan_out`` are
data, only valid under ``out_valid`` or in scan shift, and are reported without failing. On both
databases no output is unknown in any of the 504 cycles checked. With the reset of the
``out_valid`` register tied off (``make check-x-broken``)::

   x_after_reset: out_valid unknown in 504 cycles, tdo unknown in 0 cycles
   x_after_reset: FAIL

Flat timing
-----------

The block is one level, so the flat timing is the top's own: the netlist, the extracted
parasitics and ``constraints/kottayam_str.sdc`` in each mode, one session for each mode and
corner, with recovery, removal and clock gating checks. It fails on any negative slack, and on a
missing netlist, parasitics or report. On the later routing in ``build/flow``, extracted by the
check with the kit's rules at both corners, all six runs pass:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Setup, fast (ns)
     - Hold, fast (ns)
   * - ``func``, ``mbist``
     - 0.223
     - 0.183
     - 2.886
     - 0.048
   * - ``shift``
     - 4.222
     - 0.183
     - 4.531
     - 0.048

Route 6 gives:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Mode
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Setup, fast (ns)
     - Hold, fast (ns)
   * - Layout flow's extraction at both corners
     - ``func``, ``mbist``
     - -0.487
     - -0.023
     - 2.910
     - -0.011
   * - Layout flow's extraction at both corners
     - ``shift``
     - 4.254
     - -0.023
     - 4.533
     - -0.011
   * - Sign-off's corner extractions of the same DEF
     - ``func``, ``mbist``
     - -1.116
     - 0.037
     - 2.901
     - 0.002
   * - Sign-off's corner extractions of the same DEF
     - ``shift``
     - 4.250
     - 0.037
     - 4.532
     - 0.002

All six runs fail on the layout flow's extraction and two on sign-off's. ``make check-timing``
uses sign-off's extraction of a corner when it is newer than the layout, and the layout flow's
otherwise. The worst hold path at the slow corner, into a context macro's ``A_DIN``, reads +0.037 ns
here and in the stand-alone timer, against -0.173 ns in sign-off's timing of the same DEF
(``build/signoff/full-1``), where the data path is 0.21 ns shorter. The difference is in how the
design is read. A design read from ``final.def`` leaves 11,502 drivers partly without parasitics
when that SPEF is read, with warnings on every name that has ``$`` after escaped brackets
(``STA-1648``, ``STA-1650``, such as ``group_lane_q\[6\]\[2\]$_DFF_PP0_:SCD``). The same SPEF on
the netlist written from the database annotates every driver, in the router's timer, in OpenROAD
and in the stand-alone timer alike. Sign-off reads the DEF, so it times those nets without wires.
