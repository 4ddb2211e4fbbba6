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
grade has the outline of `kottayam_str` 1.4, so the two are drop-in alternatives.

![Layout of kottayam_str 1.4](runs/eco-2-kottayam_str.png)

The picture is the final layout of `kottayam_str` release 1.4 (signoff-15), with the
spare cells that the metal-only revision rewired in red and its rerouted nets in yellow.

## Releases

All three levels are signed off. A release is named by the commit of its layout, since a
tag does not travel with the repository. The 115 MHz releases are metal-only revisions:
`make signoff` rebuilds the previous release from its own commit and changes it in
Metal1 to Metal5 alone, to fix a coefficient row that was lost when it followed the
previous row too soon (`doc/design_review.rst`, row 58). The grade is a layout of its own,
built from the checkout.

| Level | Release | Layout: `make signoff` on a clean checkout of | Release run | Record |
|---|---|---|---|---|
| `kottayam_str` | 1.4 | c8ebe1c (signoff-15), `SIGNOFF PASS`, 31 passed, on release 1.3 (e483e8c) | signoff-16 at c0551c3, `SIGNOFF PASS`, 32 passed | `runs/release-1.4.rst` |
| `kottayam_str_t8` | 1.1 | c8ebe1c (t8-signoff-4), `SIGNOFF PASS`, 31 passed, on release 1.0 (38fb4c7) | t8-release-2 at 2134d5f, `SIGNOFF PASS`, 32 passed | `runs/release-t8-1.1.rst` |
| `kottayam_str_125` | 1.0 | 6d66503 (grade-signoff-2), `SIGNOFF PASS`, 31 passed | grade-release-1 at 1bce98b, `SIGNOFF PASS`, 32 passed | `runs/release-125-1.0.rst` |

Every figure below comes from those layouts: from the release runs and from the project's
checks of signoff-15, t8-signoff-4 and grade-signoff-2. Sign-off's frozen check holds the
pins, pin order, outline, placement, base layers, clock tree and top metals of each 115 MHz
layout to its previous release (10 of 10), and the grade's pins, pin order and outline to
release 1.4's (3 of 3). `signoff/pending` is empty. Earlier releases and the comparisons
between them are in `runs/release-1.3.rst` (and 1.1, 1.2 before it) and
`runs/release-t8-1.0.rst`.

## Targets

Setup and hold slack are taken on extracted parasitics with 5% OCV in every mode (func
and mbist at 8.70 ns, or 8.00 ns for the grade, shift at 40 ns) at the slow, typical and
fast corners.

| Level, release | Setup, hold WNS | IR drop per rail at 1.25 x full load | Idle, quarter over full load | Scan chains | Cycles per 32-sample burst | DRC, LVS | Standard cells, macros | Runs |
|---|---|---|---|---|---|---|---|---|
| Specification | 0 ns or more | at most 2% | at most 15%, 40% | 8 within 2% | at most 36 | clean, no waiver | about 31,000; 15 (16 at 8 taps) | |
| `kottayam_str` 1.4 | +0.069, +0.097 ns | 0.74% | 7.9%, 33.5% | 725 or 726 | 32 | clean, 11 of 11 | 36,085, 15 | signoff-16; power and scan signoff-15 |
| `kottayam_str_t8` 1.1 | +0.451, +0.111 ns | 0.84% | 7.2%, 32.6% | 773 or 774 | 32 | clean, 11 of 11 | 40,847, 16 | t8-release-2; power and scan t8-signoff-4 |
| `kottayam_str_125` 1.0 | +0.259, +0.029 ns | 0.85% | 7.6%, 33.2% | 729 or 730 | 32 | clean, 11 of 11 | 36,232, 15 | grade-release-1; power and scan grade-signoff-2 |

The power ratios come from `make power` at the typical corner with the testbench's
activity, over full loads of 40.42, 43.90 and 44.41 mW. The IR figure is sign-off's static
drop at its own full load (44.22, 48.27 and 48.53 mW) scaled by 1.25. The cell counts are
those of each level's synthesis. The 115 MHz layouts keep the previous releases' cells and
use 11 spare cells each, and the grade's layout holds 51,302 standard cells besides fillers. The specification plans 36,100 cells at 6 taps and 41,000
at 8.

## Speed grade at 125 MHz

Release 1.4's own layout reaches 8.633 ns (`runs/retime-1.rst`), so the grade closes
8.00 ns with its own synthesis and layout. The two context channels of the macro stack
widen from 80 to 130 um, which cuts the routing overflow to 3,118 tracks, against 8,605 in
the grade's first layout and 6,169 for release 1.4 by the same script. The coefficient
macros take their clock 0.60 ns before their capture registers, built into the tree and
checked by `make check-clock-schedule`. The BIST bank controls and the context settings
flag get a copy for each block of loads, behind two RTL parameters that only the grade's
top sets. The layout repairs twice at global routing and once more at sign-off's corners
(`make eco-corners`). The records are `runs/grade-route-1.rst`, `runs/grade-copies-1.rst`,
`runs/grade-signoff-1.rst` and `runs/release-125-1.0.rst`, which holds the grade's layout
picture (`runs/release-125-1.0.png`) and its sign-off report. Both 115 MHz releases rebuild
at this checkout byte for byte and prove equal to its RTL (`runs/grade-proof-2.rst`).

## What stays open

- The grade's read mux class (`token_carrier` to the read mux) has no lever at its cause.
  It meets by +0.445 ns at global routing of the release layout, but moved between
  -1.25 and +0.45 ns over earlier trials with the same logic (row 77).
- The grade's hold margin at the fast corner is +0.029 ns, on the BIST address into
  context macro 4.
- The grade's `make signoff` was stopped by a stray signal during its sign-off run; the run
  and the checks were started again by hand with the recipe's own commands on the same
  build (`runs/release-125-1.0.rst`).

- A coefficient row whose last word comes within TAPS cycles before `rst_n` may be
  discarded, as in the previous releases. The interface says so; the review's run
  `rowreset`, which expects the row to survive, fails and is kept outside the sign-off
  lists (`doc/design_review.rst`, row 67).
- The revision's longest new nets (up to 1,214 um at 8 taps) exceed the flow's 500 um
  wire setting, within the library's slew and load limits (row 70).
- While carriers run, each coefficient row counts as a cycle of the `out_ready` stall
  budget; this rests on the traffic model, not a bound (`runs/trace-release-1.rst`).
- Mutants 7 (6 taps) and 0 (8 taps) survive the draws and are proved to reach no port by
  `make reset-proof`, outside sign-off (`runs/mutants-7.rst`). Mutant 106 (8 taps) keeps
  a reading whose proof predates the fix (`runs/t8-signoff-4.rst`).
- At 6 taps the clock tree and the TAP arcs still differ from release 1.2's beyond their
  aims (`runs/release-1.3.rst`); at 8 taps the port registers' spread is 2 ps over its
  aim (`runs/release-t8-1.0.rst`).
- Sign-off's RTL check leaves 330 and 426 product points on random cycles; `make
  equivalence-final` proves them (`runs/equivalence-2.rst`).
- Metal density and the inside of the kit's SRAM macros are not checked at block level.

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
checks, and holds the placement to release 1.4's outline, pins and pin order. Beside
these it runs the synthesis, the lock, design and testbench checks and sign-off's early
checks of the 8-tap derivative and of the 125 MHz grade, the grade's placement with
release 1.4's pins and sign-off's early checks on it, and last `make check-docs`, which
fails on a run record or picture that a document names and the tree lacks. `make ci`
passed 21 of 21 steps on a clean clone of 5452d84 (later commits change documents alone)
with an empty `HOME` in 18.9 minutes on 15 cores, against the aim of 20 minutes.

To build a level and hand it over, run:

    make signoff
    make handoff

For a 115 MHz level, `make signoff` rebuilds the previous release from its commit (`make
base`), makes the metal-only change on it (`make metal-eco`), synthesizes the checkout's RTL, and runs the
whole sign-off and the project's checks, among them `make check-eco`, which holds the
change to the release: the same cells in the same places, no GDS layer outside Metal1 to
Metal5 changed, and the netlist difference listed. `make handoff` then writes the views
of the final layout into `build/handoff` and checks each one: the GDS with and without
filler cells, the netlists, the LEF, Liberty and SPEF at three corners, the SDC of each
mode and corner, and the pin table. `make check-against-release` holds the timing arcs
and abstract pins to the previous release's views. Read `doc/integration.rst` for their
use. Give `LEVEL=kottayam_str_t8` to build the derivative into `build/kottayam_str_t8`.
With `LEVEL=kottayam_str_125`, `make signoff` synthesizes the checkout at 8.00 ns, lays the
grade out through GDS, runs the change at sign-off's corners, then the sign-off run and the
project's checks, among them the clock schedule, release 1.4's pins and the scan chains.
`doc/build.rst` lists every other target.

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
