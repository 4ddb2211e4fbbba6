Ports 1: the port structure check on release 1.2's layout
=========================================================

``make check-ports`` traces every stream, ready, test and scan port in the final DEF to its first or
last registers, and times every port in the three modes at the slow and fast corners. It ran on the
final layout of release 1.2 (route 23), with ``build/flow/final.def`` and ``final.odb`` linked to
that build and the slow and fast parasitics that its sign-off run extracted. Release 1.2 has no
fixed port structure, so the check must fail there, and it does::

   port_structure: 181025 components, 92 pins, 52625 nets in 1.4 s
   port_structure: 86 ports traced, 137 registers
   port_structure: slacks of 6 sessions merged
   port_structure: in_i[10]: register u_input_stage.i_q[10] is 795.4 um from its pin, limit 100 um
   port_structure: in_valid: cell input12099 (sg13g2_dlygate4sd2_1) between pin and register u_input_stage.valid_q is not planned
   port_structure: tdi: register u_tap_controller.dr_shift_q[81] is 1398.5 um from its pin, limit 100 um
   port_structure: all: no committed cells to compare with: [Errno 2] No such file or directory: 'flow/port_cells.txt'
   port_structure: 331 faults, FAIL

81 of the 86 ports fail. The five that pass (``in_config``, ``in_q[3]``, ``in_q[5]``, ``in_q[8]``
and ``in_q[11]``) happen to have their register within 70 um and one ``sg13g2_dlygate4sd3_1``
before it, though no port buffer.

.. list-table::
   :header-rows: 1

   * - Finding on release 1.2
     - Count or figure
   * - Registers more than 100 um from their pin
     - 130 of 137, from 165.7 um (``in_valid``) to 1,398.5 um (``tdi``)
   * - Cell at the pin
     - ``sg13g2_buf_1`` at 73 ports, ``sg13g2_buf_8`` at 3, ``sg13g2_buf_2`` at 1, a delay cell alone
       at 9, ``sg13g2_buf_4`` at none
   * - Unplanned cells, each named once a port
     - 200, mostly repair buffers (``max_length``, ``hold``, ``load_slew``, ``rebuffer``), and on
       the ``out_ready`` paths an inverter and a ``sg13g2_nor2_1`` that repair added
   * - Worst port setup slack, every mode and corner
     - +1.571 ns (``out_ready``, func and mbist, slow)
   * - Worst port hold slack, every mode and corner
     - +0.121 ns (``in_carrier[2]``, fast)

The port budgets are all met, as sign-off found for the release. What fails is the structure,
which the release did not have. ``flow/port_cells.txt`` is not committed, because ``make
port-cells`` refuses a layout whose structure fails, so the comparison with it is also a fault
here. It is written from the first layout that has the new structure.

``make check-ports-broken`` passed on the same layout. The damaged copies fail with the messages
that the damage predicts::

   port_structure: in_valid: register u_input_stage.valid_q is 315.7 um from its pin, limit 100 um
   port_structure: in_valid: cell input12099 (sg13g2_buf_8) between pin and register u_input_stage.valid_q is not planned
   port_structure: in_valid: differs from build/checks/ports/broken/swapped.def: here u_input_stage.valid_q (D): sg13g2_dlygate4sd2_1, there u_input_stage.valid_q (D): sg13g2_buf_8
   port_structure: in_valid: func.slow_1p08V_125C: setup slack -0.100 ns
   port_structure: out_valid: func.slow_1p08V_125C: no hold path

The comparison with committed cells was seen to fail once by hand, on the swapped copy against a
list written from the unchanged layout with every master of that layout allowed and a 5,000 um
limit. A DEF with an unknown section, a missing ``END NETS``, a wrong component count or a net
without its closing ``;`` stops the check with the line that it could not read.

The timer sessions of ``handoff/port_slacks.tcl`` read the constraints before the parasitics, so
the register chosen as the mean clock arrival comes from the tree without its wires. With the
parasitics read first, as the flat timing does, the func fast session gives port slacks about
0.04 ns different (``in_carrier[0]`` setup +4.066 instead of +4.104 ns, hold +0.195 instead of
+0.160 ns). The check keeps the hand-off's order, which its timing models share, and this is left
open.
