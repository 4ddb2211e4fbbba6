# Kottayam-STR

Kottayam-STR is the multi-carrier symbol timing recovery front end of an MF-TDMA
satellite hub burst receiver. It takes the channelizer's 12-bit complex samples for up
to 64 carriers, stores them in per-carrier FIFOs, and runs one carrier at a time in
bursts of 32 samples through a shared polyphase interpolator steered by a Gardner
detector, a proportional-integral loop filter and a 24-bit NCO. Results leave at two
samples per symbol with their carrier number and an on-time or midpoint label. The
block is one flat level, `kottayam_str`, in IHP SG13G2 at 115 MHz (8.70 ns), with about
31,000 standard cells and 15 SRAM macros.

![Layout](runs/route-16.png)

The picture is the signed-off layout, route 16 (`runs/route-16.rst`), made by
`make signoff` on a clean checkout of commit c46fb53. Every figure below comes from that
run, signoff-5 (`runs/signoff-5.rst`), unless the table names another.

## Status: release 1.0

The block is **signed off**. The whole sign-off run on a clean checkout ended
`SIGNOFF PASS kottayam_str: 29 passed`, and the project's own checks passed on the same
layout. The command's release run on that layout, which also holds the figures to
`runs/signoff.csv`, ended `SIGNOFF PASS kottayam_str: 30 passed`. Release 1.0 is
tagged `v1.0`. Build its hand-off views with `make handoff` after `make signoff`, and
read `doc/integration.rst` for their use. The RTL was frozen at commit 6a9c1c8, and the
changes since then (sizing of the BIST status by `TAPS`) leave the 6-tap netlist
byte-identical (`runs/taps-1.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 8.70 ns (115 MHz) in func and mbist, 40 ns in shift | met | signoff-5 |
| Setup slack, every mode at slow, typical and fast | 0 or more | +0.105 ns | signoff-5 |
| Hold slack, every mode at slow, typical and fast | 0 or more | +0.108 ns | signoff-5 |
| Port-register skew, func | 0.5 ns | 0.493 ns at slow | signoff-5 |
| Port budgets, slew, capacitance, fanout | the specification's and Liberty's limits | met | signoff-5 |
| Standard cells | about 31,000 | 31,119 at TAPS = 6 | signoff-5 (synthesis) |
| Macros | 8 x 2P 512x32, 7 x 1P 64x64 | 15, 1,558,625 um2 | signoff-5 |
| Die | 4,151,000 to 4,152,100 um2, 1.4 tall to 1 wide | 1,724.16 by 2,407.86 um, 4,151,536 um2 | signoff-5 |
| Utilization | 52% at the start | 52.0% planned, 54.7% final | route-16, signoff-5 |
| Burst throughput | 32 samples in at most 36 cycles | 32 cycles per burst | signoff-5 (bench) |
| Static IR drop per rail | 2% at 1.25 x full load (1.6% at full load) | 0.683% (8.19 mV) at 47.7 mW, 0.85% at 1.25 x | signoff-5 |
| Idle power / full load | at most 15% | 8.0% (3.44 of 42.96 mW) | check-5 |
| Quarter load power / full load | at most 40% | 34.3% (14.73 of 42.96 mW) | check-5 |
| Scan | 8 chains within 2% | 547 or 548 registers, all shift intact | check-5 |
| DRC and LVS | clean, no waiver | clean, LVS 11 of 11 | signoff-5 |
| Coverage | 90% of lines and branches | 99.4% lines, 98.3% branches | signoff-5 |
| Mutants | 26 of 30, and 14 of 20 in control | 26 of 30, 16 of 20 | signoff-5 |

Sign-off judges power and IR drop at the counted full load: the SRAM views weight access
energy by the product of independent enable duties, so the configuration adds the access
power that this leaves out, per macro type (`runs/power-2.rst`). The power ratios of the
project's own check (`make power`) count every SRAM access from the simulation. The IR
drop at 1.25 times full load is scaled linearly from the figure at full load.

What stays open or weak, each with its record:

- Three mutants of the all-modules draw survive the main bench, whose figures alone count
  at a release. They change only macro and clock-gate pins, never a port, and the sign-off
  command refuses a main bench that reaches inside the design. A fourth is equivalent
  (`runs/mutants-3.rst`). An extra bench with checks at those pins catches the three and
  three control survivors, 29 of 30 and 19 of 20 (`runs/mutants-4.rst`).
- The port-register skew at the slow corner is 0.493 ns against 0.5 ns. The latest port
  register sits on the context word's gated branch (`doc/specification.rst`, Clocks).
- The RTL-to-netlist check proves all but 330 of 17,918 compare points. Those, in the
  Gardner detector's products, rest on 20,000 random cycles.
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
| `make contract` | The traffic contract on the cycle-level scheduler model |
| `make handoff` | The hand-off views of the final layout in `build/handoff` (GDS and netlists with and without fill, LEF, Liberty and SPEF at three corners, stand-alone SDC of each mode and corner, pin table), each checked (`runs/handoff-2.rst`) |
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
