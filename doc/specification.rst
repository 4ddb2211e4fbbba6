Kottayam-STR specification
==========================

Kottayam-STR is the symbol timing recovery front end of an MF-TDMA satellite
hub burst receiver. It serves up to 64 return-link carriers of different
symbol rates. The channelizer sends it 12-bit complex samples tagged with a
6-bit carrier number, at most one per cycle and 8 in 9 on average. The block
stores each carrier's samples, processes one carrier at a time in bursts of
32 samples, and sends the demodulator two interpolated samples per symbol,
each with its carrier number and an on-time or midpoint label.

The block is one flat level, ``kottayam_str``, in IHP SG13G2 at 115 MHz
(8.70 ns), with about 31,000 standard cells in release 1.1, 38,900 in
release 1.2 and 36,100 in release 1.3, and 15 SRAM macros at the planned 6 taps per phase. What is seen at the ports and in the test registers,
including the exact arithmetic of every result, is in :doc:`interface`. This
document is the plan: how the block is built, clocked, laid out, powered and
tested.

Data flow
---------

A sample beat is written to its carrier's FIFO. When a FIFO holds a complete
burst of 32 samples, the scheduler restores that carrier's context, streams
the samples through the shared interpolator and the timing loop, and writes
the context back. Configuration beats share the input stream and write the
coefficient rows and the carrier settings.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Function
   * - Input stage
     - ``input_stage``
     - Port registers, sample and configuration split
   * - Configuration
     - ``config_decoder``
     - Assembles configuration beats, checks settings, writes coefficient
       rows and carrier settings
   * - FIFO control
     - ``fifo_control``
     - Per-carrier counts, enables and drop flags, bank writes
   * - FIFO banks
     - ``fifo_bank`` (8)
     - One two-port 512x32 macro each, with its write and capture registers
   * - Processing branch
     - ``burst_processor``
     - Holds the scheduler, stores, read mux and timing loop below
   * - Scheduler
     - ``scheduler``
     - Burst selection, context sequencing, macro and branch enables
   * - Read mux
     - ``read_mux``
     - Pipelined 8:1 selection of the banks' capture registers
   * - Context store
     - ``context_store``
     - Five 64x64 macros (six at 8 taps), a 320-bit word per carrier (384
       bits at 8 taps)
   * - Coefficient store
     - ``coefficient_store``
     - Two 64x64 macros, one 128-bit row per phase
   * - Interpolator
     - ``interpolator``
     - Tap window, complex-by-real multiply-accumulate, rounding
   * - Timing loop
     - ``nco``, ``gardner_detector``, ``loop_filter``
     - Phase accumulator, timing error, proportional-integral filter
   * - Output stage
     - ``output_stage``
     - Skid buffer and the valid/ready port
   * - Test access
     - ``tap_controller``, ``mbist_controller``
     - IEEE 1149.1 TAP, March C- engine on every macro
   * - Wrappers
     - ``clock_gate``, ``reset_sync``, ``bit_sync``, ``sram_2p_512x32``,
       ``sram_1p_64x64``
     - The only places where kit cells and macros are instantiated

The sizing parameter is ``TAPS``, the taps per phase, from 4 to 8. It sets the
tap window, the number of multipliers and the context width, never the
throughput. At 8 taps the context word needs a sixth macro, so the block has
15 SRAM macros for TAPS 4 to 7 and 16 at TAPS = 8, and the BIST status has a
fail bit for each.

Burst pipeline
--------------

A burst reads 32 samples from one bank, one per cycle. The scheduler picks
the next carrier at the earliest six cycles before the current burst's last
read and has its context read and staged in time, so a switch to another
carrier costs nothing when the pick is not delayed. A pick rests for two
cycles after any claim or settings write, so the five cycles from position 26
to 30 of the running burst leave room for one settings write without a gap.
Full load is 32 samples every 36 cycles (8 in 9), which leaves 4 cycles in 36
for output stalls and coefficient writes. A carrier picked again straight
after its own burst continues in place.

Coefficient row holds
^^^^^^^^^^^^^^^^^^^^^

The coefficient store writes a row in a cycle without an interpolator read.
A row that waits for such a cycle holds the pipeline for one cycle when it
reaches age ``TAPS - 3``, and a row's last word that meets a row not yet
written holds it in the cycle of that word, in which the waiting row is
written from the decoder's register. Every hold writes one waiting row and
every row is written once, so the branch loses at most one cycle per row.
A hold costs nothing in a cycle in which the branch has stopped for
``out_ready``, because no read then takes place and the row goes in. Under
release 1.3's rule, with the last words of two rows at least ``TAPS`` beats
apart, a row never meets the one before it, and only the hold at the last
age remains (``make trace-release`` finds the ports of release 1.3 and the
current RTL equal in every cycle of the twelve bench runs).

A configuration beat takes one cycle of the input, like a sample, and a row
takes at least one beat, so the branch needs at most one cycle for every beat
of either kind. At the full rate the input carries at most 2,048 samples in
2,304 cycles, so at most 256 beats of the window are configuration beats,
and the branch needs at most 2,048 + 256 = 2,304 cycles for it. That is 64
bursts at 36 cycles, and over any 36 cycles at 8 in 9 it is 32 samples and
at most 4 rows, 32 + 4 = 36 cycles. Bursts therefore still take at most 36
cycles per 32 samples with rows in the stream, under either rule.

The 4 cycles in 36 are also the ones in which the branch catches up after a
stall. With a row on every free beat none is left, and the 64-cycle stall
then drops samples, under release 1.3's rule as well, since the free beats
of an input at 8 in 9 can lie 9 cycles apart. A row costs the branch what a cycle of
``out_ready`` low costs, so rows written during traffic must share the
stall's 64 cycles in any 2,304, as :doc:`interface` states. Below the full
rate the free beats are many, and rows closer than ``TAPS`` beats, which
release 1.3 did not allow, can hold the branch in most cycles. A burst then
takes far longer than 36 cycles, and a fast carrier can drop samples even
without a stall.

``model/contract.py --rows N`` puts a one-word row, the worst case, on every
free beat at least ``N`` cycles after the last, each holding the branch for
the cycle after its beat. With ``--stall`` the stall length changes. The
runs at commit 49ee618 gave the following (case counts in
runs/trace-release-1.rst):

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - Rows
     - Stall
     - Longest burst at 8 in 9 without a stall
     - Result
   * - None (``make contract``)
     - 64
     - 32
     - no drop
   * - On every free beat (``--rows 1``)
     - 64
     - 36
     - drops with the stall at 8 in 9, and below the full rate also without
       a stall (1/18 among carriers at 1/530, bursts of 512 cycles)
   * - At least 6 cycles apart, release 1.3's rule at 6 taps (``--rows 6``)
     - 64
     - 36
     - drops only in cases with the stall
   * - At least 36 cycles apart (``make contract-rows``)
     - 0
     - 33
     - no drop
   * - At least 72 cycles apart (``make contract-rows``)
     - 32
     - 33
     - no drop

FIFO counts and slot release
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The FIFO control keeps for each carrier the half at the head of its FIFO, the
number of claimed bursts (0 to 2) and the unclaimed count (0 to 64). The
scheduler reports the carrier of the burst being read and how many of its
samples have been read so far, and the FIFO control subtracts that number for
the carrier. The stored count that decides a drop is therefore

.. math::

   \mathit{stored} = 32 \cdot \mathit{claimed} + \mathit{unclaimed} - \mathit{read}

and a slot is free from the cycle after its sample is read. The write slot
stays ``{head ^ claimed[0] ^ unclaimed[5], unclaimed[4:0]}``, because the ring
order of the slots does not change. A sample written into the half being read
lands only in a slot already read, since the stored count stays below 64. The
read count returns to 0 in the cycle in which the burst's completion lowers
the claimed count, so the two never count the last slot twice. The bank write
follows the acceptance by two edges and the read was sampled an edge before
it, so a slot is never written and read in the same cycle.

In release 1.1 a burst kept its 32 slots until its last read, so a carrier
waiting behind other bursts had only its other 32 slots, and had to absorb
its own burst's 32 cycles as well. With 16 carriers at one sample in 18 cycles
that fill together and a 64-cycle stall, the last carrier picked waits 15
bursts and the stall, 544 cycles, and reaches 63 stored in the 1.1 RTL, one
short of a drop. With 12 carriers at 1/18 and 16 at 1/72 that take every slot
of the input, a burst of a slow carrier can sit in front of the fast ones,
and the 1.1 RTL drops samples (review row 40). With the release at each read,
the carrier's stored count peaks when its burst starts and falls by one per
cycle from then on, so its own burst no longer counts against it.

Deadline order
^^^^^^^^^^^^^^

The 1.1 rule served the carrier with the most unclaimed samples. Slow
carriers that fill together keep gaining samples while they wait, so a fast
carrier had to gather almost a full FIFO before it won (a carrier at a ninth
of the beats among 63 slow ones dropped samples even with ``out_ready``
high). The scheduler now serves the earliest deadline, where a burst's
deadline is the time at which the other half of its FIFO would fill at the
rate at which this half filled. The rule needs no rate setting, since the
fill time of the half is measured.

A 14-bit counter runs on ``clk`` from the core reset, and its bits 13:5 are
the tick (32 cycles). The FIFO control records, for each carrier, the tick of
the first sample of the filling half (9 bits), the half's age in steps of 128
ticks (2 bits, saturating), and the deadline of the oldest unclaimed burst
with a bit that says whether it has one (9 bits and 1). These registers sit on a clock branch of
their own, enabled by a sample beat or an age step, and each carrier's are
written only by its own samples and by the age steps.

Three rules keep the deadlines honest, each found by the review of the first
form of the plan (rows 41 to 43):

* A fill time above 127 ticks (4,064 cycles, one sample in 131 cycles) gives
  no measured deadline. Capping it instead made a wave of slow carriers look
  due long before they were, and they then beat fresh deadlines of fast
  carriers.
* A half that saw two age steps took at least 128 ticks, whatever the 9-bit
  difference says, so a carrier slower than one sample in 528 cycles cannot
  wrap its fill time to a short one.
* The sample that brings a carrier to 48 unclaimed samples dates it again
  from the 16 samples of its filling half: the deadline becomes the time at
  which it would hold 63 samples at their rate, at most 127 ticks ahead, and
  the carrier has a deadline from then on. This serves a carrier that paused
  in mid-half, whose fill time then overstates its interval, and the slow
  carriers without a measured deadline, which have 1.5 halves waiting by
  then and at least 2,227 cycles more before they would drop. Such a carrier
  goes before the others only with the earlier deadline, so a wave of slow
  carriers that reach 48 together cannot hold back fast carriers whose
  deadlines fall due (review row 83).

The pick compares keys of eligibility, the deadline bit, the deadline and a
round-robin bit through the same two-stage tree as before: eight groups of
eight reduced and registered, then the eight group winners. Two deadlines are
compared by the sign of their 9-bit difference, which orders every pair
within 256 ticks (8,192 cycles). A deadline lies at most 4,064 cycles ahead
when it is set, and within the contract a burst is served within a few
hundred cycles of its deadline, so every pair compared is in range.

Requests under the new rules:

* A settings write discards the unclaimed samples. Bursts already claimed run
  to their end and free their slots at each read as usual. The next sample,
  or one in the same cycle, starts a new half with a new start tick and age,
  and the carrier's deadline and class are rewritten before it can be
  eligible again, because eligibility needs a completed half.
* A BIST start holds the functional logic in reset. The counts, the ticks,
  the ages, the deadlines and the cycle counter are cleared, and every carrier starts
  empty and disabled after BIST, as in 1.1.
* A reset in mid-burst clears the same state. The read count is cleared with
  the scheduler, so no slot is freed twice.

For each sample the NCO adds its step to the output-time accumulator in one
cycle (a 24-bit add and select). When an output instant falls before the
sample, the top 6 bits of its fraction address one of 64 coefficient rows.

Timing loop
^^^^^^^^^^^

The NCO's phase register holds the output instant, and its bits 19:14 are
the coefficient row, so it is the loop's coefficient address register. The
path from the interpolant register back to it takes 7 cycles, which meets
the architecture's limit of 7 with no cycle to spare:

.. list-table::
   :header-rows: 1
   :widths: 12 52 36

   * - Cycle
     - Register loaded
     - Module
   * - 0
     - Interpolant (``result_i``, ``result_q``)
     - ``interpolator``
   * - 1
     - Difference from the last on-time interpolant, and the midpoint
     - ``gardner_detector``
   * - 2
     - Products with the midpoint
     - ``gardner_detector``
   * - 3
     - Timing error
     - ``gardner_detector``
   * - 4
     - Proportional and integral terms, integrator
     - ``loop_filter``
   * - 5
     - Correction
     - ``loop_filter``
   * - 6
     - Step less the correction
     - ``nco``
   * - 7
     - Phase, with the coefficient row
     - ``nco``

A sample's own phase update and its coefficient read happen at the same
edge, when the sample leaves the NCO stage. Its interpolant reaches the
interpolant register 5 cycles later, after the coefficient capture, the
multiply, the pair sums, the sum and the rounding. A burst feeds one sample
per cycle, so the first phase update that uses the correction from sample
``n`` is that of sample ``n + 12``, 5 + 7 cycles after the update of sample
``n``. This is the 12-sample delay of the loop in :doc:`interface`. Every
stage holds in the same cycles, so output stalls and coefficient holds do not
change it. One cycle more anywhere on the path would make the delay 13
samples. The testbench measures the delay at the result port by replaying the
results of carrier 10, whose step of 1.6 samples puts strobes on neighbouring
samples, with delays of 11, 12 and 13 samples. Only 12 gives every result, at
4, 6 and 8 taps (run single). A carrier at a step of exactly 2 samples strobes
on one parity of samples only and cannot tell 11 from 12.

A correction that would land in the carrier's next burst is held and applied
at position 11 of that burst, so every result is the same whether the
carrier's bursts run back to back or with its state stored in between. The
exact rule is in :doc:`interface`.

When another carrier's burst starts, the previous carrier's state moves to a
retiring register set. Updates still in the loop pipeline land there, and the
set is written back, with the macros' bit masks so the settings fields are
untouched, at most 14 cycles after the carrier's last sample. A carrier is
restored only after its own write-back.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 34 8 42

   * - Store
     - Macro
     - Count
     - Use
   * - Sample FIFOs
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 8
     - Port A writes, port B reads. Carrier ``c`` is in bank ``c mod 8`` at
       rows ``{c div 8, slot}``, I and Q in 24 bits.
   * - Context
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 5 (6 at 8 taps)
     - 320 bits per carrier (384 at 8 taps) at address ``c``. One read and
       one write per burst, settings writes in free cycles.
   * - Coefficients
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 2
     - One 128-bit row per phase, eight 16-bit taps. One read per output,
       one atomic row write.

Every macro sits behind a wrapper that ties ``A_DLY`` and ``B_DLY`` high and
brings out the BIST port. The macro clock is never gated: ``CLK`` and
``BIST_CLK`` share the ungated trunk, and the memory enable is raised only for
an access. The macros' Liberty views charge access energy to the clock pin
under conditions on the enables. Gating the clock as well would apply the
access rate twice and understate power.

A two-port read takes 6.56 ns from clock to output at the slow corner, so each
bank's data is captured by a register row placed against its pin edge, and
the 8:1 read mux works from those registers in the following cycles.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 32 44

   * - Clock
     - Port
     - Period
     - Notes
   * - ``clk``
     - ``clk``
     - 8.70 ns in ``func`` and ``mbist``, 40 ns in ``shift``
     - Core clock, system-synchronous with both west neighbours
   * - ``tck``
     - ``tck``
     - 50 ns in every mode
     - TAP clock, asynchronous to ``clk``

Setup uncertainty is 0.26 ns and hold uncertainty 0.05 ns on both clocks.
Every mode is closed at the slow corner (1.08 V, 125 C) with maximum RC, and
hold also at the fast corner with minimum RC, with 5% derates on cells and
nets. The modes differ only in their case analysis:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Mode
     - Held
   * - ``func``
     - ``scan_en`` and ``test_mode`` low
   * - ``shift``
     - ``test_mode`` high. ``scan_en`` is timed with its 20 ns budget, so its
       fall before capture is checked.
   * - ``mbist``
     - ``scan_en`` and ``test_mode`` low, the BIST engine driving the macros'
       BIST ports

Root-level clock gates serve the FIFO write branch, the tick stamps, the
processing branch, the configuration branch, the result branch and the BIST
engine. Every gate enable is a register output one cycle ahead. The 1,344
stamp registers of release 1.2 have a branch of their own, enabled by an
accepted-sample beat, because on the FIFO branch they doubled its sinks and
its tree grew by a level, which moved every arrival about 0.2 ns later. Local gates serve the bank capture rows,
the context word and the TAP snapshot. The BIST branch is enabled by the
synchronized TAP run bit or by the engine's busy flag, so an exit forced by
``trst_n`` still gets the clock edges that it needs. Clock gates take
``scan_en`` on their test enable.

Clock distribution
^^^^^^^^^^^^^^^^^^

``clk`` enters at the middle of the west edge, between the two streams, where
the pin order of release 1.0 puts it (y = 1,204 um). Its 4,426 sinks cover the
whole core: the write and capture registers of the banks lie in the two bank
channels, 1,870 um apart, the processing registers in the middle band and in
the spaces between the small macros, and the clock pins of the 15 macros along
the bank and stack edges. The farthest sink, at the east end of the north
channel, is 2,650 um from the pin along a route. At the slow corner a tree stage
of ``sg13g2_buf_8`` or ``sg13g2_buf_16`` costs 0.13 to 0.18 ns, while 600 um of
wire adds about 0.02 ns. The number of stages therefore sets the insertion
delay, and the tree is planned for few, strong stages that lie far apart.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Plan
   * - Entry
     - From release 1.3 a root buffer (``sg13g2_buf_16``, ``port_clk_root``)
       stands at the pin, placed by ``flow/ports.tcl``, and drives only the
       column of root-level gates, in which the free branch has a buffer of
       its own (``clock_free_root``). The tree builder places each of its
       buffers at the centre of the cells that it drives. With the free
       branch's sinks on the root's net, its root stood 106 to 510 um inside
       the core from one layout to the next, the gates were fed back from
       there, and every sink came up to 0.2 ns later where it stood far in.
       The column fixes the top of the tree at the cost of two stages on the
       free branch (Clock at the port registers). Below the root the first
       levels run east on ``sg13g2_buf_16`` cells. No separate
       trunk leads to the middle of the sinks. The far sinks lie east of the
       middle, so a trunk would lie on their way, but its cells add stages that
       a tree from the pin shares with its branching, and the near sinks are
       padded up to the far ones in either case. Tried at the tree stage on the
       placement of release 1.0, a trunk of ``sg13g2_buf_16`` cells on Metal4
       and Metal5 to the middle (989, 1,204 um) made every sink 0.2 to 0.3 ns
       later (``runs/clock-1.rst``).
   * - Root-level gates
     - In a column 20 um inside the west edge beside the pin, one row each,
       with the free branch's buffer in the next row, placed by
       ``flow/place.tcl`` before the first placement. Every gated
       branch then starts at the root, as the free branch does. A gate at its
       branch's centre would be a leaf of the free tree, and its branch would
       carry the free tree's depth as well as its own.
   * - Local gates
     - With their sinks, which lie within 200 um of one another, as leaves of
       the root branches. A local gate that stands inside the stack of small
       macros is moved to the stack's west edge.
   * - Tree below the gates
     - Built by the tree builder from ``sg13g2_buf_8`` and ``sg13g2_buf_16``,
       stages up to 600 um apart, leaf clusters of at most 8 sinks within 150
       um, and a leaf slew aim of 0.15 ns at the slow corner (about 0.1 ns at
       the typical corner, where sign-off allows 0.15 ns). A rule of double
       width and spacing goes on the upper half of its levels
       (``CTS_APPLY_NDR``), where the routes leave room for it.
   * - Macro stack
     - A small macro is 784 um wide and blocks Metal1 to Metal4, and Metal5
       runs east and west only, so a wire between two spaces of the stack runs
       round the stack's west end. Each space therefore takes the clock from a
       buffer 10 um west of the stack, one for each clock net with sinks in the
       space, placed by ``flow/cts.tcl`` before the tree is built. The tree
       builder grows the tree below each of these buffers inside its space and
       reaches the buffer itself from the west.
   * - Wires
     - The tree's inner nets route on Metal4 (vertical) and Metal5
       (horizontal), which have free tracks over the logic (17% and 14% used
       after global routing). Metal2 to Metal5 have the same sheet resistance,
       so the choice is about room, not speed. The leaf nets, which reach
       register pins, route as signals. The tree builder prices clock wires as
       Metal4, whose values lie close to the extracted wires of every layer.
       With the platform's default clock wire values, which are four times as
       resistive, it balanced the tree against wires that were not routed.
   * - Balance
     - The builder balances the gated branches against the free branch,
       counting each gate's own delay of about 0.2 ns, and treats the macros'
       clock pins as register pins.
   * - Scan chain ends
     - From release 1.3 chain ``k`` begins on ``scan_head_q[k]`` and ends on
       ``scan_tail_q[k]``, registers of their own on the free branch (see Port
       structure). Up to release 1.2 each chain began and ended on the
       root-clocked register nearest its pins, which changed with every
       netlist. In release 1.0 a chain ended on the context word's gated
       branch, and that register was the latest port register.

The figures below were estimated from these distances and stage delays before
the layout, and checked at the tree stage on release 1.0's placement. The
window is the latest late arrival times 1.05 less the earliest early arrival
times 0.95, at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Estimate
     - Release 1.0
   * - Stages from pin to sink
     - 9 to 12 (560 leaf clusters under levels of up to 4, and 5 stages of
       600 um to the farthest sink, shared with those levels)
     - 17 to 23
   * - Insertion delay, the tree's own spread included
     - 1.7 to 2.0 ns (0.08 ns at the pin, 0.13 to 0.18 ns a stage, 0.3 ns
       of skew allowed to the builder)
     - 2.6 to 3.9 ns
   * - Window over every register and macro
     - 2.0 x 1.05 - 1.7 x 0.95 = 0.49 ns, with 0.3 ns left for routing
     - 1.29 ns
   * - Port registers from their mean
     - within 0.2 ns, mean about 1.9 ns
     - 0.493 ns, mean 3.074 ns
   * - Tree buffers
     - about 850, on about the same length of clock wire
     - 1,530

The table gives the insertion delay of ``clk`` from the port to the register
and macro clock pins, from the earliest early arrival to the latest late one,
with the early arrivals derated by 0.95 and the late ones by 1.05, for the
signed-off layouts of release 1.0 (run signoff-5) and release 1.1 (run
signoff-7). ``make check-timing`` writes it for each branch, one corner a
session, into ``build/checks/timing/func.CORNER/clock_branches.rpt``. The
neighbours share ``clk`` system-synchronously, so chip integration balances
their trees against the mean arrival at the port registers, from which the
port budgets count.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Sinks of ``clk``
     - 1.0, slow
     - 1.1, slow
     - 1.0, fast
     - 1.1, fast
   * - Free branch (macros and ungated registers)
     - 2.566 to 3.776 ns
     - 1.469 to 2.035 ns
     - 1.038 to 1.522 ns
     - 0.610 to 0.920 ns
   * - Processing branch, ``u_pipe_gate``
     - 2.751 to 3.752 ns
     - 1.643 to 1.948 ns
     - 1.174 to 1.669 ns
     - 0.710 to 0.835 ns
   * - FIFO write branch, ``u_fifo_gate``
     - 2.754 to 3.666 ns
     - 1.641 to 1.916 ns
     - 1.167 to 1.529 ns
     - 0.712 to 0.848 ns
   * - BIST branch, ``u_bist_gate``
     - 2.877 to 3.472 ns
     - 1.647 to 2.004 ns
     - 1.192 to 1.464 ns
     - 0.707 to 0.881 ns
   * - Configuration branch, ``u_config_gate``
     - 2.848 to 3.200 ns
     - 1.652 to 1.857 ns
     - 1.208 to 1.357 ns
     - 0.716 to 0.806 ns
   * - Result branch, ``u_output_gate``
     - 2.869 to 3.198 ns
     - 1.637 to 1.819 ns
     - 1.209 to 1.349 ns
     - 0.701 to 0.780 ns
   * - Context word, ``u_word_gate``
     - 3.239 to 3.859 ns
     - 1.682 to 1.945 ns
     - 1.335 to 1.589 ns
     - 0.711 to 0.812 ns
   * - TAP snapshot, ``u_snapshot_gate``
     - 2.787 to 3.100 ns
     - 1.623 to 1.832 ns
     - 1.154 to 1.282 ns
     - 0.686 to 0.776 ns
   * - Bank capture rows, 8 local gates
     - 2.861 to 3.381 ns
     - 1.651 to 1.922 ns
     - 1.169 to 1.377 ns
     - 0.689 to 0.817 ns
   * - Every register and macro
     - 2.566 to 3.859 ns
     - 1.469 to 2.035 ns
     - 1.038 to 1.669 ns
     - 0.610 to 0.920 ns

The window over every register and macro is 0.566 ns at the slow corner in
release 1.1, against 1.29 ns in release 1.0 and the estimate of 0.49 ns. The
tree has 851 buffers in 8 to 11 stages. The mean arrival that the port
budgets count from is 1.777 ns at the slow corner, 1.134 ns at the typical
corner and 0.766 ns at the fast corner in release 1.1 (3.074, 1.924 and
1.291 ns in release 1.0), and the 82 port registers lie within 0.132 ns of it
at the slow corner (0.493 ns in release 1.0).

Release 1.2 keeps this plan with 5,835 sinks of ``clk``, 1,409 more than 1.1,
and the stamp registers on a root gate of their own. Its tree has 1,073
buffers in 9 to 12 stages, the window is 0.630 ns at the slow corner (1.516 to
2.146 ns), and the mean arrival at the 82 port registers is 1.809 ns at slow
and 0.773 ns at fast, within 0.032 ns of release 1.1, with the port
registers within 0.107 ns of it (signoff-9, ``runs/route-23.rst``).

``rst_n`` is taken in through ``reset_sync_edge``, a two-stage synchronizer on
``clk`` in both directions, so the core reset asserts and releases just after
a ``clk`` edge. The registers that drive the coefficient and context macros,
whose contents outlive ``rst_n``, then change only in the cycle after a timed
edge, and no edge can catch a row or its address half cleared (review row
84). The functional reset is also held while BIST runs, at once, through the
synchronizer's clear from the BIST engine's busy register. ``trst_n`` resets the TAP
alone. In ``test_mode`` the synchronizers are bypassed so scan controls the
resets.

The only crossings between ``clk`` and ``tck`` are the BIST run bit, which
enters the core through ``bit_sync``, and the status snapshot, a request and
acknowledge pair through ``bit_sync`` in each direction that qualifies the
holding register.

Port structure
--------------

From release 1.3 the timing of every stream, ready, test and scan port is set
by a fixed structure at its pin rather than by the placement of the core.
Each such port has its first or last register at its pin, in the corridor
west of the banks for the stream ports and along the west end of the south
edge for the test ports. Between pin and register there are only the cells
that this plan names, placed by ``flow/ports.tcl`` at fixed offsets from the
pin and marked ``dont_touch``, so repair never adds, sizes or removes a cell
there. The core side of each register, which the core's placement decides, is
a net like any other and repair buffers it as usual. A change of the core
therefore moves the paths inside the block but not the port arcs that a
neighbour sees.

.. list-table::
   :header-rows: 1
   :widths: 22 38 16 24

   * - Ports
     - First or last register
     - Clock
     - Place
   * - ``in_valid``, ``in_config``, ``in_carrier``, ``in_i``, ``in_q``
     - ``u_input_stage``: ``valid_q``, ``config_q``, ``carrier_q``, ``i_q``,
       ``q_q``, one a pin
     - ``clk``, free branch
     - West edge, in the row of its pin
   * - ``out_valid``, ``out_midpoint``, ``out_carrier``, ``out_i``, ``out_q``
     - ``u_output_stage``: ``out_valid_q``, ``out_data_q``, one a pin
     - ``u_output_gate``
     - West edge, in the row of its pin
   * - ``out_ready``
     - The 32 output registers (their load enable), ``skid_valid_q`` and
       ``stall_q``
     - ``u_output_gate``
     - ``skid_valid_q`` and ``stall_q`` beside the ``out_ready`` pin
   * - ``scan_in[k]``, ``scan_out[k]``
     - ``scan_head_q[k]`` and ``scan_tail_q[k]`` of the top level
     - ``clk``, free branch
     - South edge, at the chain's pins
   * - ``tms``, ``tdi``, ``tdo``
     - ``u_tap_controller``: the registers that ``tms`` and ``tdi`` reach
       (``state_q``, ``ir_q`` and ``request_q`` at ``tms``, ``ir_shift_q[3]``
       and the first and last bits of ``dr_shift_q`` at ``tdi``), ``tdo_q``
       at ``tdo``
     - ``tck``
     - South edge
   * - ``rst_n``, ``trst_n``
     - ``stage1_q`` and ``stage2_q`` of the reset synchronizers
       (``u_core_reset_sync``, ``u_result_reset_sync``, ``u_test_reset_sync``
       at ``rst_n``, ``u_tap_reset_sync`` at ``trst_n``)
     - ``clk``, ``tck``
     - South edge

Every register in the table must lie within 100 um of its pin, centre to
pin. ``scan_en``, ``test_mode``, ``clk`` and ``tck`` have no port register.
``scan_en`` is static in each mode and reaches the scan flops through a
buffer tree, and ``test_mode`` is held by case analysis.

Cells between pin and register
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``flow/ports.tcl`` inserts these cells, fixes them and their registers beside
the pins, and marks the cells, the nets that join them and the registers
``dont_touch``. The count of delay cells is ``PORT_HOLD_CELLS`` for inputs
and ``PORT_OUTPUT_HOLD_CELLS`` for outputs in ``flow/settings``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Cells from pin to register, or from register to pin
   * - Stream inputs, ``scan_in``
     - ``sg13g2_buf_4`` at the pin, one ``sg13g2_dlygate4sd3_1``, then the
       register's ``D`` (and ``SCD`` at ``scan_in``)
   * - ``out_ready``
     - ``sg13g2_buf_4`` and one ``sg13g2_dlygate4sd3_1``, then the enable
       logic of the output stage as synthesis mapped it
   * - Stream outputs, ``scan_out``
     - The register's ``Q``, one ``sg13g2_dlygate4sd3_1``, then
       ``sg13g2_buf_4`` at the pin
   * - ``tdo``
     - ``Q`` of ``tdo_q``, then ``sg13g2_buf_4`` at the pin
   * - ``tms``, ``tdi``, ``trst_n``, ``rst_n``, ``scan_en``
     - ``sg13g2_buf_4`` at the pin, then the logic, trees and repair of the
       core
   * - ``clk``, ``tck``
     - ``sg13g2_buf_16`` at the pin, the root of the clock tree

The hold delay follows from the ``-min 0`` budgets, which count from the mean
clock arrival at the registers. At the fast corner the cells take these
times (Liberty at light load, and the extracted layout of route 24):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Cell and arc
     - Fast
     - Slow
   * - ``sg13g2_buf_4``, A to X
     - 0.04 to 0.06 ns
     - 0.10 to 0.16 ns
   * - ``sg13g2_dlygate4sd3_1``, A to X
     - 0.23 to 0.26 ns
     - 0.58 to 0.64 ns
   * - ``sg13g2_sdfrbpq_1``, clock to ``Q``
     - 0.15 ns
     - 0.28 ns
   * - ``sg13g2_sdfrbpq_1``, hold time at ``D``
     - -0.09 to -0.11 ns
     - -0.27 ns

An input register may take its clock up to 0.175 ns after the mean (half
the 0.35 ns window allowed to the port registers). The hold check then
needs that offset, the 0.05 ns hold uncertainty and 5% early and late
derates on two clock arrivals of about 0.9 ns (0.09 ns), less the
register's negative hold time of 0.10 ns, or 0.21 ns in all. The port
buffer and one delay cell give 0.29 ns, 0.28 ns after the early derate, so
one delay cell leaves 0.07 ns. An output register may take its clock 0.175
ns before the mean, and the output's hold check needs that offset, the
uncertainty and the derates, or 0.31 ns. Clock to ``Q`` and the port buffer
give only 0.20 ns after the derate, so each output needs a delay cell too,
which brings it to 0.43 ns. Without it the output ``out_q[11]`` missed hold
by 0.113 ns at the fast corner on the first clock tree of release 1.2's
RTL with this structure, where its register took its clock 0.15 ns before the
mean. At the slow corner an input's cells take 0.8 ns of the 4.54 ns that
the 3.9 ns input delay leaves, and an output's 1.1 ns of the 4.94 ns that
the 3.5 ns output delay leaves. On route 24 the worst hold slack at the
fast corner was 0.332 ns at the stream inputs, 0.254 ns at the stream
outputs and 0.201 ns at ``scan_out``, with the port registers within
0.045 ns of the mean there.

The ports table and the cells on each path are written by
``scripts/port_structure.py`` from the final DEF, and ``make check-ports``
fails on a register more than 100 um from its pin, on a cell that the plan
does not name, or on a cell list that differs from the one committed in
``flow/port_cells.txt``.

Scan chain ends
^^^^^^^^^^^^^^^

Chain ``k`` runs from ``scan_in[k]`` through ``scan_head_q[k]``, then through
its share of the other scan flops in the serpentine order of earlier
releases, to ``scan_tail_q[k]`` and ``scan_out[k]``. The ends are named in the
RTL, so they do not change with the netlist, and they sit at their pins. In
function and capture the pair passes ``scan_in[k]`` to ``scan_out[k]`` two
cycles later, so their paths are timed in every mode. Neither is a
synchronizer stage, and both are on the free branch of ``clk``. The other scan
flops, 725 or 726 a chain with the ends, follow in the serpentine order.
Since the RTL defines ``scan_out``, the equivalence of the placed netlist
compares it with ``scan_en`` held low, and ``check-floorplan`` requires each
chain to begin and end on its named registers.

Clock at the port registers
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every port arc of the timing models counts from the clock arrival at its
register, so the clock path to the port registers is fixed as well. The tree
builder's tree changes with every netlist: release 1.2's RTL with the fixed
cells at the pins (route 24) put its port registers 0.14 ns later at the slow
corner than release 1.3's RTL with the same scripts, and the input arcs of the
two timing models moved by 0.16 to 0.20 ns with it. ``flow/port_clock.tcl``
therefore cuts the port registers from the built tree and gives each group a
feed of fixed cells at fixed places, marked ``dont_touch``:

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Group
     - Taps
     - Feed
   * - Stream inputs (32)
     - The clock root's net at the pin
     - One ``sg13g2_dlygate4sd3_1`` and five ``sg13g2_buf_1`` beside the
       root, an ``sg13g2_buf_8`` trunk buffer every 200 um, then one
       ``sg13g2_buf_4`` leaf for each run of up to 8 registers along the edge
   * - Result branch (65, the 34 port registers and the skid data)
     - The clock root's net at the pin
     - One delay cell and three ``sg13g2_buf_1``, then ``u_output_gate`` itself, whose
       clock input the feed drives. From the gate, a trunk buffer and five
       leaves serve the port registers, and a buffer beside the gate with
       four leaves serves the rest, so that the gate's load does not follow
       where placement put the rest
   * - Scan ends (16)
     - The clock root's net at the pin
     - Five ``sg13g2_buf_1``, a trunk buffer every 200 um along the 1,200 um
       to the south edge, and two leaves

The cells of each feed are set in ``flow/settings`` (``PORT_CLOCK_DELAY``)
so that its registers take their clock near the tree's mean insertion, and
the tree buffers that the port registers leave without loads are removed. The
delay is made of small cells, since the feeds of the stream inputs and the scan
ends run on every cycle: built of ``sg13g2_buf_8`` cells they took 0.39 mW at
idle (route 26), about the whole rise of idle power over the old scripts.
The result branch moves as a whole, since its gate can drive only one tree,
so the gate's own clock is fixed too. The clock root buffer at the pin and
the free branch's buffer in the column of root gates stay, since the tree
builder otherwise placed its own root anywhere from 106 to 510 um inside the
core.

The targets are those of release 1.2: mean ``clk`` arrival at the port
registers within 0.15 ns of 1.809 ns (slow) and 0.773 ns (fast), the port
registers within 0.35 ns of their mean, every ``clk`` sink within 0.80 ns,
and the clock-tree arcs of the timing models within 0.15 ns of release
1.2's. Sign-off's port budgets count from the mean arrival over every
register, which the core's tree sets. The figures of release 1.3 are in the
README and ``runs/release-1.3.rst``.

Floorplan
---------

Signals route on Metal1 to Metal5, and the grid uses Metal5 and TopMetal1.
The macros block Metal1 to Metal4 and have all their pins on one long edge.
Metal5 runs horizontally, so a signal can cross a macro only from west to
east. The floorplan therefore gives every macro row a horizontal pin channel
that opens west toward the logic, and no bus crosses a macro strip from north
to south. Macros are never turned by 90 degrees.

.. code-block:: text

    north edge: 5 TopMetal1 taps per rail
    +------+-----------------+-----------------+
    |      | bank 6          | bank 7          |
    |      +- channel N -----------------------+   pins of four banks
    |      | bank 4 (MX)     | bank 5 (MX)     |
    |      +-----------+-----------------------+
    | in   | scheduler | coefficient pair      |
    | clk  | interp.   | context pair          |
    | out  | loop      | context pair          |
    |      | output    | context single        |
    |      +-----------+-----------------------+
    |      | bank 2          | bank 3          |
    |      +- channel S -----------------------+
    |      | bank 0 (MX)     | bank 1 (MX)     |
    +------+-----------------+-----------------+
    test pins, reset      south edge: 5 TopMetal1 taps per rail

The eight banks form two blocks of four, against the north and south edges
and flush with the east edge. In each block one row is mirrored so that all
four pin edges face one 80 um channel, which holds the banks' write and
capture registers. Their buses run west along the channel to the logic. The
seven small macros (eight at 8 taps) stack against the east edge of the
middle band in facing pairs with 80 um channels that open west. Each small
macro has about 290 signal nets, so a pair's channel takes about 580, which a
50 um channel can't carry. The coefficient pair
is nearest the interpolator. The test pins and reset sit at the west end of
the south edge, below the logic corridor, because no signal can reach a pin
through a bank.

Sizes
^^^^^

Two banks side by side take 1,371 um of width, and a small macro 784 um. The
macro area is 8 x 150,650 plus 7 x 50,489, or 1,558,625 um2. The floorplan
script takes the cell area from the synthesized netlist, adds the scan flops'
extra area and 8% for port buffers, repair and the clock tree, and sizes the
core so that cells and macros fill 52% of it with the outline at 1.4 tall to 1
wide. For the frozen netlist (31,104 cells, run route-12) that gives:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Netlist cell area
     - 465,336 um2
   * - Scan flops' extra area (4,380 registers)
     - 63,577 um2
   * - Cell area with the 8% allowance
     - 566,139 um2
   * - Core area at 52%
     - 4,088,714 um2
   * - Core
     - 1,708.80 by 2,392.74 um (width snapped to the 0.48 um site, height to
       the 3.78 um row)
   * - Die, with 7.68 and 7.56 um margins
     - 1,724.16 by 2,407.86 um
   * - Bank channels
     - 80.1 um
   * - Gap between the two bank columns
     - 30 um
   * - Corridor west of the banks
     - 307 um
   * - Small-macro stack, with 80 um channels
     - 860.5 um tall, in a middle band of 1,353 um

The gap between the bank columns was widened from 10 to 30 um after global
routing overflowed there (run route-10). The hold buffers and repair after
routing bring the final utilization to about 54%.

Planned and measured cells by unit
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The plan sized the block at about 31,000 standard cells. The table sets the
units' planned cells against the synthesized netlists of releases 1.1, 1.2 and
1.3 (synthesis 5 and synthesis 6, same script, TAPS = 6, 8 threads), counted
by ``scripts/cell_units.py``, which gives each cell to the unit whose
registers it feeds. Cells that the flat netlist shares between units (about
110) and the clock gates' own rows are in "Other".

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 12

   * - Unit
     - Planned
     - 1.1
     - 1.2
     - 1.3
   * - FIFO control and scheduler
     - 4,000
     - 7,429
     - 15,006
     - 12,239
   * - Interpolator and read mux
     - 15,000
     - 13,366
     - 13,455
     - 13,424
   * - Timing loop (detector, filter, NCO)
     - 5,000
     - 4,126
     - 4,162
     - 4,147
   * - Configuration and output stage
     - 1,500
     - 1,366
     - 1,366
     - 1,369
   * - Test access (TAP and BIST engine)
     - 3,000
     - 886
     - 887
     - 900
   * - Bank write and capture registers
     - with the macros
     - 1,912
     - 1,916
     - 1,914
   * - Context and coefficient stores
     - with the macros
     - 1,499
     - 1,520
     - 1,490
   * - Other (input stage, burst control, resets, scan ends)
     - in other control
     - 535
     - 589
     - 580
   * - Block
     - about 31,000
     - 31,119
     - 38,901
     - 36,063

The plan's 4,000 cells for the FIFO control and the scheduler counted the
per-carrier pointers, counts and drop flags (768 flip-flops) and little
logic. Each of them also needs a 64-way lookup by the sample's carrier, and
the scheduler needs a 64-way pick tree, so release 1.1 already measured 7,429.
The deadline order of release 1.2 added 1,344 stamp flip-flops with their hold
logic and wider pick keys (15,006). Release 1.3 clocks each carrier's stamps
and counters by its own gate, so the stamps lose their hold logic (12,239).
The rest of the block lies within 3% of release 1.1 in every unit, and the
test access came in far below its plan, whose BIST engine is a single March
C- sequencer for every macro. The planned 31,000 cells now stand at 36,100
for release 1.3, and the outline, sized for release 1.0 at 52%, carries it
(see Floorplan).

Spare cells
^^^^^^^^^^^

The block carries spare cells for a functional fix in the metal layers alone.
``flow/spares.tcl`` adds them after global placement in groups of one fixed
mix, about 1% of the standard cells, and gives each group to the 200 um bin
with the most cell area per group already given, so the groups follow the
logic's density. Every input of a spare cell is tied low by a tie cell that
holds at most 8 inputs (the kit's fanout limit), no output is connected, and
every spare cell and tie net is marked ``dont_touch``. The spares are added
after the scan chains are stitched, so no chain holds one. Their names begin
with ``spare_``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Cell
     - In a group
     - In the block (25 groups planned)
   * - ``sg13g2_inv_2``
     - 2
     - 50
   * - ``sg13g2_buf_2``
     - 1
     - 25
   * - ``sg13g2_nand2_1``
     - 2
     - 50
   * - ``sg13g2_nor2_1``
     - 2
     - 50
   * - ``sg13g2_a21oi_1``
     - 1
     - 25
   * - ``sg13g2_o21ai_1``
     - 1
     - 25
   * - ``sg13g2_mux2_1``
     - 1
     - 25
   * - ``sg13g2_dfrbpq_1``
     - 1
     - 25
   * - ``sg13g2_tielo``
     - 3
     - 75
   * - All
     - 14
     - 350

A spare flip-flop has its clock tied low. Most leaf buffers of the clock tree
drive 8 clock pins, the fanout limit, so a fix that uses a spare flip-flop
takes its clock through the group's spare buffer from a leaf net that has room.
The layouts of release 1.3 and of the derivative's release 1.0 hold 29 groups
(406 cells) and 33 groups (462 cells).

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Load
     - Activity
     - Target
   * - Full
     - All 64 carriers bursting, input at 8 in 9
     - Reference
   * - Quarter
     - 16 carriers, a quarter of the full sample rate
     - At most 40% of full
   * - Idle
     - No samples, configuration beats only
     - At most 15% of full

Idle power must come almost entirely from leakage and the ungated trunk of
the clock tree, so every branch is gated when its enable is low and every
macro has its enable low when it is not accessed. Power is measured on the
final netlist with extracted parasitics at the typical corner, from a
simulation of each load.

The chip's TopMetal2 feeds each rail through five taps along the north edge
and five along the south edge, onto the block's TopMetal1 stripes. Metal5
stripes cross the macros to reach their Metal4 supply pins. The drop limit is
2% per rail at 1.25 times full-load power, which is 1.6% at the full-load
workload because static drop is linear in current.

Register clock enables
^^^^^^^^^^^^^^^^^^^^^^

Release 1.2 put 2,112 per-carrier registers of ``fifo_control`` on clocks
that run with every sample at full load: the 768 FIFO counters on the FIFO
branch and the 1,344 tick stamps, deadlines, classes and age bits on the
stamp branch. A carrier's registers change only with that carrier's own
events, at most one sample a cycle, so each register saw about 64 clock edges
for every one that could change it, and each stamp and deadline bit held its
value through a multiplexer. Release 1.3 gives each carrier three clock gates
of its own, below the root gates, with enables that are true exactly when the
registers behind them may change:

.. list-table::
   :header-rows: 1
   :widths: 26 14 36 24

   * - Registers of carrier ``c``
     - Bits
     - Enable
     - Parent branch
   * - ``head_q``, ``claimed_q``, ``unclaimed_q``, ``enabled_q``, ``drop_q``
     - 12
     - A sample, claim, completion or settings write of carrier ``c``
     - FIFO (``u_fifo_gate``)
   * - ``start_q``
     - 9
     - An accepted first sample of a half of carrier ``c``
     - Stamp (``u_stamp_gate``)
   * - ``deadline_q``, ``measured_q``
     - 10
     - An accepted 32nd sample of a half of carrier ``c``
     - Stamp (``u_stamp_gate``)

The age bits (128) stay on the stamp branch with their own hold logic,
because they also step on the age step of every carrier at once. The next
state of every register is the one of release 1.2, and a register whose gate
is closed would have kept its value, so the registers hold the same values in
every cycle. The enable paths of the start and deadline gates pass the same
count lookup as the registers' data did (0.97 ns of slack at the slow corner
in release 1.2) and lose the gates' earlier clock and the buffer below each
gate, about 0.4 ns.

The pick tree's inputs change only with a count, a deadline or the last
pick, which change only at an edge after a FIFO event or a claim. The 128
group registers of the pick tree (``group_key_q``, ``group_lane_q``) have a
local gate, ``u_key_gate``, that opens on the edge after such an edge, so
they hold their values while the keys stand still and load the same values
as before when they move. Their reset value is the keys of the reset state.
The scheduler's ``keys_held`` assertion checks in every bench run that a
closed gate never holds a key that differs from the tree's output. At idle
this saves more than the 16 scan end registers add.

The targets at the typical corner with release 1.2's activity are at most
44.0 mW at full load and 8.0 mW in the clock group, no more than 3.29 mW
idle, the idle and quarter ratios within 15% and 40%, and fewer cells and
less cell area than release 1.2 in every changed unit at synthesis 5's
settings. The top level grows by the 16 scan end registers of the port
structure.

Release 1.3 measured 40.42 mW at full load, 8.004 mW in the clock group, 13.54
mW at quarter load and 3.19 mW idle (check-10), against release 1.2's 46.28,
9.51, 15.37 and 3.29 mW. The stamp branch's tree fell from 2.20 to 0.84 mW and
its registers' clock pins from 2.97 to almost nothing, while the port clock
feeds added about 0.15 mW on the ungated tree, so the clock group ends 4 uW
over its target. The block has 36,063 cells and 573,835 um2 of cells at
synthesis 5's settings (synthesis 6).

Test
----

Full scan covers every ``clk`` flop in eight chains whose lengths differ by
at most 2%. The flops are swapped for scan flops after the floorplan, and the
chains are stitched by location after the first global placement. TAP
registers, which run on ``tck``, are not on the chains. No chain ends on a
synchronizer's first stage.

The BIST engine runs March C- on every macro through the macro's BIST port,
both ports of the two-port macros included, with a fail bit per macro and a
done bit read through the TAP. The algorithm and the engine follow Crouch,
*Design-for-Test for Digital IC's and Embedded Core Systems*, sections 4.13
(algorithmic test generation) and 4.19 to 4.20 (memory BIST). Every change of a macro's
``BIST_EN`` has an idle cycle with the memory enables low on either side, as
the macro datasheet requires.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Path
     - Budget at slow, 8.70 ns
   * - FIFO bank read
     - 6.56 ns macro, 0.33 ns derate, 0.26 ns uncertainty and setup leave
       about 1.4 ns for wire and clock skew to the capture row
   * - Context and coefficient read
     - 5.15 ns macro, about 2.9 ns left for wire and one mux level
   * - Sample input
     - 4.54 ns from pin to the first register (3.9 ns input delay)
   * - Results output
     - 4.94 ns from clock to pin (3.5 ns output delay)
   * - Ready input
     - 4.44 ns from pin to the first register (4.0 ns input delay)
   * - NCO
     - 24-bit add and select in one cycle
   * - TAP ports
     - 20 ns against ``tck``; scan ports 20 ns against ``clk`` in ``shift``

Derivative at 8 taps
--------------------

``kottayam_str_t8`` is the block at 8 taps per phase, hardened as a cell of
its own for a chip that wants the longer interpolation filter. Its top
(``rtl/kottayam_str_t8.sv``) instantiates ``kottayam_str`` with ``TAPS`` = 8
as ``u_str`` and adds no logic, so every cell name of the derivative begins
with ``u_str.``. Ports, pin order, clocks (``clk``, ``tck``), modes (``func``,
``shift``, ``mbist``), port budgets and the port structure are those of
``kottayam_str``, and so is the throughput: 32 input samples every 36 cycles.
You build it with ``LEVEL=kottayam_str_t8`` on any make target. Its
description is ``designs/kottayam_str_t8.json``, its sign-off configuration
``signoff/kottayam_str_t8.toml``, its layout settings
``flow/kottayam_str_t8.settings`` and its build folder
``build/kottayam_str_t8``. Both levels share every flow script.

What the size changes
^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ``kottayam_str``
     - ``kottayam_str_t8``
   * - SRAM macros
     - 15
     - 16
   * - Context macros
     - 5
     - 6
   * - Context word (used of stored bits)
     - 282 of 320
     - 330 of 384
   * - Tap window (``window_q``) and retiring window
     - 6 x 24 and 5 x 24 bits
     - 8 x 24 and 7 x 24 bits
   * - Products per interpolant
     - 12 (6 each for I and Q)
     - 16
   * - Pair sums added by the sum stage
     - 3
     - 4
   * - Coefficient row bits used
     - 96 of 128, the rest held in ``spare_q``
     - 128 of 128
   * - Coefficient words staged by the configuration decoder
     - 5
     - 7
   * - ``STATUS`` length
     - 82 bits
     - 83 bits
   * - ``bist_fail`` bits
     - 15 (contexts 8 to 12, coefficients 13 and 14)
     - 16 (contexts 8 to 13, coefficients 14 and 15)

The window fields start at bit 162 of the context word in both sizes, so the
sixth context macro holds window bits 320 to 329 and 54 unused bits. The
pipeline keeps its stages: the sum stage adds four pair sums in place of three,
which is still two adder levels. The interpolant therefore reaches its
register 5 cycles after the NCO stage, the loop from the interpolant back to
the phase register takes the same 7 cycles (see Timing loop), and the
correction delay stays at 12 samples.

Floorplan and outline
^^^^^^^^^^^^^^^^^^^^^

The floorplan is that of ``kottayam_str``. The eight small macros stack
against the east edge of the middle band in four facing pairs with 80 um
channels: the coefficient pair on top, nearest the interpolator, and below it
the context pairs 0 and 1, 2 and 3, 4 and 5, in the order of the word. There
is no single macro at the bottom. Each small macro has about 290 signal nets
(290 to 294 in the placement of run t8-route-1), so a pair's channel carries
about 580 nets, most of which end at the store's registers in the channel
mouth. The channels are wider than those of ``kottayam_str`` (see Stack channels).
The pins stay on the same edges in the same order, with five TopMetal1
taps per rail on the north and south edges.

The outline follows the rule of ``kottayam_str``: the netlist's cell area,
the scan flops' extra area and 8%, plus the macros, fill 52% of the core at
1.4 tall to 1 wide, the width snapped up to the 0.48 um site and the height up
to the 3.78 um row. Where a level has no fixed outline, the floorplan script
sizes the core by this rule. The derivative's RTL was frozen at its first
synthesis (t8-synth-1), which gives:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Netlist cell area
     - 636,272 um2
   * - Scan flops' extra area (6,186 registers)
     - 89,791 um2
   * - Cell area with the 8% allowance
     - 776,965 um2
   * - Macro area (8 x 150,650 plus 8 x 50,489)
     - 1,609,114 um2
   * - Core
     - 1,810.56 by 2,536.38 um (4,592,268 um2)
   * - Die, with 7.68 and 7.56 um margins
     - 1,825.92 by 2,551.50 um (4,658,835 um2)
   * - Corridor west of the banks
     - 409 um
   * - Small-macro stack
     - 924.9 um tall, in a middle band of 1,497 um

This outline is fixed from the freeze on, in ``flow/kottayam_str_t8.settings``
and in the floorplan check, which holds the die to 4,658,300 to 4,659,400 um2.
At 8 taps the netlist fills 48.9% of the core, 52.0% with the scan flops and
the allowance, and the first layout (t8-route-1) ended at 54.5% after repair
and the clock tree.

Stack channels
^^^^^^^^^^^^^^

With the 80 um channels of ``kottayam_str``, global routing of the first
layout (t8-route-1) left 12,698 tracks over the adjusted capacity, 4,594 of
them at the mouth of the channel of context macros 2 and 3. Every net between
a macro of a pair and the logic west of the stack must leave through the
mouth, since a macro blocks Metal1 to Metal4 and Metal5 runs east and west
only. Most of these nets end at the store's registers, which placement puts
in the channel and its mouth, and the interpolator's window and retiring
window (8 x 24 and 7 x 24 bits) reach the context word from the west. At the
mouth, global routing gives 23 horizontal tracks to each 7.2 um of height
(Metal1, Metal3 and Metal5 after the layer adjustments), about 3.2 tracks a
micron. Counted on the placement of t8-route-1, the nets that cross each
channel's west end set its width:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Channel
     - Nets across the mouth
     - Width at 3.2 tracks a micron
     - Width used
   * - Coefficient macros 0 and 1
     - 382
     - 120 um
     - 145 um
   * - Context macros 0 and 1
     - 449
     - 141 um
     - 170 um
   * - Context macros 2 and 3
     - 534
     - 167 um
     - 200 um
   * - Context macros 4 and 5
     - 461
     - 145 um
     - 175 um

About 20% is added to each width for the nets that run inside the channel
from a pin to a register. The four channels take 370 um more than at 6 taps,
so the stack grows from 925 to 1,295 um in the middle band of 1,497 um, with
about 100 um left above and below it. ``STACK_CHANNELS`` in
``flow/kottayam_str_t8.settings`` holds the widths, and the floorplan check
requires each to be at least 80 um.

Clock
^^^^^

The clock distribution is that of release 1.3: root-level branch gates in a
column beside the clock pin, the per-carrier gates, the stack entry buffers,
and fixed port clock feeds to the port registers. Two additions and the feed
lengths are the level's own.

In t8-route-1 the window over every ``clk`` sink was 0.962 ns at the slow
corner on sign-off's parasitics. Its late end was the free branch in the
north bank channel (bank 4's ``capture_pending_q``, 2.537 ns): the tree
builder clustered sinks on both sides of bank 4 under one buffer south of
it, and the wire to the channel ran round the bank. The wider stack
channels then drew the coefficient store's free registers into the
coefficient channel, where the tree ran round a macro in the same way. The
level therefore takes entry buffers for every clock net that has sinks in a
bank channel (``BANK_CHANNEL_ENTRIES``), at the channel's west end, as the
stack's spaces have, and the free branch takes entries in the stack's spaces
and the bank channels as the gated branches do (``FREE_BRANCH_ENTRIES``). A
local gate that stands in a bank channel keeps its own sinks there.

Each port clock feed has its cells set so that its registers take their
clock at the mean arrival over every register, from which the port budgets
count. With the entries, that mean is 1.819 ns at the slow corner on the
flow's extraction, and the 6-tap feeds put the port registers about 0.09 ns
before it. One more ``sg13g2_buf_1`` in each feed (about 0.1 ns at the slow
corner) gives:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Feed
     - Cells (``PORT_CLOCK_DELAY``)
     - Target arrival
   * - Stream inputs, west
     - one ``sg13g2_dlygate4sd3_1`` and six ``sg13g2_buf_1``
     - the mean over every register
   * - Result branch, west
     - one ``sg13g2_dlygate4sd3_1`` and four ``sg13g2_buf_1``, then the gate
     - the mean over every register
   * - Scan ends, south
     - six ``sg13g2_buf_1``
     - the mean over every register

The targets of the level are those of release 1.3: port registers within
0.35 ns of their mean, every ``clk`` sink within 0.80 ns, and sign-off's port
skew no worse than the first pass's. The measured figures are in the README
and the run records.

Ports and spares
^^^^^^^^^^^^^^^^

The port structure (one buffer and one delay cell between each timed pin and
its register, registers within 100 um of their pins, named scan chain ends at
the scan pins), the eight scan chains within 2% and the spare cells (about 1%
of the standard cells) are built by the same scripts as for ``kottayam_str``.

Cells and power
^^^^^^^^^^^^^^^

The plan scales release 1.3's units by what ``TAPS`` changes: the
interpolator by 8/6 for its products and window, the stores by the sixth
context macro and the wider coefficient row, and the configuration decoder by
two more staged words. The other units keep their 1.3 size.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - 1.3 (6 taps)
     - Planned at 8 taps
     - t8-synth-1
   * - FIFO control and scheduler
     - 12,239
     - 12,239
     - 12,200
   * - Interpolator and read mux
     - 13,424
     - 17,800
     - 17,835
   * - Timing loop (detector, filter, NCO)
     - 4,147
     - 4,147
     - 4,130
   * - Configuration and output stage
     - 1,369
     - 1,560
     - 1,572
   * - Test access (TAP and BIST engine)
     - 900
     - 900
     - 889
   * - Bank write and capture registers
     - 1,914
     - 1,914
     - 1,929
   * - Context and coefficient stores
     - 1,490
     - 1,900
     - 1,796
   * - Other (input stage, burst control, resets, scan ends)
     - 580
     - 580
     - 593
   * - Block
     - 36,063
     - about 41,000
     - 40,944

The expected power at the typical corner scales release 1.3's measured loads
the same way. The interpolator (9.4 mW at full load in release 1.3) grows by
about 3.1 mW, the sixth context macro adds 0.3 mW of access power, and the
processing branch's tree about 0.4 mW. That gives about 44.2 mW at full load,
14.5 mW at quarter load (33%) and 3.3 mW idle (7.5%), within the 40% and 15%
ratios. The drop scales with the current and with the longer distance from
the north and south taps to the middle band, so about 0.7% is expected at full
load, against 1.6%.

Metal-only revision
-------------------

Release 1.4 of ``kottayam_str`` and release 1.1 of ``kottayam_str_t8`` fix the
loss of a coefficient row (:doc:`design_review`, row 58) in the metal layers
alone. Every standard cell, filler and macro keeps the name, master, place and
orientation of release 1.3 and of the derivative's release 1.0, and only the
nets that the fix changes are routed again. ``make base`` rebuilds the
release's layout from its release commit (e483e8c and 38fb4c7) with that
commit's own RTL and scripts, and ``make metal-eco`` runs
``flow/metal_eco.tcl`` on its final database.

Logic
^^^^^

The store used to wait for a cycle without a read, holding the pipeline at
the row's last age. A row that arrived while another waited replaced it. The
fix holds the pipeline in the cycle in which the next row's last word reaches
the decoder, if a row is still waiting, and writes the waiting row in that
cycle. The change maps onto the release's cells as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - RTL term
     - Function
     - Cells
   * - ``write_next``
     - last word of a row at the decoder: valid, config, ``P[23]`` low and
       ``P[22:20]`` equal to TAPS-1
     - two ``nand2_1``, two ``nor2_1`` and a ``mux2_1`` (with its tie-low
       input kept), and an ``inv_2`` at 8 taps, beside the input registers
   * - ``next_meets_row``
     - ``write_next & (pending_q | write_valid)``
     - ``o21ai_1``
   * - ``pipeline_hold``
     - ``hold | next_meets_row``, into the release's advance gate in place of
       ``hold``
     - ``inv_2`` and ``nand2_1``
   * - ``write_now``, ``mem_enable``
     - ``pending_q | (write_next & write_valid)`` in place of ``pending_q``
       in the release's write and enable gates
     - ``a21oi_1`` and ``inv_2``
   * - ``write_address``
     - ``write_valid ? write_row : row_q``, the input of the store's row
       register, in place of its output at the address mux
     - none, six pins moved

The decoder's own decode of the last word comes from the input registers
at the west edge and reaches the store at about 5.5 ns at the slow corner.
Through the advance gate, whose fanout reaches the scheduler and the bank
enables 5.2 ns later, the first trial at 6 taps missed setup by 1.59 ns. The
same decode, rebuilt from spare cells beside the input registers, starts from
their outputs at 2.3 ns and reaches the advance gate about 1.6 ns sooner. The
write and enable gates take the decoder's decode, which meets the macros'
setup with 2.8 ns to spare. No flip-flop is needed. A registered ``write_next``
would have to decode the pins a cycle earlier, which would add a path to the
input ports and move their timing arcs, and a spare flip-flop sits outside
the scan chains.

Spares within reach
^^^^^^^^^^^^^^^^^^^

``flow/metal_eco.tcl`` finds every cell and net by name and by the cones that
reach the coefficient macros' ``A_WEN``, ``A_MEN`` and ``A_ADDR`` pins, and
takes for each part of the fix the free spare group nearest to the cells it
joins. A net that the fix loads past the library's fanout limit of 8 feeds
its new pins through a spare ``buf_2``, as the decoder's ``coef_write_valid``
at 6 taps does.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Part
     - Cells
     - ``kottayam_str``
     - ``kottayam_str_t8``
   * - Last-word decode
     - 5 (6 at 8 taps)
     - ``spare_16``, 890 um to the 6 registers in all
     - ``spare_9``, 745 um
   * - Pipeline hold
     - 3
     - ``spare_17``, 312 um to the advance gate and ``hold``
     - ``spare_22``, 810 um
   * - Row write
     - 2
     - ``spare_26``, 1,792 um to the 4 cells
     - ``spare_32``, 1,428 um
   * - Fanout buffer
     - 1 at 6 taps
     - ``spare_26``
     - none
   * - All
     - 11 of 406 and of 462
     - 3 groups of 29
     - 3 groups of 33

The longest changed nets are the decoded last word (596 um at 6 taps, 833 um
at 8 taps), the pending register's output (629 and 782 um) and the new write
enable (461 and 1,214 um). On the flow's extraction at the slow corner the
worst setup path through a new cell has 0.98 ns to spare at 6 taps and 1.68 ns
at 8 taps, and the worst hold path at the fast corner 0.21 and 0.66 ns. No
new cell drives a slew or capacitance past the library's limits. The new
cells are combinational and sit between scan registers, so the chains and
their lengths do not change.


Speed grade at 125 MHz
----------------------

``kottayam_str_125`` is the 6-tap block closed at 8.00 ns in ``func`` and
``mbist``, for a hub whose channelizer and demodulator share a 125 MHz core
clock. Its top (``rtl/kottayam_str_125.sv``) instantiates ``kottayam_str``
with ``TAPS`` = 6 as ``u_str`` and adds no logic, so the hand-off views name
the cell ``kottayam_str_125`` and a chip cannot take the 115 MHz layout for
it. Function, ports, pin order, outline (1,724.16 by 2,407.86 um) and macros
are those of release 1.4, so the grade drops into the same place. Scan shift
stays at 40 ns, ``tck`` at 50 ns, and the uncertainties, the 5% OCV, the
corners and the port budgets in ns (3.9, 3.5 and 4.0 ns) are unchanged. The
testbench takes the top under the define ``STR_125`` and is held fixed, with
its reference model, while the grade is closed.

You build it with ``LEVEL=kottayam_str_125`` on any make target. Its
description is ``designs/kottayam_str_125.json``, its sign-off configuration
``signoff/kottayam_str_125.toml``, its layout settings
``flow/kottayam_str_125.settings`` and its build folder
``build/kottayam_str_125``. The constraints are those of the other levels.
They take the period of ``func`` and ``mbist`` from ``CORE_PERIOD_NS``, which
each level's layout settings and sign-off modes give (8.70 ns, or 8.00 ns
here). ``make check-release-pins`` compares the placed outline, pins and pin
order with release 1.4's (``signoff/kottayam_str.release-1.4.def``).

Budget at 8.00 ns
^^^^^^^^^^^^^^^^^

At the slow corner a path between registers has 8.00 ns less 0.26 ns of
uncertainty and about 0.35 ns of scan flip-flop setup, and OCV takes 5% of
its data delay and of the clock latency that it does not share (about 0.1 ns
at 2 ns of insertion delay). That leaves about 7.2 ns for clock-to-output,
logic and wire, 0.7 ns less than at 8.70 ns.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Path
     - Budget at slow, 8.00 ns
   * - FIFO bank read
     - 6.6 ns macro, 6.94 ns with OCV, about 0.4 ns for wire and skew to the
       capture row, which sits in the bank channel
   * - Context and coefficient read
     - 5.45 ns macro, 5.73 ns with OCV, about 1.6 ns for wire and the gate in
       front of the capture register
   * - Sample input
     - 3.84 ns from pin to the first register (3.9 ns input delay)
   * - Results output
     - 4.24 ns from clock to pin (3.5 ns output delay)
   * - Ready input
     - 3.74 ns from pin to the first register (4.0 ns input delay)
   * - Scan ports in ``func`` and ``mbist``
     - half the period, 4.0 ns
   * - NCO
     - 24-bit add and select in one cycle

Release 1.4 at 8.00 ns
^^^^^^^^^^^^^^^^^^^^^^

Release 1.4's own layout, timed at 8.00 ns on sign-off's extraction
(``make retime``, ``runs/retime-1.rst``), misses on 70 endpoints in 14
classes, WNS -0.632 ns and TNS -12.011 ns, alike in ``func`` and ``mbist``.
These are exactly the endpoints that had less than 0.70 ns at 8.70 ns. As it
stands the layout reaches 8.633 ns. Hold at the fast corner does not depend on
the period and stays at +0.097 ns. Eight of the classes lose 67 to 89% of
their data delay in chains of small repeaters that repairs at 8.70 ns left on
long or wide control nets, and three are logic depth. Among the macro
classes only the north banks' BIST address, the coefficient macros' address
and the bank and context enables fail. The bank reads keep +0.18 ns, less
than the plan's 0.4 ns, and the coefficient reads +0.10 ns.

Timing loop
^^^^^^^^^^^

The loop from the interpolant register to the phase register takes all 7 of
its 7 cycles (see Timing loop), and the interpolator's 5 stages before it fix
the 12-sample delay that the testbench checks. No lever may add a cycle
anywhere on that path, so the grade keeps every register stage and works on
the logic between them. On release 1.4 at 8.00 ns only stage 6, the step
less the correction (``step_adjust_q``), misses (-0.263 ns from
``token_position``). The worst slacks into the stages are +2.686, +1.995,
+0.530, +0.317, +0.181, +0.838, -0.263 and +0.878 ns for stages 0 to 7. The
class from ``token_valid`` to the coefficient macros' address ends at the
address that stage 7's row drives. No other failing class starts or ends at
a loop register.

Levers by class
^^^^^^^^^^^^^^^

Each class of release 1.4 gets one lever, judged on the grade's own layout at
8.00 ns (``runs/grade-place-1.rst``). The grade is synthesized at 8.00 ns and
its placement is repaired for setup at 8.00 ns with a 0.4 ns margin
(``PLACE_SETUP_MARGIN``), which every class shares. The fourth column gives
each class's worst slack at global routing of that layout, on the routes'
estimates, and in brackets its change from release 1.4 at 8.00 ns. These are
estimates, not sign-off figures. On release 1.4 the same classes moved by
-2.45 to +1.76 ns between global routing and sign-off, mostly where later
repairs built or removed repeater chains, so a class that meets here by less
than about 0.5 ns is not yet safe.

.. list-table::
   :header-rows: 1
   :widths: 25 21 24 15 15

   * - Class (release 1.4 at 8.00 ns)
     - Cause
     - Lever
     - Global route (gain)
     - Cost
   * - ``token_valid`` to the tap window, 3 ends, -0.632 ns
     - 18 small repeaters in a chain on the window's load enable (about 400
       loads)
     - repair at 8.00 ns; a held balanced buffer tree on the enable if the
       routed repair chains it again
     - +1.695 ns (+2.3 ns)
     - a tree of about 60 buffers
   * - BIST ``bank_address`` to the banks' BIST address, 8 ends, -0.550 ns
     - 19 to 26 small repeaters over about 1.5 mm to 16 macro pins a bit
     - a copy of the BIST bank address and control registers for each bank
       block, behind a parameter that the grade's top sets (the placer puts
       both copies beside the engine)
     - -0.325 ns (+0.23 ns) with repair alone; copies estimated at +3 ns
     - about 30 scan flip-flops and their chains
   * - ``window_q`` to the products, 12 ends, -0.413 ns
     - logic depth 33 (multiplier)
     - synthesis and placement repair at 8.00 ns; useful skew on the product
       registers (+0.3 ns later) if the routed layout needs it
     - +0.358 ns (+0.77 ns)
     - skew takes 0.3 ns from products to pair sums (+0.84 ns there)
   * - ``i_q`` to the bank write registers, 3 ends, -0.348 ns
     - long wire west to east, 88% repeaters
     - repair at 8.00 ns
     - +0.925 ns (+1.27 ns)
     - none
   * - ``token_carrier`` to the read mux, 2 ends, -0.332 ns
     - a weak gate driving 0.27 pF at 3.5 ns of slew
     - sizing of the select's driver (placement and routed repair)
     - -0.390 ns (-0.06 ns), -1.134 ns without placement repair
     - none
   * - ``token_valid`` to the coefficient macros' address, 4 ends, -0.329 ns
     - repeater chain (81%)
     - repair at 8.00 ns
     - +1.342 ns (+1.67 ns)
     - none
   * - ``token_position`` to the NCO, 4 ends, -0.263 ns
     - logic depth 35, loop stage 6
     - synthesis and placement repair; useful skew on ``step_adjust_q``
       (+0.2 ns later) if the routed layout needs it
     - +0.435 ns (+0.70 ns)
     - skew takes 0.2 ns from stage 6 to 7 (+0.67 ns there)
   * - ``bist_enable`` to the bank capture gates, 2 ends, -0.242 ns
     - repeater chain
     - repair at 8.00 ns
     - +1.742 ns (+1.98 ns)
     - none
   * - ``settings_carrier`` to the bank write registers, 22 ends, -0.202 ns
     - logic depth 33 and a long wire
     - repair at 8.00 ns
     - +0.798 ns (+1.00 ns)
     - none
   * - ``coef_write_valid`` to the scheduler, 5 ends, -0.165 ns
     - repeater chain
     - repair at 8.00 ns
     - +2.585 ns (+2.75 ns)
     - none
   * - ``coef_write_valid`` to the bank enables, 2 ends, -0.117 ns
     - repeater chain
     - repair at 8.00 ns
     - +0.709 ns (+0.83 ns)
     - none
   * - BIST ``bank_check_q`` to the fail flags, 1 end, -0.100 ns
     - repeater chain
     - repair at 8.00 ns
     - +1.246 ns (+1.35 ns)
     - none
   * - ``context_write`` to the context enables, 1 end, -0.072 ns
     - repeater chain
     - repair at 8.00 ns
     - +2.460 ns (+2.53 ns)
     - none
   * - ``token_valid`` to the coefficient store's hold, 1 end, -0.033 ns
     - repeater chain
     - repair at 8.00 ns
     - +2.995 ns (+3.03 ns)
     - none

The table is the plan that the grade's first layout was judged with. The
released grade needed none of the useful skews on registers and none of the
held trees, since its layout settings and register copies (below) close every
class.

Two classes appear in the grade's first layout that release 1.4 passes: the
coefficient reads into their capture registers (-0.759 ns at global routing),
where the tree clocked the coefficient macros 0.43 ns after their capture
registers and a ``buf_2`` drove 0.45 pF of wire from each read pin, and the
scheduler's context settings into the context macros' write data
(-0.308 ns), a chain of 22 repeaters over the stack. Keeping the coefficient
capture registers in the pair's channel was tried and dropped: the path to
the products then missed by 0.821 ns at placement, and 890 nets had to cross
the channel's mouth over 312 tracks.

Layout of the grade
^^^^^^^^^^^^^^^^^^^

The grade differs from the 6-tap block's layout in five settings of its own
(``flow/kottayam_str_125.settings``). Each is empty or off for the other
levels.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Setting
     - Effect and reason
   * - ``STACK_CHANNELS = 80 130 130 80``
     - The two context channels widen to 130 um. Each carries 128 read and
       128 write bits to its west mouth, where the first layout overflowed
       most. The stack takes 961 of the middle band's 1,353 um.
   * - ``CLOCK_SCHEDULE``
     - The coefficient macros lead their capture registers by 0.60 ns (see
       Clock schedule).
   * - ``GRT_REPAIR_ROUNDS = 2``
     - A second round of repair and incremental routing, since rerouting
       round the congestion moves nets that the first repair had timed.
   * - ``READ_REPEATER_MACROS``
     - Every buffer on the coefficient read nets is a ``buf_8`` after each
       repair round. The repairs split a long read wire with the smallest
       buffer, which rerouting then left on the whole wire.
   * - ``LAYOUT_SCAN_ENABLE = shift``
     - In the layout mode ``scan_en`` takes the shift mode's 20 ns over the
       five core periods of one 40 ns shift cycle. Only scan shift times
       ``scan_en`` for setup. At half of 8.00 ns its tree was the worst end
       of every repair, which then stopped short of the functional paths.

With these settings and the register copies below, the released layout's
first global route overflows 3,118 tracks (8,605 in the grade's first layout,
and 6,169 for release 1.4's own layout by the same script), 2,655 after the
two rounds, and every class meets at global routing: WNS +0.436 ns, the
coefficient reads +0.664 ns, ``token_carrier`` to the read mux +0.445 ns,
the banks' BIST address +3.409 ns and the context write data +2.866 ns
(``runs/release-125-1.0.rst``; the same settings without the copies gave
+0.036 ns, ``runs/grade-route-1.rst``). Routing leaves no violation, and the
change at sign-off's corners (``make eco-corners``) closes what the nominal
extraction hides (``runs/grade-signoff-1.rst``).

Clock schedule
^^^^^^^^^^^^^^

A 1P read takes 5.47 ns from the macro's clock at the slow corner, which
leaves about 1.6 ns at 8.00 ns for the wire to the capture register. The
capture registers sit beside the products, south of the stack, so the read
crosses about 1.7 mm. The coefficient macros therefore take their clock
0.60 ns before the mean arrival at the registers that their reads reach,
within 0.15 ns at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Pins
     - Reference
     - Lead
     - Tolerance
   * - ``A_CLK`` of both coefficient macros
     - mean clock arrival at their 64 capture registers each
     - 0.60 ns
     - 0.15 ns

The tree builder ignores pin latencies, so the schedule is built after the
tree (``flow/clock_schedule.tcl``): each clock pin is fed from a
``buf_8`` beside it, whose input taps the free branch higher up, and the tap
moves a level at a time until the lead meets the schedule. It never taps
above a macro's clock gate. No latency or offset stands in the constraints.
``make check-clock-schedule`` compares the propagated arrivals of a stage
with the schedule and reports the insertion delay at the registers and
macros.

The early clock takes setup from the macros' inputs, whose worst class (the
BIST controls) keeps +1.79 ns at global routing, and improves their hold.
The paths out of the macros lose hold by the lead, against a clock-to-output
of over 1 ns at the fast corner. No register is delayed, so the scan links
keep their hold.

Register copies
^^^^^^^^^^^^^^^

Two parameters of ``kottayam_str`` copy a register whose net fans out across
the core, so that each copy drives a share of the loads. Both are clear by
default, which keeps the logic of the 6-tap and 8-tap releases, and only the
grade's top sets them. Each copy takes the next state, clock and reset of its
original, so both hold the same value in every cycle and no cycle is added.
Synthesis keeps a register that equals another, because its script keeps
every register of the RTL. The copies are ordinary flip-flops, so scan
insertion stitches them into the eight chains.

.. list-table::
   :header-rows: 1
   :widths: 18 42 22 18

   * - Parameter
     - Copies
     - Loads of each copy
     - Cost
   * - ``BANK_BIST_COPY``
     - the BIST engine's bank enable, port A and B write and read enables,
       bank address and pattern, once for each bank block
       (``u_mbist_controller.g_bank_copy.g_block[0]`` south,
       ``g_block[1]`` north), and the last check stage for the north block's
       fail flags
     - the four banks of one block, or fail flags 4 to 7
     - 33 flip-flops, less 5 engine registers that only the banks read
   * - ``SETTINGS_COPY``
     - the scheduler's settings flag (``context_settings``), once for each
       context macro after the first
       (``u_burst_processor.g_settings_copy``)
     - the 64 write data bits of one macro, while the scheduler's flag keeps
       macro 0 and the settings fields' write mask
     - 4 flip-flops

At global routing of the grade at 8.00 ns (``runs/grade-copies-1.rst``, trial
5) the banks' BIST address meets by +3.427 ns (north) and +4.415 ns (south),
against -0.325 ns for the north banks before, and the context write data by
+1.817 ns, against -0.308 ns. The grade synthesizes to 36,232 cells. The
placer left both BIST sets beside the engine rather than at the channel
mouths, so the gain comes from the halved load.

A copy of the read mux select was tried and left out. The mux's first gate
is placed in a bank channel and drives the climb to the read mux through a
weak ``a22oi_1``. A select register for each bank was placed beside the read
mux, so the select still crossed the core twice (-1.625 ns). First gates
that pair a south bank with a north bank met the class (+0.420 ns) but
doubled the overflow (12,974 tracks). A copy of the bank within the block
for each bank block met it once (+0.240 ns), and missed by 1.201 ns with one
more copy, which synthesis merged into the first gates' decode. With its
logic unchanged the class moved between -1.246 and +0.237 ns from one trial
to the next, so its cure lies in the placement or the repair of those gates.
