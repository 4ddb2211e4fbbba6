Routes 21 to 23: the release 1.2 netlist on the frozen abstract
===============================================================

Three whole layouts took the release 1.2 netlist (synthesis 5) through the
flow of release 1.1 on the frozen abstract: pins, pin order, outline and
macro places of release 1.0. Each ran with 8 threads from synthesis to GDS in
about 7 minutes and was judged with sign-off's ``frozen``, ``slack``,
``clocks`` and ``electrical`` checks on its final stage, before any ECO, and
with the flat timing check on the flow's own extraction.

Route 21 took the first 1.2 RTL (commit 11d9d5c). Everything passed but setup,
which failed by -0.149 ns on the input data to the south banks (four
endpoints), and the clock moved later: the mean arrival at the port registers
was 1.995 ns at the slow corner against release 1.1's 1.777 ns. The tree had
one stage more (10 to 12) and its estimate of latency rose from 1.63-1.90 to
1.89-2.15 ns. The new stamp registers had doubled the FIFO branch to 2,192
sinks spread over the west of the core, and that branch's tree set the depth
that every other branch was padded to.

Route 22 put the 1,152 stamp registers on a root clock gate of their own, on a
working copy of the RTL that was not committed (the age rule of the review
followed before the next commit). The FIFO branch went back to 1,040 sinks,
setup passed by +0.534 ns and the mean port arrival fell to 1.920 ns, still
0.143 ns after release 1.1's, too close to the 0.15 ns that the integration
allows.

Route 23 took commit c13e891 with the stamp gate at the root
(commit 0aee953), which adds the age and class bits of the review's fixes. Its
tree came out at the depth of release 1.1 (latency estimate 1.67-1.93 ns), and
every figure below is within what release 1.1 reached. The worst setup path
at sign-off runs from the scheduler's read token to the NCO's step register.
The pick tree, which the review feared would not close, has +0.753 ns on its
first stage and more on its second (flat check, slow corner).

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 21
     - Route 22
     - Route 23
     - Release 1.1 (route 20)
   * - Synthesis cells
     - 37,149
     - 37,055
     - 38,916
     - 31,134
   * - Tree buffers of ``clk``, stages
     - 1,056, 10 to 12
     - 1,086, 9 to 12
     - 1,073, 9 to 12
     - 851, 8 to 11
   * - Sign-off setup and hold WNS (ns)
     - -0.149, +0.108
     - +0.534, +0.109
     - +0.176, +0.112
     - +0.257, +0.112
   * - Port registers from their mean, slow (ns, of 82)
     - 0.286
     - 0.088
     - 0.107
     - 0.132
   * - Mean ``clk`` arrival at the port registers, slow and fast (ns)
     - 1.995, 0.857
     - 1.920, 0.820
     - 1.809, 0.773
     - 1.777, 0.766
   * - Window over every ``clk`` sink, slow, flow extraction (ns)
     - 0.669
     - 0.576
     - 0.589 (1.463 to 2.052)
     - 0.566
   * - Flat check setup WNS, slow, flow extraction (ns)
     - +0.444
     - +0.669
     - +0.436
     -
   * - Router DRC after detailed routing
     - 0
     - 0
     - 0
     - 0

Lines from sign-off on route 23 (``signoff run --only
slack,clocks,electrical,frozen``)::

    PASS  frozen       4 of 4 items passed, 45 s
    PASS  electrical   28 of 28 items passed, 164 s
    PASS  slack        60 of 60 items passed, 165 s
    PASS  clocks       24 of 24 items passed, 247 s
    port_skew/func/slow_1p08V_125C/clk 0.1065 ns (at most 0.5), u_input_stage.i_q[7]$_DFF_PP0_/CLK at 1.702, mean 1.809
    port_skew/func/fast_1p32V_m40C/clk 0.060713 ns (at most 0.5), g_bank[2].u_fifo_bank.capture_a_q[0]$_DFF_PN0_/CLK at 0.8335, mean 0.7728
    setup/func/slow_1p08V_125C 0.17552 ns (at least 0), u_burst_processor.u_scheduler.read_valid$_DFFE_PP0P_/Q to u_burst_processor.u_nco.step_adjust_q[15]$_DFF_PP0_/D
    hold/func/fast_1p32V_m40C 0.11172 ns (at least 0), u_tap_controller.u_ack_sync.stage1_q$_DFF_PP0_/Q to u_tap_controller.u_ack_sync.data_out$_DFF_PP0_/D

The global router's final congestion report for route 23 counts 7,427 over
the five layers, against 9,233 for release 1.1, with the same tightest tile
beside the north banks. Detailed routing ended with no violation.

Not judged on these layouts: the ECO on sign-off's parasitics, power, IR drop,
DRC, LVS and every function check. The whole sign-off of release 1.2 is
recorded apart.

.. image:: route-23.png
   :width: 60%
