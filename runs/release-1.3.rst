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
record, 06c742f.


History and comparisons (moved from the README)
-----------------------------------------------

The README of release 1.3 held the sections below, which are kept here with the
runs of their figures.

Releases of ``kottayam_str``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases are named by their commits, since a tag does not travel with the
repository:

.. list-table::
   :header-rows: 1

   * - Release
     - Layout and sign-off run
     - Release run
     - Declared in the README at
   * - 1.0
     - ``make signoff`` on a clean checkout of c46fb53 (signoff-5, route 16)
     - signoff-6 at 9761e8f, ``SIGNOFF PASS``, 30 passed
     - 9761e8f
   * - 1.1
     - ``make signoff`` on a clean checkout of 667b8b1 (signoff-7, route 20)
     - signoff-8 at 033929f, ``SIGNOFF PASS``, 31 passed
     - 44ee842 (``runs/release-1.1.rst``)
   * - 1.2
     - ``make signoff`` on a clean checkout of 49e2b06 (signoff-9, route 23)
     - signoff-10 at af37a9f, ``SIGNOFF PASS``, 31 passed
     - 27d3000 (``runs/release-1.2.rst``)
   * - 1.3
     - ``make signoff`` on a clean checkout of e483e8c (signoff-11, route 28)
     - signoff-12 at f80990f, ``SIGNOFF PASS``, 32 passed
     - 06c742f

For 1.3 the whole sign-off run ended ``SIGNOFF PASS kottayam_str: 30 passed``,
and every check of the project's own passed on the same layout, the port
structure check among them. The command's release run on that layout at commit
f80990f (signoff-12), which counts the main bench alone, compares the project's
``tb/`` with the locked testbench and holds the figures to
``runs/signoff.csv``, ended ``SIGNOFF PASS kottayam_str: 32 passed``.

To build release 1.2, 1.1 or 1.0 again, check out 49e2b06, 667b8b1 or c46fb53
with ``build/`` linked to an empty folder and run ``make signoff``, then ``make
handoff``. Those checkouts have the scheduler, scripts and bench of their time
(``runs/contract-1.rst``). Release 1.0's bench also has the reset sequence that
fails from some random register fills (``runs/fills-1.rst``).

What changed since 1.2, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The function did not change: the testbench is release 1.2's, locked, and passes
at RTL and on both netlists; the scheduler model is unchanged and still equals
the RTL cycle by cycle (``make trace-check``); ``make contract`` passes; and
the synthesis of the 1.3 RTL is proved equivalent to that of release 1.2's RTL
from reset, with clock gates read as enables and ``scan_out`` left out (``make
equivalence-release``, ``runs/synth-6.rst``). Pins, pin order, outline and
macro places are those of 1.0 to 1.2 (``[frozen]``, 4 of 4).

- **Port timing set by the design.** The port arcs of 1.2's timing models had
  moved by up to 0.86 ns from 1.1's, because the port registers sat 400 to
  1,000 um from their pins behind chains of repair buffers that followed the
  placement. Now every stream, ready, test and scan port has its register 13 to
  36 um from its pin, behind one port buffer and one hold delay cell that
  repair may not touch; each scan chain runs between registers of its own at
  the scan pins (``scan_head_q``, ``scan_tail_q``); the TAP's and the reset
  synchronizers' registers sit at their pins; and the port registers take their
  clock through fixed feeds cut from the built tree, since the tree alone moved
  them by up to 0.2 ns between netlists (``doc/specification.rst``, Port
  structure; ``runs/route-26.rst``). Release 1.2's RTL laid out with the same
  scripts (route 27) and release 1.3 give stream, ready and scan arcs within
  0.15 ns of each other at both corners.
- **Power and area recovered.** Release 1.2's stamp registers and their branch
  took 5.2 mW at full load, clocked on 89% of the cycles for values that change
  twice in 32 samples of a carrier (``runs/power-3.rst``). Each carrier now has
  three clock gates (counters, start tick, deadline and class) whose enables
  cover exactly the events that change them, and the pick tree's group
  registers load only after a FIFO event or a claim. Full load falls from 46.28
  to 40.42 mW, below 1.1's 41.26 mW, and synthesis from 38,901 to 36,063
  standard cells (38,916 to 36,078 with the macros, the count of synthesis 5).
- The plan was reviewed before the scripts (review rows 47 to 52); its faults
  were fixed in the plan: a hold delay on the outputs too, chain ends taken by
  name and checked, the TAP and reset logic named on their port paths, and the
  idle cost of the scan ends paid back.

Power, cells, clock and ports against 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Power at the typical corner with the same activity (``make power``, check-9 and
check-10; by group from ``make power-groups``, ``runs/power-3.rst`` and Power
by group above), mW:

.. list-table::
   :header-rows: 1

   * - Load and group
     - 1.2
     - 1.3
     - Target
   * - Full load, total
     - 46.28
     - 40.42
     - at most 44.0
   * - Full load, clock group
     - 9.51
     - 8.004
     - at most 8.0 (**missed by 0.004**)
   * - Full load, stamp branch tree and registers' clock pins
     - 5.18
     - 0.84 and 0.002
     -
   * - Full load, FIFO branch tree
     - 2.31
     - 1.28
     -
   * - Full load, ungated ``clk`` tree with the port feeds
     - 1.81
     - 1.95
     -
   * - Quarter load
     - 15.37 (33.2%)
     - 13.54 (33.5%)
     - within 40%
   * - Idle
     - 3.29 (7.1%)
     - 3.19 (7.9%)
     - at most 3.29, within 15%
   * - Sign-off's full-load power
     - 53.42
     - 44.22
     -
   * - IR drop at full load, VDD and VSS
     - 0.710%, 0.659%
     - 0.545%, 0.592%
     - 1.6%

Cells and standard-cell area at synthesis 5's settings (``runs/synth-6.rst``):

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.2 cells
     - 1.3 cells
     - 1.2 area (um2)
     - 1.3 area (um2)
   * - Whole block
     - 38,901
     - 36,063
     - 594,575
     - 573,835
   * - ``u_fifo_control``
     - 9,604
     - 6,738
     - 170,465
     - 150,998
   * - ``u_scheduler``
     - 5,402
     - 5,501 (**+99**)
     - 61,860
     - 61,719
   * - Scan end registers (top)
     - 0
     - 16
     - 0
     - 784
   * - Units with unchanged RTL
     - 23,895
     - 23,808
     - 362,250
     - 360,334

Among the units with unchanged RTL, the BIST engine (+21 cells), the loop
filter (+10), the read mux (+10), the output stage and the burst control (+2
each) and the configuration decoder (+1) come out slightly larger, because flat
synthesis maps them afresh; the others come out smaller. The scheduler's RTL
gained one register and one clock gate, and its pick tree mapped into 99 more
cells with 141 um2 less area.

Clock and port figures, slow and fast corner with sign-off's derates:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - 1.2 (signoff-9)
     - 1.3 (signoff-11)
   * - Mean arrival over every register, from which the budgets count
     - within 0.15 ns of 1.809 and 0.773 ns
     - 1.809, 0.773 ns
     - 1.971, 0.845 ns (**slow missed by 0.012 ns**)
   * - Mean late arrival at the 82 port registers, slow
     -
     - 1.860 ns
     - 1.849 ns
   * - Port registers from their mean, slow
     - 0.35 ns
     - 0.107 ns
     - 0.038 ns (0.246 ns from the mean over every register)
   * - Window over every ``clk`` sink, slow
     - 0.80 ns
     - 0.630 ns
     - 0.750 ns
   * - ``clk`` clock-tree arcs against 1.2, slow and fast
     - 0.15 ns
     -
     - +0.232 (**missed**) and +0.057 ns
   * - Port data arcs against 1.2, slow and fast
     - moved once
     -
     - up to 0.575 ns on the streams, 1.009 ns on ``tms``
   * - Port data arcs against route 27 (1.2 RTL, same scripts), slow
     - 0.15 ns
     -
     - streams, ready, scan 0.145 ns; ``tms``, ``tdi``, ``rst_n``, ``trst_n`` up to 0.218 ns (**missed**)
   * - Port data arcs against route 27, fast
     - 0.15 ns
     -
     - every port within 0.108 ns
   * - Port registers from their pins
     - 100 um
     - 400 to 1,000 um
     - 13 to 36 um
   * - Setup and hold WNS, every mode and corner
     - no less than 1.2's or the cause stated
     - +0.176, +0.112 ns
     - +0.069, +0.098 ns (causes in ``runs/signoff-11.rst``)
   * - Spare cells
     - about 1%
     - 434 in 31 groups
     - 406 in 29 groups, 0.99%



Targets at the release
~~~~~~~~~~~~~~~~~~~~~~

From the release run signoff-12 at f80990f on the layout of signoff-11, whose
figures it holds to, and from the project's own checks of signoff-11
(check-10).

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Clock
     - 8.70 ns (115 MHz) in func and mbist, 40 ns in shift
     - met
     - signoff-12
   * - Setup slack, every mode at slow, typical and fast
     - 0 or more
     - +0.069 ns
     - signoff-12
   * - Hold slack, every mode at slow, typical and fast
     - 0 or more
     - +0.098 ns
     - signoff-12
   * - Port-register skew, func
     - 0.5 ns
     - 0.246 ns at slow
     - signoff-12
   * - Port budgets, slew, capacitance, fanout
     - the specification's and Liberty's limits
     - met, clock slew 106 ps at typical
     - signoff-12
   * - Port registers at their pins
     - within 100 um, only the planned cells between
     - 13 to 36 um, the same cells as route 27 on every port
     - check-10
   * - Standard cells
     - about 31,000 (the specification now plans 36,100)
     - 36,063 by sign-off's synthesis count, 35,082 buffers and ties aside
     - signoff-12
   * - Macros
     - 8 x 2P 512x32, 7 x 1P 64x64
     - 15, 1,558,625 um2
     - signoff-12
   * - Die
     - 4,151,000 to 4,152,100 um2, 1.4 tall to 1 wide
     - 1,724.16 by 2,407.86 um, 4,151,536 um2
     - signoff-12
   * - Utilization
     - 52% at the start, at most 60%
     - 52.0% at freeze; 55.3% planned and 58.0% final for 1.3 on the fixed outline
     - signoff-12
   * - Burst throughput
     - 32 samples in at most 36 cycles
     - 32 cycles per burst
     - signoff-12 (bench)
   * - Static IR drop per rail
     - 2% at 1.25 x full load (1.6% at full load)
     - 0.592% (7.11 mV) at 44.2 mW, 0.74% at 1.25 x
     - signoff-12
   * - Full-load power (``make power``)
     - at most 44.0 mW
     - 40.42 mW
     - check-10
   * - Idle power / full load
     - at most 15%, idle at most 3.29 mW
     - 7.9% (3.19 of 40.42 mW)
     - check-10
   * - Quarter load power / full load
     - at most 40%
     - 33.5% (13.54 of 40.42 mW)
     - check-10
   * - Scan
     - 8 chains within 2%
     - 725 or 726 registers on named ends, all shift intact
     - check-10
   * - DRC and LVS
     - clean, no waiver
     - clean, LVS 11 of 11
     - signoff-12
   * - Coverage
     - 90% of lines and branches
     - 99.4% lines, 98.6% branches
     - signoff-12
   * - Mutants
     - 26 of 30, and 14 of 20 in control
     - 26 of 30 and 18 of 20 by the main bench; 28 of 30 and 20 of 20 with the extra bench (signoff-11)
     - signoff-12

Sign-off judges power and IR drop at the counted full load: the SRAM views
weight access energy by the product of independent enable duties, so the
configuration adds the access power that this leaves out, per macro type
(``runs/power-2.rst``). The power figures of the project's own check (``make
power``) count every SRAM access from the simulation. The IR drop at 1.25 times
full load is scaled linearly from the figure at full load.

What stayed open at the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each item names its record.

- The clock group at full load is 8.004 mW against the target of 8.0 mW, 4 uW
  over. The port clock feeds cost about 0.15 mW on the ungated tree; the third
  attempt traded 0.022 mW for the clock window, which the second had missed at
  0.803 ns (Power by group above).
- The core's tree is later than release 1.2's: the mean arrival over every
  register, from which the port budgets count, is 1.971 ns at the slow corner
  against 1.809 ns (0.162 ns, over the 0.15 ns target by 0.012 ns; fast 0.845
  ns, within it), and the ``clk`` clock-tree arcs of the timing models moved by
  +0.232 ns at the slow corner (+0.057 ns fast), over 0.15 ns. The per-carrier
  clock gates add a gated level below the FIFO and stamp branches. A chip
  balanced for 1.2 must move its balance point by that much
  (``doc/integration.rst``).
- Between route 27 (1.2's RTL) and 1.3, the arcs of ``tms``, ``tdi``, ``rst_n``
  and ``trst_n`` differ by 0.176 to 0.218 ns at the slow corner, over 0.15 ns
  (within it at the fast corner), and so do the ``clk`` clock-tree arcs (+0.233
  ns): the TAP's logic is mapped afresh by flat synthesis and the ``tck`` tree
  has no fixed feed, and the reset gating is buffered by repair. Keeping the
  TAP's hierarchy in synthesis and feeding ``tck`` as ``clk`` is the fix not
  yet tried (``runs/route-26.rst``).
- ``out_ready``, ``tms`` and ``tdi`` reach their registers through the
  netlist's own logic after the fixed cells, which synthesis maps and repair
  may size differently from one layout to the next (one gate on ``out_ready``'s
  path was resized); ``make check-ports`` compares only the layout's own cells
  on those ports and lists the logic.
- Setup and hold slack (+0.069 and +0.098 ns) are below release 1.2's (+0.176
  and +0.112 ns): the worst setup path is a skew inside the processing branch's
  tree, and the worst hold path a scan connection from an output port register
  on its early feed (``runs/signoff-11.rst``).
- Cells by unit: the scheduler has 99 more cells than in 1.2 (141 um2 less
  area), the top level 16 more (the scan ends), and five units with unchanged
  RTL up to 21 more, as flat synthesis maps them afresh (``runs/synth-6.rst``).
  The block is below 1.2 in cells and area.
- The block has 36,063 cells against the specification's first "about 31,000";
  the specification now gives the planned and measured cells of each unit with
  the reasons.
- Mutant 4 (a drop flag that clears on the carrier's next event) and mutant 7
  (a register never reset) survive both benches; 6, 11, 91 and 107 survive the
  main bench and the extra bench catches them. The bench is held fixed in this
  release, so no test was added; a run that drops a sample and reads the drop
  flags after the carrier runs on would catch mutant 4
  (``runs/signoff-11.rst``).
- ``make contract`` stops the branch for the longest time that the skid buffer
  allows, and a longer stop is not always the worse one, so its verdicts are
  strong evidence, not a bound (``runs/contract-1.rst``). No bound was derived
  for the wait that urgent carriers without a measured deadline add. A pause of
  a carrier in mid-half is outside the contract; only pauses of 3,000 cycles
  were run.
- The RTL-to-netlist check proves all but 330 of 22,148 compare points. Those,
  in the Gardner detector's products, rest on 20,000 random cycles
  (signoff-11).
- ``TAPS`` = 8 builds, but it was not laid out, and its single run cannot
  decide the loop delay (``runs/taps-1.rst``, taps-2).
- A spare flip-flop has its clock tied low, and most clock leaves are at the
  fanout limit of 8, so a fix that uses one needs a spare buffer as well. No
  fix with spares has been tried.
- ``make ci`` passes, 9 steps of 9, on clean clones with an empty ``HOME``: at
  3b3e273 in 14 minutes on 7 cores while other runs shared the machine, and at
  06c742f in 21 minutes on 15 cores, over the 20-minute aim. The proof that the
  placed netlist equals the RTL took about 5 minutes in the first and 17 in the
  second, whose placement came from the final scripts; the cause of the spread
  was not examined.
- Not checked at block level: metal density, and the inside of the kit's SRAM
  macros. ``make check-handoff-broken`` on release 1.3's views saw every
  damaged copy fail.

After the release
~~~~~~~~~~~~~~~~~

Release 1.3 of ``kottayam_str`` stands as released, and the tree changed after
it as follows. The scripts, the floorplan check, the hand-off scripts and the
testbench now serve a second level, so ``make signoff`` ran again on a clean
checkout of 3780466 (signoff-13, ``runs/signoff-13.rst``): ``SIGNOFF PASS
kottayam_str: 32 passed``, with the lock check 2 of 2, the planted faults 2 of
2 and the record check 18 of 18 against 1.3's figures, and every own check
passed. The synthesized netlist is byte-identical to synthesis 6 (sha256
776d2401...6584) and the final DEF to route 28's.

- The testbench, locked for 1.3, changed. The overflow run now reads every drop
  flag through the TAP after every carrier has run on, which catches 1.3's
  mutant 4; every run checks that the result lines hold while ``out_valid`` is
  low; the single run measures the loop delay on a carrier whose results tell
  11, 12 and 13 samples apart; and the config run writes coefficient rows back
  to back under load. By the main bench the mutant check catches 27 of 30 and
  18 of 20 (1.3: 26 and 18), with coverage unchanged at 99.4% and 98.6%
  (``runs/mutants-5.rst``). A second planted fault
  (``tests/faults/drop_flag_event.patch``) must fail the bench, and does.
- ``doc/interface.rst`` now states that the result lines hold their last result
  while ``out_valid`` is low, and that a coefficient row's last word must come
  at least TAPS beats after the previous row's (a second row sooner can be
  lost; the design's assertion stops a simulation that breaks the rule, and an
  RTL fix is left for a later release, since it would change this design;
  ``doc/design_review.rst``, row 58).
- ``make ci`` now has 12 steps: the derivative's synthesis, its lock, design
  and testbench checks, and the check that every run record named by the
  documents exists (``make check-docs``) were added. The placed-netlist proof
  had taken 13 to 17 minutes: the equivalence reference named 156 array
  registers apart from synthesis, so the checker dropped the synthesis stages
  as hints and searched alone. With the reference naming array bits as
  synthesis does, it takes about 15 s and still fails on one gate changed
  (``make equivalence-layout-broken``, ``runs/equivalence-1.rst``), and one
  simulator build now serves the fill runs, the trace check and single runs.
  ``make ci`` passed 12 of 12 on a clean clone of 33f2b88 with an empty
  ``HOME`` in 9.3 minutes on 15 cores with the machine otherwise idle (and in
  10.1 minutes at e466bd8 beside a sign-off run), against 23.6 and 24.4 minutes
  before.
- The testbench gained the ``snapshot`` run (with ``resets``, in the same
  twelve runs), which reads the ``STATUS`` holding register with ``clk``
  stopped; ``doc/interface.rst`` states the rule it relies on. At 6 taps the
  main bench still catches 27 of 30 and 18 of 20 (``runs/mutants-6.rst``).
- ``make equivalence-final`` proves the final netlist equal to the RTL through
  the synthesized one; on release 1.3's final netlist both steps pass in 15 s
  on 2 threads, which covers the 330 points that sign-off's check leaves to
  random cycles (``runs/equivalence-2.rst``).
- ``make bench-fills-broken`` had stopped building release 1.0's bench, so it
  could not fail for its reason; it now builds that bench with its own packages
  and runs, and fails from fills 3, 4 and 5 while passing from a zero start
  (``runs/fills-2.rst``).
- The guide's advice on the GDS was wrong for both levels: merge the GDS with
  filler cells in every case, never the one without them
  (``doc/design_review.rst``, row 62). Release 1.3's GDS also draws the 36 SRAM
  leaf cells that both SRAM files share twice, and its abstract leaves gaps on
  Metal2 to TopMetal1 (rows 63 and 65); both stay as released and are fixed for
  the derivative.
- The layout scripts now serve the derivative's channel widths, clock entries,
  merge and abstract through settings that are off for ``kottayam_str``. Its
  floorplan, placement, tree, routing and repair DEFs came out byte-identical
  to route 28's, and ``make signoff`` on a clean checkout of 771b781
  (signoff-14, ``runs/signoff-14.rst``) ended ``SIGNOFF PASS kottayam_str: 32
  passed``, with the record check 18 of 18 against 1.3's figures, the lock 2 of
  2 and the planted faults 2 of 2, and every own check passed; the synthesized
  netlist is byte-identical to synthesis 6 (sha256 776d2401...6584).
- Of the items that stayed open at the release, mutant 4 is now caught,
  ``TAPS`` = 8 has been laid out and released as ``kottayam_str_t8`` 1.0
  (``runs/release-t8-1.0.rst``), the random-cycle points are proved by the
  project's own target, and ``make ci`` is back near its aim. The others stand.
