Release 1.1 of kottayam_str_125
===============================

Release 1.1 of the speed grade carries the same two fixes as release 1.5 of
the 6-tap block (review rows 83 and 84), laid out anew at 8.00 ns on release
1.4's outline, pins and pin order, with the grade's clock schedule and RTL
copies. The layout was built by ``make signoff LEVEL=kottayam_str_125
SIGNOFF_FLAGS='--record -j 4'`` on a clean clone of 04b8192 with 4 threads on
cores 8 to 11 (run grade-signoff-3), which ran through the sign-off run and
every check of the project's own without a stop. The release run is
grade-release-2, ``signoff run signoff/kottayam_str_125.toml --release`` on
that layout from a clone of f61f7ac. The hand-off views are grade-handoff-2,
written by ``make handoff LEVEL=kottayam_str_125`` on the same build.

The final DEF has sha256 f4ca6af1..., the GDS 4916f74f... and the synthesized
netlist 66b5a2b1....

.. image:: release-125-1.1.png
   :width: 400

Sign-off
--------

grade-signoff-3 (``make signoff``)::

    PASS  crossings    11 of 11 items passed
    PASS  bench        16 of 16 items passed
    PASS  slack        60 of 60 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 0 (all): rtl/burst_processor.sv:196: u_str.u_burst_processor.token_restore is never reset
    SIGNOFF PASS kottayam_str_125: 30 passed; not applicable: lock, rebuilt, levels, record

The project's checks after the run all passed: both equivalence steps, the
eight chains (728 or 729 registers), x after reset, power, flat timing, the
port structure and slacks, the floorplan, release 1.4's pins, BIST entry
(4.38 ns) and the clock schedule::

    check_clock_schedule: ...g_macro[0].u_sram.u_macro/A_CLK at 1.295 ns, 64 capture registers from 1.895 to 1.935 ns, mean 1.914 ns, lead 0.620 ns, schedule 0.60 +- 0.15 ns: PASS
    check_clock_schedule: ...g_macro[1].u_sram.u_macro/A_CLK at 1.295 ns, 32 capture registers from 1.890 to 1.910 ns, mean 1.901 ns, lead 0.607 ns, schedule 0.60 +- 0.15 ns: PASS

Release run
-----------

grade-release-2, ``signoff run --release`` from a clone of f61f7ac inside the project's
folder, with ``build`` linked to the layout's build, at 4 jobs::

    PASS  lock         3 of 3 items passed
    PASS  frozen       3 of 3 items passed
    PASS  slack        60 of 60 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed
            note: survivor 0 (all): rtl/burst_processor.sv:196: u_str.u_burst_processor.token_restore is never reset
            note: survivor 103 (control): rtl/fifo_control.sv:163: u_str.u_fifo_control.half_full stuck at 0 in 'half_full | urgent_start', ...
    PASS  record       18 of 18 items passed
    SIGNOFF PASS kottayam_str_125: 32 passed; not applicable: rebuilt, levels

Mutants with the main bench alone: 29 of 30 and 19 of 20. Survivor 103 has no
test that catches it yet and is listed in the README.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Specification
     - Release 1.1 (grade-signoff-3)
   * - Setup WNS, ``func`` and ``mbist`` at 8.00 ns, slow
     - 0 ns or more
     - +0.109 ns
   * - Setup in ``shift`` (40 ns), slow
     - 0 ns or more
     - +4.294 ns
   * - Hold WNS at slow and fast
     - 0 ns or more
     - +0.322 ns, +0.108 ns
   * - IR drop at sign-off's full load (47.34 mW), and at 1.25 times it
     - at most 2% at 1.25 times
     - 0.692%, 0.865%
   * - Idle and quarter load over full load (``make power``, full 43.24 mW)
     - at most 15% and 40%
     - 7.5%, 32.8%
   * - Scan chains
     - 8 within 2%
     - 728 or 729 registers
   * - Cycles per 32-sample burst
     - at most 36
     - 32
   * - Port register skew, clock slew
     - 0.5 ns, 150 ps
     - 0.367 ns, 92.8 ps
   * - DRC, LVS, antennas
     - clean, no waiver
     - 3 of 3 (862 rules), 11 of 11, 1 of 1
   * - Cells
     - about 31,000 (36,100 planned), 15 macros
     - synthesis 35,955, 50,350 placed besides fillers, 15 macros
   * - Coverage, mutants
     - 90% lines and branches, 85% and 70% mutants
     - 99.4%, 98.7%; 29 of 30, 19 of 20

Against release 1.4
-------------------

``make check-abstract-pins`` against release 1.4's own LEF, rebuilt from
c52f476: 92 and 92 pins, 1724.16 by 2407.86 um, PASS. The grade's previous
release 1.0 was not rebuilt, so its arcs were not compared. Against release
1.4's Liberty files (``handoff/compare_arcs.py``, 0.15 ns aim) five arcs
differ beyond the aim at slow, from the grade's own period, clock schedule and
layout: the ``clk`` minimum tree path -0.432 ns (the coefficient macros take
their clock 0.6 ns early), ``out_ready`` setup +0.435 ns (probably the held
nets behind its delay cell; not traced), ``out_q`` +0.228 ns, ``trst_n``
setup +0.198 ns and ``tms`` setup -0.167 ns; at fast ``out_ready`` setup
+0.169 ns. ``rst_n`` has a new setup arc to ``clk``.

Not run
-------

Metal density and the inside of the SRAM macros are not checked.
