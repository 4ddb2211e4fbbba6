Sign-off 3: whole run on route-15 after its ECO
===============================================

The whole sign-off command ran on route-15 after its ECO (the flow of commit 7a58834,
netlist of the frozen RTL with array bits named as the RTL reader names them) in all
three modes at the slow, typical and fast corners, with ``--record``. The verdict::

   SIGNOFF OPEN kottayam_str (not signed off): 28 passed; open: mutants;
   not applicable: frozen, rebuilt, levels, faults, record

.. code-block:: text

   PASS  slack        60 of 60 items passed
   PASS  electrical   28 of 28 items passed
   PASS  clocks       24 of 24 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl           7 of 7 items passed, 750 s
   PASS  ir            2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc           3 of 3 items passed, 1709 s
   OPEN  mutants       1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1 (route-6)
     - signoff-2 (route-12)
     - signoff-3 (route-15, ECO)
   * - Checks passed
     - 19
     - 27
     - 28
   * - Setup slack, worst mode and corner
     - -1.096 ns
     - +0.412 ns
     - +0.416 ns
   * - Hold slack
     - -0.173 ns
     - +0.109 ns
     - +0.129 ns
   * - Port-register skew, func slow
     - 0.532 ns
     - 0.203 ns
     - 0.328 ns
   * - IR drop, VDD
     - not run
     - 0.46%
     - 0.42% (5.07 mV)
   * - Power at the workload
     - not run
     - 26.9 mW
     - 26.8 mW
   * - Utilization
     - 
     - 54.4%
     - 54.4%
   * - Synthesized cells
     - 31,027
     - 31,089
     - 31,119
   * - rtl
     - fail
     - fail (array bit names)
     - pass

The figures are in ``runs/signoff.csv`` from this run. The project's own checks ran on the
same layout and parasitics (runs/check-4.rst). The only open item is the mutant bar of the
all-modules draw (runs/mutants-2.rst), listed in ``signoff/pending``. Not checked: density
(not asked for) and the inside of the kit's SRAM macros, which the decks take as black
boxes.
