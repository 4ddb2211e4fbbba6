Routes 13 and 14: array bit names, and a setup margin for the max-RC corner
===========================================================================

Route 13 repeats route 12 with the netlist of the new synthesis naming (bits of unpacked
register arrays counted over the whole array, as the sign-off's RTL reader names them).
The netlist is the same logic under other names, so the flow's figures moved only by
placement noise, and the layout ended with setup +0.128 ns and hold +0.132 ns in the
flow's own timing.

The whole sign-off run on route 13 (stopped after its timing checks) found setup misses
at the slow corner that the flow did not see::

   fail setup/func/slow_1p08V_125C: -0.23214 ns (at least 0),
     u_mbist_controller.bank_address[1]$_DFFE_PN0P_/Q to g_bank[5].u_fifo_bank.u_sram.u_macro/A_BIST_ADDR[1];
     5 of 10965 endpoints miss, by 0.9616 ns in all

The path is a long BIST address wire to a bank. The flow extracts nominal RC at both
corners, while sign-off times the slow corner with the capacitance 12% higher (its note:
"max and min RC are its capacitance times 1.12 and 0.88"), so wire-heavy paths lose up to
0.36 ns between the two. Route 14 repairs setup with a 0.4 ns margin
(``SETUP_SLACK_MARGIN`` in ``flow/settings``) at every repair stage.

.. list-table::
   :header-rows: 1

   * - Figure (flow, nominal RC)
     - Route 12
     - Route 13
     - Route 14
   * - Global route, repaired: setup WNS
     - -0.129 ns
     - -1.056 ns
     - see log
   * - Routed, before the repair stage: setup WNS
     - 
     - -0.113 ns
     - -0.513 ns
   * - Final setup WNS at slow
     - +0.586 ns
     - +0.128 ns
     - +0.423 ns
   * - Final hold WNS at fast
     - +0.110 ns
     - +0.132 ns
     - +0.132 ns
   * - Router violations
     - 0
     - 0
     - 0

Global routing kept free tracks on every gcell edge in both runs::

   [INFO GRT-9010] 4291 gcell edges exceed the adjusted capacity by 10977 tracks; all have free tracks.

The whole sign-off run on route 14 is recorded in runs/signoff-3.rst. The layout picture
is runs/route-14.png.

Route 15 and its ECO
--------------------

Route 14's whole sign-off run (stopped after its electrical check) found four long nets
over their slew limit at the slow corner, up to 2.737 ns against 2.507 ns, again from
the corner's higher wire capacitance. Route 15 repairs with a 20% slew margin
(``SLEW_MARGIN``) as well. Its sign-off run (stopped after its timing checks) passed
electrical and found one setup miss of -0.031 ns, into an interpolator window register,
which the flow had at +0.378 ns. The ECO stage (``make eco``) read that run's slow and
fast SPEF files, repaired the one endpoint and routed the changed nets again in 24 s::

   eco_before: setup wns -0.032 ns, tns -0.032 ns, hold wns 0.129 ns (fast), 0.380 ns (slow)
   eco: setup wns 0.479 ns, tns 0.000 ns, hold wns 0.132 ns (fast), 0.381 ns (slow)

``make signoff`` now runs the same step: a sign-off run of the parasitics alone, the ECO
on its SPEF files, then the whole run. The layout picture of the result is
runs/route-15.png.
