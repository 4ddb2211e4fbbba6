# Kottayam-STR

Kottayam-STR is the multi-carrier symbol timing recovery front end of an MF-TDMA
satellite hub burst receiver, in IHP SG13G2 at 115 MHz (8.70 ns). It takes the
channelizer's 12-bit complex samples for up to 64 carriers into per-carrier FIFOs in
eight two-port SRAMs. A scheduler picks a carrier with a full burst of 32 samples and
restores its context, and one shared polyphase interpolator, steered by a Gardner
detector, a proportional-integral loop filter and a 24-bit NCO, produces two samples per
symbol with the carrier number and an on-time or midpoint flag. The block comes in three
levels, each a hard block with its own release: `kottayam_str` at 6 taps per phase, with
15 SRAM macros, `kottayam_str_t8` at 8 taps, whose top sets `TAPS` = 8 and adds a sixth
context macro, and `kottayam_str_125`, the 6-tap block's speed grade at 125 MHz (8.00 ns)
under its own cell name. All three have the same ports, pin order and throughput, and the
6-tap block and the grade share one outline, so the two are drop-in alternatives.

![Layout of kottayam_str 1.5](runs/release-1.5.png)

The picture is the final layout of `kottayam_str` release 1.5 (signoff-17).

## Releases

All three levels are signed off, and each release run passes on its layout.
A release is named by the commit of its layout, since a tag does not travel with the
repository. Each is a layout of its own, synthesized and laid out from the checkout by
`make signoff`, to carry two fixes that every level needed: the scheduler dates a carrier
at its 48th unclaimed sample and picks by deadline, so a wave of slow carriers no longer
holds back fast ones past their drop (`doc/design_review.rst`, row 83), and the core
reset is taken in at `clk` edges, so no reset can write a partly cleared coefficient row
or context word (row 84).

| Level | Release | Layout: `make signoff` on a clean checkout of | Release run | Record |
|---|---|---|---|---|
| `kottayam_str` | 1.5 | 04b8192 (signoff-17), `SIGNOFF PASS`, 30 passed | signoff-18 at f61f7ac, `SIGNOFF PASS`, 32 passed | `runs/release-1.5.rst` |
| `kottayam_str_t8` | 1.2 | 04b8192 (t8-signoff-5), `SIGNOFF PASS`, 30 passed | t8-release-3 at f61f7ac, `SIGNOFF PASS`, 32 passed | `runs/release-t8-1.2.rst` |
| `kottayam_str_125` | 1.1 | 04b8192 (grade-signoff-3), `SIGNOFF PASS`, 30 passed | grade-release-2 at f61f7ac, `SIGNOFF PASS`, 32 passed | `runs/release-125-1.1.rst` |

The sign-off runs left the lock out (not applicable) because their clones stood outside
the project's folder; the release runs check it. Every figure below comes from those
layouts, from the sign-off runs and from the project's checks that followed them in the
same recipe, all of which passed. Sign-off's frozen check holds each layout's pins, pin
order and outline to the release whose place it takes (3 of 3): release 1.4's for the
6-tap block and the grade, release 1.0's (which 1.1 kept) for the derivative.
`signoff/pending` is empty. The previous releases, 1.4, 1.1 and 1.0, are recorded in
`runs/release-1.4.rst`, `runs/release-t8-1.1.rst` and `runs/release-125-1.0.rst`.

The scripts of the metal-only revisions stay in the tree, outside the build and CI:
`flow/metal_eco.tcl`, `flow/eco_picture.py`, `scripts/base_layout.sh`,
`scripts/base_handoff.sh`, `scripts/eco_checks.py`, `scripts/gds_compare.py` and the
targets `make base`, `metal-eco`, `check-eco`, `check-base`, `base-handoff` and
`check-against-release`. They run at c52f476, whose `make signoff` rebuilds releases 1.4
and 1.1 with them, and they rebuilt both there for the comparisons in the release records
(release 1.4's final DEF equal to signoff-15's). Any other commit can run them with
`BASE_COMMIT` given.

## Targets

Setup and hold slack are taken on extracted parasitics with 5% OCV in every mode (func
and mbist at 8.70 ns, or 8.00 ns for the grade, shift at 40 ns) at the slow, typical and
fast corners.

| Level, release | Setup, hold WNS | IR drop per rail at 1.25 x full load | Idle, quarter over full load | Scan chains | Cycles per 32-sample burst | DRC, LVS | Standard cells, macros | Runs |
|---|---|---|---|---|---|---|---|---|
| Specification | 0 ns or more | at most 2% | at most 15%, 40% | 8 within 2% | at most 36 | clean, no waiver | about 31,000; 15 (16 at 8 taps) | |
| `kottayam_str` 1.5 | +0.235, +0.110 ns | 0.77% | 7.5%, 33.0% | 724 or 725 | 32 | clean, 11 of 11 | 35,873, 15 | signoff-17 |
| `kottayam_str_t8` 1.2 | +0.439, +0.109 ns | 0.87% | 7.6%, 32.7% | 772 or 773 | 32 | clean, 11 of 11 | 40,995, 16 | t8-signoff-5 |
| `kottayam_str_125` 1.1 | +0.109, +0.108 ns | 0.87% | 7.5%, 32.8% | 728 or 729 | 32 | clean, 11 of 11 | 35,955, 15 | grade-signoff-3 |

The power ratios come from `make power` at the typical corner with the testbench's
activity, over full loads of 40.61, 44.31 and 43.24 mW. The IR figure is sign-off's static
drop at its own full load (44.39, 48.66 and 47.34 mW) scaled by 1.25. The cell counts are
those of each level's synthesis; the layouts hold 50,929, 57,000 and 50,350 standard
cells besides fillers. The specification plans 36,100 cells at 6 taps and 41,000 at 8.

## Scheduling and resets

The scheduler picks by deadline. A carrier whose half filled slower than one sample in
131 cycles has no measured deadline and waits until its 48th unclaimed sample gives it
one, the time at which it would hold 63 samples. The interface derives the wait that such
carriers add to a measured one (Worst-case fill), and `make contract` holds three
slow-wave cases besides the earlier ones (`runs/contract-2.rst`). The core reset is taken
in at `clk` edges in both directions, so `rst_n` acts from the second rising edge after it
falls and must stay low for three edges with `clk` running; `make reset-rows` checks every
row and context word across a reset that reaches the coefficient store half a period late.

## Speed grade at 125 MHz

Release 1.4's own layout reaches 8.633 ns (`runs/retime-1.rst`), so the grade closes
8.00 ns with its own synthesis and layout. The coefficient macros take their clock
0.60 ns before their capture registers, built into the tree and checked by `make
check-clock-schedule`, and the BIST bank controls and the context settings flag get a copy
for each block of loads, behind two RTL parameters that only the grade's top sets. The
context channels of 130 um, the setup repair on the placement, the two repair rounds at
global routing, the read repeaters and the clock drivers sized at sign-off's corners, all
found for the grade (`runs/grade-route-1.rst`, `runs/grade-copies-1.rst`,
`runs/grade-signoff-1.rst`), are now the flow's defaults at every level.

## What stays open

- At the release runs, where the main bench alone counts, mutants survive that no test
  catches yet, all above the limits (85% and 70%): at 6 taps 27 of 30 and 18 of 20
  (survivors 6, `a_write_q` of the BIST engine stuck at 1; 8; 11, the context word's
  clock gate enable stuck at 1; 91; 107, `token_valid[5]` inverted in the processing
  branch's enable), at 8 taps 29 of 30 and 18 of 20 (0; 102, `half_full` stuck at 0 in
  the deadline's enable; 107, the coefficient store's age), in the grade 29 of 30 and 19
  of 20 (0; 103, `half_full` as at 8 taps). Survivor 91 is caught by the macro top only.
  Each needs a better test of the main bench.
- Of those, mutants 8 (6 taps) and mutant 0 (8 taps and the grade), registers left
  unreset, are proved to reach no port by `make reset-proof`, which passes at this
  checkout, outside sign-off (`runs/mutants-7.rst`).
- The bound on the wait that slow carriers add rests on waves at the contract's limits
  and is not a proof over every input. The `slowwave` bench run also takes a second stall
  phase, since at the first the RTL, whose stop is shorter than the model's, drops nothing
  on the old order (`runs/contract-2.rst`).
- `out_ready`'s setup arc grew by 0.40 ns at the slow corner at 6 taps (0.44 ns in the
  grade) against release 1.4, probably from the nets held behind its delay cell, and other
  arcs moved by up to 0.52 ns in the new layouts. Sign-off's port budgets hold; the arcs
  are tabled in the release records.
- The grade's setup margin is +0.109 ns. Its read mux class (`token_carrier` to the read
  mux) still has no lever at its cause (row 77).
- While carriers run, each coefficient row counts as a cycle of the `out_ready` stall
  budget; this rests on the traffic model, not a bound (`runs/trace-release-1.rst`).
- Sign-off's RTL check leaves product points on random cycles; `make equivalence-final`
  proves them (`runs/equivalence-2.rst`).
- Metal density and the inside of the kit's SRAM macros are not checked at block level.

## Building and testing

The project needs the machine's synthesis, place-and-route, simulator and equivalence
checker, whose versions and the step that each runs are in `tools/README.rst`. It also
needs OpenROAD, KLayout, Verilator, the IHP SG13G2 PDK in `$PDK_ROOT`, and the `signoff`
command, which is the project's sign-off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's lock, design and testbench checks with coverage and mutants, the
testbench from random register fills, the traffic contract and its slow-wave cases on
release 1.4's order (which must drop), the cycle trace check on the scheduler model,
synthesis and layout through global placement with the floorplan and scan checks, the
proof of the placed netlist against the RTL and sign-off's early checks, and holds the
placement to release 1.4's outline, pins and pin order. Beside these it runs the row and
context reset test and its broken copy, the synthesis, the lock, design and testbench
checks and sign-off's early checks of the 8-tap derivative and of the 125 MHz grade, the
grade's placement with release 1.4's pins and sign-off's early checks on it, and last
`make check-docs`, which fails on a run record or picture that a document names and the
tree lacks. `make ci`
passed 23 of 23 steps on a clean clone of 472e264 (later commits change documents alone)
with an empty `HOME` in 14.4 minutes on 15 cores, beside the three release runs, against
the aim of 20 minutes.

To build a level and hand it over, run:

    make signoff
    make handoff

`make signoff` synthesizes the level at its period, lays it out through GDS, runs the
change at sign-off's corners, then the sign-off run and the project's checks, among them
the equivalence of the final netlist, the scan chains, the previous release's pins and,
for the grade, the clock schedule. `make handoff` then writes the views of the final
layout into `build/handoff` and checks each one: the GDS with and without filler cells,
the netlists, the LEF, Liberty and SPEF at three corners, the SDC of each mode and
corner, and the pin table. Read `doc/integration.rst` for their use. Give
`LEVEL=kottayam_str_t8` or `LEVEL=kottayam_str_125` to build the other levels into
`build/LEVEL`. `doc/build.rst` lists every other target.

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
