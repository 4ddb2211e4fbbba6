# Kottayam-STR

Kottayam-STR is the multi-carrier symbol timing recovery front end of an MF-TDMA
satellite hub burst receiver. It takes the channelizer's 12-bit complex samples for up
to 64 carriers, stores them in per-carrier FIFOs, and runs one carrier at a time in
bursts of 32 samples through a shared polyphase interpolator steered by a Gardner
detector, a proportional-integral loop filter and a 24-bit NCO. Results leave at two
samples per symbol with their carrier number and an on-time or midpoint label. The
block is one flat level, `kottayam_str`, in IHP SG13G2 at 115 MHz (8.70 ns), with 38,901
standard cells and 15 SRAM macros.

![Layout](runs/route-23.png)

The picture is the signed-off layout of release 1.2, route 23, which `make signoff` on a
clean checkout of commit 49e2b06 reproduced exactly (`runs/signoff-9.rst`). Every figure
below names the run that made it, and that run's record in `runs/` holds it.

## Status: release 1.2

The block is **signed off** at release 1.2. Releases are named by their commits, since a
tag does not travel with the repository:

| Release | Layout and sign-off run | Release run | Declared in the README at |
|---|---|---|---|
| 1.0 | `make signoff` on a clean checkout of c46fb53 (signoff-5, route 16) | signoff-6 at 9761e8f, `SIGNOFF PASS`, 30 passed | 9761e8f |
| 1.1 | `make signoff` on a clean checkout of 667b8b1 (signoff-7, route 20) | signoff-8 at 033929f, `SIGNOFF PASS`, 31 passed | 44ee842 (`runs/release-1.1.rst`) |
| 1.2 | `make signoff` on a clean checkout of 49e2b06 (signoff-9, route 23) | signoff-10 at af37a9f, `SIGNOFF PASS`, 31 passed | the commit that adds this row (`runs/release-1.2.rst`) |

For 1.2 the whole sign-off run ended `SIGNOFF PASS kottayam_str: 30 passed`, and every
check of the project's own passed on the same layout. The command's release run on that
layout at commit af37a9f (signoff-10), which counts the main bench alone, runs the bench
with its `contract12` run at RTL and on both netlists, and holds the figures to
`runs/signoff.csv`, ended `SIGNOFF PASS kottayam_str: 31 passed`. Build the hand-off views with
`make handoff` after `make signoff`, and read `doc/integration.rst` for their use.

To build release 1.1 or 1.0 again, check out 667b8b1 or c46fb53 with `build/` linked to an
empty folder and run `make signoff`, then `make handoff`. Those checkouts have the
scheduler and the bench of their time (`runs/contract-1.rst`; 1.0's bench also has the
reset sequence that fails from some random register fills, `runs/fills-1.rst`).

### What changed since 1.1, and why

The function changed, so that the traffic contract holds for carriers whose halves fill
together, as they do in MF-TDMA, and admits faster carriers. Pins, pin order, outline and
macro places are those of 1.0 and 1.1, and sign-off holds them (`[frozen]`, 4 of 4).

- Each FIFO slot is free from the cycle after its sample is read. In 1.1 a burst held its
  32 slots until its last read, so a carrier waiting behind other bursts had only its
  other half, and its own burst counted against it as well. With 12 carriers at 1/18 and
  16 at 1/72 that take every slot of the input, the 1.1 RTL drops samples inside its own
  contract (`doc/design_review.rst`, row 40).
- The scheduler serves the earliest deadline, taken from the measured fill time of each
  half, instead of the carrier with the most unclaimed samples. A half slower than one
  sample in 131 cycles, or whose fill time may have wrapped the tick count, has no
  measured deadline, and a carrier with 48 unclaimed samples goes first (review rows 41
  to 43). The next burst is picked six cycles before the running burst's last read.
- The plan of the change was reviewed against traffic cases (review rows 40 to 46), and
  the three faults that dropped samples were fixed in the plan and the RTL. A
  register-level model of the scheduler, written to the interface's rules, equals the
  RTL's picks and reads cycle by cycle (`make trace-check`, in CI).
- It costs 7,782 cells and 1,409 flip-flops (`runs/synth-5.rst`), far beyond what the 350
  spare cells could carry, so 1.2 is a new synthesis and layout on the frozen abstract.
  The 1,152 stamp registers have a root clock gate of their own, which keeps the tree at
  the depth of 1.1 (`runs/route-23.rst`).

### Traffic contract, release 1.1 against 1.2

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

### Clock and port figures, release 1.1 against 1.2

Slow and fast corner with sign-off's derates (`runs/handoff-4.rst`).

| Figure | Target | 1.1 (signoff-7) | 1.2 (signoff-9) |
|---|---|---|---|
| Port registers from their mean (82) | 0.35 ns | 0.132 ns | 0.107 ns |
| Window over every `clk` register and macro, slow | 0.80 ns | 0.566 ns | 0.630 ns (1.516 to 2.146 ns, check-9) |
| Mean arrival at the port registers, slow and fast | within 0.15 ns of 1.1 | 1.777 and 0.766 ns | 1.809 and 0.773 ns |
| `clk` clock tree arcs of the timing models, slow and fast | within 0.15 ns of 1.1 | | +0.131 and +0.058 ns |
| Port data arcs of the timing models, slow and fast | within 0.15 ns of 1.1 | | **missed**: up to 0.861 and 0.606 ns (1.631 ns on `scan_out`) |
| Spare cells | about 1% | 350 in 25 groups | 434 in 31 groups, 1.00% |
| Clock group at the full load (`make power`) | | 7.63 mW | 9.51 mW |

### Targets

From the release run signoff-10 at af37a9f on the layout of signoff-9, whose figures it
holds to (`runs/release-1.2.rst`), and from the project's own checks of signoff-9 (check-9).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 8.70 ns (115 MHz) in func and mbist, 40 ns in shift | met | signoff-10 |
| Setup slack, every mode at slow, typical and fast | 0 or more | +0.176 ns | signoff-10 |
| Hold slack, every mode at slow, typical and fast | 0 or more | +0.112 ns | signoff-10 |
| Port-register skew, func | 0.5 ns | 0.107 ns at slow | signoff-10 |
| Port budgets, slew, capacitance, fanout | the specification's and Liberty's limits | met, clock slew 73 ps at typical | signoff-10 |
| Standard cells | about 31,000 | 38,901 by sign-off's synthesis count, 37,546 buffers and ties aside; 38,916 by the project's count (`runs/synth-5.rst`) | signoff-10 |
| Macros | 8 x 2P 512x32, 7 x 1P 64x64 | 15, 1,558,625 um2 | signoff-10 |
| Die | 4,151,000 to 4,152,100 um2, 1.4 tall to 1 wide | 1,724.16 by 2,407.86 um, 4,151,536 um2 | signoff-10 |
| Utilization | 52% at the start | 52.0% at freeze; 55.9% planned and 57.9% final for 1.2 on the fixed outline | signoff-10 |
| Burst throughput | 32 samples in at most 36 cycles | 32 cycles per burst | signoff-10 (bench) |
| Static IR drop per rail | 2% at 1.25 x full load (1.6% at full load) | 0.710% (8.52 mV) at 53.4 mW, 0.89% at 1.25 x | signoff-10 |
| Idle power / full load | at most 15% | 7.1% (3.29 of 46.28 mW) | check-9 |
| Quarter load power / full load | at most 40% | 33.2% (15.37 of 46.28 mW) | check-9 |
| Scan | 8 chains within 2% | 723 or 724 registers, all shift intact | check-9 |
| DRC and LVS | clean, no waiver | clean, LVS 11 of 11 | signoff-10 |
| Coverage | 90% of lines and branches | 99.4% lines, 98.6% branches | signoff-10 |
| Mutants | 26 of 30, and 14 of 20 in control | 26 of 30 and 18 of 20 by the main bench (signoff-10); 29 of 30 and 20 of 20 with the extra bench (signoff-9) | signoff-10 |

Sign-off judges power and IR drop at the counted full load: the SRAM views weight access
energy by the product of independent enable duties, so the configuration adds the access
power that this leaves out, per macro type (`runs/power-2.rst`). The power ratios of the
project's own check (`make power`) count every SRAM access from the simulation. The IR
drop at 1.25 times full load is scaled linearly from the figure at full load.

What stays open or weak, each with its record:

- The port data arcs of the 1.2 timing models differ from 1.1's by more than 0.15 ns (up to
  0.86 ns on the inputs at the slow corner, 1.63 ns on the scan outputs), although the clock
  arrival and the clock tree arcs stay within 0.15 ns. The port paths of 1.1 were long
  chains of repair and hold buffers whose delay followed its placement; a trial that held
  each port's buffer and register at 1.1's places did not close it (`runs/handoff-4.rst`).
  A chip balanced for 1.1 keeps its clock balance but must time its paths to the block
  again with the 1.2 models.
- The block has 38,901 cells against the specification's "about 31,000", a quarter more,
  all in the FIFO control and the scheduler (`runs/synth-5.rst`).
- `make contract` stops the branch for the longest time that the skid buffer allows, and a
  longer stop is not always the worse one, so its verdicts are strong evidence, not a bound;
  the hardest case was swept at the RTL too (`runs/contract-1.rst`). No bound was derived for
  the wait that urgent carriers without a measured deadline add. A pause of a carrier in
  mid-half is outside the contract; only pauses of 3,000 cycles were run.
- Mutants 5, 10, 14, 92 and 108 survive the main bench, whose figures alone count at a
  release; each changes only macro and clock-gate pins, and the extra bench catches it.
  Mutant 6 (a register never reset) survives both benches (`runs/signoff-9.rst`).
- The RTL-to-netlist check proves all but 330 of 22,145 compare points. Those, in the
  Gardner detector's products, rest on 20,000 random cycles (signoff-9).
- `TAPS` = 8 builds, but it was not laid out, and its single run cannot decide the loop
  delay (`runs/taps-1.rst`). On the 1.2 RTL `make taps-check` gave 33,899 cells and 14 of
  14 runs at TAPS = 4, and 43,678 cells and 13 of 14 at TAPS = 8, the single run failing
  for that reason (taps-2).
- A spare flip-flop has its clock tied low, and most clock leaves are at the fanout limit
  of 8, so a fix that uses one needs a spare buffer as well. No fix with spares has been
  tried.
- `make ci` passes, 9 steps of 9, on a clean clone with an empty `HOME`, but takes 24
  minutes on this machine with nothing else running (at 5559754), against the aim of 20:
  the proof that the placed netlist equals the RTL now takes about 15 minutes, where it
  took 2 in release 1.1; the cause, likely the new per-carrier arithmetic, was not examined.
- Not checked at block level: metal density, and the inside of the kit's SRAM macros.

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
by cycle on four bench runs (`make trace-check`), synthesizes the block, lays it out through global placement with scan stitched, checks the floorplan and
scan targets, proves the placed netlist equal to the RTL, and runs the sign-off
command's early checks of the constraints on the placed design.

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
| `make bench-fills-broken` | The fill step on the testbench of release 1.0, which must fail |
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
