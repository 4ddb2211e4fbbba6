Design review
=============

The plan was reviewed before design work against the requirements alone, by
reading concrete cases through it, and again later by a second reading of
the plan. Each row gives the failing case, its severity, the fix now in
:doc:`specification` and :doc:`interface`, and the testbench run (``+test=``)
or flow run that covers it. Testbench runs are those of
``tb/kottayam_str_tb.sv``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 1
     - A carrier whose burst has started still counts 32 samples and is
       picked again, reads stale slots and wraps its count.
     - Serious
     - An unclaimed count per carrier drops by 32 at the claim and decides
       eligibility.
     - ``quarter``, ``single``
   * - 2
     - A carrier picked while it is active restarts from the context word
       written before its current burst, or before its last loop updates.
     - Serious
     - A repeated pick continues in place. The write-back lands within 14
       cycles and a restore waits for it.
     - ``single`` (full rate and A, B, A)
   * - 3
     - A settings write to a staged carrier is lost, and the staged copy's
       write-back overwrites the cleared state.
     - Serious
     - A settings write to a staged, active, retiring or continuing carrier
       discards that burst's final state and starts a new loop.
     - ``config``
   * - 4
     - At a step of exactly 1.0 with the loop pulling it below, two output
       instants fall in one sample, an output is lost and labels swap.
     - Serious
     - The correction saturates at 16383 (2^-20 samples) and the step must be
       at least ``0x103FFF``. Smaller steps are rejected with an error flag.
     - ``minstep``, ``config``
   * - 5
     - 32 samples in 36 cycles leaves no margin, so stalls and unequal rates
       drop samples.
     - Serious
     - At most 2 switch cycles (34 per burst), most-unclaimed-first picking,
       a stated traffic contract and longest stall.
     - ``workload`` (``burst_cycles``), ``stall``, ``mixed``
   * - 6
     - The retiring set holds only phase, step and integrator, so the tap
       window, interpolants and parity are lost between bursts.
     - Serious
     - The whole dynamic state is retired and written back.
     - ``random``, ``minstep`` (odd result counts per burst)
   * - 7
     - BIST holds the functional logic in reset, which clears the registers
       that enable the BIST clock branch, so BIST never finishes.
     - Serious
     - The BIST branch is enabled by the synchronized run bit or the
       engine's busy flag. Macro clocks are ungated. Each ``BIST_EN`` change
       has an idle cycle on each side.
     - ``bist`` on RTL and on the final netlist (sign-off gatesim, run signoff-2)
   * - 8
     - ``scan_en`` is held constant in every timed mode, so its fall before
       capture is never timed.
     - Serious
     - ``shift`` holds only ``test_mode`` and times ``scan_en`` with 20 ns.
     - Sign-off timing in all three modes (run signoff-2)
   * - 9
     - Gating the macro clock and the memory enable counts the access rate
       twice in the Liberty power model.
     - Serious
     - Macro clocks stay ungated. Only the enables pulse.
     - Power of the three loads with macro power per instance (runs power-1, check-3)
   * - 10
     - A facing pair of 64x64 macros sends about 290 nets west through a
       50 um channel that has about 160 usable tracks.
     - Serious
     - 80 um channels, stack about 820 um tall.
     - Global route with free tracks on every edge at 80 um (runs route-7 to route-12)
   * - 11
     - A two-entry skid buffer has no room for the result already in flight
       when the registered stall takes effect.
     - Minor
     - Depth at least the stall latency plus one.
     - ``stall``
   * - 12
     - A configuration beat names neither target nor word.
     - Minor
     - Target and word number in the payload.
     - ``config``
   * - 13
     - ``burst_cycles`` can't be measured at the ports.
     - Minor
     - Fill the FIFOs with ``out_ready`` low, release, and time the starts of
       runs of results with one carrier number.
     - ``workload``
   * - 14
     - Samples for carriers not yet configured set every drop flag at
       start-up.
     - Minor
     - A settings write clears its carrier's flag.
     - ``overflow``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 15
     - Carriers 0 to 31 at one sample per 108 cycles and 32 to 63 at one per
       54 reach 32 samples together. Serving in round-robin order from
       carrier 0 lets the fast carriers overflow before their turn.
     - Serious
     - The eligible carrier with the most unclaimed samples is picked first.
       Release 1.2 replaced this by the earliest deadline (rows 40 to 43).
     - ``mixed``, and the scheduler model's contract cases
   * - 16
     - A carrier's 32nd sample arrives 2 cycles after its own burst ends with
       nothing else eligible. Its context is read back before its write-back.
     - Serious
     - A carrier stays live after its burst until another carrier's burst
       starts, so it continues in place.
     - ``single``
   * - 17
     - A correction from the end of a burst lands in the retiring set before
       the next burst, or several samples into it when the carrier
       continues, so results depend on scheduling.
     - Serious
     - Corrections are due 12 samples later inside a burst, and those from
       the last 12 samples are held for position 11 of the next burst.
       Results no longer depend on the time between bursts.
     - ``random``, ``single`` (same carrier alone and interleaved)
   * - 18
     - ``trst_n`` during BIST clears the run bit, whose synchronized copy
       also gates the BIST clock, so the engine freezes with ``BIST_EN``
       high.
     - Serious
     - The BIST branch is enabled by the run bit or the busy flag, and busy
       clears after the full exit sequence.
     - ``bist`` (abort by ``trst_n``)
   * - 19
     - A settings write applies the new step to samples received before it.
     - Serious
     - The write discards the carrier's unclaimed samples, a claimed burst
       finishes on the old settings, and the new loop starts with the first
       sample after the write.
     - ``config``

Review of the landed design
---------------------------

A reading of the laid-out design and its records found the cases below.
Rows 20 to 22 concern the design, rows 23 to 26 the flow and its records.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 20
     - At ``TAPS`` = 8 the top keeps seven small macros' BIST results and
       15 fail bits, so coefficient macro 1 is never judged and the STATUS
       fields move by one bit.
     - Serious
     - The small-macro count, the fail bits and the STATUS length follow
       ``TAPS``. The 6-tap netlist is unchanged.
     - ``make taps-check`` (``runs/taps-1.rst``)
   * - 21
     - The 12-sample correction delay is stated without the cycle count
       from the interpolant to the next coefficient address, which the
       block must keep at 7 or fewer.
     - Moderate
     - The specification gives the 7-cycle path and derives the 12 samples
       from it.
     - ``single`` (delays of 11, 12 and 13 samples replayed)
   * - 22
     - Six mutants of the all-modules draw change no port, and the bench
       does not catch them.
     - Moderate
     - Two are caught by a BIST start from a stopped ``clk``, one is shown
       equivalent, three change only macro and clock-gate pins.
     - ``bist`` (``runs/mutants-3.rst``)
   * - 23
     - The root-level clock gates stand where the placer leaves them, so
       each gated branch is a whole tree level deeper than the free one.
     - Moderate
     - The gates stand in a column beside the ``clk`` pin, and the flat
       timing reports each branch's insertion delay.
     - ``check-timing`` (``clock_branches.rpt``)
   * - 24
     - Sign-off's power and IR drop use the SRAM views' weighting, which
       leaves out most access energy.
     - Moderate
     - The missed access power is added per macro type from the counted
       full load.
     - ``make power`` (``runs/power-2.rst``)
   * - 25
     - The floorplan sizes the core from the netlist, so any netlist change
       moves the outline.
     - Moderate
     - The core is a fixed setting, and the floorplan check holds the die
       area to the specification's window.
     - ``check-floorplan``
   * - 26
     - Coverage is judged outside CI.
     - Minor
     - CI's sign-off step runs the coverage check.
     - ``make ci``

Review of the clock distribution
--------------------------------

The clock distribution of release 1.1 (``doc/specification.rst``, Clock
distribution) was reviewed against the requirements and the first layout built
with it, route 17, each finding with a failing case. Rows 27 to 39 give the
findings, the fixes and the runs that cover them.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - 27
     - Tree stages that link two spaces of the small-macro stack run round
       the stack's west end. In route 17 one net had 551 um of half-perimeter
       and 2,670 um of wire, two stages took 0.495 and 0.365 ns, and the
       window over every sink was about 1.0 ns.
     - Major
     - Each space takes the clock from a buffer at the stack's west edge, and
       a local gate inside the stack moves there.
     - ``check-timing`` (``clock_branches.rpt``), ``runs/clock-1.rst``
   * - 28
     - The plan's insertion range (1.4 to 2.2 ns) gave a window of 0.98 ns by
       its own arithmetic, against an estimate of 0.7 ns.
     - Minor
     - The estimate states the latency with the tree's spread and derives the
       window from it.
     - Specification, Clock distribution
   * - 29
     - The plan gave Metal4 and Metal5 a quarter of the resistance of Metal2
       and Metal3, which the technology does not. The clock layer range also
       reaches only the tree's inner nets, not its leaf nets.
     - Minor
     - The plan gives room as the reason and says that leaf nets route as
       signals.
     - Specification, Clock distribution
   * - 30
     - The rule of double width and spacing was the tool's default, not set,
       and global routing dropped it on 14 clock nets in route 17.
     - Minor
     - ``CTS_APPLY_NDR`` sets it. Global routing dropped it on no net in the
       later layouts.
     - ``flow/settings``, global routing log
   * - 31
     - Spare flip-flops have their clock tied low, so the timer lists them as
       unclocked, and most leaf buffers are at the fanout limit, so a fix
       cannot simply clock a spare flip-flop.
     - Moderate
     - Sign-off's constraint check passes with them. The specification and
       the integration notes say how a fix clocks a spare flip-flop.
     - Sign-off ``constrained``, CI ``signoff-early``
   * - 32
     - The spares were not yet checked by equivalence or LVS.
     - Moderate
     - The placed netlist with spares is proved equal to the RTL in CI, and
       sign-off runs equivalence, the RTL check, structure and LVS on it.
     - ``make ci``, whole sign-off run
   * - 33
     - The mean clock arrival moves about 1.3 ns earlier, so a chip balanced
       for release 1.0 would clock this block early.
     - Major
     - The integration notes and the hand-off views give the new means by
       corner, and the notes say that the neighbours must be balanced again.
     - ``make handoff``
   * - 34
     - ``[frozen]`` held pins and outline but not the macros' places.
     - Minor
     - ``placement`` is kept too; the start holds the macros alone.
     - Sign-off ``frozen``
   * - 35
     - Chain ends taken from each chain's own band left hops of up to
       1,095 um, put stream port registers at three chain ends, and gave
       ``valid_q`` a 1,690 um branch to ``scan_out[6]``.
     - Moderate
     - The 16 end registers are picked near the pins from every register
       before the chains are cut, never a stream port register.
     - Sign-off ``slack`` in ``shift``, ``check-scan``
   * - 36
     - The macros became the earliest sinks, and the plan had no rule for the
       SRAM read paths, which failed by -0.60 ns at global routing.
     - Moderate
     - No rule was added: the read paths close in the routed layout, and the
       run record gives their worst slack.
     - Sign-off ``slack``
   * - 37
     - The plan did not estimate clock power. Route 18, with leaves of
       ``sg13g2_buf_8``, measured 9.61 mW in the clock group at full load,
       against 9.20 mW in release 1.0.
     - Major
     - ``sg13g2_buf_4`` serves the leaves again.
     - ``make power``
   * - 38
     - The rejected trunk rested on a record that was not committed and on
       the claim that a trunk lengthens every path, which is false for the
       far sinks.
     - Minor
     - ``runs/clock-1.rst`` records the trials and their settings, and the
       plan states the reason that the trials support.
     - ``runs/clock-1.rst``
   * - 39
     - The clock branch report mixes corners when both are loaded.
     - Minor
     - The window comes from ``check-timing``, which loads one corner a
       session; the port figure comes from sign-off's clock check.
     - ``check-timing``

Release 1.2 scheduler change
----------------------------

The change to slot release and pick order was reviewed against the
requirements and the plan before its RTL, by reading traffic cases through a
cycle model of the new rules.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 40
     - Inside the 1.1 contract: 16 carriers (0, 4, ... 60) at one sample in
       18 cycles, starting within 17 cycles of one another, with
       ``out_ready`` low for 64 cycles once per 2,304. The 1.1 model, whose
       three timings picked earlier than its RTL, dropped one sample in every
       run. The 1.1 RTL, and a register-level model whose picks equal it
       cycle by cycle, peak at 63 and drop nothing. Carriers 0, 4, ... 44 at
       1/18 with carriers 2, 6, ... 62 at 1/72 on fixed slots, stall at
       phase 704, do drop on the 1.1 RTL: a slow carrier's burst sits in
       front of the fast ones while each burst holds its 32 slots.
     - Serious
     - Each slot is free from the cycle after its read, so a carrier's
       stored count peaks when its burst starts. The pick serves the
       earliest deadline and is made six cycles before the last read.
     - ``+test=contract16``, ``+test=contract12``, ``make contract``,
       ``make contract-broken``
   * - 41
     - Carrier 0 at one sample in 18 cycles with carriers 1 to 20 (or 63) at
       one in 530 that fill together. A slow half takes 31 x 530 cycles,
       which wraps the 9-bit tick difference to about 1 tick, so every slow
       burst looks due at once and carrier 0 waits behind up to 63 bursts:
       4 drops (1,712 with 63 slow carriers) in the cycle model.
     - Serious
     - Each half keeps an age in steps of 128 ticks. A half that saw two
       steps has no measured deadline.
     - ``make contract`` (cases at 1/530)
   * - 42
     - Carriers 0 to 11 at 1/18 and 52 carriers at 1/300 that fill together,
       load 0.84. The 127-tick cap gives the slow bursts deadlines far
       earlier than their true ones, and after about 110 ticks they beat
       every fresh deadline of the fast carriers: 306 drops in 7 of 12 runs.
     - Serious
     - A fill time above 127 ticks gives no measured deadline, so such a
       burst waits for every carrier with a deadline until its 48th
       unclaimed sample gives it one (row 83).
     - ``make contract`` (12 at 1/18 among 52 at 1/300)
   * - 43
     - A carrier at 1/9 stops after 40 to 56 samples for 3,000 cycles and
       resumes, among 63 carriers at 1/81 that fill together. The pause
       enters its fill time, its deadline comes after the slow carriers' and
       it drops 558 samples (2,298 with the stall).
     - Major
     - Its 48th unclaimed sample dates it again from the samples of its
       filling half (row 83). The contract still asks for a constant rate.
     - ``make contract`` (pausing carriers)
   * - 44
     - The pick tree's keys grow from 8 to 13 bits. Synthesized apart from the
       block with another tool and no wires, the second stage took 8.83 ns
       against 8.70.
     - Major
     - No change: in the block's own synthesis the second stage is the worst
       flip-flop path with 2.08 ns to spare (synthesis 5), and in route 23
       the first stage has 0.75 ns after routing.
     - Sign-off ``slack``, ``runs/route-23.rst``
   * - 45
     - 1,152 stamp registers and their logic were not sized against the fixed
       outline.
     - Moderate
     - Sized after synthesis, by unit, in the run record, and the layout
       holds them on the frozen outline.
     - ``runs/synth-5.rst``
   * - 46
     - The outcome of a claim or a settings write meeting a sample of the same
       carrier in one cycle was not stated for the new stamps.
     - Minor
     - Both now stand in the interface: the claim and the settings write
       count first.
     - No directed bench run; ``make trace-check`` compares every pick of
       its runs with the model, which follows the stated order

Release 1.3 port structure and register clock enables
-----------------------------------------------------

The fixed port structure and the per-carrier clock gates were reviewed against
the requirements and the plan before their layout, by reading cases through
the plan, the RTL and the signed-off layout of release 1.2 (signoff-9), on
which the timer was queried at the slow and fast corners. Figures marked as
estimates scale release 1.2's paths by the planned moves.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 47
     - Hold on ``out_q[0]`` at the fast corner with its register at the pin.
       Release 1.2 had 0.216 ns through 0.336 ns from ``CLK`` to the pin. The
       plan leaves ``Q`` and one ``sg13g2_buf_4``, 0.207 ns early-derated
       (0.140 and 0.067 ns), and allows no other cell. The plan lets a port
       register sit 0.15 ns from the 0.773 ns mean at fast. Clocked 0.15 ns
       early (0.592 ns derated), the data arrives at 0.799 ns against 0.833 ns
       (reference 0.811 ns late, 0.05 ns uncertainty, 0.028 ns common path),
       a slack of -0.034 ns. Every result output and ``scan_out`` is alike.
       The plan derives only the input side, which holds because the ``D``
       hold time is -0.10 ns at fast rather than positive.
     - Moderate
     - Each stream and scan output passes one ``sg13g2_dlygate4sd3_1``
       before its port buffer (``PORT_OUTPUT_HOLD_CELLS``), and the plan
       derives hold for both sides from the library's hold times. Route 24
       missed hold on ``out_q[11]`` by 0.113 ns without it.
     - Sign-off ``slack`` (``output_hold`` in ``func`` and ``shift`` at fast),
       ``check-ports``
   * - 48
     - The core side of the moved stream registers has no budget. In release
       1.2 ``q_q[9]`` stood at (475, 1291) um with 0.814 ns to the write
       register of bank 0, and ``carrier_q[2]`` at (420, 1435) um with
       0.642 ns through the count lookup to bank 0's write address (0.702 ns
       into the unclaimed counts). At their pins they are 455 and 400 um
       farther west. Repair buffered these nets with ``sg13g2_buf_1`` and
       ``sg13g2_buf_2`` at 1.3 to 2.2 ns per mm, so the moves cost about 0.7
       to 1.0 ns and 0.5 to 0.7 ns. Estimated slack is -0.2 to +0.15 ns. The
       start and deadline gate enables begin at the same lookup. The plan's
       1.14 ns is 0.970 ns at ``start_q`` in release 1.2, and a gate's clock
       leads its registers by the gate and the buffer that 9 to 12 sinks need
       at fanout 8, about 0.4 ns rather than 0.3 ns.
     - Moderate (estimate)
     - Routes 24, 26 and 27 laid out both RTLs with the registers at their
       pins. Repair buffers the core side, and sign-off's setup held at
       +0.184 ns (route 27) and +0.194 ns (route 26, from ``i_q[10]`` to bank
       3's write data). No second register was needed, which would have
       changed the interface.
     - Run record of the trial placement, sign-off ``slack`` (``setup`` in
       ``func`` at slow)
   * - 49
     - ``flow/place.tcl`` picks chain ends with ``nearest_register``, which
       skips every register whose ``D`` or ``Q`` net carries a port. With the
       new RTL, ``scan_head_q[k]`` (``D`` on ``scan_in[k]``) and
       ``scan_tail_q[k]`` (``Q`` on ``scan_out[k]``) are never picked. They
       are stitched into the serpentine, other registers near the pins become
       the ends, and the stitcher disconnects ``scan_out[k]`` from
       ``scan_tail_q[k]``. The plan's Clock distribution still states that
       rule, with release 1.1's 547 or 548 registers. Equivalence takes the
       scan outputs off both designs and ``check-floorplan`` follows only
       ``SCD`` links, so the lost path from ``scan_in`` to ``scan_out`` passes
       every check.
     - Moderate
     - Done as proposed: the plan names the ends, ``flow/place.tcl`` takes
       them by name (725 or 726 registers a chain), the equivalence of the
       placed netlist keeps ``scan_out`` with ``scan_en`` at 0, and
       ``check-floorplan`` requires each chain's ends, failing on every chain
       of release 1.2's placement. The old scripts' placed netlist failed the
       equivalence at ``scan_out[2]``.
     - ``check-floorplan`` (scan chains), equivalence of the placed netlist in
       CI, ``check-scan``
   * - 50
     - The plan names only the port buffer and the hold delay between an
       input pin and its register, and lists ``state_q``, ``ir_shift_q`` and
       ``dr_shift_q`` at ``tms`` and ``tdi``. In release 1.2 ``tms`` reaches
       ``state_q`` through about 20 cells of the state decoder and also
       reaches ``ir_q[3:0]`` and ``request_q`` through the Update-IR decode.
       ``tdi`` reaches ``dr_shift_q[0]``, ``dr_shift_q[81]`` and
       ``ir_shift_q[3]`` through muxes. ``rst_n`` reaches the three ``clk``
       synchronizers through the BIST hold gating, and ``trst_n`` reaches
       ``u_test_reset_sync`` through ``rst_n | trst_n``. ``make check-ports`` as specified fails on each of
       these ports, and ``ir_q`` and ``request_q`` have no place rule.
     - Minor
     - ``flow/port_masters.txt`` allows the netlist's logic after the fixed
       cells on ``out_ready``, ``tms`` and ``tdi``, and judges only the
       synchronizers' places on ``rst_n`` and ``trst_n``. ``tms`` and ``tdi``
       take the inputs' hold delay, which took hold repair off their paths.
       Placement puts every register that ``tms`` and ``tdi`` reach beside
       them, ``ir_q`` and ``request_q`` included.
     - ``check-ports``, shown to fail once on a netlist with a cell added on a
       port path
   * - 51
     - Idle power has a target of release 1.2's own figure, 3.29 mW. The
       gates save almost nothing at idle, where the FIFO and stamp branches
       are already shut (a settings write every 512 cycles and an age step
       every 4,096 cycles save about 0.003 mW). The 16 scan end registers are
       on the free branch and are clocked every cycle. At the 1.35 uW per
       register that release 1.2's 1,409 added registers cost (1.9 mW, run
       check-9), with their branch to the south-west corner, idle rises by
       about 0.02 to 0.03 mW, to about 3.31 mW.
     - Minor
     - The target stays. The pick tree's 128 group registers take a gate that
       opens only after a FIFO event or a claim, which saves more at idle
       than the scan ends add. The port clock feeds, added later, first cost
       0.39 mW at idle and were rebuilt from small cells.
     - ``make power`` (idle)
   * - 52
     - The target of fewer cells and less cell area than release 1.2 in
       every unit cannot be met. The top level gains the 16 scan end
       registers, and the units whose RTL does not change keep their counts at
       synthesis 5's settings.
     - Minor
     - ``runs/release-1.3.rst`` and ``runs/synth-6.rst`` give each unit's
       cells and area, with the units that miss the target and why. No unit is
       padded or cut to meet it.
     - Synthesis report by unit (``runs/synth-5.rst`` form)

Derivative at 8 taps
--------------------

The level ``kottayam_str_t8`` was reviewed against the requirements and the
plan by reading its RTL, scripts, sign-off configuration and first layout
(t8-route-1), and by running cases through them: the bench in Verilator on
the level's file list and defines, a simulation of ``config_decoder`` and
``coefficient_store`` alone at 8 taps, the floorplan check on a copy of the
placed database, and timer queries on a copy of the final database with the
flow's extraction at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 53
     - The bench instantiates ``kottayam_str`` without a parameter, while
       ``designs/kottayam_str_t8.json`` sets ``STR_TAPS`` to 8. On the RTL the
       8-tap model is checked against the 6-tap block: ``+test=bist`` gave
       wrong results from every carrier and ``STATUS`` fields one bit out of
       place (drop flags ``0x100000`` for ``0x200000``). The netlist holds no
       module ``kottayam_str``, so the bench does not build there. Sign-off's
       netlist simulation and ``make power`` then fail, and the
       ``[[fault]]`` run fails whatever its patch does.
     - Serious
     - The bench instantiates ``kottayam_str_t8`` when ``STR_T8`` is
       defined, and the trace top reaches the design through ``dut.u_str``.
       Every run passes at 8 taps, on the RTL and in ``make power``.
     - ``signoff run signoff/kottayam_str_t8.toml --only bench``, ``make power
       LEVEL=kottayam_str_t8``
   * - 54
     - The level's bench reads the committed 6-tap table
       ``tests/cases/coefficients.hex`` (384 words) into a ROM of 512. Words
       384 to 511 stay unknown and become 0, so rows 48 to 63 are zero and
       rows 0 to 47 join pieces of two 6-tap rows. The bench checks only word
       0, and with the fix of row 53 every run but ``single`` passes on this
       table. ``model/make_cases.py --taps 8`` writes a different table of
       512 words (the signals and profiles are the same).
     - Moderate
     - The bench takes ``coefficients.hex`` only when it holds rows of its
       own size, and otherwise computes the rows by the same windowed-sinc
       rule, which equals what ``make_cases.py --taps 8`` writes. At 6 taps
       it fails when the file's rows differ from the rule, as it did on a
       damaged copy.
     - ``+test=workload`` on the level, seen to fail once on the 6-tap table
   * - 55
     - ``+test=single`` cannot tell a correction delay of 11 samples from 12
       at 8 taps. Carrier 8 runs at a step of exactly 2 samples, so it
       strobes on every other sample and a correction one sample early meets
       the same phase update. The replay differs in 0 of 1,024 results at 11
       and 12 and in 653 at 13, so the run fails with either table (at 6 taps
       25 of 1,025 differ at 11). The 12 samples at 8 taps then rest on the
       NCO's ``due_alignment`` assertion alone, which held in every run.
     - Moderate
     - The run measures the delay on carrier 10 at step ``0x19999A`` (1.6
       samples). Of 1,280 results, delays of 11, 12 and 13 samples give
       303, 0 and 712 differences at 6 taps and 1,143, 0 and 1,257 at 8 taps,
       so only 12 fits at either size.
     - ``+test=single`` at 6 and 8 taps (``make taps-check``, the level's
       sign-off bench)
   * - 56
     - ``scripts/check_floorplan.tcl`` holds every level to the 6-tap core
       (1,708.80 by 2,392.74 um) and die window (4,151,000 to 4,152,100 um2).
       On the placed database of t8-route-1 it fails 2 of 71 items: the empty
       ``CORE_WIDTH`` and the die of 4,658,835 um2 sized by the outline rule.
       The chains, pins, channels and keep-outs pass.
     - Moderate
     - The check holds each level to its own fixed outline, and a level
       with no fixed outline to an empty core setting and the outline rule
       (52.0% planned in the floorplan report). Given the 6-tap core, the
       derivative fails it.
     - ``make check-floorplan LEVEL=kottayam_str_t8``, seen to fail once on
       the 6-tap window
   * - 57
     - The window over every ``clk`` sink is 0.871 ns on the final database
       of t8-route-1 (``scripts/clock_branches.tcl``), against the 0.80 ns
       target that the level takes from release 1.3 (0.750 ns there). The
       earliest early arrival is 1.565 ns at the skid data registers on the
       result feed, the latest late one 2.436 ns at bank 4's
       ``capture_pending_q`` on the free branch. The port feeds' cells
       (``PORT_CLOCK_DELAY``) were set for the 6-tap tree, and the port
       registers now take their clock 0.22 ns before the mean over every
       register (1.738 against 1.959 ns, midway between early and late).
     - Moderate
     - Fixed for the derivative's release 1.0. The late end came from tree
       buffers that reached the north bank channel and the coefficient
       channel round a bank or a macro. Entry buffers now feed each bank
       channel and, for the free branch too, each space of the stack from
       the west (``BANK_CHANNEL_ENTRIES``, ``FREE_BRANCH_ENTRIES``), and each
       port feed has one ``sg13g2_buf_1`` more than at 6 taps, aimed at the
       mean over every register. On sign-off's parasitics the window is
       0.482 ns at slow, sign-off's port skew 0.040 ns (func) and 0.159 ns
       (shift), the port registers' spread 0.072 ns (0.070 ns before)
       (``runs/t8-route-3.rst``).
     - ``make check-timing LEVEL=kottayam_str_t8``
       (``clock_branches.rpt``), sign-off ``clocks``, t8-signoff-2
   * - 58
     - A coefficient row is lost when two rows are committed one beat apart
       while the interpolator reads a row every cycle, at any ``TAPS``. The
       interface allows a row of one word, since a tap not staged is written
       as 0, but the store keeps one pending row and the decoder's data only
       until the next commit. In the simulation at 8 taps, full rows of 8
       words one a cycle were both written, so ``LAST_AGE`` = 5 holds with a
       cycle in hand. Rows 5 and 6 given by word 7 alone in consecutive beats
       fired ``single_row_pending``, and row 5 was never written.
     - Moderate
     - Fixed in release 1.4 of ``kottayam_str`` and 1.1 of the derivative,
       as a change in the metal layers alone. A row's last word that meets a
       row not yet written holds the processing pipeline for that cycle, and
       the waiting row is written then, even in the cycle it arrives, so the
       decoder never replaces a row that the macros lack. Any row pattern is
       accepted, at one pipeline cycle for each such meeting. Release 1.3's
       rule of ``TAPS`` beats between last words is gone from the interface,
       and where it holds the twelve bench runs give the same port trace on
       both RTLs. ``row_written_before_next`` and ``waiting_row_held``
       replace ``single_row_pending`` in every run.
     - Bench runs ``lastwords``, ``rowstream``, ``rowmix``, ``rowage``,
       ``rowstall`` and ``rowresets`` at 6 and 8 taps, each failing on
       release 1.3's RTL (``runs/config-rows-1.rst``); ``make trace-release``;
       ``make contract-rows``; ``make equivalence-final`` and ``make
       check-eco`` on the revised layouts (``runs/eco-2.rst``)
   * - 59
     - ``handoff/write_model.tcl`` names the timing model's library
       ``kottayam_str_CORNER`` and its cell ``kottayam_str``, and
       ``handoff/port_slacks.tcl`` instantiates ``kottayam_str`` in its
       wrapper. For the level, the LEF macro, GDS and netlist are
       ``kottayam_str_t8``, so the chip cannot bind the Liberty cell to the
       macro, and a chip that holds both levels gets two cells of one name.
     - Moderate
     - The library, the cell and the wrapper's instance take the level's
       top name.
     - ``make handoff LEVEL=kottayam_str_t8``, with the Liberty cell, LEF
       macro and netlist module compared by name
   * - 60
     - ``scripts/bench_run.sh``, ``bench_fills.sh``, ``trace_check.sh`` and
       ``check_bist_detects.sh`` read ``design.json`` whatever the level.
       ``make bist-detects LEVEL=kottayam_str_t8`` builds and passes the 6-tap
       block with the masks ``0400``, ``1000`` and ``4000``, so at this level
       context macro 5 (bit 13) and coefficient macro 1 (bit 15) are judged
       only by ``make taps-check`` on the block with its parameter set.
     - Minor
     - The scripts take the level's description and its defines.
       ``make bist-detects`` puts a stuck cell in each macro in turn and
       requires its bit alone: 15 of 15 at 6 taps, 16 of 16 at 8 taps.
     - ``make bist-detects LEVEL=kottayam_str_t8``
   * - 61
     - ``macro_mw`` for the 64x64 macros in ``signoff/kottayam_str_t8.toml``
       is release 1.3's mean over seven instances (``runs/power-2.rst``: two
       coefficient macros at 2.10 mW counted, five context macros at 0.30
       mW). The sixth context macro gets the same 0.503 mW, so sign-off adds
       about 0.5 mW at full load that the level does not draw.
     - Minor
     - The level's configuration takes 0.471 mW for the 64x64 macros from
       ``make power LEVEL=kottayam_str_t8`` (run t8-power-1).
     - ``make power LEVEL=kottayam_str_t8``

Derivative's hand-off views
---------------------------

The hand-off views of ``kottayam_str_t8`` (``make handoff`` on the layout of
t8-signoff-2) and its notes were read as a chip integrator reads them, against
release 1.3's views, in a review kept apart from the level's work. It
checked names across the views of both blocks, pins and taps against
the notes, the timing models against flat timing on sign-off's parasitics at
slow and fast, the SDC files on the netlist, the scan chains, ``STATUS`` and
the fail-bit map against the RTL, and the power and drop figures. DRC, LVS,
power and drop were not run again, nor the models at the typical corner or in
the ``shift`` and ``mbist`` modes. Three findings were serious.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 62
     - The guide told the chip to merge the GDS "without fill" when it runs
       its own fill. That form lacks the filler cells, which carry the wells
       of the rows: its NWell breaks into 11,565 polygons with 2,478 spaces
       under the kit's 0.62 um. Neither form has metal fill. Release 1.3's
       guide gives the same advice.
     - Serious
     - The guide now says to merge the GDS with filler cells in every case,
       that the other form only shows the logic and must never be merged,
       and that the chip's metal fill may run over the block.
     - Sign-off ``drc`` on the GDS with filler cells (t8-signoff-3). The
       form without them is not checked.
   * - 63
     - The LEF's obstructions followed the block's own shapes and left 59% to
       75% of the outline covered on Metal2 to Metal5 and 8% on TopMetal1,
       with large free areas, while the guide says only TopMetal2 may cross
       the block. A chip router would route through the gaps over wires
       that the block's parasitics and checks never saw.
     - Serious
     - The derivative's abstract blocks every occupied layer over the
       outline with the pins and taps cut free (``ABSTRACT_BLOAT``).
       Release 1.3's abstract stays as released.
     - ``make handoff LEVEL=kottayam_str_t8``: obstructions cover at least
       99% of the outline on Metal1 to TopMetal1 and lie over no pin; ``make
       check-handoff-broken`` sees an obstruction over ``in_valid`` fail
   * - 64
     - The guide cited a release record that did not exist, gave no
       sign-off status for the derivative, and the README still showed the
       first pass's figures (setup +0.320 ns, window 0.962 ns, 49.02 mW) and
       said that the hand-off views were not built.
     - Serious
     - The release record is committed, the guide has the derivative's
       sign-off status table, and the README declares the release with its
       runs.
     - ``make check-docs`` in ``make ci`` fails on a record that a document
       names and the tree lacks (``make check-docs-broken``)
   * - 65
     - 36 SRAM leaf cells in both GDS files keep the kit's names but draw
       every shape twice, since the merge added the copies of both SRAM GDS
       files. A strict merge beside the kit's SRAM GDS reports them as cells
       of the same name and other content.
     - Moderate
     - The derivative's merge keeps the first copy of a cell that two files
       draw (``GDS_CELL_CONFLICT=skip``). Release 1.3's GDS stays as released
       and keeps the fault, which the guide states.
     - Sign-off ``drc`` and ``lvs`` on the new GDS (t8-signoff-3); each
       kit-named cell's shapes counted against the kit's (``runs/release-t8-1.0.rst``)
   * - 66
     - Minor items: the guide gave ``clk`` at y = 1,275.12 um, the LEF at
       1,275.96 um; the stand-alone SDC files take their means from the
       hand-off SPEF (1.857 ns at slow against sign-off's 1.848 ns) while
       the guide said "the same means"; the clock table mixed derated
       ranges with a nominal distance from the mean; the power runs at 8 taps
       use coefficient rows that the bench computes.
     - Minor
     - The guide now gives 1,275.96 um, says where the SDC means come from,
       labels the derated rows, and states the computed rows.
     - Reading of ``doc/integration.rst``

Metal-only revision
-------------------

The fix of row 58 (release 1.4 of ``kottayam_str``, 1.1 of the derivative) was
read, in a review kept apart from the work, as a verification and a chip team
read a metal-only revision: the RTL change, ``flow/metal_eco.tcl``, the base
rebuild, the checks of the change and the ``[frozen]`` tables, with the 6-tap
and 8-tap results of a first build. Cases were run in the bench at both
levels. The review started from the commonest faults of such a change and
stopped at four that it could show. It found no fault in the forced write
against a read of the same row, in rows on consecutive beats, in writes
during BIST or a reset, in the burst bound (each hold falls on a
configuration beat) or in the spare decode against the RTL at either size.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 67
     - A row whose last word was taken shortly before ``rst_n`` is lost.
       The waiting row's flag and the decoder's row register are cleared by
       the reset, so a full row completed in the cycle before ``rst_n`` never
       reaches the macros, while the interface said that ``rst_n`` leaves the
       rows alone. Release 1.3 behaves the same. BIST start takes the same
       reset.
     - Serious
     - The interface states that a row is written at one of the second to
       the TAPS-th edges after its last word and that ``rst_n`` discards a
       row not yet written, which keeps its old content, so the host writes
       it again. Keeping the row through the reset would need new flip-flops,
       which a metal-only change cannot add. The review's run ``rowreset``,
       which expects the row to survive, fails and stays in the testbench
       outside the sign-off lists as a listed miss.
     - ``rowresets`` (both ends of the window), ``rowreset`` (listed miss,
       ``runs/config-rows-1.rst``)
   * - 68
     - The bench did not exercise the fix. ``config`` writes full rows
       only, so each last word comes ``TAPS`` beats after the previous one
       and the new hold never fires. With the hold removed
       (``pipeline_hold = hold``), ``config`` still passed.
     - Serious
     - The row runs of ``runs/config-rows-1.rst`` and the review's
       ``rowmeet`` (rows by their last word alone on consecutive beats, a
       full row followed one beat later by the next row's last word) run in
       the sign-off lists of both levels, and the removed hold is a planted
       fault (``tests/faults/row_hold_removed.patch``) that sign-off's bench
       must catch.
     - ``rowmeet`` and the row runs; sign-off ``faults``
   * - 69
     - The GDS comparison left out TopVia1, TopMetal1, TopVia2 and
       TopMetal2, although ``[frozen]`` lets only Metal1 to Metal5 change, and
       the DEF checks read no supply grid. A square added on each of those
       layers passed, so a grid change would have passed ``check-eco``.
     - Moderate
     - The XOR takes every layer outside Metal1 to Metal5, the top metals
       included, and ``eco_checks.py placement`` compares the DEF's outline,
       pins and supply grid with the release's. ``make check-eco-broken``
       adds a square on TopMetal1, which must fail.
     - ``make check-eco``, ``make check-eco-broken``
   * - 70
     - The change ignores the flow's longest-wire setting of 500 um. At 8
       taps the spare ``mux2_1`` drives the decoded last word over 833 um and
       an ``inv_2`` the write enable over 1,214 um (596 um at 6 taps), which
       the flow would have split with buffers.
     - Minor
     - Left as it is. The spare groups are the nearest free ones, and the
       loads are within the library's limits (93 fF and 0.49 ns, 216 fF and
       0.69 ns at the slow corner on the change's own extraction), which
       sign-off's electrical check judges on every net.
     - Sign-off ``electrical``; routed lengths in ``runs/eco-2.rst``

Speed grade at 125 MHz
----------------------

The grade's plan was read against the requirements, release 1.4's RTL and
records, and the kit's SRAM Liberty. Its first verdict was that useful skew on
the macros would close 8.00 ns. The rows below give what that reading found
and what the grade's first job did about it. The remaining closure belongs to
the grade's layout.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 71
     - The plan timed the wrong path. It took the bank read mux to sit
       behind the 6.6 ns read, but release 1.4 registers each bank's output
       straight from the macro and selects a cycle later, so a 2P read keeps
       about +0.4 ns at 8.00 ns and a 1P read about +1.8 ns without skew. The
       limit is register-to-register logic, which macro skew does not touch.
     - Serious
     - Release 1.4's own layout was timed at 8.00 ns on sign-off's extraction
       before the grade's first layout: 70 endpoints in 14 classes miss,
       WNS -0.632 ns, and the layout reaches 8.633 ns. A lever is chosen for
       each class (:doc:`specification`, Speed grade at 125 MHz). The bank
       reads keep +0.181 ns there, less than the plan's figure.
     - ``make retime``, ``runs/retime-1.rst``
   * - 72
     - The macro inputs have little time to give. The BIST engine drives the
       BIST ports of all 15 macros across the core, and ``MEN`` and the 1P
       ``WEN`` need +0.3 to +0.65 ns of setup at slow, so an early macro
       clock takes the time that these paths need.
     - Serious
     - The macro classes are timed by stack in the re-timing and at every
       stage of the grade's layout. The north banks' BIST address missed on
       release 1.4 (-0.550 ns) and at the grade's first global routing
       (-0.325 ns), so each bank block takes its own copy of the BIST address
       and control registers (``BANK_BIST_COPY``). Only the two coefficient
       macros take an early clock, 0.60 ns ahead of their capture registers,
       and their inputs keep +1.666 ns at sign-off's slow corner. No bank or
       context macro's clock moves.
     - ``runs/retime-1.rst``, ``runs/grade-place-1.rst``,
       ``runs/grade-route-1.rst``, ``runs/grade-copies-1.rst`` (macro classes);
       ``make check-clock-schedule``
   * - 73
     - Skew built as the tools allow breaks the paths after the small
       macros. The tree builder ignores pin latencies, so skew goes in as
       delay on leaf nets, and after the context and coefficient macros the
       tight paths start at their capture registers. The same delay costs
       hold at the fast corner on scan links already at +0.097 ns.
     - Moderate
     - No register is delayed. Each coefficient macro's clock pin is fed
       from a ``buf_8`` beside it, which taps the free branch higher up
       (``flow/clock_schedule.tcl``), so that it leads its capture registers
       by 0.60 ns, within 0.15 ns at the slow corner. The capture registers
       and their scan links keep the balanced tree. The paths out of the
       macros lose hold by the lead against a clock-to-output of 1.78 ns at
       the fast corner (+1.410 ns of hold), so no hold cell is needed.
     - ``make check-clock-schedule`` and its ``-broken`` target,
       ``runs/grade-route-1.rst``; sign-off hold at the fast corner
   * - 74
     - The same cell name for a different layout. Keeping the cell
       ``kottayam_str`` for the grade lets a chip take the 115 MHz layout with
       the 125 MHz timing model, since pins and abstract are equal, and the
       GDS merge keeps the first of two cells of one name.
     - Serious
     - The top ``kottayam_str_125`` (``rtl/kottayam_str_125.sv``) wraps the
       block and adds no logic, and the testbench takes it under
       ``STR_125``. ``make check-handoff-names`` holds every view of each
       level to its own cell name and to none of the other two levels'
       names, and its ``-broken`` target fails on a Liberty cell and a GDS
       structure renamed to each other level.
     - Sign-off ``design`` and ``bench`` of ``kottayam_str_125`` (16 of 16),
       in ``make ci``; ``make check-handoff-names`` and its ``-broken``
       target at grade-handoff-1 (``runs/release-125-1.0.rst``)
   * - 75
     - A shared change reopens both signed-off releases, which must stay
       equal to the RTL of the checkout.
     - Serious
     - The constraints take the period from the level, and the layout
       scripts take the grade's options from its own settings, empty or off
       for the other levels. The grade's RTL changes (``BANK_BIST_COPY``,
       ``SETTINGS_COPY``) stand behind parameters that only its top sets, and
       elaborate to release 1.4's logic when clear. Both released layouts were
       rebuilt and proved equal to the RTL of the checkout, first at bc8b921
       and again after the grade's RTL and flow changes.
     - ``make base metal-eco equivalence-final`` of both levels,
       ``runs/grade-proof-1.rst``, ``runs/grade-proof-2.rst``

Layout of the grade
^^^^^^^^^^^^^^^^^^^

A second reading took the grade before its release: the constraints, the
clock schedule, the register copies, the floorplan settings and the run
records, against the layout of ``runs/grade-route-1.rst`` and the timing of
sign-off's first run on it (``build/kottayam_str_125/signoff/run1``, still
without a record). It found the schedule sound. The coefficient macros lead
their capture registers by 0.654 and 0.708 ns on the final layout. In that
run the coefficient reads keep +1.463 ns at the slow corner and the macros'
inputs +1.666 ns (``A_BIST_MEN``). At the fast corner hold keeps +1.410 ns
out of the macros and +0.174 ns into them, so the lead needs no hold cell,
and no register is delayed. At 8.00 ns the layout mode's ``scan_en``
multicycle gives ``scan_en`` the 20 ns of sign-off's ``shift`` mode, in which
it keeps +13.155 ns. The copies take the next state, clock and reset of
their originals, and all 37 of them are in the chains of 729 and 730
registers of ``runs/grade-copies-1.rst`` trial 5. The rows below are the faults that the reading could show.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 76
     - The grade as committed has never been laid out. Its top sets
       ``BANK_BIST_COPY`` and ``SETTINGS_COPY``, and its settings give the
       130 um context channels, the clock schedule, two repair rounds and the
       read repeaters. The layout of ``runs/grade-route-1.rst`` and sign-off's
       run of it carry the RTL before the copies (5,806 registers, chains of
       725 and 726). Trial 5 of ``runs/grade-copies-1.rst`` carries the copies
       on the flow of 05a0806, with 80 um channels and no schedule, and misses
       at global routing by 1.246 ns (read mux), 0.486 ns (coefficient reads)
       and 0.216 ns (``settings_carrier`` to the bank write registers). The
       specification's layout section says that every class meets at global
       routing and gives trial 5's figures for the copies, without saying that
       no layout holds both.
     - Serious
     - Fixed. ``make signoff LEVEL=kottayam_str_125`` laid out the committed
       grade with the copies and every setting (f947612, and to the same DEF
       from 6360e97). At its global routing every class meets (WNS
       +0.436 ns, the read mux +0.445 ns, the coefficient reads +0.664 ns,
       the banks' BIST address +3.409 ns). The specification names the RTL
       and flow of each figure.
     - ``make retime-stage RETIME_STAGE=global_route`` and ``make signoff
       LEVEL=kottayam_str_125`` on one layout, ``runs/release-125-1.0.rst``
   * - 77
     - The read mux class has no lever at its cause. The specification's
       lever is sizing of the select's driver, but the gate that misses is the
       mux's first gate, an ``a22oi_1`` with no larger size in the library,
       which the placer puts in a bank channel. With its logic unchanged the
       class moved between -1.246 and +0.240 ns over trials 3 to 7 of
       ``runs/grade-copies-1.rst``. Its +0.036 ns at global routing in
       ``runs/grade-route-1.rst`` rests on a placement that no setting holds.
     - Moderate
     - Listed, not fixed at its cause. Three copies of the select
       (``runs/grade-copies-1.rst``) and the flow's repair rounds were tried;
       on the released layout the class meets by +0.445 ns at global routing
       and at sign-off. Buffering the first gates at placement or a region
       beside the read mux was not tried, so the margin rests on the
       placement, as this row says.
     - Class ``token_carrier`` to ``u_read_mux`` in ``make retime-stage``
       on the layout of row 76
   * - 78
     - The released levels were not proved again after the shared changes.
       Since 05a0806 the top, the BIST engine and the burst processor gained
       parameters, and the constraints, ``flow/settings``, the floorplan, clock
       tree and global routing scripts changed for every level.
       ``runs/grade-copies-1.rst`` shows only that synthesis of both levels
       gives the released netlists byte for byte. No run rebuilt the final
       DEFs with ``make base metal-eco`` or ran ``make equivalence-final``
       after these commits. The README still says that the RTL is unchanged,
       and row 75 says that the grade changes no RTL.
     - Moderate
     - Fixed. Both levels were rebuilt at f947612 (``make base metal-eco
       synth equivalence-final``): final DEFs and netlists equal signoff-15's
       and t8-signoff-4's, equivalence-final passes, and sign-off's timing
       group gives signoff-15's figures. Row 75 and the README name the
       parameters.
     - ``runs/grade-proof-2.rst``
   * - 79
     - The schedule's check measures the lead against registers that take no
       functional read. Macro 1 of the coefficient store reads 32 coefficient
       bits and 32 unused bits, which only BIST captures, into
       ``g_spare.spare_q`` on the BIST branch. In sign-off's run of the
       grade-route-1 layout, at the slow corner, its coefficient registers take
       ``clk`` at 1.828 ns and the spare registers at 1.968 ns, so the mean of
       all 64 is 0.070 ns later than the registers on the path to the
       products. ``make check-clock-schedule`` reports macro 1's lead as
       0.708 ns and would pass a real lead of about 0.38 ns, below the schedule's
       0.45 ns floor.
     - Minor
     - Fixed. Each schedule entry names its capture registers
       (``*coefficient_store.coefficients*``), and the build and the check
       both take the mean over those alone (31f45ab). The broken target
       failed again on the released layout.
     - ``make check-clock-schedule`` and ``make check-clock-schedule-broken``
       on the release layout
   * - 80
     - The layout mode's ``scan_en`` multicycle equals the shift mode only
       where 40 ns is a whole number of core periods. It rounds 40 ns over the
       period to the nearest count, so at 8.70 ns it takes 5 cycles, and
       ``scan_en`` gets 23.5 ns of path after its 20 ns input delay where
       ``shift`` gives 20 ns. No level sets ``LAYOUT_SCAN_ENABLE = shift`` at
       8.70 ns today.
     - Minor
     - Fixed. The constraints stop with an error where the period does not
       divide 40 ns (6360e97), seen at 8.70 ns; at 8.00 ns nothing changes.
     - Sign-off ``shift`` timing of ``scan_en`` (+13.155 ns in the
       grade-route-1 layout's run)
   * - 81
     - The documents contradict the design in several places. The
       integration guide says that the grade has the same RTL as release 1.4,
       and that the tree repairs hold on the paths out of every register that
       is clocked late, at a cost in cells. The grade sets two RTL parameters
       and delays no register. The specification's lever table puts each BIST
       copy at its block's channel mouth, while ``runs/grade-copies-1.rst``
       found both sets beside the engine, at about (530, 813) and
       (511, 922) um. The README says that four classes still miss at global
       routing. Rows 72 and 73 say that no skew moves a macro's clock and
       that skew goes in as leaf-net delay on capture registers, with delay
       cells on the scan links.
     - Minor
     - Fixed in the integration guide, the specification, the README and rows
       72, 73 and 75.
     - ``make check-docs`` and the grade's release record
   * - 82
     - A record names a commit outside the history of main. Trial 5 of
       ``runs/grade-copies-1.rst``, the kept one, ran from the RTL of bd1900b,
       which is not an ancestor of main and exists only on a side branch.
       Trials 1 to 4, 6 and 7 ran from RTL that was never committed.
     - Minor
     - Fixed. The record names 2037442 and describes the RTL of each trial
       that was not committed.
     - ``git diff bd1900b 2037442 -- rtl`` (empty)
   * - 83
     - Carriers 0 to 3 send one sample in 9 cycles on cycles 9n + k, and
       carriers 4 to 59 one in 144 on slots 9k + 4 to 9k + 7, all from
       cycle 0, with ``out_ready`` low in cycles 2304w + 128 to 191. The
       slow carriers have no measured deadline and reach 48 unclaimed
       samples together near cycle 6,867. As urgent carriers they were
       claimed ahead of carriers 0 to 3, one burst every 32 cycles up to the
       stall, although carrier 0 had completed a half with a measured
       deadline. Carrier 3 then held 64 samples and dropped those of cycles
       7,204 and 7,213, inside the contract. Random slot placements of the
       same rates dropped at some stall phases too.
     - Serious
     - Fixed. The urgent rank is gone. The sample that brings a carrier to
       48 unclaimed samples gives it a deadline from the 16 samples of its
       filling half, at most 127 ticks ahead, and carriers with a deadline
       are picked by it. The interface derives the wait that such carriers
       add to a measured one (Worst-case fill).
     - ``make contract`` (three slow-wave cases), ``make
       contract-waves-broken`` (release 1.4's order drops in all three),
       bench runs ``wave``, ``scatter`` and ``slowwave`` at each level
   * - 84
     - Row 37 waits in the coefficient store while a carrier runs, and
       ``rst_n`` falls between the second and the TAPS-th edge after its last
       word. The core reset cleared the registers that drive the macros'
       ``A_WEN``, ``A_MEN``, ``A_ADDR`` and ``A_DIN`` asynchronously, each at
       its own time through the reset tree, while ``A_CLK`` ran. An edge after
       some address or data bits had cleared, but before ``pending_q`` had,
       wrote a partly zeroed row to row 36, 33, 32, 5, 4, 1 or 0, and a read
       request that cleared first moved ``A_ADDR`` to the write row within
       the same cycle. No port shows the damage. The context words, which
       also outlive ``rst_n``, are written through the same pattern.
     - Serious
     - Fixed. The core reset synchronizer takes ``rst_n`` in on ``clk`` in
       both directions, so every register behind it changes only in the
       cycle after a timed edge, for the coefficient and the context macros
       alike. The BIST hold still asserts at once, from a ``clk`` register.
       ``rst_n`` acts from the second edge after it falls, as the interface
       states. Each level's sign-off configuration gives the reason for the
       reset crossings that remain.
     - ``make reset-rows``, and ``make reset-rows-broken`` with the old
       synchronizer, in CI; the bench's reset runs at each level
