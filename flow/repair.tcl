# Repair after routing

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reroute.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
repair_routed repair
save_stage repair

# Time the repaired design on extracted wires
time_extracted repair
report_stage repair
