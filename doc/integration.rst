Kottayam-STR integration
========================

Kottayam-STR is a flat hard block in IHP SG13G2, 1,724.16 um wide and
2,407.86 um tall (runs route-16 and route-20), that sits east of the
channelizer and the demodulator and shares their 115 MHz system-synchronous clock. It has 90
signal pins on the west and south edges and takes its supplies through
TopMetal1 taps on the north and south edges. What each port does is specified
in :doc:`interface`, and how the block is built in :doc:`specification`.

Releases 1.5, 1.2 and 1.1
-------------------------

Release 1.5 of ``kottayam_str``, release 1.2 of ``kottayam_str_t8`` and release
1.1 of ``kottayam_str_125`` are new layouts of each level, to carry the deadline
order in which a carrier is dated at its 48th unclaimed sample and the core
reset taken in at ``clk`` edges. For the chip they change the following.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Change
   * - Pins, pin order, outline, supply taps
     - None. Each abstract's pins and size equal those of the release it
       replaces (``make check-abstract-pins``). Every layer of the GDS
       differs, so replace the GDS, the LEF and the netlists.
   * - Interface
     - ``rst_n`` acts from just after the second rising edge of ``clk`` after
       it falls. Hold it low for at least three rising edges with ``clk``
       running. Slow carriers take a deadline at 48 unclaimed samples
       (:doc:`interface`, Scheduling, Resets).
   * - Timing models
     - ``rst_n`` has a setup arc to ``clk``. Other arcs move with the new
       layouts, ``out_ready``'s setup by up to 0.44 ns at the slow corner;
       the release records (``runs/release-1.5.rst``,
       ``runs/release-t8-1.2.rst``, ``runs/release-125-1.1.rst``) list every
       arc beyond 0.15 ns. Time the chip again with the new Liberty files.

Pin order
---------

Both neighbours sit west of the block, so both streams use the west edge,
each in its bit order (carrier ID, then I, then Q, MSB first). The sample
stream takes the north half of the edge and the result stream the south half,
with ``clk`` between them at the middle. ``out_ready`` is an input, but it
belongs to the result stream and sits next to ``out_valid``. The test pins and
``rst_n`` are placed at the west end of the south edge, below the logic
corridor, because no signal can reach a pin through a FIFO bank.

This is the order offered to the owners of the channelizer and the
demodulator. ``flow/pin_order.tcl`` places every pin from lists of names and
fails on any port that the lists leave out. A change that either owner asks
for is made there, and the layout is rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 22 18 10 18 32

   * - Group
     - Edge
     - Layer
     - Pitch
     - Order
   * - Sample stream, 32 pins
     - West, north half
     - Metal3
     - 10.08 um
     - North to south: ``in_valid``, ``in_config``, ``in_carrier[5:0]``,
       ``in_i[11:0]``, ``in_q[11:0]``
   * - ``clk``
     - West, middle
     - Metal3
     - 20.16 um to the nearest stream pin on each side
     - Alone
   * - Result stream, 33 pins
     - West, south half
     - Metal3
     - 10.08 um
     - North to south: ``out_valid``, ``out_ready``, ``out_midpoint``,
       ``out_carrier[5:0]``, ``out_i[11:0]``, ``out_q[11:0]``
   * - Test and reset, 24 pins
     - South, from 20.16 um east of the south-west corner
     - Metal2
     - 5.04 um
     - West to east: ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``,
       ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``, ``test_mode``,
       ``rst_n``
   * - ``VDD``, ``VSS``
     - North and south
     - TopMetal1
     - See `Supplies`_
     - Five taps per rail on each edge

The table below is generated from the final DEF. It gives every pin with its
direction, edge, layer and coordinate.

.. include:: pin_table.rst

Clocking
--------

``clk`` enters at the middle of the west edge on Metal3 and drives the root of
the block's clock tree, which starts there between the two streams. ``tck``
enters on Metal2 as the westernmost pin of the south edge. The block has no
clock output.

``clk`` has a period of 8.70 ns in the ``func`` and ``mbist`` modes and 40 ns
in ``shift``, and is shared system-synchronously with the channelizer and the
demodulator. ``tck`` has a period of 50 ns and is asynchronous to ``clk``. The
block was closed with 0.26 ns of setup and 0.05 ns of hold uncertainty on both
clocks and 5% derates on cells and nets.

Insertion delay
^^^^^^^^^^^^^^^

The table gives the arrival of the rising ``clk`` edge at the block's
registers and macros, from the ``clk`` pin, in the signed-off layout of
release 1.3. Early arrivals carry the 0.95 derate and late ones the 1.05
derate. The mean is the one that the port budgets count from, over every
register.

=================================================  =================  =================  =================  ==========
Figure, release 1.3                                Slow               Typical            Fast               Run
=================================================  =================  =================  =================  ==========
``clk`` to every register and macro                1.613 to 2.363 ns  not reported       0.677 to 0.997 ns  check-10
``clk`` to the port registers                      1.639 to 1.881 ns  not reported       0.688 to 0.791 ns  check-10
Mean ``clk`` arrival over every register           1.971 ns           1.252 ns           0.845 ns           signoff-11
Port registers' largest distance from that mean    0.246 ns           0.174 ns           0.122 ns           signoff-11
Mean ``tck`` arrival at the TAP port registers     0.906 ns           0.582 ns           0.402 ns           signoff-11
=================================================  =================  =================  =================  ==========

Release 1.3 takes the port registers' clock from fixed feeds (see `Port
structure`_), so their arrival no longer follows the core's tree. The core's
tree itself came out later than release 1.2's: its mean lies 0.162 ns later at
the slow corner (1.971 against 1.809 ns) and 0.072 ns at the fast one, and the
``clk`` clock-tree arcs of the timing models moved by up to +0.232 ns at the
slow corner and +0.057 ns at the fast one, because the per-carrier clock gates
add a gated level below the FIFO and stamp branches. A chip balanced for
release 1.2 must move its balance point by that much at the slow corner. The
data arcs of the ports moved once, by up to 0.58 ns on the streams and 1.01 ns
on ``tms`` at the slow corner (``runs/release-1.3.rst``), because release 1.2's
port paths were chains of repair buffers; every port meets the specification's
budgets in sign-off (signoff-11). Take the new Liberty models and SDC files of
``make handoff`` and time the neighbours' paths to the block again. Release
1.2 had brought the clock to the port registers within 0.032 ns of release 1.1,
and release 1.1 about 1.3 ns earlier than release 1.0. The pins and the
abstract are those of release 1.0.

The ``make check-timing`` target writes the arrival of every branch, free and
gated, at the slow and fast corners into
``build/checks/timing/func.CORNER/clock_branches.rpt``. Sign-off holds the
port registers within 0.5 ns of the mean, and that spread is timed inside the
block. You need only the mean to integrate. The stand-alone SDC files of
``make handoff`` give the means as numbers, taken on the hand-off SPEF, which
is the router's own extraction, so they can lie a few picoseconds from
sign-off's.

Port budgets
^^^^^^^^^^^^

Port budgets count from the mean clock arrival at the block's registers, not
from the ``clk`` pin. At each corner the constraints put every input and
output delay on the mean arrival of ``clk`` (of ``tck`` for the TAP pins), so
a 3.9 ns input budget is the time from the edge reaching the block's
registers on average to the data at the pin. The inside share is what the
block keeps of 8.70 ns at the slow corner (the specification's budgets).

.. list-table::
   :header-rows: 1
   :widths: 30 10 24 14 22

   * - Ports
     - Clock
     - Outside, max
     - Outside, min
     - Inside
   * - ``in_valid``, ``in_config``, ``in_carrier``, ``in_i``, ``in_q``
     - ``clk``
     - 3.9 ns input
     - 0 ns
     - 4.54 ns, pin to first register
   * - ``out_valid``, ``out_midpoint``, ``out_carrier``, ``out_i``, ``out_q``
     - ``clk``
     - 3.5 ns output
     - 0 ns
     - 4.94 ns, clock to pin
   * - ``out_ready``
     - ``clk``
     - 4.0 ns input
     - 0 ns
     - 4.44 ns, pin to first register
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 20 ns in ``shift``, 4.35 ns in ``func`` and ``mbist``
     - 0 ns
     - The rest of the period
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 20 ns
     - 0 ns
     - The rest of 50 ns

The stream ports keep their functional budgets in ``shift``. ``rst_n`` and
``trst_n`` have no clock and are bounded to 8.70 ns from the pin (see
`Resets`_), and ``test_mode`` is static. Every input was timed as driven by an
``sg13g2_buf_4``, and every port with a 20 fF load.

The neighbours' clock must reach their port registers when the block's
registers see the same edge on average, that is at the arrival at the ``clk``
pin plus the block's mean insertion delay at that corner. Balance the chip's
tree to that point at the slow and at the fast corner, since the mean moves
with the corner. An offset between the two clocks comes straight out of the
budgets, out of setup on one side of the boundary and out of hold on the
other. The minimum delays of 0 ns mean that the block's hold checks assume
no input change before the mean arrival, and that its outputs are checked not
to change before it.

Port structure
^^^^^^^^^^^^^^

From release 1.3 every stream, ready, test and scan port has its first or
last register within 40 um of its pin (the specification's limit is 100 um),
and the cells between pin and register
are the same in every layout: an ``sg13g2_buf_4`` at the pin and one
``sg13g2_dlygate4sd3_1`` for hold, before the register on an input and after
it on an output (``tdo`` takes the buffer alone). ``out_ready``, ``tms`` and
``tdi`` pass their own logic after these cells. The clock reaches the port
registers through fixed feeds from the clock root at the pin, so their arrival
does not follow the core's tree either. The specification's Port structure
section gives the rules, and ``make check-ports`` lists every port's
register, distance and cells (``build/checks/ports/ports.rst``).

For you this means that the port arcs of the timing models now stay put
when the core changes. Release 1.2's RTL laid out with this structure (route
27) and release 1.3 give stream, ready and scan arcs within 0.15 ns of each
other at both corners (see `Sign-off status`_). The arcs did move once,
between release 1.2 and 1.3, because release 1.2's port paths were chains of
repair buffers that followed its placement. Time your paths to the block again
with the 1.3 models.

Traffic contract
----------------

The sample stream has no ready signal. The block drops a sample only by the
rules of :doc:`interface`, and none while the input keeps to its contract
(section Traffic contract), in short:

* at most one beat per cycle and 2,048 sample beats in any 2,304 cycles
  (8 in 9),
* each active carrier at a constant rate, every interval within one cycle of
  its mean,
* while two or more carriers are active, no carrier above one sample in 9
  cycles (release 1.1: one in 18),
* ``out_ready`` low for at most 64 cycles in any 2,304.

A carrier active alone may use 8 in 9 while ``out_ready`` stays high, and one
sample in 4 cycles with the 64-cycle stall. The scheduler serves the earliest
deadline, measured from the fill time of each half, so the channelizer need
not tell the block any rate. Keep each carrier's samples at a constant rate:
a carrier that pauses in mid-half is served late until it holds 48 unclaimed
samples, and only a pause of 3,000 cycles was shown to cost nothing. Write
the coefficient rows before the first settings write, and write each
carrier's settings before its samples, because a carrier with no accepted
settings write drops its samples. The drop flags and the configuration error
can be read through the TAP (see `Test`_).

Power
-----

``make power`` gives the power of three load cases at the typical corner
(1.20 V, 25 C) in mode ``func``, on the final netlist and its extracted
parasitics, and writes each case's activity (SAIF), window and report into
``build/handoff/power``. Each case is a testbench run with seed 1, and its
activity is counted over the window that the testbench marks.

.. list-table::
   :header-rows: 1
   :widths: 12 22 9 9 9 9 9 9 12

   * - Load
     - Activity, window
     - Total
     - Internal
     - Switching
     - Leakage
     - Clock
     - Macros
     - Over full load
   * - Full
     - ``+test=workload``, 103,360 to 143,450 ns
     - 40.42*
     - 28.07*
     - 12.34
     - 0.014
     - 8.00
     - 13.84*
     -
   * - Quarter
     - ``+test=quarter``, 24,156 to 64,245 ns
     - 13.54*
     - 8.97*
     - 4.56
     - 0.014
     - 3.92
     - 3.48*
     - 33.5% (limit 40%)
   * - Idle
     - ``+test=idle``, 4,946 to 65,080 ns
     - 3.19*
     - 2.05*
     - 1.13
     - 0.014
     - 2.12
     - 0.17*
     - 7.9% (limit 15%)

All figures are in mW, from run check-10 (release 1.2, check-9: 46.28, 15.37
and 3.29 mW, clock 9.51 mW at full load; release 1.1, check-7: 41.26, 13.76
and 2.86 mW). Release 1.3 clocks each carrier's FIFO counters, start tick and
deadline through gates of their own, which took 5.9 mW off the full load, and
its port clock feeds add about 0.15 mW on the ungated tree. The clock column
is the part of the total spent in the clock network. Figures marked * are
estimates, because they rest on the SRAM views, which exist at the typical
corner with one access energy per access state; ``make power`` counts each
access in the window and charges it that energy. With the views' own
weighting of access conditions instead, the three loads come to 29.87, 10.35
and 3.05 mW. The sign-off command's figure at full load, 44.22 mW, adds the
missed access power per macro type to the views' weighting
(``runs/power-2.rst``), and its sequential power is higher than the project's
own.

Supplies
--------

The block's grid has Metal1 rails, Metal5 straps across the macros and five
pairs of TopMetal1 straps that run the full height of the die. Each strap is
tapped at the north edge and again at the south edge, so each rail has ten
taps, five on each edge, where the chip's TopMetal2 feeds it.

=============================================  ====================================================
Item                                           Value
=============================================  ====================================================
TopMetal1 straps per rail                      5 (``PDN_TAPS``)
Strap and tap width                            10.0 um (``PDN_TM1_WIDTH``)
Space between the VDD and VSS strap of a pair  10.0 um (``PDN_TM1_SPACING``)
Tap length from the die edge                   10.0 um (``PDN_TAP_LENGTH``)
Pitch of the pairs                             341.76 um, a fifth of the 1,708.80 um core width
Place                                          One pair in each fifth of the core, VDD on the west
=============================================  ====================================================

The LEF gives the exact place of every tap. Land the chip's TopMetal2 of each
rail on each of its ten taps, with TopVia2 inside the 10 by 10 um tap area.
The taps of the two rails alternate along each edge with 10 um between them,
so every tap needs its own landing. The block uses no TopMetal2, and your
TopMetal2 may cross it anywhere. TopMetal1 over the block carries the block's
own straps, so keep the chip's TopMetal1 wiring outside the outline.

Tap current
^^^^^^^^^^^

The current of each rail is the full-load power over the 1.2 V supply. Each
rail has ten taps, and the table assumes that they share its current evenly.
Because the macros lie east, the real share differs from tap to tap, and the
sign-off run's IR report holds the current of every segment if you need it.
With ``P`` the full-load power at the typical corner:

``I_rail = P / 1.2 V`` and ``I_tap = I_rail / 10``, times 1.25 for the
specification's margin.

=============================================  ========  ========  =======  ===============  ==============
Full-load power                                ``P``     Per rail  Per tap  Per rail x 1.25  Per tap x 1.25
=============================================  ========  ========  =======  ===============  ==============
Sign-off, with the missed SRAM access power    44.22 mW  36.8 mA   3.68 mA  46.1 mA          4.61 mA
(signoff-11)
``make power``, SRAM accesses counted          40.42 mW  33.7 mA   3.37 mA  42.1 mA          4.21 mA
(check-10), estimate
=============================================  ========  ========  =======  ===============  ==============

Integrate against the first row, the higher one. The SRAM views weight access
energy by the product of independent enable duties, which understates it
where the enables are one net, so sign-off's configuration adds the access
power that this leaves out, per macro type (``runs/power-2.rst``). The two
figures differ mostly in the registers' internal power. Both leave glitch
power out, because the activity comes from a zero-delay simulation.

IR drop
^^^^^^^

The specification allows a static drop of 2% per rail at 1.25 times full-load
power, which is 1.6% at the full-load workload because the drop is linear in
current. The block was held to that whole limit from its taps, with every tap
at the ideal supply. The chip's drop up to the taps adds to the block's, so
where the chip holds the whole path to the same 2%, its own grid gets what the
block leaves.

=========================  ===============  ====================  ==================
Rail, at 44.22 mW          Full load        1.25 times full load  Left of 2% (24 mV)
=========================  ===============  ====================  ==================
VDD (signoff-11)           6.54 mV, 0.545%  8.18 mV, 0.681%       15.82 mV, 1.319%
VSS (signoff-11)           7.11 mV, 0.592%  8.89 mV, 0.740%       15.11 mV, 1.260%
=========================  ===============  ====================  ==================

The full-load figures are the sign-off run's own. The drop is linear in
current, so the figures at 1.25 times full load are scaled from them.

Resets
------

Each reset acts alone. ``rst_n`` resets the functional logic and ``trst_n``
the TAP, and neither touches what the other owns.

.. list-table::
   :header-rows: 1
   :widths: 12 36 26 26

   * - Reset
     - Clears
     - Leaves alone
     - Release
   * - ``rst_n``
     - Every FIFO, the carrier enables, drop flags, configuration error,
       staging registers, scheduler, processing pipeline and skid buffer,
       from just after the second rising edge of ``clk`` after ``rst_n``
       falls. ``out_valid`` falls then.
     - The TAP, a running BIST, the coefficient rows and context words
     - Two-stage synchronizer on ``clk``. A beat at the third rising edge
       of ``clk`` after ``rst_n`` rises is accepted.
   * - ``trst_n``
     - The TAP state machine (to Test-Logic-Reset), the instruction and the
       BIST run bit. A running BIST ends as if the run bit were written 0.
     - All functional state and traffic
     - Two-stage synchronizer on ``tck``. The state machine follows ``tms``
       from the third rising edge of ``tck`` after ``trst_n`` rises.

``trst_n`` is asserted asynchronously. ``rst_n`` is taken in at rising edges
of ``clk`` in both directions by the core's synchronizer, so hold it low for
at least three rising edges of ``clk`` with ``clk`` running. It asserts the
BIST engine's and the BIST result's synchronizers asynchronously. The wires
and gates of both resets are bounded to one core period (8.70 ns) from the
pin, with no hold check. You can assert and release either at any time,
because each passes its own synchronizer. From the second rising edge after
``rst_n`` falls until the third after it rises, beats are ignored and
``out_valid`` stays low. ``rst_n`` asserted during BIST leaves the run going, and the
functional logic stays in reset until the run ends.

At power-up, assert ``rst_n`` and ``trst_n`` together. The BIST engine is
reset only while both are low, so either reset alone lets a run end in order.
In ``test_mode`` both synchronizers are bypassed and the pins reach the
registers directly.

Test
----

The test access port follows IEEE 1149.1 for its state machine, with a 4-bit
instruction register and no boundary scan. Capture-IR loads ``0001``,
Test-Logic-Reset selects ``BYPASS``, and register bits leave on ``tdo`` LSB
first. Test-Logic-Reset reached through ``tms`` leaves the run bit, and a
running BIST, as they are. Only ``trst_n`` or a written 0 ends a run. ``tdo`` changes on the falling edge of ``tck`` and is 0 outside
Shift-IR and Shift-DR.

.. list-table::
   :header-rows: 1
   :widths: 18 18 12 52

   * - Instruction
     - Code
     - Length
     - Data register
   * - ``MBIST_CTRL``
     - ``0010``
     - 1
     - BIST run bit, written at the rising edge of ``tck`` that leaves
       Update-DR
   * - ``STATUS``
     - ``0011``
     - 82
     - Read only: ``valid`` (bit 0), ``bist_done`` (1), ``bist_fail[14:0]``
       (16:2), ``config_error`` (17), ``drop[63:0]`` (81:18). Bits shifted
       in at ``tdi`` leave ``tdo`` 82 shifts later and change nothing.
   * - ``BYPASS``
     - ``1111`` and every other code
     - 1
     - Captures 0

``bist_fail`` bits 0 to 7 are the FIFO banks, 8 to 12 the context macros and
13 and 14 the coefficient macros.

Scan
^^^^

Every ``clk`` register is on one of eight chains. The TAP registers, which run
on ``tck``, are not.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Chains
     - 8, ``scan_in[k]`` to ``scan_out[k]``
   * - Length
     - 725 or 726 registers, each chain from its own ``scan_head_q[k]`` at
       ``scan_in[k]`` to its own end register at ``scan_out[k]`` (check-10),
       within the 2% target
   * - Shift clock
     - ``clk`` at 40 ns (25 MHz)
   * - ``test_mode``
     - High for the whole scan test. It bypasses the reset synchronizers.
   * - ``scan_en``
     - High to shift. It is timed with its 20 ns budget in ``shift``, so its
       fall before capture is checked, and it drives the clock gates' test
       enables.

Hold ``rst_n`` and ``trst_n`` high and static during shift, because in
``test_mode`` they reach the registers directly. The project's own scan check
shifts through every chain of the final netlist, and all eight shift intact
(check-10). In function and capture each pair of end registers passes
``scan_in[k]`` to ``scan_out[k]`` two cycles later.

Memory BIST
^^^^^^^^^^^

The BIST engine runs March C- on all 15 macros at once, both ports of every
FIFO bank included. To run it:

#. At power-up, assert ``rst_n`` and ``trst_n`` together and release them.
#. Load ``MBIST_CTRL`` and write 1 to the run bit. Traffic stops just after
   the third rising edge of ``clk`` after the ``tck`` edge that leaves
   Update-DR, and results not yet taken are lost.
#. Wait at least 10,247 ``clk`` cycles from the synchronized run bit, the
   longest run, that of a FIFO bank. This is 89.15 us at 8.70 ns, or 1,783
   ``tck`` cycles at 50 ns. Add a few cycles for the synchronizer.
#. Load ``STATUS`` and shift its 82 bits out. Check that ``valid`` and
   ``bist_done`` are 1 and every ``bist_fail`` bit is 0. Repeat the read if
   ``bist_done`` is still 0.
#. Load ``MBIST_CTRL`` and write 0. The functional logic restarts as after
   ``rst_n``, and beats are taken again from the eighth rising edge of
   ``clk`` after the ``tck`` edge that leaves Update-DR. Both counts are one
   edge later when the synchronizer takes the run bit an edge late.
#. Write the coefficient rows and every carrier's settings again, because
   BIST overwrote every macro.

The run time comes from the engine's specification in :doc:`interface`. The
testbench's ``bist`` run, which polls ``STATUS`` every 500 cycles, passes on
the final netlist in signoff-7.

Spare cells
-----------

The block holds 406 spare cells in 29 groups (0.99% of its standard cells),
placed where the logic is densest, for a functional fix in the metal layers alone. Each group has two
``sg13g2_inv_2``, one ``sg13g2_buf_2``, two ``sg13g2_nand2_1``, two
``sg13g2_nor2_1``, one ``sg13g2_a21oi_1``, one ``sg13g2_o21ai_1``, one
``sg13g2_mux2_1``, one ``sg13g2_dfrbpq_1`` and three ``sg13g2_tielo``, which
hold every input low. Their instances are named ``spare_N_CELL_K`` and
``spare_N_tie_K``, and ``build/flow/reports/spares.rpt`` gives each group's
place. No output of a spare cell is connected, none is on a scan chain, and
each is ``dont_touch``. A spare flip-flop's clock is tied low. Most leaf
buffers of the clock tree already drive 8 clock pins, the kit's fanout limit,
so a fix that uses a spare flip-flop clocks it through the group's spare
buffer from a leaf net that has room.

Hand-off views
--------------

``make handoff`` builds every view from the final layout into
``build/handoff`` and checks them. It takes about a minute on four threads.
``SHA256SUMS`` in the same folder lists every view.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - Files
     - Use
   * - GDS
     - ``kottayam_str.gds``, ``kottayam_str_nofill.gds``
     - Merge ``kottayam_str.gds`` in every case. "Fill" here means the
       kit's filler cells, which carry the wells and implants of the rows.
       The form without them has breaks in every row (NWell spaces under
       the kit's minimum) and serves only to view the logic; never merge it.
       Neither form has metal fill, so the chip's metal fill may run over the
       block. Metal density was not checked at block level.
   * - Verilog netlist
     - ``kottayam_str.v``, ``kottayam_str_lvs.v``
     - Use the first, without filler cells, for simulation and timing, and
       the second, with every cell, for LVS against the GDS. The block has
       no well-tap cells, since the kit needs none.
   * - LEF abstract
     - ``kottayam_str.lef``
     - Place and route the chip with it. It has the signal pins on Metal2
       and Metal3 and the supply taps on TopMetal1. From release 1.4 its
       obstructions cover the whole outline on Metal1 to TopMetal1, with only
       the pins and taps cut free, so a chip router can cross the block on
       TopMetal2 alone. ``make handoff`` checks that they cover at least 99%
       of the outline on each of those layers and lie over no pin. Release
       1.3's abstract left gaps on Metal2 to TopMetal1; replace it.
   * - Liberty model
     - ``kottayam_str_slow.lib``, ``_typ.lib``, ``_fast.lib``, mode ``func``
     - Time the chip with it. The port budgets are left out, so you time
       the paths to the neighbours yourself. The setup and hold arcs hold
       the block's 5% derates, and the clock-to-output arcs are nominal, so
       keep the chip's own cell derates on the model's instance. The
       recovery arcs of ``rst_n`` and ``trst_n`` are not judged by the
       check below, and the chip must bound those wires itself. Use the
       netlist for the ``shift`` and ``mbist`` modes.
   * - SPEF
     - ``kottayam_str_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Annotate the block's own nets when you time the netlist flat.
   * - SDC
     - ``kottayam_str_MODE_CORNER.sdc`` for each of ``func``, ``shift`` and
       ``mbist`` at each corner
     - Time the block alone with the netlist and SPEF, or check the chip's
       constraints against the block's. Each file stands alone and gives
       the mean clock arrival of its corner as a number.

``make handoff`` checks each view as you would use it: the LEF against the
database (outline, every pin, obstruction layers), each SDC read on the
netlist with no unmatched object, and each Liberty model read in place of
the block, whose port slacks must match the flat layout's within 50 ps.
``make check-handoff-broken`` shows each check failing on a damaged copy.

Derivative ``kottayam_str_t8``
------------------------------

``kottayam_str_t8`` is the block at 8 taps per phase, a hard block of its own
that a chip can hold beside ``kottayam_str``. Its ports, pin order, clocks,
modes, port budgets, resets, traffic contract and test access are those of
``kottayam_str``, and everything above applies to it except where this
section says otherwise. Every view names the cell ``kottayam_str_t8``, and
``make check-handoff-names LEVEL=kottayam_str_t8`` fails on a view that names
another cell, so both blocks can stand in one chip library. The two GDS files
share the kit's cells and the same via cells, with the same content from
release 1.4 of ``kottayam_str`` on. Release 1.3's GDS draws the 36 SRAM leaf
cells that both SRAM GDS files of the kit hold twice, with the same geometry;
if you still merge it, keep the kit's copy of those cells.
The figures below come from the layout of ``make signoff
LEVEL=kottayam_str_t8`` on a clean checkout of commit 38fb4c7 (run
t8-signoff-3) and from ``make handoff LEVEL=kottayam_str_t8`` on it
(t8-handoff-1), both in ``runs/release-t8-1.0.rst``.

What differs from ``kottayam_str``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - ``kottayam_str`` 1.3
     - ``kottayam_str_t8`` 1.0
   * - Die
     - 1,724.16 by 2,407.86 um
     - 1,825.92 by 2,551.50 um (4,658,835 um2)
   * - SRAM macros
     - 15
     - 16 (a sixth context macro)
   * - Standard cells (synthesis)
     - 36,063
     - 40,944
   * - ``STATUS`` length
     - 82 bits
     - 83 bits
   * - ``bist_fail`` bits
     - 15: banks 0 to 7, contexts 8 to 12, coefficients 13 and 14
     - 16: banks 0 to 7, contexts 8 to 13, coefficients 14 and 15
   * - Scan chains
     - 8 of 725 or 726 registers
     - 8 of 773 or 774 registers
   * - Mean ``clk`` arrival over every register, slow / typical / fast
     - 1.971 / 1.252 / 0.845 ns
     - 1.848 / 1.179 / 0.799 ns
   * - Full-load power, sign-off's figure
     - 44.22 mW
     - 48.26 mW
   * - Spare cells
     - 406 in 29 groups
     - 462 in 33 groups (1.00% of the standard cells)

Pins and supplies
^^^^^^^^^^^^^^^^^

The pins lie on the same edges, on the same layers and in the same order as
those of ``kottayam_str``, at the same pitches, and their positions follow
the larger outline (``make check-abstract-pins`` with
``ABSTRACT_PIN_FLAGS=--edges-only`` against release 1.3's abstract passes).
``clk`` is at y = 1,275.96 um on the west edge, the sample stream above it and
the result stream below it, and the test pins start 20.16 um east of the
south-west corner as before. The table is generated from the final DEF.

.. include:: kottayam_str_t8_pin_table.rst

Each rail has five TopMetal1 taps on the north edge and five on the south
edge, 10 by 10 um, one pair in each fifth of the 1,810.56 um core, so the
pairs stand 362.11 um apart. The taps lie at these x ranges on both edges,
from y = 0 to 10 um on the south edge and from y = 2,541.50 to 2,551.50 um on
the north edge:

====  ====================================================================
Rail  Tap x ranges (um)
====  ====================================================================
VDD   168.73-178.73, 530.84-540.84, 892.95-902.95, 1,255.06-1,265.06, 1,617.17-1,627.17
VSS   188.73-198.73, 550.84-560.84, 912.95-922.95, 1,275.06-1,285.06, 1,637.17-1,647.17
====  ====================================================================

Clock
^^^^^

The tree is built as for ``kottayam_str``, with two additions: entry buffers
at the west ends of the bank channels, and entries for the free branch in the
small-macro stack and the bank channels. The port registers take their clock
through fixed feeds one ``sg13g2_buf_1`` longer than those of
``kottayam_str``, aimed at the mean arrival over every register
(:doc:`specification`, Derivative at 8 taps). In the first two rows early
arrivals carry the 0.95 derate and late ones the 1.05 derate. The mean and the
distance from it are sign-off's, without derates.

=================================================  =================  =================  =================
Figure, ``kottayam_str_t8`` 1.0                    Slow               Typical            Fast
=================================================  =================  =================  =================
``clk`` to every register and macro                1.582 to 2.063 ns  not reported       0.681 to 0.894 ns
``clk`` to the port registers                      1.729 to 1.983 ns  not reported       0.727 to 0.837 ns
Mean ``clk`` arrival over every register           1.848 ns           1.179 ns           0.799 ns
Port registers' largest distance from that mean    0.040 ns           0.040 ns           0.034 ns
Mean ``tck`` arrival at the TAP port registers     1.008 ns           0.637 ns           0.428 ns
=================================================  =================  =================  =================

Balance the chip's ``clk`` tree to the mean arrival, which is the point that
the port budgets count from. It lies 0.123 ns earlier at the slow corner than
that of ``kottayam_str`` 1.3 (0.046 ns at the fast corner), so a chip with both
blocks drives each from its own tap of the chip's tree. The timing models'
``clk`` clock-tree arcs differ from release 1.3's by -0.284 ns (longest path)
and -0.078 ns (shortest) at the slow corner, the port data arcs by up to 0.29
ns at slow (``tms`` setup) and 0.11 ns at fast
(``make check-liberty-arcs`` against release 1.3's models, information only,
since these are different blocks).

Power and drop
^^^^^^^^^^^^^^

``make power LEVEL=kottayam_str_t8`` gives the three loads at the typical
corner, mode ``func``, on the final netlist and its extracted parasitics, with
the testbench at 8 taps and seed 1. Figures marked * rest on the SRAM views'
access energies, as for ``kottayam_str``.

.. list-table::
   :header-rows: 1
   :widths: 12 24 10 10 10 10 12 12

   * - Load
     - Activity, window
     - Total
     - Internal
     - Switching
     - Clock
     - Macros
     - Over full load
   * - Full
     - ``+test=workload``, 104,604 to 144,694 ns
     - 43.89*
     - 29.96*
     - 13.92
     - 8.03
     - 14.15*
     -
   * - Quarter
     - ``+test=quarter``, 25,269 to 65,359 ns
     - 14.30*
     - 9.44*
     - 4.85
     - 3.83
     - 3.55*
     - 32.6% (limit 40%)
   * - Idle
     - ``+test=idle``, 6,060 to 66,194 ns
     - 3.18*
     - 2.09*
     - 1.07
     - 2.04
     - 0.18*
     - 7.2% (limit 15%)

All figures are in mW, with leakage 0.015 mW in each load (run t8-signoff-3).
The sign-off command's figure at full load on the same activity is 48.26 mW,
with the missed access power of the 64x64 macros taken at 0.471 mW and of the
banks at 0.879 mW. Integrate against it: each rail then carries 40.2 mA, 4.02
mA a tap with the ten taps sharing evenly, and 50.3 mA and 5.03 mA at 1.25
times. The static drop at 48.26 mW, with every tap at the ideal supply, is:

=========================  ====================  ====================  ==================
Rail (t8-signoff-3)        Full load             1.25 times full load  Left of 2% (24 mV)
=========================  ====================  ====================  ==================
VDD                        8.00 mV, 0.667%       10.00 mV, 0.834%      14.00 mV, 1.166%
VSS                        8.10 mV, 0.675%       10.12 mV, 0.844%      13.88 mV, 1.156%
=========================  ====================  ====================  ==================

The peak lies in the channel of context macros 2 and 3, about 360 um in from
its west end (1,394, 1,123 um for VDD). The figures at 1.25 times are scaled
from the full-load ones.

Scan and BIST
^^^^^^^^^^^^^

The chains are those of ``kottayam_str``, longer: chain ``k`` runs from
``scan_in[k]`` through ``u_str.scan_head_q[k]`` to the end register
``u_str.scan_out[k]`` at ``scan_out[k]``. Chains 0 and 1 hold 774 registers and
chains 2 to 7 hold 773. ``STATUS`` is 83 bits: ``valid`` (bit 0),
``bist_done`` (1), ``bist_fail[15:0]`` (17:2), ``config_error`` (18) and
``drop[63:0]`` (82:19). Shift all 83 bits out. The BIST run takes as long as
for ``kottayam_str``, because the longest run is still a FIFO bank's, and
``make bist-detects LEVEL=kottayam_str_t8`` shows each of the 16 fail bits
flagging exactly its own macro.

Views
^^^^^

``make handoff LEVEL=kottayam_str_t8`` builds the views of the list above
into ``build/kottayam_str_t8/handoff``, each file named with
``kottayam_str_t8`` in place of ``kottayam_str``, and runs the same checks,
the name check among them. ``make check-handoff-broken
LEVEL=kottayam_str_t8`` sees each check fail on a damaged copy. The views are
of the same kind as those of ``kottayam_str`` from its release 1.4: the LEF
blocks Metal1 to TopMetal1 over the outline with the pins and taps cut free,
and in the GDS the SRAM leaf cells equal the kit's own, drawn once. The 6-tap
GDS of release 1.3 draws the 36 leaf cells that the two SRAM GDS files share
twice, so a strict merge beside the kit's SRAM GDS reports them as cells of
the same name and other content.

The testbench at 8 taps computes its coefficient rows by the rule of
``tests/cases``, whose committed rows hold 6 taps, so the power figures above
rest on those computed rows.

Sign-off status of the derivative
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.2 of ``kottayam_str_t8`` is signed off. Its layout is that of
``make signoff LEVEL=kottayam_str_t8`` on a clean checkout of commit 04b8192
(run t8-signoff-5), laid out from the checkout on release 1.0's outline and
pins. The run ended ``SIGNOFF PASS kottayam_str_t8: 30 passed`` with every own
check passed, and the release run on that layout (t8-release-3) ended
``SIGNOFF PASS`` with 32 passed and nothing pending
(``runs/release-t8-1.2.rst``).

===================================================  ======================================  ============
Check                                                Result                                  Run
===================================================  ======================================  ============
Setup and hold, every mode and corner                Worst slack +0.439 and +0.109 ns        t8-signoff-5
Pins, pin order, outline                             As release 1.0 (frozen, 3 of 3)         t8-release-3
Static IR drop at 48.66 mW                           0.692% (limit 1.6%)                     t8-signoff-5
DRC and LVS                                          Clean, LVS 11 of 11                     t8-release-3
Mutants, main bench                                  29 of 30 and 18 of 20 caught            t8-release-3
Scan shift, known outputs after reset, flat timing   Pass                                    t8-signoff-5
Idle and quarter-load power over full load           7.6% and 32.7% (limits 15% and 40%)     t8-signoff-5
Hand-off views and their checks                      Pass, abstract pins as release 1.1      t8-handoff-3
===================================================  ======================================  ============

Not checked at block level: metal density and the inside of the kit's SRAM
macros.

Sign-off status
---------------

The block is signed off at release 1.5. Its layout is that of ``make
signoff`` on a clean checkout of commit 04b8192 (signoff-17), laid out from the
checkout on release 1.4's outline and pins. The run ended ``SIGNOFF PASS
kottayam_str: 30 passed`` with every own check passed, and the release run on
the same layout (signoff-18) ended ``SIGNOFF PASS`` with 32 passed
(``runs/release-1.5.rst``). Figures elsewhere in this guide that name earlier
runs describe earlier layouts of the same floorplan.

===================================================  ======================================  =========
Check                                                Result                                  Run
===================================================  ======================================  =========
Setup and hold, every mode and corner                Worst slack +0.235 and +0.110 ns        signoff-17
Port budgets, clocks, slew, capacitance, fanout      Pass, port-register skew 0.330 ns       signoff-17
Pins, pin order, outline                             As release 1.4 (frozen, 3 of 3)         signoff-18
Testbench on the RTL and both netlists               Pass                                    signoff-18
Static IR drop at 44.39 mW                           0.612% (limit 1.6%)                     signoff-17
DRC and LVS                                          Clean, LVS 11 of 11                     signoff-18
Mutants, main bench                                  27 of 30 and 18 of 20 caught            signoff-18
Scan shift, known outputs after reset, flat timing   Pass                                    signoff-17
Idle and quarter-load power over full load           7.5% and 33.0% (limits 15% and 40%)     signoff-17
Hand-off views and their checks                      Pass, abstract pins as release 1.4      handoff-5
===================================================  ======================================  =========

The README lists the surviving mutants and what else stays open, and
``runs/release-1.5.rst`` keeps the arcs that moved against release 1.4.

Not checked at block level: metal density and the inside of the kit's SRAM
macros, which the decks take as black boxes. The power and IR figures rest on
the typical corner and leave glitch power out.

Speed grade ``kottayam_str_125``
--------------------------------

``kottayam_str_125`` is the 6-tap block closed at 8.00 ns, for a chip whose
channelizer and demodulator run the shared core clock at 125 MHz. It is a hard
block of its own with the cell name ``kottayam_str_125``, whose top wraps the
6-tap block as ``u_str`` and adds no logic. The grade and release 1.4 of
``kottayam_str`` are drop-in alternatives at one footprint: the same pins in
the same places, the same outline and supply taps, the same function and the
same port budgets in ns. They differ in the core period, in power, in the
clock schedule inside, and in the name of every cell that their views define.
Its current release is 1.1, a new layout with the fixes of release 1.5
(``runs/release-125-1.1.rst``: setup +0.109 ns, hold +0.108 ns, IR 0.692%,
idle and quarter load 7.5% and 32.8%, clock schedule leads 0.620 and
0.607 ns, ``SIGNOFF PASS`` in grade-signoff-3 and grade-release-2). The
figures below are those of release 1.0 (``runs/release-125-1.0.rst``), from
the same flow on the same floorplan, unless they name a later run.

What stays as release 1.4
^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - As release 1.4 of ``kottayam_str``
   * - Pins and pin order
     - The 92 pins of release 1.4 (90 signal pins and the ``VDD`` and ``VSS``
       taps) with the same names, edges, layers, shapes and order. Sign-off's
       frozen check holds them to release 1.4's start file
       (``signoff/kottayam_str_125.start.def``, written by ``make
       grade-start``), and ``make check-release-pins`` holds the placed
       design to them.
   * - Outline
     - 1,724.16 by 2,407.86 um, with the same core and rows. The chip's
       floorplan, its TopMetal2 landings on the ten taps of each rail and
       its routes to the pins serve both cells.
   * - Function and interface
     - The same function at 6 taps, with the same testbench and reference
       model, traffic contract, resets, TAP, 8 scan chains and BIST
       (:doc:`interface`). The grade's top sets two parameters of the block
       (``BANK_BIST_COPY``, ``SETTINGS_COPY``), which add 37 copies of
       registers that hold their originals' values in every cycle.
   * - Port budgets in ns
     - 3.9 ns input on the sample stream, 3.5 ns output on the results and
       ``out_valid``, 4.0 ns input on ``out_ready``, 20 ns on the test pins
       against ``tck``, each counted from the mean clock arrival at the
       block's registers (see `Port budgets`_).
   * - Other clocks and margins
     - ``clk`` at 40 ns in ``shift``, ``tck`` at 50 ns, 0.26 ns of setup and
       0.05 ns of hold uncertainty, 5% derates, the slow, typical and fast
       corners.

What differs
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Item
     - ``kottayam_str`` 1.4
     - ``kottayam_str_125``
   * - Cell name in every view
     - ``kottayam_str``
     - ``kottayam_str_125``, and none of the other levels' names as a
       module, cell or structure
   * - ``clk`` period in ``func`` and ``mbist``
     - 8.70 ns
     - 8.00 ns
   * - Inside share of the stream budgets at the slow corner
     - 4.54, 4.94 and 4.44 ns
     - 3.84 ns pin to first register on the samples, 4.24 ns clock to pin on
       the results, 3.74 ns pin to first register on ``out_ready``
   * - Scan ports in ``func`` and ``mbist``
     - 4.35 ns, half the period
     - 4.0 ns, half the period
   * - Bound on ``rst_n``, ``trst_n`` and the TAP crossings
     - 8.70 ns
     - 8.00 ns
   * - Clock schedule inside
     - One balanced tree, port registers on fixed feeds
     - The coefficient macros' ``A_CLK`` leads their capture registers by
       0.60 ns, within 0.15 ns at the slow corner (0.623 and 0.625 ns
       measured)
   * - Mean ``clk`` arrival over every register, slow, typical and fast
     - 1.971, 1.252 and 0.845 ns (signoff-11)
     - 1.902, 1.212 and 0.821 ns
   * - Full, quarter and idle power, sign-off's full-load figure, IR drop
     - See `Power`_ and `IR drop`_
     - 44.41, 14.74 and 3.40 mW (``make power``, typical corner); 48.53 mW
       at sign-off; IR drop 0.682% (VDD) and 0.647% (VSS) at that load
   * - Standard cells and area
     - 36,085 cells (synthesis)
     - 36,232 cells (synthesis), 51,302 standard cells placed besides
       fillers, 818,681 um2 of cell area

Power rises with the clock rate, because the same accesses and toggles come
8.70/8.00 times as often. Size the chip's supply to the grade's own figures, which ``make
power LEVEL=kottayam_str_125`` gives at the typical corner with the
testbench running at 8.00 ns.

Clock schedule
^^^^^^^^^^^^^^

The grade's tree does not balance every sink. It clocks the two coefficient
macros earlier than the registers that capture their read data, so that a
coefficient read gets more of the period. No register is clocked late, so
the scan links keep the balanced tree's hold. The
schedule is built into the tree, so the timing models and the stand-alone
SDC files need no latency of yours. ``make check-clock-schedule
LEVEL=kottayam_str_125`` compares the propagated arrival at the scheduled
pins with the schedule. At the slow corner the two macros take ``clk`` at
1.345 and 1.347 ns and their capture registers at a mean of 1.969 and
1.972 ns. The paths out of the macros keep +1.549 ns of hold at the fast
corner, so the schedule needed no hold cell.

For the chip the schedule changes only what the port budgets count from. The
neighbours' clock must still reach their port registers at the mean arrival
over the block's registers, which you take from the grade's stand-alone SDC
files at each corner. Balance each cell to its own mean, since the two cells'
means differ.

Dropping in the grade
^^^^^^^^^^^^^^^^^^^^^

To use the grade in the place of release 1.4, instantiate ``kottayam_str_125``
with the same port connections and take its whole set of views from
``build/kottayam_str_125/handoff``, with ``kottayam_str_125`` in place of
``kottayam_str`` in every file name. Never mix views of the two cells: the
grade's layout differs from release 1.4's in every layer, so one cell's GDS
with the other's netlist, timing model or parasitics is wrong. Time the
neighbours' paths to the block again with the grade's models at 8.00 ns.
The timing models' arcs differ from release 1.4's (``make check-liberty-arcs
REFERENCE_TOP=kottayam_str``): the ``clk`` tree's earliest path is 0.384 ns
shorter at the slow corner (the early coefficient macros), the ``tck`` tree
0.375 ns longer and the TAP pins' arcs up to 0.466 ns with it, ``out_q``
0.208 ns later, and the stream inputs and ``out_ready`` within 0.142 ns.

Both cells can stand in one chip library. ``make check-handoff-names`` reads
each view of a level (GDS, LEF, Liberty at the three corners, both netlists,
SPEF and the SDC files) and fails if the view names another cell as its top or
holds the name of either other level as a module, cell, library or structure.
Synthesis flattens the block, so the netlists hold one module, and the GDS
holds the grade's top cell, the kit's cells and the via cells of the merge.
``make check-handoff-names-broken`` sees the check fail on a Liberty model and
on a GDS whose leaf structure is renamed to each other level.
