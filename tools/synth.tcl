# Synthesis of a Kottayam-STR level

lassign $argv out_dir top parameters threads sdc
set rtl_files [lrange $argv 5 end]
set parameter_options {}
if {$parameters ne "-"} {
    foreach parameter [split $parameters ,] {
        lappend parameter_options -parameter $parameter
    }
}
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform $::env(PLATFORM_DIR)
} else {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
}
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
file mkdir $out_dir/reports
puts "synthesis: $top with parameters $parameters, $threads threads, [llength $rtl_files] files, into $out_dir"

# Read slow corner libraries, cells first for the units
# Cells come from the layout platform, which layout and sign-off read too. The macros come from the
# kit's SRAM folder, because the platform's 64x64 view gives its outputs a load limit a thousand
# times too small.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read wires and cell sizes
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}

# Bar cells that synthesis must not choose
# Scan flip-flops are swapped in during layout, clock gates are instantiated by the RTL alone, and
# delay cells are left to hold repair.
set_dont_use {
    sg13g2_sdf* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_dlygate* sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_dfrbp_2
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count $threads

# Read the design
read_rtl -top $top -arrays bits {*}$parameter_options {*}$rtl_files

# Name the asynchronous resets
set_reset_inputs {rst_n trst_n}

# Keep every register of the RTL, by name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read functional constraints
set ::env(TIMING_MODE) func
read_sdc -read_dir /opt/signoff $sdc

# Keep the instantiated clock gates, also any that the constants hold open
set clock_gates [get_cells -hierarchical *u_icg]
puts "synthesis: [llength $clock_gates] instantiated clock gates kept"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Build
synthesize -stages $out_dir/stages

# Report
report_results > $out_dir/reports/results.txt
report_cell_usage > $out_dir/reports/cell_usage.txt
report_checks -path_count 20 > $out_dir/reports/checks.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/electrical.txt
report_estimate > $out_dir/reports/estimate.txt
report_memories > $out_dir/reports/memories.txt
write_register_record $out_dir/reports/registers.tsv

# Write the netlist
write_netlist $out_dir/$top.v
puts "synthesis: wrote $out_dir/$top.v"
