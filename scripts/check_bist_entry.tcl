# BIST entry timing check

source [file join [file dirname [info script]] .. flow setup.tcl]

# The BIST engine raises its busy flag, which clears the functional logic through the core reset,
# and raises BIST_EN a set number of cycles later. Every functional MEN must be low by then, so
# time the path through the asynchronous clears, which the timer leaves out by default.
set sta_preset_clear_arcs_enabled 1
estimate_parasitics -placement

# Find the busy flag and the macro enables
# Synthesis names the flag after the engine's busy output, which it drives alone.
set busy [get_pins -quiet -of_objects [get_cells -quiet $::env(BLOCK_PREFIX)u_mbist_controller.busy*] -filter "is_register_clock == 1"]
set enables [get_pins -quiet *u_macro/?_MEN]
if {[llength $busy] != 1 || [llength $enables] == 0} {
    puts "check_bist_entry: FAIL  found [llength $busy] busy flags and [llength $enables] macro enables"
    exit 1
}
set cycles 1
if {[info exists ::env(BIST_ENTRY_CYCLES)]} {
    set cycles $::env(BIST_ENTRY_CYCLES)
}
puts "check_bist_entry: [llength $enables] macro enables, $cycles clk cycles from busy to BIST_EN"

# Allow the cycles that the engine waits, in this session only
if {$cycles > 1} {
    set_multicycle_path -setup $cycles -from $busy -to $enables
}

# Report and judge the slow corner
set report $::env(REPORTS_DIR)/bist_entry.rpt
report_checks -from $busy -to $enables -path_delay max -corner slow -format full_clock_expanded > $report
report_checks -from $busy -to $enables -path_delay max -corner slow -format end -group_path_count 50 >> $report
with_output_to_variable paths {
    report_checks -from $busy -to $enables -path_delay max -corner slow -format slack_only
}
if {![regexp {(-?[0-9.]+)} [lindex [split [string trim $paths] "\n"] end] -> worst]} {
    puts "check_bist_entry: FAIL  no timed path from the busy flag to a macro enable"
    exit 1
}
if {$worst < 0} {
    puts "check_bist_entry: FAIL  worst slack $worst ns, see $report"
    exit 1
}
puts "check_bist_entry: pass  worst slack $worst ns"
