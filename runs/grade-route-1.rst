Grade route 1: overflow, the coefficient read schedule and the repair rounds
==========================================================================

The grade's first layout (``runs/grade-place-1.rst``) met 8.00 ns at
placement and missed by 0.759 ns at global routing, with an overflow of 8,605
tracks. This run found where the overflow lay and why the repairs at global
routing stopped short, and laid the grade out to GDS with the fixes. The RTL
is release 1.4's. Trials E1 to E7 ran at 4 threads (``LAYOUT_CPUS=0-7``
split in two) with the options on the command line, the kept layout at 8
threads from ``flow/kottayam_str_125.settings`` at 3495770. Both gave the
same figures through global routing.

Causes
------

The congestion map of the first layout (``make congestion-map``) puts most
of the overflow at the west mouths of the two context channels of the stack.
Each of these 80 um channels carries 128 read and 128 write bits of its pair
to the mouth, and the placer had filled the channels with NCO, loop filter and
interpolator logic as well. The rest lies in the 30 um gaps between the bank
columns, as on release 1.4.

.. list-table::
   :widths: 50 50

   * - .. image:: grade-route-1-congestion-before.png
          :width: 100%
     - .. image:: grade-route-1-congestion-after.png
          :width: 100%
   * - First layout, after the repairs: 7,906 tracks
     - Kept layout, after the repairs: 3,054 tracks

The repairs at global routing met the timing that they saw. The incremental
routing after them then rerouted every net near the congestion, and left
small repeaters on long wires again (a ``buf_1`` on 0.38 pF in a coefficient
read, 2.3 ns of slew). A second repair round left the scan enable tree as its
worst end, where the layout mode gave ``scan_en`` half of 8.00 ns, although
only scan shift times it, at 20 ns of 40 ns. The repair goes by its worst end
and stopped there with 322 other ends still missing.

Fixes
-----

- ``STACK_CHANNELS = 80 130 130 80``: the context channels widen to 130 um.
  The stack grows from 861 to 961 um in a middle band of 1,353 um.
- ``GRT_REPAIR_ROUNDS = 2``: a second round of repair and incremental routing.
- ``LAYOUT_SCAN_ENABLE = shift``: in the layout mode ``scan_en`` takes the
  shift mode's 20 ns over five core periods (a multicycle from the port with
  hold at the launch edge). Sign-off's modes are unchanged.
- ``CLOCK_SCHEDULE``: the coefficient macros lead their capture registers by
  0.60 ns (tolerance 0.15 ns), built by ``flow/clock_schedule.tcl`` after the
  tree: a ``buf_8`` beside each clock pin taps the free branch five levels up.
- ``READ_REPEATER_MACROS``: every buffer on the coefficient read nets is a
  ``buf_8`` after each repair round (110 and 106 buffers sized).

Trials
------

Worst setup slack of the layout mode at the slow corner, after the repairs at
global routing, and the router's overflow before and after the repairs.
Release 1.4's clock tree stage routed globally by the same script, at 8.70 ns,
gave 6,169 and 6,200 tracks and -1.392 ns.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Trial
     - Overflow, first
     - Overflow, repaired
     - Setup
     - Hold, fast
   * - First layout (``runs/grade-place-1.rst``)
     - 8,605
     - 7,906
     - -0.759
     - +0.078
   * - E1: context channels 130 um
     - 3,993
     - 4,394
     - -2.258
     - +0.101
   * - E2: E1 with the coefficient pair at the stack's south end
     - 6,768
     - 6,328
     - -3.676
     - +0.095
   * - E3: E1 with the schedule at a 0.30 ns lead
     - 3,982
     - 4,709
     - -3.934
     - +0.105
   * - E4: E3 with two repair rounds
     - 3,982
     - 3,920
     - -1.077
     - +0.087
   * - E5: E4 with ``scan_en`` at shift timing, from placement
     - 3,804
     - 3,837
     - +0.057
     - +0.095
   * - E6: E5 with a 0.60 ns lead
     - 3,325
     - 3,139
     - -0.536
     - +0.101
   * - E7: E6 with the read repeaters (kept)
     - 3,325
     - 3,054
     - +0.035
     - +0.101

E2 moved the products 3.7 ns late, since the interpolator's window then
comes from the far end of the stack, and was dropped (its option,
``STACK_COEFFICIENTS``, stays north). In E3 and E4 the repairs were stuck at
the scan enable tree, and E6 lost a coefficient read to a rerouted ``buf_1``.

Classes at global routing
-------------------------

``make retime-stage RETIME_STAGE=global_route`` on the kept layout, ``func``
at the slow corner (``mbist`` gives the same figures), against the first
layout. Every class of release 1.4 and every macro class meets.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Class
     - First layout
     - Kept layout
   * - Coefficient reads into capture
     - -0.759
     - +0.778
   * - ``token_carrier`` to the read mux
     - -0.390
     - +0.036
   * - BIST ``bank_address`` to the banks' BIST address (north)
     - -0.325
     - +1.551
   * - Context settings to the context write data
     - -0.308
     - +0.942
   * - ``window_q`` to the products
     - +0.358
     - +0.528
   * - ``token_position`` to the NCO
     - +0.435
     - +0.772
   * - ``settings_carrier`` to the bank write registers
     - +0.798
     - +0.372
   * - Bank reads A and B into capture
     - +0.109, +0.469
     - +0.352, +0.360

The WNS is +0.0355 ns (period 7.9645 ns) and hold at the fast corner
+0.101 ns, 0 of 19,948 endpoints negative.

The kept layout
---------------

::

   place: setup wns 0.504 ns, tns 0.000 ns, hold wns -0.272 ns (fast), -0.659 ns (slow)
   cts: setup wns 0.509 ns, tns 0.000 ns, hold wns 0.100 ns (fast), 0.177 ns (slow)
   global_route_repaired: setup wns 0.035 ns, tns 0.000 ns, hold wns 0.101 ns (fast), 0.211 ns (slow)
   [INFO DRT-0199]   Number of violations = 0.
   route: setup wns 0.356 ns, tns 0.000 ns, hold wns 0.073 ns (fast), 0.240 ns (slow)
   final: setup wns 0.363 ns, tns 0.000 ns, hold wns 0.109 ns (fast), 0.325 ns (slow)

Detailed routing took 223 s and left no violation and no antenna violation.
The figures after routing are the flow's own extraction. The final layout
has 50,837 standard cells besides fillers and 810,146 um2 of cell area (58%
of the core with the macros). Its DEF has sha256 284129c5...

``make check-clock-schedule LEVEL=kottayam_str_125`` on the final layout:

::

   check_clock_schedule: ...g_macro[0].u_sram.u_macro/A_CLK at 1.245 ns, 64 capture registers from 1.867 to 1.912 ns, mean 1.899 ns, lead 0.654 ns, schedule 0.60 +- 0.15 ns: PASS
   check_clock_schedule: ...g_macro[1].u_sram.u_macro/A_CLK at 1.245 ns, 64 capture registers from 1.867 to 2.022 ns, mean 1.952 ns, lead 0.708 ns, schedule 0.60 +- 0.15 ns: PASS
   check_clock_schedule: clk at 5806 registers, insertion delay 1.712 to 2.119 ns, mean 1.936 ns, spread 0.407 ns
   check_clock_schedule: clk at 23 macros, insertion delay 1.245 to 2.070 ns, mean 1.734 ns, spread 0.825 ns

``make check-clock-schedule-broken`` failed, as it must, on the reversed
schedule (a lead of -0.30 ns) at E5's global routing.

Not run or not checked
----------------------

Sign-off of this layout is a run of its own. The RTL levers (register copies)
were not in this layout. The hold cost of the schedule is not separable in
these trials: E1 and E3 differ by 73 hold buffers at the clock tree stage and
-179 at global routing, within the trials' own spread.
