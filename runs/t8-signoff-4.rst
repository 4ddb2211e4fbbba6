Sign-off t8-4: kottayam_str_t8 1.1, the metal-only revision of release 1.0
=========================================================================

``make signoff LEVEL=kottayam_str_t8 SIGNOFF_FLAGS="--record -j 7"`` ran on a
clean clone of commit c8ebe1c inside the project tree, with ``build/`` linked
to an empty cache folder, an empty ``HOME`` and the layout on 7 cores
(``LAYOUT_CPUS=7-13``), beside the 6-tap run (``runs/signoff-15.rst``). It
rebuilt release 1.0 from 38fb4c7, made the metal-only change on it,
synthesized the checkout's RTL at 8 taps, and ran the whole sign-off and every
own check, in 108 minutes with the machine shared.

::

   PASS  frozen       10 of 10 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  slack        60 of 60 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_burst_cycles=32 synth_cells=40847 die_area_um2=4.6588e+06 cell_area_um2=8.8637e+05
            wire_length_um=3.9876e+06 power_mw=48.266 period_ns=8.7 setup_slack_ns=0.45101
            hold_slack_ns=0.11069
   SIGNOFF PASS kottayam_str_t8: 31 passed; not applicable: rebuilt, levels, record

An earlier clean run at 4f90897 stopped at the frozen check on its layer list,
as the 6-tap run did (``runs/signoff-15.rst``), and was stopped there.

The base synthesis is byte-identical to release 1.0's (sha256
b0357df845f7ec1aef41126989ab48797077aa30838734bd9184bc3f9c91dd41). The base
final DEF (sha256 23d77630...f09b) and the changed final DEF (sha256
fd7ad0ee...10af) are the same in this run and in the working build.

Checks
------

Sign-off's frozen check: pins, pin order, outline, placement, base layers,
clock tree and TopVia1 to TopMetal2 with 0 changes; 0 cells added, removed,
resized or moved; 55 nets rerouted. The project's checks::

   check_floorplan: PASSED
   check_bist_entry: 24 macro enables, 2 clk cycles from busy to BIST_EN
   eco_checks: 11 spare cells used, 41 pins connected anew, 11 nets added, 44 nets changed
   gds_compare: no layer outside Metal1 to Metal5 differs
   gds_compare: 361 comparisons of kit-named cells against 3 kit files
   scan_shift: chain 0 pass, 839 bits arrived intact after 774 registers
   power: workload 43.900 mW, macros 14.152 mW of which counted accesses 13.833 mW
   power: idle over full load: 7.2%, limit 15%, pass
   power: quarter over full load: 32.6%, limit 40%, pass

``make check-eco-broken LEVEL=kottayam_str_t8`` failed on every damaged copy,
and ``make equivalence-final`` proved the changed netlist equal to the
checkout's RTL.

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.0 (t8-signoff-3)
     - 1.1 (this run)
     - Run or check
   * - Setup WNS, slow
     - +0.451063 ns
     - +0.451013 ns
     - sign-off ``slack``
   * - Hold WNS, fast
     - +0.110692 ns
     - +0.110692 ns
     - sign-off ``slack``
   * - Power at full load (sign-off)
     - 48.258 mW
     - 48.266 mW
     - sign-off ``power``
   * - Full, quarter, idle (``make power``)
     - 43.89 mW, 32.6%, 7.2%
     - 43.900 mW, 32.6%, 7.2%
     - ``check-power``
   * - IR drop, VDD and VSS
     - 0.667%, 0.675%
     - 0.667%, 0.675%
     - sign-off ``ir``
   * - Port skew, func and shift, slow
     - 0.040, 0.159 ns
     - 0.040, 0.159 ns
     - sign-off ``clocks``
   * - Scan chains
     - 774 x 2, 773 x 6
     - 774 x 2, 773 x 6
     - ``check-scan``
   * - Wire length
     - 3,980,600 um
     - 3,987,580 um
     - sign-off ``routing``
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - sign-off ``mutants``

Worst paths of each mode
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - Mode
     - Setup (ns)
     - Hold (ns)
     - Worst setup path, then worst hold path
   * - ``func``
     - +0.451 (slow)
     - +0.111 (fast)
     - ``u_str.u_burst_processor.u_coefficient_store.coefficients[53]`` to
       ``u_interpolator.product_i_q[138]``;
       ``u_tap_controller.u_ack_sync.stage1_q`` to its ``data_out``
   * - ``shift``
     - +4.320 (slow)
     - +0.111 (fast)
     - ``u_tap_controller.tdo`` to the ``tdo`` port; the same synchronizer
   * - ``mbist``
     - +0.451 (slow)
     - +0.111 (fast)
     - as ``func``

The worst setup path is release 1.0's and is 0.05 ps lower; hold is unchanged.
The synthesis of the revised RTL has 40,847 cells against 40,944 for 1.0's:
the same RTL otherwise, mapped afresh. The layout keeps release 1.0's cells.

The mutant draws caught 29 of 30 and 19 of 20. Survivor 0
(``token_restore`` never reset) is proved to reach no port by ``make
reset-proof`` (``runs/mutants-7.rst``). Survivor 106 (bit 1 of the coefficient
store's age increment inverted) was proved equivalent at 8 taps on the store
before the fix (``runs/mutants-6.rst``); the fix left the age counter and its
hold compare as they were, but that proof was not run again on the revised
store, so 106 keeps a reading here. Mutants 11 and 110 of the store, which
survived the first draw after the fix, are caught by the row runs. The three
planted faults were caught.

Not checked: metal density and the inside of the kit's SRAM macros.
