Building and checking Kottayam-STR
==================================

The repository builds three levels from one RTL. ``kottayam_str`` is the block at
6 taps per phase, and ``kottayam_str_t8`` is a hard block of its own whose top,
``rtl/kottayam_str_t8.sv``, sets ``TAPS`` = 8 on ``kottayam_str`` and adds no logic,
so its cell names begin with ``u_str.``. ``kottayam_str_125`` wraps the 6-tap block
in the same way as its grade at 8.00 ns. Every target works on one level. The tools
that each step runs are listed in ``tools/README.rst``.

Levels
------

Without ``LEVEL`` the targets build ``kottayam_str`` from ``design.json`` into
``build/``. Give ``LEVEL=kottayam_str_t8`` to work on the derivative, or
``LEVEL=kottayam_str_125`` on the grade: ``make synth``,
``make equivalence``, the layout stages, ``make signoff``, ``make power``, the
project's checks, ``make bist-detects`` and ``make ci-bench`` then read
``designs/LEVEL.json``, ``flow/LEVEL.settings`` and ``signoff/LEVEL.toml``, and
write under ``build/LEVEL``. The level's settings give the core period of ``func``
and ``mbist`` (``CORE_PERIOD_NS``), which the constraints read. Every level is
synthesized and laid out from the checkout.

Two targets are not run at the derivative. ``make equivalence-release`` has no
earlier release of the level to compare with. ``make bench-fills-broken`` needs
release 1.0's testbench, which cannot build the derivative, so the target says so
and fails.

``build/`` is a folder of results that every target can rebuild. You can make it a
link to a cache folder.

Test command
------------

``make ci`` is the test command that CI runs. Its steps are:

- the sign-off command on the lock, design, testbench, coverage and mutants
- every testbench run from three random register fills (``make bench-fills``)
- the traffic contract on the scheduler model (``make contract``), and its three
  slow-wave cases on release 1.4's pick order, which must drop (``make
  contract-waves-broken``)
- the coefficient rows and context words across a core reset (``make
  reset-rows``), and the same test on a copy with a synchronizer that asserts
  at once, which must see damage (``make reset-rows-broken``), beside the rest
- that model against the RTL, cycle by cycle, on four bench runs (``make
  trace-check``)
- synthesis, and the layout through global placement with scan stitched
- the floorplan and scan targets on the placed design
- the proof that the placed netlist equals the RTL
- the sign-off command's early checks of the constraints on the placed design
- the placed outline, pins and pin order against release 1.4's (``make
  check-release-pins``)
- for ``kottayam_str_t8`` and ``kottayam_str_125``, beside the steps above, their
  synthesis, the sign-off command's lock, design and testbench checks (``make
  ci-bench``) and its early checks on the synthesized netlist (``make
  signoff-early-synth``), and the grade's layout through global placement with
  release 1.4's pins and the early checks on it
- last, ``make check-docs``, which fails on a run record or picture that the README,
  the documents or the records name and the tree lacks

Testbench
---------

The testbench, ``tb/kottayam_str_tb.sv``, drives and checks the ports alone, in the
twelve runs of ``design.json``. One of them runs the five contract tests in turn,
and three others end with a slow-wave contract test each (``wave``, ``scatter``
and ``slowwave``). A
second top, ``tb/kottayam_str_macro_tb.sv``, runs the same bench with checks bound
to the SRAM macros and clock gates. Sign-off counts it for coverage and mutants, but
not at a release. A third top, ``tb/kottayam_str_trace_tb.sv``, writes the
scheduler's cycle trace (``make bench-run BENCH_RUN="+test=NAME +trace=FILE"``).

Layout and sign-off
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - What it does
   * - ``make synth``
     - Synthesis at the slow corner into ``build/synth``
   * - ``make floorplan place cts grt route repair gds``
     - The layout stages into ``build/flow``, each restarting from the last stage
       whose inputs changed
   * - ``make eco``
     - Repairs the finished layout on its extracted wires (or on sign-off's SPEF
       files, ``ECO_SPEF="slow FILE fast FILE"``), routes the changed nets again
       and makes the result the final DEF and GDS
   * - ``make signoff``
     - Signs off the level from a clean build (``SIGNOFF_FLAGS=--record``
       renews ``runs/signoff.csv``). The level is synthesized at its period
       and laid out from the checkout through GDS (``make synth`` and ``make
       gds``), with ``THREADS`` (8 unless given) and ``LAYOUT_CPUS`` (0-7
       unless given) passed to every stage, and changed at sign-off's corners
       (``make eco-corners``). The whole sign-off run follows, then ``make
       equivalence-final``, ``checks``, ``check-ports``, ``check-floorplan``,
       ``check-release-pins``, ``check-bist-entry`` and, where the level has a
       clock schedule, ``check-clock-schedule``, each of which must pass. The
       run ends with the sign-off run's status, or fails where a check fails.
       Given ``BASE_COMMIT``, it signs the level off as a metal-only revision
       of that release instead (``make base``, ``make metal-eco``, synthesis,
       the sign-off run, ``make check-base``, ``check-eco``,
       ``equivalence-final``, ``checks`` and ``check-ports``), as releases 1.4
       and 1.1 were at c52f476.
   * - ``make eco-corners``
     - Extracts the final layout, scales the wire capacitance by 1.12 and 0.88
       as sign-off does, and runs the change on the final layout
       (``flow/eco.tcl``, ``make eco``) with those parasitics; where the level
       gives ``ECO_CLOCK_SLEW``, clock drivers over that slew are sized up
       first (``runs/grade-signoff-1.rst``)
   * - ``make check-clock-schedule``
     - Compares the propagated arrival at each pin of the level's
       ``CLOCK_SCHEDULE`` with its lead over the named capture registers, at
       the slow corner of a stage (``SCHEDULE_STAGE``, ``final`` by default),
       and reports the insertion delay at the registers and macros. ``make
       check-clock-schedule-broken`` must fail on the reversed schedule
   * - ``make congestion-map``
     - Draws a global routing's overflow over the macros and lists the regions
       and nets that carry it (``CONGESTION_REPORT``, ``congestion`` or
       ``congestion_repaired``)
   * - ``make base BASE_COMMIT=COMMIT``
     - Rebuilds the level's released layout from its release commit (e483e8c
       and 38fb4c7 for releases 1.3 and 1.0, on which 1.4 and 1.1 were made)
       with that commit's own files, at 8 threads, in ``build/base``
   * - ``make metal-eco``
     - The metal-only change on the rebuilt release (``flow/metal_eco.tcl``),
       whose result is the level's final layout in ``build/flow``, with a
       picture of the rewired spares and rerouted nets (``make eco-picture``)
   * - ``make check-eco``
     - The change against the release: components, outline, pins and supply
       grid, a flattened XOR of every GDS layer outside Metal1 to Metal5, the
       kit's cells, and the netlist difference in ``build/flow/checks``.
       ``make check-eco-broken`` must fail on each damaged copy.
   * - ``make check-base``
     - The floorplan, scan and BIST entry checks on the release's placement and
       clock tree, which the change keeps
   * - ``make base-handoff``, ``make check-against-release``
     - The release's own hand-off views, and the revision's timing arcs and
       abstract pins against them
   * - ``make power``
     - Idle, quarter and full-load power at the typical corner on the final
       layout, with each load's activity, in ``build/handoff/power``
   * - ``make power-groups``
     - After ``make power``, the power of each load by unit, clock branch and
       register group, and the cells and area by unit, in
       ``build/checks/power_groups`` (``runs/power-3.rst``)
   * - ``make retime RETIME_PERIOD=8.00``
     - Times the final layout at another core period in ``func`` and ``mbist``
       on sign-off's parasitics, extracted again when older than the final
       DEF, with setup at the slow corner and hold at the fast one. It sorts
       the failing endpoints, the macro paths and the timing loop's registers
       into classes and gives the period reached, in ``build/retime/PERIOD``
       (``runs/retime-1.rst``). ``make retime-broken`` must fail on damaged
       tables.
   * - ``make retime-stage RETIME_STAGE=place``
     - Times a saved stage (``place``, ``cts`` or ``global_route``, the last on
       the routes' estimates that it wrote) by the classes of release 1.4 at
       8.00 ns, in ``build/retime/STAGE-PERIOD``. ``make retime-room`` gives the
       slack into and out of register families on the global routes, ``make
       retime-budget`` carries the grade's stages to sign-off by release 1.4's
       change, and ``make global-route-spef`` writes the estimates of a saved
       global routing stage (``runs/grade-place-1.rst``)
   * - ``make check-release-pins``
     - The placed outline, pins and pin order against release 1.4's DEF
       (against release 1.0's at 8 taps); ``make check-release-pins-broken``
       must fail on a moved pin
   * - ``make frozen-start LEVEL=... RELEASE_NAME=1.0``
     - Writes the start file of a release's ``[frozen]`` entry from the level's
       final layout
   * - ``make grade-start``
     - Writes ``signoff/kottayam_str_125.start.def``, the grade's ``[frozen]``
       start: release 1.4's start file under the grade's design name and
       ``u_str.`` instance path, against which sign-off holds the grade's
       pins, pin order and outline
   * - ``make taps-check``
     - Synthesis and every bench run at TAPS 4 and 8 (``TAPS_SIZES``), each size
       in ``build/taps-N``

Testbench and models
--------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - What it does
   * - ``make bench-run BENCH_RUN="+test=NAME"``
     - One testbench run on the RTL in Verilator, in ``build/bench_run``.
       ``+trace=FILE`` adds a cycle trace of the port beats, claims, bank reads
       and pipeline advance.
   * - ``make bench-fills-broken``
     - The fill step on the testbench of release 1.0 and its packages, which must
       fail from the fills and pass from a zero start (``runs/fills-2.rst``)
   * - ``make model-check``
     - The reference model against its Python twin, and the generated cases
       against their generator
   * - ``make bist-detects``
     - BIST with a faulty SRAM model must flag exactly that macro
   * - ``make contract``
     - The traffic contract on the register-level scheduler model. ``--limits``
       in ``model/contract.py`` adds the largest rates and stalls.
   * - ``make contract-broken``
     - The same cases on release 1.1's scheduler model, which must fail
   * - ``make contract-waves-broken``
     - The three slow-wave cases on release 1.4's pick order, in which 48
       unclaimed samples went before every deadline, each of which must drop
   * - ``make reset-rows``
     - The macro top's ``resetwrite`` run: ``rst_n`` falls inside a ``clk``
       period while a row waits and before a context write-back, with the
       reset of the coefficient store and the scheduler half a period late,
       and every row and context word must hold its old or its whole new
       content. ``make reset-rows-broken`` runs it on a copy whose core
       synchronizer asserts at once and must see damage.
   * - ``make trace-check``
     - The scheduler model against the RTL's picks and reads, cycle by cycle.
       ``make trace-check-broken`` must fail.
   * - ``make trace-release``
     - Every port in every cycle of the twelve bench runs on the RTL of
       release 1.3 or 1.0 and on the checkout's, which must be equal
       (``runs/trace-release-1.rst``). ``make trace-release-broken`` must fail.
       It served the metal-only revisions and runs at c52f476; the pick order
       and the core reset of this checkout differ from those releases.
   * - ``make contract-rows``
     - The traffic model with coefficient rows on free beats, each holding the
       branch a cycle. ``make contract-rows-broken`` must fail.
   * - ``make reset-proof``
     - Proves that the unreset ``mid_q`` and token restore bits reach no port
       (``runs/mutants-7.rst``). ``make reset-proof-broken`` must fail.

Equivalence
-----------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - What it does
   * - ``make equivalence-release RELEASE_COMMIT=COMMIT``
     - Proves this synthesis equivalent to the synthesis of another commit's RTL
       from reset, with clock gates read as enables and ``scan_out`` left out.
       Release 1.3 against 1.2 (b2a98fe) passes, and against 1.1 (667b8b1) it
       fails as it must (``runs/synth-6.rst``).
   * - ``make equivalence-final``
     - Proves the final layout's netlist equal to the RTL in two steps, through
       the synthesized netlist. ``make equivalence-final-broken`` must fail on
       one gate changed (``runs/equivalence-2.rst``).
   * - ``make equivalence-layout-broken``
     - The placed netlist's proof on a copy with one gate changed, which must
       fail (``runs/equivalence-1.rst``)

Hand-off views and ports
------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - What it does
   * - ``make handoff``
     - The hand-off views of the final layout in ``build/handoff`` (GDS and
       netlists with and without fill, LEF, Liberty and SPEF at three corners,
       stand-alone SDC of each mode and corner, pin table), each checked
       (``runs/handoff-2.rst``)
   * - ``make check-handoff-names``
     - Every hand-off view (GDS with and without fill, LEF, Liberty, both
       netlists, SPEF and SDC) names the level's own cell and holds no other
       level's name as a module, cell, library or structure. The levels are
       ``kottayam_str`` and each ``designs/LEVEL.json``. It is part of ``make
       handoff``. ``make check-handoff-names-broken`` must fail on a Liberty
       model and on a GDS leaf structure renamed to each other level.
   * - ``make check-handoff-broken``
     - The hand-off checks on damaged copies of the LEF, an SDC, a timing model
       and the DEF, each of which must fail
   * - ``make check-abstract-pins REFERENCE_LEF=FILE``
     - The abstract's pins and size against another release's abstract
       (``runs/handoff-3.rst``)
   * - ``make check-liberty-arcs REFERENCE_LIB_DIR=DIR``
     - The timing models' port arcs against another release's, within 0.15 ns
       (``runs/handoff-4.rst``)
   * - ``make check-ports``
     - The cells between every stream, ready, test and scan port and its
       registers in the final DEF, against ``flow/port_masters.txt`` and
       ``flow/port_cells.txt``, and the port slacks of every mode at the slow
       and fast corners, into ``build/checks/ports/ports.rst``
       (``runs/ports-1.rst``). ``make check-ports-broken`` must fail on damaged
       copies.
   * - ``make port-cells PORT_CELLS_SOURCE=TEXT``
     - Writes ``flow/port_cells.txt`` from a final DEF whose port structure
       passes
   * - ``make check-ports-against REFERENCE_DEF=FILE``
     - The port cells and registers against another layout's
   * - ``make check-docs``
     - Every run record and picture that the documents name exists. ``make
       check-docs-broken`` must fail.
