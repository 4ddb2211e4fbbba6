Release 1.3: release 1.2 and 1.3 side by side
=============================================

Release 1.3 keeps release 1.2's function, traffic contract, pins and outline.
It fixes the timing of every port by the design rather than by the core's
placement, and it clocks each carrier's FIFO registers only when they may
change. Its layout is route 28, made by ``make signoff`` on a clean checkout
of commit e483e8c (run signoff-11, ``runs/signoff-11.rst``). The release run,
``signoff run --release`` on that same layout at commit f80990f, is
signoff-12 below. Release 1.2 is route 23, signed off by signoff-9 at 49e2b06
with its release run signoff-10 at af37a9f.

Release run
-----------

``signoff run signoff/kottayam_str.toml --release --out build/signoff/release``
ran on the layout of signoff-11 from a clone of commit f80990f inside the
project's tree, whose ``runs/signoff.csv`` holds signoff-11's figures. It
judges the release bars with the extra bench left out, compares ``tb/`` with
the locked testbench, and compares the recorded figures::

   PASS  lock         3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  frozen       4 of 4 items passed
   PASS  clocks       24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       18 of 18 items passed
   figures: synth_cells=36063 die_area_um2=4.1515e+06 power_mw=44.219 period_ns=8.7
            setup_slack_ns=0.068918 hold_slack_ns=0.097822
   SIGNOFF PASS kottayam_str: 32 passed; not applicable: rebuilt, levels

The lock check found 0 of 9 locked files missing or changed. The mutant check
at a release counts the main bench alone: 26 of 30 in the all-modules draw
(survivors 4, 6, 7 and 11) and 18 of 20 in control (survivors 91 and 107),
against the bars of 26 and 14. With the extra bench the whole run of
signoff-11 caught 28 of 30 and 20 of 20.

Function unchanged
------------------

- ``tb/`` equals the locked testbench (sign-off's ``lock``, 3 of 3 in the
  release run) and ``model/`` is unchanged since release 1.2.
- The bench passes at RTL and on both netlists, the shared contract run
  (``mixed``, ``contract16``, ``contract12``, ``contract8``, ``fastshare``)
  included (sign-off's ``bench`` and ``gatesim``).
- ``make trace-check`` and ``make contract`` pass (``runs/synth-6.rst``, and
  CI at 3b3e273).
- ``make equivalence-release`` proves synthesis 6 equivalent to the synthesis
  of release 1.2's RTL (b2a98fe) from reset, with ``scan_en`` low, clock gates
  read as the enables of their registers and ``scan_out`` left out, which
  release 1.2 tied low. It failed against release 1.1's RTL, as it must.
  The pick keys' gate rests on an invariant (a closed gate holds the key that
  the tree would load) that the checker proved from reset, and the scheduler's
  ``keys_held`` assertion checks it in every bench run; the planted fault
  ``key_gate_event`` breaks the bench on it.

Power by group
--------------

``make power`` and ``make power-groups`` at the typical corner with the same
activity (release 1.2 from check-9 and ``runs/power-3.rst``, release 1.3 from
check-10), mW:

.. list-table::
   :header-rows: 1

   * - Group
     - 1.2 full
     - 1.3 full
     - 1.2 quarter
     - 1.3 quarter
     - 1.2 idle
     - 1.3 idle
   * - Whole block
     - 46.28
     - 40.42
     - 15.37
     - 13.54
     - 3.29
     - 3.19
   * - Clock group
     - 9.51
     - 8.00
     - 4.31
     - 3.92
     - 1.98
     - 2.12
   * - ``u_fifo_control`` (registers and logic)
     - 5.13
     - 0.91
     - 1.83
     - 0.51
     - 0.07
     - 0.08
   * - Stamp branch tree (``u_stamp_gate``)
     - 2.20
     - 0.84
     - 0.55
     - 0.21
     - 0.00
     - 0.00
   * - FIFO branch tree (``u_fifo_gate``)
     - 2.31
     - 1.28
     - 1.04
     - 0.58
     - 0.01
     - 0.00
   * - Per-carrier gates' trees
     -
     - 0.04
     -
     - 0.01
     -
     - 0.00
   * - Pick keys' tree (``u_key_gate``)
     -
     - 0.26
     -
     - 0.12
     -
     - 0.00
   * - ``u_scheduler`` (registers and logic)
     - 0.80
     - 0.83
     - 0.72
     - 0.57
     - 0.68
     - 0.37
   * - Ungated ``clk`` tree, port feeds included
     - 1.81
     - 1.95
     - 1.81
     - 1.95
     - 1.81
     - 1.95
   * - Scan end registers
     -
     - 0.04
     -
     - 0.04
     -
     - 0.04

The targets were at most 44.0 mW at full load, 8.0 mW in the clock group,
3.29 mW idle, and ratios within 15% and 40%. All are met but the clock group,
which is 4 uW over: the port clock feeds and the scan ends' extra delay stage,
which brought the clock window under 0.80 ns, cost about 0.15 mW on the
ungated tree. The three attempts were the first feeds of ``sg13g2_buf_8``
cells (8.183 mW, route 26), feeds of small cells (7.982 mW, with a window of
0.803 ns) and the final feeds (8.004 mW, window 0.750 ns).

Port arcs
---------

``make check-liberty-arcs`` on the timing models of ``make handoff`` (handoff-6),
largest change of each group, slow and fast:

.. list-table::
   :header-rows: 1

   * - Arcs
     - Against route 27 (1.2 RTL, same scripts)
     - Against release 1.2 (one-time move)
   * - Stream inputs, setup and hold
     - 0.034, 0.012 ns
     - 0.575, 0.351 ns
   * - Stream outputs
     - 0.145, 0.046 ns
     - 0.471, 0.207 ns
   * - ``out_ready``
     - 0.079, 0.029 ns
     - 0.343, 0.225 ns
   * - ``scan_in``, ``scan_out``
     - 0.011, 0.004 ns
     - 0.556, 0.262 ns
   * - ``tms``, ``tdi``, ``tdo``
     - **0.187**, 0.091 ns
     - 1.009, 0.316 ns
   * - ``rst_n``, ``trst_n``
     - **0.218**, 0.108 ns
     - 0.692, 0.308 ns
   * - ``clk`` clock-tree arcs
     - **+0.233**, +0.068 ns
     - **+0.232**, +0.057 ns

The abstract's pins and size equal release 1.2's (``make check-abstract-pins``),
and the hand-off checks pass: the models' port slacks match the flat layout's
within 0.004 ns at every corner. ``make check-handoff-broken`` on these views
saw each damaged copy fail as it must.

Side by side
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Cells (sign-off's synthesis count)
     - 38,901
     - 36,063
   * - Flip-flops
     - 5,890
     - 5,907
   * - Clock gates
     - 16
     - 209
   * - Setup and hold WNS, every mode and corner
     - +0.176, +0.112 ns
     - +0.069, +0.098 ns
   * - Port registers from their pins
     - 400 to 1,000 um
     - 13 to 36 um
   * - Mean ``clk`` arrival over every register, slow and fast
     - 1.809, 0.773 ns
     - 1.971, 0.845 ns
   * - Port registers' mean late arrival, slow
     - 1.860 ns
     - 1.849 ns
   * - Window over every ``clk`` sink, slow
     - 0.630 ns
     - 0.750 ns
   * - Power at full load, sign-off and ``make power``
     - 53.42, 46.28 mW
     - 44.22, 40.42 mW
   * - IR drop, VDD and VSS at full load
     - 0.710%, 0.659%
     - 0.545%, 0.592%
   * - Utilization of the fixed core, placed and final
     - 56.4%, 57.9%
     - 56.0%, 58.0%
   * - Scan chains
     - 723 or 724
     - 725 or 726, on named ends
   * - Spare cells
     - 434 in 31 groups
     - 406 in 29 groups
   * - Coverage, lines and branches
     - 99.4%, 98.6%
     - 99.4%, 98.6%
   * - Mutants by the main bench, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20

The README that declares release 1.3 is that of the commit that adds this
record.
