# Repair on routed wires

# Record each cell's master, place and nets
proc layout_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient] $nets]
  }
  return $state
}

# Find the nets on cells that are new, moved or resized, the nets of pins connected anew, and the nets
# of cells that are gone. A macro with one pin connected anew keeps the wires of its other pins.
proc touched_nets {before} {
  set block [ord::get_db_block]
  set after [layout_state]
  set names {}
  dict for {name entry} $after {
    if {![dict exists $before $name]} {
      lappend names {*}[lindex $entry 4]
      continue
    }
    set old [dict get $before $name]
    if {[lrange $old 0 3] ne [lrange $entry 0 3]} {
      lappend names {*}[lindex $entry 4] {*}[lindex $old 4]
      continue
    }
    foreach old_net [lindex $old 4] new_net [lindex $entry 4] {
      if {$old_net ne $new_net} {
        lappend names $old_net $new_net
      }
    }
  }
  dict for {name entry} $before {
    if {![dict exists $after $name]} {
      lappend names {*}[lindex $entry 4]
    }
  }
  set nets {}
  foreach name [lsort -unique $names] {
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

# Repair limits, setup and hold on extracted wires, then route what the repairs touched again
# ECO_SPEF may name a SPEF for each corner (slow FILE fast FILE), such as those of a sign-off run.
proc repair_routed {stage} {
  set cap_margin $::env(CAP_MARGIN)
  set slew_margin $::env(SLEW_MARGIN)
  set setup_margin $::env(SETUP_SLACK_MARGIN)
  set hold_margin $::env(HOLD_SLACK_MARGIN)
  if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
    foreach {corner file} $::env(ECO_SPEF) {
      read_spef -corner $corner $file
    }
    set cap_margin $::env(ECO_CAP_MARGIN)
    set slew_margin $::env(ECO_SLEW_MARGIN)
    set setup_margin $::env(ECO_SETUP_MARGIN)
    set hold_margin $::env(ECO_HOLD_MARGIN)
  } else {
    time_extracted ${stage}_before
  }
  report_stage ${stage}_before
  set before [layout_state]

  # Let the change's own script edit the layout first, so that its cells count as touched
  if {[llength [info procs ::eco_before_repair]] > 0} {
    ::eco_before_repair
  }

  set options {}
  if {[info exists ::env(ROUTED_REPAIR_ARGS)]} {
    set options $::env(ROUTED_REPAIR_ARGS)
  }
  global_route -start_incremental
  repair_design -cap_margin $cap_margin -slew_margin $slew_margin
  repair_timing -setup -setup_margin $setup_margin {*}$options
  repair_timing -hold -hold_margin $hold_margin {*}$options

  # Legalize the new and resized cells around the others, which keep their wires
  set held {}
  dict for {name entry} [layout_state] {
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [lindex $entry 0]} {
      set inst [[ord::get_db_block] findInst $name]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Take the wires off every touched net, so that the router lays them anew from fresh guides
  set nets [touched_nets $before]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "$stage: [llength $nets] nets routed again"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$stage.rpt

  detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/${stage}_drc.rpt \
    -verbose 1
  if {[check_antennas -report_file $::env(REPORTS_DIR)/${stage}_antenna.rpt] > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_placement
    detailed_route \
      -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
      -top_routing_layer $::env(MAX_ROUTING_LAYER) \
      -output_drc $::env(REPORTS_DIR)/${stage}_drc.rpt \
      -verbose 1
    check_antennas -report_file $::env(REPORTS_DIR)/${stage}_antenna.rpt
  }
}
