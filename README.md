# Kottayam-STR

Kottayam-STR is the multi-carrier symbol timing recovery front end of an MF-TDMA
satellite hub burst receiver. It takes the channelizer's 12-bit complex samples for up
to 64 carriers, stores them in per-carrier FIFOs, and runs one carrier at a time in
bursts of 32 samples through a shared polyphase interpolator steered by a Gardner
detector, a proportional-integral loop filter and a 24-bit NCO. Results leave at two
samples per symbol with their carrier number and an on-time or midpoint label. The
block is one flat level, `kottayam_str`, in IHP SG13G2 at 115 MHz (8.70 ns), with 36,063
standard cells and 15 SRAM macros. Its derivative at 8 taps, `kottayam_str_t8`, is a hard
block of its own, released separately (release 1.0, in its own section below).

![Layout](runs/route-28.png)

The picture is the signed-off layout of release 1.3, route 28, made by `make signoff` on a
clean checkout of commit e483e8c (`runs/signoff-11.rst`). The port cells and the scan end
registers line the west edge and the south-west corner. Every figure below names the run
that made it, and that run's record in `runs/` holds it.

## Status: release 1.3

The block is **signed off** at release 1.3. Releases are named by their commits, since a
tag does not travel with the repository:

| Release | Layout and sign-off run | Release run | Declared in the README at |
|---|---|---|---|
| 1.0 | `make signoff` on a clean checkout of c46fb53 (signoff-5, route 16) | signoff-6 at 9761e8f, `SIGNOFF PASS`, 30 passed | 9761e8f |
| 1.1 | `make signoff` on a clean checkout of 667b8b1 (signoff-7, route 20) | signoff-8 at 033929f, `SIGNOFF PASS`, 31 passed | 44ee842 (`runs/release-1.1.rst`) |
| 1.2 | `make signoff` on a clean checkout of 49e2b06 (signoff-9, route 23) | signoff-10 at af37a9f, `SIGNOFF PASS`, 31 passed | 27d3000 (`runs/release-1.2.rst`) |
| 1.3 | `make signoff` on a clean checkout of e483e8c (signoff-11, route 28) | signoff-12 at f80990f, `SIGNOFF PASS`, 32 passed | the commit that adds this row (`runs/release-1.3.rst`) |

For 1.3 the whole sign-off run ended `SIGNOFF PASS kottayam_str: 30 passed`, and every
check of the project's own passed on the same layout, the port structure check among
them. The command's release run on that layout at commit f80990f (signoff-12), which
counts the main bench alone, compares the project's `tb/` with the locked testbench and
holds the figures to `runs/signoff.csv`, ended `SIGNOFF PASS kottayam_str: 32 passed`. Build the hand-off views with
`make handoff` after `make signoff`, and read `doc/integration.rst` for their use.

To build release 1.2, 1.1 or 1.0 again, check out 49e2b06, 667b8b1 or c46fb53 with
`build/` linked to an empty folder and run `make signoff`, then `make handoff`. Those
checkouts have the scheduler, scripts and bench of their time (`runs/contract-1.rst`;
1.0's bench also has the reset sequence that fails from some random register fills,
`runs/fills-1.rst`).

### What changed since 1.2, and why

The function did not change: the testbench is release 1.2's, locked, and passes at RTL and
on both netlists; the scheduler model is unchanged and still equals the RTL cycle by cycle
(`make trace-check`); `make contract` passes; and the synthesis of the 1.3 RTL is proved
equivalent to that of release 1.2's RTL from reset, with clock gates read as enables and
`scan_out` left out (`make equivalence-release`, `runs/synth-6.rst`). Pins, pin order,
outline and macro places are those of 1.0 to 1.2 (`[frozen]`, 4 of 4).

- **Port timing set by the design.** The port arcs of 1.2's timing models had moved by up
  to 0.86 ns from 1.1's, because the port registers sat 400 to 1,000 um from their pins
  behind chains of repair buffers that followed the placement. Now every stream, ready,
  test and scan port has its register 13 to 36 um from its pin, behind one port buffer and
  one hold delay cell that repair may not touch; each scan chain runs between registers of
  its own at the scan pins (`scan_head_q`, `scan_tail_q`); the TAP's and the reset
  synchronizers' registers sit at their pins; and the port registers take their clock
  through fixed feeds cut from the built tree, since the tree alone moved them by up to
  0.2 ns between netlists (`doc/specification.rst`, Port structure; `runs/route-26.rst`).
  Release 1.2's RTL laid out with the same scripts (route 27) and release 1.3 give stream,
  ready and scan arcs within 0.15 ns of each other at both corners.
- **Power and area recovered.** Release 1.2's stamp registers and their branch took 5.2 mW
  at full load, clocked on 89% of the cycles for values that change twice in 32 samples of
  a carrier (`runs/power-3.rst`). Each carrier now has three clock gates (counters, start
  tick, deadline and class) whose enables cover exactly the events that change them, and
  the pick tree's group registers load only after a FIFO event or a claim. Full load falls
  from 46.28 to 40.42 mW, below 1.1's 41.26 mW, and synthesis from 38,901 to 36,063
  standard cells (38,916 to 36,078 with the macros, the count of synthesis 5).
- The plan was reviewed before the scripts (review rows 47 to 52); its faults were fixed in
  the plan: a hold delay on the outputs too, chain ends taken by name and checked, the TAP
  and reset logic named on their port paths, and the idle cost of the scan ends paid back.

### Release 1.2 against 1.3

Power at the typical corner with the same activity (`make power`, check-9 and check-10; by
group from `make power-groups`, `runs/power-3.rst` and `runs/release-1.3.rst`), mW:

| Load and group | 1.2 | 1.3 | Target |
|---|---|---|---|
| Full load, total | 46.28 | 40.42 | at most 44.0 |
| Full load, clock group | 9.51 | 8.004 | at most 8.0 (**missed by 0.004**) |
| Full load, stamp branch tree and registers' clock pins | 5.18 | 0.84 and 0.002 | |
| Full load, FIFO branch tree | 2.31 | 1.28 | |
| Full load, ungated `clk` tree with the port feeds | 1.81 | 1.95 | |
| Quarter load | 15.37 (33.2%) | 13.54 (33.5%) | within 40% |
| Idle | 3.29 (7.1%) | 3.19 (7.9%) | at most 3.29, within 15% |
| Sign-off's full-load power | 53.42 | 44.22 | |
| IR drop at full load, VDD and VSS | 0.710%, 0.659% | 0.545%, 0.592% | 1.6% |

Cells and standard-cell area at synthesis 5's settings (`runs/synth-6.rst`):

| Unit | 1.2 cells | 1.3 cells | 1.2 area (um2) | 1.3 area (um2) |
|---|---|---|---|---|
| Whole block | 38,901 | 36,063 | 594,575 | 573,835 |
| `u_fifo_control` | 9,604 | 6,738 | 170,465 | 150,998 |
| `u_scheduler` | 5,402 | 5,501 (**+99**) | 61,860 | 61,719 |
| Scan end registers (top) | 0 | 16 | 0 | 784 |
| Units with unchanged RTL | 23,895 | 23,808 | 362,250 | 360,334 |

Among the units with unchanged RTL, the BIST engine (+21 cells), the loop filter (+10), the
read mux (+10), the output stage and the burst control (+2 each) and the configuration
decoder (+1) come out slightly larger, because flat synthesis maps them afresh; the others
come out smaller. The scheduler's RTL gained one register and one clock gate, and its pick
tree mapped into 99 more cells with 141 um2 less area.

Clock and port figures, slow and fast corner with sign-off's derates:

| Figure | Target | 1.2 (signoff-9) | 1.3 (signoff-11) |
|---|---|---|---|
| Mean arrival over every register, from which the budgets count | within 0.15 ns of 1.809 and 0.773 ns | 1.809, 0.773 ns | 1.971, 0.845 ns (**slow missed by 0.012 ns**) |
| Mean late arrival at the 82 port registers, slow | | 1.860 ns | 1.849 ns |
| Port registers from their mean, slow | 0.35 ns | 0.107 ns | 0.038 ns (0.246 ns from the mean over every register) |
| Window over every `clk` sink, slow | 0.80 ns | 0.630 ns | 0.750 ns |
| `clk` clock-tree arcs against 1.2, slow and fast | 0.15 ns | | +0.232 (**missed**) and +0.057 ns |
| Port data arcs against 1.2, slow and fast | moved once | | up to 0.575 ns on the streams, 1.009 ns on `tms` |
| Port data arcs against route 27 (1.2 RTL, same scripts), slow | 0.15 ns | | streams, ready, scan 0.145 ns; `tms`, `tdi`, `rst_n`, `trst_n` up to 0.218 ns (**missed**) |
| Port data arcs against route 27, fast | 0.15 ns | | every port within 0.108 ns |
| Port registers from their pins | 100 um | 400 to 1,000 um | 13 to 36 um |
| Setup and hold WNS, every mode and corner | no less than 1.2's or the cause stated | +0.176, +0.112 ns | +0.069, +0.098 ns (causes in `runs/signoff-11.rst`) |
| Spare cells | about 1% | 434 in 31 groups | 406 in 29 groups, 0.99% |

### Traffic contract, release 1.1 against 1.2 and 1.3

The contract is in `doc/interface.rst` (Traffic contract), with its worst-case fill
arithmetic. The model runs are `make contract` at c438a09; the bench runs are RTL runs and
sign-off's gate-level runs of the shared contract run (`runs/contract-1.rst`).

| Rule or case | 1.1 | 1.2 | Shown by |
|---|---|---|---|
| Per carrier while others are active | one sample in 18 cycles | one sample in 9 cycles | `make contract`, 1,000 random mixes |
| Total input | 8 in 9 | 8 in 9 | all runs |
| `out_ready` low | 64 cycles in any 2,304 | 64 cycles in any 2,304 | every stalled case at 36 phases |
| 16 carriers at 1/18 together, 64-cycle stall | no drop, fill 63 (its model dropped) | no drop, fill 61 | `+test=contract16`, `make contract` |
| 12 at 1/18 and 16 at 1/72, every slot taken, stall | drops at 64 of 288 stall phases | no drop at 288 phases, fill 59 | `+test=contract12`, `make contract-broken` |
| 8 carriers at 1/9 together, `out_ready` high | no drop (outside its contract) | no drop, fill 56 | `+test=contract8` |
| 8 carriers at 1/9 together, longest stall | drops at 64 | 68 cycles by arithmetic, 72 held by the RTL at every phase tried and by the model | `+test=contract8 +stall=N`, `make contract --limits` |
| 1/9 among 63 slow that fill together | drops with the stall; no drop without, fill 63 | no drop, fill 58, and 60 with the stall | `+test=fastshare`, `make contract` |
| Fastest single carrier among 63 slow | below 1/9 with the stall | 1/4.5 with the stall, 1/2.5 without (model) | `make contract --limits` |
| A carrier alone | 8 in 9, 1/4 with the stall | the same | `make contract` |

### Targets

From the release run signoff-12 at f80990f on the layout of signoff-11, whose figures it
holds to (`runs/release-1.3.rst`), and from the project's own checks of signoff-11
(check-10).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 8.70 ns (115 MHz) in func and mbist, 40 ns in shift | met | signoff-12 |
| Setup slack, every mode at slow, typical and fast | 0 or more | +0.069 ns | signoff-12 |
| Hold slack, every mode at slow, typical and fast | 0 or more | +0.098 ns | signoff-12 |
| Port-register skew, func | 0.5 ns | 0.246 ns at slow | signoff-12 |
| Port budgets, slew, capacitance, fanout | the specification's and Liberty's limits | met, clock slew 106 ps at typical | signoff-12 |
| Port registers at their pins | within 100 um, only the planned cells between | 13 to 36 um, the same cells as route 27 on every port | check-10 |
| Standard cells | about 31,000 (the specification now plans 36,100) | 36,063 by sign-off's synthesis count, 35,082 buffers and ties aside | signoff-12 |
| Macros | 8 x 2P 512x32, 7 x 1P 64x64 | 15, 1,558,625 um2 | signoff-12 |
| Die | 4,151,000 to 4,152,100 um2, 1.4 tall to 1 wide | 1,724.16 by 2,407.86 um, 4,151,536 um2 | signoff-12 |
| Utilization | 52% at the start, at most 60% | 52.0% at freeze; 55.3% planned and 58.0% final for 1.3 on the fixed outline | signoff-12 |
| Burst throughput | 32 samples in at most 36 cycles | 32 cycles per burst | signoff-12 (bench) |
| Static IR drop per rail | 2% at 1.25 x full load (1.6% at full load) | 0.592% (7.11 mV) at 44.2 mW, 0.74% at 1.25 x | signoff-12 |
| Full-load power (`make power`) | at most 44.0 mW | 40.42 mW | check-10 |
| Idle power / full load | at most 15%, idle at most 3.29 mW | 7.9% (3.19 of 40.42 mW) | check-10 |
| Quarter load power / full load | at most 40% | 33.5% (13.54 of 40.42 mW) | check-10 |
| Scan | 8 chains within 2% | 725 or 726 registers on named ends, all shift intact | check-10 |
| DRC and LVS | clean, no waiver | clean, LVS 11 of 11 | signoff-12 |
| Coverage | 90% of lines and branches | 99.4% lines, 98.6% branches | signoff-12 |
| Mutants | 26 of 30, and 14 of 20 in control | 26 of 30 and 18 of 20 by the main bench; 28 of 30 and 20 of 20 with the extra bench (signoff-11) | signoff-12 |

Sign-off judges power and IR drop at the counted full load: the SRAM views weight access
energy by the product of independent enable duties, so the configuration adds the access
power that this leaves out, per macro type (`runs/power-2.rst`). The power figures of the
project's own check (`make power`) count every SRAM access from the simulation. The IR
drop at 1.25 times full load is scaled linearly from the figure at full load.

What stays open or weak, each with its record:

- The clock group at full load is 8.004 mW against the target of 8.0 mW, 4 uW over. The
  port clock feeds cost about 0.15 mW on the ungated tree; the third attempt traded 0.022
  mW for the clock window, which the second had missed at 0.803 ns (`runs/release-1.3.rst`).
- The core's tree is later than release 1.2's: the mean arrival over every register, from
  which the port budgets count, is 1.971 ns at the slow corner against 1.809 ns (0.162 ns,
  over the 0.15 ns target by 0.012 ns; fast 0.845 ns, within it), and the `clk` clock-tree
  arcs of the timing models moved by +0.232 ns at the slow corner (+0.057 ns fast), over
  0.15 ns. The per-carrier clock gates add a gated level below the FIFO and stamp branches.
  A chip balanced for 1.2 must move its balance point by that much (`doc/integration.rst`).
- Between route 27 (1.2's RTL) and 1.3, the arcs of `tms`, `tdi`, `rst_n` and `trst_n`
  differ by 0.176 to 0.218 ns at the slow corner, over 0.15 ns (within it at the fast
  corner), and so do the `clk` clock-tree arcs (+0.233 ns): the TAP's logic is mapped
  afresh by flat synthesis and the `tck` tree has no fixed feed, and the reset gating is
  buffered by repair. Keeping the TAP's hierarchy in synthesis and feeding `tck` as `clk`
  is the fix not yet tried (`runs/route-26.rst`).
- `out_ready`, `tms` and `tdi` reach their registers through the netlist's own logic after
  the fixed cells, which synthesis maps and repair may size differently from one layout to
  the next (one gate on `out_ready`'s path was resized); `make check-ports` compares only
  the layout's own cells on those ports and lists the logic.
- Setup and hold slack (+0.069 and +0.098 ns) are below release 1.2's (+0.176 and +0.112
  ns): the worst setup path is a skew inside the processing branch's tree, and the worst
  hold path a scan connection from an output port register on its early feed
  (`runs/signoff-11.rst`).
- Cells by unit: the scheduler has 99 more cells than in 1.2 (141 um2 less area), the top
  level 16 more (the scan ends), and five units with unchanged RTL up to 21 more, as flat
  synthesis maps them afresh (`runs/synth-6.rst`). The block is below 1.2 in cells and area.
- The block has 36,063 cells against the specification's first "about 31,000"; the
  specification now gives the planned and measured cells of each unit with the reasons.
- Mutant 4 (a drop flag that clears on the carrier's next event) and mutant 7 (a register
  never reset) survive both benches; 6, 11, 91 and 107 survive the main bench and the
  extra bench catches them. The bench is held fixed in this release, so no test was added;
  a run that drops a sample and reads the drop flags after the carrier runs on would catch
  mutant 4 (`runs/signoff-11.rst`).
- `make contract` stops the branch for the longest time that the skid buffer allows, and a
  longer stop is not always the worse one, so its verdicts are strong evidence, not a bound
  (`runs/contract-1.rst`). No bound was derived for the wait that urgent carriers without
  a measured deadline add. A pause of a carrier in mid-half is outside the contract; only
  pauses of 3,000 cycles were run.
- The RTL-to-netlist check proves all but 330 of 22,148 compare points. Those, in the
  Gardner detector's products, rest on 20,000 random cycles (signoff-11).
- `TAPS` = 8 builds, but it was not laid out, and its single run cannot decide the loop
  delay (`runs/taps-1.rst`, taps-2).
- A spare flip-flop has its clock tied low, and most clock leaves are at the fanout limit
  of 8, so a fix that uses one needs a spare buffer as well. No fix with spares has been
  tried.
- `make ci` passes, 9 steps of 9, on clean clones with an empty `HOME`: at 3b3e273 in 14
  minutes on 7 cores while other runs shared the machine, and at 06c742f in 21 minutes on
  15 cores, over the 20-minute aim. The proof that the placed netlist equals the RTL took
  about 5 minutes in the first and 17 in the second, whose placement came from the final
  scripts; the cause of the spread was not examined.
- Not checked at block level: metal density, and the inside of the kit's SRAM macros.
  `make check-handoff-broken` on release 1.3's views saw every damaged copy fail.

## Since release 1.3

Release 1.3 of `kottayam_str` stands as released. The scripts, the floorplan check, the
hand-off scripts and the testbench now serve a second level, so `make signoff` ran again on
a clean checkout of 3780466 (signoff-13, `runs/signoff-13.rst`): `SIGNOFF PASS
kottayam_str: 32 passed`, with the lock check 2 of 2, the planted faults 2 of 2 and the
record check 18 of 18 against 1.3's figures, and every own check passed. The synthesized
netlist is byte-identical to synthesis 6 (sha256 776d2401...6584) and the final DEF to
route 28's.

- The testbench, locked for 1.3, changed. The overflow run now reads every drop flag
  through the TAP after every carrier has run on, which catches 1.3's mutant 4; every run
  checks that the result lines hold while `out_valid` is low; the single run measures the
  loop delay on a carrier whose results tell 11, 12 and 13 samples apart; and the config
  run writes coefficient rows back to back under load. By the main bench the mutant check
  catches 27 of 30 and 18 of 20 (1.3: 26 and 18), with coverage unchanged at 99.4% and
  98.6% (`runs/mutants-5.rst`). A second planted fault (`tests/faults/drop_flag_event.patch`)
  must fail the bench, and does.
- `doc/interface.rst` now states that the result lines hold their last result while
  `out_valid` is low, and that a coefficient row's last word must come at least TAPS beats
  after the previous row's (a second row sooner can be lost; the design's assertion stops a
  simulation that breaks the rule, and an RTL fix is left for a later release, since it
  would change this design; `doc/design_review.rst`, row 58).
- `make ci` now has 12 steps: the derivative's synthesis, its lock, design and testbench
  checks, and the check that every run record named by the documents exists
  (`make check-docs`) were added. The placed-netlist proof had taken 13 to 17 minutes: the
  equivalence reference named 156 array registers apart from synthesis, so the checker
  dropped the synthesis stages as hints and searched alone. With the reference naming
  array bits as synthesis does, it takes about 15 s and still fails on one gate changed
  (`make equivalence-layout-broken`, `runs/equivalence-1.rst`), and one simulator build now
  serves the fill runs, the trace check and single runs. `make ci` passed 12 of 12 on a clean clone of 33f2b88 with an empty
  `HOME` in 9.3 minutes on 15 cores with the machine otherwise idle (and in 10.1 minutes
  at e466bd8 beside a sign-off run), against 23.6 and 24.4 minutes before.
- The testbench gained the `snapshot` run (with `resets`, in the same twelve runs), which
  reads the `STATUS` holding register with `clk` stopped; `doc/interface.rst` states the
  rule it relies on. At 6 taps the main bench still catches 27 of 30 and 18 of 20
  (`runs/mutants-6.rst`).
- `make equivalence-final` proves the final netlist equal to the RTL through the
  synthesized one; on release 1.3's final netlist both steps pass in 15 s on 2 threads,
  which covers the 330 points that sign-off's check leaves to random cycles
  (`runs/equivalence-2.rst`).
- `make bench-fills-broken` had stopped building release 1.0's bench, so it could not fail
  for its reason; it now builds that bench with its own packages and runs, and fails from
  fills 3, 4 and 5 while passing from a zero start (`runs/fills-2.rst`).
- The guide's advice on the GDS was wrong for both levels: merge the GDS with filler cells
  in every case, never the one without them (`doc/design_review.rst`, row 62). Release
  1.3's GDS also draws the 36 SRAM leaf cells that both SRAM files share twice, and its
  abstract leaves gaps on Metal2 to TopMetal1 (rows 63 and 65); both stay as released and
  are fixed for the derivative.
- The layout scripts now serve the derivative's channel widths, clock entries, merge and
  abstract through settings that are off for `kottayam_str`. Its floorplan, placement,
  tree, routing and repair DEFs came out byte-identical to route 28's, and `make signoff`
  on a clean checkout of 771b781 (signoff-14, `runs/signoff-14.rst`) ended `SIGNOFF PASS kottayam_str: 32 passed`, with the record check 18 of 18 against 1.3's figures, the lock 2 of 2 and the planted faults 2 of 2, and every own check passed; the synthesized netlist is byte-identical to synthesis 6 (sha256 776d2401...6584).
- Of the open items of 1.3 above, mutant 4 is now caught, `TAPS` = 8 has been laid out and
  released (below), the random-cycle points are proved by the project's own target, and
  `make ci` is back near its aim. The others stand.

## Derivative `kottayam_str_t8`: release 1.0

`kottayam_str_t8` is the block at 8 taps per phase, a hard block of its own with 16 SRAM
macros (a sixth context macro) for a chip that wants the longer interpolation filter. Its
top, `rtl/kottayam_str_t8.sv`, sets `TAPS` = 8 on `kottayam_str` and adds no logic, so its
cell names begin with `u_str.`. Ports, pin order, clocks, modes, port budgets and
throughput are those of `kottayam_str` (`doc/specification.rst`, Derivative at 8 taps), and
every hand-off view names the cell `kottayam_str_t8`, so both blocks can stand in one chip
library (`doc/integration.rst`, Derivative).

The derivative is **signed off at its release 1.0**:

| Release | Layout and sign-off run | Release run | Declared in the README at |
|---|---|---|---|
| `kottayam_str_t8` 1.0 | `make signoff LEVEL=kottayam_str_t8` on a clean checkout of 38fb4c7 (t8-signoff-3, route t8-3) | t8-release-1 at 7a2b1c6, `SIGNOFF PASS`, 32 passed, nothing pending | the commit that adds this row (`runs/release-t8-1.0.rst`) |

The whole sign-off run ended `SIGNOFF PASS kottayam_str_t8: 31 passed; not applicable: rebuilt, levels, record`, with the outline held
by the locked limits (die area goal) and pins, pin order, outline and macro places held to
the release's start file (`[frozen]`, 4 of 4), and every own check passed. The release run
on that layout, which counts the main bench alone and holds the figures to
`runs/signoff.csv`, ended `SIGNOFF PASS` with nothing pending.

![Layout of kottayam_str_t8](runs/t8-route-3.png)

The picture is the final layout of t8-signoff-3. The eight small macros stack against the
east edge of the middle band in four pairs whose channels are sized by the nets that each
pair sends west.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 8.70 ns in func and mbist, 40 ns in shift | met | t8-release-1 |
| Setup slack, every mode and corner | 0 or more, and no less than the first pass's +0.320 ns | +0.451 ns | t8-release-1 |
| Hold slack, every mode and corner | 0 or more, and no less than +0.110 ns | +0.111 ns | t8-release-1 |
| Port-register skew, func and shift | 0.5 and 1.2 ns, no worse than the first pass (0.288, 0.420) | 0.040 and 0.159 ns | t8-release-1 |
| Window over every `clk` sink, slow | 0.80 ns, as release 1.3 | 0.482 ns (first pass 0.962) | t8-signoff-3 (check-timing) |
| Port registers' spread, slow | no worse than the first pass's 0.070 ns | 0.072 ns (**2 ps over**) | t8-signoff-3 (check-timing) |
| Global-route overflow | at most route 28's 8,231 tracks, tightest area at most 131% | 2,538 tracks, 97% | route t8-3 |
| Die | 4,658,300 to 4,659,400 um2 (locked goal) | 1,825.92 by 2,551.50 um, 4,658,835 um2 | t8-release-1 |
| Port registers at their pins | within 100 um, planned cells | 12.9 to 35.6 um, one buffer and one delay cell | t8-signoff-3 (check-ports) |
| Standard cells | about 41,000 planned, 82,000 limit | 40,944 (39,815 buffers and ties aside) | t8-release-1 |
| Macros | 8 x 2P 512x32, 8 x 1P 64x64 | 16, 1,609,114 um2 | t8-release-1 |
| Burst throughput | at most 36 cycles per 32 samples | 32 | t8-release-1 |
| Correction delay | 12 samples, loop at most 7 cycles | 12 samples (11 and 13 refused) | mutants-5 (`+test=single`) |
| Full-load power (`make power`) | about 44.2 mW planned | 43.89 mW; sign-off's figure 48.26 mW | t8-signoff-3 |
| Idle and quarter load over full load | at most 15% and 40% | 7.2% and 32.6% | t8-signoff-3 |
| Static IR drop per rail | 1.6% at full load, 2% at 1.25 x | 0.667% (VDD), 0.675% (VSS); 0.84% at 1.25 x | t8-release-1 |
| Scan | 8 chains within 2% on named ends | 774 and 773 registers, all shift intact | t8-signoff-3 |
| BIST | March C- flags exactly the faulty macro | 16 of 16 positions | mutants-5 (`make bist-detects`) |
| DRC and LVS | clean | clean, LVS 11 of 11 | t8-release-1 |
| Coverage | 90% of lines and branches | 99.395% and 98.605% | t8-release-1 |
| Mutants | 26 of 30, 14 of 20 in control, main bench | 29 of 30 and 19 of 20 by the main bench at the release (survivors 0 and 106; 5 proved equivalent by the check); 27 of 30 by the main bench in the draw with the extra bench (mutants-6) | t8-release-1 |
| Hand-off views | every view checked, the level's cell name | pass, damaged copies fail | t8-handoff-1 |

What closed the first pass's open items (`runs/t8-route-3.rst`, `runs/release-t8-1.0.rst`):

- **Channels.** Every net between a small macro and the logic leaves its pair's channel
  through the west mouth; 382 to 534 nets cross each mouth, and global routing gives about
  3.2 tracks a micron there. The channels are now 145, 170, 200 and 175 um, and the
  overflow at the context 2 and 3 mouth fell from 4,982 to 142 tracks. The drop's peak
  moved from that mouth (0.703%) into the channel (0.667%).
- **Clock window.** Tree buffers had reached the north bank channel and the coefficient
  channel round a bank or a macro. Entry buffers now feed each bank channel and, for the
  free branch too, each space of the stack, and each port clock feed has one more
  `sg13g2_buf_1`, aimed at the mean arrival over every register. The window fell from
  0.962 to 0.482 ns and sign-off's port skew from 0.288 to 0.040 ns.
- **Setup.** Two bank write-data endpoints sat at +0.164 ns behind a repair buffer that
  drove a 1.7 mm detour through the gap between the bank columns; the level's ECO now
  repairs to +0.35 ns on sign-off's parasitics, which resized that buffer.
- **Survivors.** A new bench run, `snapshot`, reads the `STATUS` holding register with
  `clk` stopped and catches mutant 14; mutant 106 is proved equivalent at 8 taps (the
  coefficient store's age counter reaches 4 at the same steps); mutant 0 is left with its
  reading, since the proofs gave no answer. The main bench alone catches 27 of 30 at 8
  taps (was 26) and 27 of 30 and 18 of 20 at 6 taps (`runs/mutants-6.rst`).
- **Equivalence.** `make equivalence-final` proves the final netlist equal to the RTL
  through the synthesized netlist in two steps, which covers the 426 product points that
  sign-off's check leaves to random cycles (384 in the interpolator, 42 in the Gardner
  detector) and the 6-tap level's 330 (`runs/equivalence-2.rst`).
- **Hand-off.** `make handoff LEVEL=kottayam_str_t8` builds and checks every view under
  the level's name. A review as a chip integrator found five faults (`doc/design_review.rst`,
  rows 62 to 66), all fixed: the guide now says to merge the GDS with filler cells, the
  derivative's abstract blocks its outline on Metal1 to TopMetal1, its GDS draws the SRAM
  leaf cells once, and `make check-docs` holds every record that the documents name.

What stays open:

- Mutant 0 of the 8-tap draw (`token_restore` never reset) and 6-tap mutant 7
  (`mid_q` never reset) survive with readings that are not proved; 5 and 19 at 8 taps are
  caught only by the extra bench.
- The port registers' spread is 0.072 ns, 2 ps over the first pass's 0.070 ns, inside the
  feeds' leaf-to-leaf variation; not pursued.
- The gap between the bank columns still holds a third of the remaining overflow. A 50 um
  gap routed better but moved the tree (window 0.771 ns); it was left at 30 um.
- The timing models differ from release 1.3's, as two blocks must: the `clk` tree arcs by
  -0.284 ns at slow, and five port arcs at slow by more than 0.15 ns, up to 0.288 ns on
  `tms` (`make check-liberty-arcs`, information for the chip team).
- Sign-off's own RTL check still reports 426 points on random cycles; the full proof is the
  project's own (`make equivalence-final`), not part of sign-off or of `make ci`.
- Not checked at block level: metal density and the inside of the kit's SRAM macros.
  Release 1.0's bench cannot build the derivative, so `make bench-fills-broken` has no
  failing case at 8 taps.

### Building each level

Give `LEVEL=kottayam_str_t8` to work on the derivative: `make synth`, `make equivalence`,
the layout stages, `make signoff`, `make power`, the project's checks, `make bist-detects`
and `make ci-bench` then read `designs/kottayam_str_t8.json`,
`flow/kottayam_str_t8.settings` and `signoff/kottayam_str_t8.toml`, and write under
`build/kottayam_str_t8`. Without `LEVEL` they build `kottayam_str` from `design.json` into
`build/`, as before. Not run at the derivative: `make equivalence-release` (no earlier
release of the level exists) and `make bench-fills-broken` (release 1.0's bench cannot build
it, and the target says so and fails).

## Using the repository

The project needs the machine's tools: synthesis, place and route, the simulator and
the equivalence checker (their versions and the step each one runs are in
`tools/README.rst`), OpenROAD, KLayout, Verilator, the IHP SG13G2 PDK in `$PDK_ROOT`,
and the `signoff` command, which is the project's sign-off.

The test command, which CI runs, is:

    make ci

It runs the sign-off command on the design, testbench, coverage and mutants, runs every
testbench run from three random register fills (`make bench-fills`), checks the traffic
contract on the scheduler model (`make contract`), compares that model with the RTL cycle
by cycle on four bench runs (`make trace-check`), synthesizes the block, lays it out
through global placement with scan stitched, checks the floorplan and scan targets, proves
the placed netlist equal to the RTL, and runs the sign-off command's early checks of the
constraints on the placed design. For `kottayam_str_t8` it synthesizes the derivative and
runs the sign-off command's lock, design and testbench checks on it (`make ci-bench
LEVEL=kottayam_str_t8`). Last, it checks that every run record and picture that the
README, the documents and the records name exists (`make check-docs`).

The testbench, `tb/kottayam_str_tb.sv`, drives and checks the ports alone, in the twelve
runs of `design.json`, one of which runs the five contract tests in turn. A third top,
`tb/kottayam_str_trace_tb.sv`, writes the scheduler's cycle trace (`make bench-run
BENCH_RUN="+test=NAME +trace=FILE"`). A second top, `tb/kottayam_str_macro_tb.sv`, runs the same bench
with checks bound to the SRAM macros and clock gates. Sign-off counts it for coverage and
mutants, but not at a release.

Other targets:

| Target | What it does |
|---|---|
| `make synth` | Synthesis at the slow corner into `build/synth` |
| `make floorplan place cts grt route repair gds` | The layout stages into `build/flow`, each restarting from the last stage whose inputs changed |
| `make eco` | Repairs the finished layout on its extracted wires (or on sign-off's SPEF files, `ECO_SPEF="slow FILE fast FILE"`), routes the changed nets again and makes the result the final DEF and GDS |
| `make signoff` | A clean build to GDS, an ECO on sign-off's parasitics, then the whole sign-off run and the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make power` | Idle, quarter and full-load power at the typical corner on the final layout, with each load's activity, in `build/handoff/power` |
| `make power-groups` | After `make power`, the power of each load by unit, clock branch and register group, and the cells and area by unit, in `build/checks/power_groups` (`runs/power-3.rst`) |
| `make model-check` | The reference model against its Python twin, and the generated cases against their generator |
| `make bist-detects` | BIST with a faulty SRAM model must flag exactly that macro |
| `make bench-fills-broken` | The fill step on the testbench of release 1.0 and its packages, which must fail from the fills and pass from a zero start (`runs/fills-2.rst`) |
| `make bench-run BENCH_RUN="+test=NAME"` | One testbench run on the RTL in Verilator, in `build/bench_run`; `+trace=FILE` adds a cycle trace of the port beats, claims, bank reads and pipeline advance |
| `make contract` | The traffic contract on the register-level scheduler model; `--limits` in `model/contract.py` adds the largest rates and stalls |
| `make contract-broken` | The same cases on release 1.1's scheduler model, which must fail |
| `make trace-check` | The scheduler model against the RTL's picks and reads, cycle by cycle; `make trace-check-broken` must fail |
| `make bench-run BENCH_RUN=...` | One testbench run on the RTL in Verilator |
| `make check-liberty-arcs REFERENCE_LIB_DIR=DIR` | The timing models' port arcs against another release's, within 0.15 ns (`runs/handoff-4.rst`) |
| `make handoff` | The hand-off views of the final layout in `build/handoff` (GDS and netlists with and without fill, LEF, Liberty and SPEF at three corners, stand-alone SDC of each mode and corner, pin table), each checked (`runs/handoff-2.rst`) |
| `make check-abstract-pins REFERENCE_LEF=FILE` | The abstract's pins and size against another release's abstract (`runs/handoff-3.rst`) |
| `make check-handoff-broken` | The hand-off checks on damaged copies of the LEF, an SDC, a timing model and the DEF, each of which must fail |
| `make check-ports` | The cells between every stream, ready, test and scan port and its registers in the final DEF, against `flow/port_masters.txt` and `flow/port_cells.txt`, and the port slacks of every mode at the slow and fast corners, into `build/checks/ports/ports.rst` (`runs/ports-1.rst`); `make check-ports-broken` must fail on damaged copies |
| `make port-cells PORT_CELLS_SOURCE=TEXT` | Writes `flow/port_cells.txt` from a final DEF whose port structure passes |
| `make check-ports-against REFERENCE_DEF=FILE` | The port cells and registers against another layout's |
| `make equivalence-release RELEASE_COMMIT=COMMIT` | Proves this synthesis equivalent to the synthesis of another commit's RTL from reset, with clock gates read as enables and `scan_out` left out; release 1.3 against 1.2 (b2a98fe) passes, against 1.1 (667b8b1) it fails as it must (`runs/synth-6.rst`) |
| `make equivalence-final` | Proves the final layout's netlist equal to the RTL in two steps, through the synthesized netlist; `make equivalence-final-broken` must fail on one gate changed (`runs/equivalence-2.rst`) |
| `make equivalence-layout-broken` | The placed netlist's proof on a copy with one gate changed, which must fail (`runs/equivalence-1.rst`) |
| `make frozen-start LEVEL=... RELEASE_NAME=1.0` | Writes the start file of a release's `[frozen]` entry from the level's final layout |
| `make check-handoff-names` | Every hand-off view names the level's cell and not the other level's; part of `make handoff` |
| `make check-docs` | Every run record and picture that the documents name exists; `make check-docs-broken` must fail |
| `make taps-check` | Synthesis and every bench run at TAPS 4 and 8 (`TAPS_SIZES`), each size in `build/taps-N` |

`build/` is a folder of results that every target can rebuild; make it a link to a
cache folder if you like.

## Documents

- `doc/specification.rst`: the plan, with floorplan, clocking, power and test
- `doc/interface.rst`: ports, configuration, the exact timing-loop arithmetic, TAP
  registers, resets and the outcome where requests meet
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them
- `doc/integration.rst`: pin order, clocking, supplies, resets, test and the hand-off views
  for the chip team
- `runs/`: the run table `runs/runs.csv` and a record of each run that decided something
