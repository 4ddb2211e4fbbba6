# Engineering change on the finished layout

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reroute.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)

# Size up each clock buffer whose sinks see more slew than ECO_CLOCK_SLEW at the slow corner, where a
# level asks for it. Repair leaves the clock nets alone, and one leaf wire of the grade gave its two
# registers 0.23 ns at the slow corner and 0.159 ns at the typical one, over sign-off's 0.15 ns there.
if {$::env(ECO_CLOCK_SLEW) ne ""} {
  proc ::eco_before_repair {} {
    set sizes $::env(CTS_BUF_LIST)
    set nets [lsort -unique [lmap pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
      get_full_name [get_nets -of_objects $pin]
    }]]
    set sized 0
    foreach name $nets {
      set net [get_nets $name]
      set worst 0.0
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      }
      if {$worst <= $::env(ECO_CLOCK_SLEW)} {
        continue
      }
      set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
      set master [get_property $driver ref_name]
      set index [lsearch -exact $sizes $master]
      if {$index < 0 || $index == [llength $sizes] - 1 || [[[ord::get_db_block] findInst [get_full_name $driver]] isDoNotTouch]} {
        puts [format "eco: clock net %s has %.3f ns of slew, and its driver %s (%s) stays" $name $worst [get_full_name $driver] $master]
        continue
      }
      replace_cell $driver [lindex $sizes [expr {$index + 1}]]
      puts [format "eco: clock net %s has %.3f ns of slew, driver %s now %s" $name $worst [get_full_name $driver] [lindex $sizes [expr {$index + 1}]]]
      incr sized
    }
    puts "eco: $sized clock buffers sized up"
  }
}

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
