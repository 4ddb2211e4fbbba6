Handoff 1: hand-off views of the rebuilt final layout
=====================================================

``make handoff`` built every hand-off view from a copy of the main layout rebuild of
20 December 2026 (``build/flow`` once its ``gds.done`` appeared, ``final.odb`` sha256
``64f5e0b3...``). That layout's own final report reads setup +0.378 ns and hold +0.132 ns
(fast), on the flow's nominal extraction. It has 178,954 instances, of which 134,738 are
fill cells. From a clean ``build/handoff`` the target took 57 s on 4 threads and peaked at
0.5 GB, and every check in it passed::

   check_abstract: size, 92 pins and obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 agree with the layout
   check_sdc: build/handoff/kottayam_str_mbist_fast_1p32V_m40C.sdc read, 2 clocks
   compare_slacks: slow_1p08V_125C, 84 ports judged, largest difference 0.009 ns, limit 0.050 ns
   compare_slacks: typ_1p20V_25C, 84 ports judged, largest difference 0.005 ns, limit 0.050 ns
   compare_slacks: fast_1p32V_m40C, 84 ports judged, largest difference 0.004 ns, limit 0.050 ns
   pin_table: every pin is where the pin order puts it

Views
-----

.. list-table::
   :header-rows: 1

   * - File in ``build/handoff``
     - What it holds
   * - ``kottayam_str.gds``
     - The flow's merged stream, copied
   * - ``kottayam_str_nofill.gds``
     - The same layout merged again without the 134,738 fill cells
   * - ``kottayam_str.v``
     - Netlist for simulation and timing: every cell with a signal pin (the 8 antenna
       diodes stay, so that the SPEF matches), no supplies
   * - ``kottayam_str_lvs.v``
     - Netlist for LVS: every cell, fill included, with ``VDD`` and ``VSS``
   * - ``kottayam_str.lef``
     - Die outline, 90 signal pins on Metal2 and Metal3, ``VDD`` and ``VSS`` with ten
       TopMetal1 taps each, obstructions on Metal1 to Metal5 and over the TopMetal1 straps,
       no TopMetal2
   * - ``kottayam_str_CORNER.lib``
     - Timing model of mode ``func`` at slow, typical and fast, each written in a session
       with that corner's libraries alone
   * - ``kottayam_str_CORNER.spef``
     - Parasitics of 45,202 nets at each corner
   * - ``kottayam_str_MODE_CORNER.sdc``
     - Stand-alone constraints of ``func``, ``shift`` and ``mbist`` at each corner
   * - ``pin_table.rst``
     - Every pin with its direction, edge, layer and coordinate, also in
       ``doc/pin_table.rst``
   * - ``SHA256SUMS``
     - Checksums of the views

The abstract writer covered each pair of TopMetal1 straps with one obstruction from edge
to edge, over the supply taps too. The supply pins themselves were right (ten taps per
rail, at the straps' ends), so the script only cuts the five strap obstructions back off
the taps, and the check fails on the writer's own file with 20 covered taps.

The SPEF comes from the flow's nominal rules, with the capacitance unit scaled to 1.12 at
slow and 0.88 at fast, which is how the sign-off command forms its corners (seen in the
headers of its parasitics, ``signoff run ... --only parasitics --out
build/signoff/handoff-parasitics`` on the same copy). The router extracts 518.0 pF of
nominal net capacitance where that run has 506.7 pF (+2.2%), and the port slacks under the
project's SDC at slow agree within 38 ps (setup) and 21 ps (hold) between the two.

Each stand-alone SDC is ``constraints/kottayam_str.sdc`` evaluated for its mode, with every
comment kept above its constraint and the port budgets written as numbers from the mean
clock arrival at that corner. The arrivals are the same in all three modes:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, ns
     - ``tck``, ns
   * - slow_1p08V_125C
     - 3.219
     - 1.147
   * - typ_1p20V_25C
     - 2.029
     - 0.735
   * - fast_1p32V_m40C
     - 1.375
     - 0.512

Timing models against the flat layout
-------------------------------------

The check places each model in a wrapper with the block's ports and times it with the
corner's ``func`` SDC, as an integrator would. It compares every port's worst setup and hold
slack with the flat layout (``final.odb`` with the corner's SPEF) under the same SDC, and
shows the flat slack under the project's own SDC beside them. Worst slack of each port group:

.. list-table::
   :header-rows: 1

   * - Corner
     - Ports
     - Setup, own SDC
     - Setup, flat
     - Setup, model
     - Hold, own SDC
     - Hold, flat
     - Hold, model
     - Largest model-flat
   * - slow
     - ``in_*``
     - 2.383
     - 2.445
     - 2.447
     - 0.601
     - 0.851
     - 0.848
     - 0.004
   * - slow
     - ``out_*``
     - 3.372
     - 3.520
     - 3.515
     - 0.597
     - 0.557
     - 0.562
     - 0.006
   * - slow
     - ``out_ready``
     - 1.433
     - 1.496
     - 1.498
     - 0.805
     - 1.055
     - 1.053
     - 0.002
   * - slow
     - ``scan_in``, ``scan_out``
     - 0.793
     - 0.941
     - 0.935
     - 0.595
     - 0.845
     - 0.841
     - 0.009
   * - slow
     - ``tms``, ``tdi``, ``tdo``
     - 4.152
     - 4.147
     - 4.142
     - 1.237
     - 1.288
     - 1.286
     - 0.005
   * - typ
     - ``in_*``
     - 3.227
     - 3.322
     - 3.325
     - 0.390
     - 0.497
     - 0.494
     - 0.004
   * - typ
     - ``out_*``
     - 4.037
     - 4.080
     - 4.075
     - 0.278
     - 0.309
     - 0.313
     - 0.005
   * - typ
     - ``out_ready``
     - 2.552
     - 2.647
     - 2.649
     - 0.520
     - 0.627
     - 0.625
     - 0.002
   * - typ
     - ``scan_in``, ``scan_out``
     - 2.196
     - 2.239
     - 2.235
     - 0.395
     - 0.502
     - 0.499
     - 0.005
   * - typ
     - ``tms``, ``tdi``, ``tdo``
     - 4.345
     - 4.356
     - 4.352
     - 0.680
     - 0.718
     - 0.717
     - 0.004
   * - fast
     - ``in_*``
     - 3.775
     - 3.814
     - 3.817
     - 0.185
     - 0.280
     - 0.277
     - 0.004
   * - fast
     - ``out_*``
     - 4.337
     - 4.389
     - 4.385
     - 0.188
     - 0.185
     - 0.187
     - 0.004
   * - fast
     - ``out_ready``
     - 3.252
     - 3.292
     - 3.294
     - 0.281
     - 0.376
     - 0.373
     - 0.003
   * - fast
     - ``scan_in``, ``scan_out``
     - 2.927
     - 2.978
     - 2.975
     - 0.201
     - 0.296
     - 0.292
     - 0.004
   * - fast
     - ``tms``, ``tdi``, ``tdo``
     - 4.491
     - 4.492
     - 4.489
     - 0.392
     - 0.418
     - 0.416
     - 0.003

The model gives the flat slacks within 9 ps at every port that has a budget. The gap to
the project's own SDC comes from its constraints, not from the model. That SDC counts the
budgets from a reference register's clock arrival, which ``at_mean_arrival`` picks when the
SDC is read, before the SPEF in the flat run, and which then carries the 5% derates of any
clock path. At slow that register's extracted arrival is 2.969 ns early and 3.281 ns late,
against the mean of 3.219 ns that the stand-alone files use. Input hold is therefore
0.250 ns tighter under the project's SDC at slow (0.107 ns at typ, 0.095 ns at fast), input
setup at most 0.095 ns tighter and output setup at most 0.148 ns, and output hold differs
by at most 0.040 ns either way.

``rst_n`` and ``trst_n`` are listed and not judged: 6.722 ns flat against 9.647 ns in the
model at slow. They have no clock and no budget, only ``set_max_delay -ignore_clock_latency``
from the pin, and the model turns that into a recovery arc on ``clk`` that subtracts the
clock latency again. The chip must bound their wires itself.

The model's clock-to-output arcs hold nominal delays, while its setup and hold arcs and its
clock tree paths already hold the 5% derates. The chip's cell derates must therefore stay
on the model's instance. A first wrapper that set them to 1.0 there read every output about
0.2 ns better than the flat layout at slow.

Checks seen to fail
-------------------

``make check-handoff-broken`` runs each check on a damaged copy and passes only where the
check fails at the damage:

.. list-table::
   :header-rows: 1

   * - Target
     - Damage
     - What the check printed
   * - ``check-handoff-abstract-broken``
     - ``in_valid``'s pin moved 0.5 um in the LEF
     - ``check_abstract: pin in_valid has ports {{Metal3 {0.500 1536.680 0.720 1536.880}}},
       the layout has {{Metal3 {0.000 1536.680 0.720 1536.880}}}``
   * - ``check-handoff-sdc-broken``
     - ``tdi`` misspelt ``tdx`` in the func SDC at slow
     - ``[WARNING STA-0366] port 'tdx' not found``
   * - ``check-handoff-model-broken``
     - The late ``clk`` to ``out_valid`` arc of the slow model scaled by 1.05
     - ``compare_slacks: slow_1p08V_125C, out_valid model setup 3.534 flat 3.756``, FAIL
       at 0.222 ns
   * - ``check-pins-broken``
     - ``in_i[3]`` and ``in_i[4]`` swapped in a scratch DEF
     - ``pin_table: west inputs north to south are ['in_i[3]', 'in_i[4]', 'in_i[2]']...,
       the order wants ['in_i[4]', 'in_i[3]', 'in_i[2]']...``

``compare_slacks.tcl`` also fails on a missing table or a line that it can't read.

The simulation netlist was also run through the project's four-state reset check
(``make check-x CHECK_NETLIST=build/handoff/kottayam_str.v``), which passed, and OpenSTA
and Yosys read all three models without an error.

Not checked
-----------

- LVS of ``kottayam_str_lvs.v`` against either GDS, and DRC of ``kottayam_str_nofill.gds``.
  The stream with fill is the one that sign-off checks.
- Whether the abstract's obstructions cover every shape of the layout on Metal1 to Metal5.
  The check holds the pins, taps, size and obstruction layers only.
- Timing models of ``shift`` and ``mbist``: none is written, so those modes are timed with
  the netlist, SPEF and their SDC.
- The stand-alone SDC files in the sign-off command. They were read back on the netlist
  and timed in ``func`` only.
- The whole sign-off run on this layout. Only its parasitics step ran, on the copy.
