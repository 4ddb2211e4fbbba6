# Detailed routing

source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)

# Route in detail. The router cures antenna violations itself; diodes go only where some remain.
detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/route_drc.rpt \
  -verbose 1
if {[check_antennas -report_file $::env(REPORTS_DIR)/route_antenna.rpt] > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_placement
  detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/route_drc.rpt \
    -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/route_antenna.rpt
}

# Save before extraction, which drops the router's patches
save_stage route

# Time the routed design on extracted wires
time_extracted route
report_stage route
