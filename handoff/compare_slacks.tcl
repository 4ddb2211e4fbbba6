# Port slacks of the timing model against the flat layout

# Read the arguments. The flat and model tables are timed with the same stand-alone constraints and
# judged against each other. The signoff table, timed with the project's own, is only shown.
lassign $argv corner limit signoff_table flat_table model_table output unjudged
if {[llength $argv] < 6} {
  puts stderr "usage: tclsh compare_slacks.tcl CORNER LIMIT SIGNOFF FLAT MODEL OUTPUT \[UNJUDGED_PORTS\]"
  exit 2
}

proc fail {message} {
  puts "compare_slacks: $::corner, $message"
  puts "compare_slacks: $::corner FAIL"
  exit 1
}

# Read a table of one line a port (name, setup and hold slack in ns, or none) into {port {setup hold}}
proc read_table {path} {
  if {![file exists $path]} {
    fail "$path is missing"
  }
  set file [open $path]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  set table {}
  set number 0
  foreach line $lines {
    incr number
    if {[llength $line] != 3} {
      fail "$path line $number: cannot read '$line'"
    }
    lassign $line port setup hold
    foreach value [list $setup $hold] {
      if {$value ne "none" && ![string is double -strict $value]} {
        fail "$path line $number: cannot read '$line'"
      }
    }
    dict set table $port [list $setup $hold]
  }
  if {[dict size $table] == 0} {
    fail "$path holds no port"
  }
  return $table
}

set signoff [read_table $signoff_table]
set flat [read_table $flat_table]
set model [read_table $model_table]
if {[lsort [dict keys $flat]] ne [lsort [dict keys $model]] || [lsort [dict keys $flat]] ne [lsort [dict keys $signoff]]} {
  fail "the tables list different ports"
}

proc difference {a b} {
  if {$a eq "none" || $b eq "none"} {
    return [expr {$a eq $b ? "" : "one side untimed"}]
  }
  return [format %+.3f [expr {$a - $b}]]
}

# Judge every port that either side times, except the unjudged ones
set rows {}
set misses 0
set judged 0
set worst 0.0
foreach port [lsort -dictionary [dict keys $flat]] {
  lassign [dict get $signoff $port] signoff_setup signoff_hold
  lassign [dict get $flat $port] flat_setup flat_hold
  lassign [dict get $model $port] model_setup model_hold
  set verdict ""
  if {"$flat_setup$flat_hold$model_setup$model_hold" eq "nonenonenonenone"} {
    continue
  }
  if {$port in $unjudged} {
    set verdict "not judged"
  } else {
    incr judged
    foreach {a b} [list $model_setup $flat_setup $model_hold $flat_hold] {
      set delta [difference $a $b]
      if {$delta eq ""} {
        continue
      }
      if {![string is double $delta]} {
        set verdict MISS
      } else {
        set worst [expr {max($worst, abs($delta))}]
        if {abs($delta) > $limit} {
          set verdict MISS
        }
      }
    }
  }
  if {$verdict eq "MISS"} {
    incr misses
  }
  lappend rows [list $port $signoff_setup $flat_setup $model_setup [difference $model_setup $flat_setup] \
    $signoff_hold $flat_hold $model_hold [difference $model_hold $flat_hold] $verdict]
}

# Write the table, setup and hold in ns
set file [open $output w]
set format "%-15s %8s %8s %8s %8s   %8s %8s %8s %8s  %s"
puts $file [format "%-15s %-35s   %-35s" "" "setup slack, ns" "hold slack, ns"]
puts $file [format $format port "own SDC" flat model "diff" "own SDC" flat model "diff" ""]
foreach row $rows {
  puts $file [format $format {*}$row]
}
close $file
foreach row $rows {
  if {[lindex $row end] eq "MISS"} {
    puts "compare_slacks: $corner, [lindex $row 0] model setup [lindex $row 3] flat [lindex $row 2], hold [lindex $row 7] flat [lindex $row 6]"
  }
}
puts "compare_slacks: $corner, $judged ports judged, largest difference [format %.3f $worst] ns, limit $limit ns, table in $output"
if {$misses > 0} {
  fail "$misses ports differ by more than $limit ns"
}
puts "compare_slacks: $corner PASS"
