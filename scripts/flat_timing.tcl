# Flat timing of the top in one mode and corner

set mode $::env(SIGNOFF_MODE)
set corner $::env(TIMING_CORNER)
set report_dir $::env(REPORT_DIR)
set spef $::env(SPEF_FILE)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
file mkdir $report_dir
set name "$mode $corner"

proc fail {message} {
  puts "timing: $::name, $message"
  puts "timing: $::name FAIL"
  exit 1
}

# Read the corner's views, cells from the layout platform and macros from the kit
switch $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set macro_corner slow_1p08V_125C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set macro_corner fast_1p32V_m55C
  }
  default {
    fail "unknown corner, use slow or fast"
  }
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_$macro_corner.lib
}

# Time the asynchronous clears for recovery and removal, and the clock gates' enables
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the netlist, the constraints of the mode and the parasitics
foreach file [list $::env(NETLIST) $spef] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
puts "timing: $name, netlist $::env(NETLIST)"
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
puts "timing: $name, parasitics $spef"
read_spef $spef

# Read the constraints after the parasitics, since the port budgets take the mean clock arrival
# from the extracted tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Require parasitics on every net that drives something
source [file join [file dirname [info script]] annotation.tcl]
if {[catch {unannotated_drivers $report_dir/annotation.rpt} counts]} {
  fail $counts
}
lassign $counts unannotated partial idle
puts "timing: $name, $idle outputs that drive nothing"
if {$unannotated > 0 || $partial > 0} {
  fail "$unannotated drivers have no parasitics and $partial have only some"
}

# Report the worst paths and the constraint gaps
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/hold.rpt
report_checks -path_delay max -group_path_count 100 -format end -digits 3 > $report_dir/setup_ends.rpt
report_checks -path_delay min -group_path_count 100 -format end -digits 3 > $report_dir/hold_ends.rpt
check_setup -verbose > $report_dir/check_setup.rpt

# Report the clock branches in the functional mode
if {$mode eq "func"} {
  source [file join [file dirname [info script]] clock_branches.tcl]
  if {[catch {report_clock_branches $report_dir/clock_branches.rpt sg13g2_slgcp_1} message]} {
    fail "clock branch report: $message"
  }
  puts "timing: $name, clock branches in $report_dir/clock_branches.rpt"
}

# Judge setup and hold
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
if {$setup > 1e20 || $hold > 1e20} {
  fail "no constrained path"
}
set summary "setup [sta::format_time $setup 3] ns (tns [sta::format_time $setup_tns 3]), hold [sta::format_time $hold 3] ns (tns [sta::format_time $hold_tns 3])"
set file [open $report_dir/summary.txt w]
puts $file "$name $summary"
close $file
puts "timing: $name, $summary"
if {$setup < 0 || $hold < 0} {
  puts "timing: $name FAIL"
  exit 1
}
puts "timing: $name PASS"
