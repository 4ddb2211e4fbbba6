Route 16: fixed outline, root clock gates at the clock port, a lighter ECO
==========================================================================

Route 16 is the layout of ``make signoff`` on a clean checkout of commit b2e50e0,
with the RTL whose 6-tap netlist is byte-identical to the frozen one (``runs/taps-1.rst``).
Three changes to the flow went into it.

The floorplan takes the core as a fixed setting (1,708.80 by 2,392.74 um) instead of
deriving it from the netlist's cell area. With the frozen netlist it gives the same die,
the same macro places and the same pins as route 15: the floorplan DEF's PINS section and
every macro's place are identical, and ``floorplan.rpt`` now reads::

   die area               4151536 um2
   planned utilization    52.0% of the fixed core

The five root-level clock gates (FIFO write, configuration, processing, result and BIST)
are placed in a column 20 um inside the west edge beside the ``clk`` pin, before the
timing-driven placement, and held there. Placed among their sinks, each was a leaf of the
free tree, so its branch was one tree level deeper and repair had to make up for it::

   clock gate: u_bist_gate.u_icg at 27.36 1202.04 R0
   clock gate: u_burst_processor.u_pipe_gate.u_icg at 27.36 1205.82 MX
   clock gate: u_config_gate.u_icg at 27.36 1198.26 MX
   clock gate: u_fifo_gate.u_icg at 27.36 1209.60 R0
   clock gate: u_output_gate.u_icg at 27.36 1194.48 R0

The ECO on sign-off's SPEF files now repairs with small margins (0.05 ns setup, no hold
padding, 5% on slew and capacitance). A trial of the new flow with the old ECO margins
passed sign-off's parasitics at -0.144 ns on one endpoint, and the ECO then rebuilt logic
on two endpoints, padded 171 narrow hold endpoints and routed 398 nets again. Five of those
came back with detours of up to 2.9 mm, and the whole sign-off run on that layout failed
slew and capacitance on them (3.5 ns against 2.507 ns) and setup by -0.105 ns. With the
small margins the same ECO routed 4 nets again, and sign-off's slack and electrical checks
passed on the trial (setup +0.105 ns, hold +0.108 ns, run trial-eco2).

.. list-table::
   :header-rows: 1

   * - Figure (flow, nominal RC)
     - Route 15
     - Route 16
   * - Clock tree stage, before repair: setup WNS
     - -1.040 ns
     - -0.048 ns
   * - Routed, before the repair stage: setup WNS
     - -0.653 ns
     - +0.139 ns
   * - Final setup WNS at slow
     - +0.378 ns
     - +0.392 ns
   * - Final hold WNS at fast
     - +0.132 ns
     - +0.109 ns
   * - Nets routed again by the ECO
     - 
     - 4
   * - Router violations
     - 0
     - 0

The route 15 column comes from a rebuild of route 15's flow on the same netlist at the
start of this work, whose final figures equal those recorded for route 15. Global routing left free
tracks on every gcell edge::

   [INFO GRT-9010] 4060 gcell edges exceed the adjusted capacity by 9969 tracks; all have free tracks.

The layout ran at 8 threads. The trial with 4 threads gave the same figures at every
stage. The whole sign-off run on route 16 is recorded in runs/signoff-5.rst (signoff-4), and the
layout picture is runs/route-16.png.
