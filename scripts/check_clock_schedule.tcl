# Clock schedule and clock tree of a layout stage

source [file join [file dirname [info script]] .. flow setup.tcl]

# Time the stage's wires: the routes' own extraction where the stage has one, else the placement
if {[info exists ::env(SCHEDULE_SPEF)] && $::env(SCHEDULE_SPEF) ne ""} {
  if {![file exists $::env(SCHEDULE_SPEF)]} {
    error "check_clock_schedule: parasitics $::env(SCHEDULE_SPEF) are missing"
  }
  read_spef $::env(SCHEDULE_SPEF)
  set wires "parasitics $::env(SCHEDULE_SPEF)"
} else {
  estimate_parasitics -placement
  set wires "placement estimates"
}
puts "check_clock_schedule: $::env(STAGE_INPUT) with $wires, slow corner"

# Rising arrivals at the clock pins of the named registers that a macro's outputs reach
proc capture_arrival {inst registers} {
  set outputs [get_pins -of_objects [get_cells $inst] -filter "direction == output"]
  set arrivals {}
  foreach path [find_timing_paths -from $outputs -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_cells -of_objects [get_property $path endpoint]]
    if {![string match $registers [get_full_name $cell]]} {
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
      lappend arrivals [get_property $clock_pin arrival_max_rise]
    }
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Compare each scheduled pin's lead over its capture registers with the schedule
set failures 0
set checked 0
if {$::env(CLOCK_SCHEDULE) eq ""} {
  puts "check_clock_schedule: FAIL, the level gives no clock schedule"
  exit 1
}
foreach entry $::env(CLOCK_SCHEDULE) {
  if {[llength $entry] != 5} {
    puts "check_clock_schedule: FAIL, schedule entry {$entry} is not {instances pin lead tolerance registers}"
    exit 1
  }
  lassign $entry pattern pin_name lead tolerance registers
  set pins [get_pins -quiet "$pattern/$pin_name"]
  if {[llength $pins] == 0} {
    puts "check_clock_schedule: FAIL, no pin matches $pattern/$pin_name"
    incr failures
    continue
  }
  foreach pin $pins {
    set name [get_full_name $pin]
    set arrivals [capture_arrival [get_full_name [get_cells -of_objects $pin]] $registers]
    if {[llength $arrivals] == 0} {
      puts "check_clock_schedule: FAIL, the outputs of $name's macro reach no register of $registers"
      incr failures
      continue
    }
    set capture [mean $arrivals]
    set arrival [get_property $pin arrival_max_rise]
    set measured [expr {$capture - $arrival}]
    set verdict PASS
    if {abs($measured - $lead) > $tolerance} {
      set verdict FAIL
      incr failures
    }
    puts [format "check_clock_schedule: %s at %.3f ns, %d capture registers from %.3f to %.3f ns, mean %.3f ns, lead %.3f ns, schedule %.2f +- %.2f ns: %s" \
      $name $arrival [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $capture \
      $measured $lead $tolerance $verdict]
    incr checked
  }
}

# Record the insertion delay and the spread of clk at every register and macro
set register_arrivals {}
set macro_arrivals {}
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
  set clocks [get_property $pin clocks]
  if {[lsearch -exact [lmap clock $clocks {get_name $clock}] clk] < 0} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {[get_property [get_cells -of_objects $pin] is_memory]} {
    lappend macro_arrivals $arrival
  } else {
    lappend register_arrivals $arrival
  }
}
foreach {kind values} [list registers $register_arrivals macros $macro_arrivals] {
  if {[llength $values] == 0} {
    puts "check_clock_schedule: FAIL, clk reaches no $kind"
    incr failures
    continue
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "check_clock_schedule: clk at %d %s, insertion delay %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
    [llength $values] $kind $low $high [mean $values] [expr {$high - $low}]]
}

if {$failures > 0 || $checked == 0} {
  puts "check_clock_schedule: FAIL, $failures misses in $checked scheduled pins"
  exit 1
}
puts "check_clock_schedule: PASS, $checked scheduled pins"
