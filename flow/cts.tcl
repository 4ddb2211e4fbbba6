# Clock tree

source [file join [file dirname [info script]] setup.tcl]

# Build the trees of clk and tck.
# Liberty's fanout limit of 8 binds clock nets too, so no leaf cluster may hold more than 8 sinks.
estimate_parasitics -placement
set tree_options [list \
  -buf_list $::env(CTS_BUF_LIST) \
  -root_buf $::env(CTS_ROOT_BUF) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE)]
if {[info exists ::env(CTS_EXTRA_ARGS)]} {
  lappend tree_options {*}$::env(CTS_EXTRA_ARGS)
}
clock_tree_synthesis {*}$tree_options
detailed_placement

# Read the constraints again behind the tree, so that port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage cts_tree

# Record the tree: skew, and each macro's clock against the latest register that captures its data
set file $::env(REPORTS_DIR)/cts.clock.rpt
report_clock_skew -setup > $file
report_clock_skew -hold >> $file
report_check_types -max_fanout -max_slew -violators >> $file
set report [open $file a]
puts $report "\nmacro clock pin, its latency, latency at the capturing register, capturing register"
foreach cell [list $::env(FIFO_MACRO) $::env(SMALL_MACRO)] {
  foreach pin [get_pins -quiet -of_objects [get_cells -filter "ref_name == $cell" *] -filter "is_clock == 1"] {
    set paths [with_output_to_variable text {
      report_checks -from $pin -path_delay max -corner slow -format full_clock_expanded
    }]
    set name [get_full_name $pin]
    set endpoint ""
    regexp {Endpoint: (\S+)} $text -> endpoint
    set launch ""
    set capture ""
    foreach line [split $text "\n"] {
      if {[regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+\^\s+(\S+)} $line -> time point]} {
        if {$point eq $name && $launch eq ""} {
          set launch $time
        } elseif {$endpoint ne "" && [string first "$endpoint/" $point] == 0 && $launch ne ""} {
          set capture [format %.2f [expr {$time - [get_property [get_clocks clk] period]}]]
        }
      }
    }
    if {$launch ne ""} {
      puts $report [format "%-70s %6s %6s %s" $name $launch $capture $endpoint]
    }
  }
}
close $report

# Repair setup, then hold with a margin that the macros' inputs need at the fast corner
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
save_stage cts
