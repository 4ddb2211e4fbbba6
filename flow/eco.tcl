# Engineering change on the finished layout

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reroute.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)

# Take the fillers out, so that repair has room in the rows
remove_fillers
repair_routed eco

# Fill the rows again and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
save_stage eco

# Time the changed layout on extracted wires
time_extracted eco
report_stage eco
check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna.rpt
