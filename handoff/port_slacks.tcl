# Worst setup and hold slack at each port, of the block or of its timing model in a wrapper

set corner $::env(HANDOFF_CORNER)
set form $::env(PORT_TIMING)
set name "$form $corner"
puts "port_slacks: $name, constraints $::env(SDC_FILE)"

proc fail {message} {
  puts "port_slacks: $::name, $message"
  puts "port_slacks: $::name FAIL"
  exit 1
}

foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

if {$form eq "flat"} {
  # Read the final layout, the constraints and the parasitics, as the flat timing does
  read_db $::env(FINAL_DB)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  read_spef $::env(SPEF_FILE)
  source [file join [file dirname [info script]] .. scripts annotation.tcl]
  if {[catch {unannotated_drivers $::env(REPORT_DIR)/annotation.$corner.rpt} counts]} {
    fail $counts
  }
  lassign $counts unannotated partial idle
  if {$unannotated > 0 || $partial > 0} {
    fail "$unannotated drivers have no parasitics and $partial have only some"
  }
} elseif {$form eq "model"} {
  # Read the model and place it in a wrapper with the block's ports, as an integrator would
  read_liberty $::env(MODEL_FILE)
  read_verilog $::env(WRAPPER_FILE)
  link_design kottayam_str_wrapper
  read_sdc $::env(SDC_FILE)
} else {
  fail "PORT_TIMING is flat or model"
}

# Find the worst slack of the paths that start or end at a port
proc worst_slack {port direction delay} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  }
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.3f $worst]
}

# Write one line a port: name, setup slack, hold slack
set table $::env(REPORT_DIR)/$form.$corner.txt
set file [open $table w]
set timed 0
set ports {}
foreach port [get_ports *] {
  lappend ports [list [get_name $port] $port]
}
foreach entry [lsort -dictionary -index 0 $ports] {
  lassign $entry port_name port
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  set setup [worst_slack $port $direction max]
  set hold [worst_slack $port $direction min]
  puts $file "$port_name $setup $hold"
  if {$setup ne "none" || $hold ne "none"} {
    incr timed
  }
}
close $file
puts "port_slacks: $name, $timed ports timed, wrote $table"

# Write the wrapper that holds the model, with the block's ports
if {$form eq "flat"} {
  set directions {}
  set indices {}
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
      continue
    }
    set base [get_name $port]
    if {[regexp {^(.*)\[(\d+)\]$} $base -> base index]} {
      dict lappend indices $base $index
    }
    dict set directions $base $direction
  }
  set file [open $::env(WRAPPER_FILE) w]
  puts $file "// Wrapper of the timing model, written by handoff/port_slacks.tcl"
  puts $file "module kottayam_str_wrapper ([join [dict keys $directions] {, }]);"
  set connections {}
  dict for {base direction} $directions {
    set range ""
    if {[dict exists $indices $base]} {
      set bits [dict get $indices $base]
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    puts $file "  $direction $range$base;"
    lappend connections ".$base\($base\)"
  }
  puts $file "  $::env(DESIGN_NAME) u_block ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  puts "port_slacks: $name, wrote $::env(WRAPPER_FILE)"
}
