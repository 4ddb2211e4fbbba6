Route 24: release 1.2's RTL with the port structure
===================================================

Route 24 is the RTL of release 1.2 with the named scan chain ends (commit
e0bb373), synthesized afresh (38,872 cells, 5,906 registers) and laid out
with the port structure of the specification (Port structure) on the frozen
abstract. Each stream, ready, scan and test port has its first or last
register fixed beside its pin, behind a port buffer and a fixed hold delay
that repair may not touch, and the clock ports have their tree's root at the
pin. The layout of the flow at commit 79775dd ran with 8 threads from
floorplan to GDS in 5 minutes, then
through sign-off's parasitics and the ECO on them, as ``make signoff`` does.
It was judged with sign-off's ``frozen``, ``slack``, ``clocks`` and
``electrical`` checks, the flat timing check on sign-off's parasitics, the
floorplan, scan shift and BIST entry checks, and ``make handoff``. Its
timing models are the reference for release 1.3's.

Placement and clock tree
------------------------

Each step below was judged at the clock tree stage on the flow's own
estimate of the wires, with the port registers' clock arrivals and the worst
port slacks at both corners.

The plan as written, with a buffer and one delay cell on each input and a
buffer alone on each output, met hold on every input (+0.255 ns at the fast
corner) and missed it on the outputs::

    stream_out fast min slack  -0.113  u_output_stage.out_data_q[11]/Q -> out_q[11]
    scan_out   fast min slack  -0.006  scan_out[0]/Q -> scan_out[0]

The output register took its clock 0.15 ns before the mean arrival that the
``-min 0`` budget counts from, and clock to ``Q`` and the port buffer (0.21
ns) do not cover that offset, the uncertainty and the derates. The plan put
a hold delay on inputs only. One delay cell on each timed output brought the
worst output to +0.153 ns and every stream and scan port to +0.15 ns or more.

That layout's tree came out 0.2 ns later than the one before, although only
the 40 delay cells had changed. The tree builder places its root at the
centre of the cells that it drives, and here that was 413 um inside the core
(106 um in release 1.2). The port's wire and the root's slow input took
0.41 ns where they had taken 0.24 ns. Moving the root to the pin after the
tree was built did not help, since the legalizer took it to 134 um and the
level below slowed. A root buffer fixed at the pin, with its pin net held,
made the builder add a root of its own below it at the centre of the sinks,
510 um inside the core, and feed the root gates back from there (latency
estimate 1.94 to 2.17 ns). The layout kept here gives the free branch a
buffer of its own in the column of root gates, so that the root at the pin
drives only the column (1.79 to 2.07 ns, against 1.67 to 1.93 ns for
release 1.2). On the way to the free branch's first level the clock now
passes three buffers where release 1.2's passed one, which is the price of a
top that no longer moves between layouts.

Three faults of the new scripts were found on the way and mended:

- A connection to a ``dont_touch`` cell is refused (ODB-0369, RSZ-3006), so
  the structure is held only after the chains and the reset trees reach it.
- With the synchronizers at the reset pins, the reset trees' root nets ran
  up to 3 mm from the south-west corner and missed the capacitance limit
  (RSZ-9601 on the core reset's multiplexer). ``flow/place.tcl`` now leaves
  the root net to repair and holds only the tree below it.
- ``flow/cts.tcl`` looked for the free branch's sinks in the macro stack on
  the clock port's net, which after the root buffer has none. It now follows
  the root buffer.

A net named like its driving instance (``clock_free_root``) stopped
sign-off's ``frozen`` check, whose netlist reader refuses the pair; the new
nets take ``_out`` after the cell's name.

Results
-------

The final layout before the ECO gave +0.504 ns of setup and +0.110 ns of
hold in the flow. A first sign-off run, on the same layout before the nets
were renamed, failed ``electrical``
on one repair buffer in the context store that drove 313 fF against a 300 fF
limit; the ECO on sign-off's parasitics resized one cell, and the checks then
passed. Lines from sign-off::

    PASS  frozen       4 of 4 items passed, 46 s
    PASS  electrical   28 of 28 items passed, 166 s
    PASS  slack        60 of 60 items passed, 168 s
    PASS  clocks       24 of 24 items passed, 258 s
    setup/func/slow_1p08V_125C 0.071361 ns, u_mbist_controller.bank_address[2]/Q to g_bank[6].u_fifo_bank.u_sram.u_macro/B_BIST_ADDR[2]
    hold/func/fast_1p32V_m40C 0.10908 ns, u_tap_controller.u_ack_sync.stage1_q/Q to u_tap_controller.u_ack_sync.data_out/D
    port_skew/func/slow_1p08V_125C/clk 0.10496 ns (at most 0.5), u_input_stage.i_q[10]/CLK at 1.925, mean 2.03
    port_skew/func/fast_1p32V_m40C/clk 0.044745 ns (at most 0.5), u_input_stage.i_q[10]/CLK at 0.8346, mean 0.8793
    recovery/func/slow_1p08V_125C 3.1561 ns, u_result_reset_sync.stage2_q/Q to u_burst_processor.u_coefficient_store.coefficients[44]/RESET_B

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 23 (release 1.2)
     - Route 24
   * - Synthesis cells
     - 38,916
     - 38,872
   * - Standard cells in the final layout, fill aside
     - 51,960
     - 52,970
   * - Cells between pin and register
     - chains of repair and hold buffers
     - 170: 83 ``sg13g2_buf_4``, 2 ``sg13g2_buf_16`` roots, 81 ``sg13g2_dlygate4sd3_1``
   * - Port registers from their pins, centre to pin along x and y
     - 400 to 1,000 um in 1.1, ``i_q[3]`` at 581 um in 1.2
     - 19 to 39 um, TAP and reset registers 13 to 38 um
   * - Spare cells
     - 434 in 31 groups, 0.99%
     - 434 in 31 groups, 1.00%
   * - Utilization of the fixed core, placed and final
     - 56.4%, 57.9%
     - 56.5%, 58%
   * - Sign-off setup WNS, func and mbist at slow (ns)
     - +0.176
     - +0.071
   * - Sign-off setup WNS, shift at slow (ns)
     -
     - +4.285
   * - Sign-off hold WNS, every mode, slow and fast (ns)
     - +0.112 at fast
     - +0.327 and +0.109
   * - Worst recovery and removal, slow (ns)
     - +5.198, +0.946
     - +3.156, +1.249
   * - Mean ``clk`` arrival that the budgets count from, slow and fast (ns)
     - 1.809, 0.773
     - 2.030, 0.879
   * - Port registers from that mean, slow and fast (ns)
     - 0.107, 0.061
     - 0.105, 0.045
   * - Mean late arrival at the 82 port registers and their spread, slow (ns)
     - 1.860, 0.200
     - 2.092, 0.144
   * - Window over every ``clk`` sink, slow and fast (ns)
     - 0.630, 0.308
     - 0.754, 0.372
   * - Tree buffers of ``clk``, stages
     - 1,073, 9 to 12
     - 1,117, 11 to 15
   * - Global route congestion total, router DRC
     - 7,427, 0
     - 8,172, 0

Port slacks from the hand-off's flat check (worst of each group, sign-off's
setting of the ports, sign-off's constraints), setup then hold:

.. list-table::
   :header-rows: 1

   * - Ports
     - Route 23, slow
     - Route 24, slow
     - Route 23, fast
     - Route 24, fast
   * - ``in_valid``, ``in_config``, ``in_carrier``, ``in_i``, ``in_q``
     - 2.508, 0.582
     - 3.122, 0.762
     - 3.894, 0.122
     - 3.884, 0.332
   * - ``out_ready``
     - 1.543, 0.799
     - 1.577, 0.942
     - 3.415, 0.188
     - 3.191, 0.427
   * - Stream outputs
     - 3.665, 0.487
     - 3.206, 0.876
     - 4.393, 0.239
     - 4.323, 0.254
   * - ``scan_in``, ``scan_out``
     - 2.342, 0.681
     - 2.696, 0.715
     - 3.474, 0.157
     - 3.440, 0.201
   * - ``tms``, ``tdi``
     - 25.850, 1.066
     - 27.233, 0.486
     - 28.269, 0.335
     - 28.766, 0.142

The stream inputs now have the same slack to within 0.03 ns, where release
1.2's setup slacks spread over 0.88 ns at the slow corner. The TAP inputs lost hold slack because
their registers now sit at the pins, with no wire between.

Timing models against release 1.2
---------------------------------

``make handoff`` built every view and passed its own checks (pin table,
abstract, constraints, models within their limit of the flat port slacks at
the three corners). ``make check-liberty-arcs`` against release 1.2's models
fails, as expected for this one-time move. Largest change of each arc:

.. list-table::
   :header-rows: 1

   * - Ports
     - Slow (ns)
     - Fast (ns)
   * - ``clk`` clock tree, max and min
     - +0.337, +0.220
     - +0.165, +0.116
   * - Stream inputs, setup and hold
     - up to -0.754, +0.729 (``in_i``)
     - up to -0.331, +0.323 (``in_q``)
   * - ``out_ready``, setup and hold
     - +0.230, -0.157
     - +0.135, -0.129
   * - Stream outputs, clock to output
     - +0.517 to +0.875
     - +0.260 to +0.371
   * - ``scan_in`` and ``scan_out``
     - -0.749, +0.705; +0.413
     - -0.378, +0.349; +0.193
   * - ``tms``, ``tdi``, setup and hold
     - up to -1.480, +0.946
     - up to -0.524, +0.315
   * - ``rst_n``, ``trst_n`` (recovery)
     - -0.646, -0.670
     - -0.288, -0.294

The data arcs move because their paths are now the fixed cells beside the
pins in place of release 1.2's placement-driven chains, and the clock arcs
move with the later tree. The outputs' clock-to-output arcs grow by the hold
delay. The models of route 24 are kept in ``build/handoff`` of this layout as
the reference for release 1.3.

Not run or not met
------------------

- The mean ``clk`` arrival at the slow corner is 0.221 ns after release
  1.2's, beyond the 0.15 ns target, and the clock-tree arcs move by up to
  0.337 ns. The fast corner (+0.106 ns), the port registers' spread and the
  window over every sink meet their targets.
- ``scripts/port_structure.py`` and ``make check-ports``, which the plan
  names, were not written. The placement writes ``reports/ports.rpt`` with
  each register's distance and cells, and stops on a register more than
  100 um from its pin.
- Not run: DRC, LVS, antenna, IR drop and power by sign-off, the testbench,
  coverage, mutants, equivalence, crossings, ``make power`` and the idle and
  quarter ratios. ``make check-floorplan`` (passed, 56.5% of the fixed
  core), ``check-scan`` (725 or 726 registers a chain, all 8 intact),
  ``check-bist-entry`` (+6.74 ns, against +8.22 ns in release 1.2),
  ``check-x`` and ``check-timing`` (every mode passes at both corners)
  passed on this layout. ``make equivalence-layout`` proved the placed,
  stitched netlist equal to the RTL with ``scan_en`` low, and ``make
  check-scan-broken`` still finds its cut in chain 3.
- The layout from placement on, the ECO, the sign-off checks and the
  hand-off were run a second time at commit 79775dd and gave the same
  figures.

.. image:: route-24.png
   :width: 60%
