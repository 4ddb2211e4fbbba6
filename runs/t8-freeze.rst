RTL freeze of kottayam_str_t8
=============================

The derivative's RTL is frozen at the netlist of t8-synth-1:

::

   rtl/ as at commit 9893ccd, with rtl/kottayam_str_t8.sv from c90060c (TAPS = 8 on the block, no logic)
   build/kottayam_str_t8/synth/kottayam_str_t8.v  sha256 b0357df845f7ec1aef41126989ab48797077aa30838734bd9184bc3f9c91dd41
   40,944 standard cells and 16 macros

The first pass needed no change of the RTL. Placed timing at the slow corner
was -0.038 ns (t8-route-1), the whole run passed its timing checks, and the
review of the derivative (``doc/design_review.rst``, rows 53 to 61) found its
faults in the testbench, the scripts and the interface text, not in the RTL.
The one RTL weakness it found, a second coefficient row that arrives within
``TAPS`` beats of the first, holds at every size; the interface now forbids it
and the design's assertion stops a simulation that breaks the rule, and a fix
in the RTL would change the 6-tap design. A later RTL change needs a reason
from a report, a review or a failing test.

Outline
-------

The outline rule of the specification (cell area with the scan flops' extra
area and 8%, plus the macros, at 52% of the core, 1.4 tall to 1 wide, width
snapped up to the 0.48 um site and height up to the 3.78 um row) gives from
this netlist:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Die
     - 1,825.92 by 2,551.50 um
   * - Die area
     - 4,658,835 um2 (4,658,834.88)
   * - Core
     - 1,810.56 by 2,536.38 um, 4,592,268 um2, margins 7.68 and 7.56 um
   * - Utilization at freeze
     - 52.0% planned (48.9% by the netlist alone); 54.5% in the first layout
       after the tree and repair

``flow/kottayam_str_t8.settings`` now fixes ``CORE_WIDTH`` and ``CORE_HEIGHT``
at these values, and ``scripts/check_floorplan.tcl`` holds the level to them
and to a die of 4,658,300 to 4,659,400 um2. The floorplan from the fixed
setting is identical to the one the rule gave (DEF compared from ``DIEAREA``
on). The limits file of the level gives no outline goal yet; the
specification's Derivative at 8 taps section states the outline.
