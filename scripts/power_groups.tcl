# Power by unit and register group

set activity_dir $::env(ACTIVITY_DIR)
set power_dir $::env(POWER_DIR)
set report_dir $::env(REPORT_DIR)
set loads {workload quarter idle}
file mkdir $report_dir

proc fail {message} {
  puts "power_groups: $message"
  puts "power_groups: FAIL"
  exit 1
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

# Read each instance's power from a text report of the timer, in watts
proc instance_powers {path expected} {
  set powers {}
  set header 0
  foreach line [split [read_text $path] \n] {
    set number {([-+0-9.eE]+)}
    if {[regexp "^\\s*$number $number $number $number (\\S+)\$" $line -> internal switching leakage total name]} {
      dict set powers [string map {\\ {}} $name] [list $internal $switching $leakage]
    } elseif {[regexp {^\s*(Internal|Power|-+)\s} "$line "]} {
      incr header
    } elseif {[string trim $line] ne "" && ![regexp {^\[(INFO|WARNING) [A-Z]+-\d+\]} $line]} {
      fail "cannot read line '$line' of $path"
    }
  }
  if {$header != 3 || [dict size $powers] != $expected} {
    fail "$path lists [dict size $powers] instances, not $expected"
  }
  return $powers
}

# Read the typical views, with the macro views whose access energy is counted apart
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
if {[llength $::env(MACRO_LIBS)] == 0} {
  fail "no macro views given"
}
foreach lib $::env(MACRO_LIBS) {
  if {![file exists $lib]} {
    fail "macro view $lib is missing; run the power check first"
  }
  read_liberty $lib
}

# Read the layout, the functional constraints and the extracted parasitics
if {![file exists $::env(POWER_DB)]} {
  fail "layout $::env(POWER_DB) is missing"
}
puts "power_groups: reading $::env(POWER_DB)"
read_db $::env(POWER_DB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
if {![file exists $::env(SPEF_FILE)]} {
  fail "parasitics $::env(SPEF_FILE) are missing"
}
read_spef $::env(SPEF_FILE)
puts "power_groups: parasitics from $::env(SPEF_FILE)"

# Require parasitics on every net that drives something
source [file join [file dirname [info script]] annotation.tcl]
source [file join [file dirname [info script]] saif_activity.tcl]
if {[catch {unannotated_drivers $report_dir/annotation.rpt} counts]} {
  fail $counts
}
lassign $counts unannotated partial idle
if {$unannotated > 0 || $partial > 0} {
  fail "$unannotated drivers have no parasitics and $partial have only some"
}

# Read the row of each instance
set map_path $::env(UNIT_MAP)
set lines [split [string trim [read_text $map_path]] \n]
if {[lindex $lines 0] ne "instance\tcell\trow\tgroup\tregister\tkind\tbasis\tarea_um2"} {
  fail "$map_path has another header"
}
set rows {}
foreach line [lrange $lines 1 end] {
  set fields [split $line \t]
  if {[llength $fields] != 8} {
    fail "cannot read line '$line' of $map_path"
  }
  dict set rows [lindex $fields 0] [lrange $fields 1 end]
}
set cells [get_cells *]
if {[llength $cells] != [dict size $rows]} {
  fail "the layout has [llength $cells] instances and $map_path [dict size $rows]"
}
puts "power_groups: [dict size $rows] instances from $map_path"

# Keep the clock nets switching when the rest is stopped: those driven by clock tree cells and
# clock gates, and those of the clock ports
set drivers [net_drivers]
set clock_nets {}
dict for {net pin} $drivers {
  set instance [get_full_name [get_cells -of_objects $pin]]
  if {![dict exists $rows $instance]} {
    fail "$instance drives $net but is not in $map_path"
  }
  if {[lindex [dict get $rows $instance] 4] in {clock_buffer clock_gate}} {
    dict set clock_nets $net 1
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_nets [get_full_name $source] 1
  }
}
puts "power_groups: [dict size $clock_nets] clock nets"

set unit_table [open $report_dir/units.tsv w]
puts $unit_table [join {load row cells flops internal_mw switching_mw leakage_mw total_mw clock_pin_mw data_mw} \t]
set group_table [open $report_dir/groups.tsv w]
puts $group_table [join {load unit group register cells flops clock_pin_mw data_mw leakage_mw total_mw} \t]
set report [open $report_dir/power_groups.rpt w]
puts $report "Power by unit and register group at typ_1p20V_25C, mode func"
puts $report "Layout $::env(POWER_DB)"
puts $report "Parasitics $::env(SPEF_FILE)"
puts $report "Rows of the instances $map_path"
puts $report "ESTIMATE: the macro rows add the access power counted in $power_dir"
puts $report "Clock pin power is the power of the load with every net but the clock nets held still, less leakage."

foreach load $loads {
  set saif $activity_dir/$load.saif
  puts "power_groups: $load, activity from $saif"

  # Take each macro's counted access power from the power check
  set access {}
  set macro_lines [split [string trim [read_text $power_dir/$load.macros.tsv]] \n]
  foreach line [lrange $macro_lines 1 end] {
    lassign [split $line \t] instance cell access_mw
    if {![string is double -strict $access_mw]} {
      fail "cannot read line '$line' of $power_dir/$load.macros.tsv"
    }
    dict set access $instance [expr {$access_mw / 1000.0}]
  }
  if {[dict size $access] == 0} {
    fail "$power_dir/$load.macros.tsv lists no macro"
  }

  # Time the load as it ran, then with only the clock nets switching
  set runs {}
  foreach run {full clock} {
    if {[catch {annotate_saif $saif $drivers [expr {$run eq "clock" ? $clock_nets : ""}]} counts]} {
      fail $counts
    }
    lassign $counts window_ns entries matched unknown_time
    if {$matched != [dict size $drivers]} {
      fail "$load activity leaves [expr {[dict size $drivers] - $matched}] driven nets without activity"
    }
    report_power -instances $cells -digits 6 > $report_dir/$load.$run.instances.rpt
    dict set runs $run [instance_powers $report_dir/$load.$run.instances.rpt [llength $cells]]
    if {$run eq "full"} {
      report_power -digits 6 > $report_dir/$load.power.rpt
      set total_text [read_text $report_dir/$load.power.rpt]
      if {![regexp {\nTotal\s+[-+0-9.eE]+\s+[-+0-9.eE]+\s+[-+0-9.eE]+\s+([-+0-9.eE]+)} $total_text -> design_total]} {
        fail "cannot read the total of $report_dir/$load.power.rpt"
      }
    }
  }
  puts "power_groups: $load, timed as it ran and with the clock nets alone"

  # Add up the rows, the register groups and the logic classes
  set sums {}
  set groups {}
  set instance_total 0.0
  dict for {instance fields} $rows {
    lassign $fields cell row group register kind basis
    if {![dict exists $runs full $instance] || ![dict exists $runs clock $instance]} {
      fail "$instance of $map_path has no power in the report of $load"
    }
    lassign [dict get $runs full $instance] internal switching leakage
    lassign [dict get $runs clock $instance] clock_internal clock_switching
    if {[dict exists $access $instance]} {
      set internal [expr {$internal + [dict get $access $instance]}]
    }
    set clock_pin [expr {$clock_internal + $clock_switching}]
    if {$kind eq "clock_buffer" && abs($clock_pin - $internal - $switching) > 1e-3 * ($internal + $switching) + 1e-12} {
      fail "$instance of the clock tree changed its power when the data nets stopped"
    }
    set values [list 1 [expr {$kind eq "flop"}] $internal $switching $leakage $clock_pin]
    set instance_total [expr {$instance_total + $internal + $switching + $leakage}]
    if {[dict exists $sums $row]} {
      set values [lmap old [dict get $sums $row] new $values {expr {$old + $new}}]
    }
    dict set sums $row $values
    if {$group ne "-"} {
      set key [list $row $group $register]
      set values [list 1 [expr {$kind eq "flop"}] $internal $switching $leakage $clock_pin]
      if {[dict exists $groups $key]} {
        set values [lmap old [dict get $groups $key] new $values {expr {$old + $new}}]
      }
      dict set groups $key $values
    }
  }

  # Check the rows against the timer's total and the power check's total
  set access_total [tcl::mathop::+ {*}[dict values $access]]
  set expected [expr {$design_total + $access_total}]
  if {abs($instance_total - $expected) > 1e-3 * $expected} {
    fail "$load rows add up to [mw $instance_total] mW, the timer's total and counted accesses to [mw $expected] mW"
  }
  if {![regexp {\nTotal\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} [read_text $power_dir/$load.rpt] -> check_total]} {
    fail "cannot read the total of $power_dir/$load.rpt"
  }
  if {abs([mw $instance_total] - $check_total) > 0.002 + 1e-3 * $check_total} {
    fail "$load rows add up to [mw $instance_total] mW, the power check found $check_total mW"
  }
  puts "power_groups: $load [mw $instance_total] mW in the rows, [format %.3f $check_total] mW in the power check"

  # Write the rows
  puts $report ""
  puts $report "Load $load, window [format %.1f $window_ns] ns, [mw $instance_total] mW"
  puts $report ""
  puts $report [format "%-56s %7s %6s %9s %9s %9s %9s %9s %9s" row cells flops internal switching leakage total clock_pin data]
  foreach row [lsort [dict keys $sums]] {
    lassign [dict get $sums $row] count flops internal switching leakage clock_pin
    set total [expr {$internal + $switching + $leakage}]
    set data [expr {$internal + $switching - $clock_pin}]
    set values [lmap watts [list $internal $switching $leakage $total $clock_pin $data] {mw $watts}]
    puts $report [format "%-56s %7d %6d %9s %9s %9s %9s %9s %9s" $row $count $flops {*}$values]
    puts $unit_table [join [list $load $row $count $flops {*}$values] \t]
  }
  puts $report ""
  puts $report [format "%-30s %-64s %7s %6s %9s %9s %9s %9s" unit "register group or logic" cells flops clock_pin data leakage total]
  foreach key [lsort [dict keys $groups]] {
    lassign $key unit group register
    lassign [dict get $groups $key] count flops internal switching leakage clock_pin
    set total [expr {$internal + $switching + $leakage}]
    set data [expr {$internal + $switching - $clock_pin}]
    set label [expr {$register eq "-" ? $group : "$group: $register"}]
    set values [lmap watts [list $clock_pin $data $leakage $total] {mw $watts}]
    puts $report [format "%-30s %-64s %7d %6d %9s %9s %9s %9s" $unit $label $count $flops {*}$values]
    puts $group_table [join [list $load $unit $group $register $count $flops {*}$values] \t]
  }

  # Say how much rests on names, on connections and on neither
  set by_basis {}
  dict for {instance fields} $rows {
    set basis [lindex $fields 5]
    lassign [dict get $runs full $instance] internal switching leakage
    set sum [expr {[dict exists $by_basis $basis] ? [dict get $by_basis $basis] : 0.0}]
    dict set by_basis $basis [expr {$sum + $internal + $switching + $leakage}]
  }
  set shares {}
  foreach basis [lsort [dict keys $by_basis]] {
    lappend shares "$basis [mw [dict get $by_basis $basis]] mW"
  }
  puts $report ""
  puts $report "Attributed by [join $shares {, }] (macro access power aside)"
}
close $unit_table
close $group_table
close $report
puts "power_groups: report in $report_dir/power_groups.rpt"
puts "power_groups: PASS"
