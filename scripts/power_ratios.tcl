# Power of the loads at the typical corner

set activity_dir $::env(ACTIVITY_DIR)
set report_dir $::env(REPORT_DIR)
set loads {workload quarter idle}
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
  if {![file exists $path]} {
    fail "$path is missing"
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}
proc mw {watts} {
  return [format %.3f [expr {$watts * 1000.0}]]
}

# Read the typical views
# With ACCESS_ENERGY, the macro views are copies without their access groups, and the access energy
# is added from counted enable states. The timer weighs each access condition by the product of the
# enable duties, as if they were independent, which puts the macros far too low in these loads.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
if {[llength $::env(MACRO_LIBS)] == 0} {
  fail "no macro views given"
}
foreach lib $::env(MACRO_LIBS) {
  if {![file exists $lib]} {
    fail "macro view $lib is missing"
  }
  read_liberty $lib
}
set counted [expr {[info exists ::env(ACCESS_ENERGY)] && $::env(ACCESS_ENERGY) ne ""}]
if {$counted} {
  set macro_basis "counted accesses"
  set estimate "the macro figures rest on the SRAM views' scalar access energies"
} else {
  set macro_basis "the views' weighting"
  set estimate "the macro figures rest on the SRAM views' weighting of their access conditions, which undercounts accesses"
}
puts "power: macro access energy from $macro_basis"

# Read the layout, the functional constraints and the extracted parasitics
if {![file exists $::env(POWER_DB)]} {
  fail "layout $::env(POWER_DB) is missing"
}
puts "power: reading $::env(POWER_DB)"
read_db $::env(POWER_DB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
if {![info exists ::env(SPEF_FILE)] || ![file exists $::env(SPEF_FILE)]} {
  fail "no extracted parasitics (SPEF_FILE)"
}
read_spef $::env(SPEF_FILE)
puts "power: parasitics from $::env(SPEF_FILE)"

# Require parasitics on every net that drives something
source [file join [file dirname [info script]] annotation.tcl]
if {[catch {unannotated_drivers $report_dir/annotation.rpt} counts]} {
  fail $counts
}
lassign $counts unannotated partial idle
puts "power: $idle outputs that drive nothing"
if {$unannotated > 0 || $partial > 0} {
  fail "$unannotated drivers have no parasitics and $partial have only some"
}

# Map nets to their leaf drivers
source [file join [file dirname [info script]] saif_activity.tcl]
set drivers [net_drivers]
set driven [dict size $drivers]
puts "power: $driven nets with a driver cell"

# Read the access energy of each macro port and state
set energy {}
if {$counted} {
  set table [open $::env(ACCESS_ENERGY)]
  gets $table
  while {[gets $table line] >= 0} {
    lassign [split $line \t] cell port state rise fall
    dict set energy $cell $port $state [expr {$rise + $fall}]
  }
  close $table
}

# Find the macros
set macros {}
foreach cell [get_cells -filter "ref_name =~ RM_*" *] {
  dict set macros [get_full_name $cell] [get_property $cell ref_name]
}
if {[dict size $macros] == 0} {
  fail "no macros in the design"
}

set results {}
foreach load $loads {
  set saif $activity_dir/$load.saif
  if {![file exists $saif]} {
    fail "activity $saif is missing"
  }
  set origin [string trim [read_text $activity_dir/$load.origin]]
  puts "power: $load, activity from $saif"
  if {[catch {annotate_saif $saif $drivers} counts]} {
    fail $counts
  }
  lassign $counts window_ns entries matched unknown_time
  puts "power: $load, $entries nets in the activity, $matched of $driven driven nets annotated, $unknown_time with some unknown time"
  if {$matched != $driven} {
    fail "$load activity leaves [expr {$driven - $matched}] driven nets without activity"
  }

  # Report the timer's own power
  report_power -format json -digits 6 > $report_dir/$load.power.json
  set design [json_powers [read_text $report_dir/$load.power.json]]
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $design $group]} {
      fail "the power report of $load has no $group group"
    }
  }
  report_power -digits 4 > $report_dir/$load.power.rpt
  report_power -instances [get_cells -filter "ref_name =~ RM_*" *] -format json -digits 6 > $report_dir/$load.macros.json
  set instances [json_instance_powers [read_text $report_dir/$load.macros.json]]
  if {[dict size $instances] != [dict size $macros]} {
    fail "cannot read the macro power report of $load"
  }

  # Add each macro port's access energy from the counts of its enable states
  set access {}
  set counted_ports {}
  foreach instance [dict keys $macros] {
    dict set access $instance 0.0
  }
  if {$counted} {
    set counts_file $activity_dir/$load.accesses
    foreach line [split [string trim [read_text $counts_file]] \n] {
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
      dict set counted_ports $instance $port 1
      dict set access $instance [expr {[dict get $access $instance] + $joules / ($window_ns * 1e-9)}]
    }
    foreach instance [dict keys $macros] {
      if {![dict exists $counted_ports $instance]} {
        fail "$counts_file has no count for $instance"
      }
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
    lappend macro_rows [list $instance [dict get $macros $instance] $access_power \
      [expr {$internal + $access_power}] $switching $leakage [expr {$total + $access_power}]]
  }
  lassign [dict get $design Total] internal switching leakage total
  set figures [dict create window_ns $window_ns total [expr {$total + $access_total}] \
    internal [expr {$internal + $access_total}] switching $switching leakage $leakage \
    clock [lindex [dict get $design Clock] 3] macros $macro_total access $access_total]
  dict set results $load $figures
  puts "power: $load [mw [dict get $figures total]] mW, macros [mw $macro_total] mW of which counted accesses [mw $access_total] mW"

  # Write the load's report and its macro table
  set report [open $report_dir/$load.rpt w]
  puts $report "Power of the $load load at typ_1p20V_25C, mode func"
  puts $report "Layout $::env(POWER_DB)"
  puts $report "Parasitics $::env(SPEF_FILE)"
  puts $report "Macro access energy from $macro_basis"
  puts $report "ESTIMATE: $estimate"
  foreach line [split $origin \n] {
    puts $report "Activity: $line"
  }
  puts $report ""
  puts $report [format "%-14s %12s %12s %12s %12s" group internal_mW switching_mW leakage_mW total_mW]
  foreach group {Sequential Combinational Clock Macro Pad} {
    lassign [dict get $design $group] internal switching leakage total
    if {$group eq "Macro"} {
      set internal [expr {$internal + $access_total}]
      set total [expr {$total + $access_total}]
    }
    puts $report [format "%-14s %12s %12s %12s %12s" $group [mw $internal] [mw $switching] [mw $leakage] [mw $total]]
  }
  puts $report [format "%-14s %12s %12s %12s %12s" Total [mw [dict get $figures internal]] \
    [mw [dict get $figures switching]] [mw [dict get $figures leakage]] [mw [dict get $figures total]]]
  puts $report ""
  puts $report [format "%-64s %-32s %10s %10s %10s %10s %10s" instance cell access_mW internal_mW switch_mW leak_mW total_mW]
  set table [open $report_dir/$load.macros.tsv w]
  puts $table [join {instance cell access_mw internal_mw switching_mw leakage_mw total_mw} \t]
  foreach row $macro_rows {
    lassign $row instance cell access_power internal switching leakage total
    set values [lmap watts [lrange $row 2 end] {mw $watts}]
    puts $report [format "%-64s %-32s %10s %10s %10s %10s %10s" $instance $cell {*}$values]
    puts $table [join [list $instance $cell {*}$values] \t]
  }
  close $table
  close $report
}

# Write the summary
set report [open $report_dir/power.rpt w]
puts $report "Power at typ_1p20V_25C, mode func, macro access energy from $macro_basis"
puts $report "Layout $::env(POWER_DB)"
puts $report "Parasitics $::env(SPEF_FILE)"
puts $report "ESTIMATE: $estimate"
puts $report ""
set columns {window_ns total internal switching leakage clock macros access}
puts $report [format "%-10s %10s %10s %10s %10s %10s %10s %10s %10s" load {*}$columns]
foreach load $loads {
  set figures [dict get $results $load]
  set row [list [format %.1f [dict get $figures window_ns]]]
  foreach column [lrange $columns 1 end] {
    lappend row [mw [dict get $figures $column]]
  }
  puts $report [format "%-10s %10s %10s %10s %10s %10s %10s %10s %10s" $load {*}$row]
}

# Compare the ratios with their limits, and judge them only with counted accesses
set failures 0
set full [dict get $results workload total]
puts $report ""
foreach {load limit} {idle 0.15 quarter 0.40} {
  set ratio [expr {[dict get $results $load total] / $full}]
  set verdict [expr {$ratio <= $limit ? "pass" : "FAIL"}]
  if {!$counted} {
    set verdict "not judged"
  } elseif {$ratio > $limit} {
    incr failures
  }
  set line "$load over full load: [format %.1f [expr {100.0 * $ratio}]]%, limit [format %.0f [expr {100.0 * $limit}]]%, $verdict"
  puts $report $line
  puts "power: $line"
}
close $report
puts "power: report in $report_dir/power.rpt"
if {$failures > 0} {
  puts "power: FAIL"
  exit 1
}
puts "power: PASS"
