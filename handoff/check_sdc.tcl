# Stand-alone constraints read on the final netlist

set corner $::env(HANDOFF_CORNER)
puts "check_sdc: $::env(SDC_FILE) on $::env(SIM_NETLIST)"

foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(SIM_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

# Report what the file constrains, so that an empty or cut file shows
set clocks [llength [all_clocks]]
set timed [sta::worst_slack_cmd max]
if {$clocks == 0 || $timed > 1e20} {
  puts "check_sdc: $::env(SDC_FILE) defines $clocks clocks and times no path"
  exit 1
}
puts "check_sdc: $::env(SDC_FILE) read, $clocks clocks"
