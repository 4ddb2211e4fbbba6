Handoff 3: hand-off views of release 1.1
========================================

``make handoff`` built every view from the final layout of signoff-7 (route 20 after its
ECO, ``make signoff`` on a clean checkout of commit 667b8b1) in the same checkout, then
at commit 033929f, on 4 threads. Every check passed::

   pin_table: every pin is where the pin order puts it
   check_abstract: size, 92 pins and obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 agree with the layout
   compare_slacks: slow_1p08V_125C, 84 ports judged, largest difference 0.011 ns, limit 0.050 ns
   compare_slacks: typ_1p20V_25C, 84 ports judged, largest difference 0.008 ns, limit 0.050 ns
   compare_slacks: fast_1p32V_m40C, 84 ports judged, largest difference 0.007 ns, limit 0.050 ns

Each stand-alone SDC file read on the netlist with no unmatched object. The mean ``clk``
arrival written into them is 1.784 ns at slow, 1.137 ns at typical and 0.768 ns at fast,
within 7 ps of the sign-off run's own means (1.777, 1.134 and 0.766 ns), and about 1.3,
0.8 and 0.5 ns earlier than in release 1.0. The generated ``doc/pin_table.rst`` is
unchanged from the one committed.

The abstract's pins equal release 1.0's. ``make check-abstract-pins`` with
``REFERENCE_LEF`` set to the abstract of handoff-2 compared the two LEF files pin by pin,
direction, use and every shape, with the antenna figures left out, since they follow the
wiring inside::

   compare_abstract_pins: 92 and 92 pins, size 1724.16 by 2407.86 and 1724.16 by 2407.86 um
   compare_abstract_pins: PASS

On a copy of the new abstract with the first shape of ``clk`` moved by 14 um it failed::

   compare_abstract_pins: pin clk differs
   compare_abstract_pins: FAIL

The reference abstract is a build product of release 1.0 and is not committed; ``make
signoff`` and ``make handoff`` on a checkout of c46fb53 build it again. Sign-off's
``[frozen]`` check holds the same pins in the DEF against ``signoff/release-1.0.def``.

The checks on damaged views (``make check-handoff-broken``) were not run again on this
layout; handoff-1 shows each of them failing. As before, LVS of the LVS netlist, DRC of
the GDS without fill and the models of the ``shift`` and ``mbist`` modes were not checked.
