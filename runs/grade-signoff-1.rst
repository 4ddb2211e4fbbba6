Grade sign-off 1: the first full layouts of the grade, and the change at sign-off's corners
=========================================================================================

Two sign-off runs judged full layouts of the grade before its release run.
Run1 took the layout of ``runs/grade-route-1.rst`` (RTL without the register
copies, 3495770), and run2 the first layout with the copies and every layout
setting of the grade, built by ``make signoff LEVEL=kottayam_str_125
SIGNOFF_FLAGS=--record`` on a clean clone of f947612. Both ran while other
runs shared the machine, and both were stopped before their DRC group ended,
once their findings were known, to free the cores for the next layout.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Group
     - Run1 (no copies, 3495770)
     - Run2 (copies, f947612)
   * - ``slack``
     - 60 of 60
     - 58 of 60: setup -0.108 ns in ``func`` and ``mbist`` at slow
   * - ``clocks``
     - 24 of 24
     - 21 of 24: clock slew 158.5 ps at the typical corner, 150 ps allowed
   * - ``frozen``
     - not configured then
     - 3 of 3 (pins, pin order, outline)
   * - Every other group that ended
     - passed (lock, design, size, structure, equiv, antenna, grid,
       placement, crossings, bench, coverage, parasitics, electrical,
       corners, lvs, routing, macros, power, gatesim, exceptions,
       constrained, sdc, ir, rtl, mutants)
     - passed (the same groups)
   * - DRC
     - stopped
     - stopped

Run2's two misses::

   fail setup/func/slow_1p08V_125C: -0.10827 ns (at least 0), u_str.u_mbist_controller.bank_address[4]$_DFFE_PN0P_/Q
        to u_str.u_burst_processor.u_coefficient_store.g_macro[1].u_sram.u_macro/A_BIST_ADDR[4]; 2 of 14075 endpoints miss
   fail slew/func/typ_1p20V_25C: 158.54 ps (at most 150), u_str.u_burst_processor.u_coefficient_store.age_q[1]$_DFFE_PP0P_/CLK; 1 of 5939 pins over

Causes
------

With the bank blocks on their own copies, the engine's own bank address
register drives only the small macros' BIST addresses. It reaches coefficient
macro 1 at the top of the stack through 18 repeaters, 13 of them ``buf_1``
on 40 to 140 fF each, which the routed repair left. The flow times the
routed layout on the kit's nominal extraction, where this path had +0.46 ns;
sign-off's slow corner takes the wire capacitance 12% higher, and the
``buf_1`` chain lost 0.57 ns to it. The endpoint's clock is the macro's BIST
clock on the balanced free branch, not the scheduled ``A_CLK``.

The leaf buffer ``clkbuf_leaf_62_clock_free_branch`` (``buf_4``) drives two
registers far apart, the scheduler's ``context_settings`` and the
coefficient store's ``age_q[1]``, over a long leaf wire: 0.233 ns of slew at
the slow corner, 0.159 ns at the typical one. Repair leaves clock nets
alone.

Fix
---

``make eco-corners`` now follows the layout in ``make signoff`` of a level
without a release commit. It extracts the final layout, scales the wire
capacitance by 1.12 and 0.88 as sign-off scales the nominal rules, and runs
``flow/eco.tcl`` on those parasitics with the change's margins. Before the
repair, the grade's ``ECO_CLOCK_SLEW = 0.20`` sizes up each clock buffer
whose sinks see more than 0.20 ns at the slow corner. On run2's layout,
rebuilt from a later commit to the same final DEF (sha256 845930d1...):

::

   eco_before: setup wns -0.133 ns, tns -0.267 ns, hold wns 0.118 ns (fast), 0.360 ns (slow)
   eco: clock net clknet_leaf_62_clock_free_branch has 0.258 ns of slew, driver clkbuf_leaf_62_clock_free_branch now sg13g2_buf_8
   eco: 1 clock buffers sized up
   eco: 4 nets routed again
   eco: setup wns 0.461 ns, tns 0.000 ns, hold wns 0.045 ns (fast), 0.305 ns (slow)

The change's own timing at the scaled corners (-0.133 ns) is within 0.025 ns
of sign-off's (-0.108 ns) on the same path. Its repair resized one cell on
that path. The last line is the flow's nominal extraction after the change.
The release run judges the changed layout.

Not run
-------

DRC of either layout (stopped). Run1 had no ``[frozen]`` table yet.
