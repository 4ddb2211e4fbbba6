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

# Extract the routed wires and time them. The timer sees the extraction only through a SPEF.
# The technology LEF gives a resistance for the contact alone, and extraction takes the vias above as
# ideal without one, which put a deep path 0.48 ns later at sign-off than in the flow.
proc time_extracted {name} {
  foreach {layer ohms} $::env(CUT_RESISTANCE) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

# Read one corner's worst slack
proc corner_slack {corner delay} {
  return [sta::format_time [sta::worst_slack_scene [sta::find_corner $corner] $delay] 3]
}

# Report timing at the slow corner for setup and at both corners for hold
proc report_stage {name} {
  set file $::env(REPORTS_DIR)/$name.timing.rpt
  report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 30 -format end > $file
  report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} >> $file
  foreach corner {fast slow} {
    report_checks -corner $corner -path_delay min -sort_by_slack -group_path_count 20 -format end >> $file
    report_checks -corner $corner -path_delay min -sort_by_slack -group_path_count 3 >> $file
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area >> $file
  set setup [corner_slack slow max]
  set tns [sta::format_time [sta::total_negative_slack_cmd max] 3]
  set hold_fast [corner_slack fast min]
  set hold_slow [corner_slack slow min]
  set summary "$name: setup wns $setup ns, tns $tns ns, hold wns $hold_fast ns (fast), $hold_slow ns (slow)"
  set report [open $file a]
  puts $report $summary
  close $report
  puts $summary
}
