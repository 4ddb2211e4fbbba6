Hand-off 4: release 1.2 views against release 1.1
=================================================

``make handoff`` ran after the ``make signoff`` of signoff-9 (clean checkout of
49e2b06, layout of route 23) and passed every check of its own: pin table,
abstract, stand-alone SDC of each mode and corner, and the timing models
within their tolerance of flat port slacks at the three corners::

    pin_table: PASS
    check_abstract: PASS
    compare_slacks: slow_1p08V_125C PASS
    compare_slacks: typ_1p20V_25C PASS
    compare_slacks: fast_1p32V_m40C PASS

``make check-handoff-broken`` on the same views found each damage, as it must::

    check-handoff-abstract-broken: the moved pin was found
    check-handoff-sdc-broken: the misspelt port was found
    check-handoff-model-broken: the scaled out_valid arc was found
    check-pins-broken: the swapped pins were found

The abstract's pins equal release 1.1's (``make check-abstract-pins
REFERENCE_LEF=`` the LEF of release 1.1)::

    compare_abstract_pins: 92 and 92 pins, size 1724.16 by 2407.86 and 1724.16 by 2407.86 um
    compare_abstract_pins: PASS

Clock arrival
-------------

Sign-off's mean ``clk`` arrival at the 82 port registers, and the timing
models' clock tree arcs of ``clk``, against release 1.1 (signoff-7 and
hand-off 3):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 slow
     - 1.2 slow
     - 1.1 fast
     - 1.2 fast
   * - Mean ``clk`` arrival at the port registers (sign-off)
     - 1.777 ns
     - 1.809 ns (+0.032)
     - 0.766 ns
     - 0.773 ns (+0.007)
   * - Largest change of the ``clk`` clock tree arcs (models)
     -
     - +0.131 (max), +0.072 (min) ns
     -
     - +0.058 (max), +0.040 (min) ns

Both stay within 0.15 ns of release 1.1.

Port arcs
---------

``handoff/compare_arcs.py`` compares every table of the two releases' timing
models entry by entry (tables on another load grid at their first entry) and
fails on a change above 0.15 ns. Minimum period and pulse width are the
block's own limits and are listed without a verdict. Seen failing on a bad
input first: release 1.0 against 1.1, whose clock moved by 1.3 ns, gave
changes up to 2.363 ns. On release 1.2 (``make check-liberty-arcs
REFERENCE_LIB_DIR=`` the folder of release 1.1's models), largest change of
each port's arcs:

.. list-table::
   :header-rows: 1

   * - Port
     - Arc
     - Slow (ns)
     - Fast (ns)
   * - ``in_carrier``
     - setup, hold
     - -0.647, +0.567
     - -0.224, +0.190
   * - ``in_config``
     - setup, hold
     - +0.528, -0.468
     - +0.320, -0.282
   * - ``in_i``
     - setup, hold
     - -0.861, +0.790
     - -0.305, +0.280
   * - ``in_q``
     - setup, hold
     - +0.512, -0.454
     - +0.312, -0.275
   * - ``in_valid``
     - setup, hold
     - +0.152, -0.125
     - +0.121, -0.100
   * - ``out_ready``
     - setup, hold
     - -0.236, -0.089
     - +0.121, -0.067
   * - ``out_valid``, ``out_midpoint``, ``out_carrier``, ``out_i``, ``out_q``
     - clock to output
     - +0.208 to +0.448
     - +0.068 to +0.134
   * - ``rst_n``, ``trst_n``
     - setup (recovery)
     - -0.161, -0.427
     - -0.050, -0.226
   * - ``scan_in``, ``scan_out``
     - setup, hold; clock to output
     - +0.452, -0.417; -1.631
     - +0.295, -0.269; -0.606
   * - ``tdi``, ``tms``, ``tdo``
     - setup, hold; clock to output
     - up to +0.467; -0.079
     - up to +0.181; -0.030

The port arcs are not within 0.15 ns of release 1.1's. The mean clock moved by
0.03 ns; the data paths moved. In release 1.1 the port registers sat 400 to
1,000 um from their pins (``u_input_stage.i_q[3]`` at x = 1,002 um, its pin on
the west edge), pulled east by the logic that they feed, and each port's path
was a chain of repair and hold buffers whose delay followed that layout. In
release 1.2 the new FIFO control logic fills the west of the core, the same
registers lie elsewhere (``i_q[3]`` at x = 581 um), and the chains come out
differently. The scan ports follow the chain ends, which are picked anew from
the new netlist.

One trial held the ports: ``scripts/port_places.py`` wrote the places and cells
of each port's buffer and register from release 1.1's final DEF
(``flow/port_places.txt``), and ``flow/place.tcl`` put them there before
repair (``PORT_PLACES=flow/port_places.txt``, 162 cells of 86 ports, no match
for the registers of ``in_carrier[5]``, ``scan_out[5]``, ``scan_out[6]`` and
``tdo``). At the fast corner the tables more than 0.15 ns off at their first
entry fell from 16 to 5, at the slow corner they went from 101 to 107 of 265:
with the same two cells at each end, the repair and hold buffers between them
still differed (``out_q[4]`` +0.38 ns at slow). The trial was not signed off
and the hook stays off. Holding the arcs would need the whole path fixed:
the cells between register and pin too, or port registers next to their pins
with a buffering that does not depend on the layout, which would move the
arcs once more before they could stay put.

Not done: a table of every arc at every grid point in the integration notes;
the changes above are the largest of each port.
