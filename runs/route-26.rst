Routes 26 and 27: port clock feeds, on release 1.3's and release 1.2's RTL
==========================================================================

Route 24 fixed the cells between each port and its register, and the port
arcs of its timing models still followed the netlist. Release 1.3's RTL laid
out with route 24's scripts put its port registers 0.14 ns earlier at the
slow corner than route 24 did (sign-off's mean over every register, 1.891
against 2.030 ns), and the two timing models' input arcs differed by 0.16 to
0.20 ns at the slow corner, ``out_q`` by 0.356 ns and ``tms`` by 0.525 ns
(``make check-liberty-arcs`` against route 24). The data paths at the pins
were the same cells. What moved was the clock: the tree builder grows a new
tree for each netlist, and every port arc counts from the arrival at its
register.

Route 26 is release 1.3's RTL (synthesis 6) laid out in a work folder on 8
threads while the feeds were built, and route 27 is release 1.2's RTL with the
scan ends (commit e0bb373, route 24's synthesis) laid out with the final
scripts of commit e483e8c. Both were taken through sign-off's parasitics, the
ECO on them and ``make handoff``, as ``make signoff`` does. Release 1.3's own
layout with the same scripts is route 28, made by ``make signoff`` on a clean
checkout of e483e8c (signoff-11).

Steps
-----

Each step was judged at the clock tree stage, where ``flow/port_clock.tcl``
reports each feed's arrival on the placement's wire estimate, and then at
sign-off.

1. ``flow/port_clock.tcl`` cuts the port registers from the built tree and
   feeds each group through fixed cells from the clock root's net at the pin.
   The first try fed the result branch from its gate's output, which the tree
   builder reaches through seven buffers that pad it to the free branch
   (0.19 ns at the root net, 1.19 ns at the gate's input). That feed came to
   3.3 ns. The result branch's feed now drives the gate's clock input itself,
   so the whole branch (65 registers, 34 of them port registers) moves.
2. Nine leaves on one trunk buffer broke the fanout limit of 8 (sign-off
   ``electrical``, ``port_clock_2_trunk_1/X`` at 9). Each feed's leaves now
   hold even runs of registers. On the result branch the port registers have
   their own leaves on the trunk, and the skid data take a buffer beside the
   gate, since leaves shared with the skid data made the port registers' clock
   follow where placement put the skid data: 1.95 to 1.99 ns in route 27
   against 2.01 to 2.11 ns in route 26 at that step.
3. The delay of each feed was set at the tree stage near the tree's mean
   insertion. Built of ``sg13g2_buf_8`` cells (the stream inputs 1.983 to
   1.987 ns, the scan ends 1.978 to 1.980 ns, the result branch's port
   registers 1.969 to 1.978 ns at the slow corner), the feeds of the stream
   inputs and the scan ends ran on every cycle and took 0.39 mW at idle
   (``make power-groups``), which put idle at 3.345 mW and the clock group at
   8.183 mW at full load, over their targets. The final feeds use one
   ``sg13g2_dlygate4sd3_1`` and ``sg13g2_buf_1`` cells for the delay,
   ``sg13g2_buf_8`` trunk buffers and ``sg13g2_buf_4`` leaves.
4. In the first layout with those feeds the scan ends were the earliest
   ``clk`` sinks (1.576 ns early at the slow corner) and the window over every
   sink was 0.803 ns against 0.80 ns. One more ``sg13g2_buf_1`` in their
   feed gave route 28's 0.750 ns, for 0.022 mW more at full load.

The floorplan check now holds each chain's ends to ``scan_head_q[k]`` and the
register at ``scan_out[k]``, and failed on every chain of release 1.2's
placement. ``scripts/clock_branches.tcl`` counted the feeds' delay cells as
clock sinks (a window of 2.255 ns) and now follows them.

Results
-------

Sign-off's ``frozen``, ``slack``, ``clocks`` and ``electrical`` checks passed
on every layout after the ECO, and route 28 passed the whole sign-off run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 27 (1.2 RTL)
     - Route 28 (1.3 RTL, signoff-11)
   * - Setup WNS, func at slow (ns)
     - +0.238
     - +0.069
   * - Hold WNS, every mode at fast (ns)
     - +0.109
     - +0.098
   * - Mean arrival over every register, slow and fast (ns)
     - 1.737, 0.750
     - 1.971, 0.845
   * - Port registers from that mean, slow (ns)
     - 0.064
     - 0.246
   * - Port cells against ``flow/port_cells.txt``
     - written from this layout
     - same cells and registers on every port

``make check-liberty-arcs`` between the two layouts' timing models
(``REFERENCE_LIB_DIR`` route 27's), largest change of each group:

.. list-table::
   :header-rows: 1

   * - Arcs
     - Slow
     - Fast
   * - Stream inputs, setup and hold
     - 0.034 ns
     - 0.012 ns
   * - Stream outputs
     - 0.145 ns (``out_q``), others 0.030 ns
     - 0.046 ns
   * - ``out_ready``
     - 0.079 ns
     - 0.029 ns
   * - ``scan_in``, ``scan_out``
     - 0.011 ns
     - 0.004 ns
   * - ``tms``, ``tdi``
     - **0.187 ns**, over
     - 0.072 ns
   * - ``rst_n`` and ``trst_n`` against ``clk``
     - **0.207 and 0.218 ns**, over
     - 0.105 and 0.108 ns
   * - ``clk`` clock-tree arcs
     - **+0.233 and +0.200 ns**, over
     - +0.058 and +0.068 ns

Before the feeds the same comparison gave 0.16 to 0.20 ns on the stream
inputs and 0.356 ns on ``out_q`` at the slow corner. The stream, ready and
scan arcs now agree within 0.15 ns at both corners. Three groups do not, at
the slow corner only:

- ``tms`` and ``tdi`` pass the TAP's own logic, which synthesis maps afresh
  in each flat netlist (9 cells from ``tms`` to ``ir_q[0]`` in one layout, 29
  in the other), and the ``tck`` tree, which has no fixed feed (its arcs moved
  by 0.107 ns).
- ``rst_n`` and ``trst_n`` reach their synchronizers and the reset trees
  through the reset gating, which repair buffers; only the synchronizers'
  places are fixed.
- The ``clk`` clock-tree arcs are the earliest and latest arrival over every
  sink, which the core's tree sets. Release 1.3's per-carrier gates add a
  gated level below the FIFO and stamp branches, and its tree's mean lies
  0.23 ns later than route 27's.

Not done here: the bench, equivalence, DRC, LVS and power by sign-off on
routes 26 and 27, which signoff-11 ran on route 28.
