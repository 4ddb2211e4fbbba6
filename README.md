# Kottayam-STR

Kottayam-STR is the multi-carrier symbol timing recovery front end of an MF-TDMA
satellite hub burst receiver. It takes the channelizer's 12-bit complex samples for up
to 64 carriers, stores them in per-carrier FIFOs, and runs one carrier at a time in
bursts of 32 samples through a shared polyphase interpolator steered by a Gardner
detector, a proportional-integral loop filter and a 24-bit NCO. Results leave at two
samples per symbol with their carrier number and an on-time or midpoint label. The
block is one flat level, `kottayam_str`, in IHP SG13G2 at 115 MHz (8.70 ns), with about
31,000 standard cells and 15 SRAM macros.

![Layout](runs/route-20.png)

The picture is the signed-off layout of release 1.1, route 20, made by `make signoff` on a
clean checkout of commit 667b8b1 (`runs/signoff-7.rst`). Every figure below names the run
that made it, and that run's record in `runs/` holds it.

## Status: release 1.1

The block is **signed off** at release 1.1. Releases are named by their commits, since a
tag does not travel with the repository:

| Release | Layout and sign-off run | Release run | Declared in the README at |
|---|---|---|---|
| 1.0 | `make signoff` on a clean checkout of c46fb53 (signoff-5, route 16) | signoff-6 at 9761e8f, `SIGNOFF PASS`, 30 passed | 9761e8f |
| 1.1 | `make signoff` on a clean checkout of 667b8b1 (signoff-7, route 20) | signoff-8 at 033929f, `SIGNOFF PASS`, 31 passed | 44ee842 (`runs/release-1.1.rst`) |

For 1.1 the whole sign-off run ended `SIGNOFF PASS kottayam_str: 30 passed`, and every
check of the project's own passed on the same layout. The command's release run on that
layout at commit 033929f (signoff-8), which counts the main bench alone and holds the
figures to `runs/signoff.csv`, ended `SIGNOFF PASS kottayam_str: 31 passed`. Build the
hand-off views with `make handoff` after `make signoff`, and read `doc/integration.rst`
for their use.

To build release 1.0 again, check out c46fb53 with `build/` linked to an empty folder and
run `make signoff`, then `make handoff`. That checkout has the bench of its time, whose
reset sequence fails from some random register fills (`runs/fills-1.rst`).

### What changed since 1.0, and why

Pins, pin order, outline and macro places are those of 1.0, and sign-off holds them to
it (`[frozen]` against `signoff/release-1.0.def`, which `scripts/frozen_start.py` wrote
from the final DEF of release 1.0's `make signoff`). The RTL and the synthesized netlist are unchanged.

- The clock distribution is planned from the floorplan (`doc/specification.rst`, Clock
  distribution, `runs/clock-1.rst`). In 1.0 the tree was 17 to 23 stages deep, reached its
  sinks between 2.566 and 3.859 ns at the slow corner, and the port registers lay up to
  0.493 ns from their mean against the limit of 0.5 ns. The tree now has 8 to 11 stages of
  `sg13g2_buf_4` to `sg13g2_buf_16` up to 600 um apart, its inner nets on Metal4 and
  Metal5, each space of the small-macro stack fed from the stack's west edge, and each
  scan chain begins and ends near its pins on a root-clocked register.
- 350 spare cells in 25 groups (1.0% of the standard cells) serve a fix in the metal
  layers alone (`doc/integration.rst`, Spare cells).
- The testbench asserts `rst_n` and `trst_n` after time zero, so it passes from any random
  register fill, and CI runs every bench run from three fills (`runs/fills-1.rst`).
- An extra bench binds checks to the SRAM macros and clock gates (`runs/mutants-4.rst`).
  Sign-off counts it for coverage and mutants, but the release bar counts the main
  bench alone: 26 of 30 and 16 of 20 by the main bench, 29 of 30 and 19 of 20 with both.
- A review of the clock plan found 13 cases, each fixed or answered
  (`doc/design_review.rst`, rows 27 to 39).

### Clock figures, release 1.0 against 1.1

Slow corner with sign-off's derates unless another is named (`runs/release-1.1.rst`).

| Figure | Target | 1.0 (signoff-5) | 1.1 (signoff-7) |
|---|---|---|---|
| Port registers from their mean (82, scan ports included) | 0.35 ns | 0.493 ns | 0.132 ns |
| Window over every register and macro | 0.80 ns | 2.566 to 3.859 ns, 1.29 ns | 1.469 to 2.035 ns, 0.566 ns (check-7) |
| Mean arrival at the port registers, slow and fast | no later than 1.0 | 3.074 and 1.291 ns | 1.777 and 0.766 ns |
| Clock group at the full load, typical (`make power`) | no higher than 1.0 | 9.198 mW (check-5) | 7.631 mW (check-7) |
| Tree buffers and stages | | 1,530, 17 to 23 | 851, 8 to 11 (route-19) |

### Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 8.70 ns (115 MHz) in func and mbist, 40 ns in shift | met | signoff-7 |
| Setup slack, every mode at slow, typical and fast | 0 or more | +0.258 ns | signoff-7 |
| Hold slack, every mode at slow, typical and fast | 0 or more | +0.112 ns | signoff-7 |
| Port-register skew, func | 0.5 ns | 0.132 ns at slow | signoff-7 |
| Port budgets, slew, capacitance, fanout | the specification's and Liberty's limits | met, clock slew 63 ps at typical | signoff-7 |
| Standard cells | about 31,000 | 31,119 by synthesis's count (every standard cell, 955 buffers and 2 tie cells included); 30,162 by sign-off's (buffers and ties aside) | signoff-7 |
| Macros | 8 x 2P 512x32, 7 x 1P 64x64 | 15, 1,558,625 um2 | signoff-7 |
| Die | 4,151,000 to 4,152,100 um2, 1.4 tall to 1 wide | 1,724.16 by 2,407.86 um, 4,151,536 um2 | signoff-7 |
| Utilization | 52% at the start | 52.0% planned, 53.9% final | signoff-7 |
| Burst throughput | 32 samples in at most 36 cycles | 32 cycles per burst | signoff-7 (bench) |
| Static IR drop per rail | 2% at 1.25 x full load (1.6% at full load) | 0.606% (7.27 mV) at 46.0 mW, 0.76% at 1.25 x | signoff-7 |
| Idle power / full load | at most 15% | 6.9% (2.86 of 41.26 mW) | check-7 |
| Quarter load power / full load | at most 40% | 33.4% (13.76 of 41.26 mW) | check-7 |
| Scan | 8 chains within 2% | 547 or 548 registers, all shift intact | check-7 |
| DRC and LVS | clean, no waiver | clean, LVS 11 of 11 | signoff-7 |
| Coverage | 90% of lines and branches | 99.4% lines, 98.6% branches by the main bench | signoff-7 |
| Mutants | 26 of 30, and 14 of 20 in control | 26 of 30 and 16 of 20 by the main bench | signoff-7 |

Sign-off judges power and IR drop at the counted full load: the SRAM views weight access
energy by the product of independent enable duties, so the configuration adds the access
power that this leaves out, per macro type (`runs/power-2.rst`). The power ratios of the
project's own check (`make power`) count every SRAM access from the simulation. The IR
drop at 1.25 times full load is scaled linearly from the figure at full load.

What stays open or weak, each with its record:

- The mean clock arrival at the port registers is 1.3 ns earlier than in 1.0 at the slow
  corner. A chip balanced for 1.0 must balance its neighbours again against the new means
  (`doc/integration.rst`, Insertion delay); the abstract's pins are unchanged.
- Three mutants of the all-modules draw survive the main bench, whose figures alone count
  at a release. They change only macro and clock-gate pins, never a port
  (`runs/mutants-3.rst`). The extra bench catches them (`runs/mutants-4.rst`); survivors
  6 and 107 (registers never reset) remain with both benches.
- The RTL-to-netlist check proves all but 330 of 17,918 compare points. Those, in the
  Gardner detector's products, rest on 20,000 random cycles (signoff-7).
- The traffic contract is narrower than first planned: while other carriers are active,
  one carrier may use at most a sixteenth of the full rate, because a burst holds its 32
  FIFO slots until it completes (`doc/interface.rst`, Traffic contract).
- `TAPS` = 8 builds, but it was not laid out. In the fixed outline its cells and macros
  would start at about 55% utilization. It passes 13 of the 14 runs of `make taps-check`.
  The single run fails there, because on its test signal a loop delay of 11 samples gives
  the same results as 12, so the loop-delay check cannot decide.
- The bench passes from random register fills only since its reset sequence gives every
  reset pin an edge after time zero (`runs/fills-1.rst`). CI runs every bench run from
  three fills (`make bench-fills`), and sign-off's own gate-level fills were not repeated.
- A spare flip-flop has its clock tied low, and most clock leaves are at the fanout limit
  of 8, so a fix that uses one needs a spare buffer as well. No fix with spares has been
  tried.
- Not checked at block level: metal density, and the inside of the kit's SRAM macros.

## Using the repository

The project needs the machine's tools: synthesis, place and route, the simulator and
the equivalence checker (their versions and the step each one runs are in
`tools/README.rst`), OpenROAD, KLayout, Verilator, the IHP SG13G2 PDK in `$PDK_ROOT`,
and the `signoff` command, which is the project's sign-off.

The test command, which CI runs, is:

    make ci

It runs the sign-off command on the design, testbench, coverage and mutants, runs every
testbench run from three random register fills (`make bench-fills`), synthesizes the
block, lays it out through global placement with scan stitched, checks the floorplan and
scan targets, proves the placed netlist equal to the RTL, and runs the sign-off
command's early checks of the constraints on the placed design.

The testbench, `tb/kottayam_str_tb.sv`, drives and checks the ports alone, in the twelve
runs of `design.json`. A second top, `tb/kottayam_str_macro_tb.sv`, runs the same bench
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
| `make model-check` | The reference model against its Python twin, and the generated cases against their generator |
| `make bist-detects` | BIST with a faulty SRAM model must flag exactly that macro |
| `make bench-fills-broken` | The fill step on the testbench of release 1.0, which must fail |
| `make bench-run BENCH_RUN="+test=NAME"` | One testbench run on the RTL in Verilator, in `build/bench_run`; `+trace=FILE` adds a cycle trace of the port beats, claims, bank reads and pipeline advance |
| `make contract` | The traffic contract on the cycle-level scheduler model |
| `make handoff` | The hand-off views of the final layout in `build/handoff` (GDS and netlists with and without fill, LEF, Liberty and SPEF at three corners, stand-alone SDC of each mode and corner, pin table), each checked (`runs/handoff-2.rst`) |
| `make check-abstract-pins REFERENCE_LEF=FILE` | The abstract's pins and size against another release's abstract (`runs/handoff-3.rst`) |
| `make check-handoff-broken` | The hand-off checks on damaged copies of the LEF, an SDC, a timing model and the DEF, each of which must fail |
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
