# Clock branches and port registers

# Follow the clock from a port through buffers, inverters and clock gates down to its sinks.
# Sinks below the first clock gate belong to that gate's branch, the others to the free branch.
proc clock_sinks {port gate_cell} {
  set sinks {}
  set queue [list [list [get_nets -of_objects [get_ports $port]] "$port free"]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net branch
    set queue [lrange $queue 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set ref [get_property $cell ref_name]
      set pin_name [get_property $pin lib_pin_name]
      if {$ref eq $gate_cell && $pin_name eq "CLK"} {
        set next $branch
        if {[string match "* free" $branch]} {
          set next [get_full_name $cell]
        }
        lappend queue [list [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] $next]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} $ref]} {
        lappend queue [list [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] $branch]
      } else {
        lappend sinks [list $branch $pin]
      }
    }
  }
  return $sinks
}

# Collect the early and late arrival of the rising clock edge at each sink.
# The timer gives a falling-edge register the arrival of the falling edge, half a period later.
proc arrivals {pins} {
  set early {}
  set late {}
  foreach pin $pins {
    lappend early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    lappend late [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  }
  return [list $early $late]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Find the clock pins of the registers that take the given inputs or drive the given outputs
proc port_clock_pins {inputs outputs} {
  set clock_pins {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_cells -of_objects [get_property $path endpoint]]
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
      lappend clock_pins [get_full_name $clock_pin]
    }
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"] {
      lappend clock_pins [get_full_name $clock_pin]
    }
  }
  set clock_pins [lsort -unique $clock_pins]
  if {[llength $clock_pins] == 0} {
    error "no register at the ports"
  }
  return $clock_pins
}

# Write one line a branch, then the registers at the ports
proc report_clock_branches {file gate_cell} {
  set out [open $file w]
  puts $out [format "%-44s %6s %8s %8s %8s %8s" branch sinks early_min early_max late_min late_max]
  foreach port {clk tck} {
    set by_branch [dict create]
    foreach sink [clock_sinks $port $gate_cell] {
      dict lappend by_branch [lindex $sink 0] [lindex $sink 1]
    }
    foreach branch [lsort [dict keys $by_branch]] {
      set pins [dict get $by_branch $branch]
      lassign [arrivals $pins] early late
      puts $out [format "%-44s %6d %8.3f %8.3f %8.3f %8.3f" $branch [llength $pins] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
        [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
    }
  }

  # Report the registers at the stream ports, then at every port that sign-off counts
  set stream [port_clock_pins \
    [get_ports {in_valid in_config in_carrier[*] in_i[*] in_q[*] out_ready}] \
    [get_ports {out_valid out_midpoint out_carrier[*] out_i[*] out_q[*]}]]
  set every [port_clock_pins \
    [get_ports {in_valid in_config in_carrier[*] in_i[*] in_q[*] out_ready scan_in[*]}] \
    [get_ports {out_valid out_midpoint out_carrier[*] out_i[*] out_q[*] scan_out[*]}]]
  foreach {name pins} [list "stream port registers" $stream "port registers" $every] {
    lassign [arrivals [get_pins $pins]] early late
    puts $out [format "%-44s %6d %8.3f %8.3f %8.3f %8.3f" $name [llength $pins] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
      [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
    set centre [mean $late]
    set deviation [tcl::mathfunc::max {*}[lmap time $late {expr {abs($time - $centre)}}]]
    set furthest [lindex $pins [lsearch -exact [lmap time $late {expr {abs($time - $centre)}}] $deviation]]
    puts $out [format "%s: mean late arrival %.3f ns, spread %.3f ns, furthest from the mean %.3f ns (%s)" \
      $name $centre [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] $deviation $furthest]
  }

  # Report the window over every sink of the port clock
  set pins {}
  foreach sink [clock_sinks clk $gate_cell] {
    lappend pins [lindex $sink 1]
  }
  lassign [arrivals $pins] early late
  puts $out [format "every sink of clk: %d, earliest %.3f ns, latest %.3f ns, window %.3f ns" [llength $pins] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
    [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]]
  close $out
}
