# Mean clock arrival of the final layout in one mode and corner

set corner $::env(HANDOFF_CORNER)
set mode $::env(SIGNOFF_MODE)

# Read the corner's libraries and the final layout
foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FINAL_DB)

# Read the mode's constraints and the corner's parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

# Write the mean arrival of each clock at its registers
set clocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set mean [mean_clock_arrival $name]
  dict set clocks $name [format %.4f $mean]
  puts "clock_arrival: $mode $corner, $name at [format %.3f $mean] ns"
}
set file [open $::env(ARRIVAL_FILE) w]
puts $file [list corner $::env(CORNER_NAME) mode $mode clocks $clocks]
close $file
