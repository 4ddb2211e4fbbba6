Route 1: first route to GDS
===========================

The first full pass went from the netlist to a merged GDS in about seven minutes. The clock tree met
setup after repair (+0.402 ns) and hold with the 0.1 ns margin. Detailed routing ended with no router
violations and no antenna violations after 2.6 minutes. The extracted timing missed setup::

   route (extracted): setup wns -0.986 ns, tns -1.389 ns, hold wns 0.053 ns

   Startpoint: u_burst_processor.u_coefficient_store.g_macro[0].u_sram.u_macro
   Endpoint:   u_mbist_controller.small_all_ones_q[5]$_DFF_PN0_
    5.47    8.09 ^ ...g_macro[0].u_sram.u_macro/A_DOUT[50]
    1.23    9.32 ^ max_cap12094/X (sg13g2_buf_1)      0.26 pF, 1.67 ns slew
    1.50   10.82 ^ rebuffer2565/X (sg13g2_buf_1)      0.21 pF, 1.33 ns slew

The cause is in two parts. The BIST engine compares the raw DOUT of all seven 64x64 macros in one
place, so 448 read-data nets run up to 1.2 mm from the macro stack to ``u_mbist_controller`` and are
reduced in the cycle of the macro read. The layout then drove those long wires with the smallest
buffer. The wire length was fixed in route 2; the RTL cause is listed for the designers.

Global routing showed the hot spot of the floorplan at the west end of the channel between context
macros 2 and 3::

   [INFO GRT-9010] 3182 gcell edges exceed the adjusted capacity by 8855 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (921.6, 1008.0) (950.4, 1036.8) um: 129% of what detailed routing can fill
   [WARNING GRT-9014] 4 gcell edges have more wires than free tracks.

The four overfull edges came from the incremental route after antenna repair. Each 64x64 macro has
about 150 connected nets, so a pair sends about 300 west, and the BIST read-back adds a second,
westward branch to every DOUT net. The channel's horizontal capacity after the layer adjustments
(Metal3 0.5, Metal5 0.15) is about 270 tracks.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - placement
     - +0.050
     - 0.000
     - (before tree)
   * - clock tree, repaired
     - +0.402
     - 0.000
     - +0.100
   * - global route, repaired
     - -0.318
     - -0.682
     - +0.101
   * - routed, extracted
     - -0.986
     - -1.389
     - +0.053

The clock tree of ``clk`` has 3,989 sinks, 1,307 buffers, 21 levels and 2.4 to 3.3 ns of latency. The
tree builder spends up to 10% of the period on skew (954 ps) where it helps timing. Each macro's clock
arrives 0.3 to 0.6 ns before the register that captures its data. Port skew was not checked.
