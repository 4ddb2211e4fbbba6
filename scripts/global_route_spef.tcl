# Global route estimates of a saved stage

source [file join [file dirname [info script]] .. flow setup.tcl]

# Route the stage globally again, as the flow does, and write the routes' estimates
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment Metal1 $::env(GRT_ADJUST_METAL1)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(GRT_ADJUST_UPPER)
global_route
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/global_route.spef
puts "global_route_spef: estimates of [file tail $::env(STAGE_INPUT)] in $::env(RESULTS_DIR)/global_route_*.spef"
