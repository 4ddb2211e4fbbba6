Grade proof 1: both released layouts rebuilt with the grade's changes
=====================================================================

Setting up the 125 MHz grade changed files that the released levels share.
The constraints now take the core period of ``func`` and ``mbist`` from
``CORE_PERIOD_NS``, which ``flow/settings`` and the released levels' sign-off
modes set to 8.70 ns. The layout settings gained an empty
``PLACE_SETUP_MARGIN``, under which ``flow/place.tcl`` repairs nothing more,
and global routing writes its estimates as SPEF. The Makefile, the floorplan
check, the CI steps and the testbench (the define ``STR_125``) changed too.
The RTL of the block did not.

Both released layouts were rebuilt on a clean clone of bc8b921 with 8 threads
on cores 0 to 7, each with ``make base``, ``make metal-eco synth`` and ``make
equivalence-final`` of its level. Later commits up to the closing one change
documents alone.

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
     - 572 s
     - 623 s

So both releases build as released and stay equal to this checkout's RTL.

Sign-off's timing group then ran on the rebuilt 6-tap layout, with the
constraints as they now read the period (``signoff run signoff/kottayam_str.toml
-j 8 --only timing``, 5 min 13 s). All eight checks passed with the figures of
signoff-15:

::

   PASS  slack        60 of 60 items passed, 215 s
   PASS  sdc          30 of 30 items passed, 311 s
   figures: period_ns=8.7 setup_slack_ns=0.068855 hold_slack_ns=0.09735 timed_endpoints=65888 exceptions=11 excepted_endpoints=13916 max_delays_ns=48.7

Not run at this commit: the rest of sign-off at either level, and the timing
group at 8 taps. Their layouts and netlists are byte for byte those of
signoff-15 and t8-signoff-4. The hand-off views were not written again.
