# Design setup

set_thread_count $::env(NUM_CORES)

# Read libraries for both corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

# Read the previous stage, or the netlist at the first
if {[info exists ::env(STAGE_INPUT)]} {
  read_db $::env(STAGE_INPUT)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
}

# Read constraints, with propagated clocks once the tree stands
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set_propagated_clock [all_clocks]
}

# Set wire parasitics and cell choice
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Save a stage as database and DEF
proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
  puts "saved $name"
}

# Report timing at the slow corner for setup and the fast corner for hold
proc report_stage {name} {
  set file $::env(REPORTS_DIR)/$name.timing.rpt
  report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 30 -format end > $file
  report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} >> $file
  report_checks -corner fast -path_delay min -sort_by_slack -group_path_count 10 -format end >> $file
  report_checks -corner fast -path_delay min -sort_by_slack -group_path_count 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area >> $file
  set setup [sta::format_time [sta::worst_slack_cmd max] 3]
  set tns [sta::format_time [sta::total_negative_slack_cmd max] 3]
  set hold [sta::format_time [sta::worst_slack_cmd min] 3]
  set summary "$name: setup wns $setup ns, tns $tns ns, hold wns $hold ns"
  set report [open $file a]
  puts $report $summary
  close $report
  puts $summary
}
