ECO 2: the coefficient-row fix in the metal layers alone
=======================================================

The fix of review row 58 went onto the released layouts of both levels as a
metal-only change: ``make base`` rebuilds release 1.3 of ``kottayam_str``
(e483e8c) and release 1.0 of ``kottayam_str_t8`` (38fb4c7) from their own
commits at 8 threads, and ``make metal-eco`` runs ``flow/metal_eco.tcl`` on the
final database. The specification gives the logic, the cells and the spare
groups (:doc:`../doc/specification`, Metal-only revision). This record keeps
the trials that shaped the script and the figures of the change at both
levels. The sign-off of the changed layouts is in ``runs/signoff-15.rst`` and
``runs/t8-signoff-4.rst``.

Trials
------

All trials ran on the 6-tap release rebuilt at 14:55 and were judged on the
flow's own extraction at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - Trial
     - Change
     - Result
   * - 1
     - One spare group (``spare_26``) for all five cells, with the decoder's
       own decode of the last word as ``write_next``
     - Routed clean, setup -1.589 ns, tns -80.7 ns. The decode ends at 5.47 ns
       beside the store, and the advance gate's fanout reaches the scheduler
       5.23 ns after its input (``current_carrier_q[5]``), so the hold arrived
       1.6 ns late. The macro address paths, selected by the read enable,
       missed by up to 1.45 ns behind it.
   * - 2
     - The last word decoded again from the input registers at the west edge
       (``spare_16``), the hold in ``spare_17`` beside the advance gate, the
       write in ``spare_26``; the address mux fed by the decoder's row
       register
     - Setup +0.426 ns as the release, hold +0.072 ns against the release's
       +0.095 ns: the decoder's row register changes sooner after the clock
       than the store's copy, at the address pins of macro 0
   * - 3
     - Trial 2 with a spare ``buf_2`` in each address bit
     - Hold +0.094 ns, but setup +0.320 ns. The six buffers lay 450 to 830 um
       away, and their detours loaded the nets of the worst interpolator path
       (``retire_window[86]``, +0.44 ns to +0.32 ns) by about 20 fF
   * - 4
     - Trial 2 with the address mux fed by the store's row register's input
       (``write_valid ? write_row : row_q``), six pins moved and no cell
     - Setup +0.426 ns, hold +0.094 ns (fast), as the release. Adopted, with
       the RTL written the same way
   * - 5
     - The decoder's row-valid register loaded past the fanout limit of 8
       (9 loads at 6 taps)
     - Its two new loads take a spare ``buf_2`` of ``spare_26``; the script
       now does this for any net the change loads past the limit

At 8 taps the same script took ``spare_9``, ``spare_22`` and ``spare_32``.
Hold repair there had given the write and enable gates a buffer each behind a
shared delay cell, so the script takes the waiting row from the last net that
both loads share.

Figures of the change
---------------------

Flow's final report after the change, against the release rebuilt from its
commit (the flow's own extraction, 5% OCV not applied):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ``kottayam_str`` 1.3 to 1.4
     - ``kottayam_str_t8`` 1.0 to 1.1
   * - Setup WNS (slow)
     - +0.426 to +0.426 ns
     - +0.574 to +0.574 ns
   * - Hold WNS (fast)
     - +0.095 to +0.094 ns
     - +0.111 to +0.111 ns
   * - Worst setup and hold through a new cell
     - +0.98 ns, +0.21 ns
     - +1.68 ns, +0.66 ns
   * - Spare cells used
     - 11 of 406, in 3 of 29 groups
     - 11 of 462, in 3 of 33 groups
   * - Pins connected anew, release cells with a pin moved
     - 41, 9
     - 41, 9
   * - Nets routed again (new nets)
     - 42 (11)
     - 44 (11)
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0

The nine release cells with a pin moved are the advance gate (``or3_1`` at 6
taps, ``nor2_1`` at 8), the write and enable gates (``and2``, ``or2``) and the
six cells of the address mux. The longest changed nets at 6 taps are the
pending register's output (34 to 629 um), the decoded last word (596 um), the
decoder's row-valid register (86 to 555 um) and the new write enable (461 um).
At 8 taps they are the decoder's decode (270 to 1,339 um), the row-valid
register (29 to 1,280 um), the new write enable (1,214 um), the pending
register's delayed output (27 to 1,010 um) and the decoded last word (833 um).
Review row 70 keeps these against the flow's 500 um setting.

Each build writes the netlist difference (``checks/netlist.rst``, every pin
connected anew with its release and new net, and each changed net's routed
length), the XOR table (``checks/xor.rst``) and the picture with the spares and
rerouted nets marked (``metal_eco_marked.png``). Those of the signed-off builds
are kept here: ``runs/eco-2-kottayam_str-netlist.rst``,
``runs/eco-2-kottayam_str-xor.rst``, ``runs/eco-2-kottayam_str.png`` and
``runs/eco-2-kottayam_str_t8-netlist.rst``, ``runs/eco-2-kottayam_str_t8-xor.rst``,
``runs/eco-2-kottayam_str_t8.png``. The 6-tap XOR compares against release 1.3's
GDS, whose SRAM leaf cells are drawn twice, so the release counts more shapes
on the base layers than the revision while the merged shapes are the same and
the XOR is empty.

Equivalence
-----------

``make equivalence-final`` proved the changed 6-tap netlist equal to the
synthesis of the new RTL, and that to the RTL, in 17 s. The same step with the
release's netlist in place of the changed one ended NOT-EQUIVALENT, as it
must. Sign-off's ``equiv`` passed 6 of 6 at both levels on the first build.

What was not done
-----------------

No spare flip-flop was used, so no clock net was touched. The longest-wire
setting of the flow was not applied to the new nets (review row 70). The
change was not tried on a layout other than the two releases.
