Grade copies 1: register copies for the BIST bank controls, the read mux select and the settings flag
=====================================================================================================

Three classes of the grade missed at global routing of ``runs/grade-place-1.rst``
on a single register that fans out across the core: the BIST engine's bank
address to the north banks (-0.325 ns), ``token_carrier`` to the read mux
(-0.390 ns) and the scheduler's settings flag to the context macros' write
data (-0.308 ns). Each was given a copy of its register behind a parameter of
``kottayam_str`` that only the grade's top sets, and the grade was laid out
to global routing and timed by class with ``make retime-stage
RETIME_STAGE=global_route`` at 8.00 ns. Every run used ``THREADS=4
LAYOUT_CPUS=8-11`` and the flow of 05a0806, with no clock schedule. Trials 1
to 4, 6 and 7 ran from RTL that was not committed, on 05a0806 and its
successors, and the table below describes the RTL of each. Trial 5 ran from
the RTL that 2037442 commits (the two copies' parameters, with the comments
of that commit). Its synthesis gives the grade's netlist with sha256
a21f31de..., and its layout gave the same global routing DEF byte for byte
when run again.

Causes
------

The north banks' address took 26 repeaters from ``bank_address[3]`` to
``g_bank[6]``'s ``B_BIST_ADDR[3]``, because one register served both bank
blocks, 1.9 mm apart, and the small macros.

The context settings path of the kept trial of grade-place-1 shows that the
chain is only part of the loss. The flag reaches the macro through 12
repeaters, and the write data pin carries the hold delay cells of every path
into it::

   2.60 ^ u_str.u_burst_processor.u_scheduler.context_settings$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
   3.65 ^ hold23537/X (sg13g2_buf_1)            four hold cells on the flag
   7.26 ^ rebuffer10826/X (sg13g2_buf_1)        twelve repeaters to the stack
   7.35 v _32590_/Y (sg13g2_nor2b_1)
   7.89 v load_slew20125/X (sg13g2_buf_2)       0.41 pF
   9.68 v load_slew14717/X (sg13g2_dlygate4sd3_1)
  10.96 v hold22286/X (sg13g2_dlygate4sd3_1)    two hold cells on A_DIN[56]
         slack -0.31 at g_macro[3] A_DIN[56]

The read mux misses in its first gate. Synthesis pairs two banks of one
block in each ``a22oi_1``, and the placer puts that gate in the block's bank
channel beside the capture registers. The late select travels about 750 um
down from the read mux, and the weak gate drives the same distance back up.
In the kept trial the ``a22oi_1`` at (888, 295) um drove 0.26 pF at 3.30 ns
of slew to ``caught_q[16]`` at (860, 1013) um.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 34 9 9 9 9 10 10 10

   * - Trial
     - WNS
     - TNS
     - Overflow
     - Cells
     - BIST address
     - Read mux
     - Context data
   * - grade-place-1, kept trial
     - -0.759
     - -3.452
     - 8,605
     - 36,262
     - -0.325
     - -0.390
     - -0.308
   * - 1: BIST copy for the north block, a select register for each bank, settings copies
     - -1.625
     - -9.875
     - 5,291
     - 36,319
     - +2.043
     - -1.625
     - +2.535
   * - 2: as 1, each first gate pairs a south bank with the north bank above it
     - -1.361
     - -9.797
     - 12,974
     - 36,382
     - +0.139
     - +0.420
     - +1.494
   * - 3: BIST copy for the north block and settings copies, no select copy
     - -1.651
     - -5.554
     - 6,356
     - 36,326
     - +1.100
     - -0.342
     - +3.372
   * - 4: as 3, the north fail flags checked from a copy of the last check stage
     - -0.706
     - -6.792
     - 8,322
     - 36,305
     - +0.291
     - +0.237
     - +3.052
   * - 5: a BIST copy for each bank block, the check copy, settings copies (kept)
     - -1.246
     - -3.933
     - 8,559
     - 36,232
     - +3.427
     - -1.246
     - +1.817
   * - 6: as 5, and a copy of ``token_bank[1:0]`` for each bank block's half of the mux
     - -0.765
     - -6.364
     - 5,690
     - 36,261
     - +3.301
     - +0.240
     - +3.148
   * - 7: as 6, and a copy of ``token_bank[2]`` for the last choice
     - -1.201
     - -6.346
     - 8,958
     - 36,262
     - +2.881
     - -1.201
     - +0.033

Setup slack in ns at global routing after its repairs, ``func`` at the slow
corner from ``make retime-stage`` (``mbist`` gave the same figures). BIST address is the worst slack
into the ``BIST_ADDR`` pins of all eight banks, read mux the worst into
``caught_q`` and ``sample``, and context data the worst into the context
macros' ``A_DIN`` pins. Overflow is in tracks after the repairs. Cells are
the synthesized grade's.

In trial 1 the select registers were placed beside the read mux, not in the
bank channels, so the select still crossed the core twice and the read mux
lost 1.2 ns. In trial 2 the first gates sat between the blocks and the class
met, but 192 bank bits then converged on the read mux and the overflow
doubled, with its worst area at (936, 1008) um, west of the macro stack.
Trial 3 moved the BIST engine, and its fail flags for the north banks then
missed by 1.651 ns from ``bank_check_q[2]``, which the placer left beside the
south block. Trial 4 checked the north flags from a copy of the last check
stage, but the engine's own ``bist_enable``, still driving the south banks,
took about 25 buffers to the coefficient capture select (-0.706 ns). Trial 5
gives each block its own set, and the engine's registers keep only the small
macros, the burst processor and the south fail flags.

Trials 6 and 7 went back to the select with the copy that the read mux was
first given as its lever, one for each bank block. In trial 6 the copies'
own paths kept +6.4 ns, the class met by +0.240 ns from ``token_carrier``'s
bit 2, which still made the choice between the blocks, and the overflow fell
to 5,690 tracks. Its worst path moved to the products (``window_q[68]`` to
``product_i_q[82]``, -0.765 ns), a class that no trial changed in the RTL.
Trial 7 gave that last choice a copy of its own. Synthesis then merged the
two levels of the mux, decoding the block copy with the bank copies in front
of each first gate, and the weak gate in the channel came back::

   2.98 v u_str.u_burst_processor.u_read_mux.g_local_select.north_q$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
   3.19 v _47746_/Y (sg13g2_nor3_1)
   4.93 v rebuffer15976/Y (sg13g2_inv_1)       fanout 8
   7.46 ^ _47846_/Y (sg13g2_a22oi_1)           0.25 pF, 3.26 ns slew
  10.64 v u_str.u_burst_processor.u_read_mux.caught_q[7]$_DFFE_PP0P_/D
         slack -1.20

Kept trial
----------

Trial 5 meets every BIST input of the banks by +1.561 ns (the north copy of
the pattern to ``g_bank[7]``'s ``B_BIST_DIN[15]``), the address by
+3.427 ns (north) and +4.415 ns (south), and the fail flags by +0.207 ns.
Note that the placer left both sets beside the engine, at about (530, 813)
um for the south set and (511, 922) um for the north set, and not at the
channel mouths. The gain comes from each set driving four banks, whose
repairs then build a tree of their own. A placement region at each
channel's mouth would take the sets there, and was not tried. The context data meets by
+1.817 ns. Hold at the fast corner is +0.101 ns. ``make check-floorplan
LEVEL=kottayam_str_125`` passed every check, with 8 chains of 729 and 730
registers (spread 0.14%) and all 5,838 registers on ``clk`` in the chains.

::

   global_route_repaired: setup wns -1.246 ns, tns -3.933 ns, hold wns 0.101 ns (fast), 0.293 ns (slow)
   [INFO GRT-9010] 3753 gcell edges exceed the adjusted capacity by 8559 tracks; all have free tracks.
   check_floorplan: pass  chain lengths 729, 729, 730, 730, 730, 730, 730, 730, spread 0.14%, at most 2.0%

The misses left in trial 5 are the read mux (-1.246 ns), the coefficient
reads (-0.486 ns) and ``settings_carrier`` to the bank write registers
(-0.216 ns). None of them changed in the RTL. Across trials 3 to 5 the read
mux moved between -1.246 and +0.237 ns with its logic unchanged, and trials
6 and 7, one register apart, gave +0.240 and -1.201 ns. Its figure follows
the placement of the mux's first gates, an ``a22oi_1`` with no stronger size
in the library, which the placer puts in a bank channel, and the repair at
global routing leaves it driving the climb to the read mux at over 3 ns of
slew. A copy of the select does not cure that by itself, and a first gate
between the blocks costs the overflow. The select copy was therefore left
out of the grade. The cure lies in the layout: buffering the first gates'
outputs (the ``a22oi_1`` that drive ``caught_q`` and ``sample`` through the
``nand4_1`` beside the read mux) at placement, or keeping those gates beside
the read mux.

The copies keep the function. Each takes the next state, clock and reset of
its original, and ``make equivalence LEVEL=kottayam_str_125`` proves the
grade's netlist equal to its RTL. ``make equivalence-release
LEVEL=kottayam_str_125 RELEASE_COMMIT=05a0806`` proves it equal, from reset
and with ``scan_out`` left out, to the synthesis of the grade's RTL before
the copies. ``make ci-bench LEVEL=kottayam_str_125``
passed (lock, design and the 16 bench items, the BIST run among them), and
``scripts/check_bist_detects.sh`` on the grade flagged each of the 15 macros
alone. Synthesis keeps registers equal to others, because its script keeps
every register of the RTL, and drops the engine's ``a_write_q``,
``b_write_q`` and the upper three address bits, which only the banks read.
With the parameters clear, ``make synth`` of the 6-tap and 8-tap levels gave
the released netlists byte for byte (sha256 1ed42f06... and e50258d5...).

Not run
-------

Detailed routing, extraction and sign-off of the grade with the copies; the
``shift`` mode; the clock schedule for the coefficient reads, which other
work builds; hold cost of the copies at sign-off. ``make equivalence
REFERENCE_COMMIT=05a0806``, which compares without a reset, found the banks'
pins different, as it must, since the copies equal their originals only from
reset.
