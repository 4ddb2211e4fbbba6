Release 1.5 of kottayam_str
===========================

Release 1.5 of the 6-tap block carries the deadline order in which a carrier
is dated at its 48th unclaimed sample, and the core reset taken in at ``clk``
edges (review rows 83 and 84). Neither fits a metal-only change of release
1.4, so the block is laid out anew from the checkout, on release 1.4's
outline, pins and pin order. The layout was built by ``make signoff
SIGNOFF_FLAGS='--record -j 4'`` on a clean clone of 04b8192 with 4 threads on
cores 0 to 3 (run signoff-17). The recipe ran from synthesis through the
sign-off run and every check of the project's own without a stop. The release
run is signoff-18, ``signoff run signoff/kottayam_str.toml --release`` on that
layout from a clone of f61f7ac, whose ``runs/signoff.csv`` holds signoff-17's
figures and whose testbench adds the short BIST runs of 4379034. The hand-off
views are handoff-5, written by ``make handoff`` on the same build.

The final DEF has sha256 d7a996ee..., the GDS 744a59f4... and the synthesized
netlist 254de165.... An earlier layout of the same inputs in the working
folder gave the same final DEF.

.. image:: release-1.5.png
   :width: 400

Sign-off
--------

signoff-17 (``make signoff``)::

    PASS  crossings    11 of 11 items passed
    PASS  bench        16 of 16 items passed
    PASS  slack        60 of 60 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 8 (all): rtl/gardner_detector.sv:44: u_burst_processor.u_gardner_detector.mid_q is never reset
            note: survivor 91 (control): rtl/mbist_controller.sv:146: the case match for 'if (!run) begin' inverted, ...
    SIGNOFF PASS kottayam_str: 30 passed; not applicable: lock, rebuilt, levels, record

Lock was not applicable because the clone stood outside the project's
folder; the release run, from a clone inside it, checks the lock. The
project's checks after the run (``make -k`` of ``equivalence-final``,
``checks``, ``check-ports``, ``check-floorplan``, ``check-release-pins`` and
``check-bist-entry``) all passed: the final netlist equals the synthesized one
and that one the RTL, the eight chains shift intact (724 or 725 registers),
no control output is unknown after reset, the port structure and slacks
pass, the pins equal release 1.4's, and BIST entry keeps 4.76 ns.

Release run
-----------

signoff-18, ``signoff run --release`` from a clone of f61f7ac inside the project's
folder, with ``build`` linked to the layout's build, at 4 jobs::

    PASS  lock         3 of 3 items passed
    PASS  frozen       3 of 3 items passed
    PASS  slack        60 of 60 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed
            note: survivor 6 (all): rtl/mbist_controller.sv:220: u_mbist_controller.a_write_q stuck at 1
            note: survivor 8 (all): rtl/gardner_detector.sv:44: u_burst_processor.u_gardner_detector.mid_q is never reset
            note: survivor 11 (all): rtl/context_store.sv:74: u_burst_processor.u_context_store.u_word_gate.enable stuck at 1
            note: survivor 91 (control): rtl/mbist_controller.sv:146: the case match for 'if (!run) begin' inverted, ...
            note: survivor 107 (control): rtl/burst_processor.sv:245: u_burst_processor.token_valid[5] inverted in 'pipeline_busy | token_valid[s]', ...
    PASS  record       18 of 18 items passed
    SIGNOFF PASS kottayam_str: 32 passed; not applicable: rebuilt, levels

At a release only the main bench counts for mutants: 27 of 30 (90%) and 18 of
20 (90%) against limits of 85% and 70%. The five survivors have no test of the
main bench that catches them yet, and are listed in the README. 91 is caught by
the macro top's check that BIST_EN rises only after the engine has seen the run
bit, and 8 is proved to reach no port by ``make reset-proof``.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Specification
     - Release 1.5 (signoff-17)
   * - Setup WNS, ``func`` and ``mbist`` at 8.70 ns, slow
     - 0 ns or more
     - +0.235 ns
   * - Setup in ``shift`` (40 ns), slow
     - 0 ns or more
     - +4.307 ns
   * - Hold WNS at slow and fast
     - 0 ns or more
     - +0.331 ns, +0.110 ns
   * - IR drop at sign-off's full load (44.39 mW), and at 1.25 times it
     - at most 2% at 1.25 times
     - 0.612%, 0.765%
   * - Idle and quarter load over full load (``make power``, full 40.61 mW)
     - at most 15% and 40%
     - 7.5%, 33.0%
   * - Scan chains
     - 8 within 2%
     - 724 or 725 registers
   * - Cycles per 32-sample burst
     - at most 36
     - 32
   * - Port register skew, clock slew
     - 0.5 ns, 150 ps
     - 0.330 ns, 62.9 ps
   * - DRC, LVS, antennas
     - clean, no waiver
     - 3 of 3 (862 rules), 11 of 11, 1 of 1
   * - Cells
     - about 31,000 (36,100 planned), 15 macros
     - synthesis 35,873, 50,929 placed besides fillers, 15 macros
   * - Coverage, mutants
     - 90% lines and branches, 85% and 70% mutants
     - 99.4%, 98.6%; 29 of 30, 19 of 20

Against release 1.4
-------------------

``make check-abstract-pins`` against release 1.4's own LEF, rebuilt from
c52f476 (``make base metal-eco`` and ``make handoff``; its final DEF equals
signoff-15's, sha256 6354b055...): 92 and 92 pins, 1724.16 by 2407.86 um,
PASS. ``make check-liberty-arcs`` against 1.4's Liberty files fails its
0.15 ns aim on four arcs at the slow corner. Each is the new layout's, and
sign-off's port budgets hold in every mode and corner:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Arc
     - Change
     - Cause
   * - ``out_ready`` setup
     - +0.400 ns
     - probably the held nets behind its delay cell (1ebd6f1), which repair
       no longer sizes; not traced
   * - ``out_q`` clock to output
     - +0.169 ns
     - the new clock tree
   * - ``trst_n`` setup to ``clk``
     - +0.165 ns
     - the new placement; not traced
   * - ``clk`` minimum tree path
     - -0.154 ns
     - the new clock tree

``rst_n`` has a new setup arc to ``clk`` (falling), since the core
synchronizer's first stage now takes it at its D input.

Not run
-------

The trace comparison with the release's RTL (``make trace-release``) was not
run: the pick order and the core reset differ from release 1.3's RTL by
design. Metal density and the inside of the SRAM macros are not checked.
