Sign-off 2: whole run on route-12
=================================

The whole sign-off command ran on route-12 (the flow of commit 4a903e4, netlist of the
frozen RTL, 80 um stack channels, 30 um between the bank columns) in all three modes
at the slow, typical and fast corners, with ``--record``. The verdict::

   SIGNOFF FAIL kottayam_str (not signed off): 27 passed; failed: rtl; open: mutants;
   not applicable: frozen, rebuilt, levels, faults, record

Every layout, timing, power, drop and deck check passed, among them:

.. code-block:: text

   PASS  slack        60 of 60 items passed
   PASS  clocks       24 of 24 items passed
   PASS  electrical   28 of 28 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  crossings    11 of 11 items passed
   PASS  power         4 of 4 items passed
   PASS  ir            2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc           3 of 3 items passed, 1773 s

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1 (route-6)
     - signoff-2 (route-12)
   * - Setup slack, worst mode and corner
     - -1.096 ns
     - +0.412 ns
   * - Hold slack
     - -0.173 ns
     - +0.109 ns
   * - Port-register skew, func slow
     - 0.532 ns
     - 0.203 ns
   * - Nets with partial parasitics
     - 11,502
     - 0
   * - IR drop, VDD
     - not run
     - 0.46% (5.47 mV)
   * - Power at the workload
     - not run
     - 26.9 mW
   * - Utilization
     - 
     - 54.4%
   * - Checks passed
     - 19
     - 27

The project's own checks ran on the same database and parasitics (``make checks``,
record check-3): every chain shifts intact, ``out_valid`` and ``tdo`` stay known after
reset, idle is 10.8% and quarter load 36.3% of the full load's 43.88 mW, and flat timing
passes in all three modes at slow and fast.

Two checks did not pass:

* rtl: 1,438 of 3,131 registers' next states differ and 1,352 registers of the RTL have
  no partner. Synthesis named the bits of unpacked register arrays by element
  (``product_i_q[5][0]``), where the RTL reader counts over the whole array
  (``product_i_q[140]``). The equivalence checker had proved the same netlists equal to
  the RTL. Synthesis now names array bits the reader's way, and the check passed 7 of 7
  on a placed netlist of that synthesis (build/signoff/rtl-bits). The layout is redone
  from that netlist (route-13).
* mutants: 24 of 30 in the all-modules draw, open in ``signoff/pending``
  (runs/mutants-2.rst).
