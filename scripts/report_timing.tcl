# Timing report of a netlist in one mode

set netlist $::env(NETLIST)
set sdc $::env(SDC_FILE)
set mode $::env(TIMING_MODE)
set report_dir $::env(REPORT_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
file mkdir $report_dir
puts "timing: $netlist in mode $mode at the slow corner"

# Read slow corner views, cells from the layout platform and macros from the kit
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the netlist and constraints
read_verilog $netlist
link_design $::env(DESIGN_NAME)
puts "timing: reading constraints"
read_sdc $sdc

# Buffer wide nets as layout will
# Synthesis leaves the reset, scan enable and BIST pattern nets unbuffered, which would rule every
# report. The die only gives the buffers a place, so wires stay at zero length.
initialize_floorplan -utilization 40 -aspect_ratio 1.4 -core_space 10 -site CoreSite
set_dont_use {sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_sdf* sg13g2_dlygate* sg13g2_dfrbp_2}
repair_design

# Report setup and hold
report_checks -path_delay max -group_path_count 10 -fields {fanout slew} -digits 3 > $report_dir/setup.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $report_dir/hold.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 3 > $report_dir/setup_ends.txt
report_checks -path_delay max -group_path_count 1 -format end -digits 3 > $report_dir/setup_groups.txt
report_checks -path_delay min -group_path_count 1 -format end -digits 3 > $report_dir/hold_groups.txt

# Report the worst paths that start at a flip-flop
set flops {}
foreach cell [all_registers -cells -edge_triggered] {
    if {[get_property $cell ref_name] ni $macros} {
        lappend flops $cell
    }
}
report_checks -path_delay max -from $flops -path_group clk -group_path_count 10 -fields {fanout slew} -digits 3 > $report_dir/setup_flops.txt

# Summarize slack
report_worst_slack -max -digits 3 > $report_dir/summary.txt
report_tns -max -digits 3 >> $report_dir/summary.txt
report_worst_slack -min -digits 3 >> $report_dir/summary.txt
report_tns -min -digits 3 >> $report_dir/summary.txt

# Check for gaps in the constraints
check_setup -verbose > $report_dir/check_setup.txt
puts "timing: reports in $report_dir"
