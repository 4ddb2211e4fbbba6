# Finish

source [file join [file dirname [info script]] setup.tcl]

# Fill the rows with filler cells only, since decap cells break the Metal1 rules
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
save_stage final

# Time the extracted layout at both corners
time_extracted final
report_stage final
check_antennas -report_file $::env(REPORTS_DIR)/final_antenna.rpt
report_design_area
