Power 1: idle and quarter-load ratios
=====================================

``make check-power`` simulates the testbench's ``workload``, ``quarter`` and ``idle`` runs on the
layout's own netlist in four states, records the activity of each run's power window (the window
between its ``FIGURE power_start_ns`` and ``FIGURE power_end_ns`` lines) and times the layout at
``typ_1p20V_25C`` in the ``func`` mode. Each run is first simulated whole and must end with
``BENCH PASS``. The second simulation stops at the window's end, so that the activity covers the
window alone.

The activity lists nets, while the timer reads activity by pin, so the script puts each net's
activity on its driver. Every driven net of the layout must get an activity, or the check fails.

Macro access energy
-------------------

The SRAM views charge each access to ``A_CLK`` or ``B_CLK`` under a condition on ``MEN``, ``WEN``
and ``REN``. The timer weighs each condition by the product of the pins' duties, as if they were
independent. In the FIFO wrapper ``A_MEN`` and ``A_WEN`` are one net, and in the context wrapper a
write raises ``MEN`` and ``WEN`` together, so the product falls far below the real access rate.
``scripts/macro_access_energy.py`` therefore takes the access groups out of run-time copies of the
typical views, and the simulation counts each port's enable state at every clock edge in the
window (``scripts/power_window.sv``). The access power is the counts times the views' energies
over the window. The first table compares both ways on the clock tree database of route 5.

.. list-table::
   :header-rows: 1

   * - Load
     - Macros, timer's weighting (mW)
     - Macros, counted accesses (mW)
     - Total, timer's weighting (mW)
     - Total, counted accesses (mW)
   * - Full (``workload``)
     - 3.304
     - 13.862
     - 30.868
     - 41.426
   * - Quarter
     - 0.295
     - 3.482
     - 11.207
     - 14.394
   * - Idle
     - 0.020
     - 0.165
     - 3.477
     - 3.622

The counted figure of a FIFO bank at full load checks by hand: 512 writes at 42.32 pJ and 512
reads at 36.01 pJ in the 40,089 ns window give 1.00 mW, as reported.

Results
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Parasitics
     - Full (mW)
     - Quarter (mW)
     - Idle (mW)
     - Quarter / full
     - Idle / full
   * - Route 5 clock tree
     - estimated from placement (estimate)
     - 41.43
     - 14.39
     - 3.62
     - 34.7%
     - 8.7%
   * - Route 6 trial, routed (``build/layout/run6/final.odb``)
     - the layout flow's extraction (``final.spef``)
     - 43.77
     - 15.36
     - 4.03
     - 35.1%
     - 9.2%
   * - Layout flow's routing in ``build/flow`` (``route.odb``, before the final stage)
     - extracted by the check with the kit's rules
     - 42.99
     - 15.10
     - 4.00
     - 35.1%
     - 9.3%

The limits are 40% and 15%. The last layout has the netlist synthesized at 06:56 and chains of 547
and 548 registers. Of its 4.00 mW at idle, 2.86 mW is the clock network and 0.88 mW the registers.
The macros take 0.17 mW, nearly all of it coefficient row and settings writes from the
configuration beats.

Activity
--------

.. list-table::
   :header-rows: 1

   * - Load
     - Run
     - Window (ns)
   * - Full
     - ``+test=workload``, seed 1, all 64 carriers at 8 in 9
     - 84,099 to 124,188
   * - Quarter
     - ``+test=quarter``, seed 1, 16 carriers
     - 24,156 to 64,245
   * - Idle
     - ``+test=idle``, seed 1, configuration beats only
     - 4,946 to 65,080

The windows were the same on every layout. Each activity file lies in ``power/activity`` under the
checks' folder (``CHECK_DIR``, by default ``build/checks``) beside a ``.origin`` file that names its
netlist, run and window, and ``power/report/power.rpt`` repeats them with the
power of every macro instance.

Notes
-----

Cells switch without delay in the simulation, so glitches are not counted. Some hundreds of nets
are unknown for part of a window (unwritten upper bits of the FIFO words, and pipeline registers
that no sample has reached). Their duty is taken over the known time. To see the check fail, the
idle load was given the full load's activity (``make check-power-broken``)::

   power: idle over full load: 100.0%, limit 15%, FAIL
   power: quarter over full load: 35.1%, limit 40%, pass
   power: FAIL

Not run: the final sign-off database, which does not exist yet. The figures of the last layout
come from its routing before the final stage, and sign-off's typical extraction was not used.
