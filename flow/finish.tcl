# Finish

source [file join [file dirname [info script]] setup.tcl]

# Fill the rows with filler cells only, since decap cells break the Metal1 rules
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
save_stage final

# Time the extracted layout at both corners
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/final.spef
read_spef $::env(RESULTS_DIR)/final.spef
report_stage final
check_antennas -report_file $::env(REPORTS_DIR)/final_antenna.rpt
report_design_area
