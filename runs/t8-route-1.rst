Route t8-1: first layout of kottayam_str_t8
===========================================

The derivative's first layout ran stage by stage in the working tree
(``make floorplan place grt gds LEVEL=kottayam_str_t8 THREADS=8``, commits
9893ccd to c90060c), on the netlist of t8-synth-1, with the flow scripts of
release 1.3 and no outline fixed, so the floorplan sized the core by the
outline rule. The sign-off parasitics run and ``make eco`` followed, then the
sign-off command's layout and timing checks (``--only``, run layout-1) and the
project's own checks. Every stage took 1 to 3 minutes on 8 threads; the
sign-off run of the layout checks took 36 minutes, DRC finishing last.

.. image:: t8-route-1.png
   :width: 400

Floorplan and placement
-----------------------

::

   netlist cell area      636272 um2
   scan registers         6186, 89791 um2 more as scan cells
   cell area with growth  776965 um2 (8% for buffers and tree)
   macro area             1609114 um2
   core                   1810.56 x 2536.38 um, 4592268 um2, by the rule, 52% at 1.4 tall to 1 wide
   die                    1825.92 x 2551.50 um
   corridor west of banks 408.96 um
   middle band            527.21 to 2023.98 um, small macro stack 924.88 um

The eight small macros stand in four facing pairs against the east edge of the
middle band, coefficients on top and the context pairs in the order of the
word. Placement swapped 6,186 registers for scan cells and stitched 8 chains of
773 and 774 registers, each between its ``u_str.scan_head_q[k]`` and the
register at ``scan_out[k]``. It placed 81 port registers and 22 registers
beside pins, 13 to 39 um from their pins, with 167 fixed cells between pin and
register, and 33 spare groups of 462 cells (0.99% of the standard cells).

Placed timing at the slow corner, with scan cells, clock gates, derates and
uncertainty, was -0.038 ns (tns -0.215 ns), 0.4% of the period: the
configuration decoder's ``settings_valid`` to bank 1's write data, and
``scan_en`` to context store registers, both wire across the middle band. No
RTL change was needed.

Clock tree and global routing
-----------------------------

The tree stage ended at +0.721 ns setup and +0.100 ns hold (fast). The port
clock feeds arrived at 1.916 ns (stream inputs), 2.104 ns (scan ends) and 1.966
ns (result branch) on the placement's wire estimate, against a mean of 2.174
ns over the other registers. At 6 taps (route 28) the same feeds gave 1.907,
2.066 and 1.974 ns against 2.106 ns, so the core's tree is 0.07 ns deeper at 8
taps while the feeds are not.

Global routing left 12,698 tracks of overflow over the adjusted capacity,
all within the real tracks (``GRT-9010``: "all have free tracks"), against
8,231 for route 28. The tightest area is 131% of what detailed routing can
fill (route 28: 132%), and 0.9% of the die is above 100% (0.6%). By 100 um
bins, the overflow sits at the mouths of the context pairs' channels, where
the interpolator's window and retiring window nets (7 x 24 bits at 8 taps)
meet the store's registers:

.. list-table::
   :header-rows: 1

   * - Place (x, y in um)
     - Overflow (tracks)
     - What
   * - 1000 to 1400, 1100 to 1200
     - 4,863
     - Channel of context macros 2 and 3
   * - 1000 to 1400, 1300 to 1500
     - 1,605
     - Channel of context macros 0 and 1
   * - 900 to 1400, 800 to 1000
     - 2,009
     - Channel of context macros 4 and 5
   * - 1000 to 1300, 1600 to 1700
     - 459
     - Channel of the coefficient pair
   * - 1100 to 1200, 300 to 600 and 2000 to 2300
     - 1,427
     - Gap between the bank columns
   * - 1800 to 1900, 300 to 2300
     - 1,212
     - Along the east edge

Repair on the global routes took the slack from -3.087 to -0.337 ns. The
detailed router ended with 0 violations, and antenna repair with none left.

::

   global_route_repaired: setup wns -0.337 ns, tns -0.953 ns, hold wns 0.064 ns (fast), 0.039 ns (slow)
   route: setup wns 0.121 ns, tns 0.000 ns, hold wns 0.088 ns (fast), 0.193 ns (slow)
   repair: setup wns 0.543 ns, tns 0.000 ns, hold wns 0.111 ns (fast), 0.330 ns (slow)
   eco_before: setup wns 0.319 ns, tns 0.000 ns, hold wns 0.110 ns (fast), 0.330 ns (slow)
   eco: setup wns 0.542 ns, tns 0.000 ns, hold wns 0.111 ns (fast), 0.330 ns (slow)

Sign-off checks of the layout (run layout-1)
--------------------------------------------

``signoff run signoff/kottayam_str_t8.toml --only size,equiv,rtl,structure,
crossings,placement,macros,grid,routing,antenna,drc,lvs,corners,parasitics,
slack,clocks,electrical,sdc,constrained,exceptions`` passed all 20 checks. The
function checks, power and IR waited for the testbench at 8 taps and ran in
the whole run, t8-signoff-1.

::

   PASS  slack        60 of 60 items passed
   PASS  clocks       24 of 24 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 2169 s
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 426 of 23569 compare points rest on 20000 random cycles
   figures: synth_cells=40944 die_area_um2=4.6588e+06 cell_area_um2=8.9547e+05 setup_slack_ns=0.32032
            hold_slack_ns=0.11019 clock_skew_ns=0.759 port_skew_ns=0.420 utilisation_pct=54.54

Worst paths by mode, from ``make check-timing`` on these parasitics:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst setup (ns)
     - Worst hold (ns)
   * - func, slow
     - +0.319, ``u_input_stage.beat_carrier[5]`` to bank 2's ``write_address_q[8]``
     - +0.330, ``tck`` synchronizer ``u_ack_sync``
   * - func, fast
     - +3.171, ``out_ready`` to ``out_data_q[12]``
     - +0.110, ``u_ack_sync``
   * - shift, slow
     - +16.532 on ``clk``, ``retire_window[83]`` scan enable
     - +0.330, ``u_ack_sync``
   * - shift, fast
     - +18.459 on ``clk``, ``u_fifo_gate`` scan enable
     - +0.110, ``u_ack_sync``
   * - mbist, slow and fast
     - as func
     - as func

On ``clk`` alone the worst hold is +0.348 ns (slow, ``retire_window[77]`` to
context macro 3's ``A_DIN[47]``) and +0.125 ns (fast, the coefficient store's
``pending_q`` to the coefficient macros' ``A_MEN``).

Own checks
----------

``make check-floorplan check-bist-entry check-scan check-x check-timing
check-ports LEVEL=kottayam_str_t8`` on the layout and layout-1's parasitics:
floorplan and scan targets passed (with the rule's outline); BIST entry +5.91
ns over 24 macro enables; scan shift through all 8 chains; known outputs after
reset; flat timing in every mode at both corners; and the port structure with
the port slacks of every mode and corner. ``flow/kottayam_str_t8.port_cells.txt``
was written from this layout (``make port-cells``), so its comparison of
cells passes here by construction and holds later layouts of the level to it.

The clock report (``clock_branches.rpt``, slow) gives the port registers a
mean late arrival of 1.830 ns with a spread of 0.070 ns, and a window over
every ``clk`` sink of 0.962 ns (1.574 to 2.537 ns) against release 1.3's
target of 0.80 ns. The earliest sinks are the result branch's, the latest on
the free branch. Sign-off's port skew is 0.420 ns against 0.5 ns (1.3:
0.246 ns).

Power (run t8-power-1)
----------------------

``make power LEVEL=kottayam_str_t8`` at the typical corner, with the counted
macro accesses:

::

   load        window_ns      total   internal  switching    leakage      clock     macros     access
   workload      40090.0     44.652     29.964     14.673      0.015      8.158     14.161     13.833
   quarter       40090.0     14.558      9.398      5.145      0.015      3.910      3.556      3.479
   idle          60134.0      3.253      2.035      1.203      0.015      2.098      0.179      0.166
   idle over full load: 7.3%, limit 15%, pass
   quarter over full load: 32.6%, limit 40%, pass

It failed its last step, by design: the 64x64 macros' missing access power
derived at 8 taps is 0.471 mW, while the configuration held the 6-tap value of
0.503 mW. The configuration now takes 0.471 mW (review row 61).

What failed or was not run
--------------------------

- The window over every ``clk`` sink (0.962 ns) is over the 0.80 ns of release
  1.3, and the port skew's margin is 0.080 ns. Left for the level's closure
  (review row 57).
- ``make check-timing`` first failed on the flow's own SPEF, written before the
  ECO, with two drivers unannotated; it passed on sign-off's parasitics.
- The function checks, power and IR of sign-off were not part of layout-1.
