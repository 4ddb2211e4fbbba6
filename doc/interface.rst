Kottayam-STR interface
======================

Kottayam-STR takes the channelizer's tagged samples, stores them per carrier
and turns each carrier's samples into two interpolated samples per symbol for
the demodulator. This document gives everything that is seen at the ports and
in the test access registers, with the exact arithmetic of the timing loop, so
that you can build a bit-exact model or a testbench from it alone.

Ports
-----

Every signal port is synchronous to ``clk`` unless the table says otherwise.
Buses are listed MSB first.

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 66

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - 
     - Core clock, 8.70 ns in functional and memory BIST modes, 40 ns in
       scan shift.
   * - ``rst_n``
     - in
     - async
     - Core reset, active low. Asserted asynchronously, released through a
       two-stage synchronizer.
   * - ``in_valid``
     - in
     - ``clk``
     - A beat is present in this cycle. There is no ready signal.
   * - ``in_config``
     - in
     - ``clk``
     - The beat is a configuration beat (1) or a sample (0).
   * - ``in_carrier[5:0]``
     - in
     - ``clk``
     - Carrier of a sample, or index of a configuration beat.
   * - ``in_i[11:0]``, ``in_q[11:0]``
     - in
     - ``clk``
     - Two's complement I and Q of a sample, or the configuration payload.
   * - ``out_valid``
     - out
     - ``clk``
     - A result is offered. It stays asserted, with the result unchanged,
       until a cycle with ``out_ready`` high.
   * - ``out_ready``
     - in
     - ``clk``
     - The demodulator takes the result in a cycle with both ``out_valid``
       and ``out_ready`` high.
   * - ``out_midpoint``
     - out
     - ``clk``
     - The result is a midpoint (1) or an on-time (0) interpolant.
   * - ``out_carrier[5:0]``
     - out
     - ``clk``
     - Carrier of the result.
   * - ``out_i[11:0]``, ``out_q[11:0]``
     - out
     - ``clk``
     - Two's complement I and Q of the result.
   * - ``tck``
     - in
     - 
     - Test clock, 50 ns, asynchronous to ``clk``.
   * - ``trst_n``
     - in
     - async
     - Test reset, active low. Resets the TAP alone.
   * - ``tms``, ``tdi``
     - in
     - ``tck``
     - TAP mode select and data in, sampled on the rising edge of ``tck``.
   * - ``tdo``
     - out
     - ``tck``
     - TAP data out, changed on the falling edge of ``tck``. It is 0 outside
       the Shift-IR and Shift-DR states.
   * - ``test_mode``
     - in
     - static
     - Held high for scan test. It bypasses the reset synchronizers.
   * - ``scan_en``
     - in
     - ``clk``
     - Scan shift enable.
   * - ``scan_in[7:0]``
     - in
     - ``clk``
     - Scan chain inputs.
   * - ``scan_out[7:0]``
     - out
     - ``clk``
     - Scan chain outputs.

The west edge carries, from north to south: ``in_valid``, ``in_config``,
``in_carrier``, ``in_i``, ``in_q``, then ``clk``, then ``out_valid``,
``out_ready``, ``out_midpoint``, ``out_carrier``, ``out_i``, ``out_q``. The
test ports and ``rst_n`` sit at the west end of the south edge. The order of
every pin is in ``flow/pin_order.tcl``.

Samples
-------

A sample beat (``in_valid`` high, ``in_config`` low) is written to the FIFO
of carrier ``in_carrier``. Each carrier has a FIFO of 64 samples. The sample
is dropped, and the carrier's drop flag is set, when

* the carrier has had no accepted settings write since the last reset, or
* the FIFO already holds 64 samples.

A dropped sample has no other effect. Drop flags are sticky. A carrier's flag
is cleared by a settings write to that carrier and by ``rst_n``.

Each carrier's samples are taken in groups of 32 in the order in which they
arrived. A group is called a burst, and the FIFO holds two of them, in two
halves of 32 slots. A carrier whose FIFO holds a complete burst that nobody
has claimed is eligible, and the scheduler claims one burst at a time from
the eligible carriers. A burst reads one sample per cycle, and each sample
leaves the FIFO in the cycle after it is read. The slot that it held can take
a new sample from then on, so a FIFO counts as full only while it holds 64
samples that have not been read.

Scheduling
^^^^^^^^^^

The scheduler serves the eligible carrier with the earliest deadline. The
deadline of a burst is the time at which its carrier's other half would fill
at the rate at which this half filled, so a fast carrier is served before
slow carriers that filled at the same time. A carrier whose half filled slower
than one sample in 131 cycles has no measured deadline and waits for the
carriers that have one until it holds 48 unclaimed samples. From then on it
has a deadline as well, taken from the samples of its filling half, and is
served in deadline order with the others.

Time is counted in ticks of 32 cycles by a 14-bit cycle counter. It is 0 up
to the third rising edge of ``clk`` after ``rst_n`` rises, the edge that takes
the first beat, and adds one at that edge and at every edge after it. A sample
taken at the port at an edge is stamped with the counter's value just after
that edge. The tick is bits 13:5 of the counter, and the counter makes an age
step whenever its bits 11:0 are 0 (every 128 ticks). For each carrier:

* when the first sample of a half is accepted at tick ``S``, ``S`` is
  recorded and the half's age is set to 0,
* each age step adds 1 to the age, up to 3,
* when the 32nd sample of a half is accepted at tick ``T`` and the carrier has
  no other complete burst unclaimed, the fill time is
  ``F = (T - S) mod 512``. The burst is measured if its age is below 2 and
  ``F`` is at most 127, and its deadline is ``D = (T + F) mod 512``,
* when the sample that brings the carrier to 48 unclaimed samples is
  accepted at tick ``U``, the filling half (its first sample taken at tick
  ``S``) gives ``G = (U - S) mod 512``, and the carrier's deadline becomes
  ``D = (U + G) mod 512``, or ``(U + 127) mod 512`` when ``G`` is above 127
  or the half has seen two age steps. This is about the time at which the
  carrier would hold 63 samples at the rate of those 16 samples,
* when the carrier's other half is also complete and unclaimed (the FIFO
  holds 64 samples), the older burst's deadline and class are kept, and the
  remaining burst inherits them once the older one is claimed.

The age keeps a half whose fill time passed the counter's period from
looking fast: such a half has seen at least two age steps.

A carrier has a deadline when its oldest unclaimed burst was measured, or
once it has reached 48 unclaimed samples. The pick order among eligible
carriers is:

1. carriers with a deadline before those without one,
2. then, between two carriers with a deadline, the earlier deadline, where
   ``a`` is earlier than ``b`` when ``(a - b) mod 512`` is 256 or more,
3. then the first at or after the carrier that follows the last one picked,
   in increasing carrier number, wrapping from 63 to 0.

Within the traffic contract every pair of deadlines that are compared lies
within 256 ticks.

The next burst is picked while the current one runs, at the earliest six
cycles before the current burst's last sample is read, so that its context
can be read and staged in time. A carrier that becomes eligible after the
pick waits for the picked burst. The pick rests for two cycles after any claim
or settings write, while the counts settle. When the carrier picked is the
one whose burst just ended, the burst simply continues in place. A burst
takes 32 cycles. A switch to another carrier costs nothing when the pick is
made at least two cycles before the current burst's last read, and one cycle
for each cycle that it is later.

The order in which carriers are served is visible only in the interleaving
of results. Each carrier's results are exactly determined by its own samples
and settings (see `Timing loop`_), so a checker needs to follow the scheduling
order only for the throughput and drop rules.

Traffic contract
^^^^^^^^^^^^^^^^

No sample is dropped when the input keeps to all of these:

* at most one beat per cycle, and at most 2,048 sample beats in any window of
  2,304 cycles (8 in 9),
* each active carrier sends at a constant rate, with each interval within one
  cycle of its mean, from any start phase,
* while two or more carriers are active, none sends more than one sample in
  9 cycles (an eighth of the full rate),
* ``out_ready`` is low for at most 64 cycles in any window of 2,304 cycles,
  each coefficient row written while a carrier runs counting as one such
  cycle.

A carrier that is active alone may use the whole input rate of 8 in 9 while
``out_ready`` stays high, and one sample in 4 cycles with the 64-cycle stall.

Configuration beats take cycles of the input but are not counted in the 2,048
sample beats. A coefficient row can cost the processing branch one cycle, in
which the branch stops as it does for a cycle of ``out_ready`` low. A row
that waits for a cycle without an interpolator read is written with that stop
when it has waited ``TAPS - 3`` cycles, or in the cycle of the next row's
last word if that comes first. No row costs more than one cycle, and a row
written while the branch has stopped for ``out_ready`` costs none. At the
full rate the rows can take only the 4 free cycles in 36, so bursts still
take at most 36 cycles per 32 samples, but a stall then has no cycle left to
be recovered in. While carriers run, count every row as one cycle of
``out_ready`` low, so that rows and stall cycles together stay within 64 in
any 2,304 cycles. Rows written while no carrier runs need no such count.

Release 1.1 allowed one sample in 18 cycles per carrier while others were
active, and dropped samples inside that contract when 16 such carriers filled
together (see :doc:`design_review`, row 40).

Worst-case fill
"""""""""""""""

A carrier's FIFO is fullest in the cycle in which its next burst starts to
read, because from then on one sample leaves per cycle and at most one
arrives in 9. Take a carrier that sends one sample every ``I`` cycles and
completes a half at cycle ``M``, with its earlier burst read. It holds 32
unread samples then, the 64th arrives at ``M + 32 I`` and the 65th, which
would be dropped, at ``M + 33 I``. So it drops nothing if its burst starts
within ``W < 33 I`` cycles, and it then holds ``32 + W / I`` samples at most.

The wait ``W`` of a measured carrier is made of four parts:

* the bursts served before it, 32 cycles each: those with an earlier
  deadline, measured or taken at 48 unclaimed samples,
* at most one burst picked in the cycles before the carrier became eligible,
  up to 38 cycles (the running burst's last 6 reads and the picked burst),
* the stall, at most 64 cycles, and the branch stops for one cycle more after
  ``out_ready`` rises,
* 3 cycles from the completing sample at the port to a pick that can see it.

Equal carriers that complete their halves together are the worst case for
the last one served: every other carrier's deadline is then earlier or equal,
and at the contract's total of 8 in 9 no other carrier is left to block it.
With ``n`` such carriers, ``I = 36 n`` and the last one waits ``32 (n - 1)``
cycles for the others:

.. list-table::
   :header-rows: 1
   :widths: 28 12 14 14 12 10 10

   * - Carriers
     - ``I`` (cycles)
     - Others' bursts
     - Stall and pick
     - Wait ``W``
     - ``33 I``
     - Fill
   * - 16 at one sample in 18
     - 18
     - 480
     - 68
     - 548
     - 594
     - 62
   * - 8 at one sample in 9
     - 9
     - 224
     - 68
     - 292
     - 297
     - 64
   * - 64 at one sample in 72
     - 72
     - 2,016
     - 68
     - 2,084
     - 2,376
     - 60

The eight carriers at one sample in 9 are at the edge, with 5 cycles to
spare, so by this arithmetic they hold a stall of 68 cycles. The model, whose
last carrier completes its half a few cycles after the first, holds 72
(fill 64) and drops from 80.

Fewer carriers at the same rates wait less, and a carrier faster than its
peers gains from the deadline order: its deadline comes round every ``32 I``
cycles, so it waits only for the burst picked before it and for bursts of
carriers at least as fast. One carrier at one sample in 9 cycles among 63
slow carriers that fill together waits at most about 106 cycles and reaches
59 samples with the stall.

A carrier without a measured deadline (slower than one sample in 131 cycles)
waits for every carrier with a deadline until it holds 48 unclaimed samples,
at least 16 of its intervals (2,096 cycles) after its half filled. Its
deadline is then ``D_s = 31 I_s`` cycles after that fill, the time of its 63rd
sample, or ``16 I_s + 4,064`` for a carrier slower than one sample in 271
cycles, and it would drop at ``33 I_s``. It goes before a measured carrier
only if its deadline is the earlier one.

The wait that these slow carriers add to a measured carrier is bounded by how
soon they are served. Take ``N`` slow carriers at one sample in ``I_s`` that
fill their halves together at cycle 0, the worst case for them, beside
measured carriers with intervals ``I_c`` that also fill at 0. The slow bursts
get every cycle that no measured burst takes, so all of them have started by
the least ``t_w`` for which

.. math::

   t_w \ge 32 N + \sum_c 32 \lceil t_w / 32 I_c \rceil
          + 64 \lceil t_w / 2304 \rceil + 41

(the measured bursts, the stall and the picked burst and pick), and their
slack to their deadlines is ``m = D_s - t_w``. A slow burst still waits when
a measured carrier with interval ``I`` completes its half only if that half
completes before ``t_w``, and it goes first only if its deadline is earlier,
which needs ``31 I > m``. So the slow carriers add no wait beyond the burst
already picked to a measured carrier with ``31 I <= m``, and at most
``31 I - m`` cycles to a slower one. This is the bound on the wait that
carriers at 48 unclaimed samples add:

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 12 18

   * - Carriers
     - ``t_w``
     - ``D_s``
     - ``m``
     - Wait added at 1/9, 1/18
   * - 4 at 1/9 and 56 at 1/144
     - 3,625
     - 4,464
     - 839
     - none
   * - 3 at 1/9, 2 at 1/18 and 59 at 1/162
     - 3,849
     - 5,022
     - 1,173
     - none
   * - 4 at 1/9, 47 at 1/131 (measured) and 12 at 1/150
     - 3,721
     - 4,650
     - 929
     - none
   * - 12 at 1/18 and 52 at 1/300
     - 5,737
     - 8,864
     - 3,127
     - none

A slower measured carrier, at one sample in 36 cycles, may wait up to
``31 x 36 - 839 = 277`` cycles more behind the first wave, against the
1,188 cycles that it has. The bound rests on these patterns, each at the
contract's limits, and is not a proof over every input. The cases below run
the first two waves and random placements of the first at every stall phase.

Evidence
""""""""

``make contract`` runs the register-level model of the scheduler
(``model/str_model.py``, class ``Scheduler``), whose picks and reads equal the
RTL's cycle by cycle (``make trace-check``), with the processing branch
stopped from the cycle after ``out_ready`` falls until the cycle after it
rises, the longest stop that the RTL's skid buffer allows. Each case runs
over 18 windows of 2,304 cycles, and each stalled case with the stall at 36
phases of the window, every 64 cycles. The three slow-wave cases run over 8
windows, the first with the stall at 288 phases (every 8 cycles) and the
others at 72. Beats that want the same cycle are moved to the next free one,
and the largest such slip of a case (up to 37 cycles) goes beyond the one
cycle that the contract allows. The run contract-2 at commit fa04cf1
(``runs/contract-2.rst``) gave:

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 24

   * - Case
     - Stall
     - Fill
     - Result
   * - 16 carriers at 1/18, starting together
     - 64
     - 61
     - no drop
   * - 16 carriers at 1/18, random starts (4 draws)
     - 64
     - 44
     - no drop
   * - 12 carriers at 1/18 and 16 at 1/72 on fixed slots, every slot taken
     - 64
     - 56
     - no drop
   * - 64 carriers at 1/72, starting together
     - 64
     - 60
     - no drop
   * - 64 carriers at 1/72, random starts (4 draws)
     - 64
     - 35
     - no drop
   * - 2:1 mix at 1/54 and 1/108, 32nd samples aligned (two orders)
     - 64
     - 57
     - no drop
   * - 8 carriers at 1/9, starting together
     - 0
     - 56
     - no drop
   * - 8 carriers at 1/9, random starts (4 draws)
     - 0
     - 40
     - no drop
   * - 8 carriers at 1/9, starting together
     - 64
     - 63
     - no drop
   * - 8 carriers at 1/9, random starts (4 draws)
     - 64
     - 47
     - no drop
   * - One carrier at 1/9 among 63 slow that fill together
     - 0
     - 58
     - no drop
   * - One carrier at 1/9 among 63 slow that fill together
     - 64
     - 60
     - no drop
   * - One carrier at 1/18 among 20, and among 63, at 1/530 that fill
       together
     - 0
     - 35
     - no drop
   * - 8 carriers at 1/18 among 56 at 1/530 that fill together (4 draws)
     - 0
     - 38
     - no drop
   * - 12 carriers at 1/18 among 52 at 1/300 that fill together (4 draws)
     - 64
     - 50
     - no drop
   * - One carrier at 1/9 that pauses 3,000 cycles after 40, 48 or 56
       samples, among 63 at 1/81
     - 64
     - 59
     - no drop
   * - The same at 1/18 among 63 at 1/75.6
     - 64
     - 59
     - no drop
   * - 4 carriers at 1/9 on cycles 9n + k and 56 at 1/144 on slots 9k + 4 to
       9k + 7, in one wave
     - 64
     - 54
     - no drop
   * - The same rates on random slots (4 draws)
     - 64
     - 54
     - no drop
   * - 3 carriers at 1/9, 2 at 1/18 and 59 at 1/162 on fixed slots, in one
       wave
     - 64
     - 52
     - no drop
   * - One carrier alone at 8 in 9
     - 0
     - 36
     - no drop
   * - One carrier alone at 1/4
     - 64
     - 49
     - no drop
   * - 1,000 random mixes of 1 to 64 carriers inside the contract, halves
       filling together, at random or with the slow carriers in one wave,
       4 stall phases each, 8 windows
     - 64
     - 63
     - no drop
   * - One carrier alone at 8 in 9 (outside the contract)
     - 64
     - 64
     - drops

The model's stop is the longest that the skid buffer allows, but a longer
stop is not always the worse one: on release 1.1's scheduler the case of 12
carriers at 1/18 and 16 at 1/72 dropped at the RTL at one stall phase where
the model, stopping longer, did not (and at seven where only the model did).
So a verdict of ``make contract`` is strong evidence, not a bound. The bench
run ``+test=contract12`` was therefore also swept at the RTL over 288 stall
phases, every 8 cycles: release 1.2 dropped nothing, release 1.1 dropped at
64 phases.

A carrier that pauses is outside the contract's constant rate. The cases
above show that a pause of 3,000 cycles costs nothing, but no other pause was
run.

The fastest single carrier among 63 slow ones that fill together is one
sample in 4.5 cycles with the 64-cycle stall (one in 3.5 drops) and one in 2.5
cycles without it (one in 2 drops), by ``make contract`` with ``--limits``.
The eight carriers at 1/9 starting together hold a stall of 72 cycles
(fill 64) and drop from 80 at the four phases of ``--limits``. The same cases
on the register-level model of release 1.1 (``make contract-broken``) drop
samples with 12 carriers at 1/18 and 16 at 1/72, which is inside the 1.1
contract, and with the eight carriers at 1/9, the carrier at 1/9 among slow
ones and the pausing carrier at 1/9, all with the stall. They hold the 16
carriers at 1/18 starting together, at a fill of 63.

On release 1.4's pick order, in which 48 unclaimed samples went before every
deadline, the three slow-wave cases drop 102, 88 and 16 samples (``make
contract-waves-broken``). The bench runs ``wave``, ``scatter`` and
``slowwave`` drive the same kinds of traffic at the RTL of each level.

Results
-------

Each result carries one interpolant, its carrier and its label. Within one
carrier the results leave in the order of the samples that produced them.
Results of one burst leave as an unbroken run of that carrier's results,
although ``out_valid`` may drop between them. Results of different bursts
never interleave.

When ``out_ready`` is held low the results wait in a skid buffer, then the
processing pipeline stops. Samples keep arriving and are stored as usual.
Nothing is lost by a stall.

While ``out_valid`` is low, ``out_midpoint``, ``out_carrier``, ``out_i`` and
``out_q`` keep the last result that was offered, or 0 after reset, so they
change only in a cycle that offers a new result.

Configuration beats
-------------------

A configuration beat (``in_valid`` and ``in_config`` high) carries an index
in ``in_carrier`` and a 24-bit payload ``P = {in_i, in_q}``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Payload bits
     - Meaning
   * - ``P[23]``
     - Target: 0 for a coefficient row, 1 for carrier settings.
   * - ``P[22:20]``
     - Word number.
   * - ``P[19:0]``
     - Data of that word.

Coefficient rows
^^^^^^^^^^^^^^^^

The index is the row (phase) number, 0 to 63. Word ``t`` (0 to TAPS-1) holds
tap ``t`` of the row in ``P[15:0]``, a two's complement value in which 16384
stands for 1.0. ``P[19:16]`` is ignored. The words are staged, and the word
numbered TAPS-1 writes the whole row, with the taps staged for that row, in
one operation. Every interpolant uses either the old or the new row, never a
mix. Write the words of a row in increasing order. A tap that was not staged
for that row since the last row write is written as 0. Send the words of a
row with no word of another row between them. Such a word replaces the staged
tap of its number.

Rows may follow one another in any pattern, full or given by their last word
alone, on consecutive beats too. A row is written to the macros in the first
cycle in which the interpolator reads no row. If the interpolator reads in
every cycle, the processing pipeline holds for one cycle to let the row in,
either when the row has waited TAPS-3 cycles or when the last word of the next
row arrives first, whichever comes sooner. Each such hold costs one pipeline
cycle and loses no beat. A row whose last word comes at least TAPS beats after
the previous row's, as every full row does, is written exactly as in release
1.3 and earlier. The design's ``row_written_before_next`` and
``waiting_row_held`` assertions stop a simulation in which a row would be lost.

Carrier settings
^^^^^^^^^^^^^^^^

The index is the carrier. Word 0 stages ``step[19:0]`` from ``P[19:0]``. Word 1
carries the rest and commits the write:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Word 1 bits
     - Field
   * - ``P[3:0]``
     - ``step[23:20]``
   * - ``P[8:4]``
     - ``kp_shift``, the proportional gain as a right shift
   * - ``P[13:9]``
     - ``ki_shift``, the integral gain as a right shift
   * - ``P[19:14]``
     - ignored

``step`` is the nominal output interval in input samples, unsigned with 20
fraction bits (Q4.20). At two samples per symbol it is half the number of
input samples per symbol. It must lie between ``0x103FFF`` and ``0xFFBFFF``,
that is at least 1 plus the correction limit, and at most 16 less the limit.

A write is rejected, and the configuration error flag is set, when the step
is out of range, when word 1 follows no word 0 of the same carrier, or when a
word number is out of range (2 or more for settings, TAPS or more for
coefficients). A rejected beat changes nothing else. A word 0 stays staged until
a word 1 of the same carrier commits it, and a rejected word 1 leaves it
staged. One word 0 is staged at a time, and a word 0 of any carrier replaces
it.

An accepted settings write to carrier ``c``:

* enables the carrier and clears its drop flag,
* discards the samples of ``c`` that no burst has claimed,
* lets a burst of ``c`` that was claimed before the write run to its end on
  the old settings and old loop state, and then discards that state,
* starts a new loop for ``c`` with the new settings and the cleared state
  given below, from the first sample of ``c`` after the write.

Write the coefficients before the first settings write. A coefficient row
written while carriers run is used from the next interpolant that reads it,
old or new as the timing falls.

Timing loop
-----------

This section defines every result bit. It describes one carrier; every carrier
runs the same loop on its own state. Samples are numbered ``n = 0, 1, 2, ...``
from the first sample after the carrier's last accepted settings write. The
burst position of sample ``n`` is ``n mod 32``.

State
^^^^^

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Name
     - Format
     - Meaning and cleared value
   * - ``phase``
     - u24, Q4.20
     - Distance from the last sample to the next output instant; 0
   * - ``corr``
     - s15
     - Step correction in units of 2^-20 samples; 0
   * - ``held``, ``held_valid``
     - s15, 1 bit
     - A correction held for the next burst; 0, 0
   * - ``integ``
     - s24
     - Integrator of the loop filter, in units of 2^-28 samples; 0
   * - ``parity``
     - 1 bit
     - The next result is a midpoint (1) or on-time (0); 0
   * - ``prev``
     - 2 x s12
     - Last on-time interpolant (I, Q); 0
   * - ``mid``
     - 2 x s12
     - Last midpoint interpolant (I, Q); 0
   * - ``x[n-1] ... x[n-TAPS+1]``
     - 2 x s12 each
     - The previous samples, the tap window; 0

The correction limit is ``C = 16383``. The integrator limit is
``C * 256 + 255 = 4194303``. ``sat(v, L)`` clips ``v`` to ``[-L, L]``.
``>>>`` is an arithmetic right shift (rounding toward minus infinity).

Per sample
^^^^^^^^^^

For each sample ``n``, in order:

1. At burst position 11, if ``held_valid``: ``corr = held``,
   ``held_valid = 0``.
2. If a correction is due at ``n`` (step 7), ``corr`` takes it.
3. ``strobe = (phase < 2^20)``. If ``strobe``, the row is
   ``r = phase[19:14]``.
4. ``step_used = step - corr`` (24 bits, ``corr`` sign-extended).
   ``phase = strobe ? phase + step_used - 2^20 : phase - 2^20``.
5. If ``strobe``, the interpolant is

   ``acc = sum over t = 0 .. TAPS-1 of coef[r][t] * x[n-t]``, separately for
   I and Q, and ``y = sat((acc + 8192) >>> 14, 2047)``, limited below at
   -2048. ``x[n]`` is the current sample. The result has label
   ``parity`` (1 for midpoint), and ``parity`` toggles.

6. For a midpoint result, ``mid = y``. For an on-time result:

   ``e = (y.i - prev.i) * mid.i + (y.q - prev.q) * mid.q`` (signed, 26 bits)

   ``integ = sat(integ + (e >>> ki_shift), 4194303)``

   ``u = sat((e >>> kp_shift) + (integ >>> 8), C)``

   ``prev = y``.

7. The new correction ``u`` is due at sample ``n + 12`` when the burst
   position of ``n`` is 19 or less. Otherwise ``held = u`` and
   ``held_valid = 1``, replacing any earlier held value.
8. The tap window shifts in ``x[n]``.

Note that an on-time result in the last 12 samples of a burst takes effect at
position 11 of the carrier's next burst, whatever happens in between. This
makes every result independent of scheduling, stalls and the time between
bursts, so that a carrier served in back-to-back bursts gives exactly the
same results as one whose state went to the context store and back.

A correction due at ``n + 12`` and a held correction never meet: positions
0 to 11 of a burst use held corrections only, and positions 12 to 31 the
corrections of positions 0 to 19 of the same burst.

The step of an output is at least ``0x103FFF - C = 2^20``, so one sample
gives at most one result.

The delay of 12 samples holds at every ``TAPS`` from 4 to 8. A sample's phase
update and its coefficient read happen at one edge, its interpolant is
registered 5 cycles later (coefficient capture, multiply, pair sums, sum,
rounding), and the correction that the interpolant gives reaches the phase
register 7 cycles after that (difference, products, error, filter terms,
correction, step, phase). With one sample a cycle, 5 + 7 cycles are 12
samples. At 8 taps the sum stage adds four pair sums instead of three in the
same cycle, so neither count changes.

Context word
^^^^^^^^^^^^

Each carrier's settings and loop state live in one word of the context store,
at the carrier's address. The word is not visible at the ports, but you need
its layout to read a memory dump. Pairs are stored with I in the upper half.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Field
     - Bits
     - Written by
   * - ``step``
     - 23:0
     - Settings write
   * - ``kp_shift``
     - 28:24
     - Settings write
   * - ``ki_shift``
     - 33:29
     - Settings write
   * - ``phase``
     - 57:34
     - Write-back, cleared by a settings write
   * - ``corr``
     - 72:58
     - Write-back, cleared by a settings write
   * - ``held``
     - 87:73
     - Write-back, cleared by a settings write
   * - ``held_valid``
     - 88
     - Write-back, cleared by a settings write
   * - ``integ``
     - 112:89
     - Write-back, cleared by a settings write
   * - ``parity``
     - 113
     - Write-back, cleared by a settings write
   * - ``prev``
     - 137:114
     - Write-back, cleared by a settings write
   * - ``mid``
     - 161:138
     - Write-back, cleared by a settings write
   * - ``x[n-1-k]``, k = 0 to TAPS-2
     - 162+24k to 185+24k
     - Write-back, cleared by a settings write

The word ends at bit 161 + 24(TAPS-1), which is bit 281 at TAPS = 6. Five
macros hold 320 bits, enough for TAPS 4 to 7, and at TAPS = 8 a sixth macro
brings 384 bits for a word that ends at bit 329. A write-back masks bits 33:0,
so it never changes the settings.

Test access port
----------------

The TAP follows IEEE 1149.1 for its state machine, with a 4-bit instruction
register. Test-Logic-Reset selects BYPASS. Test-Logic-Reset reached through
``tms`` leaves the run bit, and a running BIST, as they are. Only ``trst_n`` or
a written 0 ends a run. The TAP has no boundary scan.

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 54

   * - Instruction
     - Code
     - Length
     - Data register
   * - ``MBIST_CTRL``
     - ``0010``
     - 1
     - Bit 0 is the BIST run bit. Capture-DR loads its value, Update-DR
       writes it.
   * - ``STATUS``
     - ``0011``
     - M + 67
     - Status snapshot, read only (bits shifted in at ``tdi`` leave ``tdo``
       M + 67 shifts later and change nothing).
   * - ``BYPASS``
     - ``1111`` and every other code
     - 1
     - Captures 0.

Capture-IR loads ``0001``. The register bits leave on ``tdo`` LSB first.

M is the number of SRAM macros, which is 15 for TAPS 4 to 7 and 16 at
TAPS = 8, so ``STATUS`` is 82 bits long at the planned TAPS = 6.

Status snapshot
^^^^^^^^^^^^^^^

An Update-IR that loads ``STATUS`` asks the core for a snapshot of its flags.
The core copies them into a holding register within a few ``clk`` cycles and
answers. Capture-DR then loads the register below. A Capture-DR that comes
before the answer captures all zeros, so read ``valid`` first. With ``tck``
at 50 ns the answer always arrives before the Capture-DR that follows the
Update-IR directly.

The holding register keeps the last snapshot until the next one. It is
cleared while ``rst_n`` and ``trst_n`` are both low, and ``rst_n`` alone
leaves it as it is. The core sees a request only on ``clk``, so while ``clk`` is
stopped a second Update-IR that loads ``STATUS`` withdraws the first request.
A Capture-DR after it loads the holding register as it stands: the last
snapshot, or all zeros after both resets.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - 0
     - ``valid``: the snapshot below was taken
   * - 1
     - ``bist_done``: the last BIST run has finished
   * - M+1:2 (16:2)
     - ``bist_fail[M-1:0]``: one bit per macro that failed, in the order of
       the table below
   * - M+2 (17)
     - ``config_error``: sticky, cleared by ``rst_n``
   * - M+66:M+3 (81:18)
     - ``drop[63:0]``: sticky drop flag of each carrier

The positions in parentheses are those at TAPS = 6.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``bist_fail`` bit
     - Macro
   * - 0 to 7
     - FIFO banks 0 to 7 (carrier ``c`` lives in bank ``c mod 8``)
   * - 8 to 12 (8 to 13 at TAPS = 8)
     - Context macros 0 to 4 (0 to 5 at TAPS = 8)
   * - 13, 14 (14, 15 at TAPS = 8)
     - Coefficient macros 0 and 1

Memory BIST
^^^^^^^^^^^

Writing 1 to the run bit starts BIST on every macro at once. The run bit
changes at the rising edge of ``tck`` that leaves Update-DR, half a ``tck``
period after the falling edge that IEEE 1149.1 uses for Update-DR, and
crosses a two-stage synchronizer into ``clk``. The functional logic is held in
reset from just after the third rising edge of ``clk`` after that ``tck``
edge until the run ends, so samples, configuration beats and ``out_ready``
are ignored and ``out_valid`` is low. Each macro runs March C-
(Crouch, *Design-for-Test for Digital IC's and Embedded Core Systems*,
section 4.13):
``up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)`` with all-0
and all-1 words. The two-port FIFO banks run it twice, writing through port A
and reading through port B, then the other way round. The longest run, on a
FIFO bank, takes 10,247 cycles of ``clk`` from the synchronized run bit.
``bist_done`` then rises.

Writing 0 to the run bit ends BIST. The macros leave BIST mode with one idle
cycle on each side of the change, and the functional logic then restarts as
after ``rst_n``: beats are taken again from the eighth rising edge of ``clk``
after the ``tck`` edge that writes the 0. Each of these counts is one edge
later when the synchronizer takes the change an edge late. No carrier is
enabled, and the coefficient rows and carrier
settings must be written again, because BIST overwrote every macro.
``bist_done`` and ``bist_fail`` keep the last run's result until the next run
starts, or until ``rst_n`` is asserted while the run bit is 0 and the run has
ended.

At power-up, assert ``rst_n`` and ``trst_n`` together. The BIST engine is
reset only when both are low, so that either reset alone leaves a run to end
in order. Asserting both together during a run stops it at once, without the
idle cycles around the ``BIST_EN`` change.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Clears
     - Leaves alone
   * - ``rst_n``
     - Every FIFO, the carrier enables, drop flags, configuration error,
       staging registers, the scheduler, the processing pipeline and the skid
       buffer, from just after the second rising edge of ``clk`` after
       ``rst_n`` falls. ``out_valid`` falls then.
     - The TAP, a running BIST, the coefficient rows and the context words.
   * - ``trst_n``
     - The TAP state machine (to Test-Logic-Reset), the instruction, the run
       bit. A running BIST is ended as if the run bit were written 0.
     - All functional state and traffic.

``rst_n`` is taken in at rising edges of ``clk`` by a two-stage synchronizer in
both directions, so the functional logic changes only at a timed edge. It is
reset from just after the second rising edge after ``rst_n`` falls (the third
when the synchronizer takes the fall an edge late), and runs on until then.
Beats taken at those edges are discarded by the reset. Hold ``rst_n`` low for at
least three rising edges of ``clk``, with ``clk`` running. While the functional
logic is in reset, and for the first two rising edges of ``clk`` after
``rst_n`` rises, beats are ignored and ``out_valid`` is low. A beat at the
third rising edge after ``rst_n`` rises is accepted. ``trst_n`` is released through a
two-stage synchronizer on ``tck`` in the same way: the state machine first
follows ``tms`` at the third rising edge of ``tck`` after ``trst_n`` rises.
In ``test_mode`` both synchronizers are bypassed.

A coefficient row is written at one of the second to the TAPS-th rising edges
of ``clk`` after the edge that takes its last word, as the interpolator's reads
and the next row allow. The reset discards a row that is not yet written when
it takes effect, as it discards the staged words, and the row keeps its old
content. No other row changes, and no context word. A row whose last word is
taken before ``rst_n`` falls is therefore kept when ``rst_n`` falls after the
(TAPS - 2)-th edge after that word, and may be lost when it falls earlier.

The BIST engine, and the two-stage synchronizers that bring it the run bit
and bring the core a STATUS request, are reset while ``rst_n`` and
``trst_n`` are both low. They leave reset at the third rising edge of
``clk`` after either reset rises, and a run bit or request that is already
waiting reaches the core two edges later. So if you release both resets, set
the run bit and load STATUS while ``clk`` is stopped, and then start
``clk``, the core takes a beat at the third edge, the snapshot is taken at
the fifth, and BIST holds the functional logic in reset from just after the
fifth. The snapshot then shows the flags that the beat set.

Meeting requests
----------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - Sample write and a claim of the same carrier, one cycle
     - The claim counts first. If the sample completes the next half, that
       half gets its own deadline from its own fill time.
   * - Sample write and a settings write to the same carrier, one cycle
     - The settings write counts first: the unclaimed samples are discarded
       and the sample is the first of a new half, which records its tick.
   * - Sample write and the read of a sample of the same carrier, one cycle
     - The slot of the sample read is free from the next cycle on, so a full
       FIFO accepts a sample in the cycle after its oldest sample is read.
   * - Settings write and a burst of the same carrier that is claimed,
       running or ending
     - The burst finishes on the old settings, its results leave, and its
       final state is discarded. The next burst starts a new loop from the
       first sample after the write.
   * - Settings write and unclaimed samples
     - The samples are discarded, as the rules above say.
   * - Settings write and a claim of the same carrier in one cycle
     - The claim counts as made before the write, so that burst runs on the
       old settings.
   * - Coefficient row write and an interpolant that reads the row
     - The interpolant sees the whole old row or the whole new row. The row
       is written in the first cycle in which the interpolator reads no row.
       If the interpolator reads in every cycle for TAPS-3 cycles after the
       row completes, or the next row's last word arrives first, the
       processing pipeline holds for one cycle to let the row in. A write and
       a read of the same row never share a cycle: in a held cycle the write
       goes in and the read follows in the next cycle, and sees the new row.
       No beat is lost.
   * - Context restore and write-back of the same carrier
     - Invisible at the ports. A carrier picked again straight after its own
       burst continues in place, and its results are as defined above.
   * - ``out_ready`` stall and bursts
     - The pipeline stops after the skid buffer fills and resumes with no
       result lost or repeated.
   * - BIST start and traffic
     - Traffic stops just after the third rising edge of ``clk`` after the
       ``tck`` edge that writes 1 to the run bit. Results not yet taken are
       lost.
   * - BIST end and traffic
     - Beats are ignored until the eighth rising edge of ``clk`` after the
       ``tck`` edge that writes 0, and taken from it.
   * - ``rst_n`` during BIST
     - BIST goes on. The functional logic stays in reset until BIST ends.
   * - ``trst_n`` during traffic
     - No effect on traffic.
