# Kottayam-STR

Kottayam-STR is the multi-carrier symbol timing recovery front end of an MF-TDMA
satellite hub burst receiver. It takes the channelizer's 12-bit complex samples for up
to 64 carriers, stores them in per-carrier FIFOs, and runs one carrier at a time in
bursts of 32 samples through a shared polyphase interpolator steered by a Gardner
detector, a proportional-integral loop filter and a 24-bit NCO. Results leave at two
samples per symbol with their carrier number and an on-time or midpoint label. The
block is one flat level, `kottayam_str`, in IHP SG13G2 at 115 MHz (8.70 ns), with about
31,000 standard cells and 15 SRAM macros.

![Layout](runs/route-6.png)

The picture is the routed layout of run route-6 (see `runs/route-6.rst`).

## Status

The block is **not signed off**. The layout reaches GDS, but timing, the power ratios and
several sign-off items are still open. The table gives every target with its latest
measured figure and the run that produced it. Open items are listed in `signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 8.70 ns (115 MHz) | see below | |
| Standard cells | about 31,000 | 31,104 at TAPS = 6 | synthesis at commit 0e18b0b |
| Macros | 8 x 2P 512x32, 7 x 1P 64x64, 1,558,000 um2 or more | 15 macros, 1,558,625 um2 | route-6 |
| Burst throughput | 32 samples in at most 36 cycles | 32 cycles per burst | bench `+test=workload`, commit 0e18b0b |
| Placed setup WNS at slow (func) | no worse than -0.435 ns | +0.418 ns | route-5 |
| Routed setup WNS at slow | 0 or better | -0.487 ns | route-6 |
| Routed hold WNS at fast | 0 or better | -0.023 ns | route-6 |
| Static IR drop per rail | 1.6% at full load | not measured yet | |
| Idle power / full | at most 15% | not measured yet | |
| Quarter power / full | at most 40% | not measured yet | |
| Scan chains | 8, lengths within 2% | 8 of 534 or 535 | route-5 |
| Coverage | 90% lines and branches | 95.3% lines, 96.5% branches | sign-off full-1 |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30, 15 of 20 | sign-off full-1 |

## Using the repository

The project needs the machine's tools: synthesis, place and route, the simulator and
the equivalence checker (their versions and the step each one runs are in
`tools/README.rst`), OpenROAD, KLayout, Verilator, the IHP SG13G2 PDK in `$PDK_ROOT`,
and the `signoff` command, which is the project's sign-off.

The test command, which CI runs, is:

    make ci

It runs the sign-off command on the design, testbench and mutants, synthesizes the
block, lays it out through global placement with scan stitched, checks the floorplan and
scan targets, proves the placed netlist equal to the RTL, and runs the sign-off
command's early checks of the constraints on the placed design.

Other targets:

| Target | What it does |
|---|---|
| `make synth` | Synthesis at the slow corner into `build/synth` |
| `make floorplan place cts grt route repair gds` | The layout stages into `build/flow`, each restarting from the last stage whose inputs changed |
| `make eco` | Repairs the finished layout on its extracted wires (or on sign-off's SPEF files, `ECO_SPEF="slow FILE fast FILE"`), routes the changed nets again and makes the result the final DEF and GDS |
| `make signoff` | A clean build to GDS, then the whole sign-off run and the project's own checks |
| `make model-check` | The reference model against its Python twin, and the generated cases against their generator |
| `make bist-detects` | BIST with a faulty SRAM model must flag exactly that macro |
| `make contract` | The traffic contract on the cycle-level scheduler model |

`build/` is a folder of results that every target can rebuild; make it a link to a
cache folder if you like.

## Documents

- `doc/specification.rst`: the plan, with floorplan, clocking, power and test
- `doc/interface.rst`: ports, configuration, the exact timing-loop arithmetic, TAP
  registers, resets and the outcome where requests meet
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them
- `runs/`: the run table `runs/runs.csv` and a record of each run that decided something
