Sign-off 15: kottayam_str 1.4, the metal-only revision of release 1.3
======================================================================

``make signoff SIGNOFF_FLAGS="--record -j 7"`` ran on a clean clone of commit
c8ebe1c inside the project tree, with ``build/`` linked to an empty cache
folder, an empty ``HOME`` and the layout on 7 cores (``LAYOUT_CPUS=0-6``), beside
the derivative's run. It rebuilt release 1.3 from e483e8c (``make base``: its
synthesis, layout, sign-off parasitics and repair), made the metal-only change
on it (``make metal-eco``), synthesized the checkout's RTL, and ran the whole
sign-off and every own check. It took 95 minutes, with the machine shared.

::

   PASS  frozen       10 of 10 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  slack        60 of 60 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  faults       3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_burst_cycles=32 synth_cells=36085 die_area_um2=4.1515e+06 cell_area_um2=8.1312e+05
            wire_length_um=3.6689e+06 power_mw=44.225 period_ns=8.7 setup_slack_ns=0.068855
            hold_slack_ns=0.09735
   SIGNOFF PASS kottayam_str: 31 passed; not applicable: rebuilt, levels, record

An earlier clean run at 4f90897 (the same layout) failed only ``frozen``, on
its layer list: the list names the layers to keep, and it named Metal1 to
Metal5, which the change routes on. c8ebe1c keeps the top metals and their vias
instead. A first start of that run had its detailed routing of the base
killed by memory exhaustion while other runs shared the machine.

The rebuilt release
-------------------

The base synthesis is byte-identical to release 1.3's (sha256
776d2401672152b901c946111acb6c42b61e04ecd28984dd0bf4f99a7d5a6584), and the base
final DEF (sha256 dfd10a60...27ee) is the same in this run and in a second
rebuild on another build folder. The changed final DEF (sha256 6354b055...28ef)
is the same in this run and in the working build. ``make check-base`` passed
the floorplan and scan targets on the release's placement and the BIST entry
on its tree (23 macro enables, 2 cycles from busy to ``BIST_EN``).

Frozen and the checks of the change
-----------------------------------

Sign-off's frozen check held pins, pin order, outline, placement, base layers
and clock tree (0 changes each) and TopVia1 to TopMetal2 (0 changes), with 0
cells added, removed, resized or moved and 47 nets rerouted. The project's
checks::

   eco_checks: every cell, filler and macro has its release name, master, place and orientation, and the outline, pins and supply grid are the release's
   eco_checks: 11 spare cells used, 41 pins connected anew, 11 nets added, 42 nets changed
   gds_compare: no layer outside Metal1 to Metal5 differs
   gds_compare: 360 comparisons of kit-named cells against 3 kit files
   gds_compare: every kit-named cell draws the kit's shapes

The XOR covered Activ, GatPoly, Cont, pSD, DigiBnd, SRAM, NWell, TEXT,
Recog.diode, prBoundary, TopVia1, TopMetal1, TopVia2 and TopMetal2 and the
other layers present, against release 1.3's GDS, whose doubled SRAM leaf
cells merge into the same shapes. ``make check-eco-broken`` failed on every
damaged copy (a filler moved by one site, a square on Activ, a square on
TopMetal1, a square in an SRAM leaf cell, the release against itself). ``make
equivalence-final`` proved the changed netlist equal to the synthesis of the
checkout's RTL, and that to the RTL.

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.3 (signoff-11, -14)
     - 1.4 (this run)
     - Run or check
   * - Setup WNS, slow
     - +0.068918 ns
     - +0.068855 ns
     - sign-off ``slack``
   * - Hold WNS, fast
     - +0.097822 ns
     - +0.097350 ns
     - sign-off ``slack``
   * - Power at full load (sign-off)
     - 44.219 mW
     - 44.225 mW
     - sign-off ``power``
   * - Full, quarter, idle (``make power``)
     - 40.42 mW, 33.5%, 7.9%
     - 40.424 mW, 33.5%, 7.9%
     - ``check-power``
   * - IR drop, VDD and VSS
     - 0.545%, 0.592%
     - 0.545%, 0.592%
     - sign-off ``ir``
   * - Port skew, func slow
     - 0.246 ns
     - 0.246 ns
     - sign-off ``clocks``
   * - Scan chains
     - 726 x 6, 725 x 2
     - 726 x 6, 725 x 2
     - ``check-scan``
   * - Wire length
     - 3,665,050 um
     - 3,668,890 um
     - sign-off ``routing``
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - sign-off ``mutants``

The worst setup path is release 1.3's (``token_valid[10]`` to
``retire_window[86]``) and the worst hold path too (``out_data_q[4]`` to the
``SCD`` pin of ``deadlines[447]``). Neither passes a changed net. Both are
lower than at 1.3 by less than half a picosecond (0.06 and 0.47 ps), from the
extraction of the wires around them once the change's nets were routed; the
hold path's clock runs along the west edge, where the new decode nets leave
the input registers. Not traced further.

The synthesis of the checkout's RTL has 36,085 cells (36,063 at 1.3), the
figure that sign-off counts. The layout keeps release 1.3's cells.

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
     - +0.069 (slow)
     - +0.097 (fast)
     - ``u_burst_processor.token_valid[10]`` to
       ``u_interpolator.retire_window[86]``; ``u_output_stage.out_data_q[4]``
       to the ``SCD`` pin of ``u_fifo_control.deadlines[447]``
   * - ``shift``
     - +4.283 (slow)
     - +0.097 (fast)
     - ``u_tap_controller.tdo`` to the ``tdo`` port; the same scan connection
   * - ``mbist``
     - +0.069 (slow)
     - +0.097 (fast)
     - as ``func``

All are release 1.3's worst paths (``runs/signoff-11.rst``).

Mutants and faults
------------------

The draws caught 29 of 30 and 20 of 20. The survivor is mutant 7
(``gardner_detector.mid_q`` never reset), which ``make reset-proof`` proves to
reach no port (``runs/mutants-7.rst``). All three planted faults were caught,
the new ``row_hold_removed`` by ``row_written_before_next`` in the run
``resets,snapshot,rowresets``.

Excerpts
--------

::

   frozen   | base_layers  | 0 changes
   frozen   | layer/TopMetal1 | 0 changes
   ir       | drop/VDD     | 0.54483 % (at most 1.6), 6.54 mV at _46897_ (730.078, 1039.08)
   ir       | drop/VSS     | 0.59217 % (at most 1.6), 7.11 mV at _36578_ (964.285, 786.085)
   clocks   | port_skew/func/slow_1p08V_125C/clk | 0.24636 ns (at most 0.5), mean 1.971
   drc      | deck         | ran 862 KLayout rules
   faults   | row_hold_removed | caught by bench:run/test=resets,snapshot,rowresets: Assertion failed in ... row_written_before_next

Not checked: metal density and the inside of the kit's SRAM macros, which the
decks take as black boxes.
