Re-timing 1: release 1.4's layout at 8.00 ns
============================================

The 125 MHz grade must close ``func`` and ``mbist`` at 8.00 ns. Before its
first layout, release 1.4's own layout was timed at that period to find which
path classes stand in the way. ``make retime LAYOUT_CPUS=8-11`` ran at commit
15b277c on release 1.4's final layout (``build/flow/final.odb`` and
``final.def``, DEF sha256 6354b055...28ef, the signed-off one) with sign-off's
own extraction of it, made by ``signoff run signoff/kottayam_str.toml --only
parasitics --out build/signoff/release-parasitics``. The target writes the
netlist from the database as the checks do and times each mode and corner in a
timer session of its own, with the tree built, propagated clocks, the SDC's
derates and uncertainty and ``CORE_PERIOD_NS=8.00``: setup at the slow corner,
hold at the fast one. Each call took 11 to 13 s on 4 cores. The same target
ran at ``RETIME_PERIOD=8.70``, ``8.63`` and ``8.633``, and ``make
retime-broken`` passed. With the slow SPEF made older than the DEF, ``taskset
-c 8-11 make retime`` ran sign-off's extraction again (230 s, 245 s in all),
and the SPEF bodies came out byte for byte as before.

::

   retime: func slow 8.00 ns, 20041 endpoints, 70 with negative setup slack
   retime: func slow 8.00 ns, 15 macros, 960 endpoints read from their outputs
   retime: func slow 8.00 ns, setup worst -0.632284 ns, total -12.011306 ns, 20041 endpoints
   retime: func fast 8.00 ns, hold worst 0.097288 ns, total 0.000000 ns, 19948 endpoints
   retime_classes: func: 27 groups of start and end, merged into 14 classes
   retime_classes: func: 24 macro classes, 4 with negative slack
   retime_classes: func: period reached 8.6323 ns, 8.000 ns less WNS -0.6323 ns; scan port paths worst +2.2307 ns, which alone need 3.539 ns

Seventy endpoints miss 8.00 ns, the same 70 in ``func`` and ``mbist``, since
the constraints treat both modes alike. They are exactly the endpoints that
sign-off's own slacks at 8.70 ns put below +0.70 ns. The tables are in
``build/retime/8.00``: ``MODE/slow/failing.tsv`` lists every failing endpoint
with its path, ``groups.tsv`` the 27 groups of start and end register bank,
and ``classes.tsv`` the 14 classes below.

Failing classes
---------------

A class joins the starts of one register family to the ends in one unit or one
macro pin function. Depth counts the cells between the launching register and
the endpoint. Repeaters are cells here, so a long wire shows as buffer delay
and little as wire delay, and the kit's fanout limit of 8 caps the largest
fanout. The shares are those of the worst path's data delay, from the
launching clock pin to the endpoint. The figures are the same in both modes.

.. list-table::
   :header-rows: 1
   :widths: 24 5 7 7 9 11 5 24 8

   * - Class (start to end)
     - Ends
     - WNS (ns)
     - TNS (ns)
     - Depth (range)
     - Cell, buffer, wire (%)
     - Fan-out
     - Worst path
     - Loop
   * - ``token_valid`` to the interpolator's tap window
     - 3
     - -0.632
     - -0.754
     - 20 (14-20)
     - 94, 74, 6
     - 8
     - ``token_valid[10]`` to ``u_interpolator.retire_window[86]``
     - none
   * - BIST ``bank_address`` to the banks' BIST address
     - 8
     - -0.550
     - -2.421
     - 19 (19-24)
     - 94, 89, 6
     - 4
     - ``bank_address[3]`` to bank 4 ``B_BIST_ADDR[3]``
     - none
   * - Tap window ``window_q`` to the interpolator's products
     - 12
     - -0.413
     - -2.136
     - 33 (32-36)
     - 97, 18, 3
     - 4
     - ``window_q[69]`` to ``product_i_q[83]``
     - none
   * - Input stage ``i_q`` to the bank write registers
     - 3
     - -0.348
     - -1.035
     - 15 (15-16)
     - 97, 88, 3
     - 6
     - ``i_q[10]`` to bank 0 ``write_data_q[22]``
     - none
   * - ``token_carrier`` to the read mux
     - 2
     - -0.332
     - -0.451
     - 13
     - 95, 67, 5
     - 8
     - ``token_carrier[36]`` to ``u_read_mux.caught_q[22]``
     - none
   * - ``token_valid`` to the coefficient macros' address
     - 4
     - -0.329
     - -0.898
     - 21 (19-21)
     - 98, 81, 2
     - 6
     - ``token_valid[11]`` to coefficient macro 1 ``A_ADDR[0]``
     - ends at the row address
   * - ``token_position`` to the NCO
     - 4
     - -0.263
     - -0.575
     - 35 (34-35)
     - 99, 10, 1
     - 7
     - ``token_position[57]`` to ``u_nco.step_adjust_q[23]``
     - ends at stage 6
   * - BIST ``bist_enable`` to the banks' capture clock gates
     - 2
     - -0.242
     - -0.478
     - 23
     - 95, 86, 5
     - 6
     - ``bist_enable`` to bank 5 ``u_capture_gate`` ``GATE``
     - none
   * - Decoder ``settings_carrier`` to the bank write registers
     - 22
     - -0.202
     - -2.315
     - 33 (26-33)
     - 98, 38, 2
     - 6
     - ``settings_carrier[3]`` to bank 5 ``write_data_q[14]``
     - none
   * - Decoder ``coef_write_valid`` to the scheduler
     - 5
     - -0.165
     - -0.569
     - 12 (12-16)
     - 98, 49, 2
     - 8
     - ``coef_write_valid`` to ``u_scheduler.issue_position_q[4]``
     - none
   * - Decoder ``coef_write_valid`` to the banks' enables
     - 2
     - -0.117
     - -0.175
     - 13 (12-13)
     - 96, 50, 4
     - 8
     - ``coef_write_valid`` to bank 5 ``B_MEN``
     - none
   * - BIST ``bank_check_q`` to its ``fail`` flags
     - 1
     - -0.100
     - -0.100
     - 12
     - 94, 75, 6
     - 4
     - ``bank_check_q[2]`` to ``fail[1]``
     - none
   * - Scheduler ``context_write`` to the context macros' enables
     - 1
     - -0.072
     - -0.072
     - 12
     - 96, 83, 4
     - 4
     - ``context_write`` to context macro 4 ``A_MEN``
     - none
   * - ``token_valid`` to the coefficient store's ``hold``
     - 1
     - -0.033
     - -0.033
     - 14
     - 98, 55, 2
     - 6
     - ``token_valid[11]`` to ``u_coefficient_store.hold``
     - none

The tokens are ``u_burst_processor``'s pipeline token registers, the BIST
registers ``u_mbist_controller``'s, and the decoder is ``u_config_decoder``.
Two kinds of class stand out. Eight of the 14 are repeater chains, with
buffers and inverters making 67 to 89% of the data delay. Among them are the
enables that fan out from one register to a unit's whole register bank
(``token_valid``, ``bist_enable``, ``context_write``) and the wires that cross
the core to the banks (``bank_address``, ``i_q``). Register copies near their
loads or closer placement serve these, and the BIST address class needs a copy
only at the north banks (see below). The deepest of the others are logic: the
tap multiplies (33 cells, 18% buffers), the NCO's step less the correction (35
cells, 10%), which starts at the token's position and runs through the
held-correction select and the 24-bit subtract, and the decoder's settings
path into bank 5's write registers (33 cells, 38%).

The worst path also loses 53 ps to skew. Its launch clock arrives at 2.106 ns
and its capture clock at 1.937 ns, and 116 ps of the difference comes back as
reconvergence pessimism (``build/retime/8.00/func/slow/setup.rpt``)::

                                 2.1063    2.1063   clock network delay (propagated)
        7    0.0353    0.1539    0.4738    2.5801 ^ u_burst_processor.token_valid[10]$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
        8    0.0369    0.1976    0.2776    5.1388 v rebuffer9151/X (sg13g2_buf_1)
        5    0.1356    0.3585    0.4396    5.5784 v rebuffer10591/X (sg13g2_buf_2)
        1    0.2705    0.8615    0.8351    9.7114 ^ load_slew19746/X (sg13g2_buf_2)
                       0.1478    0.0001   10.0609 v u_burst_processor.u_interpolator.retire_window[86]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
                                          10.0609   data arrival time
                                 1.9369    9.9369   clock network delay (propagated)
                                -0.2600    9.6769   clock uncertainty
                                 0.1160    9.7929   clock reconvergence pessimism
                                -0.3643    9.4286   library setup time
                                          -0.6323   slack (VIOLATED)

Macro classes
-------------

Every timed macro pin at 8.00 ns, passing ones too, grouped by macro kind and
pin function, with the worst slack in each stack. The south banks are banks 0
to 3, the north banks 4 to 7, and the small stack holds the 2 coefficient and 5
context macros. Tied pins (``B_WEN``, ``A_REN`` and the banks' bit masks, for
example) have no path. The reads run from ``DOUT`` into the capture registers
of ``rtl/``: a bank's port B row ``capture_b_q`` and its BIST-only port A row
``capture_a_q``, the context store's restored word ``restored_word`` and its
BIST-only bits above the word, and the coefficient store's ``coefficients``
register, which feeds the products a cycle later, and its BIST-only taps 6 and
7.

.. list-table::
   :header-rows: 1
   :widths: 34 9 9 12 12 12 12

   * - Class
     - Pins or ends
     - Failing
     - WNS (ns)
     - South banks
     - North banks
     - Small stack
   * - Bank BIST address (``A_BIST_ADDR``, ``B_BIST_ADDR``)
     - 144
     - 8
     - -0.550
     - +3.201
     - -0.550
     -
   * - Coefficient address (``A_ADDR``)
     - 12
     - 4
     - -0.329
     -
     -
     - -0.329
   * - Bank enables (``A_MEN``, ``A_WEN``, ``B_MEN``, ``B_REN``)
     - 32
     - 2
     - -0.117
     - -0.058
     - -0.117
     -
   * - Context enables (``A_MEN``, ``A_WEN``, ``A_REN``)
     - 15
     - 1
     - -0.072
     -
     -
     - -0.072
   * - Bank BIST data (``*_BIST_DIN``)
     - 512
     - 0
     - +0.057
     - +1.995
     - +0.057
     -
   * - Coefficient reads, ``A_DOUT`` into ``coefficients``
     - 96
     - 0
     - +0.103
     -
     -
     - +0.103
   * - Bank reads, ``B_DOUT`` into ``capture_b_q``
     - 256
     - 0
     - +0.181
     - +0.181
     - +0.266
     -
   * - Bank BIST reads, ``A_DOUT`` into ``capture_a_q``
     - 256
     - 0
     - +0.204
     - +0.204
     - +0.386
     -
   * - Context BIST controls (``A_BIST_EN``, ``_MEN``, ``_WEN``, ``_REN``)
     - 15
     - 0
     - +0.414
     -
     -
     - +0.414
   * - Context write data and mask (``A_DIN``, ``A_BM``)
     - 316
     - 0
     - +0.513
     -
     -
     - +0.513
   * - Coefficient BIST controls
     - 6
     - 0
     - +0.724
     -
     -
     - +0.724
   * - Coefficient BIST data
     - 128
     - 0
     - +1.116
     -
     -
     - +1.116
   * - Context reads, ``A_DOUT`` into ``restored_word``
     - 282
     - 0
     - +1.196
     -
     -
     - +1.196
   * - Context BIST reads above the word
     - 38
     - 0
     - +1.207
     -
     -
     - +1.207
   * - Coefficient enables
     - 6
     - 0
     - +1.235
     -
     -
     - +1.235
   * - Context BIST data
     - 320
     - 0
     - +1.294
     -
     -
     - +1.294
   * - Bank BIST controls (``*_BIST_EN``, ``_MEN``, ``_WEN``, ``_REN``)
     - 48
     - 0
     - +1.425
     - +1.425
     - +1.755
     -
   * - Context address
     - 30
     - 0
     - +1.473
     -
     -
     - +1.473
   * - Coefficient BIST reads of taps 6 and 7
     - 32
     - 0
     - +1.508
     -
     -
     - +1.508
   * - Coefficient BIST address
     - 12
     - 0
     - +1.767
     -
     -
     - +1.767
   * - Bank address (``A_ADDR``, ``B_ADDR``)
     - 144
     - 0
     - +3.029
     - +3.029
     - +3.593
     -
   * - Context BIST address
     - 30
     - 0
     - +3.349
     -
     -
     - +3.349
   * - Coefficient write data
     - 128
     - 0
     - +5.196
     -
     -
     - +5.196
   * - Bank write data (``A_DIN``)
     - 192
     - 0
     - +5.780
     - +5.780
     - +6.144
     -

The BIST address misses only at the north banks, where
``bank_address[2]`` and ``[3]`` reach banks 4 and 6 through 19 buffers (8.54
ns of data delay, with the macro clock 0.32 ns ahead of the launching
register). The same registers leave +3.2 ns at the south banks and +1.8 and
+3.3 ns at the coefficient and context macros, so a copy for the north banks
is enough. The north banks' BIST data has only +0.057 ns. The bank reads keep
+0.181 ns, not the +0.4 ns that the 2P read time alone gives, and the
coefficient reads +0.103 ns, since their capture register stands behind two
cells and 0.44 ns of wire. A later macro clock would help the failing macro
inputs by at most that much before the reads fail, and an earlier one would
cost those inputs.

Timing loop
-----------

Worst setup slack at 8.00 ns into the registers of each loop stage (the
specification's Timing loop):

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 42

   * - Stage
     - Registers
     - WNS (ns)
     - Worst path
   * - 0
     - Interpolant ``result_i``, ``result_q``
     - +2.686
     - ``sum_i_q[13]`` to ``result_i[7]``
   * - 1
     - ``difference_i_q``, ``difference_q_q``, ``mid_i_q``, ``mid_q_q``
     - +1.995
     - ``result_q[1]`` to ``difference_q_q[12]``
   * - 2
     - Detector ``product_i_q``, ``product_q_q``
     - +0.530
     - ``mid_q_q[2]`` to ``product_q_q[23]``
   * - 3
     - ``error``
     - +0.317
     - ``product_q_q[1]`` to ``error[24]``
   * - 4
     - ``proportional_q``, ``integ_part_q``, ``integ_q``
     - +0.181
     - ``ki_shift_q[4]`` to ``integ_q[11]``
   * - 5
     - ``correction``
     - +0.838
     - ``integ_part_q[0]`` to ``correction[12]``
   * - 6
     - ``step_adjust_q``
     - -0.263
     - ``token_position[57]`` to ``step_adjust_q[23]``
   * - 7
     - ``phase_q``
     - +0.878
     - ``phase_q[1]`` to ``phase_q[18]``

Of the 14 failing classes, only two touch the loop. ``token_position`` to the
NCO ends at stage 6, and its path starts at the token, not at a loop register.
``token_valid`` to the coefficient macros' address ends at the address that
stage 7's row drives, through the store's read or write address select, whose
read enable comes from the NCO stage's ``token_valid``. No failing class starts
at a loop register. The loop's own register-to-register paths all pass, the
tightest being the integrator at +0.181 ns.

Hold
----

Hold does not depend on the period, and it is unchanged:

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Mode
     - Worst hold, fast (ns)
     - Negative endpoints
     - At 8.70 ns here, and sign-off's
   * - ``func``
     - +0.097288
     - 0 of 19,948
     - +0.097288, sign-off +0.097361
   * - ``mbist``
     - +0.097288
     - 0 of 19,948
     - +0.097288, sign-off +0.097361

The worst hold path is sign-off's, ``u_output_stage.out_data_q[4]`` to the
``SCD`` pin of ``u_fifo_control.deadlines[447]``.

Period reached
--------------

Every setup check moves with the capture edge, and the stream budgets are fixed
in ns, so a path's slack grows by exactly the change of period. The endpoint
tables at 8.00 and 8.70 ns show this for 19,818 of the 19,959 endpoints. The
24 scan port paths, whose budget is half the period, move by half as much
(+2.231 ns at 8.00, +2.581 ns at 8.70), and the 117 paths between ``tck``
registers do not move at all. Neither kind comes near zero, so the answer is
8.00 ns less WNS, 8.6323 ns. The runs at and around it confirm that:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - ``RETIME_PERIOD``
     - WNS (ns)
     - Failing endpoints
     - Worst endpoint
   * - 8.00
     - -0.6323
     - 70
     - ``retire_window[86]``
   * - 8.63
     - -0.0023
     - 1
     - ``retire_window[86]``
   * - 8.633
     - +0.0007
     - 0
     -
   * - 8.70
     - +0.0677
     - 0
     -

Release 1.4's layout thus reaches 8.633 ns (115.8 MHz) in this timer. With
sign-off's timer, whose WNS is 1.1 ps better, it reaches 8.632 ns (8.70 less
0.068855).

Cross-check at 8.70 ns
----------------------

``make retime RETIME_PERIOD=8.70`` compares itself with the release's figures
in ``runs/signoff.csv``::

   retime_classes: setup +0.067716 ns against sign-off's +0.068855 ns in runs/signoff.csv, -1.139 ps, over the 1 ps tolerance
   retime_classes: hold +0.097288 ns against sign-off's +0.097350 ns in runs/signoff.csv, -0.062 ps, within 1 ps

Hold agrees. The recorded hold figure is that of ``shift``, and sign-off's
``func`` and ``mbist`` sessions give +0.097361 ns, 0.073 ps from this one.
Setup misses the 1 ps tolerance by 0.14 ps. The inputs are not the cause. The
endpoint set is sign-off's (19,959 endpoints, none missing on either side), and
the same reading order, run by hand in a session of OpenROAD's own timer on
sign-off's database, gives +0.068855 ns exactly. The difference lies in the
project's timer, whose delays differ from sign-off's by 0.1 to 0.9 ps a stage
on the worst path (0.0506 against 0.0515 ns at the clock pin's input stage),
which add up to 1.1 ps over its 20 cells. Against the per-endpoint slacks of a
full sign-off run on the same DEF, whose figures are the record's, the 70
failing endpoints read -2.4 to +1.2 ps apart, and all endpoints at registers
and macro inputs -5.1 to +5.5 ps. The macro read paths come out up to 15 ps
lower, and 0.7 to 5.2 ps lower at the worst end of each read class. The output
ports read up to 0.18 ns lower, because the mean clock
arrival of sign-off's SDC procedure, as it runs in this timer, picks
``u_interpolator.pair_i_q[52]`` as the reference register where sign-off picks
``token_carrier[32]``. No port path comes within 2.2 ns of failing, and none of
these differences moves an endpoint across zero or between classes. It was left
as it is. For figures within a picosecond, take sign-off's own.

What was not run
----------------

Only ``func`` and ``mbist`` were timed, setup at the slow corner and hold at
the fast one. ``shift``, the typical corner, hold at slow and setup at fast
were not. Sign-off itself was not run at 8.00 ns, since the grade has no layout
yet. The release's layout was not changed.
