# Timing model of the final layout at one corner

set corner $::env(HANDOFF_CORNER)
puts "model: $corner, constraints $::env(SDC_FILE)"

# Read this corner's libraries alone, so that no other corner's delays reach the model
foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FINAL_DB)

# Time the asynchronous clears and the clock gates' enables, as the flat timing does
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the model's constraints and the corner's parasitics
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNER_NAME) -cell_name $::env(DESIGN_NAME) $::env(MODEL_FILE)
puts "model: $corner, wrote $::env(MODEL_FILE)"
