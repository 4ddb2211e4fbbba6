Check 1: floorplan check on a spoiled placement
===============================================

``scripts/check_floorplan.tcl`` holds the placed design and the flow's settings to the floorplan and
scan targets. To see it fail, the placed database of route 4 was copied and spoiled on purpose: FIFO
bank 3 turned to R90, ``tdo`` moved to the north edge, and the SCD pin of one scan register
disconnected. The check exits with an error and lists each fault::

   check_floorplan: FAIL  g_bank\[3\].u_fifo_bank.u_sram.u_macro is R90, R0 or MX
   check_floorplan: FAIL  g_bank\[3\].u_fifo_bank.u_sram.u_macro is flush east, with the east edge or its neighbour in the row
   check_floorplan: FAIL  4057 cells within 5 um of a macro
   check_floorplan: FAIL  test pins and rst_n on the south edge west of the macros
   check_floorplan: chain from scan_in[0] breaks after 202 registers
   check_floorplan: FAIL  chain lengths 492, 493, 493, 493, 493, 493, 493, 202, spread 59.03%, at most 2.0%
   check_floorplan: FAIL  3652 of 3943 registers on clk in the chains
   check_floorplan: FAILED, 8 checks

On the unspoiled database it passes::

   check_floorplan: pass  utilization 52.5% (cells 547129 um2, macros 1558625 um2), target 52.0 +- 2.0
   check_floorplan: pass  chain lengths 492, 493, 493, 493, 493, 493, 493, 493, spread 0.20%, at most 2.0%
   check_floorplan: pass  3943 of 3943 registers on clk in the chains
   check_floorplan: PASSED

The turned bank also overlaps its neighbours, which the check does not report as such; sign-off's
placement check covers overlaps.
