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

Route 26 is release 1.3's RTL (synthesis 6) and route 27 is release 1.2's
RTL with the scan ends (commit e0bb373, route 24's synthesis), both laid out
with the scripts of commit a8bf829, then taken through sign-off's parasitics,
the ECO on them and ``make handoff``, as ``make signoff`` does. Route 26 ran
in a work folder on 8 threads, and ``make signoff`` on a clean checkout of
a8bf829 made the same flow's layout of record (signoff-11).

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
3. The delay of each feed was set once at the tree stage, to the tree's mean
   insertion, with buffers for most of it, so that the feeds scale with the
   corner as the tree does: the stream inputs 1.983 to 1.987 ns, the scan
   ends 1.978 to 1.980 ns and the result branch's port registers 1.969 to
   1.978 ns at the slow corner, and 0.761 to 0.793 ns at the fast one.

The floorplan check now holds each chain's ends to ``scan_head_q[k]`` and the
register at ``scan_out[k]``, and failed on every chain of release 1.2's
placement. ``scripts/clock_branches.tcl`` counted the feeds' delay cells as
clock sinks (a window of 2.255 ns) and now follows them.

Results
-------

Sign-off's ``frozen``, ``slack``, ``clocks`` and ``electrical`` checks passed
on both layouts after the ECO. Lines from route 26::

    PASS  frozen       4 of 4 items passed, 34 s
    PASS  electrical   28 of 28 items passed, 122 s
    PASS  slack        60 of 60 items passed, 122 s
    PASS  clocks       24 of 24 items passed, 198 s
    port_skew/func/slow_1p08V_125C/clk 0.2308 ns (at most 0.5), scan_head_q[3]$_DFF_PP0_/CLK at 1.743, mean 1.974
    port_skew/func/fast_1p32V_m40C/clk 0.095753 ns (at most 0.5), scan_head_q[3]$_DFF_PP0_/CLK at 0.7509, mean 0.8466

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 27 (1.2 RTL)
     - Route 26 (1.3 RTL)
   * - Setup WNS, func at slow (ns)
     - +0.184
     - +0.194
   * - Hold WNS, every mode at fast (ns)
     - +0.109
     - +0.096
   * - Mean arrival over every register, slow and fast (ns)
     - 1.744, 0.755
     - 1.974, 0.847
   * - Port registers from that mean, slow (ns)
     - 0.110
     - 0.231
   * - Port cells against ``flow/port_cells.txt``
     - written from this layout
     - same cells and registers on every port

``make check-liberty-arcs`` between the two layouts' timing models, largest
change of each group:

.. list-table::
   :header-rows: 1

   * - Arcs
     - Slow
     - Fast
   * - Stream inputs, setup and hold
     - 0.012 ns
     - 0.007 ns
   * - Stream outputs
     - 0.142 ns (``out_q``), others 0.025 ns
     - 0.043 ns
   * - ``out_ready``
     - 0.129 ns
     - 0.042 ns
   * - ``scan_in``, ``scan_out``
     - 0.028 ns
     - 0.011 ns
   * - ``tms``, ``tdi``
     - **0.211 ns**, over
     - 0.081 ns
   * - ``trst_n`` against ``clk``
     - **0.205 ns**, over
     - 0.103 ns
   * - ``clk`` clock-tree arcs
     - **+0.210 and +0.183 ns**, over
     - +0.066 ns

The stream, ready and scan arcs now agree within 0.15 ns at both corners,
against 0.16 to 0.36 ns before the feeds. Three groups do not:

- ``tms`` and ``tdi`` pass the TAP's own logic, which synthesis maps afresh
  in each flat netlist (9 cells from ``tms`` to ``ir_q[0]`` in route 26, 29
  in route 27), and the ``tck`` tree, which has no fixed feed (its arcs moved
  by 0.117 ns).
- ``trst_n`` reaches its synchronizers through the reset gating, which
  repair buffers.
- The ``clk`` clock-tree arcs are the earliest and latest arrival over every
  sink, which the core's tree sets: release 1.3's per-carrier gates add a
  gated level below the FIFO and stamp branches, and its tree's mean lies
  0.23 ns later than route 27's.

Not done here: the bench, equivalence, DRC, LVS and power by sign-off, which
signoff-11 ran on the same flow.
