# Clock schedule of the macros

# Each entry of CLOCK_SCHEDULE names macros, their clock pin, how long before their capture
# registers the pin must take the clock, in ns at the slow corner, and the capture registers:
# {instances pin lead tolerance registers}. The capture registers are those of the named ones that
# the macro's outputs reach first, so that registers which only BIST reads stay out of the mean. A macro that leads is fed
# from a buffer beside its clock pin whose input taps the tree higher up, never above the macro's own
# clock gate, since the gate's enable must keep holding the macro's clock.

# Return the mean rising-edge arrival at the clock pins of the registers that a macro's outputs reach
proc capture_arrival {inst registers} {
  set outputs [get_pins -of_objects [get_cells $inst] -filter "direction == output"]
  set arrivals {}
  foreach path [find_timing_paths -from $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_cells -of_objects [get_property $path endpoint]]
    if {![string match $registers [get_full_name $cell]]} {
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
      lappend arrivals [get_property $clock_pin arrival_max_rise]
    }
  }
  if {[llength $arrivals] == 0} {
    error "clock schedule: the outputs of $inst reach no register"
  }
  return [list [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}] [llength $arrivals]]
}

# Return the driver of a clock pin's net when it is a buffer of the tree or a clock gate, else nothing
proc tree_driver {pin} {
  set net [get_nets -of_objects [get_pins $pin]]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set ref [get_property [get_cells -of_objects $driver] ref_name]
    if {[regexp {^sg13g2_buf_} $ref] || $ref eq $::env(CLOCK_GATE_CELL)} {
      return $driver
    }
  }
  return ""
}

set block [ord::get_db_block]
set scheduled 0
foreach entry $::env(CLOCK_SCHEDULE) {
  if {[llength $entry] != 5} {
    error "clock schedule: entry {$entry} is not {instances pin lead tolerance registers}"
  }
  lassign $entry pattern pin_name lead tolerance registers
  set insts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend insts $inst
    }
  }
  if {[llength $insts] == 0} {
    error "clock schedule: no macro matches $pattern"
  }
  foreach inst $insts {
    set name [$inst getName]
    set clock_pin "$name/$pin_name"
    lassign [capture_arrival $name $registers] capture count
    set target [expr {$capture - $lead}]
    set arrival [get_property [get_pins $clock_pin] arrival_max_rise]

    # List the tree's drivers above the pin, up to its clock gate or the root
    set chain {}
    set pin $clock_pin
    while {[set driver [tree_driver $pin]] ne ""} {
      lappend chain $driver
      set cell [get_cells -of_objects $driver]
      if {[get_property $cell ref_name] eq $::env(CLOCK_GATE_CELL)} {
        break
      }
      set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    if {[llength $chain] == 0} {
      error "clock schedule: no tree buffer drives $clock_pin"
    }

    # Start at the lowest driver whose arrival leaves room for the new buffer
    set level [expr {[llength $chain] - 1}]
    for {set index 0} {$index < [llength $chain]} {incr index} {
      if {[get_property [lindex $chain $index] arrival_max_rise] + $::env(CLOCK_SCHEDULE_STEP) <= $target} {
        set level $index
        break
      }
    }

    # Feed the pin from a buffer beside it, on the net that the chosen driver drives
    set box [[$inst findITerm $pin_name] getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {[$box yMin] - [ord::microns_to_dbu 4]}]]]
    if {[$inst getOrient] eq "MX"} {
      lset location 1 [ord::dbu_to_microns [expr {[$box yMax] + [ord::microns_to_dbu 4]}]]
    }
    set buffer [insert_buffer -buffer_cell $::env(CLOCK_SCHEDULE_CELL) -load_pins [list [get_pins $clock_pin]] \
      -location $location -buffer_name "clock_schedule_$scheduled" -net_name "clock_schedule_$scheduled"]
    set buffer_input [[$block findInst [get_full_name $buffer]] findITerm A]

    # Move the tap a level at a time until the lead is within its tolerance, and keep the best
    set tried [dict create]
    while {1} {
      $buffer_input disconnect
      $buffer_input connect [[sta::sta_to_db_pin [lindex $chain $level]] getNet]
      estimate_parasitics -placement
      set measured [expr {[lindex [capture_arrival $name $registers] 0] - [get_property [get_pins $clock_pin] arrival_max_rise]}]
      dict set tried $level $measured
      if {abs($measured - $lead) <= $tolerance} {
        break
      }
      set next [expr {$measured < $lead ? $level + 1 : $level - 1}]
      if {$next < 0 || $next >= [llength $chain] || [dict exists $tried $next]} {
        break
      }
      set level $next
    }
    set best $level
    dict for {tap value} $tried {
      if {abs($value - $lead) < abs([dict get $tried $best] - $lead)} {
        set best $tap
      }
    }
    if {$best != $level} {
      $buffer_input disconnect
      $buffer_input connect [[sta::sta_to_db_pin [lindex $chain $best]] getNet]
    }
    set_dont_touch $buffer
    puts [format "clock schedule: %s fed from %s, %d levels up, lead %.3f ns where %.2f is asked (%d capture registers at %.3f ns, pin before at %.3f ns)" \
      $clock_pin [[[sta::sta_to_db_pin [lindex $chain $best]] getNet] getName] [expr {$best + 1}] [dict get $tried $best] \
      $lead $count $capture $arrival]
    incr scheduled
  }
}
detailed_placement
estimate_parasitics -placement

# Report each scheduled pin's lead over its capture registers
foreach entry $::env(CLOCK_SCHEDULE) {
  lassign $entry pattern pin_name lead tolerance registers
  foreach pin [get_pins -quiet "$pattern/$pin_name"] {
    set inst [get_full_name [get_cells -of_objects $pin]]
    lassign [capture_arrival $inst $registers] capture count
    set arrival [get_property $pin arrival_max_rise]
    puts [format "clock schedule: %s at %.3f ns, capture registers at %.3f ns, lead %.3f ns (schedule %.2f)" \
      [get_full_name $pin] $arrival $capture [expr {$capture - $arrival}] $lead]
  }
}
