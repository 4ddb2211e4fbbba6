# Global routing

source [file join [file dirname [info script]] setup.tcl]

# Keep signals on Metal1 to Metal5 and leave room on the crowded lower layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment Metal1 $::env(GRT_ADJUST_METAL1)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(GRT_ADJUST_UPPER)

# Route globally
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# Repair limits, timing and antennas on the global routes, then route again what the repairs touched.
# Hold is repaired last and with a margin, since the SRAM inputs need about 1 ns of hold at the slow corner.
# A level may repeat the round: rerouting round the congestion moves nets that the repair had timed.
for {set round 1} {$round <= $::env(GRT_REPAIR_ROUNDS)} {incr round} {
  global_route -start_incremental
  repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
  if {$::env(READ_REPEATER_MACROS) ne ""} {
    source [file join [file dirname [info script]] read_repeaters.tcl]
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repaired.rpt
  if {$round < $::env(GRT_REPAIR_ROUNDS)} {
    estimate_parasitics -global_routing
    report_stage global_route_repaired_$round
  }
}
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/global_route.spef
report_stage global_route_repaired
save_stage global_route
