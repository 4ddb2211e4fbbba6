# Kottayam-STR

Kottayam-STR is the multi-carrier symbol timing recovery front end of an MF-TDMA
satellite hub burst receiver, in IHP SG13G2 at 115 MHz (8.70 ns). It takes the
channelizer's 12-bit complex samples for up to 64 carriers into per-carrier FIFOs in
eight two-port SRAMs. A scheduler picks a carrier with a full burst of 32 samples and
restores its context, and one shared polyphase interpolator, steered by a Gardner
detector, a proportional-integral loop filter and a 24-bit NCO, produces two samples per
symbol with the carrier number and an on-time or midpoint flag. The block comes in two
levels, each a hard block with its own release: `kottayam_str` at 6 taps per phase, with
36,063 standard cells and 15 SRAM macros, and `kottayam_str_t8` at 8 taps, whose top
sets `TAPS` = 8 and adds a sixth context macro. Both have the same ports, pin order,
clocks and throughput.

![Layout of kottayam_str 1.3](runs/route-28.png)

The picture is the final layout of `kottayam_str` release 1.3 (route 28). The port cells
and the scan end registers line the west edge and the south-west corner. The
derivative's layout is `runs/t8-route-3.png`.

## Releases

Both levels are signed off. A release is named by the commit of its layout, since a tag
does not travel with the repository.

| Level | Release | Layout: `make signoff` on a clean checkout of | Release run | Record |
|---|---|---|---|---|
| `kottayam_str` | 1.3 | e483e8c (signoff-11, route 28), `SIGNOFF PASS`, 30 passed | signoff-12 at f80990f, `SIGNOFF PASS`, 32 passed | `runs/release-1.3.rst` |
| `kottayam_str_t8` | 1.0 | 38fb4c7 (t8-signoff-3, route t8-3), `SIGNOFF PASS`, 31 passed | t8-release-1 at 7a2b1c6, `SIGNOFF PASS`, 32 passed | `runs/release-t8-1.0.rst` |

Every release figure in this README comes from those two layouts. For `kottayam_str`
they are those of the release run signoff-12 and of the project's checks of signoff-11
(check-10). For `kottayam_str_t8` they are those of the release run t8-release-1 and of
the project's checks of t8-signoff-3.

Sign-off's frozen check holds the pins, pin order, outline and macro places of
`kottayam_str` to those of release 1.0, and those of the derivative to the start file of
its release (4 of 4 each). `signoff/pending` is empty. The derivative's pins lie on the
same edges in the same order as those of `kottayam_str`.

The earlier releases of `kottayam_str` are 1.0 and 1.1 (`runs/release-1.1.rst`) and 1.2
(`runs/release-1.2.rst`). Each record keeps what changed since the release before, the
figures side by side and what stayed open.

## Targets

The first row gives the specification's targets. Setup and hold slack are taken on
extracted parasitics with 5% OCV in every mode (func and mbist at 8.70 ns, shift at 40
ns) at the slow, typical and fast corners, with the port delays of the specification.

| Level, release | Setup, hold WNS | IR drop per rail at 1.25 x full load | Idle over full load | Quarter load over full load | Scan chains | Cycles per 32-sample burst | DRC, LVS | Standard cells, macros | Runs |
|---|---|---|---|---|---|---|---|---|---|
| Specification | 0 ns or more | at most 2% | at most 15% | at most 40% | 8 within 2% | at most 36 | clean, no waiver | about 31,000; 15 (16 at 8 taps) | |
| `kottayam_str` 1.3 | +0.069, +0.098 ns | 0.74% | 7.9% | 33.5% | 725 or 726 | 32 | clean, LVS 11 of 11 | 36,063, 15 | signoff-12; power and scan check-10 |
| `kottayam_str_t8` 1.0 | +0.451, +0.111 ns | 0.84% | 7.2% | 32.6% | 773 or 774 | 32 | clean, LVS 11 of 11 | 40,944, 16 | t8-release-1; power and scan t8-signoff-3 |

The power ratios come from `make power` at the typical corner on the final layout with
the testbench's activity, over a full load of 40.42 mW for `kottayam_str` and 43.89 mW
for `kottayam_str_t8`. Sign-off measures the static IR drop at its own counted full load
(44.22 and 48.26 mW), where the worse rail drops 0.592% and 0.675%, and the figure at
1.25 times full load is scaled linearly from it. The cell counts are sign-off's
synthesis counts. The specification now plans 36,100 cells at 6 taps and 41,000 at 8
taps, and `doc/specification.rst` gives the reason for each unit.

## What stays open

- In both releases a coefficient row whose last word comes sooner than TAPS beats after
  the previous row's can be lost. `doc/interface.rst` states the rule, and the design's
  assertion stops a simulation that breaks it (`doc/design_review.rst`, row 58). The fix
  is not released.
- At 1.3 the core's clock tree is later than release 1.2's, by 0.162 ns at the slow
  corner (the target was 0.15 ns), and the clock group draws 8.004 mW against 8.0 mW. A
  chip balanced for 1.2 must move its balance point (`doc/integration.rst`).
- At 6 taps mutant 7 (a register never reset) survives both benches, and at 8 taps
  mutant 0 does. Neither reading is proved (`runs/mutants-6.rst`). Mutant 4 survives
  release 1.3's locked bench and is caught by the bench that followed it
  (`runs/mutants-5.rst`).
- Between route 27 (release 1.2's RTL on the 1.3 scripts) and 1.3, the timing-model arcs
  of `tms`, `tdi`, `rst_n` and `trst_n` differ by up to 0.218 ns at the slow corner,
  over the 0.15 ns target, because flat synthesis maps the TAP afresh
  (`runs/route-26.rst`).
- `make contract` stops the result branch for the longest time that the skid buffer
  allows, so its verdicts are strong evidence and not a bound (`runs/contract-1.rst`).
- Sign-off's RTL-to-netlist check leaves 330 product points at 6 taps and 426 at 8 taps
  on random cycles. `make equivalence-final` proves them, outside sign-off and `make ci`
  (`runs/equivalence-2.rst`).
- The 1.3 GDS draws 36 SRAM leaf cells twice, and its abstract leaves gaps on Metal2 to
  TopMetal1 (`doc/design_review.rst`, rows 63 and 65). Both stay as released and are
  fixed in `kottayam_str_t8`.
- Metal density and the inside of the kit's SRAM macros are not checked at block level.

The release records list the rest of what stayed open at each release.

## Building and testing

The project needs the machine's synthesis, place-and-route, simulator and equivalence
checker, whose versions and the step that each runs are in `tools/README.rst`. It also
needs OpenROAD, KLayout, Verilator, the IHP SG13G2 PDK in `$PDK_ROOT`, and the `signoff`
command, which is the project's sign-off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's lock, design and testbench checks with coverage and mutants, the
testbench from random register fills, the traffic contract and the cycle trace check on
the scheduler model, synthesis and layout through global placement with the floorplan
and scan checks, the proof of the placed netlist against the RTL and sign-off's early
checks. It adds the derivative's synthesis and testbench checks and `make check-docs`,
which fails on a run record or picture that a document names and the tree lacks. `make
ci` passed 12 of 12 steps on a clean clone of 33f2b88 with an empty `HOME` in 9.3
minutes on 15 cores.

To build a level and hand it over, run:

    make signoff
    make handoff

`make signoff` builds from a clean state to GDS, repairs the layout on sign-off's
parasitics and runs the whole sign-off and the project's checks. `make handoff` then
writes the views of the final layout into `build/handoff` and checks each one: the GDS
with and without filler cells, the netlists, the LEF, Liberty and SPEF at three corners,
the SDC of each mode and corner, and the pin table. Read `doc/integration.rst` for their
use. `make power` gives the idle, quarter and full-load power with each load's activity.
Give `LEVEL=kottayam_str_t8` to build the derivative into `build/kottayam_str_t8`. To
build an earlier release again, check out its layout commit from its record with
`build/` linked to an empty folder, and run the same two commands. Those checkouts have
the scheduler, scripts and testbench of their time. `doc/build.rst` lists every other
target.

## Documents

- `doc/specification.rst`: the plan, with floorplan, clocking, power and test
- `doc/interface.rst`: ports, configuration, the timing loop, TAP registers, resets and
  the outcome where requests meet
- `doc/integration.rst`: pin order, clocking, supplies, resets, test and the hand-off
  views for the chip team
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them
- `doc/build.rst`: the levels, `make ci`, the testbench and every make target
- `doc/pin_table.rst`, `doc/kottayam_str_t8_pin_table.rst`: the pin order of each level
- `runs/`: the run table `runs/runs.csv`, the sign-off figures `runs/signoff.csv`, a
  record of each run that decided something, and the release records
- `tools/README.rst`: the tools, their versions and the step that each runs
