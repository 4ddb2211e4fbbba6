Route 8: timing on the extracted wires, repair after routing
============================================================

Route 8 repeats route 7 up to global routing, with the same result, and then times every routed stage
on its extraction read back through a SPEF. A new repair stage (``flow/repair.tcl``) runs after
detailed routing: it repairs capacitance, setup and hold on the extracted wires, legalizes only the
new and resized cells, takes the wires off every net whose cells changed, and routes those nets again
from an incremental global route. The router's own repair options for this stage are in
``tools/tools.mk`` and move no cells.

Detailed routing closed with no violations in both passes. The repair added 1,246 hold buffers for
the margin of 0.1 ns and routed 7,549 nets again::

   route: setup wns 0.223 ns, tns 0.000 ns, hold wns 0.048 ns (fast), 0.183 ns (slow)
   [INFO RSZ-0046] Found 33 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1246 hold buffers.
   repair: 7549 nets routed again
   final: setup wns 0.240 ns, tns 0.000 ns, hold wns 0.109 ns (fast), 0.325 ns (slow)

Sign-off (``signoff run --only parasitics,slack,clocks,electrical,power,ir,routing,antenna``, out
``build/signoff/pd-2``) passed parasitics, electrical, clocks, power, routing and antenna. Every hold
check passed, those into the SRAM inputs included. One setup endpoint missed at the slow corner in the
func and mbist modes::

   fail setup/func/slow_1p08V_125C: -0.24041 ns (at least 0), u_burst_processor.token_valid[1]$_DFF_PP0_/Q
   to u_burst_processor.u_interpolator.window_q[2][4]$_DFFE_PP0P_/D; 1 of 10965 endpoints miss

The flow had the same path at +0.24 ns. Sign-off's extraction gives every via of Via1 to TopVia2 its
resistance, and the technology LEF gives only the contact one, so the flow took the vias as ideal. On
this path of 24 cells, mostly repair buffers on a fanout tree of ``token_valid``, that made 0.48 ns.
``flow/setup.tcl`` now sets the kit's resistance of each cut layer before every extraction
(``CUT_RESISTANCE``).

.. list-table::
   :header-rows: 1

   * - Item (pd-1 on route 7, pd-2 on route 8)
     - full-1 (route 6)
     - pd-1
     - pd-2
   * - parasitics
     - 11,502 nets partial
     - pass
     - pass
   * - setup, slow
     - -1.096 ns
     - -1.168 ns
     - -0.240 ns, 1 endpoint
   * - hold, slow / fast
     - -0.173 / -0.063 ns (SRAM DIN)
     - -0.045 / -0.046 ns (scan SCD)
     - pass
   * - clocks, port skew
     - 0.53 ns
     - pass
     - pass
   * - electrical
     - 5 capacitance pins
     - 69 slew, 33 capacitance pins
     - pass
   * - power, IR, routing, antenna
     - IR not run
     - pass
     - pass

The IR check passed too (2 of 2 items).
