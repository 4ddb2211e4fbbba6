Grade proof 2: both released layouts rebuilt after the grade's RTL and flow changes
====================================================================================

Since ``runs/grade-proof-1.rst`` the grade gained two RTL parameters of the
block (``BANK_BIST_COPY`` in the top and the BIST engine, ``SETTINGS_COPY``
in the top and the burst processor), clear by default, and layout options in
the files that every level shares: the floorplan's ``STACK_COEFFICIENTS``,
the clock schedule after the tree, repeated repair rounds and read repeaters
at global routing, the layout mode's ``LAYOUT_SCAN_ENABLE`` in the
constraints, and the new settings of ``flow/settings``, each empty or off by
default. This run shows that both releases still build as released and stay
equal to the RTL of the checkout.

Both released levels were rebuilt on a clean clone of f947612 with 8 threads
on cores 0 to 7, each with ``make base``, ``make metal-eco synth`` and ``make
equivalence-final`` of its level (``LEVEL=kottayam_str`` and
``LEVEL=kottayam_str_t8``), while other runs shared the machine.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Result
     - ``kottayam_str`` 1.4
     - ``kottayam_str_t8`` 1.1
   * - Release rebuilt from its commit (``make base``), final DEF
     - sha256 dfd10a60..., equal to signoff-15's
     - sha256 23d77630..., equal to t8-signoff-4's
   * - Metal-only change (``make metal-eco``), final DEF
     - sha256 6354b055..., equal to the signed-off layout of signoff-15
     - sha256 fd7ad0ee..., equal to that of t8-signoff-4
   * - Synthesis of the checkout's RTL at 8.70 ns
     - sha256 1ed42f06..., equal to signoff-15's netlist
     - sha256 e50258d5..., equal to t8-signoff-4's netlist
   * - ``make equivalence-final``: synthesized netlist against the RTL, final
       netlist against the synthesized one
     - both proved equal
     - both proved equal
   * - Wall time of the three steps
     - 1,252 s
     - 1,082 s

So no byte of either release changes, and neither is reopened.


Sign-off's timing group then ran on the rebuilt 6-tap layout (``signoff run
signoff/kottayam_str.toml -j 8 --only timing``). All eight checks passed with
signoff-15's figures::

   PASS  slack        60 of 60 items passed, 298 s
   PASS  clocks       24 of 24 items passed, 472 s
   PASS  sdc          30 of 30 items passed, 472 s
   figures: period_ns=8.7 setup_slack_ns=0.068855 hold_slack_ns=0.09735 timed_endpoints=65888 exceptions=11 excepted_endpoints=13916 max_delays_ns=48.7

The commits after f947612 touch shared files only where a level sets a grade
option (the clock schedule's capture registers, the layout mode's check of
the shift period, the change's clock slew step and corner parasitics). The
same clone was brought to e9003ac and ``make base metal-eco synth
equivalence-final`` ran again at both levels. The base layouts' stamps were
unchanged, so they were kept. The metal-only changes and the syntheses ran
again, and gave the same final DEFs (6354b055..., fd7ad0ee...) and netlists
(1ed42f06..., e50258d5...), and equivalence-final passed at both levels.

Not run: the rest of sign-off at either level, and the hand-off views.
