Equivalence 2: full proof of the derivative's final netlist against the RTL
===========================================================================

The sign-off command's RTL check of t8-signoff-1 proved all but 426 of the
23,569 compare points of the final netlist (layout t8-route-1) against the
RTL, and left those 426 to 20,000 random cycles. Its list of points shows that
every one of them is a product register bit from bit 4 upwards, and that most
of them lie in the interpolator, not in the Gardner detector as
``runs/t8-signoff-1.rst`` says.

.. list-table::
   :header-rows: 1

   * - Unit
     - Register
     - Bits left to random cycles
     - Bits
   * - Interpolator
     - ``product_i_q``, 8 taps
     - 4 to 27 of each tap, 192
     - 224
   * - Interpolator
     - ``product_q_q``, 8 taps
     - 4 to 27 of each tap, 192
     - 224
   * - Gardner detector
     - ``product_i_q``
     - 4 to 24, 21
     - 25
   * - Gardner detector
     - ``product_q_q``
     - 4 to 24, 21
     - 25

Method
------

The proof goes through the synthesized netlist of t8-synth-1, from which the
layout started, in two steps of the equivalence checker:

1. The synthesized netlist against the RTL, with the synthesis stages as hints
   (``make equivalence``).
2. The final netlist against the synthesized netlist, with ``scan_en`` held at
   0. Both are gate netlists of the same cells and mostly the same nets, so the
   multipliers' gates meet their partners apart from the buffers and sizes that
   layout changed.

In both steps the registers are cut points paired across the two designs, and
each register input, output port and macro pin is proved. Only the 48 unused
register bits that synthesis removed and the layout's 33 spare flip-flops have
no partner. The final netlist acts as the synthesized one from any start
state, and the synthesized one acts as the RTL, so the final netlist acts as
the RTL. This covers the 426 product points with every other point. To run
both steps, use ``make equivalence-final LEVEL=kottayam_str_t8 THREADS=2``.
The final netlist is ``build/kottayam_str_t8/checks/netlist/final.v``, which
make writes again from the final database where that is present.

Every run used 2 threads on a machine shared with other runs, with a 30-minute
wall budget for the direct job and the second step, and 60 minutes for the
first step. Only exit code 0 counts as a pass, so an undecided or timed-out
proof fails the target.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Compare points of the netlist
     - Result
     - Wall time
     - Peak memory
   * - Final netlist against the RTL in one job (the placed-netlist job)
     - 36,726
     - no answer: 418 points undecided, 2,175 registers without a partner
     - 25.6 min
     - 2.9 GB
   * - Step 1, synthesized netlist against the RTL
     - 24,252
     - equal
     - 20.0 min
     - 1.0 GB
   * - Step 2, final netlist against the synthesized netlist
     - 36,726
     - equal, 154,102 fill cells dropped
     - 4 s
     - 0.2 GB
   * - Step 2 with one gate changed in the Gardner detector's ``product_i_q[10]``
     - 36,726
     - difference at ``product_i_q[10]``, changed gate named as the first suspect
     - 12 s
     - 0.3 GB
   * - Step 2 with one gate changed in the interpolator's ``product_q_q[100]``
     - 36,726
     - difference, changed gate named as the first suspect
     - not timed
     - not timed

The checker's own lines of these runs are in ``tools/README.rst``.

``make equivalence-final-broken`` makes the damaged netlist with
``scripts/swap_netlist_cell.py``, which walks back from the register's data
pin and turns the first ``sg13g2_a21oi_1`` that it meets (``_64825_``, in the
multiplier's final adder) into ``sg13g2_o21ai_1``. The target passes only if the
second step reports a difference. The interpolator case was the same target
with ``FINAL_BROKEN_REGISTER=u_str.u_burst_processor.u_interpolator.product_q_q[100]``,
which changed ``_46603_``.

What failed or was not done
---------------------------

- The single job of the final netlist against the RTL ended without an answer
  after 1,535 s of its 1,800 s budget. The checker did not list the 418
  undecided points, so it is not known whether they are the product registers.
  A further 2,262 points rested on the 2,175 registers that it could not pair.
  It named 256 of those, 184 of them in the FIFO control. This job was not
  tried with a longer budget.
- The proof holds in the functional mode only, with ``scan_en`` at 0. Glitches
  on clocks and resets are not judged, because there are two clocks, and the 16
  macros are compared at their pins alone. Scan shift is covered by the scan
  shift simulation, not here.
- A cut at the Gardner detector's boundary, with the products proved apart,
  was not built, because the two steps proved every point without it.
- The sign-off command's own RTL check is unchanged and still reports the 426
  points on random cycles. ``runs/t8-signoff-1.rst`` now carries a correction
  note, and the README places them as above.
- ``make equivalence-final`` is not part of ``make ci``, since CI builds no
  final layout.

Runs after the reference took synthesis's register names
---------------------------------------------------------

The first step's 20 minutes above came before the equivalence reference named
array bits as synthesis does (``runs/equivalence-1.rst``). With that change
both steps take seconds:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Step 1 and step 2
     - Wall time, 2 threads
   * - ``kottayam_str`` release 1.3, final netlist of signoff-13 (route 28),
       which covers the 330 points that sign-off leaves to random cycles there
     - equal, equal
     - 15 s
   * - ``kottayam_str_t8`` release 1.0, final netlist of t8-signoff-3
     - equal, equal
     - 26 s
