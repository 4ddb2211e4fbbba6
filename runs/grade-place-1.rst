Grade place 1: the 125 MHz grade placed, and a lever for each class
===================================================================

The grade ``kottayam_str_125`` was synthesized at 8.00 ns and laid out with
the 6-tap block's scripts through placement, and on to the clock tree and
global routing to see what the placement hides. Each stage was timed by the
14 classes of release 1.4 at 8.00 ns (``runs/retime-1.rst``) with ``make
retime-stage``, in ``func`` and ``mbist`` at the slow corner, with scan
flip-flops, clock gates, OCV and uncertainty in. Placement has ideal clocks
and the placer's wire estimates, the clock tree stage propagated clocks, and
global routing the routes' own estimates, which the stage writes as SPEF. The
two modes gave the same figures, since the constraints treat them alike.
Routing and sign-off of the grade were not run.

Runs
----

Every run used ``THREADS=8 LAYOUT_CPUS=0-7``. Trial 0 ran with the flow as the
6-tap block has it, from f566553 (its global routing again with 36e7c9f's
script, which writes the estimates); at later commits ``PLACE_SETUP_MARGIN=``
repeats it. Trials 1 to 3 ran with the options of 36e7c9f
on the command line (``make place cts grt LEVEL=kottayam_str_125
LAYOUT_DIR=build/kottayam_str_125/flow-aN ...``), and the kept trial ran
again at the commit after it, from ``flow/kottayam_str_125.settings``, to the
same DEF (sha256 9a0f88c7... after placement, 6d13ffa5... after global
routing).

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Trial
     - Placement
     - Clock tree
     - Global route
     - Overflow
     - Kept
   * - 0: synthesis at 8.00 ns, flow as it is
     - -0.067
     - +0.386
     - -1.134
     - 9,284
     - base
   * - 1: and setup repair on the placement, 0.4 ns margin
     - +0.495
     - +0.390
     - -0.759
     - 8,605
     - yes
   * - 2: and the coefficient capture registers kept in their pair's channel
     - -0.821
     - not run
     - stopped
     - 18,230
     - no
   * - 3: trial 1 with repairs among every buffer
     - +0.495
     - +0.390
     - -0.759
     - 8,605
     - no change

Worst setup slack in ns, ``func`` at the slow corner, and global routing's
overflow in tracks after its repairs. Hold at global routing was
+0.078 ns at the fast corner in trials 1 and 3. Release 1.4's own layout,
routed globally again from its saved stage (``make global-route-spef``), had
an overflow of 6,169 tracks.

Synthesis at 8.00 ns gave 36,262 cells (35,308 without buffers) and 576,635
um2, against 36,085 cells for release 1.4's synthesis at 8.70 ns. Its slack
with ideal clocks and no wire is +0.651 ns. The placed grade fills 56.0% of
the core (``make check-floorplan LEVEL=kottayam_str_125``: every check
passed, 8 chains of 725 and 726 registers), and its outline, 92 pins and pin
order equal release 1.4's (``make check-release-pins``). ``make
check-release-pins-broken`` saw the comparison fail with ``in_i[5]`` moved by
one pitch.

::

   place: setup wns 0.495 ns, tns 0.000 ns, hold wns -0.268 ns (fast), -0.648 ns (slow)
   cts: setup wns 0.470 ns, tns 0.000 ns, hold wns 0.100 ns (fast), 0.262 ns (slow)
   global_route_repaired: setup wns -0.759 ns, tns -3.452 ns, hold wns 0.078 ns (fast), 0.289 ns (slow)
   retime_classes: func: 20041 endpoints, 10 with negative setup slack, WNS -0.7587 ns, TNS -3.452 ns at 8.000 ns

.. image:: grade-place-1.png
   :width: 60%

Classes at each stage
---------------------

Worst slack in ns of each class of release 1.4 on the kept trial, over the
endpoints whose worst path falls in the class and over the class's own
endpoints, whatever their worst path starts at here. Within 5% means a worst
slack of at least -0.40 ns. The last column carries global routing to
sign-off by release 1.4's own change between its global routing and its
sign-off, class by class (``make retime-budget``).

.. list-table::
   :header-rows: 1
   :widths: 36 10 10 10 10 12 12

   * - Class
     - Release 1.4
     - Placement
     - Clock tree
     - Global route
     - Within 5%
     - Carried
   * - ``token_valid`` to the tap window
     - -0.632
     - +1.937
     - +1.918
     - +1.695
     - yes
     - +0.31
   * - BIST ``bank_address`` to the banks' BIST address
     - -0.550
     - +3.281
     - +2.842
     - -0.325
     - yes
     - -0.84
   * - ``window_q`` to the products
     - -0.413
     - +0.621
     - +0.534
     - +0.358
     - yes
     - +0.26
   * - ``i_q`` to the bank write registers
     - -0.348
     - +1.109
     - +0.772
     - +0.925
     - yes
     - +0.05
   * - ``token_carrier`` to the read mux
     - -0.332
     - +2.078
     - +2.388
     - -0.390
     - yes
     - +1.37
   * - ``token_valid`` to the coefficient macros' address
     - -0.329
     - +2.905
     - +3.482
     - +1.342
     - yes
     - -1.11
   * - ``token_position`` to the NCO
     - -0.263
     - +0.610
     - +0.625
     - +0.435
     - yes
     - -0.16
   * - ``bist_enable`` to the bank capture gates
     - -0.242
     - +3.598
     - +2.374
     - +1.742
     - yes
     - +1.83
   * - ``settings_carrier`` to the bank write registers
     - -0.202
     - +1.061
     - +0.772
     - +0.798
     - yes
     - +0.47
   * - ``coef_write_valid`` to the scheduler
     - -0.165
     - +1.950
     - +2.599
     - +2.585
     - yes
     - +0.52
   * - ``coef_write_valid`` to the bank enables
     - -0.117
     - +1.117
     - +1.408
     - +0.709
     - yes
     - -0.43
   * - BIST ``bank_check_q`` to the fail flags
     - -0.100
     - +1.542
     - +2.052
     - +1.246
     - yes
     - +1.63
   * - ``context_write`` to the context enables
     - -0.072
     - +4.373
     - +4.525
     - +2.460
     - yes
     - +1.07
   * - ``token_valid`` to the coefficient store's hold
     - -0.033
     - +2.293
     - +3.231
     - +2.995
     - yes
     - +1.37

Every class meets 8.00 ns at placement. At global routing four classes of the
grade's own miss: the coefficient reads into their capture registers
(-0.759 ns, 3 ends), ``token_carrier`` to the read mux (-0.390 ns), the BIST
bank address of the north banks (-0.325 ns, 4 ends) and the context settings
into the context macros' write data (-0.308 ns, 1 end). All are within 5% of
the period. Among the macro classes at placement the bank reads keep +0.495
ns and the coefficient reads +0.812 ns. At global routing the bank reads keep
+0.109 ns (port A, BIST reads) and +0.469 ns (port B), and the context reads
+0.531 ns.

The carried figures are rough. Release 1.4's classes moved by -2.45 to
+1.76 ns between its global routing and its sign-off. Chains of small
repeaters that repairs built after global routing on long control nets
explain the losses, and the routed repair of a weak gate the gain of
``token_carrier``. Placement and clock tree figures say less still. On
release 1.4 the classes moved by -5.07 to +0.58 ns from placement to
sign-off.

Causes and levers
-----------------

- The coefficient reads. The tree clocks the coefficient macros 0.43 ns after
  their capture registers (2.158 against 1.731 ns of insertion), and a
  ``buf_2`` drives 0.45 pF of wire from each read pin into an ``a22oi_1``
  that takes 1.59 ns. Trial 2 kept the 96 capture registers in the pair's
  channel. The path to the products then missed by 0.821 ns at placement
  (28 ends), and global routing stopped with 890 nets to cross the channel's
  mouth over 312 tracks (GRT-1285). The lever kept for the next layout is a
  delay on the capture registers' leaf nets after the tree, so that the
  macros are clocked first, and sizing of the read's repeater.
- The BIST bank address. 26 repeaters, 86% of the data delay, carry
  ``bank_address[3]`` to bank 6's ``B_BIST_ADDR[3]``. Repair alone left it at
  -0.325 ns. The lever is a copy of the BIST bank address and control
  registers for each bank block, at its channel's mouth, behind a parameter
  that the grade's top sets. It was not tried here, since it changes the
  RTL and the class meets at placement by 3.3 ns.
- ``token_carrier`` to the read mux. Setup repair on the placement took it
  from -1.134 to -0.390 ns at global routing. Release 1.4 gained 1.76 ns on
  this class in its routed repair.
- The context settings. 22 repeaters over the stack. The lever is the same
  as for the BIST address, or a held buffer tree.
- Trial 3 gave the same DEF as trial 1. The repairs already chose among all
  buffers that mattered, so the option was dropped.

Room for useful skew
--------------------

``make retime-room LEVEL=kottayam_str_125`` times the paths into and out of
the register families that a leaf-net delay would move, on the kept trial's
global routes. Setup at the slow corner, hold at the fast one, in ns.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12

   * - Registers
     - Setup into
     - Setup out of
     - Hold into
     - Hold out of
   * - Products ``product_i_q``, ``product_q_q``
     - +0.358
     - +0.842
     - +0.173
     - +0.137
   * - Coefficient capture ``coefficients``
     - -0.759
     - +0.577
     - +0.121
     - +0.114
   * - NCO stage 6 ``step_adjust_q``
     - +0.435
     - +0.668
     - +0.138
     - +0.100
   * - NCO stage 7 ``phase_q``
     - +0.616
     - +0.616
     - +0.139
     - +0.145

A delay of 0.5 ns at the slow corner on the coefficient capture registers'
leaves would bring their reads to about -0.26 ns and leave about +0.08 ns to
the products. It takes about 0.3 ns of hold at the fast corner, more than the
+0.121 ns there, so the scan links into those registers need delay cells.
The skews are for the layout after the tree and were not built here.

Not run or not checked
----------------------

Detailed routing, extraction and sign-off of the grade; the ``shift`` mode;
useful skew and the register copies, which need the tree or the RTL; hold at
placement, where clocks are ideal. Trial 2's clock tree was not built.
