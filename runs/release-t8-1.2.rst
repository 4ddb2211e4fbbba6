Release 1.2 of kottayam_str_t8
==============================

Release 1.2 of the 8-tap derivative carries the same two fixes as release 1.5
of the 6-tap block (review rows 83 and 84), laid out anew from the checkout on
release 1.1's outline, pins and pin order (those of release 1.0, which 1.1
kept). The layout was built by ``make signoff LEVEL=kottayam_str_t8
SIGNOFF_FLAGS='--record -j 4'`` on a clean clone of 04b8192 with 4 threads on
cores 4 to 7 (run t8-signoff-5), which ran through the sign-off run and every
check of the project's own without a stop. The release run is t8-release-3,
``signoff run signoff/kottayam_str_t8.toml --release`` on that layout from a
clone of f61f7ac. The hand-off views are t8-handoff-3, written by ``make
handoff LEVEL=kottayam_str_t8`` on the same build.

The final DEF has sha256 826d2b33..., the GDS a8c8e2fd... and the synthesized
netlist 7385c4c5....

.. image:: release-t8-1.2.png
   :width: 400

Sign-off
--------

t8-signoff-5 (``make signoff``)::

    PASS  crossings    11 of 11 items passed
    PASS  bench        16 of 16 items passed
    PASS  slack        60 of 60 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 0 (all): rtl/burst_processor.sv:196: u_str.u_burst_processor.token_restore is never reset
    SIGNOFF PASS kottayam_str_t8: 30 passed; not applicable: lock, rebuilt, levels, record

The project's checks after the run all passed: both equivalence steps, the
eight chains (772 or 773 registers), x after reset, power, flat timing, the
port structure and slacks, the floorplan, release 1.0's pins, and BIST entry
(5.81 ns).

Release run
-----------

t8-release-3, ``signoff run --release`` from a clone of f61f7ac inside the project's
folder, with ``build`` linked to the layout's build, at 4 jobs::

    PASS  lock         3 of 3 items passed
    PASS  frozen       3 of 3 items passed
    PASS  slack        60 of 60 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed
            note: survivor 0 (all): rtl/burst_processor.sv:196: u_str.u_burst_processor.token_restore is never reset
            note: survivor 102 (control): rtl/fifo_control.sv:163: u_str.u_fifo_control.half_full stuck at 0 in 'half_full | urgent_start', ...
            note: survivor 107 (control): rtl/coefficient_store.sv:79: bit 1 of 'age_q + 3'd1' inverted in 'age_q <= age_q + 3'd1;', ...
    PASS  record       18 of 18 items passed
    SIGNOFF PASS kottayam_str_t8: 32 passed; not applicable: rebuilt, levels

Mutants with the main bench alone: 29 of 30 and 18 of 20. Survivor 0 is
proved to reach no port by ``make reset-proof``; 102 and 107 have no test
that catches them yet and are listed in the README.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Specification
     - Release 1.2 (t8-signoff-5)
   * - Setup WNS, ``func`` and ``mbist`` at 8.70 ns, slow
     - 0 ns or more
     - +0.439 ns
   * - Setup in ``shift`` (40 ns), slow
     - 0 ns or more
     - +4.288 ns
   * - Hold WNS at slow and fast
     - 0 ns or more
     - +0.327 ns, +0.109 ns
   * - IR drop at sign-off's full load (48.66 mW), and at 1.25 times it
     - at most 2% at 1.25 times
     - 0.692%, 0.865%
   * - Idle and quarter load over full load (``make power``, full 44.31 mW)
     - at most 15% and 40%
     - 7.6%, 32.7%
   * - Scan chains
     - 8 within 2%
     - 772 or 773 registers
   * - Cycles per 32-sample burst
     - at most 36
     - 32
   * - Port register skew, clock slew
     - 0.5 ns, 150 ps
     - 0.220 ns, 76.8 ps
   * - DRC, LVS, antennas
     - clean, no waiver
     - 3 of 3 (862 rules), 11 of 11, 1 of 1
   * - Cells
     - 41,000 planned, 16 macros
     - synthesis 40,995, 57,000 placed besides fillers, 16 macros
   * - Coverage, mutants
     - 90% lines and branches, 85% and 70% mutants
     - 99.4%, 98.6%; 29 of 30, 18 of 20

Against release 1.1
-------------------

``make check-abstract-pins`` against release 1.1's own LEF, rebuilt from
c52f476 (``make base metal-eco LEVEL=kottayam_str_t8`` and ``make handoff``):
92 and 92 pins, 1825.92 by 2551.5 um, PASS. ``make check-liberty-arcs``
against 1.1's Liberty files fails its 0.15 ns aim on the TAP arcs of the new
layout (not traced), with sign-off's port budgets held: ``tms`` setup -0.524
ns and ``tdi`` setup -0.183 ns at slow, ``tms`` setup -0.232 ns and ``tdo``
+0.153 ns at fast. ``rst_n`` has a new setup arc to ``clk``.

Not run
-------

``make trace-release`` was not run, since the pick order and the core reset
differ from release 1.0's RTL by design. Metal density and the inside of the
SRAM macros are not checked.
