Mutants 3: synchronizer release from a stopped clock, and the loop delay
========================================================================

Sign-off run ``--only lock,design,bench,coverage,mutants`` (build/signoff/mutants-3) on the
frozen RTL with the testbench of commit cd0dc96. The draw is the one of mutants-2. A repeat of
mutants-2 on commit 27a59cd gave the same 24 of 30 and 16 of 20 before the changes.

Where a check can look
----------------------

The mutant check runs the testbench on a flattened netlist in which only the ports, the SRAM
macros and the clock gate cells keep their names, so a check inside the design can see only
those. A first version of this work bound checks to the macros and clock gate cells: March C-
operation by operation at every macro's BIST port, and capture and context-word clock edges
only after a read of their macro or during BIST. In a scratch build against the mutated netlist
it caught survivors 5, 10 and 14 (and 90, 103 and 109 of the control draw). The sign-off's
design check refuses it in the testbench, so the file was not kept::

   FAIL  design       13 of 14 items passed, 1 s
         fail bench/inside: 3 places where the bench reaches inside the design:
         tb/str_macro_checks.sv:279 bind RM_IHPSG13_2P_512x32_c2_bm_bist, ...

Every check that follows therefore looks at the ports alone. The same binds pass the design check
in an ``[[extra_bench]]``, which counts for mutants but not at a release. The configuration names
none, so those checks are not part of this record.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 22 36 30 12

   * - Mutant
     - What the specification says
     - Check
     - Result
   * - 5, ``u_mbist_controller.a_write_q`` stuck at 1
     - March C- on every macro, writing through port A in pass 0 and port B in pass 1
     - None at the ports. The extra port A writes store the word that the macro holds.
     - survives
   * - 6, ``gardner_detector`` ``mid_q`` never reset
     - ``mid`` is cleared by a settings write. ``rst_n`` disables every carrier.
     - None: equivalent, argued below
     - survives
   * - 10, context word clock gate enable stuck at 1
     - Every branch is gated when its enable is low (idle power)
     - None at the ports. The extra edges reload the macro output, which changes only on a read.
     - survives
   * - 14, bank 7 capture gate test enable inverted
     - Clock gates take ``scan_en`` on their test enable
     - None at the ports, as for 10
     - survives
   * - 17, ``u_run_sync.stage1_q`` never reset
     - The run bit's synchronizer is reset with the BIST engine and releases at the third edge
       (sentence added to the interface)
     - Run bist: BIST start from a stopped ``clk``
     - caught
   * - 19, test reset bypass inverted
     - The BIST engine leaves reset at the third edge after either reset rises (added)
     - Run bist: BIST start from a stopped ``clk``
     - caught

Survivors 17 and 19 change the BIST engine only when a run bit is already set as its reset
synchronizer releases. With ``clk`` running that can't happen, because ``trst_n`` clears the run
bit and the TAP needs about 20 ``tck`` cycles to set it again. The bist run now asserts
``rst_n`` and ``trst_n`` with ``clk`` stopped, releases both, sets the run bit, loads STATUS and
then starts ``clk`` with a sample of an unconfigured carrier at the third edge. The snapshot is
taken at the fifth edge, just before BIST holds the functional logic in reset, so it shows that
sample's drop flag::

   bist: snapshot from the fifth edge after the restart: valid 1 done 0 fail 000000000000000
         config_error 0 drop 0000000000200000

With mutant 17 BIST starts one edge early and clears the flag first. With mutant 19 the snapshot
and BIST both move two edges early. Both fail the bist run in the sign-off run, and in a scratch
run against the mutated netlist::

   ERROR at cycle 21962: STATUS after the restart of clk: valid 1 done 0 fail 000000000000000
         config_error 0 drop 0000000000000000, expected ... drop 0000000000200000

The same run then stops that BIST with ``rst_n`` low and a ``trst_n`` pulse of 2.6 ns, shorter
than a ``clk`` period, which the interface says ends a run at once. Traffic after ``rst_n``
rises shows that the pulse cleared the run bit and let the functional logic restart. In a
scratch run without the pulse, BIST went on holding the functional logic, and the run failed::

   ERROR at cycle 27628: carrier 0: result 0 from epoch 0 sample 0 never came

Mutant 6 is equivalent. ``rst_n`` clears the live carrier, so the first burst after any reset
starts with a restore, which loads ``mid`` from the carrier's context word before any result
uses it. That first restore has no retiring carrier, so the unreset value is never written back.
BIST holds the functional logic in reset and ends the same way. The interface rightly leaves the
pipeline's ``mid`` free after a reset, because no port or register shows it. As evidence, not
proof, a scratch copy of the testbench digested every port output in every cycle after reset and
every macro access (address, enables and masked write data). Mutant 6 gave the digests of the
unmutated netlist in all 12 runs from the all-ones start of the mutant check and from two random
starts. Mutants 10 and 14 gave equal digests as well, and mutant 5 changed only the access digest
of the bist run. A caught mutant (number 1) changed the port digest in 10 of the 12 runs.

Timing loop
-----------

The specification now lists the loop's registers. From the interpolant register to the NCO phase
register, whose bits 19:14 are the coefficient row, there are 7 cycles: 3 in the detector, 2 in
the loop filter and 2 in the NCO. A sample's interpolant reaches the interpolant register 5
cycles after its own phase update, so a correction first changes the update of sample ``n + 12``.
The single run replays carrier 8's 1,025 results from the full-rate part with delays of 11, 12
and 13 samples, and fails unless 12 alone reproduces them::

   single: a correction delay of 11 samples gives 25 of 1025 results differently
   single: a correction delay of 12 samples gives 0 of 1025 results differently
   single: a correction delay of 13 samples gives 618 of 1025 results differently

In a scratch run with 13 as the expected delay, as for a loop one cycle longer::

   ERROR at cycle 3008: the results of carrier 8 follow a correction delay of 12 samples, expected 13
   BENCH FAIL (1 errors)

The check measures the whole delay at the port. That the 12 samples split into 5 and 7 cycles
comes from reading the RTL.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - mutants-2
     - mutants-3
     - Bar
   * - All modules
     - 24 of 30
     - 26 of 30
     - 26
   * - Control
     - 16 of 20
     - 16 of 20
     - 14
   * - Lines
     - 94.5%
     - 99.4%
     - 90%
   * - Branches
     - 95.4%
     - 98.3%
     - 90%
   * - 12 runs together
     - 1.55 s
     - 1.43 s
     - 40 s

The runs time of mutants-2 is that of its repeat. Asserting ``rst_n`` and ``trst_n`` together
while ``clk`` runs reached the reset branches of every register on the BIST engine's reset, which
raised coverage. The mutant check took 251 s. Both bars are met, so the ``kottayam_str:mutants`` row
leaves ``signoff/pending``. The bist and single runs also pass in the project's simulator, on the
RTL and on the synthesized netlist from unknown state.

Not checked
-----------

* Survivors 5, 10 and 14 change only macro and clock gate pins, and nothing at the ports checks
  the BIST order or the gated clock edges. The idle and quarter power figures rest on those
  edges and are measured only by the power check on the netlist.
* Control survivors 90, 103, 107 and 109 are unchanged.
* The digests are evidence for mutant 6, not a proof. Runs from other random register fills
  fail with and without any mutant, because the RTL's own assertions and the derived
  asynchronous resets act on random values before the first clock edge. The sign-off runs the
  RTL from zeros and the mutants from all ones, where every run passes.
* Gate-level simulation was not part of this sign-off run. Only the bist and single runs were
  repeated on the synthesized netlist, in the project's simulator.
