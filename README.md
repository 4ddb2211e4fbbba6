# Kottayam-STR

Kottayam-STR is the multi-carrier symbol timing recovery front end of an MF-TDMA
satellite hub burst receiver. It takes the channelizer's 12-bit complex samples for up
to 64 carriers, stores them in per-carrier FIFOs, and runs one carrier at a time in
bursts of 32 samples through a shared polyphase interpolator steered by a Gardner
detector, a proportional-integral loop filter and a 24-bit NCO. Results leave at two
samples per symbol with their carrier number and an on-time or midpoint label. The
block is one flat level, `kottayam_str`, in IHP SG13G2 at 115 MHz (8.70 ns), with about
31,000 standard cells and 15 SRAM macros.

![Layout](runs/route-15.png)

The picture is the routed layout of run route-15 after its ECO (`runs/route-14.rst`), made
by the flow at commit 7a58834. The figures below come from that layout and commit.

## Status

The block is **not signed off**. The whole sign-off run on that layout
(`runs/signoff-3.rst`, out folder `build/signoff/kottayam_str`) passes every check but
one: the mutant bar of the all-modules draw, which stays open in `signoff/pending`
(24 of 30 caught, 26 needed). The project's own checks pass on the same layout. The RTL
was frozen at commit 6a9c1c8: from there on an RTL change needs a reason from a report,
a review or a failing test.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 8.70 ns (115 MHz) in func and mbist, 40 ns in shift | met | signoff-3 |
| Setup slack, every mode at slow, typical and fast | 0 or more | +0.416 ns | signoff-3 |
| Hold slack, every mode at slow, typical and fast | 0 or more | +0.129 ns | signoff-3 |
| Port budgets and port-register skew | per the specification | met | signoff-3 |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | met | signoff-3 |
| Standard cells | about 31,000 | 31,119 at TAPS = 6 | signoff-3 (synthesis) |
| Macros | 8 x 2P 512x32, 7 x 1P 64x64, at least 1,558,000 um2 | 15, 1,558,625 um2 | signoff-3 |
| Utilization | 52% at the start | 52.0% planned, 54.4% final | route-15, signoff-3 |
| Die | 1.4 tall to 1 wide | 1,724.16 by 2,407.86 um | route-15 |
| Burst throughput | 32 samples in at most 36 cycles | 32 cycles per burst | signoff-3 (bench) |
| Static IR drop per rail | 2% at 1.25 x full load (1.6% at full load) | 0.42% (5.07 mV) | signoff-3 |
| Idle power / full load | at most 15% | 10.8% (4.75 of 43.74 mW) | check-4 |
| Quarter load power / full load | at most 40% | 36.3% (15.89 of 43.74 mW) | check-4 |
| Scan | 8 chains within 2% | 547 or 548 registers, all shift intact | check-4 |
| DRC and LVS | clean, no waiver | clean (0 markers), LVS 11 of 11 | signoff-3 |
| Coverage | 90% of lines and branches | 94.5% lines, 95.4% branches | signoff-3 |
| Mutants | 26 of 30, and 14 of 20 in control | 24 of 30, 16 of 20 | signoff-3 (open) |

The power figures of the project's own check count every SRAM access from the simulation,
because the SRAM views weight access energy by the product of independent enable duties,
which understates it where the enables are one net (`runs/power-1.rst`). Weighted the
views' way, idle is 11.3% and quarter load 36.3% of full load on route 5, so both ways
meet the targets. The sign-off command's own power figure uses the views' weighting
(26.8 mW at full load) and its IR drop rests on that figure. With the counted macro
power (about 44 mW) the drop would scale to about 0.7%, still under the limit.

The traffic contract under which no sample is dropped is narrower than first planned: while
other carriers are active, one carrier may use at most a sixteenth of the full rate, because
a burst holds its 32 FIFO slots until it completes (`doc/interface.rst`, Traffic contract).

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
| `make handoff` | The hand-off views of the final layout in `build/handoff` (GDS and netlists with and without fill, LEF, Liberty and SPEF at three corners, stand-alone SDC of each mode and corner, pin table), each checked (`runs/handoff-1.rst`) |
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
