run,stage,taps,cells,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
synth-1a,synthesis,4,24319,0.704,0.000,-0.797,,,1930073.5,sweep; slack at the slow corner with ideal clocks and zero wire
synth-1b,synthesis,5,26865,0.664,0.000,-0.799,,,1963384.6,sweep
synth-1c,synthesis,6,29390,0.580,0.000,-0.799,,,1993534.1,sweep
synth-1d,synthesis,7,32022,0.671,0.000,-0.799,,,2026558.1,sweep; nearest to 31000 cells
synth-1e,synthesis,8,34506,0.581,0.000,-0.799,,,2106873.5,sweep; sixth context macro
synth-2,synthesis,7,32245,1.350,0.000,-0.799,,,2040559.5,first synthesis of the full RTL
synth-3a,synthesis,4,26681,1.350,0.000,-0.797,,,1962693.2,re-sweep on later RTL
synth-3b,synthesis,5,29313,1.350,0.000,-0.797,,,1996491.2,re-sweep
synth-3c,synthesis,6,31721,1.350,0.000,-0.797,,,2026092.9,re-sweep; nearest to 31000 cells
synth-3d,synthesis,7,34368,1.350,0.000,-0.799,,,2059032.3,re-sweep
synth-3e,synthesis,8,36875,1.350,0.000,-0.799,,,2139233.5,re-sweep; sixth context macro
synth-4,synthesis,6,31051,1.351,0.000,-0.797,,,2019509.9,cells from the layout platform; macros from the kit
place-1,place,6,29390,-0.500,-0.577,,,,,platform Liberty of the 64x64 macro with a DOUT limit of 6.4e-14 pF; 450 capacitance violations
place-1b,place,6,29390,0.050,0.000,,,,2099086,kit Liberty for both macros; ideal clocks; utilization 52%
route-1,cts,6,29390,0.402,0.000,0.100,,,2124164,tree of clk: 3989 sinks; 1307 buffers; skew 954 ps
route-1,global_route,6,29390,-0.318,-0.682,0.101,4,,2139759,edges without free tracks after the incremental antenna route; hot spot at the context 2/3 channel mouth
route-1,route,6,29390,-0.986,-1.389,0.053,,0,2139819,extracted; BIST read-back of coefficient macro 0 over 1.2 mm of wire driven by buf_1
route-2,global_route,6,29390,-1.030,-2.978,0.075,13,,2155584,repair_design -max_wire_length 500
route-2,route,6,29390,-0.190,-0.452,0.070,,0,2155606,extracted; worst path still the small-macro BIST compare
route-3a,place,6,29390,-2.160,-4.071,,,,,trial: 20% density in the small-macro channels; wire 6.2 m; rejected
route-3b,global_route,6,29390,,,,11,,,trial: Metal3 adjustment 0.25; not kept
route-3c,global_route,6,29390,,,,0,,,trial: 110 um small-macro channels; proposal pending the RTL change
route-3,route,6,29390,,,,,4223,,repairs after global route left stale guides; extraction refused (RCX-0577)
route-4,place,6,29390,0.032,0.000,,,,2105754,utilization 52.5%; 8 chains of 492 or 493; floorplan check passes
route-4,cts,6,29390,0.310,0.000,0.100,,,2129747,
route-4,global_route,6,29390,-1.030,-2.978,0.075,13,,2155584,repairs and antenna repair inside one incremental global route
route-4,route,6,29390,-0.190,-0.452,0.070,,0,2155606,extracted; 0 antenna violations; GDS merged; failing ends: small-macro BIST compare
route-5,place,6,31042,0.418,0.000,,,,,committed RTL from build/synth; core 1706.40 x 2388.96 um; 8 chains of 534 or 535
route-5,cts,6,31042,0.700,0.000,0.100,,,,
route-5,global_route,6,31042,-0.768,-2.496,0.103,89,,,62 edges without free tracks before repair; context 2/3 channel mouth; detailed routing stopped at 1240 violations
route-5b,global_route,6,31042,,,,0,,,trial: 110 um small-macro channels; tightest 134% in the gap between banks 4 and 5
route-6,place,6,31042,0.087,0.000,,,,,trial: STACK_CHANNEL 110
route-6,cts,6,31042,0.319,0.000,0.100,,,,
route-6,global_route,6,31042,-1.197,-8.772,-0.026,0,,,worst: u_fifo_gate enable from the banks' write_enable registers
route-6,route,6,31042,-0.487,-1.019,-0.023,,0,2206266,extracted; 0 antenna violations; GDS merged; worst: u_mbist_controller.fail_q[5]
signoff-1,signoff,6,31027,-1.096,,-0.173,0,0,4139200,whole run on route-6; 19 passed; failed mutants gatesim rtl crossings power ir parasitics slack clocks electrical record
mutants-2,mutants,6,31104,,,,,,,24 of 30 all modules and 16 of 20 control; offer check added
check-2,checks,6,31104,,,,,,,own checks on build/flow/route.odb: scan, reset X, power ratios, flat timing all pass (runs/check-2.rst)
power-1,power,6,31104,,,,,,,full 42.99 mW quarter 15.10 mW (35.1%) idle 4.00 mW (9.3%) at typ, extracted by the check (runs/power-1.rst)
route-7,place,6,31104,0.501,0.000,,,,,new netlist (per-macro BIST compare); 80 um stack channels; reset trees (lost in timing placement); 8 chains of 547 or 548
route-7,cts,6,31104,0.243,0.000,0.100,,,,max_skew 0.4: skew 351 ps; hold 0.195 at slow
route-7,global_route,6,31104,-0.093,-0.093,0.091,0,,,all edges keep free tracks; tightest 133% between banks 2 and 3
route-7,route,6,31104,-0.427,-1.094,-0.043,,0,,route and repair timed placement estimates (no SPEF read); repair resized 5177 cells; pd-1: parasitics and clocks pass
route-8,route,6,31104,0.240,0.000,0.109,,0,2231392,extracted via SPEF; repair stage added 1246 hold buffers; pd-2: all but setup pass (-0.240 at slow; vias without resistance in the flow)
route-9a,global_route,6,31104,-0.861,-8.150,-0.207,0,,,trial: scan_en tree held too; scan_en hold in layout mode could not be padded
route-9,cts,6,31104,0.736,0.000,0.100,,,2176717,reset trees held (nets only); 4 trees of 2 or 3 levels
route-9,global_route,6,31104,-0.170,-2.888,-0.156,0,,2213674,scan SCD hold at fast left to the repair after routing
route-9,route,6,31104,0.387,0.000,0.109,,0,2228688,kit via resistances in extraction; pd-3: slack 60 of 60 pass; 4 tree leaves sized down to buf_1 over 300 fF
route-10a,global_route,6,31104,-1.205,-2.550,0.092,51,,,trial: tree buffers held too; 51 edges without free tracks in the 10 um gap between banks 4 and 5
route-10,place,6,31104,0.266,0.000,,,,2145903,MACRO_GAP 30; tree nets and buffers held
route-10,cts,6,31104,0.648,0.000,0.100,,,2178774,skew 398 ps
route-10,global_route,6,31104,0.248,0.000,0.035,0,,2206094,all edges keep free tracks; tightest 131% at the context 2/3 channel mouth
route-10,route,6,31104,0.240,0.000,0.112,,0,2217813,extracted; hold 0.267 at slow; core reset tree 2.7 ns from its synchronizer to the last pin
route-11,route,6,31104,0.237,0.000,0.112,,0,,route 10 with the repair after routing rerun (2891 nets rerouted); flow shows no limit misses
eco-1,route,6,31104,0.237,0.000,0.112,,0,,make eco on route 11: 122 hold buffers and 256 nets rerouted; pd-5: all pass but port skew 0.549
route-12,cts,6,31104,0.704,0.000,0.100,,,2187382,max_skew 0.3: skew 219 ps
route-12,global_route,6,31104,-0.129,-0.129,0.092,0,,2213825,all edges keep free tracks; tightest 130% at the context 2/3 channel mouth
route-12,route,6,31104,0.586,0.000,0.110,,0,2222939,final layout; pd-6: parasitics slack clocks electrical power ir routing antenna all pass (setup +0.412 hold +0.109 port skew 0.203)
signoff-2,signoff,6,31089,0.412,0.000,0.109,0,0,4151500,whole run on route-12; 27 passed; failed rtl (array bit names); open mutants
check-3,checks,6,31089,0.413,0.000,0.109,,,,own checks on route-12: scan, reset X, idle 10.8% and quarter 36.3% of 43.88 mW, flat timing all pass
route-13,route,6,31089,0.128,0.000,0.132,0,0,,array bit names; sign-off setup -0.232 ns at slow (max RC) on BIST address wires
route-14,route,6,31089,0.423,0.000,0.132,0,0,,setup margin 0.4 ns for the max-RC corner
route-15,route,6,31089,0.378,0.000,0.132,0,0,,slew margin 20%; sign-off setup -0.031 ns at one endpoint
eco-2,eco,6,31089,0.479,0.000,0.132,,0,,ECO on route-15 with the sign-off SPEF files: one endpoint repaired
check-4,checks,6,31089,0.416,0.000,0.129,,,,own checks on route-15 after ECO: scan, reset X, idle 10.8% and quarter 36.3% of 43.74 mW, flat timing all pass
signoff-3,signoff,6,31119,0.416,0.000,0.129,0,0,4151536,whole run on route-15 after ECO; 28 passed; open mutants (24 of 30)
power-2,power,6,31134,,,,,,,final layout copy with the fixed outline; sign-off power 48.68 mW with macro_mw 0.879 and 0.503 mW; drop VDD 0.640% VSS 0.628% (0.800% at 1.25x); make power full 43.95 quarter 15.97 (36.3%) idle 4.77 mW (10.8%) (runs/power-2.rst)
handoff-1,handoff,6,,,,,,,,make handoff on the main layout rebuild of 20 December: GDS netlists LEF Liberty SPEF SDC and pin table; model port slacks within 9 ps of flat; all checks pass (runs/handoff-1.rst)
mutants-3,mutants,6,,,,,,,,26 of 30 all modules and 16 of 20 control; BIST start from a stopped clk; loop delay measured at the port
taps-1a,synthesis,4,26288,1.351,0.000,-0.797,,,1967031.7,make taps-check: 15 macros and 15 fail bits; bench 14 of 14 pass
taps-1b,synthesis,8,36045,1.351,0.000,-0.797,,,2136675.8,make taps-check: 16 macros and 16 fail bits; bench 14 of 14 pass; 27a59cd RTL flags no fault in coefficient macro 1
taps-1c,synthesis,6,31134,1.351,0.000,-0.797,,,2024078.7,netlist byte-identical to that of 27a59cd and proved equal to its RTL
route-16,route,6,31119,0.392,0.000,0.109,0,0,4151536,fixed outline; root clock gates beside the clk pin; ECO on sign-off parasitics with 0.05 ns margin routed 4 nets (runs/route-16.rst)
signoff-4,signoff,6,31119,0.105,0.000,0.108,0,0,4151536,make signoff on a clean checkout of b2e50e0: SIGNOFF PASS 29 passed; own BIST entry check failed on its query (runs/signoff-5.rst)
signoff-5,signoff,6,31119,0.105,0.000,0.108,0,0,4151536,make signoff on a clean checkout of c46fb53: SIGNOFF PASS 29 passed; every own check passes; recorded (runs/signoff-5.rst)
check-5,checks,6,31119,0.105,0.000,0.108,,,,own checks of signoff-5: floorplan, BIST entry +6.86 ns, scan, reset X, idle 8.0% and quarter 34.3% of 42.96 mW, flat timing all pass
handoff-2,handoff,6,31119,,,,,,,make handoff on the layout of signoff-5: every view built and checked; models within 9 ps of flat port slacks (runs/handoff-2.rst)
signoff-6,signoff,6,31119,0.105,0.000,0.108,0,0,4151536,signoff run --release on the layout of signoff-5 at 9761e8f: SIGNOFF PASS 30 passed with the record check (runs/signoff-5.rst)
fills-1,bench,6,31134,,,,,,,bench from random register fills: 480 of 480 runs over fills 1 to 40 (140 before); make bench-fills 36 of 36; netlist unchanged (runs/fills-1.rst)
mutants-4,mutants,6,,,,,,,,with the extra bench 29 of 30 all modules and 19 of 20 control; main bench alone 26 of 30 and 16 of 20, which bind at a release (runs/mutants-4.rst)
route-17,layout,6,31119,-0.073,,0.110,0,0,4151536,first layout of the clock plan: tree of buf_8/buf_16 up to 600 um; sign-off timing failed setup; window about 1.0 ns (runs/route-19.rst)
route-18,layout,6,31119,0.132,0.000,0.111,0,0,4151536,stack spaces fed from the west edge; chain ends near the scan pins; port registers 0.082 ns; clock group 9.61 mW (runs/route-19.rst)
route-19,layout,6,31119,0.257,0.000,0.112,0,0,4151536,leaves may take buf_4: clock group 7.63 mW; window 0.566 ns; one capacitance miss before the ECO (runs/route-19.rst)
signoff-7,signoff,6,31119,0.258,0.000,0.112,0,0,4151536,make signoff on a clean checkout of 667b8b1 (route 20): SIGNOFF PASS 30 passed; every own check passes; recorded (runs/signoff-7.rst)
check-7,checks,6,31119,0.258,0.000,0.112,,,,own checks of signoff-7: floorplan, BIST entry +8.96 ns, scan, reset X, idle 6.9% and quarter 33.4% of 41.26 mW, flat timing all pass; window 0.566 ns
signoff-8,signoff,6,31119,0.258,0.000,0.112,0,0,4151536,signoff run --release on the layout of signoff-7 at 033929f: SIGNOFF PASS 31 passed with the record check 18 of 18 (runs/release-1.1.rst)
handoff-3,handoff,6,31119,,,,,,,make handoff on the layout of signoff-7: every view built and checked; models within 11 ps of flat port slacks; abstract pins equal release 1.0's (runs/handoff-3.rst)
synth-5,synthesis,6,38916,1.351,0.000,-0.797,,,2153200.1,release 1.2 RTL c13e891: +7782 cells and +1409 flip-flops over 1.1 (31134 re-synthesized here); worst flop path the pick tree +2.084 (runs/synth-5.rst)
route-21,layout,6,37149,-0.149,,0.108,0,0,4151536,first 1.2 RTL (11d9d5c) on the frozen abstract; sign-off setup failed on input data to the south banks; port mean 1.995/0.857 ns slow/fast (runs/route-23.rst)
route-22,layout,6,37055,0.534,0.000,0.109,0,0,4151536,stamp registers on a root gate of their own (uncommitted working copy); port mean 1.920/0.820 ns (runs/route-23.rst)
route-23,layout,6,38916,0.176,0.000,0.112,0,0,4151536,c13e891 with the stamp gate at the root: port registers 0.107 ns from mean 1.809/0.773 ns; window 0.589 ns (runs/route-23.rst)
contract-1,contract,6,,,,,,,,1.1 against 1.2 at model and RTL: 16 carriers at 1/18 peak at 63 on 1.1 RTL (its model dropped); 12 at 1/18 with 16 at 1/72 drop on 1.1 at 64 of 288 stall phases and never on 1.2; model equals both RTLs cycle by cycle (runs/contract-1.rst)
signoff-9,signoff,6,38901,0.176,0.000,0.112,0,0,4151536,make signoff on a clean checkout of 49e2b06 (layout equal to route 23): SIGNOFF PASS 30 passed; every own check passes; recorded (runs/signoff-9.rst)
check-9,checks,6,38901,0.174,0.000,0.112,,,,own checks of signoff-9: floorplan (56.4% of the fixed core), BIST entry +8.22 ns, scan 723/724 intact, reset X, idle 7.1% and quarter 33.2% of 46.28 mW, flat timing; window 0.630 ns
handoff-4,handoff,6,38901,,,,,,,make handoff on the layout of signoff-9: every view built and checked; abstract pins equal 1.1's; clock arcs within 0.131 ns of 1.1; port data arcs up to 0.861 ns off (runs/handoff-4.rst)
route-25,layout,6,38916,,,,,,4151536,trial with each port's buffer and register at release 1.1's places (PORT_PLACES): port arcs not within 0.15 ns of 1.1; not signed off (runs/handoff-4.rst)
signoff-10,signoff,6,38901,0.176,0.000,0.112,0,0,4151536,signoff run --release on the layout of signoff-9 at af37a9f: SIGNOFF PASS 31 passed with the record check 18 of 18; contract runs pass at gate level (runs/release-1.2.rst)
taps-2,synthesis,4 and 8,33899 and 43678,,,,,,,make taps-check on the 1.2 RTL (c438a09 and later): TAPS 4 passes 14 of 14; TAPS 8 passes 13 of 14, single undecided between loop delays 11 and 12 as before
ports-1,checks,6,,,,,,,,make check-ports on release 1.2 (route 23): 81 of 86 ports fail the fixed port structure (registers up to 1398.5 um from their pins and repair buffers between); port budgets met in every mode and corner (runs/ports-1.rst)
power-3,power,6,31119 and 38901,,,,,,,power by unit and register group of releases 1.1 and 1.2 at typ: full 41.26 to 46.28 mW; stamp registers' clock pins 2.97 mW and their tree 2.20 mW; clk tree +0.21 and scheduler +0.15 mW; quarter +1.60 and idle +0.43 mW (runs/power-3.rst)
route-24,layout,6,38872,0.071,0.000,0.109,,0,4151536,1.2 RTL with named scan ends and the port structure (79775dd): port registers 19-39 um from their pins behind a fixed buffer and one delay cell; ECO on sign-off's parasitics; frozen/slack/clocks/electrical pass; clk mean 2.030/0.879 ns slow/fast (slow 0.221 ns after 1.2's); window 0.754 ns (runs/route-24.rst)
handoff-5,handoff,6,38872,,,,,,,make handoff on route 24: every view built and checked; against 1.2's models the clock arcs move up to +0.337 ns and the port data arcs up to 1.480 ns (tms); reference for release 1.3 (runs/route-24.rst)
synth-6,synthesis,6,36063,1.351,0.000,-0.794,,,2132460.3,release 1.3 RTL 1d7b3e9: per-carrier clock gates and the pick keys' gate; -2853 cells and -20740 um2 of cells against synth-5; equivalent to 1.2 from reset (runs/synth-6.rst)
route-26,layout,6,36063,0.194,0.000,0.096,,0,4151536,1.3 RTL with the port structure and the first port clock feeds (work folder): port arcs within 0.15 ns of route 27 for stream ready and scan ports; feeds of strength-8 buffers cost 0.39 mW at idle (runs/route-26.rst)
route-27,layout,6,38872,0.238,0.000,0.109,,0,4151536,1.2 RTL (e0bb373) with the scripts of e483e8c: reference timing models and committed port cells for release 1.3 (runs/route-26.rst)
route-28,layout,6,36063,0.069,0.000,0.098,0,0,4151536,release 1.3 layout of make signoff at e483e8c: port registers 13-36 um from their pins; window 0.750 ns; port registers 1.811-1.881 ns late at slow (runs/signoff-11.rst)
signoff-11,signoff,6,36063,0.069,0.000,0.098,0,0,4151536,make signoff on a clean checkout of e483e8c: SIGNOFF PASS 30 passed (lock not applicable outside the project tree); every own check passes; recorded (runs/signoff-11.rst)
check-10,checks,6,36063,0.068,0.000,0.098,,,,own checks of signoff-11: floorplan 56.0%; BIST entry +6.04 ns; scan 725/726 on named ends; reset X; 40.42 mW full, idle 7.9%, quarter 33.5%, clock group 8.004 mW; flat timing; check-ports pass
signoff-12,signoff,6,36063,0.069,0.000,0.098,0,0,4151536,signoff run --release on the layout of signoff-11 at f80990f: SIGNOFF PASS 32 passed with lock 3 of 3 and record 18 of 18 (runs/release-1.3.rst)
handoff-6,handoff,6,36063,,,,,,,make handoff on route 28: every view built and checked; abstract pins equal to 1.2's; port arcs within 0.15 ns of route 27 for stream ready and scan ports, tms tdi rst_n trst_n and clk tree arcs over at slow (runs/release-1.3.rst)
power-4,power,6,36063,,,,,,,make power and power-groups on route 28: full 40.42 mW, clock group 8.004 mW, quarter 33.5%, idle 3.19 mW 7.9%; stamp branch 2.20 to 0.84 mW (runs/release-1.3.rst)
t8-synth-1,synthesis,8,40944,1.351,0.000,-0.797,,,2245186.4,kottayam_str_t8 at 9893ccd: 16 macros; cells by unit against the plan; netlist sha256 b0357df8 (the RTL freeze); 6-tap netlist byte-identical to synth-6 (runs/t8-synth-1.rst)
t8-route-1,layout,8,40944,0.319,0.000,0.110,12698,0,4658835,kottayam_str_t8 first layout on the rule's outline: placed -0.038 ns; global route 12698 tracks over adjusted capacity (route 28: 8231); sign-off layout checks 20 of 20 (layout-1); own checks pass; window 0.962 ns (runs/t8-route-1.rst)
t8-power-1,power,8,40944,,,,,,,make power LEVEL=kottayam_str_t8 on t8-route-1: full 44.652 mW, quarter 14.558 mW 32.6%, idle 3.253 mW 7.3%, clock 8.158 mW; 64x64 access power 0.471 mW (runs/t8-route-1.rst)
mutants-5,mutants,6 and 8,,,,,,,,bench at both sizes: 6 taps 27/30 and 18/20 by the main bench (29/30 and 20/20 with the extra bench), 8 taps 26/30 and 19/20 (28/30 and 19/20); mutant 4 caught by overflow; single delay 12 at 4 6 8 taps; bist-detects 15/15 and 16/16 (runs/mutants-5.rst)
signoff-13,signoff,6,36063,0.069,0.000,0.098,0,0,4151536,make signoff on a clean checkout of 3780466: SIGNOFF PASS 32 with lock 2/2 faults 2/2 record 18/18; final DEF identical to route 28; every own check passes (runs/signoff-13.rst)
t8-signoff-1,signoff,8,40944,0.320,0.000,0.110,0,0,4658835,make signoff LEVEL=kottayam_str_t8 on a clean checkout of 3780466: SIGNOFF PASS 30 (record written); IR 0.703/0.663%; power 49.02 mW; every own check passes; layout identical to t8-route-1 (runs/t8-signoff-1.rst)
t8-route-2,layout,8,40944,0.404,0.000,0.111,13677,,4658835,trial from the tree stage with one more buffer in each west port clock feed: window 0.871 to 0.812 ns on the flow's extraction; port register spread 0.070 to 0.155 ns; not adopted (runs/t8-route-2.rst)
fills-2,bench,6,,,,,,,,release 1.0's bench built with its own packages and runs: zero start 10 of 12 pass; fills 3 4 5 0 of 36 (keys_held); make bench-fills 36 of 36; the 8-tap level stops plainly (runs/fills-2.rst)
t8-route-3,layout,8,40944,0.574,0.000,0.111,2538,0,4658835,stack channels 145/170/200/175 um and clock entries at the bank channels and for the free branch and port feeds one buffer longer: overflow 12698 to 2538 and tightest 131% to 97%; window 0.962 to 0.482 ns at slow on sign-off's parasitics; ECO to +0.35 ns mends two write-data endpoints (runs/t8-route-3.rst)
equivalence-1,equivalence,6 and 8,,,,,,,,placed-netlist proof: the reference named 156 array registers apart from synthesis so the checker dropped its hints; with synthesis's names 14 s on 2 threads in place of 13 to 17 min; one gate changed fails it (runs/equivalence-1.rst)
equivalence-2,equivalence,6 and 8,,,,,,,,final netlist against the RTL through the synthesized netlist: the 426 (8 taps) and 330 (6 taps) random-cycle product points proved; a gate changed in a multiplier fails it (runs/equivalence-2.rst)
mutants-6,bench,6 and 8,,,,,,,,snapshot run catches mutant 14; 106 proved equivalent at 8 taps; main bench 27/30 and 19/20 at 8 taps and 27/30 and 18/20 at 6 taps; 0 left with its reading (runs/mutants-6.rst)
signoff-14,signoff,6,36063,0.069,0.000,0.098,0,0,4151536,make signoff on a clean checkout of 771b781: SIGNOFF PASS 32 with lock 2/2 faults 2/2 record 18/18; every stage DEF identical to signoff-13; every own check passes (runs/signoff-14.rst)
t8-signoff-3,signoff,8,40944,0.451,0.000,0.111,2538,0,4658835,make signoff LEVEL=kottayam_str_t8 --record on a clean checkout of 38fb4c7: SIGNOFF PASS 31 (record written); frozen 4/4 against the release start; IR 0.667/0.675%; power 48.26 mW; window 0.482 ns; every own check passes (runs/release-t8-1.0.rst)
t8-handoff-1,handoff,8,,,,,,,,make handoff LEVEL=kottayam_str_t8 on t8-signoff-3: every view named kottayam_str_t8 and checked; abstract covers the outline; SRAM cells equal the kit's; damaged copies fail (runs/release-t8-1.0.rst)
t8-release-1,signoff,8,40944,0.451,0.000,0.111,,0,4658835,signoff run --release at 7a2b1c6 on the layout of t8-signoff-3: SIGNOFF PASS 32, nothing pending; record 18/18; mutants 29/30 and 19/20 by the main bench (runs/release-t8-1.0.rst)
mutants-7,bench,6 and 8,,,,,,,,make reset-proof: unreset mid_q (6-tap mutant 7) and token_restore (8-tap mutant 0) proved to reach no port and no context write; make reset-proof-broken fails with live_valid_q unreset; draws unchanged at 29/30 and 28/30 (runs/mutants-7.rst)
trace-release-1,bench,6 and 8,,,,,,,,ports in every clk cycle of the twelve bench runs on release 1.3 (e483e8c) and the 8-tap release 1.0 (38fb4c7) against the checkout: 12 of 12 identical at both levels (362735 and 407362 cycles); last age one smaller differs in config and random; model with a row on every free beat keeps bursts within 36 cycles at 8 in 9 and drops with the 64-cycle stall as under the release rule (runs/trace-release-1.rst)
config-rows-1,bench,6 and 8,,,,,,,,six coefficient-row runs (lastwords rowstream rowmix rowage rowstall rowresets) pass at 6 and 8 taps and fail on release 1.3's RTL on the results; rowmeet from the review passes; rowreset (row kept through rst_n) fails and stays a listed miss (runs/config-rows-1.rst)
eco-2,eco,6 and 8,,0.426,0.000,0.094,,0,,metal-only change on the rebuilt releases: 11 spare cells each; flow slacks as the releases (6 taps +0.426/+0.094, 8 taps +0.574/+0.111); first trial with the decoder's decode -1.589 ns; address buffers cost 0.12 ns by coupling and were dropped (runs/eco-2.rst)
signoff-15,signoff,6,36085,0.069,0.000,0.097,,0,4151536,make signoff --record on a clean checkout of c8ebe1c: release 1.3 rebuilt from e483e8c and changed in metal; SIGNOFF PASS 31; frozen 10/10 (47 nets rerouted); every own check passes incl. check-eco (runs/signoff-15.rst)
t8-signoff-4,signoff,8,40847,0.451,0.000,0.111,,0,4658835,make signoff LEVEL=kottayam_str_t8 --record on a clean checkout of c8ebe1c: release 1.0 rebuilt from 38fb4c7 and changed in metal; SIGNOFF PASS 31; frozen 10/10 (55 nets rerouted); every own check passes (runs/t8-signoff-4.rst)
handoff-7,handoff,6,,,,,,,,make handoff on the layout of signoff-15 (same DEF and GDS content): every view and check passes incl. the abstract cover; check-handoff-broken fails every damaged copy; arcs and abstract pins as release 1.3's (runs/release-1.4.rst)
t8-handoff-2,handoff,8,,,,,,,,make handoff LEVEL=kottayam_str_t8 on the layout of t8-signoff-4 (same DEF and GDS content): every view and check passes; damaged copies fail; arcs and abstract pins as release 1.0's (runs/release-t8-1.1.rst)
signoff-16,signoff,6,36085,0.069,0.000,0.097,,0,4151536,signoff run --release at c0551c3 on the layout of signoff-15: SIGNOFF PASS 32, nothing pending; record 18/18; frozen 10/10; mutants 27/30 and 18/20 by the main bench (runs/release-1.4.rst)
t8-release-2,signoff,8,40847,0.451,0.000,0.111,,0,4658835,signoff run --release at 2134d5f on the layout of t8-signoff-4: SIGNOFF PASS 32, nothing pending; record 18/18; frozen 10/10; mutants 29/30 and 19/20 by the main bench (runs/release-t8-1.1.rst)
retime-1,checks,6,36085,-0.632,-12.011,0.097,,,,make retime at 15b277c on the final layout of signoff-15 at 8.00 ns in func and mbist: 70 endpoints in 14 classes; reaches 8.633 ns; at 8.70 setup +0.067716 against sign-off +0.068855 (runs/retime-1.rst)
grade-place-1-0,global route,6,36262,-1.134,-5.597,0.090,9284,,4151536,kottayam_str_125 at 8.00 ns with the flow as it is (f566553): placement -0.067 ns with ideal clocks (runs/grade-place-1.rst)
grade-place-1-1,global route,6,36262,-0.759,-3.452,0.078,8605,,4151536,setup repair on the placement at 0.4 ns margin: placement +0.495 ns; kept (runs/grade-place-1.rst)
grade-place-1-2,placement,6,36262,-0.821,-12.484,,18230,,4151536,coefficient capture registers in their pair's channel: global routing stopped (GRT-1285); dropped (runs/grade-place-1.rst)
grade-place-1-3,global route,6,36262,-0.759,-3.452,0.078,8605,,4151536,repairs among every buffer: the same DEF as trial 1; dropped (runs/grade-place-1.rst)
grade-proof-1,signoff,6,36085,0.069,0.000,0.097,,,4151536,make base metal-eco synth equivalence-final of both released levels at bc8b921: final DEFs and netlists equal to signoff-15 and t8-signoff-4; sign-off timing group 8 of 8 at 6 taps (runs/grade-proof-1.rst)
grade-route-1-e1,global route,6,36262,-2.258,-11.875,0.101,3993,,4151536,context channels 130 um (runs/grade-route-1.rst)
grade-route-1-e2,global route,6,36262,-3.676,-46.530,0.095,6768,,4151536,E1 with the coefficient pair at the stack's south end; dropped (runs/grade-route-1.rst)
grade-route-1-e3,global route,6,36262,-3.934,-61.968,0.105,3982,,4151536,E1 with the coefficient macros 0.30 ns ahead of their capture registers (runs/grade-route-1.rst)
grade-route-1-e4,global route,6,36262,-1.077,-9.695,0.087,3982,,4151536,E3 with two repair rounds (runs/grade-route-1.rst)
grade-route-1-e5,global route,6,36262,0.057,0.000,0.095,3804,,4151536,E4 with scan_en at shift timing in the layout mode (runs/grade-route-1.rst)
grade-route-1-e6,global route,6,36262,-0.536,-0.536,0.101,3325,,4151536,E5 with a 0.60 ns lead (runs/grade-route-1.rst)
grade-route-1-e7,global route,6,36262,0.035,0.000,0.101,3325,,4151536,E6 with the read repeaters; kept (runs/grade-route-1.rst)
grade-route-1,final,6,36262,0.363,0.000,0.109,3325,0,4151536,kept layout at 8 threads to GDS; flow's extraction (runs/grade-route-1.rst)
grade-copies-1-1,global route,6,36319,-1.625,-9.875,0.062,5291,,4151536,BIST copy for the north banks; a select register for each bank; settings copies: read mux -1.625 (runs/grade-copies-1.rst)
grade-copies-1-2,global route,6,36382,-1.361,-9.797,0.103,12974,,4151536,as 1 with first gates pairing south and north banks: read mux +0.420 but overflow doubled (runs/grade-copies-1.rst)
grade-copies-1-3,global route,6,36326,-1.651,-5.554,0.078,6356,,4151536,BIST copy for the north banks and settings copies: north fail flags -1.651 (runs/grade-copies-1.rst)
grade-copies-1-4,global route,6,36305,-0.706,-6.792,0.046,8322,,4151536,as 3 with a copy of the last check stage: bist_enable to the coefficient capture -0.706 (runs/grade-copies-1.rst)
grade-copies-1-5,global route,6,36232,-1.246,-3.933,0.101,8559,,4151536,a BIST copy for each bank block and settings copies at bd1900b: BIST address +3.427; context data +1.817; kept (runs/grade-copies-1.rst)
grade-copies-1-6,global route,6,36261,-0.765,-6.364,0.072,5690,,4151536,as 5 with a copy of token_bank[1:0] for each bank block: read mux +0.240; products -0.765 (runs/grade-copies-1.rst)
grade-copies-1-7,global route,6,36262,-1.201,-6.346,-0.018,8958,,4151536,as 6 with a copy of token_bank[2]: synthesis merged the mux levels; read mux -1.201; dropped (runs/grade-copies-1.rst)
grade-signoff-1-run1,signoff,6,36262,0.000,0.000,,3325,,4151536,sign-off of grade-route-1's layout (no copies): every group that ended passed; stopped in DRC (runs/grade-signoff-1.rst)
grade-signoff-1-run2,signoff,6,36232,-0.108,-0.216,,3118,,4151536,make signoff at f947612 (copies): setup -0.108 ns on the BIST address into coefficient macro 1, one clock pin at 158.5 ps of slew; stopped in DRC; led to make eco-corners (runs/grade-signoff-1.rst)
grade-proof-2,signoff,6,36085,0.069,0.000,0.097,,,4151536,make base metal-eco synth equivalence-final of both released levels at f947612: final DEFs and netlists equal to signoff-15 and t8-signoff-4 (runs/grade-proof-2.rst)
grade-signoff-2,signoff,6,36232,0.259,0.000,0.029,3118,0,4151536,make signoff LEVEL=kottayam_str_125 SIGNOFF_FLAGS=--record at 6d66503: SIGNOFF PASS 31; every own check passed; release 1.0 layout (runs/release-125-1.0.rst)
grade-release-1,signoff,6,36232,0.259,0.000,0.029,3118,0,4151536,signoff run --release on grade-signoff-2's layout at 1bce98b: SIGNOFF PASS 32, record 18 of 18 (runs/release-125-1.0.rst)
grade-handoff-1,handoff,6,36232,,,,,,4151536,make handoff LEVEL=kottayam_str_125 on grade-signoff-2's build: every check passed; names over every view; abstract pins equal release 1.4's (runs/release-125-1.0.rst)
contract-2,model,6,,,,,,,,make contract at fa04cf1 (3 jobs): every case holds incl. three slow-wave cases (fill 54/54/52); release 1.4's order drops 102/88/16 in them (runs/contract-2.rst)
signoff-17,signoff,6,35873,0.235,0.000,0.110,,0,4151536,make signoff SIGNOFF_FLAGS='--record -j 4' at 04b8192 (4 threads, cores 0-3): SIGNOFF PASS 30; every own check passed; release 1.5 layout (runs/release-1.5.rst)
t8-signoff-5,signoff,8,40995,0.439,0.000,0.109,,0,4658835,make signoff LEVEL=kottayam_str_t8 SIGNOFF_FLAGS='--record -j 4' at 04b8192 (4 threads, cores 4-7): SIGNOFF PASS 30; every own check passed; release 1.2 layout (runs/release-t8-1.2.rst)
grade-signoff-3,signoff,6,35955,0.109,0.000,0.108,,0,4151536,make signoff LEVEL=kottayam_str_125 SIGNOFF_FLAGS='--record -j 4' at 04b8192 (4 threads, cores 8-11): SIGNOFF PASS 30; every own check passed; release 1.1 layout (runs/release-125-1.1.rst)
handoff-5,handoff,6,35873,,,,,,4151536,make handoff on signoff-17's build: every check passed; abstract pins equal release 1.4's; arcs tabled (runs/release-1.5.rst)
t8-handoff-3,handoff,8,40995,,,,,,4658835,make handoff LEVEL=kottayam_str_t8 on t8-signoff-5's build: every check passed; abstract pins equal release 1.1's; arcs tabled (runs/release-t8-1.2.rst)
grade-handoff-2,handoff,6,35955,,,,,,4151536,make handoff LEVEL=kottayam_str_125 on grade-signoff-3's build: every check passed; abstract pins equal release 1.4's; arcs tabled (runs/release-125-1.1.rst)
signoff-18,signoff,6,35873,0.235,0.000,0.110,,0,4151536,signoff run --release on signoff-17's layout at f61f7ac: SIGNOFF PASS 32, record 18 of 18, mutants by the main bench 27/30 and 18/20 (runs/release-1.5.rst)
t8-release-3,signoff,8,40995,0.439,0.000,0.109,,0,4658835,signoff run --release on t8-signoff-5's layout at f61f7ac: SIGNOFF PASS 32, record 18 of 18, mutants 29/30 and 18/20 (runs/release-t8-1.2.rst)
grade-release-2,signoff,6,35955,0.109,0.000,0.108,,0,4151536,signoff run --release on grade-signoff-3's layout at f61f7ac: SIGNOFF PASS 32, record 18 of 18, mutants 29/30 and 19/20 (runs/release-125-1.1.rst)
ci-472e264,ci,,,,,,,,,make ci through .ci/run on a clean clone of 472e264 with an empty HOME: 23 of 23 passed in 14.4 min beside the three release runs
