Sign-off 4 and 5: whole runs from clean checkouts on route 16
=============================================================

Both runs are ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout with ``build/``
linked to an empty cache folder: synthesis, the layout to GDS (route 16,
``runs/route-16.rst``), sign-off's parasitics, the ECO on them, the whole sign-off run in
all three modes at the slow, typical and fast corners, and the project's own checks.
Signoff-4 ran at commit b2e50e0 and signoff-5 at commit c46fb53. The two commits differ
only in the BIST entry check's query, so both runs laid out the same netlist to the same
figures.

The sign-off command's verdict, the same in both runs::

   PASS  slack        60 of 60 items passed
   PASS  electrical   28 of 28 items passed
   PASS  clocks       24 of 24 items passed
   PASS  mutants       2 of 2 items passed
   PASS  ir            2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  rtl           7 of 7 items passed, 837 s
   PASS  drc           3 of 3 items passed, 1779 s
   SIGNOFF PASS kottayam_str: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

In signoff-4 one of the project's own checks failed: the BIST entry check found no busy
flag (``found 0 busy flags and 23 macro enables``), because synthesis names that register
after the engine's ``busy`` output and the check looked for ``busy_q``. Commit c46fb53
finds the flag by the output's name. On the same layout the check then passed by 6.86 ns,
and with one cycle in place of two it failed by 1.84 ns, as it should. Signoff-5 is the
run from a clean checkout with every check passing.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3 (route 15, ECO)
     - signoff-5 (route 16, ECO)
   * - Checks passed
     - 28, mutants open
     - 29
   * - Setup slack, worst mode and corner
     - +0.416 ns
     - +0.105 ns
   * - Hold slack
     - +0.129 ns
     - +0.108 ns
   * - Port-register skew, func slow
     - 0.328 ns
     - 0.493 ns
   * - Power at the full-load workload
     - 26.8 mW (views' weighting)
     - 47.69 mW (with the missed access power)
   * - IR drop, VDD and VSS
     - 0.42%, not recorded
     - 0.683%, 0.622%
   * - Mutants, all and control
     - 24 of 30, 16 of 20
     - 26 of 30, 16 of 20
   * - Coverage, lines and branches
     - 94.5%, 95.4%
     - 99.4%, 98.3%
   * - Utilization
     - 54.4%
     - 54.7%

The setup slack is smaller than route 15's because the ECO now repairs on sign-off's
parasitics only what sign-off would fail, with a 0.05 ns margin, where route 15's ECO
kept 0.4 ns. The port-register skew rose to within 7 ps of its 0.5 ns limit: the latest
port register, ``restored_word[274]`` at the end of a scan chain, sits on the context
word's gated branch, whose tree is the deepest (3.58 to 3.86 ns late arrival at slow).

The project's own checks in signoff-5 (run check-5):

.. code-block:: text

   check_floorplan: pass  utilization of the fixed core 52.5% (cells 587726 um2, macros 1558625 um2), target 52.0 +- 2.0
   check_floorplan: pass  die 1724.16 x 2407.86 um, 4151536 um2, fixed within 4151000 to 4152100
   check_bist_entry: pass  worst slack 6.86 ns
   scan_shift: all 8 chains shift intact
   x_after_reset: out_valid and tdo known in every cycle
   power: workload 42.955 mW, macros 13.849 mW of which counted accesses 13.552 mW
   power: idle over full load: 8.0%, limit 15%, pass
   power: quarter over full load: 34.3%, limit 40%, pass
   flat_timing: PASS

Notes of the sign-off command that bear on what was checked: the RTL-to-netlist check
proves all but 330 of 17,918 compare points, which rest on 20,000 random cycles; DRC and
LVS take the kit's SRAMs as black boxes, and density was not checked; the power activity
comes from a zero-delay run, so glitch power is left out; ``rst_n`` and ``trst_n`` are
timed by their maximum delay alone. ``runs/signoff.csv`` holds the recorded figures of
signoff-5.

Release bars
------------

The sign-off command's release run (``signoff run signoff/kottayam_str.toml --release``)
then ran on the same layout in the checkout of commit 9761e8f, whose code equals
c46fb53's, and judged the recorded figures against ``runs/signoff.csv`` too::

   PASS  record      18 of 18 items passed
   SIGNOFF PASS kottayam_str: 30 passed; not applicable: frozen, rebuilt, levels, faults
