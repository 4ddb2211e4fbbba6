# Power of the loads at the typical corner

set activity_dir $::env(ACTIVITY_DIR)
set macro_lib_dir $::env(MACRO_LIB_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

proc fail {message} {
  puts "power: $message"
  puts "power: FAIL"
  exit 1
}

# Parse the numbers of one power report in JSON
proc json_powers {text} {
  set number {[-+0-9.eE]+}
  set pattern "\"(\[^\"\]+)\": \\{\\s*\"internal\": ($number),\\s*\"switching\": ($number),\\s*\"leakage\": ($number),\\s*\"total\": ($number)\\s*\\}"
  set powers {}
  foreach {all name internal switching leakage total} [regexp -all -inline $pattern $text] {
    dict set powers $name [list $internal $switching $leakage $total]
  }
  return $powers
}
proc json_instance_powers {text} {
  set number {[-+0-9.eE]+}
  set pattern "\"name\": \"(\[^\"\]+)\",\\s*\"internal\": ($number),\\s*\"switching\": ($number),\\s*\"leakage\": ($number),\\s*\"total\": ($number)"
  set powers {}
  foreach {all name internal switching leakage total} [regexp -all -inline $pattern $text] {
    dict set powers [string map {\\ {}} $name] [list $internal $switching $leakage $total]
  }
  return $powers
}
proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}
proc mw {watts} {
  return [format %.3f [expr {$watts * 1000.0}]]
}

# Read the typical views, the macros' without their access energy
# The macros charge each access to the clock pin under a condition on MEN, WEN and REN. The timer
# weighs a condition by the product of the pins' duties, as if they were independent, which put the
# macros' power 4 to 12 times too low in these loads, so the access energy is added from counted states.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set macro_libs [glob -nocomplain $macro_lib_dir/*_typ_1p20V_25C.lib]
if {[llength $macro_libs] == 0} {
  fail "no macro views in $macro_lib_dir"
}
foreach lib $macro_libs {
  read_liberty $lib
}

# Read the layout and the functional constraints
puts "power: reading $::env(POWER_DB)"
read_db $::env(POWER_DB)
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)

# Read extracted parasitics, extract them from the routing, or estimate them from placement
set estimates {}
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  if {![file exists $::env(SPEF_FILE)]} {
    fail "parasitics $::env(SPEF_FILE) are missing"
  }
  read_spef $::env(SPEF_FILE)
  set parasitics "extracted, read from $::env(SPEF_FILE)"
} elseif {$routed} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $report_dir/typical.spef
  read_spef $report_dir/typical.spef
  set parasitics "extracted from the routing with [file tail $::env(RCX_RULES)]"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement, no routing"
  lappend estimates "parasitics estimated from placement"
}
puts "power: parasitics $parasitics"

# Require extracted parasitics on every net
if {[llength $estimates] == 0} {
  report_parasitic_annotation > $report_dir/annotation.rpt
  set annotation [read_text $report_dir/annotation.rpt]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "cannot read the parasitic annotation report"
  }
  if {$unannotated > 0 || $partial > 0} {
    fail "$unannotated drivers have no parasitics and $partial have only some"
  }
}

# Map nets to their leaf drivers
set drivers {}
set driven 0
foreach net [get_nets *] {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      dict set drivers [get_full_name $net] $pin
      incr driven
      break
    }
  }
}
puts "power: $driven nets with a driver cell"

# Read the access energy of each macro port and state
set energy {}
set table [open $macro_lib_dir/access_energy.tsv]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line \t] cell port state rise fall
  dict set energy $cell $port $state [expr {$rise + $fall}]
}
close $table

# Find the macros
set macros {}
foreach cell [get_cells -filter "ref_name =~ RM_*" *] {
  dict set macros [get_full_name $cell] [get_property $cell ref_name]
}
if {[dict size $macros] == 0} {
  fail "no macros in the design"
}

set loads {workload quarter idle}
set results {}
foreach load $loads {
  set saif $activity_dir/$load.saif
  if {![file exists $saif]} {
    fail "activity $saif is missing"
  }
  puts "power: $load, activity from $saif"

  # Annotate the ports, then every net's driver, since the activity lists nets alone
  read_saif -scope kottayam_str_tb/dut $saif
  set file [open $saif]
  set duration 0
  set matched 0
  set unknown_time 0
  set entries 0
  set depth 0
  while {[gets $file line] >= 0} {
    if {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
      continue
    }
    if {[regexp {^\(INSTANCE } $line]} {
      incr depth
      continue
    }
    if {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> name t0 t1 tx tc]} {
      incr entries
      set name [string map {\\ {}} $name]
      if {$tx > 0} {
        incr unknown_time
      }
      if {[dict exists $drivers $name]} {
        set known [expr {$t0 + $t1}]
        set duty [expr {$known > 0 ? double($t1) / $known : 0.5}]
        set density [expr {double($tc) / ($duration / 1000.0)}]
        set_power_activity -pins [dict get $drivers $name] -density $density -duty $duty
        incr matched
      }
    } elseif {[regexp {^\((T0|TC|IG|TB|TZ)} $line]} {
      fail "cannot read line '$line' of $saif"
    }
  }
  close $file
  if {$duration == 0 || $depth != 2} {
    fail "$saif has no duration or another hierarchy than the bench and the design"
  }
  puts "power: $load, $entries nets in the activity, $matched of $driven driven nets annotated, $unknown_time with some unknown time"
  if {$matched != $driven} {
    fail "$load activity leaves [expr {$driven - $matched}] driven nets without activity"
  }
  set window_ns [expr {$duration / 1000.0}]

  # Report power without the access energy
  report_power -format json -digits 6 > $report_dir/$load.power.json
  set design [json_powers [read_text $report_dir/$load.power.json]]
  if {![dict exists $design Total] || [dict size $design] < 5} {
    fail "cannot read the power report of $load"
  }
  report_power -digits 4 > $report_dir/$load.power.rpt
  report_power -instances [get_cells -filter "ref_name =~ RM_*" *] -format json -digits 6 > $report_dir/$load.macros.json
  set instances [json_instance_powers [read_text $report_dir/$load.macros.json]]
  if {[dict size $instances] != [dict size $macros]} {
    fail "cannot read the macro power report of $load"
  }

  # Add each macro port's access energy from the counts of its enable states
  set counts_file $activity_dir/$load.accesses
  if {![file exists $counts_file]} {
    fail "access counts $counts_file are missing"
  }
  set access {}
  set file [open $counts_file]
  while {[gets $file line] >= 0} {
    if {![regexp {^MACRO_ACCESS kottayam_str_tb\.dut\.(\S+)\.u_port_([ab])_accesses ((?:\d+ ){8})unknown (\d+)$} \
            $line -> instance port counts unknown]} {
      fail "cannot read line '$line' of $counts_file"
    }
    if {![dict exists $macros $instance]} {
      fail "$counts_file names $instance, which is no macro of the layout"
    }
    set cell [dict get $macros $instance]
    set port [string toupper $port]
    set joules 0.0
    set state 0
    foreach count $counts {
      set bits [format %d%d%d [expr {($state >> 2) & 1}] [expr {($state >> 1) & 1}] [expr {$state & 1}]]
      set joules [expr {$joules + $count * [dict get $energy $cell $port $bits] * 1e-12}]
      incr state
    }
    set previous [expr {[dict exists $access $instance] ? [dict get $access $instance] : 0.0}]
    dict set access $instance [expr {$previous + $joules / ($window_ns * 1e-9)}]
  }
  close $file
  foreach instance [dict keys $macros] {
    if {![dict exists $access $instance]} {
      fail "$counts_file has no count for $instance"
    }
  }

  # Add up the macros and the whole design
  set macro_rows {}
  set access_total 0.0
  set macro_total 0.0
  foreach instance [lsort [dict keys $macros]] {
    lassign [dict get $instances $instance] internal switching leakage total
    set access_power [dict get $access $instance]
    set access_total [expr {$access_total + $access_power}]
    set macro_total [expr {$macro_total + $total + $access_power}]
    lappend macro_rows [list $instance $access_power $internal $switching $leakage [expr {$total + $access_power}]]
  }
  set design_total [expr {[lindex [dict get $design Total] 3] + $access_total}]
  dict set results $load total $design_total
  dict set results $load access $access_total
  dict set results $load macros $macro_total
  dict set results $load design $design
  dict set results $load macro_rows $macro_rows
  dict set results $load window_ns $window_ns
  puts "power: $load [mw $design_total] mW, macros [mw $macro_total] mW of which accesses [mw $access_total] mW"
}

# Write the report
set report [open $report_dir/power.rpt w]
puts $report "Power at typ_1p20V_25C, mode func, parasitics $parasitics"
puts $report "Layout $::env(POWER_DB)"
if {[llength $estimates] > 0} {
  puts $report "ESTIMATE: [join $estimates {, }]"
}
foreach load $loads {
  set origin $activity_dir/$load.origin
  if {![file exists $origin]} {
    fail "the origin of the $load activity, $origin, is missing"
  }
  puts $report "Activity of $load: [join [split [string trim [read_text $origin]] \n] {, }]"
}
puts $report ""
puts $report [format "%-10s %10s %10s %10s %10s %10s %10s %10s" load window_ns total_mW seq_mW comb_mW clock_mW macro_mW access_mW]
foreach load $loads {
  set design [dict get $results $load design]
  puts $report [format "%-10s %10.1f %10s %10s %10s %10s %10s %10s" $load [dict get $results $load window_ns] \
    [mw [dict get $results $load total]] [mw [lindex [dict get $design Sequential] 3]] \
    [mw [lindex [dict get $design Combinational] 3]] [mw [lindex [dict get $design Clock] 3]] \
    [mw [dict get $results $load macros]] [mw [dict get $results $load access]]]
}
foreach load $loads {
  puts $report ""
  puts $report "Macros, $load"
  puts $report [format "%-64s %10s %10s %10s %10s %10s" instance access_mW internal_mW switch_mW leak_mW total_mW]
  foreach row [dict get $results $load macro_rows] {
    lassign $row instance access_power internal switching leakage total
    puts $report [format "%-64s %10s %10s %10s %10s %10s" $instance [mw $access_power] [mw $internal] [mw $switching] [mw $leakage] [mw $total]]
  }
}

# Compare the ratios with their limits
set idle_limit 0.15
set quarter_limit 0.40
set full [dict get $results workload total]
set failures 0
puts $report ""
foreach {load limit} [list idle $idle_limit quarter $quarter_limit] {
  set ratio [expr {[dict get $results $load total] / $full}]
  set verdict [expr {$ratio <= $limit ? "pass" : "FAIL"}]
  if {$ratio > $limit} {
    incr failures
  }
  set line "$load over full load: [format %.1f [expr {100.0 * $ratio}]]%, limit [format %.0f [expr {100.0 * $limit}]]%, $verdict"
  puts $report $line
  puts "power: $line"
}
close $report
puts "power: report in $report_dir/power.rpt"
if {[llength $estimates] > 0} {
  puts "power: ESTIMATE, [join $estimates {, }]"
}
if {$failures > 0} {
  puts "power: FAIL"
  exit 1
}
puts "power: PASS"
