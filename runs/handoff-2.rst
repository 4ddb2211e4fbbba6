Handoff 2: hand-off views of the signed-off layout
==================================================

``make handoff`` built every view from the final layout of signoff-5 (route 16 after
its ECO, ``make signoff`` on a clean checkout of commit c46fb53) in the same checkout,
on 4 threads. The views and checks are those of ``runs/handoff-1.rst``, and every check
passed::

   check_abstract: size, 92 pins and obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 agree with the layout
   compare_slacks: slow_1p08V_125C, 84 ports judged, largest difference 0.009 ns, limit 0.050 ns
   compare_slacks: typ_1p20V_25C, 84 ports judged, largest difference 0.006 ns, limit 0.050 ns
   compare_slacks: fast_1p32V_m40C, 84 ports judged, largest difference 0.005 ns, limit 0.050 ns
   pin_table: every pin is where the pin order puts it

Each of the nine stand-alone SDC files read on the netlist with no unmatched object. The
mean ``clk`` arrival written into them is 3.087 ns at slow, 1.931 ns at typical and
1.294 ns at fast, within 13 ps of the sign-off run's own means (3.074, 1.924 and
1.291 ns). The generated ``doc/pin_table.rst`` is unchanged from the one committed.

The checks on damaged views (``make check-handoff-broken``) were not run again on this
layout; handoff-1 shows each of them failing. As in handoff-1, LVS of the LVS netlist,
DRC of the GDS without fill and the models of the ``shift`` and ``mbist`` modes were not
checked.
