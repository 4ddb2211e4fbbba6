# Slack around register families

set corner $::env(RETIME_CORNER)
set report $::env(REPORT_FILE)
foreach file [concat $::env(CORNER_LIB_FILES) [list $::env(STAGE_DB) $::env(SPEF_FILE) $::env(SDC_FILE)]] {
  if {![file exists $file]} {
    puts "register_room: $file is missing"
    puts "register_room: FAIL"
    exit 1
  }
}

# Read the stage with its routes' estimates and the tree built
foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# Worst path of a list and its endpoint
proc worst {paths} {
  set slack 1e9
  set end -
  foreach path $paths {
    if {[get_property $path slack] < $slack} {
      set slack [get_property $path slack]
      set end [get_full_name [get_property $path endpoint]]
    }
  }
  list [format %.3f $slack] $end
}

# Time the paths into and out of each family: setup at the slow corner, hold at the fast one
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set out [open $report w]
puts $out "family\tregisters\tcorner\tinto_ns\tout_of_ns\tworst_out_end"
foreach family $::env(FAMILIES) {
  set cells [get_cells -quiet "$::env(BLOCK_PREFIX)$family*"]
  if {[llength $cells] == 0} {
    puts "register_room: no register matches $family"
    puts "register_room: FAIL"
    exit 1
  }
  set inputs [get_pins -quiet -of_objects $cells -filter "direction == input"]
  lassign [worst [find_timing_paths -to $inputs -path_delay $delay -group_path_count 1]] into -
  lassign [worst [find_timing_paths -from $cells -path_delay $delay -group_path_count 1]] out_of end
  puts $out "$family\t[llength $cells]\t$corner\t$into\t$out_of\t$end"
  puts "register_room: $family, [llength $cells] registers, $corner: into $into ns, out of $out_of ns"
}
close $out
