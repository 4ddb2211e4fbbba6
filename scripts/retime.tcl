# Re-timing of a layout at another core period

set mode $::env(SIGNOFF_MODE)
set corner $::env(RETIME_CORNER)
set report_dir $::env(REPORT_DIR)
set spef $::env(SPEF_FILE)
set period $::env(CORE_PERIOD_NS)
set name "$mode $corner $period ns"
file mkdir $report_dir

proc fail {message} {
  puts "retime: $::name, $message"
  puts "retime: $::name FAIL"
  exit 1
}

if {$corner ni {slow fast}} {
  fail "RETIME_CORNER must be slow (setup) or fast (hold)"
}
# Read a layout stage's database with the flow's wire estimates, or the final netlist with
# extracted parasitics
set stage_db [expr {[info exists ::env(STAGE_DB)] ? $::env(STAGE_DB) : ""}]
set inputs [concat $::env(CORNER_LIB_FILES) [list $::env(SDC_FILE)]]
if {$stage_db ne ""} {
  lappend inputs $stage_db $::env(PLATFORM_DIR)/setRC.tcl
} else {
  lappend inputs $::env(NETLIST) $spef
}
foreach file $inputs {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# Read the corner's views
foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}

if {$stage_db ne ""} {
  # Estimate the stage's wires as the flow does, with ideal clocks before the tree
  read_db $stage_db
  puts "retime: $name, stage database $stage_db"
  set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? 1 : 0}]
  read_sdc $::env(SDC_FILE)
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  if {$spef ne ""} {
    read_spef $spef
    puts "retime: $name, wires from $spef, clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    puts "retime: $name, wires estimated from placement, clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"
  }
} else {
  # Read the layout's netlist
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
  puts "retime: $name, netlist $::env(NETLIST)"

  # Read the parasitics, then the constraints with the tree built, as sign-off does
  puts "retime: $name, parasitics $spef"
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]

  # Read the parasitics again. The mean clock arrival in the constraints reduced each net's load
  # before set_load, and only a new read of the wires brings the port loads in.
  read_spef $spef
}

# Time the asynchronous clears for recovery and removal, and the clock gates' enables
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Require parasitics on every net that drives something, where they were extracted
if {$stage_db eq ""} {
  source [file join [file dirname [info script]] annotation.tcl]
  if {[catch {unannotated_drivers $report_dir/annotation.rpt} counts]} {
    fail $counts
  }
  lassign $counts unannotated partial idle
  if {$unannotated > 0 || $partial > 0} {
    fail "$unannotated drivers have no parasitics and $partial have only some"
  }
}

proc ns {value} {
  format %.6f $value
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return -
  }
  return [get_name $clock]
}

# Loads on the net of a driving pin: instance inputs and output ports
proc fanout {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    return 0
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  return $loads
}

# Clock arrival at the launching register or macro: the latest edge at its clock pins that comes
# before the start. Macros are clocked on the rising edge only.
proc launch_arrival {start arrival} {
  if {[get_property $start is_port]} {
    return $arrival
  }
  set instance [get_property $start instance]
  set edges {arrival_max_rise arrival_max_fall}
  if {[get_property $instance is_memory] || [get_property $instance is_macro]} {
    set edges {arrival_max_rise}
  }
  set launch ""
  foreach clock_pin [get_pins -quiet -of_objects $instance -filter "is_register_clock == 1"] {
    foreach edge $edges {
      set at [get_property $clock_pin $edge]
      if {$at ne "" && $at <= $arrival + 1e-6 && ($launch eq "" || $at > $launch)} {
        set launch $at
      }
    }
  }
  if {$launch eq ""} {
    return $arrival
  }
  return $launch
}

# Depth, delays and fanout of a path's data part, from its points
proc path_row {end} {
  set points [get_property $end points]
  set first [lindex $points 0]
  set start [get_property $first pin]
  set start_arrival [get_property $first arrival]
  set cell [expr {$start_arrival - [launch_arrival $start $start_arrival]}]
  set wire 0.0
  set repeaters 0.0
  set depth 0
  set buffers 0
  set widest [fanout $start]
  set widest_pin [get_full_name $start]
  set previous $first
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set from [get_property $previous pin]
    set step [expr {[get_property $point arrival] - [get_property $previous arrival]}]
    set through_cell [expr {![get_property $pin is_port] && ![get_property $from is_port] &&
      [get_property $from direction] eq "input" && [get_property $pin direction] eq "output" &&
      [get_full_name [get_property $from instance]] eq [get_full_name [get_property $pin instance]]}]
    if {$through_cell} {
      set cell [expr {$cell + $step}]
      incr depth
      set instance [get_property $pin instance]
      if {[get_property $instance is_buffer] || [get_property $instance is_inverter]} {
        incr buffers
        set repeaters [expr {$repeaters + $step}]
      }
      set loads [fanout $pin]
      if {$loads > $widest} {
        set widest $loads
        set widest_pin [get_full_name $pin]
      }
    } else {
      set wire [expr {$wire + $step}]
    }
    set previous $point
  }
  list $depth $buffers [ns $cell] [ns $repeaters] [ns $wire] [ns [expr {$cell + $wire}]] $widest $widest_pin
}

proc end_row {end} {
  list [$end check_role] [ns [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]] [clock_name [get_property $end startpoint_clock]] \
    [clock_name [get_property $end endpoint_clock]]
}

proc write_table {file header rows} {
  set channel [open $file w]
  puts $channel [join $header \t]
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel
}

set end_header {role slack_ns startpoint endpoint start_clock end_clock}
set path_header [concat $end_header {depth buffers cell_ns buffer_ns wire_ns data_ns fanout fanout_pin}]

if {$corner eq "slow"} {
  # Write the worst late path of every endpoint
  set rows {}
  set failing {}
  foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
    set row [end_row $end]
    lappend rows $row
    if {[get_property $end slack] < 0} {
      lappend failing [concat $row [path_row $end]]
    }
  }
  write_table $report_dir/endpoints.tsv $end_header $rows
  write_table $report_dir/failing.tsv $path_header [lsort -real -index 1 $failing]
  puts "retime: $name, [llength $rows] endpoints, [llength $failing] with negative setup slack"

  # Write the macros and the worst path through each macro output
  set macros {}
  set outputs {}
  foreach instance [get_cells -quiet *] {
    if {[get_property $instance is_memory] || [get_property $instance is_macro]} {
      lappend macros [list [get_full_name $instance] [get_property $instance ref_name]]
      foreach pin [get_pins -quiet -of_objects $instance -filter "direction == output"] {
        lappend outputs $pin
      }
    }
  }
  if {[llength $macros] == 0} {
    fail "the netlist has no macros"
  }
  write_table $report_dir/macros.tsv {instance master} $macros
  set reads {}
  foreach end [find_timing_paths -through $outputs -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
    lappend reads [concat [end_row $end] [path_row $end]]
  }
  write_table $report_dir/macro_reads.tsv $path_header $reads
  puts "retime: $name, [llength $macros] macros, [llength $reads] endpoints read from their outputs"

  report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 4 > $report_dir/setup.rpt
} else {
  # Write the worst early path of every endpoint
  set rows {}
  set failing 0
  foreach end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
    lappend rows [end_row $end]
    if {[get_property $end slack] < 0} {
      incr failing
    }
  }
  write_table $report_dir/endpoints.tsv $end_header $rows
  puts "retime: $name, [llength $rows] endpoints, $failing with negative hold slack"
  report_checks -path_delay min -group_path_count 1 -fields {fanout cap slew} -digits 4 > $report_dir/hold.rpt
}

# Write the summary of the session
set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set worst [sta::worst_slack_cmd $side]
if {$worst > 1e20} {
  fail "no constrained path"
}
set total [sta::total_negative_slack_cmd $side]
set summary "$check worst [format %.6f [expr {$worst * 1e9}]] ns, total [format %.6f [expr {$total * 1e9}]] ns, [llength $rows] endpoints"
set file [open $report_dir/summary.txt w]
puts $file "$mode $corner $period $summary"
close $file
puts "retime: $name, $summary"
puts "retime: $name done"
